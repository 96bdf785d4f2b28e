# ------------------------------------------------------------------------------
# place_check_bad.tcl: placed stage with planted faults for check.tcl
# ------------------------------------------------------------------------------

# One cell's VDD pin is left open, one output loses its delay, and one macro
# is moved onto its neighbour; flow/check.tcl must report all three.

source $::env(FLOW_DIR)/setup.tcl
load_stage place

set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match *own_valid* [$inst getName]]} {
    [$inst findITerm VDD] disconnect
    puts "planted: [$inst getName]/VDD open"
    break
  }
}

unset_output_delay -clock clk [get_ports eg_tvalid]
puts "planted: eg_tvalid without an output delay"

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setLocation {*}[[lindex $macros 1] getLocation]
puts "planted: [[lindex $macros 0] getName] on [[lindex $macros 1] getName]"

source $::env(FLOW_DIR)/check.tcl
