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

# the same on the metal change's layout, the used spares of its list taken as live cells; the comparisons with
# release 1.2 join through CHECKS_ECO3_EXTRA. ECO3_FINAL can name a test layout in its place.
ECO3_FINAL ?= $(ECO3_DIR)/final
CHECKS_ECO3_EXTRA ?= check-fingerprint compare-gds compare-slack

checks-eco3: $(ECO3_SOURCES)/applied $(if $(filter $(ECO3_DIR)/final,$(ECO3_FINAL)),$(ECO3_DIR)/final/chains.txt \
  $(ECO3_DIR)/final/$(DESIGN).gds $(ECO2_DIR)/final/$(DESIGN).gds)
	@$(MAKE) --no-print-directory checks CHECKS="$(CHECKS) check-spare-reach check-floorplan $(CHECKS_ECO3_EXTRA)" \
	  CHECK_STAGE=eco3/final CHECK_DEF=$(ECO3_FINAL)/$(DESIGN).def CHECK_DIR=$(BUILD)/checks-eco3 \
	  SCAN_CHAINS=$(ECO3_FINAL)/chains.txt CHECK_RTL="$(ECO3_RTL)" \
	  CHECK_MODELS="$(sort $(wildcard $(ECO3_SOURCES)/tb/models/*.sv))" SPARE_DEF=$(ECO3_FINAL)/$(DESIGN).def \
	  FLOORPLAN_DB=$(ECO3_FINAL)/$(DESIGN).odb SPARE_LIST=$(ECO3_FINAL)/spares.csv $(CHECKS_ECO3_OPTIONS)

# one design's sign-off: config, out folder, options of its own
define signoff_run
signoff run $(1) -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) $(3) --out $(2) > $(2).log 2>&1 || status=1; \
echo "$(notdir $(2)): $$(tail -1 $(2).log)"
endef

# one design's own checks, the macro paths timed with sign-off's extracted parasitics at the slow corner:
# out folder, checks target and its settings
define signoff_checks
$(MAKE) --no-print-directory $(2) > $(1).checks.log 2>&1 || status=1; \
echo "$(notdir $(1)) own checks: $$(tail -1 $(1).checks.log)"
endef

signoff_wanted = $(filter $(1),$(SIGNOFF_DESIGNS))

# the whole sign-off of releases 1.0 to 1.3, each from its final layout, the newest releases first; then the own
# checks of each, once every sign-off has ended, since release 1.3's comparisons read release 1.2's reports; all
# always run. One sign-off at 7 cores peaks near 40 GB (its LVS holds about 19 GB while its timing runs), so two
# run side by side only with at least 90 GB of memory; with less, two side by side were killed for lack of memory
# (runs 2026-12-22-eco3-signoff and 2026-12-22-release-1.3), and all run in one lane.
SIGNOFF_ECO3_OPTIONS ?=
SIGNOFF_MEM_GB := $(shell awk '/^MemTotal/ {print int($$2 / 1048576)}' /proc/meminfo 2>/dev/null)
SIGNOFF_LANES ?= $(if $(shell test "0$(SIGNOFF_MEM_GB)" -ge 90 2>/dev/null && echo two),2,1)

signoff_lane1 = $(if $(call signoff_wanted,$(DESIGN)_eco2),$(call signoff_run,$(ECO2_CONFIG),$(SIGNOFF_ECO2_OUT));) \
  $(if $(call signoff_wanted,$(DESIGN)),$(call signoff_run,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT));)
signoff_lane2 = $(if $(call signoff_wanted,$(DESIGN)_eco3),$(call signoff_run,$(ECO3_CONFIG),$(SIGNOFF_ECO3_OUT),$(SIGNOFF_ECO3_OPTIONS));) \
  $(if $(call signoff_wanted,$(DESIGN)_eco1),$(call signoff_run,$(ECO1_CONFIG),$(SIGNOFF_ECO1_OUT));)
checks_lane1 = $(if $(call signoff_wanted,$(DESIGN)_eco2),$(call signoff_checks,$(SIGNOFF_ECO2_OUT),checks-eco2 CHECKS_ECO2_OPTIONS=MACRO_SLACK_SPEF=$(SIGNOFF_ECO2_OUT)/parasitics/SS.spef);) \
  $(if $(call signoff_wanted,$(DESIGN)),$(call signoff_checks,$(SIGNOFF_OUT),checks CHECK_STAGE=final MACRO_SLACK_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef);)
checks_lane2 = $(if $(call signoff_wanted,$(DESIGN)_eco3),$(call signoff_checks,$(SIGNOFF_ECO3_OUT),checks-eco3 CHECKS_ECO3_OPTIONS=MACRO_SLACK_SPEF=$(SIGNOFF_ECO3_OUT)/parasitics/SS.spef);) \
  $(if $(call signoff_wanted,$(DESIGN)_eco1),$(call signoff_checks,$(SIGNOFF_ECO1_OUT),checks-eco1 CHECKS_ECO1_OPTIONS=MACRO_SLACK_SPEF=$(SIGNOFF_ECO1_OUT)/parasitics/SS.spef);)

# two lanes: each lane's commands in a subshell of its own, both waited for; one lane: all in turn
ifeq ($(SIGNOFF_LANES),2)
signoff_lanes = ( status=0; $(1) exit $$status ) & first=$$!; ( status=0; $(2) exit $$status ) & second=$$!; \
  wait $$first || status=1; wait $$second || status=1;
else
signoff_lanes = $(1) $(2)
endif

signoff:
	@$(MAKE) --no-print-directory $(if $(call signoff_wanted,$(DESIGN)),final) \
	  $(if $(call signoff_wanted,$(DESIGN)_eco1),eco1) $(if $(call signoff_wanted,$(DESIGN)_eco2),eco2) \
	  $(if $(call signoff_wanted,$(DESIGN)_eco3),eco3) $(if $(filter $(DESIGN) $(DESIGN)_eco1 $(DESIGN)_eco2 \
	  $(DESIGN)_eco3,$(SIGNOFF_DESIGNS)),,FORCE)
	@mkdir -p $(BUILD)/signoff
	@echo "signoff: $(SIGNOFF_LANES) lane(s), $(SIGNOFF_MEM_GB) GB of memory, $(SIGNOFF_CORES) cores a run"
	@status=0; \
	$(call signoff_lanes,$(signoff_lane1),$(signoff_lane2)) \
	$(call signoff_lanes,$(checks_lane1),$(checks_lane2)) \
	exit $$status
