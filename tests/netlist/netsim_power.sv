`timescale 1ns/1ps

module netsim_power;
  import lpm_tb_pkg::*;

  // OPTIONS
  int shown = 20;                          // unknown flops listed before the run stops
  bit keep_going;                          // list every unknown flop and run on

  initial begin
    void'($value$plusargs("shown=%d", shown));
    keep_going = $test$plusargs("keep_going");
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

  // CHECKS
  // Every always-on flop and output is checked at each falling edge of either clock once the initial reset
  // has ended and the four always-on banks have been swept.
  event    check;
  bit      checking = 0;
  int      edges = 0;
  int      watched_flops = 0;
  int      watched_outputs = 0;
  int      unknown_made = 0;
  int      unknown_total = 0;
  bit      stopping = 0;

  initial begin
    wait (palila_lpm_tb.rst_n === 1'b1 && palila_lpm_tb.hresetn === 1'b1 && palila_lpm_tb.lkup_ready === 1'b1);
    checking = 1;
    $display("[%0t ps] unknown checks start", $realtime);
  end

  always @(negedge palila_lpm_tb.clk)
    if (checking) begin
      edges++;
      -> check;
    end

  always @(negedge palila_lpm_tb.hclk)
    if (checking) begin
      edges++;
      -> check;
    end

  function automatic void unknown_at(string name);
    if (unknown_total < shown)
      $display("UNKNOWN  %s at %0t ps", name, $realtime);
    unknown_total++;
  endfunction

  always @(check) begin
    #0.01;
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

  clocking sample @(posedge palila_lpm_tb.clk);
    input rst_n = palila_lpm_tb.rst_n;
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

  // SUMMARY
  final begin
    string missing;
    if (rail_off)
      off_total += $realtime - off_since;
    $display("rail off %0d times for %0.0f ns, %0d flop states made unknown; %0d lookups taken while off, %0d hits on routes of banks 4 to 7 while off and %0d after the reload; %0d clock edges checked over %0d always-on flops and %0d output bits, %0d unknown",
             rail_downs, off_total, unknown_made, off_lookups, off_high_hits, reloaded_high_hits, edges,
             watched_flops, watched_outputs, unknown_total);
    missing = "";
    if (!powered_down)
      missing = {missing, " no power-down and power-up,"};
    if (off_high_hits == 0)
      missing = {missing, " no hit on a route of banks 4 to 7 while off,"};
    if (reloaded_high_hits == 0)
      missing = {missing, " no hit on banks 4 to 7 after the reload,"};
    if (edges == 0)
      missing = {missing, " nothing checked,"};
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
