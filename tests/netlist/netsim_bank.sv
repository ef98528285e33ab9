`timescale 1ns/1ps

module netsim_bank;
  localparam realtime SETTLE_NS = 0.001;

  `include "lpm_bank_state.svh"

  int bank = -1;
  bit switched;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_bank")
        bank = path.getc(i + 6) - "0";
    if (bank < 0 || bank > 7)
      $fatal(1, "NETSIM FAIL  %s is no bank instance", path);
    switched = bank >= 4;
    if (!switched)
      netsim_power.watched_flops += STATE_BITS;
  end

  // RAIL MODEL
  // The bank's copies of the kit's sequential cells and of the macro model take drop as their notifier, so a
  // toggle makes all their state unknown. While off is set the bank's outputs are driven unknown.
  bit drop = 1'b0;
  bit off = 1'b0;

  task automatic make_unknown();
    drop = ~drop;
  endtask

  task automatic expect_unknown(string when);
    int known;
    #(SETTLE_NS);
    known = 0;
    for (int i = 0; i < STATE_BITS; i++)
      if (state[i / 64][i % 64] !== 1'bx)
        known++;
    if (known > 0) begin
      $display("NETSIM FAIL  u_bank%0d: %0d of %0d flops known %s", bank, known, STATE_BITS, when);
      $error("rail model left state known");
      $finish;
    end
    netsim_power.unknown_made += STATE_BITS;
  endtask

  // The bank powers on with its flops and macros unknown, and every rail-off makes them unknown again
  // as it starts and as it ends, since the bank is never clocked in between.
  initial begin
    wait (netsim_power.started == 1'b1);
    if (switched) begin
      make_unknown();
      expect_unknown("at power-on");
      forever begin
        wait (netsim_power.rail_off == 1'b1);
        off = 1'b1;
        make_unknown();
        expect_unknown("after the rail went off");
        wait (netsim_power.rail_off == 1'b0);
        make_unknown();
        off = 1'b0;
        expect_unknown("as the rail came back");
      end
    end
  end

  // ALWAYS-ON MONITOR
  // A flop is named once, so that a run told to go on past an unknown lists each one at its first time.
  bit [63:0] named [STATE_WORDS];

  always @(netsim_power.check)
    if (!switched)
      for (int w = 0; w < STATE_WORDS; w++)
        if ($isunknown(state[w] & ~named[w]))
          for (int b = 0; b < 64; b++)
            if ($isunknown(state[w][b]) && !named[w][b]) begin
              named[w][b] = 1'b1;
              netsim_power.unknown_at($sformatf("u_bank%0d.%s", bank, STATE_NAMES[64 * w + b]));
            end

endmodule
