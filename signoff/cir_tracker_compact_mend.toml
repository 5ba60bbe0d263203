# ------------------------------------------------------------------------------
# cir_tracker_compact_mend.toml   Sign-off of release 1.4.1, the compact ECO
# ------------------------------------------------------------------------------

# The ECO keeps 1.4's supply grid, so the feed points are 1.4's.
include  = ["signoff/cir_tracker.limits.toml", "signoff/cir_tracker_compact.power.toml",
            "signoff/cir_tracker_compact_mend.frozen.toml"]
design   = "eco/sweep_max/design_compact.json"
patience = 2

related_clocks = [["clk", "aclk"]]

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/compact/mend/synth/cir_tracker.v"
def   = "build/compact/mend/final/cir_tracker.def"
gds   = "build/compact/mend/gds/cir_tracker.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
          "axi_awprot", "axi_arprot", "axi_wstrb[2]", "axi_wstrb[3]",
          "axi_wdata[16]", "axi_wdata[17]",
          "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
          "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]",
          "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]",
          "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers are word aligned, AXI protection is ignored, and every writable field lies in bytes 0 and 1"

# ------------------------------------------------------------------------------
# Scan and crossings
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "each reset port enters its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the tester drives resets from the ports"

# ------------------------------------------------------------------------------
# ECO against release 1.4
# ------------------------------------------------------------------------------

# The included frozen table starts from the 1.4 final layout and keeps its
# ports, pins, pin order, outline and placement. No routing layer is kept, and
# the final stage compares the supply nets' special wiring with 1.4's instead.
# No released logic cell may move. The cells added are the cone patch's 55
# gates, since neither the placement stage nor the repair after routing added
# a cell, with room for 4 antenna diodes that a reroute may need. The nets
# rerouted are the placement stage's 141 (45 of them gone with the removed
# gates) and up to 100 neighbours that the router may move aside.

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 59

[[goal]]
figure = "nets_rerouted"
max    = 245

# ------------------------------------------------------------------------------
# Targets of the compact outline
# ------------------------------------------------------------------------------

# The outline of 3,667 sites by 291 rows with margins of 20 sites and 3 rows
[[goal]]
figure = "die_area_um2"
max    = 2000000

# Release 1.3's bound on the locked workload at the typical corner
[[goal]]
figure = "power_mw"
max    = 26.5

# The outline and the ECO change no cycle of the sustained run, so it gives
# release 1.3's figures
[[goal]]
figure = "bench_sweep_cycles"
min    = 837
max    = 837

[[goal]]
figure = "bench_update_latency"
min    = 8502
max    = 8502

[[goal]]
figure = "bench_missed_updates"
min    = 0
max    = 0

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/1.4.1/*.lef"
built     = "build/compact/mend/handoff/*.lef"

[[rebuilt]]
committed = "views/1.4.1/*.lib"
built     = "build/compact/mend/handoff/*.lib"

# ------------------------------------------------------------------------------
# Second and third benches
# ------------------------------------------------------------------------------

# The 133 MHz grade's bench (make grade-bench, build/g133/bench) adds two
# LATENCY_MAX clears in a row, which catch a mutant that the 1.1 bench leaves
# alive at seed 3. That run is counted in clk cycles, so it serves at 8.695 ns
# as well. The grade's own-rate run is left out, because its symbol rate is
# that of 133 MHz. Sign-off runs the second bench in the coverage and mutants
# checks, and not at a release.
[[extra_bench]]
top       = "cir_tracker_tb"
files     = ["build/g133/bench/tb/cir_tracker_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=latency_max_clears"]

# Sign-off's design check allows twelve runs in the design's bench. That bench
# holds the two sweep hold runs of eco/sweep_max/cases.patch in place of the
# two LATENCY_LIMIT collision runs of 1.1, which form a third bench from the
# same copy, so that the runs of the mend also run on the netlists and at a
# release.
[[extra_bench]]
top       = "cir_tracker_tb"
files     = ["build/compact/mend/source/tb/cir_tracker_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=latency_collide", "+test=latency_collide_trail"]
