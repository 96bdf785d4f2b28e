# ------------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of the sequencer
# ------------------------------------------------------------------------------

set out $::env(SYNTH_OUT)

set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT first (it gives the units and the flops), SLVT where timing needs it,
# the macros' typical views last.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}

set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)

# Registers keep their names and are neither joined nor dropped when constant,
# so that sign-off's RTL check pairs them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as groups after optimisation across their borders, so that every
# cell name carries the path of its unit. The ring crossing and the
# synchronizers are flattened (named here by one of their registers), so that
# the constraints find their registers under the dotted names of the final
# netlist.
set_keep_hierarchy -all -across -as_named {u_ring_cdc.u_write_pointer_sync.first_stage}

link_design
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# The clock gates of seq_clock_gate stay as instantiated.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

synthesize -stages $out/stages

report_results                   > $out/results.txt
report_cell_usage                > $out/cells_by_module.txt
report_cell_usage -flat          > $out/cells.txt
report_checks -path_count 20     > $out/paths.txt
write_netlist -flat -paths $out/$::env(DESIGN_NAME).v
