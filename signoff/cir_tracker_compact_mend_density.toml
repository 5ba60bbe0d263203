# ------------------------------------------------------------------------------
# cir_tracker_compact_mend_density.toml   Sign-off of release 1.4.1 with density rules
# ------------------------------------------------------------------------------

# Release 1.4.1's own configuration brings the locked limits and every design
# setting, so the two runs judge the same files by the same bars.
include = ["signoff/cir_tracker_compact_mend.toml"]

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

[decks]
density = true
