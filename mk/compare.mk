# release 1.3 against release 1.2: the rebuilt base against the committed fingerprint of release 1.2's final
# layout, the GDS of both layer by layer by shapes, and the per-endpoint slack of both sign-off runs
COMPARE_DIR ?= $(BUILD)/checks-eco3
COMPARE_JOBS ?= 4
KIT_LAYERS = --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp --technology $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: fingerprint-eco2 check-fingerprint check-fingerprint-selftest compare-gds compare-gds-selftest \
  compare-slack compare-slack-selftest compare-selftests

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

# every layer that is not a routing metal or via from M1 up must be equal, and the changed ones are the fix's masks
GDS_BASE ?= $(BUILD)/eco2/final/$(DESIGN).gds
GDS_NEW ?= $(BUILD)/eco3/final/$(DESIGN).gds
GDS_DIR := $(COMPARE_DIR)/compare-gds
# the GDS merge writes the DEF's placement blockages (the macros' halos) on 31/0, which the kit's map leaves
# unnamed, so it is named here and compared as a base layer
GDS_DECLARED ?= 31/0=PLACEMENT_BLK

# base, new, report, declared layers
define compare_gds
$(PYTHON_EXE) scripts/compare_gds.py $(1) $(2) $(KIT_LAYERS) $(addprefix --declare ,$(4)) --report $(3) \
  --jobs $(COMPARE_JOBS)
endef

compare-gds:
	@mkdir -p $(GDS_DIR)
	@$(call compare_gds,$(GDS_BASE),$(GDS_NEW),$(GDS_DIR)/report.txt,$(GDS_DECLARED))

# the base passes against itself with its cells renamed and reordered (no mask) and with one box more on M3 (M3 as
# the mask set), and fails with one spare moved by a site or with a layer that neither the map nor the
# declarations name
compare-gds-selftest:
	@test -f $(GDS_BASE) || { echo "$@: FAIL no GDS $(GDS_BASE)"; exit 1; }
	@rm -rf $(GDS_DIR)-selftest && mkdir -p $(GDS_DIR)-selftest
	@$(PYTHON_EXE) scripts/alter_layout.py rename $(GDS_BASE) $(GDS_DIR)-selftest/renamed.gds
	@$(PYTHON_EXE) scripts/alter_layout.py metal --layer 30/0 --box 100 100 100.018 101 $(GDS_BASE) \
	  $(GDS_DIR)-selftest/metal.gds
	@$(PYTHON_EXE) scripts/alter_layout.py move --instance $(MOVED_SPARE) \
	  --def $(dir $(GDS_BASE))$(DESIGN).def $(GDS_DIR)-selftest/moved.def --gds $(GDS_BASE) $(GDS_DIR)-selftest/moved.gds
	@python3 scripts/expect_verdict.py --name $@ --check compare-gds --expect PASS \
	  --reason '; no metal or via layer changed$$' --log $(GDS_DIR)-selftest/renamed.log -- \
	  $(call compare_gds,$(GDS_BASE),$(GDS_DIR)-selftest/renamed.gds,$(GDS_DIR)-selftest/renamed.txt,$(GDS_DECLARED))
	@python3 scripts/expect_verdict.py --name $@ --check compare-gds --expect PASS \
	  --reason '; mask set M3 \(1 layer changed: 30/0 M3 drawing \+1 shapes\)$$' --log $(GDS_DIR)-selftest/metal.log -- \
	  $(call compare_gds,$(GDS_BASE),$(GDS_DIR)-selftest/metal.gds,$(GDS_DIR)-selftest/metal.txt,$(GDS_DECLARED))
	@python3 scripts/expect_verdict.py --name $@ --check compare-gds --reason '^[0-9]+ base layers? differs?: ' \
	  --log $(GDS_DIR)-selftest/moved.log -- \
	  $(call compare_gds,$(GDS_BASE),$(GDS_DIR)-selftest/moved.gds,$(GDS_DIR)-selftest/moved.txt,$(GDS_DECLARED))
	@python3 scripts/expect_verdict.py --name $@ --check compare-gds --reason "^1 layer not in the kit's layer map: 31/0 " \
	  --log $(GDS_DIR)-selftest/undeclared.log -- \
	  $(call compare_gds,$(GDS_BASE),$(GDS_BASE),$(GDS_DIR)-selftest/undeclared.txt,)
	@rm -f $(GDS_DIR)-selftest/*.gds $(GDS_DIR)-selftest/*.def

# per-endpoint slack of two sign-off output folders: setup at SS and hold at FF in func, bist and shift
SLACK_BASE ?= $(BUILD)/signoff/$(DESIGN)_eco2
SLACK_NEW ?= $(BUILD)/signoff/$(DESIGN)_eco3
SLACK_DIR := $(COMPARE_DIR)/compare-slack

compare-slack:
	@python3 scripts/compare_slack.py $(SLACK_BASE) $(SLACK_NEW) --report $(SLACK_DIR)/report.txt

# the base passes against itself and fails against copies with one endpoint under 50 ps made 2 ps worse, with one
# endpoint gone or with one slack unreadable
compare-slack-selftest:
	@rm -rf $(SLACK_DIR)-selftest && mkdir -p $(SLACK_DIR)-selftest
	@python3 scripts/expect_verdict.py --name $@ --check compare-slack --expect PASS \
	  --reason ', largest loss \+0\.000 ps at ' --log $(SLACK_DIR)-selftest/itself.log -- \
	  python3 scripts/compare_slack.py $(SLACK_BASE) $(SLACK_BASE)
	@python3 scripts/doctor_timing_report.py $(SLACK_BASE) $(SLACK_DIR)-selftest/worse --fault worse --worse-ps 2
	@python3 scripts/doctor_timing_report.py $(SLACK_BASE) $(SLACK_DIR)-selftest/missing --fault missing \
	  --mode bist --corner FF --side min
	@python3 scripts/doctor_timing_report.py $(SLACK_BASE) $(SLACK_DIR)-selftest/unparsed --fault unparsed \
	  --mode shift --corner FF --side min
	@python3 scripts/expect_verdict.py --name $@ --check compare-slack \
	  --reason '^1 endpoint under 50 ps loses more than 1 ps: func setup SS \S+ lost 2\.000 ps$$' \
	  --log $(SLACK_DIR)-selftest/worse.log -- python3 scripts/compare_slack.py $(SLACK_BASE) $(SLACK_DIR)-selftest/worse
	@python3 scripts/expect_verdict.py --name $@ --check compare-slack \
	  --reason '^1 endpoint missing in the new run: bist hold FF ' \
	  --log $(SLACK_DIR)-selftest/missing.log -- python3 scripts/compare_slack.py $(SLACK_BASE) $(SLACK_DIR)-selftest/missing
	@python3 scripts/expect_verdict.py --name $@ --check compare-slack --reason "sta.tsv:[0-9]+: unparsed slack 'n/a'$$" \
	  --log $(SLACK_DIR)-selftest/unparsed.log -- \
	  python3 scripts/compare_slack.py $(SLACK_BASE) $(SLACK_DIR)-selftest/unparsed

# the three comparisons' self-tests, which need release 1.2's layout and sign-off reports
compare-selftests:
	@passed=0; failed=0; \
	for target in check-fingerprint-selftest compare-gds-selftest compare-slack-selftest; do \
	  if $(MAKE) -s $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
