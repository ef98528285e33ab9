`timescale 1ns/1ps

module netsim_power;
  import lpm_tb_pkg::*;

  localparam realtime SETTLE_NS = 0.001;

  // OPTIONS
  int shown = 20;                          // unknown flops listed before the run stops
  bit keep_going;                          // list every unknown flop and run on
  int preamble = 200;                      // lookup results after the first reset before the checks start

  initial begin
    void'($value$plusargs("shown=%d", shown));
    void'($value$plusargs("preamble=%d", preamble));
    keep_going = $test$plusargs("keep_going");
  end

  // The bench reads the rail loss count only under +rail_loss_count, so that the run also serves a
  // netlist without the count, and its own count cases stay with the RTL runs.
  initial begin
    palila_lpm_tb.loss_checks = $test$plusargs("rail_loss_count");
    palila_lpm_tb.loss_cases = 1'b0;
  end

  // RAIL
  // The rail goes off when power good falls while the off request is high, and it is also off from power-on
  // while power good is low. It stays off until power good rises. A loss of power good with the request low
  // is a rail collapse, which the specification lets reach the results, so it is not modelled here.
  wire off_req = palila_lpm_tb.pm_sw_off_req;
  wire power_good = palila_lpm_tb.pm_sw_power_good;

  bit      started = 0;
  bit      rail_off = 0;
  bit      requested = 0;              // the present rail-off followed an off request
  bit      powered_down = 0;           // a requested rail-off has ended
  int      rail_downs = 0;
  realtime off_since;
  realtime off_total = 0.0;

  task automatic rail_set(bit off);
    if (off == rail_off)
      return;
    rail_off = off;
    if (off) begin
      rail_downs++;
      requested = off_req === 1'b1;
      off_since = $realtime;
    end
    else begin
      powered_down |= requested;
      off_total += $realtime - off_since;
    end
  endtask

  initial begin
    #0.001;
    rail_set(power_good !== 1'b1);
    started = 1;
    forever begin
      @(off_req or power_good);
      if (power_good === 1'b1)
        rail_set(1'b0);
      else if (power_good === 1'b0 && off_req === 1'b1)
        rail_set(1'b1);
    end
  end

  // PREAMBLE
  // Every flop starts unknown. Reset, the sweep of banks 0 to 3 and the first lookups give the always-on flops
  // their state, so the checks start at the falling clock edge after that many results have left.
  bit      ready_seen = 0;
  int      preamble_results = 0;
  bit      checking = 0;
  realtime checks_from;
  event    checks_start;

  // CHECKS
  // Every always-on flop and output is checked 1 ps after each falling edge of either clock. The monitors bound
  // into the top and the banks also take the qualifiers of their loaded registers at each falling clk edge.
  event    clock_fall;
  event    fabric_fall;
  longint  clock_cycles = 0;
  int      edges = 0;
  int      watched_flops = 0;
  int      watched_outputs = 0;
  int      qualified_flops = 0;
  longint  bank_checks = 0;            // qualified register bits checked in banks 0 to 3
  longint  top_checks = 0;             // and in the top
  int      unknown_made = 0;
  int      unknown_total = 0;
  bit      stopping = 0;

  always @(posedge palila_lpm_tb.clk)
    clock_cycles++;

  always @(negedge palila_lpm_tb.clk) begin
    if (!checking && preamble_results >= preamble) begin
      checking = 1;
      checks_from = $realtime;
      $display("[%0t ps] unknown checks start after %0d results", $realtime, preamble_results);
      -> checks_start;
    end
    #(SETTLE_NS);
    if (checking)
      edges++;
    -> clock_fall;
  end

  always @(negedge palila_lpm_tb.hclk)
    if (checking) begin
      #(SETTLE_NS);
      edges++;
      -> fabric_fall;
    end

  function automatic void unknown_at(string name);
    if (unknown_total < shown)
      $display("UNKNOWN  %s at %0t ps", name, $realtime);
    unknown_total++;
  endfunction

  always @(clock_fall or fabric_fall) begin
    #(SETTLE_NS);
    if (unknown_total > 0 && !stopping && !keep_going) begin
      stopping = 1;
      $error("%0d unknown always-on flops or output bits", unknown_total);
      $finish;
    end
  end

  // LOOKUPS
  // Each lookup is followed to its result, so the run can show which answers came while banks 4 to 7 were off
  // and which came from them after the reload.
  typedef struct {
    logic [31:0] dest;
    bit          while_off;
    bit          reloaded;
  } lookup_t;

  lookup_t pending [$];
  int      off_lookups = 0;
  int      off_high_hits = 0;
  int      reloaded_high_hits = 0;
  int      checked_results = 0;

  clocking sample @(posedge palila_lpm_tb.clk);
    input rst_n = palila_lpm_tb.rst_n;
    input hresetn = palila_lpm_tb.hresetn;
    input lkup_valid = palila_lpm_tb.lkup_valid;
    input lkup_ready = palila_lpm_tb.lkup_ready;
    input lkup_dest = palila_lpm_tb.lkup_dest;
    input res_valid = palila_lpm_tb.res_valid;
    input res_hit = palila_lpm_tb.res_hit;
    input res_length = palila_lpm_tb.res_length;
  endclocking

  always @(sample) begin
    lookup_t accepted;
    lookup_t done;
    int high;
    if (sample.rst_n !== 1'b1)
      pending.delete();
    if (sample.rst_n === 1'b1 && sample.hresetn === 1'b1 && sample.lkup_ready === 1'b1)
      ready_seen = 1;
    if (sample.res_valid === 1'b1 && ready_seen)
      preamble_results++;
    if (sample.res_valid === 1'b1 && checking)
      checked_results++;
    if (sample.res_valid === 1'b1 && pending.size() > 0) begin
      done = pending.pop_front();
      if (sample.res_hit === 1'b1) begin
        high = place(group_of(int'(sample.res_length)), done.dest, 1'b0) >> 9;
        if (high >= 4 && done.while_off)
          off_high_hits++;
        if (high >= 4 && done.reloaded)
          reloaded_high_hits++;
      end
    end
    if (sample.lkup_valid === 1'b1 && sample.lkup_ready === 1'b1) begin
      accepted.dest = sample.lkup_dest;
      accepted.while_off = rail_off;
      accepted.reloaded = !rail_off && powered_down && !palila_lpm_tb.map_four;
      pending.push_back(accepted);
      if (rail_off)
        off_lookups++;
    end
  end

  // POWER STEPS
  // Each power command, edge of power good and release of rst_n opens a reference, and the first time after it
  // that each of its steps is reached is printed. A step counts only once it has been seen unreached, so a sweep
  // is timed even where init done was still high from before. A reference closes once its steps are reached,
  // at rst_n, or when the next phase opens (see closes). A command's lines wait for its result in STATUS, and a
  // refused one's are dropped. lkup_ready also falls while the queue is full, so it is timed only after rst_n.
  localparam int STEPS = 8;
  localparam string STEP_NAMES [STEPS] = '{"off_request_high", "off_request_low", "clamps_closed", "clamps_open",
                                          "bank_reset_asserted", "bank_reset_released", "init_done", "lkup_ready"};

  typedef enum {DOWN_COMMAND, UP_COMMAND, GOOD_FALL, GOOD_RISE, RESET_RELEASE} reference_kind_t;

  typedef struct {
    int              number;
    reference_kind_t kind;
    string           name;
    realtime         at;
    longint          cycle;
    bit [STEPS-1:0]  waiting;
    bit [STEPS-1:0]  armed;                // seen unreached since the reference
    bit [STEPS-1:0]  reached;
    bit              accepted;
    string           lines [$];            // held until a command is accepted
  } reference_t;

  wire [STEPS-1:0] step_now = {
    palila_lpm_tb.lkup_ready === 1'b1,
    palila_lpm_tb.dut.netsim.switched_init_done === 4'hF,
    palila_lpm_tb.dut.netsim.switched_reset === 4'h0,
    palila_lpm_tb.dut.netsim.switched_reset === 4'hF,
    (&palila_lpm_tb.dut.netsim.clamp_enables) === 1'b1,
    (|palila_lpm_tb.dut.netsim.clamp_enables) === 1'b0,
    off_req === 1'b0,
    off_req === 1'b1
  };

  reference_t references [$];
  int         reference_count = 0;
  int         command_reference = 0;       // a command waiting for its result
  bit [STEPS-1:0] measured [reference_kind_t];

  function automatic bit closes(reference_kind_t newer, reference_kind_t older);
    if (newer == older)
      return 1'b1;
    case (older)
      RESET_RELEASE: return 1'b1;
      GOOD_FALL:     return newer == GOOD_RISE;
      GOOD_RISE:     return newer == GOOD_FALL || newer == DOWN_COMMAND;
      UP_COMMAND:    return newer == GOOD_FALL || newer == DOWN_COMMAND;
      DOWN_COMMAND:  return newer == GOOD_RISE || newer == UP_COMMAND;
    endcase
    return 1'b0;
  endfunction

  function automatic void close_before(reference_kind_t kind, int number);
    for (int i = references.size() - 1; i >= 0; i--)
      if (references[i].number < number && closes(kind, references[i].kind))
        references.delete(i);
  endfunction

  function automatic void settle(int i);
    if (references[i].accepted) begin
      foreach (references[i].lines[line])
        $display("%s", references[i].lines[line]);
      references[i].lines.delete();
      if (!measured.exists(references[i].kind))
        measured[references[i].kind] = '0;
      measured[references[i].kind] |= references[i].reached;
      if (references[i].waiting == '0)
        references.delete(i);
    end
  endfunction

  task automatic open_reference(reference_kind_t kind, string name, bit [STEPS-1:0] steps);
    reference_t reference;
    reference.at = $realtime;
    #(SETTLE_NS);
    reference.kind = kind;
    reference.name = name;
    reference.cycle = clock_cycles;
    reference.waiting = steps;
    reference.armed = ~step_now;
    reference.reached = '0;
    reference.accepted = kind != DOWN_COMMAND && kind != UP_COMMAND;
    reference.number = ++reference_count;
    if (reference.accepted)
      close_before(kind, reference.number);
    else
      command_reference = reference.number;
    references.push_back(reference);
    $display("[%0.0f ps] power step reference %0d: %s", reference.at * 1000.0, reference.number, name);
  endtask

  task automatic command_result(int result);
    int number;
    number = command_reference;
    command_reference = 0;
    for (int i = references.size() - 1; i >= 0; i--)
      if (references[i].number == number) begin
        if (result != R_OK) begin
          $display("power step reference %0d refused", number);
          references.delete(i);
          return;
        end
        references[i].accepted = 1'b1;
        close_before(references[i].kind, number);
        for (int j = 0; j < references.size(); j++)
          if (references[j].number == number) begin
            settle(j);
            break;
          end
        return;
      end
  endtask

  always @(step_now) begin
    realtime at;
    at = $realtime;
    #(SETTLE_NS);
    for (int i = references.size() - 1; i >= 0; i--) begin
      for (int step = 0; step < STEPS; step++)
        if (references[i].waiting[step] && references[i].armed[step] && step_now[step]) begin
          references[i].waiting[step] = 1'b0;
          references[i].reached[step] = 1'b1;
          references[i].lines.push_back($sformatf("FIGURE power_step %0d %s to %s %0d cycles %0.3f ns",
                                                  references[i].number, references[i].name, STEP_NAMES[step],
                                                  clock_cycles - references[i].cycle, at - references[i].at));
        end
      references[i].armed |= ~step_now;
      settle(i);
    end
  end

  // Commands and their results are taken from the bus. A write of the command word ends with an OKAY response,
  // and STATUS holds busy in bit 0 and the last result in bits 7 to 4.
  clocking bus @(posedge palila_lpm_tb.hclk);
    input hsel = palila_lpm_tb.hsel;
    input hready = palila_lpm_tb.hready;
    input htrans = palila_lpm_tb.htrans;
    input hwrite = palila_lpm_tb.hwrite;
    input haddr = palila_lpm_tb.haddr;
    input hwdata = palila_lpm_tb.hwdata;
    input hrdata = palila_lpm_tb.hrdata;
    input hreadyout = palila_lpm_tb.hreadyout;
    input hresp = palila_lpm_tb.hresp;
  endclocking

  bit command_phase = 0;
  bit status_phase = 0;

  always @(bus) begin
    if (command_phase && bus.hreadyout === 1'b1) begin
      command_phase = 0;
      if (bus.hresp === 1'b0) begin
        command_reference = 0;
        if (bus.hwdata[3:0] == 4'(OP_POWER_DOWN))
          fork
            open_reference(DOWN_COMMAND, "POWER_DOWN", 8'b0001_0101);
          join_none
        else if (bus.hwdata[3:0] == 4'(OP_POWER_UP))
          fork
            open_reference(UP_COMMAND, "POWER_UP", 8'b0110_1010);
          join_none
      end
    end
    if (status_phase && bus.hreadyout === 1'b1) begin
      status_phase = 0;
      if (bus.hresp === 1'b0 && bus.hrdata[0] === 1'b0 && command_reference != 0)
        command_result(int'(bus.hrdata[7:4]));
    end
    if (bus.hsel === 1'b1 && bus.hready === 1'b1 && bus.htrans[1] === 1'b1) begin
      command_phase = bus.hwrite === 1'b1 && bus.haddr === ADDR_CMD;
      status_phase = bus.hwrite === 1'b0 && bus.haddr === ADDR_STATUS;
    end
  end

  // Only edges between known levels count, and power good only after the first release of rst_n, so the
  // values that the bench drives at power-on open nothing.
  logic good_before = 1'bx;
  logic reset_before = 1'bx;
  bit   reset_released = 0;

  always @(power_good) begin
    if (reset_released && good_before === 1'b1 && power_good === 1'b0)
      open_reference(GOOD_FALL, "power_good_fall", 8'b0001_0100);
    else if (reset_released && good_before === 1'b0 && power_good === 1'b1)
      open_reference(GOOD_RISE, "power_good_rise", 8'b0110_1000);
    good_before = power_good;
  end

  always @(palila_lpm_tb.rst_n) begin
    if (palila_lpm_tb.rst_n === 1'b0) begin
      references.delete();
      command_reference = 0;
    end
    else if (reset_before === 1'b0 && palila_lpm_tb.rst_n === 1'b1) begin
      reset_released = 1;
      open_reference(RESET_RELEASE, "rst_n_release", 8'b1110_1000);
    end
    reset_before = palila_lpm_tb.rst_n;
  end

  // SUMMARY
  final begin
    string missing;
    if (rail_off)
      off_total += $realtime - off_since;
    $display("rail off %0d times for %0.0f ns, %0d flop states made unknown; %0d lookups taken while off, %0d hits on routes of banks 4 to 7 while off and %0d after the reload",
             rail_downs, off_total, unknown_made, off_lookups, off_high_hits, reloaded_high_hits);
    $display("checks from %0.0f ns after %0d results: %0d clock edges over %0d always-on flops and %0d output bits, %0d qualified flops checked %0d times (%0d in banks 0 to 3), %0d results checked, %0d unknown",
             checks_from, preamble, edges, watched_flops, watched_outputs, qualified_flops,
             bank_checks + top_checks, bank_checks, checked_results, unknown_total);
    missing = "";
    if (!powered_down)
      missing = {missing, " no power-down and power-up,"};
    if (off_high_hits == 0)
      missing = {missing, " no hit on a route of banks 4 to 7 while off,"};
    if (reloaded_high_hits == 0)
      missing = {missing, " no hit on banks 4 to 7 after the reload,"};
    if (edges == 0)
      missing = {missing, " nothing checked,"};
    if (bank_checks == 0)
      missing = {missing, " no read data checked,"};
    if (!measured.exists(DOWN_COMMAND) || !measured[DOWN_COMMAND][0] || !measured.exists(UP_COMMAND)
        || !measured[UP_COMMAND][1] || !measured.exists(GOOD_RISE) || !measured[GOOD_RISE][6])
      missing = {missing, " power steps not measured,"};
    if (unknown_total > 0)
      missing = {missing, " unknown values seen,"};
    if (missing == "")
      $display("NETSIM PASS");
    else
      $display("NETSIM FAIL %s", missing.substr(0, missing.len() - 2));
  end

endmodule

bind lpm_bank netsim_bank netsim ();
bind palila_lpm netsim_top netsim ();
