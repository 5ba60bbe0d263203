# ------------------------------------------------------------------------------
# cir_tracker_density.toml   Sign-off of the CIR tracker with density rules
# ------------------------------------------------------------------------------

# The block's own configuration brings the locked limits and every design
# setting, so the two runs judge the same files by the same bars.
include = ["signoff/cir_tracker.toml"]

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

[decks]
density = true
