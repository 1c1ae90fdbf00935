# release 1.3: STATUS bist_failed and ID revision 2, made in metal alone on the spare cells of release 1.2;
# the third patch pair goes on copies of rtl/ and tb/ after release 1.1's
ECO3_DIR := $(BUILD)/eco3
ECO3_SOURCES := $(ECO3_DIR)/src
ECO3_PATCHES := $(ECO1_PATCHES) eco/03-rtl.patch eco/04-bench.patch
ECO3_RTL := $(patsubst rtl/%,$(ECO3_SOURCES)/rtl/%,$(RTL))
ECO3_START ?= $(ECO2_DIR)/final/$(DESIGN).odb
ECO3_CONFIG := signoff/$(DESIGN)_eco3.toml

.PHONY: eco3-sources eco3-synth eco3-bench

$(ECO3_SOURCES)/inputs.sha: $(RTL) $(sort $(wildcard tb/*.sv tb/*.svh tb/*.f tb/*.sh tb/*.txt tb/models/*.sv tb/cells/*.sv)) \
  $(ECO3_PATCHES) FORCE
	@scripts/stage_hash $@ "" $(filter-out FORCE,$^)

$(ECO3_SOURCES)/applied: $(ECO3_SOURCES)/inputs.sha
	@rm -rf $(ECO3_SOURCES)/rtl $(ECO3_SOURCES)/tb
	@cp -r rtl tb $(ECO3_SOURCES)/
	@for patch in $(ECO3_PATCHES); do \
	  patch -d $(ECO3_SOURCES) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "eco3: $(words $(ECO3_PATCHES)) patches applied" | tee $@

eco3-sources: $(ECO3_SOURCES)/applied

$(ECO3_RTL): $(ECO3_SOURCES)/applied

# the patched RTL is synthesized only as the reference of the metal change's equivalence
$(ECO3_DIR)/synth/inputs.sha: $(ECO3_SOURCES)/applied $(CONSTRAINTS) FORCE
	@scripts/stage_hash $@ "$(SYNTH_SDC) $(SLOW_CELL_LIBS) $(MACRO_LIBS)" $(ECO3_RTL) $(CONSTRAINTS) $(SYNTHESIS_INPUTS)

$(ECO3_DIR)/synth/$(DESIGN).v: $(ECO3_DIR)/synth/inputs.sha
	$(call synthesize,$(ECO3_DIR)/synth,$(ECO3_RTL),$(SYNTH_SDC))

eco3-synth: $(ECO3_DIR)/synth/$(DESIGN).v

# sign-off's lock, design and bench checks on the patched sources
eco3-bench: $(ECO3_SOURCES)/applied
	signoff run $(ECO3_CONFIG) -j $(or $(CI_THREADS),$(THREADS)) --only lock,design,bench --out $(BUILD)/signoff-eco3-bench

.PHONY: eco3-base eco3-map eco3-route eco3-stage eco3 eco3-reports equiv-eco3

# the change list mapped onto the nearest free spares, by connections alone
ECO3_CHANGES := eco/03-change.txt
ECO3_SPARES ?= $(ECO2_DIR)/final/spares.csv

# the rebuilt base against the committed fingerprint of release 1.2's final layout, first; CI gives one of its own
ECO3_FINGERPRINT ?= eco/release-1.2.fingerprint.toml

$(ECO3_DIR)/base/inputs.sha: $(ECO3_START) $(ECO2_DIR)/final/$(DESIGN).gds $(ECO3_FINGERPRINT) scripts/layout_fingerprint.py \
  scripts/kit_layers.py FORCE
	@scripts/stage_hash $@ "" $(ECO2_DIR)/final/$(DESIGN).def $(ECO2_DIR)/final/spares.csv $(filter-out FORCE $<,$^)

$(ECO3_DIR)/base/checked: $(ECO3_DIR)/base/inputs.sha
	@echo "eco3: base against $(ECO3_FINGERPRINT)"
	@$(MAKE) --no-print-directory check-fingerprint FINGERPRINT_LAYOUT=$(ECO2_DIR)/final FINGERPRINT=$(ECO3_FINGERPRINT) \
	  > $(ECO3_DIR)/base/check.log 2>&1 || { cat $(ECO3_DIR)/base/check.log; exit 1; }
	@tail -1 $(ECO3_DIR)/base/check.log
	@sha256sum $(ECO3_FINGERPRINT) | cut -d' ' -f1 > $@

eco3-base: $(ECO3_DIR)/base/checked

$(ECO3_DIR)/map/inputs.sha: $(ECO3_DIR)/base/checked $(ECO3_START) $(ECO3_CHANGES) $(ECO3_SPARES) flow/eco3_map.tcl flow/eco3_wires.tcl $(LAYOUT_COMMON) tools/eco.mk FORCE
	@scripts/stage_hash $@ "$(LAYOUT_SDC) $(CELL_LEFS) $(MACRO_LEFS)" $(filter-out FORCE,$^) $(LAYOUT_INPUTS)

$(ECO3_DIR)/map/$(DESIGN).odb: export ECO3_START := $(ECO3_START)
$(ECO3_DIR)/map/$(DESIGN).odb: export ECO3_CHANGES := $(ECO3_CHANGES)
$(ECO3_DIR)/map/$(DESIGN).odb: export ECO3_SPARES := $(ECO3_SPARES)
$(ECO3_DIR)/map/$(DESIGN).odb: export ECO3_OUT := $(ECO3_DIR)/map
$(ECO3_DIR)/map/$(DESIGN).odb: $(ECO3_DIR)/map/inputs.sha
	@echo "layout: eco3 map"
	$(call layout_run,flow/eco3_map.tcl,$(ECO3_DIR)/map/eco3_map.log)

eco3-map: $(ECO3_DIR)/map/$(DESIGN).odb

# the changed nets routed in a scratch session from the DEF, every other net held as special wiring
$(ECO3_DIR)/route/inputs.sha: $(ECO3_DIR)/map/$(DESIGN).odb flow/eco3_route.tcl flow/eco3_wires.tcl $(LAYOUT_COMMON) tools/eco.mk FORCE
	@scripts/stage_hash $@ "$(LAYOUT_SDC) $(CELL_LEFS) $(MACRO_LEFS)" $(ECO3_DIR)/map/$(DESIGN).def \
	  $(ECO3_DIR)/map/nets.txt $(filter-out FORCE $<,$^) $(LAYOUT_INPUTS)

$(ECO3_DIR)/route/wires.tcl: export ECO3_DEF := $(ECO3_DIR)/map/$(DESIGN).def
$(ECO3_DIR)/route/wires.tcl: export ECO3_NETS := $(ECO3_DIR)/map/nets.txt
$(ECO3_DIR)/route/wires.tcl: export ECO3_OUT := $(ECO3_DIR)/route
$(ECO3_DIR)/route/wires.tcl: $(ECO3_DIR)/route/inputs.sha
	@echo "layout: eco3 route"
	$(call layout_run,flow/eco3_route.tcl,$(ECO3_DIR)/route/eco3_route.log)

eco3-route: $(ECO3_DIR)/route/wires.tcl

# the changed nets' wires into the mapped layout, the comparison with the base, and the views
$(ECO3_DIR)/final/inputs.sha: $(ECO3_DIR)/map/$(DESIGN).odb $(ECO3_DIR)/route/wires.tcl flow/eco3.tcl flow/eco3_wires.tcl \
  $(LAYOUT_COMMON) tools/eco.mk FORCE
	@scripts/stage_hash $@ "$(LAYOUT_SDC) $(CELL_LEFS) $(MACRO_LEFS)" $(ECO3_DIR)/map/$(DESIGN).def \
	  $(ECO3_DIR)/map/nets.txt $(ECO3_DIR)/map/base.txt $(ECO3_DIR)/map/mapping.csv $(filter-out FORCE $<,$^) $(LAYOUT_INPUTS)

$(ECO3_DIR)/final/$(DESIGN).odb: export ECO3_MAPPED := $(ECO3_DIR)/map
$(ECO3_DIR)/final/$(DESIGN).odb: export ECO3_WIRES := $(ECO3_DIR)/route/wires.tcl
$(ECO3_DIR)/final/$(DESIGN).odb: export ECO3_OUT := $(ECO3_DIR)/final
$(ECO3_DIR)/final/$(DESIGN).odb: $(ECO3_DIR)/final/inputs.sha
	@echo "layout: eco3"
	@mkdir -p $(ECO3_DIR)/final
	$(call layout_run,flow/eco3.tcl,$(ECO3_DIR)/final/eco3.log)

$(ECO3_DIR)/final/$(DESIGN).gds: $(ECO3_DIR)/final/$(DESIGN).odb scripts/merge_gds.py
	$(call merge_gds,$(ECO3_DIR)/final,$@)

$(ECO3_DIR)/final/$(DESIGN).png: $(ECO3_DIR)/final/$(DESIGN).odb scripts/layout_image.tcl
	$(call layout_image,$(ECO3_DIR)/final,$@)

eco3-stage: $(ECO3_DIR)/final/$(DESIGN).odb

eco3: $(ECO3_DIR)/final/$(DESIGN).gds $(ECO3_DIR)/final/$(DESIGN).png

# sign-off reads the patched sources and their synthesis beside the layout
eco3: $(ECO3_SOURCES)/applied $(ECO3_DIR)/synth/$(DESIGN).v

# release 1.1's chain report, which the scan shift check follows through the release 1.3 netlist, and the chain
# writer's description of the layout
$(ECO3_DIR)/final/chains.txt: $(ECO2_DIR)/final/chains.txt $(ECO3_DIR)/final/$(DESIGN).odb
	@cp $< $@

eco3: $(ECO3_DIR)/final/chains.txt

# router violations and negative slack of the metal stage, unless signoff/pending names them
eco3-reports: $(ECO3_DIR)/final/$(DESIGN).odb
	python3 scripts/check_flow_reports.py --build $(BUILD) --design $(DESIGN) --stages eco3/final --last eco3/final \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --pending signoff/pending --name $(DESIGN)_eco3

# equivalence of the release 1.3 netlist with the patched RTL
equiv-eco3: $(ECO3_DIR)/final/$(DESIGN).odb $(ECO3_SOURCES)/applied
	@$(MAKE) --no-print-directory equiv EQUIV_STAGE=eco3/final EQUIV_RTL="$(ECO3_RTL)" \
	  EQUIV_HINTS=$(ECO3_DIR)/synth/stages EQUIV_DIR=$(BUILD)/equiv-eco3

# where the change lies: used spares and the changed nets' wires
$(ECO3_DIR)/final/change.png: $(ECO3_DIR)/final/$(DESIGN).odb scripts/change_map.py scripts/spare_map.py
	@python3 scripts/change_map.py $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --spares $(ECO3_DIR)/final/spares.csv \
	  --nets $(ECO3_DIR)/map/nets.txt -o $@ $(ECO3_DIR)/final/$(DESIGN).def

eco3: $(ECO3_DIR)/final/change.png
