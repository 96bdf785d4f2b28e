# ------------------------------------------------------------------------------
# port_skew_late_register.sdc: one leaf of the clock tree four times slower
# ------------------------------------------------------------------------------

# Read after the functional constraints. The leaf buffer that clocks the
# chip-time input register of bit 3 takes four times its delay at both
# corners, as an overloaded leaf would.
set late_clock_pin [get_pins -filter "is_register_clock==1" -of_objects [get_cells {u_time_dist.input_time[3]*}]]
set late_leaf [get_cells -of_objects [get_pins -filter "direction==output" -of_objects [get_nets -of_objects $late_clock_pin]]]
set_timing_derate -early 4.0 -cell_delay $late_leaf
set_timing_derate -late  4.0 -cell_delay $late_leaf
