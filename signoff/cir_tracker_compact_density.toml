# ------------------------------------------------------------------------------
# cir_tracker_compact_density.toml   Sign-off of release 1.4 with density rules
# ------------------------------------------------------------------------------

# Release 1.4's own configuration brings the locked limits and every design
# setting, so the two runs judge the same files by the same bars.
include = ["signoff/cir_tracker_compact.toml"]

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

[decks]
density = true
