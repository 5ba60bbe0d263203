# ------------------------------------------------------------------------------
# cir_tracker_lp.toml   Sign-off of the low-power release 1.3
# ------------------------------------------------------------------------------

# The feed points are those of the released grid. make signoff checks that
# 1.3's own final layout gives the same ones.
include  = ["signoff/cir_tracker.limits.toml", "signoff/cir_tracker.power.toml"]
design   = "lp/design.json"
patience = 2

related_clocks = [["clk", "aclk"]]

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/lp/synth/cir_tracker.v"
def   = "build/lp/final/cir_tracker.def"
gds   = "build/lp/gds/cir_tracker.gds"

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
# Footprint of release 1.1
# ------------------------------------------------------------------------------

# Release 1.3 takes the place of release 1.1 in the chip, so its outline,
# ports, pins and pin order are those of the 1.1 final layout. Its cells,
# wires and clock tree are its own.
[frozen]
start = "build/r1.1/final/cir_tracker.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Power target
# ------------------------------------------------------------------------------

# 10% below release 1.1's 29.44 mW on the locked workload at the typical corner
[[goal]]
figure = "power_mw"
max    = 26.5

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/1.3/*.lef"
built     = "build/lp/handoff/*.lef"

[[rebuilt]]
committed = "views/1.3/*.lib"
built     = "build/lp/handoff/*.lib"

# ------------------------------------------------------------------------------
# Second bench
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
