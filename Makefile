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
	@echo "make bench | unit | model | synth | floorplan | place | cts | groute | droute | final | gds | views | signoff | signoff-only | ci"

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

SIGNOFF_CONFIG ?= signoff/sequencer.toml
PLACED_DEF     := build/flow/place/sequencer.def

.PHONY: signoff-function signoff-early signoff signoff-only

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out build/signoff/early

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# The command and the project's own checks on the final layout. Every step
# runs whatever the steps before it gave, and the target fails when any step
# failed. The logs and exit statuses stand in build/checks/signoff/.
SIGNOFF_THREADS ?= 4
SIGNOFF_OUT      = build/signoff/full

# The run writes its figures to runs/signoff.csv. SIGNOFF_MODE=--release
# applies the release bars instead, with nothing open, and compares the
# figures with that record, which a release run may not write.
SIGNOFF_MODE ?= --record
SIGNOFF_LOGS     = $(CHECKS_OUT)/signoff
SIGNOFF_LAYOUT  ?= $(FLOW_OUT)/final
SIGNOFF_CHAINS  ?= $(FLOW_OUT)/place/scan_chains.txt
SIGNOFF_RTL     ?= $(RTL_FILES)
FINAL_NETLIST    = $(SIGNOFF_LAYOUT)/$(DESIGN_NAME).v
SIGNOFF_DEF      = $(SIGNOFF_LAYOUT)/$(DESIGN_NAME).def
SIGNOFF_STEPS    = signoff check-slvt check-port-skew check-scan-shift check-chain-trace check-reset-x \
                   check-reset-x-netlist check-bus-plan check-pin-order check-cells check-cts-case check-macro-clock

# $(call signoff_step,NAME,COMMAND): runs one step into its log and keeps its
# exit status, so that the steps behind it still run.
signoff_step = mkdir -p $(SIGNOFF_LOGS); echo "$(1): running, log $(SIGNOFF_LOGS)/$(1).log"; status=0; \
  { $(2); } > $(SIGNOFF_LOGS)/$(1).log 2>&1 || status=$$?; echo $$status > $(SIGNOFF_LOGS)/$(1).status

# $(call signoff_check,TARGET,VARIABLES): one of the project's checks on the final layout
signoff_check = $(call signoff_step,$(1),$(MAKE) --no-print-directory $(1) $(2))

# The command's items other than those passed and its verdict, then each
# check's verdict; a step without a status counts as failed.
signoff_summary = failed=0; for step in $(SIGNOFF_STEPS); do log=$(SIGNOFF_LOGS)/$$step.log; \
    status=$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null || echo none); \
    echo "---- $$step: exit $$status"; \
    if [ $$step = signoff ]; then grep -vE '^(PASS |signoff |SIGNOFF )' $$log | head -30; grep '^SIGNOFF ' $$log || tail -3 $$log; \
    else grep -E '^check-[a-z-]+: (PASS|FAIL)' $$log || tail -5 $$log; fi; \
    [ "$$status" = 0 ] || failed=1; \
  done; exit $$failed

define signoff_steps
@rm -rf $(SIGNOFF_LOGS)
@$(call signoff_step,signoff,signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_MODE) --out $(SIGNOFF_OUT))
@$(call signoff_check,check-slvt,SLVT_DESIGN=$(FINAL_NETLIST))
@$(call signoff_check,check-port-skew,PORT_SKEW_DESIGN=$(SIGNOFF_DEF) PORT_SKEW_NAME=final)
@$(call signoff_check,check-scan-shift,SCAN_NETLIST=$(FINAL_NETLIST) SCAN_CHAIN_FILE=$(SIGNOFF_CHAINS) SCAN_SHIFT_NAME=final)
@$(call signoff_check,check-chain-trace,CHECK_DEF=$(SIGNOFF_DEF) CHECK_CHAINS=$(SIGNOFF_CHAINS))
@$(call signoff_check,check-reset-x,RESET_X_RTL="$(SIGNOFF_RTL)")
@$(call signoff_check,check-reset-x-netlist,RESET_X_NETLIST=$(FINAL_NETLIST))
@$(call signoff_check,check-bus-plan,BUS_PLAN_DEF=$(SIGNOFF_DEF) BUS_PLAN_SIGNOFF=$(ROOT)/$(SIGNOFF_OUT))
@$(call signoff_check,check-pin-order,PIN_ORDER_DEF=$(SIGNOFF_DEF))
@$(call signoff_check,check-cells,CELLS_DESIGN=$(SIGNOFF_DEF))
@$(call signoff_check,check-cts-case,)
@$(call signoff_check,check-macro-clock,MACRO_CLOCK_DESIGN=$(SIGNOFF_DEF))
@$(signoff_summary)
endef

# From the sources to GDS and the hand-off views, then every step
signoff: gds views
	$(signoff_steps)

.PHONY: views check-chain-trace
views: gds
	$(MAKE) layout-views

# The chains of a routed layout traced against its chain view
check-chain-trace:
	$(MAKE) check-floorplan

# Every step on the layout as it stands, without rebuilding it
signoff-only:
	$(signoff_steps)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_STEPS := signoff-function unit place equiv signoff-early check-floorplan check-floorplan-case check-station-case

.PHONY: ci
ci:
	scripts/ci_steps.sh $(CI_STEPS)
