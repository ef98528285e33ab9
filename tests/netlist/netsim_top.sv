`timescale 1ns/1ps

module netsim_top;

  `include "palila_lpm_state.svh"
  `include "palila_lpm_outputs.svh"
  `include "palila_lpm_power.svh"

  initial begin
    netsim_power.watched_flops += STATE_BITS;
    netsim_power.watched_outputs += OUTPUT_BITS;
    netsim_power.qualified_flops += HELD_BITS;
  end

  // ALWAYS-ON MONITOR
  // A flop is named once, so that a run told to go on past an unknown lists each one at its first time. A
  // qualified register is checked only where its qualifier is not 0, and an unknown qualifier counts as set.
  // Qualified registers are all on clk, so they are checked at its falling edges alone, each against the
  // qualifier taken at the falling edge before the rising edge that may have loaded it.
  bit [63:0]            named [STATE_WORDS];
  bit [63:0]            named_held [HELD_WORDS];
  bit [OUTPUT_BITS-1:0] named_output = '0;
  logic [63:0]          loaded_before [HELD_WORDS];

  task automatic check(bit clock_edge);
    logic [63:0] when;
    logic [63:0] unknown;
    for (int w = 0; w < STATE_WORDS; w++)
      if ($isunknown(state[w] & ~named[w]))
        for (int b = 0; b < 64; b++)
          if ($isunknown(state[w][b]) && !named[w][b]) begin
            named[w][b] = 1'b1;
            netsim_power.unknown_at(STATE_NAMES[64 * w + b]);
          end
    for (int w = 0; w < HELD_WORDS && clock_edge; w++) begin
      when = held_valid[w] | loaded_before[w];
      netsim_power.top_checks += $countones(when);
      unknown = (held[w] ^ held[w]) & when & ~named_held[w];
      if ($isunknown(unknown))
        for (int b = 0; b < 64; b++)
          if ($isunknown(unknown[b])) begin
            named_held[w][b] = 1'b1;
            netsim_power.unknown_at($sformatf("%s (qualified)", HELD_NAMES[64 * w + b]));
          end
    end
    if ($isunknown(outputs & ~named_output))
      for (int i = 0; i < OUTPUT_BITS; i++)
        if ($isunknown(outputs[i]) && !named_output[i]) begin
          named_output[i] = 1'b1;
          netsim_power.unknown_at($sformatf("output %s", OUTPUT_NAMES[i]));
        end
  endtask

  always @(netsim_power.clock_fall) begin
    if (netsim_power.checking)
      check(1'b1);
    for (int w = 0; w < HELD_WORDS; w++)
      loaded_before[w] = held_loaded[w];
  end

  always @(netsim_power.fabric_fall)
    check(1'b0);

  // CLAMP FAULT
  // With +clamps_open the clamps of one switched bank pass its outputs from the first check on.
  initial begin
    if ($test$plusargs("clamps_open")) begin
      @(netsim_power.checks_start);
      `include "palila_lpm_clamps.svh"
      $display("clamps of u_bank4 forced open");
    end
  end

endmodule
