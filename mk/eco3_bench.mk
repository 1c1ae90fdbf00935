# mutants of the STATUS and ID read logic of release 1.3, each in a copy of the patched sources under sign-off's
# design and bench checks; the bench must fail on every one
ECO3_MUTANT_DIR := $(BUILD)/eco3-mutants
ECO3_MUTANT_THREADS ?= 4
ECO3_MUTANTS := failed_zero failed_wrong_bit revision_one

# recursive, so that the end-of-line anchor reaches the shell as a single dollar
eco3_mutant_failed_zero = --pattern 'first_fail\[21\],$$' --replacement "1'b0,"
eco3_mutant_failed_wrong_bit = --pattern 'first_fail\[21\],$$' --replacement 'first_fail[20],'
eco3_mutant_revision_one = --pattern 'REVISION = 2;' --replacement 'REVISION = 1;'
eco3_mutant_unchanged = --pattern 'REVISION = 2;' --replacement 'REVISION = 2;'

.PHONY: eco3-mutants eco3-mutant eco3-mutants-selftest

# every mutant runs, also after one has survived
eco3-mutants: $(ECO3_SOURCES)/applied
	@killed=0; survived=0; \
	for mutant in $(ECO3_MUTANTS); do \
	  if $(MAKE) -s --no-print-directory eco3-mutant ECO3_MUTANT=$$mutant; then \
	    killed=$$((killed + 1)); else survived=$$((survived + 1)); fi; \
	done; \
	echo "$@: $$killed killed, $$survived survived"; \
	test $$survived -eq 0

ECO3_MUTANT_WORK = $(ECO3_MUTANT_DIR)/$(ECO3_MUTANT)

eco3-mutant: $(ECO3_SOURCES)/applied
	@$(if $(eco3_mutant_$(ECO3_MUTANT)),true,echo "eco3-mutant: FAIL no mutant named '$(ECO3_MUTANT)'"; exit 1)
	@rm -rf $(ECO3_MUTANT_WORK)
	@mkdir -p $(ECO3_MUTANT_WORK)/src
	@cp -r $(ECO3_SOURCES)/rtl $(ECO3_SOURCES)/tb $(ECO3_MUTANT_WORK)/src/
	@python3 scripts/mutate_file.py $(eco3_mutant_$(ECO3_MUTANT)) $(ECO3_SOURCES)/rtl/bf_regs.sv \
	  $(ECO3_MUTANT_WORK)/src/rtl/bf_regs.sv || { echo "eco3-mutant: FAIL $(ECO3_MUTANT) not made"; exit 1; }
	@sed 's#"build/eco3/src/#"$(ECO3_MUTANT_WORK)/src/#' eco/design_eco3.json > $(ECO3_MUTANT_WORK)/design.json
	@grep -q '"$(ECO3_MUTANT_WORK)/src/rtl/bf_regs.sv"' $(ECO3_MUTANT_WORK)/design.json \
	  || { echo "eco3-mutant: FAIL the design of $(ECO3_MUTANT) does not name its copy of bf_regs.sv"; exit 1; }
	@sed 's#^design = .*#design = "$(ECO3_MUTANT_WORK)/design.json"#' $(ECO3_CONFIG) > $(ECO3_MUTANT_WORK)/$(DESIGN)_eco3.toml
	@signoff run $(ECO3_MUTANT_WORK)/$(DESIGN)_eco3.toml -j $(ECO3_MUTANT_THREADS) --only design,bench \
	  --out $(ECO3_MUTANT_WORK)/signoff > $(ECO3_MUTANT_WORK)/signoff.log 2>&1; \
	python3 scripts/check_mutant_bench.py --name eco3-mutant --mutant $(ECO3_MUTANT) \
	  --report $(ECO3_MUTANT_WORK)/signoff/report.json --log $(ECO3_MUTANT_WORK)/signoff.log

# the unchanged read logic passes the bench, so the check must report it as a survivor
eco3-mutants-selftest: $(ECO3_SOURCES)/applied
	@python3 scripts/expect_verdict.py --name $@ --check eco3-mutant --reason '^unchanged survived: all [0-9]+ runs pass$$' \
	  --log $(ECO3_MUTANT_DIR)/selftest.log -- $(MAKE) -s --no-print-directory eco3-mutant ECO3_MUTANT=unchanged
