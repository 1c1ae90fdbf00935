SYNTHESIS_INPUTS := tools/synth.tcl
LAYOUT_INPUTS := tools/flow.mk tools/clock_tree.tcl
export CLOCK_TREE_HOOK := tools/clock_tree.tcl

# synthesis: out folder, sources, constraints
define synthesize
@echo "synthesis"
@mkdir -p $(1)
@RTL_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_DIR=$(1) gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
@grep -E 'FLOW-040|^(cells|registers|area|worst slack) ' $(1)/synth.log
endef

# one layout stage, flow/STAGE.tcl
define layout
@echo "layout: $(1)"
@mkdir -p $(BUILD)/$(1)
@laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/$(1).log flow/$(1).tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
@grep -h '^figures:\|^floorplan:.*core\|^scan:\|^power:\|^clock: .*ahead\|^route:\|^eco:\|^final:' $(BUILD)/$(1)/$(1).log || true
endef

define layout_check
CHECK_DB=$(2) laypnr -exit -no_splash -threads $(THREADS) $(1)
endef

# timing report of a stage: constraints, stage, report file
define layout_report
@echo "timing: $(1) on $(2)"
@BUILD=$(BUILD) REPORT_SDC=$(1) REPORT_STAGE=$(2) laypnr -exit -no_splash -threads $(THREADS) flow/report.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
@grep -v '^read \|^\[' $(3).log > $(3)
@grep '^figures:' $(3)
endef

# a script on a stage's database: script, report file
define layout_script
@echo "report: $(1)"
@laypnr -exit -no_splash -threads $(THREADS) $(1) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
@grep -v '^read \|^\[INFO ODB' $(2).log > $(2)
@grep 'GRT-9038\] Overflow\|GRT-0018' $(2) | tail -2
endef

# a report script on one stage's database: script, stage, report file
define layout_report_script
@echo "report: $(1) on $(2)"
@REPORT_STAGE=$(2) laypnr -exit -no_splash -threads $(THREADS) $(1) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
@grep -v '^read \|^\[INFO ODB' $(3).log > $(3)
@grep '^figures:' $(3)
endef
