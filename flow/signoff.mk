# ----------------------------------------------------------------------------
# signoff.mk : full rebuild and sign-off of every level
# ----------------------------------------------------------------------------

# The top's configuration reads the slice's report from build/signoff, so the
# sign-off runs keep that folder whatever BUILD is.
SIGNOFF_OUT   := build/signoff
SIGNOFF_LOGS  := $(SIGNOFF_OUT)/logs
SIGNOFF_LOCKS := $(SIGNOFF_OUT)/locks
SIGNOFF_TIMES := $(SIGNOFF_LOGS)/stages.csv
SIGNOFF_JOBS  ?= 4
# The whole run's sign-off runs are release runs: nothing may be open, and
# the figures must lie within 2% of runs/signoff.csv. A release can't write
# the record (SIGNOFF ERROR with --record), so a configuration with no row
# in runs/signoff.csv yet would run with --record instead
# (SIGNOFF_FLAGS_NAME=--record), and its release run follow once its figures
# are committed. All four configurations have their rows (the ECO top's from
# make_signoff_04), so every run is a release run.
SIGNOFF_FLAGS ?= --release
SIGNOFF_LIST  := $(wildcard signoff/pending)

.PHONY: signoff signoff-start signoff-stages signoff-summary signoff-slice signoff-top top-layout top-bumps

# ----------------------------------------------------------------------------
# Top layout and bump feed points
# ----------------------------------------------------------------------------

# The finished top without its GDS, which waits for the slice's
top-layout: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef

top-bumps: $(TOP_DIR)/6_final.odb
	BUMPS_DB=$< BUMPS_OUT=signoff/vbw_top_bumps.toml \
	  openroad -no_init -no_splash -threads 1 -exit $(TOP_SCRIPTS)/bumps.tcl

# ----------------------------------------------------------------------------
# Sign-off runs, slice first
# ----------------------------------------------------------------------------

signoff-slice:
	signoff run signoff/vbw_slice.toml $(or $(SIGNOFF_FLAGS_vbw_slice),$(SIGNOFF_FLAGS)) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/vbw_slice

signoff-top:
	signoff run signoff/vbw_top.toml $(or $(SIGNOFF_FLAGS_vbw_top),$(SIGNOFF_FLAGS)) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/vbw_top

# ----------------------------------------------------------------------------
# Stages of the whole run
# ----------------------------------------------------------------------------

SIGNOFF_STEPS := slice-final slice-final-views top-layout top-final top-views top-bumps \
                 signoff-slice signoff-top check-flat-SS check-flat-FF check-insertion-eco check-slvt check-hold \
                 check-utilization check-channel check-clock-pins scan-sim-slice scan-sim-top xcheck latency \
                 eco-slice eco-slice-checks signoff-slice-eco eco-top eco-top-checks eco-own-checks signoff-top-eco handoff

# Thread counts are pinned here, not taken from the machine, because the
# placer, router and repair repeat a result only at the same count. The
# slice keeps the 8 threads that built its committed views, or the rebuilt
# check of its sign-off fails. A stage whose database is missing builds it
# (the ECO top's checks did in make_signoff_05), so it carries the count too.
SIGNOFF_GOAL_slice-final       := slice-final THREADS=8
SIGNOFF_GOAL_slice-final-views := slice-final-views THREADS=8
SIGNOFF_GOAL_top-layout        := top-layout THREADS=14
SIGNOFF_GOAL_top-final         := top-final THREADS=14
SIGNOFF_GOAL_top-views         := top-views THREADS=14
SIGNOFF_GOAL_top-bumps         := top-bumps THREADS=14
SIGNOFF_GOAL_signoff-slice     := signoff-slice SIGNOFF_JOBS=7
SIGNOFF_GOAL_signoff-top       := signoff-top SIGNOFF_JOBS=8
SIGNOFF_GOAL_check-flat-SS     := check-flat-SS CHECKS_THREADS=2
SIGNOFF_GOAL_check-flat-FF     := check-flat-FF CHECKS_THREADS=2
SIGNOFF_GOAL_check-insertion-eco := check-insertion-eco CHECKS_THREADS=2
SIGNOFF_GOAL_check-slvt        := check-slvt CHECKS_THREADS=2
SIGNOFF_GOAL_check-hold        := check-hold CHECKS_THREADS=2
SIGNOFF_GOAL_check-utilization := check-utilization CHECKS_THREADS=2
SIGNOFF_GOAL_check-channel     := check-channel CHECKS_THREADS=2
SIGNOFF_GOAL_check-clock-pins  := check-clock-pins CHECKS_THREADS=2
SIGNOFF_GOAL_scan-sim-slice    := scan-sim-slice SCAN_THREADS=2
SIGNOFF_GOAL_scan-sim-top      := scan-sim-top SCAN_THREADS=2
SIGNOFF_GOAL_xcheck            := xcheck
SIGNOFF_GOAL_latency           := latency
SIGNOFF_GOAL_eco-slice         := eco-slice eco-slice-views THREADS=8
SIGNOFF_GOAL_eco-slice-checks  := eco-slice-banned eco-banned-fault
SIGNOFF_GOAL_signoff-slice-eco := signoff-slice-eco SIGNOFF_JOBS=7
SIGNOFF_GOAL_eco-top           := eco-top THREADS=14
SIGNOFF_GOAL_eco-top-checks    := eco-top-banned eco-top-banned-fault THREADS=14
SIGNOFF_GOAL_eco-own-checks    := eco-own-checks CHECKS_THREADS=2 SCAN_THREADS=2
SIGNOFF_GOAL_signoff-top-eco   := signoff-top-eco SIGNOFF_JOBS=8
SIGNOFF_GOAL_handoff           := handoff THREADS=8

# Stages whose output a stage reads. The top starts from the committed slice
# views, so only its GDS waits for the slice. The top's bumps, GDS and views
# follow one another, because each of their goals rewrites the same stamp
# files.
SIGNOFF_AFTER_slice-final-views := slice-final
SIGNOFF_AFTER_top-bumps         := top-layout
SIGNOFF_AFTER_top-final         := top-bumps slice-final
SIGNOFF_AFTER_top-views         := top-final
SIGNOFF_AFTER_check-slvt        := slice-final top-layout
SIGNOFF_AFTER_check-hold        := slice-final top-layout
SIGNOFF_AFTER_check-utilization := slice-final
SIGNOFF_AFTER_check-channel     := top-layout
SIGNOFF_AFTER_check-clock-pins  := top-layout
SIGNOFF_AFTER_scan-sim-slice    := slice-final
SIGNOFF_AFTER_scan-sim-top      := slice-final top-layout

# A top's sign-off reads its slice's report from the start: power and ir
# take each copy's power from it about 33 minutes into the run, and levels
# its verdict. A slice's run empties its folder when it starts, so the
# frozen top waits for the frozen slice's run to end, and the ECO top for
# the ECO slice's (make_signoff_05's frozen top failed power, ir and levels
# beside a slice run that had started 26 minutes after it).
SIGNOFF_AFTER_signoff-slice     := slice-final slice-final-views eco-slice
SIGNOFF_AFTER_signoff-slice-eco := eco-slice signoff-slice
SIGNOFF_AFTER_signoff-top       := signoff-slice top-final top-bumps eco-slice eco-top
SIGNOFF_AFTER_signoff-top-eco   := eco-top signoff-slice-eco signoff-top

# The kit-update ECO starts from the frozen databases of both levels. The
# memory plan, with peaks measured in make_signoff_03 to _05: the slice's ECO
# (its router 27.5 GB) runs beside the top's layout (37 GB together). After
# it the frozen slice's sign-off (about 17 GB, more while it compiles its
# gate-level benches) runs beside the top's ECO (12 GB). The ECO slice's and
# the frozen top's sign-off (the top's grows to about 20 GB) then run side by
# side (44 GB at most when the ECO slice's and the ECO top's ran together in
# make_signoff_04), and the ECO top's follows the frozen top's. The frozen
# top waits for the top's ECO as well, so that its router is not a third.
# The flat timing runs (9 GB each) and the own checks on the ECO databases
# wait until both slice runs have ended and then run one at a time under the
# timing lock beside one top sign-off. In make_signoff_05 a flat run beside
# the ECO top's router and the ECO slice's sign-off (47 GB) had the router
# killed for memory.
SIGNOFF_AFTER_eco-slice         := slice-final
SIGNOFF_AFTER_eco-slice-checks  := eco-slice
SIGNOFF_AFTER_eco-top           := eco-slice top-final
SIGNOFF_AFTER_eco-top-checks    := eco-top
SIGNOFF_AFTER_check-flat-SS     := slice-final top-layout eco-top signoff-slice-eco
SIGNOFF_AFTER_check-flat-FF     := slice-final top-layout eco-top signoff-slice-eco
SIGNOFF_AFTER_check-insertion-eco := slice-final top-layout eco-top signoff-slice-eco
SIGNOFF_AFTER_eco-own-checks    := eco-slice eco-top signoff-slice-eco
SIGNOFF_AFTER_handoff           := slice-final-views top-views eco-slice eco-top

# The slice's flow and both sign-off runs make the critical path. The other
# stages run at a lower priority and take the cores that those leave idle.
SIGNOFF_LOW := top-layout top-final top-views top-bumps check-flat-SS check-flat-FF check-insertion-eco check-slvt \
               check-hold check-utilization check-channel check-clock-pins scan-sim-slice scan-sim-top xcheck latency \
               eco-slice-checks eco-top-checks eco-own-checks handoff

# Stages that run one at a time: the flat timing runs and the own checks
# (about 9 GB each), the slice's ECO route (about 27 GB) and the frozen
# slice's sign-off. The top's first sign-off start in signoff_top_03 was
# killed for memory beside a flat timing run and a repair trial.
SIGNOFF_TIMING := check-flat-SS check-flat-FF check-insertion-eco top-views eco-slice eco-own-checks signoff-slice

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

$(foreach step,$(SIGNOFF_STEPS),$(eval $(SIGNOFF_LOGS)/$(step).stage: \
  $(foreach before,$(SIGNOFF_AFTER_$(step)),$(SIGNOFF_LOGS)/$(before).stage)))

signoff-start:
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_LOCKS)
	@rm -f $(SIGNOFF_LOGS)/*.stage
	@echo "stage,start,end,wall_s,exit,goal" > $(SIGNOFF_TIMES)

# A stage always ends with success here, so that every stage runs even when
# one that it reads has failed. Its exit status goes to its .stage file.
$(SIGNOFF_LOGS)/%.stage: signoff-start
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_LOCKS); \
	exec 9> $(SIGNOFF_LOCKS)/$(if $(filter $*,$(SIGNOFF_TIMING)),timing,$*).lock; flock 9; \
	echo "signoff: $* started"; \
	start=$$(date +%s); \
	$(if $(filter $*,$(SIGNOFF_LOW)),nice -n 10) $(MAKE) --no-print-directory $(SIGNOFF_GOAL_$*) \
	  > $(SIGNOFF_LOGS)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	echo "$*,$$(date -u -d @$$start +%FT%TZ),$$(date -u -d @$$end +%FT%TZ),$$((end - start)),$$status,$(SIGNOFF_GOAL_$*)" \
	  >> $(SIGNOFF_TIMES); \
	echo $$status > $@; \
	echo "signoff: $* ended with exit $$status after $$(((end - start) / 60)) min"

signoff-stages: $(foreach step,$(SIGNOFF_STEPS),$(SIGNOFF_LOGS)/$(step).stage)

# ----------------------------------------------------------------------------
# Whole run
# ----------------------------------------------------------------------------

# The stages run side by side as far as their order allows, with or without
# -j on the command line. A step is pending when its verdict is SIGNOFF OPEN,
# or when it fails and the pending list names it. A step with no exit status
# fails.
signoff:
	@begin=$$(date +%s); \
	$(MAKE) --no-print-directory -j signoff-stages || echo "signoff: the stage run stopped early"; \
	$(MAKE) --no-print-directory signoff-summary; status=$$?; \
	elapsed=$$(($$(date +%s) - begin)); \
	echo "signoff: whole run $$((elapsed / 3600)) h $$((elapsed % 3600 / 60)) min, stage times in $(SIGNOFF_TIMES)"; \
	exit $$status

signoff-summary:
	@passed=""; pending=""; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  status=$$(cat $(SIGNOFF_LOGS)/$$step.stage 2>/dev/null); \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$step.log 2>/dev/null | tail -n 1); \
	  listed=$$(cat $(SIGNOFF_LIST) /dev/null | grep -v '^ *#' | awk -v key=$$step '$$1 == key'); \
	  echo "signoff: $$step exit $${status:-none}$${verdict:+, $$verdict}"; \
	  case "$${status:-none}:$$verdict" in \
	    none:*)                   failed="$$failed $$step" ;; \
	    "0:" | "0:SIGNOFF PASS"*) passed="$$passed $$step" ;; \
	    "0:SIGNOFF OPEN"*)        pending="$$pending $$step" ;; \
	    *) if [ -n "$$listed" ]; then pending="$$pending $$step"; else failed="$$failed $$step"; fi ;; \
	  esac; \
	done; \
	echo; \
	echo "signoff: passed:$${passed:- none}"; \
	echo "signoff: pending:$${pending:- none}"; \
	echo "signoff: failed:$${failed:- none}"; \
	echo "signoff: logs in $(SIGNOFF_LOGS), reports in $(SIGNOFF_OUT)/vbw_slice, vbw_top, vbw_slice_eco and vbw_top_eco"; \
	echo; \
	echo "signoff: open items:"; \
	cat $(SIGNOFF_LIST) /dev/null | grep -v '^ *#' | grep . || echo "  none"; \
	if [ -z "$$failed$$pending" ]; then echo "signoff: signed off"; else echo "signoff: not signed off"; fi; \
	test -z "$$failed"
