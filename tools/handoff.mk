# a hand-off script on the final database: script, log. It stands apart from tools/flow.mk, whose content
# the layout stages hash, so the hand-off never starts the layout again.
define layout_handoff
laypnr -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef
