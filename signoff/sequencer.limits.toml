# ------------------------------------------------------------------------------
# sequencer.limits.toml: sign-off limits of the ingress order sequencer
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                        # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"                      # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x28 = 0.8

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
