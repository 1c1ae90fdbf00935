include tools/handoff.mk

# the final stage as it stands, so the hand-off never starts the layout again; make final builds it
HANDOFF_STAGE ?= $(BUILD)/final
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff-work
HANDOFF_SOURCE := $(HANDOFF_STAGE)/$(DESIGN).def
HANDOFF_MODES := func bist shift
HANDOFF_CORNERS := SS FF
# a design of another period keeps its mode files in a folder of its own
HANDOFF_SDC_DIR ?= constraints
export HANDOFF_STAGE HANDOFF_DIR

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v _physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
ifneq ($(wildcard scripts/write_scan_chains.tcl),)
HANDOFF_VIEWS += $(HANDOFF_DIR)/$(DESIGN)_chains.txt
endif

HANDOFF_CHECKS := gds lef netlist spef timing sdc

# a layout with spare cells hands off their list too; "used" is the list of a metal change, whose used spares the
# chain writer and the list's check take as live cells
HANDOFF_SPARES ?=
HANDOFF_SPARE_LIST = $(if $(filter used,$(HANDOFF_SPARES)),$(HANDOFF_STAGE)/spares.csv)
ifneq ($(HANDOFF_SPARES),)
HANDOFF_VIEWS += $(HANDOFF_DIR)/$(DESIGN)_spares.csv
HANDOFF_CHECKS += spares
endif

.PHONY: handoff handoff-check $(addprefix handoff-check-,$(HANDOFF_CHECKS)) handoff-check-selftest \
  $(addprefix handoff-check-selftest-,$(HANDOFF_CHECKS)) handoff-eco1 handoff-check-eco1 handoff-check-spares \
  handoff-check-selftest-spares handoff-eco2 handoff-check-eco2 handoff-check-selftest-eco2 handoff-eco3 \
  handoff-check-eco3 handoff-check-selftest-eco3

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_SOURCE)
	@mkdir -p $(dir $@)
	cp $(HANDOFF_STAGE)/$(DESIGN).gds $@

$(HANDOFF_DIR)/$(DESIGN)_spares.csv: $(HANDOFF_SOURCE)
	@mkdir -p $(dir $@)
	cp $(HANDOFF_STAGE)/spares.csv $@

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_physical.v &: $(HANDOFF_SOURCE) \
  flow/handoff_lef.tcl flow/handoff_common.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "hand-off: abstract and netlists"
	@$(call layout_handoff,flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log)
	@grep '^handoff:' $(HANDOFF_WORK)/lef.log

$(HANDOFF_DIR)/$(DESIGN)_SS.spef $(HANDOFF_DIR)/$(DESIGN)_FF.spef &: $(HANDOFF_SOURCE) flow/handoff_spef.tcl \
  flow/handoff_common.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "hand-off: parasitics"
	@$(call layout_handoff,flow/handoff_spef.tcl,$(HANDOFF_WORK)/spef.log)
	@grep '^handoff:' $(HANDOFF_WORK)/spef.log

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_SOURCE) $(HANDOFF_DIR)/$(DESIGN)_SS.spef flow/handoff_sdc.tcl $(HANDOFF_SDC_DIR)/%.sdc \
  $(CONSTRAINTS)
	@echo "hand-off: $* constraints"
	@HANDOFF_MODE=$* HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$*.sdc $(call layout_handoff,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log)
	@grep '^handoff:\|^figures:' $(HANDOFF_WORK)/sdc_$*.log

# one session a corner, or the fast view takes the slow clock-to-output
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_SOURCE) $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_DIR)/$(DESIGN)_func.sdc \
  flow/handoff_liberty.tcl
	@echo "hand-off: $* timing abstract"
	@HANDOFF_CORNER=$* $(call layout_handoff,flow/handoff_liberty.tcl,$(HANDOFF_WORK)/liberty_$*.log)
	@grep '^handoff:' $(HANDOFF_WORK)/liberty_$*.log

$(HANDOFF_DIR)/$(DESIGN)_chains.txt: $(HANDOFF_SOURCE) scripts/write_scan_chains.tcl scripts/spare_list.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "hand-off: scan chains"
	@CHAIN_FILE=$@ SPARE_LIST=$(HANDOFF_SPARE_LIST) \
	  $(call layout_check,scripts/write_scan_chains.tcl,$(HANDOFF_STAGE)/$(DESIGN).odb) \
	  > $(HANDOFF_WORK)/chains.log 2>&1 || { tail -20 $(HANDOFF_WORK)/chains.log; exit 1; }

# read-back checks; each view under test can be swapped for another file
CHECK_GDS ?= $(HANDOFF_DIR)/$(DESIGN).gds
CHECK_LEF ?= $(HANDOFF_DIR)/$(DESIGN).lef
CHECK_LIBERTY_SS ?= $(HANDOFF_DIR)/$(DESIGN)_SS.lib
CHECK_LIBERTY_FF ?= $(HANDOFF_DIR)/$(DESIGN)_FF.lib
CHECK_SPEF_SS ?= $(HANDOFF_DIR)/$(DESIGN)_SS.spef
CHECK_SPEF_FF ?= $(HANDOFF_DIR)/$(DESIGN)_FF.spef
CHECK_NETLIST ?= $(HANDOFF_DIR)/$(DESIGN).v
CHECK_SPARES ?= $(HANDOFF_DIR)/$(DESIGN)_spares.csv
CHECK_PHYSICAL_NETLIST ?= $(HANDOFF_DIR)/$(DESIGN)_physical.v
CHECK_SDC_DIR ?= $(HANDOFF_DIR)
HANDOFF_PARENT := $(HANDOFF_WORK)/parent.v

# abstract against flat port slack, in ps: setup and hold at SS, hold at FF, where the parent closes it
HANDOFF_TIMING_CHECKS_SS := setup,hold
HANDOFF_TIMING_CHECKS_FF := hold
HANDOFF_TIMING_LIMIT_SS ?= 3
HANDOFF_TIMING_LIMIT_FF ?= 2

# every check runs even after one has failed
handoff-check handoff-check-selftest:
	@passed=0; failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	  if $(MAKE) -s --no-print-directory $@-$$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(HANDOFF_PARENT): $(HANDOFF_DIR)/$(DESIGN).v scripts/write_parent_netlist.py
	@mkdir -p $(dir $@)
	python3 scripts/write_parent_netlist.py --top $(DESIGN) --instance u_block -o $@ $<

# the kit has no layout for the fakerams, so the merged GDS only places them
handoff-check-gds:
	@$(PYTHON_EXE) scripts/check_handoff.py gds --gds $(CHECK_GDS) --lef $(CHECK_LEF) --top $(DESIGN) \
	  --allow-empty 'fakeram.*'

handoff-check-lef: $(HANDOFF_PARENT)
	@mkdir -p $(HANDOFF_WORK)
	@CHECK_LEF=$(CHECK_LEF) CHECK_PARENT=$(HANDOFF_PARENT) CHECK_DEF=$(HANDOFF_SOURCE) \
	  $(call layout_handoff,flow/handoff_check_lef.tcl,$(HANDOFF_WORK)/check_lef.log)
	@python3 scripts/check_handoff.py log --name lef --log $(HANDOFF_WORK)/check_lef.log

# instance counts against the layout's DEF, connections against its database
handoff-check-netlist:
	@mkdir -p $(HANDOFF_WORK)
	@CHECK_CONNECTIONS=$(HANDOFF_WORK)/connections.txt \
	  $(call layout_handoff,flow/handoff_connections.tcl,$(HANDOFF_WORK)/connections.log)
	@CHECK_NETLIST=$(CHECK_NETLIST) CHECK_PHYSICAL=0 CHECK_DEF=$(HANDOFF_SOURCE) \
	  CHECK_CONNECTIONS=$(HANDOFF_WORK)/connections.txt \
	  $(call layout_handoff,flow/handoff_check_netlist.tcl,$(HANDOFF_WORK)/check_netlist.log)
	@CHECK_NETLIST=$(CHECK_PHYSICAL_NETLIST) CHECK_PHYSICAL=1 CHECK_DEF=$(HANDOFF_SOURCE) \
	  CHECK_CONNECTIONS=$(HANDOFF_WORK)/connections.txt \
	  $(call layout_handoff,flow/handoff_check_netlist.tcl,$(HANDOFF_WORK)/check_physical_netlist.log)
	@python3 scripts/check_handoff.py log --name netlist --log $(HANDOFF_WORK)/check_netlist.log \
	  --log $(HANDOFF_WORK)/check_physical_netlist.log

handoff-check-spef:
	@mkdir -p $(HANDOFF_WORK)
	@for corner in $(HANDOFF_CORNERS); do \
	  spef=$(CHECK_SPEF_SS); test $$corner = FF && spef=$(CHECK_SPEF_FF); \
	  CHECK_CORNER=$$corner CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SPEF=$$spef \
	    $(call layout_handoff,flow/handoff_check_spef.tcl,$(HANDOFF_WORK)/check_spef_$$corner.log); \
	done
	@python3 scripts/check_handoff.py log --name spef --quiet-reads \
	  $(foreach corner,$(HANDOFF_CORNERS),--log $(HANDOFF_WORK)/check_spef_$(corner).log)

# the abstract in a parent against flat timing, one corner loaded in each session
handoff-check-timing: $(HANDOFF_PARENT)
	@mkdir -p $(HANDOFF_WORK)
	@for corner in $(HANDOFF_CORNERS); do \
	  spef=$(CHECK_SPEF_SS); liberty=$(CHECK_LIBERTY_SS); \
	  if test $$corner = FF; then spef=$(CHECK_SPEF_FF); liberty=$(CHECK_LIBERTY_FF); fi; \
	  CHECK_CORNER=$$corner CHECK_SIDE=flat CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SPEF=$$spef \
	    CHECK_SDC=$(CHECK_SDC_DIR)/$(DESIGN)_func.sdc \
	    CHECK_SLACKS=$(HANDOFF_WORK)/ports_flat_$$corner.tsv \
	    $(call layout_handoff,flow/handoff_check_timing.tcl,$(HANDOFF_WORK)/check_timing_flat_$$corner.log); \
	  CHECK_CORNER=$$corner CHECK_SIDE=block CHECK_LIBERTY=$$liberty CHECK_LEF=$(CHECK_LEF) \
	    CHECK_PARENT=$(HANDOFF_PARENT) CHECK_SDC=$(CHECK_SDC_DIR)/$(DESIGN)_func.sdc \
	    CHECK_SLACKS=$(HANDOFF_WORK)/ports_block_$$corner.tsv \
	    $(call layout_handoff,flow/handoff_check_timing.tcl,$(HANDOFF_WORK)/check_timing_block_$$corner.log); \
	done
	@python3 scripts/check_handoff.py ports $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) \
	  --flat $(HANDOFF_WORK)/ports_flat_$(corner).tsv --block $(HANDOFF_WORK)/ports_block_$(corner).tsv \
	  --checks $(HANDOFF_TIMING_CHECKS_$(corner)) --limit $(HANDOFF_TIMING_LIMIT_$(corner))) \
	  --table $(HANDOFF_WORK)/port_timing.txt

# each standalone file in a fresh session against the project's constraints, in worst and total slack and in
# the slack of every port
handoff-check-sdc:
	@mkdir -p $(HANDOFF_WORK)
	@for mode in $(HANDOFF_MODES); do \
	  CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SDC=$(CHECK_SDC_DIR)/$(DESIGN)_$$mode.sdc CHECK_PROJECT=0 \
	    CHECK_SLACKS=$(HANDOFF_WORK)/sdc_ports_$$mode.tsv \
	    $(call layout_handoff,flow/handoff_check_sdc.tcl,$(HANDOFF_WORK)/check_sdc_$$mode.log); \
	  CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SDC=$(HANDOFF_SDC_DIR)/$$mode.sdc CHECK_PROJECT=1 \
	    CHECK_SLACKS=$(HANDOFF_WORK)/sdc_ports_$${mode}_project.tsv \
	    $(call layout_handoff,flow/handoff_check_sdc.tcl,$(HANDOFF_WORK)/check_sdc_$${mode}_project.log); \
	done
	@python3 scripts/check_handoff.py sdc $(foreach mode,$(HANDOFF_MODES),--mode $(mode) \
	  --sdc $(CHECK_SDC_DIR)/$(DESIGN)_$(mode).sdc --standalone $(HANDOFF_WORK)/check_sdc_$(mode).log \
	  --project $(HANDOFF_WORK)/check_sdc_$(mode)_project.log --standalone-ports $(HANDOFF_WORK)/sdc_ports_$(mode).tsv \
	  --project-ports $(HANDOFF_WORK)/sdc_ports_$(mode)_project.tsv)

# each spare of the list at its cell, place and orientation in the layout, and every spare of the layout listed;
# with the used columns, each used spare on its listed nets and every free one tied with its outputs open
handoff-check-spares:
	@python3 scripts/check_handoff.py spares --list $(CHECK_SPARES) --def $(HANDOFF_SOURCE) \
	  $(if $(HANDOFF_SPARE_LIST),--used $(CHECK_LEF_OPTIONS))

# each check on a damaged copy of its view must fail with its own message
HANDOFF_SELFTEST ?= $(BUILD)/handoff-selftest
comma := ,
expect_handoff_failure = python3 scripts/expect_verdict.py --name $@ --check 'handoff-check $(1)' --reason '$(2)' \
  --log $(HANDOFF_SELFTEST)/$(1)/check.log -- $(MAKE) -s --no-print-directory handoff-check-$(1) \
  HANDOFF_WORK=$(HANDOFF_SELFTEST)/$(1)

handoff-check-selftest-gds:
	@mkdir -p $(HANDOFF_SELFTEST)/gds
	@$(PYTHON_EXE) scripts/damage_view.py gds --cell BUFx2_ASAP7_75t_R $(HANDOFF_DIR)/$(DESIGN).gds \
	  $(HANDOFF_SELFTEST)/gds/$(DESIGN).gds
	@$(call expect_handoff_failure,gds,BUFx2_ASAP7_75t_R is placed but not defined) \
	  CHECK_GDS=$(HANDOFF_SELFTEST)/gds/$(DESIGN).gds

# moved along its own edge, where only the comparison with the layout sees it
handoff-check-selftest-lef:
	@mkdir -p $(HANDOFF_SELFTEST)/lef
	@python3 scripts/damage_view.py lef --pin 'in_tdata[5]' --dy -0.96 $(HANDOFF_DIR)/$(DESIGN).lef \
	  $(HANDOFF_SELFTEST)/lef/$(DESIGN).lef
	@$(call expect_handoff_failure,lef,FAIL: in_tdata\[5\] at .*103\.920) CHECK_LEF=$(HANDOFF_SELFTEST)/lef/$(DESIGN).lef

# one input buffer moved to the next bit, with every instance in place
handoff-check-selftest-netlist:
	@mkdir -p $(HANDOFF_SELFTEST)/netlist
	@python3 scripts/mutate_file.py --pattern '\(in_tdata\[5\]\)' --replacement '(in_tdata[6])' \
	  $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_SELFTEST)/netlist/$(DESIGN).v
	@$(call expect_handoff_failure,netlist,is on in_tdata\[6\]$(comma) in the layout on in_tdata\[5\]) \
	  CHECK_NETLIST=$(HANDOFF_SELFTEST)/netlist/$(DESIGN).v

handoff-check-selftest-spef:
	@mkdir -p $(HANDOFF_SELFTEST)/spef
	@python3 scripts/damage_view.py spef --net 'in_tdata[5]' $(HANDOFF_DIR)/$(DESIGN)_FF.spef \
	  $(HANDOFF_SELFTEST)/spef/$(DESIGN)_FF.spef
	@$(call expect_handoff_failure,spef,in_tdata\[5\] has loads and no parasitics) \
	  CHECK_SPEF_FF=$(HANDOFF_SELFTEST)/spef/$(DESIGN)_FF.spef

# a hold check of the FF abstract 10 ps later, five times the limit
handoff-check-selftest-timing:
	@mkdir -p $(HANDOFF_SELFTEST)/timing
	@python3 scripts/damage_view.py liberty --pin 'in_tdata[5]' --timing-type hold_rising --shift 10 \
	  $(HANDOFF_DIR)/$(DESIGN)_FF.lib $(HANDOFF_SELFTEST)/timing/$(DESIGN)_FF.lib
	@$(call expect_handoff_failure,timing,^FF in_tdata\[5\] hold: ) \
	  CHECK_LIBERTY_FF=$(HANDOFF_SELFTEST)/timing/$(DESIGN)_FF.lib

# the func file without the load of one output, which moves neither worst nor total slack; the other modes are
# left out to save time
handoff-check-selftest-sdc:
	@mkdir -p $(HANDOFF_SELFTEST)/sdc
	@python3 scripts/mutate_file.py --pattern '^set_load -pin_load \S+ \[get_ports \{out_tdata\[3\]\}\]\n' --replacement '' \
	  $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_SELFTEST)/sdc/$(DESIGN)_func.sdc
	@$(call expect_handoff_failure,sdc,^func: port slack differs \(1 of [0-9]+\): out_tdata\[3\]) \
	  CHECK_SDC_DIR=$(HANDOFF_SELFTEST)/sdc HANDOFF_MODES=func

# one spare a site to the east, where only the layout shows it
handoff-check-selftest-spares:
	@mkdir -p $(HANDOFF_SELFTEST)/spares
	@python3 scripts/mutate_file.py --pattern '^(spare_0_nand0,nand,[^,]+,[^,]+,0,)([0-9]+)\.([0-9]+)' \
	  --replacement '\g<1>999.999' $(HANDOFF_DIR)/$(DESIGN)_spares.csv $(HANDOFF_SELFTEST)/spares/$(DESIGN)_spares.csv
	@$(call expect_handoff_failure,spares,spare_0_nand0 is listed as .* 999999 ) \
	  CHECK_SPARES=$(HANDOFF_SELFTEST)/spares/$(DESIGN)_spares.csv

# and a used spare whose mark the list lost, which the layout shows on released nets
ifeq ($(HANDOFF_SPARES),used)
	@$(call unmark_spare,$(HANDOFF_DIR)/$(DESIGN)_spares.csv,$(HANDOFF_SELFTEST)/spares/$(DESIGN)_unmarked.csv)
	@spare=$$(sed -n 's/^\([^,]*\),\([^,]*,\)\{7\}1\.3,.*/\1/p' $(HANDOFF_DIR)/$(DESIGN)_spares.csv | head -1); \
	python3 scripts/expect_verdict.py --name $@ --check 'handoff-check spares' --reason "^spare $$spare is not tied: " \
	  --log $(HANDOFF_SELFTEST)/spares/unmarked.log -- $(MAKE) -s --no-print-directory handoff-check-spares \
	  HANDOFF_WORK=$(HANDOFF_SELFTEST)/spares CHECK_SPARES=$(HANDOFF_SELFTEST)/spares/$(DESIGN)_unmarked.csv
endif

# a second layout of the same top, ports and constraints, with views and checks of its own
ECO1_HANDOFF := HANDOFF_STAGE=$(BUILD)/eco1/final HANDOFF_DIR=$(BUILD)/handoff-eco1 HANDOFF_WORK=$(BUILD)/handoff-eco1-work

handoff-eco1:
	@$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF)

handoff-check-eco1:
	@$(MAKE) --no-print-directory handoff-check $(ECO1_HANDOFF)

# the layout with spares, its list among the views
ECO2_HANDOFF := HANDOFF_STAGE=$(BUILD)/eco2/final HANDOFF_DIR=$(BUILD)/handoff-eco2 HANDOFF_WORK=$(BUILD)/handoff-eco2-work \
  HANDOFF_SELFTEST=$(BUILD)/handoff-eco2-selftest HANDOFF_SPARES=1

handoff-eco2:
	@$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF)

handoff-check-eco2:
	@$(MAKE) --no-print-directory handoff-check $(ECO2_HANDOFF)

handoff-check-selftest-eco2:
	@$(MAKE) --no-print-directory handoff-check-selftest $(ECO2_HANDOFF)

# the metal change's layout, its list with the used spares among the views
ECO3_HANDOFF = HANDOFF_STAGE=$(ECO3_FINAL) HANDOFF_DIR=$(BUILD)/handoff-eco3 HANDOFF_WORK=$(BUILD)/handoff-eco3-work \
  HANDOFF_SELFTEST=$(BUILD)/handoff-eco3-selftest HANDOFF_SPARES=used

handoff-eco3:
	@$(MAKE) --no-print-directory handoff $(ECO3_HANDOFF)

handoff-check-eco3:
	@$(MAKE) --no-print-directory handoff-check $(ECO3_HANDOFF)

handoff-check-selftest-eco3:
	@$(MAKE) --no-print-directory handoff-check-selftest $(ECO3_HANDOFF)
