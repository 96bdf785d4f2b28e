# ------------------------------------------------------------------------------
# check_port_skew.tcl: clock arrival at the port registers after the tree
# ------------------------------------------------------------------------------

proc fail {message} {
  puts "check-port-skew: FAIL: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The design is a DEF, or an ODB where the tool can read it. The limits are
# pairs of a clock and its largest offset in ps.
foreach name {PORT_SKEW_DESIGN PORT_SKEW_SDC PORT_SKEW_LIMITS PORT_SKEW_REPORT TECH_LEF SC_LEF_FILES
              MACRO_LEF_FILES SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES PLATFORM_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set design_file $::env(PORT_SKEW_DESIGN)
set sdc_files   $::env(PORT_SKEW_SDC)
foreach file [concat $design_file $sdc_files $::env(TECH_LEF) $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES) \
                $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  if {![file isfile $file]} {
    fail "no $file"
  }
}
if {[llength $::env(PORT_SKEW_LIMITS)] % 2} {
  fail "PORT_SKEW_LIMITS holds no clock and limit pairs: $::env(PORT_SKEW_LIMITS)"
}
set limits $::env(PORT_SKEW_LIMITS)

# ------------------------------------------------------------------------------
# Views and design
# ------------------------------------------------------------------------------

# The flow's setup.tcl sets the wire RC before a design exists, which the open
# tool refuses. The same views, corners and RC are therefore read here, with
# the RC after the design.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}

set corners {slow fast}
define_corners {*}$corners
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

# Clock wires on M5, as in the flow
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock arrival at a register's clock pin
# ------------------------------------------------------------------------------

# The timer gives the rising clock edge's arrival as early and late. The slow
# corner is read late and the fast one early, as they launch setup and hold
# paths.
proc clock_arrivals {pin corner} {
  with_output_to_variable text [list report_arrival $pin -scene $corner -digits 2]
  set arrivals {}
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      fail "unparsed arrival of [get_full_name $pin] at $corner: $line"
    }
    if {$edge ne "^"} continue
    if {$rise_early ne "---"} {
      set pair [list $rise_early $rise_late]
    } elseif {$fall_early ne "---"} {
      set pair [list $fall_early $fall_late]
    } else {
      continue
    }
    dict set arrivals $clock [expr {$corner eq "slow" ? [lindex $pair 1] : [lindex $pair 0]}]
  }
  return $arrivals
}

proc register_clock_pin {instance} {
  set pins [get_pins -quiet -of_objects $instance -filter "is_register_clock==1"]
  if {[llength $pins] != 1} {
    fail "[get_full_name $instance] has [llength $pins] register clock pins"
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Before the tree, the clock port's own net reaches the registers.
set block [ord::get_db_block]
foreach {clock limit} $limits {
  set sources [get_property [get_clocks -quiet $clock] sources]
  if {[llength $sources] == 0} {
    fail "clock $clock is not in the constraints"
  }
  foreach source $sources {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock $clock: no net on [get_full_name $source]"
    }
    set sinks 0
    foreach iterm [[$bterm getNet] getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] && [get_property $pin is_register_clock]} {
        incr sinks
      }
    }
    if {$sinks} {
      fail "clock $clock has no tree: $sinks registers on its port net"
    }
  }
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# A port register captures a path from an input port, or launches one to an
# output port, under a port delay of its clock. Paths under set_max_delay
# (resets, crossings) have no port budget and stay out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

set port_of {}
set timed {}
set path_ends [find_timing_paths -from $data_inputs -scenes slow -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path_end $path_ends {
  if {[$path_end is_unconstrained] || [$path_end is_path_delay] || [$path_end is_output_delay]} continue
  set instance [get_cells -of_objects [$path_end pin]]
  set port [get_full_name [[[$path_end path] start_path] pin]]
  dict lappend port_of [get_full_name [register_clock_pin $instance]] $port
}
set path_ends [find_timing_paths -to [all_outputs] -scenes slow -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 64 -unique_paths_to_endpoint]
foreach path_end $path_ends {
  if {[$path_end is_unconstrained] || [$path_end is_path_delay]} continue
  set start [[[$path_end path] start_path] pin]
  if {[get_property $start direction] eq "input" && [llength [get_ports -quiet [get_full_name $start]]]} continue
  set instance [get_cells -of_objects $start]
  dict lappend port_of [get_full_name [register_clock_pin $instance]] [get_full_name [$path_end pin]]
}
if {[dict size $port_of] == 0} {
  fail "no port register found"
}

# ------------------------------------------------------------------------------
# Arrivals and offsets
# ------------------------------------------------------------------------------

# sink_arrivals(clock,corner) lists {pin arrival} of every register of the
# clock, port_arrivals(clock,corner) those of the port registers.
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  foreach corner $corners {
    dict for {clock arrival} [clock_arrivals $pin $corner] {
      lappend sink_arrivals($clock,$corner) [list $name $arrival]
      if {[dict exists $port_of $name]} {
        lappend port_arrivals($clock,$corner) [list $name $arrival]
      }
    }
  }
}

foreach key [array names port_arrivals] {
  set clock [lindex [split $key ,] 0]
  if {![dict exists $limits $clock]} {
    fail "clock $clock has port registers and no limit"
  }
  foreach entry $port_arrivals($key) {
    dict set timed [lindex $entry 0] 1
  }
}
dict for {name ports} $port_of {
  if {![dict exists $timed $name]} {
    fail "no clock arrival at the port register $name ([lindex $ports 0])"
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set report [open $::env(PORT_SKEW_REPORT) w]
puts $report [format "%-10s %-6s %9s %9s  %-60s %s" clock corner "arrival" "offset" register ports]

set faults {}
set lines {}
foreach {clock limit} $limits {
  foreach corner $corners {
    if {![info exists port_arrivals($clock,$corner)]} {
      fail "clock $clock has no port register at $corner"
    }
    set values [lmap entry $port_arrivals($clock,$corner) {lindex $entry 1}]
    set center [mean $values]
    set worst 0.0
    set worst_pin ""
    foreach entry [lsort -index 0 $port_arrivals($clock,$corner)] {
      lassign $entry name value
      set offset [expr {$value - $center}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $name
      }
      puts $report [format "%-10s %-6s %9.1f %+9.1f  %-60s %s" $clock $corner $value $offset $name \
                      [join [lsort -unique [dict get $port_of $name]] " "]]
    }
    set all [lmap entry $sink_arrivals($clock,$corner) {lindex $entry 1}]
    set earliest [tcl::mathfunc::min {*}$all]
    set latest   [tcl::mathfunc::max {*}$all]
    set verdict [expr {abs($worst) <= $limit ? "ok" : "over"}]
    lappend lines [format "  %-10s %-6s %6d %8.1f %+9.1f %6g  %-5s %7d %8.1f %8.1f %8.1f" $clock $corner \
                     [llength $values] $center $worst $limit $verdict [llength $all] $earliest $latest \
                     [expr {$latest - $earliest}]]
    if {$verdict ne "ok"} {
      lappend faults [format "%s at %s: %s is %+.1f ps from the mean, limit %g ps" $clock $corner $worst_pin $worst $limit]
    }
  }
}
close $report

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts "check-port-skew: $design_file"
puts [format "  %-10s %-6s %6s %8s %9s %6s  %-5s %7s %8s %8s %8s" clock corner ports mean offset limit "" \
        sinks "min ins" "max ins" skew]
foreach line $lines {
  puts $line
}
puts "  Times are in ps. Mean and offset cover the port registers, insertion delay and skew every sink."
puts "  every port register: $::env(PORT_SKEW_REPORT)"
if {[llength $faults]} {
  fail [join $faults "; "]
}
puts "check-port-skew: PASS: every port register lies within its clock's limit of the mean"
