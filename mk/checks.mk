include tools/checks.mk

CHECK_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= $(or $(THREADS),4)
CHECK_SEED ?= 1
CHECK_RTL ?= $(or $(RTL),rtl/bf_pkg.sv $(filter-out rtl/bf_pkg.sv,$(sort $(wildcard rtl/*.sv))))
CHECK_MODELS ?= $(sort $(wildcard tb/models/*.sv))
CHECK_OPENROAD ?= openroad -exit -no_splash -threads $(CHECK_THREADS)

# the last layout stage and its views
CHECK_STAGE ?= $(lastword $(LAYOUT_STAGES))
CHECK_DEF ?= $(BUILD)/$(CHECK_STAGE)/$(DESIGN).def
CHECK_TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CHECK_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
CHECK_MACROS ?= $(or $(MACROS),fakeram7_2048x39 fakeram7_256x256 fakeram_256x64 fakeram7_128x64)
CHECK_VIEWS = TECH_LEF=$(CHECK_TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)"
CHECK_LEF_OPTIONS = $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))

CHECKS := check-x-reset check-scan-shift check-macro-slack check-macro-slack-bist check-beam-latency check-slvt
CHECK_SELFTESTS := $(addsuffix -selftest,$(filter-out check-macro-slack-bist,$(CHECKS)))

# the spare cells of release 1.2, on the layout with spares in SPARE_DB and SPARE_DEF
SPARE_SELFTESTS := check-scan-shift-spare-selftest check-floorplan-spare-selftest scan-chains-spare-selftest \
  check-spare-reach-selftest

# a metal change's spare list, whose used spares the spare checks take as live cells
SPARE_LIST ?=
SPARE_USED_SELFTESTS := check-scan-shift-used-selftest check-floorplan-used-selftest scan-chains-used-selftest \
  check-spare-reach-used-selftest

.PHONY: checks checks-selftest checks-eco2-selftest checks-eco3-selftest $(CHECKS) $(CHECK_SELFTESTS) \
  $(SPARE_SELFTESTS) $(SPARE_USED_SELFTESTS) check-spare-reach eco3-trial

checks_of = $(or $(if $(filter checks,$(1)),$(CHECKS)),$(if $(filter checks-eco2-selftest,$(1)),$(SPARE_SELFTESTS)),\
  $(if $(filter checks-eco3-selftest,$(1)),$(SPARE_USED_SELFTESTS)),$(CHECK_SELFTESTS))

# every check runs even after one has failed
checks checks-selftest checks-eco2-selftest checks-eco3-selftest:
	@passed=0; failed=0; \
	for target in $(call checks_of,$@); do \
	  if $(MAKE) -s $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# unknown outputs after reset
X_RESET_DIR := $(CHECK_DIR)/x-reset
X_RESET_BENCH := $(sort $(wildcard tb/cells/*.sv)) tests/xcheck/xcheck_tb.sv

check-x-reset:
	@mkdir -p $(X_RESET_DIR)
	@printf '%s\n' $(CHECK_RTL) $(CHECK_MODELS) > $(X_RESET_DIR)/files.f
	@python3 scripts/check_x_reset.py --log $(X_RESET_DIR)/simulation.log -- \
	  $(call check_simulation,$(X_RESET_DIR)/files.f,$(X_RESET_BENCH),xcheck_tb,$(CHECK_SEED))

# a reset synchronizer that never asserts leaves every register unknown
check-x-reset-selftest:
	@mkdir -p $(X_RESET_DIR)-bad
	@python3 scripts/mutate_file.py --pattern 'stage1 <= ~rst_n_pin;' --replacement "stage1 <= 1'b0;" \
	  rtl/bf_reset_sync.sv $(X_RESET_DIR)-bad/bf_reset_sync.sv
	@printf '%s\n' $(patsubst rtl/bf_reset_sync.sv,$(X_RESET_DIR)-bad/bf_reset_sync.sv,$(CHECK_RTL)) \
	  $(CHECK_MODELS) > $(X_RESET_DIR)-bad/files.f
	@python3 scripts/expect_verdict.py --name $@ --check check-x-reset --reason '^[1-9][0-9]* unknown' \
	  --log $(X_RESET_DIR)-bad/check.log -- \
	  python3 scripts/check_x_reset.py --log $(X_RESET_DIR)-bad/simulation.log -- \
	  $(call check_simulation,$(X_RESET_DIR)-bad/files.f,$(X_RESET_BENCH),xcheck_tb,$(CHECK_SEED))

# scan shift through every chain of the last netlist
SCAN_DIR := $(CHECK_DIR)/scan-shift
SCAN_BENCH := tests/scan/scan_macro_watch.sv tests/scan/scan_tb.sv
SCAN_CHAINS ?= $(or $(lastword $(wildcard $(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(stage)/chains.txt))),\
  $(BUILD)/scan_stitch/chains.txt)

# netlist folder, chain report
define scan_shift
python3 scripts/cell_models.py --kit $(CHECK_CELL_MODELS) $(CHECK_LEF_OPTIONS) $(addprefix --models ,$(CHECK_MODELS)) \
  -o $(1)/cells.v $(1)/$(DESIGN).v > $(1)/cells.log 2>&1 \
  || { echo "check-scan-shift: FAIL no cell models, see $(1)/cells.log"; exit 1; }
printf '%s\n' $(1)/cells.v $(1)/$(DESIGN).v $(CHECK_MODELS) > $(1)/files.f
python3 scripts/check_scan_shift.py --chains $(2) --netlist $(1)/$(DESIGN).v $(CHECK_LEF_OPTIONS) --work $(1) \
  --seed $(CHECK_SEED) $(if $(SPARE_LIST),--spares $(SPARE_LIST)) -- \
  $(call check_netlist_simulation,$(1)/files.f,$(SCAN_BENCH),scan_tb,$(CHECK_SEED))
endef

check-scan-shift:
	@mkdir -p $(SCAN_DIR)
	@test -f $(CHECK_DEF) || { echo "check-scan-shift: FAIL no layout $(CHECK_DEF)"; exit 1; }
	@$(CHECK_VIEWS) NETLIST_DEF=$(CHECK_DEF) NETLIST_FILE=$(SCAN_DIR)/$(DESIGN).v \
	  $(CHECK_OPENROAD) scripts/def_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { echo "check-scan-shift: FAIL no netlist from $(CHECK_DEF), see $(SCAN_DIR)/netlist.log"; exit 1; }
	@$(call scan_shift,$(SCAN_DIR),$(SCAN_CHAINS))

# a small chained netlist must pass, and fail with a flop left out of the shift path or an enabled macro
check-scan-shift-selftest:
	@for fault in none bypass access; do \
	  python3 scripts/check_fixtures.py scan --fault $$fault $(SCAN_DIR)-selftest/$$fault || exit 1; \
	done
	@python3 scripts/expect_verdict.py --name $@ --check check-scan-shift --expect PASS \
	  --log $(SCAN_DIR)-selftest/none.log -- $(MAKE) -s scan-shift-fixture SCAN_FIXTURE=$(SCAN_DIR)-selftest/none
	@python3 scripts/expect_verdict.py --name $@ --check check-scan-shift --reason '^chain 3 .* shifts as 1 flop;' \
	  --log $(SCAN_DIR)-selftest/bypass.log -- $(MAKE) -s scan-shift-fixture SCAN_FIXTURE=$(SCAN_DIR)-selftest/bypass
	@python3 scripts/expect_verdict.py --name $@ --check check-scan-shift --reason '^macro access' \
	  --log $(SCAN_DIR)-selftest/access.log -- $(MAKE) -s scan-shift-fixture SCAN_FIXTURE=$(SCAN_DIR)-selftest/access

# two clusters of spares pass; a spare on the scan enable, or one spliced between two flops of a chain, fails
SCAN_SPARE_DIR := $(SCAN_DIR)-spare-selftest

check-scan-shift-spare-selftest:
	@for fault in none spare-untied spare-chained; do \
	  python3 scripts/check_fixtures.py scan --spares 2 --fault $$fault $(SCAN_SPARE_DIR)/$$fault || exit 1; \
	done
	@python3 scripts/expect_verdict.py --name $@ --check check-scan-shift --expect PASS \
	  --reason ', 44 spares off the chains, every input tied$$' --log $(SCAN_SPARE_DIR)/none.log -- \
	  $(MAKE) -s scan-shift-fixture SCAN_FIXTURE=$(SCAN_SPARE_DIR)/none
	@python3 scripts/expect_verdict.py --name $@ --check check-scan-shift \
	  --reason '^spare spare_1_dff0 is not tied: SE is on scan_en, driven by port scan_en' \
	  --log $(SCAN_SPARE_DIR)/spare-untied.log -- \
	  $(MAKE) -s scan-shift-fixture SCAN_FIXTURE=$(SCAN_SPARE_DIR)/spare-untied
	@python3 scripts/expect_verdict.py --name $@ --check check-scan-shift \
	  --reason '^spare spare_0_dff1 is on a chain: it drives the scan path into u_chain3_flop1 \(u_chain3_flop1 is on chain 3\)' \
	  --log $(SCAN_SPARE_DIR)/spare-chained.log -- \
	  $(MAKE) -s scan-shift-fixture SCAN_FIXTURE=$(SCAN_SPARE_DIR)/spare-chained

.PHONY: scan-shift-fixture
scan-shift-fixture:
	@$(call scan_shift,$(SCAN_FIXTURE),$(SCAN_FIXTURE)/chains.txt)

# setup slack of the macro paths in func at the slow corner
MACRO_SLACK_DIR := $(CHECK_DIR)/macro-slack
MACRO_SLACK_LIMIT ?= 30
MACRO_SLACK_SDC ?= constraints/func.sdc
MACRO_SLACK_BIST_SDC ?= constraints/bist.sdc
MACRO_SLACK_SPEF ?= $(basename $(CHECK_DEF)).spef
# stages before the clock tree run with ideal clocks
CHECK_CLOCK_TREE ?= $(if $(filter floorplan pins power scan_swap place scan_stitch detail_place,$(CHECK_STAGE)),0,1)

# design, top, constraints, parasitics, macro count, log, name of the check
define macro_slack
$(CHECK_VIEWS) SLOW_CELL_LIBS="$(SLOW_CELL_LIBS)" SLOW_EXTRA_LIBS="$(SLOW_EXTRA_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTERS="$(CHECK_MACROS)" TIMING_DESIGN=$(1) TIMING_TOP=$(2) TIMING_SDC=$(3) \
  TIMING_SPEF=$(4) CLOCK_TREE_BUILT=$(CHECK_CLOCK_TREE) \
  python3 scripts/check_macro_slack.py --name $(or $(7),check-macro-slack) --macros $(5) --limit $(MACRO_SLACK_LIMIT) --require $(1) --require $(3) $(if $(4),--require $(4)) \
  --log $(6) -- $(CHECK_OPENROAD) scripts/macro_slack.tcl
endef

check-macro-slack:
	@mkdir -p $(MACRO_SLACK_DIR)
	@$(call macro_slack,$(CHECK_DEF),$(DESIGN),$(MACRO_SLACK_SDC),$(MACRO_SLACK_SPEF),40,$(MACRO_SLACK_DIR)/timing.log)

# the same in the bist mode, where the test legs of the collars are timed too
check-macro-slack-bist:
	@mkdir -p $(MACRO_SLACK_DIR)-bist
	@$(call macro_slack,$(CHECK_DEF),$(DESIGN),$(MACRO_SLACK_BIST_SDC),$(MACRO_SLACK_SPEF),40,$(MACRO_SLACK_DIR)-bist/timing.log,\
	  check-macro-slack-bist)

# one macro behind four inverters passes, behind eighty it misses the clock
check-macro-slack-selftest:
	@python3 scripts/check_fixtures.py timing --inverters 4 $(MACRO_SLACK_DIR)-selftest/short
	@python3 scripts/check_fixtures.py timing --inverters 80 $(MACRO_SLACK_DIR)-selftest/long
	@python3 scripts/expect_verdict.py --name $@ --check check-macro-slack --expect PASS \
	  --log $(MACRO_SLACK_DIR)-selftest/short.log -- \
	  $(MAKE) -s macro-slack-fixture MACRO_SLACK_FIXTURE=$(MACRO_SLACK_DIR)-selftest/short
	@python3 scripts/expect_verdict.py --name $@ --check check-macro-slack --reason '^worst setup slack -[0-9.]+ ps into' \
	  --log $(MACRO_SLACK_DIR)-selftest/long.log -- \
	  $(MAKE) -s macro-slack-fixture MACRO_SLACK_FIXTURE=$(MACRO_SLACK_DIR)-selftest/long

.PHONY: macro-slack-fixture
macro-slack-fixture:
	@$(call macro_slack,$(MACRO_SLACK_FIXTURE)/macro_path.v,macro_path,$(MACRO_SLACK_FIXTURE)/macro_path.sdc,,1,\
	  $(MACRO_SLACK_FIXTURE)/timing.log)

# echo and reference address to beam sum
LATENCY_DIR := $(CHECK_DIR)/beam-latency
LATENCY_BENCH := $(sort $(wildcard tb/cells/*.sv)) tests/latency/latency_tb.sv
LATENCY_LIMIT ?= 10

check-beam-latency:
	@mkdir -p $(LATENCY_DIR)
	@printf '%s\n' $(CHECK_RTL) $(CHECK_MODELS) > $(LATENCY_DIR)/files.f
	@python3 scripts/check_beam_latency.py --limit $(LATENCY_LIMIT) --log $(LATENCY_DIR)/simulation.log -- \
	  $(call check_simulation,$(LATENCY_DIR)/files.f,$(LATENCY_BENCH),latency_tb,$(CHECK_SEED))

# a sequencer that feeds the trees late stretches the path past the bound
check-beam-latency-selftest:
	@mkdir -p $(LATENCY_DIR)-bad
	@python3 scripts/mutate_file.py --pattern 'ADDRESS_TO_TREE_INPUT = [0-9]+;' \
	  --replacement 'ADDRESS_TO_TREE_INPUT = 12;' rtl/bf_pkg.sv $(LATENCY_DIR)-bad/bf_pkg.sv
	@printf '%s\n' $(patsubst rtl/bf_pkg.sv,$(LATENCY_DIR)-bad/bf_pkg.sv,$(CHECK_RTL)) \
	  $(CHECK_MODELS) > $(LATENCY_DIR)-bad/files.f
	@python3 scripts/expect_verdict.py --name $@ --check check-beam-latency --reason '^(1[1-9]|[2-9][0-9]) cycles' \
	  --log $(LATENCY_DIR)-bad/check.log -- \
	  python3 scripts/check_beam_latency.py --limit $(LATENCY_LIMIT) --log $(LATENCY_DIR)-bad/simulation.log -- \
	  $(call check_simulation,$(LATENCY_DIR)-bad/files.f,$(LATENCY_BENCH),latency_tb,$(CHECK_SEED))

# SLVT share of the standard cells
SLVT_NETLIST ?= $(CHECK_DEF)
SLVT_LIMIT ?= 35

check-slvt:
	@python3 scripts/check_slvt.py $(CHECK_LEF_OPTIONS) --limit $(SLVT_LIMIT) $(SLVT_NETLIST)

# two of three logic cells in SLVT
check-slvt-selftest:
	@python3 scripts/check_fixtures.py slvt $(CHECK_DIR)/slvt-selftest/many_slvt.v
	@python3 scripts/expect_verdict.py --name $@ --check check-slvt --reason '^SLVT 66.67%' \
	  --log $(CHECK_DIR)/slvt-selftest/check.log -- \
	  python3 scripts/check_slvt.py $(CHECK_LEF_OPTIONS) --limit $(SLVT_LIMIT) $(CHECK_DIR)/slvt-selftest/many_slvt.v

# the chain writer of the hand-off on the layout with spares and on the three damages of check-floorplan-spare-selftest
scan-chains-spare-selftest:
	@test -f $(SPARE_DB) || { echo "$@: FAIL no layout with spares $(SPARE_DB)"; exit 1; }
	@mkdir -p $(SPARE_SELFTEST_DIR)
	@$(call break_spares,untied,$(SPARE_SELFTEST_DIR)/chains_untied.odb)
	@$(call break_spares,floating,$(SPARE_SELFTEST_DIR)/chains_floating.odb)
	@$(call break_spares,chained,$(SPARE_SELFTEST_DIR)/chains_chained.odb)
	@python3 scripts/expect_verdict.py --name $@ --check 'scan chains' --expect PASS \
	  --reason ', [1-9][0-9]* spares off the chains, every input tied, written to ' \
	  --log $(SPARE_SELFTEST_DIR)/chains_good_check.log -- \
	  env CHAIN_FILE=$(SPARE_SELFTEST_DIR)/chains_good.txt $(call layout_check,scripts/write_scan_chains.tcl,$(SPARE_DB))
	@for fault in untied floating chained; do \
	  spare=$(call damaged_spare,$(SPARE_SELFTEST_DIR)/chains_$$fault.odb); \
	  case $$fault in \
	    untied) reason="^1 failures, no chain file written: spare $$spare is not tied: SE is on ";; \
	    floating) reason="^1 failures, no chain file written: spare $$spare is not tied: D is unconnected$$";; \
	    chained) reason="^2 failures, no chain file written: spare $$spare is on chain [0-9]+; spare $$spare is not tied: SI is on ";; \
	  esac; \
	  python3 scripts/expect_verdict.py --name $@ --check 'scan chains' --reason "$$reason" \
	    --log $(SPARE_SELFTEST_DIR)/chains_$${fault}_check.log -- \
	    env CHAIN_FILE=$(SPARE_SELFTEST_DIR)/chains_$$fault.txt \
	    $(call layout_check,scripts/write_scan_chains.tcl,$(SPARE_SELFTEST_DIR)/chains_$$fault.odb) || exit 1; \
	done
	@rm -f $(SPARE_SELFTEST_DIR)/chains_*.odb

# distance of every standard cell to the nearest spare cluster in the layout with spares
SPARE_DEF ?= $(BUILD)/eco2/final/$(DESIGN).def
SPARE_REACH_LIMIT ?= 40
SPARE_REACH_DIR := $(CHECK_DIR)/spare-reach

check-spare-reach:
	@python3 scripts/check_spare_reach.py $(CHECK_LEF_OPTIONS) --limit $(SPARE_REACH_LIMIT) \
	  $(if $(SPARE_LIST),--spares $(SPARE_LIST)) $(SPARE_DEF)

# the layout passes, and fails without the cluster that the check names as the only one in reach of the most cells
check-spare-reach-selftest:
	@mkdir -p $(SPARE_REACH_DIR)
	@python3 scripts/expect_verdict.py --name $@ --check check-spare-reach --expect PASS \
	  --reason '; cluster [0-9]+ alone reaches [0-9]+ cells$$' --log $(SPARE_REACH_DIR)/good.log -- \
	  python3 scripts/check_spare_reach.py $(CHECK_LEF_OPTIONS) --limit $(SPARE_REACH_LIMIT) $(SPARE_DEF)
	@cluster=$$(sed -n 's/^check-spare-reach: PASS .*; cluster \([0-9]*\) alone reaches .*/\1/p' $(SPARE_REACH_DIR)/good.log); \
	python3 scripts/drop_spare_cluster.py --cluster "$$cluster" $(SPARE_DEF) $(SPARE_REACH_DIR)/$(DESIGN).def \
	  > $(SPARE_REACH_DIR)/drop.log 2>&1 || { cat $(SPARE_REACH_DIR)/drop.log; exit 1; }; \
	python3 scripts/expect_verdict.py --name $@ --check check-spare-reach \
	  --reason "^[1-9][0-9]* cells? beyond $(SPARE_REACH_LIMIT) um of every cluster; [0-9]+ clusters, " \
	  --log $(SPARE_REACH_DIR)/bad.log -- \
	  python3 scripts/check_spare_reach.py $(CHECK_LEF_OPTIONS) --limit $(SPARE_REACH_LIMIT) $(SPARE_REACH_DIR)/$(DESIGN).def

# a test layout of release 1.3 made from the layout with spares: the lowest cluster's first NAND on two released
# flop outputs, driving a released gate, routed and extracted, with its spare list; a copy of it with a free NOR
# of that cluster on a released net; and the list with the NAND's mark taken off
ECO3_TRIAL ?= $(BUILD)/eco3-trial
SPARE_USED_DIR := $(CHECK_DIR)/spare-used-selftest

# a spare list with its first used spare listed as free: list, copy
unmark_spare = python3 scripts/mutate_file.py --pattern '^([^,]+(,[^,]*){7}),1\.3,.*$$' --replacement '\g<1>,,' $(1) $(2)

# the layout with spares is hashed rather than made a prerequisite, so that a self-test never starts its stages
$(ECO3_TRIAL)/inputs.sha: scripts/use_spare.tcl FORCE
	@test -f $(SPARE_DB) || { echo "eco3-trial: FAIL no layout with spares $(SPARE_DB)"; exit 1; }
	@scripts/stage_hash $@ "$(SPARE_DB)" $(SPARE_DB) scripts/use_spare.tcl

$(addprefix $(ECO3_TRIAL)/,$(DESIGN).odb $(DESIGN).def $(DESIGN).spef spares.csv untied.odb untied.def) &: \
  $(ECO3_TRIAL)/inputs.sha
	@TRIAL_OUT=$(ECO3_TRIAL) $(call layout_check,scripts/use_spare.tcl,$(SPARE_DB)) > $(ECO3_TRIAL)/trial.log 2>&1 \
	  || { tail -20 $(ECO3_TRIAL)/trial.log; exit 1; }
	@grep '^trial:' $(ECO3_TRIAL)/trial.log

$(ECO3_TRIAL)/unmarked.csv: $(ECO3_TRIAL)/spares.csv scripts/mutate_file.py
	@$(call unmark_spare,$<,$@)

# release 1.2's chains, which the metal change keeps, and the stream for the hand-off
$(ECO3_TRIAL)/chains.txt: $(ECO3_TRIAL)/inputs.sha
	@cp $(dir $(SPARE_DB))chains.txt $@

$(ECO3_TRIAL)/$(DESIGN).gds: $(ECO3_TRIAL)/$(DESIGN).odb scripts/merge_gds.py
	$(call merge_gds,$(ECO3_TRIAL),$@)

eco3-trial: $(ECO3_TRIAL)/$(DESIGN).odb $(ECO3_TRIAL)/chains.txt $(ECO3_TRIAL)/$(DESIGN).gds

# used or untied spare of the test layout
trial_spare = $$(sed -n 's/^trial: \(spare_[0-9]*_[a-z]*[0-9]*\) $(1), .*/\1/p' $(ECO3_TRIAL)/trial.log)
TRIAL_FILES := $(ECO3_TRIAL)/$(DESIGN).odb $(ECO3_TRIAL)/unmarked.csv

# the chain writer passes the used NAND as listed, and fails it listed as free, and a free NOR left untied
scan-chains-used-selftest: $(TRIAL_FILES)
	@mkdir -p $(SPARE_USED_DIR)
	@python3 scripts/expect_verdict.py --name $@ --check 'scan chains' --expect PASS \
	  --reason ', [0-9]+ spares as listed: 1 used, [0-9]+ free off the chains with every input tied and every output open' \
	  --log $(SPARE_USED_DIR)/chains_used.log -- env CHAIN_FILE=$(SPARE_USED_DIR)/chains_used.txt \
	  SPARE_LIST=$(ECO3_TRIAL)/spares.csv $(call layout_check,scripts/write_scan_chains.tcl,$(ECO3_TRIAL)/$(DESIGN).odb)
	@spare=$(call trial_spare,used); \
	python3 scripts/expect_verdict.py --name $@ --check 'scan chains' \
	  --reason "^2 failures, no chain file written: spare $$spare is not tied: A is on [^;]*; spare $$spare is not open: " \
	  --log $(SPARE_USED_DIR)/chains_unmarked.log -- env CHAIN_FILE=$(SPARE_USED_DIR)/chains_unmarked.txt \
	  SPARE_LIST=$(ECO3_TRIAL)/unmarked.csv $(call layout_check,scripts/write_scan_chains.tcl,$(ECO3_TRIAL)/$(DESIGN).odb)
	@spare=$(call trial_spare,untied); \
	python3 scripts/expect_verdict.py --name $@ --check 'scan chains' \
	  --reason "^1 failures, no chain file written: spare $$spare is not tied: A is on " \
	  --log $(SPARE_USED_DIR)/chains_untied.log -- env CHAIN_FILE=$(SPARE_USED_DIR)/chains_untied.txt \
	  SPARE_LIST=$(ECO3_TRIAL)/spares.csv $(call layout_check,scripts/write_scan_chains.tcl,$(ECO3_TRIAL)/untied.odb)

check-floorplan-used-selftest: $(TRIAL_FILES)
	@mkdir -p $(SPARE_USED_DIR)
	@python3 scripts/expect_verdict.py --name $@ --check check-floorplan --expect PASS \
	  --reason '^0 failures in .*, [0-9]+ spares as listed: 1 used, [0-9]+ free off the chains with every input tied and ' \
	  --log $(SPARE_USED_DIR)/floorplan_used.log -- env SPARE_LIST=$(ECO3_TRIAL)/spares.csv \
	  $(call layout_check,scripts/check_floorplan.tcl,$(ECO3_TRIAL)/$(DESIGN).odb)
	@spare=$(call trial_spare,used); \
	python3 scripts/expect_verdict.py --name $@ --check check-floorplan \
	  --reason "^2 failures in .*: spare $$spare is not tied: A is on [^;]*; spare $$spare is not open: Y is on " \
	  --log $(SPARE_USED_DIR)/floorplan_unmarked.log -- env SPARE_LIST=$(ECO3_TRIAL)/unmarked.csv \
	  $(call layout_check,scripts/check_floorplan.tcl,$(ECO3_TRIAL)/$(DESIGN).odb)
	@spare=$(call trial_spare,untied); \
	python3 scripts/expect_verdict.py --name $@ --check check-floorplan \
	  --reason "^1 failures in .*: spare $$spare is not tied: A is on " \
	  --log $(SPARE_USED_DIR)/floorplan_untied.log -- env SPARE_LIST=$(ECO3_TRIAL)/spares.csv \
	  $(call layout_check,scripts/check_floorplan.tcl,$(ECO3_TRIAL)/untied.odb)

check-spare-reach-used-selftest: $(TRIAL_FILES)
	@mkdir -p $(SPARE_USED_DIR)
	@python3 scripts/expect_verdict.py --name $@ --check check-spare-reach --expect PASS \
	  --reason ', spares 1 used, [0-9]+ free, worst reach of a free spare [0-9.]+ um \([a-z]+\) at ' \
	  --log $(SPARE_USED_DIR)/reach_used.log -- python3 scripts/check_spare_reach.py $(CHECK_LEF_OPTIONS) \
	  --limit $(SPARE_REACH_LIMIT) --spares $(ECO3_TRIAL)/spares.csv $(ECO3_TRIAL)/$(DESIGN).def
	@spare=$(call trial_spare,used); \
	python3 scripts/expect_verdict.py --name $@ --check check-spare-reach \
	  --reason "^spare $$spare is not tied: A is on [^;]*; spare $$spare is not open: Y is on .*; spares 0 used, " \
	  --log $(SPARE_USED_DIR)/reach_unmarked.log -- python3 scripts/check_spare_reach.py $(CHECK_LEF_OPTIONS) \
	  --limit $(SPARE_REACH_LIMIT) --spares $(ECO3_TRIAL)/unmarked.csv $(ECO3_TRIAL)/$(DESIGN).def
	@spare=$(call trial_spare,untied); \
	python3 scripts/expect_verdict.py --name $@ --check check-spare-reach \
	  --reason "^spare $$spare is not tied: A is on [^;]*; spares 1 used, " \
	  --log $(SPARE_USED_DIR)/reach_untied.log -- python3 scripts/check_spare_reach.py $(CHECK_LEF_OPTIONS) \
	  --limit $(SPARE_REACH_LIMIT) --spares $(ECO3_TRIAL)/spares.csv $(ECO3_TRIAL)/untied.def

# the small chained netlist with two clusters: a used NAND on two flop outputs that drives a macro enable passes
# as listed and fails listed as free, and a free NOR on a flop output fails beside it; a used flip-flop spliced into
# chain 3 passes on the scan enable and fails with its enable tied
SCAN_USED_DIR := $(SCAN_DIR)-used-selftest

check-scan-shift-used-selftest:
	@for fault in spare-used spare-used-untied spare-used-scan spare-used-chained; do \
	  python3 scripts/check_fixtures.py scan --spares 2 --fault $$fault $(SCAN_USED_DIR)/$$fault || exit 1; \
	done
	@$(call unmark_spare,$(SCAN_USED_DIR)/spare-used/spares.csv,$(SCAN_USED_DIR)/spare-used/unmarked.csv)
	@python3 scripts/expect_verdict.py --name $@ --check check-scan-shift --expect PASS \
	  --reason ', 95 scan flops in the netlist, 44 spares as listed: 1 used, 43 free off the chains with every input tied and ' \
	  --log $(SCAN_USED_DIR)/used.log -- $(MAKE) -s scan-shift-fixture SCAN_FIXTURE=$(SCAN_USED_DIR)/spare-used \
	  SPARE_LIST=$(SCAN_USED_DIR)/spare-used/spares.csv
	@python3 scripts/expect_verdict.py --name $@ --check check-scan-shift \
	  --reason '^spare spare_0_nand0 is not tied: A is on chain1_q0, [^;]*; spare spare_0_nand0 is not open: Y is on spare_0_nand0_y, which reaches u_macro5_enable/A;' \
	  --log $(SCAN_USED_DIR)/unmarked.log -- $(MAKE) -s scan-shift-fixture SCAN_FIXTURE=$(SCAN_USED_DIR)/spare-used \
	  SPARE_LIST=$(SCAN_USED_DIR)/spare-used/unmarked.csv
	@python3 scripts/expect_verdict.py --name $@ --check check-scan-shift \
	  --reason '^spare spare_1_nor0 is not tied: A is on chain5_q0, driven by u_chain5_flop0/QN, [^;]*; 44 spares in the netlist, 1 used in the list$$' \
	  --log $(SCAN_USED_DIR)/untied.log -- $(MAKE) -s scan-shift-fixture SCAN_FIXTURE=$(SCAN_USED_DIR)/spare-used-untied \
	  SPARE_LIST=$(SCAN_USED_DIR)/spare-used-untied/spares.csv
	@python3 scripts/expect_verdict.py --name $@ --check check-scan-shift --expect PASS \
	  --reason ', 96 scan flops in the netlist, 44 spares as listed: 1 used, 43 free off the chains with every input tied and ' \
	  --log $(SCAN_USED_DIR)/scan.log -- $(MAKE) -s scan-shift-fixture SCAN_FIXTURE=$(SCAN_USED_DIR)/spare-used-scan \
	  SPARE_LIST=$(SCAN_USED_DIR)/spare-used-scan/spares.csv
	@python3 scripts/expect_verdict.py --name $@ --check check-scan-shift \
	  --reason '^spare spare_0_dff1 is on a chain: it drives the scan path into u_chain3_flop1 \(u_chain3_flop1 is on chain 3\); 44 spares' \
	  --log $(SCAN_USED_DIR)/chained.log -- $(MAKE) -s scan-shift-fixture SCAN_FIXTURE=$(SCAN_USED_DIR)/spare-used-chained \
	  SPARE_LIST=$(SCAN_USED_DIR)/spare-used-chained/spares.csv
