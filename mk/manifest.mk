# release inputs and their check
RELEASE_INPUTS := eco/release-inputs.sha256
RELEASE_INPUTS_SELFTEST_DIR := $(BUILD)/checks/release-inputs-selftest
RELEASE_INPUTS_CHANGED := flow/floorplan.tcl
RELEASE_INPUTS_DELETED := constraints/func.sdc

# a renewal names its trace (strace -f -qq -e trace=open,openat,execve of make final eco1 eco2 eco3 in a clean
# checkout of MANIFEST_COMMIT at MANIFEST_TRACE_ROOT) and the run it belongs to
MANIFEST_TRACE ?=
MANIFEST_TRACE_ROOT ?=
MANIFEST_COMMIT ?=
MANIFEST_RUN ?=

manifest_setting = $(or $($(1)),$(error release-manifest needs $(1)))

.PHONY: release-manifest check-release-inputs check-release-inputs-selftest

release-manifest:
	python3 scripts/release_manifest.py --trace $(call manifest_setting,MANIFEST_TRACE) \
	  --trace-root $(call manifest_setting,MANIFEST_TRACE_ROOT) --commit $(call manifest_setting,MANIFEST_COMMIT) \
	  --run "$(call manifest_setting,MANIFEST_RUN)" --out $(RELEASE_INPUTS)

check-release-inputs:
	python3 scripts/release_manifest.py --check --manifest $(RELEASE_INPUTS)

# a copy of the listed files passes; with one byte of one file changed and another file deleted it fails and names
# exactly those two, and an empty or absent manifest fails too
check-release-inputs-selftest:
	rm -rf $(RELEASE_INPUTS_SELFTEST_DIR)
	mkdir -p $(RELEASE_INPUTS_SELFTEST_DIR)/copy
	sed -n 's/^[0-9a-f]\{64\}  //p' $(RELEASE_INPUTS) | xargs cp --parents -t $(RELEASE_INPUTS_SELFTEST_DIR)/copy
	grep -qx '[0-9a-f]\{64\}  $(RELEASE_INPUTS_CHANGED)' $(RELEASE_INPUTS)
	grep -qx '[0-9a-f]\{64\}  $(RELEASE_INPUTS_DELETED)' $(RELEASE_INPUTS)

	python3 scripts/release_manifest.py --check --manifest $(RELEASE_INPUTS) --root $(RELEASE_INPUTS_SELFTEST_DIR)/copy \
	  > $(RELEASE_INPUTS_SELFTEST_DIR)/unchanged.log 2>&1 || { cat $(RELEASE_INPUTS_SELFTEST_DIR)/unchanged.log; exit 1; }
	tail -1 $(RELEASE_INPUTS_SELFTEST_DIR)/unchanged.log | grep -x '[1-9][0-9]* files, 0 differ'

	printf '\001' | dd of=$(RELEASE_INPUTS_SELFTEST_DIR)/copy/$(RELEASE_INPUTS_CHANGED) bs=1 count=1 conv=notrunc status=none
	rm $(RELEASE_INPUTS_SELFTEST_DIR)/copy/$(RELEASE_INPUTS_DELETED)
	if python3 scripts/release_manifest.py --check --manifest $(RELEASE_INPUTS) --root $(RELEASE_INPUTS_SELFTEST_DIR)/copy \
	  > $(RELEASE_INPUTS_SELFTEST_DIR)/changed.log 2>&1; then \
	  cat $(RELEASE_INPUTS_SELFTEST_DIR)/changed.log; echo "check-release-inputs passed a changed and a deleted file"; exit 1; \
	fi
	cat $(RELEASE_INPUTS_SELFTEST_DIR)/changed.log
	printf '%s\n' 'FAIL changed: $(RELEASE_INPUTS_CHANGED)' 'FAIL missing: $(RELEASE_INPUTS_DELETED)' | sort \
	  > $(RELEASE_INPUTS_SELFTEST_DIR)/expected.txt
	grep '^FAIL' $(RELEASE_INPUTS_SELFTEST_DIR)/changed.log | sort | diff $(RELEASE_INPUTS_SELFTEST_DIR)/expected.txt -
	tail -1 $(RELEASE_INPUTS_SELFTEST_DIR)/changed.log | grep -x '[1-9][0-9]* files, 2 differ'

	: > $(RELEASE_INPUTS_SELFTEST_DIR)/empty.sha256
	if python3 scripts/release_manifest.py --check --manifest $(RELEASE_INPUTS_SELFTEST_DIR)/empty.sha256 \
	  --root $(RELEASE_INPUTS_SELFTEST_DIR)/copy > $(RELEASE_INPUTS_SELFTEST_DIR)/empty.log 2>&1; then \
	  echo "check-release-inputs passed an empty manifest"; exit 1; \
	fi
	grep -x 'FAIL .*empty.sha256 lists no file' $(RELEASE_INPUTS_SELFTEST_DIR)/empty.log
	if python3 scripts/release_manifest.py --check --manifest $(RELEASE_INPUTS_SELFTEST_DIR)/absent.sha256 \
	  --root $(RELEASE_INPUTS_SELFTEST_DIR)/copy > $(RELEASE_INPUTS_SELFTEST_DIR)/absent.log 2>&1; then \
	  echo "check-release-inputs passed without a manifest"; exit 1; \
	fi
	grep -x 'FAIL cannot read .*absent.sha256: .*' $(RELEASE_INPUTS_SELFTEST_DIR)/absent.log
	@echo "check-release-inputs fails on a changed or missing file and on an empty or absent manifest as it should"
