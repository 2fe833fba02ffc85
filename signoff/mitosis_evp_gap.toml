include = "signoff/mitosis_evp.limits.toml"
name = "mitosis_evp_gap"
design = "eco/design.json"
patience = 3

# The ECO's final database, or with -D stage=eco_netlist its changed netlist before placement,
# which make eco has judged for equivalence alone before the layout work
[vars]
stage = "final"

# The patched RTL resynthesized, so that equivalence judges the ECO's netlist against the change
[files]
synth = "build/mitosis_evp_gap/synth.v"
odb = "build/mitosis_evp_gap/$stage.odb"
gds = "build/mitosis_evp_gap/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=peak_workload"
# The five TopMetal2 landings of each rail that flow/pdn.tcl draws (build/mitosis_evp/reports/power_taps.txt, unchanged by the ECO),
# three north and two south, each at the die edge where the chip ring joins it; the floorplan check
# holds them to the database
sources.VDD = [["TopMetal2", 471.290, 2129.380], ["TopMetal2", 1393.440, 2129.380], ["TopMetal2", 2315.590, 2129.380], ["TopMetal2", 701.760, 25.770], ["TopMetal2", 2085.120, 25.770]]
sources.VSS = [["TopMetal2", 496.490, 2141.980], ["TopMetal2", 1418.640, 2141.980], ["TopMetal2", 2340.790, 2141.980], ["TopMetal2", 726.960, 13.170], ["TopMetal2", 2110.320, 13.170]]


# DECKS
# The extra IHP rules take over an hour on a 5.7 mm2 die; a release of over 10,000 cells leaves
# them out too.
[decks]
extra_rules = false

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asserted and released outside the block; each reset reaches only the two-flop synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers in shift, and the tester holds both resets steady on scan_clk"

# UNUSED PORT BITS
[[allow]]
what = "unread_input"
names = ["pix_tdata[48]", "pix_tdata[49]", "pix_tdata[50]", "pix_tdata[51]", "pix_tdata[52]", "pix_tdata[53]", "pix_tdata[54]", "pix_tdata[55]", "pix_tdata[56]", "pix_tdata[57]", "pix_tdata[58]", "pix_tdata[59]", "pix_tdata[60]", "pix_tdata[61]", "pix_tdata[62]", "pix_tdata[63]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "pix_tdata carries four 12-bit channels in bits 47:0 and zero above; no register field reaches bits 31:30 of a write (the widest, LINE_COUNT, is 29:0)"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the control port answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis and are stitched into eight chains after global placement"

# ECO ON RELEASE 1.1
[frozen]
start = "build/mitosis_evp/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "netlist, logic and clock_tree change with the function: new registers, their clock leaf buffers and the changed cones; base_layers changes where new cells take free sites"

# Bounds from the size of the change (Mitosis-EVP specification, ECO of release 1.2)
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700
