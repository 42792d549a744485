# ----------------------------------------------------------------------------
# xcheck.mk : four-state check of the top-level control outputs
# ----------------------------------------------------------------------------

BUILD        ?= build
XCHECK_DIR   := $(BUILD)/xcheck
XCHECK_FAULT := $(XCHECK_DIR)/fault

.PHONY: xcheck xcheck-fault

xcheck:
	tests/xcheck/run.sh . $(XCHECK_DIR)

# The damaged copy has no reset on the rast_ready register, and the check
# passes here only when it names rast_ready as unknown.
xcheck-fault:
	rm -rf $(XCHECK_FAULT)
	mkdir -p $(XCHECK_FAULT)
	cp -r rtl $(XCHECK_FAULT)/rtl
	sed -i '/if (!rst_n) begin/,/end else begin/{/^ *rast_ready *<= 1.b0;$$/d}' $(XCHECK_FAULT)/rtl/top/vbw_rast_in.sv
	! cmp -s rtl/top/vbw_rast_in.sv $(XCHECK_FAULT)/rtl/top/vbw_rast_in.sv
	tests/xcheck/run.sh $(XCHECK_FAULT) $(XCHECK_FAULT) | tee $(XCHECK_FAULT)/result.txt; \
	if grep -q '^xcheck: FAIL rast_ready unknown' $(XCHECK_FAULT)/result.txt; then \
	  echo "xcheck-fault: PASS, damaged RTL rejected"; \
	else \
	  echo "xcheck-fault: FAIL, damaged RTL not rejected"; exit 1; \
	fi
