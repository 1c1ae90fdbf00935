SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8

.PHONY: signoff

# the whole sign-off from the final layout, then the project's own checks; both always run
signoff:
	@$(MAKE) --no-print-directory final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_STAGE=final || status=1; \
	exit $$status
