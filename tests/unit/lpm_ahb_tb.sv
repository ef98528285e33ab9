`timescale 1ps/1ps

module lpm_ahb_tb;

localparam logic [3:0] RESULT_RESET = 4'd11;
localparam logic [11:0] ADDR_CMD = 12'h004;
localparam logic [11:0] ADDR_STATUS = 12'h008;
localparam logic [11:0] ADDR_PREFIX = 12'h010;
localparam logic [11:0] ADDR_ROUTE = 12'h014;
localparam logic [11:0] ADDR_LOCATION = 12'h018;
localparam logic [11:0] ADDR_DATA_LO = 12'h01C;
localparam logic [11:0] ADDR_DATA_HI = 12'h020;
localparam logic [11:0] ADDR_RDATA_LO = 12'h024;
localparam logic [11:0] ADDR_RDATA_HI = 12'h028;
localparam logic [11:0] ADDR_RDATA_EXT = 12'h030;

// CLOCKS AND RESETS
logic hclk = 1'b0;
logic clk = 1'b0;
logic hresetn = 1'b1;
logic rst_n = 1'b1;
logic core_rst_n;
logic rst;

always #1000 hclk = ~hclk;

initial begin
    #137;
    forever begin
        #471 clk = 1'b1;
        #472 clk = 1'b0;
    end
end

lpm_reset_sync u_core_reset_sync (clk, rst_n, core_rst_n);

assign rst = ~core_rst_n;

// AHB
logic        hsel = 1'b0;
logic [11:0] haddr = 12'h000;
logic  [1:0] htrans = 2'b00;
logic        hwrite = 1'b0;
logic  [2:0] hsize = 3'b010;
logic [31:0] hwdata = 32'h0;
logic        hreadyout;
logic        hresp;
logic [31:0] hrdata;

// CORE SIDE
logic        cmd_valid;
logic  [3:0] cmd_op;
logic  [2:0] cmd_flags;
logic [31:0] cmd_prefix;
logic [31:0] cmd_route;
logic [15:0] cmd_location;
logic [63:0] cmd_data;
logic        cmd_done = 1'b0;
logic  [3:0] cmd_result = 4'd0;
logic [63:0] cmd_rdata = 64'b0;
logic [20:0] cmd_rdata_ext = 21'b0;
logic        core_ready = 1'b0;
logic  [7:0] power_levels = 8'h00;

lpm_ahb u_dut (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .clk(clk),
    .rst(rst),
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
    .banks_on(power_levels[0]),
    .map_four(power_levels[1]),
    .off_req(power_levels[2]),
    .pg_sync(power_levels[3]),
    .down_blocked(power_levels[4]),
    .power_state(power_levels[7:5])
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

// COMMAND TAGS
// Every field of a command is derived from its prefix, so a mixed payload is detected.
// Tag 0 is the command sent with the argument registers as reset, all zero.
function automatic logic [31:0] route_of(input logic [31:0] tag);
    return tag == 0 ? 32'b0 : {tag[31:16] ^ 16'hA5A5, 10'b0, tag[5:0]};
endfunction

function automatic logic [15:0] location_of(input logic [31:0] tag);
    return tag == 0 ? 16'b0 : tag[15:0] ^ 16'h3C3C;
endfunction

function automatic logic [63:0] data_of(input logic [31:0] tag);
    return tag == 0 ? 64'b0 : {tag[15:0], tag[31:16], ~tag};
endfunction

function automatic logic [31:0] command_of(input logic [31:0] tag);
    return {21'b0, tag[10:8], 4'b0, tag[3:0]};
endfunction

function automatic logic [3:0] result_of(input logic [31:0] tag);
    return 4'(tag[7:4] % 11);
endfunction

function automatic logic [63:0] rdata_of(input logic [31:0] tag);
    return {tag ^ 32'h0F0F_F0F0, tag + 32'd7};
endfunction

function automatic int latency_of(input logic [31:0] tag);
    return 2 + 3 * int'(tag[21:16]);
endfunction

int unsigned executed [logic [31:0]];
bit issued [logic [31:0]];
logic [31:0] next_tag = 32'h1357_0000;
int          zero_commands = 0;

function automatic logic [31:0] new_tag();
    next_tag = next_tag + 32'h9E37_79B9;
    issued[next_tag] = 1'b1;
    return next_tag;
endfunction

// CORE MODEL
// Takes a command, checks its payload, answers after a latency set by the tag.
logic        core_busy = 1'b0;
int          core_count = 0;
logic [31:0] core_tag = 32'b0;
logic [31:0] expected_command;
logic [63:0] expected_data;

assign expected_command = command_of(cmd_prefix);
assign expected_data = data_of(cmd_prefix);

always @(posedge clk) begin
    if (rst) begin
        core_busy <= 1'b0;
        cmd_done <= 1'b0;
    end else begin
        cmd_done <= 1'b0;
        if (cmd_valid) begin
            check(!core_busy, "command taken while the core is busy");
            check(issued.exists(cmd_prefix), $sformatf("command %h never written", cmd_prefix));
            check(cmd_op == expected_command[3:0] && cmd_flags == expected_command[6:4]
                    && cmd_route == route_of(cmd_prefix) && cmd_location == location_of(cmd_prefix)
                    && cmd_data == expected_data, $sformatf("payload of %h corrupted", cmd_prefix));
            if (executed.exists(cmd_prefix)) begin
                executed[cmd_prefix] = executed[cmd_prefix] + 1;
            end else begin
                executed[cmd_prefix] = 1;
            end
            check(executed[cmd_prefix] == 1 || cmd_prefix == 0, $sformatf("command %h executed again", cmd_prefix));
            core_busy <= 1'b1;
            core_count <= latency_of(cmd_prefix);
            core_tag <= cmd_prefix;
        end else if (core_busy) begin
            check(cmd_prefix == core_tag, "payload changed during the command");
            if (core_count == 0) begin
                cmd_done <= 1'b1;
                cmd_result <= result_of(core_tag);
                cmd_rdata <= rdata_of(core_tag);
                cmd_rdata_ext <= core_tag[20:0];
                core_busy <= 1'b0;
            end else begin
                core_count <= core_count - 1;
            end
        end
    end
end

function automatic int times_executed(input logic [31:0] tag);
    return executed.exists(tag) ? int'(executed[tag]) : 0;
endfunction

// BUS PROTOCOL MONITOR
logic error_seen = 1'b0;

always @(posedge hclk) begin
    if (error_seen) begin
        check(hresp && hreadyout, "second cycle of an ERROR response");
    end
    if (!hreadyout) begin
        check(hresp, "wait state without ERROR");
    end
    error_seen <= hresp && !hreadyout;
end

// ANSWER STABILITY
// The core's answer must not change within two hclk cycles before the AHB side captures it,
// or the capture could mix two answers.
time answer_changed = 0;

always @(u_dut.answer_result or u_dut.answer_rdata) begin
    answer_changed = $time;
end

always @(posedge hclk) begin
    if (!u_dut.hrst && u_dut.req && u_dut.ack_sync) begin
        check($time - answer_changed >= 4000, "answer changed while the AHB side could capture it");
    end
end

// AHB MASTER
task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
        output logic [31:0] read_data, output logic error, input logic [2:0] size = 3'b010);
    logic ready;
    logic response;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
    do begin
        @(negedge hclk);
        ready = hreadyout;
        @(posedge hclk);
        #1;
    end while (!ready);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write_data;
    error = 1'b0;
    do begin
        @(negedge hclk);
        ready = hreadyout;
        response = hresp;
        read_data = hrdata;
        @(posedge hclk);
        #1;
        error = error | response;
    end while (!ready);
endtask

task automatic ahb_write(input logic [11:0] address, input logic [31:0] write_data, output logic error);
    logic [31:0] unused;
    ahb_access(1'b1, address, write_data, unused, error);
endtask

task automatic ahb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    ahb_access(1'b0, address, 32'b0, read_data, error);
    check(!error, $sformatf("read of %h answered ERROR", address));
endtask

task automatic write_ok(input logic [11:0] address, input logic [31:0] write_data);
    logic error;
    ahb_write(address, write_data, error);
    check(!error, $sformatf("write of %h answered ERROR", address));
endtask

task automatic write_arguments(input logic [31:0] tag);
    logic [63:0] data;
    data = data_of(tag);
    write_ok(ADDR_PREFIX, tag);
    write_ok(ADDR_ROUTE, route_of(tag));
    write_ok(ADDR_LOCATION, {16'b0, location_of(tag)});
    write_ok(ADDR_DATA_LO, data[31:0]);
    write_ok(ADDR_DATA_HI, data[63:32]);
endtask

// Retries the CMD write until it is taken and returns the number of ERROR answers.
task automatic start_command(input logic [31:0] tag, output int refusals);
    logic error;
    refusals = 0;
    do begin
        ahb_write(ADDR_CMD, command_of(tag), error);
        if (error) begin
            refusals++;
        end
    end while (error && refusals < 1000);
    check(!error, "CMD write never taken");
endtask

task automatic wait_idle(output logic [31:0] status);
    int polls = 0;
    do begin
        ahb_read(ADDR_STATUS, status);
        polls++;
    end while ((status[0] || status[8]) && polls < 2000);
    check(!status[0] && !status[8], "crossing never became idle");
endtask

task automatic check_answer(input logic [31:0] tag, input logic [31:0] status);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] ext;
    ahb_read(ADDR_RDATA_LO, low);
    ahb_read(ADDR_RDATA_HI, high);
    ahb_read(ADDR_RDATA_EXT, ext);
    check(status[7:4] == result_of(tag), $sformatf("result of %h is %0d", tag, status[7:4]));
    check({high, low} == rdata_of(tag), $sformatf("read data of %h", tag));
    check(ext == {tag[20:13], 7'b0, tag[12], 4'b0, tag[11:0]}, $sformatf("extended read data of %h", tag));
    if (tag == 0) begin
        check(times_executed(tag) == zero_commands, "zero command executed a wrong number of times");
    end else begin
        check(times_executed(tag) == 1, $sformatf("command %h executed %0d times", tag, times_executed(tag)));
    end
endtask

task automatic run_command(input logic [31:0] tag);
    logic [31:0] status;
    int refusals;
    write_arguments(tag);
    start_command(tag, refusals);
    wait_idle(status);
    check_answer(tag, status);
endtask

// POWER AS ONE MOMENT
// A step of the sequencer is fed to the slave one bit per clk cycle, which is how skew between bits that are
// synchronized apart looks to hclk. Power good moves one cycle ahead of the state, as in the core, so that
// value is held too. Every read must be a value that was held, and the new one within 10 hclk cycles.
typedef struct {
    logic [7:0] old_value;
    logic [7:0] moment;
    logic [7:0] new_value;
} power_step_t;

localparam int POWER_HOLD = 24;                  // hclk cycles between steps
localparam time POWER_SETTLE = 20000;

power_step_t power_steps [14];
logic  [7:0] power_allowed [3];
logic  [7:0] power_final;
time         power_settled_after;
bit          power_streaming = 1'b0;
int          power_reads = 0;
int          power_mixed = 0;
int          power_late = 0;

// {state, blocked, power good, off request, four-bank map, banks on}
initial begin
    power_steps[0] = '{8'h8B, 8'h8B, 8'h89};     // MAP_EIGHT in ON
    power_steps[1] = '{8'h89, 8'h89, 8'hAA};     // ON to DOWN_MAP, banks on falls
    power_steps[2] = '{8'hAA, 8'hAA, 8'hCE};     // DOWN_MAP to DOWN_WAIT_GOOD, off request rises
    power_steps[3] = '{8'hCE, 8'hC6, 8'h06};     // DOWN_WAIT_GOOD to OFF
    power_steps[4] = '{8'h06, 8'h06, 8'h22};     // POWER_UP, off request falls
    power_steps[5] = '{8'h22, 8'h2A, 8'h4A};     // UP_WAIT_GOOD to UP_RESET
    power_steps[6] = '{8'h4A, 8'h4A, 8'h6A};     // UP_RESET to UP_SWEEP
    power_steps[7] = '{8'h6A, 8'h6A, 8'h8B};     // UP_SWEEP to ON, banks on rises
    power_steps[8] = '{8'h8B, 8'h8B, 8'h89};
    power_steps[9] = '{8'h89, 8'h89, 8'hAA};
    power_steps[10] = '{8'hAA, 8'hA2, 8'h02};    // rail lost in DOWN_MAP
    power_steps[11] = '{8'h02, 8'h0A, 8'h4A};    // OFF to UP_RESET by itself
    power_steps[12] = '{8'h4A, 8'h4A, 8'h6A};
    power_steps[13] = '{8'h6A, 8'h6A, 8'h8B};
end

// The step starts on a clk edge that comes phase to phase + 250 ps after an hclk edge (hclk rises at
// 1000 ps + 2000 k), and its bits change in an order that turn rotates.
task automatic power_step(input power_step_t step, input int turn, input int phase);
    logic [7:0] flips;
    int offset;
    int spins;
    int b;
    spins = 0;
    do begin
        @(posedge clk);
        offset = int'(($time + 1000) % 2000);
        spins++;
    end while ((offset < phase || offset >= phase + 250) && spins < 200);
    check(spins < 200, "no clk edge found at the wanted hclk phase");

    power_allowed[0] = step.old_value;
    power_allowed[1] = step.moment;
    power_allowed[2] = step.new_value;
    power_final = step.new_value;
    power_settled_after = {64{1'b1}};
    if (step.moment != step.old_value) begin
        power_levels <= step.moment;
        @(posedge clk);
    end
    flips = step.moment ^ step.new_value;
    for (int k = 0; k < 8; k++) begin
        b = turn[0] ? 7 - (k + turn) % 8 : (k + turn) % 8;
        if (flips[b]) begin
            power_levels[b] <= step.new_value[b];
            flips[b] = 1'b0;
            if (flips != 8'h00) begin
                @(posedge clk);
            end
        end
    end
    power_settled_after = $time + POWER_SETTLE;
    repeat (POWER_HOLD) @(posedge hclk);
endtask

task automatic power_read_check(input logic [31:0] value);
    bit held;
    power_reads++;
    held = value[31:8] == 24'b0 && (value[7:0] == power_allowed[0] || value[7:0] == power_allowed[1]
            || value[7:0] == power_allowed[2]);
    if (!held) begin
        power_mixed++;
        if (power_mixed <= 8) begin
            $display("FAIL at %0t ps: POWER reads %02h, held were %02h, %02h and %02h", $time, value[7:0],
                    power_allowed[0], power_allowed[1], power_allowed[2]);
        end
    end else if ($time >= power_settled_after && value[7:0] != power_final) begin
        power_late++;
        if (power_late <= 8) begin
            $display("FAIL at %0t ps: POWER reads %02h, 10 hclk cycles after the change to %02h", $time,
                    value[7:0], power_final);
        end
    end
endtask

// One read in every hclk cycle, each address phase in the data phase of the read before.
task automatic power_read_stream();
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = 12'h02C;
    hsize = 3'b010;
    @(posedge hclk);
    #1;
    while (power_streaming) begin
        @(negedge hclk);
        if (!hreadyout || hresp) begin
            power_mixed++;
            $display("FAIL at %0t ps: POWER read answered ERROR", $time);
        end
        power_read_check(hrdata);
        @(posedge hclk);
        #1;
    end
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    power_read_check(hrdata);
    @(posedge hclk);
    #1;
endtask

// STATUS AROUND A SHORT CORE RESET
// The core model drops its ready level at the first clk edge in reset and raises it 256 cycles after the
// reset ends, as the sweep of banks 0 to 3 does. From rst_n's fall until that rise no STATUS read may
// show the core ready.
bit status_streaming = 1'b0;
bit core_not_ready = 1'b0;
int status_reads = 0;
int status_stale = 0;

task automatic status_read_stream();
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = ADDR_STATUS;
    hsize = 3'b010;
    @(posedge hclk);
    #1;
    while (status_streaming) begin
        @(negedge hclk);
        status_reads++;
        if (hrdata[9] && core_not_ready) begin
            status_stale++;
            if (status_stale <= 8) begin
                $display("FAIL at %0t ps: STATUS reads %03h while the core is not ready", $time, hrdata[9:0]);
            end
        end
        @(posedge hclk);
        #1;
    end
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    #1;
endtask

task automatic short_core_reset(input int width);
    core_not_ready = 1'b1;
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
endtask

// POWER COPY IN CLK
// The copy of the POWER levels that crosses into hclk must change at most once in three clk cycles, so
// that two successive hclk samples never both mix old and new bits, whatever the spread of its paths.
longint power_copy_last = -100000;
int     power_copy_changes = 0;
int     power_copy_close = 0;

always @(u_dut.power_held) begin
    if ($time - power_copy_last < 3 * 943) begin
        power_copy_close++;
    end
    power_copy_last = $time;
    power_copy_changes++;
end

// SEQUENCE
logic [31:0] status;
logic [31:0] value;
logic [31:0] tag;
logic [31:0] cut_tag;
logic        error;
int          refusals;
int          cut_lost = 0;
int          cut_ran = 0;
int          reset_answers = 0;
int          reset_answers_ran = 0;
int          own_answers = 0;
int          first_chance_refusals = 0;

initial begin
    #1;
    hresetn = 1'b0;
    rst_n = 1'b0;
    repeat (8) @(posedge hclk);
    #300;
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    #1;

    // After a cold start POWER must read the levels of the core's reset from the first served read on.
    for (int read_index = 0; read_index < 6; read_index++) begin
        ahb_read(12'h02C, value);
        check(!$isunknown(value) && value == {24'b0, power_levels},
                $sformatf("POWER reads %h after the resets, the core holds %h", value, power_levels));
    end
    wait_idle(status);

    // Status levels from the core, one pattern per bit, each read seven hclk cycles after its change.
    core_ready = 1'b1;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
        power_levels = 8'h01 << bit_index;
        repeat (7) @(posedge hclk);
        #1;
        ahb_read(12'h02C, value);
        check(value == {24'b0, power_levels}, $sformatf("POWER reads %h for %h", value, power_levels));
    end
    power_levels = 8'hA5;
    ahb_read(ADDR_STATUS, status);
    check(status[9] && !status[8], "core ready and core in reset in STATUS");

    // POWER read back to back through every step of the sequencer, at eight hclk phases.
    power_levels = 8'h8B;
    foreach (power_allowed[i]) begin
        power_allowed[i] = 8'h8B;
    end
    power_final = 8'h8B;
    repeat (8) @(posedge hclk);
    power_settled_after = $time;
    power_streaming = 1'b1;
    fork
        power_read_stream();
        begin
            for (int turn = 0; turn < 8; turn++) begin
                foreach (power_steps[s]) begin
                    power_step(power_steps[s], turn + s, 250 * turn);
                end
            end
            power_streaming = 1'b0;
        end
    join
    $display("POWER read %0d times through %0d steps: %0d never held, %0d late", power_reads,
            8 * $size(power_steps), power_mixed, power_late);
    check(power_mixed == 0, "a POWER read mixed bits of two moments");
    check(power_late == 0, "a POWER read kept the old value 10 hclk cycles after a change");
    power_levels = 8'hA5;
    repeat (4) @(posedge hclk);
    #1;

    // An idle POWER_DOWN holds DOWN_MAP for exactly two clk cycles, every bit changing at once.
    repeat (20) begin
        @(posedge clk);
        power_levels <= 8'h89;
        repeat (8) @(posedge clk);
        power_levels <= 8'hAA;
        repeat (2) @(posedge clk);
        power_levels <= 8'hCE;
        repeat (8) @(posedge clk);
    end
    power_levels <= 8'hA5;
    repeat (8) @(posedge hclk);
    #1;

    // Short pulses of rst_n, 0.25 to 4 ns, at changing phases, with STATUS read in every hclk cycle.
    status_streaming = 1'b1;
    fork
        status_read_stream();
        begin
            for (int width = 1; width <= 16; width++) begin
                repeat (10) @(posedge hclk);
                #(width * 37);
                fork
                    short_core_reset(width * 250);
                    begin
                        @(posedge clk iff rst);
                        core_ready = 1'b0;
                        @(posedge clk iff !rst);
                        repeat (256) @(posedge clk);
                        core_ready = 1'b1;
                        core_not_ready = 1'b0;
                    end
                join
            end
            repeat (10) @(posedge hclk);
            status_streaming = 1'b0;
        end
    join
    $display("STATUS read %0d times around 16 short core resets: %0d showed the core ready too early", status_reads,
            status_stale);
    check(status_stale == 0, "STATUS showed the core ready while the core was not");
    wait_idle(status);

    // Register map: read back, reserved bits, read-only words, bad accesses.
    ahb_read(12'h000, value);
    check(value == 32'h4C50_4D38, "ID");
    write_ok(12'h000, 32'h0);
    ahb_read(12'h000, value);
    check(value == 32'h4C50_4D38, "write to ID changed it");
    write_ok(ADDR_ROUTE, 32'hFFFF_FFFF);
    ahb_read(ADDR_ROUTE, value);
    check(value == 32'hFFFF_003F, "ROUTE reserved bits");
    write_ok(ADDR_LOCATION, 32'hFFFF_FFFF);
    ahb_read(ADDR_LOCATION, value);
    check(value == 32'h0000_FFFF, "LOCATION reserved bits");
    write_ok(ADDR_DATA_HI, 32'h1234_5678);
    ahb_read(ADDR_DATA_HI, value);
    check(value == 32'h1234_5678, "DATA_HI read back");
    ahb_access(1'b0, 12'h00C, 32'b0, value, error);
    check(error, "unmapped word not refused");
    ahb_access(1'b0, 12'h034, 32'b0, value, error);
    check(error, "word past the map not refused");
    ahb_access(1'b0, 12'h012, 32'b0, value, error);
    check(error, "unaligned access not refused");
    ahb_access(1'b1, ADDR_PREFIX, 32'hFFFF_FFFF, value, error, 3'b001);
    check(error, "halfword access not refused");
    ahb_read(ADDR_PREFIX, value);
    check(value == 32'h0, "refused write changed PREFIX");

    // Plain commands, then a CMD write while busy.
    repeat (6) begin
        run_command(new_tag());
    end
    tag = new_tag();
    write_arguments(tag);
    start_command(tag, refusals);
    ahb_write(ADDR_CMD, command_of(tag), error);
    check(error, "CMD write while busy not refused");
    wait_idle(status);
    check_answer(tag, status);

    // hresetn alone at every phase of a command. An access in the first cycle after hresetn
    // meets the slave's own reset and is refused, the next one is taken.
    issued[32'b0] = 1'b1;
    for (int offset = 0; offset < 30; offset++) begin
        do begin
            cut_tag = new_tag();
        end while (latency_of(cut_tag) < 60);
        write_arguments(cut_tag);
        start_command(cut_tag, refusals);
        repeat (offset) @(posedge hclk);
        #(300 + 37 * offset);
        hresetn = 1'b0;
        repeat (1 + offset % 3) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        ahb_write(ADDR_PREFIX, 32'h0BAD_0BAD, error);
        check(error, "access while the slave is in reset not refused");
        write_ok(ADDR_PREFIX, 32'h600D_600D);
        ahb_read(ADDR_PREFIX, value);
        check(value == 32'h600D_600D, "first access after hresetn lost");
        ahb_read(ADDR_STATUS, status);
        check(status[7:4] == 4'd0, "result not cleared by hresetn");
        write_ok(ADDR_PREFIX, 32'b0);
        zero_commands++;
        start_command(32'b0, refusals);
        wait_idle(status);
        check_answer(32'b0, status);
        tag = new_tag();
        write_arguments(tag);
        start_command(tag, refusals);
        wait_idle(status);
        check_answer(tag, status);
        check(times_executed(cut_tag) <= 1, "command cut by hresetn executed twice");
        if (times_executed(cut_tag) == 0) begin
            cut_lost++;
        end else begin
            cut_ran++;
        end
    end

    // hresetn with an idle crossing: the crossing drains for four cycles after the slave's
    // reset ends, so a CMD write right away is refused and a retried one runs once.
    write_ok(ADDR_PREFIX, 32'b0);
    @(posedge hclk);
    #300;
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_write(ADDR_PREFIX, 32'b0, error);
    check(error, "access while the slave is in reset not refused");
    ahb_write(ADDR_CMD, command_of(32'b0), error);
    check(error, "CMD write during the drain not refused");
    zero_commands++;
    start_command(32'b0, refusals);
    wait_idle(status);
    check_answer(32'b0, status);

    // rst_n alone at every phase of a command. The cut command is answered with its own
    // result or RESET, and the next command runs once.
    for (int offset = 0; offset < 48; offset++) begin
        cut_tag = new_tag();
        write_arguments(cut_tag);
        start_command(cut_tag, refusals);
        repeat (offset) @(posedge clk);
        #(200 + 11 * offset);
        rst_n = 1'b0;
        repeat (1 + offset % 5) @(posedge clk);
        #1;
        rst_n = 1'b1;
        wait_idle(status);
        if (status[7:4] == RESULT_RESET) begin
            check(times_executed(cut_tag) <= 1, "command cut by rst_n executed twice");
            reset_answers++;
            reset_answers_ran += times_executed(cut_tag);
        end else begin
            check_answer(cut_tag, status);
            own_answers++;
        end
        tag = new_tag();
        write_arguments(tag);
        start_command(tag, refusals);
        wait_idle(status);
        check_answer(tag, status);
    end

    // rst_n just as the core answers, so the acknowledge is cut short.
    for (int offset = 0; offset < 24; offset++) begin
        cut_tag = new_tag();
        write_arguments(cut_tag);
        start_command(cut_tag, refusals);
        @(posedge cmd_done);
        repeat (offset / 4) @(posedge clk);
        #(100 + 200 * (offset % 4));
        rst_n = 1'b0;
        repeat (1 + offset % 3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        wait_idle(status);
        check(times_executed(cut_tag) == 1, "answered command not executed once");
        if (status[7:4] == RESULT_RESET) begin
            reset_answers++;
            reset_answers_ran++;
        end else begin
            check_answer(cut_tag, status);
            own_answers++;
        end
    end

    // rst_n with an idle crossing: CMD is refused while the core is in reset, and the write
    // retried every cycle is taken at the first chance and runs once.
    for (int length = 1; length < 40; length += 7) begin
        tag = new_tag();
        write_arguments(tag);
        @(posedge clk);
        #250;
        rst_n = 1'b0;
        do begin
            ahb_read(ADDR_STATUS, status);
        end while (!status[8]);
        ahb_write(ADDR_CMD, command_of(tag), error);
        check(error, "CMD write while the core is in reset not refused");
        repeat (length) @(posedge clk);
        #1;
        rst_n = 1'b1;
        start_command(tag, refusals);
        first_chance_refusals += refusals;
        wait_idle(status);
        check_answer(tag, status);
    end

    // Every case of the sweeps was reached.
    $display("hresetn cut: %0d never ran, %0d ran; rst_n cut: %0d answered RESET (%0d of them ran), %0d own result; %0d refusals before the first command after rst_n",
            cut_lost, cut_ran, reset_answers, reset_answers_ran, own_answers, first_chance_refusals);
    check(cut_lost > 0 && cut_ran > 0, "hresetn sweep missed a case");
    check(reset_answers > reset_answers_ran && reset_answers_ran > 0 && own_answers > 0, "rst_n sweep missed a case");

    $display("POWER copy changed %0d times, %0d of them within three clk cycles of the one before", power_copy_changes,
            power_copy_close);
    check(power_copy_changes > 100 && power_copy_close == 0, "the POWER copy changed twice within three clk cycles");

    // Nothing ran that was not written, nothing ran twice.
    foreach (executed[t]) begin
        check(issued.exists(t) && (executed[t] == 1 || t == 0), $sformatf("command %h executed %0d times", t, executed[t]));
    end

    $display("lpm_ahb_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
        $fatal(1, "lpm_ahb_tb failed");
    end
    $finish;
end

initial begin
    #50ms;
    $fatal(1, "lpm_ahb_tb timed out");
end

endmodule
