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
  } elseif {[string match FILLER* [[$inst getMaster] getName]]} {
    # Fill closes the rows of a routed layout and counts for no utilization
    continue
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

# dbWire has no shape list in OpenROAD, so the wires are decoded. Points and
# patches count, vias do not.
set wire_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
set decoder [odb::dbWireDecoder]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in $wire_ops && [[$decoder getLayer] getRoutingLevel] > $top_level} {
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

# An ECO stage is a plain flop behind a multiplexer of gates, with no SI pin.
# Given a chain view (CHECK_CHAINS), the trace takes those stages from it and
# looks for the flop's D pin from the previous element's output through
# one-input cells and at most eco_depth other gates, with scan_en high. The
# view must then name every element in trace order.
set eco_depth 4

proc clocked {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Gate functions
set cell_functions {
  {^INVx}    {!$A}
  {^BUFx}    {$A}
  {^HB}      {$A}
  {^NAND2x}  {!($A && $B)}
  {^NAND3x}  {!($A && $B && $C)}
  {^NOR2x}   {!($A || $B)}
  {^NOR3x}   {!($A || $B || $C)}
  {^AND2x}   {$A && $B}
  {^OR2x}    {$A || $B}
  {^AOI21x}  {!(($A1 && $A2) || $B)}
  {^OAI21x}  {!(($A1 || $A2) && $B)}
  {^AO21x}   {($A1 && $A2) || $B}
  {^OA21x}   {($A1 || $A2) && $B}
  {^AOI22x}  {!(($A1 && $A2) || ($B1 && $B2))}
  {^OAI22x}  {!(($A1 || $A2) && ($B1 || $B2))}
}

proc cell_function {master} {
  foreach {pattern function} $::cell_functions {
    if {[regexp $pattern [$master getName]]} {
      return $function
    }
  }
  return ""
}

proc evaluate {function values} {
  dict with values {}
  expr $function
}

# The inputs of INST with a constant of shift on their net, and the others
proc shift_inputs {inst} {
  set known {}
  set free {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::shift_constants [$net getId]]} {
      dict set known $pin [dict get $::shift_constants [$net getId]]
    } else {
      lappend free $pin
    }
  }
  list $known $free
}

# Every assignment of the free inputs of a gate, on top of the known ones
proc assignments {known free} {
  set result {}
  for {set combination 0} {$combination < (1 << [llength $free])} {incr combination} {
    set values $known
    for {set bit 0} {$bit < [llength $free]} {incr bit} {
      dict set values [lindex $free $bit] [expr {($combination >> $bit) & 1}]
    }
    lappend result $values
  }
  return $result
}

# The output value of a gate that its constant inputs fix, or ""
proc constant_output {inst} {
  set function [cell_function [$inst getMaster]]
  if {$function eq ""} {
    return ""
  }
  lassign [shift_inputs $inst] known free
  set outputs {}
  foreach values [assignments $known $free] {
    dict set outputs [evaluate $function $values] 1
  }
  if {[dict size $outputs] != 1} {
    return ""
  }
  lindex [dict keys $outputs] 0
}

# Whether a gate's output can follow input PIN, its constant inputs given. A
# cell without a listed function is taken to follow every input.
proc follows {inst pin} {
  set function [cell_function [$inst getMaster]]
  if {$function eq ""} {
    return 1
  }
  lassign [shift_inputs $inst] known free
  set free [lsearch -all -inline -exact -not $free $pin]
  foreach values [assignments $known $free] {
    if {[evaluate $function [dict replace $values $pin 0]] != [evaluate $function [dict replace $values $pin 1]]} {
      return 1
    }
  }
  return 0
}

# Hold buffers may sit in front of the multiplexer, as on any other link, so
# only gates of more than one input count against the limit.
proc eco_stage {net name limit} {
  set gates_to [dict create [$net getId] 0]
  set work [list $net]
  while {[llength $work]} {
    set work [lassign $work net]
    set gates [dict get $gates_to [$net getId]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[plain_name $inst] eq $name} {
        if {$pin eq "D"} {
          return $inst
        }
        continue
      }
      if {[$master isBlock] || [clocked $master] || ![follows $inst $pin]} continue
      set cost [expr {$gates + ![passes $master]}]
      if {$cost > $limit} continue
      foreach output [$inst getITerms] {
        set output_net [$output getNet]
        if {![$output isOutputSignal] || $output_net eq "NULL"} continue
        set id [$output_net getId]
        if {![dict exists $gates_to $id] || $cost < [dict get $gates_to $id]} {
          dict set gates_to $id $cost
          lappend work $output_net
        }
      }
    }
  }
  return ""
}

# Chain view
set chain_count $::env(SCAN_CHAINS)
set use_view 0
set view [dict create]
if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) ne ""} {
  if {![file readable $::env(CHECK_CHAINS)]} {
    fault "chains: no chain view $::env(CHECK_CHAINS)"
  } else {
    set use_view 1
    set handle [open $::env(CHECK_CHAINS)]
    set number 0
    while {[gets $handle line] >= 0} {
      incr number
      set fields [regexp -all -inline {\S+} $line]
      if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} continue
      if {![regexp {^[0-9]+$} [lindex $fields 0]] || [llength $fields] < 2} {
        fault "chains: line $number of the chain view is unparsed"
        continue
      }
      scan [lindex $fields 0] %d index
      if {[dict exists $view $index]} {
        fault "chains: chain $index is listed twice in the chain view"
        continue
      }
      set entries {}
      foreach field [lrange $fields 1 end] {
        set name [string map {\\ {}} $field]
        set polarity ""
        if {![regexp {^(.+):eco:(inv|buf)$} $name -> name polarity] && [string match *:eco* $name]} {
          fault "chains: ECO stage $name on line $number of the chain view is unparsed"
        }
        lappend entries [list $name $polarity]
      }
      dict set view $index $entries
    }
    close $handle
    foreach index [dict keys $view] {
      if {$index >= $chain_count} {
        fault "chains: the chain view lists chain $index of $chain_count"
      }
    }
  }
}

# Constants of shift: scan_en high, carried through the gates that it fixes.
# They keep the trace off the function side of an ECO multiplexer.
set shift_constants [dict create]
set enable [$block findBTerm scan_en]
if {$use_view && ($enable eq "NULL" || [$enable getNet] eq "NULL")} {
  fault "chains: scan_en is not connected"
} elseif {$use_view} {
  dict set shift_constants [[$enable getNet] getId] 1
  set work [list [$enable getNet]]
  while {[llength $work]} {
    set work [lassign $work net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set value [constant_output $inst]
      if {$value eq ""} continue
      foreach output [$inst getITerms] {
        set output_net [$output getNet]
        if {[$output isOutputSignal] && $output_net ne "NULL" && ![dict exists $shift_constants [$output_net getId]]} {
          dict set shift_constants [$output_net getId] $value
          lappend work $output_net
        }
      }
    }
  }
  note "[dict size $shift_constants] nets constant in shift"
}

# Trace
set lengths {}
set lockups 0
set eco_stages 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fault "chains: scan_in\[$chain\] is not connected"
    continue
  }
  set entries {}
  if {$use_view} {
    if {[dict exists $view $chain]} {
      set entries [dict get $view $chain]
    } else {
      fault "chains: the chain view has no chain $chain"
    }
  }
  set net [$bterm getNet]
  set previous "scan_in\[$chain\]"
  set position 0
  set length 0
  set last ""
  while {$length <= 100000} {
    lassign [lindex $entries $position] name polarity
    if {$polarity ne ""} {
      set inst [eco_stage $net $name $eco_depth]
      if {$inst eq ""} {
        fault "chains: chain $chain does not reach the D pin of ECO stage $name from $previous through $eco_depth gates or fewer with scan_en high"
        break
      }
      if {![string match DFFHQN* [[$inst getMaster] getName]]} {
        fault "chains: ECO stage $name is a [[$inst getMaster] getName], not a DFFHQN flop"
      }
      if {[llength [through_buffers $net]]} {
        fault "chains: chain $chain forks at ECO stage $name"
      }
      incr eco_stages
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      set loads [through_buffers $net]
      if {![llength $loads]} {
        if {![reaches_port $net "scan_out\[$chain\]"]} {
          fault "chains: chain $chain ends at $previous without reaching scan_out\[$chain\]"
        } elseif {$use_view && $position < [llength $entries]} {
          fault "chains: chain $chain reaches scan_out\[$chain\] after $position of the [llength $entries] elements in the chain view"
        }
        break
      }
      if {[llength $loads] > 1} {
        fault "chains: chain $chain forks after $length flops"
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {$use_view && $name ne [plain_name $inst]} {
        if {$name eq ""} {
          set name "its end"
        }
        fault "chains: chain $chain reaches [plain_name $inst] where the chain view has $name"
        break
      }
      if {[string match DLL* [[$inst getMaster] getName]]} {
        incr lockups
        set net [[$inst findITerm Q] getNet]
      } else {
        incr length
        set last $inst
        set net [[$inst findITerm QN] getNet]
      }
    }
    set previous [plain_name $inst]
    incr position
    if {$net eq "NULL"} break
  }
  if {$last ne "" && [regexp $::env(SYNC_FIRST_STAGE) [plain_name $last]]} {
    fault "chains: chain $chain ends on a synchronizer's first stage, [plain_name $last]"
  }
  lappend lengths $length
}
if {$use_view} {
  note "chain lengths $lengths, $lockups lockup latch(es), $eco_stages ECO stage(s) from the chain view"
} else {
  note "chain lengths $lengths, $lockups lockup latch(es)"
}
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
set chained [expr {[tcl::mathop::+ 0 {*}$lengths] - $eco_stages}]
if {$chained != $flops} {
  fault "chains: they hold $chained of the $flops scan flops"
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
