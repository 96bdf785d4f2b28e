# ------------------------------------------------------------------------------
# scripts.mk: the project's own checks beside sign-off
# ------------------------------------------------------------------------------

CHECKS_OUT = $(BUILD)/checks
CHECKS_DIR = $(ROOT)/scripts

.PHONY: checks check-reset-x check-reset-x-netlist check-slvt check-port-skew check-scan-shift check-cases
checks: check-reset-x check-reset-x-netlist check-slvt check-port-skew check-scan-shift

# $(call require,FILES,CHECK): fails the check on a missing input
require = for file in $(1); do test -f $$file || { echo "$(2): FAIL: no $$file"; exit 1; }; done

# ------------------------------------------------------------------------------
# Simulation models
# ------------------------------------------------------------------------------

# The macros' models and those of the kit cells that the RTL instantiates
# (the clock gate and the reset bypass) stand in models/. The kit has
# behavioural models for RVT alone; threshold_cells.py writes LVT and SLVT
# cells over them into the build folder, and the simulator reads the kit's
# files where they are.
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
RTL_KIT_CELLS   = $(CLOCK_GATE_CELL) AO22x1_ASAP7_75t_L
DESIGN_MACROS   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["macros"]))')
CHECK_MODELS    = $(foreach cell,$(DESIGN_MACROS) $(RTL_KIT_CELLS),$(ROOT)/models/$(cell).sv)
KIT_MODEL_DIR   = $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS      = $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS     = $(CHECKS_OUT)/cells/threshold_cells.v

$(CELL_MODELS): $(CHECKS_DIR)/threshold_cells.py $(CHECK_MODELS)
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	@$(call require,$(KIT_MODEL_DIR)/empty.v $(CHECK_MODELS),cell models)
	mkdir -p $(@D)
	python3 $< --kit $(KIT_MODELS) $(KIT_MODEL_DIR)/empty.v --own $(CHECK_MODELS) --output $@

# ------------------------------------------------------------------------------
# Control outputs after each domain's reset, four states
# ------------------------------------------------------------------------------

RESET_X_OUT     = $(CHECKS_OUT)/reset_x
RESET_X_BENCH   = $(ROOT)/tests/checks/reset_x_tb.sv
RESET_X_RTL     ?= $(RTL_FILES)
RESET_X_NETLIST ?= $(SYNTH_NETLIST)
RESET_X_NAME    ?= rtl

# $(call reset_x,NAME,SOURCES,LIBRARIES): runs the harness on one design; it
# passes only on the harness's own verdict and a clean exit.
reset_x = $(call require,$(2) $(3),check-reset-x); \
  log=$(RESET_X_OUT)/$(1)/sim.log; rm -f $$log; status=0; \
  ( $(call four_state_check,$(2),$(3),reset_x_tb,$(RESET_X_OUT)/$(1),$(FLOW_THREADS),$$log) ) || status=$$?; \
  grep -E '^(UNKNOWN|egress beats)' $$log; \
  if [ $$status -eq 0 ] && grep -qx 'RESET X PASS' $$log; then echo "check-reset-x: PASS ($(1))"; \
  else tail -5 $$log; echo "check-reset-x: FAIL ($(1), simulator exit $$status, log $$log)"; exit 1; fi

check-reset-x:
	@$(call reset_x,$(RESET_X_NAME),$(RESET_X_RTL) $(RESET_X_BENCH),$(CHECK_MODELS))

check-reset-x-netlist: $(CELL_MODELS)
	@$(call reset_x,netlist,$(RESET_X_NETLIST) $(RESET_X_BENCH),$(KIT_MODELS) $(CELL_MODELS) $(CHECK_MODELS))

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

SLVT_DESIGN        ?= $(SYNTH_NETLIST)
SLVT_LIMIT_PERCENT  = 28

check-slvt:
	@mkdir -p $(CHECKS_OUT)
	@python3 $(CHECKS_DIR)/check_slvt.py --limit $(SLVT_LIMIT_PERCENT) --macros $(ROOT)/design.json \
	  $(SLVT_DESIGN) | tee $(CHECKS_OUT)/slvt.txt; exit $${PIPESTATUS[0]}

# ------------------------------------------------------------------------------
# Placed cells
# ------------------------------------------------------------------------------

# Cells of the routed layout without taps, fill and macros, against the
# release's target.
CELLS_DESIGN ?= $(FLOW_OUT)/final/$(DESIGN_NAME).def
CELLS_LIMIT  ?= 108000

.PHONY: check-cells
check-cells:
	@mkdir -p $(CHECKS_OUT)
	@python3 $(CHECKS_DIR)/check_cells.py --limit $(CELLS_LIMIT) --spare-prefix $(SPARE_PREFIX) --macros $(ROOT)/design.json \
	  $(CELLS_DESIGN) | tee $(CHECKS_OUT)/cells.txt; exit $${PIPESTATUS[0]}

# ------------------------------------------------------------------------------
# Clock arrival at the port registers
# ------------------------------------------------------------------------------

# Read after the clock tree, from the DEF, which every tool reads. The limits
# are 5% of each clock's period, in ps.
PORT_SKEW_DESIGN ?= $(FLOW_OUT)/cts/$(DESIGN_NAME).def
PORT_SKEW_SDC    ?= $(FUNC_SDC)
PORT_SKEW_LIMITS  = clk 58 ring_clk 500
PORT_SKEW_NAME   ?= cts
PORT_SKEW_OUT     = $(CHECKS_OUT)/port_skew/$(PORT_SKEW_NAME)

check-port-skew:
	@$(call require,$(PORT_SKEW_DESIGN) $(PORT_SKEW_SDC) $(CHECKS_DIR)/check_port_skew.tcl,check-port-skew)
	@mkdir -p $(PORT_SKEW_OUT); log=$(PORT_SKEW_OUT)/openroad.log; status=0; \
	  ( cd $(PORT_SKEW_OUT) && PORT_SKEW_DESIGN=$(PORT_SKEW_DESIGN) PORT_SKEW_SDC="$(PORT_SKEW_SDC)" \
	    PORT_SKEW_LIMITS="$(PORT_SKEW_LIMITS)" PORT_SKEW_REPORT=$(PORT_SKEW_OUT)/port_registers.txt \
	    openroad -no_init -threads $(FLOW_THREADS) -exit $(CHECKS_DIR)/check_port_skew.tcl > $$log 2>&1 ) || status=$$?; \
	  sed -n '/^check-port-skew: /,$$p' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^check-port-skew: PASS' $$log; then \
	    grep -q '^check-port-skew: FAIL' $$log || { tail -5 $$log; echo "check-port-skew: FAIL (exit $$status, log $$log)"; }; \
	    exit 1; fi

# ------------------------------------------------------------------------------
# Macro clock arrival against the macros' registers
# ------------------------------------------------------------------------------

# Read from the routed layout with the parasitics extracted beside it. An
# empty MACRO_CLOCK_SPEF estimates them from the placement instead.
MACRO_CLOCK_DESIGN   ?= $(FLOW_OUT)/final/$(DESIGN_NAME).def
MACRO_CLOCK_SPEF     ?= $(basename $(MACRO_CLOCK_DESIGN)).spef
MACRO_CLOCK_SDC      ?= $(FUNC_SDC)
MACRO_CLOCK_LIMIT_PS  = 25
MACRO_CLOCK_NAME     ?= final
MACRO_CLOCK_OUT       = $(CHECKS_OUT)/macro_clock/$(MACRO_CLOCK_NAME)

.PHONY: check-macro-clock
check-macro-clock:
	@$(call require,$(MACRO_CLOCK_DESIGN) $(MACRO_CLOCK_SPEF) $(MACRO_CLOCK_SDC) $(CHECKS_DIR)/check_macro_clock.tcl,check-macro-clock)
	@mkdir -p $(MACRO_CLOCK_OUT); log=$(MACRO_CLOCK_OUT)/openroad.log; status=0; \
	  ( cd $(MACRO_CLOCK_OUT) && MACRO_CLOCK_DESIGN=$(MACRO_CLOCK_DESIGN) MACRO_CLOCK_SPEF="$(MACRO_CLOCK_SPEF)" \
	    MACRO_CLOCK_SDC="$(MACRO_CLOCK_SDC)" MACRO_CLOCK_LIMIT_PS=$(MACRO_CLOCK_LIMIT_PS) \
	    MACRO_CLOCK_REPORT=$(MACRO_CLOCK_OUT)/macros.txt \
	    openroad -no_init -threads $(FLOW_THREADS) -exit $(CHECKS_DIR)/check_macro_clock.tcl > $$log 2>&1 ) || status=$$?; \
	  sed -n '/^check-macro-clock: /,$$p' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^check-macro-clock: PASS' $$log; then \
	    grep -q '^check-macro-clock: FAIL' $$log || { tail -5 $$log; echo "check-macro-clock: FAIL (exit $$status, log $$log)"; }; \
	    exit 1; fi

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

# Stitching writes the chains, one line each: the chain's index, then its
# instances from scan_in to scan_out.
SCAN_NETLIST         ?= $(FLOW_OUT)/place/$(DESIGN_NAME).v
SCAN_CHAIN_FILE      ?= $(FLOW_OUT)/place/scan_chains.txt
SCAN_CHAIN_COUNT      = 16
SCAN_SPREAD_PERCENT   = 10
SCAN_SHIFT_OUT        = $(CHECKS_OUT)/scan_shift
SCAN_SHIFT_BENCH      = $(ROOT)/tests/checks/scan_shift_tb.sv
SCAN_SHIFT_NAME      ?= netlist

# $(call scan_shift,NAME,NETLIST): plans the shift from the chain file,
# simulates it and judges each chain's output.
scan_shift = $(call require,$(2) $(SCAN_CHAIN_FILE) $(SCAN_SHIFT_BENCH),check-scan-shift); \
  out=$(SCAN_SHIFT_OUT)/$(1); mkdir -p $$out; rm -f $$out/sim.log; \
  python3 $(CHECKS_DIR)/check_scan_shift.py plan --chains $(SCAN_CHAIN_FILE) --netlist $(2) \
    --count $(SCAN_CHAIN_COUNT) --plan $$out/plan.json || exit 1; \
  cycles=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["cycles"])' $$out/plan.json); \
  status=0; \
  ( $(call four_state_check,$(2) $(SCAN_SHIFT_BENCH),$(KIT_MODELS) $(CELL_MODELS) $(CHECK_MODELS),scan_shift_tb,$$out,$(FLOW_THREADS),$$out/sim.log,+cycles=$$cycles) ) || status=$$?; \
  python3 $(CHECKS_DIR)/check_scan_shift.py judge --plan $$out/plan.json --log $$out/sim.log \
    --status $$status --spread $(SCAN_SPREAD_PERCENT) | tee $$out/chains.txt; exit $${PIPESTATUS[0]}

# The simulator runs in the output folder, so the netlist's path is made
# absolute.
check-scan-shift: $(CELL_MODELS)
	@$(call scan_shift,$(SCAN_SHIFT_NAME),$(abspath $(SCAN_NETLIST)))

# ------------------------------------------------------------------------------
# Bad inputs that every check must fail
# ------------------------------------------------------------------------------

CASES        = $(ROOT)/tests/cases
TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# $(call must_fail,NAME,MAKE ARGUMENTS,VERDICT): the check must end in its own
# verdict, not in a missing file or a crash.
must_fail = mkdir -p $(CHECKS_OUT)/cases; log=$(CHECKS_OUT)/cases/$(1).log; \
  if $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(2) > $$log 2>&1; then echo "$(1): passed a bad input"; exit 1; fi; \
  if grep -q '$(3)' $$log; then echo "$(1): fails as it must: $$(grep -m1 '$(3)' $$log)"; \
  else tail -5 $$log; echo "$(1): failed without its verdict"; exit 1; fi

check-cases: $(CELL_MODELS)
	@$(call must_fail,slvt_over_limit,check-slvt SLVT_DESIGN=$(CASES)/slvt_over_limit.v,check-slvt: FAIL: SLVT)
	@$(call must_fail,slvt_unparsed,check-slvt SLVT_DESIGN=$(CASES)/slvt_unparsed.def,unparsed component)
	@$(call must_fail,cells_over_limit,check-cells CELLS_DESIGN=$(CASES)/cells_over_limit.def CELLS_LIMIT=2,check-cells: FAIL: 3 placed)
	@$(call must_fail,cells_spares_over_limit,check-cells CELLS_DESIGN=$(CASES)/cells_spares_over_limit.def CELLS_LIMIT=2,check-cells: FAIL: 3 placed cells without spares)
	@mkdir -p $(CHECKS_OUT)/cases; log=$(CHECKS_OUT)/cases/spares_not_fixed.log; \
	  if python3 $(CHECKS_DIR)/spare_list.py $(CASES)/spares_not_fixed.def --prefix $(SPARE_PREFIX) \
	    --csv $(CHECKS_OUT)/cases/spares_not_fixed.csv > $$log 2>&1; then echo "spares_not_fixed: passed a bad input"; exit 1; fi; \
	  grep -q 'spares not FIXED' $$log || { cat $$log; echo "spares_not_fixed: failed without its verdict"; exit 1; }; \
	  echo "spares_not_fixed: fails as it must: $$(grep -m1 'spares not FIXED' $$log)"
	@$(call must_fail,reset_x_unreset_valid,check-reset-x RESET_X_RTL=$(CASES)/reset_x_unreset_valid.sv RESET_X_NAME=case,UNKNOWN eg_tvalid)
	@$(call must_fail,port_skew_late_register,check-port-skew PORT_SKEW_NAME=case \
	  PORT_SKEW_SDC="$(PORT_SKEW_SDC) $(CASES)/port_skew_late_register.sdc",check-port-skew: FAIL: clk at)
	@$(call must_fail,macro_clock_late,check-macro-clock MACRO_CLOCK_NAME=case \
	  MACRO_CLOCK_SDC="$(MACRO_CLOCK_SDC) $(CASES)/macro_clock_late.sdc",g_port.3..u_meta.u_sram.u_macro clk is +[0-9])
	@$(call require,$(SCAN_NETLIST) $(SCAN_CHAIN_FILE),check-cases); \
	  mkdir -p $(SCAN_SHIFT_OUT)/cut; \
	  python3 $(CHECKS_DIR)/check_scan_shift.py cut --chains $(SCAN_CHAIN_FILE) --netlist $(SCAN_NETLIST) \
	    --case $(CASES)/scan_cut_chain.txt --output $(SCAN_SHIFT_OUT)/cut/netlist.v || exit 1; \
	  $(call must_fail,scan_cut_chain,check-scan-shift SCAN_NETLIST=$(SCAN_SHIFT_OUT)/cut/netlist.v SCAN_SHIFT_NAME=cut,chain [0-9]*: broken)

# ------------------------------------------------------------------------------
# Bus plan against the routed layout and sign-off timing
# ------------------------------------------------------------------------------

# OpenROAD can't read the layout tool's database, so the routed layout is
# read from its DEF. The sign-off run must have timed that same DEF.
BUS_PLAN_LAYOUT   ?= $(FLOW_OUT)/final
BUS_PLAN_DEF      ?= $(BUS_PLAN_LAYOUT)/$(DESIGN_NAME).def
BUS_PLAN_SIGNOFF  ?= $(BUILD)/signoff/full
BUS_PLAN_DOCUMENT ?= $(ROOT)/doc/bus_plan.rst
BUS_PLAN_NAME     ?= final
BUS_PLAN_PRINT    ?=
BUS_PLAN_OUT       = $(BUILD)/busplan/$(BUS_PLAN_NAME)

.PHONY: check-bus-plan check-bus-plan-case
check-bus-plan:
	@$(call require,$(BUS_PLAN_DEF) $(BUS_PLAN_DOCUMENT) $(CHECKS_DIR)/check_bus_plan.tcl $(CHECKS_DIR)/check_bus_plan.py,check-bus-plan)
	@mkdir -p $(BUS_PLAN_OUT); log=$(BUS_PLAN_OUT)/openroad.log; rm -f $(BUS_PLAN_OUT)/facts.tsv; status=0; \
	  ( cd $(BUS_PLAN_OUT) && BUS_PLAN_DEF=$(BUS_PLAN_DEF) BUS_PLAN_FACTS=$(BUS_PLAN_OUT)/facts.tsv \
	    openroad -no_init -threads 1 -exit $(CHECKS_DIR)/check_bus_plan.tcl > $$log 2>&1 ) || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^check-bus-plan: measured' $$log; then \
	    grep '^check-bus-plan: FAIL' $$log || { tail -5 $$log; echo "check-bus-plan: FAIL (exit $$status, log $$log)"; }; \
	    exit 1; fi; \
	  python3 $(CHECKS_DIR)/check_bus_plan.py --facts $(BUS_PLAN_OUT)/facts.tsv --signoff $(BUS_PLAN_SIGNOFF) \
	    --document $(BUS_PLAN_DOCUMENT) $(BUS_PLAN_PRINT) | tee $(BUS_PLAN_OUT)/result.txt; exit $${PIPESTATUS[0]}

# The bad case holds the tables with a layer list that leaves out the upper
# layers of the feedthrough's middle stage and a slack above the measured one.
check-bus-plan-case:
	@mkdir -p $(BUILD)/busplan; log=$(BUILD)/busplan/bus_plan_bad.log; \
	  if $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) check-bus-plan BUS_PLAN_NAME=case \
	    BUS_PLAN_DOCUMENT=$(CASES)/bus_plan_bad.rst > $$log 2>&1; then echo "bus_plan_bad: passed a bad input"; exit 1; fi; \
	  for verdict in 'stage feed_0 > feed_1 uses M[4-7].*, outside M1-M3' \
	                 'stage read_out > egress has [0-9.]* ns of setup slack, below the table.s 0.950 ns'; do \
	    grep -q "$$verdict" $$log || { tail -5 $$log; echo "bus_plan_bad: failed without: $$verdict"; exit 1; }; \
	  done; echo "bus_plan_bad: fails as planted: $$(grep -m1 'feed_0 > feed_1 uses' $$log | sed 's/^check-bus-plan: FAIL //')"

# ------------------------------------------------------------------------------
# Egress pin order against the routed layout
# ------------------------------------------------------------------------------

# The table in the integration notes is written by pin_order.py --update from
# a routed DEF and handed to the egress MAC's owner. The check holds every
# pin's wall, order, layer and centre in it to the DEF.
PIN_ORDER_DEF      ?= $(FINAL_DEF)
PIN_ORDER_DOCUMENT ?= $(ROOT)/doc/integration.rst

.PHONY: check-pin-order check-pin-order-case
check-pin-order:
	@$(call require,$(PIN_ORDER_DEF) $(PIN_ORDER_DOCUMENT) $(CHECKS_DIR)/pin_order.py,check-pin-order)
	@python3 $(CHECKS_DIR)/pin_order.py $(PIN_ORDER_DEF) --check $(PIN_ORDER_DOCUMENT)

# The bad case is the table with eg_tdata[63] and eg_tdata[64] swapped.
check-pin-order-case:
	@$(call must_fail,pin_order_swapped,check-pin-order PIN_ORDER_DOCUMENT=$(CASES)/pin_order_swapped.rst,order 64: the table has eg_tdata.64.)
