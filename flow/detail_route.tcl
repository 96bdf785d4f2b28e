# ------------------------------------------------------------------------------
# detail_route.tcl: detailed route, repair on extracted wires, antennas
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
load_stage groute
set reports $out/droute/reports
file mkdir $reports

# The layers and guides of the global route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $out/groute/$design.guide

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set layers [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

detailed_route {*}$layers \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# Port registers whose clock comes later than the mean take hold from the
# input ports, and the routed tree differs from its estimate by some 15 ps
# there.
unset_dont_use $::env(HOLD_CELLS)
repair_routed_timing \
  -setup_margin $::env(SETUP_MARGIN) \
  -hold_margin  $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args   $layers
set_dont_use $::env(HOLD_CELLS)

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules; the check runs all the same,
# and a repair round follows only where it finds something.
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route {*}$layers -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS)
  check_antennas -report_file $reports/antenna.rpt
}

detailed_route {*}$layers -check_only -output_drc $reports/route_drc_final.rpt

save_stage droute
