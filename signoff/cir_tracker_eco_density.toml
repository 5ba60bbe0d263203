# ------------------------------------------------------------------------------
# cir_tracker_eco_density.toml   Sign-off of the 1.1 ECO layout with density rules
# ------------------------------------------------------------------------------

# The ECO's own configuration brings the locked limits and every design
# setting, so the two runs judge the same files by the same bars.
include = ["signoff/cir_tracker_eco.toml"]

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

[decks]
density = true
