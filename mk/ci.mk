CI_DIR ?= $(BUILD)/ci
CI_STAGE ?= $(lastword $(LAYOUT_STAGES))
CI_FLOW_TARGETS ?= $(CI_STAGE) reports
CI_SIGNOFF ?= signoff/$(DESIGN).toml
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_THREADS ?= 8
CI_FLOORPLAN_CHECK ?= check-floorplan
# CI's release 1.2 is built from its own routed layout, not from release 1.0's final one, so its metal stage
# checks that base against a fingerprint of its own
CI_FINGERPRINT ?= $(BUILD)/ci-fingerprint.toml
# the square derivative's lane runs beside the release steps, on the cores that the release flow leaves
CI_SQUARE_THREADS ?= 7
# the 1.6 GHz grade's re-timed units, under their own bench, proof and self-test
CI_FAST_UNIT_TESTS ?= test-voxel-out-fast
# the grade's layout depends on the thread count, so CI builds it at the count of its run of record
FAST_THREADS ?= 8

.PHONY: ci

# every step runs, also after a failure, and a step that cannot run counts as failed
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@( while :; do awk '/^MemTotal/ {total = $$2} /^MemAvailable/ {free = $$2} END {print int((total - free) / 1048576)}' \
	  /proc/meminfo; sleep 5; done ) > $(CI_DIR)/memory.log & echo $$! > $(CI_DIR)/memory.pid
	@scripts/ci_step.sh $(CI_DIR) sources 5 $(MAKE) --no-print-directory eco3-sources fast-sources
	@( $(ci_square_lane) ) > $(CI_DIR)/square-lane.out 2>&1 & echo $$! > $(CI_DIR)/square-lane.pid
	@scripts/ci_step.sh $(CI_DIR) release-inputs 5 $(MAKE) --no-print-directory check-release-inputs \
	  check-release-inputs-selftest
	@scripts/ci_step.sh $(CI_DIR) model 5 python3 -m pytest -q tests/test_model.py
	@scripts/ci_step.sh $(CI_DIR) voxel-out 5 $(MAKE) --no-print-directory test-voxel-out test-voxel-out-selftest
	@scripts/ci_step.sh $(CI_DIR) bench 40 signoff run $(CI_SIGNOFF) -j $(CI_THREADS) \
	  --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff-ci-bench
	@scripts/ci_step.sh $(CI_DIR) flow 75 $(MAKE) --no-print-directory $(CI_FLOW_TARGETS)
	@scripts/ci_step.sh $(CI_DIR) early 20 signoff run $(CI_SIGNOFF) -j $(CI_THREADS) \
	  --early $(BUILD)/$(CI_STAGE)/$(DESIGN).def --out $(BUILD)/signoff-ci-early
	@scripts/ci_step.sh $(CI_DIR) equivalence 30 $(MAKE) --no-print-directory equiv EQUIV_STAGE=$(CI_STAGE)
	@scripts/ci_step.sh $(CI_DIR) floorplan 5 $(MAKE) --no-print-directory $(CI_FLOORPLAN_CHECK)
	@scripts/ci_step.sh $(CI_DIR) reports 5 python3 scripts/check_flow_reports.py --build $(BUILD) \
	  --design $(DESIGN) --stages "$(LAYOUT_STAGES)" --last $(CI_STAGE) \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --pending signoff/pending
	@scripts/ci_step.sh $(CI_DIR) eco1-bench 20 $(MAKE) --no-print-directory eco1-bench
	@scripts/ci_step.sh $(CI_DIR) eco1-flow 30 $(MAKE) --no-print-directory eco1-stage \
	  ECO1_START=$(BUILD)/$(CI_STAGE)/$(DESIGN).odb
	@scripts/ci_step.sh $(CI_DIR) eco1-reports 5 $(MAKE) --no-print-directory eco1-reports \
	  ECO1_START=$(BUILD)/$(CI_STAGE)/$(DESIGN).odb
	@scripts/ci_step.sh $(CI_DIR) eco1-equivalence 30 $(MAKE) --no-print-directory equiv-eco1 \
	  ECO1_START=$(BUILD)/$(CI_STAGE)/$(DESIGN).odb
	@scripts/ci_step.sh $(CI_DIR) eco2-flow 15 $(MAKE) --no-print-directory eco2-stage \
	  ECO1_START=$(BUILD)/$(CI_STAGE)/$(DESIGN).odb
	@scripts/ci_step.sh $(CI_DIR) eco2-reach 5 $(MAKE) --no-print-directory check-spare-reach
	@scripts/ci_step.sh $(CI_DIR) eco2-selftests 15 $(MAKE) --no-print-directory checks-eco2-selftest
	@scripts/ci_step.sh $(CI_DIR) eco2-reports 5 $(MAKE) --no-print-directory eco2-reports \
	  ECO1_START=$(BUILD)/$(CI_STAGE)/$(DESIGN).odb
	@scripts/ci_step.sh $(CI_DIR) eco2-equivalence 30 $(MAKE) --no-print-directory equiv-eco2 \
	  ECO1_START=$(BUILD)/$(CI_STAGE)/$(DESIGN).odb
	@scripts/ci_step.sh $(CI_DIR) eco3-bench 20 $(MAKE) --no-print-directory eco3-bench
	@scripts/ci_step.sh $(CI_DIR) eco3-fingerprint 15 $(MAKE) --no-print-directory $(BUILD)/eco2/final/$(DESIGN).gds fingerprint-eco2 \
	  FINGERPRINT_OUT=$(CI_FINGERPRINT) FINGERPRINT_SOURCE="CI's own release 1.2 layout" \
	  ECO1_START=$(BUILD)/$(CI_STAGE)/$(DESIGN).odb
	@scripts/ci_step.sh $(CI_DIR) eco3-flow 20 $(MAKE) --no-print-directory eco3 eco3-reports \
	  ECO1_START=$(BUILD)/$(CI_STAGE)/$(DESIGN).odb ECO3_FINGERPRINT=$(CI_FINGERPRINT)
	@scripts/ci_step.sh $(CI_DIR) eco3-masks 10 $(MAKE) --no-print-directory compare-gds
	@scripts/ci_step.sh $(CI_DIR) eco3-selftests 20 $(MAKE) --no-print-directory checks-eco3-selftest
	@scripts/ci_step.sh $(CI_DIR) eco3-equivalence 30 $(MAKE) --no-print-directory equiv-eco3 \
	  ECO1_START=$(BUILD)/$(CI_STAGE)/$(DESIGN).odb ECO3_FINGERPRINT=$(CI_FINGERPRINT)
	@while kill -0 $$(cat $(CI_DIR)/square-lane.pid) 2> /dev/null; do sleep 10; done; cat $(CI_DIR)/square-lane.out
	@kill $$(cat $(CI_DIR)/memory.pid) 2> /dev/null; \
	  echo "memory in use on the machine: peak $$(sort -n $(CI_DIR)/memory.log | tail -1) GB, sampled every 5 s"
	@scripts/ci_step.sh $(CI_DIR) --summary

# the square derivative, on release 1.3's patched sources, which the step before the lane writes once for both
# lanes: its configuration, the flow at full size through detailed routing, the check of its reports,
# the early check, the floorplan and scan check and the equivalence of the routed netlist
square_make = $(MAKE) --no-print-directory THREADS=$(CI_SQUARE_THREADS)
ci_square_lane = \
  scripts/ci_step.sh $(CI_DIR) square-config 10 signoff run $(SQUARE_CONFIG) -j $(CI_SQUARE_THREADS) --only lock,design \
    --out $(BUILD)/signoff-ci-square-config; \
  scripts/ci_step.sh $(CI_DIR) square-flow 60 $(square_make) square-ci-flow; \
  scripts/ci_step.sh $(CI_DIR) square-reports 5 $(square_make) square-flow-reports; \
  scripts/ci_step.sh $(CI_DIR) square-early 20 $(square_make) square-early CI_THREADS=$(CI_SQUARE_THREADS); \
  scripts/ci_step.sh $(CI_DIR) square-floorplan 10 $(square_make) check-floorplan-square check-floorplan-square-selftest \
    SQUARE_FLOORPLAN_DB=$(SQUARE_BUILD)/$(SQUARE_CI_STAGE)/$(DESIGN).odb; \
  scripts/ci_step.sh $(CI_DIR) square-equivalence 30 $(square_make) equiv-square SQUARE_EQUIV_STAGE=$(SQUARE_CI_STAGE); \
  $(ci_fast_lane)

# the 1.6 GHz grade after the derivative, in the same lane: the bench at the grade's period with coverage and the
# mutants, the re-timed units' own tests, the flow through detailed routing, the check of its reports, the early
# check, the floorplan check and the equivalence of the routed netlist
fast_make = $(MAKE) --no-print-directory THREADS=$(FAST_THREADS)
ci_fast_lane = \
  scripts/ci_step.sh $(CI_DIR) fast-bench 40 signoff run $(FAST_CONFIG) -j $(CI_SQUARE_THREADS) \
    --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci-fast-bench; \
  scripts/ci_step.sh $(CI_DIR) fast-units 15 $(fast_make) $(CI_FAST_UNIT_TESTS); \
  scripts/ci_step.sh $(CI_DIR) fast-flow 60 $(fast_make) fast-ci-flow; \
  scripts/ci_step.sh $(CI_DIR) fast-reports 5 $(fast_make) fast-flow-reports; \
  scripts/ci_step.sh $(CI_DIR) fast-early 20 $(fast_make) fast-early CI_THREADS=$(CI_SQUARE_THREADS); \
  scripts/ci_step.sh $(CI_DIR) fast-floorplan 10 $(fast_make) check-floorplan-fast check-floorplan-fast-selftest \
    FAST_FLOORPLAN_DB=$(FAST_BUILD)/$(FAST_CI_STAGE)/$(DESIGN).odb; \
  scripts/ci_step.sh $(CI_DIR) fast-equivalence 30 $(fast_make) equiv-fast FAST_EQUIV_STAGE=$(FAST_CI_STAGE)
