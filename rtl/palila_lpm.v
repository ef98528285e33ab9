// Top of Palila-LPM with the lookup path, the control units and the eight bank partitions.
module palila_lpm (
    // CLOCKS AND RESETS
    input         clk,
    input         rst_n,
    input         hclk,
    input         hresetn,

    // LOOKUP, WEST
    input         lkup_valid,
    output        lkup_ready,
    input  [31:0] lkup_dest,
    input  [11:0] lkup_handle,

    // RESULT, EAST
    output        res_valid,
    output        res_hit,
    output [15:0] res_next_hop,
    output [5:0]  res_length,
    output [11:0] res_handle,

    // AHB-LITE, SOUTH
    input         hsel,
    input         hwrite,
    input         hready,
    input  [11:0] haddr,
    input  [1:0]  htrans,
    input  [2:0]  hsize,
    input  [31:0] hwdata,
    output        hreadyout,
    output        hresp,
    output [31:0] hrdata,

    // POWER MANAGER, SOUTH
    output        pm_sw_off_req,
    input         pm_sw_power_good,

    // TEST
    input         scan_en,
    input         scan_mode,
    input  [19:0] scan_in,
    output [19:0] scan_out
);

localparam RETURN_WIDTH = 94;
localparam CLAMP_GROUP = 16;
localparam CLAMP_ENABLES = (RETURN_WIDTH + CLAMP_GROUP - 1) / CLAMP_GROUP;

genvar b;

// CORE RESET AND POWER GOOD
wire core_rst_n;
wire core_reset = ~core_rst_n;
wire pg_sync;

lpm_reset_sync u_core_reset_sync (
    .clk(clk),
    .async_reset_n(rst_n),
    .reset_n(core_rst_n)
);

lpm_sync #(
    .WIDTH(1)
) u_power_good_sync (
    .clk(clk),
    .data_in(pm_sw_power_good),
    .data_out(pg_sync)
);

// CONTROL SIGNALS
wire         cmd_valid;
wire [3:0]   cmd_op;
wire [2:0]   cmd_flags;
wire [31:0]  cmd_prefix;
wire [31:0]  cmd_route;
wire [15:0]  cmd_location;
wire [63:0]  cmd_data;
wire         cmd_done;
wire [3:0]   cmd_result;
wire [63:0]  cmd_rdata;
wire [20:0]  cmd_rdata_ext;

wire [15:0]  upd_reserve;
wire         upd_req_valid;
wire         upd_req_load;
wire [3:0]   upd_req_subbank;
wire [2:0]   upd_req_op;
wire [7:0]   upd_req_bucket;
wire [31:0]  upd_req_prefix;
wire [5:0]   upd_req_length;
wire [2:0]   upd_req_slot;
wire [63:0]  upd_req_data;

wire [1:0]   pwr_cmd;
wire         pwr_map_four;
wire         pwr_ack;
wire         pwr_refused;
wire         down_blocked;

wire         off_req;
wire         map_four;
wire         map_four_active;
wire         clamp_open;
wire         clock_stop;
wire         bank_reset_high;
wire         banks_on;
wire [2:0]   power_state;
wire         rail_lost;
wire         inflight_high;
wire         init_done_high;

wire         lkp_key_valid;
wire [31:0]  lkp_key;
wire         lkp_victim_hit;
wire [5:0]   lkp_victim_length;
wire [15:0]  lkp_victim_next_hop;

// LOOKUP PATH SIGNALS
wire         core_ready;
wire         head_valid;
wire [31:0]  head_dest;
wire [11:0]  head_handle;
wire [23:0]  head_subbank;
wire [47:0]  head_bucket;
wire         head_take;

wire [15:0]  req_valid;
wire [47:0]  req_op;
wire [127:0] req_bucket;
wire [127:0] req_key;      // one copy a column of two banks
wire [127:0] req_prefix;
wire [23:0]  req_length;
wire [11:0]  req_slot;
wire [255:0] req_data;

wire [7:0]   inflight_bank;
wire [7:0]   return_mask;
wire         tag_valid;
wire         tag_last;
wire [11:0]  tag_handle;
wire         tag_victim_hit;
wire [5:0]   tag_victim_length;
wire [15:0]  tag_victim_next_hop;

// LOOKUP INPUT, S0 AND S1
lpm_lookup_in u_lookup_in (
    .clk(clk),
    .rst(core_reset),
    .core_rst_n(core_rst_n),
    .core_ready(core_ready),
    .lkup_valid(lkup_valid),
    .lkup_ready(lkup_ready),
    .lkup_dest(lkup_dest),
    .lkup_handle(lkup_handle),
    .head_valid(head_valid),
    .head_dest(head_dest),
    .head_handle(head_handle),
    .head_subbank(head_subbank),
    .head_bucket(head_bucket),
    .head_take(head_take)
);

// HASH AND ISSUE, S2 AND S3
lpm_arbiter u_arbiter (
    .clk(clk),
    .rst(core_reset),
    .scan_mode(scan_mode),
    .map_four(map_four),
    .map_four_active(map_four_active),
    .head_valid(head_valid),
    .head_dest(head_dest),
    .head_handle(head_handle),
    .head_subbank(head_subbank),
    .head_bucket(head_bucket),
    .head_take(head_take),
    .upd_reserve(upd_reserve),
    .upd_req_valid(upd_req_valid),
    .upd_req_load(upd_req_load),
    .upd_req_subbank(upd_req_subbank),
    .upd_req_op(upd_req_op),
    .upd_req_bucket(upd_req_bucket),
    .upd_req_prefix(upd_req_prefix),
    .upd_req_length(upd_req_length),
    .upd_req_slot(upd_req_slot),
    .upd_req_data(upd_req_data),
    .lkp_key_valid(lkp_key_valid),
    .lkp_key(lkp_key),
    .lkp_victim_hit(lkp_victim_hit),
    .lkp_victim_length(lkp_victim_length),
    .lkp_victim_next_hop(lkp_victim_next_hop),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_bucket(req_bucket),
    .req_key(req_key),
    .req_prefix(req_prefix),
    .req_length(req_length),
    .req_slot(req_slot),
    .req_data(req_data),
    .inflight_bank(inflight_bank),
    .return_mask(return_mask),
    .tag_valid(tag_valid),
    .tag_last(tag_last),
    .tag_handle(tag_handle),
    .tag_victim_hit(tag_victim_hit),
    .tag_victim_length(tag_victim_length),
    .tag_victim_next_hop(tag_victim_next_hop)
);

// BANK RESETS
// The bank resets leave from flops, and scan_mode releases them after the flops.
reg bank_reset_low_q;
reg bank_reset_high_q;

always @(posedge clk) begin
    bank_reset_low_q <= core_reset;
    bank_reset_high_q <= core_reset | bank_reset_high;
end

wire [7:0] bank_reset_q = {{4{bank_reset_high_q}}, {4{bank_reset_low_q}}};
wire [7:0] bank_reset = bank_reset_q & {8{~scan_mode}};

// BANK OUTPUTS
wire [7:0]   raw_hit;
wire [47:0]  raw_length;
wire [127:0] raw_next_hop;
wire [7:0]   raw_corrected;
wire [7:0]   raw_uncorrectable;
wire [7:0]   raw_done;
wire [23:0]  raw_status;
wire [511:0] raw_rdata;
wire [7:0]   raw_init_done;
wire [15:0]  raw_scan_out;

wire [7:0]   bank_hit;
wire [47:0]  bank_length;
wire [127:0] bank_next_hop;
wire [7:0]   bank_corrected;
wire [7:0]   bank_uncorrectable;
wire [7:0]   bank_done;
wire [23:0]  bank_status;
wire [511:0] bank_rdata;
wire [7:0]   bank_init_done;
wire [15:0]  bank_scan_out;

// CLAMPS ON BANKS 4 TO 7
// The scan-out clamps also need scan_mode. A rail lost in functional mode then never shows on scan_out
// during the cycles that power good takes to cross.
wire scan_clamp_open = clamp_open & scan_mode;

generate
    for (b = 0; b < 8; b = b + 1) begin : g_return
        wire [RETURN_WIDTH-1:0] raw_return = {
            raw_init_done[b],
            raw_rdata[64*b +: 64],
            raw_status[3*b +: 3],
            raw_done[b],
            raw_uncorrectable[b],
            raw_corrected[b],
            raw_next_hop[16*b +: 16],
            raw_length[6*b +: 6],
            raw_hit[b]
        };
        wire [RETURN_WIDTH-1:0] bank_return;

        if (b < 4) begin : g_always_on
            assign bank_return = raw_return;
            assign bank_scan_out[2*b +: 2] = raw_scan_out[2*b +: 2];
        end else begin : g_switched
            // Each flop enables one group of CLAMP_GROUP clamps, because these flops are kept untouched after
            // the clock tree and a single flop could not be sized for a whole bank's clamps. The flops stay off the
            // scan chains, like the power-good synchronizer, so that a shifted pattern can never open a clamp
            // onto a bank that is off.
            reg [CLAMP_ENABLES-1:0] clamp_enable_q;

            always @(posedge clk) begin
                clamp_enable_q <= {CLAMP_ENABLES{clamp_open}};
            end

            lpm_iso_clamp #(
                .WIDTH(RETURN_WIDTH),
                .GROUP(CLAMP_GROUP)
            ) u_clamp (
                .data(raw_return),
                .enable(clamp_enable_q),
                .clamped(bank_return)
            );

            lpm_iso_clamp #(
                .WIDTH(2)
            ) u_scan_clamp (
                .data(raw_scan_out[2*b +: 2]),
                .enable(scan_clamp_open),
                .clamped(bank_scan_out[2*b +: 2])
            );
        end

        assign {
            bank_init_done[b],
            bank_rdata[64*b +: 64],
            bank_status[3*b +: 3],
            bank_done[b],
            bank_uncorrectable[b],
            bank_corrected[b],
            bank_next_hop[16*b +: 16],
            bank_length[6*b +: 6],
            bank_hit[b]
        } = bank_return;
    end
endgenerate

// S9 LOOKUP RETURNS
// Each return is masked by the banks its issue cycle probed before it reaches an always-on flop.
reg [7:0]   return_hit_q;
reg [47:0]  return_length_q;
reg [127:0] return_next_hop_q;
reg [7:0]   return_corrected_q;
reg [7:0]   return_uncorrectable_q;

always @(posedge clk) begin
    return_hit_q <= bank_hit & return_mask;
    return_corrected_q <= bank_corrected & return_mask;
    return_uncorrectable_q <= bank_uncorrectable & return_mask;
end

generate
    for (b = 0; b < 8; b = b + 1) begin : g_return_data
        always @(posedge clk) begin
            if (return_mask[b]) begin
                return_length_q[6*b +: 6] <= bank_length[6*b +: 6];
                return_next_hop_q[16*b +: 16] <= bank_next_hop[16*b +: 16];
            end
        end
    end
endgenerate

// S9 UPDATE RETURN
// Only the bank that holds the update request is listened to, and read data is ORed along the strip.
// A bank reset ends the wait too, because a bank that lost its rail never answers.
reg  [7:0]  update_expect;
reg         update_done_q;
reg  [2:0]  update_status_q;
reg  [63:0] update_rdata_q;

wire [7:0]  update_done_bank = bank_done & update_expect;
wire [7:0]  update_request_bank = {8{upd_req_valid}} & (8'd1 << upd_req_subbank[3:1]);
wire [26:0]  status_chain;
wire [575:0] rdata_chain;

assign status_chain[2:0] = 3'd0;
assign rdata_chain[63:0] = 64'd0;

generate
    for (b = 0; b < 8; b = b + 1) begin : g_update_or
        assign status_chain[3*b+3 +: 3] = status_chain[3*b +: 3] | (bank_status[3*b +: 3] & {3{update_expect[b]}});
        assign rdata_chain[64*b+64 +: 64] = rdata_chain[64*b +: 64] | (bank_rdata[64*b +: 64] & {64{update_expect[b]}});
    end
endgenerate

always @(posedge clk) begin
    if (core_reset) begin
        update_expect <= 8'd0;
        update_done_q <= 1'b0;
    end else begin
        update_expect <= (update_expect & ~update_done_bank & ~bank_reset_q) | update_request_bank;
        update_done_q <= |update_done_bank;
    end
end

// Status and read data load every cycle, because an enable from the done flags would put the clamp enable in
// front of 67 flops. Outside rsp_done the banks drive zeros, and the update engine reads both only with
// update_done_q.
always @(posedge clk) begin
    update_status_q <= status_chain[26:24];
    update_rdata_q <= rdata_chain[575:512];
end

// ECC EVENTS PER CYCLE
function [3:0] count_ones;
    input [7:0] bits;
    integer k;
    begin
        count_ones = 4'd0;
        for (k = 0; k < 8; k = k + 1) begin
            count_ones = count_ones + {3'd0, bits[k]};
        end
    end
endfunction

wire [3:0] ecc_corrected_inc = count_ones(return_corrected_q);
wire [3:0] ecc_uncorrectable_inc = count_ones(return_uncorrectable_q);

// INIT DONE AND CORE READY
// Banks 4 to 7 are listened to only while the sequencer waits for their sweep.
// A low bank counts as ready only after its flag was seen low, because the reset takes a few cycles to reach it.
wire       waiting_high = clamp_open & ~banks_on;
reg  [7:0] done_q;
reg  [3:0] seen_low;
reg        core_ready_q;

always @(posedge clk) begin
    done_q <= bank_init_done & {{4{waiting_high}}, 4'hf};
end

always @(posedge clk) begin
    if (core_reset) begin
        seen_low <= 4'd0;
        core_ready_q <= 1'b0;
    end else begin
        seen_low <= seen_low | ~done_q[3:0];
        core_ready_q <= &(seen_low & done_q[3:0]);
    end
end

assign core_ready = core_ready_q;
assign init_done_high = &done_q[7:4];
assign inflight_high = |(inflight_bank[7:4] | update_expect[7:4]);

// BANK CLOCK GATES
// The sequencer's clock stop wins over every other enable of banks 4 to 7, and scan_mode over all.
wire [7:0] bank_clock_enable;
wire [7:0] bank_clk;

generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank_clock
        wire busy = inflight_bank[b] | bank_reset_q[b] | update_expect[b] | upd_reserve[2*b] | upd_reserve[2*b+1];

        if (b < 4) begin : g_always_on
            assign bank_clock_enable[b] = busy | ~done_q[b];
        end else begin : g_switched
            assign bank_clock_enable[b] = (busy | (waiting_high & ~done_q[b])) & ~clock_stop;
        end

        lpm_clock_gate u_gate (
            .clk(clk),
            .enable(bank_clock_enable[b]),
            .test_enable(scan_mode),
            .gated_clk(bank_clk[b])
        );
    end
endgenerate

// BANK PARTITIONS
lpm_bank u_bank0 (
    .clk(bank_clk[0]),
    .bank_reset(bank_reset[0]),
    .req_valid(req_valid[1:0]),
    .req_op(req_op[5:0]),
    .req_bucket(req_bucket[15:0]),
    .req_key(req_key[31:0]),
    .req_prefix(req_prefix[31:0]),
    .req_length(req_length[5:0]),
    .req_slot(req_slot[2:0]),
    .req_data(req_data[63:0]),
    .rsp_hit(raw_hit[0]),
    .rsp_length(raw_length[5:0]),
    .rsp_next_hop(raw_next_hop[15:0]),
    .rsp_corrected(raw_corrected[0]),
    .rsp_uncorrectable(raw_uncorrectable[0]),
    .rsp_done(raw_done[0]),
    .rsp_status(raw_status[2:0]),
    .rsp_rdata(raw_rdata[63:0]),
    .rsp_init_done(raw_init_done[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(raw_scan_out[1:0])
);

lpm_bank u_bank1 (
    .clk(bank_clk[1]),
    .bank_reset(bank_reset[1]),
    .req_valid(req_valid[3:2]),
    .req_op(req_op[11:6]),
    .req_bucket(req_bucket[31:16]),
    .req_key(req_key[63:32]),
    .req_prefix(req_prefix[63:32]),
    .req_length(req_length[11:6]),
    .req_slot(req_slot[5:3]),
    .req_data(req_data[127:64]),
    .rsp_hit(raw_hit[1]),
    .rsp_length(raw_length[11:6]),
    .rsp_next_hop(raw_next_hop[31:16]),
    .rsp_corrected(raw_corrected[1]),
    .rsp_uncorrectable(raw_uncorrectable[1]),
    .rsp_done(raw_done[1]),
    .rsp_status(raw_status[5:3]),
    .rsp_rdata(raw_rdata[127:64]),
    .rsp_init_done(raw_init_done[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(raw_scan_out[3:2])
);

lpm_bank u_bank2 (
    .clk(bank_clk[2]),
    .bank_reset(bank_reset[2]),
    .req_valid(req_valid[5:4]),
    .req_op(req_op[17:12]),
    .req_bucket(req_bucket[47:32]),
    .req_key(req_key[95:64]),
    .req_prefix(req_prefix[95:64]),
    .req_length(req_length[17:12]),
    .req_slot(req_slot[8:6]),
    .req_data(req_data[191:128]),
    .rsp_hit(raw_hit[2]),
    .rsp_length(raw_length[17:12]),
    .rsp_next_hop(raw_next_hop[47:32]),
    .rsp_corrected(raw_corrected[2]),
    .rsp_uncorrectable(raw_uncorrectable[2]),
    .rsp_done(raw_done[2]),
    .rsp_status(raw_status[8:6]),
    .rsp_rdata(raw_rdata[191:128]),
    .rsp_init_done(raw_init_done[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(raw_scan_out[5:4])
);

lpm_bank u_bank3 (
    .clk(bank_clk[3]),
    .bank_reset(bank_reset[3]),
    .req_valid(req_valid[7:6]),
    .req_op(req_op[23:18]),
    .req_bucket(req_bucket[63:48]),
    .req_key(req_key[127:96]),
    .req_prefix(req_prefix[127:96]),
    .req_length(req_length[23:18]),
    .req_slot(req_slot[11:9]),
    .req_data(req_data[255:192]),
    .rsp_hit(raw_hit[3]),
    .rsp_length(raw_length[23:18]),
    .rsp_next_hop(raw_next_hop[63:48]),
    .rsp_corrected(raw_corrected[3]),
    .rsp_uncorrectable(raw_uncorrectable[3]),
    .rsp_done(raw_done[3]),
    .rsp_status(raw_status[11:9]),
    .rsp_rdata(raw_rdata[255:192]),
    .rsp_init_done(raw_init_done[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(raw_scan_out[7:6])
);

lpm_bank u_bank4 (
    .clk(bank_clk[4]),
    .bank_reset(bank_reset[4]),
    .req_valid(req_valid[9:8]),
    .req_op(req_op[29:24]),
    .req_bucket(req_bucket[79:64]),
    .req_key(req_key[31:0]),
    .req_prefix(req_prefix[31:0]),
    .req_length(req_length[5:0]),
    .req_slot(req_slot[2:0]),
    .req_data(req_data[63:0]),
    .rsp_hit(raw_hit[4]),
    .rsp_length(raw_length[29:24]),
    .rsp_next_hop(raw_next_hop[79:64]),
    .rsp_corrected(raw_corrected[4]),
    .rsp_uncorrectable(raw_uncorrectable[4]),
    .rsp_done(raw_done[4]),
    .rsp_status(raw_status[14:12]),
    .rsp_rdata(raw_rdata[319:256]),
    .rsp_init_done(raw_init_done[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(raw_scan_out[9:8])
);

lpm_bank u_bank5 (
    .clk(bank_clk[5]),
    .bank_reset(bank_reset[5]),
    .req_valid(req_valid[11:10]),
    .req_op(req_op[35:30]),
    .req_bucket(req_bucket[95:80]),
    .req_key(req_key[63:32]),
    .req_prefix(req_prefix[63:32]),
    .req_length(req_length[11:6]),
    .req_slot(req_slot[5:3]),
    .req_data(req_data[127:64]),
    .rsp_hit(raw_hit[5]),
    .rsp_length(raw_length[35:30]),
    .rsp_next_hop(raw_next_hop[95:80]),
    .rsp_corrected(raw_corrected[5]),
    .rsp_uncorrectable(raw_uncorrectable[5]),
    .rsp_done(raw_done[5]),
    .rsp_status(raw_status[17:15]),
    .rsp_rdata(raw_rdata[383:320]),
    .rsp_init_done(raw_init_done[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(raw_scan_out[11:10])
);

lpm_bank u_bank6 (
    .clk(bank_clk[6]),
    .bank_reset(bank_reset[6]),
    .req_valid(req_valid[13:12]),
    .req_op(req_op[41:36]),
    .req_bucket(req_bucket[111:96]),
    .req_key(req_key[95:64]),
    .req_prefix(req_prefix[95:64]),
    .req_length(req_length[17:12]),
    .req_slot(req_slot[8:6]),
    .req_data(req_data[191:128]),
    .rsp_hit(raw_hit[6]),
    .rsp_length(raw_length[41:36]),
    .rsp_next_hop(raw_next_hop[111:96]),
    .rsp_corrected(raw_corrected[6]),
    .rsp_uncorrectable(raw_uncorrectable[6]),
    .rsp_done(raw_done[6]),
    .rsp_status(raw_status[20:18]),
    .rsp_rdata(raw_rdata[447:384]),
    .rsp_init_done(raw_init_done[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(raw_scan_out[13:12])
);

lpm_bank u_bank7 (
    .clk(bank_clk[7]),
    .bank_reset(bank_reset[7]),
    .req_valid(req_valid[15:14]),
    .req_op(req_op[47:42]),
    .req_bucket(req_bucket[127:112]),
    .req_key(req_key[127:96]),
    .req_prefix(req_prefix[127:96]),
    .req_length(req_length[23:18]),
    .req_slot(req_slot[11:9]),
    .req_data(req_data[255:192]),
    .rsp_hit(raw_hit[7]),
    .rsp_length(raw_length[47:42]),
    .rsp_next_hop(raw_next_hop[127:112]),
    .rsp_corrected(raw_corrected[7]),
    .rsp_uncorrectable(raw_uncorrectable[7]),
    .rsp_done(raw_done[7]),
    .rsp_status(raw_status[23:21]),
    .rsp_rdata(raw_rdata[511:448]),
    .rsp_init_done(raw_init_done[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(raw_scan_out[15:14])
);

// RESULT MERGE, S10 AND S11
lpm_merge u_merge (
    .clk(clk),
    .rst(core_reset),
    .tag_valid(tag_valid),
    .tag_last(tag_last),
    .tag_handle(tag_handle),
    .tag_victim_hit(tag_victim_hit),
    .tag_victim_length(tag_victim_length),
    .tag_victim_next_hop(tag_victim_next_hop),
    .return_hit(return_hit_q),
    .return_length(return_length_q),
    .return_next_hop(return_next_hop_q),
    .res_valid(res_valid),
    .res_hit(res_hit),
    .res_next_hop(res_next_hop),
    .res_length(res_length),
    .res_handle(res_handle)
);

// UPDATE ENGINE AND VICTIM TABLE
lpm_update u_update (
    .clk(clk),
    .rst(core_reset),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_flags(cmd_flags),
    .cmd_prefix(cmd_prefix),
    .cmd_route(cmd_route),
    .cmd_location(cmd_location),
    .cmd_data(cmd_data),
    .cmd_done(cmd_done),
    .cmd_result(cmd_result),
    .cmd_rdata(cmd_rdata),
    .cmd_rdata_ext(cmd_rdata_ext),
    .upd_reserve(upd_reserve),
    .upd_req_valid(upd_req_valid),
    .upd_req_load(upd_req_load),
    .upd_req_subbank(upd_req_subbank),
    .upd_req_op(upd_req_op),
    .upd_req_bucket(upd_req_bucket),
    .upd_req_prefix(upd_req_prefix),
    .upd_req_length(upd_req_length),
    .upd_req_slot(upd_req_slot),
    .upd_req_data(upd_req_data),
    .upd_rsp_done(update_done_q),
    .upd_rsp_status(update_status_q),
    .upd_rsp_rdata(update_rdata_q),
    .banks_on(banks_on),
    .core_ready(core_ready),
    .pwr_cmd(pwr_cmd),
    .pwr_map_four(pwr_map_four),
    .pwr_ack(pwr_ack),
    .pwr_refused(pwr_refused),
    .down_blocked(down_blocked),
    .bank_reset(bank_reset_q),
    .rail_lost(rail_lost),
    .ecc_corrected_inc(ecc_corrected_inc),
    .ecc_uncorrectable_inc(ecc_uncorrectable_inc),
    .lkp_key_valid(lkp_key_valid),
    .lkp_key(lkp_key),
    .lkp_victim_hit(lkp_victim_hit),
    .lkp_victim_length(lkp_victim_length),
    .lkp_victim_next_hop(lkp_victim_next_hop)
);

// POWER SEQUENCER
lpm_power_ctrl u_power_ctrl (
    .clk(clk),
    .rst(core_reset),
    .scan_mode(scan_mode),
    .pg_sync(pg_sync),
    .off_req(off_req),
    .pwr_cmd(pwr_cmd),
    .pwr_map_four(pwr_map_four),
    .pwr_ack(pwr_ack),
    .pwr_refused(pwr_refused),
    .down_blocked(down_blocked),
    .map_four(map_four),
    .map_four_active(map_four_active),
    .inflight_high(inflight_high),
    .clamp_open(clamp_open),
    .clock_stop(clock_stop),
    .bank_reset_high(bank_reset_high),
    .init_done_high(init_done_high),
    .banks_on(banks_on),
    .state(power_state),
    .rail_lost(rail_lost)
);

// AHB-LITE SLAVE AND COMMAND CROSSING
lpm_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .clk(clk),
    .rst(core_reset),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_flags(cmd_flags),
    .cmd_prefix(cmd_prefix),
    .cmd_route(cmd_route),
    .cmd_location(cmd_location),
    .cmd_data(cmd_data),
    .cmd_done(cmd_done),
    .cmd_result(cmd_result),
    .cmd_rdata(cmd_rdata),
    .cmd_rdata_ext(cmd_rdata_ext),
    .core_ready(core_ready),
    .banks_on(banks_on),
    .map_four(map_four),
    .off_req(off_req),
    .pg_sync(pg_sync),
    .down_blocked(down_blocked),
    .power_state(power_state)
);

// POWER-OFF REQUEST, HCLK
// scan_mode forces the request low after its flop, so shifted data can never switch the rail.
wire off_req_hclk;
reg  off_req_q;

lpm_sync #(
    .WIDTH(1)
) u_off_req_sync (
    .clk(hclk),
    .data_in(off_req),
    .data_out(off_req_hclk)
);

always @(posedge hclk) begin
    off_req_q <= off_req_hclk;
end

assign pm_sw_off_req = off_req_q & ~scan_mode;

// SCAN
// The top's own chains are stitched after placement, and the partitions' chains pass through.
assign scan_out = {4'b0000, bank_scan_out};

endmodule
