# ------------------------------------------------------------------------------
# cir_tracker_133_density.toml   Sign-off of the 133 MHz grade with density rules
# ------------------------------------------------------------------------------

# The grade's own configuration brings the locked limits and every design
# setting, so the two runs judge the same files by the same bars.
include = ["signoff/cir_tracker_133.toml"]

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

[decks]
density = true
