# ------------------------------------------------------------------------------
# check_macro_clock.tcl: macro clock arrival against the macros' registers
# ------------------------------------------------------------------------------

proc fail {message} {
  puts "check-macro-clock: FAIL: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The design is a DEF, or an ODB where the tool can read it. An empty
# MACRO_CLOCK_SPEF estimates the parasitics from the placement.
foreach name {MACRO_CLOCK_DESIGN MACRO_CLOCK_SDC MACRO_CLOCK_LIMIT_PS MACRO_CLOCK_REPORT TECH_LEF SC_LEF_FILES
              MACRO_LEF_FILES SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES PLATFORM_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set design_file $::env(MACRO_CLOCK_DESIGN)
set sdc_files   $::env(MACRO_CLOCK_SDC)
set spef_file   [expr {[info exists ::env(MACRO_CLOCK_SPEF)] ? [string trim $::env(MACRO_CLOCK_SPEF)] : ""}]
foreach file [concat $design_file $sdc_files $spef_file $::env(TECH_LEF) $::env(SC_LEF_FILES) \
                $::env(MACRO_LEF_FILES) $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  if {![file isfile $file]} {
    fail "no $file"
  }
}
set limit $::env(MACRO_CLOCK_LIMIT_PS)
if {![string is double -strict $limit] || $limit <= 0} {
  fail "MACRO_CLOCK_LIMIT_PS is not a positive number of ps: $limit"
}

# ------------------------------------------------------------------------------
# Views and design
# ------------------------------------------------------------------------------

# The open tool refuses a wire RC before the design, so the flow's views are
# read here and the RC is set after the design.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}

define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner fast $lib
}

if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_def $design_file
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Only the slow corner is measured, so the extracted parasitics are read for
# it alone.
if {$spef_file ne ""} {
  read_spef -corner slow $spef_file
  set parasitics "extracted, $spef_file"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------

# Late arrival of the rising clock edge at SS, by clock, on either
# transition of the pin.
proc clock_arrivals {pin} {
  with_output_to_variable text [list report_arrival $pin -scene slow -digits 2]
  set arrivals {}
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      fail "unparsed arrival of [get_full_name $pin]: $line"
    }
    if {$edge ne "^"} continue
    if {$rise_late ne "---"} {
      dict set arrivals $clock $rise_late
    } elseif {$fall_late ne "---"} {
      dict set arrivals $clock $fall_late
    }
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Worst setup slack at SS of the paths given, in ps, or "none"
proc worst_setup {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -scenes slow -path_delay max -sort_by_slack] {
    if {[$path_end is_unconstrained]} continue
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

proc is_hold_cell {inst} {
  expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

# ------------------------------------------------------------------------------
# Macros and their registers
# ------------------------------------------------------------------------------

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no macro in $design_file"
}

# A macro's registers are the start points of the timing fan-in of its data
# inputs and the end points of the fan-out of its outputs. Ports, other
# macros and pins that are no register's (a clock gate's enable, say) are
# skipped and counted.
set rows {}
set faults {}
set hold_cells_in {}
set hold_cells_out {}
set setup_in_all {}
set setup_out_all {}
foreach inst $macros {
  set cell [get_cells -quiet [$inst getName]]
  if {[llength $cell] != 1 || [sta::sta_to_db_inst $cell] ne $inst} {
    fail "macro [$inst getName] is not found by the timer"
  }
  set name      [get_full_name $cell]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==clk"]
  if {[llength $clock_pin] != 1 || [$inst findITerm clk] eq "NULL" || [[$inst findITerm clk] getNet] eq "NULL"} {
    fail "macro $name has no connected pin clk"
  }
  set macro_arrival [clock_arrivals $clock_pin]
  if {[dict size $macro_arrival] != 1} {
    fail "macro $name has [dict size $macro_arrival] clocks at its pin clk"
  }
  lassign $macro_arrival clock arrival

  set inputs  [get_pins -of_objects $cell -filter "direction==input&&lib_pin_name!=clk"]
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  set registers {}
  set skipped 0
  foreach pin [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled] {
    if {[dict exists $register_clock_pins [get_full_name $pin]] && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      dict set registers [get_full_name $pin] $pin
    } else {
      incr skipped
    }
  }
  foreach pin [get_fanout -from $outputs -flat -endpoints_only -trace_arcs enabled] {
    if {[get_property $pin is_port]} {
      incr skipped
      continue
    }
    set endpoint [get_cells -of_objects $pin]
    set clock_pins [get_pins -quiet -of_objects $endpoint -filter "is_register_clock==1"]
    if {[llength $clock_pins] != 1 || ![dict exists $register_clock_pins [get_full_name $clock_pins]]
        || [[[sta::sta_to_db_inst $endpoint] getMaster] isBlock]} {
      incr skipped
      continue
    }
    dict set registers [get_full_name $clock_pins] $clock_pins
  }

  set values {}
  set other_clock 0
  foreach register [dict values $registers] {
    set register_arrival [clock_arrivals $register]
    if {[dict exists $register_arrival $clock]} {
      lappend values [dict get $register_arrival $clock]
    } else {
      incr other_clock
    }
  }
  if {[llength $values] == 0} {
    fail "macro $name has no register of clock $clock at its pins ($skipped pins skipped, $other_clock registers on other clocks)"
  }
  set center [mean $values]
  set offset [expr {$arrival - $center}]

  # Hold cells in a chain into a data input, or fanning out from an output
  set hold_in {}
  foreach pin $inputs {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_hold_cell [$driver getInst]] || [dict exists $hold_in [[$driver getInst] getName]]} break
      dict set hold_in [[$driver getInst] getName] 1
      set next "NULL"
      foreach driver_pin [[$driver getInst] getITerms] {
        if {[$driver_pin isInputSignal]} {
          set next [$driver_pin getNet]
        }
      }
      set net $next
    }
  }
  set hold_out {}
  set nets [lmap pin $outputs {[sta::sta_to_db_pin $pin] getNet}]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {![$load isInputSignal] || ![is_hold_cell $load_inst] || [dict exists $hold_out [$load_inst getName]]} continue
      dict set hold_out [$load_inst getName] 1
      foreach load_pin [$load_inst getITerms] {
        if {[$load_pin isOutputSignal]} {
          lappend nets [$load_pin getNet]
        }
      }
    }
  }
  set hold_cells_in  [dict merge $hold_cells_in $hold_in]
  set hold_cells_out [dict merge $hold_cells_out $hold_out]

  set setup_in  [worst_setup -to $inputs]
  set setup_out [worst_setup -from $clock_pin]
  foreach {list value} [list setup_in_all $setup_in setup_out_all $setup_out] {
    if {$value ne "none"} {
      lappend $list $value
    }
  }

  set verdict [expr {abs($offset) <= $limit ? "ok" : "over"}]
  lappend rows [list $name $clock $arrival $center [llength $values] $offset \
                  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                  $skipped $other_clock $setup_in $setup_out [dict size $hold_in] [dict size $hold_out] $verdict]
  if {$verdict ne "ok"} {
    lappend faults [format "%s clk is %+.1f ps from its registers' mean" $name $offset]
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc slack_text {value} {
  expr {$value eq "none" ? "none" : [format "%.1f" $value]}
}

set header [format "%-36s %-5s %8s %8s %5s %8s %8s %8s %7s %5s %9s %9s %6s %6s  %s" macro clock arrival mean \
              regs offset "reg min" "reg max" skipped other "setup in" "setup out" "HB in" "HB out" verdict]
set report [open $::env(MACRO_CLOCK_REPORT) w]
puts $report "Design:     $design_file"
puts $report "Parasitics: $parasitics"
puts $report "Corner:     SS, late arrival of the rising edge, propagated clocks, limit $limit ps"
puts $report ""
puts $report $header
set worst_row ""
foreach row [lsort -index 0 -dictionary $rows] {
  lassign $row name clock arrival center count offset earliest latest skipped other_clock setup_in setup_out \
    hold_in hold_out verdict
  puts $report [format "%-36s %-5s %8.1f %8.1f %5d %+8.1f %8.1f %8.1f %7d %5d %9s %9s %6d %6d  %s" $name $clock \
                  $arrival $center $count $offset $earliest $latest $skipped $other_clock [slack_text $setup_in] \
                  [slack_text $setup_out] $hold_in $hold_out $verdict]
  if {$worst_row eq "" || abs($offset) > abs([lindex $worst_row 5])} {
    set worst_row $row
  }
}
set setup_in_worst  [expr {[llength $setup_in_all]  ? [tcl::mathfunc::min {*}$setup_in_all]  : "none"}]
set setup_out_worst [expr {[llength $setup_out_all] ? [tcl::mathfunc::min {*}$setup_out_all] : "none"}]
set offsets [lmap row $rows {lindex $row 5}]
set summary [list \
  [format "macros %d, offset mean %+.1f ps, from %+.1f to %+.1f ps" [llength $rows] [mean $offsets] \
     [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]] \
  [format "worst offset %+.1f ps at %s, limit %g ps" [lindex $worst_row 5] [lindex $worst_row 0] $limit] \
  [format "worst setup slack into the macros %s ps, out of the macros %s ps (SS)" \
     [slack_text $setup_in_worst] [slack_text $setup_out_worst]] \
  [format "hold cells on the macros' pins %d, %d into inputs and %d behind outputs" \
     [dict size [dict merge $hold_cells_in $hold_cells_out]] [dict size $hold_cells_in] [dict size $hold_cells_out]]]
puts $report ""
foreach line $summary {
  puts $report $line
}
close $report

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts "check-macro-clock: $design_file"
puts "  parasitics $parasitics"
foreach line $summary {
  puts "  $line"
}
puts "  Times are in ps. Registers drive a macro's inputs or capture its outputs, ports excluded."
puts "  every macro: $::env(MACRO_CLOCK_REPORT)"
if {[llength $faults]} {
  fail "[llength $faults] of [llength $rows] macros past $limit ps: [join $faults {; }]"
}
puts "check-macro-clock: PASS: every macro clock lies within $limit ps of its registers' mean"
