# Release 1.2: the word counters as a functional ECO on release 1.1
include = ["signoff/ldv_top.limits.toml", "signoff/ldv_top.sources.toml", "signoff/ldv_top_eco1.frozen.toml"]
design = "eco/design.json"
patience = 4

[timing]
max_slew_ns = 1.1

[files]
synth = "build/flow/results/ihp-sg13g2/ldv_top/eco1/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ldv_top/eco1/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ldv_top/eco1/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/ldv_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ldv_top.shift.sdc"]

# The register port request and acknowledge levels cross through ldv_sync.
# The word counters pass 65,535 only after a million clk_core cycles each,
# which gate-level simulation cannot afford, so their saturation has a
# bench of its own, run on the RTL.
[[extra_bench]]
top = "ldv_count_tb"
files = ["build/eco1/source/tb/ldv_count_tb.v"]
plusargs = ["+counter=measured", "+counter=predicted", "+counter=dropout"]

[[crossing]]
scheme = "synchroniser"
from = ["u_host_port.request_level", "u_regs.acknowledge_level"]
reason = "four-phase handshake levels between clk_reg and clk_core"

# Address, write flag and data are held while the request level is high,
# and the response word while the acknowledge level is high.
[[crossing]]
scheme = "qualified"
from = ["u_host_port.request_write", "u_host_port.request_address", "u_host_port.request_data", "u_regs.response_data"]
reason = "held words qualified by the synchronized handshake levels"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized by ldv_reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register is wider than 16 bits, so the upper half of the write data is never read"

# Hand-off views of release 1.2, committed from make views-eco1
[[rebuilt]]
committed = "views/release_1.2/ldv_top.lef"
built = "build/views_eco1/ldv_top.lef"

[[rebuilt]]
committed = "views/release_1.2/ldv_top_*.lib"
built = "build/views_eco1/ldv_top_*.lib"

[[rebuilt]]
committed = "views/release_1.2/ldv_top.*.sdc"
built = "build/views_eco1/ldv_top.*.sdc"

# Release 1.2 is a functional ECO on release 1.1's final database.
[frozen]
start = "build/flow/results/ihp-sg13g2/ldv_top/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the word counters go in as a functional ECO on the signed-off release 1.1 layout"

# Targets of the ECO, derived in runs/r14_release.rst: the cones and new
# registers of the patched netlist (673 cells) with their clock buffers,
# ties and buffers, the timing repairs and the diodes stay under 1,000
# cells; no start cell moves; and no more than 2,500 nets are routed
# again, the 1,439 that the patch touches and the router's neighbours.
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500
