# ------------------------------------------------------------------------------
# finish.tcl: fill, extraction and the final reports and views
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
load_stage droute
set reports $out/final/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers alone close the rows, at both thresholds.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Extraction, one SPEF read at each corner
# ------------------------------------------------------------------------------

# The database and DEF are written first, since extraction drops the
# router's patches.
save_stage final
write_verilog $out/final/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final/$design.spef
read_spef -corner slow $out/final/$design.spef
read_spef -corner fast $out/final/$design.spef

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_clock_skew -digits 1                                        > $reports/clock_skew.txt
report_clock_latency -digits 1                                     >> $reports/clock_skew.txt
report_design_area                                                 > $reports/area.txt
report_cell_usage                                                  >> $reports/area.txt
