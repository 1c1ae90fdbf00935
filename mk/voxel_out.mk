VOXEL_OUT_DIR ?= $(BUILD)/voxel-out
VOXEL_OUT_SEED ?= 1
VOXEL_OUT_THREADS ?= 4
VOXEL_OUT_SOURCES := rtl/bf_pkg.sv rtl/bf_reset_sync.sv tb/cells/ao22_model.sv
# the bench takes the kit's model of the reset bypass cell, so that test mode is checked against the library cell
VOXEL_OUT_CELLS ?= $(CHECK_CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v
VOXEL_OUT_FORMAL := tests/voxel_out/voxel_out_formal.sv tests/voxel_out/voxel_out.sby
# the output stage under test, and the fault that its self-test puts in
VOXEL_OUT_RTL ?= rtl/bf_voxel_out.sv
VOXEL_OUT_FAULT ?= 'assign load_output = out_tready \| ~out_tvalid;'
VOXEL_OUT_FAULT_TEXT ?= 'assign load_output = ~out_tvalid;'

.PHONY: test-voxel-out test-voxel-out-bench test-voxel-out-formal test-voxel-out-selftest

test-voxel-out-bench test-voxel-out-formal test-voxel-out-selftest voxel-out-mutant-bench voxel-out-mutant-formal: CHECK_THREADS = $(VOXEL_OUT_THREADS)

# folder, output stage source
define voxel_out_bench
@mkdir -p $(1)
@printf '%s\n' $(filter-out tb/cells/%,$(VOXEL_OUT_SOURCES)) $(VOXEL_OUT_CELLS) $(2) > $(1)/files.f
@python3 scripts/check_voxel_out.py --kind bench --log $(1)/simulation.log -- \
  $(call check_simulation,$(1)/files.f,tests/voxel_out/voxel_out_tb.sv,voxel_out_tb,$(VOXEL_OUT_SEED))
endef

# the job runs on copies, so that a mutated output stage can take the place of the real one
define voxel_out_formal
@rm -rf $(1)
@mkdir -p $(1)
@cp $(VOXEL_OUT_SOURCES) $(VOXEL_OUT_FORMAL) $(1)/
@cp $(2) $(1)/bf_voxel_out.sv
@python3 scripts/check_voxel_out.py --kind formal --work $(1) --log $(1)/sby.log -- sby -f -j $(VOXEL_OUT_THREADS) voxel_out.sby
endef

# both run, also after a failure
test-voxel-out:
	@passed=0; failed=0; \
	for target in test-voxel-out-bench test-voxel-out-formal; do \
	  if $(MAKE) -s $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

test-voxel-out-bench:
	$(call voxel_out_bench,$(VOXEL_OUT_DIR)/bench,$(VOXEL_OUT_RTL))

test-voxel-out-formal:
	$(call voxel_out_formal,$(VOXEL_OUT_DIR)/formal,$(VOXEL_OUT_RTL))

# out_tready taken out of the output registers' load enable: the stage then sends its first beat again and again
VOXEL_OUT_MUTANT := $(VOXEL_OUT_DIR)/mutant/bf_voxel_out.sv

test-voxel-out-selftest:
	@mkdir -p $(dir $(VOXEL_OUT_MUTANT))
	@python3 scripts/mutate_file.py --pattern $(VOXEL_OUT_FAULT) --replacement $(VOXEL_OUT_FAULT_TEXT) \
	  $(VOXEL_OUT_RTL) $(VOXEL_OUT_MUTANT)
	@python3 scripts/expect_verdict.py --name $@ --check test-voxel-out-bench --reason '^[1-9][0-9]* errors, first: beat ' \
	  --log $(VOXEL_OUT_DIR)/mutant/bench.log -- \
	  $(MAKE) -s voxel-out-mutant-bench
	@python3 scripts/expect_verdict.py --name $@ --check test-voxel-out-formal --reason '^prove FAIL at step [0-9]+' \
	  --log $(VOXEL_OUT_DIR)/mutant/formal.log -- \
	  $(MAKE) -s voxel-out-mutant-formal

.PHONY: voxel-out-mutant-bench voxel-out-mutant-formal
voxel-out-mutant-bench:
	$(call voxel_out_bench,$(VOXEL_OUT_DIR)/mutant/bench,$(VOXEL_OUT_MUTANT))

voxel-out-mutant-formal:
	$(call voxel_out_formal,$(VOXEL_OUT_DIR)/mutant/formal,$(VOXEL_OUT_MUTANT))
