SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8
SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)
SIGNOFF_ECO1_OUT ?= $(BUILD)/signoff/$(DESIGN)_eco1
SIGNOFF_ECO2_OUT ?= $(BUILD)/signoff/$(DESIGN)_eco2
SIGNOFF_DESIGNS ?= $(DESIGN) $(DESIGN)_eco1 $(DESIGN)_eco2

.PHONY: signoff checks-eco1 checks-eco2 checks-eco3

# the own checks on the ECO's layout, with its patched sources, models and chains
checks-eco1: $(ECO1_SOURCES)/applied
	@$(MAKE) --no-print-directory checks CHECK_STAGE=eco1/final CHECK_DIR=$(BUILD)/checks-eco1 \
	  SCAN_CHAINS=$(ECO1_DIR)/final/chains.txt CHECK_RTL="$(ECO1_RTL)" \
	  CHECK_MODELS="$(sort $(wildcard $(ECO1_SOURCES)/tb/models/*.sv))" $(CHECKS_ECO1_OPTIONS)

# the same on the layout with spares, and the reach of its clusters
checks-eco2: $(ECO1_SOURCES)/applied $(ECO2_DIR)/final/chains.txt
	@$(MAKE) --no-print-directory checks CHECKS="$(CHECKS) check-spare-reach" CHECK_STAGE=eco2/final \
	  CHECK_DIR=$(BUILD)/checks-eco2 SCAN_CHAINS=$(ECO2_DIR)/final/chains.txt CHECK_RTL="$(ECO1_RTL)" \
	  CHECK_MODELS="$(sort $(wildcard $(ECO1_SOURCES)/tb/models/*.sv))" $(CHECKS_ECO2_OPTIONS)

# the same on the metal change's layout, the used spares of its list taken as live cells; the comparisons with
# release 1.2 join through CHECKS_ECO3_EXTRA. ECO3_FINAL can name a test layout in its place.
ECO3_FINAL ?= $(ECO3_DIR)/final
CHECKS_ECO3_EXTRA ?=

checks-eco3: $(ECO3_SOURCES)/applied
	@$(MAKE) --no-print-directory checks CHECKS="$(CHECKS) check-spare-reach check-floorplan $(CHECKS_ECO3_EXTRA)" \
	  CHECK_STAGE=eco3/final CHECK_DEF=$(ECO3_FINAL)/$(DESIGN).def CHECK_DIR=$(BUILD)/checks-eco3 \
	  SCAN_CHAINS=$(ECO3_FINAL)/chains.txt CHECK_RTL="$(ECO3_RTL)" \
	  CHECK_MODELS="$(sort $(wildcard $(ECO3_SOURCES)/tb/models/*.sv))" SPARE_DEF=$(ECO3_FINAL)/$(DESIGN).def \
	  FLOORPLAN_DB=$(ECO3_FINAL)/$(DESIGN).odb SPARE_LIST=$(ECO3_FINAL)/spares.csv $(CHECKS_ECO3_OPTIONS)

# the whole sign-off of releases 1.0, 1.1 and 1.2, each from its final layout, then the project's own checks
# on each, the macro paths timed with sign-off's extracted parasitics at the slow corner; all always run
signoff:
	@$(MAKE) --no-print-directory $(if $(filter $(DESIGN),$(SIGNOFF_DESIGNS)),final) \
	  $(if $(filter $(DESIGN)_eco1,$(SIGNOFF_DESIGNS)),eco1) $(if $(filter $(DESIGN)_eco2,$(SIGNOFF_DESIGNS)),eco2)
	@status=0; \
	if [ -n "$(filter $(DESIGN),$(SIGNOFF_DESIGNS))" ]; then \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(SIGNOFF_OUT) || status=1; \
	  $(MAKE) --no-print-directory checks CHECK_STAGE=final MACRO_SLACK_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	    || status=1; \
	fi; \
	if [ -n "$(filter $(DESIGN)_eco1,$(SIGNOFF_DESIGNS))" ]; then \
	  signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(SIGNOFF_ECO1_OUT) || status=1; \
	  $(MAKE) --no-print-directory checks-eco1 CHECKS_ECO1_OPTIONS=MACRO_SLACK_SPEF=$(SIGNOFF_ECO1_OUT)/parasitics/SS.spef \
	    || status=1; \
	fi; \
	if [ -n "$(filter $(DESIGN)_eco2,$(SIGNOFF_DESIGNS))" ]; then \
	  signoff run $(ECO2_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(SIGNOFF_ECO2_OUT) || status=1; \
	  $(MAKE) --no-print-directory checks-eco2 CHECKS_ECO2_OPTIONS=MACRO_SLACK_SPEF=$(SIGNOFF_ECO2_OUT)/parasitics/SS.spef \
	    || status=1; \
	fi; \
	exit $$status
