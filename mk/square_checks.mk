# floorplan check of the square derivative; it reads the database as it stands and never starts a layout stage,
# so a missing database is a failure of the check
SQUARE_FLOORPLAN_DB ?= $(SQUARE_BUILD)/detail_place/$(DESIGN).odb
SQUARE_FLOORPLAN_SELFTEST_DIR ?= $(BUILD)/checks/floorplan-square-selftest

.PHONY: check-floorplan-square check-floorplan-square-selftest

check-floorplan-square:
	$(call layout_check,scripts/check_floorplan_square.tcl,$(SQUARE_FLOORPLAN_DB))

# fault, damaged copy of the good database
define break_square_floorplan
FLOORPLAN_FAULT=$(1) FLOORPLAN_BAD_DB=$(2) $(call layout_check,scripts/break_floorplan_square.tcl,$(SQUARE_FLOORPLAN_DB)) \
  > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
endef

# damaged copy, pattern of its verdict
define expect_square_floorplan_failure
python3 scripts/expect_verdict.py --name check-floorplan-square-selftest --check check-floorplan-square --reason $(2) \
  --log $(1)_check.log -- env $(call layout_check,scripts/check_floorplan_square.tcl,$(1).odb)
endef

square_wide_reason := '^[0-9]+ failures in .*: die 391.00 um wide, over the 390 um slot; die area 152[0-9]{3} um2, over '
square_utilization_reason := '^1 failures in .*: starting utilization 70.50% outside 65.0% to 69.0%$$'
square_edge_reason := "^2 failures in .*: ([^ ]+)'s pin edge leaves the core; \1's pin edge faces no rows$$"
square_south_reason := '^1 failures in .*: [^ ]+ stands R0 in the south row, not MX or R180$$'
square_gap_reason := '^1 failures in .*: [^ ]+ and [^ ]+ face each other across 19.00 um, not 18.5 um$$'

# the good database passes; a 391 um die, a starting utilization of 70.5%, the east-most north macro turned so
# that its pins face the die edge, the east-most south macro stood upright and the same macro moved 0.5 um away
# from its channel each fail
check-floorplan-square-selftest:
	@test -f $(SQUARE_FLOORPLAN_DB) || { echo "$@: FAIL no square layout $(SQUARE_FLOORPLAN_DB)"; exit 1; }
	@mkdir -p $(SQUARE_FLOORPLAN_SELFTEST_DIR)
	@python3 scripts/expect_verdict.py --name $@ --check check-floorplan-square --expect PASS --reason '^0 failures in ' \
	  --log $(SQUARE_FLOORPLAN_SELFTEST_DIR)/good_check.log -- \
	  env $(call layout_check,scripts/check_floorplan_square.tcl,$(SQUARE_FLOORPLAN_DB))
	@$(call break_square_floorplan,wide,$(SQUARE_FLOORPLAN_SELFTEST_DIR)/wide.odb)
	@$(call break_square_floorplan,utilization,$(SQUARE_FLOORPLAN_SELFTEST_DIR)/utilization.odb)
	@$(call break_square_floorplan,edge,$(SQUARE_FLOORPLAN_SELFTEST_DIR)/edge.odb)
	@$(call break_square_floorplan,south,$(SQUARE_FLOORPLAN_SELFTEST_DIR)/south.odb)
	@$(call break_square_floorplan,gap,$(SQUARE_FLOORPLAN_SELFTEST_DIR)/gap.odb)
	@$(call expect_square_floorplan_failure,$(SQUARE_FLOORPLAN_SELFTEST_DIR)/wide,$(square_wide_reason))
	@$(call expect_square_floorplan_failure,$(SQUARE_FLOORPLAN_SELFTEST_DIR)/utilization,$(square_utilization_reason))
	@$(call expect_square_floorplan_failure,$(SQUARE_FLOORPLAN_SELFTEST_DIR)/edge,$(square_edge_reason))
	@$(call expect_square_floorplan_failure,$(SQUARE_FLOORPLAN_SELFTEST_DIR)/south,$(square_south_reason))
	@$(call expect_square_floorplan_failure,$(SQUARE_FLOORPLAN_SELFTEST_DIR)/gap,$(square_gap_reason))
	@rm -f $(SQUARE_FLOORPLAN_SELFTEST_DIR)/*.odb
