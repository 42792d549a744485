# ----------------------------------------------------------------------------
# scan.mk : scan shift simulation of the routed netlists
# ----------------------------------------------------------------------------

BUILD              ?= build
SCAN_DIR           := $(BUILD)/scan
SCAN_SLICE_NETLIST ?= $(BUILD)/vbw_slice/6_final.v
SCAN_TOP_NETLIST   ?= $(BUILD)/vbw_top/6_final.v
SCAN_THREADS       ?= 2
SCAN_SIM           := python3 tests/scan/scan_sim.py

.PHONY: scan-sim scan-sim-slice scan-sim-top scan-sim-fault

scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice:
	@mkdir -p $(SCAN_DIR)
	$(SCAN_SIM) check --level slice --out $(SCAN_DIR)/slice --threads $(SCAN_THREADS) \
	  $(SCAN_SLICE_NETLIST) 2>&1 | tee $(SCAN_DIR)/slice.txt; test $${PIPESTATUS[0]} -eq 0

# The top links the slice netlist, so chains 0 to 31 run through the slices
scan-sim-top:
	@mkdir -p $(SCAN_DIR)
	$(SCAN_SIM) check --level top --out $(SCAN_DIR)/top --threads $(SCAN_THREADS) \
	  $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) 2>&1 | tee $(SCAN_DIR)/top.txt; test $${PIPESTATUS[0]} -eq 0

# The damaged copy has the scan inputs of the middle flops of chains 1 and 2
# swapped. The check passes here only when the shift of chain 1 fits no
# delay and the trace finds chain 1 starting at scan_in[2].
scan-sim-fault:
	@mkdir -p $(SCAN_DIR)/fault
	$(SCAN_SIM) damage --level slice --chains 1 2 --out $(SCAN_DIR)/fault/vbw_slice.v $(SCAN_SLICE_NETLIST)
	if $(SCAN_SIM) check --level slice --out $(SCAN_DIR)/fault --threads $(SCAN_THREADS) \
	     $(SCAN_DIR)/fault/vbw_slice.v > $(SCAN_DIR)/fault/result.txt 2>&1; then \
	  cat $(SCAN_DIR)/fault/result.txt; \
	  echo "scan-sim-fault: FAIL, damaged netlist passed"; exit 1; fi
	cat $(SCAN_DIR)/fault/result.txt
	grep -q -E '^scan_in\[1\] +scan_out\[1\] .* 0 fits +FAIL$$' $(SCAN_DIR)/fault/result.txt || \
	  { echo "scan-sim-fault: FAIL, the shift of chain 1 was not rejected"; exit 1; }
	grep -q -F 'scan-sim: FAIL scan_out[1]: starts at scan_in[2]' $(SCAN_DIR)/fault/result.txt || \
	  { echo "scan-sim-fault: FAIL, the trace did not name the crossed chains"; exit 1; }
	@echo "scan-sim-fault: PASS, damaged netlist rejected"
