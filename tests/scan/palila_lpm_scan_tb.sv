`timescale 1ns/1ps

module palila_lpm_scan_tb;

  localparam int CHAINS = 20;
  localparam int SWITCHED_FIRST = 8;  // chains of banks 4 to 7
  localparam int SWITCHED_LAST = 15;
  localparam int MARGIN = 64;         // flush and windows run this far past the longest chain
  localparam int SETTLE = 4;          // cycles for power good to cross its synchronizer

  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  logic              scan_en;
  logic              scan_mode;
  logic              power_good;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               pm_sw_off_req;

  wire        lkup_ready;
  wire        res_valid;
  wire        res_hit;
  wire [15:0] res_next_hop;
  wire [5:0]  res_length;
  wire [11:0] res_handle;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;

  int passed = 0;
  int failed = 0;

  // CLOCKS
  // Both clocks shift at 10 ns and in phase, so every chain is sampled at the same falling edge.
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  palila_lpm dut (
    .clk(clk), .rst_n(1'b1), .hclk(hclk), .hresetn(1'b1),
    .lkup_valid(1'b0), .lkup_ready(lkup_ready), .lkup_dest(32'b0), .lkup_handle(12'b0),
    .res_valid(res_valid), .res_hit(res_hit), .res_next_hop(res_next_hop), .res_length(res_length),
    .res_handle(res_handle),
    .hsel(1'b0), .hwrite(1'b0), .hready(1'b1), .haddr(12'b0), .htrans(2'b0), .hsize(3'b0), .hwdata(32'b0),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .pm_sw_off_req(pm_sw_off_req), .pm_sw_power_good(power_good),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  task automatic check(bit condition, string message);
    if (condition) begin
      passed++;
      $display("PASS  %s", message);
    end
    else begin
      failed++;
      $display("FAIL  %s", message);
    end
  endtask

  // STITCH COUNTS
  int stitched [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  // SHIFT RECORD
  int   flush;
  int   window;
  int   pattern_start;
  int   cycles;
  bit   stimulus [CHAINS][];
  logic seen [CHAINS][];

  // RAIL REQUEST
  // The request must stay low from the first nanosecond on, glitches included.
  int off_request_events = 0;

  initial begin
    #1;
    if (pm_sw_off_req !== 1'b0)
      off_request_events++;
    forever begin
      @(pm_sw_off_req);
      if (pm_sw_off_req !== 1'b0)
        off_request_events++;
    end
  end

  function automatic bit switched(int c);
    return c >= SWITCHED_FIRST && c <= SWITCHED_LAST;
  endfunction

  task automatic check_chain(int c);
    int unknown = 0;
    int first_unknown = -1;
    int measured = -1;
    int marks = 0;
    int shift;
    int wrong = 0;
    int first_wrong = -1;

    // FLUSH
    for (int n = flush; n < cycles; n++)
      if ($isunknown(seen[c][n])) begin
        if (first_unknown < 0)
          first_unknown = n;
        unknown++;
      end
    check(unknown == 0, $sformatf("chain %0d: scan output known after a flush of %0d zeros (%0d unknown cycles%s)",
                                  c, flush, unknown,
                                  first_unknown < 0 ? "" : $sformatf(", first %0d cycles after the flush",
                                                                     first_unknown - flush)));

    // LENGTH
    // An inverting chain gives the complement, so the single 1 comes out as a single 0.
    for (int n = flush; n < pattern_start; n++)
      if (seen[c][n] === !inverted[c]) begin
        if (measured < 0)
          measured = n - flush;
        marks++;
      end
    if (measured < 0)
      check(1'b0, $sformatf("chain %0d: a single 1 did not reach the scan output within %0d cycles", c, window));
    else
      check(measured == stitched[c] && marks == 1,
            $sformatf("chain %0d: a single 1 came out after %0d cycles as %0d marks, the trace gives %0d flops",
                      c, measured, marks, stitched[c]));

    // PATTERN
    shift = measured < 0 ? stitched[c] : measured;
    for (int n = pattern_start; n + shift < cycles; n++)
      if (seen[c][n + shift] !== (stimulus[c][n] ^ inverted[c])) begin
        if (first_wrong < 0)
          first_wrong = n - pattern_start;
        wrong++;
      end
    check(wrong == 0, $sformatf("chain %0d: random pattern of %0d bits repeated %0d cycles later (%0d bits wrong%s)",
                                c, longest + MARGIN, shift, wrong,
                                first_wrong < 0 ? "" : $sformatf(", first at bit %0d", first_wrong)));
  endtask

  task automatic check_clamped(int c);
    int other = 0;
    int first_other = -1;

    for (int n = SETTLE; n < cycles; n++)
      if (seen[c][n] !== 1'b0) begin
        if (first_other < 0)
          first_other = n;
        other++;
      end
    check(other == 0, $sformatf("chain %0d: scan output held at the clamp value 0 from cycle %0d (%0d cycles not 0%s)",
                                c, SETTLE, other,
                                first_other < 0 ? "" : $sformatf(", first at cycle %0d", first_other)));
  endtask

  initial begin
    int seed;
    int invert;

    for (int c = 0; c < CHAINS; c++) begin
      invert = 0;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", c), stitched[c]) || stitched[c] <= 0 ||
          !$value$plusargs($sformatf("chain%0d_inverted=%%d", c), invert)) begin
        $display("FAIL  chain %0d: no trace given (+chain%0d_length, +chain%0d_inverted)", c, c, c);
        $display("palila_lpm_scan_tb: 0 passed, 1 failed");
        $fatal(1, "the trace of chain %0d is missing", c);
      end
      inverted[c] = invert != 0;
      if (stitched[c] > longest)
        longest = stitched[c];
      $display("chain %0d: the trace gives %0d flops%s", c, stitched[c], inverted[c] ? ", inverting" : "");
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    scan_en = $test$plusargs("scan_en_low") ? 1'b0 : 1'b1;
    scan_mode = $test$plusargs("scan_mode_low") ? 1'b0 : 1'b1;
    power_good = $test$plusargs("power_good_low") ? 1'b0 : 1'b1;
    $display("scan_en %b, scan_mode %b, pm_sw_power_good %b, pattern seed %0d", scan_en, scan_mode, power_good, seed);

    // A bank without its rail drives nothing, so the clamps of banks 4 to 7 must hold against unknown outputs.
    if (!power_good) begin
      force dut.u_bank4.scan_out = 2'bxx;
      force dut.u_bank5.scan_out = 2'bxx;
      force dut.u_bank6.scan_out = 2'bxx;
      force dut.u_bank7.scan_out = 2'bxx;
    end

    // STIMULUS
    // A flush of zeros, a single 1 with a window for it to come out, then a random pattern and zeros
    // behind it, so that its last bit also reaches the scan output.
    flush = longest + MARGIN;
    window = longest + MARGIN;
    pattern_start = flush + window;
    cycles = pattern_start + 2 * (longest + MARGIN);
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      stimulus[c] = new[cycles];
      seen[c] = new[cycles];
      for (int n = 0; n < cycles; n++)
        stimulus[c][n] = (n == flush) ||
                         (n >= pattern_start && n < pattern_start + longest + MARGIN && $urandom_range(1));
    end

    // SHIFT
    // The scan output is sampled and the next input bit applied at each falling edge, so the bit applied in
    // cycle n reaches the output in cycle n + L.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][n] = scan_out[c];
        scan_in[c] = stimulus[c][n];
      end
    end

    // With power good low the clamps of banks 4 to 7 stay closed in shift.
    for (int c = 0; c < CHAINS; c++)
      if (switched(c) && !power_good)
        check_clamped(c);
      else
        check_chain(c);
    check(off_request_events == 0, $sformatf("pm_sw_off_req low through %0d cycles (%0d times not low)",
                                             cycles, off_request_events));

    if (failed != 0)
      $error("scan shift failed on %0d checks", failed);
    $display("palila_lpm_scan_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
