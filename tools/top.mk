# TOP LAYOUT
# Each stage is a session of its own on the database of the stage before. The top reads the partition as its
# abstract and slow timing view, and its own netlist from synthesis.
TOP_OUT = build/palila_lpm
TOP_LAYOUT = LAYOUT_THREADS=$(THREADS) $(LAYOUT)
TOP_SETUP = flow/palila_lpm/setup.tcl
TOP_CONSTRAINTS = constraints/palila_lpm_func.sdc constraints/palila_lpm_common.sdc
TOP_BANK_VIEWS = build/lpm_bank/lpm_bank.lef build/lpm_bank/lpm_bank_slow.lib
TOP_SCAN = flow/palila_lpm/scan.tcl flow/lpm_bank/scan.tcl

# FLOORPLAN, SCAN FLOPS AND POWER GRID
TOP_FLOORPLAN = $(TOP_OUT)/1_floorplan.odb $(TOP_OUT)/1_floorplan.def $(TOP_OUT)/2_pdn.odb $(TOP_OUT)/2_pdn.def

$(STAMPS)/palila_lpm-floorplan: $(TOP_OUT)/synth.v $(TOP_BANK_VIEWS) $(TOP_SETUP) flow/palila_lpm/floorplan.tcl \
	flow/palila_lpm/pdn.tcl $(TOP_SCAN)

$(TOP_FLOORPLAN) &: $(STAMPS)/palila_lpm-floorplan
	$(TOP_LAYOUT) flow/palila_lpm/floorplan.tcl > $(TOP_OUT)/floorplan.log 2>&1 \
		|| { grep -E 'ERROR|Error' $(TOP_OUT)/floorplan.log; exit 1; }
	$(TOP_LAYOUT) flow/palila_lpm/pdn.tcl > $(TOP_OUT)/pdn.log 2>&1 \
		|| { grep -E 'ERROR|Error' $(TOP_OUT)/pdn.log; exit 1; }

# SCAN CHAINS, PLACEMENT AND REPAIR
# The session runs under --no-guess, so a constraint that matches nothing stops it, and the flow's own checks
# end it before the placed design is written.
TOP_PLACED = $(TOP_OUT)/3_scan.odb $(TOP_OUT)/3_scan.def $(TOP_OUT)/4_place.odb $(TOP_OUT)/4_place.def \
	$(TOP_OUT)/4_place.v

$(STAMPS)/palila_lpm-place: $(TOP_OUT)/2_pdn.odb $(TOP_BANK_VIEWS) $(TOP_CONSTRAINTS) $(TOP_SETUP) \
	flow/palila_lpm/place.tcl flow/palila_lpm/checks.tcl $(TOP_SCAN) tools/place_checks.tcl

$(TOP_PLACED) &: $(STAMPS)/palila_lpm-place
	LAYOUT_SCRIPT=flow/palila_lpm/place.tcl $(TOP_LAYOUT) --no-guess --run-record $(TOP_OUT)/layout.json \
		tools/place_checks.tcl > $(TOP_OUT)/place.log 2>&1 \
		|| { grep -E 'CHECK FAILED|ERROR|run ends' $(TOP_OUT)/place.log; exit 1; }

# PLACEMENT ON OTHER SEEDS
# The layout must not hang on the placer's seed, so placement also runs on seeds 2 and 3 from the
# same grid, each in a folder of its own. The seed in use is 1, in the main placement above.
TOP_SEEDS = 2 3

$(foreach seed,$(TOP_SEEDS),$(eval $(STAMPS)/palila_lpm-place-seed$(seed): $(TOP_OUT)/2_pdn.odb $(TOP_BANK_VIEWS) \
	$(TOP_CONSTRAINTS) $(TOP_SETUP) flow/palila_lpm/place.tcl flow/palila_lpm/checks.tcl $(TOP_SCAN) tools/place_checks.tcl))

$(TOP_OUT)/seed%/4_place.timing.rpt: $(STAMPS)/palila_lpm-place-seed%
	mkdir -p $(@D)
	cp $(TOP_OUT)/2_pdn.odb $(@D)/2_pdn.odb
	RESULTS_DIR=$(@D) PLACE_SEED=$* LAYOUT_SCRIPT=flow/palila_lpm/place.tcl $(TOP_LAYOUT) --no-guess \
		--run-record $(@D)/layout.json tools/place_checks.tcl > $(@D)/place.log 2>&1 \
		|| { grep -E 'CHECK FAILED|ERROR|run ends' $(@D)/place.log; exit 1; }

# CLOCK TREE AND REPAIR
# The tree is balanced at the slow corner, and setup and hold are repaired at both, so the stage reads the
# partition's slow and fast views.
TOP_CLOCKED = $(TOP_OUT)/5_cts.odb $(TOP_OUT)/5_cts.def

$(STAMPS)/palila_lpm-cts: $(TOP_OUT)/4_place.odb build/lpm_bank/lpm_bank.lef build/lpm_bank/lpm_bank_slow.lib \
	build/lpm_bank/lpm_bank_fast.lib $(TOP_CONSTRAINTS) $(TOP_SETUP) flow/palila_lpm/cts.tcl

$(TOP_CLOCKED) &: $(STAMPS)/palila_lpm-cts
	$(TOP_LAYOUT) flow/palila_lpm/cts.tcl > $(TOP_OUT)/cts.log 2>&1 \
		|| { grep -E 'ERROR|Error' $(TOP_OUT)/cts.log; exit 1; }

# GLOBAL ROUTE
# Run for the count of wires across the strip centre and the timing on routed estimates.
$(STAMPS)/palila_lpm-global-route: $(TOP_OUT)/4_place.odb $(TOP_BANK_VIEWS) $(TOP_CONSTRAINTS) $(TOP_SETUP) \
	flow/palila_lpm/global_route.tcl

$(TOP_OUT)/strip_crossing.rpt: $(STAMPS)/palila_lpm-global-route
	$(TOP_LAYOUT) flow/palila_lpm/global_route.tcl > $(TOP_OUT)/global_route.log 2>&1 \
		|| { grep -E 'ERROR|Error' $(TOP_OUT)/global_route.log; exit 1; }

# GLOBAL AND DETAILED ROUTE, FILL
# Repair at global route reads both corners' views, like the clock tree stage.
TOP_ROUTED = $(TOP_OUT)/6_groute.odb $(TOP_OUT)/6_groute.def $(TOP_OUT)/7_route.odb $(TOP_OUT)/7_route.def \
	$(TOP_OUT)/routed.odb $(TOP_OUT)/routed.def $(TOP_OUT)/routed.v

$(STAMPS)/palila_lpm-route: $(TOP_OUT)/5_cts.odb build/lpm_bank/lpm_bank.lef build/lpm_bank/lpm_bank_slow.lib \
	build/lpm_bank/lpm_bank_fast.lib $(TOP_CONSTRAINTS) $(TOP_SETUP) flow/palila_lpm/route.tcl

$(TOP_ROUTED) &: $(STAMPS)/palila_lpm-route
	$(TOP_LAYOUT) flow/palila_lpm/route.tcl > $(TOP_OUT)/route.log 2>&1 \
		|| { grep -E 'ERROR|Error' $(TOP_OUT)/route.log; exit 1; }

# SLEW ECO
# Sign-off's electrical check runs on the routed top alone, and the ECO takes the pins that it finds
# over their slew limit, with sign-off's parasitics, to the final database. The check's verdict may
# be a failure, but its slew reports must be there.
TOP_ECO_SIGNOFF = build/signoff/palila_lpm.routed
TOP_FINAL = $(TOP_OUT)/final.odb $(TOP_OUT)/final.def $(TOP_OUT)/final.v

$(STAMPS)/palila_lpm-routed-check: $(TOP_OUT)/routed.def signoff/palila_lpm.toml signoff/palila_lpm.limits.toml \
	$(TOP_BANK_VIEWS) build/lpm_bank/lpm_bank_fast.lib build/lpm_bank/lpm_bank_typical.lib $(wildcard constraints/palila_lpm_*.sdc)

$(TOP_ECO_SIGNOFF)/report.json: $(STAMPS)/palila_lpm-routed-check
	signoff run -j $(THREADS) signoff/palila_lpm.toml -D layout=routed --only electrical --out $(TOP_ECO_SIGNOFF) \
		> $(TOP_OUT)/routed_check.log 2>&1 || true
	ls $(TOP_ECO_SIGNOFF)/timing/*/SS/max_slew.rpt > /dev/null \
		|| { tail -n 20 $(TOP_OUT)/routed_check.log; exit 1; }

$(STAMPS)/palila_lpm-eco: $(TOP_OUT)/routed.odb $(TOP_ECO_SIGNOFF)/report.json build/lpm_bank/lpm_bank.lef \
	build/lpm_bank/lpm_bank_slow.lib build/lpm_bank/lpm_bank_fast.lib $(TOP_CONSTRAINTS) $(TOP_SETUP) flow/palila_lpm/eco.tcl

$(TOP_FINAL) &: $(STAMPS)/palila_lpm-eco
	ECO_SIGNOFF=$(TOP_ECO_SIGNOFF) $(TOP_LAYOUT) flow/palila_lpm/eco.tcl > $(TOP_OUT)/eco.log 2>&1 \
		|| { grep -E 'ERROR|Error' $(TOP_OUT)/eco.log; exit 1; }

# GDS
# The top's own cells come from the kit's libraries and each partition from its own GDS.
TOP_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	build/lpm_bank/lpm_bank.lef

$(STAMPS)/palila_lpm-gds: $(TOP_OUT)/final.def build/lpm_bank/lpm_bank.lef build/lpm_bank/final.gds \
	flow/palila_lpm/gds.py

$(TOP_OUT)/final.gds: $(STAMPS)/palila_lpm-gds
	$(KLAYOUT_PYTHON) flow/palila_lpm/gds.py --def $(TOP_OUT)/final.def --top palila_lpm \
		--tech $(PLATFORM)/KLayout/asap7.lyt --lef $(TOP_LEFS) --cell-gds $(BANK_CELL_GDS) \
		--block-gds build/lpm_bank/final.gds --out $@ > $(TOP_OUT)/gds.log 2>&1 \
		|| { tail -n 5 $(TOP_OUT)/gds.log; exit 1; }

# PICTURES
# The grid picture shows the supply nets over the floorplan, and the placement picture the cells alone.
TOP_PICTURES = 2_pdn 4_place

$(TOP_OUT)/4_place.png: export PICTURE_CELLS_ONLY = 1

$(foreach stage,$(TOP_PICTURES),$(eval $(STAMPS)/palila_lpm-picture-$(stage): $(TOP_OUT)/$(stage).def \
	$(TOP_BANK_VIEWS) $(TOP_SETUP) flow/palila_lpm/picture.tcl))

$(TOP_OUT)/%.png: $(STAMPS)/palila_lpm-picture-%
	LAYOUT_THREADS=$(THREADS) PICTURE_DEF=$(TOP_OUT)/$*.def PICTURE_PNG=$@ $(PICTURE) flow/palila_lpm/picture.tcl \
		> $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }

# TARGETS
.PHONY: palila_lpm-floorplan palila_lpm-place palila_lpm-place-seeds palila_lpm-cts palila_lpm-eco palila_lpm-global-route palila_lpm-route \
	palila_lpm-gds palila_lpm-pictures

palila_lpm-floorplan: $(TOP_OUT)/2_pdn.odb
palila_lpm-place: $(TOP_OUT)/4_place.def
palila_lpm-place-seeds: $(TOP_SEEDS:%=$(TOP_OUT)/seed%/4_place.timing.rpt)
	@grep -H "worst slack max" $(TOP_OUT)/4_place.timing.rpt $^
palila_lpm-cts: $(TOP_OUT)/5_cts.def
palila_lpm-global-route: $(TOP_OUT)/strip_crossing.rpt
palila_lpm-route: $(TOP_OUT)/routed.def
palila_lpm-eco: $(TOP_OUT)/final.def
palila_lpm-gds: $(TOP_OUT)/final.gds
palila_lpm-pictures: $(TOP_PICTURES:%=$(TOP_OUT)/%.png)
