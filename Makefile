# SHIPPED TOP
# The top is laid out from the RTL, and its supply layers are then drawn on the routed database with every bump
# on one 50 um array. make signoff signs off that top and runs the project's own checks on it, and make handoff
# hands it over.
SHIPPED_TOP = build/bumps
SHIPPED_TOP_CONFIGURATION = signoff/palila_lpm_bumps.toml
SHIPPED_TOP_SIGNOFF = build/signoff/palila_lpm_bumps
SHIPPED_TOP_CHANGE = flow/palila_lpm/eco_bumps.tcl eco/bump_map.txt
SHIPPED_TOP_GOAL = bumps-gds
SHIPPED_TOP_BENCH = NETSIM_OPTIONS=+rail_loss_count
SHIPPED_TOP_STITCH = build/palila_lpm/place.log
SHIPPED_TOP_SOURCES_CHECK = bumps-sources-check
SHIPPED_TOP_BUMP_LIST = build/bumps/bumps.txt
SHIPPED_TOP_BUMP_SOURCES = signoff/palila_lpm_bumps.bumps.toml
SHIPPED_TOP_BUMP_FLOW_SOURCES = build/bumps/bump_sources.toml
SHIPPED_TOP_BUMP_PADS = --fingers 5 --finger-pitch 3.125
SHIPPED_TOP_OWN_CHECKS = bumps-array-check bumps-array-check-fault bumps-sources-check-fault
SHIPPED_TOP_IR_CASES = --case banks_off:VDD:$(BANKS_OFF_VDD_LOAD) --case banks_off:VSS:$(BANKS_OFF_VDD_LOAD)

# LOAD OF VDD IN BANKS_OFF
# VDD's load in banks_off as a multiple of its load in the measured run (all banks on), from the specification's
# section on the bump array and supply layers. The summed drop of VDD, and of VSS under the south row, is held at
# it too.
BANKS_OFF_VDD_LOAD = 1.093

# TOP UNDER THE OWN CHECKS
# The project's own checks of the routed top read its final files (final.def, final.v) in CHECK_TOP and its
# whole sign-off run in CHECK_TOP_SIGNOFF. make signoff names the shipped top, and on their own the checks read
# the top before its supply layers.
CHECK_TOP ?= build/palila_lpm
CHECK_TOP_SIGNOFF ?= build/signoff/palila_lpm

include tools/tools.mk
include tools/backend.mk
include tools/scan.mk
include tools/top.mk
include tools/flat.mk
include tools/netsim.mk
include tools/power.mk
include tools/handoff.mk
include tools/bumps.mk

PYTHON ?= python3
SIGNOFF = signoff run -j $(THREADS)

.PHONY: ir-total ir-total-fault bumps-check bumps-check-fault vt-share-top vt-share-routed
.PHONY: all ci model-test function-bank function-top mutants-bank mutants-top vt-share vt-share-fault doc-pictures floorplan-check floorplan-check-top floorplan-check-fault signoff
.PHONY: floorplan-check-routed floorplan-check-clamp-fault
.PHONY: bumps-array-check bumps-array-check-fault bumps-sources-check bumps-sources-check-fault

all: lpm_bank-place palila_lpm-synth

# CONTINUOUS INTEGRATION
ci:
	sh scripts/ci.sh $(THREADS)

# REFERENCE MODEL
model-test:
	$(PYTHON) -m pytest -q model

# FUNCTION
function-bank:
	$(SIGNOFF) signoff/lpm_bank.toml --only lock,design,bench,coverage --out build/signoff/lpm_bank.function

function-top:
	$(SIGNOFF) signoff/palila_lpm.toml --only lock,design,bench,coverage --out build/signoff/palila_lpm.function

mutants-bank:
	$(SIGNOFF) signoff/lpm_bank.toml --only mutants --out build/signoff/lpm_bank.mutants

mutants-top:
	$(SIGNOFF) signoff/palila_lpm.toml --only mutants --out build/signoff/palila_lpm.mutants

# THRESHOLD VOLTAGE MIX
vt-share: build/lpm_bank/4_place.def
	$(PYTHON) scripts/vt_share.py build/lpm_bank/4_place.def

vt-share-routed: build/lpm_bank/final.def
	$(PYTHON) scripts/vt_share.py build/lpm_bank/final.def

vt-share-top: $(CHECK_TOP)/final.def
	$(PYTHON) scripts/vt_share.py $(CHECK_TOP)/final.def

# Every RVT cell turned SLVT must fail the check.
vt-share-fault: build/lpm_bank/4_place.def
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/lpm_bank/4_place.def > build/lpm_bank/fault_slvt.def
	! $(PYTHON) scripts/vt_share.py build/lpm_bank/fault_slvt.def > build/lpm_bank/fault_slvt.log
	grep -q "FAIL  SLVT share" build/lpm_bank/fault_slvt.log

# README PICTURE
# The committed picture is drawn from the routed partition by this target.
doc-pictures: build/lpm_bank/final.def flow/picture.tcl build/palila_lpm/final.def flow/palila_lpm/picture.tcl
	PICTURE_DEF=build/lpm_bank/final.def PICTURE_PNG=doc/images/lpm_bank.png PICTURE_RESOLUTION=0.3 \
		QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit flow/picture.tcl > build/lpm_bank/doc_picture.log 2>&1
	LAYOUT_THREADS=$(THREADS) PICTURE_DEF=build/palila_lpm/final.def PICTURE_PNG=doc/images/palila_lpm.png \
		PICTURE_WIDTH=1400 PICTURE_NO_SUPPLY=1 QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit \
		flow/palila_lpm/picture.tcl > build/palila_lpm/doc_picture.log 2>&1

# The shipped top's layout with its supply layers, and its drop map of each rail, drawn from its whole sign-off
# run's terminal voltages. Each map fails if the run's file is missing or unread.
DROP_MAP_SIGNOFF ?= $(SHIPPED_TOP_SIGNOFF)
.PHONY: drop-maps shipped-picture
shipped-picture: $(SHIPPED_TOP)/final.def
	LAYOUT_THREADS=$(THREADS) PICTURE_DEF=$(SHIPPED_TOP)/final.def PICTURE_PNG=doc/images/palila_lpm_shipped.png \
		PICTURE_WIDTH=1400 QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit \
		flow/palila_lpm/picture.tcl > $(SHIPPED_TOP)/doc_picture.log 2>&1

drop-maps: $(SHIPPED_TOP)/final.def $(SHIPPED_TOP_BUMP_LIST) scripts/drop_map.py
	for net in VDD VDD_SW VSS; do \
		$(PYTHON) scripts/drop_map.py --voltage $(DROP_MAP_SIGNOFF)/ir/$$net.voltage.csv --net $$net --volts 0.7 \
			$$( [ $$net = VSS ] && echo --ground ) --limit 1.8 --def $(SHIPPED_TOP)/final.def \
			--partition-size 148.122,180.36 --bumps $(SHIPPED_TOP_BUMP_LIST) --out doc/images/drop_$$net.png || exit 1; \
	done

# FLOORPLAN AND SCAN TARGETS
floorplan-check: build/lpm_bank/4_place.def
	$(PYTHON) scripts/check_floorplan.py partition build/lpm_bank/4_place.def \
		--starting build/lpm_bank/1_floorplan.def --flow-script flow/lpm_bank/floorplan.tcl --chains

floorplan-check-top: build/palila_lpm/4_place.def build/lpm_bank/lpm_bank.lef
	$(PYTHON) scripts/check_floorplan.py top build/palila_lpm/4_place.def --flow-script flow/palila_lpm/place.tcl \
		--lef build/lpm_bank/lpm_bank.lef --chains

# The routed top must still hold every clamp of banks 4 to 7 under its RTL name.
floorplan-check-routed: $(CHECK_TOP)/final.def build/lpm_bank/lpm_bank.lef
	$(PYTHON) scripts/check_floorplan.py top $(CHECK_TOP)/final.def --flow-script flow/palila_lpm/place.tcl \
		--lef build/lpm_bank/lpm_bank.lef --chains --clamp-inputs-alone

# A clamp renamed, as timing repair renamed some before they were kept, must fail the check, and so must a
# buffer between a bank's output and its clamp.
floorplan-check-clamp-fault: $(CHECK_TOP)/final.def build/lpm_bank/lpm_bank.lef
	sed 's/g_return\\\[5\\\]\.g_switched\.u_clamp\.g_bit\\\[17\\\]\.u_and/split_clamp_17/g' $(CHECK_TOP)/final.def \
		> $(CHECK_TOP)/fault_clamp.def
	! $(PYTHON) scripts/check_floorplan.py top $(CHECK_TOP)/fault_clamp.def --flow-script flow/palila_lpm/place.tcl \
		--lef build/lpm_bank/lpm_bank.lef > $(CHECK_TOP)/fault_clamp.log
	grep -q "FAIL  clamps u_bank5: 95 of 96" $(CHECK_TOP)/fault_clamp.log
	sed -e '/^COMPONENTS [0-9]* ;/a\    - fault_buffer BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;' \
		-e '/^NETS [0-9]* ;/a\    - fault_net ( fault_buffer Y ) ( g_return\\[5\\].g_switched.u_clamp.g_bit\\[17\\].u_and A ) ;' \
		-e '/^NETS/,$$s/( g_return\\\[5\\\]\.g_switched\.u_clamp\.g_bit\\\[17\\\]\.u_and A )/( fault_buffer A )/' \
		$(CHECK_TOP)/final.def > $(CHECK_TOP)/fault_clamp_buffer.def
	! $(PYTHON) scripts/check_floorplan.py top $(CHECK_TOP)/fault_clamp_buffer.def --clamp-inputs-alone \
		--flow-script flow/palila_lpm/place.tcl --lef build/lpm_bank/lpm_bank.lef > $(CHECK_TOP)/fault_clamp_buffer.log
	grep -q "FAIL  clamps u_bank5: .*takes A from ('fault_buffer', 'Y')" $(CHECK_TOP)/fault_clamp_buffer.log

# A macro turned to face the wrong way must fail the check.
floorplan-check-fault: build/lpm_bank/4_place.def
	sed '0,/fakeram_256x128 + FIXED \(.*\) FN ;/s//fakeram_256x128 + FIXED \1 N ;/' build/lpm_bank/4_place.def \
		> build/lpm_bank/fault_orientation.def
	! $(PYTHON) scripts/check_floorplan.py partition build/lpm_bank/fault_orientation.def \
		--flow-script flow/lpm_bank/floorplan.tcl > build/lpm_bank/fault_orientation.log
	grep -q "FAIL  macro orientation" build/lpm_bank/fault_orientation.log

# DROP OF BOTH LEVELS
# The partition's and the top's whole sign-off runs give each rail's drop. A top rail over its share
# must fail the sum.
# The shipped top's sum is also held in the other modes that its specification names.
IR_CASES ?= $(if $(filter $(SHIPPED_TOP),$(CHECK_TOP)),$(SHIPPED_TOP_IR_CASES))
ir-total:
	$(PYTHON) scripts/ir_total.py --top $(CHECK_TOP_SIGNOFF)/report.json \
		--partition build/signoff/lpm_bank/report.json $(IR_CASES)

ir-total-fault:
	! $(PYTHON) scripts/ir_total.py --top tests/cases/ir_total_top_over.json \
		--partition build/signoff/lpm_bank/report.json > build/signoff/ir_total_fault.log
	grep -q "FAIL  VDD:" build/signoff/ir_total_fault.log
	! $(PYTHON) scripts/ir_total.py --top $(CHECK_TOP_SIGNOFF)/report.json \
		--partition build/signoff/lpm_bank/report.json --case banks_off:VDD:5 > build/signoff/ir_total_fault_case.log
	grep -q "FAIL  VDD in banks_off:" build/signoff/ir_total_fault_case.log

# BUMPS
# Sign-off's feed points are committed, so they must equal the bump list that the grid script writes.
bumps-check: build/palila_lpm/2_pdn.odb
	sed '/^#/d; /^\[power\]$$/d' signoff/palila_lpm.bumps.toml | cmp - build/palila_lpm/bump_sources.toml \
		|| { echo "bumps-check: signoff/palila_lpm.bumps.toml differs from build/palila_lpm/bump_sources.toml"; exit 1; }

bumps-check-fault: build/palila_lpm/2_pdn.odb
	sed '/^#/d; /^\[power\]$$/d; s/\["M9", 12.330, 18.000\]/["M9", 12.340, 18.000]/' signoff/palila_lpm.bumps.toml \
		> build/palila_lpm/fault_bumps.toml
	grep -q '"M9", 12.340, 18.000' build/palila_lpm/fault_bumps.toml
	! cmp build/palila_lpm/fault_bumps.toml build/palila_lpm/bump_sources.toml

# BUMP ARRAY
# Every bump of the shipped top must stand on the package's array, on its site's rail, with each VDD_SW pad
# over the north row and no VDD pad over it.
bumps-array-check: $(BUMP_TOP)/final.def $(BUMP_TOP)/bumps.txt eco/bump_map.txt build/lpm_bank/lpm_bank.lef
	$(PYTHON) scripts/check_floorplan.py top $(BUMP_TOP)/final.def --flow-script flow/palila_lpm/place.tcl \
		--lef build/lpm_bank/lpm_bank.lef --bumps $(BUMP_TOP)/bumps.txt --bump-array eco/bump_map.txt

# Release 1.2's bump list, whose rails interleave 25.8 um apart, must fail the check, and so must a VDD_SW bump
# moved onto a site over the south row.
bumps-array-check-fault: $(BUMP_TOP)/final.def eco/bump_map.txt build/lpm_bank/lpm_bank.lef
	! $(PYTHON) scripts/check_floorplan.py top $(BUMP_TOP)/final.def --flow-script flow/palila_lpm/place.tcl \
		--lef build/lpm_bank/lpm_bank.lef --bumps tests/cases/bumps_release12.txt --bump-array eco/bump_map.txt \
		> $(BUMP_TOP)/fault_bumps_release12.log
	grep -q "FAIL  bump spacing: nearest .* 25.769 um apart" $(BUMP_TOP)/fault_bumps_release12.log
	! $(PYTHON) scripts/check_floorplan.py top $(BUMP_TOP)/final.def --flow-script flow/palila_lpm/place.tcl \
		--lef build/lpm_bank/lpm_bank.lef --bumps tests/cases/bumps_vdd_sw_south.txt --bump-array eco/bump_map.txt \
		> $(BUMP_TOP)/fault_bumps_vdd_sw_south.log
	grep -q "FAIL  VDD_SW pads: 25 of 26 .*not: VDD_SW (117.925, 140.900)" $(BUMP_TOP)/fault_bumps_vdd_sw_south.log

# The bump ECO's committed feed points must equal the bump list that its script writes.
bumps-sources-check: $(BUMP_TOP)/bump_sources.toml
	sed '/^#/d; /^\[power\]$$/d' signoff/palila_lpm_bumps.bumps.toml | cmp - $(BUMP_TOP)/bump_sources.toml \
		|| { echo "bumps-sources-check: signoff/palila_lpm_bumps.bumps.toml differs from $(BUMP_TOP)/bump_sources.toml"; exit 1; }

bumps-sources-check-fault: $(BUMP_TOP)/bump_sources.toml
	sed '/^#/d; /^\[power\]$$/d; 0,/"M9", 11.675,/s//"M9", 11.676,/' signoff/palila_lpm_bumps.bumps.toml \
		> $(BUMP_TOP)/fault_sources.toml
	grep -q '"M9", 11.676,' $(BUMP_TOP)/fault_sources.toml
	! cmp $(BUMP_TOP)/fault_sources.toml $(BUMP_TOP)/bump_sources.toml

# SIGN-OFF
# Release 1.1's two levels go to GDS, and the shipped top is built on them. The partition and the shipped top go
# through the whole sign-off command, and the project's own checks run on them.
# SIGNOFF_THREADS sets the sign-off runs' share apart from the layout's THREADS, which pins the layout.
# RELEASE=1 runs both levels under sign-off's release bars, under which nothing may be open.
SIGNOFF_THREADS ?= $(THREADS)

signoff: lpm_bank-backend palila_lpm-gds $(SHIPPED_TOP_GOAL)
	TOP_CONFIGURATION=$(SHIPPED_TOP_CONFIGURATION) TOP_SIGNOFF=$(SHIPPED_TOP_SIGNOFF) \
		TOP_CHECKS="CHECK_TOP=$(SHIPPED_TOP) CHECK_TOP_SIGNOFF=$(SHIPPED_TOP_SIGNOFF) $(SHIPPED_TOP_BENCH)" \
		TOP_SOURCES_CHECK=$(SHIPPED_TOP_SOURCES_CHECK) TOP_OWN_CHECKS="$(SHIPPED_TOP_OWN_CHECKS)" \
		sh scripts/signoff.sh $(SIGNOFF_THREADS) $(if $(RELEASE),--release)
