# one stage of the square derivative: stage, script, stage it starts from
define square_layout
@echo "layout: square $(1)"
@mkdir -p $(SQUARE_BUILD)/$(1)
@BUILD=$(SQUARE_BUILD) STAGE_SCRIPT=$(2) PREVIOUS_STAGE=$(3) REPAIR_HOOK=tools/square_repair.tcl laypnr -exit -no_splash -threads $(THREADS) \
  -log $(SQUARE_BUILD)/$(1)/$(1).log flow/square/stage.tcl > /dev/null 2>&1 || { tail -20 $(SQUARE_BUILD)/$(1)/$(1).log; exit 1; }
@grep -h '^figures:\|^floorplan:.*core\|^floorplan: start\|^scan:\|^power:\|^clock: .*ahead\|^route:\|^eco:\|^final:\|^spares:' \
  $(SQUARE_BUILD)/$(1)/$(1).log || true
endef

# timing report of a stage of the derivative: constraints, stage, report file
define square_report
@echo "timing: $(1) on square $(2)"
@BUILD=$(SQUARE_BUILD) STAGE_SCRIPT=flow/report.tcl REPORT_SDC=$(1) REPORT_STAGE=$(2) laypnr -exit -no_splash \
  -threads $(THREADS) flow/square/stage.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
@grep -v '^read \|^\[' $(3).log > $(3)
@grep '^figures:' $(3)
endef

# a script on a derivative's database with its settings: script, report file, settings of its own
define square_script_run
@echo "report: $(1) on square"
@$(3) BUILD=$(SQUARE_BUILD) STAGE_SCRIPT=$(1) laypnr -exit -no_splash -threads $(THREADS) flow/square/stage.tcl \
  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
@grep -v '^read \|^\[INFO ODB' $(2).log > $(2)
endef
