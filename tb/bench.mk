# ------------------------------------------------------------------------------
# bench.mk: top-level testbench runs in both simulators
# ------------------------------------------------------------------------------

BENCH_DESIGN  ?= $(ROOT)/design.json
BENCH_BUILD   := $(BUILD)/bench
BENCH_TOP     := sequencer_tb
BENCH_THREADS := 3
BENCH_MODELS  := $(addprefix $(ROOT)/models/,fakeram_256x64.sv fakeram7_64x28.sv ICGx1_ASAP7_75t_L.sv AO22x1_ASAP7_75t_L.sv)
BENCH_CASES   := $(wildcard $(ROOT)/tests/cases/*.txt)

# Design files, bench files, runs and clock period as the sign-off
# configuration has them; paths in the design description count from ROOT
bench_design   = python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print($(1))'
BENCH_RTL     := $(addprefix $(ROOT)/,$(shell $(call bench_design," ".join(d["files"]))))
BENCH_SOURCES := $(addprefix $(ROOT)/,$(shell $(call bench_design," ".join(d["bench"]["files"]))))
BENCH_RUNS    := $(shell $(call bench_design," ".join(a.split("=", 1)[1] for a in d["bench"]["plusargs"])))
BENCH_PERIOD  := $(shell $(call bench_design,d["clocks"][0]["period_ns"]))
BENCH_BINARY  := $(BENCH_BUILD)/verilator/V$(BENCH_TOP)

# The C++ is compiled without optimization: at -O1 or -O2 the whole design
# takes about nine minutes to compile, against under two, while all eleven
# runs together take about 65 s instead of 10 (the sign-off command's own
# -O1 build measured 9.6 s for all runs once core_clock was added).
$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) $(ROOT)/tb/bench.mk
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(BENCH_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module $(BENCH_TOP) -Mdir $(@D) \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(@D)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

# $(call bench_verdict,LOG): the bench's verdict, which the simulators follow
# with lines of their own
bench_verdict = grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -1

.PHONY: bench bench-four-state

bench: $(BENCH_BINARY) $(BENCH_CASES)
	@cd $(ROOT); failed=""; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$$run.log 2>&1; \
	  verdict=$$($(call bench_verdict,$(BENCH_BUILD)/$$run.log)); \
	  printf '%-16s %-12s %6d ms\n' $$run "$$verdict" $$(( ($$(date +%s%N) - start) / 1000000 )); \
	  grep -h '^FIGURE' $(BENCH_BUILD)/$$run.log | sed 's/^/  /'; \
	  [ "$$verdict" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	[ -z "$$failed" ] || { echo "bench: failed runs:$$failed (logs in $(BENCH_BUILD))"; exit 1; }

bench-four-state: $(BENCH_CASES)
	@$(if $(value four_state_sim),true,echo "bench-four-state: four_state_sim is not defined in tools/tools.mk"; exit 1)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  { $(call four_state_sim,$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) +test=$$run +period_ns=$(BENCH_PERIOD) \
	    +cases=$(ROOT)/tests/cases,$(BENCH_TOP),$(BENCH_BUILD)/four_state/$$run,$(BENCH_THREADS)); } > /dev/null; \
	  verdict=$$($(call bench_verdict,$(BENCH_BUILD)/four_state/$$run/sim.log)); \
	  printf '%-16s %s\n' $$run "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	[ -z "$$failed" ] || { echo "bench-four-state: failed runs:$$failed (logs in $(BENCH_BUILD)/four_state)"; exit 1; }
