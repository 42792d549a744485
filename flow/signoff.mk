# ----------------------------------------------------------------------------
# signoff.mk : full rebuild and sign-off of every level
# ----------------------------------------------------------------------------

# The top's configuration reads the slice's report from build/signoff, so the
# sign-off runs keep that folder whatever BUILD is.
SIGNOFF_OUT   := build/signoff
SIGNOFF_LOGS  := $(SIGNOFF_OUT)/logs
SIGNOFF_JOBS  ?= 4
SIGNOFF_LIST  := $(wildcard signoff/pending)
SIGNOFF_STEPS := slice-final slice-final-views top-final top-views top-bumps signoff-slice signoff-top \
                 check-flat-SS check-flat-FF check-slvt check-hold check-utilization check-channel \
                 scan-sim-slice scan-sim-top xcheck latency

.PHONY: signoff signoff-slice signoff-top top-bumps

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

top-bumps: $(TOP_DIR)/6_final.odb
	BUMPS_DB=$< BUMPS_OUT=signoff/vbw_top_bumps.toml \
	  openroad -no_init -no_splash -threads 1 -exit $(TOP_SCRIPTS)/bumps.tcl

# ----------------------------------------------------------------------------
# Sign-off runs, slice first
# ----------------------------------------------------------------------------

signoff-slice:
	signoff run signoff/vbw_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/vbw_slice

signoff-top:
	signoff run signoff/vbw_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/vbw_top

# ----------------------------------------------------------------------------
# Whole run
# ----------------------------------------------------------------------------

# Every step runs even when an earlier one fails. A step is pending when its
# verdict is SIGNOFF OPEN, or when it fails and the pending list names it.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@passed=""; pending=""; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; status=$$?; \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$step.log | tail -n 1); \
	  listed=$$(cat $(SIGNOFF_LIST) /dev/null | grep -v '^ *#' | awk -v key=$$step '$$1 == key'); \
	  [ -n "$$verdict" ] && echo "  $$verdict"; \
	  case "$$status:$$verdict" in \
	    "0:" | "0:SIGNOFF PASS"*) passed="$$passed $$step" ;; \
	    "0:SIGNOFF OPEN"*)        pending="$$pending $$step" ;; \
	    *) if [ -n "$$listed" ]; then pending="$$pending $$step"; else failed="$$failed $$step"; fi ;; \
	  esac; \
	done; \
	echo; \
	echo "signoff: passed:$${passed:- none}"; \
	echo "signoff: pending:$${pending:- none}"; \
	echo "signoff: failed:$${failed:- none}"; \
	echo "signoff: logs in $(SIGNOFF_LOGS), reports in $(SIGNOFF_OUT)/vbw_slice and $(SIGNOFF_OUT)/vbw_top"; \
	echo; \
	echo "signoff: open items:"; \
	cat $(SIGNOFF_LIST) /dev/null | grep -v '^ *#' | grep . || echo "  none"; \
	if [ -z "$$failed$$pending" ]; then echo "signoff: signed off"; else echo "signoff: not signed off"; fi; \
	test -z "$$failed"
