# ----------------------------------------------------------------------------
# latency.mk : slice record write latency and its damaged-RTL run
# ----------------------------------------------------------------------------

BUILD         ?= build
LATENCY_DIR   := $(BUILD)/latency
LATENCY_FAULT := $(LATENCY_DIR)/fault

.PHONY: latency latency-fault

latency:
	tests/latency/run.sh . $(LATENCY_DIR)

# The damaged copy delays the record write by three register stages at the
# macro pins, which makes an uncontended hit 18 cycles. The run passes here
# only when the observer rejects that figure.
latency-fault:
	rm -rf $(LATENCY_FAULT)
	mkdir -p $(LATENCY_FAULT)
	cp -r rtl $(LATENCY_FAULT)/rtl
	sed -i -f tests/latency/late_write.sed $(LATENCY_FAULT)/rtl/slice/vbw_sram_256x128.sv
	! cmp -s rtl/slice/vbw_sram_256x128.sv $(LATENCY_FAULT)/rtl/slice/vbw_sram_256x128.sv
	tests/latency/run.sh $(LATENCY_FAULT) $(LATENCY_FAULT) | tee $(LATENCY_FAULT)/result.txt; \
	if grep -q '^latency: FAIL maximum latency' $(LATENCY_FAULT)/result.txt; then \
	  echo "latency-fault: PASS, damaged RTL rejected"; \
	else \
	  echo "latency-fault: FAIL, damaged RTL not rejected"; exit 1; \
	fi
