# ------------------------------------------------------------------------------
# cir_tracker_lp_density.toml   Sign-off of release 1.3 with density rules
# ------------------------------------------------------------------------------

# Release 1.3's own configuration brings the locked limits and every design
# setting, so the two runs judge the same files by the same bars.
include = ["signoff/cir_tracker_lp.toml"]

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

[decks]
density = true
