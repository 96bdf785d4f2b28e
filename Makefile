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
