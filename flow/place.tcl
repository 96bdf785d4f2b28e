# ------------------------------------------------------------------------------
# place.tcl: global placement, port buffers, repair and legalization
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# ------------------------------------------------------------------------------
# First pass, for the scan chains
# ------------------------------------------------------------------------------

# Wire length alone: the chains are stitched by these places.
if {$::env(PLACE_STEP) eq "first"} {
  load_stage pdn
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
  save_stage place_first
  exit
}

# ------------------------------------------------------------------------------
# Timing-driven placement with the chains in
# ------------------------------------------------------------------------------

load_stage scan_stitch
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# scan_mode stays under case analysis, so buffer_ports gives it no buffer.
buffer_ports -inputs -outputs
insert_buffer -net [get_nets -of_objects [get_ports scan_mode]] -buffer_cell BUFx2_ASAP7_75t_L

# Routability-driven as well: cells swell where global routes crowd, which
# took the overflow left after repair from about 90 gcell edges to about 30.
# The placer's own buffering for timing is not kept, and slack beyond the
# target goes to area: on the gated RTL it had left 8,700 buffers, where the
# repairs below then added 1,700 and the layout ended 2,500 cells smaller.
set_opt_config -spend_slack 1
global_placement -timing_driven -routability_driven -skip_initial_place \
  -keep_resize_below_overflow 0 \
  -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
source $::env(FLOW_DIR)/spares.tcl

estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
detailed_placement
fix_spares

# Fences off
# The fences have placed their units. Kept, they would hold every new cell out
# of them: repair buffers were legalized up to 100 um from their nets, and the
# tree's leaf buffers stood up to 25 um from their sinks.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Setup repair here already, so that the clock tree starts from placed paths
# that meet with ideal clocks; the session table's loop paths otherwise leave
# placement about 65 ps short.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports at the slow corner
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set reports $out/place/reports
file mkdir $reports

report_worst_slack -max -digits 3                                   > $reports/slack.txt
report_tns -max -digits 3                                           >> $reports/slack.txt
report_worst_slack -min -digits 3                                   >> $reports/slack.txt
report_checks -path_delay max -corner slow -group_path_count 30 \
  -fields {slew cap input fanout} -digits 3                         > $reports/setup_paths.txt
report_checks -path_delay max -corner slow -group_path_count 1000 \
  -format end -digits 3                                             > $reports/setup_ends.txt
report_design_area                                                  > $reports/area.txt
report_cell_usage                                                   >> $reports/area.txt

source $::env(FLOW_DIR)/check.tcl

save_stage place
write_verilog $out/place/$design.v

# The chain order goes beside the netlist that the shift simulation reads.
file copy -force $out/scan_stitch/scan_chains.txt $out/place/scan_chains.txt
