SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8
SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)
SIGNOFF_ECO1_OUT ?= $(BUILD)/signoff/$(DESIGN)_eco1
SIGNOFF_DESIGNS ?= $(DESIGN) $(DESIGN)_eco1

.PHONY: signoff checks-eco1

# the own checks on the ECO's layout, with its patched sources, models and chains
checks-eco1: $(ECO1_SOURCES)/applied
	@$(MAKE) --no-print-directory checks CHECK_STAGE=eco1/final CHECK_DIR=$(BUILD)/checks-eco1 \
	  SCAN_CHAINS=$(ECO1_DIR)/final/chains.txt CHECK_RTL="$(ECO1_RTL)" \
	  CHECK_MODELS="$(sort $(wildcard $(ECO1_SOURCES)/tb/models/*.sv))" $(CHECKS_ECO1_OPTIONS)

# the whole sign-off of release 1.0 and of the ECO, each from its final layout, then the project's own checks
# on each, the macro paths timed with sign-off's extracted parasitics at the slow corner; all always run
signoff:
	@$(MAKE) --no-print-directory $(if $(filter $(DESIGN),$(SIGNOFF_DESIGNS)),final) \
	  $(if $(filter $(DESIGN)_eco1,$(SIGNOFF_DESIGNS)),eco1)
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
	exit $$status
