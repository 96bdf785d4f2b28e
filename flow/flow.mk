# ------------------------------------------------------------------------------
# flow.mk: layout settings of the sequencer, by stage
# ------------------------------------------------------------------------------

# Read once, by tools/tools.mk or by the Makefile, whichever comes first.
ifndef FLOW_SETTINGS_READ
FLOW_SETTINGS_READ = 1

export DESIGN_NAME  = sequencer
export FLOW_HOME   ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export FLOW_DIR     = $(ROOT)/flow
export FLOW_OUT     = $(BUILD)/flow

LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# $(call cell_libs,VT,CORNER): the five Liberty files of one threshold and corner
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# LVT comes first and sets the units (ps, fF). The RVT buffers only model the
# port driver of the constraints; they have no LEF here, so the layout never
# places them.
export SLOW_LIB_FILES  = $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS) \
                         $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES  = $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) \
                         $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# The macros have a typical view alone (ns, pF), read last at both corners.
export MACRO_LIB_FILES = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x28.lib

export TECH_LEF        = $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF_FILES    = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEF_FILES = $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_64x28.lef

# DFFHQx4 and the negative-edge flops have no scan twin, and the x1p and xp
# sizes crowd the pins. Scan flops, clock gates and latches come only from
# the wrappers and the scan step.
#
# The clock inverters and the tree's buffers are kept for the clock trees:
# neither synthesis nor data repair picks them, so that every such cell is a
# clock cell.
export CLOCK_CELLS           = CKINVDC* BUFx12f_ASAP7* BUFx16f_ASAP7*
export DONT_USE_CELLS        = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL* *_ASAP7_75t_R \
                               $(CLOCK_CELLS)
export LAYOUT_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG* DHL* DLL* $(CLOCK_CELLS)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

export FUNC_SDC  = $(ROOT)/constraints/sequencer_func.sdc
export SHIFT_SDC = $(ROOT)/constraints/sequencer_shift.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline was frozen at RTL freeze from the cell area with scan at 50%
# utilization, macros counted with their halos. Empty
# DIE_WIDTH and DIE_HEIGHT derive it again.
export CORE_UTILIZATION   = 50
export DIE_WIDTH          = 393.12
export DIE_HEIGHT         = 196.56
export NOTCH_WIDTH_SHARE  = 0.35
export NOTCH_HEIGHT_SHARE = 0.45
export CORE_MARGIN        = 1.08
export MACRO_HALO         = 1.5
export BANK_CHANNELS      = 8 7 6
export BANK_ARRAY_SHARE   = 0.65
export SOUTH_BAND_HEIGHT  = 10
export PIN_NOTCH_INSET    = 0.1
export REGION_DENSITY     = 0.55
export CORRIDOR_HEIGHT    = 28

FLOORPLAN_SETTINGS = CORE_UTILIZATION DIE_WIDTH DIE_HEIGHT NOTCH_WIDTH_SHARE NOTCH_HEIGHT_SHARE \
                     CORE_MARGIN MACRO_HALO BANK_CHANNELS BANK_ARRAY_SHARE SOUTH_BAND_HEIGHT \
                     PIN_NOTCH_INSET REGION_DENSITY CORRIDOR_HEIGHT LAYOUT_DONT_USE_CELLS

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_CHAINS        = 16
export SCAN_LENGTH_SPREAD = 0.10
export SCAN_LOCKUP_CELL   = DLLx1_ASAP7_75t_L
export SCAN_ENABLE_BUFFER = BUFx4f_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24
export SYNC_FIRST_STAGE   = first_stage

SCAN_SETTINGS = SCAN_CHAINS SCAN_LENGTH_SPREAD SCAN_LOCKUP_CELL SCAN_ENABLE_BUFFER SCAN_ENABLE_FANOUT \
                SYNC_FIRST_STAGE

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Straps by region, width and pitch of each rail's strap in um; the
# specification derives them from each region's current and drop budget.
# Core: cells' rails fed from M5 every 5.4 um
export PDN_CORE_M5 = 0.12 5.4
export PDN_CORE_M6 = 0.288 5.4
export PDN_CORE_M7 = 0.544 10.8
export PDN_CORE_M8 = 1.8 5.8
export PDN_CORE_M9 = 1.8 5.8

# Over the macros: M5 across every M4 supply stripe
export PDN_META_M5    = 0.216 1.44
export PDN_PAYLOAD_M5 = 0.216 2.88
export PDN_MACRO_HALO = 0.3

PDN_SETTINGS = PDN_CORE_M5 PDN_CORE_M6 PDN_CORE_M7 PDN_CORE_M8 PDN_CORE_M9 \
               PDN_META_M5 PDN_PAYLOAD_M5 PDN_MACRO_HALO

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY     = 0.45
export PLACE_SEED        = 1

# Longest unbuffered wire, in um, as the bus plan allows a stage between
# repeaters; without it the write buses of the banks ran 250 um in one wire.
export MAX_WIRE_LENGTH   = 150

# Spare groups on a grid of the pitch (x, y in um), each a tie cell and the
# cells below in rows up to the row width. The gates are the netlist's most
# used small ones. The flop is the plain one that synthesis maps registers
# to: a spare stays outside the chains, and the scan checks take every scan
# flop for a chain member.
export SPARE_PREFIX    = spare_
export SPARE_PITCH     = 21.06 20.52
export SPARE_ROW_WIDTH = 2.16
export SPARE_TIE_CELL  = TIELOx1_ASAP7_75t_L
export SPARE_CELLS     = INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L \
                         NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                         DFFHQNx1_ASAP7_75t_L

PLACE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_SEED MAX_WIRE_LENGTH SETUP_MARGIN LAYOUT_DONT_USE_CELLS \
                 SPARE_PREFIX SPARE_PITCH SPARE_ROW_WIDTH SPARE_TIE_CELL SPARE_CELLS

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# LVT buffers, in ps. The clock slew limit at the registers is 60 ps at the
# typical corner; leaf nets route on the lower layers, slower than the M5
# wires that the tree is estimated with, so the tree aims below it.
export CTS_BUFFERS      = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER  = BUFx16f_ASAP7_75t_L
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW     = 40
export CTS_MAX_SLEW     = 45
# The constraints carry the limits' 8 ps of hold uncertainty; the margin
# covers the estimate before routing. Release 1.0's 15 ps left the ingress
# registers 31 ps of hold at the fast corner after routing.
export SETUP_MARGIN     = 5
export HOLD_MARGIN      = 8
export HOLD_CELLS       = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Macro clocks arrive at the offset from their registers' mean arrival at
# the slow corner, within the tolerance, in ps, through these delay cells,
# largest first, and a buffer of these sizes. The limit on the offset is
# 25 ps either way. The aim lies before the mean, because the macros'
# typical-only views ask some 50 ps of hold at their inputs at the fast
# corner too: at the mean itself, hold repair put 1,302 buffers there.
export MACRO_CLOCK_OFFSET      = -12
export MACRO_CLOCK_TOLERANCE   = 4
export MACRO_CLOCK_DELAY_CELLS = HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L \
                                 HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L
export MACRO_CLOCK_BUFFERS     = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                                 BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L

CTS_SETTINGS = CLOCK_CELLS CTS_BUFFERS CTS_ROOT_BUFFER CTS_MACRO_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW \
               MACRO_CLOCK_OFFSET MACRO_CLOCK_TOLERANCE MACRO_CLOCK_DELAY_CELLS MACRO_CLOCK_BUFFERS MAX_WIRE_LENGTH SETUP_MARGIN HOLD_MARGIN HOLD_CELLS LAYOUT_DONT_USE_CELLS

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# MIN_ROUTING_LAYER and MAX_ROUTING_LAYER bound the signals (placement).
export MIN_CLOCK_ROUTING_LAYER  = M2
export ROUTING_ADJUSTMENT       = 0.25
export UPPER_ROUTING_ADJUSTMENT = 0.10
export ROUTE_ITERATIONS         = 64
export ROUTED_HOLD_MARGIN       = 5

ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_ADJUSTMENT UPPER_ROUTING_ADJUSTMENT MAX_WIRE_LENGTH \
                 ROUTE_ITERATIONS SETUP_MARGIN HOLD_MARGIN ROUTED_HOLD_MARGIN HOLD_CELLS LAYOUT_DONT_USE_CELLS \
                 MACRO_CLOCK_OFFSET MACRO_CLOCK_TOLERANCE MACRO_CLOCK_DELAY_CELLS MACRO_CLOCK_BUFFERS

# ------------------------------------------------------------------------------
# Fill and GDS
# ------------------------------------------------------------------------------

export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# The cells' layouts; the macros have none and stay empty in the GDS.
export GDS_FILES  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_EMPTY  = fakeram.*
export GDS_TECH   = $(PLATFORM_DIR)/KLayout/asap7.lyt

FINISH_SETTINGS = FILL_CELLS LAYOUT_DONT_USE_CELLS

# The GDS is streamed by KLayout from the final DEF.
FINAL_DEF = $(FLOW_OUT)/final/$(DESIGN_NAME).def
FINAL_GDS = $(FLOW_OUT)/final/$(DESIGN_NAME).gds

$(FINAL_GDS): $(FLOW_OUT)/final/$(DESIGN_NAME).odb $(ROOT)/flow/merge_gds.py
	rm -f $(FLOW_OUT)/final/partial.gds
	cd $(FLOW_OUT)/final && klayout -zz -r $(ROOT)/flow/merge_gds.py \
	  -rd design_def=$(FINAL_DEF) -rd output_gds=$(FLOW_OUT)/final/partial.gds -rd top_cell=$(DESIGN_NAME) \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES)" -rd cell_gds="$(GDS_FILES)" \
	  -rd empty_cells='$(GDS_EMPTY)' -rd tech_file=$(GDS_TECH) > gds.log 2>&1 \
	  || { tail -20 gds.log; exit 1; }
	mv $(FLOW_OUT)/final/partial.gds $@
	@tail -1 $(FLOW_OUT)/final/gds.log

.PHONY: gds
gds: $(FINAL_GDS)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# A stage's layout as a PNG (make picture STAGE=place), drawn by OpenROAD
# from the stage's DEF.
STAGE ?= place

# The README's picture: macros, bus stations and the M8 and M9 straps of the
# final DEF, drawn by scripts/floorplan_picture.py into runs/.
.PHONY: readme-picture
readme-picture:
	python3 $(ROOT)/scripts/floorplan_picture.py $(FINAL_DEF) --lef $(MACRO_LEF_FILES) --scale 2 \
	  --output $(ROOT)/runs/layout.png

.PHONY: picture
picture:
	cd $(FLOW_OUT)/$(STAGE) && QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=$(FLOW_OUT)/$(STAGE)/$(DESIGN_NAME).def \
	  PICTURE_PNG=$(FLOW_OUT)/$(STAGE)/$(DESIGN_NAME).png \
	  openroad -no_init -exit $(ROOT)/scripts/layout_picture.tcl > picture.log 2>&1 \
	  || { tail -20 picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------

# Holds a placed DEF to the outline, keep-outs, pin sides, macro orientation,
# bank array width, chains and routing layers. The bad case must fail.
# CHECK_CHAINS names a chain view, from which the chain trace takes the ECO's
# scan stages. Left empty, the trace follows scan pins alone.
export CHECK_UTILIZATION_MAX = 65
export CHECK_TOP_LAYER       = M7
CHECK_DEF    ?= $(FLOW_OUT)/place/$(DESIGN_NAME).def
CHECK_CHAINS ?=

.PHONY: check-floorplan check-floorplan-case
check-floorplan:
	CHECK_DEF=$(CHECK_DEF) CHECK_CHAINS=$(CHECK_CHAINS) openroad -no_init -exit $(ROOT)/scripts/check_floorplan.tcl 2>&1 \
	  | grep -E '^check-floorplan|ERROR|Error'; test $${PIPESTATUS[0]} -eq 0

# The planted faults must each be found, and the check must fail.
check-floorplan-case:
	@mkdir -p $(FLOW_OUT)
	! $(MAKE) -s check-floorplan CHECK_DEF=$(ROOT)/tests/cases/floorplan_bad/$(DESIGN_NAME).def \
	  > $(FLOW_OUT)/check_floorplan_case.log 2>&1
	grep -q 'u_bank.u_even.u_macro is R0, not MY' $(FLOW_OUT)/check_floorplan_case.log
	grep -q 'the bank array ends at' $(FLOW_OUT)/check_floorplan_case.log
	grep -q 'in3_tdata.63. is on the west edge' $(FLOW_OUT)/check_floorplan_case.log
	grep -q 'chains: ' $(FLOW_OUT)/check_floorplan_case.log
	grep -q 'is not the frozen' $(FLOW_OUT)/check_floorplan_case.log
	@echo "check-floorplan-case: the bad floorplan fails as planted"

# ------------------------------------------------------------------------------
# Station that matches no register
# ------------------------------------------------------------------------------

# The floorplan must stop when a station's pattern finds nothing. The case
# renames the read-pair station registers of pair 2 in a copy of the
# synthesized netlist, as a change of the RTL's names would.
STATION_CASE_OUT = $(FLOW_OUT)/station_case

.PHONY: check-station-case
check-station-case: $(SYNTH_NETLIST)
	rm -rf $(STATION_CASE_OUT) && mkdir -p $(STATION_CASE_OUT)/synth $(STATION_CASE_OUT)/floorplan
	sed 's/g_pair_stage\[2\]\.station\[/g_pair_stage[2].renamed[/g' $(SYNTH_NETLIST) > $(STATION_CASE_OUT)/synth/$(DESIGN_NAME).v
	! ( cd $(STATION_CASE_OUT)/floorplan && FLOW_OUT=$(STATION_CASE_OUT) $(LAYOUT) -exit $(FLOW_DIR)/floorplan.tcl \
	  > $(STATION_CASE_OUT)/floorplan.log 2>&1 )
	grep -q 'station read_pair_2 matches no register' $(STATION_CASE_OUT)/floorplan.log
	@echo "check-station-case: a station without registers stops the floorplan"

# ------------------------------------------------------------------------------
# Placed-stage check on planted faults
# ------------------------------------------------------------------------------

# flow/check.tcl must stop on an open supply, an unconstrained output and
# overlapping macros.
.PHONY: check-place-case
check-place-case:
	! $(MAKE) -s layout-script SCRIPT=$(ROOT)/tests/cases/place_check_bad.tcl > $(FLOW_OUT)/check_place_case.log 2>&1
	grep -q 'supply pin .* is unconnected' $(FLOW_OUT)/check_place_case.log
	grep -q 'There is 1 unconstrained endpoint' $(FLOW_OUT)/check_place_case.log
	grep -q 'overlaps' $(FLOW_OUT)/check_place_case.log
	@echo "check-place-case: the planted faults stop the placed stage's check"

# The clock tree stage must stop when a macro's clock pin hangs below a clock
# gate; the case moves one macro onto a gate's output net of the built tree.
.PHONY: check-cts-case
check-cts-case: $(FLOW_OUT)/cts/$(DESIGN_NAME).odb
	! $(MAKE) -s layout-script SCRIPT=$(ROOT)/tests/cases/macro_under_gate.tcl > $(FLOW_OUT)/check_cts_case.log 2>&1
	grep -q 'macro clock check: 1 of 24 macro clock pins have a clock gate' $(FLOW_OUT)/check_cts_case.log
	@echo "check-cts-case: a macro below a clock gate stops the clock tree stage's check"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The final GDS, the abstract, the netlists, each mode's constraints as the
# timer writes them, each corner's parasitics and timing model, and the egress
# pin order, all taken from the final database into build/views/.
export VIEWS_OUT         ?= $(BUILD)/views
export TYPICAL_LIB_FILES  = $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT) \
                            $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# The layout whose views are written, its chain view, and the spares that a
# change in metal took (make views takes them from release 1.3's ECO)
VIEWS_FROM        ?= $(FLOW_OUT)/final
VIEWS_CHAINS      ?= $(FLOW_OUT)/place/scan_chains.txt
VIEWS_SPARES_USED ?=
export VIEWS_DB    = $(VIEWS_FROM)/$(DESIGN_NAME).odb

VIEWS_MODES   = func shift
VIEWS_CORNERS = slow typical fast
VIEWS_SCRIPT  = $(FLOW_DIR)/views.tcl
VIEWS_DEF     = $(VIEWS_FROM)/$(DESIGN_NAME).def
VIEWS_NAME    = $(VIEWS_OUT)/$(DESIGN_NAME)

VIEWS = $(VIEWS_NAME).gds $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME)_power.v \
        $(foreach mode,$(VIEWS_MODES),$(VIEWS_NAME)_$(mode).sdc) \
        $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).lib $(VIEWS_NAME)_$(corner).spef) \
        $(VIEWS_NAME)_pin_order.csv $(VIEWS_NAME)_scan_chains.txt $(VIEWS_NAME)_spares.csv

$(VIEWS_NAME).gds: $(VIEWS_FROM)/$(DESIGN_NAME).gds
	mkdir -p $(@D) && cp $< $@

# The abstract's obstructions are cut back to the L, so that the notch stays
# free for the egress MAC on every layer.
$(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME)_power.v &: $(VIEWS_DB) $(VIEWS_SCRIPT) $(FLOW_DIR)/abstract_notch.py
	mkdir -p $(@D)
	export VIEWS_STEP=abstract; $(call layout_stage,views_abstract,views)
	python3 $(FLOW_DIR)/abstract_notch.py $(VIEWS_NAME).lef --def $(VIEWS_DEF)

# One session a corner, on the functional constraints
$(VIEWS_NAME)_%.lib $(VIEWS_NAME)_%.spef: $(VIEWS_DB) $(VIEWS_SCRIPT) $(FUNC_SDC) /opt/signoff/sdc.tcl
	mkdir -p $(@D)
	export VIEWS_STEP=corner VIEWS_CORNER=$*; $(call layout_stage,views_$*,views)

# One session a mode, on the slow corner's parasitics
$(VIEWS_NAME)_%.sdc: $(VIEWS_DB) $(VIEWS_SCRIPT) $(ROOT)/constraints/$(DESIGN_NAME)_%.sdc $(VIEWS_NAME)_slow.spef
	export VIEWS_STEP=mode VIEWS_MODE=$*; $(call layout_stage,views_$*,views)

# Egress and forwarded-time pins in order along the notch's walls, for the
# egress MAC, read from the DEF written beside the final database
$(VIEWS_NAME)_pin_order.csv: $(VIEWS_DB) $(ROOT)/scripts/pin_order.py
	mkdir -p $(@D)
	python3 $(ROOT)/scripts/pin_order.py $(VIEWS_DEF) --csv $@

# Scan chains in shift order, as the stitch wrote them, for the tester
$(VIEWS_NAME)_scan_chains.txt: $(VIEWS_DB) $(VIEWS_CHAINS)
	mkdir -p $(@D) && cp $(VIEWS_CHAINS) $@

# Spare cells with their places, for changes in metal
$(VIEWS_NAME)_spares.csv: $(VIEWS_DB) $(ROOT)/scripts/spare_list.py
	mkdir -p $(@D)
	python3 $(ROOT)/scripts/spare_list.py $(VIEWS_DEF) --prefix $(SPARE_PREFIX) --csv $@ \
	  $(if $(VIEWS_SPARES_USED),--used $(VIEWS_SPARES_USED))

.PHONY: layout-views
layout-views: $(VIEWS)

# ------------------------------------------------------------------------------
# Drop map
# ------------------------------------------------------------------------------

# The static drop of each rail from the feed points of signoff/, by
# flow/ir_map.tcl in OpenROAD, with the power of a sign-off run's workload
# (IR_POWER, its power/instances.tsv) and the macros' figure on top, and its
# map by scripts/drop_map.py. Sign-off's ir check stays the judge.
IR_POWER    ?= $(BUILD)/signoff/full/power/instances.tsv
IR_MACRO_MW ?= fakeram_256x64 0.58
IR_OUT       = $(BUILD)/ir/final

.PHONY: drop-map
drop-map:
	mkdir -p $(IR_OUT)
	for net in VDD VSS; do \
	  IR_DEF=$(FINAL_DEF) IR_POWER=$(IR_POWER) IR_MACRO_MW='$(IR_MACRO_MW)' \
	  IR_SOURCES=$(ROOT)/signoff/power_sources.toml IR_NET=$$net IR_OUT=$(IR_OUT) \
	  openroad -no_init -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/ir_map.tcl > $(IR_OUT)/$$net.log 2>&1 \
	  || { tail -5 $(IR_OUT)/$$net.log; exit 1; }; \
	  grep 'Percentage drop' $(IR_OUT)/$$net.log || { echo "drop-map: no figure for $$net"; exit 1; }; \
	  python3 $(ROOT)/scripts/drop_map.py $(IR_OUT)/$$net.voltage.csv --def $(FINAL_DEF) \
	    --lef $(MACRO_LEF_FILES) --scale 3 $$( [ $$net = VSS ] && echo --ground ) --output $(IR_OUT)/$$net.png; \
	done

endif
