# FOUR-STATE POWER-DOWN RUN
# The bench's power test runs on the routed top with the routed partition in all eight places, and every flop
# starts unknown. Reset, the sweep and the first NETSIM_PREAMBLE lookup results give the always-on flops their
# state, and from then on each always-on flop and output is checked for unknowns at every falling clock edge.
# Banks 4 to 7 lose their state and drive unknowns while their rail is off. Registers that load with a valid,
# the read data of the macros among them, are checked whenever their qualifier says that they hold data. The
# run also prints the times of the power steps. The lists of flops, qualifiers, clamps and pins, and a copy of
# the partition whose sequential cells take their notifier from a pin, are made from the netlists in
# build/netsim.
NETSIM_DIR = build/netsim
NETSIM_TOP_NETLIST ?= $(CHECK_TOP)/final.v
NETSIM_BANK_NETLIST ?= build/lpm_bank/final.v
NETSIM_PREAMBLE ?= 200
NETSIM_LISTS = $(addprefix $(NETSIM_DIR)/,lpm_bank.v bank_cells.v bank_macro.v lpm_bank_state.svh \
	palila_lpm_state.svh palila_lpm_outputs.svh palila_lpm_clamps.svh palila_lpm_power.svh)
NETSIM_BENCH_ROOT ?=
NETSIM_OPTIONS ?=
NETSIM_BENCH_LIST = $(if $(NETSIM_BENCH_ROOT),$(NETSIM_DIR)/netsim_power.f,tests/netlist/netsim_power.f)
NETSIM_BENCH = $(NETSIM_BENCH_LIST) $(addprefix $(NETSIM_BENCH_ROOT:%=%/),tests/netlist/netsim_power.sv \
	tests/netlist/netsim_bank.sv tests/netlist/netsim_top.sv tb/lpm_tb_pkg.sv tb/palila_lpm_tb.sv) sim/fakeram_256x128.v
NETSIM_RUN = $(SIMULATOR) -nospecify -f $(NETSIM_BENCH_LIST) $(NETSIM_TOP_NETLIST) \
	--top palila_lpm_tb --top netsim_power +test=power +preamble=$(NETSIM_PREAMBLE) $(NETSIM_OPTIONS)
NETSIM_LINES = ^(UNKNOWN|NETSIM|BENCH|lookups|rail of|checks|run time|clamps|rows|FIGURE)|unknown on

# LISTS
$(STAMPS)/netsim-lists: $(NETSIM_TOP_NETLIST) $(NETSIM_BANK_NETLIST) sim/fakeram_256x128.v scripts/netsim_lists.py

$(NETSIM_LISTS) &: $(STAMPS)/netsim-lists
	@mkdir -p $(NETSIM_DIR)
	python3 scripts/netsim_lists.py $(NETSIM_TOP_NETLIST) $(NETSIM_BANK_NETLIST) sim/fakeram_256x128.v $(NETSIM_DIR) \
		> $(NETSIM_DIR)/lists.log || { cat $(NETSIM_DIR)/lists.log; exit 1; }

# BENCH OF ANOTHER COPY
# NETSIM_BENCH_ROOT names another copy of the bench and its tests, such as the ECO's patched copy, and
# NETSIM_OPTIONS adds plusargs to each run. The copy's list names the files of the checkout, so the runs read a
# copy of it that names the copy's own.
ifneq ($(NETSIM_BENCH_ROOT),)
$(STAMPS)/netsim-bench-list: $(NETSIM_BENCH_ROOT)/tests/netlist/netsim_power.f

$(NETSIM_DIR)/netsim_power.f: $(STAMPS)/netsim-bench-list
	@mkdir -p $(@D)
	sed 's#^\(tb\|tests\)/#$(NETSIM_BENCH_ROOT)/\1/#' $(NETSIM_BENCH_ROOT)/tests/netlist/netsim_power.f > $@.part
	grep -q '^$(NETSIM_BENCH_ROOT)/tb/palila_lpm_tb\.sv$$' $@.part
	mv $@.part $@
endif

# POWER-DOWN RUN
$(STAMPS)/netsim-power-x: $(NETSIM_TOP_NETLIST) $(NETSIM_BANK_NETLIST) $(NETSIM_LISTS) $(SCAN_MODELS) \
	$(NETSIM_BENCH) tools/netsim.mk

$(NETSIM_DIR)/power_x.log: $(STAMPS)/netsim-power-x
	start=$$(date +%s); $(NETSIM_RUN) > $@.part 2>&1; status=$$?; \
		echo "run time $$(( $$(date +%s) - start )) s" >> $@.part; \
		if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $@.part || ! grep -q '^NETSIM PASS' $@.part; then \
			grep -E '$(NETSIM_LINES)' $@.part | head -n 40; tail -n 3 $@.part; exit 1; \
		fi
	mv $@.part $@

# FAULTS
# Each bad input starts at the first check, and the run must stop on the check's own report of it:
#   clamps_open  the clamps of u_bank4 pass its outputs while its rail is off, so scan_out turns unknown
#   rows_lost    every row of u_bank0 turns unknown, so the next read loads unknowns into S6
#   late_rail    the rail of u_bank4 returns 100 ns after power good, so the clamps open onto unknowns that
#                reach a flop of the top
NETSIM_FAULTS = clamps_open rows_lost late_rail
NETSIM_EXPECT_clamps_open = ^UNKNOWN  output scan_out
NETSIM_EXPECT_rows_lost = ^UNKNOWN  u_bank0\.g_subbank\[[01]\]\.u_subbank\.s6_(data|syndrome)\[
NETSIM_EXPECT_late_rail = ^UNKNOWN  ([^u][^ ]*|u_[^b][^ ]*) at [0-9]

$(STAMPS)/netsim-power-x-fault: $(NETSIM_TOP_NETLIST) $(NETSIM_BANK_NETLIST) $(NETSIM_LISTS) $(SCAN_MODELS) \
	$(NETSIM_BENCH) tools/netsim.mk

$(NETSIM_DIR)/power_x_fault_%.log: $(STAMPS)/netsim-power-x-fault
	! $(NETSIM_RUN) +$* > $@.part 2>&1
	grep -q -E '$(NETSIM_EXPECT_$*)' $@.part || { grep -E '$(NETSIM_LINES)' $@.part | head -n 12; exit 1; }
	mv $@.part $@

# TARGETS
.PHONY: netlist-power-x netlist-power-x-fault

netlist-power-x: $(NETSIM_DIR)/power_x.log
	@grep -E '$(NETSIM_LINES)' $<

netlist-power-x-fault: $(NETSIM_FAULTS:%=$(NETSIM_DIR)/power_x_fault_%.log)
	@for fault in $(NETSIM_FAULTS); do \
		echo "$$fault: $$(grep -m 1 -E '^UNKNOWN' $(NETSIM_DIR)/power_x_fault_$$fault.log)"; done

# The including Makefile chooses the default goal.
.DEFAULT_GOAL :=
