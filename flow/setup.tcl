# ------------------------------------------------------------------------------
# setup.tcl: platform, libraries, corners and wire RC
# ------------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)

set design   $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set out      $::env(FLOW_OUT)

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}

# ------------------------------------------------------------------------------
# Timing views at the slow and fast corners
# ------------------------------------------------------------------------------

define_corners slow fast

foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner fast $lib
}

# ------------------------------------------------------------------------------
# Wire RC
# ------------------------------------------------------------------------------

source $platform/setRC.tcl

# The platform takes clock wires at 51 ohm/um, but the tree is routed on M5
# and above at about 19.
set_wire_rc -clock -layer M5

# M8 and M9 carry only the grid; the platform leaves them without resistance,
# which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ------------------------------------------------------------------------------
# Stage helpers
# ------------------------------------------------------------------------------

# Loads a stage's database and the functional constraints. Behind the tree
# (::clock_tree_built set to 1) the clocks are propagated.
proc load_stage {stage} {
  read_db $::out/$stage/$::design.odb
  read_sdc $::env(FUNC_SDC)
  free_test_inputs
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
}

# scan_en is held by case analysis in each mode's constraints, and repair
# leaves a held net alone. Freed here, its tree gets its slew repaired and the
# shift paths their hold, which sign-off judges in shift. scan_mode stays
# held, since it passes the reset pins straight to the domains.
#
# The SDC times scan_en against clk. Into the ring flops it then meets
# ring_clk 8 ps after a clk edge, a path that exists only in shift, where both
# clocks share one waveform; it is cut here and judged there.
proc free_test_inputs {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# Hold repair builds its delays from the library's hold buffers, which the
# xp pattern of the don't-use list bars everywhere else. From chains of BUFx2
# and BUFx4, release 1.0 took 8,960 cells at the tree stage where these take
# 5,571 at the same margin.
proc repair_hold {margin} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $margin
  set_dont_use $::env(HOLD_CELLS)
}

# Writes the database and a DEF of a stage, for the next stage and for the
# tools that cannot read the database.
proc save_stage {stage} {
  file mkdir $::out/$stage
  write_db  $::out/$stage/$::design.odb
  write_def $::out/$stage/$::design.def
}
