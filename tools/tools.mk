# SETTINGS
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTHESIS = gatesyn
LAYOUT = laypnr -threads $(THREADS) -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit
SIMULATOR = poppy sim --threads 1 --build-threads 1 --seed 1
EQUIVALENCE = eqcheck
EARLY_SIGNOFF = signoff run -j $(THREADS)

BANK_RTL = rtl/lpm_bank.v rtl/lpm_subbank.v rtl/lpm_sram.v rtl/lpm_secded_decode.v rtl/lpm_secded_encode.v \
	rtl/lpm_clock_gate.v
TOP_RTL = rtl/palila_lpm.v rtl/lpm_lookup_in.v rtl/lpm_hash.v rtl/lpm_arbiter.v rtl/lpm_merge.v rtl/lpm_update.v \
	rtl/lpm_victim.v rtl/lpm_power_ctrl.v rtl/lpm_ahb.v rtl/lpm_clock_gate.v rtl/lpm_sync.v rtl/lpm_group_sync.v \
	rtl/lpm_reset_sync.v rtl/lpm_iso_clamp.v

PLATFORM = $(FLOW_HOME)/platforms/asap7
SLOW_LIBS = $(foreach vt,RVT LVT,$(wildcard $(foreach group,INVBUF SIMPLE AO OA SEQ, \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIB = $(PLATFORM)/lib/NLDM/fakeram_256x128.lib

# CONTENT STAMPS
# A stage depends on its stamp alone. The stamp's own prerequisites are the stage's inputs, upstream outputs
# included, and it is rewritten only when their content changes, so a new date alone redoes nothing.
STAMPS = build/stamps

.PHONY: FORCE
.PRECIOUS: $(STAMPS)/%
.DELETE_ON_ERROR:

$(STAMPS)/%: FORCE
	@sh scripts/stamp.sh $@ $(filter-out FORCE,$^)

# SYNTHESIS
# Each level is synthesized at full size against its functional constraints. The top sees lpm_bank as a black
# box, declared by the partition's own RTL.
$(STAMPS)/lpm_bank-synth: $(BANK_RTL) tools/synth.tcl constraints/lpm_bank_func.sdc constraints/lpm_bank_common.sdc

build/lpm_bank/synth.v: $(STAMPS)/lpm_bank-synth
	@mkdir -p $(@D)
	SYNTH_THREADS=$(THREADS) SYNTH_RTL="$(BANK_RTL)" SYNTH_BLACKBOXES= SYNTH_SDC=constraints/lpm_bank_func.sdc \
		$(SYNTHESIS) tools/synth.tcl lpm_bank $(@D) > $(@D)/synth.log 2>&1

$(STAMPS)/palila_lpm-synth: $(TOP_RTL) rtl/lpm_bank.v tools/synth.tcl constraints/palila_lpm_func.sdc \
		constraints/palila_lpm_common.sdc

build/palila_lpm/synth.v: $(STAMPS)/palila_lpm-synth
	@mkdir -p $(@D)
	SYNTH_THREADS=$(THREADS) SYNTH_CLOCK_GATING=1 SYNTH_RTL="$(TOP_RTL) rtl/lpm_bank.v" SYNTH_BLACKBOXES=lpm_bank \
		SYNTH_SDC=constraints/palila_lpm_func.sdc $(SYNTHESIS) tools/synth.tcl palila_lpm $(@D) > $(@D)/synth.log 2>&1

# PARTITION LAYOUT
# One session runs floorplan, scan swap, grid, scan stitch and placement, and saves each stage. It runs under
# --no-guess, so a constraint that matches nothing stops it, and the flow's own checks end it before the placed
# design is written.
BANK_LAYOUT = flow/lpm_bank/run.tcl flow/lpm_bank/floorplan.tcl flow/lpm_bank/pdn.tcl flow/lpm_bank/scan.tcl \
	flow/lpm_bank/place.tcl flow/lpm_bank/checks.tcl tools/place_checks.tcl
BANK_PLACED = build/lpm_bank/1_floorplan.def build/lpm_bank/2_pdn.def build/lpm_bank/3_scan.def \
	build/lpm_bank/4_place.def build/lpm_bank/4_place.v

$(STAMPS)/lpm_bank-place: build/lpm_bank/synth.v $(BANK_LAYOUT) constraints/lpm_bank_func.sdc \
	constraints/lpm_bank_common.sdc

$(BANK_PLACED) &: $(STAMPS)/lpm_bank-place
	LAYOUT_OUT=build/lpm_bank LAYOUT_THREADS=$(THREADS) LAYOUT_SCRIPT=flow/lpm_bank/run.tcl \
		$(LAYOUT) --no-guess --run-record build/lpm_bank/layout.json tools/place_checks.tcl \
		> build/lpm_bank/layout.log 2>&1 \
		|| { grep -E 'CHECK FAILED|ERROR|run ends' build/lpm_bank/layout.log; exit 1; }

# LAYOUT FAULTS
# Each fault is planted in a copy of the flow and its constraints, and the run must stop on it with the
# expected message:
#   unconstrained   the scan outputs lose their output delay
#   unmatched       the input budget names bank_rst, which is no port
#   macro_core      a macro is moved into the margin left of the core
#   macro_grid      both rows of macros are lowered by 10 nm, off the tracks of their pins
#   macro_overlap   a macro is moved 1 um up into the one above it, after the grid
#   supply          a cell's VDD pin is taken off its net after placement
#   grid            the vias from the rails up to the M5 straps are left out
# Only the unmatched name needs --no-guess. The others run without it, because it would stop the first of them
# at a timing report, and the flow's own checks must be seen to stop them.
FAULTS = unconstrained unmatched macro_core macro_grid macro_overlap supply grid
FAULT_DIR = build/lpm_bank/faults

FAULT_PLANT_unconstrained = sed -i 's/{rsp_\* scan_out\*}/{rsp_*}/' constraints/lpm_bank_func.sdc
FAULT_EXPECT_unconstrained = CHECK FAILED constraints
FAULT_PLANT_unmatched = sed -i 's/{req_\* bank_reset /{req_* bank_rst /' constraints/lpm_bank_func.sdc
FAULT_EXPECT_unmatched = port 'bank_rst' not found
FAULT_OPTIONS_unmatched = --no-guess
FAULT_MOVE = printf '%s\n' 'set moved [lindex $$macros $(1)]' '$$moved setPlacementStatus PLACED' \
	'$$moved setLocation $(2)' '$$moved setPlacementStatus FIRM' >> $(3)
FAULT_PLANT_macro_core = $(call FAULT_MOVE,0,0 [lindex [$$moved getLocation] 1],flow/lpm_bank/floorplan.tcl)
FAULT_EXPECT_macro_core = CHECK FAILED macro .* outside the core
FAULT_PLANT_macro_grid = sed -i 's/^\(set upper .*\)}\]$$/\1 - 0.01}]/' flow/lpm_bank/floorplan.tcl
FAULT_EXPECT_macro_grid = CHECK FAILED macro .* off the routing tracks
FAULT_PLANT_macro_overlap = $(call FAULT_MOVE,1,[lindex [$$moved getLocation] 0] \
	[expr {[lindex [$$moved getLocation] 1] + 1000}],flow/lpm_bank/pdn.tcl)
FAULT_EXPECT_macro_overlap = Macro and fixed cell overlap check failed
FAULT_PLANT_supply = echo '[[lindex [[ord::get_db_block] getInsts] end] findITerm VDD] disconnect' \
	>> flow/lpm_bank/place.tcl
FAULT_EXPECT_supply = CHECK FAILED supplies
FAULT_PLANT_grid = sed -i '/add_pdn_connect -grid core -layers {M2 M5}/d' flow/lpm_bank/pdn.tcl
FAULT_EXPECT_grid = CHECK FAILED power grid: VDD

$(FAULTS:%=$(STAMPS)/lpm_bank-fault-%): build/lpm_bank/synth.v $(BANK_LAYOUT) constraints/lpm_bank_func.sdc \
	constraints/lpm_bank_common.sdc tools/tools.mk

$(FAULT_DIR)/%.log: $(STAMPS)/lpm_bank-fault-%
	rm -rf $(FAULT_DIR)/$* && mkdir -p $(FAULT_DIR)/$*/flow $(FAULT_DIR)/$*/tools
	cp -r flow/lpm_bank $(FAULT_DIR)/$*/flow/ && cp -r constraints $(FAULT_DIR)/$*/
	cp tools/place_checks.tcl $(FAULT_DIR)/$*/tools/ && cp build/lpm_bank/synth.v $(FAULT_DIR)/$*/
	cd $(FAULT_DIR)/$* && $(FAULT_PLANT_$*)
	cd $(FAULT_DIR)/$* && ! LAYOUT_OUT=. LAYOUT_THREADS=$(THREADS) LAYOUT_SCRIPT=flow/lpm_bank/run.tcl \
		$(LAYOUT) $(FAULT_OPTIONS_$*) tools/place_checks.tcl > layout.log 2>&1
	grep -E "$(FAULT_EXPECT_$*)" $(FAULT_DIR)/$*/layout.log > $@.part
	mv $@.part $@

# EQUIVALENCE
# The placed netlist, scan swapped and stitched and buffered, is proved equal to the RTL with scan held off.
# The scan outputs are taken off both sides, and the stages of synthesis guide the search. eqcheck refuses
# paths through a symbolic link and inputs in its working folder, so it runs in the real folder with its
# inputs one folder below.
EQUIV_DIR = build/lpm_bank/equiv

$(STAMPS)/lpm_bank-equiv: $(BANK_RTL) build/lpm_bank/synth.v build/lpm_bank/4_place.v tools/eqcheck/lpm_bank.yaml \
	tools/eqcheck/remove_ports.py tools/tools.mk

build/lpm_bank/equiv.log: $(STAMPS)/lpm_bank-equiv
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTHESIS) ref --top lpm_bank $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIB)) --blackbox fakeram_256x128 \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(BANK_RTL) \
		> $(EQUIV_DIR)/ref.log 2>&1
	python3 tools/eqcheck/remove_ports.py build/lpm_bank/4_place.v $(EQUIV_DIR)/in/net.v scan_out
	cp -r build/lpm_bank/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(MACRO_LIB) $(SLOW_LIBS),'$(lib)',)|; s|,]|]|; s|@THREADS@|$(THREADS)|" \
		tools/eqcheck/lpm_bank.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1 \
		|| { tail -n 5 eqcheck.out; exit 1; }
	grep Verdict $(EQUIV_DIR)/eqcheck.out > $@

# PICTURES
BANK_PICTURES = 1_floorplan 2_pdn 4_place

build/lpm_bank/2_pdn.png: export PICTURE_GRID = 1

$(foreach stage,$(BANK_PICTURES),$(eval $(STAMPS)/lpm_bank-picture-$(stage): build/lpm_bank/$(stage).def \
	flow/picture.tcl))

build/lpm_bank/%.png: $(STAMPS)/lpm_bank-picture-%
	PICTURE_DEF=build/lpm_bank/$*.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $@.log 2>&1

# UNIT SIMULATION
# A bench with a list tests/unit/NAME.f takes its sources and options from it, and its top is the module of the
# bench named there. A bench without a list runs on the sources given here, and one with neither fails.
UNIT_CELLS = $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_LISTS = $(wildcard tests/unit/*.f)
UNIT_LISTED = $(foreach list,$(UNIT_LISTS),$(filter tests/unit/%.sv,$(shell cat $(list))))
UNIT_BARE = $(filter-out $(UNIT_LISTED),$(wildcard tests/unit/*.sv))
UNIT_BENCHES = $(basename $(notdir $(UNIT_LISTS) $(UNIT_BARE)))
unit_top = $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(1))

$(foreach list,$(UNIT_LISTS),$(eval UNIT_FILES_$(basename $(notdir $(list))) = $(list) \
	$(wildcard $(shell cat $(list)))))
$(foreach list,$(UNIT_LISTS),$(eval UNIT_ARGS_$(basename $(notdir $(list))) = -f $(list) \
	--top $(call unit_top,$(filter tests/unit/%.sv,$(shell cat $(list))))))

# The partition's clock gates are kit cells, which the simulator takes from the kit's models.
UNIT_FILES_lpm_bank_tb = tests/unit/lpm_bank_tb.sv $(BANK_RTL) sim/fakeram_256x128.v $(UNIT_CELLS)
UNIT_ARGS_lpm_bank_tb = --timescale 1ns/1ps -v $(UNIT_CELLS) $(BANK_RTL) sim/fakeram_256x128.v \
	tests/unit/lpm_bank_tb.sv --top lpm_bank_tb

$(foreach bench,$(UNIT_BENCHES),$(eval $(STAMPS)/unit-$(bench): $(UNIT_FILES_$(bench)) tools/tools.mk))

build/unit/%.result: $(STAMPS)/unit-%
	@mkdir -p $(@D)
	@if [ -z "$(UNIT_ARGS_$*)" ]; then \
		echo "no list of sources, tests/unit/$*.f" > build/unit/$*.log; \
		result="FAIL  no list of sources, tests/unit/$*.f"; \
	elif $(SIMULATOR) $(UNIT_ARGS_$*) > build/unit/$*.log 2>&1; then \
		result="PASS  $$(tail -n 1 build/unit/$*.log)"; \
	else \
		result="FAIL  $$(grep -m 1 -i -E 'error|fatal|fail' build/unit/$*.log || tail -n 1 build/unit/$*.log)"; \
	fi; \
	printf '%-20s %s\n' $* "$$result" > $@

# The reset check of the top must fail when neither reset is ever asserted.
build/unit/palila_reset_x_fault.log: $(STAMPS)/unit-palila_reset_x_tb
	@mkdir -p $(@D)
	! $(SIMULATOR) $(UNIT_ARGS_palila_reset_x_tb) +bad_input > $@ 2>&1
	grep -q "control outputs were unknown after reset" $@

# EARLY SIGN-OFF
# Constraints and taps of the placed partition, and of the top from its synthesized netlist.
$(STAMPS)/lpm_bank-early: build/lpm_bank/4_place.def $(BANK_RTL) signoff/lpm_bank.toml signoff/lpm_bank.limits.toml \
	designs/lpm_bank.json constraints/lpm_bank_func.sdc constraints/lpm_bank_shift.sdc \
	constraints/lpm_bank_common.sdc

build/signoff/lpm_bank.early.log: $(STAMPS)/lpm_bank-early
	@mkdir -p $(@D)
	$(EARLY_SIGNOFF) signoff/lpm_bank.toml --early build/lpm_bank/4_place.def --out build/signoff/lpm_bank.early \
		> $@.part 2>&1 || { tail -n 30 $@.part; exit 1; }
	mv $@.part $@

$(STAMPS)/palila_lpm-early: build/palila_lpm/synth.v $(TOP_RTL) rtl/lpm_bank.v signoff/palila_lpm.toml \
	signoff/palila_lpm.limits.toml design.json $(wildcard constraints/palila_lpm_*.sdc)

build/signoff/palila_lpm.early.log: $(STAMPS)/palila_lpm-early
	@mkdir -p $(@D)
	$(EARLY_SIGNOFF) signoff/palila_lpm.toml --early build/palila_lpm/synth.v \
		--out build/signoff/palila_lpm.early > $@.part 2>&1 || { tail -n 30 $@.part; exit 1; }
	mv $@.part $@

# TARGETS
.PHONY: lpm_bank-synth palila_lpm-synth lpm_bank-place lpm_bank-pictures lpm_bank-flow-faults lpm_bank-equiv \
	unit-sim unit-sim-fault lpm_bank-early palila_lpm-early

lpm_bank-synth: build/lpm_bank/synth.v
palila_lpm-synth: build/palila_lpm/synth.v
lpm_bank-place: build/lpm_bank/4_place.def
lpm_bank-pictures: $(BANK_PICTURES:%=build/lpm_bank/%.png)

lpm_bank-flow-faults: $(FAULTS:%=$(FAULT_DIR)/%.log)
	@for fault in $(FAULTS); do echo "$$fault: stopped on $$(head -n 1 $(FAULT_DIR)/$$fault.log)"; done

lpm_bank-equiv: build/lpm_bank/equiv.log
	@cat $<

unit-sim-fault: build/unit/palila_reset_x_fault.log
	@echo "unit-sim-fault: the reset check failed on a design that is never reset"

unit-sim: $(UNIT_BENCHES:%=build/unit/%.result)
	@cat $^
	@passed=$$(cat $^ | grep -c ' PASS '); failed=$$(cat $^ | grep -c -v ' PASS '); \
		echo "unit-sim: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

lpm_bank-early: build/signoff/lpm_bank.early.log
	@tail -n 1 $<

palila_lpm-early: build/signoff/palila_lpm.early.log
	@tail -n 1 $<

# The including Makefile chooses the default goal.
.DEFAULT_GOAL :=
