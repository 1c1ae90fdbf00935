DESIGN := iwate_bf
BUILD ?= build
THREADS ?= 8

RTL ?= rtl/bf_pkg.sv $(filter-out rtl/bf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC ?= constraints/layout.sdc
LAYOUT_SDC ?= constraints/layout.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

# kit views
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
cell_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(2)_nldm_220123.lib)
MACROS := fakeram7_2048x39 fakeram7_256x256 fakeram_256x64 fakeram7_128x64

# synthesis maps to RVT and LVT; repair may also take SLVT
export DESIGN BUILD THREADS PLATFORM_DIR LAYOUT_SDC
export SLOW_CELL_LIBS := $(call cell_libs,R L,SS)
export FAST_CELL_LIBS := $(call cell_libs,R L,FF)
export SLOW_EXTRA_LIBS := $(call cell_libs,SL,SS)
export FAST_EXTRA_LIBS := $(call cell_libs,SL,FF)
export MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

LAYOUT_STAGES := floorplan pins power scan_swap place scan_stitch detail_place clock route
FINISH_STAGES := eco final
LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl $(CONSTRAINTS)

.PHONY: all synth $(LAYOUT_STAGES) $(FINISH_STAGES) reports exception-reports exception-reports-selftest clock-report \
  congestion-map check-floorplan check-floorplan-selftest check-floorplan-spare-selftest clean FORCE
all: final

include tools/flow.mk

# stages are redone when the content of their inputs or settings changes, not their dates
$(BUILD)/synth/inputs.sha: $(RTL) $(CONSTRAINTS) FORCE
	@scripts/stage_hash $@ "$(SYNTH_SDC) $(SLOW_CELL_LIBS) $(MACRO_LIBS)" $(filter-out FORCE,$^) $(SYNTHESIS_INPUTS)

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(call synthesize,$(BUILD)/synth,$(RTL),$(SYNTH_SDC))

synth: $(BUILD)/synth/$(DESIGN).v

previous_floorplan := $(BUILD)/synth/$(DESIGN).v
previous_pins := $(BUILD)/floorplan/$(DESIGN).odb
previous_power := $(BUILD)/pins/$(DESIGN).odb
previous_scan_swap := $(BUILD)/power/$(DESIGN).odb
previous_place := $(BUILD)/scan_swap/$(DESIGN).odb
previous_scan_stitch := $(BUILD)/place/$(DESIGN).odb
previous_detail_place := $(BUILD)/scan_stitch/$(DESIGN).odb
previous_clock := $(BUILD)/detail_place/$(DESIGN).odb
previous_route := $(BUILD)/clock/$(DESIGN).odb
previous_eco := $(BUILD)/route/$(DESIGN).odb
previous_final := $(BUILD)/eco/$(DESIGN).odb

define layout_stage
$(BUILD)/$(1)/inputs.sha: $(previous_$(1)) flow/$(1).tcl $(LAYOUT_COMMON) FORCE
	@scripts/stage_hash $$@ "$(LAYOUT_SDC) $(CELL_LEFS) $(MACRO_LEFS)" $$(filter-out FORCE,$$^) $(LAYOUT_INPUTS)

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha
	$$(call layout,$(1))

$(1): $(BUILD)/$(1)/$(DESIGN).odb
endef
$(foreach stage,$(LAYOUT_STAGES) $(FINISH_STAGES),$(eval $(call layout_stage,$(stage))))

# skew and insertion of the tree, the macro clock pins against their registers, port registers against the mean
clock route eco: %: $(BUILD)/%/clock_report.txt

$(BUILD)/%/clock_report.txt: $(BUILD)/%/$(DESIGN).odb scripts/clock_report.tcl
	$(call layout_report_script,scripts/clock_report.tcl,$*,$@)

clock-report: $(BUILD)/clock/clock_report.txt

# congestion of the clock stage's placement as a picture
congestion-map: $(BUILD)/route/congestion.png

$(BUILD)/route/congestion.png: $(BUILD)/clock/$(DESIGN).def scripts/congestion_image.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ $(OPENROAD) scripts/congestion_image.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# stream and picture of the finished layout
KLAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3
OPENROAD ?= openroad -exit -no_splash -threads $(THREADS)

final: $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).png

# layout folder, output
define merge_gds
$(PYTHON_EXE) scripts/merge_gds.py --def $(1)/$(DESIGN).def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
  $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeram.*' -o $(2) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
@tail -1 $(2).log
endef

define layout_image
QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1)/$(DESIGN).def IMAGE_FILE=$(2) $(OPENROAD) scripts/layout_image.tcl \
  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb scripts/merge_gds.py
	$(call merge_gds,$(BUILD)/final,$@)

$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).odb scripts/layout_image.tcl
	$(call layout_image,$(BUILD)/final,$@)

# timing of a stage in each mode, at both corners; the placed design by default
REPORT_MODES := func bist shift
REPORT_STAGES ?= detail_place
reports: $(foreach stage,$(REPORT_STAGES),$(foreach mode,$(REPORT_MODES),$(BUILD)/$(stage)/timing_$(mode).txt)) \
  $(if $(filter detail_place,$(REPORT_STAGES)),$(BUILD)/detail_place/congestion.txt)

define stage_reports
$(BUILD)/$(1)/timing_%.txt: $(BUILD)/$(1)/$(DESIGN).odb flow/report.tcl constraints/%.sdc
	$$(call layout_report,constraints/$$*.sdc,$(1),$$@)
endef
$(foreach stage,detail_place clock route eco final,$(eval $(call stage_reports,$(stage))))

# endpoints and hidden slack of each timing exception, in each mode, on the final layout
EXCEPTION_MODES := func bist shift layout
exception-reports: $(foreach mode,$(EXCEPTION_MODES),$(BUILD)/final/exceptions_$(mode).txt)

$(BUILD)/final/exceptions_%.txt: export REPORT_SDC = constraints/$*.sdc
$(BUILD)/final/exceptions_%.txt: $(BUILD)/final/$(DESIGN).odb scripts/exception_report.tcl constraints/%.sdc
	$(call layout_report_script,scripts/exception_report.tcl,final,$@)

# the report must stop on a copy of the constraints with a false path added to the shared file, a case analysis
# added to the func file and a listed hold exception taken out
EXCEPTION_SELFTEST_DIR := $(BUILD)/checks/exception-selftest

exception-reports-selftest: $(BUILD)/final/$(DESIGN).odb scripts/exception_report.tcl
	@rm -rf $(EXCEPTION_SELFTEST_DIR)
	@mkdir -p $(EXCEPTION_SELFTEST_DIR)
	@for file in $(CONSTRAINTS); do \
	  sed 's#^source constraints/#source $(EXCEPTION_SELFTEST_DIR)/#' $$file > $(EXCEPTION_SELFTEST_DIR)/$$(basename $$file); \
	done
	@echo 'set_false_path -from [get_ports out_tready]' >> $(EXCEPTION_SELFTEST_DIR)/interface.sdc
	@echo 'set_case_analysis 0 [get_ports rst_n]' >> $(EXCEPTION_SELFTEST_DIR)/func.sdc
	@python3 scripts/mutate_file.py --pattern '^  set_false_path -hold -from \$$reset_inputs$$' --replacement '' \
	  $(EXCEPTION_SELFTEST_DIR)/interface.sdc $(EXCEPTION_SELFTEST_DIR)/interface.sdc
	@if REPORT_SDC=$(EXCEPTION_SELFTEST_DIR)/func.sdc REPORT_STAGE=final $(call layout_check,scripts/exception_report.tcl,) \
	  > $(EXCEPTION_SELFTEST_DIR)/report.log 2>&1; then \
	  echo "exception-reports passed constraints with exceptions it does not list"; exit 1; \
	fi
	@grep -q 'FAIL not listed: set_false_path -from \[get_ports out_tready\] (.*/interface.sdc)' $(EXCEPTION_SELFTEST_DIR)/report.log
	@grep -q 'FAIL not listed: set_case_analysis 0 \[get_ports rst_n\] (.*/func.sdc)' $(EXCEPTION_SELFTEST_DIR)/report.log
	@grep -q 'FAIL listed for func, not in the constraints: set_false_path -hold -from \$$reset_inputs$$' \
	  $(EXCEPTION_SELFTEST_DIR)/report.log
	@! grep -q '^figures:' $(EXCEPTION_SELFTEST_DIR)/report.log
	@echo "exception-reports fails on the changed constraints as it should"

$(BUILD)/detail_place/congestion.txt: $(BUILD)/detail_place/$(DESIGN).odb flow/congestion.tcl
	$(call layout_script,flow/congestion.tcl,$@)

# the placed design held to the floorplan and scan targets; a later layout can be given as FLOORPLAN_DB
FLOORPLAN_DB ?= $(BUILD)/detail_place/$(DESIGN).odb

check-floorplan: $(FLOORPLAN_DB)
	SPARE_LIST=$(SPARE_LIST) $(call layout_check,scripts/check_floorplan.tcl,$<)

# the check must fail on a strip turned away from its channel, a stream pin on the wrong edge, a broken chain
# and a starting utilization outside its range
check-floorplan-selftest: $(BUILD)/detail_place/$(DESIGN).odb
	@mkdir -p $(BUILD)/checks
	$(call layout_check,scripts/break_floorplan.tcl,$<) > $(BUILD)/checks/floorplan_break.log 2>&1
	@if $(call layout_check,scripts/check_floorplan.tcl,$(BUILD)/checks/floorplan_bad.odb) > $(BUILD)/checks/floorplan_bad.log 2>&1; then \
	  echo "check-floorplan passed a broken floorplan"; exit 1; \
	fi
	@grep -q 'FAIL: .*do not face\|FAIL: .*faces another macro' $(BUILD)/checks/floorplan_bad.log
	@grep -q 'FAIL: in_.* edge, not west' $(BUILD)/checks/floorplan_bad.log
	@grep -q 'FAIL: .*does not reach scan_out' $(BUILD)/checks/floorplan_bad.log
	@grep -q 'FAIL: starting utilization .* outside' $(BUILD)/checks/floorplan_bad.log
	@echo "check-floorplan fails on the broken floorplan as it should"

# a layout with spares passes; a spare flip-flop whose scan enable joins the scan enable tree fails, and so do one
# with its data input left floating and one spliced between two flops of a chain
SPARE_DB ?= $(BUILD)/eco2/final/$(DESIGN).odb
SPARE_SELFTEST_DIR ?= $(BUILD)/checks/spare-selftest

# fault, damaged copy of the spare layout
define break_spares
SPARE_FAULT=$(1) SPARE_BAD_DB=$(2) $(call layout_check,scripts/break_spares.tcl,$(SPARE_DB)) > $(2).log 2>&1 \
  || { tail -5 $(2).log; exit 1; }
endef

damaged_spare = $$(sed -n 's/^damaged: \(spare_[0-9]*_dff[01]\) .*/\1/p' $(1).log)

check-floorplan-spare-selftest:
	@test -f $(SPARE_DB) || { echo "$@: FAIL no layout with spares $(SPARE_DB)"; exit 1; }
	@mkdir -p $(SPARE_SELFTEST_DIR)
	@$(call break_spares,untied,$(SPARE_SELFTEST_DIR)/floorplan_untied.odb)
	@$(call break_spares,floating,$(SPARE_SELFTEST_DIR)/floorplan_floating.odb)
	@$(call break_spares,chained,$(SPARE_SELFTEST_DIR)/floorplan_chained.odb)
	@python3 scripts/expect_verdict.py --name $@ --check check-floorplan --expect PASS \
	  --reason '^0 failures in .*, [1-9][0-9]* spares off the chains, every input tied$$' \
	  --log $(SPARE_SELFTEST_DIR)/floorplan_good.log -- env $(call layout_check,scripts/check_floorplan.tcl,$(SPARE_DB))
	@spare=$(call damaged_spare,$(SPARE_SELFTEST_DIR)/floorplan_untied.odb); \
	python3 scripts/expect_verdict.py --name $@ --check check-floorplan \
	  --reason "^1 failures in .*: spare $$spare is not tied: SE is on " --log $(SPARE_SELFTEST_DIR)/floorplan_untied_check.log -- \
	  env $(call layout_check,scripts/check_floorplan.tcl,$(SPARE_SELFTEST_DIR)/floorplan_untied.odb)
	@spare=$(call damaged_spare,$(SPARE_SELFTEST_DIR)/floorplan_floating.odb); \
	python3 scripts/expect_verdict.py --name $@ --check check-floorplan \
	  --reason "^1 failures in .*: spare $$spare is not tied: D is unconnected$$" \
	  --log $(SPARE_SELFTEST_DIR)/floorplan_floating_check.log -- \
	  env $(call layout_check,scripts/check_floorplan.tcl,$(SPARE_SELFTEST_DIR)/floorplan_floating.odb)
	@spare=$(call damaged_spare,$(SPARE_SELFTEST_DIR)/floorplan_chained.odb); \
	python3 scripts/expect_verdict.py --name $@ --check check-floorplan \
	  --reason "^2 failures in .*: spare $$spare sits on chain [0-9]+; spare $$spare is not tied: SI is on " \
	  --log $(SPARE_SELFTEST_DIR)/floorplan_chained_check.log -- \
	  env $(call layout_check,scripts/check_floorplan.tcl,$(SPARE_SELFTEST_DIR)/floorplan_chained.odb)
	@rm -f $(SPARE_SELFTEST_DIR)/floorplan_*.odb

clean:
	rm -rf $(BUILD)/synth $(addprefix $(BUILD)/,$(LAYOUT_STAGES) $(FINISH_STAGES))

FORCE:

include $(sort $(wildcard mk/*.mk) $(wildcard tools/equiv.mk))
