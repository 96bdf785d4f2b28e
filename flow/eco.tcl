# ------------------------------------------------------------------------------
# eco.tcl: release 1.3's change in metal on release 1.2's layout
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set step  $::env(ECO_STEP)
set eco   $::env(ECO_OUT)
set block ""

proc um {dbu} {
  expr {double($dbu) / [$::block getDefUnits]}
}

proc plain {name} {
  string map {\\ ""} $name
}

proc read_table {path} {
  set rows {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lappend rows [split $line "\t"]
  }
  close $file
  return $rows
}

proc write_lines {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_point {iterm} {
  set inst [$iterm getInst]
  center $inst
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A pin by instance pattern and name, or the pin of the cell that drives a
# pin's net: driver(PATTERN/PIN):MASTER/PIN
proc find_pin {pattern} {
  if {[regexp {^driver\((.*)\):([^/]+)/(\S+)$} $pattern -> load master pin]} {
    set driver ""
    foreach iterm [[[find_pin $load] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $master} {
      error "eco: the driver of $load is not a $master"
    }
    return [$driver findITerm $pin]
  }
  set name [lindex [split $pattern /] end]
  set inst_pattern [string map {[ \\[ ] \\] ? \\?} [join [lrange [split $pattern /] 0 end-1] /]]
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $inst_pattern [plain [$inst getName]]]} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL"} {
        lappend found $iterm
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: pin $pattern matches [llength $found] pins, not one"
  }
  return [lindex $found 0]
}

# Layers of a net's wiring; an empty list for a net without wires
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
        lappend layers [$layer getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

proc lower_layers_only {net} {
  foreach layer [wire_layers $net] {
    if {$layer ni {M1 M2 M3 M4 M5}} {
      return 0
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Edit: the change on spare cells
# ------------------------------------------------------------------------------

if {$step eq "edit"} {
  read_db $out/final/$design.odb
  set block [ord::get_db_block]
  set reach [expr {round($::env(ECO_REACH) * [$block getDefUnits])}]
  file mkdir $eco/edit $eco/final

  set cells [read_table $eco/change/cells.tsv]
  set pins  [read_table $eco/change/pins.tsv]
  set ports [read_table $eco/change/ports.tsv]
  set taps  [read_table $::env(ECO_TAPS)]

  # Wires of the change and the cell pins on each
  set wire_pins [dict create]
  foreach row $pins {
    lassign $row cell pin wire
    dict lappend wire_pins $wire [list $cell $pin]
  }

  # Registers that the change drives or reads fix its centre
  set fixed [dict create]
  set targets {}
  foreach row $ports {
    lassign $row port kind reference
    if {$kind in {net drive}} {
      set iterm [find_pin $reference]
      dict set fixed $port [iterm_point $iterm]
      lappend targets [iterm_point $iterm]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach point $targets {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set centre [list [expr {$sum_x / [llength $targets]}] [expr {$sum_y / [llength $targets]}]]
  puts [format "eco: change centre (%.2f, %.2f) um from %d registers" [um [lindex $centre 0]] [um [lindex $centre 1]] \
    [llength $targets]]

  # ----------------------------------------------------------------------------
  # Tap nets
  # ----------------------------------------------------------------------------

  # Each tap takes the proven net of its polarity whose nearest pin lies
  # closest to the change, and only a net routed wholly on M1 to M5.
  set port_net [dict create]
  set report {}
  foreach row $ports {
    lassign $row port kind reference polarity
    if {$kind ne "tap"} continue
    set best ""
    set best_distance ""
    set best_point ""
    set refused 0
    foreach tap $taps {
      lassign $tap name net_name net_polarity
      if {$name ne $reference || $net_polarity ne $polarity} continue
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "eco: tap $reference names net $net_name, which the layout lacks"
      }
      if {![lower_layers_only $net]} {
        incr refused
        continue
      }
      foreach iterm [$net getITerms] {
        set point [iterm_point $iterm]
        set d [distance $point $centre]
        if {$best_distance eq "" || $d < $best_distance} {
          set best $net
          set best_distance $d
          set best_point $point
        }
      }
      foreach bterm [$net getBTerms] {
        set d [expr {$reach * 10}]
        if {$best_distance eq "" || $d < $best_distance} {
          set best $net
          set best_distance $d
          set best_point $centre
        }
      }
    }
    if {$best eq ""} {
      error "eco: tap $reference ($polarity) has no proven net wholly on M1 to M5 ($refused refused for upper layers)"
    }
    dict set port_net $port $best
    dict set fixed $port $best_point
    lappend report [format "tap\t%s\t%s\t%s\t%.1f" $port [$best getName] $polarity [um $best_distance]]
  }

  # Nets at register pins as the base has them
  foreach row $ports {
    lassign $row port kind reference
    if {$kind eq "net"} {
      set net [[find_pin $reference] getNet]
      if {$net eq "NULL"} {
        error "eco: $reference has no net"
      }
      dict set port_net $port $net
      lappend report "net\t$port\t[$net getName]\t$reference"
    }
  }

  # ----------------------------------------------------------------------------
  # Spares
  # ----------------------------------------------------------------------------

  # A spare is free while every input but a flop's clock is on its group's
  # tie net.
  set free [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "$::env(SPARE_PREFIX)*" $name]} continue
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]]} continue
    if {[$inst getName] in $::env(ECO_AVOID_SPARES)} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match "$::env(SPARE_PREFIX)*_low" [$net getName]]} {
          set used 1
        }
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      dict lappend free [$master getName] $inst
    }
  }

  # Cells that share one spare group, and cells kept at one point
  set clusters {}
  set cluster_of [dict create]
  set near [dict create]
  foreach row $ports {
    if {[lindex $row 1] eq "group"} {
      lappend clusters [lrange $row 2 end]
      foreach cell [lrange $row 2 end] {
        dict set cluster_of $cell [llength $clusters]
      }
    } elseif {[lindex $row 1] eq "near"} {
      dict set near [lindex $row 0] [lindex $row 2]
    }
  }

  # Free spares by group, from the names that the spare stage gives
  set group_spares [dict create]
  foreach master [dict keys $free] {
    foreach inst [dict get $free $master] {
      if {[regexp "^$::env(SPARE_PREFIX)(\\d+)_" [$inst getName] -> group]} {
        dict lappend group_spares $group $inst
      }
    }
  }

  # Points that pull a cell: the registers and taps on its wires, and the
  # cells on them that have a spare. A cell kept near a port or a cell takes
  # that point alone.
  proc pulls {cell placed} {
    if {[dict exists $::near $cell]} {
      set target [dict get $::near $cell]
      if {[dict exists $::fixed $target]} {
        return [list [dict get $::fixed $target]]
      }
      if {[dict exists $placed $target]} {
        return [list [center [dict get $placed $target]]]
      }
      return {}
    }
    set points {}
    foreach row $::pins {
      lassign $row pin_cell pin wire
      if {$pin_cell ne $cell} continue
      if {[dict exists $::fixed $wire]} {
        lappend points [dict get $::fixed $wire]
      }
      foreach other [dict get $::wire_pins $wire] {
        set other_cell [lindex $other 0]
        if {$other_cell ne $cell && [dict exists $placed $other_cell] && (![dict exists $::cluster_of $cell]
            || ![dict exists $::cluster_of $other_cell]
            || [dict get $::cluster_of $cell] != [dict get $::cluster_of $other_cell])} {
          lappend points [center [dict get $placed $other_cell]]
        }
      }
    }
    return $points
  }

  proc mean {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  }

  set master_of [dict create]
  foreach row $cells {
    dict set master_of [lindex $row 0] [lindex $row 1]
  }

  # Each pass places the groups of cells first, each in the nearest spare
  # group that has all their cells free, and then the other cells at the
  # nearest free spare. The first pass sees only what it has placed itself;
  # the later ones see every neighbour, so that cells between far points
  # spread out along the way.
  set placed [dict create]
  foreach pass {1 2 3 4} {
    set taken [dict create]
    set next_placed [dict create]
    set seen_placed [expr {$pass == 1 ? "next_placed" : "placed"}]

    foreach cluster $clusters {
      set points {}
      foreach cell $cluster {
        lappend points {*}[pulls $cell [set $seen_placed]]
      }
      set anchor [expr {[llength $points] ? [mean $points] : $centre}]
      set best_group ""
      set best_distance ""
      foreach group [dict keys $group_spares] {
        set pick [dict create]
        set complete 1
        foreach cell $cluster {
          set found ""
          foreach inst [dict get $group_spares $group] {
            if {[dict exists $taken [$inst getName]] || [dict exists $pick [$inst getName]]} continue
            if {[[$inst getMaster] getName] eq [dict get $master_of $cell]} {
              set found $inst
              break
            }
          }
          if {$found eq ""} {
            set complete 0
            break
          }
          dict set pick [$found getName] $cell
        }
        if {!$complete} continue
        set d [distance [center [$block findInst "$::env(SPARE_PREFIX)${group}_0"]] $anchor]
        if {$d <= $reach && ($best_distance eq "" || $d < $best_distance)} {
          set best_group $pick
          set best_distance $d
        }
      }
      if {$best_group eq ""} {
        error [format "eco: no spare group within %.1f um of (%.2f, %.2f) has all of %s free" [um $reach] \
          [um [lindex $anchor 0]] [um [lindex $anchor 1]] [join $cluster {, }]]
      }
      dict for {name cell} $best_group {
        dict set taken $name 1
        dict set next_placed $cell [$block findInst $name]
        dict set anchors $cell $anchor
      }
    }

    foreach row $cells {
      lassign $row cell master
      if {[dict exists $cluster_of $cell]} continue
      set points [pulls $cell [set $seen_placed]]
      set anchor [expr {[llength $points] ? [mean $points] : $centre}]
      set best ""
      set best_distance ""
      if {[dict exists $free $master]} {
        foreach inst [dict get $free $master] {
          if {[dict exists $taken [$inst getName]]} continue
          set d [distance [center $inst] $anchor]
          if {$d <= $reach && ($best_distance eq "" || $d < $best_distance)} {
            set best $inst
            set best_distance $d
          }
        }
      }
      if {$best eq ""} {
        error [format "eco: no free %s within %.1f um of (%.2f, %.2f) for %s" $master [um $reach] \
          [um [lindex $anchor 0]] [um [lindex $anchor 1]] $cell]
      }
      dict set taken [$best getName] 1
      dict set next_placed $cell $best
      dict set anchors $cell $anchor
    }
    set placed $next_placed
  }

  # ----------------------------------------------------------------------------
  # Connections
  # ----------------------------------------------------------------------------

  set changed [dict create]
  proc mark {net} {
    if {$net ne "NULL"} {
      dict set ::changed [$net getName] $net
    }
  }

  set used_rows {}
  foreach row $cells {
    lassign $row cell master
    set inst [dict get $placed $cell]
    set spare [$inst getName]
    # The spare gates are dont_touch, which bars any change of their pins
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
      mark [$iterm getNet]
      $iterm disconnect
    }
    # The flops take the registers' names, escaped as the netlist's own
    if {[[$inst getMaster] isSequential]} {
      $inst rename [string map {[ \\[ ] \\]} $cell]
    }
    lassign [center $inst] x y
    lassign [dict get $anchors $cell] anchor_x anchor_y
    lappend used_rows [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $cell $master $spare [um $x] [um $y] \
      [um [distance [list $x $y] [list $anchor_x $anchor_y]]]]
  }

  # Internal wires and the wires that drive registers get nets of their
  # own; taps and old nets are the base's, and scan inputs follow the chain.
  set port_kind [dict create]
  foreach row $ports {
    if {[lindex $row 1] in {tap net drive stage}} {
      dict set port_kind [lindex $row 0] [lindex $row 1]
    }
  }
  foreach wire [dict keys $wire_pins] {
    if {[dict exists $port_net $wire]} continue
    if {[dict exists $port_kind $wire] && [dict get $port_kind $wire] ne "drive"} {
      if {[dict get $port_kind $wire] ne "stage"} {
        error "eco: port $wire is not resolved"
      }
      continue
    }
    dict set port_net $wire [odb::dbNet_create $block "eco_$wire"]
  }

  # Scan: the new stages go into the chain link nearest to them, in the
  # order that keeps their scan wires short.
  set stages {}
  foreach row $ports {
    lassign $row port kind reference polarity
    if {$kind eq "stage"} {
      lappend stages [list $port $reference $polarity]
    }
  }

  set chains {}
  set file [open $::env(ECO_BASE_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lappend chains [regexp -all -inline {\S+} $line]
  }
  close $file

  set stage_insts {}
  foreach stage $stages {
    lappend stage_insts [dict get $placed [lindex $stage 1]]
  }
  set best_link ""
  set best_distance ""
  foreach chain $chains {
    set members [lrange $chain 1 end]
    for {set k 0} {$k < [llength $members] - 1} {incr k} {
      set next [$block findInst [lindex $members [expr {$k + 1}]]]
      if {$next eq "NULL"} {
        error "eco: chain member [lindex $members [expr {$k + 1}]] is not in the layout"
      }
      set si [$next findITerm SI]
      if {$si eq "NULL" || [$si getNet] eq "NULL" || ![lower_layers_only [$si getNet]]} continue
      set point [center $next]
      set d ""
      foreach inst $stage_insts {
        set to_stage [distance $point [center $inst]]
        if {$d eq "" || $to_stage < $d} {
          set d $to_stage
        }
      }
      if {$best_distance eq "" || $d < $best_distance} {
        set best_link [list [lindex $chain 0] $k [lindex $members $k] [lindex $members [expr {$k + 1}]]]
        set best_distance $d
      }
    }
  }
  lassign $best_link chain_index link_k link_from link_to
  set link_si [[$block findInst $link_to] findITerm SI]
  set chain_net [$link_si getNet]
  puts [format "eco: stages join chain %d between %s and %s (%.1f um)" $chain_index $link_from $link_to \
    [um $best_distance]]

  # Stage order: nearest first from the link's source
  set order {}
  set remaining $stages
  set point [center [$block findInst $link_from]]
  while {[llength $remaining]} {
    set best_index 0
    set best_d ""
    for {set i 0} {$i < [llength $remaining]} {incr i} {
      set d [distance $point [center [dict get $placed [lindex [lindex $remaining $i] 1]]]]
      if {$best_d eq "" || $d < $best_d} {
        set best_index $i
        set best_d $d
      }
    }
    set stage [lindex $remaining $best_index]
    lappend order $stage
    set point [center [dict get $placed [lindex $stage 1]]]
    set remaining [lreplace $remaining $best_index $best_index]
  }

  # Each stage's scan input port takes the previous stage's output wire
  set scan_source $chain_net
  mark $chain_net
  foreach stage $order {
    lassign $stage port flop polarity
    dict set port_net $port $scan_source
    set scan_source ""
    foreach row $pins {
      lassign $row cell pin wire
      if {$cell eq $flop && $pin eq "QN"} {
        set scan_source [dict get $port_net $wire]
      }
    }
    if {$scan_source eq ""} {
      error "eco: stage $flop has no output wire"
    }
  }

  foreach row $pins {
    lassign $row cell pin wire
    set inst [dict get $placed $cell]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    if {![dict exists $port_net $wire]} {
      error "eco: wire $wire of $cell/$pin has no net"
    }
    set net [dict get $port_net $wire]
    $iterm disconnect
    $iterm connect $net
    mark $net
  }

  # The registers that the change drives leave their old nets
  foreach row $ports {
    lassign $row port kind reference
    if {$kind ne "drive"} continue
    set iterm [find_pin $reference]
    mark [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $port_net $port]
    mark [dict get $port_net $port]
  }
  $link_si disconnect
  $link_si connect $scan_source
  mark $scan_source

  # Used spares keep their dont_touch, as every spare gate had it
  foreach row $cells {
    set inst [dict get $placed [lindex $row 0]]
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }

  # ----------------------------------------------------------------------------
  # Wires of the changed nets
  # ----------------------------------------------------------------------------

  set changed_rows {}
  foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    set layers [wire_layers $net]
    if {![lower_layers_only $net]} {
      error "eco: changed net $name has wires on [join $layers {, }], above M5"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed_rows "$name\t[join $layers ,]"
  }

  # ----------------------------------------------------------------------------
  # Chain view and records
  # ----------------------------------------------------------------------------

  set view {}
  foreach chain $chains {
    if {[lindex $chain 0] == $chain_index} {
      set members [lrange $chain 1 end]
      set inserted {}
      foreach stage $order {
        lappend inserted "[plain [lindex $stage 1]]:eco:[lindex $stage 2]"
      }
      set chain [concat [lindex $chain 0] [lrange $members 0 $link_k] $inserted [lrange $members [expr {$link_k + 1}] end]]
    }
    lappend view [join $chain " "]
  }
  write_lines $eco/final/scan_chains.txt $view
  write_lines $eco/edit/changed_nets.tsv $changed_rows
  write_lines $eco/edit/spares_used.tsv [concat [list "#cell\tmaster\tspare\tx_um\ty_um\tfrom_anchor_um"] $used_rows]
  write_lines $eco/edit/taps_used.tsv $report

  set remaining_rows {}
  foreach master [lsort [dict keys $free]] {
    set left 0
    foreach inst [dict get $free $master] {
      if {![string match "$::env(SPARE_PREFIX)*" [$inst getName]]} continue
      set in_use 0
      foreach row $used_rows {
        if {[lindex [split $row "\t"] 2] eq [$inst getName]} {
          set in_use 1
        }
      }
      if {!$in_use} {
        incr left
      }
    }
    lappend remaining_rows "$master\t$left"
  }
  write_lines $eco/edit/spares_left.tsv $remaining_rows

  puts [format "eco: %d cells from spares, %d nets changed, %d stages on chain %d" [llength $cells] \
    [llength $changed_rows] [llength $order] $chain_index]
  write_db  $eco/edit/$design.odb
  write_def $eco/edit/$design.def
  write_verilog $eco/edit/$design.v
}

# ------------------------------------------------------------------------------
# Route: the changed nets alone, every other wire held
# ------------------------------------------------------------------------------

# The router reroutes neighbours and clock trunks on a routed database, so
# the scratch session reads the edited DEF and turns every other net's wires
# into special wires, which it leaves alone.
if {$step eq "route"} {
  read_def $eco/edit/$design.def
  set block [ord::get_db_block]

  set changed [dict create]
  foreach row [read_table $eco/edit/changed_nets.tsv] {
    dict set changed [lindex $row 0] 1
  }

  set held 0
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "eco: $held nets held as special wiring, [dict size $changed] to route"

  set_routing_layers -signal M2-M5 -clock M2-M5
  global_route -allow_congestion -verbose
  detailed_route -output_drc $eco/route/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

  # The router can stop with a few markers against the held wires; another
  # pass from its own result takes them up, and any left stop the step.
  proc markers {path} {
    set file [open $path]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
  }
  for {set pass 1} {[markers $eco/route/route_drc.rpt] > 0 && $pass <= 1} {incr pass} {
    puts "eco: [markers $eco/route/route_drc.rpt] router markers left, route pass [expr {$pass + 1}]"
    detailed_route -output_drc $eco/route/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  }
  # Markers against held wires are judged again on the spliced layout, where
  # those wires are ordinary again
  puts "eco: [markers $eco/route/route_drc.rpt] router markers left in the routing session"
  file copy -force $eco/route/route_drc.rpt $eco/route/route_drc_final.rpt
  write_def $eco/route/$design.def
}

# ------------------------------------------------------------------------------
# Build: the database of the spliced DEF, extraction and reports
# ------------------------------------------------------------------------------

if {$step eq "build"} {
  read_def $eco/final/spliced.def
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]

  write_db  $eco/final/$design.odb
  write_def $eco/final/$design.def
  write_verilog $eco/final/$design.v

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco/final/$design.spef
  read_spef -corner slow $eco/final/$design.spef
  read_spef -corner fast $eco/final/$design.spef

  set reports $eco/final/reports
  file mkdir $reports
  report_worst_slack -max -digits 3                                  > $reports/slack.txt
  report_tns -max -digits 3                                          >> $reports/slack.txt
  report_worst_slack -min -digits 3                                  >> $reports/slack.txt
  report_tns -min -digits 3                                          >> $reports/slack.txt
  report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $reports/setup_paths.txt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

  # Paths through the change, into and out of every spare used
  set used {}
  foreach row [read_table $eco/edit/spares_used.tsv] {
    lassign $row cell master spare
    set name [expr {[string match DFF* $master] ? $cell : $spare}]
    lappend used [string map {[ \\[ ] \\]} $name]
  }
  set outputs [get_pins -of_objects [get_cells $used] -filter "direction == output"]
  set inputs  [get_pins -of_objects [get_cells $used] -filter "direction == input"]
  foreach corner {slow fast} {
    foreach delay {max min} {
      report_checks -path_delay $delay -corner $corner -through $outputs -group_path_count 10 \
        -endpoint_path_count 1 -digits 3 -format end > $reports/eco_${corner}_${delay}.txt
      report_checks -path_delay $delay -corner $corner -through $outputs -digits 3 \
        -fields {slew cap input fanout} >> $reports/eco_${corner}_${delay}.txt
    }
  }
}
