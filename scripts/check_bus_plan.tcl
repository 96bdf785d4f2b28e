# ------------------------------------------------------------------------------
# check_bus_plan.tcl: bus stations, layers and spans of a routed layout
# ------------------------------------------------------------------------------

# openroad -exit with BUS_PLAN_DEF naming the routed DEF and BUS_PLAN_FACTS the
# table to write (make check-bus-plan). check_bus_plan.py judges the table.

proc fail {text} {
  puts "check-bus-plan: FAIL $text"
  exit 1
}

foreach name {BUS_PLAN_DEF BUS_PLAN_FACTS TECH_LEF SC_LEF_FILES MACRO_LEF_FILES CORE_MARGIN MACRO_HALO} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(BUS_PLAN_DEF) $::env(TECH_LEF) $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  if {![file isfile $file]} {
    fail "no $file"
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(BUS_PLAN_DEF)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(BUS_PLAN_DEF) holds no design"
}
set dbu [expr {double([$block getDefUnits])}]

proc um {value} {
  expr {$value / $::dbu}
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

set facts [open $::env(BUS_PLAN_FACTS) w]
proc fact {args} {
  puts $::facts [join $args \t]
}

# ------------------------------------------------------------------------------
# Outline and planned boxes
# ------------------------------------------------------------------------------

# The boxes follow the floorplan's rules, from the outline, the macros and
# the core margin of this layout.
set die    [$block getDieArea]
set width  [um [$die dx]]
set height [um [$die dy]]
set inner_x ""
set inner_y ""
set vertices [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vertices size]} {incr i} {
  set x [um [[$vertices get $i] getX]]
  set y [um [[$vertices get $i] getY]]
  if {$x > 0.01 && $x < $width - 0.01 && $y > 0.01 && $y < $height - 0.01} {
    set inner_x $x
    set inner_y $y
  }
}
if {$inner_x eq ""} {
  fail "the die has no inner corner"
}

set margin  $::env(CORE_MARGIN)
set halo    $::env(MACRO_HALO)
set top     [expr {$height - $margin}]
set segment [expr {$width / 8.0}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [plain_name $inst] $inst
  }
}

proc macro {name} {
  if {![dict exists $::macros $name]} {
    fail "no macro $name"
  }
  dict get $::macros $name
}

proc macro_x {name} {
  um [[[macro $name] getBBox] xMin]
}

set even        [macro {g_port[0].u_bank.u_even.u_macro}]
set odd         [macro {g_port[0].u_bank.u_odd.u_macro}]
set meta        [macro {g_port[0].u_meta.u_sram.u_macro}]
set bank_width  [um [[$even getBBox] getDX]]
set bank_height [um [[$even getBBox] getDY]]
set south       [expr {[um [[$even getBBox] yMin]] - $halo}]
set odd_top     [expr {[um [[$odd getBBox] yMin]] + $bank_height}]
set array_top   [expr {[um [[$meta getBBox] yMax]] + $halo}]
set time_start  [expr {$array_top + 1}]

# The feedthrough's stations stand level with the 65 time pins, which lie at
# most 0.48 um apart.
set time_end    [expr {$time_start + 65 * 0.48 + 0.5}]

fact layout def $::env(BUS_PLAN_DEF)

# ------------------------------------------------------------------------------
# Ends of the stages
# ------------------------------------------------------------------------------

# An end is a station of registers in a planned box, registers that the
# placer puts, macros, or top-level pins. Brackets in a pattern are literal.
set ends {}
proc define_end {name kind box patterns} {
  dict set ::ends $name [dict create kind $kind box $box patterns $patterns]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return 1
    }
  }
  return 0
}

# Read path
for {set pair 0} {$pair < 4} {incr pair} {
  set a [expr {2 * $pair}]
  set b [expr {2 * $pair + 1}]
  define_end banks_${a}_${b} macro {} [list "g_port\[$a\].u_bank.u_*.u_macro" "g_port\[$b\].u_bank.u_*.u_macro"]
  define_end capture_${a}_${b} placed {} [list "g_port\[$a\].u_bank.rd_data*" "g_port\[$b\].u_bank.rd_data*"]
  # The pair's station fills the top 28 um of the channel between the pair's
  # macros, inside their halos.
  set west_macro [macro "g_port\[$a\].u_bank.u_odd.u_macro"]
  set east_macro [macro "g_port\[$b\].u_bank.u_odd.u_macro"]
  set channel_x0 [expr {[um [[$west_macro getBBox] xMax]] + $halo}]
  set channel_x1 [expr {[um [[$east_macro getBBox] xMin]] - $halo}]
  define_end read_pair_$pair box [list $channel_x0 [expr {$odd_top - 28}] $channel_x1 $odd_top] \
    [list "u_read_path.g_pair_stage\[$pair\].station\[*"]
}
define_end read_out box [list [expr {$inner_x + 2}] [expr {$inner_y - $margin - 15}] [expr {$inner_x + 40}] [expr {$inner_y - $margin - 1}]] \
  {u_read_path.out_*}
define_end egress placed {} {u_egress.*}

# Chip-time tree
define_end time_in pins {} {time_in[*] time_in_valid}
define_end time_input box [list $margin $time_start [expr {$margin + 6}] $time_end] {u_time_dist.input_*}
define_end time_west box [list $margin [expr {$margin + 1.5}] [expr {$margin + 12}] $south] {u_time_dist.west_*}
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {(2 * $pair + 1) * $segment}]
  define_end time_south_$pair box [list [expr {$x - 6}] [expr {$margin + 1.5}] [expr {$x + 6}] $south] \
    [list "u_time_dist.south_time\[$pair\]\[*" "u_time_dist.south_valid\[$pair\]*" \
      "u_time_dist.south_ready\[$pair\]*"]
}

# Synthesis flattens the stampers' outputs, unpacked arrays, into vectors
# with port 7 first: port p's time bit b is stamp_time[24 (7 - p) + b], and
# its valid and strobe are stamp_valid[7 - p] and stamp_strobe[7 - p].
for {set port 0} {$port < 8} {incr port} {
  set x [expr {($port + 0.5) * $segment}]
  set mirror [expr {7 - $port}]
  set patterns [list "u_time_dist.stamp_valid\[$mirror\]*" "u_time_dist.stamp_strobe\[$mirror\]*"]
  for {set bit 0} {$bit < 24} {incr bit} {
    lappend patterns "u_time_dist.stamp_time\[[expr {24 * $mirror + $bit}]\]*"
  }
  define_end stamp_$port box [list [expr {$x - 6}] [expr {$margin + 1.5}] [expr {$x + 6}] $south] $patterns
}

# Feedthrough
foreach {station share} {0 0.22 1 0.43} {
  set x [expr {$share * $width}]
  define_end feed_$station box [list $x $time_start [expr {$x + 12}] $time_end] \
    [list "u_time_dist.feed_time\[$station\]\[*" "u_time_dist.feed_valid\[$station\]*"]
}
define_end feed_out box [list [expr {$inner_x - $margin - 6}] $time_start [expr {$inner_x - $margin}] $time_end] {u_time_dist.time_out*}
define_end time_out pins {} {time_out[*] time_out_valid}

# Ingress to bank: port registers in four rows over their pins. The beat
# valid register takes tvalid through the tready gate, has no pin at its D
# and is placed by the placer, so it stays out of the station.
for {set port 0} {$port < 8} {incr port} {
  define_end in_$port pins {} [list "in${port}_tdata\[*" "in${port}_tkeep\[*" "in${port}_tuser\[*" in${port}_tlast]
  define_end port_$port box [list [expr {$port * $segment}] [expr {$margin + 0.27}] [expr {($port + 1) * $segment}] [expr {$margin + 1.35}]] \
    [list "g_port\[$port\].u_ingress.beat_data*" "g_port\[$port\].u_ingress.beat_keep*" \
          "g_port\[$port\].u_ingress.beat_user*" "g_port\[$port\].u_ingress.beat_last*"]
  define_end buffer_$port placed {} [list "g_port\[$port\].u_ingress.g_row\[*\].row\[*"]
  define_end bank_$port macro {} [list "g_port\[$port\].u_bank.u_*.u_macro"]
}

# A stage marked "every" must feed every register of its second end, as a
# plain pipeline does.
set stages {}
proc stage {bus from to {feeds some}} {
  lappend ::stages [list $bus $from $to $feeds]
}
for {set pair 0} {$pair < 4} {incr pair} {
  set a [expr {2 * $pair}]
  stage read banks_${a}_[expr {$a + 1}] capture_${a}_[expr {$a + 1}]
}
for {set pair 0} {$pair < 4} {incr pair} {
  set a [expr {2 * $pair}]
  stage read capture_${a}_[expr {$a + 1}] read_pair_$pair every
}
for {set pair 0} {$pair < 4} {incr pair} {
  stage read read_pair_$pair read_out
}
stage read read_out egress
stage time time_in time_input every
stage time time_input time_west every
for {set pair 0} {$pair < 4} {incr pair} {
  stage time time_west time_south_$pair every
}
for {set port 0} {$port < 8} {incr port} {
  stage time time_south_[expr {$port / 2}] stamp_$port every
}
stage feed time_input feed_0 every
stage feed feed_0 feed_1 every
stage feed feed_1 feed_out every
stage feed feed_out time_out every
for {set port 0} {$port < 8} {incr port} {
  stage ingress in_$port port_$port every
}
for {set port 0} {$port < 8} {incr port} {
  stage ingress port_$port buffer_$port
}
for {set port 0} {$port < 8} {incr port} {
  stage ingress buffer_$port bank_$port
}

# ------------------------------------------------------------------------------
# Members and boxes
# ------------------------------------------------------------------------------

# Members are instances, or block terminals for pins, keyed by their handle.
set members {}
foreach name [dict keys $ends] {
  dict set members $name {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isSequential]} {
    set kind register
  } else {
    continue
  }
  set inst_name [plain_name $inst]
  dict for {name end} $ends {
    set wanted [expr {[dict get $end kind] eq "macro" ? "macro" : "register"}]
    if {[dict get $end kind] ne "pins" && $kind eq $wanted && [matches $inst_name [dict get $end patterns]]} {
      dict lappend members $name $inst
    }
  }
}
foreach bterm [$block getBTerms] {
  set bterm_name [$bterm getName]
  dict for {name end} $ends {
    if {[dict get $end kind] eq "pins" && [matches $bterm_name [dict get $end patterns]]} {
      dict lappend members $name $bterm
    }
  }
}

proc object_name {object} {
  if {[string match *dbBTerm $object]} {
    return [$object getName]
  }
  plain_name $object
}

dict for {name end} $ends {
  set kind [dict get $end kind]
  foreach object [dict get $members $name] {
    fact member $name [object_name $object]
  }
  if {$kind eq "pins"} {
    fact station $name $kind [llength [dict get $members $name]] - -
    continue
  }
  set bbox {}
  foreach inst [dict get $members $name] {
    set box [$inst getBBox]
    set cell [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {$bbox eq ""} {
      set bbox $cell
    } else {
      lassign $cell x0 y0 x1 y1
      lassign $bbox bx0 by0 bx1 by1
      set bbox [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    }
    if {$kind eq "box"} {
      fact register $name [plain_name $inst] {*}[lmap value $cell {format %.3f $value}]
    }
  }
  set box_text [expr {$kind eq "box" ? [join [lmap value [dict get $end box] {format %.3f $value}] " "] : "-"}]
  set bbox_text [expr {[llength $bbox] ? [join [lmap value $bbox {format %.3f $value}] " "] : "-"}]
  fact station $name $kind [llength [dict get $members $name]] $box_text $bbox_text
}

# ------------------------------------------------------------------------------
# Stage cones
# ------------------------------------------------------------------------------

# A stage holds the nets and cells on paths from its first end's outputs to
# its second end's data inputs. It is the forward cone of the first end cut
# with the backward cone of the inputs that this cone reaches, both stopping
# at registers and macros.
proc stops {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
    return ""
  }
  return $net
}

# Data inputs of an end's member: no clock, scan input or scan enable.
proc data_input {iterm} {
  expr {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL" &&
        [[$iterm getMTerm] getName] ni {SI SE clk}}
}

proc location {object} {
  if {[string match *dbBTerm $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
  }
  lassign [$object getAvgXY] found x y
  if {!$found} {
    set box [[$object getInst] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
  }
  list [um $x] [um $y]
}

proc routing_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      dict set layers [$layer getName] 1
    }
  }
  dict keys $layers
}

set repeater_pattern {^(BUF|INV|HB)}

foreach entry $stages {
  lassign $entry bus from to feeds
  set from_members [dict get $members $from]
  set to_members   [dict get $members $to]
  set to_set {}
  foreach object $to_members {
    dict set to_set $object 1
  }

  # Forward cone: nets and cells
  set queue {}
  if {[dict get $ends $from kind] eq "pins"} {
    foreach bterm $from_members {
      if {[$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  } else {
    foreach inst $from_members {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [set net [signal_net $iterm]] ne ""} {
          lappend queue $net
        }
      }
    }
  }
  set forward_nets {}
  set forward_cells {}
  set endpoints {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[dict exists $forward_nets $net]} continue
    dict set forward_nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $to_set $inst]} {
        if {[data_input $iterm]} {
          dict set endpoints $iterm 1
        }
        continue
      }
      if {[stops $inst] || [dict exists $forward_cells $inst]} continue
      dict set forward_cells $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [set next [signal_net $output]] ne ""} {
          lappend queue $next
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[dict exists $to_set $bterm] && [$bterm getIoType] eq "OUTPUT"} {
        dict set endpoints $bterm 1
      }
    }
  }

  # Backward cone from the inputs reached, inside the forward cone
  set queue {}
  dict for {endpoint _} $endpoints {
    lappend queue [$endpoint getNet]
  }
  set stage_nets {}
  set stage_cells {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[dict exists $stage_nets $net] || ![dict exists $forward_nets $net]} continue
    dict set stage_nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![dict exists $forward_cells $inst] || [dict exists $stage_cells $inst]} continue
      dict set stage_cells $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [set previous [signal_net $input]] ne ""} {
          lappend queue $previous
        }
      }
    }
  }

  # Layers and the longest hop between cells along the stage
  set layers {}
  set span 0.0
  set span_net -
  set span_from -
  set span_to -
  set unrouted 0
  dict for {net _} $stage_nets {
    set net_layers [routing_layers $net]
    if {![llength $net_layers]} {
      incr unrouted
      fact unrouted $from $to [plain_name $net]
    }
    foreach layer $net_layers {
      dict set layers $layer 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    if {$driver eq ""} continue
    lassign [location $driver] driver_x driver_y
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ([dict exists $stage_cells [$iterm getInst]] || [dict exists $endpoints $iterm])} {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[dict exists $endpoints $bterm]} {
        lappend sinks $bterm
      }
    }
    foreach sink $sinks {
      lassign [location $sink] sink_x sink_y
      set distance [expr {abs($sink_x - $driver_x) + abs($sink_y - $driver_y)}]
      if {$distance > $span} {
        set span $distance
        set span_net [plain_name $net]
        set span_from [expr {[string match *dbBTerm $driver] ? [$driver getName] : "[plain_name [$driver getInst]]/[[$driver getMTerm] getName]"}]
        set span_to [expr {[string match *dbBTerm $sink] ? [$sink getName] : "[plain_name [$sink getInst]]/[[$sink getMTerm] getName]"}]
      }
    }
  }
  set repeaters 0
  dict for {inst _} $stage_cells {
    if {[regexp $repeater_pattern [[$inst getMaster] getName]]} {
      incr repeaters
    }
  }
  dict for {endpoint _} $endpoints {
    if {[string match *dbBTerm $endpoint]} {
      fact endpoint $from $to [$endpoint getName]
    } else {
      fact endpoint $from $to "[plain_name [$endpoint getInst]]/[[$endpoint getMTerm] getName]"
    }
  }
  set fed {}
  dict for {endpoint _} $endpoints {
    dict set fed [expr {[string match *dbBTerm $endpoint] ? $endpoint : [$endpoint getInst]}] 1
  }
  if {$feeds eq "every"} {
    foreach object $to_members {
      if {![dict exists $fed $object]} {
        fact unfed $from $to [object_name $object]
      }
    }
  }
  set layer_names [lsort -dictionary [dict keys $layers]]
  fact stage $bus $from $to $feeds [dict size $fed] [dict size $stage_nets] [dict size $stage_cells] $repeaters [dict size $endpoints] \
    [expr {[llength $layer_names] ? [join $layer_names ,] : "-"}] [format %.2f $span] $span_net $span_from $span_to
  puts [format "check-bus-plan: stage %-14s > %-14s %5d nets %5d cells %4d repeaters %5d inputs, %s, span %.1f um" \
    $from $to [dict size $stage_nets] [dict size $stage_cells] $repeaters [dict size $endpoints] \
    [join $layer_names ,] $span]
}

fact end
close $facts
puts "check-bus-plan: measured [llength $stages] stages of $::env(BUS_PLAN_DEF)"
