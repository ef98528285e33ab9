// Issue stage with the probe targets, grants, stall, request registers and tag pipeline.
module lpm_arbiter (
    input              clk,
    input              rst,
    input              scan_mode,

    // MAP
    input              map_four,
    output             map_four_active,

    // QUEUE HEAD
    input              head_valid,
    input      [31:0]  head_dest,
    input      [11:0]  head_handle,
    input      [23:0]  head_subbank,
    input      [47:0]  head_bucket,
    output             head_take,

    // UPDATE ENGINE
    input      [15:0]  upd_reserve,
    input              upd_req_valid,
    input              upd_req_load,
    input      [3:0]   upd_req_subbank,
    input      [2:0]   upd_req_op,
    input      [7:0]   upd_req_bucket,
    input      [31:0]  upd_req_prefix,
    input      [5:0]   upd_req_length,
    input      [2:0]   upd_req_slot,
    input      [63:0]  upd_req_data,

    // VICTIM COMPARE
    output             lkp_key_valid,
    output     [31:0]  lkp_key,
    input              lkp_victim_hit,
    input      [5:0]   lkp_victim_length,
    input      [15:0]  lkp_victim_next_hop,

    // S3 REQUESTS, SUB-BANK i IN SLICE i
    output reg [15:0]  req_valid,
    output reg [47:0]  req_op,
    output reg [127:0] req_bucket,

    // S3 BROADCAST, COLUMN c IN SLICE c FOR BANKS c AND c+4
    output     [127:0] req_key,
    output     [127:0] req_prefix,
    output     [23:0]  req_length,
    output     [11:0]  req_slot,
    output     [255:0] req_data,

    // PROBES IN FLIGHT
    output     [7:0]   inflight_bank,
    output     [7:0]   return_mask,

    // S9 TAG TO THE MERGE
    output             tag_valid,
    output             tag_last,
    output     [11:0]  tag_handle,
    output             tag_victim_hit,
    output     [5:0]   tag_victim_length,
    output     [15:0]  tag_victim_next_hop
);

localparam OP_LOOKUP = 3'd0;
localparam COLUMNS = 4;

genvar p;
genvar q;
genvar i;
genvar s;
genvar c;

// PROBE TARGETS
// The queue gives each probe's sub-bank under the eight-bank map, and the four-bank map clears the top bank bit.
wire [23:0] probe_subbank;
wire [95:0] probe_target;   // one-hot sub-bank, 16 bits a probe
wire [14:0] probe_conflict; // pairs on one sub-bank, row p holds the probes below p

generate
    for (p = 0; p < 6; p = p + 1) begin : g_target
        assign probe_subbank[4*p +: 4] = {head_subbank[4*p+3] & ~map_four, head_subbank[4*p +: 3]};
        assign probe_target[16*p +: 16] = 16'd1 << probe_subbank[4*p +: 4];
    end

    for (p = 1; p < 6; p = p + 1) begin : g_conflict_row
        for (q = 0; q < p; q = q + 1) begin : g_conflict
            assign probe_conflict[p*(p-1)/2 + q] = probe_subbank[4*p +: 4] == probe_subbank[4*q +: 4];
        end
    end
endgenerate

// S2 ISSUE REGISTERS
reg        s2_valid;
reg [31:0] s2_dest;
reg [11:0] s2_handle;
reg [95:0] s2_target;
reg [47:0] s2_bucket;
reg [14:0] s2_conflict;
reg [5:0]  pending;
reg        s2_first;
reg        s2_map_four;

wire [5:0] grant;
wire       stall;
wire       issue_clk;

// The stall holds the issue registers through their clock gate instead of a mux at every flop.
wire issue_enable = rst | (~stall & (head_valid | s2_valid));

lpm_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_enable),
    .test_enable(scan_mode),
    .gated_clk(issue_clk)
);

always @(posedge issue_clk) begin
    if (rst) begin
        s2_valid <= 1'b0;
    end else begin
        s2_valid <= head_valid;
    end
end

always @(posedge issue_clk) begin
    s2_dest <= head_dest;
    s2_handle <= head_handle;
    s2_target <= probe_target;
    s2_bucket <= head_bucket;
    s2_conflict <= probe_conflict;
end

// The map register also follows an empty stage and then shows the map of the next lookup to issue.
always @(posedge clk) begin
    if (rst) begin
        pending <= 6'd0;
        s2_first <= 1'b0;
        s2_map_four <= 1'b1;
    end else if (!stall) begin
        pending <= {6{head_valid}};
        s2_first <= head_valid;
        s2_map_four <= map_four;
    end else begin
        pending <= pending & ~grant;
        s2_first <= 1'b0;
    end
end

assign head_take = ~stall & head_valid;
assign map_four_active = s2_map_four;
assign lkp_key_valid = s2_valid & s2_first;
assign lkp_key = s2_dest;

// GRANT AND STALL
wire [5:0] reserved;
wire [5:0] blocked;

generate
    for (p = 0; p < 6; p = p + 1) begin : g_grant
        assign reserved[p] = |(upd_reserve & s2_target[16*p +: 16]);

        if (p == 0) begin : g_lowest
            assign blocked[p] = 1'b0;
        end else begin : g_higher
            assign blocked[p] = |(pending[p-1:0] & s2_conflict[p*(p-1)/2 +: p]);
        end

        assign grant[p] = pending[p] & ~blocked[p] & ~reserved[p];
    end
endgenerate

assign stall = |(pending & ~grant);

// GRANTED REQUESTS BY SUB-BANK
wire [15:0]  granted_subbank;
wire [127:0] lookup_bucket;
wire [15:0]  update_select;
wire [7:0]   granted_bank;

generate
    for (i = 0; i < 16; i = i + 1) begin : g_select
        wire [5:0] probe_select = grant & {s2_target[80+i], s2_target[64+i], s2_target[48+i], s2_target[32+i], s2_target[16+i], s2_target[i]};

        assign granted_subbank[i] = |probe_select;
        assign lookup_bucket[8*i +: 8] = ({8{probe_select[0]}} & s2_bucket[7:0])
                                       | ({8{probe_select[1]}} & s2_bucket[15:8])
                                       | ({8{probe_select[2]}} & s2_bucket[23:16])
                                       | ({8{probe_select[3]}} & s2_bucket[31:24])
                                       | ({8{probe_select[4]}} & s2_bucket[39:32])
                                       | ({8{probe_select[5]}} & s2_bucket[47:40]);
        assign update_select[i] = upd_req_valid & (upd_req_subbank == i);
    end

    for (i = 0; i < 8; i = i + 1) begin : g_bank_mask
        assign granted_bank[i] = granted_subbank[2*i] | granted_subbank[2*i+1];
    end
endgenerate

// S3 REQUEST REGISTERS
// An update request never meets a grant, because the update engine reserves its sub-bank a cycle ahead.
integer subbank;

always @(posedge clk) begin
    if (rst) begin
        req_valid <= 16'd0;
    end else begin
        req_valid <= granted_subbank | update_select;
    end
end

always @(posedge clk) begin
    for (subbank = 0; subbank < 16; subbank = subbank + 1) begin
        if (update_select[subbank]) begin
            req_op[3*subbank +: 3] <= upd_req_op;
            req_bucket[8*subbank +: 8] <= upd_req_bucket;
        end else if (granted_subbank[subbank]) begin
            req_op[3*subbank +: 3] <= OP_LOOKUP;
            req_bucket[8*subbank +: 8] <= lookup_bucket[8*subbank +: 8];
        end
    end
end

// S3 BROADCAST REGISTERS
// Every column of two banks gets its own copy, placed at the foot of the column, so that no broadcast
// flop drives wires to all eight partitions. The copies load together and are equal at all times.
generate
    for (c = 0; c < COLUMNS; c = c + 1) begin : g_column
        reg [31:0] key;
        reg [31:0] prefix;
        reg [5:0]  length;
        reg [2:0]  slot;
        reg [63:0] data;

        always @(posedge clk) begin
            if (s2_valid) begin
                key <= s2_dest;
            end
        end

        always @(posedge clk) begin
            if (upd_req_load) begin
                prefix <= upd_req_prefix;
                length <= upd_req_length;
                slot <= upd_req_slot;
                data <= upd_req_data;
            end
        end

        assign req_key[32*c +: 32] = key;
        assign req_prefix[32*c +: 32] = prefix;
        assign req_length[6*c +: 6] = length;
        assign req_slot[3*c +: 3] = slot;
        assign req_data[64*c +: 64] = data;
    end
endgenerate

// TAG PIPELINE, ONE ENTRY PER ISSUE CYCLE FROM S3 TO S9
reg [9:3]  tag_valid_stage;
reg [9:3]  tag_last_stage;
reg [4:3]  tag_first_stage;
reg [11:0] tag_handle_stage [3:9];
reg [7:0]  tag_mask_stage [3:8];
reg [9:5]  victim_hit_stage;
reg [5:0]  victim_length_stage [5:9];
reg [15:0] victim_next_hop_stage [5:9];

always @(posedge clk) begin
    if (rst) begin
        tag_valid_stage <= 7'd0;
    end else begin
        tag_valid_stage <= {tag_valid_stage[8:3], s2_valid};
    end
end

always @(posedge clk) begin
    if (s2_valid) begin
        tag_last_stage[3] <= ~stall;
        tag_first_stage[3] <= s2_first;
        tag_handle_stage[3] <= s2_handle;
    end
end

always @(posedge clk) begin
    if (tag_valid_stage[3]) begin
        tag_first_stage[4] <= tag_first_stage[3];
    end
end

generate
    for (s = 4; s <= 9; s = s + 1) begin : g_tag
        always @(posedge clk) begin
            if (tag_valid_stage[s-1]) begin
                tag_last_stage[s] <= tag_last_stage[s-1];
                tag_handle_stage[s] <= tag_handle_stage[s-1];
            end
        end
    end
endgenerate

// Bank masks are reset and load every cycle because they drive the clock gates and the return masks.
always @(posedge clk) begin
    if (rst) begin
        tag_mask_stage[3] <= 8'd0;
    end else begin
        tag_mask_stage[3] <= granted_bank;
    end
end

generate
    for (s = 4; s <= 8; s = s + 1) begin : g_mask
        always @(posedge clk) begin
            if (rst) begin
                tag_mask_stage[s] <= 8'd0;
            end else begin
                tag_mask_stage[s] <= tag_mask_stage[s-1];
            end
        end
    end
endgenerate

// VICTIM RESULT JOINS THE FIRST ISSUE CYCLE
// The victim table answers two cycles after the key, which is when that cycle's tag is in S4.
always @(posedge clk) begin
    if (tag_valid_stage[4]) begin
        victim_hit_stage[5] <= tag_first_stage[4] & lkp_victim_hit;
    end
end

always @(posedge clk) begin
    if (tag_valid_stage[4] & tag_first_stage[4]) begin
        victim_length_stage[5] <= lkp_victim_length;
        victim_next_hop_stage[5] <= lkp_victim_next_hop;
    end
end

generate
    for (s = 6; s <= 9; s = s + 1) begin : g_victim
        always @(posedge clk) begin
            if (tag_valid_stage[s-1]) begin
                victim_hit_stage[s] <= victim_hit_stage[s-1];
                victim_length_stage[s] <= victim_length_stage[s-1];
                victim_next_hop_stage[s] <= victim_next_hop_stage[s-1];
            end
        end
    end
endgenerate

// OUTPUTS
assign inflight_bank = tag_mask_stage[3] | tag_mask_stage[4] | tag_mask_stage[5]
                     | tag_mask_stage[6] | tag_mask_stage[7] | tag_mask_stage[8];
assign return_mask = tag_mask_stage[8];

assign tag_valid = tag_valid_stage[9];
assign tag_last = tag_last_stage[9];
assign tag_handle = tag_handle_stage[9];
assign tag_victim_hit = victim_hit_stage[9];
assign tag_victim_length = victim_length_stage[9];
assign tag_victim_next_hop = victim_next_hop_stage[9];

endmodule
