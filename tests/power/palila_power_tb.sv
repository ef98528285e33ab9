`timescale 1ns/1ps

module palila_power_tb;
  import lpm_tb_pkg::*;

  localparam real CLK_HIGH_NS = 0.472;
  localparam real CLK_LOW_NS = 0.471;
  localparam int SETTLE_CYCLES = 64;   // longer than the pipeline and the command crossing

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        lkup_valid = 1'b0;
  wire         lkup_ready;
  logic [31:0] lkup_dest = 32'h0;
  logic [11:0] lkup_handle = 12'h0;
  wire         res_valid;
  wire         res_hit;
  wire  [15:0] res_next_hop;
  wire  [5:0]  res_length;
  wire  [11:0] res_handle;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'h0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'h0;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         pm_sw_off_req;
  logic        pm_sw_power_good = 1'b1;
  wire  [19:0] scan_out;

  palila_lpm dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .lkup_valid(lkup_valid), .lkup_ready(lkup_ready), .lkup_dest(lkup_dest), .lkup_handle(lkup_handle),
    .res_valid(res_valid), .res_hit(res_hit), .res_next_hop(res_next_hop), .res_length(res_length),
    .res_handle(res_handle),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata),
    .hready(hreadyout), .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .pm_sw_off_req(pm_sw_off_req), .pm_sw_power_good(pm_sw_power_good),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(20'h0), .scan_out(scan_out)
  );

  // CLOCKS
  always begin
    #(CLK_LOW_NS);
    clk = 1'b1;
    #(CLK_HIGH_NS);
    clk = 1'b0;
  end

  // The fabric clock's phase never lines up with clk.
  initial begin
    #(0.613);
    forever begin
      #(1.0);
      hclk = ~hclk;
    end
  end

  // SETTINGS
  string window;
  string dump_file;
  int    route_count;
  int    window_cycles;
  bit    idle_lookups;
  int    seed;

  task automatic read_settings();
    if (!$value$plusargs("window=%s", window))
      window = "idle";
    if (!$value$plusargs("vcd=%s", dump_file))
      dump_file = {"build/power/", window, ".vcd"};
    if (!$value$plusargs("routes=%d", route_count))
      route_count = 400;
    if (!$value$plusargs("cycles=%d", window_cycles))
      window_cycles = 1000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    idle_lookups = $test$plusargs("idle_lookups");
  endtask

  // FAILURE
  task automatic fail(string message);
    $display("[%0t ps] FAIL  %s", $time, message);
    $display("BENCH FAIL");
    $fatal(1, "%s", message);
  endtask

  initial begin
    #(200000.0);
    fail("watchdog expired");
  end

  // AHB-LITE MASTER
  // One transfer at a time, driven and sampled at the falling edge of hclk.
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data_out, output logic [31:0] data_in);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'd2;
    hwrite = write;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'd0;
    hwrite = 1'b0;
    hwdata = write ? data_out : 32'h0;
    waits = 0;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (waits > 16)
        fail($sformatf("AHB %03h: hreadyout stuck low", address));
    end
    if (hresp !== 1'b0)
      fail($sformatf("AHB %03h: ERROR response", address));
    data_in = hrdata;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic command(int op, logic [31:0] prefix, logic [31:0] route, output int result);
    logic [31:0] status;
    int polls;
    ahb_write(ADDR_PREFIX, prefix);
    ahb_write(ADDR_ROUTE, route);
    ahb_write(ADDR_CMD, 32'(op));
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      polls++;
      if (polls > 500)
        fail($sformatf("command %0d did not finish", op));
    end while (status[0]);
    result = int'(status[7:4]);
  endtask

  // START
  task automatic start_up();
    logic [31:0] value;
    int spins;
    int result;
    repeat (8)
      @(negedge hclk);
    hresetn = 1'b1;
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    spins = 0;
    while (lkup_ready !== 1'b1) begin
      @(negedge clk);
      spins++;
      if (spins > 3000)
        fail("lkup_ready never rose after reset");
    end

    // With power good high at reset, the sequencer brings banks 4 to 7 up by itself.
    spins = 0;
    do begin
      ahb_read(ADDR_POWER, value);
      spins++;
      if (spins > 1000)
        fail($sformatf("banks 4 to 7 never came on, POWER %08h", value));
    end while ((value & 32'hEF) != 32'h8B);
    command(OP_MAP_EIGHT, 32'h0, 32'h0, result);
    if (result != R_OK)
      fail($sformatf("MAP_EIGHT: %s", result_name(result)));
  endtask

  // TABLE
  // Lengths follow the workload's mix, and the update engine expands a route that is shorter than its group's
  // hashed length into several entries.
  logic [31:0] prefixes [$];
  int          lengths [$];

  function automatic int random_length(lpm_random rng);
    int pick;
    pick = rng.below(100);
    if (pick < 45)
      return 24;
    if (pick < 55)
      return 16;
    if (pick < 70)
      return 17 + rng.below(7);
    if (pick < 85)
      return 25 + rng.below(8);
    if (pick < 95)
      return 12 + rng.below(4);
    return 8 + rng.below(4);
  endfunction

  task automatic load_table(lpm_random rng);
    int length;
    logic [31:0] prefix;
    int result;
    bit known;
    while (prefixes.size() < route_count) begin
      length = random_length(rng);
      prefix = rng.next() & length_mask(length);
      known = 0;
      foreach (prefixes[i])
        if (prefixes[i] == prefix && lengths[i] == length)
          known = 1;
      if (known)
        continue;
      command(OP_INSERT, prefix, (rng.next() & 32'hFFFF_0000) | 32'(length), result);
      if (result != R_INSERTED && result != R_SPILLED)
        fail($sformatf("INSERT %08h/%0d: %s", prefix, length, result_name(result)));
      prefixes.push_back(prefix);
      lengths.push_back(length);
    end
  endtask

  // LOOKUP SOURCE
  // As in the workload, 70% of destinations fall inside a loaded route and a lookup is offered in every cycle.
  bit          offering = 0;
  lpm_random   traffic;
  int          cycle = 0;
  int          accepted;
  int          results;
  int          hits;
  int          first_accept;
  int          last_accept;
  bit          taken = 0;

  function automatic logic [31:0] random_dest();
    int pick;
    if (traffic.below(100) < 70) begin
      pick = traffic.below(prefixes.size());
      return prefixes[pick] | (traffic.next() & ~length_mask(lengths[pick]));
    end
    return traffic.next();
  endfunction

  // The window's counts are cleared at a falling edge, away from the rising edge that updates them.
  always @(posedge clk) begin
    cycle++;
    if (lkup_valid === 1'b1 && lkup_ready === 1'b1) begin
      if (accepted == 0)
        first_accept = cycle;
      last_accept = cycle;
      accepted++;
      taken = 1;
    end
    if (res_valid === 1'b1) begin
      results++;
      if (res_hit === 1'b1)
        hits++;
    end
    if (rst_n === 1'b1 && $isunknown({lkup_ready, res_valid}))
      fail("unknown on lkup_ready or res_valid");
  end

  always @(negedge clk) begin
    if (offering) begin
      if (lkup_valid !== 1'b1 || taken) begin
        taken = 0;
        lkup_valid = 1'b1;
        lkup_dest = random_dest();
        lkup_handle = lkup_handle + 12'd1;
      end
    end
    else begin
      taken = 0;
      lkup_valid = 1'b0;
    end
  end

  // WINDOWS
  // Each run dumps one window. The dump starts and ends on a falling edge of clk, so the window covers whole
  // cycles of both clocks' activity.
  task automatic run_window(string name, bit lookups);
    int start_cycle;
    realtime start_time;
    @(negedge clk);
    if (name == window) begin
      $dumpfile(dump_file);
      $dumpvars(0, dut);
    end
    accepted = 0;
    results = 0;
    hits = 0;
    start_cycle = cycle;
    start_time = $realtime;
    offering = lookups;
    repeat (window_cycles)
      @(negedge clk);
    $display("window %s: %0d cycles of %0.3f ns from %0.3f ns, %0d lookups accepted, %0d results, %0d hits", name,
             cycle - start_cycle, ($realtime - start_time) / real'(cycle - start_cycle), start_time, accepted, results,
             hits);
    if (accepted > 1)
      $display("window %s: %0.3f cycles per lookup", name,
               real'(last_accept - first_accept) / real'(accepted - 1));
    if (name == window) begin
      $dumpflush;
      $display("BENCH PASS");
      $finish;
    end
    offering = 0;
    repeat (SETTLE_CYCLES)
      @(negedge clk);
  endtask

  initial begin
    lpm_random rng;
    read_settings();
    rng = new(seed);
    traffic = new(seed + 500);
    if (!(window inside {"idle", "full"}))
      fail($sformatf("unknown window %s", window));
    start_up();
    load_table(rng);
    $display("table of %0d routes loaded at cycle %0d", prefixes.size(), cycle);
    repeat (SETTLE_CYCLES)
      @(negedge clk);
    run_window("idle", idle_lookups);
    run_window("full", 1'b1);
  end

endmodule
