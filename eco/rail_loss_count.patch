diff --git a/model/lpm_model.py b/model/lpm_model.py
index 7113abf..4f87ce9 100644
--- a/model/lpm_model.py
+++ b/model/lpm_model.py
@@ -10,6 +10,7 @@ PROBES = 6
 SPILL_WORDS = 5
 MAX_SPILL = 16
 COUNTER_MAX = 0xFFFF
+LOSS_MAX = 0xFF
 
 DATA_MASK = (1 << 56) - 1
 WORD_MASK = (1 << 64) - 1
@@ -425,6 +426,11 @@ STATUS_TO_RESULT = {ST_OK: OK, ST_UNCORRECTABLE: UNCORRECTABLE_RESULT}
 # POWER STATES
 (PS_OFF, PS_UP_WAIT_GOOD, PS_UP_RESET, PS_UP_SWEEP, PS_ON, PS_DOWN_MAP, PS_DOWN_WAIT_GOOD) = range(7)
 
+# a fall of power good in these states is an unrequested loss of the rail
+POWERED_STATES = (PS_UP_RESET, PS_UP_SWEEP, PS_ON, PS_DOWN_MAP)
+# the reset of banks 4 to 7 is asserted in these
+RESET_STATES = (PS_OFF, PS_UP_WAIT_GOOD, PS_UP_RESET, PS_DOWN_WAIT_GOOD)
+
 LookupResult = collections.namedtuple("LookupResult", "hit next_hop length")
 
 
@@ -436,6 +442,11 @@ def route_word(length, next_hop=0):
     return ((next_hop & 0xFFFF) << 16) | (length & 0x3F)
 
 
+def ext_register(rdata_ext):
+    # RDATA_EXT as read on the bus: loss count, victim valid and owner
+    return ((rdata_ext >> 13) & 0xFF) << 24 | ((rdata_ext >> 12) & 1) << 16 | (rdata_ext & 0xFFF)
+
+
 def pick(default, statuses, precedence):
     for status in precedence:
         if status in statuses:
@@ -448,6 +459,10 @@ class LpmModel:
         self.entries = entries
         self.hash_function = hash_function
         self.before_copy = None
+        self.during_clear = None
+        self.hold = set()
+        self.manager_follows = True
+        self.answer = (0, 0, 0)
         self.banks = [Bank(number, entries) for number in range(BANKS)]
         self.victims = VictimTable()
         self.reset(power_good)
@@ -459,37 +474,70 @@ class LpmModel:
         self.uncorrectable = 0
         self.refused_inserts = 0
         self.spilled_inserts = 0
+        self.rail_losses = 0
         self.map_four = True
         self.down_blocked = False
         self.off_request = False
         self.power_good = power_good
         for bank in self.banks[:4]:
             bank.sweep()
-        self.state = PS_OFF
-        for bank in self.banks[4:]:
-            bank.power_off()
-        if power_good:
-            self._power_up()
-
-    def _power_up(self):
-        self.victims.clear_banks(range(4, 8))
-        for bank in self.banks[4:]:
-            bank.sweep()
-        self.state = PS_ON
+        self._enter(PS_OFF)
+        self._run()
+
+    # SEQUENCER
+    # The steps follow one another at once, except in a state that a test holds, and the power
+    # manager answers a request at once unless manager_follows is cleared.
+    def _enter(self, state):
+        self.state = state
+        if state != PS_ON:
+            self.map_four = True
+        if state in RESET_STATES:
+            self.victims.clear_banks(range(4, 8))
+        if state == PS_OFF:
+            for bank in self.banks[4:]:
+                bank.power_off()
+        if state == PS_UP_SWEEP:
+            for bank in self.banks[4:]:
+                bank.sweep()
+        if state == PS_DOWN_WAIT_GOOD:
+            self.off_request = True
+
+    def _next_state(self):
+        if self.state == PS_OFF and self.power_good and not self.off_request:
+            return PS_UP_RESET
+        if self.state == PS_UP_WAIT_GOOD and self.power_good:
+            return PS_UP_RESET
+        if self.state == PS_DOWN_WAIT_GOOD and not self.power_good:
+            return PS_OFF
+        steps = {PS_UP_RESET: PS_UP_SWEEP, PS_UP_SWEEP: PS_ON, PS_DOWN_MAP: PS_DOWN_WAIT_GOOD}
+        return steps.get(self.state, self.state)
+
+    def _run(self):
+        while self.state not in self.hold:
+            following = self._next_state()
+            if following == self.state:
+                break
+            self._enter(following)
 
-    def _power_down(self):
-        self.map_four = True
-        self.victims.clear_banks(range(4, 8))
-        for bank in self.banks[4:]:
-            bank.power_off()
-        self.state = PS_OFF
+    def release(self):
+        self.hold = set()
+        self._run()
 
     def set_power_good(self, level):
         self.power_good = level
-        if not level and self.state not in (PS_OFF, PS_DOWN_WAIT_GOOD):
-            self._power_down()
-        elif level and self.state == PS_OFF and not self.off_request:
-            self._power_up()
+        if not level and self.state in POWERED_STATES:
+            self.rail_losses = min(self.rail_losses + 1, LOSS_MAX)
+            self._enter(PS_OFF)
+        self._run()
+
+    # AHB SIDE
+    # hresetn alone clears the result and read-data registers and leaves the core alone.
+    def fabric_reset(self):
+        self.answer = (0, 0, 0)
+
+    @property
+    def rdata_ext_register(self):
+        return ext_register(self.answer[2])
 
     @property
     def banks_on(self):
@@ -499,7 +547,7 @@ class LpmModel:
         return bank < 4 or self.banks_on
 
     def _bank_in_reset(self, bank):
-        return bank >= 4 and not self.banks_on
+        return bank >= 4 and self.state in RESET_STATES
 
     # TARGETS
     def target(self, group, dest, map_four):
@@ -609,26 +657,35 @@ class LpmModel:
         elif opcode == CMD_POWER_DOWN:
             result = REFUSED
             if self.state == PS_ON and not self.down_blocked:
-                self.off_request = True
-                self._power_down()
-                self.power_good = False
+                self._enter(PS_DOWN_MAP)
+                self._run()
+                if self.state == PS_DOWN_WAIT_GOOD and self.manager_follows:
+                    self.set_power_good(False)
                 result = OK
         elif opcode == CMD_POWER_UP:
             result = REFUSED
             if self.state == PS_OFF:
                 self.off_request = False
-                self.power_good = True
-                self._power_up()
+                self._enter(PS_UP_WAIT_GOOD)
+                self._run()
+                if self.state == PS_UP_WAIT_GOOD and self.manager_follows:
+                    self.set_power_good(True)
                 result = OK
         elif opcode == CMD_COUNTERS:
             rdata = ((self.refused_inserts << 16 | self.spilled_inserts) << 32
                      | self.uncorrectable << 16 | self.corrected)
+            rdata_ext = self.rail_losses << 13
             if clear:
                 self.corrected = self.uncorrectable = 0
                 self.refused_inserts = self.spilled_inserts = 0
+                self.rail_losses = 0
+                # an event in the cycle of the clear is kept
+                if self.during_clear is not None:
+                    self.during_clear(self)
             result = OK
         else:
             result = BAD_COMMAND
+        self.answer = (result, rdata, rdata_ext)
         return result, rdata, rdata_ext
 
     def _route_error(self, prefix, length):
diff --git a/model/test_model.py b/model/test_model.py
index bfbb52f..5b45925 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -703,6 +703,196 @@ class SpreadCopyTest(unittest.TestCase):
         self.assertEqual({model.lookup(d) for d in covered(prefix, 21)}, {(0, 0, 0)})
 
 
+# UNREQUESTED LOSSES OF THE RAIL
+def losses(model, clear=False):
+    result, _, ext = model.command(m.CMD_COUNTERS | (m.FLAG_CLEAR if clear else 0))
+    assert result == m.OK
+    return m.ext_register(ext) >> 24
+
+
+class RailLossTest(unittest.TestCase):
+    def held_in(self, state):
+        model = m.LpmModel(power_good=False)
+        model.hold = {state}
+        model.set_power_good(True)
+        self.assertEqual(model.state, state)
+        return model
+
+    def test_loss_in_each_powered_state(self):
+        for state in (m.PS_UP_RESET, m.PS_UP_SWEEP):
+            model = self.held_in(state)
+            model.set_power_good(False)
+            self.assertEqual((model.state, losses(model)), (m.PS_OFF, 1), state)
+        model = m.LpmModel()
+        model.set_power_good(False)
+        self.assertEqual((model.state, losses(model)), (m.PS_OFF, 1))
+        model = m.LpmModel()
+        model.simple(m.CMD_MAP_EIGHT)
+        model.hold = {m.PS_DOWN_MAP}
+        self.assertEqual(model.simple(m.CMD_POWER_DOWN), m.OK)
+        self.assertEqual(model.state, m.PS_DOWN_MAP)
+        model.set_power_good(False)
+        self.assertEqual((model.state, losses(model)), (m.PS_OFF, 1))
+        self.assertFalse(model.off_request)
+
+        # the off request never rose, so the banks come back by themselves
+        model.release()
+        model.set_power_good(True)
+        self.assertEqual((model.state, losses(model)), (m.PS_ON, 1))
+
+    def test_fall_in_up_wait_good(self):
+        # the rail is back before POWER_UP and falls again before the sequencer has seen it
+        model = m.LpmModel()
+        self.assertEqual(model.simple(m.CMD_POWER_DOWN), m.OK)
+        model.set_power_good(True)
+        self.assertEqual(model.state, m.PS_OFF)
+        model.hold = {m.PS_UP_WAIT_GOOD}
+        self.assertEqual(model.simple(m.CMD_POWER_UP), m.OK)
+        model.set_power_good(False)
+        self.assertEqual((model.state, losses(model)), (m.PS_UP_WAIT_GOOD, 0))
+        model.release()
+        model.set_power_good(True)
+        self.assertEqual((model.state, losses(model)), (m.PS_ON, 0))
+
+        # a fall one step later, in UP_RESET, is a loss
+        model = m.LpmModel()
+        model.simple(m.CMD_POWER_DOWN)
+        model.set_power_good(True)
+        model.hold = {m.PS_UP_RESET}
+        model.simple(m.CMD_POWER_UP)
+        self.assertEqual(model.state, m.PS_UP_RESET)
+        model.set_power_good(False)
+        self.assertEqual((model.state, losses(model)), (m.PS_OFF, 1))
+
+    def test_requested_and_idle_falls_count_none(self):
+        model = m.LpmModel(power_good=False)
+        model.set_power_good(False)
+        model.set_power_good(True)
+        self.assertEqual(losses(model), 0)
+        model.simple(m.CMD_MAP_EIGHT)
+        self.assertEqual(model.simple(m.CMD_POWER_DOWN), m.OK)
+        self.assertEqual((model.state, model.power_good), (m.PS_OFF, False))
+        self.assertEqual(model.simple(m.CMD_POWER_UP), m.OK)
+        self.assertEqual((model.state, losses(model)), (m.PS_ON, 0))
+
+        # the requested fall arrives while DOWN_WAIT_GOOD waits for it
+        model.manager_follows = False
+        model.simple(m.CMD_POWER_DOWN)
+        self.assertEqual(model.state, m.PS_DOWN_WAIT_GOOD)
+        model.set_power_good(False)
+        self.assertEqual((model.state, losses(model)), (m.PS_OFF, 0))
+
+    def test_saturation(self):
+        model = m.LpmModel()
+        model.set_power_good(False)
+        model.hold = {m.PS_UP_RESET}
+        seen = {}
+        for count in range(2, 258):
+            model.set_power_good(True)
+            model.set_power_good(False)
+            if count >= 254:
+                seen[count] = losses(model)
+        self.assertEqual(seen, {254: 254, 255: 255, 256: 255, 257: 255})
+        self.assertEqual(losses(model, clear=True), 255)
+        self.assertEqual(losses(model), 0)
+
+    def test_loss_against_a_clear(self):
+        # before the clear cycle the loss is returned and cleared, in it the loss is kept
+        model = m.LpmModel()
+        model.set_power_good(False)
+        self.assertEqual(losses(model, clear=True), 1)
+        self.assertEqual(losses(model), 0)
+        model.set_power_good(True)
+        model.during_clear = lambda model: model.set_power_good(False)
+        self.assertEqual(losses(model, clear=True), 0)
+        model.during_clear = None
+        self.assertEqual(losses(model), 1)
+
+    def test_resets(self):
+        model = m.LpmModel()
+        for _ in range(3):
+            model.set_power_good(False)
+            model.set_power_good(True)
+        self.assertEqual(losses(model), 3)
+        model.reset()
+        self.assertEqual(losses(model), 0)
+
+        # hresetn alone, with one more loss while it is low
+        model.set_power_good(False)
+        model.set_power_good(True)
+        self.assertEqual(losses(model), 1)
+        self.assertEqual(model.rdata_ext_register, 1 << 24)
+        model.set_power_good(False)
+        model.fabric_reset()
+        self.assertEqual(model.rdata_ext_register, 0)
+        self.assertEqual(losses(model), 2)
+
+    def test_count_only_in_counters(self):
+        model = m.LpmModel()
+        model.set_power_good(False)
+        model.set_power_good(True)
+        model.command(m.CMD_VICTIM_WRITE, prefix=ip("10.0.0.0"), route=m.route_word(8, 1), location=2,
+                      data=(1 << 16) | 0x123)
+        self.assertEqual(losses(model), 1)
+        for opcode in (m.CMD_NOP, m.CMD_MAP_FOUR, m.CMD_ENTRY_READ):
+            self.assertEqual(model.command(opcode)[2], 0)
+        model.command(m.CMD_VICTIM_READ, location=2)
+        self.assertEqual(model.rdata_ext_register, (1 << 16) | 0x123)
+
+    def test_power_run(self):
+        # the counts that the bench's power test reads, step by step
+        model = m.LpmModel(power_good=False)
+        model.set_power_good(True)
+        model.simple(m.CMD_MAP_EIGHT)
+        counts = [losses(model)]
+
+        # POWER_DOWN and POWER_UP with commands between
+        model.simple(m.CMD_POWER_DOWN)
+        model.simple(m.CMD_POWER_UP)
+        model.simple(m.CMD_MAP_EIGHT)
+        counts.append(losses(model))
+
+        # rst_n while the power manager has not answered a POWER_DOWN, whose fall comes late
+        model.manager_follows = False
+        model.simple(m.CMD_POWER_DOWN)
+        model.reset()
+        model.manager_follows = True
+        self.assertEqual(model.state, m.PS_ON)
+        model.set_power_good(False)
+        model.set_power_good(True)
+        counts.append(losses(model, clear=True))
+
+        # a loss in ON with lookups running
+        model.simple(m.CMD_MAP_EIGHT)
+        model.lookup(ip("10.1.2.3"))
+        model.set_power_good(False)
+        model.lookup(ip("10.1.2.3"))
+        model.set_power_good(True)
+        counts.append(losses(model, clear=True))
+
+        # three rounds of power-down, power-up and a loss in ON
+        for _ in range(3):
+            model.simple(m.CMD_MAP_EIGHT)
+            model.simple(m.CMD_POWER_DOWN)
+            model.simple(m.CMD_POWER_UP)
+            model.simple(m.CMD_MAP_EIGHT)
+            model.set_power_good(False)
+            model.set_power_good(True)
+        counts.append(losses(model, clear=True))
+
+        # nine losses during commands of a route with copies in both halves
+        model.simple(m.CMD_MAP_EIGHT)
+        prefix = spread_route(model)
+        for _ in range(9):
+            drop_power_good_at_copy(model, 2)
+            self.assertEqual(model.insert(prefix, 21, 5), m.BANK_OFF)
+            model.before_copy = None
+            model.set_power_good(True)
+            model.simple(m.CMD_MAP_EIGHT)
+        counts.append(losses(model, clear=True))
+        self.assertEqual(counts, [0, 0, 1, 1, 3, 9])
+
+
 # POWER GOOD LOST DURING A COMMAND
 class PowerGoodLostTest(unittest.TestCase):
     def setUp(self):
diff --git a/rtl/lpm_ahb.v b/rtl/lpm_ahb.v
index 72655af..bd28f63 100644
--- a/rtl/lpm_ahb.v
+++ b/rtl/lpm_ahb.v
@@ -27,7 +27,7 @@ module lpm_ahb (
     input             cmd_done,
     input       [3:0] cmd_result,
     input      [63:0] cmd_rdata,
-    input      [15:0] cmd_rdata_ext,
+    input      [20:0] cmd_rdata_ext,
 
     // CORE STATUS LEVELS
     input             core_ready,
@@ -100,6 +100,7 @@ reg [31:0] rdata_low;
 reg [31:0] rdata_high;
 reg        rdata_valid;
 reg [11:0] rdata_owner;
+reg  [7:0] rdata_lost;
 
 // AHB SIDE OF THE CROSSING
 reg        launch;
@@ -119,7 +120,7 @@ reg [63:0] payload_data;
 // Held while ack is high. No reset, so a core reset never changes an answer in capture.
 reg  [3:0] answer_result;
 reg [63:0] answer_rdata;
-reg [12:0] answer_ext;
+reg [20:0] answer_ext;
 
 // DATA PHASE
 reg        data_valid;
@@ -177,7 +178,7 @@ always @* begin
             WORD_RDATA_LO: hrdata = rdata_low;
             WORD_RDATA_HI: hrdata = rdata_high;
             WORD_POWER: hrdata = {24'b0, power_sync};
-            WORD_RDATA_EXT: hrdata = {15'b0, rdata_valid, 4'b0, rdata_owner};
+            WORD_RDATA_EXT: hrdata = {rdata_lost, 7'b0, rdata_valid, 4'b0, rdata_owner};
             default: hrdata = 32'b0;
         endcase
     end
@@ -238,6 +239,7 @@ always @(posedge hclk) begin
         rdata_high <= 32'b0;
         rdata_valid <= 1'b0;
         rdata_owner <= 12'b0;
+        rdata_lost <= 8'b0;
     end else begin
         launch <= start;
         if (launch) begin
@@ -249,6 +251,7 @@ always @(posedge hclk) begin
             rdata_high <= answer_rdata[63:32];
             rdata_valid <= answer_ext[12];
             rdata_owner <= answer_ext[11:0];
+            rdata_lost <= answer_ext[20:13];
         end
         if (req && ack_sync) begin
             drain <= 3'd4;
@@ -348,11 +351,11 @@ always @(posedge clk) begin
     if (!rst && answer_reset) begin
         answer_result <= RESULT_RESET;
         answer_rdata <= 64'b0;
-        answer_ext <= 13'b0;
+        answer_ext <= 21'b0;
     end else if (!rst && answer_done) begin
         answer_result <= cmd_result;
         answer_rdata <= cmd_rdata;
-        answer_ext <= cmd_rdata_ext[12:0];
+        answer_ext <= cmd_rdata_ext;
     end
 end
 
diff --git a/rtl/lpm_power_ctrl.v b/rtl/lpm_power_ctrl.v
index a35275d..6c61234 100644
--- a/rtl/lpm_power_ctrl.v
+++ b/rtl/lpm_power_ctrl.v
@@ -24,7 +24,8 @@ module lpm_power_ctrl (
     output           bank_reset_high,
     input            init_done_high,
     output reg       banks_on,
-    output reg [2:0] state
+    output reg [2:0] state,
+    output           rail_lost              // power good fell without a power-down
 );
 
 // STATES
@@ -156,5 +157,6 @@ end
 // open onto a collapsing rail. In scan shift the clamps open whenever power good is high.
 assign clamp_open = (clamp_enable | scan_mode) & pg_sync;
 assign bank_reset_high = reset_hold & ~scan_mode;
+assign rail_lost = power_lost;
 
 endmodule
diff --git a/rtl/lpm_update.v b/rtl/lpm_update.v
index 9259da0..1f518b9 100644
--- a/rtl/lpm_update.v
+++ b/rtl/lpm_update.v
@@ -14,7 +14,7 @@ module lpm_update (
     output reg        cmd_done,
     output reg  [3:0] cmd_result,
     output reg [63:0] cmd_rdata,
-    output reg [15:0] cmd_rdata_ext,
+    output reg [20:0] cmd_rdata_ext,
 
     // PARTITION REQUESTS
     output reg [15:0] upd_reserve,
@@ -40,6 +40,7 @@ module lpm_update (
     input             pwr_refused,
     output reg        down_blocked,
     input       [7:0] bank_reset,
+    input             rail_lost,
 
     // ERROR COUNTS
     input       [3:0] ecc_corrected_inc,
@@ -187,6 +188,7 @@ reg  [15:0] count_corrected;
 reg  [15:0] count_uncorrectable;
 reg  [15:0] count_refused;
 reg  [15:0] count_spilled;
+reg   [7:0] count_lost;                 // unrequested losses of the switched rail
 
 wire is_insert = cmd_op == OP_INSERT;
 wire is_delete = cmd_op == OP_DELETE;
@@ -359,7 +361,7 @@ always @(posedge clk) begin
         cmd_done <= 1'b0;
         cmd_result <= RESULT_OK;
         cmd_rdata <= 64'b0;
-        cmd_rdata_ext <= 16'b0;
+        cmd_rdata_ext <= 21'b0;
         upd_reserve <= 16'b0;
         upd_req_valid <= 1'b0;
         upd_req_load <= 1'b0;
@@ -403,7 +405,7 @@ always @(posedge clk) begin
             ST_IDLE: begin
                 if (cmd_valid) begin
                     cmd_rdata <= 64'b0;
-                    cmd_rdata_ext <= 16'b0;
+                    cmd_rdata_ext <= 21'b0;
                     state <= ST_READY;
                 end
             end
@@ -469,7 +471,7 @@ always @(posedge clk) begin
                     end
                     OP_VICTIM_READ: begin
                         cmd_rdata <= {victim_read_next_hop, 10'b0, victim_read_length, victim_read_prefix};
-                        cmd_rdata_ext <= {3'b0, victim_read_valid, victim_read_owner};
+                        cmd_rdata_ext <= {8'b0, victim_read_valid, victim_read_owner};
                         cmd_result <= RESULT_OK;
                         cmd_done <= 1'b1;
                         state <= ST_IDLE;
@@ -492,6 +494,7 @@ always @(posedge clk) begin
                     end
                     OP_COUNTERS: begin
                         cmd_rdata <= {count_refused, count_spilled, count_uncorrectable, count_corrected};
+                        cmd_rdata_ext[20:13] <= count_lost;
                         cmd_result <= RESULT_OK;
                         cmd_done <= 1'b1;
                         state <= ST_IDLE;
@@ -767,6 +770,7 @@ wire [15:0] raised_refused = saturated_sum(count_refused, 4'd1);
 wire [15:0] raised_spilled = saturated_sum(count_spilled, 4'd1);
 wire [15:0] kept_refused = refused_insert ? raised_refused : count_refused;
 wire [15:0] kept_spilled = spilled_insert ? raised_spilled : count_spilled;
+wire  [7:0] kept_lost = rail_lost & ~&count_lost ? count_lost + 8'd1 : count_lost;
 
 always @(posedge clk) begin
     if (rst) begin
@@ -776,6 +780,7 @@ always @(posedge clk) begin
         count_uncorrectable <= 16'b0;
         count_refused <= 16'b0;
         count_spilled <= 16'b0;
+        count_lost <= 8'b0;
     end else begin
         corrected_inc <= ecc_corrected_inc;
         uncorrectable_inc <= ecc_uncorrectable_inc;
@@ -783,6 +788,7 @@ always @(posedge clk) begin
         count_uncorrectable <= clear_counts ? {12'b0, uncorrectable_inc} : kept_uncorrectable;
         count_refused <= clear_counts ? {15'b0, refused_insert} : kept_refused;
         count_spilled <= clear_counts ? {15'b0, spilled_insert} : kept_spilled;
+        count_lost <= clear_counts ? {7'b0, rail_lost} : kept_lost;
     end
 end
 
diff --git a/rtl/palila_lpm.v b/rtl/palila_lpm.v
index c1b8b54..544b5cb 100644
--- a/rtl/palila_lpm.v
+++ b/rtl/palila_lpm.v
@@ -78,7 +78,7 @@ wire [63:0]  cmd_data;
 wire         cmd_done;
 wire [3:0]   cmd_result;
 wire [63:0]  cmd_rdata;
-wire [15:0]  cmd_rdata_ext;
+wire [20:0]  cmd_rdata_ext;
 
 wire [15:0]  upd_reserve;
 wire         upd_req_valid;
@@ -105,6 +105,7 @@ wire         clock_stop;
 wire         bank_reset_high;
 wire         banks_on;
 wire [2:0]   power_state;
+wire         rail_lost;
 wire         inflight_high;
 wire         init_done_high;
 
@@ -695,6 +696,7 @@ lpm_update u_update (
     .pwr_refused(pwr_refused),
     .down_blocked(down_blocked),
     .bank_reset(bank_reset_q),
+    .rail_lost(rail_lost),
     .ecc_corrected_inc(ecc_corrected_inc),
     .ecc_uncorrectable_inc(ecc_uncorrectable_inc),
     .lkp_key_valid(lkp_key_valid),
@@ -724,7 +726,8 @@ lpm_power_ctrl u_power_ctrl (
     .bank_reset_high(bank_reset_high),
     .init_done_high(init_done_high),
     .banks_on(banks_on),
-    .state(power_state)
+    .state(power_state),
+    .rail_lost(rail_lost)
 );
 
 // AHB-LITE SLAVE AND COMMAND CROSSING
diff --git a/tb/palila_lpm_tb.sv b/tb/palila_lpm_tb.sv
index 3023472..233d5fa 100644
--- a/tb/palila_lpm_tb.sv
+++ b/tb/palila_lpm_tb.sv
@@ -85,6 +85,8 @@ module palila_lpm_tb;
   bit          core_checks = 0;                 // outputs judged once rst_n has acted
   bit          fabric_checks = 0;               // and once hresetn has
   bit          verbose;
+  bit          loss_checks = 1;                 // rail loss count read in the power test
+  bit          loss_cases = 1;                  // and its own cases at the end of it
 
   // CLOCKS
   real clk_high_ns;
@@ -638,12 +640,14 @@ module palila_lpm_tb;
 
   // COMMANDS
   int          commands_issued;
+  int          started_op;
   logic [63:0] last_rdata;
   logic [31:0] last_rdata_ext;
 
   task automatic command_start(int op, logic [2:0] flags, logic [31:0] prefix, logic [31:0] route,
                                logic [15:0] loc, logic [63:0] data, output bit refused);
     cmd_active = 1;
+    started_op = op;
     bus.delete();
     bus_add(1'b1, ADDR_PREFIX, prefix);
     bus_add(1'b1, ADDR_ROUTE, route);
@@ -684,6 +688,9 @@ module palila_lpm_tb;
     bus_run();
     last_rdata = {bus[1].rdata, bus[0].rdata};
     last_rdata_ext = bus[2].rdata;
+    if (started_op != OP_COUNTERS && last_rdata_ext[31:24] !== 8'h00)
+      fail($sformatf("RDATA_EXT %08h after opcode %0d: a rail loss count outside COUNTERS", last_rdata_ext,
+                     started_op));
     cmd_active = 0;
   endtask
 
@@ -2977,6 +2984,294 @@ module palila_lpm_tb;
     end
   endtask
 
+  // RAIL LOSS COUNT
+  // COUNTERS returns the unrequested losses of the switched rail in RDATA_EXT[31:24]. The cases below
+  // run without lookups, with the power manager answering fast, and leave banks 4 to 7 on.
+  int loss_flip;                       // first offset whose loss a clear left in the count
+  int loss_trials;                     // COUNTERS with clear against a loss
+  int down_falls [3];                  // before POWER_DOWN, in DOWN_MAP, in DOWN_WAIT_GOOD
+  int up_falls [2];                    // leaving UP_WAIT_GOOD waiting, after it
+  string losses_read = "";             // counts checked in the power test's own steps
+
+  task automatic loss_read(bit clear, output int count);
+    command_expect(OP_COUNTERS, R_OK, {clear, 2'b00});
+    if (last_rdata_ext[23:0] !== 24'h0)
+      fail($sformatf("RDATA_EXT %08h after COUNTERS", last_rdata_ext));
+    count = int'(last_rdata_ext[31:24]);
+  endtask
+
+  task automatic loss_expect(int wanted, bit clear = 0);
+    int count;
+    loss_read(clear, count);
+    if (count != wanted)
+      fail($sformatf("COUNTERS: %0d rail losses, expected %0d", count, wanted));
+  endtask
+
+  task automatic loss_step(int wanted, bit clear = 0);
+    loss_expect(wanted, clear);
+    losses_read = {losses_read, $sformatf(" %0d", wanted)};
+  endtask
+
+  // The bus returns in the data phase of the CMD write, whose request rises on the second hclk edge after,
+  // and the next clk edge takes it into the core. Offsets count from that clk edge, so that every trial sees
+  // the same crossing delay.
+  task automatic offset_wait(int offset);
+    repeat (2)
+      @(posedge hclk);
+    @(posedge clk);
+    wait_cycles(offset);
+  endtask
+
+  task automatic rail_fall(string what);
+    map_four = 1;
+    pm_set(1'b0);
+    power_wait(32'hEF, 32'h02, 400.0, what);
+  endtask
+
+  task automatic rail_return();
+    pm_set(1'b1);
+    power_wait(32'hEF, 32'h8B, 3000.0, "power-up by itself when power good returns");
+  endtask
+
+  // One loss in ON, one in UP_RESET with power good back for 6 of its 16 cycles, and one in UP_SWEEP.
+  // Power good low in OFF and its return count nothing.
+  task automatic loss_each_state();
+    loss_expect(0);
+    rail_fall("OFF after power good fell in ON");
+    loss_expect(1, 1'b1);
+    pm_set(1'b1);
+    wait_cycles(6);
+    rail_fall("OFF after power good fell in UP_RESET");
+    loss_expect(1, 1'b1);
+    pm_set(1'b1);
+    power_wait(32'hE0, 32'h60, 400.0, "UP_SWEEP after power good returned");
+    rail_fall("OFF after power good fell in UP_SWEEP");
+    loss_expect(1, 1'b1);
+    wait_cycles(50);
+    rail_return();
+    loss_expect(0);
+  endtask
+
+  // Power good falls at each clk cycle from the end of the CMD write of a COUNTERS with clear until two
+  // cycles past the first loss that the clear leaves. Either the COUNTERS returns the loss and clears it,
+  // or the loss is left in the count.
+  task automatic loss_against_clear();
+    bit seen_returned;
+    bit seen_left;
+    bit refused;
+    int result;
+    int returned;
+    int left;
+    seen_returned = 0;
+    seen_left = 0;
+    loss_flip = -1;
+    loss_trials = 0;
+    for (int offset = 0; offset < 40 && (loss_flip < 0 || offset <= loss_flip + 2); offset++) begin
+      loss_trials++;
+      command_start(OP_COUNTERS, 3'b100, 32'h0, 32'h0, 16'h0, 64'h0, refused);
+      if (refused)
+        fail("COUNTERS refused");
+      offset_wait(offset);
+      map_four = 1;
+      pm_set(1'b0);
+      command_finish(result);
+      expect_result(result, R_OK, "COUNTERS with clear");
+      returned = int'(last_rdata_ext[31:24]);
+      rail_return();
+      loss_read(1'b1, left);
+      if (returned + left != 1)
+        fail($sformatf("loss %0d cycles after a COUNTERS with clear: %0d returned and %0d left, expected one",
+                       offset, returned, left));
+      if (returned == 1)
+        seen_returned = 1;
+      else begin
+        seen_left = 1;
+        if (loss_flip < 0)
+          loss_flip = offset;
+      end
+    end
+    if (!seen_returned || !seen_left)
+      fail("the losses did not straddle the clear");
+  endtask
+
+  // Power good falls around the acceptance of POWER_DOWN in the eight-bank map, where DOWN_MAP lasts two
+  // cycles without lookups. A fall before it gives REFUSED and a loss, a fall in DOWN_MAP gives OK and a
+  // loss, and a fall in DOWN_WAIT_GOOD ends the power-down and counts nothing.
+  task automatic loss_against_power_down();
+    bit refused;
+    int result;
+    int count;
+    int kind;
+    down_falls = '{0, 0, 0};
+    for (int offset = loss_flip > 1 ? loss_flip - 1 : 0;
+         offset < loss_flip + 20 && (down_falls[0] == 0 || down_falls[1] == 0 || down_falls[2] == 0); offset++) begin
+      map_eight();
+      off_req_allowed = 1;
+      command_start(OP_POWER_DOWN, 3'b000, 32'h0, 32'h0, 16'h0, 64'h0, refused);
+      if (refused)
+        fail("POWER_DOWN refused");
+      offset_wait(offset);
+      map_four = 1;
+      pm_set(1'b0);
+      command_finish(result);
+      loss_read(1'b1, count);
+      if (result == R_REFUSED && count == 1)
+        kind = 0;
+      else if (result == R_OK && count == 1)
+        kind = 1;
+      else if (result == R_OK && count == 0)
+        kind = 2;
+      else
+        fail($sformatf("loss %0d cycles after POWER_DOWN: %s with %0d losses", offset, result_name(result), count));
+      down_falls[kind]++;
+      if (kind == 2) begin
+        power_wait(32'hEF, 32'h06, 400.0, "OFF after the requested fall");
+        command_expect(OP_POWER_UP, R_OK);
+      end
+      else
+        pm_set(1'b1);
+      off_req_allowed = 0;
+      off_req_grace_until = $realtime + 40.0;
+      power_wait(32'hEF, 32'h8B, 3000.0, "ON again after a fall around POWER_DOWN");
+    end
+    if (down_falls[1] == 0)
+      fail("no fall of power good met DOWN_MAP");
+    if (down_falls[0] == 0 || down_falls[2] == 0)
+      fail("the falls did not straddle the power-down");
+  endtask
+
+  // The rail returns after a power-down while the off request is still high, so the sequencer stays in
+  // OFF, and power good falls again around the acceptance of POWER_UP. A fall that leaves the sequencer
+  // waiting in UP_WAIT_GOOD counts nothing, one after it went on to UP_RESET is a loss, and either way it
+  // comes up when the power manager raises power good again.
+  task automatic loss_against_power_up();
+    logic [31:0] value;
+    bit refused;
+    int result;
+    int count;
+    up_falls = '{0, 0};
+    for (int offset = loss_flip > 1 ? loss_flip - 1 : 0;
+         offset < loss_flip + 20 && (up_falls[0] == 0 || up_falls[1] == 0); offset++) begin
+      power_down();
+      pm_set(1'b1);
+      power_wait(32'hEF, 32'h0E, 400.0, "OFF with power good back and the off request high");
+      command_start(OP_POWER_UP, 3'b000, 32'h0, 32'h0, 16'h0, 64'h0, refused);
+      if (refused)
+        fail("POWER_UP refused");
+      offset_wait(offset);
+      pm_set(1'b0);
+      command_finish(result);
+      expect_result(result, R_OK, "POWER_UP against a fall of power good");
+      off_req_allowed = 0;
+      off_req_grace_until = $realtime + 40.0;
+      power_read(value);
+      power_wait(32'hEF, 32'h8B, 3000.0, "ON after a fall around POWER_UP");
+      loss_read(1'b1, count);
+      if (count > 1 || (count == 0) != (value[7:5] == 3'd1))
+        fail($sformatf("fall %0d cycles after POWER_UP: POWER %02h, %0d losses", offset, value[7:0], count));
+      else
+        up_falls[count]++;
+    end
+    if (up_falls[0] == 0 || up_falls[1] == 0)
+      fail("the falls did not straddle UP_WAIT_GOOD");
+  endtask
+
+  // The first loss is in ON and the others in UP_RESET, with power good high for 3 cycles and low for 2.
+  task automatic loss_saturation();
+    loss_expect(0);
+    map_four = 1;
+    pm_set(1'b0);
+    wait_cycles(3);
+    for (int losses = 2; losses <= 256; losses++) begin
+      pm_set(1'b1);
+      wait_cycles(3);
+      pm_set(1'b0);
+      wait_cycles(2);
+      if (losses >= 254)
+        loss_expect(losses > 255 ? 255 : losses);
+    end
+    loss_expect(255, 1'b1);
+    loss_expect(0);
+    rail_return();
+  endtask
+
+  // COUNTERS written from the first hclk cycle after a reset, and again until it is taken. With ext_zero,
+  // RDATA_EXT must still read 0 while it runs.
+  task automatic counters_first(bit ext_zero, output int count);
+    logic [31:0] value;
+    int result;
+    do begin
+      bus.delete();
+      bus_add(1'b1, ADDR_CMD, 32'(OP_COUNTERS));
+      bus_run(1'b1);
+    end while (bus[0].error);
+    cmd_active = 1;
+    started_op = OP_COUNTERS;
+    commands_issued++;
+    if (ext_zero) begin
+      do_ahb_read(ADDR_RDATA_EXT, value);
+      if (value !== 32'h0)
+        fail($sformatf("RDATA_EXT %08h after hresetn, before the next COUNTERS answered", value));
+    end
+    command_finish(result);
+    expect_result(result, R_OK, "COUNTERS after a reset");
+    count = int'(last_rdata_ext[31:24]);
+  endtask
+
+  // rst_n alone clears the count. hresetn alone keeps it, with a loss made while it is low, and RDATA_EXT
+  // reads 0 until the next COUNTERS returns the count.
+  task automatic loss_resets();
+    int count;
+    for (int i = 0; i < 3; i++) begin
+      rail_fall("OFF after a loss before rst_n");
+      rail_return();
+    end
+    loss_expect(3);
+    fork
+      core_reset(8, 1'b0);
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        counters_first(1'b0, count);
+      end
+    join
+    if (count != 0)
+      fail($sformatf("COUNTERS after rst_n: %0d rail losses", count));
+    power_wait(32'hEF, 32'h8B, 3000.0, "power-up by itself after rst_n");
+
+    rail_fall("OFF after a loss before hresetn");
+    rail_return();
+    loss_expect(1);
+    fork
+      fabric_reset(6, 1'b1);
+      begin
+        wait (hresetn === 1'b0);
+        map_four = 1;
+        pm_set(1'b0);
+      end
+    join
+    counters_first(1'b1, count);
+    if (count != 2)
+      fail($sformatf("COUNTERS after hresetn: %0d rail losses, expected 2", count));
+    rail_return();
+    loss_expect(2, 1'b1);
+  endtask
+
+  task automatic loss_count_cases();
+    pm_down_ns = 20.0;
+    pm_up_ns = 200.0;
+    power_active = 1;
+    loss_each_state();
+    loss_against_clear();
+    loss_against_power_down();
+    loss_against_power_up();
+    loss_saturation();
+    loss_resets();
+    power_active = 0;
+    $display("rail loss cases: %0d falls against a clear, the first left at offset %0d; falls around POWER_DOWN %0d before, %0d in DOWN_MAP, %0d in DOWN_WAIT_GOOD; around POWER_UP %0d waiting, %0d lost",
+             loss_trials, loss_flip, down_falls[0], down_falls[1], down_falls[2], up_falls[0], up_falls[1]);
+  endtask
+
   task automatic test_power();
     int id;
     bit refused;
@@ -3017,6 +3312,8 @@ module palila_lpm_tb;
     power_active = 0;
     insert_expect(high_route, 24, 16'h0505, 1'b0, 1'b0, R_INSERTED);
     map_eight();
+    if (loss_checks)
+      loss_step(0);
 
     // table in both maps, lookups through every step
     for (int i = 0; i < 120; i++) begin
@@ -3094,6 +3391,8 @@ module palila_lpm_tb;
     end
     power_wait(32'hEF, 32'h8B, 3000.0, "power up");
     power_active = 0;
+    if (loss_checks)
+      loss_step(0);
 
     // reload banks 4-7, eight-bank map, remove the four-bank copies
     foreach (power_table[i]) begin
@@ -3151,6 +3450,10 @@ module palila_lpm_tb;
     random_left = 0;
     lookups_drain();
 
+    // the power manager's fall came after rst_n had dropped the off request
+    if (loss_checks)
+      loss_step(1, 1'b1);
+
     // power good lost while banks 4-7 are on: lookups in flight to them may miss
     insert_expect(low_route, 24, 16'h0202, 1'b0, 1'b1, R_INSERTED);
     insert_expect(high_route, 24, 16'h0505, 1'b0, 1'b1, R_INSERTED);
@@ -3172,13 +3475,23 @@ module palila_lpm_tb;
     pm_set(1'b1);
     power_wait(32'hEF, 32'h8B, 3000.0, "power-up by itself when power good returns");
     power_active = 0;
+    if (loss_checks)
+      loss_step(1, 1'b1);
     insert_expect(high_route, 24, 16'h0505, 1'b0, 1'b0, R_INSERTED);
     map_eight();
     random_left = 0;
     lookups_drain();
 
     power_steps(3);
+    if (loss_checks)
+      loss_step(3, 1'b1);
     split_route_loss();
+    if (loss_checks) begin
+      loss_step(9, 1'b1);
+      $display("rail losses read after each step:%s", losses_read);
+    end
+    if (loss_cases)
+      loss_count_cases();
   endtask
 
   // AHB TEST
diff --git a/tests/netlist/netsim_power.sv b/tests/netlist/netsim_power.sv
index dfd5199..b292f48 100644
--- a/tests/netlist/netsim_power.sv
+++ b/tests/netlist/netsim_power.sv
@@ -16,6 +16,13 @@ module netsim_power;
     keep_going = $test$plusargs("keep_going");
   end
 
+  // The bench reads the rail loss count only under +rail_loss_count, so that the run also serves a
+  // netlist without the count, and its own count cases stay with the RTL runs.
+  initial begin
+    palila_lpm_tb.loss_checks = $test$plusargs("rail_loss_count");
+    palila_lpm_tb.loss_cases = 1'b0;
+  end
+
   // RAIL
   // The rail goes off when power good falls while the off request is high, and it is also off from power-on
   // while power good is low. It stays off until power good rises. A loss of power good with the request low
diff --git a/tests/unit/lpm_ahb_tb.sv b/tests/unit/lpm_ahb_tb.sv
index 17b0d7d..d6ac26e 100644
--- a/tests/unit/lpm_ahb_tb.sv
+++ b/tests/unit/lpm_ahb_tb.sv
@@ -58,7 +58,7 @@ logic [63:0] cmd_data;
 logic        cmd_done = 1'b0;
 logic  [3:0] cmd_result = 4'd0;
 logic [63:0] cmd_rdata = 64'b0;
-logic [15:0] cmd_rdata_ext = 16'b0;
+logic [20:0] cmd_rdata_ext = 21'b0;
 logic        core_ready = 1'b0;
 logic  [7:0] power_levels = 8'h00;
 
@@ -190,7 +190,7 @@ always @(posedge clk) begin
                 cmd_done <= 1'b1;
                 cmd_result <= result_of(core_tag);
                 cmd_rdata <= rdata_of(core_tag);
-                cmd_rdata_ext <= {3'b0, core_tag[12:0]};
+                cmd_rdata_ext <= core_tag[20:0];
                 core_busy <= 1'b0;
             end else begin
                 core_count <= core_count - 1;
@@ -320,7 +320,7 @@ task automatic check_answer(input logic [31:0] tag, input logic [31:0] status);
     ahb_read(ADDR_RDATA_EXT, ext);
     check(status[7:4] == result_of(tag), $sformatf("result of %h is %0d", tag, status[7:4]));
     check({high, low} == rdata_of(tag), $sformatf("read data of %h", tag));
-    check(ext == {15'b0, tag[12], 4'b0, tag[11:0]}, $sformatf("extended read data of %h", tag));
+    check(ext == {tag[20:13], 7'b0, tag[12], 4'b0, tag[11:0]}, $sformatf("extended read data of %h", tag));
     if (tag == 0) begin
         check(times_executed(tag) == zero_commands, "zero command executed a wrong number of times");
     end else begin
diff --git a/tests/unit/lpm_power_ctrl_tb.sv b/tests/unit/lpm_power_ctrl_tb.sv
index 5a440c7..b93911a 100644
--- a/tests/unit/lpm_power_ctrl_tb.sv
+++ b/tests/unit/lpm_power_ctrl_tb.sv
@@ -53,6 +53,7 @@ logic       bank_reset_high;
 logic       init_done_high;
 logic       banks_on;
 logic [2:0] state;
+logic       rail_lost;
 
 lpm_power_ctrl u_dut (
     .clk(clk),
@@ -73,7 +74,8 @@ lpm_power_ctrl u_dut (
     .bank_reset_high(bank_reset_high),
     .init_done_high(init_done_high),
     .banks_on(banks_on),
-    .state(state)
+    .state(state),
+    .rail_lost(rail_lost)
 );
 
 // CHECKS
@@ -98,8 +100,14 @@ logic rail_held_off = 1'b1;
 int   manager_delay = 20;
 int   manager_count = 0;
 
+logic pg_synced;
+logic pg_direct = 1'b0;                // the test drives the synchronized level itself
+logic pg_level = 1'b0;
+
 lpm_sync #(.WIDTH(1)) u_off_req_sync (hclk, off_req, off_req_hclk);
-lpm_sync #(.WIDTH(1)) u_power_good_sync (clk, power_good, pg_sync);
+lpm_sync #(.WIDTH(1)) u_power_good_sync (clk, power_good, pg_synced);
+
+assign pg_sync = pg_direct ? pg_level : pg_synced;
 
 always @(posedge hclk) begin
     if (rail_held_off) begin
@@ -165,6 +173,15 @@ assign inflight_high = inflight_left > 0;
 int  reset_run = 0;
 int  up_runs = 0;
 int  planned_closes = 0;
+int  losses [8];                       // rail_lost cycles by state
+int  quiet_falls [8];                  // falls of power good that are no loss, by state
+logic lost_before = 1'b0;
+logic rst_before = 1'b1;
+
+function automatic bit powered(input logic [2:0] value);
+    return value == UP_RESET || value == UP_SWEEP || value == ON || value == DOWN_MAP;
+endfunction
+
 logic clamp_before = 1'b0;
 logic inflight_before = 1'b0;
 logic map_active_before = 1'b0;
@@ -195,6 +212,23 @@ always @(posedge clk) begin
                 && state_before != UP_WAIT_GOOD && !pg_before) begin
             check(state == OFF, "sequencer not back to OFF after loss of power good");
         end
+
+        // rail_lost: one cycle for each entry into OFF from a powered state, and never otherwise
+        check(rail_lost === (!pg_sync && powered(state)), $sformatf("rail_lost %b in state %0d with power good %b",
+                rail_lost, state, pg_sync));
+        if (!rst_before) begin
+            check(!lost_before || state == OFF, "rail_lost not followed by OFF");
+            if (state == OFF && state_before != OFF) begin
+                check(lost_before == powered(state_before), $sformatf("entry into OFF from state %0d with rail_lost %b",
+                        state_before, lost_before));
+            end
+        end
+        if (rail_lost) begin
+            losses[state]++;
+        end
+        if (pg_before && !pg_sync && !powered(state)) begin
+            quiet_falls[state]++;
+        end
     end
     if (!clock_stop && bank_reset_high) begin
         reset_run <= reset_run + 1;
@@ -206,6 +240,8 @@ always @(posedge clk) begin
     map_active_before <= map_four_active;
     pg_before <= pg_sync;
     state_before <= state;
+    lost_before <= rail_lost;
+    rst_before <= rst;
 end
 
 // COMMANDS
@@ -343,6 +379,65 @@ initial begin
     inflight_cycles = 0;
     manager_delay = 20;
 
+    // Loss of power good in the map step of a power-down.
+    inflight_cycles = 40;
+    command(POWER_MAP, 1'b0, 1'b1, "MAP_EIGHT before a loss in the map step");
+    command(POWER_DOWN, 1'b0, 1'b1, "POWER_DOWN before a loss in the map step");
+    repeat (5) @(posedge clk);
+    check(state == DOWN_MAP, "map step not waiting before the loss");
+    rail_held_off = 1'b1;
+    wait_state(OFF, 20, "loss of power good in DOWN_MAP");
+    check(!off_req, "off request raised after a loss in the map step");
+    rail_held_off = 1'b0;
+    wait_state(UP_RESET, 200, "power-up by itself after the loss in DOWN_MAP");
+    wait_state(ON, 400, "sweep after the loss in DOWN_MAP");
+    inflight_cycles = 0;
+
+    // Loss of power good during the sweep of a power-up.
+    rail_held_off = 1'b1;
+    wait_state(OFF, 20, "loss of power good before the sweep");
+    rail_held_off = 1'b0;
+    wait_state(UP_SWEEP, 200, "sweep after power good returned");
+    repeat (10) @(posedge clk);
+    rail_held_off = 1'b1;
+    wait_state(OFF, 20, "loss of power good in UP_SWEEP");
+    rail_held_off = 1'b0;
+    wait_state(ON, 400, "power-up after the loss in UP_SWEEP");
+
+    // Power good back early in OFF, with the off request still high, so the sequencer stays in OFF and
+    // a fall there counts nothing. Power good then falls in the single cycle of UP_WAIT_GOOD after
+    // POWER_UP, which is no loss either, and the sequencer waits on.
+    command(POWER_DOWN, 1'b0, 1'b1, "POWER_DOWN before the early return");
+    wait_state(OFF, 200, "rail off before the early return");
+    pg_level = 1'b0;
+    pg_direct = 1'b1;
+    repeat (3) @(posedge clk);
+    #10;
+    pg_level = 1'b1;
+    stay(OFF, 5, "power good back with the off request high");
+    pg_level = 1'b0;
+    stay(OFF, 3, "power good falling in OFF");
+    pg_level = 1'b1;
+    @(posedge clk);
+    #10;
+    pwr_cmd = POWER_UP;
+    @(posedge clk);
+    #10;
+    pwr_cmd = 2'd0;
+    pg_level = 1'b0;
+    check(pwr_ack && state == UP_WAIT_GOOD && !off_req, "POWER_UP not taken with power good high");
+    stay(UP_WAIT_GOOD, 20, "power good fell in UP_WAIT_GOOD");
+    pg_direct = 1'b0;
+    wait_state(UP_RESET, 200, "power good back after the fall in UP_WAIT_GOOD");
+    wait_state(ON, 400, "sweep after the fall in UP_WAIT_GOOD");
+
+    check(losses[UP_RESET] >= 1 && losses[UP_SWEEP] >= 1 && losses[ON] >= 1 && losses[DOWN_MAP] >= 1,
+            $sformatf("losses in UP_RESET %0d, UP_SWEEP %0d, ON %0d, DOWN_MAP %0d", losses[UP_RESET],
+            losses[UP_SWEEP], losses[ON], losses[DOWN_MAP]));
+    check(quiet_falls[OFF] >= 1 && quiet_falls[UP_WAIT_GOOD] == 1 && quiet_falls[DOWN_WAIT_GOOD] >= 1,
+            $sformatf("falls without a loss in OFF %0d, UP_WAIT_GOOD %0d, DOWN_WAIT_GOOD %0d", quiet_falls[OFF],
+            quiet_falls[UP_WAIT_GOOD], quiet_falls[DOWN_WAIT_GOOD]));
+
     // Scan shift: bank reset released, clamps follow power good alone.
     scan_mode = 1'b1;
     @(posedge clk);
