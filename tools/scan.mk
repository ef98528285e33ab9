# SCAN SHIFT SIMULATION
# The routed partition shifts through both chains in the simulator, from an unknown start. The kit has Verilog
# models of its RVT cells alone, so the LVT and SLVT models are renamed copies made under build/ at run time.
# The chain lengths that the stitch made are traced from the routed DEF and given to the bench as plusargs.
SCAN_DIR = build/scan
SCAN_SEED ?= 1
SCAN_MODELS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_TT_201020 INVBUF_$(vt)_TT_201020 OA_$(vt)_TT_201020 \
	SEQ_$(vt)_TT_220101 SIMPLE_$(vt)_TT_201020,$(SCAN_DIR)/cells/asap7sc7p5t_$(group).v) $(SCAN_DIR)/cells/empty_$(vt).v)
SCAN_BENCH = tests/scan/lpm_bank_scan_tb.f tests/scan/lpm_bank_scan_tb.sv sim/fakeram_256x128.v
SCAN_RUN = $(SIMULATOR) -nospecify -f tests/scan/lpm_bank_scan_tb.f --top lpm_bank_scan_tb +seed=$(SCAN_SEED) \
	$$(cat $(SCAN_DIR)/lpm_bank_chains.txt)

# CELL MODELS
$(STAMPS)/scan-cells: scripts/cell_models.sh

$(SCAN_MODELS) &: $(STAMPS)/scan-cells
	sh scripts/cell_models.sh $(SCAN_DIR)/cells

# CHAIN LENGTHS
# The floorplan check traces each chain back from its scan output. Its other items do not concern the
# simulation, so its status is not used, but both chains must be found.
$(STAMPS)/lpm_bank-scan-chains: build/lpm_bank/final.def scripts/check_floorplan.py

$(SCAN_DIR)/lpm_bank_chains.txt: $(STAMPS)/lpm_bank-scan-chains
	@mkdir -p $(@D)
	-python3 scripts/check_floorplan.py partition build/lpm_bank/final.def --flow-script flow/lpm_bank/floorplan.tcl \
		--chains > $(SCAN_DIR)/lpm_bank_trace.log 2>&1
	sed -n 's/^.*chain scan_out\[\([0-9]*\)\]: \([0-9]*\) flops.*/+chain\1_length=\2/p' \
		$(SCAN_DIR)/lpm_bank_trace.log > $@.part
	@[ $$(wc -l < $@.part) -eq 2 ] || { echo "scan: two chains expected in the routed DEF"; \
		tail -n 5 $(SCAN_DIR)/lpm_bank_trace.log; exit 1; }
	mv $@.part $@

# SHIFT
$(STAMPS)/lpm_bank-scan-sim: build/lpm_bank/final.v $(SCAN_DIR)/lpm_bank_chains.txt $(SCAN_MODELS) $(SCAN_BENCH) \
	tools/scan.mk

$(SCAN_DIR)/lpm_bank.log: $(STAMPS)/lpm_bank-scan-sim
	$(SCAN_RUN) > $@.part 2>&1 || { grep -E '^(FAIL|ERROR)' $@.part; tail -n 1 $@.part; exit 1; }
	mv $@.part $@

# The same shift with scan_en held low must fail, because the flops then load their functional inputs.
$(STAMPS)/lpm_bank-scan-sim-fault: build/lpm_bank/final.v $(SCAN_DIR)/lpm_bank_chains.txt $(SCAN_MODELS) \
	$(SCAN_BENCH) tools/scan.mk

$(SCAN_DIR)/lpm_bank_fault.log: $(STAMPS)/lpm_bank-scan-sim-fault
	! $(SCAN_RUN) +scan_en_low > $@.part 2>&1
	[ $$(grep -c 'FAIL  chain [01]: a single 1 did not reach the scan output' $@.part) -eq 2 ]
	mv $@.part $@

# TOP SHIFT
# The routed top runs with all eight copies of the routed partition. The netlists and DEFs are variables, so that
# sign-off's exported layouts can stand in for the flow's. The top's are those of CHECK_TOP.
SCAN_TOP_NETLIST = $(CHECK_TOP)/final.v
SCAN_TOP_DEF = $(CHECK_TOP)/final.def
SCAN_BANK_NETLIST = build/lpm_bank/final.v
SCAN_BANK_DEF = build/lpm_bank/final.def
SCAN_BANK_LEF = build/lpm_bank/lpm_bank.lef
SCAN_TOP_BENCH = tests/scan/palila_lpm_scan_tb.f tests/scan/palila_lpm_scan_tb.sv sim/fakeram_256x128.v
SCAN_TOP_INPUTS = $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST) $(SCAN_DIR)/palila_lpm_chains.txt $(SCAN_MODELS) \
	$(SCAN_TOP_BENCH) tools/scan.mk
scan_top_run = $(SIMULATOR) -nospecify -f tests/scan/palila_lpm_scan_tb.f $(1) $(SCAN_BANK_NETLIST) \
	--top palila_lpm_scan_tb +seed=$(SCAN_SEED) $$(cat $(SCAN_DIR)/palila_lpm_chains.txt)

# TOP CHAIN LENGTHS
# The top's chains end at the partitions' pins, so the trace counts each partition chain in the partition's own
# DEF and adds it where a top chain passes through.
$(STAMPS)/palila_lpm-scan-chains: $(SCAN_TOP_DEF) $(SCAN_BANK_DEF) $(SCAN_BANK_LEF) scripts/trace_chains.py \
	scripts/check_floorplan.py

$(SCAN_DIR)/palila_lpm_chains.txt: $(STAMPS)/palila_lpm-scan-chains
	@mkdir -p $(@D)
	python3 scripts/trace_chains.py $(SCAN_BANK_DEF) $(SCAN_TOP_DEF) --partition-lef $(SCAN_BANK_LEF) \
		--plusargs $@.part > $(SCAN_DIR)/palila_lpm_trace.log 2>&1 \
		|| { grep -E '^FAIL' $(SCAN_DIR)/palila_lpm_trace.log; tail -n 1 $(SCAN_DIR)/palila_lpm_trace.log; exit 1; }
	mv $@.part $@

# Power good high opens the clamps of banks 4 to 7 in shift, and power good low must keep them closed.
$(STAMPS)/palila_lpm-scan-sim: $(SCAN_TOP_INPUTS)

$(SCAN_DIR)/palila_lpm.log: $(STAMPS)/palila_lpm-scan-sim
	$(call scan_top_run,$(SCAN_TOP_NETLIST)) > $@.part 2>&1 \
		|| { grep -E '^(FAIL|ERROR)' $@.part; tail -n 1 $@.part; exit 1; }
	mv $@.part $@

$(SCAN_DIR)/palila_lpm_power_good_low.log: $(STAMPS)/palila_lpm-scan-sim
	$(call scan_top_run,$(SCAN_TOP_NETLIST)) +power_good_low > $@.part 2>&1 \
		|| { grep -E '^(FAIL|ERROR)' $@.part; tail -n 1 $@.part; exit 1; }
	mv $@.part $@

# TOP FAULTS
# Each bad input must fail its own check:
#   scan_en low     every chain loads its functional inputs, so no single 1 comes out
#   scan_mode low   the rail request follows its shifted flop
#   open clamps     the scan clamps' enable is tied high in a copy of the netlist, and power good is low
#   crossed chains  the partition's chain 1 starts at scan_in[0] in a copy of its DEF, which the trace refuses
$(STAMPS)/palila_lpm-scan-sim-fault: $(SCAN_TOP_INPUTS) $(SCAN_TOP_DEF) $(SCAN_BANK_DEF) $(SCAN_BANK_LEF) \
	scripts/trace_chains.py scripts/check_floorplan.py

$(SCAN_DIR)/palila_lpm_fault.log: $(STAMPS)/palila_lpm-scan-sim-fault
	! $(call scan_top_run,$(SCAN_TOP_NETLIST)) +scan_en_low > $(SCAN_DIR)/palila_lpm_fault_scan_en.log 2>&1
	grep -E '^FAIL  chain [0-9]+: a single 1' $(SCAN_DIR)/palila_lpm_fault_scan_en.log > $@.part
	[ $$(wc -l < $@.part) -eq 20 ]
	! $(call scan_top_run,$(SCAN_TOP_NETLIST)) +scan_mode_low > $(SCAN_DIR)/palila_lpm_fault_scan_mode.log 2>&1
	grep -E '^FAIL  pm_sw_off_req low' $(SCAN_DIR)/palila_lpm_fault_scan_mode.log >> $@.part
	sed "/u_scan_clamp\.g_bit/{n;s/\.B([^)]*)/.B(1'b1)/;}" $(SCAN_TOP_NETLIST) > $(SCAN_DIR)/palila_lpm_open_clamps.v
	[ $$(grep -c "^ *\.B(1'b1)" $(SCAN_DIR)/palila_lpm_open_clamps.v) -eq \
		$$(( $$(grep -c "^ *\.B(1'b1)" $(SCAN_TOP_NETLIST)) + 8 )) ]
	! $(call scan_top_run,$(SCAN_DIR)/palila_lpm_open_clamps.v) +power_good_low \
		> $(SCAN_DIR)/palila_lpm_fault_clamps.log 2>&1
	grep -E '^FAIL  chain ([89]|1[0-5]): scan output held' $(SCAN_DIR)/palila_lpm_fault_clamps.log > $@.clamps
	[ $$(wc -l < $@.clamps) -eq 8 ]
	cat $@.clamps >> $@.part && rm $@.clamps $(SCAN_DIR)/palila_lpm_open_clamps.v
	sed 's/( PIN scan_in\[1\] )/( PIN scan_in[0] )/' $(SCAN_BANK_DEF) > $(SCAN_DIR)/lpm_bank_crossed.def
	! python3 scripts/trace_chains.py $(SCAN_DIR)/lpm_bank_crossed.def $(SCAN_TOP_DEF) --partition-lef $(SCAN_BANK_LEF) \
		--plusargs $(SCAN_DIR)/palila_lpm_crossed.txt > $(SCAN_DIR)/palila_lpm_fault_trace.log 2>&1
	grep -E '^FAIL  lpm_bank chain 1: .* from scan_in\[0\]' $(SCAN_DIR)/palila_lpm_fault_trace.log >> $@.part
	rm $(SCAN_DIR)/lpm_bank_crossed.def $(SCAN_DIR)/palila_lpm_crossed.txt
	mv $@.part $@

# TARGETS
.PHONY: lpm_bank-scan-sim lpm_bank-scan-sim-fault

lpm_bank-scan-sim: $(SCAN_DIR)/lpm_bank.log
	@grep -E '^(chain|PASS|FAIL)|passed' $<

lpm_bank-scan-sim-fault: $(SCAN_DIR)/lpm_bank_fault.log
	@grep -E '^FAIL' $<
	@echo "lpm_bank-scan-sim-fault: the shift failed with scan_en held low"

.PHONY: palila_lpm-scan-sim palila_lpm-scan-sim-fault

palila_lpm-scan-sim: $(SCAN_DIR)/palila_lpm.log $(SCAN_DIR)/palila_lpm_power_good_low.log
	@grep -E '^(PASS|FAIL)  chain|^trace_chains' $(SCAN_DIR)/palila_lpm_trace.log
	@for log in $^; do grep -E '^scan_en|^FAIL|passed,' $$log; done

palila_lpm-scan-sim-fault: $(SCAN_DIR)/palila_lpm_fault.log
	@grep -c -E '^FAIL  chain [0-9]+: a single 1' $< | xargs printf 'scan_en low: %s of 20 chains failed\n'
	@grep -E '^FAIL  pm_sw_off_req' $< | sed 's/^/scan_mode low: /'
	@grep -c -E '^FAIL  chain [0-9]+: scan output held' $< | xargs printf 'open clamps: %s of 8 clamp checks failed\n'
	@grep -E '^FAIL  lpm_bank chain' $< | sed 's/^/crossed chains: /'
	@echo "palila_lpm-scan-sim-fault: every bad input failed its check"

# The including Makefile chooses the default goal.
.DEFAULT_GOAL :=
