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
    if (!switched) begin
      netsim_power.watched_flops += STATE_BITS;
      netsim_power.qualified_flops += HELD_BITS;
    end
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
    for (int i = 0; i < HELD_BITS; i++)
      if (held[i / 64][i % 64] !== 1'bx)
        known++;
    if (known > 0) begin
      $display("NETSIM FAIL  u_bank%0d: %0d of %0d flops known %s", bank, known, STATE_BITS + HELD_BITS, when);
      $error("rail model left state known");
      $finish;
    end
    netsim_power.unknown_made += STATE_BITS + HELD_BITS;
  endtask

  // The bank powers on with its flops and macros unknown, and every rail-off makes them unknown again
  // as it starts and as it ends, since the bank is never clocked in between. With +late_rail the rail of
  // u_bank4 comes back 100 ns after power good, from the first check on.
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
        if ($test$plusargs("late_rail") && bank == 4 && netsim_power.checking) begin
          $display("rail of u_bank4 back 100 ns after power good");
          #100.0;
        end
        make_unknown();
        off = 1'b0;
        expect_unknown("as the rail came back");
      end
    end
  end

  // ROW FAULT
  // With +rows_lost every row of bank 0 goes unknown at the first check, with its flops left as they are, so the
  // next read must bring an unknown into a read-data register.
  event lose_rows;

  initial begin
    wait (bank >= 0);
    if ($test$plusargs("rows_lost") && bank == 0) begin
      @(netsim_power.checks_start);
      -> lose_rows;
      $display("rows of u_bank0 made unknown");
    end
  end

  // ALWAYS-ON MONITOR
  // A flop is named once, so that a run told to go on past an unknown lists each one at its first time. The
  // read-data registers and the update arguments are checked only where their qualifier is not 0, at the
  // falling edges of clk alone.
  bit [63:0]   named [STATE_WORDS];
  bit [63:0]   named_held [HELD_WORDS];
  logic [63:0] loaded_before [HELD_WORDS];

  task automatic check(bit clock_edge);
    logic [63:0] when;
    logic [63:0] unknown;
    for (int w = 0; w < STATE_WORDS; w++)
      if ($isunknown(state[w] & ~named[w]))
        for (int b = 0; b < 64; b++)
          if ($isunknown(state[w][b]) && !named[w][b]) begin
            named[w][b] = 1'b1;
            netsim_power.unknown_at($sformatf("u_bank%0d.%s", bank, STATE_NAMES[64 * w + b]));
          end
    for (int w = 0; w < HELD_WORDS && clock_edge; w++) begin
      when = held_valid[w] | loaded_before[w];
      netsim_power.bank_checks += $countones(when);
      unknown = (held[w] ^ held[w]) & when & ~named_held[w];
      if ($isunknown(unknown))
        for (int b = 0; b < 64; b++)
          if ($isunknown(unknown[b])) begin
            named_held[w][b] = 1'b1;
            netsim_power.unknown_at($sformatf("u_bank%0d.%s (qualified)", bank, HELD_NAMES[64 * w + b]));
          end
    end
  endtask

  always @(netsim_power.clock_fall) begin
    if (netsim_power.checking && !switched)
      check(1'b1);
    for (int w = 0; w < HELD_WORDS; w++)
      loaded_before[w] = held_loaded[w];
  end

  always @(netsim_power.fabric_fall)
    if (!switched)
      check(1'b0);

endmodule
