// Longest-match merge over a lookup's issue cycles, with the east result registers.
module lpm_merge (
    input          clk,
    input          rst,

    // S9 TAG
    input          tag_valid,
    input          tag_last,
    input  [11:0]  tag_handle,
    input          tag_victim_hit,
    input  [5:0]   tag_victim_length,
    input  [15:0]  tag_victim_next_hop,

    // S9 RETURNS, BANK b IN SLICE b
    input  [7:0]   return_hit,
    input  [47:0]  return_length,
    input  [127:0] return_next_hop,

    // RESULT PORT
    output reg        res_valid,
    output reg        res_hit,
    output reg [15:0] res_next_hop,
    output reg [5:0]  res_length,
    output reg [11:0] res_handle
);

// S10 ACCUMULATED RESULT
reg        merge_valid;
reg        merge_last;
reg [11:0] merge_handle;
reg        merge_hit;
reg [5:0]  merge_length;
reg [3:0]  merge_rank;
reg [15:0] merge_next_hop;

genvar b;
genvar c;

// CARRIED CANDIDATE
// A later issue cycle carries the running result, and the first one carries the victim result.
wire continuing = merge_valid & ~merge_last;

wire [5:0]  victim_length = tag_victim_length & {6{tag_victim_hit}};
wire [5:0]  carried_length = continuing ? merge_length : victim_length;
wire [3:0]  carried_rank = continuing ? merge_rank : 4'd0;
wire        carried_hit = continuing ? merge_hit : tag_victim_hit;
wire [15:0] carried_next_hop = continuing ? merge_next_hop : tag_victim_next_hop;

// PAIRWISE COMPARES
// Each candidate is ranked by its hit and length together, so a hit of length 0 beats a miss. The longest
// hit wins, then the higher rank. Bank b has rank 8 - b and the victim table rank 0, so on a tie the lower
// bank wins and the victim table loses. A bank ties with the carried result only when that result came from
// the same bank in an earlier issue cycle, and the carried result is then kept. Each bank is compared with
// both the running and the victim result, so continuing only selects after the compare.
wire [6:0]  victim_key = {tag_victim_hit, victim_length};
wire [6:0]  running_key = {merge_hit, merge_length};
wire [47:0] bank_length;
wire [63:0] ahead;          // bank b ahead of bank c at bit 8*b + c
wire [7:0]  ahead_running;
wire [7:0]  ahead_victim;
wire [7:0]  ahead_carried;
wire [7:0]  bank_win;

generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
        wire [3:0] rank = 4'd8 - b;
        wire [5:0] length = bank_length[6*b +: 6];
        wire [6:0] key = {return_hit[b], length};

        assign bank_length[6*b +: 6] = return_length[6*b +: 6] & {6{return_hit[b]}};
        assign ahead_running[b] = (key > running_key) | ((key == running_key) & (rank > merge_rank));
        assign ahead_victim[b] = key >= victim_key;
        assign ahead_carried[b] = continuing ? ahead_running[b] : ahead_victim[b];

        for (c = 0; c < 8; c = c + 1) begin : g_pair
            if (c == b) begin : g_self
                assign ahead[8*b+c] = 1'b1;
            end else if (b < c) begin : g_lower
                assign ahead[8*b+c] = key >= {return_hit[c], bank_length[6*c +: 6]};
            end else begin : g_higher
                assign ahead[8*b+c] = ~ahead[8*c+b];
            end
        end

        assign bank_win[b] = ahead_carried[b] & (&ahead[8*b +: 8]);
    end
endgenerate

wire carried_win = ~|ahead_carried;

// ONE-HOT SELECT
reg        best_hit;
reg [5:0]  best_length;
reg [3:0]  best_rank;
reg [15:0] best_next_hop;
integer    k;

always @* begin
    best_hit = carried_win & carried_hit;
    best_length = {6{carried_win}} & carried_length;
    best_rank = {4{carried_win}} & carried_rank;
    best_next_hop = {16{carried_win & carried_hit}} & carried_next_hop;
    for (k = 0; k < 8; k = k + 1) begin
        best_hit = best_hit | (bank_win[k] & return_hit[k]);
        best_length = best_length | ({6{bank_win[k]}} & bank_length[6*k +: 6]);
        best_rank = best_rank | ({4{bank_win[k]}} & (4'd8 - k[3:0]));
        best_next_hop = best_next_hop | ({16{bank_win[k] & return_hit[k]}} & return_next_hop[16*k +: 16]);
    end
end

always @(posedge clk) begin
    if (rst) begin
        merge_valid <= 1'b0;
        merge_last <= 1'b0;
    end else begin
        merge_valid <= tag_valid;
        merge_last <= tag_valid & tag_last;
    end
end

always @(posedge clk) begin
    if (tag_valid) begin
        merge_handle <= tag_handle;
        merge_length <= best_length;
        merge_rank <= best_rank;
        merge_hit <= best_hit;
        merge_next_hop <= best_next_hop;
    end
end

// S11 RESULT REGISTERS, EAST END
wire result_ready = merge_valid & merge_last;

always @(posedge clk) begin
    if (rst) begin
        res_valid <= 1'b0;
        res_hit <= 1'b0;
        res_next_hop <= 16'd0;
        res_length <= 6'd0;
        res_handle <= 12'd0;
    end else begin
        res_valid <= result_ready;
        if (result_ready) begin
            res_hit <= merge_hit;
            res_next_hop <= merge_next_hop;
            res_length <= merge_length;
            res_handle <= merge_handle;
        end
    end
end

endmodule
