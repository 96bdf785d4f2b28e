# ------------------------------------------------------------------------------
# tools.mk: synthesis, layout, simulation and equivalence commands
# ------------------------------------------------------------------------------

# The layout settings come first, whichever file the Makefile includes first.
include $(ROOT)/flow/flow.mk

SYNTHESIS   = gatesyn
LAYOUT      = laypnr
SIMULATOR   = poppy
EQUIVALENCE = eqcheck

# Every tool runs on at most 8 threads, whatever THREADS asks for.
export FLOW_THREADS := $(shell t=$(or $(THREADS),8); echo $$(( t > 8 ? 8 : t )))

export RTL_FILES := $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))'))

comma := ,

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# $(call refresh_stamp,FILES,SETTINGS,VERSION COMMAND): rewrites the stamp $@
# only when the content of the files, the settings or the tool change, so
# that a stage is redone when its inputs change and not when they are touched.
refresh_stamp = @mkdir -p $(@D); \
  { sha256sum $(1) | cut -c1-64; printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); $(3); } > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Warnings of the timer that mean a constraint matched nothing.
UNMATCHED_CONSTRAINT = STA-0363|STA-0366|STA-0471|STA-0472

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_OUT = $(FLOW_OUT)/synth
SYNTH_NETLIST    = $(SYNTH_OUT)/$(DESIGN_NAME).v
SYNTH_INPUTS     = $(RTL_FILES) $(ROOT)/tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl
SYNTH_SETTINGS   = SLOW_LIB_FILES MACRO_LIB_FILES DONT_USE_CELLS DESIGN_NAME

$(SYNTH_OUT)/inputs.sha: FORCE
	$(call refresh_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS),$(SYNTHESIS) --version)

$(SYNTH_NETLIST): $(SYNTH_OUT)/inputs.sha
	rm -rf $(SYNTH_OUT)/stages
	cd $(SYNTH_OUT) && $(SYNTHESIS) $(ROOT)/tools/synth.tcl > synth.log 2>&1 \
	  || { tail -30 $(SYNTH_OUT)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SYNTH_OUT)/synth.log || true

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# $(call layout_stage,STAGE,SCRIPT): runs one stage's script on the database
# of the stage before it, and fails on a constraint that matches nothing.
layout_stage = cd $(@D) && $(LAYOUT) -exit $(FLOW_DIR)/$(2).tcl > $(1).log 2>&1 \
  || { tail -30 $(@D)/$(1).log; exit 1; }; \
  if grep -E '$(UNMATCHED_CONSTRAINT)' $(@D)/$(1).log; then \
    echo "$(1): a constraint matches nothing"; exit 1; fi

LAYOUT_COMMON = $(FLOW_DIR)/setup.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl
LAYOUT_LIBS   = TECH_LEF SC_LEF_FILES MACRO_LEF_FILES SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES

stage_db = $(FLOW_OUT)/$(1)/$(DESIGN_NAME).odb

$(FLOW_OUT)/floorplan/inputs.sha: FORCE
	$(call refresh_stamp,$(LAYOUT_COMMON) $(FLOW_DIR)/floorplan.tcl $(SYNTH_NETLIST),$(LAYOUT_LIBS) $(FLOORPLAN_SETTINGS),$(LAYOUT) -version)
$(call stage_db,floorplan): $(FLOW_OUT)/floorplan/inputs.sha $(SYNTH_NETLIST)
	$(call layout_stage,floorplan,floorplan)

$(FLOW_OUT)/scan_swap/inputs.sha: FORCE
	$(call refresh_stamp,$(LAYOUT_COMMON) $(FLOW_DIR)/scan.tcl $(call stage_db,floorplan),$(LAYOUT_LIBS) $(SCAN_SETTINGS),$(LAYOUT) -version)
$(call stage_db,scan_swap): $(FLOW_OUT)/scan_swap/inputs.sha $(call stage_db,floorplan)
	export SCAN_STEP=swap; $(call layout_stage,scan_swap,scan)

$(FLOW_OUT)/pdn/inputs.sha: FORCE
	$(call refresh_stamp,$(LAYOUT_COMMON) $(FLOW_DIR)/pdn.tcl $(call stage_db,scan_swap),$(LAYOUT_LIBS) $(PDN_SETTINGS),$(LAYOUT) -version)
$(call stage_db,pdn): $(FLOW_OUT)/pdn/inputs.sha $(call stage_db,scan_swap)
	$(call layout_stage,pdn,pdn)

$(FLOW_OUT)/place_first/inputs.sha: FORCE
	$(call refresh_stamp,$(LAYOUT_COMMON) $(FLOW_DIR)/place.tcl $(call stage_db,pdn),$(LAYOUT_LIBS) $(PLACE_SETTINGS),$(LAYOUT) -version)
$(call stage_db,place_first): $(FLOW_OUT)/place_first/inputs.sha $(call stage_db,pdn)
	export PLACE_STEP=first; $(call layout_stage,place_first,place)

$(FLOW_OUT)/scan_stitch/inputs.sha: FORCE
	$(call refresh_stamp,$(LAYOUT_COMMON) $(FLOW_DIR)/scan.tcl $(call stage_db,place_first),$(LAYOUT_LIBS) $(SCAN_SETTINGS),$(LAYOUT) -version)
$(call stage_db,scan_stitch): $(FLOW_OUT)/scan_stitch/inputs.sha $(call stage_db,place_first)
	export SCAN_STEP=stitch; $(call layout_stage,scan_stitch,scan)

$(FLOW_OUT)/place/inputs.sha: FORCE
	$(call refresh_stamp,$(LAYOUT_COMMON) $(FLOW_DIR)/place.tcl $(call stage_db,scan_stitch),$(LAYOUT_LIBS) $(PLACE_SETTINGS),$(LAYOUT) -version)
$(call stage_db,place): $(FLOW_OUT)/place/inputs.sha $(call stage_db,scan_stitch)
	export PLACE_STEP=final; $(call layout_stage,place,place)

.PHONY: floorplan place
floorplan: $(call stage_db,floorplan)
place: $(call stage_db,place)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# $(call four_state_sim,SOURCES,TOP,BUILD FOLDER,THREADS): compiles and runs a
# bench in four states; fails on an error or a failed assertion.
four_state_sim = mkdir -p $(3) && ( cd $(3) && $(SIMULATOR) sim --top $(2) --threads $(4) \
  --build-threads $(4) --cache $(3)/cache $(1) ) 2>&1 | tee $(3)/sim.log; test $${PIPESTATUS[0]} -eq 0

# $(call four_state_check,SOURCES,LIBRARIES,TOP,BUILD FOLDER,THREADS,LOG,PLUSARGS):
# runs a check's harness in four states, with cell timing off, and keeps its
# output in LOG; fails on an error or a failed assertion. Modules of the
# LIBRARIES files are taken only where the sources instantiate them.
four_state_check = mkdir -p $(4) && cd $(4) && $(SIMULATOR) sim --top $(3) --threads $(5) \
  --build-threads $(5) --cache $(4)/cache -nospecify $(1) $(foreach library,$(2),-v $(library)) \
  $(7) > $(6) 2>&1

# ------------------------------------------------------------------------------
# Layout tool or synthesis on a script of one's own, with the flow's settings
# ------------------------------------------------------------------------------

.PHONY: layout-script synth-script
layout-script:
	mkdir -p $(FLOW_OUT)/scratch && cd $(FLOW_OUT)/scratch && $(LAYOUT) -exit $(abspath $(SCRIPT))

synth-script:
	mkdir -p $(FLOW_OUT)/scratch && cd $(FLOW_OUT)/scratch && $(SYNTHESIS) $(abspath $(SCRIPT))

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the build folder's real path with its inputs one folder below. The
# scan outputs leave both designs, since stitching rewired them, and scan_en
# is held at 0.
EQUIV_NETLIST ?= $(FLOW_OUT)/place/$(DESIGN_NAME).v
EQUIV_LIBS     = $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	set -e; equiv=$$(realpath $(FLOW_OUT))/equiv; rm -rf $$equiv; mkdir -p $$equiv/in; cd $$equiv; \
	$(SYNTHESIS) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o in/ref.v --findings ref_findings.txt $(RTL_FILES) > ref.log 2>&1 || { tail ref.log; exit 1; }; \
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); head, body = text.split(");", 1); \
	  head = re.sub(r",\s*scan_out\b", "", re.sub(r"\bscan_out,\s*", "", head)); \
	  body = re.sub(r"\n\s*output \[15:0\] scan_out;", "\n  wire [15:0] scan_out_unread;", body); \
	  body = re.sub(r"\bscan_out\[", "scan_out_unread[", body); \
	  open(sys.argv[2], "w").write(head + ");" + body)' $(EQUIV_NETLIST) in/net.v; \
	cp -r $(SYNTH_OUT)/stages in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"; \
	  echo "hints: ['in/stages']"; \
	  echo "reset: {rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: $(FLOW_THREADS)"; } > job.yaml; \
	$(EQUIVALENCE) --config job.yaml > equiv.log 2>&1; status=$$?; tail -3 equiv.log; exit $$status
