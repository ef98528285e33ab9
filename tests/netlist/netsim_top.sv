`timescale 1ns/1ps

module netsim_top;

  `include "palila_lpm_state.svh"
  `include "palila_lpm_outputs.svh"

  initial begin
    netsim_power.watched_flops += STATE_BITS;
    netsim_power.watched_outputs += OUTPUT_BITS;
  end

  // ALWAYS-ON MONITOR
  // A flop is named once, so that a run told to go on past an unknown lists each one at its first time.
  bit [63:0]            named [STATE_WORDS];
  bit [OUTPUT_BITS-1:0] named_output = '0;

  always @(netsim_power.check) begin
    for (int w = 0; w < STATE_WORDS; w++)
      if ($isunknown(state[w] & ~named[w]))
        for (int b = 0; b < 64; b++)
          if ($isunknown(state[w][b]) && !named[w][b]) begin
            named[w][b] = 1'b1;
            netsim_power.unknown_at(STATE_NAMES[64 * w + b]);
          end
    if ($isunknown(outputs & ~named_output))
      for (int i = 0; i < OUTPUT_BITS; i++)
        if ($isunknown(outputs[i]) && !named_output[i]) begin
          named_output[i] = 1'b1;
          netsim_power.unknown_at($sformatf("output %s", OUTPUT_NAMES[i]));
        end
  end

  // CLAMP FAULT
  // With +clamps_open the clamps of u_bank4 pass its outputs through whatever the sequencer asks.
  initial begin
    if ($test$plusargs("clamps_open")) begin
      `include "palila_lpm_clamps.svh"
      $display("clamps of u_bank4 forced open");
    end
  end

endmodule
