# ------------------------------------------------------------------------------
# global_route.tcl: global route on M2 to M7 with repair
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
load_stage cts
set reports $out/groute/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Signals and clocks route on M2 to M7. M1 holds the cells' pins and rails,
# M8 and M9 the grid. The gated clocks' small leaf nets take the lower layers
# too; kept on M4 and above, they crowded the hub's horizontal tracks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 to M4 keep a quarter of their tracks for detailed routing, which needs
# them for pin access and the macros' M4 pins. M5 to M7 carry no pins, and
# over the bank array M6 is the only horizontal layer, so they keep a tenth.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) $::env(UPPER_ROUTING_ADJUSTMENT)

# ------------------------------------------------------------------------------
# Route and repair
# ------------------------------------------------------------------------------

global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3                                  > $reports/slack_before_repair.txt
report_worst_slack -min -digits 3                                  >> $reports/slack_before_repair.txt

# Repair moves cells, so the nets that it touches are routed again. The
# macro clocks are trimmed first on the routes' parasitics, which put them
# up to 26 ps earlier against their registers than placement had.
global_route -start_incremental
source $::env(FLOW_DIR)/macro_clock.tcl
balance_macro_clocks -global_routing
check_macro_clocks
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_final.rpt
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports at both corners
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 3                                  > $reports/slack.txt
report_tns -max -digits 3                                          >> $reports/slack.txt
report_worst_slack -min -digits 3                                  >> $reports/slack.txt
report_tns -min -digits 3                                          >> $reports/slack.txt
report_checks -path_delay max -corner slow -group_path_count 30 \
  -fields {slew cap input fanout} -digits 3                        > $reports/setup_paths.txt
report_checks -path_delay max -corner slow -group_path_count 1000 \
  -format end -digits 3                                            > $reports/setup_ends.txt
report_checks -path_delay min -corner fast -group_path_count 30 \
  -fields {slew cap input fanout} -digits 3                        > $reports/hold_paths.txt
report_clock_skew -digits 1                                        > $reports/clock_skew.txt
report_design_area                                                 > $reports/area.txt

source $::env(FLOW_DIR)/check.tcl

save_stage groute
write_guides $out/groute/$design.guide
