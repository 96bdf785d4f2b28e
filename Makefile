# ------------------------------------------------------------------------------
# Makefile: build, test and sign-off targets of the sequencer
# ------------------------------------------------------------------------------

SHELL   := /bin/bash
ROOT    := $(abspath .)
BUILD   := $(ROOT)/build
THREADS ?= 8

.PHONY: all help
all: help

help:
	@echo "make bench | unit | model | synth | floorplan | place | route | final | signoff | ci"

# ------------------------------------------------------------------------------
# Parts
# ------------------------------------------------------------------------------

include tools/tools.mk
include tests/unit/unit.mk
include model/model.mk
include flow/flow.mk
include scripts/scripts.mk
include tb/bench.mk

# ------------------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/sequencer.toml
PLACED_DEF     := build/flow/place/sequencer.def

.PHONY: signoff-function signoff-early signoff

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out build/signoff/early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_STEPS := signoff-function unit place equiv signoff-early check-floorplan check-floorplan-case

.PHONY: ci
ci:
	scripts/ci_steps.sh $(CI_STEPS)
