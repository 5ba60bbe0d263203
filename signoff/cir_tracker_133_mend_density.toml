# ------------------------------------------------------------------------------
# cir_tracker_133_mend_density.toml   Sign-off of release 1.2.1 with density rules
# ------------------------------------------------------------------------------

# Release 1.2.1's own configuration brings the locked limits and every design
# setting, so the two runs judge the same files by the same bars.
include = ["signoff/cir_tracker_133_mend.toml"]

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

[decks]
density = true
