# ------------------------------------------------------------------------------
# unit.mk
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Egress datapath: time distribution, read path, egress
# ------------------------------------------------------------------------------

UNIT_EGRESS_BUILD   := $(BUILD)/unit/egress
UNIT_EGRESS_RTL     := $(addprefix $(ROOT)/rtl/,seq_pkg.sv seq_time_dist.sv seq_read_path.sv seq_egress.sv)
UNIT_EGRESS_BENCHES := time_dist_tb egress_path_tb

# Each bench runs in Verilator and in the four-state simulator, on 2 threads.
.PHONY: unit unit-egress
unit: unit-egress

unit-egress:
	@test -n "$(value four_state_sim)" || { echo "unit-egress: four_state_sim is not defined in tools/tools.mk"; exit 1; }
	set -e; \
	for bench in $(UNIT_EGRESS_BENCHES); do \
	  mkdir -p $(UNIT_EGRESS_BUILD)/$$bench; \
	  verilator --binary --timing --assert -j 2 --top-module $$bench -Mdir $(UNIT_EGRESS_BUILD)/$$bench \
	    $(UNIT_EGRESS_RTL) $(ROOT)/tests/unit/egress/$$bench.sv > $(UNIT_EGRESS_BUILD)/$$bench/build.log; \
	  $(UNIT_EGRESS_BUILD)/$$bench/V$$bench; \
	  $(call four_state_sim,$(UNIT_EGRESS_RTL) $(ROOT)/tests/unit/egress/$$bench.sv,$$bench,$(UNIT_EGRESS_BUILD)/$$bench/four_state,2); \
	done

# ------------------------------------------------------------------------------
# Ingress datapath: ingress port and payload bank
# ------------------------------------------------------------------------------

UNIT_INGRESS_BUILD := $(BUILD)/unit/ingress
UNIT_INGRESS_FILES := $(addprefix $(ROOT)/,rtl/seq_pkg.sv models/fakeram_256x64.sv rtl/seq_sram_256x64.sv \
                        rtl/seq_payload_bank.sv rtl/seq_ingress_port.sv tests/unit/ingress/ingress_tb.sv)

.PHONY: unit-ingress
unit: unit-ingress

unit-ingress:
	$(if $(value four_state_sim),,$(error unit-ingress: four_state_sim is not defined in tools/tools.mk))
	mkdir -p $(UNIT_INGRESS_BUILD)
	verilator --binary --timing --assert -j 2 --top-module ingress_tb -Mdir $(UNIT_INGRESS_BUILD)/verilator \
	  $(UNIT_INGRESS_FILES) > $(UNIT_INGRESS_BUILD)/build.log
	$(UNIT_INGRESS_BUILD)/verilator/Vingress_tb
	$(call four_state_sim,$(UNIT_INGRESS_FILES),ingress_tb,$(UNIT_INGRESS_BUILD)/four_state,2)
