# ------------------------------------------------------------------------------
# eco.mk: synthesis, layout and proof steps of release 1.3's ECO
# ------------------------------------------------------------------------------

# Included by eco/eco.mk.

# The patched sources of release 1.3 through the same script, into the ECO's
# build folder; eco/eco.mk applies the patches.
ECO_SYNTH_OUT     = $(BUILD)/eco/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_OUT)/$(DESIGN_NAME).v

$(ECO_SYNTH_OUT)/inputs.sha: $(BUILD)/eco/rtl_files.txt FORCE
	$(call refresh_stamp,$$(cat $(BUILD)/eco/rtl_files.txt) $(ROOT)/tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl,$(SYNTH_SETTINGS),$(SYNTHESIS) --version)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_OUT)/inputs.sha
	rm -rf $(ECO_SYNTH_OUT)/stages
	cd $(ECO_SYNTH_OUT) && SYNTH_OUT=$(ECO_SYNTH_OUT) RTL_FILES="$$(cat $(BUILD)/eco/rtl_files.txt)" \
	  $(SYNTHESIS) $(ROOT)/tools/synth.tcl > synth.log 2>&1 || { tail -30 $(ECO_SYNTH_OUT)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(ECO_SYNTH_OUT)/synth.log || true

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Change in metal of release 1.3
# ------------------------------------------------------------------------------

# flow/eco.tcl edits release 1.2's final database onto spare cells, routes the
# changed nets in a session of their own, and builds the ECO's database from
# the spliced DEF (eco/splice.py). Each step is redone when its inputs change.
ECO_FINAL = $(BUILD)/eco/final
ECO_COMMON = $(LAYOUT_COMMON) $(FLOW_DIR)/eco.tcl

$(BUILD)/eco/edit/inputs.sha: $(call stage_db,final) $(BUILD)/eco/change/cells.tsv $(BUILD)/eco/taps/taps.tsv FORCE
	$(call refresh_stamp,$(ECO_COMMON) $(call stage_db,final) $(FLOW_OUT)/place/scan_chains.txt \
	  $(addprefix $(BUILD)/eco/change/,cells.tsv pins.tsv ports.tsv) $(BUILD)/eco/taps/taps.tsv,$(LAYOUT_LIBS) $(ECO_SETTINGS),$(LAYOUT) -version)
$(BUILD)/eco/edit/$(DESIGN_NAME).def: $(BUILD)/eco/edit/inputs.sha
	export ECO_STEP=edit; $(call layout_stage,edit,eco)

$(BUILD)/eco/route/inputs.sha: $(BUILD)/eco/edit/$(DESIGN_NAME).def FORCE
	$(call refresh_stamp,$(ECO_COMMON) $(BUILD)/eco/edit/$(DESIGN_NAME).def $(BUILD)/eco/edit/changed_nets.tsv,$(LAYOUT_LIBS) $(ECO_SETTINGS),$(LAYOUT) -version)
$(BUILD)/eco/route/$(DESIGN_NAME).def: $(BUILD)/eco/route/inputs.sha
	export ECO_STEP=route; $(call layout_stage,route,eco)

$(ECO_FINAL)/spliced.def: $(BUILD)/eco/route/$(DESIGN_NAME).def $(ROOT)/eco/splice.py
	mkdir -p $(@D)
	python3 $(ROOT)/eco/splice.py $(BUILD)/eco/edit/$(DESIGN_NAME).def $< \
	  --nets $(BUILD)/eco/edit/changed_nets.tsv --layers $(ECO_LAYERS) --output $@.new
	mv $@.new $@

$(ECO_FINAL)/inputs.sha: $(ECO_FINAL)/spliced.def FORCE
	$(call refresh_stamp,$(ECO_COMMON) $(ECO_FINAL)/spliced.def,$(LAYOUT_LIBS),$(LAYOUT) -version)
$(ECO_FINAL)/$(DESIGN_NAME).odb: $(ECO_FINAL)/inputs.sha
	export ECO_STEP=build; $(call layout_stage,build,eco)

.PHONY: eco-edit eco-route eco-layout
eco-edit: $(BUILD)/eco/edit/$(DESIGN_NAME).def
eco-route: $(BUILD)/eco/route/$(DESIGN_NAME).def
eco-layout: $(ECO_FINAL)/$(DESIGN_NAME).odb

# Release 1.3: the patched RTL's synthesis against the netlist after the
# change in metal, in functional mode. The proof shows that every base net
# that the change reuses carries what the patched design needs there.
ECO_EQUIV_NETLIST ?= $(BUILD)/eco/final/$(DESIGN_NAME).v
ECO_EQUIV_NAME    ?= eco

.PHONY: eco-equiv
eco-equiv: $(ECO_SYNTH_NETLIST)
	@set -e; out=$$(realpath $(FLOW_OUT)/..)/eco/equiv/$(ECO_EQUIV_NAME); rm -rf $$out; mkdir -p $$out/in; cd $$out; \
	$(strip_scan_out) $(ECO_SYNTH_NETLIST) in/golden.v; \
	$(strip_scan_out) $(ECO_EQUIV_NETLIST) in/net.v; \
	$(call equiv_job,'in/golden.v','in/net.v',echo "constants: {scan_en: 0}";); \
	$(call equiv_run,eco-equiv)

include $(ROOT)/tools/eco_taps.mk
