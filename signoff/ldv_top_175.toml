# Release 2.1: release 1.3's RTL closed with clk_core at 175 MHz
include = ["signoff/ldv_top_175.limits.toml", "signoff/ldv_top.sources.toml"]
# The locked bench (tb/ldv_tb.v) fails at any clk_core period of 6.5 ns
# and under on the unchanged RTL (runs r16, r19): its writes reach the
# core up to two clk_reg periods after their target cycle, past the end of
# their block at 5.714 ns. The grade's bench, tb/ldv_tb_175.v, is made from
# it by eco/bench_175.patch, which gives the reason: it moves each write's
# target ahead by the difference and lengthens the power-up core reset to
# match, and is the same as the locked bench at 7.142 ns. It runs at 5.714
# ns, so the workload's power is that of the grade.
design = "eco/design_175.json"
patience = 4

[timing]
max_slew_ns = 0.857

[files]
synth = "build/flow/results/ihp-sg13g2/ldv_top/g175/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ldv_top/eco175/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ldv_top/eco175/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/ldv_top_175.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ldv_top_175.shift.sdc"]

# The locked bench runs on the grade's RTL as well, at its own 7.142 ns: the
# first +period_ns on the command line is the one the bench reads.
[[extra_bench]]
top = "ldv_tb"
files = ["build/eco1/source/tb/ldv_tb.v"]
plusargs = ["+case=workload +period_ns=7.142", "+case=host +period_ns=7.142", "+case=reconfig +period_ns=7.142", "+case=edges +period_ns=7.142", "+case=capture +period_ns=7.142", "+case=disable +period_ns=7.142", "+case=reset_core +period_ns=7.142", "+case=reset_reg +period_ns=7.142", "+case=reset_both +period_ns=7.142", "+case=clip +period_ns=7.142"]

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

# Hand-off views of the grade, committed from make views-175
[[rebuilt]]
committed = "views/grade_175/ldv_top.lef"
built = "build/views_175/ldv_top.lef"

[[rebuilt]]
committed = "views/grade_175/ldv_top_*.lib"
built = "build/views_175/ldv_top_*.lib"

[[rebuilt]]
committed = "views/grade_175/ldv_top.*.sdc"
built = "build/views_175/ldv_top.*.sdc"

# The chip takes either grade in the same place, so the grade keeps the
# 140 MHz build's outline, ports and pins. Everything inside is built anew.
# Pins and outline are final once the 140 MHz layout is routed, since its
# ECO never moves them, so the check reads the routed database.
[frozen]
start = "build/flow/results/ihp-sg13g2/ldv_top/base/5_route.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 175 MHz grade drops into the chip in the 140 MHz build's place, with the same outline and pins"
