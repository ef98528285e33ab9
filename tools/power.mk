# IDLE POWER
# The routed netlists of the top and the partition run in poppy with the cell models of scan.mk. One bench run
# dumps the idle window and another the window at full load, and laypnr reads both dumps on the flat design
# with its extracted parasitics at the typical corner. laypnr stands in for sta, which took 23 minutes on the
# flat design where laypnr takes about 3.
POWER_DIR = build/power
POWER_CYCLES ?= 1000
POWER_THREADS ?= 3
POWER_TOP_SIGNOFF ?= $(CHECK_TOP_SIGNOFF)
POWER_BANK_SIGNOFF ?= build/signoff/lpm_bank
POWER_TOP_NETLIST ?= $(POWER_TOP_SIGNOFF)/layout/final.v
POWER_TOP_SPEF ?= $(POWER_TOP_SIGNOFF)/parasitics/TT.spef
POWER_BANK_NETLIST ?= $(POWER_BANK_SIGNOFF)/layout/final.v
POWER_BANK_SPEF ?= $(POWER_BANK_SIGNOFF)/parasitics/TT.spef
POWER_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(foreach group,INVBUF SIMPLE AO OA SEQ, \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))) $(MACRO_LIB)
POWER_SIM_NETLIST ?= $(CHECK_TOP)/final.v
POWER_LIST = $(if $(filter build/palila_lpm/final.v,$(POWER_SIM_NETLIST)),tests/power,$(POWER_DIR))/palila_power_tb.f
POWER_BENCH = $(POWER_LIST) tests/power/palila_power_tb.sv tb/lpm_tb_pkg.sv sim/fakeram_256x128.v
POWER_SIM = $(SIMULATOR) -nospecify -f $(POWER_LIST) --top palila_power_tb +cycles=$(POWER_CYCLES)

# The timer reads the sign-off layout's netlists, which are the simulated ones less their filler cells. Every
# cell pin is a port of a simulated cell model, so the dumps name all of them. At least 99% of the pins must take
# their activity from the dump, because a pin it misses gets the timer's default activity, which an idle design
# does not have.
POWER_ANALYSIS = POWER_LIBERTY="$(POWER_LIBS)" POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) \
	POWER_BANK_NETLIST=$(POWER_BANK_NETLIST) POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_BANK_SPEF=$(POWER_BANK_SPEF) \
	POWER_SDC=constraints/palila_lpm_func.sdc POWER_SCOPE=palila_power_tb/dut POWER_LIMIT_PCT=15 \
	POWER_ANNOTATED_PCT=99 laypnr -threads $(POWER_THREADS) -exit scripts/idle_power.tcl
POWER_INPUTS = scripts/idle_power.tcl $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_BANK_NETLIST) \
	$(POWER_BANK_SPEF) constraints/palila_lpm_func.sdc constraints/palila_lpm_common.sdc tools/power.mk

# ACTIVITY
# The bench's list names release 1.1's routed top, so another top's netlist is read through a copy of the list.
$(STAMPS)/power-list: tests/power/palila_power_tb.f $(POWER_SIM_NETLIST)

$(POWER_DIR)/palila_power_tb.f: $(STAMPS)/power-list
	@mkdir -p $(@D)
	sed 's#^build/palila_lpm/final\.v$$#$(POWER_SIM_NETLIST)#' tests/power/palila_power_tb.f > $@.part
	grep -q -x '$(POWER_SIM_NETLIST)' $@.part
	mv $@.part $@

$(foreach window,idle full,$(eval $(STAMPS)/power-sim-$(window): $(POWER_SIM_NETLIST) build/lpm_bank/final.v \
	$(SCAN_MODELS) $(POWER_BENCH) tools/power.mk))

$(POWER_DIR)/%.vcd: $(STAMPS)/power-sim-%
	@mkdir -p $(@D)
	$(POWER_SIM) +window=$* +vcd=$@ > $(POWER_DIR)/$*.log 2>&1 \
		|| { grep -E 'FAIL|rror' $(POWER_DIR)/$*.log | head -n 5; rm -f $@; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_DIR)/$*.log || { tail -n 3 $(POWER_DIR)/$*.log; rm -f $@; exit 1; }

# POWER
$(STAMPS)/power-check: $(POWER_DIR)/idle.vcd $(POWER_DIR)/full.vcd $(POWER_INPUTS)

$(POWER_DIR)/idle_power.log: $(STAMPS)/power-check
	POWER_IDLE_VCD=$(POWER_DIR)/idle.vcd POWER_FULL_VCD=$(POWER_DIR)/full.vcd \
		POWER_REPORT=$(POWER_DIR)/idle_power.rpt $(POWER_ANALYSIS) > $@.part 2>&1 \
		|| { grep -E '^(FAIL|PASS|idle:|full:)|rror' $@.part; exit 1; }
	mv $@.part $@

# FAULTS
# Lookups offered through the idle window must fail the ratio, and a missing dump must stop the check.
$(STAMPS)/power-fault: $(POWER_DIR)/full.vcd $(POWER_SIM_NETLIST) build/lpm_bank/final.v $(SCAN_MODELS) \
	$(POWER_BENCH) $(POWER_INPUTS)

$(POWER_DIR)/idle_power_fault.log: $(STAMPS)/power-fault
	@mkdir -p $(POWER_DIR)/fault
	$(POWER_SIM) +window=idle +idle_lookups +vcd=$(POWER_DIR)/fault/idle.vcd > $(POWER_DIR)/fault/idle.log 2>&1
	! POWER_IDLE_VCD=$(POWER_DIR)/fault/idle.vcd POWER_FULL_VCD=$(POWER_DIR)/full.vcd \
		POWER_REPORT=$(POWER_DIR)/fault/lookups.rpt $(POWER_ANALYSIS) > $(POWER_DIR)/fault/lookups.log 2>&1
	rm -f $(POWER_DIR)/fault/idle.vcd
	! POWER_IDLE_VCD=$(POWER_DIR)/idle.vcd POWER_FULL_VCD=$(POWER_DIR)/fault/missing.vcd \
		POWER_REPORT=$(POWER_DIR)/fault/missing.rpt $(POWER_ANALYSIS) > $(POWER_DIR)/fault/missing.log 2>&1
	grep -E '^FAIL  idle power is .* of full load' $(POWER_DIR)/fault/lookups.log > $@.part
	grep -E '^FAIL  idle power: no input .*missing.vcd' $(POWER_DIR)/fault/missing.log >> $@.part
	mv $@.part $@

# TARGETS
.PHONY: idle-power idle-power-fault

idle-power: $(POWER_DIR)/idle_power.log
	@grep -E '^(idle|full):|^(PASS|FAIL)' $<

idle-power-fault: $(POWER_DIR)/idle_power_fault.log
	@cat $<
	@echo "idle-power-fault: the check failed on lookups in the idle window and on a missing dump"

# The including Makefile chooses the default goal.
.DEFAULT_GOAL :=

# POWER STEP TIMES
# The bench's power run with the step monitor, at nine phases of hclk against clk and two seeds, gives the
# power manager the times of each power-down and power-up step. Every run must end in BENCH PASS, and the
# table takes the least and greatest time of each step over all runs.
STEPS_DIR = build/power_steps
STEPS_PHASES = 0.05 0.29 0.53 0.77 1.01 1.25 1.49 1.73 1.97
STEPS_SEEDS = 1 5
STEPS_RUNS = $(foreach phase,$(STEPS_PHASES),$(foreach seed,$(STEPS_SEEDS),$(STEPS_DIR)/power_$(phase)_$(seed).log))
STEPS_FILES = $(sort $(TOP_RTL) $(BANK_RTL)) sim/fakeram_256x128.v tb/lpm_tb_pkg.sv tb/palila_lpm_tb.sv tb/palila_lpm_power_steps.sv

$(STAMPS)/power-steps: $(STEPS_FILES) tools/power.mk

$(STEPS_DIR)/steps.f: $(STAMPS)/power-steps
	mkdir -p $(@D)
	{ echo "--timescale 1ns/1ps"; \
	  echo "-v $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"; \
	  echo "-v $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"; \
	  for file in $(STEPS_FILES); do echo $$file; done; } > $@

$(STEPS_DIR)/power_%.log: $(STEPS_DIR)/steps.f
	phase=$$(echo $* | cut -d_ -f1); seed=$$(echo $* | cut -d_ -f2); \
	poppy sim --threads 1 --build-threads 1 --seed $$seed -f $< --top palila_lpm_tb --top palila_lpm_power_steps \
		+test=power +seed=$$seed +hclk_phase_ns=$$phase > $@.part 2>&1; \
	grep -q "^BENCH PASS" $@.part || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@

$(STEPS_DIR)/power_steps.rst: $(STEPS_RUNS) scripts/power_steps.py
	$(PYTHON) scripts/power_steps.py $(STEPS_RUNS) > $@

.PHONY: power-steps
power-steps: $(STEPS_DIR)/power_steps.rst
	@cat $<
