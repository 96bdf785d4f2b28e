# ------------------------------------------------------------------------------
# views.tcl: hand-off views of the routed block
# ------------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)

set design $::env(DESIGN_NAME)
set views  $::env(VIEWS_OUT)
set step   $::env(VIEWS_STEP)

# ------------------------------------------------------------------------------
# Libraries of one corner and the final database
# ------------------------------------------------------------------------------

# A timing model takes its delays from every corner loaded, and a fast model
# then gets the slow clock-to-output, so each session reads one corner alone.
# The modes' constraints are written at the slow corner.
if {$step ne "abstract"} {
  set corner [expr {$step eq "corner" ? $::env(VIEWS_CORNER) : "slow"}]
  foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

read_db $::env(VIEWS_DB)

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------

# The abstract covers the notch on every layer, the egress MAC's place
# included, even with the notch's obstructions taken out of the database.
if {$step eq "abstract"} {
  write_abstract_lef $views/$design.lef
  write_verilog $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_power.v
}

# ------------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ------------------------------------------------------------------------------

if {$step eq "corner"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef

  # The top drives the ports with its own cells, so the model is written from
  # the functional constraints without their driving cell.
  set source [open $::env(FUNC_SDC)]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  file mkdir $views/model
  set model_sdc $views/model/${design}_func_$corner.sdc
  set target [open $model_sdc w]
  foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
      puts $target $line
    }
  }
  close $target

  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
}

# ------------------------------------------------------------------------------
# Constraints of one mode, as the timer holds them on the routed tree
# ------------------------------------------------------------------------------

# Port delays count from the register nearest the tree's mean arrival, which
# is found on the extracted wires.
if {$step eq "mode"} {
  set mode $::env(VIEWS_MODE)
  read_spef $views/${design}_slow.spef
  set ::clock_tree_built 1
  read_sdc $::env([string toupper $mode]_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $views/${design}_$mode.sdc
}
