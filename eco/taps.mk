# ------------------------------------------------------------------------------
# taps.mk: base nets that the change reuses, each proven
# ------------------------------------------------------------------------------

ECO_TAPS_NETLIST  ?= $(FLOW_OUT)/final/$(DESIGN_NAME).v
ECO_TAPS_SPEC     ?= $(ROOT)/eco/taps.txt
ECO_TAPS_OUT      ?= $(ECO_OUT)/taps
ECO_TAPS_PATTERNS ?= 4096
ECO_TAPS_TABLE     = $(ECO_TAPS_OUT)/taps.tsv
ECO_TAPS_INPUTS    = $(ECO_TAPS_NETLIST) $(ECO_TAPS_SPEC) $(ECO_TAPS_PROVER) \
                     $(ROOT)/scripts/eco_taps.py $(ROOT)/scripts/netlist_cells.py

.PHONY: eco-taps eco-taps-case
eco-taps: $(ECO_TAPS_TABLE)

# The table of proven nets is replaced only when every tap that is not
# optional has one. candidates.tsv keeps the verdict of every net that passed
# the screening, and the taps without one.
$(ECO_TAPS_TABLE): $(ECO_TAPS_INPUTS)
	@mkdir -p $(ECO_TAPS_OUT)
	python3 $(ROOT)/scripts/eco_taps.py $(ECO_TAPS_NETLIST) --spec $(ECO_TAPS_SPEC) \
	  --liberty $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) --prover $(ECO_TAPS_PROVER) \
	  --work $(ECO_TAPS_OUT)/proofs --output $@.partial --candidates $(ECO_TAPS_OUT)/candidates.tsv \
	  --patterns $(ECO_TAPS_PATTERNS) --jobs 4 | tee $(ECO_TAPS_OUT)/taps.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.partial $@

# The first case asks for the OR of five of a port's six alerts, which no net
# carries. The second asks the same with a screening of one pattern, so that
# wrong nets reach the proof and the proof must refuse each.
ECO_TAPS_CASES = $(ECO_OUT)/taps_cases
ECO_TAPS_ABSENT = alert_port_0_sessions_0_4

eco-taps-case:
	@$(call must_fail,eco_taps_absent,eco-taps ECO_TAPS_SPEC=$(CASES)/eco_taps_absent.txt \
	  ECO_TAPS_OUT=$(ECO_TAPS_CASES)/absent,FAIL: tap $(ECO_TAPS_ABSENT) has no proven net)
	@$(call must_fail,eco_taps_screen,eco-taps ECO_TAPS_SPEC=$(CASES)/eco_taps_absent.txt \
	  ECO_TAPS_OUT=$(ECO_TAPS_CASES)/screen ECO_TAPS_PATTERNS=1,$(ECO_TAPS_ABSENT): 0 proven pos$(comma) 0 proven neg$(comma) [1-9][0-9]* not proven)
	@$(call must_fail,eco_taps_unparsed,eco-taps ECO_TAPS_SPEC=$(CASES)/eco_taps_unparsed.txt \
	  ECO_TAPS_OUT=$(ECO_TAPS_CASES)/unparsed,unparsed line)
