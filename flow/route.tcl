# ------------------------------------------------------------------------------
# route.tcl: global route with repair, then detailed route and antennas
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1

# Signals route on M2 to M7, clocks from M4 up, where the tree's wires were
# estimated; M1 holds the cells' pins and rails, M8 and M9 the grid.
proc routing_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

if {$::env(ROUTE_STEP) eq "global"} {
  load_stage cts
  routing_layers
  set reports $out/groute/reports
  file mkdir $reports

  global_route -congestion_report_file $reports/congestion.rpt -verbose

  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3                                > $reports/slack_before_repair.txt
  report_worst_slack -min -digits 3                                >> $reports/slack_before_repair.txt

  # Repair on the routes, which moves cells; the touched nets are routed again.
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $reports/congestion_final.rpt

  check_placement -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3                                > $reports/slack.txt
  report_tns -max -digits 3                                        >> $reports/slack.txt
  report_worst_slack -min -digits 3                                >> $reports/slack.txt
  report_tns -min -digits 3                                        >> $reports/slack.txt
  report_checks -path_delay max -corner slow -group_path_count 30 \
    -fields {slew cap input fanout} -digits 3                      > $reports/setup_paths.txt
  report_checks -path_delay max -corner slow -group_path_count 1000 \
    -format end -digits 3                                          > $reports/setup_ends.txt
  report_checks -path_delay min -corner fast -group_path_count 30 \
    -fields {slew cap input fanout} -digits 3                      > $reports/hold_paths.txt
  report_clock_skew -digits 1                                      > $reports/clock_skew.txt
  report_design_area                                               > $reports/area.txt

  source $::env(FLOW_DIR)/check.tcl
  save_stage groute
  write_guides $out/groute/$design.guide
  exit
}

# ------------------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------------------

load_stage groute
routing_layers
set reports $out/droute/reports
file mkdir $reports

# The guides come from the global route of the stage before.
read_guides $out/groute/$design.guide

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

# ASAP7's technology LEF has no antenna rules; the check runs all the same,
# and a repair round follows only where it finds something.
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route \
    -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_ITERATIONS)
  check_antennas -report_file $reports/antenna.rpt
}

save_stage droute
