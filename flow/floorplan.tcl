# ------------------------------------------------------------------------------
# floorplan.tcl: L outline, bank array, pins and regions
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

read_verilog $out/synth/$design.v
link_design $design
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Instance names without the escapes of the netlist, for matching.
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc snap {value grid} {
  expr {round(double($value) / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {ceil(double($value) / $grid - 1e-9) * $grid}
}

# Scan twin of a flop, or the master itself.
proc scan_master {master} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} [$master getName] -> drive vt]} {
    return [$::db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  return $master
}

# Area in um2 of an instance, a flop counted at its scan twin's area, since
# the twin replaces it in the next stage.
proc instance_area {inst} {
  set master [scan_master [$inst getMaster]]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# A macro counts with its halo, which no cell may use.
set cell_area  0.0
set macro_area 0.0
set halo       $::env(MACRO_HALO)
foreach inst [$block getInsts] {
  set area [instance_area $inst]
  if {[[$inst getMaster] isBlock]} {
    set master     [$inst getMaster]
    set halo_width [expr {double([$master getWidth]) / $::dbu + 2 * $halo}]
    set halo_depth [expr {double([$master getHeight]) / $::dbu + 2 * $halo}]
    set macro_area [expr {$macro_area + $halo_width * $halo_depth}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set margin      $::env(CORE_MARGIN)
set notch_share [expr {$::env(NOTCH_WIDTH_SHARE) * $::env(NOTCH_HEIGHT_SHARE)}]

# The core, the die less the margin all round, holds cells and macros at the
# utilization asked for. With W = 2H the core area is
# (2H - 2m)(H - 2m) - 2 sw sh H^2, which is solved for H.
if {$::env(DIE_HEIGHT) eq ""} {
  set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
  set a [expr {2.0 - 2.0 * $notch_share}]
  set b [expr {-6.0 * $margin}]
  set c [expr {4.0 * $margin * $margin - $core_target}]
  set height [snap_up [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}] 1.08]
  set width  [expr {2 * $height}]
} else {
  set height $::env(DIE_HEIGHT)
  set width  $::env(DIE_WIDTH)
}

set notch_width  [snap [expr {$::env(NOTCH_WIDTH_SHARE)  * $width}]  1.08]
set notch_height [snap [expr {$::env(NOTCH_HEIGHT_SHARE) * $height}] 1.08]
set inner_x [expr {$width  - $notch_width}]
set inner_y [expr {$height - $notch_height}]

puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um, inner corner (%.2f, %.2f)" \
  $width $height $notch_width $notch_height $inner_x $inner_y]

# The router and the placer take the L as a polygon, so the notch needs no
# blockage.
set die_polygon [list 0 0 $width 0 $width $inner_y $inner_x $inner_y $inner_x $height 0 $height]
set core_polygon [list \
  $margin                   $margin \
  [expr {$width - $margin}]   $margin \
  [expr {$width - $margin}]   [expr {$inner_y - $margin}] \
  [expr {$inner_x - $margin}] [expr {$inner_y - $margin}] \
  [expr {$inner_x - $margin}] [expr {$height - $margin}] \
  $margin                   [expr {$height - $margin}]]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Bank array
# ------------------------------------------------------------------------------

# Port p's two payload macros stack in column p, even words at the bottom.
# Columns pair up (0-1, 2-3, 4-5, 6-7) with their pins facing a shared
# channel of bank logic, and each column's meta macro sits on top of it.
set bank_master [$db findMaster fakeram_256x64]
set meta_master [$db findMaster fakeram7_64x28]
set bank_width  [expr {double([$bank_master getWidth])  / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set meta_width  [expr {double([$meta_master getWidth])  / $dbu}]
set meta_height [expr {double([$meta_master getHeight]) / $dbu}]

# Channels narrow before the array may pass its share of the width.
set array_limit [expr {$::env(BANK_ARRAY_SHARE) * $width}]
set channel ""
foreach candidate $::env(BANK_CHANNELS) {
  set pair_pitch [expr {2 * $bank_width + $candidate + 2 * $halo}]
  set array_end  [expr {$margin + 4 * $pair_pitch}]
  if {$array_end <= $array_limit} {
    set channel $candidate
    break
  }
}
if {$channel eq ""} {
  error "floorplan: the bank array passes [format %.1f $array_limit] um even with the narrowest channel"
}
puts [format "floorplan: bank channels of %.1f um, array ends at %.2f um (limit %.2f)" $channel $array_end $array_limit]

# Macro corners lie on a grid of 0.108 um across and 2.16 um up, so that the
# M4 pins meet their tracks and the rows.
set even_y [snap_up [expr {$::env(SOUTH_BAND_HEIGHT) + $halo}] 2.16]
set odd_y  [snap_up [expr {$even_y + $bank_height + 2 * $halo}] 2.16]
set meta_y [snap_up [expr {$odd_y + $bank_height + 2 * $halo}] 2.16]
set array_top [expr {$meta_y + $meta_height + $halo}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set channels {}
foreach inst $macros {
  if {![regexp {g_port\[(\d)\]\.u_(bank\.u_even|bank\.u_odd|meta)\.} [plain_name $inst] -> port kind]} {
    error "floorplan: macro [plain_name $inst] belongs to no bank column"
  }
  set pair [expr {$port / 2}]
  set pair_x [expr {$margin + $halo + $pair * $pair_pitch}]
  set column_width [expr {$kind eq "meta" ? $meta_width : $bank_width}]
  # The west column of a pair is mirrored so that its pins face east.
  if {$port % 2 == 0} {
    set x [snap [expr {$pair_x + $bank_width - $column_width}] 0.108]
    set orient MY
  } else {
    set x [snap [expr {$pair_x + $bank_width + $channel}] 0.108]
    set orient R0
  }
  set y [dict get {bank.u_even 0 bank.u_odd 1 meta 2} $kind]
  set y [lindex [list $even_y $odd_y $meta_y] $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  dict set channels $pair [list [expr {$pair_x + $bank_width}] [expr {$pair_x + $bank_width + $channel}]]
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Pins stand on the routing tracks: M5 (x = 0.012 + 0.048 k) on horizontal
# edges, M4 (y = 0.012 + 0.048 k) on vertical ones. On the notch's walls they
# keep a gap from the edge, which the router takes for an obstruction.
set pin_length 0.084
set inset      $::env(PIN_NOTCH_INSET)

proc track {value} {
  expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}

# Places ports in the order given from a start along an edge, a pitch apart.
proc place_row {ports edge start pitch} {
  set position $start
  foreach port $ports {
    switch $edge {
      south {
        place_pin -pin_name $port -layer M5 -pin_size {0.024 0.084} \
          -location [list [track $position] [expr {$::pin_length / 2}]]
      }
      west {
        place_pin -pin_name $port -layer M4 -pin_size {0.084 0.024} \
          -location [list [expr {$::pin_length / 2}] [track $position]]
      }
      notch_south {
        place_pin -pin_name $port -layer M5 -pin_size {0.024 0.084} \
          -location [list [track $position] [expr {$::inner_y - $::inset - $::pin_length / 2}]]
      }
      notch_west {
        place_pin -pin_name $port -layer M4 -pin_size {0.084 0.024} \
          -location [list [expr {$::inner_x - $::inset - $::pin_length / 2}] [track $position]]
      }
    }
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Ingress on the south edge, one eighth of the width a port, in port order.
set segment [expr {$width / 8.0}]
for {set port 0} {$port < 8} {incr port} {
  set ports [concat [bus in${port}_tdata 64] [bus in${port}_tkeep 8] [bus in${port}_tuser 4] \
    in${port}_tlast in${port}_tvalid in${port}_tready]
  set pitch [expr {max(0.096, floor(($segment - 2.0) / [llength $ports] / 0.048) * 0.048)}]
  place_row $ports south [expr {$port * $segment + 1.0}] $pitch
}

# West edge, south to north: scan by the bank array, clock and reset at mid
# height, the ring just under the west corner and chip time beside it.
place_row [concat scan_en scan_mode [bus scan_in 16] [bus scan_out 16]] west [expr {$even_y + 2}] 0.96
place_row {rst_n clk} west [expr {0.45 * $height}] 0.96
set ring_ports [concat ring_clk ring_rst_n ring_rx_sof ring_rx_valid [bus ring_rx 8] \
  [bus ring_tx 8] ring_tx_valid ring_tx_sof ring_alert]
place_row $ring_ports west [expr {$array_top - 1 - 0.48 * [llength $ring_ports]}] 0.48

set time_in_ports  [concat [bus time_in 64] time_in_valid]
set time_in_start  [expr {$array_top + 1}]
set time_pitch     [expr {min(0.48, floor(($height - $time_in_start - 2) / [llength $time_in_ports] / 0.048) * 0.048)}]
place_row $time_in_ports west $time_in_start $time_pitch

# Egress on the notch's south wall, west to east: data, keep, user, last,
# valid, ready.
set egress_ports [concat [bus eg_tdata 128] [bus eg_tkeep 16] [bus eg_tuser 31] eg_tlast eg_tvalid eg_tready]
set pitch [expr {max(0.096, floor(($notch_width - 4.0) / [llength $egress_ports] / 0.048) * 0.048)}]
place_row $egress_ports notch_south [expr {$inner_x + 2.0}] [expr {min($pitch, 0.48)}]

# Forwarded time on the notch's west wall, south to north, level with chip time in.
place_row [concat [bus time_out 64] time_out_valid] notch_west [expr {max($inner_y + 2.0, $time_in_start)}] $time_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a place: $unplaced"
}

# ------------------------------------------------------------------------------
# Stations
# ------------------------------------------------------------------------------

# The registers of each bus station are fixed in their planned box before
# placement, so that the logic between stations follows them. They are
# spaced for their scan twins, which take their places in the next stage.

# Instances whose plain names match one of the patterns, in natural order.
# Brackets in a pattern are literal.
proc members {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [plain_name $inst]
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        lappend found [list $name $inst]
        break
      }
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}
}

# Free stretches of each row, in database units: the rows' own extent less
# the taps and whatever is fixed so far.
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set row_base   [expr {round($margin * $dbu)}]
set row_spans  {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $row_base) / $row_height}]
  dict lappend row_spans $index [list [$box xMin] [$box xMax]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  dict lappend taken [expr {([$box yMin] - $row_base) / $row_height}] [list [$box xMin] [$box xMax]]
}

# Fixes a cell, at the width of its scan twin, on the free site nearest
# (x, y) in microns within the same row, in the row's orientation.
proc fix_at {inst x y} {
  set width [[scan_master [$inst getMaster]] getWidth]
  set row [expr {int(floor(($y * $::dbu - $::row_base) / $::row_height))}]
  set want [expr {$::row_base + round(($x * $::dbu - $::row_base) / $::site_width) * $::site_width}]
  set busy [expr {[dict exists $::taken $row] ? [dict get $::taken $row] : {}}]
  set spans [expr {[dict exists $::row_spans $row] ? [dict get $::row_spans $row] : {}}]
  for {set step 0} {$step < 2000} {incr step} {
    set x0 [expr {$want + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $::site_width}]
    set x1 [expr {$x0 + $width}]
    set inside 0
    foreach span $spans {
      if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {!$inside} continue
    set clear 1
    foreach span $busy {
      if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    dict lappend ::taken $row [list $x0 $x1]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x0 [expr {$::row_base + $row * $::row_height}]
    $inst setPlacementStatus FIRM
    return
  }
  error "floorplan: no free site for [plain_name $inst] near ($x, $y)"
}

set station_log {}

# Spreads a station's registers evenly over its box, row by row.
proc station {name box patterns} {
  lassign $box x0 y0 x1 y1
  set cells [members $patterns]
  if {![llength $cells]} {
    error "floorplan: station $name matches no register ([join $patterns {, }])"
  }
  set slot 0.0
  foreach inst $cells {
    set slot [expr {max($slot, double([[scan_master [$inst getMaster]] getWidth]) / $::dbu + 0.108)}]
  }
  set per_row [expr {int(floor(($x1 - $x0) / $slot))}]
  set rows    [expr {int(ceil(double([llength $cells]) / $per_row))}]
  if {$rows * 0.27 > $y1 - $y0} {
    error "floorplan: station $name needs $rows rows in [format %.2f [expr {$y1 - $y0}]] um"
  }
  set per_row [expr {int(ceil(double([llength $cells]) / $rows))}]
  set step [expr {($x1 - $x0) / $per_row}]

  # Rows spread over the box's height, so that a bus entering from the side
  # keeps its wires apart.
  set row_step [expr {max(0.27, floor(($y1 - $y0) / $rows / 0.27) * 0.27)}]
  set index 0
  foreach inst $cells {
    set column [expr {$index % $per_row}]
    set row    [expr {$index / $per_row}]
    fix_at $inst [expr {$x0 + $column * $step}] [expr {$y0 + 0.1 + $row_step * $row}]
    incr index
  }
  lappend ::station_log [format "%-14s %4d registers in %d rows %.2f um apart at (%.1f, %.1f)" \
    $name [llength $cells] $rows $row_step $x0 $y0]
}

# Places a chip-time station's registers level with the time pins, bit b at
# the height of pin b and the valid bit last, so that the feedthrough runs
# straight at the pins' pitch.
proc level_station {name x patterns} {
  set cells [members $patterns]
  if {[llength $cells] != 65} {
    error "floorplan: station $name has [llength $cells] registers, not 65"
  }
  set index 0
  foreach inst $cells {
    fix_at $inst $x [expr {$::time_in_start + 0.1 + $::time_pitch * $index}]
    incr index
  }
  lappend ::station_log [format "%-14s %4d registers level with the time pins at x %.1f" $name [llength $cells] $x]
}

set right  [expr {$width - $margin}]
set top    [expr {$height - $margin}]
set south  [expr {$even_y - $halo}]
set bank_end [expr {$margin + 4 * $pair_pitch}]

# Port registers stand in four staggered rows right over their pins.
for {set port 0} {$port < 8} {incr port} {
  set index 0
  foreach inst [members [list "g_port\[$port\].u_ingress.beat_*"]] {
    set pin_x ""
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
    if {$pin_x eq ""} continue
    fix_at $inst [expr {$pin_x - 0.6}] [expr {$margin + 0.27 * (1 + $index % 4)}]
    incr index
  }
  lappend station_log [format "%-14s %4d registers over their pins" port_$port $index]
}

# Chip-time tree: input register by its pins, the west stage at the foot of
# the west edge, a station on each port pair's boundary, and the stampers'
# copies at their ports
level_station time_input [expr {$margin + 1}] {u_time_dist.input_*}
station time_west  [list $margin [expr {$margin + 1.5}] [expr {$margin + 12}] $south] {u_time_dist.west_*}
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {(2 * $pair + 1) * $segment}]
  station time_south_$pair [list [expr {$x - 6}] [expr {$margin + 1.5}] [expr {$x + 6}] $south] \
    [list "u_time_dist.south_time\[$pair\]\[*" "u_time_dist.south_valid\[$pair\]*" \
      "u_time_dist.south_ready\[$pair\]*"]
}
# The stamper outputs are an array port of the unit, which synthesis flattens
# with the last port first: port p's time bit b is stamp_time[24 (7 - p) + b].
for {set port 0} {$port < 8} {incr port} {
  set x [expr {($port + 0.5) * $segment}]
  set flat [expr {7 - $port}]
  set patterns [list "u_time_dist.stamp_valid\[$flat\]*" "u_time_dist.stamp_strobe\[$flat\]*"]
  for {set bit 0} {$bit < 24} {incr bit} {
    lappend patterns "u_time_dist.stamp_time\[[expr {24 * $flat + $bit}]\]*"
  }
  station stamp_$port [list [expr {$x - 6}] [expr {$margin + 1.5}] [expr {$x + 6}] $south] $patterns
}

# Feedthrough: two stations across the sorter band and the output register
# by the notch's west wall, all level with the time pins
level_station feed_0   [expr {0.22 * $width}] {u_time_dist.feed_time[0][* u_time_dist.feed_valid[0]*}
level_station feed_1   [expr {0.43 * $width}] {u_time_dist.feed_time[1][* u_time_dist.feed_valid[1]*}
level_station feed_out [expr {$inner_x - $margin - 2}] {u_time_dist.time_out*}

# Read path: the first station at the top of each pair's channel, the last
# by the egress FIFO under the notch
dict for {pair span} $channels {
  lassign $span x0 x1
  station read_pair_$pair [list [expr {$x0 + $halo}] [expr {$odd_y + $bank_height - 28}] [expr {$x1 - $halo}] [expr {$odd_y + $bank_height}]] \
    [list "u_read_path.g_pair_stage\[$pair\].station\[*"]
}
station read_out [list [expr {$inner_x + 2}] [expr {$inner_y - $margin - 15}] [expr {$inner_x + 40}] [expr {$inner_y - $margin - 1}]] \
  {u_read_path.out_*}

foreach line $station_log {
  puts "floorplan: station $line"
}

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

# The placer closes a region that holds cells to every other cell, so the
# large units get fences sized to their cells at REGION_DENSITY, at their
# planned place, and the rest of the die stays open for glue logic and
# buffers.
set density $::env(REGION_DENSITY)

# Top-level cells that synthesis left outside every unit's name and whose
# nets mostly reach the given cells. Outside a fence they crowd its edge.
proc glue_of {cells} {
  set inside [dict create]
  foreach inst $cells {
    dict set inside [$inst getName] 1
  }
  set found {}
  foreach inst [$::block getInsts] {
    if {![regexp {^_\d+_$} [$inst getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
    set members 0
    set others 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $inside [$neighbour getName]]} {
          incr members
        } else {
          incr others
        }
      }
    }
    if {$members > $others} {
      lappend found $inst
    }
  }
  return $found
}

proc fence {name boxes patterns} {
  set cells [lmap inst [members $patterns] {
    expr {[$inst getPlacementStatus] eq "FIRM" ? [continue] : $inst}
  }]
  if {![llength $cells]} {
    puts "floorplan: fence $name has no cells yet"
    return
  }
  set region [odb::dbRegion_create $::block $name]
  set room 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region \
      [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
      [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $name]
  set used 0.0
  set cells [concat $cells [glue_of $cells]]
  foreach inst $cells {
    $group addInst $inst
    set used [expr {$used + [instance_area $inst]}]
  }
  puts [format "floorplan: fence %-12s %6d cells %8.1f um2 in %8.1f um2 (%3.0f%%)" \
    $name [llength $cells] $used $room [expr {100 * $used / $room}]]
}

# Height of a box of the given width that holds the cells at the density.
proc fence_height {patterns width} {
  set used 0.0
  set cells [members $patterns]
  foreach inst [concat $cells [glue_of $cells]] {
    set used [expr {$used + [instance_area $inst]}]
  }
  expr {$used / $::density / $width}
}

# Sorter band along the top, its head at the east end by the inner corner
set sorter {u_sorter.*}
set x0 [expr {0.15 * $width}]
set x1 [expr {$inner_x - $margin - 8}]
set y0 [expr {max($array_top + $halo, $top - [fence_height $sorter [expr {$x1 - $x0}]])}]
fence sorter_band [list [list $x0 $y0 $x1 $top]] $sorter
set sorter_bottom $y0

# West corner: ring node and crossings, west of the sorter band, by the
# ring's pins
set west {u_ring_node.* u_ring_cdc.*}
set x0 [expr {$margin + 8}]
set x1 [expr {0.15 * $width}]
set y0 [expr {max($array_top + $halo, $top - [fence_height $west [expr {$x1 - $x0}]])}]
fence west_corner [list [list $x0 $y0 $x1 $top]] $west

# Hub: the column between the bank array and the notch, and above it up to
# the sorter band, so that the sorter's head and the inner corner meet there.
# The registers sit here beside the session table, which reads about 1,300
# bits of their settings every cycle; only the ring's write and read buses
# cross from the west corner.
set hub {u_table.* u_arbiter.* u_scheduler.* u_time_dist.hub_* u_csr.*}
set x0 [expr {$bank_end + 2}]
set corner_y [expr {$inner_y - $margin}]
fence hub [list [list $x0 $south [expr {$inner_x - $margin}] $corner_y] \
                [list $x0 $corner_y [expr {$inner_x - $margin - 8}] [expr {$sorter_bottom - 1}]]] $hub

# East bay: ingress logic of ports 5 to 7 over their port registers
set east {g_port[5].u_ingress.* g_port[6].u_ingress.* g_port[7].u_ingress.*}
set x0 [expr {$inner_x + 2}]
set y0 [expr {$south}]
set y1 [expr {min($inner_y - $margin - 10, $y0 + [fence_height $east [expr {$right - $x0}]])}]
fence east_bay [list [list $x0 $y0 $right $y1]] $east

# ------------------------------------------------------------------------------
# Corridor
# ------------------------------------------------------------------------------

# The write buses of ports 5 to 7 run west from the east bay to their banks
# along the foot of the hub, about 370 wires with the ports' settings. A soft
# blockage keeps the session table's cells out of their way; buffers may
# still be placed in it.
set corridor [odb::dbBlockage_create $block \
  [expr {round(($bank_end + 2) * $dbu)}] [expr {round($south * $dbu)}] \
  [expr {round(($inner_x - $margin) * $dbu)}] [expr {round(($south + $::env(CORRIDOR_HEIGHT)) * $dbu)}]]
$corridor setSoft

save_stage floorplan
