# ------------------------------------------------------------------------------
# cir_tracker_133.toml   Sign-off of the 133 MHz speed grade
# ------------------------------------------------------------------------------

include  = ["signoff/cir_tracker_133.limits.toml", "signoff/cir_tracker.power.toml"]
design   = "grade133/design.json"
patience = 2

related_clocks = [["clk", "aclk"]]

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/g133/synth/cir_tracker.v"
def   = "build/g133/final/cir_tracker.def"
gds   = "build/g133/gds/cir_tracker.gds"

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
# Footprint of release 1.1
# ------------------------------------------------------------------------------

# The grade takes the place of the 115 MHz block in the chip, so its outline,
# ports, pins and pin order are those of the 1.1 final layout. Its cells,
# wires and clock tree are its own.
[frozen]
start = "build/r1.1/final/cir_tracker.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/1.2/*.lef"
built     = "build/g133/handoff/*.lef"

[[rebuilt]]
committed = "views/1.2/*.lib"
built     = "build/g133/handoff/*.lib"

# ------------------------------------------------------------------------------
# Grade's own runs
# ------------------------------------------------------------------------------

# make grade-bench copies the 1.1 bench and cases to build/g133/bench and adds
# the grade's runs from grade133/cases.patch. The design's bench keeps the
# twelve runs of 1.1. The second bench runs the workload at the grade's own
# symbol rate (12.39 cycles a symbol) and two LATENCY_MAX clears in a row,
# which catch a mutant that the 1.1 bench leaves alive at seed 3. Sign-off runs
# it in the coverage and mutants checks, and not at a release.
[[extra_bench]]
top       = "cir_tracker_tb"
files     = ["build/g133/bench/tb/cir_tracker_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=own_rate", "+test=latency_max_clears"]

# Power comes from the locked workload, an upper bound at 7.5 ns. The variant
# own_rate (signoff run ... -D variant=own_rate) takes it from the own-rate run.
[vars]
variant = "workload"

[power]
workload = "+test=$variant"
