# Release 1.3 at 140 MHz: the word counters and the mended conditioner,
# laid out anew
include = ["signoff/ldv_top.limits.toml", "signoff/ldv_top.sources.toml"]
design = "design.json"
patience = 4

[timing]
max_slew_ns = 1.1

[files]
synth = "build/flow/results/ihp-sg13g2/ldv_top/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ldv_top/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ldv_top/eco/6_final.gds"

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

# The word counters pass 65,535 only after a million clk_core cycles each,
# which gate-level simulation cannot afford, so their saturation has a
# bench of its own, run on the RTL.
[[extra_bench]]
top = "ldv_count_tb"
files = ["build/eco1/source/tb/ldv_count_tb.v"]
plusargs = ["+counter=measured", "+counter=predicted", "+counter=dropout"]

# The register port request and acknowledge levels cross through ldv_sync.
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

# Hand-off views, committed from make views and compared on every run
[[rebuilt]]
committed = "views/ldv_top.lef"
built = "build/views/ldv_top.lef"

[[rebuilt]]
committed = "views/ldv_top_*.lib"
built = "build/views/ldv_top_*.lib"

[[rebuilt]]
committed = "views/ldv_top.*.sdc"
built = "build/views/ldv_top.*.sdc"
