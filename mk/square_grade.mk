# (named to follow mk/square.mk, whose stage order and settings it reads)
# release 3.0: the 1.6 GHz grade of the square-slot layout, from release 1.3's sources with the fifth RTL patch,
# which re-times them; laid out with release 2.0's scripts and the grade's settings into a build folder of its own.
# The trial of the unchanged sources at 625 ps is the same flow with no fifth patch: make fast-trial
FAST_DESIGN := $(DESIGN)_fast
FAST_BUILD ?= $(BUILD)/fast
FAST_RTL_PATCH ?= eco/05-rtl.patch
FAST_SOURCES := $(FAST_BUILD)/src
FAST_PATCHES := $(ECO3_PATCHES) $(FAST_RTL_PATCH)
FAST_RTL := $(patsubst rtl/%,$(FAST_SOURCES)/rtl/%,$(RTL))
FAST_CONFIG := signoff/$(FAST_DESIGN).toml
FAST_SDC_DIR := constraints/fast
FAST_LAYOUT_SDC := $(FAST_SDC_DIR)/layout.sdc
FAST_CONSTRAINTS := $(CONSTRAINTS) $(sort $(wildcard $(FAST_SDC_DIR)/*.sdc))
FAST_STAGES := $(SQUARE_STAGES)
FAST_COMMON := $(SQUARE_COMMON) $(FAST_CONSTRAINTS) flow/fast/stage.tcl flow/fast/settings.tcl

.PHONY: fast fast-sources fast-synth fast-units fast-trial $(addprefix fast-,$(FAST_STAGES))

fast: $(FAST_BUILD)/final/$(DESIGN).gds $(FAST_BUILD)/final/$(DESIGN).png

# release 1.3's patched copy of rtl/ and tb/ with the fifth patch; the bench is release 1.3's
$(FAST_SOURCES)/inputs.sha: $(RTL) $(sort $(wildcard tb/*.sv tb/*.svh tb/*.f tb/*.sh tb/*.txt tb/models/*.sv tb/cells/*.sv)) \
  $(FAST_PATCHES) FORCE
	@scripts/stage_hash $@ "" $(filter-out FORCE,$^)

$(FAST_SOURCES)/applied: $(FAST_SOURCES)/inputs.sha
	@rm -rf $(FAST_SOURCES)/rtl $(FAST_SOURCES)/tb
	@cp -r rtl tb $(FAST_SOURCES)/
	@for patch in $(FAST_PATCHES); do \
	  patch -d $(FAST_SOURCES) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "fast: $(words $(FAST_PATCHES)) patches applied" | tee $@

fast-sources: $(FAST_SOURCES)/applied

$(FAST_RTL): $(FAST_SOURCES)/applied

# synthesis with the release settings at the grade's period
$(FAST_BUILD)/synth/inputs.sha: $(FAST_SOURCES)/applied $(FAST_CONSTRAINTS) FORCE
	@scripts/stage_hash $@ "$(SLOW_CELL_LIBS) $(MACRO_LIBS)" $(FAST_RTL) $(FAST_CONSTRAINTS) $(SYNTHESIS_INPUTS)

$(FAST_BUILD)/synth/$(DESIGN).v: $(FAST_BUILD)/synth/inputs.sha
	$(call synthesize,$(FAST_BUILD)/synth,$(FAST_RTL),$(FAST_LAYOUT_SDC))

fast-synth: $(FAST_BUILD)/synth/$(DESIGN).v

# cells and area by unit of the synthesized netlist
$(FAST_BUILD)/synth/units.txt: $(FAST_BUILD)/synth/$(DESIGN).v scripts/unit_area.py
	python3 scripts/unit_area.py --netlist $< $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) > $@
	@cat $@

fast-units: $(FAST_BUILD)/synth/units.txt

# stages: release 2.0's scripts, each after the stage before it in release 2.0's order
fast_previous = $(if $(filter synth,$(square_before_$(1))),$(FAST_BUILD)/synth/$(DESIGN).v,$(FAST_BUILD)/$(square_before_$(1))/$(DESIGN).odb)

define fast_stage
$(FAST_BUILD)/$(1)/inputs.sha: $(call fast_previous,$(1)) $(call square_script,$(1)) $(FAST_COMMON) FORCE
	@scripts/stage_hash $$@ "$(CELL_LEFS) $(MACRO_LEFS)" $$(filter-out FORCE,$$^) $(LAYOUT_INPUTS) tools/fast.mk

$(FAST_BUILD)/$(1)/$(DESIGN).odb: $(FAST_BUILD)/$(1)/inputs.sha
	$$(call fast_layout,$(1),$(call square_script,$(1)),$(filter-out synth,$(square_before_$(1))))

fast-$(1): $(FAST_BUILD)/$(1)/$(DESIGN).odb
endef
$(foreach stage,$(FAST_STAGES),$(eval $(call fast_stage,$(stage))))

include tools/fast.mk

# congestion of the placed design, and pictures of a stage
$(FAST_BUILD)/detail_place/congestion.txt: $(FAST_BUILD)/detail_place/$(DESIGN).odb flow/congestion.tcl
	$(call fast_script_run,flow/congestion.tcl,$@)
	@grep 'GRT-9038\] Overflow\|GRT-0018\|Total wire' $@ | tail -3

$(FAST_BUILD)/%/layout.png: $(FAST_BUILD)/%/$(DESIGN).odb scripts/layout_image.tcl
	$(call layout_image,$(FAST_BUILD)/$*,$@)

fast-congestion: $(FAST_BUILD)/detail_place/congestion.txt $(FAST_BUILD)/detail_place/layout.png

# timing of a stage of the grade in each mode, at both corners, with the grade's constraints
define fast_stage_reports
$(FAST_BUILD)/$(1)/timing_%.txt: $(FAST_BUILD)/$(1)/$(DESIGN).odb flow/report.tcl $(FAST_CONSTRAINTS)
	$$(call fast_report,$(FAST_SDC_DIR)/$$*.sdc,$(1),$$@)
endef
$(foreach stage,$(square_report_stages),$(eval $(call fast_stage_reports,$(stage))))

FAST_REPORT_STAGE ?= final
fast-reports: $(foreach mode,$(REPORT_MODES),$(FAST_BUILD)/$(FAST_REPORT_STAGE)/timing_$(mode).txt)

# any script on the grade's databases, with its settings: make fast-run SCRIPT=file OUT=file
fast-run:
	$(call fast_script_run,$(SCRIPT),$(OUT))

# the trial: release 1.3's sources unchanged, at 625 ps, through placement, with the placed timing in every mode,
# the congestion and the macro paths in func and bist with ideal clocks
FAST_TRIAL_BUILD := $(BUILD)/fast-trial
fast-trial:
	@$(MAKE) --no-print-directory FAST_BUILD=$(FAST_TRIAL_BUILD) FAST_RTL_PATCH= FAST_REPORT_STAGE=detail_place \
	  fast-units fast-reports fast-congestion
