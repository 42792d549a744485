# ----------------------------------------------------------------------------
# ci.mk : checks run on every landing
# ----------------------------------------------------------------------------

CI_OUT     := $(BUILD)/ci
CI_JOBS    ?= 6

.PHONY: ci ci-function ci-slice ci-top ci-xcheck

# Function checks
ci-function:
	signoff run signoff/vbw_top.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/function

# Slice through placement and views, floorplan check, early sign-off
ci-slice:
	$(MAKE) slice-views
	$(MAKE) slice-check slice-check-fault
	signoff run signoff/vbw_slice.toml --early $(SLICE_PLACED) --out $(CI_OUT)/early_slice

# Top early sign-off on its synthesized netlist
ci-top:
	$(MAKE) top-early-input
	signoff run signoff/vbw_top.toml --early $(TOP_EARLY_INPUT) -D slice_views=$(SLICE_DIR) --out $(CI_OUT)/early_top

# Four-state reset check, latency check, packer proof, and their bad-input runs
ci-xcheck:
	$(MAKE) xcheck xcheck-fault latency latency-fault formal-packer formal-packer-fault

# The function checks run beside the flow, each with its own threads.
ci:
	@mkdir -p $(CI_OUT)
	@( $(MAKE) ci-function > $(CI_OUT)/function.log 2>&1; echo $$? > $(CI_OUT)/function.rc ) & \
	passed=0; failed=0; \
	for step in ci-slice ci-top ci-xcheck; do \
	  if $(MAKE) $$step; then passed=$$((passed+1)); echo "ci: $$step passed"; \
	  else failed=$$((failed+1)); echo "ci: $$step FAILED"; fi; \
	done; \
	wait; \
	cat $(CI_OUT)/function.log; \
	if [ "$$(cat $(CI_OUT)/function.rc)" = 0 ]; then passed=$$((passed+1)); echo "ci: ci-function passed"; \
	else failed=$$((failed+1)); echo "ci: ci-function FAILED"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
