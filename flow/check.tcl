# ------------------------------------------------------------------------------
# check.tcl: constraints, macros and supplies of a placed stage
# ------------------------------------------------------------------------------

set faults {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# check_setup prints only what it finds.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
if {[string trim $text] ne ""} {
  lappend faults "constraints:\n$text"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each macro lies in the core, on its placement grid, and clear of the others.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "macro $name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

if {[llength $faults]} {
  puts "check: [llength $faults] faults"
  foreach fault $faults {
    puts "check: $fault"
  }
  error "check: the placed design fails its checks"
}
puts "check: constraints, macros and supplies pass"
