# ------------------------------------------------------------------------------
# sequencer_eco1.limits.toml: limits of the first ECO on the sequencer
# ------------------------------------------------------------------------------

# The ECO is held to the sequencer's own limits.
include = "signoff/sequencer.limits.toml"
