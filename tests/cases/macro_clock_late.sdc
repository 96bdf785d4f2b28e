# ------------------------------------------------------------------------------
# macro_clock_late.sdc: one macro's own clock buffer eight times slower
# ------------------------------------------------------------------------------

# Read after the functional constraints. The buffer that drives the clock pin
# of port 3's metadata macro takes eight times its delay, enough to put that
# macro past the limit on the late side even where every macro clock arrives
# early, so that the verdict names this macro on any layout.
set late_macro_pin [get_pins {g_port[3].u_meta.u_sram.u_macro/clk}]
set late_buffer [get_cells -of_objects [get_pins -filter "direction==output" -of_objects [get_nets -of_objects $late_macro_pin]]]
set_timing_derate -early 8.0 -cell_delay $late_buffer
set_timing_derate -late  8.0 -cell_delay $late_buffer
