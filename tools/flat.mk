# FLAT TIMING
# The routed top and eight copies of the routed partition are linked flat and timed in every mode, setup at the
# slow corner and hold at the fast one, with the parasitics that each level's whole sign-off run extracted.
# Another sign-off folder of the top can be named, as FLAT_TOP_SIGNOFF.
FLAT_DIR = build/flat
FLAT_TOP_SIGNOFF ?= $(CHECK_TOP_SIGNOFF)
FLAT_BANK_SIGNOFF ?= build/signoff/lpm_bank
FLAT_MODES = func banks_off shift
FLAT_CORNERS = SS FF
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))
FLAT_COPIES = u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7
FLAT_INPUTS = $(FLAT_TOP_SIGNOFF)/layout/final.v $(FLAT_BANK_SIGNOFF)/layout/final.v \
	$(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_SIGNOFF)/parasitics/$(corner).spef \
	$(FLAT_BANK_SIGNOFF)/parasitics/$(corner).spef)
FLAT_SCRIPTS = scripts/flat_timing.tcl $(wildcard constraints/palila_lpm_*.sdc) /opt/signoff/sdc.tcl tools/flat.mk

# CLOCK GATE ARCS
# With the test pin of a clock gate held at 1, the timer reads the condition on the gate's clock arc,
# (ENA) + (!ENA * SE), as false and stops every clock behind the gate, so nothing in shift would be timed. The
# sequential libraries are read from copies under build/ without that condition, as sign-off reads them.
FLAT_LIBERTY = $(FLAT_DIR)/liberty
FLAT_SEQUENTIAL = $(foreach vt,RVT LVT SLVT,$(foreach corner,$(FLAT_CORNERS), \
	$(FLAT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(FLAT_LIBERTY)/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.part
	mv $@.part $@

# One session a mode and corner, each holding one corner's libraries and parasitics. The sessions are
# single-threaded and run THREADS at a time, since reading the constraints takes most of their five minutes
# and is not shared out between threads.
FLAT_SESSION = FLAT_MODE=$$0 FLAT_CORNER=$$1 FLAT_OUT=$(FLAT_DIR)/$$0-$$1 FLAT_SPEF_COPIES="$(FLAT_COPIES)" \
	FLAT_SEQUENTIAL=$(FLAT_LIBERTY) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_SIGNOFF)/layout/final.v FLAT_BANK_NETLIST=$(FLAT_BANK_SIGNOFF)/layout/final.v \
	FLAT_TOP_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$$1.spef FLAT_BANK_SPEF=$(FLAT_BANK_SIGNOFF)/parasitics/$$1.spef \
	sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$0-$$1.log 2>&1

$(STAMPS)/flat-timing: $(FLAT_INPUTS) $(FLAT_SEQUENTIAL) $(FLAT_SCRIPTS)

$(FLAT_DIR)/summary.txt: $(STAMPS)/flat-timing
	rm -rf $(FLAT_RUNS:%=$(FLAT_DIR)/%) $@ && mkdir -p $(FLAT_DIR)
	echo $(subst -, ,$(FLAT_RUNS)) | xargs -n 2 -P $(THREADS) sh -c '$(FLAT_SESSION)' || true
	cat $(FLAT_RUNS:%=$(FLAT_DIR)/%/summary.txt) > $@.part \
		|| { tail -n 3 $(FLAT_RUNS:%=$(FLAT_DIR)/%.log); exit 1; }
	@grep -H '^FAIL  [^:]*:' $(FLAT_RUNS:%=$(FLAT_DIR)/%.log) || true
	@cat $@.part
	! grep -v '^PASS' $@.part > /dev/null
	mv $@.part $@

# FAULT
# The functional mode at the slow corner, with the parasitics of u_bank5 left out, must fail on the drivers
# that have none.
FLAT_FAULT_COPIES = $(filter-out u_bank5,$(FLAT_COPIES))

$(STAMPS)/flat-timing-fault: $(FLAT_INPUTS) $(FLAT_SEQUENTIAL) $(FLAT_SCRIPTS)

$(FLAT_DIR)/fault.log: $(STAMPS)/flat-timing-fault
	rm -rf $(FLAT_DIR)/fault && mkdir -p $(FLAT_DIR)
	! FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(FLAT_DIR)/fault FLAT_SPEF_COPIES="$(FLAT_FAULT_COPIES)" \
		FLAT_SEQUENTIAL=$(FLAT_LIBERTY) \
		FLAT_TOP_NETLIST=$(FLAT_TOP_SIGNOFF)/layout/final.v FLAT_BANK_NETLIST=$(FLAT_BANK_SIGNOFF)/layout/final.v \
		FLAT_TOP_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/SS.spef FLAT_BANK_SPEF=$(FLAT_BANK_SIGNOFF)/parasitics/SS.spef \
		sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $@.part 2>&1
	grep -q '^FAIL  annotation: [0-9]* drivers of timed nets have no parasitics: u_bank5/' $@.part
	mv $@.part $@

# TARGETS
.PHONY: flat-timing flat-timing-fault

flat-timing: $(FLAT_DIR)/summary.txt
	@echo "flat-timing: $$(grep -c '^PASS' $<) of $(words $(FLAT_RUNS)) modes and corners pass"

flat-timing-fault: $(FLAT_DIR)/fault.log
	@grep -h '^FAIL\|^PASS\|^annotation' $<
	@echo "flat-timing-fault: the run failed with the parasitics of u_bank5 left out"

# The including Makefile chooses the default goal.
.DEFAULT_GOAL :=
