// AHB-Lite register slave with both halves of the four-phase command crossing into the core clock.
module lpm_ahb (
    // AHB-LITE
    input             hclk,
    input             hresetn,
    input             hsel,
    input      [11:0] haddr,
    input       [1:0] htrans,
    input             hwrite,
    input       [2:0] hsize,
    input      [31:0] hwdata,
    input             hready,
    output            hreadyout,
    output            hresp,
    output reg [31:0] hrdata,

    // CORE SIDE
    input             clk,
    input             rst,                  // core reset
    output reg        cmd_valid,
    output reg  [3:0] cmd_op,
    output reg  [2:0] cmd_flags,            // {clear, copy_removal, four_bank}
    output reg [31:0] cmd_prefix,
    output reg [31:0] cmd_route,
    output reg [15:0] cmd_location,
    output reg [63:0] cmd_data,
    input             cmd_done,
    input       [3:0] cmd_result,
    input      [63:0] cmd_rdata,
    input      [20:0] cmd_rdata_ext,

    // CORE STATUS LEVELS
    input             core_ready,
    input             banks_on,
    input             map_four,
    input             off_req,
    input             pg_sync,
    input             down_blocked,
    input       [2:0] power_state
);

localparam RESULT_RESET = 4'd11;

// REGISTER WORDS
localparam WORD_ID = 4'd0;
localparam WORD_CMD = 4'd1;
localparam WORD_STATUS = 4'd2;
localparam WORD_PREFIX = 4'd4;
localparam WORD_ROUTE = 4'd5;
localparam WORD_LOCATION = 4'd6;
localparam WORD_DATA_LO = 4'd7;
localparam WORD_DATA_HI = 4'd8;
localparam WORD_RDATA_LO = 4'd9;
localparam WORD_RDATA_HI = 4'd10;
localparam WORD_POWER = 4'd11;
localparam WORD_RDATA_EXT = 4'd12;

// CORE SIDE STATES
localparam CORE_START = 2'd0;
localparam CORE_IDLE = 2'd1;
localparam CORE_BUSY = 2'd2;
localparam CORE_ACK = 2'd3;

// HCLK RESET
wire hreset_n;

lpm_reset_sync u_hreset_sync (hclk, hresetn, hreset_n);

wire hrst = ~hreset_n;

// CORE RESET IN HCLK
// The core's reset reaches this side at once, so no CMD write is taken while the core is in reset,
// and STATUS[8] shows the same level.
wire core_out_of_reset;

lpm_reset_sync u_hclk_core_reset_sync (hclk, ~rst, core_out_of_reset);

wire core_in_reset = ~core_out_of_reset;

// SYNCHRONIZERS
reg        req;
reg        ack;
wire       req_sync;
wire       ack_sync;
wire [8:0] status_sync;
reg        core_active;
wire       core_active_sync;

lpm_sync #(.WIDTH(1)) u_req_sync (clk, req, req_sync);
lpm_sync #(.WIDTH(1)) u_ack_sync (hclk, ack, ack_sync);
lpm_sync #(.WIDTH(1)) u_active_sync (hclk, core_active, core_active_sync);

// POWER LEVELS IN CLK
// The levels are taken only when they have held for two cycles, and at most once in three cycles, so the
// copy that crosses changes at most once in 2.83 ns, more than one hclk period plus the 500 ps bound of its
// paths. Two successive hclk samples then never both mix old and new bits. In a core reset the copy takes
// the reset levels in every cycle from the reset's third cycle on, when only power good can still change.
// The reset is asserted at any time, so the copy's enable follows registered copies of it.
wire [7:0] power_now = {power_state, down_blocked, pg_sync, off_req, map_four, banks_on};
reg  [7:0] power_previous;
reg  [7:0] power_held;
reg  [1:0] power_age;
reg  [2:0] reset_seen;                  // rst one to three cycles ago

always @(posedge clk) begin
    power_previous <= power_now;
    reset_seen <= {reset_seen[1:0], rst};
end

wire power_steady = power_age == 2'd2 && power_now == power_previous;
wire power_take = reset_seen[0] ? reset_seen[2] : power_steady;

always @(posedge clk) begin
    if (reset_seen[0] || power_take) begin
        power_age <= 2'd0;
    end else if (power_age != 2'd2) begin
        power_age <= power_age + 2'd1;
    end
end

always @(posedge clk) begin
    if (power_take) begin
        power_held <= power_now;
    end
end

lpm_group_sync #(.WIDTH(9)) u_status_sync (hclk, {core_ready, power_held}, status_sync);

// After a core reset the ready bit can still show its old value while STATUS[8] has fallen, so it stays
// blocked until the synchronized copy has shown the core not ready.
reg ready_blocked;

always @(posedge hclk) begin
    if (core_in_reset) begin
        ready_blocked <= 1'b1;
    end else if (!status_sync[8]) begin
        ready_blocked <= 1'b0;
    end
end

wire       core_ready_sync = status_sync[8] & ~core_in_reset & ~ready_blocked;
wire [7:0] power_sync = status_sync[7:0];

// AHB REGISTERS
reg  [6:0] command;
reg [31:0] prefix;
reg  [5:0] route_length;
reg [15:0] route_next_hop;
reg [15:0] location;
reg [31:0] data_low;
reg [31:0] data_high;
reg  [3:0] result;
reg [31:0] rdata_low;
reg [31:0] rdata_high;
reg        rdata_valid;
reg [11:0] rdata_owner;
reg  [7:0] rdata_lost;

// AHB SIDE OF THE CROSSING
reg        launch;
reg  [2:0] drain;

// PAYLOAD
// No reset, and loaded only while the crossing is idle and drained, so a reset of this side
// never changes a command that the core may still be taking.
reg  [3:0] payload_op;
reg  [2:0] payload_flags;
reg [31:0] payload_prefix;
reg [31:0] payload_route;
reg [15:0] payload_location;
reg [63:0] payload_data;

// CORE ANSWER
// Held while ack is high. No reset, so a core reset never changes an answer in capture.
reg  [3:0] answer_result;
reg [63:0] answer_rdata;
reg [20:0] answer_ext;

// DATA PHASE
reg        data_valid;
reg        data_write;
reg  [3:0] data_word;
reg        error_first;
reg        error_second;

// ADDRESS PHASE
wire       transfer = hsel & hready & htrans[1];
wire [9:0] word = haddr[11:2];
wire       mapped = word <= 10'd12 && word != 10'd3;
wire       word_access = hsize == 3'b010 && haddr[1:0] == 2'b00;
wire       data_write_valid = data_valid & data_write & ~error_first;
wire       command_in_data_phase = data_write_valid & data_word == WORD_CMD;
wire       busy = req | launch | ack_sync | core_active_sync | (drain != 3'd0) | command_in_data_phase;
wire       command_word = hwrite && word == {6'd0, WORD_CMD};
wire       address_error = !mapped || !word_access || (command_word && busy);

// A transfer that meets the slave still in its own reset gets ERROR, so none is lost.
// The error flops need no reset because they follow the bus every cycle.
// The core's reset level is asserted at any time, so only error_first takes it, and the data phase of a
// CMD write is dropped by error_first as well: the response and the start of the command always agree.
always @(posedge hclk) begin
    error_first <= transfer & (hrst | address_error | (command_word && core_in_reset));
    error_second <= error_first;
end

always @(posedge hclk) begin
    if (hrst) begin
        data_valid <= 1'b0;
    end else begin
        data_valid <= transfer & ~address_error;
    end
end

always @(posedge hclk) begin
    data_write <= hwrite;
    data_word <= word[3:0];
end

assign hreadyout = ~error_first;
assign hresp = error_first | error_second;

// READ DATA
always @* begin
    hrdata = 32'b0;
    if (data_valid && !data_write) begin
        case (data_word)
            WORD_ID: hrdata = 32'h4C50_4D38;
            WORD_CMD: hrdata = {25'b0, command};
            WORD_STATUS: hrdata = {22'b0, core_ready_sync, core_in_reset, result, 3'b0, busy};
            WORD_PREFIX: hrdata = prefix;
            WORD_ROUTE: hrdata = {route_next_hop, 10'b0, route_length};
            WORD_LOCATION: hrdata = {16'b0, location};
            WORD_DATA_LO: hrdata = data_low;
            WORD_DATA_HI: hrdata = data_high;
            WORD_RDATA_LO: hrdata = rdata_low;
            WORD_RDATA_HI: hrdata = rdata_high;
            WORD_POWER: hrdata = {24'b0, power_sync};
            WORD_RDATA_EXT: hrdata = {rdata_lost, 7'b0, rdata_valid, 4'b0, rdata_owner};
            default: hrdata = 32'b0;
        endcase
    end
end

// REGISTER WRITES
wire start = data_write_valid & data_word == WORD_CMD;

always @(posedge hclk) begin
    if (hrst) begin
        command <= 7'b0;
        prefix <= 32'b0;
        route_length <= 6'b0;
        route_next_hop <= 16'b0;
        location <= 16'b0;
        data_low <= 32'b0;
        data_high <= 32'b0;
    end else if (data_write_valid) begin
        case (data_word)
            WORD_CMD: command <= hwdata[6:0];
            WORD_PREFIX: prefix <= hwdata;
            WORD_ROUTE: begin
                route_length <= hwdata[5:0];
                route_next_hop <= hwdata[31:16];
            end
            WORD_LOCATION: location <= hwdata[15:0];
            WORD_DATA_LO: data_low <= hwdata;
            WORD_DATA_HI: data_high <= hwdata;
            default: begin
            end
        endcase
    end
end

// REQUEST
always @(posedge hclk) begin
    if (start) begin
        payload_op <= hwdata[3:0];
        payload_flags <= hwdata[6:4];
        payload_prefix <= prefix;
        payload_route <= {route_next_hop, 10'b0, route_length};
        payload_location <= location;
        payload_data <= {data_high, data_low};
    end
end

// The request rises a cycle after the payload is loaded. After a reset of this side, and
// after every fall of the request, the crossing stays busy for four cycles, so the payload
// never changes while the core may still be taking an earlier request.
always @(posedge hclk) begin
    if (hrst) begin
        launch <= 1'b0;
        req <= 1'b0;
        drain <= 3'd4;
        result <= 4'd0;
        rdata_low <= 32'b0;
        rdata_high <= 32'b0;
        rdata_valid <= 1'b0;
        rdata_owner <= 12'b0;
        rdata_lost <= 8'b0;
    end else begin
        launch <= start;
        if (launch) begin
            req <= 1'b1;
        end else if (req && ack_sync) begin
            req <= 1'b0;
            result <= answer_result;
            rdata_low <= answer_rdata[31:0];
            rdata_high <= answer_rdata[63:32];
            rdata_valid <= answer_ext[12];
            rdata_owner <= answer_ext[11:0];
            rdata_lost <= answer_ext[20:13];
        end
        if (req && ack_sync) begin
            drain <= 3'd4;
        end else if (drain != 3'd0) begin
            drain <= drain - 3'd1;
        end
    end
end

// CORE SIDE OF THE CROSSING
reg [1:0] core_state;
reg [3:0] start_wait;
reg       req_low_seen;

// A request found high after a core reset is answered RESET. The answer waits 16 cycles,
// so an acknowledge cut short by the reset is never overwritten while the AHB side may be
// capturing it. A request that falls meanwhile was already answered.
wire answer_reset = core_state == CORE_START && req_sync && start_wait == 4'd15;
wire answer_done = core_state == CORE_BUSY && cmd_done && !req_low_seen && req_sync;

always @(posedge clk) begin
    if (rst) begin
        core_state <= CORE_START;
        start_wait <= 4'd0;
        req_low_seen <= 1'b0;
        ack <= 1'b0;
        cmd_valid <= 1'b0;
        cmd_op <= 4'd0;
        cmd_flags <= 3'd0;
        cmd_prefix <= 32'b0;
        cmd_route <= 32'b0;
        cmd_location <= 16'b0;
        cmd_data <= 64'b0;
    end else begin
        cmd_valid <= 1'b0;
        case (core_state)
            CORE_START: begin
                if (!req_sync) begin
                    core_state <= CORE_IDLE;
                end else if (answer_reset) begin
                    ack <= 1'b1;
                    core_state <= CORE_ACK;
                end else begin
                    start_wait <= start_wait + 4'd1;
                end
            end

            CORE_IDLE: begin
                if (req_sync) begin
                    cmd_valid <= 1'b1;
                    cmd_op <= payload_op;
                    cmd_flags <= payload_flags;
                    cmd_prefix <= payload_prefix;
                    cmd_route <= payload_route;
                    cmd_location <= payload_location;
                    cmd_data <= payload_data;
                    req_low_seen <= 1'b0;
                    core_state <= CORE_BUSY;
                end
            end

            // A request that fell during the command was dropped by an AHB reset. The result
            // is discarded and a request seen high again is a new one.
            CORE_BUSY: begin
                if (!req_sync) begin
                    req_low_seen <= 1'b1;
                end
                if (answer_done) begin
                    ack <= 1'b1;
                    core_state <= CORE_ACK;
                end else if (cmd_done) begin
                    core_state <= CORE_IDLE;
                end
            end

            default: begin
                if (!req_sync) begin
                    ack <= 1'b0;
                    core_state <= CORE_IDLE;
                end
            end
        endcase
    end
end

// A command taken before an AHB reset still runs, so the core reports that it is active
// and STATUS stays busy until it is back to idle.
always @(posedge clk) begin
    if (rst) begin
        core_active <= 1'b0;
    end else begin
        core_active <= core_state != CORE_IDLE;
    end
end

always @(posedge clk) begin
    if (!rst && answer_reset) begin
        answer_result <= RESULT_RESET;
        answer_rdata <= 64'b0;
        answer_ext <= 21'b0;
    end else if (!rst && answer_done) begin
        answer_result <= cmd_result;
        answer_rdata <= cmd_rdata;
        answer_ext <= cmd_rdata_ext;
    end
end

endmodule
