# release 1.3: STATUS bist_failed and ID revision 2, made in metal alone on the spare cells of release 1.2;
# the third patch pair goes on copies of rtl/ and tb/ after release 1.1's
ECO3_DIR := $(BUILD)/eco3
ECO3_SOURCES := $(ECO3_DIR)/src
ECO3_PATCHES := $(ECO1_PATCHES) eco/03-rtl.patch eco/04-bench.patch
ECO3_RTL := $(patsubst rtl/%,$(ECO3_SOURCES)/rtl/%,$(RTL))
ECO3_START ?= $(ECO2_DIR)/final/$(DESIGN).odb
ECO3_CONFIG := signoff/$(DESIGN)_eco3.toml

.PHONY: eco3-sources eco3-synth eco3-bench

$(ECO3_SOURCES)/inputs.sha: $(RTL) $(sort $(wildcard tb/*.sv tb/*.svh tb/*.f tb/*.sh tb/*.txt tb/models/*.sv tb/cells/*.sv)) \
  $(ECO3_PATCHES) FORCE
	@scripts/stage_hash $@ "" $(filter-out FORCE,$^)

$(ECO3_SOURCES)/applied: $(ECO3_SOURCES)/inputs.sha
	@rm -rf $(ECO3_SOURCES)/rtl $(ECO3_SOURCES)/tb
	@cp -r rtl tb $(ECO3_SOURCES)/
	@for patch in $(ECO3_PATCHES); do \
	  patch -d $(ECO3_SOURCES) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "eco3: $(words $(ECO3_PATCHES)) patches applied" | tee $@

eco3-sources: $(ECO3_SOURCES)/applied

$(ECO3_RTL): $(ECO3_SOURCES)/applied

# the patched RTL is synthesized only as the reference of the metal change's equivalence
$(ECO3_DIR)/synth/inputs.sha: $(ECO3_SOURCES)/applied $(CONSTRAINTS) FORCE
	@scripts/stage_hash $@ "$(SYNTH_SDC) $(SLOW_CELL_LIBS) $(MACRO_LIBS)" $(ECO3_RTL) $(CONSTRAINTS) $(SYNTHESIS_INPUTS)

$(ECO3_DIR)/synth/$(DESIGN).v: $(ECO3_DIR)/synth/inputs.sha
	$(call synthesize,$(ECO3_DIR)/synth,$(ECO3_RTL),$(SYNTH_SDC))

eco3-synth: $(ECO3_DIR)/synth/$(DESIGN).v

# sign-off's lock, design and bench checks on the patched sources
eco3-bench: $(ECO3_SOURCES)/applied
	signoff run $(ECO3_CONFIG) -j $(or $(CI_THREADS),$(THREADS)) --only lock,design,bench --out $(BUILD)/signoff-eco3-bench
