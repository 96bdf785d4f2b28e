# ------------------------------------------------------------------------------
# unit.mk
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Egress datapath: time distribution, read path, egress
# ------------------------------------------------------------------------------

UNIT_EGRESS_BUILD   := $(BUILD)/unit/egress
UNIT_EGRESS_RTL     := $(addprefix $(ROOT)/,rtl/seq_pkg.sv rtl/seq_clock_gate.sv models/ICGx1_ASAP7_75t_L.sv \
                         rtl/seq_time_dist.sv rtl/seq_read_path.sv rtl/seq_egress.sv)
UNIT_EGRESS_BENCHES := time_dist_tb egress_path_tb

# Each bench runs in Verilator and in the four-state simulator, on 2 threads.
.PHONY: unit unit-egress
unit: unit-egress

unit-egress:
	@$(if $(value four_state_sim),true,echo "unit-egress: four_state_sim is not defined in tools/tools.mk"; exit 1)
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
UNIT_INGRESS_FILES := $(addprefix $(ROOT)/,rtl/seq_pkg.sv rtl/seq_clock_gate.sv models/ICGx1_ASAP7_75t_L.sv models/fakeram_256x64.sv rtl/seq_sram_256x64.sv \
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

# ------------------------------------------------------------------------------
# Control: ring node, crossing and CSR
# ------------------------------------------------------------------------------

UNIT_CONTROL_BUILD := $(BUILD)/unit/control
UNIT_CONTROL_FILES := $(addprefix $(ROOT)/rtl/,seq_pkg.sv seq_sync.sv seq_reset_sync.sv seq_clock_gate.sv \
                        seq_ring_node.sv seq_ring_cdc.sv seq_csr.sv) \
                      $(ROOT)/models/ICGx1_ASAP7_75t_L.sv $(ROOT)/models/AO22x1_ASAP7_75t_L.sv \
                      $(ROOT)/tests/unit/control/control_tb.sv

# The bench runs in Verilator and in the four-state simulator, on 2 threads.
.PHONY: unit-control
unit: unit-control

unit-control:
	@$(if $(value four_state_sim),true,echo "unit-control: four_state_sim is not defined in tools/tools.mk"; exit 1)
	mkdir -p $(UNIT_CONTROL_BUILD)
	verilator --binary --timing --assert -j 2 --top-module control_tb -Mdir $(UNIT_CONTROL_BUILD)/verilator \
	  $(UNIT_CONTROL_FILES) > $(UNIT_CONTROL_BUILD)/build.log 2>&1 || { tail -30 $(UNIT_CONTROL_BUILD)/build.log; exit 1; }
	$(UNIT_CONTROL_BUILD)/verilator/Vcontrol_tb
	$(call four_state_sim,$(UNIT_CONTROL_FILES),control_tb,$(UNIT_CONTROL_BUILD)/four_state,2)

# ------------------------------------------------------------------------------
# Hub: insert arbiter, meta store, session table and scheduler with the sorter
# ------------------------------------------------------------------------------

UNIT_HUB_BUILD   := $(BUILD)/unit/hub
UNIT_HUB_DIR     := $(ROOT)/tests/unit/hub
UNIT_HUB_META    := $(addprefix $(ROOT)/,rtl/seq_pkg.sv rtl/seq_clock_gate.sv models/ICGx1_ASAP7_75t_L.sv models/fakeram7_64x28.sv rtl/seq_sram_64x28.sv \
                      rtl/seq_meta_store.sv)
UNIT_HUB_PARTS   := $(addprefix $(ROOT)/,rtl/seq_pkg.sv rtl/seq_clock_gate.sv models/ICGx1_ASAP7_75t_L.sv) $(ROOT)/rtl/seq_insert_arbiter.sv $(UNIT_HUB_DIR)/insert_arbiter_tb.sv
UNIT_HUB_FILES   := $(UNIT_HUB_META) $(addprefix $(ROOT)/rtl/,seq_sorter_cell.sv seq_sorter.sv seq_insert_arbiter.sv \
                      seq_session_table.sv seq_scheduler.sv) $(UNIT_HUB_DIR)/hub_tb.sv
UNIT_HUB_TESTS   := loop sustained latency burst order random flush mask ages caps refill_loop refill_commit ties \
                      loop_commits contention held_walker model_s1 model_s3 model_p1 model_discard_commit model_s2

# Each bench and each hub run goes through Verilator and the four-state
# simulator, on 3 threads.
.PHONY: unit-hub
unit: unit-hub

unit-hub:
	@$(if $(value four_state_sim),true,echo "unit-hub: four_state_sim is not defined in tools/tools.mk"; exit 1)
	mkdir -p $(UNIT_HUB_BUILD)
	verilator --binary --timing --assert -j 3 --top-module insert_arbiter_tb -Mdir $(UNIT_HUB_BUILD)/arbiter \
	  $(UNIT_HUB_PARTS) > $(UNIT_HUB_BUILD)/arbiter.log 2>&1 || { tail -30 $(UNIT_HUB_BUILD)/arbiter.log; exit 1; }
	$(UNIT_HUB_BUILD)/arbiter/Vinsert_arbiter_tb
	$(call four_state_sim,$(UNIT_HUB_PARTS),insert_arbiter_tb,$(UNIT_HUB_BUILD)/arbiter_four_state,3)
	verilator --binary --timing --assert -j 3 --top-module meta_store_tb -Mdir $(UNIT_HUB_BUILD)/meta \
	  $(UNIT_HUB_META) $(UNIT_HUB_DIR)/meta_store_tb.sv > $(UNIT_HUB_BUILD)/meta.log 2>&1 \
	  || { tail -30 $(UNIT_HUB_BUILD)/meta.log; exit 1; }
	$(UNIT_HUB_BUILD)/meta/Vmeta_store_tb
	$(call four_state_sim,$(UNIT_HUB_META) $(UNIT_HUB_DIR)/meta_store_tb.sv,meta_store_tb,$(UNIT_HUB_BUILD)/meta_four_state,3)
	verilator --binary --timing --assert -j 3 --top-module hub_tb -Mdir $(UNIT_HUB_BUILD)/hub -I$(UNIT_HUB_DIR) \
	  $(UNIT_HUB_FILES) > $(UNIT_HUB_BUILD)/hub.log 2>&1 || { tail -30 $(UNIT_HUB_BUILD)/hub.log; exit 1; }
	set -e; \
	for test in $(UNIT_HUB_TESTS); do \
	  $(UNIT_HUB_BUILD)/hub/Vhub_tb +test=$$test; \
	  $(call four_state_sim,-I$(UNIT_HUB_DIR) $(UNIT_HUB_FILES) +test=$$test,hub_tb,$(UNIT_HUB_BUILD)/hub_four_state,3); \
	done

# ------------------------------------------------------------------------------
# Sorter
# ------------------------------------------------------------------------------

UNIT_SORTER_BUILD := $(BUILD)/unit/sorter
UNIT_SORTER_FILES := $(addprefix $(ROOT)/,rtl/seq_pkg.sv rtl/seq_clock_gate.sv models/ICGx1_ASAP7_75t_L.sv rtl/seq_sorter_cell.sv rtl/seq_sorter.sv \
                       tests/unit/sorter/sorter_tb.sv)
UNIT_SORTER_TESTS := random:1 random:2 random:3 random:4 full_queue:1 pop_after_insertion:1 saturated_pair:1

# Each of these runs breaks a hub rule and must end on the sorter's own
# assertion, whose message follows the test name.
UNIT_SORTER_REFUSED := pop_after_insertion_back_to_back:pop.in.the.cycle.after.an.insertion \
                       pop_twice:pop.in.two.consecutive.cycles overflow:entry.pushed.past.the.last.cell

.PHONY: unit-sorter
unit: unit-sorter

unit-sorter:
	@$(if $(value four_state_sim),true,echo "unit-sorter: four_state_sim is not defined in tools/tools.mk"; exit 1)
	mkdir -p $(UNIT_SORTER_BUILD)
	verilator --binary --timing --assert -j 2 --top-module sorter_tb -Mdir $(UNIT_SORTER_BUILD)/verilator \
	  $(UNIT_SORTER_FILES) > $(UNIT_SORTER_BUILD)/build.log 2>&1 || { tail -30 $(UNIT_SORTER_BUILD)/build.log; exit 1; }
	set -eo pipefail; \
	for run in $(UNIT_SORTER_TESTS); do \
	  $(UNIT_SORTER_BUILD)/verilator/Vsorter_tb +test=$${run%%:*} +seed=$${run##*:} | grep -E '^(COVER|SORTER|ERROR)'; \
	  $(call four_state_sim,$(UNIT_SORTER_FILES) +test=$${run%%:*} +seed=$${run##*:},sorter_tb,$(UNIT_SORTER_BUILD)/four_state,2); \
	done
	set -e; \
	for run in $(UNIT_SORTER_REFUSED); do \
	  log=$(UNIT_SORTER_BUILD)/$${run%%:*}.log; \
	  if $(UNIT_SORTER_BUILD)/verilator/Vsorter_tb +test=$${run%%:*} > $$log 2>&1; then \
	    echo "unit-sorter: $${run%%:*} ran to its end"; exit 1; fi; \
	  grep -E "sorter: $${run##*:}" $$log || { echo "unit-sorter: $${run%%:*} ended without its assertion"; exit 1; }; \
	done
