# ----------------------------------------------------------------------------
# formal.mk : packer retire proof and its fault run
# ----------------------------------------------------------------------------

BUILD        ?= build
SBY          ?= sby
FORMAL_DIR   := $(BUILD)/formal
FORMAL_SBY   := tests/formal/vbw_evict_packer.sby
FORMAL_ENTRY := s/^vbw_evict_packer_formal\.\\g_entry\[\([0-3]\)\]\.early_retire,ASSERT,

.PHONY: formal-packer formal-packer-fault

# The run passes only when sby reports PASS and the property of each of the
# four entries is listed as proved. A time-out, an error or an unknown result
# fails.
formal-packer:
	@command -v $(SBY) > /dev/null || { echo "formal-packer: FAIL, $(SBY) not found"; exit 1; }
	mkdir -p $(FORMAL_DIR)
	$(SBY) -f -d $(FORMAL_DIR)/packer $(FORMAL_SBY) proof > $(FORMAL_DIR)/packer.log 2>&1; \
	code=$$?; \
	grep -E 'summary: (Elapsed|engine)|DONE' $(FORMAL_DIR)/packer.log; \
	result=$$(cut -d ' ' -f 1 $(FORMAL_DIR)/packer/status 2> /dev/null); \
	proved=$$($(SBY) -d $(FORMAL_DIR)/packer --statusfmt csv | cut -d , -f 5,7,8 | \
	  sed -n '$(FORMAL_ENTRY)PASS$$/\1/p' | sort -u | paste -s -d ' ' -); \
	if [ $$code -eq 0 ] && [ "$$result" = PASS ] && [ "$$proved" = "0 1 2 3" ]; then \
	  echo "formal-packer: PASS, entries $$proved proved"; \
	else \
	  echo "formal-packer: FAIL, sby $$result (code $$code), entries proved: $$proved, see $(FORMAL_DIR)/packer.log"; exit 1; \
	fi

# The same proof with the count term dropped must fail, and only on the
# wrapper's property. A proof, an error or a failure of any other assertion
# fails this run.
formal-packer-fault:
	@command -v $(SBY) > /dev/null || { echo "formal-packer-fault: FAIL, $(SBY) not found"; exit 1; }
	mkdir -p $(FORMAL_DIR)
	$(SBY) -f -d $(FORMAL_DIR)/packer_fault $(FORMAL_SBY) fault > $(FORMAL_DIR)/packer_fault.log 2>&1; \
	code=$$?; \
	grep -E 'summary: (Elapsed|engine|  failed)|DONE' $(FORMAL_DIR)/packer_fault.log; \
	result=$$(cut -d ' ' -f 1 $(FORMAL_DIR)/packer_fault/status 2> /dev/null); \
	$(SBY) -d $(FORMAL_DIR)/packer_fault --statusfmt csv | cut -d , -f 5,7,8 | grep ',FAIL$$' > $(FORMAL_DIR)/packer_fault.csv; \
	failed=$$(sed -n '$(FORMAL_ENTRY)FAIL$$/\1/p' $(FORMAL_DIR)/packer_fault.csv | sort -u | paste -s -d ' ' -); \
	if [ $$code -eq 2 ] && [ "$$result" = FAIL ] && [ -n "$$failed" ] && \
	   [ $$(wc -l < $(FORMAL_DIR)/packer_fault.csv) -eq $$(echo $$failed | wc -w) ]; then \
	  echo "formal-packer-fault: PASS, property without the count term fails for entries $$failed"; \
	else \
	  echo "formal-packer-fault: FAIL, sby $$result (code $$code), failed entries: $$failed, see $(FORMAL_DIR)/packer_fault.log"; exit 1; \
	fi
