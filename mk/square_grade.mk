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
# release 2.0's stages, with the grade's own post-route stages between the flavours and the final stage: late
# (threshold flavours on the voxel port's paths) and late_wires (scan hand-over off a synchronizer's first stage)
FAST_STAGES := $(filter-out final,$(SQUARE_STAGES)) late late_wires final
FAST_OWN_STAGES := late late_wires
fast_script = $(if $(filter $(1),$(FAST_OWN_STAGES)),flow/fast/$(1).tcl,$(call square_script,$(1)))
fast_last := synth
$(foreach stage,$(FAST_STAGES),$(eval fast_before_$(stage) := $(fast_last))$(eval fast_last := $(stage)))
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

# stages: release 2.0's scripts and the grade's own, each after the stage before it
fast_previous = $(if $(filter synth,$(fast_before_$(1))),$(FAST_BUILD)/synth/$(DESIGN).v,$(FAST_BUILD)/$(fast_before_$(1))/$(DESIGN).odb)

define fast_stage
$(FAST_BUILD)/$(1)/inputs.sha: $(call fast_previous,$(1)) $(call fast_script,$(1)) $(FAST_COMMON) FORCE
	@scripts/stage_hash $$@ "$(CELL_LEFS) $(MACRO_LEFS)" $$(filter-out FORCE,$$^) $(LAYOUT_INPUTS) tools/fast.mk

$(FAST_BUILD)/$(1)/$(DESIGN).odb: $(FAST_BUILD)/$(1)/inputs.sha
	$$(call fast_layout,$(1),$(call fast_script,$(1)),$(filter-out synth,$(fast_before_$(1))))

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

# stream and picture of the finished layout, the congestion of the clock stage's placement and the spare list
$(FAST_BUILD)/final/$(DESIGN).gds: $(FAST_BUILD)/final/$(DESIGN).odb scripts/merge_gds.py
	$(call merge_gds,$(FAST_BUILD)/final,$@)

$(FAST_BUILD)/final/$(DESIGN).png: $(FAST_BUILD)/final/$(DESIGN).odb scripts/layout_image.tcl
	$(call layout_image,$(FAST_BUILD)/final,$@)

$(FAST_BUILD)/route/congestion.png: $(FAST_BUILD)/clock/$(DESIGN).def scripts/congestion_image.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ $(OPENROAD) scripts/congestion_image.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

$(FAST_BUILD)/final/spares.csv: $(FAST_BUILD)/final/$(DESIGN).odb flow/square/spare_list.tcl
	$(call fast_script_run,flow/square/spare_list.tcl,$@.log)
	@grep '^spares:' $@.log

fast: $(FAST_BUILD)/final/spares.csv
fast-pictures: $(FAST_BUILD)/route/congestion.png $(FAST_BUILD)/detail_place/layout.png $(FAST_BUILD)/final/$(DESIGN).png

# skew and insertion of the tree, the macro clock pins against their registers, port registers against the mean
$(FAST_BUILD)/%/clock_report.txt: $(FAST_BUILD)/%/$(DESIGN).odb scripts/clock_report.tcl
	$(call fast_script_run,scripts/clock_report.tcl,$@,REPORT_STAGE=$*)
	@grep '^figures:' $@

# setup endpoints under 20 ps by unit, with the depth of each unit's worst path: make fast-paths FAST_PATH_STAGE=stage
FAST_PATH_STAGE ?= detail_place
fast-paths: $(FAST_BUILD)/$(FAST_PATH_STAGE)/$(DESIGN).odb scripts/unit_paths.tcl scripts/unit_paths.py
	$(call fast_script_run,scripts/unit_paths.tcl,$(FAST_BUILD)/$(FAST_PATH_STAGE)/paths.log,\
	  REPORT_STAGE=$(FAST_PATH_STAGE) REPORT_SDC=$(FAST_SDC_DIR)/func.sdc PATH_TABLE=$(FAST_BUILD)/$(FAST_PATH_STAGE)/paths.tsv)
	cd scripts && python3 unit_paths.py $(abspath $(FAST_BUILD)/$(FAST_PATH_STAGE)/paths.tsv) \
	  | tee $(abspath $(FAST_BUILD)/$(FAST_PATH_STAGE)/paths.txt)

# hand-off views of the grade, with its spare list, scan chains and the grade's constraints
FAST_HANDOFF := HANDOFF_STAGE=$(FAST_BUILD)/final HANDOFF_DIR=$(BUILD)/handoff-fast HANDOFF_WORK=$(BUILD)/handoff-fast-work \
  HANDOFF_SELFTEST=$(BUILD)/handoff-fast-selftest HANDOFF_SPARES=1 HANDOFF_SDC_DIR=$(FAST_SDC_DIR)

.PHONY: fast-pictures fast-paths handoff-fast handoff-check-fast handoff-check-selftest-fast
handoff-fast: $(FAST_BUILD)/final/$(DESIGN).gds $(FAST_BUILD)/final/spares.csv
	@$(MAKE) --no-print-directory handoff $(FAST_HANDOFF)

handoff-check-fast:
	@$(MAKE) --no-print-directory handoff-check $(FAST_HANDOFF)

handoff-check-selftest-fast:
	@passed=0; failed=0; \
	for target in $(SQUARE_HANDOFF_SELFTESTS); do \
	  if $(MAKE) -s --no-print-directory $$target $(FAST_HANDOFF); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# equivalence of a stage's netlist with the grade's sources
FAST_EQUIV_STAGE ?= final
.PHONY: equiv-fast fast-ci-flow fast-flow-reports fast-early checks-fast
equiv-fast: $(FAST_BUILD)/$(FAST_EQUIV_STAGE)/$(DESIGN).odb $(FAST_SOURCES)/applied
	@$(MAKE) --no-print-directory equiv EQUIV_STAGE=$(patsubst $(BUILD)/%,%,$(FAST_BUILD))/$(FAST_EQUIV_STAGE) \
	  EQUIV_RTL="$(FAST_RTL)" EQUIV_HINTS=$(FAST_BUILD)/synth/stages EQUIV_DIR=$(BUILD)/equiv-fast

# the flow through detailed routing and the timing ECO, with the placed design's reports, as CI runs it, and the
# reports' check
FAST_CI_STAGE ?= late_wires
fast-ci-flow: $(FAST_BUILD)/$(FAST_CI_STAGE)/$(DESIGN).odb $(FAST_BUILD)/detail_place/congestion.txt \
  $(foreach mode,$(REPORT_MODES),$(FAST_BUILD)/detail_place/timing_$(mode).txt)

fast-flow-reports:
	python3 scripts/check_flow_reports.py --build $(FAST_BUILD) --design $(DESIGN) --stages "$(FAST_STAGES)" \
	  --last $(FAST_CI_STAGE) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --pending signoff/pending \
	  --name $(FAST_DESIGN)

# sign-off's early check on the placed database with its spares
fast-early: $(FAST_BUILD)/spares/$(DESIGN).odb
	signoff run $(FAST_CONFIG) -j $(or $(CI_THREADS),$(THREADS)) --early $(FAST_BUILD)/spares/$(DESIGN).def \
	  --out $(BUILD)/signoff-fast-early

# the floorplan check of the slot with the grade's settings
FAST_FLOORPLAN_DB ?= $(FAST_BUILD)/detail_place/$(DESIGN).odb
.PHONY: check-floorplan-fast check-floorplan-fast-selftest
check-floorplan-fast:
	@FLOORPLAN_SETTINGS=flow/fast/settings.tcl $(MAKE) --no-print-directory check-floorplan-square \
	  SQUARE_FLOORPLAN_DB=$(FAST_FLOORPLAN_DB)

check-floorplan-fast-selftest:
	@FLOORPLAN_SETTINGS=flow/fast/settings.tcl $(MAKE) --no-print-directory check-floorplan-square-selftest \
	  SQUARE_FLOORPLAN_DB=$(FAST_FLOORPLAN_DB) SQUARE_FLOORPLAN_SELFTEST_DIR=$(BUILD)/checks/floorplan-fast-selftest

# the own checks on the grade's layout, with its sources and models, its constraints for the macro paths, the
# slot's floorplan check and the reach of its spares
checks-fast: $(FAST_SOURCES)/applied
	@$(MAKE) --no-print-directory checks CHECKS="$(CHECKS) check-spare-reach check-floorplan-fast" \
	  CHECK_STAGE=$(patsubst $(BUILD)/%,%,$(FAST_BUILD))/final CHECK_DIR=$(BUILD)/checks-fast \
	  SCAN_CHAINS=$(FAST_BUILD)/late_wires/chains.txt CHECK_RTL="$(FAST_RTL)" \
	  CHECK_MODELS="$(sort $(wildcard $(FAST_SOURCES)/tb/models/*.sv))" \
	  MACRO_SLACK_SDC=$(FAST_SDC_DIR)/func.sdc MACRO_SLACK_BIST_SDC=$(FAST_SDC_DIR)/bist.sdc \
	  SPARE_DEF=$(FAST_BUILD)/final/$(DESIGN).def FAST_FLOORPLAN_DB=$(FAST_BUILD)/final/$(DESIGN).odb \
	  $(CHECKS_FAST_OPTIONS)

# make signoff takes the grade in its first lane, after release 2.0 there, and builds its layout first
SIGNOFF_FAST_OUT ?= $(BUILD)/signoff/$(FAST_DESIGN)
SIGNOFF_DESIGNS += $(FAST_DESIGN)
signoff_lane1 += $(if $(call signoff_wanted,$(FAST_DESIGN)),$(MAKE) --no-print-directory fast \
  > $(SIGNOFF_FAST_OUT).build.log 2>&1 || status=1; $(call signoff_run,$(FAST_CONFIG),$(SIGNOFF_FAST_OUT));)
checks_lane1 += $(if $(call signoff_wanted,$(FAST_DESIGN)),$(call signoff_checks,$(SIGNOFF_FAST_OUT),checks-fast \
  CHECKS_FAST_OPTIONS=MACRO_SLACK_SPEF=$(SIGNOFF_FAST_OUT)/parasitics/SS.spef);)

# the abstract writer's hold constraint for one input against flat timing, before and after one arc of its earliest
# path is held at the flat delay; the defaults are release 2.0's miss on reg_addr[5]
PROBE_PORT ?= reg_addr[5]
PROBE_ARC_FROM ?= _122337_/A2
PROBE_ARC_TO ?= _122337_/Y
.PHONY: handoff-arc-probe-square
handoff-arc-probe-square:
	@for corner in $(HANDOFF_CORNERS); do \
	  PROBE_CORNER=$$corner PROBE_PORT='$(PROBE_PORT)' PROBE_ARC_FROM=$(PROBE_ARC_FROM) PROBE_ARC_TO=$(PROBE_ARC_TO) \
	    PROBE_SDC=$(BUILD)/handoff-square-work/ports_flat_$$corner.tsv.sdc PROBE_HOLD_UNCERTAINTY=8 \
	    PROBE_MODEL=$(BUILD)/handoff-square-work/probe_$$corner.lib HANDOFF_DIR=$(BUILD)/handoff-square \
	    HANDOFF_STAGE=$(SQUARE_BUILD)/final $(call layout_check,scripts/abstract_arc_probe.tcl,) \
	    > $(BUILD)/handoff-square-work/probe_$$corner.log 2>&1 || { tail -5 $(BUILD)/handoff-square-work/probe_$$corner.log; exit 1; }; \
	  grep '^probe:' $(BUILD)/handoff-square-work/probe_$$corner.log; \
	done

# the grade's output stage under the unit bench and proof, and their self-test with the ready select of the output
# registers turned to its complement
FAST_VOXEL_OUT := VOXEL_OUT_RTL=$(FAST_SOURCES)/rtl/bf_voxel_out.sv VOXEL_OUT_DIR=$(BUILD)/voxel-out-fast \
  VOXEL_OUT_FAULT="'\.A1 \(out_tready\),'" VOXEL_OUT_FAULT_TEXT="'.A1 (ready_n),'"
.PHONY: test-voxel-out-fast
test-voxel-out-fast: $(FAST_SOURCES)/applied
	@$(MAKE) --no-print-directory test-voxel-out test-voxel-out-selftest $(FAST_VOXEL_OUT)
