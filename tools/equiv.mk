EQUIV_TOP ?= $(DESIGN)
EQUIV_RTL ?= $(RTL)
EQUIV_LIBS ?= $(SLOW_CELL_LIBS) $(SLOW_EXTRA_LIBS) $(MACRO_LIBS)
EQUIV_STAGE ?= $(lastword $(LAYOUT_STAGES))
EQUIV_NETLIST ?=
EQUIV_HINTS ?= $(BUILD)/synth/stages
EQUIV_CLOCKS ?= clk reg_clk
EQUIV_CONSTANTS ?= scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_BUDGET ?= 1500
EQUIV_THREADS ?= $(or $(THREADS),4)
EQUIV_DIR ?= $(BUILD)/equiv

EQUIV_UNIT ?= bf_collar
EQUIV_UNIT_DIR ?= $(BUILD)/equiv_unit
EQUIV_UNIT_CLOCKS ?= clk
EQUIV_UNIT_CONSTANTS ?= scan_en=0

.PHONY: equiv equiv-unit equiv-unit-fault

equiv_source = $(BUILD)/$(EQUIV_STAGE)/$(EQUIV_TOP)

# netlist of the stage, from its database when the stage wrote none
define equiv_netlist
if [ -n "$(EQUIV_NETLIST)" ]; then \
  cp $(EQUIV_NETLIST) $(1); \
elif [ -f $(equiv_source).v ]; then \
  cp $(equiv_source).v $(1); \
elif [ -f $(equiv_source).odb ]; then \
  NETLIST_DB=$(equiv_source).odb NETLIST_FILE=$(1) laypnr -exit -no_splash scripts/write_netlist.tcl > $(1).log 2>&1 \
    || { tail -20 $(1).log; exit 1; }; \
else \
  echo "equiv: stage $(EQUIV_STAGE) has neither $(equiv_source).v nor $(equiv_source).odb"; exit 1; \
fi
endef

# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs in in/
equiv:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	@$(call equiv_netlist,$(EQUIV_DIR)/netlist.v)
	gatesyn ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --ignore-assertions \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(EQUIV_DIR)/in/findings.txt \
	  -o $(EQUIV_DIR)/in/reference.v $(EQUIV_RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	python3 scripts/remove_ports.py --top $(EQUIV_TOP) $(addprefix --port ,$(EQUIV_REMOVED_PORTS)) \
	  -o $(EQUIV_DIR)/in/netlist.v $(EQUIV_DIR)/netlist.v
	@if [ -d $(EQUIV_HINTS) ]; then cp -R $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints; fi
	python3 tools/equiv_job.py --top $(EQUIV_TOP) --golden in/reference.v --netlist in/netlist.v \
	  --boxes in/reference.v.boxes $(addprefix --lib ,$(abspath $(EQUIV_LIBS))) \
	  $(addprefix --clock ,$(EQUIV_CLOCKS)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
	  $(if $(wildcard $(EQUIV_HINTS)),--hints in/hints) --findings $(EQUIV_DIR)/in/findings.txt \
	  --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) -o $(EQUIV_DIR)/job.yaml
	@(cd "$$(realpath $(EQUIV_DIR))" && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; }); \
	  grep -h 'Verdict:' $(EQUIV_DIR)/eqcheck.out || tail -20 $(EQUIV_DIR)/eqcheck.out; \
	  test "$$(cat $(EQUIV_DIR)/status)" = 0

# one unit synthesized on its own, for trying the proof before the flow has a netlist
equiv-unit:
	rm -rf $(EQUIV_UNIT_DIR)
	mkdir -p $(EQUIV_UNIT_DIR)/synth
	gatesyn --top $(EQUIV_UNIT) $(addprefix --lib ,$(SLOW_CELL_LIBS) $(MACRO_LIBS)) --period 680 \
	  --same-polarity --registers keep --ignore-assertions --threads $(EQUIV_THREADS) \
	  --dont-use 'SDF*' --dont-use 'ICG*' --dont-use 'DFFHQx4*' --dont-use 'DHL*' --dont-use 'DLL*' \
	  --stages $(EQUIV_UNIT_DIR)/synth/stages -o $(EQUIV_UNIT_DIR)/synth/$(EQUIV_UNIT).v $(RTL) \
	  > $(EQUIV_UNIT_DIR)/synth/synth.log 2>&1 || { tail -20 $(EQUIV_UNIT_DIR)/synth/synth.log; exit 1; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv EQUIV_TOP=$(EQUIV_UNIT) EQUIV_DIR=$(EQUIV_UNIT_DIR)/proof \
	  EQUIV_NETLIST=$(EQUIV_UNIT_DIR)/synth/$(EQUIV_UNIT).v EQUIV_HINTS=$(EQUIV_UNIT_DIR)/synth/stages \
	  EQUIV_CLOCKS="$(EQUIV_UNIT_CLOCKS)" EQUIV_CONSTANTS="$(EQUIV_UNIT_CONSTANTS)" EQUIV_REMOVED_PORTS=

# the same proof on the unit with one gate changed has to end in a difference (exit 1)
equiv-unit-fault: equiv-unit
	python3 scripts/alter_netlist.py -o $(EQUIV_UNIT_DIR)/altered.v $(EQUIV_UNIT_DIR)/synth/$(EQUIV_UNIT).v
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv EQUIV_TOP=$(EQUIV_UNIT) EQUIV_DIR=$(EQUIV_UNIT_DIR)/altered \
	  EQUIV_NETLIST=$(EQUIV_UNIT_DIR)/altered.v EQUIV_HINTS=$(EQUIV_UNIT_DIR)/synth/stages \
	  EQUIV_CLOCKS="$(EQUIV_UNIT_CLOCKS)" EQUIV_CONSTANTS="$(EQUIV_UNIT_CONSTANTS)" EQUIV_REMOVED_PORTS=
	test "$$(cat $(EQUIV_UNIT_DIR)/altered/status)" = 1
