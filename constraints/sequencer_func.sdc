# ------------------------------------------------------------------------------
# sequencer_func.sdc: functional mode constraints of the sequencer
# ------------------------------------------------------------------------------

set_units -time ps -capacitance fF

# The flow sets clock_tree_built once the tree exists and reads this file
# again, so that port delays count from the tree's mean arrival.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 1176  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the scan muxes select the data inputs and the reset
# synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical timing view alone, so they carry twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# ------------------------------------------------------------------------------
# Port electrical environment
# ------------------------------------------------------------------------------

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# ------------------------------------------------------------------------------
# clk: ingress ports, south edge
# ------------------------------------------------------------------------------

set ingress_inputs  [get_ports {in?_tdata* in?_tkeep* in?_tuser* in?_tlast in?_tvalid}]
set ingress_outputs [get_ports {in?_tready}]

set_input_delay  {*}$core_edge -max 590 $ingress_inputs
set_input_delay  {*}$core_edge -min 0   $ingress_inputs
set_output_delay {*}$core_edge -max 590 $ingress_outputs
set_output_delay {*}$core_edge -min 0   $ingress_outputs

# ------------------------------------------------------------------------------
# clk: egress port, south wall of the notch
# ------------------------------------------------------------------------------

set egress_inputs  [get_ports eg_tready]
set egress_outputs [get_ports {eg_tdata* eg_tkeep* eg_tuser* eg_tlast eg_tvalid}]

set_input_delay  {*}$core_edge -max 420 $egress_inputs
set_input_delay  {*}$core_edge -min 0   $egress_inputs
set_output_delay {*}$core_edge -max 420 $egress_outputs
set_output_delay {*}$core_edge -min 0   $egress_outputs

# ------------------------------------------------------------------------------
# clk: chip time in (west edge) and out (west wall of the notch)
# ------------------------------------------------------------------------------

set time_inputs  [get_ports {time_in*}]
set time_outputs [get_ports {time_out*}]

set_input_delay  {*}$core_edge -max 520 $time_inputs
set_input_delay  {*}$core_edge -min 0   $time_inputs
set_output_delay {*}$core_edge -max 420 $time_outputs
set_output_delay {*}$core_edge -min 0   $time_outputs

# ------------------------------------------------------------------------------
# clk: scan ports, west edge
# ------------------------------------------------------------------------------

# The scan flops' SI pins stay timed in this mode, since their checks carry no
# condition on SE. Chain 0 begins with the ring flops, so scan_in[0] counts
# against ring_clk.
set scan_inputs  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
                             scan_in[13] scan_in[14] scan_in[15] scan_en scan_mode}]
set scan_outputs [get_ports {scan_out*}]

set_input_delay  {*}$core_edge -max 420 $scan_inputs
set_input_delay  {*}$core_edge -min 0   $scan_inputs
set_output_delay {*}$core_edge -max 420 $scan_outputs
set_output_delay {*}$core_edge -min 0   $scan_outputs

# ------------------------------------------------------------------------------
# ring_clk: control ring, west edge
# ------------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_rx* scan_in[0]}]
set ring_outputs [get_ports {ring_tx* ring_alert}]

set_input_delay  {*}$ring_edge -max 4000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous to both clocks and reach only the
# first stage of their own reset synchronizer, which asserts and releases the
# reset two cycles later. The delay is bounded to one period of that synchronizer's
# clock, and hold is not checked, since the source has no edge to hold against.
# Each pin also counts from its synchronizer's clock, so that the first
# stage's D pin is a timed endpoint. It counts from the clock's source edge
# with no delay, not from the tree's mean arrival: the pin has no edge of its
# own, and the bound governs the path.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n likewise, into the ring domain's synchronizer.
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------

# Every crossing is bounded to one period of clk, the faster clock, and its
# hold check is dropped, since the two clocks have no phase relation.

# Synchronizer first stages, both ways (Gray pointers, handshake toggles,
# levels). A Gray pointer's bits must arrive within one period of each
# other, which the bound keeps.
set sync_inputs [get_pins {u_ring_cdc.u_*_sync.first_stage*/D}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to $sync_inputs
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk]      -to $sync_inputs
set_false_path -hold -to $sync_inputs

# FIFO words and the read address, held in the ring domain while the core
# reads them behind synchronized pointers and requests.
set held_by_ring [get_pins {u_ring_cdc.write_address*/D u_ring_cdc.write_data*/D u_ring_cdc.read_address*/D}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to $held_by_ring
set_false_path -hold -from [get_clocks ring_clk] -to $held_by_ring

# Read data, held in the core from its acknowledge toggle until the next
# read completes in the ring domain.
set held_by_core [get_cells {u_ring_cdc.read_hold*}]
set_max_delay 1176 -ignore_clock_latency -from $held_by_core -to [get_clocks ring_clk]
set_false_path -hold -from $held_by_core -to [get_clocks ring_clk]

# Scan chain 0 passes from the ring flops into core flops through its lockup
# latch. The path carries shift data alone, which this mode never captures.
# The latch exists from scan stitching on.
set scan_lockup [get_cells -quiet scan_lockup]
if {[llength $scan_lockup]} {
  set_max_delay 1176 -ignore_clock_latency -from $scan_lockup -to [get_clocks clk]
  set_false_path -hold -from $scan_lockup -to [get_clocks clk]
}
