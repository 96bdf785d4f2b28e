# ------------------------------------------------------------------------------
# sequencer_eco1.toml: sign-off configuration of release 1.3 (ECO)
# ------------------------------------------------------------------------------

include = ["signoff/sequencer_eco1.limits.toml", "signoff/power_sources.toml"]
design  = "build/eco/design.json"
patience = 3

# The patched sources, their synthesis and the layout after the change in
# metal, all written by make eco
[files]
synth = "build/eco/synth/sequencer.v"
def   = "build/eco/final/sequencer.def"
gds   = "build/eco/final/sequencer.gds"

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
# Frozen base
# ------------------------------------------------------------------------------

# Release 1.2's final layout, rebuilt by make. The change may touch only the
# masks of M1 to M5 and V1 to V4.
[frozen]
start  = "build/flow/final/sequencer.def"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]

# The eight spare flops that hold ALERT_SEEN take the RTL registers' names,
# so that the equivalence checks pair them. They stay where they were, on the
# same clock net. flow/eco.tcl picks them, and this list follows its choice.
except = ["spare_47_9", "spare_48_9", "spare_46_9", "spare_57_9", "spare_49_9", "spare_38_9", "spare_39_9", "spare_66_9",
          "u_csr.alert_seen*$_SDFF_PP0_"]
reason = "spare DFFHQNx1 flops renamed to the ALERT_SEEN registers that they became, in place and on the same clock net"

# ------------------------------------------------------------------------------
# Goals of release 1.3
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "power_mw"
max    = 100.0
