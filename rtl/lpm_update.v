// Update engine: route insert and delete over their copies, entry and victim access, map, power and counter commands.
module lpm_update (
    input             clk,
    input             rst,

    // COMMAND
    input             cmd_valid,
    input       [3:0] cmd_op,
    input       [2:0] cmd_flags,            // {clear, copy_removal, four_bank}
    input      [31:0] cmd_prefix,
    input      [31:0] cmd_route,
    input      [15:0] cmd_location,
    input      [63:0] cmd_data,
    output reg        cmd_done,
    output reg  [3:0] cmd_result,
    output reg [63:0] cmd_rdata,
    output reg [20:0] cmd_rdata_ext,

    // PARTITION REQUESTS
    output reg [15:0] upd_reserve,
    output reg        upd_req_valid,
    output reg        upd_req_load,         // copy of upd_req_valid for the payload registers
    output reg  [3:0] upd_req_subbank,
    output reg  [2:0] upd_req_op,
    output reg  [7:0] upd_req_bucket,
    output reg [31:0] upd_req_prefix,
    output reg  [5:0] upd_req_length,
    output reg  [2:0] upd_req_slot,
    output reg [63:0] upd_req_data,
    input             upd_rsp_done,
    input       [2:0] upd_rsp_status,
    input      [63:0] upd_rsp_rdata,

    // POWER AND MAP
    input             banks_on,
    input             core_ready,
    output reg  [1:0] pwr_cmd,
    output reg        pwr_map_four,
    input             pwr_ack,
    input             pwr_refused,
    output reg        down_blocked,
    input       [7:0] bank_reset,
    input             rail_lost,

    // ERROR COUNTS
    input       [3:0] ecc_corrected_inc,
    input       [3:0] ecc_uncorrectable_inc,

    // VICTIM COMPARE
    input             lkp_key_valid,
    input      [31:0] lkp_key,
    output            lkp_victim_hit,
    output      [5:0] lkp_victim_length,
    output     [15:0] lkp_victim_next_hop
);

// COMMAND CODES
localparam OP_NOP = 4'd0;
localparam OP_INSERT = 4'd1;
localparam OP_DELETE = 4'd2;
localparam OP_ENTRY_READ = 4'd3;
localparam OP_ENTRY_WRITE = 4'd4;
localparam OP_FLIP = 4'd5;
localparam OP_VICTIM_READ = 4'd6;
localparam OP_VICTIM_WRITE = 4'd7;
localparam OP_MAP_EIGHT = 4'd8;
localparam OP_MAP_FOUR = 4'd9;
localparam OP_POWER_DOWN = 4'd10;
localparam OP_POWER_UP = 4'd11;
localparam OP_COUNTERS = 4'd12;

// RESULT CODES
localparam RESULT_OK = 4'd0;
localparam RESULT_INSERTED = 4'd1;
localparam RESULT_REPLACED = 4'd2;
localparam RESULT_SPILLED = 4'd3;
localparam RESULT_DELETED = 4'd4;
localparam RESULT_MOVED = 4'd5;
localparam RESULT_NOT_FOUND = 4'd6;
localparam RESULT_FULL = 4'd7;
localparam RESULT_UNCORRECTABLE = 4'd8;
localparam RESULT_BANK_OFF = 4'd9;
localparam RESULT_REFUSED = 4'd10;
localparam RESULT_BAD_COMMAND = 4'd12;

// PARTITION OPERATIONS
localparam REQ_INSERT = 3'd1;
localparam REQ_DELETE = 3'd2;
localparam REQ_SPILL_DEC = 3'd3;
localparam REQ_READ = 3'd4;
localparam REQ_WRITE = 3'd5;
localparam REQ_FLIP = 3'd6;

// PARTITION STATUS
localparam RSP_INSERTED = 3'd1;
localparam RSP_SPILLED = 3'd3;
localparam RSP_DELETED = 3'd4;
localparam RSP_MOVED = 3'd5;
localparam RSP_NOT_FOUND_OR_FULL = 3'd6;
localparam RSP_UNCORRECTABLE = 3'd7;

// POWER COMMANDS
localparam POWER_DOWN = 2'd1;
localparam POWER_UP = 2'd2;
localparam POWER_MAP = 2'd3;

// STATES
localparam ST_IDLE = 5'd0;
localparam ST_READY = 5'd1;
localparam ST_DECODE = 5'd2;
localparam ST_CHECK_HASH = 5'd3;
localparam ST_CHECK_TEST = 5'd4;
localparam ST_COPY_HASH = 5'd5;
localparam ST_COPY_TEST = 5'd6;
localparam ST_INNER_HASH = 5'd7;
localparam ST_INNER_TEST = 5'd8;
localparam ST_SEARCH = 5'd9;
localparam ST_DECIDE = 5'd10;
localparam ST_RESERVE = 5'd11;
localparam ST_ISSUE = 5'd12;
localparam ST_WAIT = 5'd13;
localparam ST_NEXT = 5'd14;
localparam ST_VICTIM_WRITE = 5'd15;
localparam ST_POWER = 5'd16;

integer b;

// COMMAND FIELDS
wire  [5:0] route_length = cmd_route[5:0];
wire [15:0] route_next_hop = cmd_route[31:16];
wire        four_bank = cmd_flags[0];
wire        copy_removal = cmd_flags[1];
wire        counters_clear = cmd_flags[2];
wire  [2:0] location_slot = cmd_location[2:0];
wire  [3:0] location_victim = cmd_location[3:0];
wire [11:0] location_target = cmd_location[15:4];

// ROUTE CHECKS
reg [31:0] length_mask;

always @* begin
    for (b = 0; b < 32; b = b + 1) begin
        length_mask[b] = {26'b0, route_length} > 31 - b;
    end
end

wire length_ok = route_length >= 6'd8 && route_length <= 6'd32;
wire prefix_ok = ~|(cmd_prefix & ~length_mask);

// Groups are /8-/12, /13-/16, ... /29-/32, hashed on 12, 16, ... 32 leading bits.
wire  [2:0] group_of_length = route_length <= 6'd12 ? 3'd0
                            : route_length <= 6'd16 ? 3'd1
                            : route_length <= 6'd20 ? 3'd2
                            : route_length <= 6'd24 ? 3'd3
                            : route_length <= 6'd28 ? 3'd4
                            : 3'd5;
wire  [5:0] hashed_bits = {1'b0, group_of_length, 2'b00} + 6'd12;
wire  [5:0] free_bits = hashed_bits - route_length;
wire  [3:0] copies_last = (4'd1 << free_bits) - 4'd1;

// ENGINE REGISTERS
reg   [4:0] state;
reg   [2:0] group;
reg   [3:0] last_copy;
reg   [3:0] copy_index;
reg   [3:0] inner_index;
reg         removal;
reg         high_pass;                  // copies in banks 4 to 7 still to do
reg         hash_settled;
reg  [11:0] target;                     // {bank, sub_bank, bucket}
reg  [11:0] probe;
reg         any_inserted;
reg         any_spilled;
reg         any_deleted;
reg         any_moved;
reg   [3:0] scan_index;
reg         found_route;
reg   [3:0] found_route_index;
reg         found_free;
reg   [3:0] found_free_index;
reg         found_owner;
reg   [3:0] found_owner_index;
reg         response_done;
reg   [2:0] response_status;
reg   [3:0] corrected_inc;
reg   [3:0] uncorrectable_inc;
reg  [15:0] count_corrected;
reg  [15:0] count_uncorrectable;
reg  [15:0] count_refused;
reg  [15:0] count_spilled;
reg   [7:0] count_lost;                 // unrequested losses of the switched rail

wire is_insert = cmd_op == OP_INSERT;
wire is_delete = cmd_op == OP_DELETE;
wire route_command = is_insert | is_delete;
wire target_off = target[11] & ~banks_on;

// COPY HASH
// Copy i of a route fills the free bits between its length and the group's hashed bits with i.
wire  [3:0] hash_index = state == ST_INNER_HASH ? inner_index : copy_index;
reg  [31:0] hash_offset;

always @* begin
    case (group)
        3'd0: hash_offset = {8'b0, hash_index, 20'b0};
        3'd1: hash_offset = {12'b0, hash_index, 16'b0};
        3'd2: hash_offset = {16'b0, hash_index, 12'b0};
        3'd3: hash_offset = {20'b0, hash_index, 8'b0};
        3'd4: hash_offset = {24'b0, hash_index, 4'b0};
        default: hash_offset = {28'b0, hash_index};
    endcase
end

// The hash fills most of a cycle, so its input is registered and each hash state lasts two
// cycles: the first loads copy_dest and the second takes the hash of it.
wire        hashing = state == ST_CHECK_HASH || state == ST_COPY_HASH || state == ST_INNER_HASH;
reg  [31:0] copy_dest;

always @(posedge clk) begin
    if (hashing) begin
        copy_dest <= cmd_prefix | hash_offset;
    end
end

wire        hash_map_four = four_bank & ~removal;
wire [71:0] group_target;

genvar g;
generate
    for (g = 0; g < 6; g = g + 1) begin : hash_unit
        lpm_hash #(
            .GROUP(g)
        ) u_hash (
            .dest(copy_dest),
            .map_four(hash_map_four),
            .bank(group_target[g*12+9 +: 3]),
            .sub_bank(group_target[g*12+8]),
            .bucket(group_target[g*12 +: 8])
        );
    end
endgenerate

reg  [11:0] hash_target;

always @* begin
    case (group)
        3'd0: hash_target = group_target[11:0];
        3'd1: hash_target = group_target[23:12];
        3'd2: hash_target = group_target[35:24];
        3'd3: hash_target = group_target[47:36];
        3'd4: hash_target = group_target[59:48];
        default: hash_target = group_target[71:60];
    endcase
end

// VICTIM TABLE
wire        victim_read_valid;
wire [31:0] victim_read_prefix;
wire  [5:0] victim_read_length;
wire [15:0] victim_read_next_hop;
wire [11:0] victim_read_owner;
reg         victim_write;
reg   [3:0] victim_write_index;
reg         victim_clear;
reg   [3:0] victim_clear_index;

wire  [3:0] victim_read_index = state == ST_DECODE ? location_victim
                              : state == ST_SEARCH ? scan_index
                              : found_owner_index;
wire        victim_write_valid = state == ST_VICTIM_WRITE ? cmd_data[16] : 1'b1;
wire [11:0] victim_write_owner = state == ST_VICTIM_WRITE ? cmd_data[11:0] : target;

lpm_victim u_victim (
    .clk(clk),
    .rst(rst),
    .key_valid(lkp_key_valid),
    .key(lkp_key),
    .hit(lkp_victim_hit),
    .hit_length(lkp_victim_length),
    .hit_next_hop(lkp_victim_next_hop),
    .read_index(victim_read_index),
    .read_valid(victim_read_valid),
    .read_prefix(victim_read_prefix),
    .read_length(victim_read_length),
    .read_next_hop(victim_read_next_hop),
    .read_owner(victim_read_owner),
    .write_enable(victim_write),
    .write_index(victim_write_index),
    .write_valid(victim_write_valid),
    .write_prefix(cmd_prefix),
    .write_length(route_length),
    .write_next_hop(route_next_hop),
    .write_owner(victim_write_owner),
    .clear_enable(victim_clear),
    .clear_index(victim_clear_index),
    .bank_reset(bank_reset)
);

// SEARCH
// Commands are slow next to the table, so the victim table is searched one entry a cycle
// through its read port instead of with sixteen comparators.
wire scan_route = victim_read_valid && victim_read_prefix == cmd_prefix && victim_read_length == route_length
        && victim_read_owner == target;
wire scan_owner = victim_read_valid && victim_read_owner == target;

// Victim entry as the word data of a bucket entry, spill bit 0.
wire [63:0] move_word = {8'b0, 1'b0, victim_read_next_hop, victim_read_prefix, victim_read_length, 1'b1};

// VICTIM WRITES
always @* begin
    victim_write = 1'b0;
    victim_write_index = found_free_index;
    victim_clear = 1'b0;
    victim_clear_index = found_owner_index;
    case (state)
        ST_DECODE: begin
            victim_clear = cmd_op == OP_VICTIM_WRITE;
            victim_clear_index = location_victim;
        end
        ST_VICTIM_WRITE: begin
            victim_write = 1'b1;
            victim_write_index = location_victim;
        end
        ST_DECIDE: begin
            victim_write = is_insert & found_route & ~target_off;
            victim_write_index = found_route_index;
        end
        ST_WAIT: begin
            if (response_done) begin
                victim_write = is_insert & response_status == RSP_SPILLED;
                victim_clear = is_delete & ((found_route & response_status != RSP_UNCORRECTABLE)
                        | (~found_route & response_status == RSP_MOVED));
                victim_clear_index = found_route ? found_route_index : found_owner_index;
            end
        end
        default: begin
        end
    endcase
end

// RESPONSE REGISTERS
always @(posedge clk) begin
    if (rst) begin
        response_done <= 1'b0;
        response_status <= 3'd0;
    end else begin
        response_done <= upd_rsp_done;
        response_status <= upd_rsp_status;
    end
end

// COMMAND SEQUENCE
wire last = copy_index == last_copy;
wire refused_insert = state == ST_WAIT & response_done & ~found_route & is_insert
        & response_status == RSP_NOT_FOUND_OR_FULL;
wire spilled_insert = state == ST_WAIT & response_done & is_insert & response_status == RSP_SPILLED;

always @(posedge clk) begin
    if (rst) begin
        state <= ST_IDLE;
        cmd_done <= 1'b0;
        cmd_result <= RESULT_OK;
        cmd_rdata <= 64'b0;
        cmd_rdata_ext <= 21'b0;
        upd_reserve <= 16'b0;
        upd_req_valid <= 1'b0;
        upd_req_load <= 1'b0;
        upd_req_subbank <= 4'd0;
        upd_req_op <= 3'd0;
        upd_req_bucket <= 8'd0;
        upd_req_prefix <= 32'b0;
        upd_req_length <= 6'd0;
        upd_req_slot <= 3'd0;
        upd_req_data <= 64'b0;
        pwr_cmd <= 2'd0;
        pwr_map_four <= 1'b0;
        down_blocked <= 1'b0;
        group <= 3'd0;
        last_copy <= 4'd0;
        copy_index <= 4'd0;
        inner_index <= 4'd0;
        scan_index <= 4'd0;
        removal <= 1'b0;
        high_pass <= 1'b0;
        hash_settled <= 1'b0;
        target <= 12'b0;
        probe <= 12'b0;
        any_inserted <= 1'b0;
        any_spilled <= 1'b0;
        any_deleted <= 1'b0;
        any_moved <= 1'b0;
        found_route <= 1'b0;
        found_route_index <= 4'd0;
        found_free <= 1'b0;
        found_free_index <= 4'd0;
        found_owner <= 1'b0;
        found_owner_index <= 4'd0;
    end else begin
        cmd_done <= 1'b0;
        upd_req_valid <= 1'b0;
        upd_req_load <= 1'b0;
        pwr_cmd <= 2'd0;

        case (state)
            ST_IDLE: begin
                if (cmd_valid) begin
                    cmd_rdata <= 64'b0;
                    cmd_rdata_ext <= 21'b0;
                    state <= ST_READY;
                end
            end

            ST_READY: begin
                if (core_ready) begin
                    state <= ST_DECODE;
                end
            end

            ST_DECODE: begin
                group <= group_of_length;
                last_copy <= copies_last;
                copy_index <= 4'd0;
                removal <= is_delete & copy_removal;
                high_pass <= ~four_bank;
                any_inserted <= 1'b0;
                any_spilled <= 1'b0;
                any_deleted <= 1'b0;
                any_moved <= 1'b0;
                found_route <= 1'b0;
                target <= location_target;
                upd_req_prefix <= cmd_prefix;
                upd_req_length <= route_length;
                upd_req_slot <= location_slot;
                upd_req_subbank <= location_target[11:8];
                upd_req_bucket <= location_target[7:0];
                upd_req_data <= 64'b0;
                case (cmd_op)
                    OP_NOP: begin
                        cmd_result <= RESULT_OK;
                        cmd_done <= 1'b1;
                        state <= ST_IDLE;
                    end
                    OP_INSERT, OP_DELETE: begin
                        if (!length_ok || !prefix_ok || (is_delete && copy_removal && !four_bank)) begin
                            cmd_result <= RESULT_BAD_COMMAND;
                            cmd_done <= 1'b1;
                            state <= ST_IDLE;
                        end else if (!four_bank && !banks_on) begin
                            state <= ST_CHECK_HASH;
                        end else begin
                            state <= ST_COPY_HASH;
                        end
                    end
                    OP_ENTRY_READ, OP_ENTRY_WRITE, OP_FLIP: begin
                        if (location_target[11] && !banks_on) begin
                            cmd_result <= RESULT_BANK_OFF;
                            cmd_done <= 1'b1;
                            state <= ST_IDLE;
                        end else begin
                            if (cmd_op == OP_ENTRY_READ) begin
                                upd_req_op <= REQ_READ;
                            end else if (cmd_op == OP_ENTRY_WRITE) begin
                                upd_req_op <= REQ_WRITE;
                                upd_req_data <= {8'b0, cmd_data[55:0]};
                            end else begin
                                upd_req_op <= REQ_FLIP;
                                upd_req_data <= cmd_data;
                            end
                            state <= ST_RESERVE;
                        end
                    end
                    OP_VICTIM_READ: begin
                        cmd_rdata <= {victim_read_next_hop, 10'b0, victim_read_length, victim_read_prefix};
                        cmd_rdata_ext <= {8'b0, victim_read_valid, victim_read_owner};
                        cmd_result <= RESULT_OK;
                        cmd_done <= 1'b1;
                        state <= ST_IDLE;
                    end
                    OP_VICTIM_WRITE: begin
                        state <= ST_VICTIM_WRITE;
                    end
                    OP_MAP_EIGHT, OP_MAP_FOUR: begin
                        pwr_cmd <= POWER_MAP;
                        pwr_map_four <= cmd_op == OP_MAP_FOUR;
                        state <= ST_POWER;
                    end
                    OP_POWER_DOWN: begin
                        pwr_cmd <= POWER_DOWN;
                        state <= ST_POWER;
                    end
                    OP_POWER_UP: begin
                        pwr_cmd <= POWER_UP;
                        state <= ST_POWER;
                    end
                    OP_COUNTERS: begin
                        cmd_rdata <= {count_refused, count_spilled, count_uncorrectable, count_corrected};
                        cmd_rdata_ext[20:13] <= count_lost;
                        cmd_result <= RESULT_OK;
                        cmd_done <= 1'b1;
                        state <= ST_IDLE;
                    end
                    default: begin
                        cmd_result <= RESULT_BAD_COMMAND;
                        cmd_done <= 1'b1;
                        state <= ST_IDLE;
                    end
                endcase
            end

            // Every target bank is checked before the first row is touched.
            ST_CHECK_HASH: begin
                hash_settled <= ~hash_settled;
                if (hash_settled) begin
                    target <= hash_target;
                    state <= ST_CHECK_TEST;
                end
            end

            ST_CHECK_TEST: begin
                if (target_off) begin
                    cmd_result <= RESULT_BANK_OFF;
                    cmd_done <= 1'b1;
                    state <= ST_IDLE;
                end else if (last) begin
                    copy_index <= 4'd0;
                    state <= ST_COPY_HASH;
                end else begin
                    copy_index <= copy_index + 4'd1;
                    state <= ST_CHECK_HASH;
                end
            end

            ST_COPY_HASH: begin
                hash_settled <= ~hash_settled;
                if (hash_settled) begin
                    target <= hash_target;
                    state <= ST_COPY_TEST;
                end
            end

            // Under the eight-bank map the copies in banks 4 to 7 are handled in a first pass and
            // those in banks 0 to 3 in a second, so a loss of power good stops a command before
            // any always-on row has changed. Copy removal takes only copies that lived in banks
            // 4 to 7 under the eight-bank map, at their folded target, and skips a fold that some
            // copy still owns.
            ST_COPY_TEST: begin
                if (!removal && target[11] != high_pass) begin
                    state <= ST_NEXT;
                end else if (!removal) begin
                    scan_index <= 4'd0;
                    found_route <= 1'b0;
                    found_free <= 1'b0;
                    found_owner <= 1'b0;
                    state <= ST_SEARCH;
                end else if (!target[11]) begin
                    state <= ST_NEXT;
                end else begin
                    target[11] <= 1'b0;
                    inner_index <= 4'd0;
                    state <= ST_INNER_HASH;
                end
            end

            ST_INNER_HASH: begin
                hash_settled <= ~hash_settled;
                if (hash_settled) begin
                    probe <= hash_target;
                    state <= ST_INNER_TEST;
                end
            end

            ST_INNER_TEST: begin
                if (probe == target) begin
                    state <= ST_NEXT;
                end else if (inner_index == last_copy) begin
                    scan_index <= 4'd0;
                    found_route <= 1'b0;
                    found_free <= 1'b0;
                    found_owner <= 1'b0;
                    state <= ST_SEARCH;
                end else begin
                    inner_index <= inner_index + 4'd1;
                    state <= ST_INNER_HASH;
                end
            end

            ST_SEARCH: begin
                if (scan_route && !found_route) begin
                    found_route <= 1'b1;
                    found_route_index <= scan_index;
                end
                if (!victim_read_valid && !found_free) begin
                    found_free <= 1'b1;
                    found_free_index <= scan_index;
                end
                if (scan_owner && !found_owner) begin
                    found_owner <= 1'b1;
                    found_owner_index <= scan_index;
                end
                scan_index <= scan_index + 4'd1;
                if (scan_index == 4'd15) begin
                    state <= ST_DECIDE;
                end
            end

            ST_DECIDE: begin
                upd_req_subbank <= target[11:8];
                upd_req_bucket <= target[7:0];
                upd_req_slot <= 3'd0;
                if (target_off) begin
                    cmd_result <= RESULT_BANK_OFF;
                    cmd_done <= 1'b1;
                    state <= ST_IDLE;
                end else if (is_insert) begin
                    if (found_route) begin
                        state <= ST_NEXT;
                    end else begin
                        upd_req_op <= REQ_INSERT;
                        upd_req_data <= {47'b0, found_free, route_next_hop};
                        state <= ST_RESERVE;
                    end
                end else begin
                    if (found_route) begin
                        upd_req_op <= REQ_SPILL_DEC;
                        upd_req_data <= 64'b0;
                    end else begin
                        upd_req_op <= REQ_DELETE;
                        upd_req_data <= found_owner ? move_word : 64'b0;
                    end
                    state <= ST_RESERVE;
                end
            end

            // The reservation is registered a cycle ahead of the request and held until the
            // response, so no lookup reads the row between the read and the write.
            ST_RESERVE: begin
                upd_reserve <= 16'b1 << upd_req_subbank;
                state <= ST_ISSUE;
            end

            ST_ISSUE: begin
                upd_req_valid <= 1'b1;
                upd_req_load <= 1'b1;
                state <= ST_WAIT;
            end

            // A bank of 4 to 7 that loses its rail never answers, so the wait ends there.
            ST_WAIT: begin
                if (response_done) begin
                    upd_reserve <= 16'b0;
                    if (!route_command) begin
                        cmd_result <= response_status == RSP_UNCORRECTABLE && cmd_op != OP_FLIP
                                ? RESULT_UNCORRECTABLE : RESULT_OK;
                        cmd_done <= 1'b1;
                        state <= ST_IDLE;
                    end else if (response_status == RSP_UNCORRECTABLE) begin
                        cmd_result <= RESULT_UNCORRECTABLE;
                        cmd_done <= 1'b1;
                        state <= ST_IDLE;
                    end else if (is_insert) begin
                        case (response_status)
                            RSP_INSERTED: begin
                                any_inserted <= 1'b1;
                                state <= ST_NEXT;
                            end
                            RSP_SPILLED: begin
                                any_spilled <= 1'b1;
                                state <= ST_NEXT;
                            end
                            RSP_NOT_FOUND_OR_FULL: begin
                                if (four_bank) begin
                                    down_blocked <= 1'b1;
                                end
                                cmd_result <= RESULT_FULL;
                                cmd_done <= 1'b1;
                                state <= ST_IDLE;
                            end
                            default: begin          // REPLACED
                                state <= ST_NEXT;
                            end
                        endcase
                    end else begin
                        if (found_route || response_status == RSP_DELETED) begin
                            any_deleted <= 1'b1;
                        end
                        if (!found_route && response_status == RSP_MOVED) begin
                            any_moved <= 1'b1;
                        end
                        state <= ST_NEXT;
                    end
                end else if (target_off) begin
                    upd_reserve <= 16'b0;
                    cmd_result <= RESULT_BANK_OFF;
                    cmd_done <= 1'b1;
                    state <= ST_IDLE;
                end
            end

            ST_NEXT: begin
                if (!last) begin
                    copy_index <= copy_index + 4'd1;
                    state <= ST_COPY_HASH;
                end else if (high_pass) begin
                    high_pass <= 1'b0;
                    copy_index <= 4'd0;
                    state <= ST_COPY_HASH;
                end else begin
                    if (is_insert) begin
                        cmd_result <= any_spilled ? RESULT_SPILLED : any_inserted ? RESULT_INSERTED : RESULT_REPLACED;
                    end else begin
                        cmd_result <= any_moved ? RESULT_MOVED : any_deleted ? RESULT_DELETED : RESULT_NOT_FOUND;
                    end
                    cmd_done <= 1'b1;
                    state <= ST_IDLE;
                end
            end

            ST_VICTIM_WRITE: begin
                cmd_result <= RESULT_OK;
                cmd_done <= 1'b1;
                state <= ST_IDLE;
            end

            ST_POWER: begin
                if (pwr_ack) begin
                    if (cmd_op == OP_MAP_EIGHT || cmd_op == OP_MAP_FOUR) begin
                        down_blocked <= 1'b0;
                    end
                    cmd_result <= RESULT_OK;
                    cmd_done <= 1'b1;
                    state <= ST_IDLE;
                end else if (pwr_refused) begin
                    cmd_result <= RESULT_REFUSED;
                    cmd_done <= 1'b1;
                    state <= ST_IDLE;
                end
            end

            default: begin
                state <= ST_IDLE;
            end
        endcase

        if (state == ST_WAIT && upd_rsp_done && cmd_op == OP_ENTRY_READ) begin
            cmd_rdata <= upd_rsp_rdata;
        end
    end
end

// COUNTERS
// Each count is added and saturated from registers alone, and the clear and the one-bit events only select
// between finished values, because they decode late from the command state. The sum is built as two bytes
// with the upper byte's increment chosen by the lower byte's carry, to keep the carry chain short.
function [15:0] saturated_sum;
    input [15:0] count;
    input [3:0]  increment;
    reg   [8:0]  low;
    reg   [7:0]  high;
    begin
        low = {1'b0, count[7:0]} + {5'b0, increment};
        high = low[8] ? count[15:8] + 8'd1 : count[15:8];
        saturated_sum = (low[8] & (&count[15:8])) ? 16'hFFFF : {high, low[7:0]};
    end
endfunction

wire        clear_counts = state == ST_DECODE & cmd_op == OP_COUNTERS & counters_clear;
wire [15:0] kept_corrected = saturated_sum(count_corrected, corrected_inc);
wire [15:0] kept_uncorrectable = saturated_sum(count_uncorrectable, uncorrectable_inc);
wire [15:0] raised_refused = saturated_sum(count_refused, 4'd1);
wire [15:0] raised_spilled = saturated_sum(count_spilled, 4'd1);
wire [15:0] kept_refused = refused_insert ? raised_refused : count_refused;
wire [15:0] kept_spilled = spilled_insert ? raised_spilled : count_spilled;
wire  [7:0] kept_lost = rail_lost & ~&count_lost ? count_lost + 8'd1 : count_lost;

always @(posedge clk) begin
    if (rst) begin
        corrected_inc <= 4'd0;
        uncorrectable_inc <= 4'd0;
        count_corrected <= 16'b0;
        count_uncorrectable <= 16'b0;
        count_refused <= 16'b0;
        count_spilled <= 16'b0;
        count_lost <= 8'b0;
    end else begin
        corrected_inc <= ecc_corrected_inc;
        uncorrectable_inc <= ecc_uncorrectable_inc;
        count_corrected <= clear_counts ? {12'b0, corrected_inc} : kept_corrected;
        count_uncorrectable <= clear_counts ? {12'b0, uncorrectable_inc} : kept_uncorrectable;
        count_refused <= clear_counts ? {15'b0, refused_insert} : kept_refused;
        count_spilled <= clear_counts ? {15'b0, spilled_insert} : kept_spilled;
        count_lost <= clear_counts ? {7'b0, rail_lost} : kept_lost;
    end
end

endmodule
