# PARTITION BACK END
# Each stage is a session of its own on the database of the stage before: clock tree and repair, routing,
# then the final database, netlist, abstract and parasitics. The timing views are written one corner a session,
# and the GDS is merged by KLayout.
BANK_BACKEND = flow/lpm_bank/backend.tcl
BANK_CONSTRAINTS = constraints/lpm_bank_func.sdc constraints/lpm_bank_shift.sdc constraints/lpm_bank_common.sdc
BACKEND_LAYOUT = LAYOUT_OUT=build/lpm_bank LAYOUT_THREADS=$(THREADS) $(LAYOUT)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# CLOCK TREE
$(STAMPS)/lpm_bank-cts: build/lpm_bank/4_place.def $(BANK_BACKEND) flow/lpm_bank/cts.tcl $(BANK_CONSTRAINTS)

build/lpm_bank/5_cts.def: $(STAMPS)/lpm_bank-cts
	LAYOUT_STAGES=cts $(BACKEND_LAYOUT) $(BANK_BACKEND) > build/lpm_bank/cts.log 2>&1 \
		|| { grep -E 'ERROR|Error' build/lpm_bank/cts.log; exit 1; }

# ROUTING
# Global routing stops on overflow, and the stage stops before detailed routing when setup at global route is
# under -30 ps.
BANK_ROUTED = build/lpm_bank/6_groute.def build/lpm_bank/7_route.def

$(STAMPS)/lpm_bank-route: build/lpm_bank/5_cts.def $(BANK_BACKEND) flow/lpm_bank/route.tcl $(BANK_CONSTRAINTS)

$(BANK_ROUTED) &: $(STAMPS)/lpm_bank-route
	LAYOUT_STAGES=route $(BACKEND_LAYOUT) $(BANK_BACKEND) > build/lpm_bank/route.log 2>&1 \
		|| { grep -E 'ERROR|Error' build/lpm_bank/route.log; exit 1; }

# FINAL DATABASE, NETLIST, ABSTRACT AND PARASITICS
BANK_FINAL = build/lpm_bank/final.def build/lpm_bank/final.v build/lpm_bank/lpm_bank.lef build/lpm_bank/final.spef

$(STAMPS)/lpm_bank-finish: build/lpm_bank/7_route.def $(BANK_BACKEND) flow/lpm_bank/finish.tcl $(BANK_CONSTRAINTS)

$(BANK_FINAL) &: $(STAMPS)/lpm_bank-finish
	LAYOUT_STAGES=finish $(BACKEND_LAYOUT) $(BANK_BACKEND) > build/lpm_bank/finish.log 2>&1 \
		|| { grep -E 'ERROR|Error' build/lpm_bank/finish.log; exit 1; }

# PARASITICS FOR THE VIEWS
# The router's extraction leaves out the vias' resistance, and views written on it were up to 9.2 ps
# optimistic at the top's ports (run H3). The views are written on sign-off's own extraction of the
# finished partition instead, which its parasitics check leaves in a folder of its own.
BANK_VIEW_SIGNOFF = build/signoff/lpm_bank.views
BANK_VIEW_SPEF = $(foreach process,SS TT FF,$(BANK_VIEW_SIGNOFF)/parasitics/$(process).spef)

$(STAMPS)/lpm_bank-view-parasitics: build/lpm_bank/final.def build/lpm_bank/synth.v signoff/lpm_bank.toml \
	signoff/lpm_bank.limits.toml designs/lpm_bank.json $(BANK_CONSTRAINTS)

$(BANK_VIEW_SPEF) &: $(STAMPS)/lpm_bank-view-parasitics
	signoff run -j $(THREADS) signoff/lpm_bank.toml --only parasitics --out $(BANK_VIEW_SIGNOFF) \
		> build/lpm_bank/view_parasitics.log 2>&1 || { tail -n 5 build/lpm_bank/view_parasitics.log; exit 1; }
	grep -q '^PASS  parasitics' build/lpm_bank/view_parasitics.log

# TIMING VIEWS
BANK_VIEWS = slow typical fast
BANK_VIEW_PROCESS_slow = SS
BANK_VIEW_PROCESS_typical = TT
BANK_VIEW_PROCESS_fast = FF

$(foreach corner,$(BANK_VIEWS),$(eval $(STAMPS)/lpm_bank-view-$(corner): build/lpm_bank/final.def \
	$(BANK_VIEW_SIGNOFF)/parasitics/$(BANK_VIEW_PROCESS_$(corner)).spef flow/lpm_bank/views.tcl \
	constraints/lpm_bank_views.sdc))

build/lpm_bank/lpm_bank_%.lib: $(STAMPS)/lpm_bank-view-%
	VIEW_CORNER=$* VIEW_SPEF=$(BANK_VIEW_SIGNOFF)/parasitics/$(BANK_VIEW_PROCESS_$*).spef LAYOUT_OUT=build/lpm_bank \
		LAYOUT_THREADS=$(THREADS) $(LAYOUT) flow/lpm_bank/views.tcl \
		> build/lpm_bank/views_$*.log 2>&1 || { grep -E 'ERROR|Error' build/lpm_bank/views_$*.log; exit 1; }

# GDS
BANK_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x128.lef
BANK_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(STAMPS)/lpm_bank-gds: build/lpm_bank/final.def flow/lpm_bank/gds.py

# The platform has no layout of the macro, so it stays an empty cell, as in the stock flow.
build/lpm_bank/final.gds: $(STAMPS)/lpm_bank-gds
	$(KLAYOUT_PYTHON) flow/lpm_bank/gds.py --def build/lpm_bank/final.def --top lpm_bank \
		--tech $(PLATFORM)/KLayout/asap7.lyt --lef $(BANK_LEFS) --gds $(BANK_CELL_GDS) --allow-empty 'fakeram.*' \
		--out $@ > build/lpm_bank/gds.log 2>&1 || { tail -n 5 build/lpm_bank/gds.log; exit 1; }

# TARGETS
.PHONY: lpm_bank-cts lpm_bank-route lpm_bank-finish lpm_bank-views lpm_bank-gds lpm_bank-backend

lpm_bank-cts: build/lpm_bank/5_cts.def
lpm_bank-route: build/lpm_bank/7_route.def
lpm_bank-finish: build/lpm_bank/final.def
lpm_bank-views: $(BANK_VIEWS:%=build/lpm_bank/lpm_bank_%.lib)
lpm_bank-gds: build/lpm_bank/final.gds
lpm_bank-backend: lpm_bank-finish lpm_bank-views lpm_bank-gds
