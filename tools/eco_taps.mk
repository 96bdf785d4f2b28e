# ------------------------------------------------------------------------------
# eco_taps.mk: equivalence tool behind the tap search
# ------------------------------------------------------------------------------

# eqcheck proves each tap net through this wrapper, one job per net.
ECO_TAPS_PROVER = $(ROOT)/tools/eco_prove.sh
