# ------------------------------------------------------------------------------
# sequencer.toml: sign-off configuration of the sequencer
# ------------------------------------------------------------------------------

include = ["signoff/sequencer.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 3

# The layout under judgement; an earlier stage's DEF serves the netlist
# checks while the layout is built (-D stage=place).
[vars]
stage = "final"

[files]
synth = "build/flow/synth/sequencer.v"
def   = "build/flow/$stage/sequencer.def"
gds   = "build/flow/final/sequencer.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sequencer_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sequencer_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup"]
reason = "lockup latch where scan chain 0 passes from the ring flops to the core flops; open while ring_clk is low, it holds the last ring bit until the core edge"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_cdc.frozen", "u_ring_cdc.clear_announce", "u_ring_cdc.write_pointer",
          "u_ring_cdc.tick_count[2]", "u_ring_node.read_request"]
to     = ["u_ring_cdc.u_frozen_sync.first_stage", "u_ring_cdc.u_announce_sync.first_stage",
          "u_ring_cdc.u_write_pointer_sync.first_stage", "u_ring_cdc.u_tick_sync.first_stage",
          "u_ring_cdc.u_read_request_sync.first_stage"]
reason = "ring to core: freeze, reset announcement, clock tick and read request levels and the Gray write pointer, each into a two-flop seq_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_cdc.running", "u_ring_cdc.read_pointer", "u_ring_cdc.read_acknowledge",
          "u_ring_cdc.clock_fast", "u_ring_cdc.tick_echo", "u_csr.alert_any"]
to     = ["u_ring_cdc.u_running_sync.first_stage", "u_ring_cdc.u_read_pointer_sync.first_stage",
          "u_ring_cdc.u_acknowledge_sync.first_stage", "u_ring_cdc.u_fast_sync.first_stage",
          "u_ring_cdc.u_echo_sync.first_stage", "u_ring_cdc.u_alert_sync.first_stage"]
reason = "core to ring: running and clock check levels, the tick's echo and the acknowledge toggle, the alert and the Gray read pointer, each into a two-flop seq_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_cdc.fifo_word"]
to     = ["u_ring_cdc.write_address", "u_ring_cdc.write_data"]
reason = "write FIFO words, held in the ring domain from the push until the core has read them behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.read_address"]
to     = ["u_ring_cdc.read_address"]
reason = "read address, held by the ring node from the request until the acknowledge; the core loads it on the rise of the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_cdc.read_hold"]
to     = ["u_ring_node.tx_data"]
reason = "read data, held by the core from its acknowledge toggle until the next read; the ring node takes it on the synchronized toggle"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset pin feeds only its own domain's two-flop reset synchronizer, whose output is the domain's synchronous reset; shift, where scan_mode passes the pin straight through, only shifts the chains and is not searched"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Goals of release 1.5
# ------------------------------------------------------------------------------

# Release 1.0's netlist had 100,293 cells and drew 109.9 mW in the workload.
# Release 1.1's 80,000 counted on folding the inverters behind QN-only scan
# flops into their logic, which four attempts could not do, and measured
# 92,808, from which release 1.2's ceiling of 93,000 was set. Release 1.4 adds
# ALERT_SEEN and the two ingress mends (28 registers and their logic), and
# measured 93,004 (run size-1.4). Release 1.5's mends of the hold decisions
# and the arbiter's fallback measured 93,531 (run layout-15a), so the ceiling
# moves by their cost.
[[goal]]
figure = "synth_cells"
max    = 93600

[[goal]]
figure = "power_mw"
max    = 100.0
