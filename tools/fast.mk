# one stage of the 1.6 GHz grade: stage, script, stage it starts from
define fast_layout
@echo "layout: fast $(1)"
@mkdir -p $(FAST_BUILD)/$(1)
@BUILD=$(FAST_BUILD) LAYOUT_SDC=$(FAST_LAYOUT_SDC) STAGE_SCRIPT=$(2) PREVIOUS_STAGE=$(3) REPAIR_HOOK=tools/square_repair.tcl \
  laypnr -exit -no_splash -threads $(THREADS) -log $(FAST_BUILD)/$(1)/$(1).log flow/fast/stage.tcl > /dev/null 2>&1 \
  || { tail -20 $(FAST_BUILD)/$(1)/$(1).log; exit 1; }
@grep -h '^figures:\|^floorplan:.*core\|^floorplan: start\|^scan:\|^power:\|^clock: .*ahead\|^route:\|^eco:\|^final:\|^spares:' \
  $(FAST_BUILD)/$(1)/$(1).log || true
endef

# timing report of a stage of the grade: constraints, stage, report file
define fast_report
@echo "timing: $(1) on fast $(2)"
@BUILD=$(FAST_BUILD) LAYOUT_SDC=$(FAST_LAYOUT_SDC) STAGE_SCRIPT=flow/report.tcl REPORT_SDC=$(1) REPORT_STAGE=$(2) \
  laypnr -exit -no_splash -threads $(THREADS) flow/fast/stage.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
@grep -v '^read \|^\[' $(3).log > $(3)
@grep '^figures:' $(3)
endef

# a script on a database of the grade with its settings: script, report file, settings of its own
define fast_script_run
@echo "report: $(1) on fast"
@$(3) BUILD=$(FAST_BUILD) LAYOUT_SDC=$(FAST_LAYOUT_SDC) STAGE_SCRIPT=$(1) laypnr -exit -no_splash -threads $(THREADS) \
  flow/fast/stage.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
@grep -v '^read \|^\[INFO ODB' $(2).log > $(2)
endef
