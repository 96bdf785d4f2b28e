# ------------------------------------------------------------------------------
# spares.tcl: spare cell groups on a grid over the cell area
# ------------------------------------------------------------------------------

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDefUnits]

proc dbu_of {um} {
  expr {round($um * $::spare_dbu)}
}

# ------------------------------------------------------------------------------
# Group footprint
# ------------------------------------------------------------------------------

# The tie cell leads the first row; cells fill a row up to the row width.
set spare_masters {}
foreach name [concat $::env(SPARE_TIE_CELL) $::env(SPARE_CELLS)] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name in the libraries"
  }
  lappend spare_masters $master
}

set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set row_limit  [dbu_of $::env(SPARE_ROW_WIDTH)]
set spare_offsets {}
set x 0
set y 0
set group_width 0
foreach master $spare_masters {
  if {$x > 0 && $x + [$master getWidth] > $row_limit} {
    set x 0
    incr y $row_height
  }
  lappend spare_offsets [list $x $y]
  incr x [$master getWidth]
  set group_width [expr {max($group_width, $x)}]
}
set group_height [expr {$y + $row_height}]

# ------------------------------------------------------------------------------
# Grid points clear of macro halos and hard blockages
# ------------------------------------------------------------------------------

set keep_outs {}
set halo [dbu_of $::env(MACRO_HALO)]
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$spare_block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Fence boxes, so that a group inside a fence joins its group and the
# legalizer does not push it out.
set fence_boxes {}
foreach region [$spare_block getRegions] {
  set groups [$region getGroups]
  if {![llength $groups]} continue
  foreach box [$region getBoundaries] {
    lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
  }
}

proc spare_overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

set core [$spare_block getCoreArea]
set site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set pitch_x [dbu_of $pitch_x]
set pitch_y [dbu_of $pitch_y]

set ::spare_points {}
for {set center_x [expr {[$core xMin] + $pitch_x / 2}]} {$center_x < [$core xMax]} {incr center_x $pitch_x} {
  for {set center_y [expr {[$core yMin] + $pitch_y / 2}]} {$center_y < [$core yMax]} {incr center_y $pitch_y} {
    set x0 [expr {[$core xMin] + ($center_x - $group_width / 2 - [$core xMin]) / $site_width * $site_width}]
    set y0 [expr {[$core yMin] + ($center_y - $group_height / 2 - [$core yMin]) / $row_height * $row_height}]
    set x1 [expr {$x0 + $group_width}]
    set y1 [expr {$y0 + $group_height}]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} continue
    if {[spare_overlaps $x0 $y0 $x1 $y1 $keep_outs]} continue
    lappend ::spare_points [list $x0 $y0]
  }
}
if {![llength $::spare_points]} {
  error "spares: no grid point is clear of the macros and blockages"
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Every input is tied low through the group's tie cell, but the flop's clock,
# which hangs on clk and becomes a sink of the tree, so that a change in
# metal finds it clocked. A flop with a tied clock fails the timer's check for
# registers without a clock. The gates and the tie cell are dont_touch. The
# flop stays free, because the tree builder stops on a dont_touch register.
set clock_net [[$spare_block findBTerm clk] getNet]
set index 0
foreach point $::spare_points {
  lassign $point x0 y0
  set center_x [expr {$x0 + $group_width / 2}]
  set center_y [expr {$y0 + $group_height / 2}]
  set fence_group ""
  foreach box $fence_boxes {
    lassign $box bx0 by0 bx1 by1 group
    if {$center_x >= $bx0 && $center_x < $bx1 && $center_y >= $by0 && $center_y < $by1} {
      set fence_group $group
      break
    }
  }

  set prefix "$::env(SPARE_PREFIX)${index}_"
  set tie_net [odb::dbNet_create $spare_block "${prefix}low"]
  set cell 0
  foreach master $spare_masters offset $spare_offsets {
    set inst [odb::dbInst_create $spare_block $master "${prefix}$cell"]
    lassign $offset dx dy
    $inst setLocation [expr {$x0 + $dx}] [expr {$y0 + $dy}]
    $inst setPlacementStatus PLACED
    set direction [expr {$cell == 0 ? "OUTPUT" : "INPUT"}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $direction} continue
      if {[$master isSequential] && [$mterm getName] eq "CLK"} {
        [$inst findITerm CLK] connect $clock_net
      } else {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    if {$fence_group ne ""} {
      $fence_group addInst $inst
    }
    incr cell
  }
  incr index
}
global_connect

set spare_count [expr {$index * [llength $spare_masters]}]
set cell_count 0
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr cell_count
  }
}
puts [format "spares: %d groups of %d cells, %d spares, %.2f%% of %d placed cells" \
  $index [llength $spare_masters] $spare_count [expr {100.0 * $spare_count / $cell_count}] $cell_count]

# ------------------------------------------------------------------------------
# Fixing once legal
# ------------------------------------------------------------------------------

# Called after the first legalization. Reports how far each group's corner
# moved from its grid point.
proc fix_spares {} {
  set block [ord::get_db_block]
  set spares 0
  set worst 0
  set index 0
  foreach point $::spare_points {
    lassign $point x0 y0
    set inst [$block findInst "$::env(SPARE_PREFIX)${index}_0"]
    if {$inst eq "NULL"} {
      error "spares: group $index lost its tie cell"
    }
    lassign [$inst getLocation] x y
    set worst [expr {max($worst, abs($x - $x0) + abs($y - $y0))}]
    incr index
  }
  foreach inst [$block getInsts] {
    if {![string match "$::env(SPARE_PREFIX)*" [$inst getName]]} continue
    if {![$inst isPlaced]} {
      error "spares: [$inst getName] is not placed"
    }
    $inst setPlacementStatus FIRM
    incr spares
  }
  set expected [expr {$index * [llength $::spare_masters]}]
  if {$spares != $expected} {
    error "spares: $spares cells left of $expected"
  }
  puts [format "spares: %d cells fixed, tie cells at most %.2f um from their grid points" \
    $spares [expr {double($worst) / [$block getDefUnits]}]]
}
