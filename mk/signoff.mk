SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8
SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)

.PHONY: signoff

# the whole sign-off from the final layout, then the project's own checks, the macro paths timed with
# sign-off's extracted parasitics at the slow corner; both always run
signoff:
	@$(MAKE) --no-print-directory final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_STAGE=final MACRO_SLACK_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef || status=1; \
	exit $$status
