# SUPPLY LAYERS
# The routed top's bumps are placed on one 50 um array in a laypnr session of their own. Only M8, V8, M9 and
# the supply pins change, so the netlist, every cell and every wire and via up to M7 stay as routed.
BUMP_TOP = build/bumps
BUMP_FINAL = $(BUMP_TOP)/final.odb $(BUMP_TOP)/final.def $(BUMP_TOP)/final.v $(BUMP_TOP)/bumps.txt \
	$(BUMP_TOP)/bump_sources.toml

$(STAMPS)/bumps-layout: build/palila_lpm/final.odb build/palila_lpm/final.v eco/bump_map.txt flow/palila_lpm/eco_bumps.tcl \
	$(TOP_SETUP)

$(BUMP_FINAL) &: $(STAMPS)/bumps-layout
	@mkdir -p $(BUMP_TOP)
	$(TOP_LAYOUT) flow/palila_lpm/eco_bumps.tcl > $(BUMP_TOP)/layout.log 2>&1 \
		|| { grep -E 'ERROR|Error' $(BUMP_TOP)/layout.log; exit 1; }
	@# The netlist is copied with its source's date, older than the stamp: touched, make sees the group built.
	touch $(BUMP_FINAL)

$(STAMPS)/bumps-gds: $(BUMP_TOP)/final.def build/lpm_bank/lpm_bank.lef build/lpm_bank/final.gds flow/palila_lpm/gds.py

$(BUMP_TOP)/final.gds: $(STAMPS)/bumps-gds
	$(KLAYOUT_PYTHON) flow/palila_lpm/gds.py --def $(BUMP_TOP)/final.def --top palila_lpm \
		--tech $(PLATFORM)/KLayout/asap7.lyt --lef $(TOP_LEFS) --cell-gds $(BANK_CELL_GDS) \
		--block-gds build/lpm_bank/final.gds --out $@ > $(BUMP_TOP)/gds.log 2>&1 \
		|| { tail -n 5 $(BUMP_TOP)/gds.log; exit 1; }

.PHONY: bumps-layout bumps-gds
bumps-layout: $(BUMP_TOP)/final.def
bumps-gds: $(BUMP_TOP)/final.gds
