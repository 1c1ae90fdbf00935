include tools/eco.mk

# release 1.1: the first-failure record of the memory BIST, made as a functional change on the final layout of
# release 1.0; rtl/ and tb/ stay as released and the first patch pair is applied to copies of them
ECO1_DIR := $(BUILD)/eco1
ECO1_SOURCES := $(ECO1_DIR)/src
ECO1_PATCHES := eco/01-rtl.patch eco/02-bench.patch
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SOURCES)/rtl/%,$(RTL))
ECO1_START ?= $(BUILD)/final/$(DESIGN).odb
ECO1_CONFIG := signoff/$(DESIGN)_eco1.toml

.PHONY: eco1-sources eco1-synth eco1-stage eco1 eco1-reports eco1-bench equiv-eco1

$(ECO1_SOURCES)/inputs.sha: $(RTL) $(sort $(wildcard tb/*.sv tb/*.svh tb/*.f tb/*.sh tb/*.txt tb/models/*.sv tb/cells/*.sv)) \
  $(ECO1_PATCHES) FORCE
	@scripts/stage_hash $@ "" $(filter-out FORCE,$^)

$(ECO1_SOURCES)/applied: $(ECO1_SOURCES)/inputs.sha
	@rm -rf $(ECO1_SOURCES)/rtl $(ECO1_SOURCES)/tb
	@cp -r rtl tb $(ECO1_SOURCES)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SOURCES) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "eco1: $(words $(ECO1_PATCHES)) patches applied" | tee $@

eco1-sources: $(ECO1_SOURCES)/applied

$(ECO1_RTL): $(ECO1_SOURCES)/applied

# the patched RTL is synthesized whole, with the same script and constraints as release 1.0
$(ECO1_DIR)/synth/inputs.sha: $(ECO1_SOURCES)/applied $(CONSTRAINTS) FORCE
	@scripts/stage_hash $@ "$(SYNTH_SDC) $(SLOW_CELL_LIBS) $(MACRO_LIBS)" $(ECO1_RTL) $(CONSTRAINTS) $(SYNTHESIS_INPUTS)

$(ECO1_DIR)/synth/$(DESIGN).v: $(ECO1_DIR)/synth/inputs.sha
	$(call synthesize,$(ECO1_DIR)/synth,$(ECO1_RTL),$(SYNTH_SDC))

eco1-synth: $(ECO1_DIR)/synth/$(DESIGN).v

# fan-in cones of the new registers and of the released registers whose logic changed
ECO1_CHANGED := u_regs.reg_rdata*

$(ECO1_DIR)/cones.tcl: $(ECO1_DIR)/synth/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v scripts/eco_cones.py
	python3 scripts/eco_cones.py --netlist $< --old $(BUILD)/synth/$(DESIGN).v \
	  $(addprefix --changed ,$(ECO1_CHANGED)) --out $@

# the ECO stage on the routed database: cones in, dead gates out, new cells legalized with the rest locked,
# clock leaves and scan chains joined, changed nets routed again, fill
$(ECO1_DIR)/final/inputs.sha: $(ECO1_START) $(ECO1_DIR)/cones.tcl flow/eco1.tcl $(LAYOUT_COMMON) tools/eco.mk FORCE
	@scripts/stage_hash $@ "$(LAYOUT_SDC) $(CELL_LEFS) $(MACRO_LEFS)" $(filter-out FORCE,$^) $(LAYOUT_INPUTS)

$(ECO1_DIR)/final/$(DESIGN).odb: export ECO1_START := $(ECO1_START)
$(ECO1_DIR)/final/$(DESIGN).odb: export ECO1_CONES := $(ECO1_DIR)/cones.tcl
$(ECO1_DIR)/final/$(DESIGN).odb: export ECO1_OUT := $(ECO1_DIR)/final
$(ECO1_DIR)/final/$(DESIGN).odb: $(ECO1_DIR)/final/inputs.sha
	@echo "layout: eco1"
	@mkdir -p $(ECO1_DIR)/final
	$(call layout_run,flow/eco1.tcl,$(ECO1_DIR)/final/eco1.log)

$(ECO1_DIR)/final/$(DESIGN).gds: $(ECO1_DIR)/final/$(DESIGN).odb scripts/merge_gds.py
	$(call merge_gds,$(ECO1_DIR)/final,$@)

$(ECO1_DIR)/final/$(DESIGN).png: $(ECO1_DIR)/final/$(DESIGN).odb scripts/layout_image.tcl
	$(call layout_image,$(ECO1_DIR)/final,$@)

eco1-stage: $(ECO1_DIR)/final/$(DESIGN).odb

eco1: $(ECO1_DIR)/final/$(DESIGN).gds $(ECO1_DIR)/final/$(DESIGN).png

# router violations and negative slack of the ECO stage, unless signoff/pending names them for the ECO
eco1-reports: $(ECO1_DIR)/final/$(DESIGN).odb
	python3 scripts/check_flow_reports.py --build $(BUILD) --design $(DESIGN) --stages eco1/final --last eco1/final \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --pending signoff/pending --name $(DESIGN)_eco1

# sign-off's lock, design and bench checks on the patched sources
eco1-bench: $(ECO1_SOURCES)/applied
	signoff run $(ECO1_CONFIG) -j $(or $(CI_THREADS),$(THREADS)) --only lock,design,bench --out $(BUILD)/signoff-eco1-bench

# equivalence of the ECO's netlist with the patched RTL
equiv-eco1: $(ECO1_DIR)/final/$(DESIGN).odb
	@$(MAKE) --no-print-directory equiv EQUIV_STAGE=eco1/final EQUIV_RTL="$(ECO1_RTL)" \
	  EQUIV_HINTS=$(ECO1_DIR)/synth/stages EQUIV_DIR=$(BUILD)/equiv-eco1
