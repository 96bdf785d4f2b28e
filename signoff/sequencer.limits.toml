# ------------------------------------------------------------------------------
# sequencer.limits.toml: sign-off limits of the ingress order sequencer
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                        # ceiling; 100,586 synthesized at 6 sessions a port

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"                      # M8 and M9 carry power only

# Macro power for the drop: 3 mW a 256x64 macro and 0.8 mW a 64x28 macro in
# all. Sign-off adds macro_mw to what the macro's Liberty gives at the
# workload, 2.42 mW for either macro with its clock running every cycle, so
# the 256x64 macro gets the remaining 0.58 mW. The 64x28 macro's Liberty alone
# exceeds its 0.8 mW, and the command takes no lower figure, so it counts at
# 2.42 mW, which is the safe side.
[power]
macro_mw.fakeram_256x64 = 0.58

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.176                # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["in*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = ["eg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = ["time_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.520]

[[timing.port]]
name      = ["time_out*"]
modes     = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = ["ring_rx*", "ring_tx*", "ring_alert"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_message"
max    = 4.0

[[goal]]
figure = "bench_single_session_cycles_per_message"
max    = 4.0

[[goal]]
figure = "bench_uncontended_latency_cycles"
max    = 16

# ------------------------------------------------------------------------------
# Outline, frozen with the RTL
# ------------------------------------------------------------------------------

# L outline in a 393.12 x 196.56 um box (notch 137.16 x 88.56 um); sign-off's
# figure is the box.
[[goal]]
figure = "die_area_um2"
max    = 77272.0
