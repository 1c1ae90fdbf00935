# a layout script with its own log: script, log
define layout_run
@laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }
@grep -h '^figures:\|^eco:' $(2) || true
endef
