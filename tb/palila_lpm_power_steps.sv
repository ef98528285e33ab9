`timescale 1ns/1ps

module palila_lpm_power_steps;

  // EVENTS
  typedef enum int {
    DOWN_WRITTEN,
    DOWN_WRITTEN_BUSY,
    GOOD_FALL_ASKED,
    UP_WRITTEN,
    GOOD_RISE,
    GOOD_LOST,
    RESET_END,
    BARRIER,
    START_COUNT
  } start_t;

  typedef enum int {
    MAP_FOUR,
    CLAMPS_CLOSED,
    CLOCKS_STOPPED,
    RESET_ASSERTED,
    OFF_REQ_RISE,
    OFF_REQ_FALL,
    CLOCKS_RUNNING,
    FIRST_BANK_EDGE,
    CLAMPS_OPEN,
    RESET_RELEASED,
    SWEEPS_DONE,
    STATE_ON,
    STATE_OFF,
    BUSY_LOW,
    READS_DOWN_WAIT,
    READS_OFF,
    READS_UP_WAIT,
    READS_ON,
    READY_RISE,
    STEP_COUNT
  } step_t;

  typedef struct {
    realtime at;
    bit      start;
    int      code;
    bit      accepted;
  } event_t;

  event_t events [$];
  int     command_at = -1;                      // write of POWER_DOWN or POWER_UP waiting for its answer

  function automatic void note(bit start, int code);
    event_t e;
    e.at = $realtime;
    e.start = start;
    e.code = code;
    e.accepted = 1;
    events.push_back(e);
  endfunction

  // PORTS
  wire        clk = palila_lpm_tb.clk;
  wire        hclk = palila_lpm_tb.hclk;
  wire        power_good = palila_lpm_tb.pm_sw_power_good;
  wire        off_req = palila_lpm_tb.pm_sw_off_req;
  wire        ready = palila_lpm_tb.lkup_ready;
  wire        rst_n = palila_lpm_tb.rst_n;

  // INSIDE, FOR TIMING ONLY
  // The bench itself keeps to the ports, because it also runs on netlists. These names are read in this
  // second top, which only the simulator's power runs compile beside it.
  wire        map_four = palila_lpm_tb.dut.u_power_ctrl.map_four;
  wire        clamp_enable = palila_lpm_tb.dut.g_return[4].g_switched.clamp_enable_q[0];
  wire        clock_stop = palila_lpm_tb.dut.clock_stop;
  wire        bank_reset = palila_lpm_tb.dut.bank_reset[4];
  wire        bank_clk = palila_lpm_tb.dut.bank_clk[4];
  wire        sweeps_done = palila_lpm_tb.dut.init_done_high;
  wire        banks_on = palila_lpm_tb.dut.u_power_ctrl.banks_on;
  wire [2:0]  state = palila_lpm_tb.dut.u_power_ctrl.state;
  wire        power_ack = palila_lpm_tb.dut.u_power_ctrl.pwr_ack;
  wire        power_refused = palila_lpm_tb.dut.u_power_ctrl.pwr_refused;
  wire        busy = palila_lpm_tb.dut.u_ahb.busy;
  wire [2:0]  state_read = palila_lpm_tb.dut.u_ahb.power_sync[7:5];

  // STARTS
  always @(power_good)
    if (power_good === 1'b1)
      note(1, GOOD_RISE);
    else if (state === 3'd6)
      note(1, GOOD_FALL_ASKED);
    else if (state === 3'd2 || state === 3'd3 || state === 3'd4 || state === 3'd5)
      note(1, GOOD_LOST);
    else
      note(1, BARRIER);

  always @(rst_n)
    note(1, rst_n === 1'b1 ? RESET_END : BARRIER);

  // A CMD write counts from the edge that ends its data phase with OKAY, once the sequencer has taken it.
  bit          address_cmd = 0;
  logic [31:0] written;

  always @(posedge hclk) begin
    if (address_cmd && palila_lpm_tb.hreadyout === 1'b1) begin
      address_cmd = 0;
      written = palila_lpm_tb.hwdata;
      if (palila_lpm_tb.hresp === 1'b0 && written[3:0] inside {4'd10, 4'd11}) begin
        if (written[3:0] == 4'd11)
          note(1, UP_WRITTEN);
        else if (palila_lpm_tb.random_left > 0 || palila_lpm_tb.pending.size() > 0)
          note(1, DOWN_WRITTEN_BUSY);
        else
          note(1, DOWN_WRITTEN);
        events[$].accepted = 0;
        command_at = events.size() - 1;
      end
    end
    if (palila_lpm_tb.hreadyout === 1'b1)
      address_cmd = palila_lpm_tb.hsel === 1'b1 && palila_lpm_tb.htrans[1] === 1'b1 && palila_lpm_tb.hwrite === 1'b1
                    && palila_lpm_tb.haddr === 12'h004;
  end

  always @(posedge clk)
    if (command_at >= 0 && (power_ack === 1'b1 || power_refused === 1'b1)) begin
      events[command_at].accepted = power_ack === 1'b1;
      command_at = -1;
    end

  // STEPS
  always @(map_four)
    if (map_four === 1'b1)
      note(0, MAP_FOUR);

  always @(clamp_enable)
    note(0, clamp_enable === 1'b1 ? CLAMPS_OPEN : CLAMPS_CLOSED);

  bit first_edge_wanted = 0;

  always @(clock_stop) begin
    note(0, clock_stop === 1'b1 ? CLOCKS_STOPPED : CLOCKS_RUNNING);
    first_edge_wanted = clock_stop === 1'b0;
  end

  always @(posedge bank_clk)
    if (first_edge_wanted) begin
      first_edge_wanted = 0;
      note(0, FIRST_BANK_EDGE);
    end

  always @(bank_reset)
    note(0, bank_reset === 1'b1 ? RESET_ASSERTED : RESET_RELEASED);

  always @(off_req)
    note(0, off_req === 1'b1 ? OFF_REQ_RISE : OFF_REQ_FALL);

  always @(sweeps_done)
    if (sweeps_done === 1'b1)
      note(0, SWEEPS_DONE);

  always @(banks_on)
    if (banks_on === 1'b1)
      note(0, STATE_ON);

  always @(state)
    if (state === 3'd0)
      note(0, STATE_OFF);

  always @(ready)
    if (ready === 1'b1)
      note(0, READY_RISE);

  // What a STATUS or POWER read would return, sampled where the read ends.
  bit         busy_seen = 0;
  logic [2:0] state_seen = 3'd0;

  always @(posedge hclk) begin
    if (busy === 1'b1)
      busy_seen = 1;
    else if (busy === 1'b0 && busy_seen) begin
      busy_seen = 0;
      note(0, BUSY_LOW);
    end
    if (state_read !== state_seen) begin
      state_seen = state_read;
      case (state_read)
        3'd0: note(0, READS_OFF);
        3'd1: note(0, READS_UP_WAIT);
        3'd4: note(0, READS_ON);
        3'd6: note(0, READS_DOWN_WAIT);
        default: ;
      endcase
    end
  end

  // TABLE
  bit    wants [START_COUNT][STEP_COUNT];
  string start_name [START_COUNT];
  string step_name [STEP_COUNT];

  initial begin
    foreach (wants[s, t])
      wants[s][t] = 0;
    start_name[DOWN_WRITTEN] = "POWER_DOWN written";
    start_name[DOWN_WRITTEN_BUSY] = "POWER_DOWN, lookups on";
    start_name[GOOD_FALL_ASKED] = "power good falls, asked";
    start_name[UP_WRITTEN] = "POWER_UP written";
    start_name[GOOD_RISE] = "power good rises";
    start_name[GOOD_LOST] = "power good falls, unasked";
    start_name[RESET_END] = "rst_n rises";
    start_name[BARRIER] = "other";
    step_name[MAP_FOUR] = "four-bank map";
    step_name[CLAMPS_CLOSED] = "clamps closed";
    step_name[CLOCKS_STOPPED] = "clocks stopped";
    step_name[RESET_ASSERTED] = "bank reset asserted";
    step_name[OFF_REQ_RISE] = "pm_sw_off_req rises";
    step_name[OFF_REQ_FALL] = "pm_sw_off_req falls";
    step_name[CLOCKS_RUNNING] = "clock stop released";
    step_name[FIRST_BANK_EDGE] = "first bank clock edge";
    step_name[CLAMPS_OPEN] = "clamps open";
    step_name[RESET_RELEASED] = "bank reset released";
    step_name[SWEEPS_DONE] = "sweeps done";
    step_name[STATE_ON] = "sequencer ON";
    step_name[STATE_OFF] = "sequencer OFF";
    step_name[BUSY_LOW] = "STATUS reads done";
    step_name[READS_DOWN_WAIT] = "POWER reads DOWN_WAIT_GOOD";
    step_name[READS_OFF] = "POWER reads OFF";
    step_name[READS_UP_WAIT] = "POWER reads UP_WAIT_GOOD";
    step_name[READS_ON] = "POWER reads ON";
    step_name[READY_RISE] = "lkup_ready rises";
    foreach (step_name[t])
      if (t inside {MAP_FOUR, CLAMPS_CLOSED, CLOCKS_STOPPED, RESET_ASSERTED, OFF_REQ_RISE, BUSY_LOW, READS_DOWN_WAIT}) begin
        wants[DOWN_WRITTEN][t] = 1;
        wants[DOWN_WRITTEN_BUSY][t] = 1;
      end
    wants[GOOD_FALL_ASKED][STATE_OFF] = 1;
    wants[GOOD_FALL_ASKED][READS_OFF] = 1;
    wants[UP_WRITTEN][OFF_REQ_FALL] = 1;
    wants[UP_WRITTEN][BUSY_LOW] = 1;
    wants[UP_WRITTEN][READS_UP_WAIT] = 1;
    foreach (step_name[t]) begin
      if (t inside {CLOCKS_RUNNING, FIRST_BANK_EDGE, CLAMPS_OPEN, RESET_RELEASED, SWEEPS_DONE, STATE_ON, READS_ON,
                    READY_RISE}) begin
        wants[GOOD_RISE][t] = t != READY_RISE;
        wants[RESET_END][t] = 1;
      end
      if (t inside {CLAMPS_CLOSED, MAP_FOUR, CLOCKS_STOPPED, RESET_ASSERTED, STATE_OFF, READS_OFF})
        wants[GOOD_LOST][t] = 1;
    end
  end

  // Each step belongs to the latest start before it, when that start waits for it.
  final begin
    real     clk_ns;
    real     low [START_COUNT][STEP_COUNT];
    real     high [START_COUNT][STEP_COUNT];
    int      count [START_COUNT][STEP_COUNT];
    bit      seen [STEP_COUNT];
    int      current;
    realtime from;
    real     span;
    clk_ns = palila_lpm_tb.clk_high_ns + palila_lpm_tb.clk_low_ns;
    foreach (count[s, t])
      count[s][t] = 0;
    current = -1;
    foreach (events[i]) begin
      if (events[i].start) begin
        if (events[i].accepted) begin
          current = events[i].code;
          from = events[i].at;
          foreach (seen[t])
            seen[t] = 0;
        end
      end
      else if (current >= 0 && wants[current][events[i].code] && !seen[events[i].code]) begin
        seen[events[i].code] = 1;
        span = (events[i].at - from);
        $display("POWER STEP  %-26s  %-27s  %9.3f ns  %8.2f clk  %7.2f hclk  from %0.3f ns", start_name[current],
                 step_name[events[i].code], span, span / clk_ns, span / 2.0, from);
        if (count[current][events[i].code] == 0 || span < low[current][events[i].code])
          low[current][events[i].code] = span;
        if (count[current][events[i].code] == 0 || span > high[current][events[i].code])
          high[current][events[i].code] = span;
        count[current][events[i].code]++;
      end
    end

    $display("POWER STEPS                                              count      ns min/max        clk min/max     hclk min/max");
    for (int s = 0; s < BARRIER; s++)
      for (int t = 0; t < STEP_COUNT; t++)
        if (count[s][t] > 0)
          $display("POWER STEPS %-26s  %-27s  %3d  %8.3f %8.3f  %7.2f %7.2f  %6.2f %6.2f", start_name[s], step_name[t],
                   count[s][t], low[s][t], high[s][t], low[s][t] / clk_ns, high[s][t] / clk_ns, low[s][t] / 2.0,
                   high[s][t] / 2.0);
    if (count[GOOD_LOST][CLAMPS_CLOSED] > 0) begin
      $display("FIGURE power_loss_to_clamps_closed_min_ns %0.3f", low[GOOD_LOST][CLAMPS_CLOSED]);
      $display("FIGURE power_loss_to_clamps_closed_max_ns %0.3f", high[GOOD_LOST][CLAMPS_CLOSED]);
    end
  end

endmodule
