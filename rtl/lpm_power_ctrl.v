// Power sequencer of banks 4 to 7: clamps, clock stop, bank reset, rail request and lookup map.
module lpm_power_ctrl (
    input            clk,
    input            rst,
    input            scan_mode,
    input            pg_sync,
    output reg       off_req,

    // COMMANDS FROM THE UPDATE ENGINE
    input      [1:0] pwr_cmd,
    input            pwr_map_four,
    output reg       pwr_ack,
    output reg       pwr_refused,
    input            down_blocked,

    // LOOKUP MAP
    output reg       map_four,
    input            map_four_active,
    input            inflight_high,

    // BANKS 4 TO 7
    output           clamp_open,
    output reg       clock_stop,
    output           bank_reset_high,
    input            init_done_high,
    output reg       banks_on,
    output reg [2:0] state,
    output           rail_lost              // power good fell without a power-down
);

// STATES
localparam OFF = 3'd0;
localparam UP_WAIT_GOOD = 3'd1;
localparam UP_RESET = 3'd2;
localparam UP_SWEEP = 3'd3;
localparam ON = 3'd4;
localparam DOWN_MAP = 3'd5;
localparam DOWN_WAIT_GOOD = 3'd6;

// COMMANDS
localparam POWER_DOWN = 2'd1;
localparam POWER_UP = 2'd2;
localparam POWER_MAP = 2'd3;

reg       clamp_enable;
reg       reset_hold;
reg [3:0] reset_count;
reg [2:0] next_state;
reg       accept;

// A fall of power good in a powered state drops the banks at once.
wire power_lost = ~pg_sync & (state == UP_RESET || state == UP_SWEEP || state == ON || state == DOWN_MAP);

// NEXT STATE
always @* begin
    next_state = state;
    accept = 1'b0;
    case (state)
        OFF: begin
            if (pwr_cmd == POWER_UP) begin
                next_state = UP_WAIT_GOOD;
            end else if (pg_sync && !off_req) begin
                next_state = UP_RESET;
            end
        end
        UP_WAIT_GOOD: begin
            if (pg_sync) begin
                next_state = UP_RESET;
            end
        end
        UP_RESET: begin
            if (reset_count == 4'd15) begin
                next_state = UP_SWEEP;
            end
        end
        UP_SWEEP: begin
            if (init_done_high) begin
                next_state = ON;
            end
        end
        ON: begin
            if (pwr_cmd == POWER_DOWN && !down_blocked) begin
                next_state = DOWN_MAP;
            end
        end
        DOWN_MAP: begin
            if (map_four_active && !inflight_high) begin
                next_state = DOWN_WAIT_GOOD;
            end
        end
        DOWN_WAIT_GOOD: begin
            if (!pg_sync) begin
                next_state = OFF;
            end
        end
        default: begin
            next_state = OFF;
        end
    endcase
    if (power_lost) begin
        next_state = OFF;
    end

    case (pwr_cmd)
        POWER_DOWN: accept = state == ON && !down_blocked && !power_lost;
        POWER_UP: accept = state == OFF;
        POWER_MAP: accept = pwr_map_four || (state == ON && !power_lost);
        default: accept = 1'b0;
    endcase
end

// SEQUENCER REGISTERS
always @(posedge clk) begin
    if (rst) begin
        state <= OFF;
        off_req <= 1'b0;
        map_four <= 1'b1;
        clamp_enable <= 1'b0;
        clock_stop <= 1'b1;
        reset_hold <= 1'b1;
        banks_on <= 1'b0;
        reset_count <= 4'd0;
        pwr_ack <= 1'b0;
        pwr_refused <= 1'b0;
    end else begin
        state <= next_state;
        clamp_enable <= next_state == UP_SWEEP || next_state == ON || next_state == DOWN_MAP;
        clock_stop <= next_state == OFF || next_state == UP_WAIT_GOOD || next_state == DOWN_WAIT_GOOD;
        reset_hold <= next_state != UP_SWEEP && next_state != ON && next_state != DOWN_MAP;
        banks_on <= next_state == ON;

        if (state == UP_RESET) begin
            reset_count <= reset_count + 4'd1;
        end else begin
            reset_count <= 4'd0;
        end

        if (next_state == DOWN_WAIT_GOOD) begin
            off_req <= 1'b1;
        end else if (pwr_cmd == POWER_UP && accept) begin
            off_req <= 1'b0;
        end

        if (next_state != ON) begin
            map_four <= 1'b1;
        end else if (pwr_cmd == POWER_MAP && accept) begin
            map_four <= pwr_map_four;
        end

        pwr_ack <= pwr_cmd != 2'd0 && accept;
        pwr_refused <= pwr_cmd != 2'd0 && !accept;
    end
end

// OUTPUTS
// Power good gates the clamps after their flop, in every mode, so that no clamp stays
// open onto a collapsing rail. In scan shift the clamps open whenever power good is high.
assign clamp_open = (clamp_enable | scan_mode) & pg_sync;
assign bank_reset_high = reset_hold & ~scan_mode;
assign rail_lost = power_lost;

endmodule
