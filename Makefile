# ----------------------------------------------------------------------------
# Makefile : Ishizuchi-VBW build, flow and sign-off targets
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      ?= build
THREADS    ?= 8
export TMPDIR := /tmp

.PHONY: all model lint test

all: test

include flow/slice.mk
include flow/route.mk
include flow/top.mk
include flow/units.mk
include flow/formal.mk
include murphi/model.mk
include flow/ci.mk
include flow/xcheck.mk
include flow/latency.mk
include flow/scan.mk
include flow/top_cts.mk
include flow/top_route.mk
include flow/checks.mk
include flow/signoff.mk
include flow/eco.mk
include flow/handoff.mk
