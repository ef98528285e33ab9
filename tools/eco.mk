# ECO SOURCES
# The release's sources stay as they are. The ECO's RTL and test changes are one patch, applied to a fresh
# copy of rtl/, tb/, model/, tests/ and sim/, and a hunk that is rejected or needs fuzz stops the stage.
ECO_OUT = build/eco
ECO_SRC = $(ECO_OUT)/src
ECO_PATCH = eco/rail_loss_count.patch
ECO_SOURCES := $(shell find rtl tb model tests sim -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | sort)
ECO_PATCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCH))
ECO_SRC_FILES = $(addprefix $(ECO_SRC)/,$(sort $(ECO_SOURCES) $(ECO_PATCHED)))

$(STAMPS)/eco-src: $(ECO_SOURCES) $(ECO_PATCH)

$(ECO_SRC_FILES) &: $(STAMPS)/eco-src
	rm -rf $(ECO_SRC).part && mkdir -p $(ECO_SRC).part
	cp --parents $(ECO_SOURCES) $(ECO_SRC).part/
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC).part \
		-i $(CURDIR)/$(ECO_PATCH) > $(ECO_OUT)/patch.log 2>&1 || { cat $(ECO_OUT)/patch.log; exit 1; }
	rm -rf $(ECO_SRC) && mv $(ECO_SRC).part $(ECO_SRC)

# SYNTHESIS
# The patched top is synthesized exactly as the release's, with lpm_bank as a black box.
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL) rtl/lpm_bank.v)

$(STAMPS)/eco-synth: $(ECO_TOP_RTL) tools/synth.tcl constraints/palila_lpm_func.sdc constraints/palila_lpm_common.sdc

$(ECO_OUT)/synth.v: $(STAMPS)/eco-synth
	@mkdir -p $(@D)
	SYNTH_THREADS=$(THREADS) SYNTH_CLOCK_GATING=1 SYNTH_RTL="$(ECO_TOP_RTL)" SYNTH_BLACKBOXES=lpm_bank \
		SYNTH_SDC=constraints/palila_lpm_func.sdc $(SYNTHESIS) tools/synth.tcl palila_lpm $(@D) > $(@D)/synth.log 2>&1

# REFERENCE MODEL
eco-model-test: $(ECO_SRC_FILES)
	$(PYTHON) -m pytest -q $(ECO_SRC)/model

# UNIT SIMULATION
# Each unit testbench of the copy runs as unit-sim runs the release's, from the copy's root, because the
# lists name their sources from there. The lists are read by a second make call, once the copy is made.
ECO_UNIT = $(ECO_OUT)/unit
ECO_UNIT_LISTS = $(wildcard $(ECO_SRC)/tests/unit/*.f)
ECO_UNIT_LISTED = $(foreach list,$(ECO_UNIT_LISTS),$(filter tests/unit/%.sv,$(shell cat $(list))))
ECO_UNIT_BARE = $(filter-out $(ECO_UNIT_LISTED),$(patsubst $(ECO_SRC)/%,%,$(wildcard $(ECO_SRC)/tests/unit/*.sv)))
ECO_UNIT_BENCHES = $(basename $(notdir $(ECO_UNIT_LISTS) $(ECO_UNIT_BARE)))
eco_path = $(foreach file,$(1),$(if $(filter /%,$(file)),$(file),$(ECO_SRC)/$(file)))

$(foreach list,$(ECO_UNIT_LISTS),$(eval ECO_UNIT_FILES_$(basename $(notdir $(list))) = $(list) \
	$(wildcard $(addprefix $(ECO_SRC)/,$(shell cat $(list))))))
$(foreach list,$(ECO_UNIT_LISTS),$(eval ECO_UNIT_ARGS_$(basename $(notdir $(list))) = -f tests/unit/$(notdir $(list)) \
	--top $(call unit_top,$(addprefix $(ECO_SRC)/,$(filter tests/unit/%.sv,$(shell cat $(list)))))))

# A bench without a list takes the release's sources and options, read in the copy.
$(foreach bench,$(basename $(notdir $(ECO_UNIT_BARE))),$(eval ECO_UNIT_FILES_$(bench) = \
	$(call eco_path,$(UNIT_FILES_$(bench)))))
$(foreach bench,$(basename $(notdir $(ECO_UNIT_BARE))),$(eval ECO_UNIT_ARGS_$(bench) = $(UNIT_ARGS_$(bench))))

$(foreach bench,$(ECO_UNIT_BENCHES),$(eval $(STAMPS)/eco-unit-$(bench): $(ECO_UNIT_FILES_$(bench)) tools/tools.mk \
	tools/eco.mk))

$(ECO_UNIT)/%.result: $(STAMPS)/eco-unit-%
	@mkdir -p $(@D)
	@if [ -z "$(ECO_UNIT_ARGS_$*)" ]; then \
		echo "no list of sources, tests/unit/$*.f" > $(ECO_UNIT)/$*.log; \
		result="FAIL  no list of sources, tests/unit/$*.f"; \
	elif (cd $(ECO_SRC) && $(SIMULATOR) $(ECO_UNIT_ARGS_$*)) > $(ECO_UNIT)/$*.log 2>&1; then \
		result="PASS  $$(tail -n 1 $(ECO_UNIT)/$*.log)"; \
	else \
		result="FAIL  $$(grep -m 1 -i -E 'error|fatal|fail' $(ECO_UNIT)/$*.log || tail -n 1 $(ECO_UNIT)/$*.log)"; \
	fi; \
	printf '%-20s %s\n' $* "$$result" > $@

# FUNCTION
# The bench, coverage and mutants of the patched RTL, each under the ECO's configuration in a folder of its own.
ECO_SIGNOFF = signoff/palila_lpm_eco.toml

eco-function: $(ECO_SRC_FILES)
	$(SIGNOFF) $(ECO_SIGNOFF) --only lock,design,bench,coverage --out build/signoff/palila_lpm_eco.function

eco-mutants: $(ECO_SRC_FILES)
	$(SIGNOFF) $(ECO_SIGNOFF) --only mutants --out build/signoff/palila_lpm_eco.mutants

# EARLY SIGN-OFF
# Constraints of the patched top, from its synthesized netlist.
$(STAMPS)/eco-early: $(ECO_OUT)/synth.v $(ECO_TOP_RTL) $(ECO_SIGNOFF) signoff/palila_lpm.limits.toml \
	signoff/palila_lpm.bumps.toml eco/design.json $(wildcard constraints/palila_lpm_*.sdc)

build/signoff/palila_lpm_eco.early.log: $(STAMPS)/eco-early
	@mkdir -p $(@D)
	$(EARLY_SIGNOFF) $(ECO_SIGNOFF) --early $(ECO_OUT)/synth.v --out build/signoff/palila_lpm_eco.early \
		> $@.part 2>&1 || { tail -n 30 $@.part; exit 1; }
	mv $@.part $@

# ECO LAYOUT
# The cones of the new registers and of the changed read-data outputs are taken from the patched netlist,
# by register name, against the routed top's netlist. The ECO session adds them to release 1.1's routed
# database with every kept cell locked, and only the nets that changed are routed again.
ECO_OUTPUTS = hrdata[31:24]
ECO_FINAL = build/eco/final.odb build/eco/final.def build/eco/final.v

$(STAMPS)/eco-cones: build/eco/synth.v build/palila_lpm/final.v scripts/eco_cones.py

build/eco/cones.tcl: $(STAMPS)/eco-cones
	$(PYTHON) scripts/eco_cones.py build/eco/synth.v build/palila_lpm/final.v --outputs '$(ECO_OUTPUTS)' \
		--out $@ > build/eco/cones.log 2>&1 || { tail -n 5 build/eco/cones.log; exit 1; }

$(STAMPS)/eco-layout: build/eco/cones.tcl build/palila_lpm/final.odb build/lpm_bank/lpm_bank.lef \
	build/lpm_bank/lpm_bank_slow.lib build/lpm_bank/lpm_bank_fast.lib $(TOP_CONSTRAINTS) $(TOP_SETUP) \
	flow/palila_lpm/eco_rail_loss.tcl

$(ECO_FINAL) &: $(STAMPS)/eco-layout
	$(TOP_LAYOUT) flow/palila_lpm/eco_rail_loss.tcl > build/eco/layout.log 2>&1 \
		|| { grep -E 'ERROR|Error' build/eco/layout.log; exit 1; }

$(STAMPS)/eco-gds: build/eco/final.def build/lpm_bank/lpm_bank.lef build/lpm_bank/final.gds flow/palila_lpm/gds.py

build/eco/final.gds: $(STAMPS)/eco-gds
	$(KLAYOUT_PYTHON) flow/palila_lpm/gds.py --def build/eco/final.def --top palila_lpm \
		--tech $(PLATFORM)/KLayout/asap7.lyt --lef $(TOP_LEFS) --cell-gds $(BANK_CELL_GDS) \
		--block-gds build/lpm_bank/final.gds --out $@ > build/eco/gds.log 2>&1 \
		|| { tail -n 5 build/eco/gds.log; exit 1; }

.PHONY: eco-layout eco-gds
eco-layout: build/eco/final.def
eco-gds: build/eco/final.gds

# TARGETS
.PHONY: eco-src eco-synth eco-model-test eco-unit-sim eco-unit-results eco-function eco-mutants eco-early

eco-src: $(ECO_SRC_FILES)
eco-synth: $(ECO_OUT)/synth.v

eco-unit-sim: $(ECO_SRC_FILES)
	@$(MAKE) --no-print-directory eco-unit-results

eco-unit-results: $(ECO_UNIT_BENCHES:%=$(ECO_UNIT)/%.result)
	@[ -n "$^" ] || { echo "eco-unit-sim: no unit testbench in $(ECO_SRC)/tests/unit"; exit 1; }
	@cat $^
	@passed=$$(cat $^ | grep -c ' PASS '); failed=$$(cat $^ | grep -c -v ' PASS '); \
		echo "eco-unit-sim: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

eco-early: build/signoff/palila_lpm_eco.early.log
	@tail -n 1 $<

# The including Makefile chooses the default goal.
.DEFAULT_GOAL :=
