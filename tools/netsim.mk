# FOUR-STATE POWER-DOWN RUN
# The bench's power test runs on the routed top with the routed partition in all eight places. Banks 4 to 7
# lose their state and drive unknowns while their rail is off, and every always-on flop and output is checked
# for unknowns at each clock edge. The lists of flops and pins, and a copy of the partition whose sequential
# cells take their notifier from a pin, are made from the netlists in build/netsim. The partitions' flops
# start unknown. The top's flops start from seeded random values, as in silicon, because its payload registers
# have no reset and feed the partitions' pipeline flops, which would otherwise hold unknowns that no rail
# caused. A start with the top unknown too stops at the first check on u_bank0.key_s5.
NETSIM_DIR = build/netsim
NETSIM_TOP_NETLIST ?= build/palila_lpm/final.v
NETSIM_BANK_NETLIST ?= build/lpm_bank/final.v
NETSIM_SEED ?= 1
NETSIM_LISTS = $(addprefix $(NETSIM_DIR)/,lpm_bank.v bank_cells.v bank_macro.v lpm_bank_state.svh \
	palila_lpm_state.svh palila_lpm_outputs.svh palila_lpm_clamps.svh)
NETSIM_BENCH = tests/netlist/netsim_power.f tests/netlist/netsim_power.sv tests/netlist/netsim_bank.sv \
	tests/netlist/netsim_top.sv tb/lpm_tb_pkg.sv tb/palila_lpm_tb.sv sim/fakeram_256x128.v
NETSIM_RUN = $(SIMULATOR) -nospecify -initreg random:$(NETSIM_SEED) -f tests/netlist/netsim_power.f \
	$(NETSIM_TOP_NETLIST) --top palila_lpm_tb --top netsim_power +test=power
NETSIM_LINES = ^(UNKNOWN|NETSIM|BENCH|lookups|rail off|run time|clamps)|unknown on

# LISTS
$(STAMPS)/netsim-lists: $(NETSIM_TOP_NETLIST) $(NETSIM_BANK_NETLIST) sim/fakeram_256x128.v scripts/netsim_lists.py

$(NETSIM_LISTS) &: $(STAMPS)/netsim-lists
	@mkdir -p $(NETSIM_DIR)
	python3 scripts/netsim_lists.py $(NETSIM_TOP_NETLIST) $(NETSIM_BANK_NETLIST) sim/fakeram_256x128.v $(NETSIM_DIR) \
		> $(NETSIM_DIR)/lists.log || { cat $(NETSIM_DIR)/lists.log; exit 1; }

# POWER-DOWN RUN
$(STAMPS)/netsim-power-x: $(NETSIM_TOP_NETLIST) $(NETSIM_BANK_NETLIST) $(NETSIM_LISTS) $(SCAN_MODELS) \
	$(NETSIM_BENCH) tools/netsim.mk

$(NETSIM_DIR)/power_x.log: $(STAMPS)/netsim-power-x
	start=$$(date +%s); $(NETSIM_RUN) > $@.part 2>&1; status=$$?; \
		echo "run time $$(( $$(date +%s) - start )) s" >> $@.part; \
		if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $@.part || ! grep -q '^NETSIM PASS' $@.part; then \
			grep -E '$(NETSIM_LINES)' $@.part | head -n 30; tail -n 3 $@.part; exit 1; \
		fi
	mv $@.part $@

# The same run with the clamps of u_bank4 forced open must report an unknown at an always-on flop or output.
$(STAMPS)/netsim-power-x-fault: $(NETSIM_TOP_NETLIST) $(NETSIM_BANK_NETLIST) $(NETSIM_LISTS) $(SCAN_MODELS) \
	$(NETSIM_BENCH) tools/netsim.mk

$(NETSIM_DIR)/power_x_fault.log: $(STAMPS)/netsim-power-x-fault
	! $(NETSIM_RUN) +clamps_open > $@.part 2>&1
	grep -q -E '^UNKNOWN  |unknown on' $@.part
	mv $@.part $@

# TARGETS
.PHONY: netlist-power-x netlist-power-x-fault

netlist-power-x: $(NETSIM_DIR)/power_x.log
	@grep -E '$(NETSIM_LINES)' $<

netlist-power-x-fault: $(NETSIM_DIR)/power_x_fault.log
	@grep -E '$(NETSIM_LINES)' $< | head -n 12
	@echo "netlist-power-x-fault: the run with the clamps of u_bank4 forced open reported an unknown"

# The including Makefile chooses the default goal.
.DEFAULT_GOAL :=
