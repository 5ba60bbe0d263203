# ------------------------------------------------------------------------------
# cir_tracker_133_mend.toml   Sign-off of release 1.2.1, the 133 MHz ECO
# ------------------------------------------------------------------------------

include  = ["signoff/cir_tracker_133.limits.toml", "signoff/cir_tracker.power.toml",
            "signoff/cir_tracker_133_mend.frozen.toml"]
design   = "eco/sweep_max/design_133.json"
patience = 2

related_clocks = [["clk", "aclk"]]

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/g133/mend/synth/cir_tracker.v"
def   = "build/g133/mend/final/cir_tracker.def"
gds   = "build/g133/mend/gds/cir_tracker.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "133" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "133" }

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
# ECO against release 1.2
# ------------------------------------------------------------------------------

# The included frozen table starts from the 1.2 final layout and keeps its
# ports, pins, pin order, outline and placement, so the footprint of release
# 1.1 that 1.2 keeps stays as it is. No routing layer is kept, and the final
# stage compares the supply nets' special wiring with 1.2's instead. No
# released logic cell may move. The cells added are the cone patch's 51 gates,
# since the placement stage added no buffer and the repair after routing only
# resized 8 of the new gates, with room for 4 antenna diodes that a reroute
# may need. The nets rerouted are the placement stage's 128 (45 of them gone
# with the removed gates), the repair's 20 and up to 100 neighbours that the
# router may move aside.

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 55

[[goal]]
figure = "nets_rerouted"
max    = 250

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/1.2.1/*.lef"
built     = "build/g133/mend/handoff/*.lef"

[[rebuilt]]
committed = "views/1.2.1/*.lib"
built     = "build/g133/mend/handoff/*.lib"

# ------------------------------------------------------------------------------
# Grade's own runs
# ------------------------------------------------------------------------------

# The patched copy holds the grade's bench and cases with the patches of
# eco/sweep_max. Sign-off's design check allows twelve runs in the design's
# bench. That bench holds the two sweep hold runs in place of the two
# LATENCY_LIMIT collision runs of 1.1, so that the runs of the mend also run
# on the netlists and at a release. The collision runs join the grade's own
# runs in the second bench, from the same copy, which sign-off runs in the
# coverage and mutants checks, and not at a release.
[[extra_bench]]
top       = "cir_tracker_tb"
files     = ["build/g133/mend/source/tb/cir_tracker_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=own_rate", "+test=latency_max_clears", "+test=latency_collide", "+test=latency_collide_trail"]

# Power comes from the locked workload, an upper bound at 7.5 ns. The variant
# own_rate (signoff run ... -D variant=own_rate) takes it from the own-rate run.
[vars]
variant = "workload"

[power]
workload = "+test=$variant"
