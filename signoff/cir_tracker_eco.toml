# ------------------------------------------------------------------------------
# cir_tracker_eco.toml   Sign-off of the release 1.1 ECO layout
# ------------------------------------------------------------------------------

include  = ["signoff/cir_tracker.limits.toml", "signoff/cir_tracker.power.toml",
            "signoff/cir_tracker_eco.frozen.toml"]
design   = "eco/design.json"
patience = 2

related_clocks = [["clk", "aclk"]]

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/r1.1/synth/cir_tracker.v"
def   = "build/r1.1/final/cir_tracker.def"
gds   = "build/r1.1/gds/cir_tracker.gds"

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
# ECO against release 1.0
# ------------------------------------------------------------------------------

# The included frozen table starts from the 1.0 final layout and keeps its
# ports, pins, pin order, outline and placement. No routing layer is kept,
# because the router may move any wire near a changed net; the supply nets'
# special wiring is compared with 1.0's by the ECO's final stage instead.
# The goals are the ECO's own. No released logic cell may move. The cells
# added are the cone patch's 292 (30 flip-flops, 10 input buffers, 252 gates)
# and the placement stage's 94 buffers (4 clock leaf, 5 scan enable, 3 reset,
# 9 slew, 73 hold), with room for 4 antenna diodes that a reroute may need.
# The nets rerouted are the placement stage's 749 and up to 100 neighbours
# that the router may move aside.

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 390

[[goal]]
figure = "nets_rerouted"
max    = 850

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/1.1/*.lef"
built     = "build/r1.1/handoff/*.lef"

[[rebuilt]]
committed = "views/1.1/*.lib"
built     = "build/r1.1/handoff/*.lib"
