# ------------------------------------------------------------------------------
# eco.mk: patched sources of release 1.3
# ------------------------------------------------------------------------------

ECO_OUT      = $(BUILD)/eco
ECO_SOURCES  = $(ECO_OUT)/src
ECO_DESIGN   = $(ECO_OUT)/design.json
ECO_RTL_LIST = $(ECO_OUT)/rtl_files.txt
ECO_PATCHES  = $(wildcard $(ROOT)/eco/*.patch)
ECO_COPIED   = design.json rtl tb

# The base's sources are copied and the patches applied in name order. The
# copy is redone when a source or a patch changes in content.
$(ECO_OUT)/sources.sha: FORCE
	$(call refresh_stamp,$(ECO_PATCHES) $(ROOT)/eco/design.py $(ROOT)/design.json \
	  $(sort $(wildcard $(ROOT)/rtl/*) $(wildcard $(ROOT)/tb/*.sv)),,true)

$(ECO_DESIGN) $(ECO_RTL_LIST) &: $(ECO_OUT)/sources.sha
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r $(addprefix $(ROOT)/,$(ECO_COPIED)) $(ECO_SOURCES)/
	cd $(ECO_SOURCES) && for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward --quiet < $$patch \
	    || { echo "eco: $$(basename $$patch) does not apply"; exit 1; }; \
	done
	python3 $(ROOT)/eco/design.py $(ECO_SOURCES)/design.json --root $(ROOT) --output $(ECO_DESIGN) \
	  --files $(ECO_RTL_LIST)

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)

# ------------------------------------------------------------------------------
# Settings of the change in metal
# ------------------------------------------------------------------------------

# A spare is taken within this distance (um, Manhattan) of the point that its
# registers, taps and neighbours pull it to. The groups stand 21 um apart,
# and the change needs 17 AOI21 cells at one a group.
export ECO_REACH        = 80
export ECO_OUT          = $(BUILD)/eco

# Spares that the change leaves alone. The input pins of spare_48_4 sit at
# the line end of an M2 wire of the arbiter, and every route to them broke
# the M2 end-of-line rules (run record-6's routing check).
export ECO_AVOID_SPARES = spare_48_4
export ECO_BASE_CHAINS  = $(FLOW_OUT)/place/scan_chains.txt
export ECO_TAPS         = $(ECO_OUT)/taps/taps.tsv
ECO_CHANGE_NETLIST      = $(ROOT)/eco/alert_seen.v
ECO_BINDING             = $(ROOT)/eco/binding.txt
ECO_LAYERS              = M1 M2 M3 M4 M5
ECO_SPARE_CELLS         = $(sort $(SPARE_CELLS))

ECO_SETTINGS = ECO_REACH SPARE_PREFIX ECO_LAYERS ROUTE_ITERATIONS ECO_AVOID_SPARES

include $(ROOT)/eco/taps.mk

# ------------------------------------------------------------------------------
# Tables of the change
# ------------------------------------------------------------------------------

$(ECO_OUT)/change/cells.tsv: $(ECO_CHANGE_NETLIST) $(ECO_BINDING) $(ROOT)/eco/change.py $(ROOT)/scripts/netlist_cells.py
	python3 $(ROOT)/eco/change.py $(ECO_CHANGE_NETLIST) --binding $(ECO_BINDING) \
	  --spares $(ECO_SPARE_CELLS) --output $(@D)

.PHONY: eco-change
eco-change: $(ECO_OUT)/change/cells.tsv

# ------------------------------------------------------------------------------
# GDS and the change as a whole
# ------------------------------------------------------------------------------

ECO_FINAL_DIR = $(ECO_OUT)/final

# Streamed by KLayout from the ECO's DEF, as the base's GDS is
$(ECO_FINAL_DIR)/$(DESIGN_NAME).gds: $(ECO_FINAL_DIR)/$(DESIGN_NAME).odb $(ROOT)/flow/merge_gds.py
	rm -f $(ECO_FINAL_DIR)/partial.gds
	cd $(ECO_FINAL_DIR) && klayout -zz -r $(ROOT)/flow/merge_gds.py \
	  -rd design_def=$(ECO_FINAL_DIR)/$(DESIGN_NAME).def -rd output_gds=$(ECO_FINAL_DIR)/partial.gds \
	  -rd top_cell=$(DESIGN_NAME) -rd lef_files="$(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES)" \
	  -rd cell_gds="$(GDS_FILES)" -rd empty_cells='$(GDS_EMPTY)' -rd tech_file=$(GDS_TECH) > gds.log 2>&1 \
	  || { tail -20 gds.log; exit 1; }
	mv $(ECO_FINAL_DIR)/partial.gds $@
	@tail -1 $(ECO_FINAL_DIR)/gds.log

# The base's final DEF must rebuild bit for bit
ECO_BASE_DEF_SHA = 354338305a36aa28

.PHONY: eco eco-base-check
eco-base-check: $(FLOW_OUT)/final/$(DESIGN_NAME).odb
	@sum=$$(sha256sum $(FLOW_OUT)/final/$(DESIGN_NAME).def | cut -c1-64); echo "base final DEF: $$sum"; \
	  case $$sum in $(ECO_BASE_DEF_SHA)*) ;; *) echo "eco: the base's final DEF is not release 1.2's"; exit 1;; esac

# The final stage writes the netlist that the taps are found in
$(FLOW_OUT)/final/$(DESIGN_NAME).v: $(FLOW_OUT)/final/$(DESIGN_NAME).odb ;

eco: eco-base-check $(ECO_DESIGN) $(ECO_SYNTH_NETLIST) $(ECO_FINAL_DIR)/$(DESIGN_NAME).odb $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds
	@sed -n '1,4p' $(ECO_FINAL_DIR)/reports/slack.txt

# The README's picture of the ECO's layout, with the spares used in green
.PHONY: eco-picture
eco-picture:
	python3 $(ROOT)/scripts/floorplan_picture.py $(ECO_FINAL_DIR)/$(DESIGN_NAME).def --lef $(MACRO_LEF_FILES) \
	  --scale 2 --mark $(ECO_OUT)/edit/spares_used.tsv --output $(ROOT)/runs/layout_eco.png

# Distance from each tap to the spare that reads it, on the ECO's DEF
.PHONY: eco-tap-distances
eco-tap-distances:
	python3 $(ROOT)/scripts/eco_tap_distances.py $(ECO_FINAL_DIR)/$(DESIGN_NAME).def \
	  $(ECO_OUT)/edit/spares_used.tsv $(ECO_OUT)/edit/taps_used.tsv | tee $(ECO_OUT)/tap_distances.txt
include $(ROOT)/tools/eco.mk

# ------------------------------------------------------------------------------
# Patched sources of release 1.3
# ------------------------------------------------------------------------------

# The bench's targets on the patched copy, in a build folder of their own.
# The copy's design description exists only once the patches are applied,
# so it is made first and read by a second make.
ECO_BENCH_BUILD = $(BUILD)/eco/bench

.PHONY: eco-bench eco-bench-four-state
eco-bench eco-bench-four-state:
	@$(MAKE) --no-print-directory $(ECO_DESIGN)
	@$(MAKE) --no-print-directory $(@:eco-%=%) BENCH_DESIGN=$(ECO_DESIGN) BENCH_BUILD=$(ECO_BENCH_BUILD)

# ------------------------------------------------------------------------------
# ECO scan stage left out of the chain view
# ------------------------------------------------------------------------------

# The ECO's chain view is copied without its first ECO stage. The shift
# simulation must then find that chain one stage longer than listed, and the
# trace of the layout must stop at the element before the missing stage.
SCAN_ECO_NETLIST ?= $(BUILD)/eco/final/$(DESIGN_NAME).v
SCAN_ECO_DEF     ?= $(BUILD)/eco/final/$(DESIGN_NAME).def
SCAN_ECO_CHAINS  ?= $(BUILD)/eco/final/scan_chains.txt
SCAN_ECO_NAME    ?= scan_eco
SCAN_ECO_OUT      = $(CHECKS_OUT)/$(SCAN_ECO_NAME)

.PHONY: check-scan-eco-case
check-scan-eco-case: $(CELL_MODELS)
	@$(call require,$(SCAN_ECO_NETLIST) $(SCAN_ECO_DEF) $(SCAN_ECO_CHAINS),check-scan-eco-case)
	@mkdir -p $(SCAN_ECO_OUT)
	@python3 $(CHECKS_DIR)/check_scan_shift.py omit --chains $(SCAN_ECO_CHAINS) --output $(SCAN_ECO_OUT)/scan_chains.txt
	@$(call must_fail,$(SCAN_ECO_NAME)_shift,check-scan-shift SCAN_NETLIST=$(abspath $(SCAN_ECO_NETLIST)) \
	  SCAN_CHAIN_FILE=$(SCAN_ECO_OUT)/scan_chains.txt SCAN_SHIFT_NAME=$(SCAN_ECO_NAME),chain [0-9]*: length differs)
	@$(call must_fail,$(SCAN_ECO_NAME)_trace,check-floorplan CHECK_DEF=$(abspath $(SCAN_ECO_DEF)) \
	  CHECK_CHAINS=$(SCAN_ECO_OUT)/scan_chains.txt,chains: chain [0-9]* \(ends at\|does not reach\))

# ------------------------------------------------------------------------------
# Cells of a change in metal against its base
# ------------------------------------------------------------------------------

# Stands in for the frozen check's cell figures, which count a spare that
# only took a register's name as one cell removed and one added.
ECO_CELLS_BASE ?= $(FLOW_OUT)/final/$(DESIGN_NAME).def
ECO_CELLS_DEF  ?= $(BUILD)/eco/final/$(DESIGN_NAME).def

.PHONY: check-eco-cells check-eco-cells-case
check-eco-cells:
	@$(call require,$(ECO_CELLS_BASE) $(ECO_CELLS_DEF),check-eco-cells)
	@python3 $(CHECKS_DIR)/check_eco_cells.py $(ECO_CELLS_BASE) $(ECO_CELLS_DEF) | tail -4; exit $${PIPESTATUS[0]}

# The case moves one spare gate of the ECO's layout by one site
check-eco-cells-case:
	@mkdir -p $(CHECKS_OUT)/cases
	@sed -E '0,/- spare_0_1 INVx1_ASAP7_75t_L \+ FIXED \( ([0-9]+) /s//- spare_0_1 INVx1_ASAP7_75t_L + FIXED ( 1\1 /' \
	  $(ECO_CELLS_DEF) > $(CHECKS_OUT)/cases/eco_cells_moved.def
	@$(call must_fail,eco_cells_moved,check-eco-cells ECO_CELLS_DEF=$(CHECKS_OUT)/cases/eco_cells_moved.def,check-eco-cells: FAIL: 1 cells moved)
