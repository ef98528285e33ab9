`timescale 1ps/1ps

module lpm_power_ctrl_tb;

localparam logic [2:0] OFF = 3'd0;
localparam logic [2:0] UP_WAIT_GOOD = 3'd1;
localparam logic [2:0] UP_RESET = 3'd2;
localparam logic [2:0] UP_SWEEP = 3'd3;
localparam logic [2:0] ON = 3'd4;
localparam logic [2:0] DOWN_MAP = 3'd5;
localparam logic [2:0] DOWN_WAIT_GOOD = 3'd6;

localparam logic [1:0] POWER_DOWN = 2'd1;
localparam logic [1:0] POWER_UP = 2'd2;
localparam logic [1:0] POWER_MAP = 2'd3;

// CLOCKS AND RESET
logic hclk = 1'b0;
logic clk = 1'b0;
logic rst_n = 1'b1;
logic core_rst_n;
logic rst;

always #1000 hclk = ~hclk;

initial begin
    #211;
    forever begin
        #471 clk = 1'b1;
        #472 clk = 1'b0;
    end
end

lpm_reset_sync u_core_reset_sync (clk, rst_n, core_rst_n);

assign rst = ~core_rst_n;

// SEQUENCER
logic       scan_mode = 1'b0;
logic       pg_sync;
logic       off_req;
logic [1:0] pwr_cmd = 2'd0;
logic       pwr_map_four = 1'b0;
logic       pwr_ack;
logic       pwr_refused;
logic       down_blocked = 1'b0;
logic       map_four;
logic       map_four_active;
logic       inflight_high;
logic       clamp_open;
logic       clock_stop;
logic       bank_reset_high;
logic       init_done_high;
logic       banks_on;
logic [2:0] state;
logic       rail_lost;

lpm_power_ctrl u_dut (
    .clk(clk),
    .rst(rst),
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
    .state(state),
    .rail_lost(rail_lost)
);

// CHECKS
int passed = 0;
int failed = 0;

task automatic check(input bit condition, input string message);
    if (condition) begin
        passed++;
    end else begin
        failed++;
        $display("FAIL at %0t ps: %s", $time, message);
    end
endtask

// POWER MANAGER AND RAIL
// The manager follows the synchronized off request after a delay, unless the test holds
// the rail off (late power good, loss of power good).
logic power_good = 1'b0;
logic off_req_hclk;
logic rail_held_off = 1'b1;
int   manager_delay = 20;
int   manager_count = 0;

logic pg_synced;
logic pg_direct = 1'b0;                // the test drives the synchronized level itself
logic pg_level = 1'b0;

lpm_sync #(.WIDTH(1)) u_off_req_sync (hclk, off_req, off_req_hclk);
lpm_sync #(.WIDTH(1)) u_power_good_sync (clk, power_good, pg_synced);

assign pg_sync = pg_direct ? pg_level : pg_synced;

always @(posedge hclk) begin
    if (rail_held_off) begin
        power_good <= 1'b0;
        manager_count <= 0;
    end else if (power_good == (off_req_hclk === 1'b1)) begin
        if (manager_count >= manager_delay) begin
            power_good <= ~power_good;
            manager_count <= 0;
        end else begin
            manager_count <= manager_count + 1;
        end
    end else begin
        manager_count <= 0;
    end
end

// BANKS 4 TO 7
// The sweep is shortened to 64 cycles. Outputs reach the sequencer through the clamps.
logic bank_init_done = 1'b0;
int   sweep_count = 0;
wire  bank_clock_runs = !clock_stop || scan_mode;

always @(posedge clk) begin
    if (!power_good) begin
        bank_init_done <= 1'b0;
        sweep_count <= 0;
    end else if (bank_clock_runs) begin
        if (bank_reset_high) begin
            bank_init_done <= 1'b0;
            sweep_count <= 0;
        end else if (!bank_init_done) begin
            if (sweep_count == 63) begin
                bank_init_done <= 1'b1;
            end
            sweep_count <= sweep_count + 1;
        end
    end
end

assign init_done_high = clamp_open & bank_init_done;

// LOOKUP PATH
// The lookup in issue takes the new map a few cycles late, and probes to banks 4 to 7
// stay in flight for a set number of cycles after the map changes.
logic [3:0] map_history = 4'hF;
int         inflight_cycles = 0;
int         inflight_left = 0;

always @(posedge clk) begin
    map_history <= {map_history[2:0], map_four};
    if (!map_four) begin
        inflight_left <= inflight_cycles;
    end else if (inflight_left > 0) begin
        inflight_left <= inflight_left - 1;
    end
end

assign map_four_active = map_history[3];
assign inflight_high = inflight_left > 0;

// INVARIANTS
int  reset_run = 0;
int  up_runs = 0;
int  planned_closes = 0;
int  losses [8];                       // rail_lost cycles by state
int  quiet_falls [8];                  // falls of power good that are no loss, by state
logic lost_before = 1'b0;
logic rst_before = 1'b1;

function automatic bit powered(input logic [2:0] value);
    return value == UP_RESET || value == UP_SWEEP || value == ON || value == DOWN_MAP;
endfunction

logic clamp_before = 1'b0;
logic inflight_before = 1'b0;
logic map_active_before = 1'b0;
logic pg_before = 1'b0;
logic [2:0] state_before = OFF;

always @(posedge clk) begin
    if (!rst && !scan_mode) begin
        check(!clamp_open || pg_sync, "clamp open without power good");
        check(!clamp_open || (!bank_reset_high && !clock_stop), "clamp open with bank reset or clocks stopped");
        check(!clamp_open || state == UP_SWEEP || state == ON || state == DOWN_MAP, "clamp open in a closed state");
        check(banks_on || map_four, "eight-bank map without banks 4 to 7 on");
        check(!off_req || (!clamp_open && clock_stop && bank_reset_high), "off request with banks not isolated");
        check(!banks_on || !pg_sync || clamp_open, "banks on with clamps closed");
        if (clamp_open && !clamp_before) begin
            check(reset_run >= 16, $sformatf("clamps opened after %0d cycles of bank reset", reset_run));
            up_runs++;
        end
        if (clamp_before && !clamp_open && pg_sync && pg_before) begin
            check(!inflight_before && map_active_before, "clamps closed with a probe in flight");
            planned_closes++;
        end
        if (pg_before && !pg_sync && state_before != OFF && state_before != DOWN_WAIT_GOOD
                && state_before != UP_WAIT_GOOD) begin
            check(!clamp_open, "clamp still open after power good fell");
        end
        if (!pg_sync && state_before != OFF && state_before != DOWN_WAIT_GOOD
                && state_before != UP_WAIT_GOOD && !pg_before) begin
            check(state == OFF, "sequencer not back to OFF after loss of power good");
        end

        // rail_lost: one cycle for each entry into OFF from a powered state, and never otherwise
        check(rail_lost === (!pg_sync && powered(state)), $sformatf("rail_lost %b in state %0d with power good %b",
                rail_lost, state, pg_sync));
        if (!rst_before) begin
            check(!lost_before || state == OFF, "rail_lost not followed by OFF");
            if (state == OFF && state_before != OFF) begin
                check(lost_before == powered(state_before), $sformatf("entry into OFF from state %0d with rail_lost %b",
                        state_before, lost_before));
            end
        end
        if (rail_lost) begin
            losses[state]++;
        end
        if (pg_before && !pg_sync && !powered(state)) begin
            quiet_falls[state]++;
        end
    end
    if (!clock_stop && bank_reset_high) begin
        reset_run <= reset_run + 1;
    end else begin
        reset_run <= 0;
    end
    clamp_before <= clamp_open;
    inflight_before <= inflight_high;
    map_active_before <= map_four_active;
    pg_before <= pg_sync;
    state_before <= state;
    lost_before <= rail_lost;
    rst_before <= rst;
end

// COMMANDS
task automatic command(input logic [1:0] code, input logic map, input logic accepted, input string name);
    @(posedge clk);
    #10;
    pwr_cmd = code;
    pwr_map_four = map;
    @(posedge clk);
    #10;
    pwr_cmd = 2'd0;
    check(pwr_ack == accepted && pwr_refused == !accepted, $sformatf("%s %s", name, accepted ? "not accepted" : "not refused"));
endtask

task automatic wait_state(input logic [2:0] wanted, input int limit, input string name);
    int cycles = 0;
    while (state !== wanted && cycles < limit) begin
        @(posedge clk);
        #10;
        cycles++;
    end
    check(state === wanted, $sformatf("%s: state %0d, wanted %0d", name, state, wanted));
endtask

task automatic stay(input logic [2:0] wanted, input int cycles, input string name);
    bit held = 1'b1;
    repeat (cycles) begin
        @(posedge clk);
        #10;
        held = held && state === wanted;
    end
    check(held, $sformatf("%s: left state %0d", name, wanted));
endtask

task automatic pulse_reset(input int cycles);
    @(posedge clk);
    #300;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #10;
    rst_n = 1'b1;
endtask

// SEQUENCE
initial begin
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #10;
    rst_n = 1'b1;

    // Cold start with power good late: isolated until the rail comes, then up by itself.
    stay(OFF, 100, "cold start without power good");
    check(!clamp_open && clock_stop && bank_reset_high && map_four && !off_req, "reset state not isolated");
    rail_held_off = 1'b0;
    wait_state(UP_RESET, 200, "power-up after power good");
    wait_state(ON, 200, "sweep after power-up");
    check(map_four && banks_on && clamp_open, "banks on with the four-bank map");

    // Map commands and refusals in ON.
    command(POWER_MAP, 1'b0, 1'b1, "MAP_EIGHT in ON");
    check(!map_four, "eight-bank map not set");
    command(POWER_MAP, 1'b1, 1'b1, "MAP_FOUR in ON");
    check(map_four, "four-bank map not set");
    command(POWER_MAP, 1'b0, 1'b1, "MAP_EIGHT in ON");
    command(POWER_UP, 1'b0, 1'b0, "POWER_UP in ON");
    down_blocked = 1'b1;
    command(POWER_DOWN, 1'b0, 1'b0, "POWER_DOWN while blocked");
    check(state == ON && !map_four, "blocked power-down changed the state");
    down_blocked = 1'b0;

    // Power-down waits for the probes in flight, then isolates and requests the rail off.
    inflight_cycles = 12;
    command(POWER_DOWN, 1'b0, 1'b1, "POWER_DOWN in ON");
    check(map_four && state == DOWN_MAP, "power-down did not switch the map first");
    stay(DOWN_MAP, 10, "power-down with probes in flight");
    wait_state(DOWN_WAIT_GOOD, 20, "isolation after the last probe");
    check(off_req && !clamp_open && clock_stop && bank_reset_high, "isolation before the off request");
    wait_state(OFF, 200, "rail off");
    stay(OFF, 200, "powered down");
    command(POWER_DOWN, 1'b0, 1'b0, "POWER_DOWN in OFF");
    command(POWER_MAP, 1'b0, 1'b0, "MAP_EIGHT in OFF");
    command(POWER_MAP, 1'b1, 1'b1, "MAP_FOUR in OFF");

    // Power-up on command.
    command(POWER_UP, 1'b0, 1'b1, "POWER_UP in OFF");
    check(state == UP_WAIT_GOOD, "power-up did not wait for power good");
    wait_state(UP_RESET, 200, "power good after POWER_UP");
    check(!off_req, "off request still high after POWER_UP");
    wait_state(ON, 200, "sweep after POWER_UP");
    command(POWER_MAP, 1'b0, 1'b1, "MAP_EIGHT after power-up");

    // Loss of power good in ON: clamps close at once, OFF next, up again when it returns.
    rail_held_off = 1'b1;
    wait_state(OFF, 20, "loss of power good in ON");
    check(map_four && clock_stop && bank_reset_high && !off_req, "loss of power good left banks unisolated");
    stay(OFF, 50, "rail lost");
    rail_held_off = 1'b0;
    wait_state(ON, 400, "power-up after power good returned");

    // Loss of power good during the bank reset of a power-up.
    rail_held_off = 1'b1;
    wait_state(OFF, 20, "second loss of power good");
    rail_held_off = 1'b0;
    wait_state(UP_RESET, 200, "power-up after the second loss");
    repeat (5) @(posedge clk);
    rail_held_off = 1'b1;
    wait_state(OFF, 20, "loss of power good in UP_RESET");
    rail_held_off = 1'b0;
    wait_state(ON, 400, "power-up after the loss in UP_RESET");

    // rst_n during a power-down while power good is still high: back to OFF, then up by itself.
    manager_delay = 300;
    command(POWER_DOWN, 1'b0, 1'b1, "POWER_DOWN before rst_n");
    wait_state(DOWN_WAIT_GOOD, 40, "isolation before rst_n");
    repeat (20) @(posedge clk);
    check(pg_sync && off_req, "power good fell too early");
    pulse_reset(5);
    @(posedge clk);
    #10;
    check(!off_req && !clamp_open && bank_reset_high, "rst_n did not isolate and drop the off request");
    wait_state(UP_RESET, 10, "power-up by itself after rst_n");
    wait_state(ON, 400, "sweep after rst_n");
    check(map_four, "map not four-bank after rst_n");

    // rst_n in the map step of a power-down.
    inflight_cycles = 40;
    command(POWER_MAP, 1'b0, 1'b1, "MAP_EIGHT before rst_n");
    command(POWER_DOWN, 1'b0, 1'b1, "POWER_DOWN before rst_n in the map step");
    repeat (10) @(posedge clk);
    check(state == DOWN_MAP, "map step not waiting");
    pulse_reset(2);
    wait_state(UP_RESET, 10, "power-up by itself after rst_n in the map step");
    wait_state(ON, 400, "sweep after rst_n in the map step");
    inflight_cycles = 0;
    manager_delay = 20;

    // Loss of power good in the map step of a power-down.
    inflight_cycles = 40;
    command(POWER_MAP, 1'b0, 1'b1, "MAP_EIGHT before a loss in the map step");
    command(POWER_DOWN, 1'b0, 1'b1, "POWER_DOWN before a loss in the map step");
    repeat (5) @(posedge clk);
    check(state == DOWN_MAP, "map step not waiting before the loss");
    rail_held_off = 1'b1;
    wait_state(OFF, 20, "loss of power good in DOWN_MAP");
    check(!off_req, "off request raised after a loss in the map step");
    rail_held_off = 1'b0;
    wait_state(UP_RESET, 200, "power-up by itself after the loss in DOWN_MAP");
    wait_state(ON, 400, "sweep after the loss in DOWN_MAP");
    inflight_cycles = 0;

    // Loss of power good during the sweep of a power-up.
    rail_held_off = 1'b1;
    wait_state(OFF, 20, "loss of power good before the sweep");
    rail_held_off = 1'b0;
    wait_state(UP_SWEEP, 200, "sweep after power good returned");
    repeat (10) @(posedge clk);
    rail_held_off = 1'b1;
    wait_state(OFF, 20, "loss of power good in UP_SWEEP");
    rail_held_off = 1'b0;
    wait_state(ON, 400, "power-up after the loss in UP_SWEEP");

    // Power good back early in OFF, with the off request still high, so the sequencer stays in OFF and
    // a fall there counts nothing. Power good then falls in the single cycle of UP_WAIT_GOOD after
    // POWER_UP, which is no loss either, and the sequencer waits on.
    command(POWER_DOWN, 1'b0, 1'b1, "POWER_DOWN before the early return");
    wait_state(OFF, 200, "rail off before the early return");
    pg_level = 1'b0;
    pg_direct = 1'b1;
    repeat (3) @(posedge clk);
    #10;
    pg_level = 1'b1;
    stay(OFF, 5, "power good back with the off request high");
    pg_level = 1'b0;
    stay(OFF, 3, "power good falling in OFF");
    pg_level = 1'b1;
    @(posedge clk);
    #10;
    pwr_cmd = POWER_UP;
    @(posedge clk);
    #10;
    pwr_cmd = 2'd0;
    pg_level = 1'b0;
    check(pwr_ack && state == UP_WAIT_GOOD && !off_req, "POWER_UP not taken with power good high");
    stay(UP_WAIT_GOOD, 20, "power good fell in UP_WAIT_GOOD");
    pg_direct = 1'b0;
    wait_state(UP_RESET, 200, "power good back after the fall in UP_WAIT_GOOD");
    wait_state(ON, 400, "sweep after the fall in UP_WAIT_GOOD");

    check(losses[UP_RESET] >= 1 && losses[UP_SWEEP] >= 1 && losses[ON] >= 1 && losses[DOWN_MAP] >= 1,
            $sformatf("losses in UP_RESET %0d, UP_SWEEP %0d, ON %0d, DOWN_MAP %0d", losses[UP_RESET],
            losses[UP_SWEEP], losses[ON], losses[DOWN_MAP]));
    check(quiet_falls[OFF] >= 1 && quiet_falls[UP_WAIT_GOOD] == 1 && quiet_falls[DOWN_WAIT_GOOD] >= 1,
            $sformatf("falls without a loss in OFF %0d, UP_WAIT_GOOD %0d, DOWN_WAIT_GOOD %0d", quiet_falls[OFF],
            quiet_falls[UP_WAIT_GOOD], quiet_falls[DOWN_WAIT_GOOD]));

    // Scan shift: bank reset released, clamps follow power good alone.
    scan_mode = 1'b1;
    @(posedge clk);
    #10;
    check(!bank_reset_high && clamp_open, "scan mode with power good");
    rail_held_off = 1'b1;
    repeat (8) @(posedge clk);
    #10;
    check(!clamp_open && !bank_reset_high, "scan mode without power good");
    rail_held_off = 1'b0;
    scan_mode = 1'b0;
    pulse_reset(3);
    wait_state(ON, 600, "power-up after scan");

    check(up_runs >= 7 && planned_closes >= 2, $sformatf("%0d power-ups and %0d planned isolations", up_runs, planned_closes));

    $display("lpm_power_ctrl_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
        $fatal(1, "lpm_power_ctrl_tb failed");
    end
    $finish;
end

initial begin
    #20ms;
    $fatal(1, "lpm_power_ctrl_tb timed out");
end

endmodule
