# ------------------------------------------------------------------------------
# ir_map.tcl: static drop of one rail from the bump feed points
# ------------------------------------------------------------------------------

set net_name $::env(IR_NET)
set out      $::env(IR_OUT)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Sheet and cut resistances
# ------------------------------------------------------------------------------

# The kit's figures as the sign-off drop analysis applies them, in ohm per
# square and ohm per cut. M8 and M9 are as thin as M7 there.
set resistance {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.380 V6 8.2  M7 0.401 V7 8.2  M8 0.401 V8 6.3
  M9 0.401
}
# IR_SCALE (layer factor ...) scales some levels, to split the drop by level
set scale [dict create]
if {[info exists ::env(IR_SCALE)]} {
  set scale $::env(IR_SCALE)
}
dict for {layer ohms} $resistance {
  if {[dict exists $scale $layer]} {
    set ohms [expr {$ohms * [dict get $scale $layer]}]
  }
  [$tech findLayer $layer] setResistance $ohms
}

foreach supply [$block getNets] {
  switch [$supply getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$supply getName] -voltage 0.7 }
    GROUND { set_pdnsim_net_voltage -net [$supply getName] -voltage 0.0 }
  }
}

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------

# Each instance's power from a workload's report (instance, cell, ..., total
# watts), plus the fixed figure of each macro master on top.
set watts [dict create]
set report [open $::env(IR_POWER)]
gets $report
while {[gets $report line] >= 0} {
  set fields [split $line "\t"]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $report

set macro_watts [dict create]
foreach {master milliwatts} $::env(IR_MACRO_MW) {
  dict set macro_watts $master [expr {$milliwatts * 1e-3}]
}

set scene [sta::cmd_scene]
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    continue
  }
  set power [dict get $watts $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set power [expr {$power + [dict get $macro_watts $master]}]
  }
  psm::set_inst_power $inst $scene $power
  set total [expr {$total + $power}]
}
puts [format "ir_map: %.2f mW set on the instances" [expr {$total * 1e3}]]

# ------------------------------------------------------------------------------
# Bump feed points
# ------------------------------------------------------------------------------

# The rail's pins become plain straps, and a 1.6 um square pin at each bump
# feed point becomes the source.
set supply [$block findNet $net_name]
set strap [odb::dbSWire_create $supply ROUTED]
foreach port [$supply getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $strap [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$supply getBTerms] 0]
set pin [odb::dbBPin_create $port]
set units [$tech getDbUnitsPerMicron]
set half [expr {round(0.8 * $units)}]
set sources 0
set toml [open $::env(IR_SOURCES)]
set rail ""
while {[gets $toml line] >= 0} {
  if {[regexp {^sources\.(\w+)} $line -> rail]} {
    continue
  }
  if {$rail eq $net_name && [regexp {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $line -> layer x y]} {
    set cx [expr {round($x * $units)}]
    set cy [expr {round($y * $units)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}]
    incr sources
  }
}
close $toml
$pin setPlacementStatus FIRM
puts "ir_map: $sources feed points of $net_name"
if {$sources == 0} {
  puts "ir_map: FAIL: no feed point of $net_name"
  exit 1
}

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv \
  -enable_em -em_outfile $out/$net_name.current.csv
