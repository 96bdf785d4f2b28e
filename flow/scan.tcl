# ------------------------------------------------------------------------------
# scan.tcl: scan flop swap and chain stitching by location
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set db    [ord::get_db]
set block ""

# Replaces an instance by one of another master under the same name, with
# the same nets, place and fence. dbInst swapMaster refuses masters with more
# pins, and a new instance belongs to no group until it is added.
proc replace_master {inst master} {
  set name     [$inst getName]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  set group    [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $::block $master $name]
  foreach {pin net} $nets {
    [$new findITerm $pin] connect $net
  }
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $new
  }
  return $new
}

# ------------------------------------------------------------------------------
# Swap, after the floorplan
# ------------------------------------------------------------------------------

if {$::env(SCAN_STEP) eq "swap"} {
  load_stage floorplan
  set block [ord::get_db_block]

  # Each rising-edge flop takes the scan flop of the same drive and
  # threshold.
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    replace_master $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"

  set left {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
      lappend left "[$inst getName] ($master)"
    }
  }
  puts "scan: [llength $left] flops without a scan twin: [join $left {, }]"

  save_stage scan_swap
  exit
}

# ------------------------------------------------------------------------------
# Stitch, after the first global placement
# ------------------------------------------------------------------------------

load_stage place_first
set block [ord::get_db_block]

set chain_count $::env(SCAN_CHAINS)

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Before the tree, every flop of the ring domain hangs on the ring_clk net.
set ring_clock_net [[$block findBTerm ring_clk] getNet]

set scan_cells {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_cells $inst
  }
}

# The second stage is the one flop that the first stage reaches through
# logic alone (an inverter, the second stage's reset gate).
proc next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set reader [$iterm getInst]
        set master [$reader getMaster]
        if {[string match SDFH* [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found [$reader getName] $reader
          }
        } elseif {![$master isSequential]} {
          foreach output [$reader getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[dict size $found] != 1} {
    error "scan: [dict size $found] flops behind the first stage [$inst getName]"
  }
  dict get $found [lindex [dict keys $found] 0]
}

# A unit is a synchronizer's two stages, in order, or a single flop. Units
# stay whole, so no chain ends on a first stage, which a port would load.
set second_of {}
set seconds {}
foreach inst $scan_cells {
  if {[regexp $::env(SYNC_FIRST_STAGE) [$inst getName]]} {
    set second [next_stage $inst]
    dict set second_of [$inst getName] $second
    dict set seconds [$second getName] 1
  }
}

set ring_units {}
set core_units {}
foreach inst $scan_cells {
  set name [$inst getName]
  if {[dict exists $seconds $name]} continue
  set unit [list $inst]
  if {[dict exists $second_of $name]} {
    lappend unit [dict get $second_of $name]
  }
  if {[[$inst findITerm CLK] getNet] eq $ring_clock_net} {
    lappend ring_units $unit
  } else {
    lappend core_units $unit
  }
}
puts "scan: [dict size $second_of] synchronizers kept as pairs"

proc unit_size {units} {
  set size 0
  foreach unit $units {
    incr size [llength $unit]
  }
  return $size
}

set total  [expr {[unit_size $ring_units] + [unit_size $core_units]}]
set length [expr {int(ceil(double($total) / $chain_count))}]
puts "scan: $total scan flops, [unit_size $ring_units] on ring_clk, chains of about $length"
if {[unit_size $ring_units] > $length} {
  error "scan: the ring flops do not fit one chain"
}

# ------------------------------------------------------------------------------
# Chain membership
# ------------------------------------------------------------------------------

# Chain 0 holds the ring flops and the core flops nearest them, behind a
# lockup latch.
set ring_x 0
set ring_y 0
foreach unit $ring_units {
  lassign [center [lindex $unit 0]] x y
  set ring_x [expr {$ring_x + $x}]
  set ring_y [expr {$ring_y + $y}]
}
set ring_x [expr {$ring_x / max(1, [llength $ring_units])}]
set ring_y [expr {$ring_y / max(1, [llength $ring_units])}]

set by_distance {}
foreach unit $core_units {
  lassign [center [lindex $unit 0]] x y
  lappend by_distance [list [expr {hypot($x - $ring_x, $y - $ring_y)}] $unit]
}
set by_distance [lsort -real -index 0 $by_distance]

set chain0_core {}
set rest {}
set room [expr {$length - [unit_size $ring_units]}]
foreach entry $by_distance {
  set unit [lindex $entry 1]
  if {$room >= [llength $unit]} {
    lappend chain0_core $unit
    incr room -[llength $unit]
  } else {
    lappend rest $unit
  }
}

# The other chains split the rest of the die by recursive bisection along
# the longer side, with counts in proportion to the chains on each side.
proc bisect {units chains} {
  if {$chains == 1} {
    return [list $units]
  }
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [center [lindex $unit 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap unit $units {list [lindex [center [lindex $unit 0]] $axis] $unit}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

  set low_chains [expr {$chains / 2}]
  set target [expr {double([unit_size $units]) * $low_chains / $chains}]
  set low {}
  set high {}
  set size 0
  foreach unit $sorted {
    if {$size < $target} {
      lappend low $unit
      incr size [llength $unit]
    } else {
      lappend high $unit
    }
  }
  concat [bisect $low $low_chains] [bisect $high [expr {$chains - $low_chains}]]
}

# Rows of 5 um, walked east and west in turn.
proc serpentine {units} {
  set band [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set keyed {}
  foreach unit $units {
    lassign [center [lindex $unit 0]] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# The last flop of a chain drives scan_out, a port whose register must be
# clocked near the tree's mean. A flop behind a clock gate is clocked apart,
# so the last unit of the walk that hangs on clk itself goes to the end.
set core_clock_net [[$block findBTerm clk] getNet]

proc end_on_plain_clock {units} {
  for {set index [expr {[llength $units] - 1}]} {$index >= 0} {incr index -1} {
    set unit [lindex $units $index]
    if {[[[lindex $unit end] findITerm CLK] getNet] eq $::core_clock_net} {
      return [concat [lreplace $units $index $index] [list $unit]]
    }
  }
  error "scan: a chain has no flop on clk to end on"
}

# The flops behind one clock gate hang on one leaf of the tree, so a chain
# takes each gate's flops in a row, where the walk meets the first of them.
# Hops between leaves need hold buffers in shift wherever the leaves' clocks
# part; in release 1.0 a quarter of the hops crossed leaves and took most of
# the 4,964 hold buffers of the scan paths.
proc by_clock_net {units} {
  set gated {}
  foreach unit $units {
    set net [[[lindex $unit 0] findITerm CLK] getNet]
    if {$net ne $::core_clock_net && $net ne $::ring_clock_net} {
      dict lappend gated [$net getName] $unit
    }
  }
  set ordered {}
  set done {}
  foreach unit $units {
    set net [[[lindex $unit 0] findITerm CLK] getNet]
    set name [$net getName]
    if {![dict exists $gated $name]} {
      lappend ordered $unit
    } elseif {![dict exists $done $name]} {
      lappend ordered {*}[dict get $gated $name]
      dict set done $name 1
    }
  }
  return $ordered
}

set chains [list [end_on_plain_clock [concat [serpentine $ring_units] LOCKUP [by_clock_net [serpentine $chain0_core]]]]]
foreach group [bisect $rest [expr {$chain_count - 1}]] {
  lappend chains [end_on_plain_clock [by_clock_net [serpentine $group]]]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# An output port leaves the constant that synthesis gave it and takes a
# buffer of its own behind the chain's last flop. The constant's tie cell and
# any buffers between it and the port go with their nets; a buffer left
# driving a net of the port's name reads as a second driver of the port in
# the netlist that sign-off writes from the layout.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF|INV)} $master]} {
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc drive_output {name net last} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_drivers $old
  }
  set suffix [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $::block $::buffer_master "${suffix}_buffer"]
  set out [odb::dbNet_create $::block "${suffix}_port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $bterm connect $out
  $buffer setLocation {*}[center $last]
  $buffer setPlacementStatus PLACED
}

set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set chain_lengths {}
set chain_lines {}

for {set index 0} {$index < $chain_count} {incr index} {
  set net [port_net "scan_in\[$index\]"]
  set length 0
  set members {}
  foreach unit [lindex $chains $index] {
    if {$unit eq "LOCKUP"} {
      # The lockup latch is open while ring_clk is low, so the first core
      # flop takes the last ring flop's bit half a period late.
      set ring_last [lindex [lindex $ring_units end] end]
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup]
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect [[$ring_last findITerm CLK] getNet]
      $lockup setLocation {*}[center $ring_last]
      $lockup setPlacementStatus PLACED
      set net [odb::dbNet_create $block scan_lockup_out]
      [$lockup findITerm Q] connect $net
      lappend members [$lockup getName]
      continue
    }
    foreach inst $unit {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_[$inst getId]"]
        [$inst findITerm QN] connect $net
      }
      lappend members [string map {\\ {}} [$inst getName]]
      incr length
    }
  }
  drive_output "scan_out\[$index\]" $net $inst
  lappend chain_lengths $length
  lappend chain_lines [join [concat $index $members]]
}

# The chain order, one line a chain from scan_in to scan_out, for the shift
# simulation of the netlist.
set chain_file [open $out/scan_stitch/scan_chains.txt w]
puts $chain_file [join $chain_lines \n]
close $chain_file

set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest  [tcl::mathfunc::max {*}$chain_lengths]
puts "scan: chain lengths $chain_lengths"
if {$longest > $shortest * (1 + $::env(SCAN_LENGTH_SPREAD))} {
  error "scan: chain lengths spread beyond [expr {100 * $::env(SCAN_LENGTH_SPREAD)}]%"
}

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------

# Every scan flop's SE joins the clock gates' test enables on scan_en, through
# a tree of buffers placed at the middle of the loads that each one drives,
# down to one buffer at the port.
set enable_net [port_net scan_en]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
foreach inst $scan_cells {
  lappend loads [$inst findITerm SE]
}

set fanout $::env(SCAN_ENABLE_FANOUT)
set level 0

proc iterm_center {iterm} {
  center [$iterm getInst]
}

proc group_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set keyed [lmap iterm $loads {list {*}[iterm_center $iterm] $iterm}]
  set xs [lmap entry $keyed {lindex $entry 0}]
  set ys [lmap entry $keyed {lindex $entry 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap entry [lsort -integer -index $axis $keyed] {lindex $entry 2}]
  set half [expr {[llength $sorted] / 2}]
  concat [group_loads [lrange $sorted 0 $half-1] $size] [group_loads [lrange $sorted $half end] $size]
}

while {[llength $loads] > 1 || $level == 0} {
  set drivers {}
  set group_index 0
  foreach group [group_loads $loads $fanout] {
    set name "scan_en_buffer_${level}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [iterm_center $iterm] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
    incr group_index
  }
  set loads $drivers
  incr level
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $enable_net
}
puts "scan: scan_en tree of $level levels"

global_connect
save_stage scan_stitch
