# HAND-OFF
# What goes to chip integration, in build/handoff: both levels' GDS, LEF abstracts, timing views, netlists,
# parasitics and constraints, the UPF and the static drop. Everything is taken or written from the databases
# that the two sign-off runs judged, read back by the kind of tool that consumes it, and listed with its source
# in MANIFEST.csv. The top is the one that ships, as the Makefile names it, with its final files in HANDOFF_TOP
# and its sign-off run in HANDOFF_TOP_SIGNOFF. The manifest names its sign-off configuration and the script and
# map of its supply layers. Another sign-off run of the partition can be named as HANDOFF_BANK_SIGNOFF.
HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_TOP ?= $(SHIPPED_TOP)
HANDOFF_TOP_SIGNOFF ?= $(SHIPPED_TOP_SIGNOFF)
HANDOFF_TOP_CONFIGURATION ?= $(SHIPPED_TOP_CONFIGURATION)
HANDOFF_TOP_CHANGE ?= $(SHIPPED_TOP_CHANGE)
HANDOFF_BUMP_LIST ?= $(SHIPPED_TOP_BUMP_LIST)
HANDOFF_BUMP_SOURCES ?= $(SHIPPED_TOP_BUMP_SOURCES)
HANDOFF_BUMP_FLOW_SOURCES ?= $(SHIPPED_TOP_BUMP_FLOW_SOURCES)
HANDOFF_BUMP_PADS ?= $(SHIPPED_TOP_BUMP_PADS)
HANDOFF_BUMP_SOURCES_FAULT ?= $(SHIPPED_TOP_SOURCES_CHECK)-fault
HANDOFF_IR_CASES ?= $(SHIPPED_TOP_IR_CASES)
HANDOFF_BANK_SIGNOFF ?= build/signoff/lpm_bank
HANDOFF_LEVELS = palila_lpm lpm_bank
HANDOFF_CORNERS = slow typical fast
HANDOFF_PROCESS_slow = SS
HANDOFF_PROCESS_typical = TT
HANDOFF_PROCESS_fast = FF
HANDOFF_SIGNOFF_palila_lpm = $(HANDOFF_TOP_SIGNOFF)
HANDOFF_SIGNOFF_lpm_bank = $(HANDOFF_BANK_SIGNOFF)
HANDOFF_COPY = @mkdir -p $(@D) && cp $< $@

# COPIES
# The GDS, the partition's abstract and views, and sign-off's parasitics and drop are handed over as they are.
$(HANDOFF)/gds/palila_lpm.gds: $(HANDOFF_TOP)/final.gds
	$(HANDOFF_COPY)

$(HANDOFF)/gds/lpm_bank.gds: build/lpm_bank/final.gds
	$(HANDOFF_COPY)

$(HANDOFF)/lef/lpm_bank.lef: build/lpm_bank/lpm_bank.lef
	$(HANDOFF_COPY)


$(HANDOFF)/sdc/source/%.sdc: constraints/%.sdc
	$(HANDOFF_COPY)

$(HANDOFF)/sdc/%_views.sdc: constraints/%_views.sdc
	$(HANDOFF_COPY)

$(HANDOFF)/upf/%.upf: upf/%.upf
	$(HANDOFF_COPY)

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/spef/$(level)_$(corner).spef: \
	$(HANDOFF_SIGNOFF_$(level))/parasitics/$(HANDOFF_PROCESS_$(corner)).spef ; $$(HANDOFF_COPY))))

$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF)/ir/$(level)_%: $(HANDOFF_SIGNOFF_$(level))/ir/% ; $$(HANDOFF_COPY)))

HANDOFF_SOURCE_SDC = $(filter-out %_views.sdc,$(wildcard constraints/palila_lpm_*.sdc constraints/lpm_bank_*.sdc))
HANDOFF_RAILS_palila_lpm = $(basename $(notdir $(wildcard $(HANDOFF_TOP_SIGNOFF)/ir/*.log)))
HANDOFF_RAILS_lpm_bank = $(basename $(notdir $(wildcard $(HANDOFF_BANK_SIGNOFF)/ir/*.log)))
HANDOFF_COPIES = $(HANDOFF)/gds/palila_lpm.gds $(HANDOFF)/gds/lpm_bank.gds $(HANDOFF)/lef/lpm_bank.lef \
	$(HANDOFF)/upf/palila_lpm.upf \
	$(patsubst constraints/%,$(HANDOFF)/sdc/source/%,$(HANDOFF_SOURCE_SDC)) \
	$(HANDOFF_LEVELS:%=$(HANDOFF)/sdc/%_views.sdc) \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CORNERS:%=$(HANDOFF)/spef/$(level)_%.spef) \
	$(foreach rail,$(HANDOFF_RAILS_$(level)),$(addprefix $(HANDOFF)/ir/$(level)_$(rail),.log .voltage.csv)))

# NETLISTS AND THE TOP'S ABSTRACT
HANDOFF_EXPORT = HANDOFF_OUT=$(HANDOFF) LAYOUT_THREADS=$(THREADS) $(LAYOUT) flow/handoff.tcl
HANDOFF_TOP_WRITTEN = $(HANDOFF)/netlist/palila_lpm.v $(HANDOFF)/netlist/palila_lpm.pg.v $(HANDOFF)/lef/palila_lpm.lef
HANDOFF_BANK_WRITTEN = $(HANDOFF)/netlist/lpm_bank.v $(HANDOFF)/netlist/lpm_bank.pg.v

$(STAMPS)/handoff-palila_lpm: $(HANDOFF_TOP)/final.def build/lpm_bank/lpm_bank.lef flow/handoff.tcl

$(HANDOFF_TOP_WRITTEN) &: $(STAMPS)/handoff-palila_lpm
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DESIGN=palila_lpm HANDOFF_DEF=$(HANDOFF_TOP)/final.def HANDOFF_BLOCK_LEFS=build/lpm_bank/lpm_bank.lef \
		HANDOFF_ABSTRACT=1 $(HANDOFF_EXPORT) > $(HANDOFF_WORK)/palila_lpm.log 2>&1 \
		|| { grep -E 'ERROR|Error' $(HANDOFF_WORK)/palila_lpm.log; exit 1; }

$(STAMPS)/handoff-lpm_bank: build/lpm_bank/final.def flow/handoff.tcl

$(HANDOFF_BANK_WRITTEN) &: $(STAMPS)/handoff-lpm_bank
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DESIGN=lpm_bank HANDOFF_DEF=build/lpm_bank/final.def HANDOFF_BLOCK_LEFS=$(PLATFORM)/lef/fakeram_256x128.lef \
		HANDOFF_ABSTRACT=0 $(HANDOFF_EXPORT) > $(HANDOFF_WORK)/lpm_bank.log 2>&1 \
		|| { grep -E 'ERROR|Error' $(HANDOFF_WORK)/lpm_bank.log; exit 1; }

# DONT-TOUCH LIST
# The clamps of banks 4 to 7 and their enable flops are marked in the layout database only. The list carries the
# mark to a flow that reads the netlist, and is written only when every clamp and flop is found by name.
HANDOFF_DONT_TOUCH = $(PYTHON) scripts/handoff_dont_touch.py --lef $(HANDOFF)/lef/lpm_bank.lef

$(HANDOFF)/sdc/palila_lpm_dont_touch.tcl: $(HANDOFF)/netlist/palila_lpm.v $(HANDOFF)/lef/lpm_bank.lef \
	scripts/handoff_dont_touch.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_DONT_TOUCH) --netlist $< --out $@.part > $(HANDOFF_WORK)/dont_touch.log 2>&1 \
		|| { cat $(HANDOFF_WORK)/dont_touch.log; exit 1; }
	mv $@.part $@

# THE TOP'S TIMING VIEWS
# One corner a session, from the constraints without driving cells, on the parasitics that sign-off extracted.
HANDOFF_VIEW = LAYOUT_THREADS=$(THREADS) VIEW_DEF=$(HANDOFF_TOP)/final.def $(LAYOUT) flow/palila_lpm/views.tcl

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(STAMPS)/handoff-view-$(corner): $(HANDOFF_TOP)/final.def \
	build/lpm_bank/lpm_bank.lef build/lpm_bank/lpm_bank_$(corner).lib \
	$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_PROCESS_$(corner)).spef flow/palila_lpm/views.tcl \
	constraints/palila_lpm_views.sdc))

$(HANDOFF_WORK)/lib/palila_lpm_%.lib: $(STAMPS)/handoff-view-%
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_SDC=constraints/palila_lpm_views.sdc VIEW_LIB=$@ \
		VIEW_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_PROCESS_$*).spef $(HANDOFF_VIEW) \
		> $(HANDOFF_WORK)/views_$*.log 2>&1 || { grep -E 'ERROR|Error' $(HANDOFF_WORK)/views_$*.log; exit 1; }

# SUPPLIES OF THE TIMING VIEWS
# Both levels' views get every signal pin related to the always-on supplies, and the top's the switched rail as a
# supply pin of its own, so that a power-aware flow can connect it.
HANDOFF_SUPPLIES = $(PYTHON) scripts/liberty_pg.py --related-power VDD --related-ground VSS --ground VSS
HANDOFF_SUPPLIES_palila_lpm = --cell palila_lpm --power VDD --power VDD_SW
HANDOFF_SUPPLIES_lpm_bank = --cell lpm_bank --power VDD
HANDOFF_VIEW_SOURCE_palila_lpm = $(HANDOFF_WORK)/lib/palila_lpm_%.lib
HANDOFF_VIEW_SOURCE_lpm_bank = build/lpm_bank/lpm_bank_%.lib

$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF)/lib/$(level)_%.lib: $(HANDOFF_VIEW_SOURCE_$(level)) \
	scripts/liberty_pg.py ; @mkdir -p $$(@D) $(HANDOFF_WORK)/lib && $$(HANDOFF_SUPPLIES) $$(HANDOFF_SUPPLIES_$(level)) \
	--lib $$< --out $$@ > $(HANDOFF_WORK)/lib/$(level)_$$*.supplies.txt))

HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CORNERS:%=$(HANDOFF)/lib/$(level)_%.lib))
.SECONDARY: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/lib/palila_lpm_%.lib)

$(HANDOFF)/checks/liberty_supplies.txt: $(HANDOFF_VIEWS)
	@mkdir -p $(@D)
	cat $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/lib/$(level)_%.supplies.txt)) > $@.part
	@cat $@.part
	[ $$(grep -c '^liberty supplies: ' $@.part) -eq $(words $(HANDOFF_VIEWS)) ]
	mv $@.part $@

HANDOFF_WRITTEN = $(HANDOFF_TOP_WRITTEN) $(HANDOFF_BANK_WRITTEN) $(HANDOFF_VIEWS)

# WRAPPERS
# Each level as one cell of its abstract or its view, port for port.
$(HANDOFF_WORK)/%_wrapper.v: $(HANDOFF)/netlist/%.v scripts/handoff_wrapper.py
	$(PYTHON) scripts/handoff_wrapper.py --netlist $< --top $* --out $@

# PLACER READ-BACK
# The placer links each netlist on the abstracts, and each abstract in its wrapper. The netlist with supplies
# must give every cell its supplies, and the switched rail to exactly the UPF's switched partitions.
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
HANDOFF_READBACK = $(HANDOFF_OPENROAD) scripts/placer_readback.tcl
HANDOFF_CELL_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_SWITCHED = VDD_SW $(shell sed -n 's/^create_power_domain PD_SWITCHED -elements {\([^}]*\)}.*/\1/p' \
	upf/palila_lpm.upf)
HANDOFF_PLACER_RUNS = palila_lpm palila_lpm.pg lpm_bank lpm_bank.pg palila_lpm_wrapper lpm_bank_wrapper
HANDOFF_PLACER_palila_lpm = READBACK_TOP=palila_lpm READBACK_NETLIST=$(HANDOFF)/netlist/palila_lpm.v \
	READBACK_LEFS="$(HANDOFF_CELL_LEFS) $(HANDOFF)/lef/lpm_bank.lef" READBACK_SUPPLIES=0 \
	READBACK_DONT_TOUCH=$(HANDOFF)/sdc/palila_lpm_dont_touch.tcl
HANDOFF_PLACER_palila_lpm.pg = READBACK_TOP=palila_lpm READBACK_NETLIST=$(HANDOFF)/netlist/palila_lpm.pg.v \
	READBACK_LEFS="$(HANDOFF_CELL_LEFS) $(HANDOFF)/lef/lpm_bank.lef" READBACK_SUPPLIES=1 \
	READBACK_SWITCHED="$(HANDOFF_SWITCHED)"
HANDOFF_PLACER_lpm_bank = READBACK_TOP=lpm_bank READBACK_NETLIST=$(HANDOFF)/netlist/lpm_bank.v \
	READBACK_LEFS="$(HANDOFF_CELL_LEFS) $(PLATFORM)/lef/fakeram_256x128.lef" READBACK_SUPPLIES=0
HANDOFF_PLACER_lpm_bank.pg = READBACK_TOP=lpm_bank READBACK_NETLIST=$(HANDOFF)/netlist/lpm_bank.pg.v \
	READBACK_LEFS="$(HANDOFF_CELL_LEFS) $(PLATFORM)/lef/fakeram_256x128.lef" READBACK_SUPPLIES=1
HANDOFF_PLACER_palila_lpm_wrapper = READBACK_TOP=palila_lpm_wrapper \
	READBACK_NETLIST=$(HANDOFF_WORK)/palila_lpm_wrapper.v READBACK_ABSTRACT=palila_lpm \
	READBACK_LEFS="$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(HANDOFF)/lef/palila_lpm.lef" READBACK_SUPPLIES=0
HANDOFF_PLACER_lpm_bank_wrapper = READBACK_TOP=lpm_bank_wrapper \
	READBACK_NETLIST=$(HANDOFF_WORK)/lpm_bank_wrapper.v READBACK_ABSTRACT=lpm_bank \
	READBACK_LEFS="$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(HANDOFF)/lef/lpm_bank.lef" READBACK_SUPPLIES=0
HANDOFF_PLACER_DEFAULTS = READBACK_ABSTRACT= READBACK_SWITCHED= READBACK_DONT_TOUCH=

$(STAMPS)/handoff-placer: $(HANDOFF)/netlist/palila_lpm.v $(HANDOFF)/netlist/palila_lpm.pg.v \
	$(HANDOFF)/netlist/lpm_bank.v $(HANDOFF)/netlist/lpm_bank.pg.v $(HANDOFF)/lef/palila_lpm.lef \
	$(HANDOFF)/lef/lpm_bank.lef $(HANDOFF_WORK)/palila_lpm_wrapper.v $(HANDOFF_WORK)/lpm_bank_wrapper.v \
	$(HANDOFF)/sdc/palila_lpm_dont_touch.tcl upf/palila_lpm.upf scripts/placer_readback.tcl tools/handoff.mk

$(HANDOFF)/checks/placer.txt: $(STAMPS)/handoff-placer
	@mkdir -p $(@D) $(HANDOFF_WORK)/placer
	rm -f $@.part
	$(foreach run,$(HANDOFF_PLACER_RUNS),$(HANDOFF_PLACER_DEFAULTS) $(HANDOFF_PLACER_$(run)) $(HANDOFF_READBACK) \
		> $(HANDOFF_WORK)/placer/$(run).log 2>&1; grep -E '^(FAIL|link|supply|switched|abstract|dont-touch|placer)' \
		$(HANDOFF_WORK)/placer/$(run).log | sed 's/^/$(run): /' >> $@.part;)
	@cat $@.part
	! grep -q 'FAIL' $@.part
	[ $$(grep -c 'placer read-back: PASS' $@.part) -eq $(words $(HANDOFF_PLACER_RUNS)) ]
	mv $@.part $@

# GDS READ-BACK
# KLayout reads each GDS, which must hold one top cell of its abstract's size placing exactly the cells of its
# netlist. Only the macro may be an empty cell, since the platform has no layout of it.
HANDOFF_GDS_CHECK = $(KLAYOUT_PYTHON) scripts/gds_readback.py --allow-empty 'fakeram.*'

$(STAMPS)/handoff-gds: $(HANDOFF)/gds/palila_lpm.gds $(HANDOFF)/gds/lpm_bank.gds $(HANDOFF)/lef/palila_lpm.lef \
	$(HANDOFF)/lef/lpm_bank.lef $(HANDOFF)/netlist/palila_lpm.v $(HANDOFF)/netlist/lpm_bank.v scripts/gds_readback.py

$(HANDOFF)/checks/gds.txt: $(STAMPS)/handoff-gds
	@mkdir -p $(@D) $(HANDOFF_WORK)
	rm -f $@.part
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_GDS_CHECK) --gds $(HANDOFF)/gds/$(level).gds --top $(level) \
		--lef $(HANDOFF)/lef/$(level).lef --netlist $(HANDOFF)/netlist/$(level).v > $(HANDOFF_WORK)/gds_$(level).log \
		2>&1; grep -E '^(FAIL|gds)' $(HANDOFF_WORK)/gds_$(level).log | sed 's/^/$(level): /' >> $@.part;)
	@cat $@.part
	! grep -q 'FAIL' $@.part
	[ $$(grep -c 'gds read-back: PASS' $@.part) -eq $(words $(HANDOFF_LEVELS)) ]
	mv $@.part $@

# TIMING READ-BACK
# The timer links each level's netlist with its parasitics, and each level's view in its wrapper, at every
# corner, and times every port against every clock on both. Sessions are single-threaded and run THREADS at a
# time.
HANDOFF_PORTS = $(HANDOFF_WORK)/ports
HANDOFF_TIMER = sta -no_splash -threads 1 -exit scripts/port_timing.tcl
handoff_libraries = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))

# The macro's view is loaded beside the partition's view too, since the partition's constraints name it.
define handoff_sessions
HANDOFF_SESSION_palila_lpm-layout-$(1) = PORT_TOP=palila_lpm PORT_NETLIST=$(HANDOFF)/netlist/palila_lpm.v \
	PORT_LIBERTY="$(call handoff_libraries,$(HANDOFF_PROCESS_$(1))) $(HANDOFF)/lib/lpm_bank_$(1).lib" \
	PORT_SPEF=$(HANDOFF)/spef/palila_lpm_$(1).spef PORT_SDC=$(HANDOFF)/sdc/palila_lpm_views.sdc
HANDOFF_SESSION_palila_lpm-view-$(1) = PORT_TOP=palila_lpm_wrapper PORT_NETLIST=$(HANDOFF_WORK)/palila_lpm_wrapper.v \
	PORT_LIBERTY="$(HANDOFF)/lib/palila_lpm_$(1).lib" PORT_SPEF= PORT_SDC=$(HANDOFF)/sdc/palila_lpm_views.sdc
HANDOFF_SESSION_lpm_bank-layout-$(1) = PORT_TOP=lpm_bank PORT_NETLIST=$(HANDOFF)/netlist/lpm_bank.v \
	PORT_LIBERTY="$(call handoff_libraries,$(HANDOFF_PROCESS_$(1))) $(MACRO_LIB)" \
	PORT_SPEF=$(HANDOFF)/spef/lpm_bank_$(1).spef PORT_SDC=$(HANDOFF)/sdc/lpm_bank_views.sdc
HANDOFF_SESSION_lpm_bank-view-$(1) = PORT_TOP=lpm_bank_wrapper PORT_NETLIST=$(HANDOFF_WORK)/lpm_bank_wrapper.v \
	PORT_LIBERTY="$(HANDOFF)/lib/lpm_bank_$(1).lib $(MACRO_LIB)" PORT_SPEF= \
	PORT_SDC=$(HANDOFF)/sdc/lpm_bank_views.sdc
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sessions,$(corner))))
handoff_session = '$(HANDOFF_SESSION_$(1)) PORT_OUT=$(HANDOFF_PORTS)/$(1).tsv $(HANDOFF_TIMER) \
	> $(HANDOFF_PORTS)/$(1).log 2>&1'
HANDOFF_SESSIONS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach level,$(HANDOFF_LEVELS), \
	$(level)-layout-$(corner) $(level)-view-$(corner)))

$(STAMPS)/handoff-timing: $(HANDOFF_WRITTEN) $(HANDOFF_CORNERS:%=$(HANDOFF)/lib/lpm_bank_%.lib) \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CORNERS:%=$(HANDOFF)/spef/$(level)_%.spef)) \
	$(HANDOFF)/sdc/palila_lpm_views.sdc $(HANDOFF)/sdc/lpm_bank_views.sdc $(HANDOFF_WORK)/palila_lpm_wrapper.v \
	$(HANDOFF_WORK)/lpm_bank_wrapper.v scripts/port_timing.tcl tools/handoff.mk

$(HANDOFF)/checks/timing.txt: $(STAMPS)/handoff-timing
	@mkdir -p $(@D)
	rm -rf $(HANDOFF_PORTS) $@.part && mkdir -p $(HANDOFF_PORTS)
	@printf '%s\n' $(foreach session,$(HANDOFF_SESSIONS),$(call handoff_session,$(session))) \
		> $(HANDOFF_PORTS)/sessions.sh
	tr '\n' '\0' < $(HANDOFF_PORTS)/sessions.sh | xargs -0 -n 1 -P $(THREADS) sh -c || true
	for session in $(HANDOFF_SESSIONS); do grep -E '^(FAIL|link|annotation|ports|port timing)' \
		$(HANDOFF_PORTS)/$$session.log | sed "s/^/$$session: /"; done > $@.part
	@cat $@.part
	! grep -q 'FAIL' $@.part
	[ $$(grep -c 'port timing: PASS' $@.part) -eq $(words $(HANDOFF_SESSIONS)) ]
	mv $@.part $@

# VIEWS AGAINST LAYOUTS
# A view may be optimistic by 10 ps at a port, or differ by 30 ps either way. The largest gaps seen on a good
# view were 9 ps of optimism and 15 ps either way, and a view written without the derates was up to 38 ps
# optimistic.
HANDOFF_OPTIMISM = 10
HANDOFF_DIFFERENCE = 30
HANDOFF_PAIRS = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),--pair $(level) $(corner) \
	$(HANDOFF_PORTS)/$(level)-layout-$(corner).tsv $(HANDOFF_PORTS)/$(level)-view-$(corner).tsv))

$(HANDOFF)/checks/liberty_vs_layout.txt $(HANDOFF)/checks/liberty_vs_layout.csv &: $(HANDOFF)/checks/timing.txt \
		scripts/handoff_compare.py
	$(PYTHON) scripts/handoff_compare.py $(HANDOFF_PAIRS) --optimism $(HANDOFF_OPTIMISM) \
		--difference $(HANDOFF_DIFFERENCE) --csv $(HANDOFF)/checks/liberty_vs_layout.csv \
		--table $(HANDOFF)/checks/liberty_vs_layout.txt

# DROP OF BOTH LEVELS
# A sum over the limit is handed over as it stands. Only a sum that could not be made fails here. The shipped
# top's other modes that its specification names are summed too.
$(HANDOFF)/ir/ir_total.txt: $(HANDOFF_TOP_SIGNOFF)/report.json $(HANDOFF_BANK_SIGNOFF)/report.json scripts/ir_total.py
	@mkdir -p $(@D)
	-$(PYTHON) scripts/ir_total.py --top $(HANDOFF_TOP_SIGNOFF)/report.json \
		--partition $(HANDOFF_BANK_SIGNOFF)/report.json $(HANDOFF_IR_CASES) > $@.part 2>&1
	@grep -q '^ir_total: \(PASS\|FAIL\),' $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

# RESOLVED CONSTRAINTS
# Each mode's constraints are read on the layout that sign-off judged, with sign-off's parasitics, both corners
# of the layout flow and the tree marked built, as after the clock tree in the flow, and written out again.
# The written file holds every budget as a number against a fixed reference register, so it reads without the
# sign-off helper that the source files need.
HANDOFF_MODES_palila_lpm = func banks_off shift
HANDOFF_MODES_lpm_bank = func shift
HANDOFF_RESOLVE = LAYOUT_THREADS=$(THREADS) $(LAYOUT) flow/handoff_sdc.tcl
HANDOFF_RESOLVE_palila_lpm = HANDOFF_DEF=$(HANDOFF_TOP)/final.def HANDOFF_BLOCK_LEFS=build/lpm_bank/lpm_bank.lef \
	HANDOFF_BLOCK_LIB_SLOW=build/lpm_bank/lpm_bank_slow.lib HANDOFF_BLOCK_LIB_FAST=build/lpm_bank/lpm_bank_fast.lib \
	HANDOFF_SPEF_SLOW=$(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef \
	HANDOFF_SPEF_FAST=$(HANDOFF_TOP_SIGNOFF)/parasitics/FF.spef
HANDOFF_RESOLVE_lpm_bank = HANDOFF_DEF=build/lpm_bank/final.def HANDOFF_BLOCK_LEFS=$(PLATFORM)/lef/fakeram_256x128.lef \
	HANDOFF_BLOCK_LIB_SLOW=$(MACRO_LIB) HANDOFF_BLOCK_LIB_FAST=$(MACRO_LIB) \
	HANDOFF_SPEF_SLOW=$(HANDOFF_BANK_SIGNOFF)/parasitics/SS.spef \
	HANDOFF_SPEF_FAST=$(HANDOFF_BANK_SIGNOFF)/parasitics/FF.spef
HANDOFF_RESOLVE_INPUTS_palila_lpm = $(HANDOFF_TOP)/final.def build/lpm_bank/lpm_bank.lef \
	build/lpm_bank/lpm_bank_slow.lib build/lpm_bank/lpm_bank_fast.lib $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef \
	$(HANDOFF_TOP_SIGNOFF)/parasitics/FF.spef
HANDOFF_RESOLVE_INPUTS_lpm_bank = build/lpm_bank/final.def $(HANDOFF_BANK_SIGNOFF)/parasitics/SS.spef \
	$(HANDOFF_BANK_SIGNOFF)/parasitics/FF.spef
HANDOFF_LEVEL_MODES = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_MODES_$(level):%=$(level)_%))
HANDOFF_RESOLVED = $(HANDOFF_LEVEL_MODES:%=$(HANDOFF)/sdc/%.sdc)

define handoff_resolve
$(STAMPS)/handoff-sdc-$(1)_$(2): $(HANDOFF_RESOLVE_INPUTS_$(1)) $(filter constraints/$(1)_%,$(HANDOFF_SOURCE_SDC)) \
	flow/handoff_sdc.tcl

$(HANDOFF)/sdc/$(1)_$(2).sdc: $(STAMPS)/handoff-sdc-$(1)_$(2)
	@mkdir -p $(HANDOFF_WORK)/sdc
	$(HANDOFF_RESOLVE_$(1)) HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_SDC_OUT=$$@ $(HANDOFF_RESOLVE) \
		> $(HANDOFF_WORK)/sdc/$(1)_$(2).log 2>&1 || { grep -E 'ERROR|Error' $(HANDOFF_WORK)/sdc/$(1)_$(2).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)), \
	$(eval $(call handoff_resolve,$(level),$(mode)))))

# RESOLVED CONSTRAINTS READ BACK
# The timer reads each level's netlist at both corners, once with the source constraints as sign-off read them
# and once with the resolved file, and writes what it holds each time. Clocks, port delays and every other
# constraint must be the same. The reference register of a clock may differ by the tolerance below, because the
# source constraints ask for the register nearest the mean clock arrival, and the router and the timer each
# pick their own nearest one.
HANDOFF_ANCHOR_TOLERANCE = 1.0

# The sequential libraries are read as sign-off and flat timing read them, without the condition on the clock
# gates' arcs (tools/flat.mk), so that in shift the timer clocks the registers behind the gates as the router
# does.
HANDOFF_SDC_SEQUENTIAL = $(foreach corner,SS FF,$(foreach vt,RVT LVT SLVT, \
	$(FLAT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
handoff_sdc_libraries = $(filter-out %_SEQ_RVT_$(1)_nldm_220123.lib %_SEQ_LVT_$(1)_nldm_220123.lib \
	%_SEQ_SLVT_$(1)_nldm_220123.lib,$(call handoff_libraries,$(1))) \
	$(filter %_$(1)_nldm_220123.lib,$(HANDOFF_SDC_SEQUENTIAL))
HANDOFF_SDC_CHECK = $(HANDOFF_WORK)/sdc_check
HANDOFF_SDC_READBACK = sta -no_splash -threads 1 -exit scripts/sdc_readback.tcl
HANDOFF_SDC_BLOCK_SLOW_palila_lpm = $(HANDOFF)/lib/lpm_bank_slow.lib
HANDOFF_SDC_BLOCK_FAST_palila_lpm = $(HANDOFF)/lib/lpm_bank_fast.lib
HANDOFF_SDC_BLOCK_SLOW_lpm_bank = $(MACRO_LIB)
HANDOFF_SDC_BLOCK_FAST_lpm_bank = $(MACRO_LIB)
handoff_sdc_session = SDC_TOP=$(1) SDC_NETLIST=$(HANDOFF)/netlist/$(1).v \
	SDC_LIBERTY_SLOW="$(call handoff_sdc_libraries,SS) $(HANDOFF_SDC_BLOCK_SLOW_$(1))" \
	SDC_LIBERTY_FAST="$(call handoff_sdc_libraries,FF) $(HANDOFF_SDC_BLOCK_FAST_$(1))" \
	SDC_SPEF_SLOW=$(HANDOFF)/spef/$(1)_slow.spef SDC_SPEF_FAST=$(HANDOFF)/spef/$(1)_fast.spef
handoff_sdc_run = '$(call handoff_sdc_session,$(1)) SDC_FILE=$(2) SDC_OUT=$(HANDOFF_SDC_CHECK)/$(3).sdc \
	SDC_ANCHORS=$(HANDOFF_SDC_CHECK)/$(3).tsv $(HANDOFF_SDC_READBACK) > $(HANDOFF_SDC_CHECK)/$(3).log 2>&1'
handoff_sdc_compare = $(PYTHON) scripts/sdc_compare.py --name "$(1) $(2)" \
	--source $(HANDOFF_SDC_CHECK)/$(1)_$(2)-source.sdc $(HANDOFF_SDC_CHECK)/$(1)_$(2)-source.tsv \
	--written $(3).sdc $(3).tsv --anchor-tolerance $(HANDOFF_ANCHOR_TOLERANCE)

$(STAMPS)/handoff-sdc-check: $(HANDOFF_RESOLVED) \
	$(patsubst constraints/%,$(HANDOFF)/sdc/source/%,$(HANDOFF_SOURCE_SDC)) \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/netlist/$(level).v $(HANDOFF)/spef/$(level)_slow.spef \
	$(HANDOFF)/spef/$(level)_fast.spef) $(HANDOFF)/lib/lpm_bank_slow.lib $(HANDOFF)/lib/lpm_bank_fast.lib \
	$(HANDOFF_SDC_SEQUENTIAL) scripts/sdc_readback.tcl scripts/sdc_compare.py tools/handoff.mk

$(HANDOFF)/checks/sdc.txt: $(STAMPS)/handoff-sdc-check
	@mkdir -p $(@D)
	rm -rf $(HANDOFF_SDC_CHECK) $@.part && mkdir -p $(HANDOFF_SDC_CHECK)
	@printf '%s\n' $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)), \
		$(call handoff_sdc_run,$(level),$(HANDOFF)/sdc/source/$(level)_$(mode).sdc,$(level)_$(mode)-source) \
		$(call handoff_sdc_run,$(level),$(HANDOFF)/sdc/$(level)_$(mode).sdc,$(level)_$(mode)-written))) \
		> $(HANDOFF_SDC_CHECK)/sessions.sh
	tr '\n' '\0' < $(HANDOFF_SDC_CHECK)/sessions.sh | xargs -0 -n 1 -P $(THREADS) sh -c || true
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach side,source written, \
		grep -E '^(FAIL|clocks:|sdc read-back)' $(HANDOFF_SDC_CHECK)/$(level)_$(mode)-$(side).log \
		| sed 's/^/$(level) $(mode) $(side): /' >> $@.part;) \
		$(call handoff_sdc_compare,$(level),$(mode),$(HANDOFF_SDC_CHECK)/$(level)_$(mode)-written) >> $@.part;))
	@cat $@.part
	! grep -q 'FAIL' $@.part
	[ $$(grep -c 'sdc compare: .* PASS' $@.part) -eq $(words $(HANDOFF_LEVEL_MODES)) ]
	mv $@.part $@

# POWER INTENT
# The UPF readers that this machine has, OpenROAD's and the router's, each read the UPF on the routed top's
# netlist, once as a whole and once command by command. What they accept or refuse is recorded and fails
# nothing, unless a reader cannot run.
HANDOFF_UPF = UPF_FILE=upf/palila_lpm.upf UPF_TOP=palila_lpm UPF_NETLIST=$(HANDOFF)/netlist/palila_lpm.v \
	UPF_LEFS="$(HANDOFF_CELL_LEFS) $(HANDOFF)/lef/lpm_bank.lef"
HANDOFF_UPF_READERS = openroad router
HANDOFF_UPF_READER_openroad = $(HANDOFF_OPENROAD)
HANDOFF_UPF_READER_router = laypnr -threads 1 -exit

$(STAMPS)/handoff-upf: $(HANDOFF)/netlist/palila_lpm.v $(HANDOFF)/lef/lpm_bank.lef upf/palila_lpm.upf \
	scripts/upf_read.tcl scripts/upf_check.tcl tools/handoff.mk

# The UPF as written and the netlist UPF that the check below writes are both read.
HANDOFF_UPF_FILES = source netlist
HANDOFF_UPF_FILE_source = upf/palila_lpm.upf
HANDOFF_UPF_FILE_netlist = $(HANDOFF)/upf/palila_lpm.netlist.upf

$(HANDOFF)/checks/upf_readers.txt: $(STAMPS)/handoff-upf $(HANDOFF)/upf/palila_lpm.netlist.upf
	@mkdir -p $(@D) $(HANDOFF_WORK)/upf
	rm -f $@.part
	$(foreach file,$(HANDOFF_UPF_FILES),$(foreach reader,$(HANDOFF_UPF_READERS),$(foreach statements,0 1, \
		$(HANDOFF_UPF) UPF_FILE=$(HANDOFF_UPF_FILE_$(file)) UPF_STATEMENTS=$(statements) \
		$(HANDOFF_UPF_READER_$(reader)) scripts/upf_read.tcl > $(HANDOFF_WORK)/upf/$(reader)_$(file)_$(statements).log 2>&1; \
		grep -E '^(read_upf|accepted|rejected|held)' $(HANDOFF_WORK)/upf/$(reader)_$(file)_$(statements).log \
		| sed 's/^/$(reader) $(file): /' >> $@.part; \
		grep -E '^\[ERROR' $(HANDOFF_WORK)/upf/$(reader)_$(file)_$(statements).log | sort | uniq -c \
		| sed 's/^ */$(reader) $(file): /' >> $@.part;)))
	@cat $@.part
	[ $$(grep -c ': held: ' $@.part) -eq 8 ]
	mv $@.part $@

# The check expands the UPF's strategies and finds each element pin and isolation signal in the routed netlist,
# and every load on an element, which must be the data input of a clamp whose enable comes from the strategy's
# signal. It also writes the UPF with its loops unrolled and the netlist's names, which joins the hand-off once
# the check passes.
$(HANDOFF)/checks/upf.txt $(HANDOFF)/upf/palila_lpm.netlist.upf &: $(STAMPS)/handoff-upf
	@mkdir -p $(HANDOFF)/checks $(HANDOFF)/upf $(HANDOFF_WORK)/upf
	$(HANDOFF_UPF) UPF_EXPANDED=$(HANDOFF_WORK)/upf/palila_lpm.netlist.upf $(HANDOFF_OPENROAD) scripts/upf_check.tcl \
		> $(HANDOFF_WORK)/upf/check.log 2>&1 || true
	grep -E '^(FAIL|upf|iso_|  )' $(HANDOFF_WORK)/upf/check.log > $(HANDOFF)/checks/upf.txt.part
	@cat $(HANDOFF)/checks/upf.txt.part
	grep -q '^upf check: PASS' $(HANDOFF)/checks/upf.txt.part
	cp $(HANDOFF_WORK)/upf/palila_lpm.netlist.upf $(HANDOFF)/upf/palila_lpm.netlist.upf
	mv $(HANDOFF)/checks/upf.txt.part $(HANDOFF)/checks/upf.txt

# BUMPS AND SCAN CHAINS
# The bump list comes from the shipped top's grid script, each bump with the feed points that sign-off takes
# under its pad: five along its strap, or along each of its fingers (HANDOFF_BUMP_PADS). The pad is 16 um.
HANDOFF_BUMP_SIZE = 16
HANDOFF_BUMP_CHECK = $(PYTHON) scripts/handoff_bumps.py --sources $(HANDOFF_BUMP_SOURCES) \
	--flow-sources $(HANDOFF_BUMP_FLOW_SOURCES) --lef $(HANDOFF)/lef/palila_lpm.lef --size $(HANDOFF_BUMP_SIZE) \
	$(HANDOFF_BUMP_PADS)

$(STAMPS)/handoff-bumps: $(HANDOFF_BUMP_LIST) $(HANDOFF_BUMP_FLOW_SOURCES) $(HANDOFF_BUMP_SOURCES) \
	$(HANDOFF)/lef/palila_lpm.lef scripts/handoff_bumps.py tools/handoff.mk

$(HANDOFF)/bumps/palila_lpm_bumps.csv $(HANDOFF)/checks/bumps.txt &: $(STAMPS)/handoff-bumps
	@mkdir -p $(HANDOFF)/bumps $(HANDOFF)/checks
	$(HANDOFF_BUMP_CHECK) --bumps $(HANDOFF_BUMP_LIST) --out $(HANDOFF)/bumps/palila_lpm_bumps.csv \
		> $(HANDOFF)/checks/bumps.txt.part || { cat $(HANDOFF)/checks/bumps.txt.part; exit 1; }
	@cat $(HANDOFF)/checks/bumps.txt.part
	mv $(HANDOFF)/checks/bumps.txt.part $(HANDOFF)/checks/bumps.txt

# The chains are traced in the placer's flat link of both netlists, from each scan output back to its scan
# input, and checked against every scan flop of the netlist and against the lengths that the stitch logged. A top
# whose stage after the stitch changes a chain's length names its own log, as HANDOFF_TOP_STITCH.
HANDOFF_TOP_STITCH ?= $(SHIPPED_TOP_STITCH)
HANDOFF_CHAINS = CHAINS_TOP=palila_lpm CHAINS_LEFS="$(HANDOFF_CELL_LEFS) $(PLATFORM)/lef/fakeram_256x128.lef" \
	CHAINS_NETLISTS="$(HANDOFF)/netlist/lpm_bank.v $(HANDOFF)/netlist/palila_lpm.v" \
	CHAINS_STITCH_LOGS="top $(HANDOFF_TOP_STITCH) partition build/lpm_bank/layout.log"

$(STAMPS)/handoff-chains: $(HANDOFF)/netlist/palila_lpm.v $(HANDOFF)/netlist/lpm_bank.v $(HANDOFF_TOP_STITCH) \
	build/lpm_bank/layout.log scripts/handoff_chains.tcl tools/handoff.mk

$(HANDOFF)/scan/palila_lpm_chains.csv $(HANDOFF)/checks/scan_chains.txt &: $(STAMPS)/handoff-chains
	@mkdir -p $(HANDOFF)/scan $(HANDOFF)/checks $(HANDOFF_WORK)
	$(HANDOFF_CHAINS) CHAINS_OUT=$(HANDOFF)/scan/palila_lpm_chains.csv $(HANDOFF_OPENROAD) scripts/handoff_chains.tcl \
		> $(HANDOFF_WORK)/chains.log 2>&1 || true
	grep -E '^(FAIL|chain|flops|scan chains)' $(HANDOFF_WORK)/chains.log > $(HANDOFF)/checks/scan_chains.txt.part
	@cat $(HANDOFF)/checks/scan_chains.txt.part
	grep -q '^scan chains: PASS' $(HANDOFF)/checks/scan_chains.txt.part
	mv $(HANDOFF)/checks/scan_chains.txt.part $(HANDOFF)/checks/scan_chains.txt

# CLAMP ENABLE TIMING
# For the power manager: the time from the clk edge that loads the clamp-enable flops of banks 4 to 7 to the
# last clamp's enable input, at each corner on the routed top with sign-off's parasitics and the resolved
# functional constraints, and the clock latency of the first stage of the power-good synchronizer.
HANDOFF_CLAMPS = $(HANDOFF_WORK)/clamps
HANDOFF_CLAMP_TIMER = sta -no_splash -threads 1 -exit scripts/clamp_timing.tcl
handoff_clamp_session = CLAMP_CORNER=$(1) CLAMP_NETLIST=$(HANDOFF)/netlist/palila_lpm.v \
	CLAMP_LIBERTY="$(call handoff_libraries,$(HANDOFF_PROCESS_$(1))) $(HANDOFF)/lib/lpm_bank_$(1).lib" \
	CLAMP_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_PROCESS_$(1)).spef CLAMP_SDC=$(HANDOFF)/sdc/palila_lpm_func.sdc
HANDOFF_CLAMP_COLUMNS = corner return_clamp_enable_ns enable_flop_clock_latency_ns enable_flop_clock_to_output_ns \
	inverter_buffers_wire_ns scan_out_clamp_enable_ns power_good_first_stage_latency_early_ns \
	power_good_first_stage_latency_late_ns power_good_port_to_first_stage_ns enable_flop clamp

$(STAMPS)/handoff-clamps: $(HANDOFF)/netlist/palila_lpm.v $(HANDOFF)/sdc/palila_lpm_func.sdc \
	$(HANDOFF_CORNERS:%=$(HANDOFF)/lib/lpm_bank_%.lib) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_PROCESS_$(corner)).spef) \
	scripts/clamp_timing.tcl tools/handoff.mk

$(HANDOFF)/reports/clamp_enable_timing.tsv: $(STAMPS)/handoff-clamps
	@mkdir -p $(@D)
	rm -rf $(HANDOFF_CLAMPS) $@.part && mkdir -p $(HANDOFF_CLAMPS)
	@printf '%s\n' $(foreach corner,$(HANDOFF_CORNERS),'$(call handoff_clamp_session,$(corner)) \
		CLAMP_OUT=$(HANDOFF_CLAMPS)/$(corner).tsv $(HANDOFF_CLAMP_TIMER) > $(HANDOFF_CLAMPS)/$(corner).log 2>&1') \
		> $(HANDOFF_CLAMPS)/sessions.sh
	tr '\n' '\0' < $(HANDOFF_CLAMPS)/sessions.sh | xargs -0 -n 1 -P $(THREADS) sh -c || true
	grep -h -E '^(FAIL|clamp timing)' $(HANDOFF_CLAMPS)/*.log
	! grep -q -E '^FAIL' $(HANDOFF_CLAMPS)/*.log
	printf '%s\n' '$(HANDOFF_CLAMP_COLUMNS)' | tr ' ' '\t' > $@.part
	cat $(HANDOFF_CORNERS:%=$(HANDOFF_CLAMPS)/%.tsv) >> $@.part
	[ $$(wc -l < $@.part) -eq $$(($(words $(HANDOFF_CORNERS)) + 1)) ]
	mv $@.part $@

# MANIFEST
# Rewritten on every call, because it records the checkout's commit and state.
HANDOFF_FILES = $(HANDOFF_COPIES) $(HANDOFF_WRITTEN) $(HANDOFF_RESOLVED) $(HANDOFF)/ir/ir_total.txt \
	$(HANDOFF)/upf/palila_lpm.netlist.upf $(HANDOFF)/bumps/palila_lpm_bumps.csv $(HANDOFF)/scan/palila_lpm_chains.csv \
	$(HANDOFF)/reports/clamp_enable_timing.tsv $(HANDOFF)/sdc/palila_lpm_dont_touch.tcl \
	$(addprefix $(HANDOFF)/checks/,gds.txt placer.txt timing.txt \
	liberty_vs_layout.txt liberty_vs_layout.csv liberty_supplies.txt sdc.txt upf.txt upf_readers.txt bumps.txt \
	scan_chains.txt)
HANDOFF_MANIFEST = $(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --top-layout $(HANDOFF_TOP) \
	--top-configuration $(HANDOFF_TOP_CONFIGURATION) $(HANDOFF_TOP_CHANGE:%=--top-change %)

$(HANDOFF)/MANIFEST.csv: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	$(HANDOFF_MANIFEST) --top-signoff $(HANDOFF_TOP_SIGNOFF) --partition-signoff $(HANDOFF_BANK_SIGNOFF) \
		--out $@.part
	mv $@.part $@

# FAULTS
# Each fault is planted in a copy, and its check must fail on it:
#   gds          the partition's GDS loses one of its macros
#   abstract     the partition's abstract loses the pin rsp_hit, so it no longer fits its netlist
#   supplies     the top's netlist with supplies puts u_bank5 on VDD
#   parasitics   the top's slow parasitics lose their first net
#   view         the top's slow view is written from constraints without the derates
#   signed-off   the top's sign-off report holds another hash for the top's GDS
#   constraints  the top's resolved functional constraints give res_hit an output delay of 471 ps, not 470
#   isolation    the top's netlist calls the clamp-enable flop of group 2 of bank 5 clamp_enable_r[2]
#   clamp timing the same netlist, in which only 23 clamp-enable flops are found
#   bumps        the first VDD bump of the grid script's list moves 1 um east, off its feed points
#   chains       the stitch's log gives chain 17 one flop less than it holds
#   view supplies the top's slow view loses its nominal voltage
#   bumps check  sign-off's committed feed points move one point 1 or 10 nm east of the grid script's
#   dont-touch   the netlist with the renamed enable flop gives no list, and a list naming one clamp that the
#                netlist lacks marks one instance too few
HANDOFF_FAULTS = $(HANDOFF_WORK)/faults

$(STAMPS)/handoff-faults: $(HANDOFF)/MANIFEST.csv $(STAMPS)/handoff-timing $(STAMPS)/handoff-placer \
	$(STAMPS)/handoff-gds $(STAMPS)/handoff-sdc-check $(STAMPS)/handoff-upf $(STAMPS)/handoff-bumps \
	$(STAMPS)/handoff-chains $(STAMPS)/handoff-clamps scripts/handoff_compare.py scripts/handoff_manifest.py \
	scripts/liberty_pg.py

$(HANDOFF_FAULTS)/faults.log: $(STAMPS)/handoff-faults
	rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)/signoff
	$(KLAYOUT_PYTHON) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		next(one for one in layout.cell('lpm_bank').each_inst() if one.cell.name == 'fakeram_256x128').delete(); \
		layout.write(sys.argv[2])" $(HANDOFF)/gds/lpm_bank.gds $(HANDOFF_FAULTS)/lpm_bank.gds
	! $(HANDOFF_GDS_CHECK) --gds $(HANDOFF_FAULTS)/lpm_bank.gds --top lpm_bank --lef $(HANDOFF)/lef/lpm_bank.lef \
		--netlist $(HANDOFF)/netlist/lpm_bank.v > $(HANDOFF_FAULTS)/gds.log 2>&1
	grep -m 1 'FAIL  fakeram_256x128: 7 placed' $(HANDOFF_FAULTS)/gds.log | sed 's/^/gds: /' > $@.part
	awk '/^ *PIN rsp_hit$$/ { skip = 1 } !skip { print } skip && /^ *END rsp_hit$$/ { skip = 0 }' \
		$(HANDOFF)/lef/lpm_bank.lef > $(HANDOFF_FAULTS)/lpm_bank.lef
	! $(HANDOFF_PLACER_DEFAULTS) $(HANDOFF_PLACER_lpm_bank_wrapper) \
		READBACK_LEFS="$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(HANDOFF_FAULTS)/lpm_bank.lef" \
		$(HANDOFF_READBACK) > $(HANDOFF_FAULTS)/abstract.log 2>&1
	grep -m 1 'FAIL  abstract: pins differ' $(HANDOFF_FAULTS)/abstract.log | sed 's/^/abstract: /' >> $@.part
	awk '/ u_bank5 / { bank = 1 } bank && sub(/\.VDD\(VDD_SW\)/, ".VDD(VDD)") { bank = 0 } { print }' \
		$(HANDOFF)/netlist/palila_lpm.pg.v > $(HANDOFF_FAULTS)/palila_lpm.pg.v
	! $(HANDOFF_PLACER_DEFAULTS) $(HANDOFF_PLACER_palila_lpm.pg) READBACK_NETLIST=$(HANDOFF_FAULTS)/palila_lpm.pg.v \
		$(HANDOFF_READBACK) > $(HANDOFF_FAULTS)/supplies.log 2>&1
	grep -m 1 'FAIL  supply domains' $(HANDOFF_FAULTS)/supplies.log | sed 's/^/supplies: /' >> $@.part
	awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
		$(HANDOFF)/spef/palila_lpm_slow.spef > $(HANDOFF_FAULTS)/palila_lpm_slow.spef
	! $(HANDOFF_SESSION_palila_lpm-layout-slow) PORT_SPEF=$(HANDOFF_FAULTS)/palila_lpm_slow.spef \
		PORT_OUT=$(HANDOFF_FAULTS)/parasitics.tsv $(HANDOFF_TIMER) > $(HANDOFF_FAULTS)/parasitics.log 2>&1
	grep -m 1 'FAIL  annotation:' $(HANDOFF_FAULTS)/parasitics.log | sed 's/^/parasitics: /' >> $@.part
	sed '/set_timing_derate/d' constraints/palila_lpm_views.sdc > $(HANDOFF_FAULTS)/views.sdc
	VIEW_CORNER=slow VIEW_SDC=$(HANDOFF_FAULTS)/views.sdc VIEW_LIB=$(HANDOFF_FAULTS)/palila_lpm_slow.lib \
		VIEW_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef $(HANDOFF_VIEW) > $(HANDOFF_FAULTS)/view_lib.log 2>&1
	$(HANDOFF_SESSION_palila_lpm-view-slow) PORT_LIBERTY=$(HANDOFF_FAULTS)/palila_lpm_slow.lib \
		PORT_OUT=$(HANDOFF_FAULTS)/view.tsv $(HANDOFF_TIMER) > $(HANDOFF_FAULTS)/view_timing.log 2>&1
	! $(PYTHON) scripts/handoff_compare.py --pair palila_lpm slow $(HANDOFF_PORTS)/palila_lpm-layout-slow.tsv \
		$(HANDOFF_FAULTS)/view.tsv --optimism $(HANDOFF_OPTIMISM) --difference $(HANDOFF_DIFFERENCE) \
		--csv $(HANDOFF_FAULTS)/view.csv --table $(HANDOFF_FAULTS)/view.txt > $(HANDOFF_FAULTS)/view.log
	grep -m 1 'ps optimistic' $(HANDOFF_FAULTS)/view.log | sed 's/^/view: /' >> $@.part
	sed 's#"$(HANDOFF_TOP)/final.gds": "[0-9a-f]*"#"$(HANDOFF_TOP)/final.gds": "0"#' \
		$(HANDOFF_TOP_SIGNOFF)/report.json > $(HANDOFF_FAULTS)/signoff/report.json
	ln -s $(abspath $(HANDOFF_TOP_SIGNOFF))/parasitics $(abspath $(HANDOFF_TOP_SIGNOFF))/ir $(HANDOFF_FAULTS)/signoff/
	! $(HANDOFF_MANIFEST) --top-signoff $(HANDOFF_FAULTS)/signoff --partition-signoff $(HANDOFF_BANK_SIGNOFF) \
		--out $(HANDOFF_FAULTS)/MANIFEST.csv > $(HANDOFF_FAULTS)/signed_off.log
	grep -m 1 'FAIL  $(HANDOFF_TOP)/final.gds is not the content' $(HANDOFF_FAULTS)/signed_off.log \
		| sed 's/^/signed-off: /' >> $@.part
	sed '/\[get_ports {res_hit}\]$$/s/^set_output_delay 470\.000000 /set_output_delay 471.000000 /' \
		$(HANDOFF)/sdc/palila_lpm_func.sdc > $(HANDOFF_FAULTS)/palila_lpm_func.sdc
	! cmp -s $(HANDOFF)/sdc/palila_lpm_func.sdc $(HANDOFF_FAULTS)/palila_lpm_func.sdc
	$(call handoff_sdc_session,palila_lpm) SDC_FILE=$(HANDOFF_FAULTS)/palila_lpm_func.sdc \
		SDC_OUT=$(HANDOFF_FAULTS)/constraints.sdc SDC_ANCHORS=$(HANDOFF_FAULTS)/constraints.tsv $(HANDOFF_SDC_READBACK) \
		> $(HANDOFF_FAULTS)/constraints_readback.log 2>&1
	! $(call handoff_sdc_compare,palila_lpm,func,$(HANDOFF_FAULTS)/constraints) > $(HANDOFF_FAULTS)/constraints.log
	grep -m 1 'FAIL  palila_lpm func port delays' $(HANDOFF_FAULTS)/constraints.log \
		| sed 's/^/constraints: /' >> $@.part
	sed 's/g_return\[5\]\.g_switched\.clamp_enable_q\[2\]/g_return[5].g_switched.clamp_enable_r[2]/' \
		$(HANDOFF)/netlist/palila_lpm.v > $(HANDOFF_FAULTS)/palila_lpm_renamed.v
	! $(HANDOFF_UPF) UPF_NETLIST=$(HANDOFF_FAULTS)/palila_lpm_renamed.v $(HANDOFF_OPENROAD) scripts/upf_check.tcl \
		> $(HANDOFF_FAULTS)/isolation.log 2>&1
	grep -m 1 'FAIL  iso_return_5_2: .*isolation signal g_return\[5\]/g_switched/clamp_enable_q\[2\] is no' \
		$(HANDOFF_FAULTS)/isolation.log | sed 's/^/isolation: /' >> $@.part
	! $(call handoff_clamp_session,slow) CLAMP_NETLIST=$(HANDOFF_FAULTS)/palila_lpm_renamed.v \
		CLAMP_OUT=$(HANDOFF_FAULTS)/clamps.tsv $(HANDOFF_CLAMP_TIMER) > $(HANDOFF_FAULTS)/clamps.log 2>&1
	grep -m 1 'FAIL  found 23 of 24 enable flops' $(HANDOFF_FAULTS)/clamps.log | sed 's/^/clamp timing: /' >> $@.part
	awk '!moved && $$1 == "VDD" { $$3 = sprintf("%.3f", $$3 + 1); moved = 1 } { print }' $(HANDOFF_BUMP_LIST) \
		> $(HANDOFF_FAULTS)/bumps.txt
	! $(HANDOFF_BUMP_CHECK) --bumps $(HANDOFF_FAULTS)/bumps.txt --out $(HANDOFF_FAULTS)/bumps.csv \
		> $(HANDOFF_FAULTS)/bumps.log
	grep -m 1 'FAIL  1 bumps without [0-9]* feed points' $(HANDOFF_FAULTS)/bumps.log | sed 's/^/bumps: /' >> $@.part
	awk '/^scan: chain 17 holds/ { $$5 = $$5 - 1 } { print }' $(HANDOFF_TOP_STITCH) > $(HANDOFF_FAULTS)/place.log
	! $(HANDOFF_CHAINS) CHAINS_STITCH_LOGS="top $(HANDOFF_FAULTS)/place.log partition build/lpm_bank/layout.log" \
		CHAINS_OUT=$(HANDOFF_FAULTS)/chains.csv $(HANDOFF_OPENROAD) scripts/handoff_chains.tcl \
		> $(HANDOFF_FAULTS)/chains.log 2>&1
	grep -m 1 'FAIL  stitch: chain 17 holds' $(HANDOFF_FAULTS)/chains.log | sed 's/^/chains: /' >> $@.part
	sed '/nom_voltage/d' $(HANDOFF_WORK)/lib/palila_lpm_slow.lib > $(HANDOFF_FAULTS)/palila_lpm_slow_nominal.lib
	! $(HANDOFF_SUPPLIES) $(HANDOFF_SUPPLIES_palila_lpm) --lib $(HANDOFF_FAULTS)/palila_lpm_slow_nominal.lib \
		--out $(HANDOFF_FAULTS)/palila_lpm_slow_supplies.lib > $(HANDOFF_FAULTS)/view_supplies.log 2>&1
	grep -m 1 'FAIL  .*: 0 nom_voltage lines' $(HANDOFF_FAULTS)/view_supplies.log | sed 's/^/view supplies: /' >> $@.part
	$(MAKE) --no-print-directory $(HANDOFF_BUMP_SOURCES_FAULT) > $(HANDOFF_FAULTS)/bumps_check.log 2>&1
	grep -m 1 'fault_[a-z]*.toml .* differ: ' $(HANDOFF_FAULTS)/bumps_check.log | sed 's/^/bumps check: /' >> $@.part
	! $(HANDOFF_DONT_TOUCH) --netlist $(HANDOFF_FAULTS)/palila_lpm_renamed.v --out $(HANDOFF_FAULTS)/dont_touch.tcl \
		> $(HANDOFF_FAULTS)/dont_touch.log 2>&1
	grep -m 1 'FAIL  dont-touch: u_bank5: enable flops 5, expected 6' $(HANDOFF_FAULTS)/dont_touch.log \
		| sed 's/^/dont-touch: /' >> $@.part
	sed 's/u_clamp\.g_bit\\\[17\\\]\.u_and/u_clamp.g_bit\\[97\\].u_and/' $(HANDOFF)/sdc/palila_lpm_dont_touch.tcl \
		> $(HANDOFF_FAULTS)/dont_touch_moved.tcl
	! cmp -s $(HANDOFF)/sdc/palila_lpm_dont_touch.tcl $(HANDOFF_FAULTS)/dont_touch_moved.tcl
	! $(HANDOFF_PLACER_DEFAULTS) $(HANDOFF_PLACER_palila_lpm) READBACK_DONT_TOUCH=$(HANDOFF_FAULTS)/dont_touch_moved.tcl \
		$(HANDOFF_READBACK) > $(HANDOFF_FAULTS)/dont_touch_readback.log 2>&1
	grep -m 1 'FAIL  dont-touch: 404 instances kept, 408 listed' $(HANDOFF_FAULTS)/dont_touch_readback.log \
		| sed 's/^/dont-touch list: /' >> $@.part
	[ $$(wc -l < $@.part) -eq 15 ]
	mv $@.part $@

# TARGETS
.PHONY: handoff handoff-fault

handoff: $(HANDOFF)/MANIFEST.csv
	@cat $(HANDOFF)/checks/liberty_vs_layout.txt
	@tail -n 1 $(HANDOFF)/ir/ir_total.txt
	@grep -h -E 'sdc compare|upf check|^bumps|scan chains' $(addprefix $(HANDOFF)/checks/,sdc.txt upf.txt bumps.txt \
		scan_chains.txt)
	@cut -f 1-9 $(HANDOFF)/reports/clamp_enable_timing.tsv | column -t
	@echo "handoff: $$(($$(wc -l < $<) - 1)) files in $(HANDOFF), listed in $<"

handoff-fault: $(HANDOFF_FAULTS)/faults.log
	@cat $<
	@echo "handoff-fault: each of the fifteen planted faults failed its check"

# The including Makefile chooses the default goal.
.DEFAULT_GOAL :=
