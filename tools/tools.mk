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
#
# Each stage's stamp waits for the database of the stage before it, because a
# stamp written before that file exists lacks its line, and the next make
# redoes the stage. A missing file fails the stamp.
refresh_stamp = @mkdir -p $(@D); set -o pipefail; \
  { sha256sum $(1) | cut -c1-64 && printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))') && $(3); } > $@.new \
    || { rm -f $@.new; exit 1; }; \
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

$(FLOW_OUT)/floorplan/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call refresh_stamp,$(LAYOUT_COMMON) $(FLOW_DIR)/floorplan.tcl $(SYNTH_NETLIST),$(LAYOUT_LIBS) $(FLOORPLAN_SETTINGS),$(LAYOUT) -version)
$(call stage_db,floorplan): $(FLOW_OUT)/floorplan/inputs.sha $(SYNTH_NETLIST)
	$(call layout_stage,floorplan,floorplan)

$(FLOW_OUT)/scan_swap/inputs.sha: $(call stage_db,floorplan) FORCE
	$(call refresh_stamp,$(LAYOUT_COMMON) $(FLOW_DIR)/scan.tcl $(call stage_db,floorplan),$(LAYOUT_LIBS) $(SCAN_SETTINGS),$(LAYOUT) -version)
$(call stage_db,scan_swap): $(FLOW_OUT)/scan_swap/inputs.sha $(call stage_db,floorplan)
	export SCAN_STEP=swap; $(call layout_stage,scan_swap,scan)

$(FLOW_OUT)/pdn/inputs.sha: $(call stage_db,scan_swap) FORCE
	$(call refresh_stamp,$(LAYOUT_COMMON) $(FLOW_DIR)/pdn.tcl $(call stage_db,scan_swap),$(LAYOUT_LIBS) $(PDN_SETTINGS),$(LAYOUT) -version)
$(call stage_db,pdn): $(FLOW_OUT)/pdn/inputs.sha $(call stage_db,scan_swap)
	$(call layout_stage,pdn,pdn)

$(FLOW_OUT)/place_first/inputs.sha: $(call stage_db,pdn) FORCE
	$(call refresh_stamp,$(LAYOUT_COMMON) $(FLOW_DIR)/place.tcl $(call stage_db,pdn),$(LAYOUT_LIBS) $(PLACE_SETTINGS),$(LAYOUT) -version)
$(call stage_db,place_first): $(FLOW_OUT)/place_first/inputs.sha $(call stage_db,pdn)
	export PLACE_STEP=first; $(call layout_stage,place_first,place)

$(FLOW_OUT)/scan_stitch/inputs.sha: $(call stage_db,place_first) FORCE
	$(call refresh_stamp,$(LAYOUT_COMMON) $(FLOW_DIR)/scan.tcl $(call stage_db,place_first),$(LAYOUT_LIBS) $(SCAN_SETTINGS),$(LAYOUT) -version)
$(call stage_db,scan_stitch): $(FLOW_OUT)/scan_stitch/inputs.sha $(call stage_db,place_first)
	export SCAN_STEP=stitch; $(call layout_stage,scan_stitch,scan)

$(FLOW_OUT)/place/inputs.sha: $(call stage_db,scan_stitch) FORCE
	$(call refresh_stamp,$(LAYOUT_COMMON) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/spares.tcl $(call stage_db,scan_stitch),$(LAYOUT_LIBS) $(PLACE_SETTINGS),$(LAYOUT) -version)
$(call stage_db,place): $(FLOW_OUT)/place/inputs.sha $(call stage_db,scan_stitch)
	export PLACE_STEP=final; $(call layout_stage,place,place)

$(FLOW_OUT)/cts/inputs.sha: $(call stage_db,place) FORCE
	$(call refresh_stamp,$(LAYOUT_COMMON) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/macro_clock.tcl $(FLOW_DIR)/check.tcl $(call stage_db,place),$(LAYOUT_LIBS) $(CTS_SETTINGS),$(LAYOUT) -version)
$(call stage_db,cts): $(FLOW_OUT)/cts/inputs.sha $(call stage_db,place)
	$(call layout_stage,cts,cts)

$(FLOW_OUT)/groute/inputs.sha: $(call stage_db,cts) FORCE
	$(call refresh_stamp,$(LAYOUT_COMMON) $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/macro_clock.tcl $(FLOW_DIR)/check.tcl $(call stage_db,cts),$(LAYOUT_LIBS) $(ROUTE_SETTINGS),$(LAYOUT) -version)
$(call stage_db,groute): $(FLOW_OUT)/groute/inputs.sha $(call stage_db,cts)
	$(call layout_stage,groute,global_route)

$(FLOW_OUT)/droute/inputs.sha: $(call stage_db,groute) FORCE
	$(call refresh_stamp,$(LAYOUT_COMMON) $(FLOW_DIR)/detail_route.tcl $(call stage_db,groute),$(LAYOUT_LIBS) $(ROUTE_SETTINGS),$(LAYOUT) -version)
$(call stage_db,droute): $(FLOW_OUT)/droute/inputs.sha $(call stage_db,groute)
	$(call layout_stage,droute,detail_route)

$(FLOW_OUT)/final/inputs.sha: $(call stage_db,droute) FORCE
	$(call refresh_stamp,$(LAYOUT_COMMON) $(FLOW_DIR)/finish.tcl $(call stage_db,droute),$(LAYOUT_LIBS) $(FINISH_SETTINGS),$(LAYOUT) -version)
$(call stage_db,final): $(FLOW_OUT)/final/inputs.sha $(call stage_db,droute)
	$(call layout_stage,final,finish)

.PHONY: floorplan place cts groute droute final
floorplan: $(call stage_db,floorplan)
place: $(call stage_db,place)
cts: $(call stage_db,cts)
groute: $(call stage_db,groute)
droute: $(call stage_db,droute)
final: $(call stage_db,final)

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
# Equivalence: RTL against synthesis, then synthesis against placement
# ------------------------------------------------------------------------------

# The proof runs in two steps whose claims chain: the RTL against the
# synthesized netlist, guided by the stages that synthesis wrote, and that
# netlist against the placed one, register by register. In one step from the
# RTL to the placed netlist the stages no longer match, and the search had not
# ended after 27 minutes. Each step has a budget of ten minutes; only exit 0
# passes, and an undecided proof fails the target.
#
# eqcheck refuses a path through a link and inputs in its own folder, so each
# step runs in the build folder's real path with its inputs one folder below.
# Both steps reset both domains and list both clocks; with two clocks the
# control rule is off, so glitches and crossings rest on the crossing check.
#
# The reference keeps the x of reads past the end of the session arrays
# (seq_session_table.sv, read with a 6-bit index over 48 sessions), which the
# netlist fills with any value, so an x of the reference counts as don't care.
EQUIV_OUT      = $(FLOW_OUT)/equiv
EQUIV_NETLIST ?= $(FLOW_OUT)/place/$(DESIGN_NAME).v
EQUIV_LIBS     = $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)
EQUIV_BUDGET_S = 600

# $(call equiv_job,GOLDEN,CANDIDATE,EXTRA LINES): the job file of one step
equiv_job = { echo "input_paths:"; echo "  - [$(1)]"; echo "  - [$(2)]"; \
  echo "verilog_design1_top: '$(DESIGN_NAME)'"; echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; echo "clock: ['clk', 'ring_clk']"; echo "control_rule: off"; \
  echo "reset: {rst_n: 0, ring_rst_n: 0}"; echo "reset_cycles: 4"; \
  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"; \
  $(3) echo "budget_wall_s: $(EQUIV_BUDGET_S)"; echo "threads: $(FLOW_THREADS)"; \
  echo "report_json: report.json"; } > job.yaml

# $(call equiv_run,STEP): runs the job in the current folder and passes on exit 0 alone
equiv_run = start=$$(date +%s); status=0; $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1 || status=$$?; \
  grep -E 'Verdict|diagnosis' equiv.log | cut -c1-400; \
  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# A copy of a netlist whose scan outputs become an unread wire. Stitching
# rewired them, and synthesis ties them low, so neither side compares them.
strip_scan_out = python3 -c 'import re, sys; text = open(sys.argv[1]).read(); head, body = text.split(");", 1); \
  head = re.sub(r",\s*scan_out\b", "", re.sub(r"\bscan_out,\s*", "", head)); \
  body = re.sub(r"\n\s*output \[15:0\] scan_out;", "\n  wire [15:0] scan_out_unread;", body); \
  body = re.sub(r"\bscan_out\[", "scan_out_unread[", body); \
  open(sys.argv[2], "w").write(head + ");" + body)'

.PHONY: equiv equiv-synth equiv-place
equiv: equiv-synth equiv-place

# RTL against the synthesized netlist, from the reference that gatesyn writes
# of the same sources, with the stages of that synthesis as hints.
equiv-synth: $(SYNTH_NETLIST)
	@set -e; out=$$(realpath $(FLOW_OUT))/equiv/synth; rm -rf $$out; mkdir -p $$out/in; cd $$out; \
	$(SYNTHESIS) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  -o in/ref.v --findings ref_findings.txt $(RTL_FILES) > ref.log 2>&1 || { tail ref.log; exit 1; }; \
	cp $(SYNTH_NETLIST) in/net.v; cp -r $(SYNTH_OUT)/stages in/stages; \
	$(call equiv_job,'in/ref.v'$(comma) 'in/ref.v.boxes','in/net.v'$(comma) 'in/ref.v.boxes', \
	  echo "golden_x: dont_care"; echo "coarse_cells: true"; echo "hints: ['in/stages']";); \
	$(call equiv_run,equiv-synth)

# Release 1.0's RTL against the synthesized netlist of today's sources,
# which must equal it register by register. The older reference is written
# from the release commit's sources; the stages of today's synthesis guide
# the proof as in equiv-synth. scan_en is held low, since it opens every
# clock gate.
#
# Release 1.1 moved the hub's, ingress port's, egress store's and read path's
# arrays into generate blocks or packed vectors, which left about 3,500
# register bits of the older reference without a partner of the same name.
# scripts/release_names.py gives those nets today's names in a copy of the
# reference and lists them in release_names.map. The registers stay free in
# mode replace, so the names only guide the search, and a rename that went
# wrong can leave the proof open but cannot make it pass.
RELEASE_COMMIT ?= 0e94d03

.PHONY: equiv-release
equiv-release: $(SYNTH_NETLIST)
	@set -e; out=$$(realpath $(FLOW_OUT))/equiv/release; rm -rf $$out; mkdir -p $$out/in $$out/old; cd $$out; \
	git -C $(ROOT) archive $(RELEASE_COMMIT) rtl design.json | tar -x -C old; \
	old_files=$$(python3 -c 'import json; print(" ".join("old/" + f for f in json.load(open("old/design.json"))["files"]))'); \
	$(SYNTHESIS) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  -o old/ref.v --findings ref_findings.txt $$old_files > ref.log 2>&1 || { tail ref.log; exit 1; }; \
	python3 $(ROOT)/scripts/release_names.py old/ref.v in/ref.v --map release_names.map; \
	mv old/ref.v.boxes in/ref.v.boxes; \
	cp $(SYNTH_NETLIST) in/net.v; cp -r $(SYNTH_OUT)/stages in/stages; \
	$(call equiv_job,'in/ref.v'$(comma) 'in/ref.v.boxes','in/net.v'$(comma) 'in/ref.v.boxes', \
	  echo "golden_x: dont_care"; echo "coarse_cells: true"; echo "hints: ['in/stages']"; \
	  echo "constants: {scan_en: 0}";); \
	$(call equiv_run,equiv-release)

# The synthesized netlist against the placed one, in functional mode, with
# scan_en held low and the scan outputs off both.
equiv-place: $(call stage_db,place)
	@set -e; out=$$(realpath $(FLOW_OUT))/equiv/place; rm -rf $$out; mkdir -p $$out/in; cd $$out; \
	$(strip_scan_out) $(SYNTH_NETLIST) in/golden.v; \
	$(strip_scan_out) $(EQUIV_NETLIST) in/net.v; \
	$(call equiv_job,'in/golden.v','in/net.v',echo "constants: {scan_en: 0}";); \
	$(call equiv_run,equiv-place)

