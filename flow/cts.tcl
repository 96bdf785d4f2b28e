# ------------------------------------------------------------------------------
# cts.tcl: clock trees, macro clock pins and repair behind the tree
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

load_stage place
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Macro clock pins off the clock net
# ------------------------------------------------------------------------------

# The tree builder would give the 24 macros a tree of their own, clocked apart
# from the registers that feed and read them. Their clock pins leave the net
# here and hang on the register tree once it is built.
set core_clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $core_clock_net} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off clk"

# ------------------------------------------------------------------------------
# Trees for clk and ring_clk
# ------------------------------------------------------------------------------

# The clock cells are barred from data repair; the tree alone may use them.
unset_dont_use $::env(CLOCK_CELLS)

# The tree is balanced without regard to the data paths, and its skew is
# bounded, so that the port registers on the three edges and the notch stay
# near the mean arrival, from which the port budgets count. Built with timing,
# it had twice the skew (32 ps) and left 35 ps less setup slack after repair.
clock_tree_synthesis \
  -buf_list    $::env(CTS_BUFFERS) \
  -root_buf    $::env(CTS_ROOT_BUFFER) \
  -max_skew    $::env(CTS_MAX_SKEW) \
  -max_slew    $::env(CTS_MAX_SLEW) \
  -no_timing

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------

# Each macro takes a buffer of its own, driven by the net that feeds the
# nearest leaf buffer of the tree. The buffer stands beside that leaf, so the
# tree's net gains a pin and no wire, and the buffer drives the way to the
# macro. Placed at the macro instead, its wire slowed the tree's nets and
# spread the registers' arrivals from 27 to 55 ps at the fast corner. Only leaves whose input reaches clk through buffers
# alone qualify, since a macro below a clock gate would miss the edges that
# sample its address and write data.
source $::env(FLOW_DIR)/macro_clock.tcl

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CTS_BUFFERS)} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  if {![clock_net_is_free [[$inst findITerm A] getNet]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend leaf_buffers $inst
      break
    }
  }
}
if {![llength $leaf_buffers]} {
  error "cts: no leaf buffer on the clk tree"
}

set macro_buffer_master [$db findMaster $::env(CTS_MACRO_BUFFER)]
set index 0
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e18
  foreach leaf $leaf_buffers {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set parent_net [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer_master "clock_macro_buffer_$index"]
  set net [odb::dbNet_create $block "clock_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$nearest getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "cts: $index macro clock buffers on the register tree"
check_macro_clocks

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# Port budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
free_test_inputs
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clock arrival
# ------------------------------------------------------------------------------

balance_macro_clocks -placement
check_macro_clocks

set_dont_use $::env(CLOCK_CELLS)
global_connect
detailed_placement

estimate_parasitics -placement

set reports $out/cts/reports
file mkdir $reports
report_clock_skew -digits 1                                        > $reports/clock_skew_tree.txt
report_clock_latency -digits 1                                     >> $reports/clock_skew_tree.txt
report_worst_slack -max -digits 3                                  > $reports/slack_tree.txt
report_worst_slack -min -digits 3                                  >> $reports/slack_tree.txt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports at both corners
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3                                  > $reports/slack.txt
report_tns -max -digits 3                                          >> $reports/slack.txt
report_worst_slack -min -digits 3                                  >> $reports/slack.txt
report_tns -min -digits 3                                          >> $reports/slack.txt
report_checks -path_delay max -corner slow -group_path_count 30 \
  -fields {slew cap input fanout} -digits 3                        > $reports/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 30 \
  -fields {slew cap input fanout} -digits 3                        > $reports/hold_paths.txt
report_clock_skew -digits 1                                        > $reports/clock_skew.txt
report_clock_latency -digits 1                                     >> $reports/clock_skew.txt
report_design_area                                                 > $reports/area.txt
report_cell_usage                                                  >> $reports/area.txt

source $::env(FLOW_DIR)/check.tcl
check_macro_clocks

save_stage cts
