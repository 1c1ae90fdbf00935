# release 1.2: spare clusters in the tape-out base, added to the final layout of release 1.1; function, RTL
# and bench are those of release 1.1
ECO2_DIR := $(BUILD)/eco2
ECO2_START ?= $(ECO1_DIR)/final/$(DESIGN).odb
ECO2_CONFIG := signoff/$(DESIGN)_eco2.toml

.PHONY: eco2-place eco2-ties eco2-stage eco2 eco2-reports equiv-eco2

# spares legalized into free sites with every released cell locked, inputs on their tie nets
$(ECO2_DIR)/place/inputs.sha: $(ECO2_START) flow/eco2_place.tcl $(LAYOUT_COMMON) tools/eco.mk FORCE
	@scripts/stage_hash $@ "$(LAYOUT_SDC) $(CELL_LEFS) $(MACRO_LEFS)" $(filter-out FORCE,$^) $(LAYOUT_INPUTS)

$(ECO2_DIR)/place/$(DESIGN).odb: export ECO2_START := $(ECO2_START)
$(ECO2_DIR)/place/$(DESIGN).odb: export ECO2_OUT := $(ECO2_DIR)/place
$(ECO2_DIR)/place/$(DESIGN).odb: $(ECO2_DIR)/place/inputs.sha
	@echo "layout: eco2 place"
	$(call layout_run,flow/eco2_place.tcl,$(ECO2_DIR)/place/eco2_place.log)

eco2-place: $(ECO2_DIR)/place/$(DESIGN).odb

# tie nets routed in a scratch session from the DEF, every released net held as special wiring
$(ECO2_DIR)/ties/inputs.sha: $(ECO2_DIR)/place/$(DESIGN).odb flow/eco2_ties.tcl $(LAYOUT_COMMON) tools/eco.mk FORCE
	@scripts/stage_hash $@ "$(LAYOUT_SDC) $(CELL_LEFS) $(MACRO_LEFS)" $(ECO2_DIR)/place/$(DESIGN).def \
	  $(filter-out FORCE $<,$^) $(LAYOUT_INPUTS)

$(ECO2_DIR)/ties/wires.tcl: export ECO2_DEF := $(ECO2_DIR)/place/$(DESIGN).def
$(ECO2_DIR)/ties/wires.tcl: export ECO2_OUT := $(ECO2_DIR)/ties
$(ECO2_DIR)/ties/wires.tcl: $(ECO2_DIR)/ties/inputs.sha
	@echo "layout: eco2 tie nets"
	$(call layout_run,flow/eco2_ties.tcl,$(ECO2_DIR)/ties/eco2_ties.log)

eco2-ties: $(ECO2_DIR)/ties/wires.tcl

# the tie nets' wiring into the placed database, then fill and the views
$(ECO2_DIR)/final/inputs.sha: $(ECO2_DIR)/place/$(DESIGN).odb $(ECO2_DIR)/ties/wires.tcl flow/eco2.tcl \
  $(LAYOUT_COMMON) tools/eco.mk FORCE
	@scripts/stage_hash $@ "$(LAYOUT_SDC) $(CELL_LEFS) $(MACRO_LEFS)" $(ECO2_DIR)/place/$(DESIGN).def \
	  $(filter-out FORCE $<,$^) $(LAYOUT_INPUTS)

$(ECO2_DIR)/final/$(DESIGN).odb: export ECO2_PLACED := $(ECO2_DIR)/place
$(ECO2_DIR)/final/$(DESIGN).odb: export ECO2_WIRES := $(ECO2_DIR)/ties/wires.tcl
$(ECO2_DIR)/final/$(DESIGN).odb: export ECO2_OUT := $(ECO2_DIR)/final
$(ECO2_DIR)/final/$(DESIGN).odb: $(ECO2_DIR)/final/inputs.sha
	@echo "layout: eco2"
	@mkdir -p $(ECO2_DIR)/final
	$(call layout_run,flow/eco2.tcl,$(ECO2_DIR)/final/eco2.log)

$(ECO2_DIR)/final/$(DESIGN).gds: $(ECO2_DIR)/final/$(DESIGN).odb scripts/merge_gds.py
	$(call merge_gds,$(ECO2_DIR)/final,$@)

$(ECO2_DIR)/final/$(DESIGN).png: $(ECO2_DIR)/final/$(DESIGN).odb scripts/layout_image.tcl
	$(call layout_image,$(ECO2_DIR)/final,$@)

eco2-stage: $(ECO2_DIR)/final/$(DESIGN).odb

eco2: $(ECO2_DIR)/final/$(DESIGN).gds $(ECO2_DIR)/final/$(DESIGN).png

# router violations and negative slack of the spare stage, unless signoff/pending names them
eco2-reports: $(ECO2_DIR)/final/$(DESIGN).odb
	python3 scripts/check_flow_reports.py --build $(BUILD) --design $(DESIGN) --stages eco2/final --last eco2/final \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --pending signoff/pending --name $(DESIGN)_eco2

# equivalence of the spare stage's netlist with release 1.1's RTL
equiv-eco2: $(ECO2_DIR)/final/$(DESIGN).odb $(ECO1_SOURCES)/applied
	@$(MAKE) --no-print-directory equiv EQUIV_STAGE=eco2/final EQUIV_RTL="$(ECO1_RTL)" \
	  EQUIV_HINTS=$(ECO1_DIR)/synth/stages EQUIV_DIR=$(BUILD)/equiv-eco2

# release 1.1's chain report, which the scan shift check follows through the netlist with spares, and the
# description that the chain writer, which keeps the spares apart, makes of the layout
$(ECO2_DIR)/final/chains.txt: $(ECO1_DIR)/final/chains.txt $(ECO2_DIR)/final/$(DESIGN).odb
	@cp $< $@

$(ECO2_DIR)/final/chain_description.txt: $(ECO2_DIR)/final/$(DESIGN).odb scripts/write_scan_chains.tcl
	@CHAIN_FILE=$@ $(call layout_check,scripts/write_scan_chains.tcl,$<) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep '^scan chains:' $@.log

eco2: $(ECO2_DIR)/final/chains.txt $(ECO2_DIR)/final/chain_description.txt

# where the clusters sit, with the reach of each
$(ECO2_DIR)/final/spares.png: $(ECO2_DIR)/final/$(DESIGN).odb scripts/spare_map.py scripts/check_spare_reach.py
	@python3 scripts/spare_map.py $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) -o $@ $(ECO2_DIR)/final/$(DESIGN).def

eco2: $(ECO2_DIR)/final/spares.png
