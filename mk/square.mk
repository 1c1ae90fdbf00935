# release 2.0: the slice in a 390 um square slot, laid out afresh from release 1.3's sources into a build
# folder of its own; the stages that differ from the release flow have scripts under flow/square
SQUARE_DESIGN := $(DESIGN)_square
SQUARE_BUILD := $(BUILD)/square
SQUARE_RTL := $(ECO3_RTL)
SQUARE_CONFIG := signoff/$(SQUARE_DESIGN).toml
SQUARE_STAGES := floorplan pins power scan_swap place scan_stitch detail_place spares clock route eco skew flavours final
SQUARE_OWN_STAGES := floorplan spares skew flavours
SQUARE_COMMON := $(LAYOUT_COMMON) flow/square/stage.tcl flow/square/settings.tcl flow/square/setup.tcl tools/square_repair.tcl

.PHONY: square square-synth $(addprefix square-,$(SQUARE_STAGES))

square: $(SQUARE_BUILD)/final/$(DESIGN).gds $(SQUARE_BUILD)/final/$(DESIGN).png

# synthesis of the patched sources with the release settings
$(SQUARE_BUILD)/synth/inputs.sha: $(ECO3_SOURCES)/applied $(CONSTRAINTS) FORCE
	@scripts/stage_hash $@ "$(SYNTH_SDC) $(SLOW_CELL_LIBS) $(MACRO_LIBS)" $(SQUARE_RTL) $(CONSTRAINTS) $(SYNTHESIS_INPUTS)

$(SQUARE_BUILD)/synth/$(DESIGN).v: $(SQUARE_BUILD)/synth/inputs.sha
	$(call synthesize,$(SQUARE_BUILD)/synth,$(SQUARE_RTL),$(SYNTH_SDC))

square-synth: $(SQUARE_BUILD)/synth/$(DESIGN).v

# cells and area by unit of the synthesized netlist
$(SQUARE_BUILD)/synth/units.txt: $(SQUARE_BUILD)/synth/$(DESIGN).v scripts/unit_area.py
	python3 scripts/unit_area.py --netlist $< $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) > $@
	@cat $@

square-units: $(SQUARE_BUILD)/synth/units.txt

# stages: script, stage before, database before
square_script = $(if $(filter $(1),$(SQUARE_OWN_STAGES)),flow/square/$(1).tcl,flow/$(1).tcl)
square_last := synth
$(foreach stage,$(SQUARE_STAGES),$(eval square_before_$(stage) := $(square_last))$(eval square_last := $(stage)))
square_previous = $(if $(filter synth,$(square_before_$(1))),$(SQUARE_BUILD)/synth/$(DESIGN).v,$(SQUARE_BUILD)/$(square_before_$(1))/$(DESIGN).odb)

define square_stage
$(SQUARE_BUILD)/$(1)/inputs.sha: $(call square_previous,$(1)) $(call square_script,$(1)) $(SQUARE_COMMON) FORCE
	@scripts/stage_hash $$@ "$(LAYOUT_SDC) $(CELL_LEFS) $(MACRO_LEFS)" $$(filter-out FORCE,$$^) $(LAYOUT_INPUTS)

$(SQUARE_BUILD)/$(1)/$(DESIGN).odb: $(SQUARE_BUILD)/$(1)/inputs.sha
	$$(call square_layout,$(1),$(call square_script,$(1)),$(filter-out synth,$(square_before_$(1))))

square-$(1): $(SQUARE_BUILD)/$(1)/$(DESIGN).odb
endef
$(foreach stage,$(SQUARE_STAGES),$(eval $(call square_stage,$(stage))))

include tools/square.mk

# congestion of the placed design, and pictures of a stage
$(SQUARE_BUILD)/detail_place/congestion.txt: $(SQUARE_BUILD)/detail_place/$(DESIGN).odb flow/congestion.tcl
	$(call square_script_run,flow/congestion.tcl,$@)
	@grep 'GRT-9038\] Overflow\|GRT-0018\|Total wire' $@ | tail -3

$(SQUARE_BUILD)/%/layout.png: $(SQUARE_BUILD)/%/$(DESIGN).odb scripts/layout_image.tcl
	$(call layout_image,$(SQUARE_BUILD)/$*,$@)

square-congestion: $(SQUARE_BUILD)/detail_place/congestion.txt $(SQUARE_BUILD)/detail_place/layout.png

# stream and picture of the finished layout
$(SQUARE_BUILD)/final/$(DESIGN).gds: $(SQUARE_BUILD)/final/$(DESIGN).odb scripts/merge_gds.py
	$(call merge_gds,$(SQUARE_BUILD)/final,$@)

$(SQUARE_BUILD)/final/$(DESIGN).png: $(SQUARE_BUILD)/final/$(DESIGN).odb scripts/layout_image.tcl
	$(call layout_image,$(SQUARE_BUILD)/final,$@)

# timing of a stage of the derivative in each mode, at both corners
square_report_stages := detail_place spares clock route eco skew flavours final
define square_stage_reports
$(SQUARE_BUILD)/$(1)/timing_%.txt: $(SQUARE_BUILD)/$(1)/$(DESIGN).odb flow/report.tcl constraints/%.sdc
	$$(call square_report,constraints/$$*.sdc,$(1),$$@)
endef
$(foreach stage,$(square_report_stages),$(eval $(call square_stage_reports,$(stage))))

SQUARE_REPORT_STAGE ?= final
square-reports: $(foreach mode,$(REPORT_MODES),$(SQUARE_BUILD)/$(SQUARE_REPORT_STAGE)/timing_$(mode).txt)

# skew and insertion of the tree, the macro clock pins against their registers, port registers against the mean
$(SQUARE_BUILD)/%/clock_report.txt: $(SQUARE_BUILD)/%/$(DESIGN).odb scripts/clock_report.tcl
	$(call square_script_run,scripts/clock_report.tcl,$@,REPORT_STAGE=$*)
	@grep '^figures:' $@

# any script on the derivative's databases, with its settings: make square-run SCRIPT=file OUT=file
square-run:
	$(call square_script_run,$(SCRIPT),$(OUT))

# the spare list of the finished layout
$(SQUARE_BUILD)/final/spares.csv: $(SQUARE_BUILD)/final/$(DESIGN).odb flow/square/spare_list.tcl
	$(call square_script_run,flow/square/spare_list.tcl,$@.log)
	@grep '^spares:' $@.log

square: $(SQUARE_BUILD)/final/spares.csv

# hand-off views of the derivative, with its spare list and scan chains
SQUARE_HANDOFF := HANDOFF_STAGE=$(SQUARE_BUILD)/final HANDOFF_DIR=$(BUILD)/handoff-square \
  HANDOFF_WORK=$(BUILD)/handoff-square-work HANDOFF_SELFTEST=$(BUILD)/handoff-square-selftest HANDOFF_SPARES=1

.PHONY: handoff-square handoff-check-square handoff-check-selftest-square
handoff-square: $(SQUARE_BUILD)/final/$(DESIGN).gds $(SQUARE_BUILD)/final/spares.csv
	@$(MAKE) --no-print-directory handoff $(SQUARE_HANDOFF)

handoff-check-square:
	@$(MAKE) --no-print-directory handoff-check $(SQUARE_HANDOFF)

# the release's damages of each view; the pin that the LEF damage moves lies elsewhere in this outline, so that
# damage has a recipe of its own here, which takes any place of the moved pin
SQUARE_HANDOFF_SELFTESTS := $(addprefix handoff-check-selftest-,$(filter-out lef spares,$(HANDOFF_CHECKS)) spares) \
  handoff-check-selftest-square-lef

handoff-check-selftest-square:
	@passed=0; failed=0; \
	for target in $(SQUARE_HANDOFF_SELFTESTS); do \
	  if $(MAKE) -s --no-print-directory $$target $(SQUARE_HANDOFF) HANDOFF_SPARES=1; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

handoff-check-selftest-square-lef:
	@mkdir -p $(HANDOFF_SELFTEST)/lef
	@python3 scripts/damage_view.py lef --pin 'in_tdata[5]' --dy -0.96 $(HANDOFF_DIR)/$(DESIGN).lef \
	  $(HANDOFF_SELFTEST)/lef/$(DESIGN).lef
	@$(call expect_handoff_failure,lef,FAIL: in_tdata\[5\] at \{M4 [0-9. ]+\}$(comma) the layout at \{M4 ) \
	  CHECK_LEF=$(HANDOFF_SELFTEST)/lef/$(DESIGN).lef

# equivalence of a stage's netlist with release 1.3's sources
SQUARE_EQUIV_STAGE ?= final
.PHONY: equiv-square square-ci-flow square-flow-reports square-early
equiv-square: $(SQUARE_BUILD)/$(SQUARE_EQUIV_STAGE)/$(DESIGN).odb $(ECO3_SOURCES)/applied
	@$(MAKE) --no-print-directory equiv EQUIV_STAGE=square/$(SQUARE_EQUIV_STAGE) EQUIV_RTL="$(SQUARE_RTL)" \
	  EQUIV_HINTS=$(SQUARE_BUILD)/synth/stages EQUIV_DIR=$(BUILD)/equiv-square

# the flow through detailed routing and the timing ECO, with the placed design's reports, as CI runs it, and the
# reports' check
SQUARE_CI_STAGE ?= flavours
square-ci-flow: $(SQUARE_BUILD)/$(SQUARE_CI_STAGE)/$(DESIGN).odb $(SQUARE_BUILD)/detail_place/congestion.txt \
  $(foreach mode,$(REPORT_MODES),$(SQUARE_BUILD)/detail_place/timing_$(mode).txt)

square-flow-reports:
	python3 scripts/check_flow_reports.py --build $(SQUARE_BUILD) --design $(DESIGN) --stages "$(SQUARE_STAGES)" \
	  --last $(SQUARE_CI_STAGE) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --pending signoff/pending \
	  --name $(SQUARE_DESIGN)

# sign-off's early check on the placed database with its spares
square-early: $(SQUARE_BUILD)/spares/$(DESIGN).odb
	signoff run $(SQUARE_CONFIG) -j $(or $(CI_THREADS),$(THREADS)) --early $(SQUARE_BUILD)/spares/$(DESIGN).def \
	  --out $(BUILD)/signoff-square-early

# the own checks on the derivative's layout, with release 1.3's sources and models, the slot's floorplan check and
# the reach of its spares
.PHONY: checks-square
checks-square: $(ECO3_SOURCES)/applied
	@$(MAKE) --no-print-directory checks CHECKS="$(CHECKS) check-spare-reach check-floorplan-square" \
	  CHECK_STAGE=square/final CHECK_DIR=$(BUILD)/checks-square SCAN_CHAINS=$(SQUARE_BUILD)/scan_stitch/chains.txt \
	  CHECK_RTL="$(SQUARE_RTL)" CHECK_MODELS="$(sort $(wildcard $(ECO3_SOURCES)/tb/models/*.sv))" \
	  SPARE_DEF=$(SQUARE_BUILD)/final/$(DESIGN).def SQUARE_FLOORPLAN_DB=$(SQUARE_BUILD)/final/$(DESIGN).odb \
	  $(CHECKS_SQUARE_OPTIONS)

# make signoff takes the derivative in its first lane, after the release designs there, and builds its layout first
SIGNOFF_SQUARE_OUT ?= $(BUILD)/signoff/$(SQUARE_DESIGN)
SIGNOFF_DESIGNS += $(SQUARE_DESIGN)
signoff_lane1 += $(if $(call signoff_wanted,$(SQUARE_DESIGN)),$(MAKE) --no-print-directory square \
  > $(SIGNOFF_SQUARE_OUT).build.log 2>&1 || status=1; $(call signoff_run,$(SQUARE_CONFIG),$(SIGNOFF_SQUARE_OUT));)
checks_lane1 += $(if $(call signoff_wanted,$(SQUARE_DESIGN)),$(call signoff_checks,$(SIGNOFF_SQUARE_OUT),checks-square \
  CHECKS_SQUARE_OPTIONS=MACRO_SLACK_SPEF=$(SIGNOFF_SQUARE_OUT)/parasitics/SS.spef);)

# congestion of the clock stage's placement as a picture
$(SQUARE_BUILD)/route/congestion.png: $(SQUARE_BUILD)/clock/$(DESIGN).def scripts/congestion_image.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ $(OPENROAD) scripts/congestion_image.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

square-pictures: $(SQUARE_BUILD)/route/congestion.png $(SQUARE_BUILD)/detail_place/layout.png \
  $(SQUARE_BUILD)/final/$(DESIGN).png
