`timescale 1ns/1ps

module palila_lpm_tb;
  import lpm_tb_pkg::*;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;
  logic        lkup_valid;
  wire         lkup_ready;
  logic [31:0] lkup_dest;
  logic [11:0] lkup_handle;
  wire         res_valid;
  wire         res_hit;
  wire  [15:0] res_next_hop;
  wire  [5:0]  res_length;
  wire  [11:0] res_handle;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         pm_sw_off_req;
  logic        pm_sw_power_good;
  logic        scan_en;
  logic        scan_mode;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  // single slave on the bus
  assign hready = hreadyout;

  palila_lpm dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .lkup_valid       (lkup_valid),
    .lkup_ready       (lkup_ready),
    .lkup_dest        (lkup_dest),
    .lkup_handle      (lkup_handle),
    .res_valid        (res_valid),
    .res_hit          (res_hit),
    .res_next_hop     (res_next_hop),
    .res_length       (res_length),
    .res_handle       (res_handle),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .pm_sw_off_req    (pm_sw_off_req),
    .pm_sw_power_good (pm_sw_power_good),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // TEST STATE
  string       test_name;
  int          seed;
  lpm_random   rng;
  lpm_random   traffic;                // destinations of offered lookups
  lpm_random   noise;                  // idle bus and port values
  lpm_random   ties;                   // destinations and next hops of the tie cases
  lpm_routes   routes;
  lpm_places   places;                 // destinations found for wanted targets
  int          cycle = 0;
  bit          started = 0;
  int          reset_edges = 0;                 // edges seen with rst_n low, before results are judged
  bit          map_four;
  int          errors_seen;
  bit          core_checks = 0;                 // outputs judged once rst_n has acted
  bit          fabric_checks = 0;               // and once hresetn has
  bit          verbose;
  bit          loss_checks = 1;                 // rail loss count read in the power test
  bit          loss_cases = 1;                  // and its own cases at the end of it

  // CLOCKS
  real clk_high_ns;
  real clk_low_ns;
  real settle_ns;                      // a level crossing into POWER has surely arrived
  real sweep_ns;                       // the 16-cycle bank reset and the 256-row sweep

  initial begin
    string text;
    real period_ns;
    period_ns = 0.943;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    settle_ns = 12.0 + 8.0 * period_ns;
    if (settle_ns < 30.0)
      settle_ns = 30.0;
    sweep_ns = 270.0 * period_ns;
    clk = 1'b0;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // fabric clock at 2.0 ns with a phase that never lines up with clk
  initial begin
    string text;
    real phase_ns;
    phase_ns = 0.613;
    if ($value$plusargs("hclk_phase_ns=%s", text))
      phase_ns = text.atoreal();
    hclk = 1'b0;
    #(phase_ns);
    forever begin
      #(1.0);
      hclk = ~hclk;
    end
  end

  // FAILURE
  function automatic void fail(string message);
    errors_seen++;
    $display("[%0t ps] cycle %0d: %s", $time, cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  function automatic void expect_result(int seen, int wanted, string what);
    if (seen != wanted)
      fail($sformatf("%s: result %s, expected %s", what, result_name(seen), result_name(wanted)));
  endfunction

  // POWER MANAGER MODEL
  real     pm_down_ns;
  real     pm_up_ns;
  realtime pg_changed_at;
  realtime off_req_changed_at;
  bit      off_req_allowed;
  realtime off_req_grace_until;

  function automatic void pm_set(bit value);
    pm_sw_power_good = value;
    pg_changed_at = $realtime;
    if (verbose)
      $display("[%0t ps] cycle %0d: power good %b", $time, cycle, value);
  endfunction

  initial begin
    pm_down_ns = 60.0;
    pm_up_ns = 80.0;
    pg_changed_at = 0.0;
    off_req_changed_at = 0.0;
    off_req_allowed = 0;
    off_req_grace_until = 0.0;
    wait (fabric_checks == 1'b1);
    // the rail answers at any phase of either clock
    forever begin
      wait (pm_sw_off_req === 1'b1);
      #(pm_down_ns + 0.001 * real'(noise.below(2000)));
      pm_set(1'b0);
      wait (pm_sw_off_req === 1'b0);
      #(pm_up_ns + 0.001 * real'(noise.below(2000)));
      pm_set(1'b1);
    end
  end

  always @(pm_sw_off_req)
    off_req_changed_at = $realtime;

  // LOOKUP SOURCE
  logic [31:0] directed [$];
  int          random_left = 0;
  int          inside_percent;
  bit          lookup_taken = 0;
  logic [11:0] next_handle;

  function automatic logic [31:0] random_dest();
    logic [37:0] key;
    int length;
    if (routes.size() > 0 && traffic.below(100) < inside_percent) begin
      key = routes.keys[traffic.below(routes.size())];
      length = int'(key[37:32]);
      return key[31:0] | (traffic.next() & ~length_mask(length));
    end
    return traffic.next();
  endfunction

  always @(negedge clk) begin
    if (started && (lookup_taken || lkup_valid !== 1'b1)) begin
      lookup_taken = 0;
      if (directed.size() > 0) begin
        lkup_valid = 1'b1;
        lkup_dest = directed.pop_front();
        lkup_handle = next_handle;
        next_handle = next_handle + 12'd1;
      end
      else if (random_left > 0) begin
        random_left--;
        lkup_valid = 1'b1;
        lkup_dest = random_dest();
        lkup_handle = next_handle;
        next_handle = next_handle + 12'd1;
      end
      else begin
        lkup_valid = 1'b0;
        lkup_dest = noise.next();
        lkup_handle = 12'(noise.next());
      end
    end
  end

  // CHANGES IN FLIGHT
  // A lookup that overlaps a table change may see either side of it.
  typedef struct {
    int          id;
    logic [31:0] prefix;
    int          length;
    bit          old_present;
    logic [15:0] old_hop;
    bit          new_present;
    logic [15:0] new_hop;
    int          start_cycle;
    int          end_cycle;
  } change_t;

  change_t changes [$];
  int      change_serial;

  function automatic int change_begin(logic [31:0] prefix, int length, bit new_present, logic [15:0] new_hop);
    change_t c;
    logic [37:0] key;
    key = lpm_routes::key_of(prefix, length);
    for (int i = changes.size() - 1; i >= 0; i--)
      if (changes[i].end_cycle >= 0 && changes[i].end_cycle < cycle - 1000)
        changes.delete(i);
    change_serial++;
    c.id = change_serial;
    c.prefix = prefix;
    c.length = length;
    c.old_present = routes.hops.exists(key);
    c.old_hop = c.old_present ? routes.hops[key] : 16'h0;
    c.new_present = new_present;
    c.new_hop = new_hop;
    c.start_cycle = cycle;
    c.end_cycle = -1;
    changes.push_back(c);
    return c.id;
  endfunction

  function automatic void change_end(int id, bit commit);
    foreach (changes[i])
      if (changes[i].id == id) begin
        if (!commit) begin
          changes.delete(i);
          return;
        end
        changes[i].end_cycle = cycle;
        if (changes[i].new_present)
          routes.add(changes[i].prefix, changes[i].length, changes[i].new_hop);
        else
          routes.remove(changes[i].prefix, changes[i].length);
        return;
      end
  endfunction

  // LOOKUP MONITOR
  typedef struct {
    logic [31:0] dest;
    logic [11:0] handle;
    int          accept_cycle;
    int          cycles_eight;
    int          cycles_four;
    bit          map_four;
  } lookup_t;

  lookup_t pending [$];
  bit      flush_pending = 0;
  bit      cmd_active = 0;
  bit      power_active = 0;
  int      last_cmd_cycle;
  int      last_power_cycle;
  int      last_result_cycle;
  int      accepted_total;
  int      results_total;
  int      hits_total;
  int      exact_total;
  int      uncontended_total;
  int      either_total;
  bit      stream_counting = 0;
  int      stream_first;
  int      stream_last;
  int      stream_count;
  int      stream_issue_sum;
  int      first_accept_after_reset;

  logic [37:0] lost [logic [31:0]];             // route whose copy for this destination is uncorrectable
  bit          probe_counting = 0;

  function automatic void accept_lookup(int at);
    lookup_t rec;
    rec.dest = lkup_dest;
    rec.handle = lkup_handle;
    rec.accept_cycle = at;
    rec.cycles_eight = issue_cycles(lkup_dest, 1'b0);
    rec.cycles_four = issue_cycles(lkup_dest, 1'b1);
    rec.map_four = map_four;
    pending.push_back(rec);
    if (probe_counting)
      count_probes(lkup_dest, map_four);
    lookup_taken = 1;
    accepted_total++;
    if (first_accept_after_reset < 0)
      first_accept_after_reset = at;
    if (stream_counting) begin
      if (stream_count == 0)
        stream_first = at;
      stream_last = at;
      stream_count++;
      stream_issue_sum += map_four ? rec.cycles_four : rec.cycles_eight;
    end
  endfunction

  function automatic bit result_matches(match_t m);
    return res_hit === m.hit && res_next_hop === m.next_hop && res_length === 6'(m.length);
  endfunction

  function automatic void check_result(int produced);
    lookup_t rec;
    match_t wanted;
    change_t overlap [$];
    override_t forced [$];
    override_t lost_copy [$];
    override_t one;
    bit matched;
    int bound;
    int issue;
    int fewest;
    bit relaxed;
    if (pending.size() == 0) begin
      fail($sformatf("result (handle %03h) with no lookup outstanding", res_handle));
      return;
    end
    rec = pending.pop_front();
    results_total++;
    if (res_handle !== rec.handle)
      fail($sformatf("result out of order: handle %03h, expected %03h (dest %08h)", res_handle, rec.handle, rec.dest));

    // a copy that reads uncorrectable is absent for the destinations that probe it
    lost_copy.delete();
    if (lost.exists(rec.dest)) begin
      one.key = lost[rec.dest];
      one.present = 0;
      one.next_hop = 16'h0;
      lost_copy.push_back(one);
    end

    // value, allowing either side of a change that overlapped the lookup
    foreach (changes[i])
      if (changes[i].start_cycle <= produced && (changes[i].end_cycle < 0 || changes[i].end_cycle >= rec.accept_cycle)
          && ((rec.dest ^ changes[i].prefix) & length_mask(changes[i].length)) == 0)
        overlap.push_back(changes[i]);
    while (overlap.size() > 6)
      void'(overlap.pop_back());
    matched = 0;
    for (int combo = 0; combo < (1 << overlap.size()) && !matched; combo++) begin
      forced = lost_copy;
      foreach (overlap[i]) begin
        one.key = lpm_routes::key_of(overlap[i].prefix, overlap[i].length);
        one.present = combo[i] ? overlap[i].new_present : overlap[i].old_present;
        one.next_hop = combo[i] ? overlap[i].new_hop : overlap[i].old_hop;
        forced.push_back(one);
      end
      wanted = routes.longest(rec.dest, forced);
      if (result_matches(wanted))
        matched = 1;
    end
    if (overlap.size() > 0)
      either_total++;
    if (!matched) begin
      wanted = routes.longest(rec.dest, lost_copy);
      fail($sformatf("lookup %08h handle %03h accepted at cycle %0d: hit %b hop %04h length %0d, expected hit %b hop %04h length %0d",
                     rec.dest, rec.handle, rec.accept_cycle, res_hit, res_next_hop, res_length, wanted.hit,
                     wanted.next_hop, wanted.length));
    end
    if (res_hit === 1'b1)
      hits_total++;

    // latency: 11 cycles plus one per extra issue cycle, after the lookup ahead has issued
    bound = rec.accept_cycle + 11;
    if (last_result_cycle + 1 > bound)
      bound = last_result_cycle + 1;
    issue = rec.map_four ? rec.cycles_four : rec.cycles_eight;
    fewest = rec.cycles_four < rec.cycles_eight ? rec.cycles_four : rec.cycles_eight;
    relaxed = last_cmd_cycle >= rec.accept_cycle - 2 || last_power_cycle >= rec.accept_cycle - 2;
    if (!relaxed) begin
      if (produced != bound + issue - 1)
        fail($sformatf("lookup %08h accepted at cycle %0d: result at %0d, expected %0d (%0d issue cycles)",
                       rec.dest, rec.accept_cycle, produced, bound + issue - 1, issue));
      exact_total++;
      if (issue == 1 && bound == rec.accept_cycle + 11)
        uncontended_total++;
    end
    else if (produced < bound + fewest - 1)
      fail($sformatf("lookup %08h accepted at cycle %0d: result at %0d, earlier than %0d", rec.dest,
                     rec.accept_cycle, produced, bound + fewest - 1));
    last_result_cycle = produced;
  endfunction

  always @(posedge clk) begin
    if (started) begin
      cycle = cycle + 1;
      if (rst_n === 1'b0 && reset_edges < 3)
        reset_edges++;
      if (cmd_active)
        last_cmd_cycle = cycle;
      if (power_active)
        last_power_cycle = cycle;

      // result made at the previous edge
      if (res_valid === 1'b1 && reset_edges >= 3)
        check_result(cycle - 1);
      else if (core_checks && res_valid !== 1'b0)
        fail("res_valid unknown");

      // a core reset drops every lookup in flight
      if (flush_pending) begin
        pending.delete();
        changes.delete();
        routes.clear();
        last_result_cycle = -1000;
        flush_pending = 0;
      end

      if (lkup_valid === 1'b1 && lkup_ready === 1'b1) begin
        if (rst_n !== 1'b1)
          fail("lookup taken while rst_n is low");
        accept_lookup(cycle);
      end

      if (core_checks) begin
        if ($isunknown({lkup_ready, res_valid, res_hit, res_next_hop, res_length, res_handle}))
          fail("unknown on a lookup or result output");
        if ($isunknown(scan_out))
          fail("unknown on scan_out");
      end
    end
  end

  always @(posedge hclk) begin
    if (fabric_checks) begin
      if ($isunknown({hreadyout, hresp, hrdata, pm_sw_off_req}))
        fail("unknown on an AHB or power-manager output");
      if (pm_sw_off_req === 1'b1 && !off_req_allowed && $realtime > off_req_grace_until)
        fail("pm_sw_off_req high without an accepted POWER_DOWN");
    end
  end

  task automatic lookups_drain();
    int spins;
    spins = 0;
    while (directed.size() > 0 || random_left > 0 || lkup_valid === 1'b1 || pending.size() > 0) begin
      @(negedge clk);
      spins++;
      if (spins > 400000)
        fail("lookups did not drain");
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  // AHB MASTER
  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    int          waits;
    bit          wait_error;
    int          wait_errors;
  } ahb_xfer_t;

  ahb_xfer_t bus [$];
  bit        release_hresetn_with_access;
  realtime   wait_allowed_until;

  function automatic void bus_add(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2,
                                  logic [1:0] trans = 2'd2, bit sel = 1'b1);
    ahb_xfer_t x;
    x.sel = sel;
    x.trans = trans;
    x.write = write;
    x.addr = addr;
    x.size = size;
    x.wdata = wdata;
    x.rdata = 32'h0;
    x.error = 0;
    x.waits = 0;
    x.wait_error = 0;
    x.wait_errors = 0;
    bus.push_back(x);
  endfunction

  task automatic bus_drive_idle();
    hsel = 1'b0;
    htrans = 2'd0;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = 12'(noise.next());
  endtask

  // Callers hand the transfer list to one server process, which keeps the simulator's code small.
  bit bus_go = 0;
  bit bus_allow_wait;

  task automatic bus_run(bit allow_wait = 0);
    bus_allow_wait = allow_wait;
    bus_go = 1;
    wait (bus_go == 0);
  endtask

  initial begin
    bus_go = 0;
    forever begin
      wait (bus_go == 1);
      bus_serve(bus_allow_wait);
      bus_go = 0;
    end
  end

  // Everything is driven and sampled at the falling edge, so the values read are the ones
  // the slave presents to the next rising edge.
  task automatic bus_serve(bit allow_wait);
    int a;
    int d;
    int spins;
    bit ready;
    bit waits_ok;
    a = 0;
    d = -1;
    spins = 0;
    while (a < bus.size() || d >= 0) begin
      @(negedge hclk);
      hwdata = (d >= 0 && bus[d].write) ? bus[d].wdata : noise.next();
      ready = hreadyout === 1'b1;
      if (d >= 0) begin
        if (ready) begin
          bus[d].rdata = hrdata;
          bus[d].error = hresp === 1'b1;
          waits_ok = allow_wait || $realtime < wait_allowed_until;
          if (bus[d].error && (bus[d].wait_errors != 1 || !bus[d].wait_error || (bus[d].waits != 1 && !waits_ok)))
            fail($sformatf("AHB %03h: ERROR response after %0d wait cycles, expected the two-cycle form",
                           bus[d].addr, bus[d].waits));
          if (!bus[d].error && bus[d].wait_errors != 0)
            fail($sformatf("AHB %03h: hresp high in a wait cycle of an OKAY response", bus[d].addr));
          if (!bus[d].error && bus[d].waits != 0 && !waits_ok)
            fail($sformatf("AHB %03h: %0d wait states on an OKAY response", bus[d].addr, bus[d].waits));
          d = -1;
        end
        else begin
          bus[d].waits++;
          bus[d].wait_error = hresp === 1'b1;
          if (hresp === 1'b1)
            bus[d].wait_errors++;
        end
      end
      if (!ready) begin
        spins++;
        if (spins > 200)
          fail("AHB: hreadyout stuck low");
      end
      if (a < bus.size()) begin
        hsel = bus[a].sel;
        htrans = bus[a].trans;
        hwrite = bus[a].write;
        hsize = bus[a].size;
        haddr = bus[a].addr;
      end
      else
        bus_drive_idle();
      if (release_hresetn_with_access) begin
        release_hresetn_with_access = 0;
        #(0.3);
        hresetn = 1'b1;
        wait_allowed_until = $realtime + 7.0;
      end
      if (ready && a < bus.size()) begin
        d = a;
        a++;
      end
    end
  endtask

  task automatic do_ahb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0, bit allow_wait = 0);
    bus.delete();
    bus_add(1'b1, addr, data);
    bus_run(allow_wait);
    if (bus[0].error != expect_error)
      fail($sformatf("AHB write %03h: %s response, expected %s", addr, bus[0].error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic do_ahb_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0,
                          input bit allow_wait = 0);
    bus.delete();
    bus_add(1'b0, addr, 32'h0);
    bus_run(allow_wait);
    if (bus[0].error != expect_error)
      fail($sformatf("AHB read %03h: %s response, expected %s", addr, bus[0].error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    data = bus[0].rdata;
  endtask

  task automatic do_ahb_expect(logic [11:0] addr, logic [31:0] wanted, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    do_ahb_read(addr, value);
    if ((value & mask) !== (wanted & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, value, wanted, mask));
  endtask

  // COMMANDS
  int          commands_issued;
  int          started_op;
  logic [63:0] last_rdata;
  logic [31:0] last_rdata_ext;

  task automatic command_start(int op, logic [2:0] flags, logic [31:0] prefix, logic [31:0] route,
                               logic [15:0] loc, logic [63:0] data, output bit refused);
    cmd_active = 1;
    started_op = op;
    bus.delete();
    bus_add(1'b1, ADDR_PREFIX, prefix);
    bus_add(1'b1, ADDR_ROUTE, route);
    bus_add(1'b1, ADDR_LOCATION, {16'h0, loc});
    bus_add(1'b1, ADDR_DATA_LO, data[31:0]);
    bus_add(1'b1, ADDR_DATA_HI, data[63:32]);
    bus_add(1'b1, ADDR_CMD, {25'h0, flags, 4'(op)});
    bus_run();
    for (int i = 0; i < 5; i++)
      if (bus[i].error)
        fail($sformatf("argument write %03h got ERROR", bus[i].addr));
    refused = bus[5].error;
    if (!refused)
      commands_issued++;
  endtask

  task automatic command_finish(output int result, input bit expect_busy = 1);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      do_ahb_read(ADDR_STATUS, status);
      if (polls == 0 && expect_busy && !status[0])
        fail("STATUS.busy not set after a CMD write");
      polls++;
      if (!status[0])
        break;
      if (polls > 4000)
        fail("command did not finish");
    end
    result = int'(status[7:4]);
    if (verbose)
      $display("[%0t ps] command done: %s after %0d polls", $time, result_name(result), polls);
    bus.delete();
    bus_add(1'b0, ADDR_RDATA_LO, 32'h0);
    bus_add(1'b0, ADDR_RDATA_HI, 32'h0);
    bus_add(1'b0, ADDR_RDATA_EXT, 32'h0);
    bus_run();
    last_rdata = {bus[1].rdata, bus[0].rdata};
    last_rdata_ext = bus[2].rdata;
    if (started_op != OP_COUNTERS && last_rdata_ext[31:24] !== 8'h00)
      fail($sformatf("RDATA_EXT %08h after opcode %0d: a rail loss count outside COUNTERS", last_rdata_ext,
                     started_op));
    cmd_active = 0;
  endtask

  bit          cmd_go = 0;
  int          cmd_op;
  logic [2:0]  cmd_flags;
  logic [31:0] cmd_prefix;
  logic [31:0] cmd_route;
  logic [15:0] cmd_loc;
  logic [63:0] cmd_data;
  int          cmd_result;

  task automatic command(int op, output int result, input logic [2:0] flags = 3'b000,
                         input logic [31:0] prefix = 32'h0, input logic [31:0] route = 32'h0,
                         input logic [15:0] loc = 16'h0, input logic [63:0] data = 64'h0);
    cmd_op = op;
    cmd_flags = flags;
    cmd_prefix = prefix;
    cmd_route = route;
    cmd_loc = loc;
    cmd_data = data;
    cmd_go = 1;
    wait (cmd_go == 0);
    result = cmd_result;
  endtask

  initial begin
    bit refused;
    int result;
    cmd_go = 0;
    forever begin
      wait (cmd_go == 1);
      command_start(cmd_op, cmd_flags, cmd_prefix, cmd_route, cmd_loc, cmd_data, refused);
      if (refused)
        fail($sformatf("CMD write of opcode %0d got ERROR", cmd_op));
      command_finish(result);
      cmd_result = result;
      cmd_go = 0;
    end
  end

  task automatic do_command_expect(int op, int wanted, input logic [2:0] flags = 3'b000,
                                input logic [31:0] prefix = 32'h0, input logic [31:0] route = 32'h0,
                                input logic [15:0] loc = 16'h0, input logic [63:0] data = 64'h0);
    int result;
    command(op, result, flags, prefix, route, loc, data);
    expect_result(result, wanted, $sformatf("opcode %0d", op));
  endtask

  logic [15:0] route_location = 16'h0;           // LOCATION written with INSERT and DELETE, which ignore it

  function automatic logic [31:0] route_word(int length, logic [15:0] hop);
    return {hop, 10'h0, 6'(length)};
  endfunction

  task automatic do_route_insert(logic [31:0] prefix, int length, logic [15:0] hop, bit four, bit track,
                              output int result);
    int id;
    if (track)
      id = change_begin(prefix, length, 1'b1, hop);
    command(OP_INSERT, result, {2'b00, four}, prefix, route_word(length, hop), route_location);
    if (track)
      change_end(id, result == R_INSERTED || result == R_REPLACED || result == R_SPILLED);
  endtask

  task automatic do_route_delete(logic [31:0] prefix, int length, bit four, bit copy_removal, bit track,
                              output int result);
    int id;
    if (track)
      id = change_begin(prefix, length, 1'b0, 16'h0);
    command(OP_DELETE, result, {1'b0, copy_removal, four}, prefix, route_word(length, 16'h0), route_location);
    if (track)
      change_end(id, result == R_DELETED || result == R_MOVED);
  endtask

  task automatic do_insert_expect(logic [31:0] prefix, int length, logic [15:0] hop, bit four, bit track,
                               int wanted);
    int result;
    do_route_insert(prefix, length, hop, four, track, result);
    expect_result(result, wanted, $sformatf("INSERT %08h/%0d%s", prefix, length, four ? " four-bank" : ""));
  endtask

  task automatic do_delete_expect(logic [31:0] prefix, int length, bit four, bit copy_removal, bit track,
                               int wanted);
    int result;
    do_route_delete(prefix, length, four, copy_removal, track, result);
    expect_result(result, wanted, $sformatf("DELETE %08h/%0d%s%s", prefix, length, four ? " four-bank" : "",
                                            copy_removal ? " copy removal" : ""));
  endtask

  // {syndrome, corrected data}
  task automatic entry_read(logic [11:0] target, int slot, int wanted_result, output logic [7:0] syndrome,
                            output logic [55:0] data);
    do_command_expect(OP_ENTRY_READ, wanted_result, 3'b000, 32'h0, 32'h0, location(target, slot));
    syndrome = last_rdata[63:56];
    data = last_rdata[55:0];
  endtask

  task automatic do_entry_check(logic [11:0] target, int slot, logic [7:0] syndrome, logic [55:0] data,
                             int wanted_result = R_OK);
    logic [7:0] seen_syndrome;
    logic [55:0] seen_data;
    entry_read(target, slot, wanted_result, seen_syndrome, seen_data);
    if (seen_syndrome !== syndrome || seen_data !== data)
      fail($sformatf("ENTRY_READ %03h slot %0d: syndrome %02h data %014h, expected %02h %014h", target, slot,
                     seen_syndrome, seen_data, syndrome, data));
  endtask

  task automatic counters_read(bit clear, output logic [15:0] corrected, output logic [15:0] uncorrectable,
                               output logic [15:0] spilled, output logic [15:0] refused);
    command_expect(OP_COUNTERS, R_OK, {clear, 2'b00});
    corrected = last_rdata[15:0];
    uncorrectable = last_rdata[31:16];
    spilled = last_rdata[47:32];
    refused = last_rdata[63:48];
  endtask

  task automatic counters_clear();
    logic [15:0] c;
    logic [15:0] u;
    logic [15:0] s;
    logic [15:0] r;
    counters_read(1'b1, c, u, s, r);
  endtask

  task automatic counters_expect(int corrected, int uncorrectable, int spilled = -1, int refused = -1);
    logic [15:0] c;
    logic [15:0] u;
    logic [15:0] s;
    logic [15:0] r;
    counters_read(1'b0, c, u, s, r);
    if (c != 16'(corrected) || u != 16'(uncorrectable) || (spilled >= 0 && s != 16'(spilled))
        || (refused >= 0 && r != 16'(refused)))
      fail($sformatf("COUNTERS corrected %0d uncorrectable %0d spilled %0d refused %0d, expected %0d %0d %0d %0d",
                     c, u, s, r, corrected, uncorrectable, spilled, refused));
  endtask

  // POWER
  task automatic do_power_read(output logic [31:0] value);
    realtime now;
    do_ahb_read(ADDR_POWER, value);
    now = $realtime;
    if (verbose)
      $display("[%0t ps] POWER %02h, power good %b, off request %b", $time, value[7:0], pm_sw_power_good,
               pm_sw_off_req);
    if (now - pg_changed_at > settle_ns && value[3] !== pm_sw_power_good)
      fail($sformatf("POWER %08h reports power good %b, port has been %b since %0t ps", value, value[3],
                     pm_sw_power_good, pg_changed_at * 1000.0));
    if (now - off_req_changed_at > settle_ns && value[2] !== pm_sw_off_req)
      fail($sformatf("POWER %08h reports off request %b, port is %b", value, value[2], pm_sw_off_req));
    if (value[0] && pm_sw_power_good && now - pg_changed_at < sweep_ns)
      fail("POWER reports banks 4-7 on too soon after power good rose");
    if (value[0] && !pm_sw_power_good && now - pg_changed_at > settle_ns)
      fail("POWER reports banks 4-7 on while power good is low");
    if (value[7:5] == 3'd7)
      fail($sformatf("POWER %02h: no sequencer state 7", value[7:0]));
  endtask

  task automatic do_power_wait(logic [31:0] mask, logic [31:0] wanted, real timeout_ns, string what);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      do_power_read(value);
      if ((value & mask) == (wanted & mask))
        return;
      if ($realtime - start > timeout_ns)
        fail($sformatf("%s: POWER %08h after %0.0f ns", what, value, timeout_ns));
    end
  endtask

  // JOB SERVER
  // The test processes call these wrappers, and one process runs each job, so the code of a job
  // is built once.
  typedef enum int {
    JOB_WRITE,
    JOB_READ,
    JOB_EXPECT,
    JOB_COMMAND,
    JOB_INSERT,
    JOB_DELETE,
    JOB_INSERT_EXPECT,
    JOB_DELETE_EXPECT,
    JOB_ENTRY_CHECK,
    JOB_POWER_READ,
    JOB_POWER_WAIT
  } job_t;

  bit          job_go = 0;
  job_t        job_kind;
  logic [11:0] job_addr;
  logic [31:0] job_value;
  logic [31:0] job_mask;
  bit          job_error;
  bit          job_wait;
  int          job_op;
  int          job_wanted;
  logic [2:0]  job_flags;
  logic [31:0] job_prefix;
  logic [31:0] job_route;
  logic [15:0] job_loc;
  logic [63:0] job_data;
  int          job_length;
  logic [15:0] job_hop;
  bit          job_four;
  bit          job_copy;
  bit          job_track;
  logic [11:0] job_target;
  int          job_slot;
  logic [7:0]  job_syndrome;
  logic [55:0] job_word;
  real         job_timeout;
  string       job_what;
  int          job_result;

  initial begin
    job_go = 0;
    forever begin
      wait (job_go == 1);
      case (job_kind)
        JOB_WRITE:         do_ahb_write(job_addr, job_value, job_error, job_wait);
        JOB_READ:          do_ahb_read(job_addr, job_value, job_error, job_wait);
        JOB_EXPECT:        do_ahb_expect(job_addr, job_value, job_mask);
        JOB_COMMAND:       do_command_expect(job_op, job_wanted, job_flags, job_prefix, job_route, job_loc, job_data);
        JOB_INSERT:        do_route_insert(job_prefix, job_length, job_hop, job_four, job_track, job_result);
        JOB_DELETE:        do_route_delete(job_prefix, job_length, job_four, job_copy, job_track, job_result);
        JOB_INSERT_EXPECT: do_insert_expect(job_prefix, job_length, job_hop, job_four, job_track, job_wanted);
        JOB_DELETE_EXPECT: do_delete_expect(job_prefix, job_length, job_four, job_copy, job_track, job_wanted);
        JOB_ENTRY_CHECK:   do_entry_check(job_target, job_slot, job_syndrome, job_word, job_wanted);
        JOB_POWER_READ:    do_power_read(job_value);
        JOB_POWER_WAIT:    do_power_wait(job_mask, job_value, job_timeout, job_what);
        default:           fail("unknown job");
      endcase
      job_go = 0;
    end
  end

  task automatic job_run(job_t kind);
    job_kind = kind;
    job_go = 1;
    wait (job_go == 0);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0, bit allow_wait = 0);
    job_addr = addr;
    job_value = data;
    job_error = expect_error;
    job_wait = allow_wait;
    job_run(JOB_WRITE);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0,
                          input bit allow_wait = 0);
    job_addr = addr;
    job_error = expect_error;
    job_wait = allow_wait;
    job_run(JOB_READ);
    data = job_value;
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] wanted, logic [31:0] mask = 32'hFFFF_FFFF);
    job_addr = addr;
    job_value = wanted;
    job_mask = mask;
    job_run(JOB_EXPECT);
  endtask

  task automatic command_expect(int op, int wanted, input logic [2:0] flags = 3'b000,
                                input logic [31:0] prefix = 32'h0, input logic [31:0] route = 32'h0,
                                input logic [15:0] loc = 16'h0, input logic [63:0] data = 64'h0);
    job_op = op;
    job_wanted = wanted;
    job_flags = flags;
    job_prefix = prefix;
    job_route = route;
    job_loc = loc;
    job_data = data;
    job_run(JOB_COMMAND);
  endtask

  task automatic route_insert(logic [31:0] prefix, int length, logic [15:0] hop, bit four, bit track,
                              output int result);
    job_prefix = prefix;
    job_length = length;
    job_hop = hop;
    job_four = four;
    job_track = track;
    job_run(JOB_INSERT);
    result = job_result;
  endtask

  task automatic route_delete(logic [31:0] prefix, int length, bit four, bit copy_removal, bit track,
                              output int result);
    job_prefix = prefix;
    job_length = length;
    job_four = four;
    job_copy = copy_removal;
    job_track = track;
    job_run(JOB_DELETE);
    result = job_result;
  endtask

  task automatic insert_expect(logic [31:0] prefix, int length, logic [15:0] hop, bit four, bit track,
                               int wanted);
    job_prefix = prefix;
    job_length = length;
    job_hop = hop;
    job_four = four;
    job_track = track;
    job_wanted = wanted;
    job_run(JOB_INSERT_EXPECT);
  endtask

  task automatic delete_expect(logic [31:0] prefix, int length, bit four, bit copy_removal, bit track,
                               int wanted);
    job_prefix = prefix;
    job_length = length;
    job_four = four;
    job_copy = copy_removal;
    job_track = track;
    job_wanted = wanted;
    job_run(JOB_DELETE_EXPECT);
  endtask

  task automatic entry_check(logic [11:0] target, int slot, logic [7:0] syndrome, logic [55:0] data,
                             int wanted_result = R_OK);
    job_target = target;
    job_slot = slot;
    job_syndrome = syndrome;
    job_word = data;
    job_wanted = wanted_result;
    job_run(JOB_ENTRY_CHECK);
  endtask

  task automatic power_read(output logic [31:0] value);
    job_run(JOB_POWER_READ);
    value = job_value;
  endtask

  task automatic power_wait(logic [31:0] mask, logic [31:0] wanted, real timeout_ns, string what);
    job_mask = mask;
    job_value = wanted;
    job_timeout = timeout_ns;
    job_what = what;
    job_run(JOB_POWER_WAIT);
  endtask

  task automatic power_down_start();
    int result;
    off_req_allowed = 1;
    power_active = 1;
    command(OP_POWER_DOWN, result);
    expect_result(result, R_OK, "POWER_DOWN");
    map_four = 1;
  endtask

  task automatic power_down();
    power_down_start();
    power_wait(32'hEF, 32'h06, 4000.0, "power down");
    power_active = 0;
  endtask

  task automatic power_up();
    int result;
    power_active = 1;
    command(OP_POWER_UP, result);
    expect_result(result, R_OK, "POWER_UP");
    off_req_allowed = 0;
    off_req_grace_until = $realtime + 40.0;
    power_wait(32'hEF, 32'h8B, 6000.0, "power up");
    power_active = 0;
  endtask

  task automatic map_eight();
    power_active = 1;
    command_expect(OP_MAP_EIGHT, R_OK);
    map_four = 0;
    power_active = 0;
  endtask

  task automatic map_four_set();
    power_active = 1;
    command_expect(OP_MAP_FOUR, R_OK);
    map_four = 1;
    power_active = 0;
  endtask

  // RESETS
  int reset_release_cycle;

  // rst_n falls in the low phase of clk, while a lookup is offered if one is
  task automatic core_reset(int low_cycles, bit while_offering);
    int spins;
    int ready_cycle;
    realtime asserted_at;
    spins = 0;
    if (while_offering) begin
      do begin
        @(negedge clk);
        spins++;
        if (spins > 2000)
          fail("no lookup offered with lkup_ready high");
      end while (!(lkup_valid === 1'b1 && lkup_ready === 1'b1));
    end
    else
      @(negedge clk);
    #(clk_low_ns * 0.4);
    rst_n = 1'b0;
    flush_pending = 1;
    map_four = 1;
    off_req_allowed = 0;
    off_req_grace_until = $realtime + 1.0e9;
    asserted_at = $realtime;
    #(0.005);
    if (lkup_ready !== 1'b0)
      fail("lkup_ready not low at once when rst_n falls");
    repeat (low_cycles)
      @(negedge clk);
    while ($realtime - asserted_at < 40.0)
      @(negedge clk);
    #(clk_low_ns * 0.3);
    rst_n = 1'b1;
    off_req_grace_until = $realtime + 40.0;
    reset_release_cycle = cycle;
    first_accept_after_reset = -1;
    spins = 0;
    while (lkup_ready !== 1'b1) begin
      @(negedge clk);
      spins++;
      if (spins > 3000)
        fail("lkup_ready did not return after rst_n");
    end
    ready_cycle = cycle + 1;
    if (ready_cycle - reset_release_cycle < 256)
      fail($sformatf("lkup_ready high %0d cycles after rst_n, before the 256-row sweep could end",
                     ready_cycle - reset_release_cycle));
    @(negedge clk);
    if (lkup_valid === 1'b1 || while_offering)
      if (first_accept_after_reset != ready_cycle)
        fail($sformatf("lookup offered when lkup_ready rose (cycle %0d) was taken at %0d", ready_cycle,
                       first_accept_after_reset));
  endtask

  // hresetn falls in the low phase of hclk; with hold it is released together with the next access
  task automatic fabric_reset(int low_cycles, bit hold);
    @(negedge hclk);
    #(0.4);
    hresetn = 1'b0;
    repeat (low_cycles)
      @(negedge hclk);
    if (hold)
      release_hresetn_with_access = 1;
    else begin
      #(0.5);
      hresetn = 1'b1;
      repeat (3)
        @(negedge hclk);
    end
  endtask

  // START
  task automatic start_up(bit power_good);
    logic [31:0] status;
    int spins;
    pm_set(power_good);
    repeat (5)
      @(negedge hclk);
    #(0.3);
    hresetn = 1'b1;
    repeat (4)
      @(negedge clk);
    #(clk_low_ns * 0.5);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    off_req_grace_until = $realtime + 40.0;
    repeat (6)
      @(negedge hclk);
    fabric_checks = 1;
    core_checks = 1;
    spins = 0;
    while (lkup_ready !== 1'b1) begin
      @(negedge clk);
      spins++;
      if (spins > 3000)
        fail("lkup_ready never rose after reset");
    end
    if (cycle + 1 - reset_release_cycle < 256)
      fail("lkup_ready rose before the sweep could end");
    spins = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      spins++;
      if (spins > 500)
        fail("STATUS never reported the core ready");
    end while (!status[9]);
    if (status[8] || status[0] || status[7:4] != 4'h0)
      fail($sformatf("STATUS %08h after reset", status));
    if (power_good) begin
      power_wait(32'hEF, 32'h8B, 3000.0, "power-up by itself at reset");
      map_eight();
    end
    look_up_spaced(6);
  endtask

  // ROUTE CHOICE
  function automatic void random_route(output logic [31:0] prefix, output int length);
    int pick;
    pick = rng.below(100);
    if (pick < 45)
      length = 24;
    else if (pick < 55)
      length = 16;
    else if (pick < 70)
      length = 17 + rng.below(7);
    else if (pick < 85)
      length = 25 + rng.below(8);
    else if (pick < 95)
      length = 12 + rng.below(4);
    else
      length = 8 + rng.below(4);
    prefix = rng.next() & length_mask(length);
  endfunction

  task automatic load_random(int count, bit four);
    logic [31:0] prefix;
    int length;
    int result;
    int loaded;
    loaded = 0;
    while (loaded < count) begin
      random_route(prefix, length);
      if (routes.has(prefix, length))
        continue;
      route_insert(prefix, length, 16'(rng.next()), four, 1'b1, result);
      if (result != R_INSERTED && result != R_SPILLED)
        fail($sformatf("INSERT %08h/%0d into a light table: %s", prefix, length, result_name(result)));
      loaded++;
    end
  endtask

  // the index-th prefix found in a group for a target: a /24 in group 3, a host in group 5
  function automatic logic [31:0] prefix_found(int group, logic [11:0] target, int index);
    logic [31:0] prefix;
    if (!places.nth(group, target, index, prefix))
      fail($sformatf("search gave up on prefix %0d of group %0d for target %03h", index, group, target));
    if (place(group, prefix, 1'b0) != target)
      fail("bench placement search is wrong");
    return prefix;
  endfunction

  function automatic logic [31:0] prefix_at(logic [11:0] target, int index);
    return prefix_found(3, target, index);
  endfunction

  function automatic logic [31:0] host_at(logic [11:0] target, int index);
    return prefix_found(5, target, index);
  endfunction

  task automatic run_stream(int count, int inside_share);
    stream_count = 0;
    stream_issue_sum = 0;
    stream_counting = 1;
    inside_percent = inside_share;
    random_left = count;
    lookups_drain();
    stream_counting = 0;
  endtask

  function automatic real stream_rate();
    if (stream_count < 2)
      return 0.0;
    return real'(stream_last - stream_first) / real'(stream_count - 1);
  endfunction

  // one lookup at a time, each into an empty pipeline and with six different sub-banks
  task automatic look_up_spaced(int count);
    logic [31:0] dest;
    for (int i = 0; i < count; i++) begin
      dest = random_dest();
      for (int tries = 0; tries < 200 && issue_cycles(dest, map_four) != 1; tries++)
        dest = random_dest();
      directed.push_back(dest);
      lookups_drain();
      wait_cycles(rng.below(4));
    end
  endtask

  task automatic look_up(logic [31:0] dest);
    directed.push_back(dest);
  endtask

  // all destinations of a route, or every step-th one
  task automatic look_up_route(logic [31:0] prefix, int length, int step = 1);
    longint span;
    span = 64'd1 << (32 - length);
    for (longint i = 0; i < span; i += longint'(step))
      directed.push_back(prefix | 32'(i));
  endtask

  // WORKLOAD TEST
  task automatic test_workload();
    real rate;
    start_up(1'b1);
    load_random(400, 1'b0);
    $display("table of %0d routes loaded at cycle %0d", routes.size(), cycle);
    inside_percent = 70;
    look_up_spaced(40);
    run_stream(3000, 70);
    rate = stream_rate();
    $display("model issue cycles per lookup %0.3f", real'(stream_issue_sum) / real'(stream_count));
    $display("FIGURE cycles_per_lookup %0.3f", rate);
    counters_expect(0, 0);
  endtask

  // BANKS OFF TEST
  task automatic test_banks_off();
    real rate;
    logic [31:0] prefix;
    start_up(1'b1);
    load_random(300, 1'b1);
    power_down();
    if (pm_sw_off_req !== 1'b1 || pm_sw_power_good !== 1'b0)
      fail("rail not switched off after POWER_DOWN");

    // a command to a bank that is off
    prefix = prefix_at(12'hA17, 0);
    insert_expect(prefix, 24, 16'h1234, 1'b0, 1'b0, R_BANK_OFF);
    command_expect(OP_VICTIM_WRITE, R_OK, 3'b000, 32'h0000_0005, route_word(32, 16'h0505), 16'd11, 64'h0001_0A17);
    command_expect(OP_VICTIM_READ, R_OK, 3'b000, 32'h0, 32'h0, 16'd11);
    if (last_rdata_ext[16] !== 1'b0)
      fail("victim entry owned by bank 5 kept while the bank is off");
    inside_percent = 70;
    look_up_spaced(40);

    run_stream(2500, 70);
    rate = stream_rate();
    $display("model issue cycles per lookup %0.3f", real'(stream_issue_sum) / real'(stream_count));
    $display("FIGURE cycles_per_lookup_banks_off %0.3f", rate);

    // scan_mode holds the off request low after its flop
    @(negedge hclk);
    scan_mode = 1'b1;
    #(0.2);
    if (pm_sw_off_req !== 1'b0)
      fail("pm_sw_off_req high with scan_mode set");
    repeat (4)
      @(negedge hclk);
    if (pm_sw_off_req !== 1'b0)
      fail("pm_sw_off_req high with scan_mode set");
    scan_mode = 1'b0;
    repeat (4)
      @(negedge hclk);
    if (pm_sw_off_req !== 1'b1)
      fail("pm_sw_off_req did not return after scan_mode");
  endtask

  // UPDATES TEST
  typedef struct {
    bit          valid;
    logic [31:0] prefix;
    logic [15:0] hop;
    logic [11:0] owner;
  } victim_t;

  logic [11:0] hot [4];
  logic [31:0] slot_prefix [4][8];
  logic [15:0] slot_hop [4][8];
  bit          slot_used [4][8];
  int          spill_count [4];
  victim_t     victims [16];
  int          hot_used [4];            // routes drawn for each hot bucket so far

  function automatic logic [31:0] hot_new_prefix(int b);
    hot_used[b]++;
    return prefix_at(hot[b], hot_used[b] - 1);
  endfunction

  function automatic int victim_free();
    foreach (victims[i])
      if (!victims[i].valid)
        return i;
    return -1;
  endfunction

  task automatic hot_insert(int b, logic [31:0] prefix, logic [15:0] hop);
    int wanted;
    int slot;
    int spot;
    int result;
    wanted = R_FULL;
    slot = -1;
    spot = -1;
    for (int s = 0; s < 8; s++)
      if (slot_used[b][s] && slot_prefix[b][s] == prefix)
        slot = s;
    foreach (victims[i])
      if (victims[i].valid && victims[i].owner == hot[b] && victims[i].prefix == prefix)
        spot = i;
    if (slot >= 0 || spot >= 0)
      wanted = R_REPLACED;
    else begin
      for (int s = 7; s >= 0; s--)
        if (!slot_used[b][s])
          slot = s;
      if (slot >= 0)
        wanted = R_INSERTED;
      else begin
        spot = victim_free();
        if (spot >= 0 && spill_count[b] < 16)
          wanted = R_SPILLED;
      end
    end
    route_insert(prefix, 24, hop, 1'b0, 1'b1, result);
    expect_result(result, wanted, $sformatf("INSERT %08h/24 into bucket %03h", prefix, hot[b]));
    case (wanted)
      R_REPLACED: begin
        if (slot >= 0)
          slot_hop[b][slot] = hop;
        else
          victims[spot].hop = hop;
      end
      R_INSERTED: begin
        slot_used[b][slot] = 1;
        slot_prefix[b][slot] = prefix;
        slot_hop[b][slot] = hop;
      end
      R_SPILLED: begin
        victims[spot].valid = 1;
        victims[spot].prefix = prefix;
        victims[spot].hop = hop;
        victims[spot].owner = hot[b];
        spill_count[b]++;
      end
      default: ;
    endcase
  endtask

  task automatic hot_delete(int b, logic [31:0] prefix);
    int wanted;
    int slot;
    int spot;
    int mover;
    int result;
    slot = -1;
    spot = -1;
    mover = -1;
    for (int s = 0; s < 8; s++)
      if (slot_used[b][s] && slot_prefix[b][s] == prefix)
        slot = s;
    foreach (victims[i])
      if (victims[i].valid && victims[i].owner == hot[b] && victims[i].prefix == prefix)
        spot = i;
    for (int i = 15; i >= 0; i--)
      if (victims[i].valid && victims[i].owner == hot[b])
        mover = i;
    if (spot >= 0)
      wanted = R_DELETED;
    else if (slot >= 0)
      wanted = (spill_count[b] > 0) ? R_MOVED : R_DELETED;
    else
      wanted = R_NOT_FOUND;
    route_delete(prefix, 24, 1'b0, 1'b0, 1'b1, result);
    expect_result(result, wanted, $sformatf("DELETE %08h/24 from bucket %03h", prefix, hot[b]));
    if (spot >= 0) begin
      victims[spot].valid = 0;
      spill_count[b]--;
    end
    else if (wanted == R_MOVED) begin
      slot_prefix[b][slot] = victims[mover].prefix;
      slot_hop[b][slot] = victims[mover].hop;
      victims[mover].valid = 0;
      spill_count[b]--;
    end
    else if (wanted == R_DELETED)
      slot_used[b][slot] = 0;
  endtask

  task automatic hot_check();
    logic [55:0] data;
    for (int i = 0; i < 16; i++) begin
      command_expect(OP_VICTIM_READ, R_OK, 3'b000, 32'h0, 32'h0, 16'(i));
      if (last_rdata_ext[16] !== victims[i].valid)
        fail($sformatf("victim %0d valid %b, expected %b", i, last_rdata_ext[16], victims[i].valid));
      if (victims[i].valid && (last_rdata[31:0] !== victims[i].prefix || last_rdata[37:32] !== 6'd24
                               || last_rdata[63:48] !== victims[i].hop || last_rdata_ext[11:0] !== victims[i].owner))
        fail($sformatf("victim %0d reads %08h %016h, expected %08h/24 hop %04h owner %03h", i, last_rdata_ext,
                       last_rdata, victims[i].prefix, victims[i].hop, victims[i].owner));
    end
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 8; s++) begin
        data = word_data(slot_used[b][s], slot_used[b][s] ? 24 : 0, slot_used[b][s] ? slot_prefix[b][s] : 32'h0,
                         slot_used[b][s] ? slot_hop[b][s] : 16'h0, s < 5 ? spill_count[b][s] : 1'b0);
        entry_check(hot[b], s, 8'h00, data);
      end
  endtask

  function automatic bit touches_hot(logic [31:0] prefix, int length);
    logic [11:0] target;
    for (int c = 0; c < copy_count(length); c++)
      for (int four = 0; four < 2; four++) begin
        target = place(group_of(length), copy_prefix(prefix, length, c), four[0]);
        foreach (hot[b])
          if (target == hot[b])
            return 1;
      end
    return 0;
  endfunction

  // a route whose copies all lie in the given banks, one bit a bank
  function automatic logic [31:0] route_in_banks(int length, logic [7:0] banks);
    logic [31:0] prefix;
    for (int tries = 0; tries < 100000; tries++) begin
      prefix = rng.next() & length_mask(length);
      if ((copy_banks(prefix, length, 1'b0) & ~banks) == 8'h00 && !touches_hot(prefix, length))
        return prefix;
    end
    fail($sformatf("no /%0d route found with its copies in banks %08b", length, banks));
    return 32'h0;
  endfunction

  function automatic bit row_holds_routes(logic [11:0] target);
    logic [37:0] key;
    int length;
    foreach (routes.keys[i]) begin
      key = routes.keys[i];
      length = int'(key[37:32]);
      for (int c = 0; c < copy_count(length); c++)
        for (int four = 0; four < 2; four++)
          if (place(group_of(length), copy_prefix(key[31:0], length, c), four[0]) == target)
            return 1;
    end
    foreach (hot[b])
      if (hot[b] == target)
        return 1;
    return 0;
  endfunction

  // A full bucket in each sub-bank spills and loses a route again, once with LOCATION at every slot.
  // Even rounds delete the victim, which only lowers the spill count, and odd rounds delete a word,
  // which takes the victim back.
  task automatic spill_rounds();
    logic [11:0] target;
    logic [31:0] prefix [8];
    logic [15:0] hop [8];
    logic [31:0] extra;
    logic [15:0] extra_hop;

    for (int side = 0; side < 2; side++) begin
      target = side ? 12'h95A : 12'hA3C;
      if (row_holds_routes(target))
        fail("spill bucket already in use");
      for (int s = 0; s < 8; s++) begin
        prefix[s] = prefix_at(target, s);
        hop[s] = 16'(rng.next());
        route_location = location(target, 7 - s);
        insert_expect(prefix[s], 24, hop[s], 1'b0, 1'b1, R_INSERTED);
      end
      for (int k = 0; k < 8; k++) begin
        extra = prefix_at(target, 8 + k);
        extra_hop = 16'(rng.next());
        route_location = location(target, k);
        insert_expect(extra, 24, extra_hop, 1'b0, 1'b1, R_SPILLED);
        entry_check(target, k, 8'h00, word_data(1, 24, prefix[k], hop[k], k == 0));
        if (k % 2 == 0)
          delete_expect(extra, 24, 1'b0, 1'b0, 1'b1, R_DELETED);
        else begin
          delete_expect(prefix[k], 24, 1'b0, 1'b0, 1'b1, R_MOVED);
          prefix[k] = extra;
          hop[k] = extra_hop;
        end
        for (int s = 0; s < 8; s++)
          look_up(prefix[s] | 32'(rng.below(256)));
        look_up(extra | 32'(rng.below(256)));
        lookups_drain();
      end
      entry_check(target, 0, 8'h00, word_data(1, 24, prefix[0], hop[0], 0));
      for (int s = 0; s < 8; s++) begin
        route_location = location(target, s);
        delete_expect(prefix[s], 24, 1'b0, 1'b0, 1'b1, R_DELETED);
      end
    end
    route_location = 16'h0;
    counters_clear();
  endtask

  // Lookups stream into one sub-bank of a partition while commands read and write a row of the other.
  // That row holds the lookups' own destination as a host route in a bucket that the destination never
  // probes, so a lookup that saw the row would hit with length 32.
  task automatic update_beside_lookup();
    logic [31:0] dest;
    logic [11:0] target;
    logic [11:0] probe;
    logic [55:0] planted;
    int bank;
    int side;
    int near;
    int far;

    for (int round = 0; round < 4; round++) begin
      bank = round < 2 ? 2 : 5;
      side = round % 2;
      do begin
        dest = rng.next();
        near = 0;
        far = 0;
        for (int g = 0; g < 6; g++) begin
          probe = place(g, dest, 1'b0);
          if (probe[11:8] == {3'(bank), 1'(1 - side)})
            near++;
          if (probe[11:8] == {3'(bank), 1'(side)})
            far++;
        end
      end while (issue_cycles(dest, 1'b0) != 1 || near != 1 || far != 0);
      do
        target = {3'(bank), 1'(side), 8'(rng.next())};
      while (row_holds_routes(target));
      planted = word_data(1, 32, dest, 16'(rng.next()), 0);

      command_expect(OP_ENTRY_WRITE, R_OK, 3'b000, 32'h0, 32'h0, location(target, 5), 64'(planted));
      for (int i = 0; i < 400; i++)
        look_up(dest);
      for (int i = 0; i < 3; i++)
        entry_check(target, 5, 8'h00, planted);
      command_expect(OP_ENTRY_WRITE, R_OK, 3'b000, 32'h0, 32'h0, location(target, 5), 64'h0);
      lookups_drain();
    end
  endtask

  task automatic test_updates();
    logic [31:0] nest [4];
    logic [31:0] prefix;
    logic [31:0] route_a;
    logic [31:0] route_b;
    logic [31:0] spare;
    int b;
    int pick;
    int owned;

    start_up(1'b1);

    // insert, replace, delete, re-use
    prefix = 32'h0A01_0200;
    insert_expect(prefix, 24, 16'h0005, 1'b0, 1'b1, R_INSERTED);
    look_up_route(prefix, 24, 17);
    lookups_drain();
    insert_expect(prefix, 24, 16'h0009, 1'b0, 1'b1, R_REPLACED);
    look_up_route(prefix, 24, 13);
    lookups_drain();
    entry_check(place(3, prefix, 1'b0), 0, 8'h00, word_data(1, 24, prefix, 16'h0009, 0));
    entry_check(place(3, prefix, 1'b0), 1, 8'h00, 56'h0);
    delete_expect(prefix, 24, 1'b0, 1'b0, 1'b1, R_DELETED);
    entry_check(place(3, prefix, 1'b0), 0, 8'h00, 56'h0);
    look_up_route(prefix, 24, 11);
    lookups_drain();
    delete_expect(prefix, 24, 1'b0, 1'b0, 1'b1, R_NOT_FOUND);
    insert_expect(prefix, 24, 16'h0777, 1'b0, 1'b1, R_INSERTED);
    entry_check(place(3, prefix, 1'b0), 0, 8'h00, word_data(1, 24, prefix, 16'h0777, 0));

    // expansion, nested routes of every group
    nest[0] = 32'h0A00_0000;
    insert_expect(nest[0], 8, 16'h0800, 1'b0, 1'b1, R_INSERTED);
    insert_expect(32'h0A01_0000, 16, 16'h1600, 1'b0, 1'b1, R_INSERTED);
    insert_expect(32'h0A00_0000, 13, 16'h1300, 1'b0, 1'b1, R_INSERTED);
    insert_expect(32'h0A01_0000, 22, 16'h2200, 1'b0, 1'b1, R_INSERTED);
    insert_expect(32'h0A01_0000, 17, 16'h1700, 1'b0, 1'b1, R_INSERTED);
    insert_expect(32'h0A01_0208, 29, 16'h2900, 1'b0, 1'b1, R_INSERTED);
    insert_expect(32'h0A01_0280, 25, 16'h2500, 1'b0, 1'b1, R_INSERTED);
    insert_expect(32'h0A01_0203, 32, 16'h3200, 1'b0, 1'b1, R_INSERTED);
    insert_expect(32'hC080_0000, 9, 16'h0900, 1'b0, 1'b1, R_INSERTED);
    for (int c = 0; c < 16; c++)
      entry_check(place(0, copy_prefix(nest[0], 8, c), 1'b0), 0, 8'h00, word_data(1, 8, nest[0], 16'h0800, 0));
    for (int i = 0; i < 600; i++)
      look_up(32'h0A01_0000 | (rng.next() & 32'h0000_07FF));
    for (int i = 0; i < 300; i++)
      look_up(32'h0A00_0000 | (rng.next() & 32'h00FF_FFFF));
    look_up_route(32'h0A01_0200, 24);
    look_up_route(32'hC080_0000, 9, 4099);
    lookups_drain();
    delete_expect(32'h0A01_0000, 22, 1'b0, 1'b0, 1'b1, R_DELETED);
    for (int i = 0; i < 300; i++)
      look_up(32'h0A01_0000 | (rng.next() & 32'h0000_07FF));
    lookups_drain();

    // a dense host pool and a full /22 subtree fit without a spill
    for (int i = 0; i < 48; i++)
      insert_expect(32'h0A14_0000 + i, 32, 16'(16'hD000 + i), 1'b0, 1'b1, R_INSERTED);
    insert_expect(32'hAC1F_0400, 22, 16'hE022, 1'b0, 1'b1, R_INSERTED);
    for (int i = 0; i < 2; i++)
      insert_expect(32'hAC1F_0400 + (i << 9), 23, 16'(16'hE230 + i), 1'b0, 1'b1, R_INSERTED);
    for (int i = 0; i < 4; i++)
      insert_expect(32'hAC1F_0400 + (i << 8), 24, 16'(16'hE240 + i), 1'b0, 1'b1, R_INSERTED);
    look_up_route(32'h0A14_0000, 26);
    look_up_route(32'hAC1F_0400, 22, 3);
    lookups_drain();
    counters_expect(0, 0, 0, 0);

    // empty table for the hot buckets
    while (routes.size() > 0) begin
      prefix = routes.keys[0][31:0];
      delete_expect(prefix, int'(routes.keys[0][37:32]), 1'b0, 1'b0, 1'b1, R_DELETED);
    end

    hot[0] = 12'h4A3;
    hot[1] = 12'h07C;
    hot[2] = 12'h215;
    hot[3] = 12'h6E1;
    hot_used = '{0, 0, 0, 0};
    foreach (victims[i])
      victims[i].valid = 0;
    for (int i = 0; i < 4; i++) begin
      spill_count[i] = 0;
      for (int s = 0; s < 8; s++)
        slot_used[i][s] = 0;
    end
    spill_rounds();

    // spill twice, replace a victim, move back on delete
    for (int i = 0; i < 10; i++)
      hot_insert(0, hot_new_prefix(0), 16'(16'h4000 + i));
    entry_check(hot[0], 0, 8'h00, word_data(1, 24, slot_prefix[0][0], slot_hop[0][0], 0));
    entry_check(hot[0], 1, 8'h00, word_data(1, 24, slot_prefix[0][1], slot_hop[0][1], 1));
    counters_expect(0, 0, 2, 0);
    hot_check();
    random_left = 1000000;
    inside_percent = 90;
    hot_insert(0, victims[1].prefix, 16'hBEEF);
    hot_insert(0, slot_prefix[0][6], 16'hCAFE);
    hot_delete(0, slot_prefix[0][3]);
    hot_delete(0, victims[1].prefix);
    hot_delete(0, slot_prefix[0][5]);
    hot_insert(0, hot_new_prefix(0), 16'h4444);
    hot_delete(0, hot_new_prefix(0));
    random_left = 0;
    lookups_drain();
    hot_check();

    // fill the victim table from one bucket, then refuse
    for (int i = 0; i < 24; i++)
      hot_insert(1, hot_new_prefix(1), 16'(16'h5000 + i));
    hot_insert(1, hot_new_prefix(1), 16'h5FFF);
    for (int i = 0; i < 8; i++)
      hot_insert(2, hot_new_prefix(2), 16'(16'h6000 + i));
    hot_insert(2, hot_new_prefix(2), 16'h6FFF);
    for (int i = 0; i < 8; i++)
      hot_insert(3, hot_new_prefix(3), 16'(16'h7000 + i));
    counters_expect(0, 0, 18, 2);

    // a refused four-bank insert blocks power-down until the map is set again
    spare = hot_new_prefix(2);
    insert_expect(spare, 24, 16'h6EEE, 1'b1, 1'b0, R_FULL);
    power_wait(32'hFF, 32'h99, 200.0, "power-down blocked");
    command_expect(OP_POWER_DOWN, R_REFUSED);
    map_eight();
    power_wait(32'hFF, 32'h89, 200.0, "power-down block cleared");

    // churn at full load: every delete leaves exactly one place free
    random_left = 1000000;
    inside_percent = 90;
    for (int turn = 0; turn < 60; turn++) begin
      owned = 0;
      b = rng.below(4);
      pick = rng.below(8 + spill_count[b]);
      if (pick < 8)
        prefix = slot_prefix[b][pick];
      else begin
        foreach (victims[i])
          if (victims[i].valid && victims[i].owner == hot[b]) begin
            if (owned == pick - 8)
              prefix = victims[i].prefix;
            owned++;
          end
      end
      hot_delete(b, prefix);
      if (victim_free() >= 0) begin
        do
          b = rng.below(4);
        while (spill_count[b] >= 16);
      end
      hot_insert(b, hot_new_prefix(b), 16'(rng.next()));
    end
    random_left = 0;
    lookups_drain();
    hot_check();

    // copies all in banks 0 to 3 and all in banks 4 to 7 across a power cycle, then their removal
    route_a = route_in_banks(21, 8'h0F);
    route_b = route_in_banks(21, 8'hF0);
    insert_expect(route_a, 21, 16'hA021, 1'b0, 1'b1, R_INSERTED);
    insert_expect(route_a, 21, 16'hA021, 1'b1, 1'b0, R_REPLACED);
    insert_expect(route_b, 21, 16'hB021, 1'b0, 1'b1, R_INSERTED);
    insert_expect(route_b, 21, 16'hB021, 1'b1, 1'b0, R_INSERTED);
    look_up_route(route_a, 21, 7);
    look_up_route(route_b, 21, 7);
    lookups_drain();
    power_down();

    // commands to banks that are off
    insert_expect(route_in_banks(24, 8'h20), 24, 16'h0505, 1'b0, 1'b0, R_BANK_OFF);
    delete_expect(route_b, 21, 1'b0, 1'b0, 1'b0, R_BANK_OFF);
    command_expect(OP_ENTRY_READ, R_BANK_OFF, 3'b000, 32'h0, 32'h0, location(12'hC00, 0));
    command_expect(OP_ENTRY_WRITE, R_BANK_OFF, 3'b000, 32'h0, 32'h0, location(12'h812, 3),
                   64'(word_data(1, 24, 32'h0B0B_0B00, 16'h0B0B, 0)));
    command_expect(OP_FLIP, R_BANK_OFF, 3'b000, 32'h0, 32'h0, location(12'hE34, 1), 64'h1);
    look_up_route(route_a, 21, 5);
    look_up_route(route_b, 21, 5);
    random_left = 500;
    lookups_drain();

    power_up();
    insert_expect(route_b, 21, 16'hB021, 1'b0, 1'b0, R_INSERTED);
    insert_expect(route_a, 21, 16'hA021, 1'b0, 1'b0, R_REPLACED);
    map_eight();
    random_left = 1000000;
    delete_expect(route_a, 21, 1'b1, 1'b1, 1'b0, R_NOT_FOUND);
    delete_expect(route_b, 21, 1'b1, 1'b1, 1'b0, R_DELETED);
    random_left = 0;
    lookups_drain();
    look_up_route(route_a, 21);
    look_up_route(route_b, 21);
    lookups_drain();

    // a deleted route must not come back through a four-bank copy
    delete_expect(route_b, 21, 1'b0, 1'b0, 1'b1, R_DELETED);
    map_four_set();
    look_up_route(route_a, 21, 3);
    look_up_route(route_b, 21, 3);
    lookups_drain();
    map_eight();
    counters_expect(0, 0);
    update_beside_lookup();
  endtask

  // ECC TEST
  logic [1:0]  row_error [logic [11:0]];        // {uncorrectable, corrected} words in the row

  function automatic bit probes_only_once(logic [31:0] dest, logic [11:0] target);
    for (int g = 0; g < 6; g++)
      if (g != 3 && place(g, dest, 1'b0) == target)
        return 0;
    return 1;
  endfunction

  task automatic look_up_clean(logic [31:0] prefix, logic [11:0] target, int count);
    logic [31:0] dest;
    int queued;
    queued = 0;
    while (queued < count) begin
      dest = prefix | (rng.next() & 32'h0000_00FF);
      if (probes_only_once(dest, target)) begin
        directed.push_back(dest);
        queued++;
      end
    end
  endtask

  task automatic test_ecc();
    logic [11:0] t1;
    logic [11:0] t2;
    logic [11:0] t4;
    logic [31:0] r1;
    logic [31:0] r1b;
    logic [31:0] r2;
    logic [31:0] r3;
    logic [31:0] r4;
    logic [31:0] r5;
    logic [63:0] mask;
    int id;

    start_up(1'b1);
    t1 = 12'h6B5;
    t2 = 12'hA4E;
    r1 = prefix_at(t1, 0);
    r1b = prefix_at(t1, 1);
    r2 = prefix_at(t2, 0);
    r3 = prefix_at(t2, 1);

    // one data bit
    insert_expect(r1, 24, 16'h1111, 1'b0, 1'b1, R_INSERTED);
    entry_check(t1, 0, 8'h00, word_data(1, 24, r1, 16'h1111, 0));
    counters_clear();
    mask = 64'h1 << 20;
    command_expect(OP_FLIP, R_OK, 3'b000, 32'h0, 32'h0, location(t1, 0), mask);
    entry_check(t1, 0, column(20), word_data(1, 24, r1, 16'h1111, 0));
    look_up_clean(r1, t1, 20);
    lookups_drain();
    counters_expect(20, 0);

    // an insert into the row scrubs it
    insert_expect(r1b, 24, 16'h1112, 1'b0, 1'b1, R_INSERTED);
    entry_check(t1, 0, 8'h00, word_data(1, 24, r1, 16'h1111, 0));
    counters_clear();
    look_up_clean(r1, t1, 10);
    lookups_drain();
    counters_expect(0, 0);

    // one check bit
    command_expect(OP_FLIP, R_OK, 3'b000, 32'h0, 32'h0, location(t1, 1), 64'h1 << 60);
    row_error[t1] = 2'b01;
    entry_check(t1, 1, 8'h10, word_data(1, 24, r1b, 16'h1112, 0));
    look_up_clean(r1b, t1, 12);
    lookups_drain();
    counters_expect(12, 0);

    // two bits: the word never hits, and no update may write the row
    insert_expect(r2, 24, 16'h2222, 1'b0, 1'b1, R_INSERTED);
    counters_clear();
    mask = (64'h1 << 7) | (64'h1 << 40);
    id = change_begin(r2, 24, 1'b0, 16'h0);
    command_expect(OP_FLIP, R_OK, 3'b000, 32'h0, 32'h0, location(t2, 0), mask);
    change_end(id, 1'b1);
    entry_check(t2, 0, column(7) ^ column(40), word_data(1, 24, r2, 16'h2222, 0) ^ mask[55:0], R_UNCORRECTABLE);
    look_up_clean(r2, t2, 10);
    lookups_drain();
    counters_expect(0, 10);
    insert_expect(r3, 24, 16'h3333, 1'b0, 1'b0, R_UNCORRECTABLE);
    entry_check(t2, 1, 8'h00, 56'h0);
    look_up_clean(r3, t2, 20);
    lookups_drain();
    delete_expect(r2, 24, 1'b0, 1'b0, 1'b0, R_UNCORRECTABLE);
    command_expect(OP_ENTRY_WRITE, R_UNCORRECTABLE, 3'b000, 32'h0, 32'h0, location(t2, 1),
                   64'(word_data(1, 24, r3, 16'h3333, 0)));
    entry_check(t2, 1, 8'h00, 56'h0);
    counters_expect(0, 30, 0, 0);

    // rewriting the bad word itself mends the row
    id = change_begin(r2, 24, 1'b1, 16'h2223);
    command_expect(OP_ENTRY_WRITE, R_OK, 3'b000, 32'h0, 32'h0, location(t2, 0),
                   64'(word_data(1, 24, r2, 16'h2223, 0)));
    change_end(id, 1'b1);
    entry_check(t2, 0, 8'h00, word_data(1, 24, r2, 16'h2223, 0));
    insert_expect(r3, 24, 16'h3333, 1'b0, 1'b1, R_INSERTED);
    look_up_route(r2, 24, 5);
    look_up_route(r3, 24, 5);
    lookups_drain();

    // an entry written straight into its bucket
    r4 = 32'hAC10_0000;
    t4 = place(1, r4, 1'b0);
    id = change_begin(r4, 16, 1'b1, 16'h4444);
    command_expect(OP_ENTRY_WRITE, R_OK, 3'b000, 32'h0, 32'h0, location(t4, 2),
                   64'(word_data(1, 16, r4, 16'h4444, 0)));
    change_end(id, 1'b1);
    entry_check(t4, 2, 8'h00, word_data(1, 16, r4, 16'h4444, 0));
    look_up_route(r4, 16, 251);
    lookups_drain();

    // victim entries written and read through the registers
    r5 = 32'hC633_6000;
    id = change_begin(r5, 20, 1'b1, 16'h5555);
    command_expect(OP_VICTIM_WRITE, R_OK, 3'b000, r5, route_word(20, 16'h5555), 16'd9, 64'h0001_05A5);
    change_end(id, 1'b1);
    command_expect(OP_VICTIM_READ, R_OK, 3'b000, 32'h0, 32'h0, 16'd9);
    if (last_rdata !== {16'h5555, 10'h0, 6'd20, r5} || last_rdata_ext !== 32'h0001_05A5)
      fail($sformatf("VICTIM_READ 9: %08h %016h", last_rdata_ext, last_rdata));
    look_up_route(r5, 20, 37);
    lookups_drain();
    id = change_begin(r5, 20, 1'b0, 16'h0);
    command_expect(OP_VICTIM_WRITE, R_OK, 3'b000, r5, route_word(20, 16'h5555), 16'd9, 64'h0000_05A5);
    change_end(id, 1'b1);
    command_expect(OP_VICTIM_READ, R_OK, 3'b000, 32'h0, 32'h0, 16'd9);
    if (last_rdata_ext[16] !== 1'b0)
      fail("VICTIM_READ 9 still valid after it was written invalid");
    command_expect(OP_ENTRY_READ, R_OK, 3'b000, 32'h0, 32'h0, location(t4, 2));
    if (last_rdata_ext !== 32'h0)
      fail("RDATA_EXT not zero after ENTRY_READ");
    look_up_route(r5, 20, 41);
    lookups_drain();

    // counters clear
    counters_clear();
    counters_expect(0, 0, 0, 0);
    if (last_rdata_ext !== 32'h0)
      fail("RDATA_EXT not zero after COUNTERS");

    ecc_sweep();
    position_blocks();
    position_walk();
    bad_words();
    bad_word_slots();
  endtask

  // Every sub-bank gets two full rows: host routes, and their complement with valid low. Every
  // word then takes a single-bit error at a position that moves through all 64 across the rows.
  task automatic ecc_sweep();
    logic [11:0] row [2];
    logic [55:0] data [2][8];
    logic [7:0]  syndrome [2][8];
    logic [31:0] host [8];
    logic [15:0] hop;
    logic [31:0] absent;
    logic [15:0] corrected;
    logic [15:0] uncorrectable;
    logic [15:0] spilled;
    logic [15:0] refused;
    int position;
    int looked;

    counters_clear();
    looked = 0;
    for (int sb = 0; sb < 16; sb++) begin
      row[0] = {4'(sb), 8'(8'hC3 ^ sb)};
      row[1] = {4'(sb), 8'(8'h3C ^ sb)};

      // fill both rows, every write re-encoding the words before it
      for (int w = 0; w < 8; w++) begin
        host[w] = host_at(row[0], w);
        hop = 16'(rng.next());
        data[0][w] = word_data(1, 32, host[w], hop, 0);
        data[1][w] = ~data[0][w] & ~56'h1;
        command_expect(OP_ENTRY_WRITE, R_OK, 3'b000, 32'h0, 32'h0, location(row[0], w), 64'(data[0][w]));
        routes.add(host[w], 32, hop);
        command_expect(OP_ENTRY_WRITE, R_OK, 3'b000, 32'h0, 32'h0, location(row[1], w), 64'(data[1][w]));
      end
      for (int r = 0; r < 2; r++)
        for (int w = 0; w < 8; w++)
          entry_check(row[r], w, 8'h00, data[r][w]);

      // one flipped bit in every word
      for (int r = 0; r < 2; r++)
        for (int w = 0; w < 8; w++) begin
          position = (8 * sb + w + 37 * r) % 64;
          syndrome[r][w] = flip_syndrome(64'h1 << position);
          command_expect(OP_FLIP, R_OK, 3'b000, 32'h0, 32'h0, location(row[r], w), 64'h1 << position);
          row_error[row[r]] = 2'b01;
        end
      for (int r = 0; r < 2; r++)
        for (int w = 0; w < 8; w++)
          entry_check(row[r], w, syndrome[r][w], data[r][w]);
      for (int w = 0; w < 8; w++) begin
        look_up(host[w]);
        looked++;
      end
      lookups_drain();

      // a refused delete and the reads before it must leave the errors in place
      absent = host_at(row[0], 8);
      delete_expect(absent, 32, 1'b0, 1'b0, 1'b1, R_NOT_FOUND);
      for (int w = 0; w < 8; w++)
        entry_check(row[0], w, syndrome[0][w], data[0][w]);
    end

    counters_read(1'b0, corrected, uncorrectable, spilled, refused);
    if (uncorrectable != 16'd0 || corrected < 16'(looked))
      fail($sformatf("COUNTERS after the bit sweep: corrected %0d uncorrectable %0d, expected at least %0d and 0",
                     corrected, uncorrectable, looked));
  endtask

  // EVERY BIT OF EVERY WORD
  // Block n is eight rows of sub-bank n, each filled by eight host routes, so the lookup of a host reads
  // one word. Across the eight blocks of a sub-bank side, each word takes a single-bit error at each of
  // the 64 positions once.
  logic [7:0]  position_syndrome [64];
  logic [11:0] block_row [16][8];
  logic [31:0] block_host [16][8][8];
  logic [15:0] block_hop [16][8][8];
  int          block_flip [16][8][8];          // position of each word's single-bit error
  int          count_low [2];
  int          count_high [2];

  function automatic logic [55:0] block_data(int n, int c, int w);
    return word_data(1, 32, block_host[n][c][w], block_hop[n][c][w], 0);
  endfunction

  function automatic int block_position(int n, int c, int w);
    return (8 * (n / 2) + c + 8 * w) % 64;
  endfunction

  // a second bit whose double error with position has a syndrome of the given weight
  function automatic int partner_bit(int position, int weight);
    int other;
    for (int step = 1; step < 64; step++) begin
      other = (position + 19 * step) % 64;
      if ($countones(position_syndrome[position] ^ position_syndrome[other]) == weight)
        return other;
    end
    return -1;
  endfunction

  // Each partition counts once per issue cycle, so a lookup adds at least one count for every bank
  // whose probed row holds such a word and at most one for every such probe.
  function automatic void count_probes(logic [31:0] dest, bit four);
    logic [11:0] target;
    logic [7:0]  banks [2];
    banks[0] = 8'h00;
    banks[1] = 8'h00;
    for (int g = 0; g < 6; g++) begin
      target = place(g, dest, four);
      if (row_error.exists(target))
        for (int f = 0; f < 2; f++)
          if (row_error[target][f]) begin
            count_high[f]++;
            banks[f][target[11:9]] = 1'b1;
          end
    end
    for (int f = 0; f < 2; f++)
      count_low[f] += $countones(banks[f]);
  endfunction

  task automatic count_start();
    lookups_drain();
    counters_clear();
    count_low = '{0, 0};
    count_high = '{0, 0};
    probe_counting = 1;
  endtask

  task automatic count_check(string what);
    logic [15:0] corrected;
    logic [15:0] uncorrectable;
    logic [15:0] spilled;
    logic [15:0] refused;
    lookups_drain();
    probe_counting = 0;
    counters_read(1'b0, corrected, uncorrectable, spilled, refused);
    if (corrected < count_low[0] || corrected > count_high[0] || uncorrectable < count_low[1]
        || uncorrectable > count_high[1])
      fail($sformatf("COUNTERS after %s: corrected %0d uncorrectable %0d, expected %0d to %0d and %0d to %0d", what,
                     corrected, uncorrectable, count_low[0], count_high[0], count_low[1], count_high[1]));
  endtask

  task automatic look_up_block(int n);
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 8; k++)
        look_up(block_host[n][c][k]);
  endtask

  // every row that a stored route reaches in either map, or that holds a planted error
  function automatic void rows_in_use(ref bit used [logic [11:0]]);
    logic [37:0] key;
    int length;
    foreach (routes.keys[i]) begin
      key = routes.keys[i];
      length = int'(key[37:32]);
      for (int c = 0; c < copy_count(length); c++)
        for (int four = 0; four < 2; four++)
          used[place(group_of(length), copy_prefix(key[31:0], length, c), four[0])] = 1;
    end
    foreach (row_error[row])
      used[row] = 1;
  endfunction

  // In each sub-bank, eight free rows for which the search has found at least eight hosts. Hosts are
  // found for all rows at once, so the search runs on until enough rows have them.
  function automatic void block_rows_choose();
    bit used [logic [11:0]];
    logic [11:0] row;
    int chosen;
    rows_in_use(used);
    for (int n = 0; n < 16; n++) begin
      chosen = 0;
      for (int round = 0; chosen < 8; round++) begin
        if (round == 8)
          fail($sformatf("no eight rows with eight hosts in sub-bank %0d", n));
        if (round > 0 && !places.extend(5, 16384))
          fail("host search ran out of candidates");
        for (int b = 0; b < 256 && chosen < 8; b++) begin
          row = {4'(n), 8'(b) ^ 8'h5A};
          if (!used.exists(row) && places.count(5, row) >= 8) begin
            block_row[n][chosen] = row;
            used[row] = 1;
            chosen++;
          end
        end
      end
    end
  endfunction

  task automatic position_blocks();
    logic [11:0] row;
    int position;

    position = 0;
    for (int v = 0; v < 256; v++)
      if ($countones(8'(v)) == 3) begin
        position_syndrome[position] = 8'(v);
        position++;
      end
    for (int p = 56; p < 64; p++)
      position_syndrome[p] = 8'h01 << (p - 56);

    // fill
    void'(places.extend(5, 40960));
    block_rows_choose();
    for (int n = 0; n < 16; n++)
      for (int c = 0; c < 8; c++)
        for (int w = 0; w < 8; w++) begin
          block_host[n][c][w] = host_at(block_row[n][c], w);
          block_hop[n][c][w] = 16'(rng.next());
          insert_expect(block_host[n][c][w], 32, block_hop[n][c][w], 1'b0, 1'b1, R_INSERTED);
        end
    entry_check(block_row[5][3], 6, 8'h00, block_data(5, 3, 6));

    // one flipped bit in every word
    for (int n = 0; n < 16; n++)
      for (int c = 0; c < 8; c++) begin
        for (int w = 0; w < 8; w++) begin
          position = block_position(n, c, w);
          block_flip[n][c][w] = position;
          command_expect(OP_FLIP, R_OK, 3'b000, 32'h0, 32'h0, location(block_row[n][c], w), 64'h1 << position);
        end
        row_error[block_row[n][c]] = 2'b01;
      end

    // a host compares every prefix bit, so only the spill bit needs a read
    count_start();
    for (int n = 0; n < 16; n++)
      look_up_block(n);
    count_check("the position sweep");
    for (int n = 0; n < 16; n++)
      for (int c = 0; c < 8; c++)
        for (int w = 0; w < 8; w++)
          if (block_flip[n][c][w] == 55)
            entry_check(block_row[n][c], w, position_syndrome[55], block_data(n, c, w));
  endtask

  // ONE SUB-BANK AT EVERY POSITION
  // The sweep gives each word of a sub-bank only eight positions. Block 3 moves every error on by eight
  // positions seven times, so each word of that sub-bank is corrected at all 64. A FLIP of both bits moves
  // an error in one write, and the lookups drain before the next move.
  task automatic position_walk();
    int from;
    int to;

    count_start();
    for (int step = 1; step < 8; step++) begin
      for (int c = 0; c < 8; c++)
        for (int w = 0; w < 8; w++) begin
          from = block_flip[3][c][w];
          to = (from + 8) % 64;
          command_expect(OP_FLIP, R_OK, 3'b000, 32'h0, 32'h0, location(block_row[3][c], w),
                         (64'h1 << from) | (64'h1 << to));
          block_flip[3][c][w] = to;
          if (to == 55)
            entry_check(block_row[3][c], w, position_syndrome[55], block_data(3, c, w));
        end
      look_up_block(3);
      lookups_drain();
    end
    count_check("the position walk");
  endtask

  // Blocks 0 and 1 take a second error in every word, each row with its own kind of syndrome:
  // weights 5 and 7 from the check bits, and real double errors of weight 2, 4 and 6.
  task automatic bad_words();
    logic [7:0]  wanted;
    logic [63:0] mask;
    logic [11:0] row;
    int position;
    int other;

    for (int n = 0; n < 2; n++)
      for (int c = 0; c < 8; c++) begin
        row = block_row[n][c];
        for (int w = 0; w < 8; w++) begin
          position = block_flip[n][c][w];
          mask = 64'h1 << position;
          case (c)
            0: wanted = 8'h1F;
            1: wanted = 8'hC7;
            2: wanted = ~(8'h01 << w);
            3: wanted = 8'hF8 >> (w % 4);
            4: wanted = 8'hFF;
            default: wanted = 8'h00;
          endcase
          if (c < 5)
            mask = mask ^ {wanted ^ position_syndrome[position], 56'h0};
          else begin
            other = partner_bit(position, 2 * (c - 4));
            if (other < 0)
              other = partner_bit(position, 2);
            mask = mask | (64'h1 << other);
            wanted = position_syndrome[position] ^ position_syndrome[other];
          end
          command_expect(OP_FLIP, R_OK, 3'b000, 32'h0, 32'h0, location(row, w), mask ^ (64'h1 << position));
          lost[block_host[n][c][w]] = lpm_routes::key_of(block_host[n][c][w], 32);
          if (c == 0 || w == c)
            entry_check(row, w, wanted, block_data(n, c, w) ^ mask[55:0], R_UNCORRECTABLE);
        end
        row_error[row] = 2'b10;
      end

    count_start();
    look_up_block(0);
    look_up_block(1);
    count_check("double errors");
  endtask

  // Rows of blocks 2 and 3 get one uncorrectable word each, at every slot. A read of another slot is
  // clean, a write to another slot is refused, and a write to the bad slot mends the row.
  task automatic bad_word_slots();
    logic [11:0] row;
    logic [63:0] mask;
    logic [7:0]  wanted;
    logic [55:0] refused_data;
    int partner [2][8];
    int position;
    int good;
    int spare;

    for (int n = 2; n < 4; n++)
      for (int c = 0; c < 8; c++) begin
        position = block_flip[n][c][c];
        partner[n - 2][c] = partner_bit(position, 2 + 2 * (c % 3));
        if (partner[n - 2][c] < 0)
          partner[n - 2][c] = partner_bit(position, 2);
        command_expect(OP_FLIP, R_OK, 3'b000, 32'h0, 32'h0, location(block_row[n][c], c),
                       64'h1 << partner[n - 2][c]);
        lost[block_host[n][c][c]] = lpm_routes::key_of(block_host[n][c][c], 32);
        row_error[block_row[n][c]] = 2'b11;
      end
    count_start();
    look_up_block(2);
    look_up_block(3);
    count_check("one bad word a row");

    for (int n = 2; n < 4; n++)
      for (int c = 0; c < 8; c++) begin
        row = block_row[n][c];
        position = block_flip[n][c][c];
        mask = (64'h1 << position) | (64'h1 << partner[n - 2][c]);
        wanted = position_syndrome[position] ^ position_syndrome[partner[n - 2][c]];
        good = (c + 1 + n) % 8;
        spare = (c + 4) % 8;
        refused_data = word_data(1, 32, rng.next(), 16'(rng.next()), 0);
        entry_check(row, c, wanted, block_data(n, c, c) ^ mask[55:0], R_UNCORRECTABLE);
        entry_check(row, good, position_syndrome[block_flip[n][c][good]], block_data(n, c, good));
        command_expect(OP_ENTRY_WRITE, R_UNCORRECTABLE, 3'b000, 32'h0, 32'h0, location(row, spare),
                       64'(refused_data));
        command_expect(OP_ENTRY_WRITE, R_OK, 3'b000, 32'h0, 32'h0, location(row, c), 64'(block_data(n, c, c)));
        lost.delete(block_host[n][c][c]);
        row_error.delete(row);
        entry_check(row, spare, 8'h00, block_data(n, c, spare));
      end
    count_start();
    look_up_block(2);
    look_up_block(3);
    count_check("mended rows");
  endtask

  // BUCKETS TEST
  // In each sub-bank one address has the same bucket in two groups, so eight routes nested over it share
  // a row: /8 to /16 where groups 0 and 1 meet, else /13 to /20 where groups 1 and 2 do. Rising and
  // falling slot orders put every word's route next to a longer one above it and below it.
  logic [31:0] nest_base;
  logic [11:0] nest_row;
  int          nest_set [8];                   // the eight lengths, shortest first
  int          nest_lengths [8];               // in slot order
  logic [15:0] nest_hops [8];
  logic [31:0] nest_near_top;                  // differs from the base in bit 31 alone
  logic [31:0] nest_near_any;                  // differs in a bit drawn for each fill
  logic [11:0] group_zero [4096];              // group-0 target of each 12-bit prefix
  logic [11:0] group_one [65536];              // group-1 target of each 16-bit prefix

  function automatic bit nest_free(logic [31:0] base, int shortest, ref bit used [logic [11:0]]);
    if (used.exists(nest_row))
      return 0;
    for (int length = shortest; length <= shortest + 8; length++)
      if (routes.has(base, length))
        return 0;
    return 1;
  endfunction

  function automatic void nest_choose(int sb, logic [15:0] offset);
    bit used [logic [11:0]];
    logic [15:0] u;
    logic [31:0] base;
    int shortest;
    rows_in_use(used);

    // groups 0 and 1
    shortest = 8;
    for (int i = 0; i < 65536; i++) begin
      u = 16'(i) ^ offset;
      nest_row = group_one[u];
      base = {u, 16'h0};
      if (nest_row[11:8] == 4'(sb) && group_zero[u[15:4]] == nest_row && nest_free(base, shortest, used)) begin
        nest_base = base;
        nest_set = '{8, 9, 10, 11, 12, 13, 14, 16};
        return;
      end
    end

    // groups 1 and 2
    shortest = 13;
    for (int i = 0; i < 65536; i++) begin
      u = 16'(i) ^ offset;
      nest_row = group_one[u];
      if (nest_row[11:8] == 4'(sb))
        for (int x = 0; x < 16; x++) begin
          base = {u, 4'(x), 12'h0};
          if (place(2, base, 1'b0) == nest_row && nest_free(base, shortest, used)) begin
            nest_base = base;
            nest_set = '{13, 14, 15, 16, 17, 18, 19, 20};
            return;
          end
        end
    end
    fail($sformatf("no address in sub-bank %0d with one bucket in two groups", sb));
  endfunction

  // A destination that agrees with the base in the bits of the longest route but the one at position,
  // or failing that the next one that allows it, and still probes the nest row in some group. It misses
  // every route whose length covers that bit by one bit and matches the shorter ones.
  function automatic logic [31:0] near_miss(int position);
    logic [31:0] dest;
    int bit_index;
    int longest;
    longest = nest_set[7];
    for (int step = 0; step < longest; step++) begin
      bit_index = 32 - longest + (position - (32 - longest) + step) % longest;
      for (int g = 5; g >= 0; g--)
        if (find_dest(g, nest_row, 12'hFFF, nest_base ^ (32'h1 << bit_index), length_mask(longest), rng.next(),
                      65536, dest))
          return dest;
    end
    fail($sformatf("no near miss of %08h/%0d probes row %03h", nest_base, longest, nest_row));
    return 32'h0;
  endfunction

  task automatic nest_look_up();
    for (int i = 0; i < 3; i++)
      look_up(nest_base | (rng.next() & ~length_mask(nest_set[7])));
    for (int position = 32 - nest_set[7]; position < 32 - nest_set[0]; position++)
      for (int i = 0; i < 2; i++)
        look_up((nest_base ^ (32'h1 << position)) | (rng.next() & ((32'h1 << position) - 1)));
    look_up(nest_near_top);
    look_up(nest_near_any);
    lookups_drain();
  endtask

  task automatic nest_fill(int order [8]);
    logic [31:0] prefix;
    nest_near_any = near_miss(32 - nest_set[7] + rng.below(nest_set[7]));
    foreach (order[w]) begin
      nest_lengths[w] = order[w];
      nest_hops[w] = 16'(rng.next());
      insert_expect(nest_base & length_mask(order[w]), order[w], nest_hops[w], 1'b0, 1'b1, R_INSERTED);
    end
    for (int w = 0; w < 8; w++) begin
      prefix = nest_base & length_mask(nest_lengths[w]);
      entry_check(nest_row, w, 8'h00, word_data(1, nest_lengths[w], prefix, nest_hops[w], 0));
    end
    nest_look_up();

    // the winners again with every next-hop bit turned over
    foreach (nest_lengths[w])
      if (nest_lengths[w] >= 12) begin
        nest_hops[w] = ~nest_hops[w];
        insert_expect(nest_base & length_mask(nest_lengths[w]), nest_lengths[w], nest_hops[w], 1'b0, 1'b1,
                      R_REPLACED);
      end
    nest_look_up();
  endtask

  // victim entries nested over one address, written in shuffled index orders
  task automatic victim_order();
    logic [31:0] base;
    int held [16];
    int count [33];
    int index [16];
    int swap;
    int pick;
    int length;
    logic [31:0] prefix;

    // clear of every route in the table, whose keys it would share
    base = 32'h01A5_C3E7;
    for (int tries = 0; overlaps_routes(base, 8); tries++) begin
      if (tries == 1000)
        fail("no /8 clear of the table for the victim entries");
      base = base ^ (rng.next() & 32'hFF00_0000);
    end
    foreach (held[i])
      held[i] = 0;
    foreach (count[l])
      count[l] = 0;
    for (int round = 0; round < 5; round++) begin
      foreach (index[i])
        index[i] = i;
      for (int i = 15; i > 0; i--) begin
        pick = rng.below(i + 1);
        swap = index[i];
        index[i] = index[pick];
        index[pick] = swap;
      end
      for (int n = 0; n < 20; n++) begin
        pick = n < 16 ? index[n] : rng.below(16);
        length = 8 + rng.below(25);
        prefix = base & length_mask(length);
        command_expect(OP_VICTIM_WRITE, R_OK, 3'b000, prefix, route_word(length, 16'(16'h9000 + 16'h0101 * length)),
                       16'(pick), 64'h0001_0001);
        if (held[pick] > 0) begin
          count[held[pick]]--;
          if (count[held[pick]] == 0)
            routes.remove(base, held[pick]);
        end
        held[pick] = length;
        count[length]++;
        routes.add(base, length, 16'(16'h9000 + 16'h0101 * length));
      end
      look_up(base);
      for (int l = 8; l < 32; l++)
        look_up(base ^ (32'h1 << (31 - l)));
      lookups_drain();
    end
    for (int i = 0; i < 16; i++)
      command_expect(OP_VICTIM_WRITE, R_OK, 3'b000, 32'h0, 32'h0, 16'(i), 64'h0);
    for (int l = 8; l <= 32; l++)
      routes.remove(base, l);
    look_up(base);
    lookups_drain();
  endtask

  // LENGTH 0
  // A word or victim entry of length 0 matches every destination. Each is written alone into an empty table,
  // in the bucket of one probe of the destination at a time, and then in the victim table.
  task automatic zero_length_look_up(logic [31:0] dest, logic [15:0] hop);
    routes.add(32'h0, 0, hop);
    look_up(dest);
    lookups_drain();
    routes.remove(32'h0, 0);
  endtask

  task automatic zero_length_entries(int count);
    logic [31:0] dest;
    logic [11:0] target;
    logic [15:0] hop;
    for (int n = 0; n < count; n++) begin
      dest = rng.next();
      for (int g = 0; g < 6; g++) begin
        target = place(g, dest, 1'b0);
        hop = 16'(rng.next());
        command_expect(OP_ENTRY_WRITE, R_OK, 3'b000, 32'h0, 32'h0, location(target, 3),
                       {8'h00, word_data(1, 0, 32'h0, hop, 0)});
        zero_length_look_up(dest, hop);
        command_expect(OP_ENTRY_WRITE, R_OK, 3'b000, 32'h0, 32'h0, location(target, 3), 64'h0);
      end
      hop = 16'(rng.next());
      command_expect(OP_VICTIM_WRITE, R_OK, 3'b000, 32'h0, route_word(0, hop), 16'(n), 64'h0001_0000);
      zero_length_look_up(dest, hop);
      command_expect(OP_VICTIM_WRITE, R_OK, 3'b000, 32'h0, 32'h0, 16'(n), 64'h0);
    end
  endtask

  // TIES ACROSS ISSUE CYCLES
  // One route written twice with different next hops, in the buckets of two probes of one destination that
  // land in different banks and are granted in different issue cycles. The lower bank must win whether its
  // probe is granted first or last.
  task automatic tie_across_cycles(int lower_bank, bit lower_later, int length);
    logic [31:0] dest;
    logic [11:0] target [6];
    int granted [6];
    int copies;
    int lower;
    int higher;
    logic [31:0] prefix;
    logic [15:0] lower_hop;
    logic [15:0] higher_hop;

    // destination search under the grant rule
    lower = -1;
    for (int tries = 0; tries < 20000 && lower < 0; tries++) begin
      dest = ties.next();
      for (int p = 0; p < 6; p++) begin
        target[p] = place(p, dest, 1'b0);
        granted[p] = 1;
        for (int q = 0; q < p; q++)
          if (target[q][11:8] == target[p][11:8])
            granted[p]++;
      end
      for (int p = 0; p < 6 && lower < 0; p++)
        for (int q = 0; q < 6 && lower < 0; q++) begin
          if (int'(target[p][11:9]) != lower_bank || target[q][11:9] <= target[p][11:9])
            continue;
          if ((granted[p] > granted[q]) != lower_later || granted[p] == granted[q])
            continue;
          copies = 0;
          foreach (target[r])
            if (target[r] == target[p] || target[r] == target[q])
              copies++;
          if (copies == 2) begin
            lower = p;
            higher = q;
          end
        end
    end
    if (lower < 0)
      fail($sformatf("no destination with bank %0d's probe granted %s another bank's", lower_bank,
                     lower_later ? "after" : "before"));
    $display("tie of /%0d for %08h: bank %0d in issue cycle %0d, bank %0d in issue cycle %0d", length, dest,
             target[lower][11:9], granted[lower], target[higher][11:9], granted[higher]);

    prefix = dest & length_mask(length);
    lower_hop = 16'(ties.next());
    higher_hop = ~lower_hop;
    command_expect(OP_ENTRY_WRITE, R_OK, 3'b000, 32'h0, 32'h0, location(target[lower], 2),
                   {8'h00, word_data(1, length, prefix, lower_hop, 0)});
    command_expect(OP_ENTRY_WRITE, R_OK, 3'b000, 32'h0, 32'h0, location(target[higher], 5),
                   {8'h00, word_data(1, length, prefix, higher_hop, 0)});
    routes.add(prefix, length, lower_hop);
    look_up(dest);
    lookups_drain();
    routes.remove(prefix, length);
    command_expect(OP_ENTRY_WRITE, R_OK, 3'b000, 32'h0, 32'h0, location(target[lower], 2), 64'h0);
    command_expect(OP_ENTRY_WRITE, R_OK, 3'b000, 32'h0, 32'h0, location(target[higher], 5), 64'h0);
  endtask

  // Every bank but the last is tried as the later winner. Bank 1 is given lengths with bit 1 clear, so that a
  // fault that forces that bit in its compare shows.
  task automatic ties_across_cycles();
    int later_lengths [7] = '{0, 13, 22, 9, 17, 28, 32};
    for (int b = 0; b < 7; b++)
      tie_across_cycles(b, 1'b1, later_lengths[b]);
    tie_across_cycles(1, 1'b1, 0);
    tie_across_cycles(1, 1'b1, 24);
    tie_across_cycles(0, 1'b0, 7);
    tie_across_cycles(1, 1'b0, 4);
    tie_across_cycles(3, 1'b0, 0);
    tie_across_cycles(6, 1'b0, 12);
  endtask

  task automatic test_buckets();
    int rising [8];
    int falling [8];
    logic [15:0] offset;
    start_up(1'b1);
    zero_length_entries(4);
    ties_across_cycles();
    for (int u = 0; u < 4096; u++)
      group_zero[u] = place(0, {12'(u), 20'h0}, 1'b0);
    for (int u = 0; u < 65536; u++)
      group_one[u] = place(1, {16'(u), 16'h0}, 1'b0);
    offset = 16'(rng.next());
    for (int sb = 0; sb < 16; sb++) begin
      nest_choose(sb, offset);
      foreach (nest_set[w]) begin
        rising[w] = nest_set[w];
        falling[w] = nest_set[7 - w];
      end
      nest_near_top = near_miss(31);
      $display("sub-bank %0d: /%0d to /%0d nested over %08h in row %03h", sb, nest_set[0], nest_set[7], nest_base,
               nest_row);
      nest_fill(rising);
      foreach (nest_lengths[w])
        delete_expect(nest_base & length_mask(nest_lengths[w]), nest_lengths[w], 1'b0, 1'b0, 1'b1, R_DELETED);
      for (int w = 0; w < 8; w++)
        entry_check(nest_row, w, 8'h00, 56'h0);
      nest_fill(falling);
    end
    victim_order();
    counters_expect(0, 0, 0, 0);
  endtask

  // RESETS TEST
  logic [11:0] flip_target;
  logic [31:0] flip_route;
  logic [63:0] flip_mask;

  task automatic flip_word(int bit_index);
    command_expect(OP_FLIP, R_OK, 3'b000, 32'h0, 32'h0, location(flip_target, 0), 64'h1 << bit_index);
    flip_mask = flip_mask ^ (64'h1 << bit_index);
  endtask

  task automatic flip_expect();
    logic [55:0] data;
    data = word_data(1, 24, flip_route, 16'hF11F, 0);
    if ($countones(flip_mask) <= 1)
      entry_check(flip_target, 0, flip_syndrome(flip_mask), data);
    else
      entry_check(flip_target, 0, flip_syndrome(flip_mask), data ^ flip_mask[55:0], R_UNCORRECTABLE);
  endtask

  task automatic make_parity(bit odd);
    if ((commands_issued % 2 == 1) != odd)
      command_expect(OP_NOP, R_OK);
  endtask

  // CMD WRITE AS RST_N FALLS
  // rst_n falls alone a set lead before an hclk edge, and a NOP has its address phase on that edge. The lead runs
  // from 0.1 to 3.6 ns in quarter-hclk steps, so the write lands on the first or second edge after the fall.
  // Each write must get ERROR and leave no answer behind, so STATUS keeps the NOT_FOUND of the command before.
  task automatic command_in_reset();
    logic [31:0] prefix;
    logic [31:0] status;
    realtime edge_at;
    real lead_ns;
    int low_cycles;
    int spins;
    string taken;
    string answered;
    int taken_count;
    int answered_count;
    taken = "";
    answered = "";
    taken_count = 0;
    answered_count = 0;
    prefix = 32'hC633_6400;
    while (routes.has(prefix, 24))
      prefix = prefix + 32'h100;
    for (int step = 0; step < 16; step++) begin
      lead_ns = 0.1 + 0.5 * real'(step % 8);
      low_cycles = 4 + (step * 3 + step / 8) % 8;
      command_expect(OP_DELETE, R_NOT_FOUND, 3'b001, prefix, route_word(24, 16'h0));

      @(posedge hclk);
      edge_at = $realtime + 4.0;
      fork
        begin
          #(edge_at - lead_ns - $realtime);
          rst_n = 1'b0;
          flush_pending = 1;
          map_four = 1;
          off_req_allowed = 0;
          off_req_grace_until = $realtime + 1.0e9;
          @(negedge clk);
          repeat (low_cycles)
            @(negedge clk);
          #(clk_low_ns * 0.3);
          rst_n = 1'b1;
          off_req_grace_until = $realtime + 40.0;
        end
        begin
          @(posedge hclk);
          bus.delete();
          bus_add(1'b1, ADDR_CMD, OP_NOP);
          bus_run();
        end
      join
      if (!bus[0].error) begin
        taken = {taken, $sformatf(" %0.1f", lead_ns)};
        taken_count++;
      end

      // the core sweeps its banks, and any answer to the write would come before that ends
      spins = 0;
      do begin
        ahb_read(ADDR_STATUS, status);
        spins++;
        if (spins > 1000)
          fail("STATUS never reported the core ready after rst_n");
      end while (status[0] || status[8] || !status[9]);
      if (status[7:4] != 4'(R_NOT_FOUND)) begin
        answered = {answered, $sformatf(" %0.1f (%s)", lead_ns, result_name(int'(status[7:4])))};
        answered_count++;
      end
    end
    $display("CMD writes 0.1 to 3.6 ns after rst_n fell: taken at%s, answered at%s", taken == "" ? " none" : taken,
             answered == "" ? " none" : answered);
    if (taken_count != 0 || answered_count != 0)
      fail($sformatf("CMD write while the core is in reset: %0d of 16 taken with OKAY, %0d left an answer in STATUS",
                     taken_count, answered_count));
    power_wait(32'hEF, 32'h8B, 3000.0, "power-up by itself after rst_n");
    map_eight();
    look_up_spaced(4);
  endtask

  task automatic test_resets();
    logic [31:0] prefix;
    logic [63:0] mask_before;
    bit refused;
    int result;
    real offsets [6];

    start_up(1'b1);
    flip_target = 12'h3D2;
    flip_route = prefix_at(flip_target, 0);
    flip_mask = 64'h0;
    insert_expect(flip_route, 24, 16'hF11F, 1'b0, 1'b1, R_INSERTED);
    load_random(100, 1'b0);

    // hresetn alone in mid-traffic, then an access in its first cycle
    ahb_write(ADDR_PREFIX, 32'h1234_5678);
    ahb_write(ADDR_DATA_HI, 32'h8765_4321);
    random_left = 1500;
    inside_percent = 70;
    wait_cycles(100);
    fabric_reset(4, 1'b1);
    bus.delete();
    bus_add(1'b1, ADDR_ROUTE, 32'h00AB_0018);
    bus_run(1'b1);
    if (bus[0].error) begin
      ahb_expect(ADDR_ROUTE, 32'h0, 32'hFFFF_003F);
      ahb_write(ADDR_ROUTE, 32'h00AB_0018);
    end
    ahb_expect(ADDR_ROUTE, 32'h00AB_0018, 32'hFFFF_003F);
    ahb_expect(ADDR_PREFIX, 32'h0);
    ahb_expect(ADDR_DATA_HI, 32'h0);
    ahb_expect(ADDR_STATUS, 32'h0, 32'hF0);
    power_wait(32'hFF, 32'h89, 100.0, "power state after hresetn");
    lookups_drain();

    // hresetn after a command was taken: it runs once, and a CMD write in the first cycle is refused
    for (int odd = 0; odd < 2; odd++) begin
      make_parity(odd == 0);
      command_start(OP_FLIP, 3'b000, 32'h0, 32'h0, location(flip_target, 0), 64'h1 << 33, refused);
      if (refused)
        fail("FLIP refused");
      flip_mask = flip_mask ^ (64'h1 << 33);
      #(14.0);
      fabric_reset(3, 1'b1);
      ahb_write(ADDR_CMD, OP_NOP, 1'b1);
      command_finish(result, 1'b0);
      expect_result(result, R_OK, "STATUS result after hresetn");
      flip_expect();
    end

    // the result of a command cut off by hresetn is lost, the command is not
    prefix = prefix_at(12'h2A9, 0);
    command_start(OP_INSERT, 3'b000, prefix, route_word(24, 16'h1A57), 16'h0, 64'h0, refused);
    if (refused)
      fail("INSERT refused");
    #(14.0);
    fabric_reset(3, 1'b0);
    command_finish(result, 1'b0);
    expect_result(result, R_OK, "STATUS result after hresetn cut an INSERT");
    routes.add(prefix, 24, 16'h1A57);
    look_up_route(prefix, 24, 7);
    lookups_drain();

    // hresetn with the request in flight: the command runs at most once, with its own arguments
    offsets[0] = 0.5;
    offsets[1] = 1.2;
    offsets[2] = 1.9;
    offsets[3] = 2.7;
    offsets[4] = 4.1;
    offsets[5] = 6.3;
    random_left = 100000;
    for (int i = 0; i < 6; i++) begin
      mask_before = flip_mask;
      command_start(OP_FLIP, 3'b000, 32'h0, 32'h0, location(flip_target, 0), 64'h1 << 45, refused);
      if (refused)
        fail("FLIP refused");
      #(offsets[i]);
      hresetn = 1'b0;
      #(4.3);
      hresetn = 1'b1;
      repeat (3)
        @(negedge hclk);
      command_finish(result, 1'b0);
      command_expect(OP_ENTRY_READ, R_OK, 3'b000, 32'h0, 32'h0, location(flip_target, 0));
      if (last_rdata[63:56] == flip_syndrome(mask_before ^ (64'h1 << 45)))
        flip_mask = mask_before ^ (64'h1 << 45);
      else if (last_rdata[63:56] != flip_syndrome(mask_before))
        fail($sformatf("hresetn %0.1f ns after a FLIP: syndrome %02h", offsets[i], last_rdata[63:56]));
      command_expect(OP_NOP, R_OK);
      flip_expect();
    end
    random_left = 0;
    lookups_drain();
    if (flip_mask[45])
      flip_word(45);

    // hresetn after complete commands, odd and even
    for (int odd = 0; odd < 2; odd++) begin
      make_parity(odd == 1);
      flip_word(50);
      fabric_reset(2, 1'b0);
      wait_cycles(40);
      ahb_expect(ADDR_STATUS, 32'h0, 32'hF1);
      flip_expect();
    end

    // rst_n alone with a command in flight and lookups offered
    command_expect(OP_VICTIM_WRITE, R_OK, 3'b000, 32'h0000_0003, route_word(32, 16'h0303), 16'd7, 64'h0001_0123);
    random_left = 1000000;
    inside_percent = 60;
    wait_cycles(50);
    prefix = prefix_at(12'h2C7, 0);
    command_start(OP_INSERT, 3'b000, prefix, route_word(24, 16'h7E57), 16'h0, 64'h0, refused);
    if (refused)
      fail("INSERT refused");
    fork
      core_reset(24, 1'b1);
      begin
        wait (rst_n === 1'b0);
        #(8.0);
        ahb_expect(ADDR_STATUS, 32'h100, 32'h100);
      end
    join
    command_finish(result, 1'b0);
    expect_result(result, R_RESET, "command cut by rst_n");
    wait_cycles(30);
    random_left = 0;
    lookups_drain();
    power_wait(32'hEF, 32'h8B, 3000.0, "power-up by itself after rst_n");
    map_eight();
    look_up_route(prefix, 24, 3);
    look_up_route(flip_route, 24, 3);
    lookups_drain();
    command_expect(OP_VICTIM_READ, R_OK, 3'b000, 32'h0, 32'h0, 16'd7);
    if (last_rdata_ext[16] !== 1'b0)
      fail("victim entry survived rst_n");
    counters_expect(0, 0, 0, 0);

    // rst_n alone after complete commands, odd and even
    for (int odd = 0; odd < 2; odd++) begin
      make_parity(odd == 1);
      prefix = prefix_at(12'h1E4, odd);
      insert_expect(prefix, 24, 16'h0DD0, 1'b0, 1'b1, R_INSERTED);
      random_left = 1000000;
      fork
        core_reset(12, 1'b1);
        begin
          wait (rst_n === 1'b0);
          #(8.0);
          ahb_expect(ADDR_STATUS, 32'h100, 32'h101);
          ahb_write(ADDR_CMD, OP_NOP, 1'b1);
        end
      join
      random_left = 0;
      lookups_drain();
      ahb_expect(ADDR_STATUS, 32'(R_INSERTED) << 4, 32'h1F1);
      power_wait(32'hEF, 32'h8B, 3000.0, "power-up by itself after rst_n");
      ahb_expect(ADDR_STATUS, 32'(R_INSERTED) << 4, 32'h1F1);
      look_up_route(prefix, 24, 5);
      lookups_drain();
      map_eight();
    end

    // a command written as rst_n ends waits for the sweep and runs once
    random_left = 1000000;
    prefix = prefix_at(12'h0F3, 0);
    fork
      core_reset(10, 1'b1);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        command_start(OP_INSERT, 3'b000, prefix, route_word(24, 16'h0F3F), 16'h0, 64'h0, refused);
        while (refused)
          command_start(OP_INSERT, 3'b000, prefix, route_word(24, 16'h0F3F), 16'h0, 64'h0, refused);
        command_finish(result, 1'b1);
        expect_result(result, R_INSERTED, "INSERT just after rst_n");
      end
    join
    random_left = 0;
    lookups_drain();
    routes.add(prefix, 24, 16'h0F3F);
    power_wait(32'hEF, 32'h8B, 3000.0, "power-up by itself after rst_n");
    map_eight();
    look_up_route(prefix, 24, 3);
    lookups_drain();

    // busy stays up until a long command taken before hresetn has ended
    prefix = 32'h6400_0000;
    command_start(OP_INSERT, 3'b000, prefix, route_word(8, 16'h6464), 16'h0, 64'h0, refused);
    if (refused)
      fail("INSERT refused");
    #(14.0);
    fabric_reset(3, 1'b0);
    command_finish(result, 1'b0);
    expect_result(result, R_OK, "STATUS result after hresetn cut a long INSERT");
    $display("[%0t ps] busy low after hresetn cut a /8 INSERT, every copy must now be in place", $time);
    routes.add(prefix, 8, 16'h6464);
    look_up_route(prefix, 8, 1 << 20);
    lookups_drain();
    command_expect(OP_NOP, R_OK);
    look_up_route(prefix, 8, (1 << 20) + 4099);
    lookups_drain();

    command_in_reset();
  endtask

  // POWER TEST
  logic [31:0] power_table [$];
  int          power_lengths [$];
  logic [15:0] power_hops [$];

  function automatic bit has_high_copy(logic [37:0] key);
    return (copy_banks(key[31:0], int'(key[37:32]), 1'b0) & 8'hF0) != 8'h00;
  endfunction

  // whether copy removal finds a four-bank copy of the route to delete
  function automatic bit removal_deletes(logic [31:0] prefix, int length);
    logic [11:0] eight [$];
    logic [11:0] folded;
    bit live;
    for (int c = 0; c < copy_count(length); c++)
      eight.push_back(place(group_of(length), copy_prefix(prefix, length, c), 1'b0));
    foreach (eight[i])
      if (eight[i][11]) begin
        folded = {1'b0, eight[i][10:0]};
        live = 0;
        foreach (eight[j])
          if (eight[j] == folded)
            live = 1;
        if (!live)
          return 1;
      end
    return 0;
  endfunction

  // Routes with a copy in banks 4 to 7 are deleted ahead of a power-down that no four-bank copies
  // cover, so the four-bank map still answers for the whole table.
  task automatic drop_high_routes();
    logic [37:0] key;
    int result;
    for (int i = routes.size() - 1; i >= 0; i--) begin
      key = routes.keys[i];
      if (has_high_copy(key)) begin
        route_delete(key[31:0], int'(key[37:32]), 1'b0, 1'b0, 1'b1, result);
        if (result != R_DELETED && result != R_MOVED)
          fail($sformatf("DELETE %08h/%0d ahead of the power-down: %s", key[31:0], key[37:32], result_name(result)));
      end
    end
  endtask

  // after a lost rail every route with a copy in banks 4 to 7 is inserted again
  task automatic reload_high_routes();
    logic [37:0] key;
    int result;
    foreach (routes.keys[i]) begin
      key = routes.keys[i];
      if (has_high_copy(key)) begin
        route_insert(key[31:0], int'(key[37:32]), routes.hops[key], 1'b0, 1'b0, result);
        if (result != R_INSERTED && result != R_SPILLED)
          fail($sformatf("reload of %08h/%0d after the rail came back: %s", key[31:0], key[37:32],
                         result_name(result)));
      end
    end
  endtask

  // COPIES IN BOTH HALVES
  // A /21 has eight copies, and here they lie in both halves with one in banks 0 to 3 ahead of one in
  // banks 4 to 7. Power good falls at points spread over an insert, a delete and a next-hop change of it.
  // A command that ends BANK_OFF must have changed no row in banks 0 to 3, because the engine handles the
  // copies in banks 4 to 7 first, and one that ends otherwise has done all its copies. Once the rail is
  // back, the copies in banks 0 to 3 must answer as software believes before anything is reloaded, and
  // every address of the route alike after.
  logic [31:0] split_prefix;

  function automatic bit overlaps_routes(logic [31:0] prefix, int length);
    logic [37:0] key;
    int shorter;
    foreach (routes.keys[i]) begin
      key = routes.keys[i];
      shorter = int'(key[37:32]) < length ? int'(key[37:32]) : length;
      if (((key[31:0] ^ prefix) & length_mask(shorter)) == 0)
        return 1;
    end
    return 0;
  endfunction

  function automatic logic [31:0] split_route();
    logic [31:0] prefix;
    logic [11:0] target;
    bit low_seen;
    for (int tries = 0; tries < 100000; tries++) begin
      prefix = rng.next() & length_mask(21);
      low_seen = 0;
      for (int c = 0; c < 8; c++) begin
        target = place(3, copy_prefix(prefix, 21, c), 1'b0);
        if (!target[11])
          low_seen = 1;
        else if (low_seen && !overlaps_routes(prefix, 21) && !touches_hot(prefix, 21))
          return prefix;
      end
    end
    fail("no /21 found with a copy in banks 0 to 3 ahead of one in banks 4 to 7");
    return 32'h0;
  endfunction

  task automatic look_up_split(bit low_only);
    logic [11:0] target;
    for (int c = 0; c < 8; c++) begin
      target = place(3, copy_prefix(split_prefix, 21, c), 1'b0);
      if (!low_only || !target[11])
        for (int i = 0; i < 3; i++)
          look_up(copy_prefix(split_prefix, 21, c) | (rng.next() & 32'h0000_00FF));
    end
    lookups_drain();
  endtask

  // kind 0 inserts the route, 1 deletes it and 2 changes its next hop
  task automatic split_trial(int kind, real fraction);
    string what;
    logic [15:0] hop;
    logic [15:0] other;
    realtime sent;
    real span;
    bit refused;
    int success;
    int result;
    int id;

    // the command once whole, to time it, and the state it starts from
    what = kind == 0 ? "insert" : kind == 1 ? "delete" : "next-hop change";
    hop = 16'(rng.next());
    other = ~hop;
    if (kind == 0) begin
      if (routes.has(split_prefix, 21))
        delete_expect(split_prefix, 21, 1'b0, 1'b0, 1'b1, R_DELETED);
      sent = $realtime;
      insert_expect(split_prefix, 21, hop, 1'b0, 1'b1, R_INSERTED);
      delete_expect(split_prefix, 21, 1'b0, 1'b0, 1'b1, R_DELETED);
      success = R_INSERTED;
    end
    else begin
      if (!routes.has(split_prefix, 21))
        insert_expect(split_prefix, 21, other, 1'b0, 1'b1, R_INSERTED);
      sent = $realtime;
      if (kind == 1) begin
        delete_expect(split_prefix, 21, 1'b0, 1'b0, 1'b1, R_DELETED);
        insert_expect(split_prefix, 21, other, 1'b0, 1'b1, R_INSERTED);
        success = R_DELETED;
      end
      else begin
        insert_expect(split_prefix, 21, hop, 1'b0, 1'b1, R_REPLACED);
        insert_expect(split_prefix, 21, other, 1'b0, 1'b1, R_REPLACED);
        success = R_REPLACED;
      end
    end
    span = ($realtime - sent) / 2.0;
    look_up_split(1'b0);

    // the same command cut by the loss of power good
    power_active = 1;
    id = change_begin(split_prefix, 21, kind != 1, hop);
    command_start(kind == 1 ? OP_DELETE : OP_INSERT, 3'b000, split_prefix, route_word(21, kind == 1 ? 16'h0 : hop),
                  route_location, 64'h0, refused);
    if (refused)
      fail("command of the split route refused");
    #(span * fraction);
    pm_set(1'b0);
    command_finish(result, 1'b0);
    if (result != R_BANK_OFF && result != success)
      fail($sformatf("%s of the split route with power good lost after %0.1f ns: %s", what, span * fraction,
                     result_name(result)));
    change_end(id, result != R_BANK_OFF);
    $display("split route %08h/21, %s, power good lost %0.1f ns into %0.1f ns: %s", split_prefix, what,
             span * fraction, span, result_name(result));
    map_four = 1;
    power_wait(32'hEF, 32'h02, 400.0, "OFF after power good fell during a split-route command");
    wait_cycles(40 + rng.below(20));
    pm_set(1'b1);
    power_wait(32'hEF, 32'h8B, 3000.0, "power-up by itself after a split-route command");
    map_eight();
    power_active = 0;

    look_up_split(1'b1);
    reload_high_routes();
    look_up_split(1'b0);
  endtask

  task automatic split_route_loss();
    real fractions [3];
    split_prefix = split_route();
    fractions[0] = 0.10 + 0.01 * real'(rng.below(10));
    fractions[1] = 0.30 + 0.01 * real'(rng.below(15));
    fractions[2] = 0.55 + 0.01 * real'(rng.below(20));
    for (int kind = 0; kind < 3; kind++)
      foreach (fractions[f])
        split_trial(kind, fractions[f]);
    if (routes.has(split_prefix, 21))
      delete_expect(split_prefix, 21, 1'b0, 1'b0, 1'b1, R_DELETED);
  endtask

  // POWER STEP TIMING
  // Power-down and power-up by command and a loss of power good in ON, repeated with edges at changing
  // phases of clk and hclk. No lookups run. The steps are timed by a monitor compiled beside the bench
  // (palila_lpm_power_steps), because the bench itself stays on the ports.
  task automatic power_steps(int rounds);
    pm_down_ns = 100.0;
    pm_up_ns = 100.0;
    for (int round = 0; round < rounds; round++) begin
      wait_cycles(rng.below(8));
      power_down();
      wait_cycles(20 + rng.below(8));
      power_up();
      map_eight();
      wait_cycles(20 + rng.below(8));
      #(0.001 * real'(rng.below(2000)));
      power_active = 1;
      pm_set(1'b0);
      map_four = 1;
      power_wait(32'hEF, 32'h02, 400.0, "OFF after power good fell");
      wait_cycles(20 + rng.below(8));
      #(0.001 * real'(rng.below(2000)));
      pm_set(1'b1);
      power_wait(32'hEF, 32'h8B, 3000.0, "power-up by itself when power good returns");
      power_active = 0;
      map_eight();
    end
  endtask

  // RAIL LOSS COUNT
  // COUNTERS returns the unrequested losses of the switched rail in RDATA_EXT[31:24]. The cases below
  // run without lookups, with the power manager answering fast, and leave banks 4 to 7 on.
  int loss_flip;                       // first offset whose loss a clear left in the count
  int loss_trials;                     // COUNTERS with clear against a loss
  int down_falls [3];                  // before POWER_DOWN, in DOWN_MAP, in DOWN_WAIT_GOOD
  int up_falls [2];                    // leaving UP_WAIT_GOOD waiting, after it
  string losses_read = "";             // counts checked in the power test's own steps

  task automatic loss_read(bit clear, output int count);
    command_expect(OP_COUNTERS, R_OK, {clear, 2'b00});
    if (last_rdata_ext[23:0] !== 24'h0)
      fail($sformatf("RDATA_EXT %08h after COUNTERS", last_rdata_ext));
    count = int'(last_rdata_ext[31:24]);
  endtask

  task automatic loss_expect(int wanted, bit clear = 0);
    int count;
    loss_read(clear, count);
    if (count != wanted)
      fail($sformatf("COUNTERS: %0d rail losses, expected %0d", count, wanted));
  endtask

  task automatic loss_step(int wanted, bit clear = 0);
    loss_expect(wanted, clear);
    losses_read = {losses_read, $sformatf(" %0d", wanted)};
  endtask

  // The bus returns in the data phase of the CMD write, whose request rises on the second hclk edge after,
  // and the next clk edge takes it into the core. Offsets count from that clk edge, so that every trial sees
  // the same crossing delay.
  task automatic offset_wait(int offset);
    repeat (2)
      @(posedge hclk);
    @(posedge clk);
    wait_cycles(offset);
  endtask

  task automatic rail_fall(string what);
    map_four = 1;
    pm_set(1'b0);
    power_wait(32'hEF, 32'h02, 400.0, what);
  endtask

  task automatic rail_return();
    pm_set(1'b1);
    power_wait(32'hEF, 32'h8B, 3000.0, "power-up by itself when power good returns");
  endtask

  // One loss in ON, one in UP_RESET with power good back for 6 of its 16 cycles, and one in UP_SWEEP.
  // Power good low in OFF and its return count nothing.
  task automatic loss_each_state();
    loss_expect(0);
    rail_fall("OFF after power good fell in ON");
    loss_expect(1, 1'b1);
    pm_set(1'b1);
    wait_cycles(6);
    rail_fall("OFF after power good fell in UP_RESET");
    loss_expect(1, 1'b1);
    pm_set(1'b1);
    power_wait(32'hE0, 32'h60, 400.0, "UP_SWEEP after power good returned");
    rail_fall("OFF after power good fell in UP_SWEEP");
    loss_expect(1, 1'b1);
    wait_cycles(50);
    rail_return();
    loss_expect(0);
  endtask

  // Power good falls at each clk cycle from the end of the CMD write of a COUNTERS with clear until two
  // cycles past the first loss that the clear leaves. Either the COUNTERS returns the loss and clears it,
  // or the loss is left in the count.
  task automatic loss_against_clear();
    bit seen_returned;
    bit seen_left;
    bit refused;
    int result;
    int returned;
    int left;
    seen_returned = 0;
    seen_left = 0;
    loss_flip = -1;
    loss_trials = 0;
    for (int offset = 0; offset < 40 && (loss_flip < 0 || offset <= loss_flip + 2); offset++) begin
      loss_trials++;
      command_start(OP_COUNTERS, 3'b100, 32'h0, 32'h0, 16'h0, 64'h0, refused);
      if (refused)
        fail("COUNTERS refused");
      offset_wait(offset);
      map_four = 1;
      pm_set(1'b0);
      command_finish(result);
      expect_result(result, R_OK, "COUNTERS with clear");
      returned = int'(last_rdata_ext[31:24]);
      rail_return();
      loss_read(1'b1, left);
      if (returned + left != 1)
        fail($sformatf("loss %0d cycles after a COUNTERS with clear: %0d returned and %0d left, expected one",
                       offset, returned, left));
      if (returned == 1)
        seen_returned = 1;
      else begin
        seen_left = 1;
        if (loss_flip < 0)
          loss_flip = offset;
      end
    end
    if (!seen_returned || !seen_left)
      fail("the losses did not straddle the clear");
  endtask

  // Power good falls around the acceptance of POWER_DOWN in the eight-bank map, where DOWN_MAP lasts two
  // cycles without lookups. A fall before it gives REFUSED and a loss, a fall in DOWN_MAP gives OK and a
  // loss, and a fall in DOWN_WAIT_GOOD ends the power-down and counts nothing.
  task automatic loss_against_power_down();
    bit refused;
    int result;
    int count;
    int kind;
    down_falls = '{0, 0, 0};
    for (int offset = loss_flip > 1 ? loss_flip - 1 : 0;
         offset < loss_flip + 20 && (down_falls[0] == 0 || down_falls[1] == 0 || down_falls[2] == 0); offset++) begin
      map_eight();
      off_req_allowed = 1;
      command_start(OP_POWER_DOWN, 3'b000, 32'h0, 32'h0, 16'h0, 64'h0, refused);
      if (refused)
        fail("POWER_DOWN refused");
      offset_wait(offset);
      map_four = 1;
      pm_set(1'b0);
      command_finish(result);
      loss_read(1'b1, count);
      if (result == R_REFUSED && count == 1)
        kind = 0;
      else if (result == R_OK && count == 1)
        kind = 1;
      else if (result == R_OK && count == 0)
        kind = 2;
      else
        fail($sformatf("loss %0d cycles after POWER_DOWN: %s with %0d losses", offset, result_name(result), count));
      down_falls[kind]++;
      if (kind == 2) begin
        power_wait(32'hEF, 32'h06, 400.0, "OFF after the requested fall");
        command_expect(OP_POWER_UP, R_OK);
      end
      else
        pm_set(1'b1);
      off_req_allowed = 0;
      off_req_grace_until = $realtime + 40.0;
      power_wait(32'hEF, 32'h8B, 3000.0, "ON again after a fall around POWER_DOWN");
    end
    if (down_falls[1] == 0)
      fail("no fall of power good met DOWN_MAP");
    if (down_falls[0] == 0 || down_falls[2] == 0)
      fail("the falls did not straddle the power-down");
  endtask

  // The rail returns after a power-down while the off request is still high, so the sequencer stays in
  // OFF, and power good falls again around the acceptance of POWER_UP. A fall that leaves the sequencer
  // waiting in UP_WAIT_GOOD counts nothing, one after it went on to UP_RESET is a loss, and either way it
  // comes up when the power manager raises power good again.
  task automatic loss_against_power_up();
    logic [31:0] value;
    bit refused;
    int result;
    int count;
    up_falls = '{0, 0};
    for (int offset = loss_flip > 1 ? loss_flip - 1 : 0;
         offset < loss_flip + 20 && (up_falls[0] == 0 || up_falls[1] == 0); offset++) begin
      power_down();
      pm_set(1'b1);
      power_wait(32'hEF, 32'h0E, 400.0, "OFF with power good back and the off request high");
      command_start(OP_POWER_UP, 3'b000, 32'h0, 32'h0, 16'h0, 64'h0, refused);
      if (refused)
        fail("POWER_UP refused");
      offset_wait(offset);
      pm_set(1'b0);
      command_finish(result);
      expect_result(result, R_OK, "POWER_UP against a fall of power good");
      off_req_allowed = 0;
      off_req_grace_until = $realtime + 40.0;
      power_read(value);
      power_wait(32'hEF, 32'h8B, 3000.0, "ON after a fall around POWER_UP");
      loss_read(1'b1, count);
      if (count > 1 || (count == 0) != (value[7:5] == 3'd1))
        fail($sformatf("fall %0d cycles after POWER_UP: POWER %02h, %0d losses", offset, value[7:0], count));
      else
        up_falls[count]++;
    end
    if (up_falls[0] == 0 || up_falls[1] == 0)
      fail("the falls did not straddle UP_WAIT_GOOD");
  endtask

  // The first loss is in ON and the others in UP_RESET, with power good high for 3 cycles and low for 2.
  task automatic loss_saturation();
    loss_expect(0);
    map_four = 1;
    pm_set(1'b0);
    wait_cycles(3);
    for (int losses = 2; losses <= 256; losses++) begin
      pm_set(1'b1);
      wait_cycles(3);
      pm_set(1'b0);
      wait_cycles(2);
      if (losses >= 254)
        loss_expect(losses > 255 ? 255 : losses);
    end
    loss_expect(255, 1'b1);
    loss_expect(0);
    rail_return();
  endtask

  // COUNTERS written from the first hclk cycle after a reset, and again until it is taken. With ext_zero,
  // RDATA_EXT must still read 0 while it runs.
  task automatic counters_first(bit ext_zero, output int count);
    logic [31:0] value;
    int result;
    do begin
      bus.delete();
      bus_add(1'b1, ADDR_CMD, 32'(OP_COUNTERS));
      bus_run(1'b1);
    end while (bus[0].error);
    cmd_active = 1;
    started_op = OP_COUNTERS;
    commands_issued++;
    if (ext_zero) begin
      do_ahb_read(ADDR_RDATA_EXT, value);
      if (value !== 32'h0)
        fail($sformatf("RDATA_EXT %08h after hresetn, before the next COUNTERS answered", value));
    end
    command_finish(result);
    expect_result(result, R_OK, "COUNTERS after a reset");
    count = int'(last_rdata_ext[31:24]);
  endtask

  // rst_n alone clears the count. hresetn alone keeps it, with a loss made while it is low, and RDATA_EXT
  // reads 0 until the next COUNTERS returns the count.
  task automatic loss_resets();
    int count;
    for (int i = 0; i < 3; i++) begin
      rail_fall("OFF after a loss before rst_n");
      rail_return();
    end
    loss_expect(3);
    fork
      core_reset(8, 1'b0);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        counters_first(1'b0, count);
      end
    join
    if (count != 0)
      fail($sformatf("COUNTERS after rst_n: %0d rail losses", count));
    power_wait(32'hEF, 32'h8B, 3000.0, "power-up by itself after rst_n");

    rail_fall("OFF after a loss before hresetn");
    rail_return();
    loss_expect(1);
    fork
      fabric_reset(6, 1'b1);
      begin
        wait (hresetn === 1'b0);
        map_four = 1;
        pm_set(1'b0);
      end
    join
    counters_first(1'b1, count);
    if (count != 2)
      fail($sformatf("COUNTERS after hresetn: %0d rail losses, expected 2", count));
    rail_return();
    loss_expect(2, 1'b1);
  endtask

  task automatic loss_count_cases();
    pm_down_ns = 20.0;
    pm_up_ns = 200.0;
    power_active = 1;
    loss_each_state();
    loss_against_clear();
    loss_against_power_down();
    loss_against_power_up();
    loss_saturation();
    loss_resets();
    power_active = 0;
    $display("rail loss cases: %0d falls against a clear, the first left at offset %0d; falls around POWER_DOWN %0d before, %0d in DOWN_MAP, %0d in DOWN_WAIT_GOOD; around POWER_UP %0d waiting, %0d lost",
             loss_trials, loss_flip, down_falls[0], down_falls[1], down_falls[2], up_falls[0], up_falls[1]);
  endtask

  task automatic test_power();
    int id;
    bit refused;
    logic [31:0] value;
    logic [31:0] prefix;
    logic [31:0] high_route;
    logic [31:0] low_route;
    int length;
    int result;
    int wanted;
    realtime start;

    pm_down_ns = 800.0;
    pm_up_ns = 800.0;

    // power good late at a cold start
    start_up(1'b0);
    power_wait(32'hEF, 32'h02, 100.0, "cold start without power good");
    high_route = route_in_banks(24, 8'h20);
    low_route = route_in_banks(24, 8'h04);
    insert_expect(high_route, 24, 16'h0505, 1'b0, 1'b0, R_BANK_OFF);
    command_expect(OP_MAP_EIGHT, R_REFUSED);
    command_expect(OP_POWER_DOWN, R_REFUSED);
    insert_expect(high_route, 24, 16'h0505, 1'b1, 1'b1, R_INSERTED);
    insert_expect(low_route, 24, 16'h0202, 1'b0, 1'b1, R_INSERTED);
    look_up_route(high_route, 24, 7);
    look_up_route(low_route, 24, 7);
    random_left = 300;
    lookups_drain();
    look_up_spaced(20);
    wait_cycles(200);
    power_read(value);
    if (value[0])
      fail("banks 4-7 on without power good");
    pm_set(1'b1);
    power_active = 1;
    power_wait(32'hEF, 32'h8B, 3000.0, "power-up by itself when power good rises");
    power_active = 0;
    insert_expect(high_route, 24, 16'h0505, 1'b0, 1'b0, R_INSERTED);
    map_eight();
    if (loss_checks)
      loss_step(0);

    // table in both maps, lookups through every step
    for (int i = 0; i < 120; i++) begin
      random_route(prefix, length);
      if (routes.has(prefix, length))
        continue;
      power_table.push_back(prefix);
      power_lengths.push_back(length);
      power_hops.push_back(16'(rng.next()));
      insert_expect(prefix, length, power_hops[$], 1'b0, 1'b1, R_INSERTED);
      route_insert(prefix, length, power_hops[$], 1'b1, 1'b0, result);
      if (result != R_INSERTED && result != R_REPLACED)
        fail($sformatf("four-bank INSERT %08h/%0d: %s", prefix, length, result_name(result)));
    end
    random_left = 1000000;
    inside_percent = 80;
    wait_cycles(200);

    // victim entries owned by banks 4-7 go with their rail
    command_expect(OP_VICTIM_WRITE, R_OK, 3'b000, 32'h0000_0001, route_word(32, 16'h0606), 16'd3, 64'h0001_0C21);
    command_expect(OP_VICTIM_WRITE, R_OK, 3'b000, 32'h0000_0002, route_word(32, 16'h0202), 16'd4, 64'h0001_0421);

    // commands during power-down
    power_down_start();
    power_active = 1;
    command_expect(OP_POWER_DOWN, R_REFUSED);
    command_expect(OP_POWER_UP, R_REFUSED);
    command_expect(OP_MAP_EIGHT, R_REFUSED);
    insert_expect(high_route, 24, 16'h0505, 1'b0, 1'b0, R_BANK_OFF);
    insert_expect(low_route, 24, 16'h0202, 1'b1, 1'b0, R_REPLACED);
    power_read(value);
    if (pm_sw_power_good !== 1'b1 || value[2] !== 1'b1 || value[7:5] != 3'd6)
      fail($sformatf("POWER %02h after the power-down commands, expected DOWN_WAIT_GOOD with the rail up", value[7:0]));
    power_wait(32'hEF, 32'h06, 4000.0, "power down");
    command_expect(OP_POWER_DOWN, R_REFUSED);
    command_expect(OP_MAP_EIGHT, R_REFUSED);
    command_expect(OP_VICTIM_READ, R_OK, 3'b000, 32'h0, 32'h0, 16'd3);
    if (last_rdata_ext[16] !== 1'b0)
      fail("victim entry owned by bank 6 survived the power-down");
    command_expect(OP_VICTIM_READ, R_OK, 3'b000, 32'h0, 32'h0, 16'd4);
    if (last_rdata_ext !== 32'h0001_0421 || last_rdata !== {16'h0202, 10'h0, 6'd32, 32'h0000_0002})
      fail("victim entry owned by bank 2 lost at the power-down");
    command_expect(OP_VICTIM_WRITE, R_OK, 3'b000, 32'h0, 32'h0, 16'd4, 64'h0);
    wait_cycles(300);

    // commands during power-up
    command_expect(OP_POWER_UP, R_OK);
    off_req_allowed = 0;
    off_req_grace_until = $realtime + 40.0;
    command_expect(OP_POWER_UP, R_REFUSED);
    command_expect(OP_MAP_EIGHT, R_REFUSED);
    insert_expect(high_route, 24, 16'h0505, 1'b0, 1'b0, R_BANK_OFF);
    power_read(value);
    if (pm_sw_power_good !== 1'b0 || value[7:5] != 3'd1)
      fail($sformatf("POWER %02h after the power-up commands, expected UP_WAIT_GOOD", value[7:0]));
    wait (pm_sw_power_good === 1'b1);
    start = $realtime;
    while ($realtime - start < 600.0) begin
      power_read(value);
      if (value[7:5] < 3'd1 || value[7:5] > 3'd4)
        fail($sformatf("POWER %02h while powering up", value[7:0]));
      wanted = value[0] ? R_INSERTED : R_BANK_OFF;
      route_insert(high_route, 24, 16'h0505, 1'b0, 1'b0, result);
      if (result == R_BANK_OFF) begin
        if (value[0])
          fail("BANK_OFF after POWER reported banks 4-7 on");
      end
      else if (result == R_INSERTED || result == R_REPLACED) begin
        power_read(value);
        if (!value[0])
          fail("INSERT into bank 5 ran while POWER still reports it off");
      end
      else
        fail($sformatf("INSERT into bank 5 during power-up: %s", result_name(result)));
    end
    power_wait(32'hEF, 32'h8B, 3000.0, "power up");
    power_active = 0;
    if (loss_checks)
      loss_step(0);

    // reload banks 4-7, eight-bank map, remove the four-bank copies
    foreach (power_table[i]) begin
      route_insert(power_table[i], power_lengths[i], power_hops[i], 1'b0, 1'b0, result);
      wanted = has_high_copy(lpm_routes::key_of(power_table[i], power_lengths[i])) ? R_INSERTED : R_REPLACED;
      expect_result(result, wanted, $sformatf("reload %08h/%0d", power_table[i], power_lengths[i]));
    end
    map_eight();
    foreach (power_table[i]) begin
      route_delete(power_table[i], power_lengths[i], 1'b1, 1'b1, 1'b0, result);
      wanted = removal_deletes(power_table[i], power_lengths[i]) ? R_DELETED : R_NOT_FOUND;
      expect_result(result, wanted, $sformatf("copy removal %08h/%0d", power_table[i], power_lengths[i]));
    end
    delete_expect(high_route, 24, 1'b1, 1'b1, 1'b0, R_DELETED);
    wait_cycles(200);
    random_left = 0;
    lookups_drain();

    // rst_n with banks 4-7 off
    drop_high_routes();
    power_down();
    random_left = 1000000;
    inside_percent = 0;
    power_active = 1;
    core_reset(20, 1'b1);
    if (pm_sw_power_good !== 1'b0)
      fail("power good back before the reset ended");
    start = $realtime;
    while ($realtime - start < 1500.0)
      power_read(value);
    power_wait(32'hEF, 32'h8B, 3000.0, "power-up by itself after rst_n with banks off");
    power_active = 0;
    map_eight();
    random_left = 0;
    lookups_drain();

    // rst_n during power-down while power good is still high
    insert_expect(low_route, 24, 16'h0202, 1'b0, 1'b1, R_INSERTED);
    insert_expect(high_route, 24, 16'h0505, 1'b0, 1'b1, R_INSERTED);
    insert_expect(high_route, 24, 16'h0505, 1'b1, 1'b0, R_INSERTED);
    random_left = 1000000;
    inside_percent = 50;
    power_down_start();
    power_active = 1;
    power_wait(32'h04, 32'h04, 200.0, "off request raised");
    if (pm_sw_power_good !== 1'b1)
      fail("power good fell before the reset could be placed");
    core_reset(16, 1'b1);
    start = $realtime;
    while ($realtime - start < 2500.0)
      power_read(value);
    power_wait(32'hEF, 32'h8B, 3000.0, "power-up after reset during power-down");
    power_active = 0;
    map_eight();
    random_left = 0;
    lookups_drain();

    // the power manager's fall came after rst_n had dropped the off request
    if (loss_checks)
      loss_step(1, 1'b1);

    // power good lost while banks 4-7 are on: lookups in flight to them may miss
    insert_expect(low_route, 24, 16'h0202, 1'b0, 1'b1, R_INSERTED);
    insert_expect(high_route, 24, 16'h0505, 1'b0, 1'b1, R_INSERTED);
    insert_expect(high_route, 24, 16'h0505, 1'b1, 1'b0, R_INSERTED);
    random_left = 1000000;
    inside_percent = 80;
    wait_cycles(100);
    power_active = 1;

    id = change_begin(high_route, 24, 1'b0, 16'h0);
    pm_set(1'b0);
    wait_cycles(60);
    change_end(id, 1'b1);
    id = change_begin(high_route, 24, 1'b1, 16'h0505);
    change_end(id, 1'b1);
    map_four = 1;
    power_wait(32'hEF, 32'h02, 200.0, "OFF at once when power good falls");
    wait_cycles(300);
    pm_set(1'b1);
    power_wait(32'hEF, 32'h8B, 3000.0, "power-up by itself when power good returns");
    power_active = 0;
    if (loss_checks)
      loss_step(1, 1'b1);
    insert_expect(high_route, 24, 16'h0505, 1'b0, 1'b0, R_INSERTED);
    map_eight();
    random_left = 0;
    lookups_drain();

    power_steps(3);
    if (loss_checks)
      loss_step(3, 1'b1);
    split_route_loss();
    if (loss_checks) begin
      loss_step(9, 1'b1);
      $display("rail losses read after each step:%s", losses_read);
    end
    if (loss_cases)
      loss_count_cases();
  endtask

  // AHB TEST
  task automatic test_ahb();
    logic [31:0] values [5];
    logic [11:0] rw [5];
    logic [31:0] fields [5];
    logic [11:0] ro [6];
    logic [11:0] unmapped [6];
    bit refused;
    int result;

    start_up(1'b1);
    ahb_expect(ADDR_ID, ID_VALUE);
    ahb_expect(ADDR_STATUS, 32'h200, 32'h3F1);
    ahb_expect(ADDR_POWER, 32'h89, 32'hFF);

    // read and write registers, back to back
    rw[0] = ADDR_PREFIX;
    rw[1] = ADDR_ROUTE;
    rw[2] = ADDR_LOCATION;
    rw[3] = ADDR_DATA_LO;
    rw[4] = ADDR_DATA_HI;
    fields[0] = 32'hFFFF_FFFF;
    fields[1] = 32'hFFFF_003F;
    fields[2] = 32'h0000_FFFF;
    fields[3] = 32'hFFFF_FFFF;
    fields[4] = 32'hFFFF_FFFF;
    bus.delete();
    foreach (rw[i]) begin
      values[i] = rng.next();
      bus_add(1'b1, rw[i], values[i]);
    end
    foreach (rw[i])
      bus_add(1'b0, rw[i], 32'h0);
    bus_add(1'b1, ADDR_PREFIX, ~values[0]);
    bus_add(1'b0, ADDR_PREFIX, 32'h0);
    bus_run();
    foreach (rw[i])
      if ((bus[5 + i].rdata & fields[i]) !== (values[i] & fields[i]) || bus[5 + i].error)
        fail($sformatf("register %03h reads %08h, written %08h", rw[i], bus[5 + i].rdata, values[i]));
    if (bus[11].rdata !== ~values[0])
      fail("read right after a write returned the old value");

    // read-only registers ignore writes
    ro[0] = ADDR_ID;
    ro[1] = ADDR_STATUS;
    ro[2] = ADDR_RDATA_LO;
    ro[3] = ADDR_RDATA_HI;
    ro[4] = ADDR_POWER;
    ro[5] = ADDR_RDATA_EXT;
    foreach (ro[i])
      ahb_write(ro[i], 32'hFFFF_FFFF);
    ahb_expect(ADDR_ID, ID_VALUE);
    ahb_expect(ADDR_STATUS, 32'h200, 32'h3F1);
    ahb_expect(ADDR_RDATA_LO, 32'h0);
    ahb_expect(ADDR_RDATA_HI, 32'h0);
    ahb_expect(ADDR_RDATA_EXT, 32'h0);
    ahb_expect(ADDR_POWER, 32'h89, 32'hFF);

    // bad sizes, alignment and addresses
    ahb_write(ADDR_PREFIX, 32'hA5A5_A5A5);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      bus.delete();
      bus_add(1'b1, ADDR_PREFIX, 32'h0F0F_0F0F, 3'(size));
      bus_add(1'b0, ADDR_PREFIX, 32'h0, 3'(size));
      bus_add(1'b0, ADDR_PREFIX, 32'h0);
      bus_run();
      if (!bus[0].error || !bus[1].error || bus[2].error || bus[2].rdata !== 32'hA5A5_A5A5)
        fail($sformatf("size %0d access not refused cleanly", size));
    end
    unmapped[0] = 12'h00C;
    unmapped[1] = 12'h034;
    unmapped[2] = 12'h100;
    unmapped[3] = 12'hFFC;
    unmapped[4] = 12'h012;
    unmapped[5] = 12'h011;
    foreach (unmapped[i]) begin
      bus.delete();
      bus_add(1'b1, unmapped[i], 32'h0F0F_0F0F);
      bus_add(1'b0, unmapped[i], 32'h0);
      bus_add(1'b0, ADDR_PREFIX, 32'h0);
      bus_run();
      if (!bus[0].error || !bus[1].error || bus[2].error || bus[2].rdata !== 32'hA5A5_A5A5)
        fail($sformatf("access to %03h not refused cleanly", unmapped[i]));
    end

    // idle and unselected transfers do nothing
    bus.delete();
    bus_add(1'b1, ADDR_PREFIX, 32'h1111_1111, 3'd2, 2'd0);
    bus_add(1'b1, ADDR_PREFIX, 32'h2222_2222, 3'd2, 2'd2, 1'b0);
    bus_add(1'b1, ADDR_CMD, OP_POWER_DOWN, 3'd2, 2'd2, 1'b0);
    bus_add(1'b1, ADDR_PREFIX, 32'h3333_3333, 3'd2, 2'd1);
    bus_add(1'b0, ADDR_PREFIX, 32'h0);
    bus_run();
    if (bus[4].rdata !== 32'hA5A5_A5A5)
      fail("an idle, busy or unselected transfer changed a register");
    ahb_expect(ADDR_STATUS, 32'h200, 32'h3F1);
    ahb_expect(ADDR_POWER, 32'h89, 32'hFF);

    // bad commands
    for (int op = 13; op < 16; op++)
      command_expect(op, R_BAD_COMMAND);
    command_expect(OP_NOP, R_OK);
    insert_expect(32'h0A00_0000, 7, 16'h1, 1'b0, 1'b0, R_BAD_COMMAND);
    insert_expect(32'h0A00_0000, 0, 16'h1, 1'b0, 1'b0, R_BAD_COMMAND);
    insert_expect(32'h0A00_0000, 33, 16'h1, 1'b0, 1'b0, R_BAD_COMMAND);
    insert_expect(32'h0A00_0001, 24, 16'h1, 1'b0, 1'b0, R_BAD_COMMAND);
    delete_expect(32'h0A00_0001, 30, 1'b0, 1'b0, 1'b0, R_BAD_COMMAND);
    delete_expect(32'h0A00_0000, 7, 1'b0, 1'b0, 1'b0, R_BAD_COMMAND);
    delete_expect(32'h0A00_0000, 24, 1'b0, 1'b1, 1'b0, R_BAD_COMMAND);
    ahb_expect(ADDR_CMD, 32'h20 | OP_DELETE, 32'h7F);

    // a CMD write while busy is refused and never runs
    insert_expect(32'h0C00_0000, 8, 16'h0C0C, 1'b0, 1'b1, R_INSERTED);
    command_start(OP_INSERT, 3'b000, 32'h0D00_0000, route_word(8, 16'h0D0D), 16'h0, 64'h0, refused);
    if (refused)
      fail("INSERT refused");
    ahb_write(ADDR_CMD, OP_DELETE, 1'b1);
    ahb_write(ADDR_CMD, OP_NOP, 1'b1);
    ahb_expect(ADDR_STATUS, 32'h1, 32'h1);
    ahb_expect(ADDR_CMD, OP_INSERT, 32'h7F);
    command_finish(result, 1'b0);
    expect_result(result, R_INSERTED, "INSERT under a refused CMD write");
    routes.add(32'h0D00_0000, 8, 16'h0D0D);
    look_up_route(32'h0C00_0000, 8, 65537);
    look_up_route(32'h0D00_0000, 8, 65537);
    lookups_drain();

    // hresetn clears the argument registers and the result
    command_expect(OP_ENTRY_READ, R_OK, 3'b000, 32'h0, 32'h0, location(place(0, 32'h0C00_0000, 1'b0), 0));
    if (last_rdata === 64'h0)
      fail("ENTRY_READ of a stored /8 copy returned zero");
    bus.delete();
    foreach (rw[i])
      bus_add(1'b1, rw[i], 32'hFFFF_FFFF);
    bus_run();
    fabric_reset(3, 1'b0);
    wait_cycles(10);
    foreach (rw[i])
      ahb_expect(rw[i], 32'h0, fields[i]);
    ahb_expect(ADDR_RDATA_LO, 32'h0);
    ahb_expect(ADDR_RDATA_HI, 32'h0);
    ahb_expect(ADDR_STATUS, 32'h200, 32'h3F1);
    ahb_expect(ADDR_ID, ID_VALUE);

    // CMD write while the core is in reset
    fork
      core_reset(40, 1'b0);
      begin
        wait (rst_n === 1'b0);
        #(8.0);
        ahb_expect(ADDR_STATUS, 32'h100, 32'h101);
        ahb_write(ADDR_CMD, OP_NOP, 1'b1);
        ahb_write(ADDR_PREFIX, 32'h5555_0000);
        ahb_expect(ADDR_PREFIX, 32'h5555_0000);
      end
    join
    power_wait(32'hEF, 32'h8B, 3000.0, "power-up by itself after rst_n");
    map_eight();

    ahb_release_edges();
    ahb_arguments_while_busy();
    ahb_answer_against_reset();
  endtask

  // The slave leaves its reset through two flops, so an access on the second hclk edge after
  // hresetn rises is still refused and one on the third is served.
  task automatic ahb_release_edges();
    for (int idle = 0; idle < 2; idle++) begin
      @(negedge hclk);
      #(0.4);
      hresetn = 1'b0;
      repeat (3)
        @(negedge hclk);
      #(0.3);
      hresetn = 1'b1;
      wait_allowed_until = $realtime + 9.0;
      bus.delete();
      for (int i = 0; i < idle; i++)
        bus_add(1'b0, ADDR_ID, 32'h0, 3'd2, 2'd0, 1'b0);
      bus_add(1'b0, ADDR_ID, 32'h0);
      bus_run(1'b1);
      if (bus[idle].error != (idle == 0) || (idle == 1 && bus[idle].rdata !== ID_VALUE))
        fail($sformatf("read of ID on hclk edge %0d after hresetn rose: %s %08h, expected %s", idle + 2,
                       bus[idle].error ? "ERROR" : "OKAY", bus[idle].rdata, idle == 0 ? "ERROR" : "OKAY"));
      repeat (8)
        @(negedge hclk);
    end
  endtask

  // arguments written while a command runs belong to the next command only
  task automatic ahb_arguments_while_busy();
    logic [31:0] first;
    logic [31:0] second;
    int result;
    first = prefix_at(12'h1D6, 0);
    second = prefix_at(12'h5A9, 0);
    cmd_active = 1;
    bus.delete();
    bus_add(1'b1, ADDR_PREFIX, first);
    bus_add(1'b1, ADDR_ROUTE, route_word(24, 16'h1F1F));
    bus_add(1'b1, ADDR_CMD, OP_INSERT);
    bus_add(1'b1, ADDR_PREFIX, second);
    bus_add(1'b1, ADDR_ROUTE, route_word(24, 16'h2E2E));
    bus_run();
    if (bus[2].error)
      fail("INSERT refused");
    commands_issued++;
    command_finish(result, 1'b1);
    expect_result(result, R_INSERTED, "INSERT with its arguments changed behind it");
    routes.add(first, 24, 16'h1F1F);
    cmd_active = 1;
    bus.delete();
    bus_add(1'b1, ADDR_CMD, OP_INSERT);
    bus_run();
    if (bus[0].error)
      fail("INSERT refused");
    commands_issued++;
    command_finish(result, 1'b1);
    expect_result(result, R_INSERTED, "INSERT of the arguments written behind the first");
    routes.add(second, 24, 16'h2E2E);
    entry_check(12'h1D6, 0, 8'h00, word_data(1, 24, first, 16'h1F1F, 0));
    entry_check(12'h5A9, 0, 8'h00, word_data(1, 24, second, 16'h2E2E, 0));
    look_up_route(first, 24, 9);
    look_up_route(second, 24, 9);
    lookups_drain();
  endtask

  // rst_n placed across the end of an ENTRY_READ: the answer that reaches STATUS is either the
  // read with its data or RESET with none
  task automatic ahb_answer_against_reset();
    logic [11:0] target;
    logic [55:0] word;
    bit refused;
    int result;
    int answered;
    int cut;
    target = 12'h2B4;
    word = word_data(1, 24, prefix_at(target, 0), 16'hA5C3, 0);
    answered = 0;
    cut = 0;
    for (int delay = 0; delay < 36; delay++) begin
      command_expect(OP_ENTRY_WRITE, R_OK, 3'b000, 32'h0, 32'h0, location(target, 1), 64'(word));
      command_start(OP_ENTRY_READ, 3'b000, 32'h0, 32'h0, location(target, 1), 64'h0, refused);
      if (refused)
        fail("ENTRY_READ refused");
      wait_cycles(delay);
      core_reset(2, 1'b0);
      command_finish(result, 1'b0);
      if (result == R_OK) begin
        answered++;
        if (last_rdata !== {8'h00, word})
          fail($sformatf("ENTRY_READ answered OK with rst_n %0d cycles after CMD: RDATA %016h, expected %016h",
                         delay, last_rdata, {8'h00, word}));
      end
      else if (result == R_RESET) begin
        cut++;
        if (last_rdata !== 64'h0)
          fail($sformatf("ENTRY_READ answered RESET: RDATA %016h, expected 0", last_rdata));
      end
      else
        fail($sformatf("ENTRY_READ across rst_n: result %s", result_name(result)));
    end
    $display("ENTRY_READ across rst_n: %0d answered, %0d cut", answered, cut);
    if (answered == 0 || cut == 0)
      fail("the rst_n sweep did not straddle the end of the ENTRY_READ");
    power_wait(32'hEF, 32'h8B, 3000.0, "power-up by itself after rst_n");
    map_eight();
  endtask

  // HASH VECTORS
  // targets of six destinations in groups 0 to 5, eight-bank map, and the banks of a /21's copies
  function automatic void hash_check();
    logic [31:0] dest [6];
    logic [71:0] wanted [6];
    logic [11:0] seen;
    dest[0] = 32'h0A01_0203;
    dest[1] = 32'hC0A8_0164;
    dest[2] = 32'hFFFF_FFFF;
    dest[3] = 32'h8000_0001;
    dest[4] = 32'h0000_0000;
    dest[5] = 32'h1234_5678;
    wanted[0] = 72'hD59_4EB_DC4_F2A_801_DBF;
    wanted[1] = 72'h7B5_EF5_B77_22C_12B_807;
    wanted[2] = 72'hAAA_E5D_FAF_FFF_FEB_D57;
    wanted[3] = 72'h655_87F_EEA_D14_8DE_479;
    wanted[4] = 72'h999_C3F_AE2_555_AB8_99A;
    wanted[5] = 72'h2FB_3A9_7CE_BBF_873_888;
    foreach (dest[i])
      for (int g = 0; g < 6; g++)
        for (int four = 0; four < 2; four++) begin
          seen = place(g, dest[i], four[0]);
          if (seen != (wanted[i][12 * (5 - g) +: 12] & (four ? 12'h7FF : 12'hFFF)))
            fail($sformatf("bench hash of %08h in group %0d%s: %03h, expected %03h", dest[i], g,
                           four ? " four-bank" : "", seen, wanted[i][12 * (5 - g) +: 12]));
        end
    if (copy_banks(32'h0A08_0000, 21, 1'b0) != 8'b1000_1110 || copy_banks(32'h0A08_0000, 21, 1'b1) != 8'h0E
        || place(3, copy_prefix(32'h0A08_0000, 21, 2), 1'b0) != 12'h75B)
      fail("bench copies of 10.8.0.0/21 are placed wrongly");
  endfunction

  // MAIN
  initial begin
    #(400000.0);
    fail("watchdog expired");
  end

  // one process per test keeps each one's code apart
  bit test_go = 0;
  bit test_done = 0;

  initial begin
    wait (test_go == 1);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go == 1);
    if (test_name == "banks_off") begin
      test_banks_off();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go == 1);
    if (test_name == "updates") begin
      test_updates();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go == 1);
    if (test_name == "ecc") begin
      test_ecc();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go == 1);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go == 1);
    if (test_name == "power") begin
      test_power();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go == 1);
    if (test_name == "ahb") begin
      test_ahb();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go == 1);
    if (test_name == "buckets") begin
      test_buckets();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go == 1);
    if (!(test_name inside {"workload", "banks_off", "updates", "ecc", "resets", "power", "ahb", "buckets"}))
      fail($sformatf("unknown test %s", test_name));
  end

  initial begin
    test_go = 0;
    test_done = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    lkup_valid = 1'b0;
    lkup_dest = 32'h0;
    lkup_handle = 12'h0;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = 2'd0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 20'h0;
    pm_sw_power_good = 1'b1;
    cycle = 0;
    map_four = 1;
    errors_seen = 0;
    random_left = 0;
    inside_percent = 70;
    lookup_taken = 0;
    next_handle = 12'h0;
    change_serial = 0;
    flush_pending = 0;
    core_checks = 0;
    fabric_checks = 0;
    cmd_active = 0;
    power_active = 0;
    last_cmd_cycle = -1000;
    last_power_cycle = -1000;
    last_result_cycle = -1000;
    accepted_total = 0;
    results_total = 0;
    hits_total = 0;
    exact_total = 0;
    uncontended_total = 0;
    either_total = 0;
    stream_counting = 0;
    stream_count = 0;
    stream_first = 0;
    stream_last = 0;
    stream_issue_sum = 0;
    first_accept_after_reset = -1;
    commands_issued = 0;
    release_hresetn_with_access = 0;
    wait_allowed_until = 0.0;
    reset_release_cycle = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    traffic = new(seed + 500);
    noise = new(seed + 1000);
    ties = new(seed + 1500);
    routes = new();
    places = new(seed);
    started = 1;
    $display("test %s seed %0d clk high %0.3f ns low %0.3f ns", test_name, seed, clk_high_ns, clk_low_ns);
    hash_check();

    test_go = 1;
    wait (test_done == 1);
    lookups_drain();

    if (pending.size() != 0)
      fail($sformatf("%0d lookups without a result", pending.size()));
    if (results_total == 0 || uncontended_total == 0)
      fail("no uncontended lookup was checked");
    $display("lookups %0d, results %0d, hits %0d, exact latency %0d, uncontended %0d, across a change %0d",
             accepted_total, results_total, hits_total, exact_total, uncontended_total, either_total);
    $display("commands %0d, %0d cycles, %0t ps", commands_issued, cycle, $time);
    $display("BENCH PASS");
    $finish;
  end

endmodule
