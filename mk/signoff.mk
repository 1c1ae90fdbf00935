SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 7
SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)
SIGNOFF_ECO1_OUT ?= $(BUILD)/signoff/$(DESIGN)_eco1
SIGNOFF_ECO2_OUT ?= $(BUILD)/signoff/$(DESIGN)_eco2
SIGNOFF_ECO3_OUT ?= $(BUILD)/signoff/$(DESIGN)_eco3
SIGNOFF_DESIGNS ?= $(DESIGN) $(DESIGN)_eco1 $(DESIGN)_eco2 $(DESIGN)_eco3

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

# the same on the release 1.3 layout, its used spares taken from its spare list, with the comparisons of the
# metal change against release 1.2
checks-eco3: $(ECO3_SOURCES)/applied $(ECO3_DIR)/final/chains.txt
	@$(MAKE) --no-print-directory checks CHECKS="$(CHECKS) check-spare-reach $(CHECKS_ECO3_EXTRA)" CHECK_STAGE=eco3/final \
	  CHECK_DIR=$(BUILD)/checks-eco3 SCAN_CHAINS=$(ECO3_DIR)/final/chains.txt CHECK_RTL="$(ECO3_RTL)" \
	  CHECK_MODELS="$(sort $(wildcard $(ECO3_SOURCES)/tb/models/*.sv))" SPARE_LIST=$(ECO3_DIR)/final/spares.csv \
	  $(CHECKS_ECO3_OPTIONS)

# one design's sign-off and then its own checks, the macro paths timed with sign-off's extracted parasitics at
# the slow corner: config, out folder, checks target and its settings
define signoff_design
signoff run $(1) -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(2) > $(2).log 2>&1 || status=1; \
echo "$(notdir $(2)): $$(tail -1 $(2).log)"; \
$(MAKE) --no-print-directory $(3) > $(2).checks.log 2>&1 || status=1; \
echo "$(notdir $(2)): $$(tail -1 $(2).checks.log)"
endef

# the whole sign-off of releases 1.0 to 1.3, each from its final layout, then the own checks on each; designs run
# two side by side, as memory allows, and release 1.3 after release 1.2, whose reports its comparisons read; all
# always run
signoff:
	@$(MAKE) --no-print-directory $(if $(filter $(DESIGN),$(SIGNOFF_DESIGNS)),final) \
	  $(if $(filter $(DESIGN)_eco1,$(SIGNOFF_DESIGNS)),eco1) $(if $(filter $(DESIGN)_eco2,$(SIGNOFF_DESIGNS)),eco2) \
	  $(if $(filter $(DESIGN)_eco3,$(SIGNOFF_DESIGNS)),eco3)
	@mkdir -p $(BUILD)/signoff
	@( status=0; \
	  if [ -n "$(filter $(DESIGN),$(SIGNOFF_DESIGNS))" ]; then \
	    $(call signoff_design,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),checks CHECK_STAGE=final MACRO_SLACK_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef); \
	  fi; \
	  if [ -n "$(filter $(DESIGN)_eco1,$(SIGNOFF_DESIGNS))" ]; then \
	    $(call signoff_design,$(ECO1_CONFIG),$(SIGNOFF_ECO1_OUT),checks-eco1 CHECKS_ECO1_OPTIONS=MACRO_SLACK_SPEF=$(SIGNOFF_ECO1_OUT)/parasitics/SS.spef); \
	  fi; \
	  exit $$status ) & first=$$!; \
	( status=0; \
	  if [ -n "$(filter $(DESIGN)_eco2,$(SIGNOFF_DESIGNS))" ]; then \
	    $(call signoff_design,$(ECO2_CONFIG),$(SIGNOFF_ECO2_OUT),checks-eco2 CHECKS_ECO2_OPTIONS=MACRO_SLACK_SPEF=$(SIGNOFF_ECO2_OUT)/parasitics/SS.spef); \
	  fi; \
	  if [ -n "$(filter $(DESIGN)_eco3,$(SIGNOFF_DESIGNS))" ]; then \
	    $(call signoff_design,$(ECO3_CONFIG),$(SIGNOFF_ECO3_OUT),checks-eco3 CHECKS_ECO3_OPTIONS=MACRO_SLACK_SPEF=$(SIGNOFF_ECO3_OUT)/parasitics/SS.spef); \
	  fi; \
	  exit $$status ) & second=$$!; \
	status=0; wait $$first || status=1; wait $$second || status=1; \
	exit $$status
