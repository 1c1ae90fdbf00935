SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8
SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)
SIGNOFF_ECO1_OUT ?= $(BUILD)/signoff/$(DESIGN)_eco1
SIGNOFF_ECO2_OUT ?= $(BUILD)/signoff/$(DESIGN)_eco2
SIGNOFF_DESIGNS ?= $(DESIGN) $(DESIGN)_eco1 $(DESIGN)_eco2

.PHONY: signoff checks-eco1 checks-eco2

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
