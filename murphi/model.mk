# ----------------------------------------------------------------------------
# model.mk : Murphi protocol model runs
# ----------------------------------------------------------------------------

MODEL_DIR     := $(BUILD)/murphi
MODELS        := vbw_messages vbw_pipeline
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_LIMIT   := 300
RUMUR_FLAGS   := --threads 2 --deadlock-detection stuck --colour off
MODEL_CFLAGS  := -O2 -mcx16

# Each mutant changes one constant and must fail with one of the given
# messages, dots standing for spaces and plus signs between alternatives.
# Two checker threads can reach different errors first.
MODEL_MUTANTS := \
  vbw_messages:MUTANT:1:fill.returned.a.stale.write+one.owner.of.a.tile \
  vbw_messages:MUTANT:2:sent.without.a.merge.entry+credits.conserved \
  vbw_pipeline:MUTANT:1:macro.accessed.twice+tile.read.another+tile.read.stale \
  vbw_pipeline:MUTANT:2:tile.read.stale.data \
  vbw_pipeline:MUTANT:3:tile.read.stale.data \
  vbw_pipeline:MUTANT:4:macro.accessed.twice \
  vbw_pipeline:MUTANT:5:raw.rows.taken.from.another \
  vbw_pipeline:MUTANT:6:tile.missed.again.after.its.own.fill \
  vbw_pipeline:MUTANT:7:raw.rows.read.from.a.free.slot+raw.rows.used.on.a.slot.that.their.line.does.not.hold+tile.read.stale.data \
  vbw_pipeline:MUTANT:9:raw.rows.used.on.a.slot.that.their.line.does.not.hold+raw.record.written.for.a.slot.that.its.line.does.not.hold \
  vbw_pipeline:RAW_SLOTS:1:no.free.raw.slot \
  vbw_pipeline:WRITE_STAGE:14:record.macro.accessed.twice \
  vbw_pipeline:MUTANT:8:raw.tile.at.cycle.7.found.the.park.full

.PHONY: model model-mutants

# ============================================================================
# Models
# ============================================================================

model:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@set -e; for name in $(MODELS); do \
	  echo "model: $$name"; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_DIR)/$$name.c murphi/$$name.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $$name ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	  grep -A3 -e "^Status:" -e "^State Space" $(MODEL_DIR)/$$name.log | grep -v -e "^--" -e "^$$"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    grep -A4 "error trace for" $(MODEL_DIR)/$$name.log; \
	    echo "model: $$name failed, see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	done

# ============================================================================
# Mutants
# ============================================================================

model-mutants:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)/mutants
	@set -e; for entry in $(MODEL_MUTANTS); do \
	  IFS=: read -r name constant value message <<< "$$entry"; \
	  tag=$$name-$$constant-$$value; \
	  base=$(MODEL_DIR)/mutants/$$tag; \
	  sed "s/^\(  $$constant *: *\)[0-9]*;/\1$$value;/" murphi/$$name.m > $$base.m; \
	  if cmp -s murphi/$$name.m $$base.m; then echo "mutant: $$tag changed nothing"; exit 1; fi; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$base.c $$base.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_LIMIT) $$base > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "mutant: $$tag ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	  pattern=$$(sed 's/+/\\|/g' <<< "$$message"); \
	  if [ $$status -ne 0 ] && grep -q "$$pattern" $$base.log; then \
	    echo "mutant: $$tag fails as expected ($$message)"; \
	  else \
	    echo "mutant: $$tag was not caught, see $$base.log"; exit 1; \
	  fi; \
	done
