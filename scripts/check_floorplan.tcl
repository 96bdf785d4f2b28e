# ------------------------------------------------------------------------------
# check_floorplan.tcl: placed layout against the floorplan and scan targets
# ------------------------------------------------------------------------------

# openroad -exit with CHECK_DEF naming the DEF and the flow's settings in the
# environment (make check-floorplan). Prints every fault and exits 1 if any.

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "check-floorplan: FAIL $text"
}
proc note {text} {
  puts "check-floorplan: $text"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

proc um {value} {
  expr {$value / $::dbu}
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die is an L: a 2:1 box less its north-east notch.
set die [$block getDieArea]
set width  [um [$die dx]]
set height [um [$die dy]]
set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vertices size]} {incr i} {
  set point [list [um [[$vertices get $i] getX]] [um [[$vertices get $i] getY]]]
  if {$point ni $points} {
    lappend points $point
  }
}
note [format "die %.2f x %.2f um, %d corners" $width $height [llength $points]]

# The outline is frozen: its box must be the one that the settings give.
if {$::env(DIE_WIDTH) eq "" || $::env(DIE_HEIGHT) eq ""} {
  fault "outline: DIE_WIDTH and DIE_HEIGHT are not set, so the outline is not frozen"
} elseif {abs($width - $::env(DIE_WIDTH)) > 0.005 || abs($height - $::env(DIE_HEIGHT)) > 0.005} {
  fault [format "outline: box of %.2f x %.2f is not the frozen %.2f x %.2f" $width $height $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
}

if {abs($width / $height - 2.0) > 0.02} {
  fault [format "outline: box of %.2f x %.2f is not 2:1" $width $height]
}
set inner_x ""
set inner_y ""
foreach point $points {
  lassign $point x y
  if {$x > 0.01 && $x < $width - 0.01 && $y > 0.01 && $y < $height - 0.01} {
    set inner_x $x
    set inner_y $y
  }
}
if {[llength $points] != 6 || $inner_x eq ""} {
  fault "outline: the die is not an L with one inner corner"
} else {
  set notch_width  [expr {($width - $inner_x) / $width}]
  set notch_height [expr {($height - $inner_y) / $height}]
  note [format "notch %.1f%% of the width by %.1f%% of the height" [expr {100 * $notch_width}] [expr {100 * $notch_height}]]
  if {abs($notch_width - $::env(NOTCH_WIDTH_SHARE)) > 0.01 || abs($notch_height - $::env(NOTCH_HEIGHT_SHARE)) > 0.01} {
    fault "outline: the notch is not [expr {100 * $::env(NOTCH_WIDTH_SHARE)}]% by [expr {100 * $::env(NOTCH_HEIGHT_SHARE)}]%"
  }
}

proc in_notch {x y} {
  expr {$::inner_x ne "" && $x > $::inner_x + 1e-6 && $y > $::inner_y + 1e-6}
}

# ------------------------------------------------------------------------------
# Utilization and keep-outs
# ------------------------------------------------------------------------------

# The core is the die less the margin all round.
set margin $::env(CORE_MARGIN)
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
if {$inner_x ne ""} {
  set core_area [expr {$core_area - ($width - $inner_x) * ($height - $inner_y)}]
}

set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macros {}
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
note [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {$utilization > $::env(CHECK_UTILIZATION_MAX)} {
  fault [format "utilization: %.1f%% is over %s%%" $utilization $::env(CHECK_UTILIZATION_MAX)]
}

set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  if {[in_notch [um [$box xMax]] [um [$box yMax]]] || [in_notch [um [$box xMin]] [um [$box yMax]]] || [in_notch [um [$box xMax]] [um [$box yMin]]]} {
    incr intruders
    if {$intruders <= 5} {
      fault "keep-out: [plain_name $inst] lies in the notch"
    }
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fault "keep-out: [plain_name $inst] lies in the halo of [plain_name $macro]"
      }
    }
  }
}
note "[llength $cells] cells checked against the notch and [llength $macros] macro halos"

# ------------------------------------------------------------------------------
# Bank array
# ------------------------------------------------------------------------------

# Column p holds port p's even and odd payload macros, bottom to top, and its
# meta macro above them. Even columns are mirrored so that every column's
# pins face its pair's channel.
set columns {}
foreach macro $macros {
  if {![regexp {g_port\[(\d)\]\.u_(bank\.u_even|bank\.u_odd|meta)\.} [plain_name $macro] -> port kind]} {
    fault "macros: [plain_name $macro] belongs to no bank column"
    continue
  }
  dict set columns $port $kind $macro
}
set limit [expr {$::env(BANK_ARRAY_SHARE) * $width}]
set array_end 0.0
set previous ""
for {set port 0} {$port < 8} {incr port} {
  foreach kind {bank.u_even bank.u_odd meta} {
    if {![dict exists $columns $port $kind]} {
      fault "macros: port $port has no $kind macro"
    }
  }
  if {![dict exists $columns $port bank.u_odd]} continue
  set even [dict get $columns $port bank.u_even]
  set odd  [dict get $columns $port bank.u_odd]
  set want [expr {$port % 2 ? "R0" : "MY"}]
  foreach kind {bank.u_even bank.u_odd meta} {
    if {![dict exists $columns $port $kind]} continue
    set macro [dict get $columns $port $kind]
    if {[$macro getOrient] ne $want} {
      fault "macros: [plain_name $macro] is [$macro getOrient], not $want"
    }
    set array_end [expr {max($array_end, [um [[$macro getBBox] xMax]] + $::env(MACRO_HALO))}]
  }
  if {[[$even getBBox] yMax] > [[$odd getBBox] yMin]} {
    fault "macros: port $port's even-word macro is not below its odd-word macro"
  }
  set column_x [[$odd getBBox] xMin]
  if {$previous ne "" && $column_x <= $previous} {
    fault "macros: column $port is not east of column [expr {$port - 1}]"
  }
  set previous $column_x
}
note [format "bank array ends at %.2f um, limit %.2f um" $array_end $limit]
if {$array_end > $limit} {
  fault [format "macros: the bank array ends at %.2f um, past %.2f um" $array_end $limit]
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc side {x y} {
  if {$y < 0.2} { return south }
  if {$x < 0.2} { return west }
  if {$::inner_x ne ""} {
    if {abs($y - $::inner_y) < 0.3 && $x >= $::inner_x} { return notch_south }
    if {abs($x - $::inner_x) < 0.3 && $y >= $::inner_y} { return notch_west }
  }
  if {$x > $::width - 0.2} { return east }
  return north
}

set wanted {
  {in[0-7]_*}  south
  {eg_*}       notch_south
  {time_out*}  notch_west
  {time_in*}   west
  {ring_*}     west
  {scan_*}     west
  {clk}        west
  {rst_n}      west
}
set ingress_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    fault "pins: $name has no pin"
    continue
  }
  lassign [pin_center $bterm] x y
  set found [side $x $y]
  set expected ""
  foreach {pattern edge} $wanted {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$expected eq ""} {
    fault "pins: $name has no planned edge"
  } elseif {$found ne $expected} {
    fault "pins: $name is on the $found edge, not $expected"
  }
  if {[regexp {^in([0-7])_} $name -> port]} {
    dict lappend ingress_x $port $x
  }
}
for {set port 1} {$port < 8} {incr port} {
  if {[dict exists $ingress_x $port] && [dict exists $ingress_x [expr {$port - 1}]] &&
      [tcl::mathfunc::min {*}[dict get $ingress_x $port]] < [tcl::mathfunc::max {*}[dict get $ingress_x [expr {$port - 1}]]]} {
    fault "pins: ingress port $port is not east of port [expr {$port - 1}]"
  }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_level [[[ord::get_db_tech] findLayer $::env(CHECK_TOP_LAYER)] getRoutingLevel]
set flow_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$flow_level > $top_level} {
  fault "routing: the flow routes up to $::env(MAX_ROUTING_LAYER), past $::env(CHECK_TOP_LAYER)"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "routing: pin [$bterm getName] lies on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {$high_wires} {
  fault "routing: $high_wires signal wires lie above $::env(CHECK_TOP_LAYER)"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A chain runs from scan_in[i] through buffers to an SI pin, from each scan
# flop's QN to the next SI (through the lockup latch where it changes clock),
# and from the last QN to scan_out[i]. Repair may put any one-input cell in
# the way (buffers, inverters, clock inverters).
proc passes {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && ![string match DLL* [$master getName]]}
}

proc through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[passes [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[through_buffers [$output getNet]]
        }
      }
    } elseif {$pin eq "SI" || [string match DLL* $master]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[passes [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} {
          return 1
        }
      }
    }
  }
  return 0
}

set chain_count $::env(SCAN_CHAINS)
set lengths {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fault "chains: scan_in\[$chain\] is not connected"
    continue
  }
  set loads [through_buffers [$bterm getNet]]
  set length 0
  set last ""
  while {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      incr lockups
      set net [[$inst findITerm Q] getNet]
    } else {
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL" || $length > 100000} break
    set next [through_buffers $net]
    if {![llength $next]} {
      if {![reaches_port $net "scan_out\[$chain\]"]} {
        fault "chains: chain $chain ends at [plain_name $inst] without reaching scan_out\[$chain\]"
      }
      break
    }
    set loads $next
  }
  if {[llength $loads] > 1} {
    fault "chains: chain $chain forks after $length flops"
  }
  if {$last ne "" && [regexp $::env(SYNC_FIRST_STAGE) [plain_name $last]]} {
    fault "chains: chain $chain ends on a synchronizer's first stage, [plain_name $last]"
  }
  lappend lengths $length
}
note "chain lengths $lengths, $lockups lockup latch(es)"
if {[llength $lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  if {$shortest == 0 || $longest > $shortest * (1 + $::env(SCAN_LENGTH_SPREAD))} {
    fault "chains: lengths $shortest to $longest spread more than [expr {100 * $::env(SCAN_LENGTH_SPREAD)}]%"
  }
}
set flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {[tcl::mathop::+ 0 {*}$lengths] != $flops} {
  fault "chains: they hold [tcl::mathop::+ 0 {*}$lengths] of the $flops scan flops"
}
if {$lockups != 1} {
  fault "chains: $lockups lockup latches, not 1"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $faults]} {
  puts "check-floorplan: FAIL, [llength $faults] faults"
  exit 1
}
puts "check-floorplan: PASS"
