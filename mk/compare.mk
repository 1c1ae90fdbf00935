# release 1.3 against release 1.2: the rebuilt base against the committed fingerprint of release 1.2's final layout
COMPARE_DIR ?= $(BUILD)/checks-eco3
COMPARE_JOBS ?= 4
KIT_LAYERS = --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp --technology $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: fingerprint-eco2 check-fingerprint check-fingerprint-selftest

# fingerprint of a final layout folder (DEF, GDS, spare list)
FINGERPRINT ?= eco/release-1.2.fingerprint.toml
FINGERPRINT_LAYOUT ?= $(BUILD)/eco2/final
FINGERPRINT_OUT ?= $(FINGERPRINT_LAYOUT)/fingerprint.toml
FINGERPRINT_SOURCE ?= $(FINGERPRINT_LAYOUT)
FINGERPRINT_DIR := $(COMPARE_DIR)/fingerprint-selftest
MOVED_SPARE ?= spare_0_aoi0

# layout folder, fingerprint file
define check_fingerprint
$(PYTHON_EXE) scripts/layout_fingerprint.py check $(1) $(2) --design $(DESIGN) $(KIT_LAYERS) --jobs $(COMPARE_JOBS)
endef

fingerprint-eco2:
	$(PYTHON_EXE) scripts/layout_fingerprint.py write $(FINGERPRINT_LAYOUT) $(FINGERPRINT_OUT) --design $(DESIGN) \
	  --source "$(FINGERPRINT_SOURCE)" $(KIT_LAYERS) --jobs $(COMPARE_JOBS)

check-fingerprint:
	@$(call check_fingerprint,$(FINGERPRINT_LAYOUT),$(FINGERPRINT))

# the rebuilt base passes, also with its GDS cells renamed and reordered, and fails with one spare moved by a site
# in the DEF and the GDS or without its spare list
check-fingerprint-selftest:
	@test -f $(FINGERPRINT_LAYOUT)/$(DESIGN).gds || { echo "$@: FAIL no layout $(FINGERPRINT_LAYOUT)"; exit 1; }
	@rm -rf $(FINGERPRINT_DIR) && mkdir -p $(FINGERPRINT_DIR)/renamed $(FINGERPRINT_DIR)/moved $(FINGERPRINT_DIR)/no-spares
	@$(PYTHON_EXE) scripts/alter_layout.py rename $(FINGERPRINT_LAYOUT)/$(DESIGN).gds $(FINGERPRINT_DIR)/renamed/$(DESIGN).gds
	@ln -s $(abspath $(FINGERPRINT_LAYOUT))/$(DESIGN).def $(abspath $(FINGERPRINT_LAYOUT))/spares.csv $(FINGERPRINT_DIR)/renamed/
	@$(PYTHON_EXE) scripts/alter_layout.py move --instance $(MOVED_SPARE) \
	  --def $(FINGERPRINT_LAYOUT)/$(DESIGN).def $(FINGERPRINT_DIR)/moved/$(DESIGN).def \
	  --gds $(FINGERPRINT_LAYOUT)/$(DESIGN).gds $(FINGERPRINT_DIR)/moved/$(DESIGN).gds
	@ln -s $(abspath $(FINGERPRINT_LAYOUT))/spares.csv $(FINGERPRINT_DIR)/moved/
	@ln -s $(abspath $(FINGERPRINT_LAYOUT))/$(DESIGN).def $(abspath $(FINGERPRINT_LAYOUT))/$(DESIGN).gds \
	  $(FINGERPRINT_DIR)/no-spares/
	@python3 scripts/expect_verdict.py --name $@ --check check-fingerprint --expect PASS \
	  --log $(FINGERPRINT_DIR)/base.log -- $(call check_fingerprint,$(FINGERPRINT_LAYOUT),$(FINGERPRINT))
	@python3 scripts/expect_verdict.py --name $@ --check check-fingerprint --expect PASS \
	  --log $(FINGERPRINT_DIR)/renamed.log -- $(call check_fingerprint,$(FINGERPRINT_DIR)/renamed,$(FINGERPRINT))
	@python3 scripts/expect_verdict.py --name $@ --check check-fingerprint \
	  --reason '^[0-9]+ differences from \S+: placement differs \([0-9]+ cells, fingerprint [0-9]+\); gds layer [0-9]+/[0-9]+ .* shapes differ' \
	  --log $(FINGERPRINT_DIR)/moved.log -- $(call check_fingerprint,$(FINGERPRINT_DIR)/moved,$(FINGERPRINT))
	@python3 scripts/expect_verdict.py --name $@ --check check-fingerprint --reason '^no spares file ' \
	  --log $(FINGERPRINT_DIR)/no-spares.log -- $(call check_fingerprint,$(FINGERPRINT_DIR)/no-spares,$(FINGERPRINT))
	@rm -f $(FINGERPRINT_DIR)/*/$(DESIGN).gds $(FINGERPRINT_DIR)/moved/$(DESIGN).def
