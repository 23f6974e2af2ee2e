# Iligan-LDV burst processor

Iligan-LDV is the burst processor of a laser Doppler surface-speed sensor,
hardened as one flat macro, `ldv_top`, on IHP SG13G2 at 140 MHz, and as a
175 MHz grade of the same function, pins and outline. It takes one
8-bit ADC sample per cycle, finds Doppler bursts, measures each burst's
frequency with a modulated sliding DFT and a zero-crossing counter, accepts
the estimate only when the two agree, and sends a velocity word every 16
cycles with a fixed latency of 35 cycles. It integrates length in 48 bits,
carries a predicted velocity across dropouts, captures the raw samples of
validated bursts in four SRAMs and logs every estimate in two more, which a
host reads through a request/acknowledge port on its own 25 MHz clock.

![routed layout](runs/r19_final.png)

The picture is the routed layout of the 175 MHz grade (release 2.0, run
r19), 2,160 x 1,080 um, with the registers coloured by unit (bank red,
capture blue, window green, peak orange, interpolation yellow, velocity
purple, log cyan, registers pink) and the six SRAMs dark. Release 1.2's
layout is `runs/r14_final.png`.

**Release 2.0, the 175 MHz grade, is signed off.** It is release 1.2's
function, ports, pins and outline with `clk_core` at 5.714 ns. Run r19
(`runs/r19_grade.rst`) rebuilt the grade from its clock tree in run r18's
clone, with r18's synthesis, floorplan and placement (built from an empty
`build/`), and signed it off: `SIGNOFF PASS ldv_top_175: 31 passed; not
applicable: levels, faults, record`, then with `--release` on the same
build `SIGNOFF PASS ldv_top_175: 32 passed; not applicable: levels,
faults`. Every own check passed on its layout, and `signoff/pending` is
empty. Setup +0.301 ns at the slow corner, hold +0.083 ns, 75.30 mW on
the workload at 5.714 ns, 0.173% static drop. Two changes since r18 closed
its three open items: `flow/clock_spread.tcl` now splits a clock leaf that
also drives a dummy load of the tree builder (clock slew 159.7 to
62.8 ps), and the grade runs its own bench, `tb/ldv_tb_175.v`, made from
the locked bench by `eco/bench_175.patch`, at 5.714 ns, since the locked
bench's write schedule does not hold at 6.5 ns and under
(`doc/plan.rst`, The grade's bench); the locked bench still runs on the
grade's RTL at 7.142 ns. Release 2.0 stands at commit e97eaf3; its views
are in `views/release_2.0/`. Releases 1.1 and 1.2 were signed off again
on the same build at that commit: `SIGNOFF PASS ldv_top: 30 passed` and
`SIGNOFF PASS ldv_top_eco1: 31 passed`, with `runs/signoff.csv`
unchanged. Run r20 (`runs/r20_clean.rst`) then built the grade alone from
an empty `build/` in a fresh clone of a0e68ea (61 minutes at 8 threads):
the same figures and views byte for byte, `SIGNOFF PASS ldv_top_175: 31
passed` with `runs/signoff.csv` unchanged, every own check passing, and
`--release` passing (32). A single `make signoff` of all three designs
from an empty `build/` at the final commit was not run; r18 is that run,
before r19's two changes.

**Release 1.2 is signed off**, and run r18 rebuilt it and release 1.1
from an empty `build/` with the same sign-off figures; `signoff run
signoff/ldv_top_eco1.toml --release` on that build ended in `SIGNOFF PASS
ldv_top_eco1: 32 passed; not applicable: levels, faults`. It adds three
read-only word counters,
`MEASURED_COUNT`, `PREDICTED_COUNT` and `DROPOUT_COUNT` at `0x018` to
`0x01A` (`doc/interface.rst`), as a functional ECO on release 1.1's final
database: the RTL, model and testbench change is the patch
`eco/release_1.2.patch`, which `make` applies to a copy, and `make eco1`
copies the changed registers' fan-in cones from the patched netlist into
the release 1.1 layout, with no release 1.1 cell moved. Run r14 is `make signoff` on a clone of
0c86a90 whose `build/` held r13's release 1.1 stages and the ECO's
results (`runs/r14_release.rst` says how). It ended in `SIGNOFF PASS
ldv_top_eco1: 31 passed; not applicable: levels, faults, record` and
`SIGNOFF PASS ldv_top: 30 passed; not applicable: frozen, levels, faults,
record`, and every own check passed on both layouts. `signoff run
signoff/ldv_top_eco1.toml --release` on the same build ended in `SIGNOFF
PASS ldv_top_eco1: 32 passed; not applicable: levels, faults`, with its
record matching `runs/signoff.csv` (18 of 18). `signoff/pending` is empty.
Release 1.2 stands at commit 0c86a90, where the flow, the ECO, both
sign-off configurations and the committed views of r14 stood.

| release | commit | run | record |
|---|---|---|---|
| 2.0, the 175 MHz grade | e97eaf3 | r19, r20 | `runs/r19_grade.rst`, `runs/r20_clean.rst` (and r18) |
| 1.2 | 0c86a90 | r14 | `runs/r14_release.rst` |
| 1.1 | fb4bc09 | r13 | `runs/r13_release.rst` |
| 1.0 | d39c89b | r12 | `runs/r12_release.rst` |

Release 1.1 routes the layout once: the decap cells go in before detailed
routing, and its ECO routes again only the nets that its repairs touched
(562 of 56,386). Its sign-off (`signoff/ldv_top.toml`) passes on the same
build as release 1.2's.

## Release 2.0: the 175 MHz grade

The grade is release 1.2's RTL built again from synthesis with its own
flow variant (`flow/config_175.mk`, variants `g175` and `eco175`) and its
own constraints (`flow/ldv_top_175.{func,shift}.sdc`). It keeps release
1.2's pins (`flow/ldv_top_175.pins.tcl`, made by `make pin-file`) and
outline. What the period asked of the flow, each step with its run, is in
`doc/plan.rst` (The 175 MHz grade) and `runs/r16_grade.rst`: a core reset
tree of its own (`flow/reset_tree.tcl`), clock gate copies near their
registers (`flow/gate_clone.tcl`), a split of wide clock leaves
(`flow/clock_spread.tcl`), an SRAM clock lead of 1.0 ns, timing-driven
placement and setup repair before the tree. The RTL is unchanged.

Figures of run r19 (`runs/r19_grade.rst`), sign-off on the extracted
layout, against the grade's limits (`signoff/ldv_top_175.limits.toml`).

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, slow corner | 5.714 ns, 0.21 ns uncertainty, 5% derate | +0.301 ns (LOG0 read into `u_log.holding[39]`) | r19 |
| hold, every corner | 0.05 ns uncertainty | +0.083 ns (fast, mode shift, `rst_core_n` into `u_reset_sync_core.stage1`); +0.109 ns in func | r19 |
| port budgets and skew | west 2.9 ns in, east 3.6 ns out, north 18 ns; skew at most 0.5 ns in func, 1.2 ns in shift | met; port skew 0.331 ns | r19 |
| clock slew at registers, typical corner | at most 150 ps | 62.8 ps | r19 |
| data transitions | 0.857 ns (15% of the period), SRAM inputs 0.595 ns | met; every SRAM input under 0.5 ns at the slow corner (worst 0.454 ns) | r19 |
| SRAM clock lead | inside the window of `doc/plan.rst` at each corner | 0.778 to 0.932 ns slow (windows 0.507 to 3.595), 0.532 to 0.628 typical, 0.390 to 0.459 fast; read setup slack of every SRAM 0.301 to 0.418 ns slow, over 2.4 ns typical and 3.6 ns fast | r19, `scripts/sram_lead.tcl` |
| accumulator loop of every bin | one cycle at the slow corner | all 24 met, worst +1.151 ns (bin 9, `acc_im`), extracted | r19, `scripts/acc_paths.tcl` |
| throughput, latency | 1 sample a cycle, a word every 16 cycles, latency at most 42, fixed | 1.0, 16 and 35 for every word of 9 workload runs at 5.714 ns, RTL and netlists | r19 |
| placed cells | at most 66,000 | 57,801 (992,979 um2, 60.8% utilization); synthesized netlist 47,740, as release 1.2 | r19 |
| outline, pins | release 1.2's | kept (frozen: ports, pins, pin order, outline) | r19 |
| static IR drop | 3% per rail | 0.173% (2.08 mV) | r19 |
| power on the workload | | 75.30 mW at 5.714 ns, typical corner (release 1.2: 59.29 mW at 7.142 ns) | r19 |
| DRC, LVS, antenna | clean | 0 markers, LVS clean, 0 antenna nets | r19 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% and 98.3%; 30 of 30 and 18 of 20 (29 and 17 by the grade's bench alone) | r19 |

The grade's bench (`tb/ldv_tb_175.v`, made by `make eco1-source` from the
locked bench and `eco/bench_175.patch`) runs at 5.714 ns (`eco/design_175.json`).
It differs from the locked bench in when the host raises each
configuration write and how long the power-up core reset lasts, and in
nothing else; at 7.142 ns it runs exactly as the locked bench. The locked
bench fails its own schedule at 6.5 ns and under on the unchanged RTL, so
it runs on the grade's RTL at its own 7.142 ns, as an extra bench
(`signoff/ldv_top_175.toml`). Run r18 (`runs/r18_release.rst`) holds the
grade's first sign-off from an empty `build/`.

## Release 1.2

Figures of run r14 (`runs/r14_release.rst`), on the extracted layout,
where they differ from release 1.1's below. The ECO's own targets stand in
`signoff/ldv_top_eco1.toml`.

| target | specification or ECO target | measured | run |
|---|---|---|---|
| clk_core setup, slow corner | 7.142 ns, 0.21 ns uncertainty, 5% derate | +0.184 ns (`u_reset_sync_core.stage2` to the log record gate) | r14 |
| hold, every corner | 0.05 ns uncertainty | +0.115 ns (fast, mode shift) | r14 |
| port skew | at most 0.5 ns in func, 1.2 ns in shift | 0.279 ns | r14 |
| cells added by the ECO | at most 1,000 | 845 (and 18 antenna diodes, which the check does not count) | r14 |
| start cells moved | 0 | 0; 315 dead gates of the old read multiplexer removed | r14 |
| nets routed again | at most 2,500 | 2,195 | r14 |
| placed cells | | 57,118 (982,900 um2 without decap and fill); synthesized netlist 47,740 | r14 |
| static IR drop | 3% per rail | 0.143% (1.72 mV) | r14 |
| power on the workload | | 59.29 mW at the typical corner | r14 |
| scan | | chain 2 holds the 54 new flip-flops, 1,065 long; a full load takes 1,065 shift cycles | r14 |
| coverage, mutants (patched RTL) | 90% lines and branches; 85% and 70% of mutants | 98.8% and 98.0% by the main bench; 29 of 30 (30 with the saturation bench) and 18 of 20 | r14 |

## Release 1.1: targets and results

Figures are from run r13 (`runs/r13_release.rst`), measured on the
extracted layout, at commit fb4bc09. The SRAM
timing rests on the kit's Liberty views, which exist for all three corners.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, slow corner (1.08 V, 125 C) | 7.142 ns, 0.21 ns uncertainty, 5% derate | +0.567 ns (`u_reset_sync_core.stage2` to the log record gate) | r13, fb4bc09 |
| hold, slow, typical and fast corners | 0.05 ns uncertainty | +0.117 ns fast (mode shift), +0.141 fast, +0.174 typical, +0.193 slow (mode func) | r13, fb4bc09 |
| clk_reg and the register port crossings | 40 ns, 1.2 ns uncertainty; crossings bounded at 7.142 ns into clk_core and 40 ns into clk_reg | met | r13, fb4bc09 |
| clock slew at registers, typical corner | at most 150 ps | 94.7 ps | r13, fb4bc09 |
| port skew | at most 0.5 ns in func, 1.2 ns in shift | 0.277 ns, the sign-off's figure (mode shift, slow corner, clk_core); 0.215 ns in func at the slow corner | r13, fb4bc09 |
| data transitions | 1.1 ns (SDC, both modes), SRAM inputs 0.595 ns | 0 pins over; worst 0.902 ns on a logic pin; every SRAM input under 0.5 ns at the slow corner, worst 0.367 ns on CAP1 `A_MEN` | r13, fb4bc09, `scripts/sram_inputs.tcl` |
| SRAM clock lead | inside the window that the SRAM paths allow (`doc/plan.rst`) | 0.629 to 0.777 ns slow (window 0.551 to 4.341), 0.439 to 0.535 typical, 0.331 to 0.399 fast | r13, fb4bc09, `scripts/sram_lead.tcl` |
| SRAM read flip-flops | beside their `A_DOUT` pins | longest `A_DOUT` net 69 to 86 um; no ECO buffer at an SRAM output | r13, fb4bc09, `scripts/sram_nets.tcl` |
| scan shift, both clocks | 40 ns | met in mode `shift` at every corner (+9.668 ns); shift through all 8 chains on the final netlist | r13, fb4bc09 |
| accumulator loop of every bin | one cycle at the slow corner | all 24 met, worst +2.144 ns (bin 10, `acc_re`), extracted | r13, fb4bc09, `scripts/acc_paths.tcl` |
| throughput | 1 sample a cycle, a word every 16 cycles | 1.0 and 16 on RTL and on the final netlist | r13, fb4bc09 |
| latency | at most 42 cycles, fixed | 35 for each of 400 words in each of 9 workload runs: RTL, and the synthesized and final netlists from all ones and from random starts with seeds 1, 2 and 3 | r13, fb4bc09, `scripts/latency.py` |
| placed cells | first estimate about 33,000; planned size 56,545 at `BIN_COUNT` 12, the smallest the architecture allows (`doc/plan.rst`) | 56,573 (974,180 um2 without decap and fill); synthesized netlist 47,409 | r13, fb4bc09 |
| outline | twice as wide as tall, 53% starting utilization; die_area_um2 at most 2,332,800 | 2,160 x 1,080 um (2,332,800 um2); 53.2% at sizing (r02) | r13, fb4bc09 |
| static IR drop | 3% per rail | 0.148% (1.78 mV), fed at the chip's TopMetal2 crossings | r13, fb4bc09 |
| power on the workload | | 60.72 mW at the typical corner | r13, fb4bc09 |
| DRC, LVS, antenna | clean | 0 markers (router and KLayout deck), LVS clean, 0 antenna nets | r13, fb4bc09 |
| TopMetal2 | nothing drawn | no shape | r13, fb4bc09, `scripts/tm2_check.py` |
| hand-off views | equal to the ones built from the final layout | LEF, Liberty and SDC equal (`rebuilt`); the SDC reads back without the sign-off tool's helper, and its port slacks are within 2 ps of the flow's SDC | r13, fb4bc09, `scripts/views/port_slacks.tcl` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.7% and 97.9%; 30 of 30 and 18 of 20 mutants caught | r13, fb4bc09 |

## Hand-off

| view | file | built by |
|---|---|---|
| GDS, with the SRAM layouts merged | `build/views/ldv_top.gds` | `make views` |
| release 1.2: LEF, Liberty and SDC of the ECO's layout | `views/release_1.2/` (committed), the rest in `build/views_eco1/` | `make views-eco1` |
| release 2.0: LEF, Liberty and SDC of the grade (its LEF is release 1.2's file) | `views/release_2.0/` (committed), the rest in `build/views_175/` | `make views-175` |
| LEF abstract | `views/ldv_top.lef` (committed) | `make views` |
| Liberty timing models, mode `func` | `views/ldv_top_{slow,typ,fast}.lib` (committed) | `make views` |
| netlist for simulation, and with supplies for LVS | `build/views/ldv_top.v`, `ldv_top.pg.v` | `make views` |
| SPEF at each sign-off corner | `build/views/ldv_top_{slow,typ,fast}.spef` | `make views` |
| SDC of each mode, plain SDC with numbers | `views/ldv_top.{func,shift}.sdc` (committed) | `make views` |
| specification | `doc/plan.rst`, `doc/interface.rst` | |
| integration notes | `doc/integration.rst` | |
| reference model | `model/` | |

`make views` builds every view from the final database and `make signoff`
runs it before the sign-off, which compares the committed LEF, Liberty and
SDC with the ones just built (`[[rebuilt]]`). Each mode's SDC is written by
`write_sdc` from the flow's constraints on the final database with the tree
built, and `make views` reads it back at each corner in a fresh OpenROAD
session that never sources the sign-off tool's helper, failing where it
does not read. The GDS, netlists and SPEF are built, never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `tb/` | the self-checking testbench `ldv_tb`, the scan shift and four-state reset benches |
| `model/` | the bit-exact reference model |
| `tests/` | `gen_cases.py` and the cases it generates in `tests/cases/` |
| `flow/` | ORFS configuration, constraints by mode, and our own synthesis, floorplan, SRAM strip, scan, tie, power grid, clock tree, routing and ECO stages |
| `signoff/` | the sign-off configuration, the specification's limits, the feed points of the drop, and the open items |
| `views/` | the committed LEF, Liberty and SDC views of each release |
| `eco/` | release 1.2: the patch of the RTL, model, testbench and cases, its design file, and the registers whose next state it changes; the grade's design file and the patch that makes the grade's bench (`tb/ldv_tb_175.v`) from release 1.2's |
| `formal/` | the equivalence proofs for the surviving mutants, and the proof behind the held request words' bound |
| `doc/` | the specification (`plan.rst`), interface, integration notes and design review |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
| `scripts/` | the project's own checks, the views, the run-record figures and pictures |

## Tools

The flow needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit
(`$PDK_ROOT`), and `signoff`, the project's sign-off tool, which judges what
the flow builds. `make proofs` also needs SymbiYosys, Z3 and Yices.

## Test

The CI test command is

    make test

It runs, side by side in two chains, `signoff run signoff/ldv_top.toml
--only lock,design,bench,mutants,coverage` and the same for release 1.2
(`signoff/ldv_top_eco1.toml`, the patched testbench on the patched RTL,
with the saturation bench as an extra bench), the release flow through
global placement with `signoff run --early` on its placed database and
`make -C flow check`, which holds the placed design and the flow settings
to the floorplan and scan targets; and the grade's flow through global
placement (`make place-175`) with `signoff run signoff/ldv_top_175.toml
--early` on its placed database, and the grade's bench at 5.714 ns on its
RTL (`make function-175`, `--only lock,design,bench`). Two CI rehearsals
on fresh clones took 14 and 12 minutes (r18); one with the grade's bench
took 13 minutes (r19).

`make signoff` builds every stage of release 1.1 to GDS, the ECO
included, then release 1.2's ECO on that database (`make eco1`), then the
grade from synthesis to its ECO (`make final-175`), builds the views of
all three, runs the three sign-off configurations side by side
(`--record`, which writes `runs/signoff.csv`) and then the project's own
checks on each layout, whatever the sign-off gives. On release 1.2 they
also hold the frozen exceptions in `signoff/ldv_top_eco1.frozen.toml` to
the ECO's list of removed cells. The own checks are: the floorplan check,
the scan shift through all eight chains on the final netlist, the
four-state reset check on the final netlist, the TopMetal2 check on the
GDS, the accumulator loop of every bin at the design's period (table in
`build/ldv_top*/acc_paths.rst`), the latency of every workload run, the
SRAM net lengths, the SRAM clock lead with the lead window and each SRAM's
read setup slack at each corner with the sign-off's parasitics, every SRAM
input under 0.5 ns at the slow corner (`scripts/sram_inputs.tcl`), and the
ports' worst slacks through the hand-off SDC beside those through the
flow's SDC, both modes at every corner (`scripts/views/port_slacks.tcl`,
table in `build/ldv_top*/port_slacks.txt`). On the grade they also print
the core reset tree's arrivals (`scripts/reset_arrival.tcl`). The target
fails if the sign-off or an own check fails. Run r18 took 4 h 20 min
from an empty `build/` to the end of the own checks, at 8 threads with the
grade built beside the releases and, once, again from its clock tree.

`make proofs` runs the proofs in `formal/` on release 1.1's RTL and `make
proofs-eco1` on release 1.2's (outside CI, about four and a half minutes
each in run r17). Both mutant proofs pass on both, and so does the proof
that the held request words never change within two `clk_core` periods
before `u_regs` reads them (`formal/handshake.sby`).

## Status

RTL was frozen at `BIN_COUNT` 12 (commit 58a5449) and changed once after,
with a run report as the reason (cb615fa, runs r06 and r08; see
`doc/plan.rst`). Closed: specification, model, RTL, testbench, coverage and
mutants, placement, clock tree with the SRAM clock lead, routing, ECO, GDS,
DRC, LVS, drop, gate-level runs and latency, equivalence, crossings, timing
and electrical rules in both modes at every corner, hand-off views.
Release 1.2 leaves the frozen RTL as it is: its RTL change is the patch in
`eco/`, applied to a copy. The grade (release 2.0) adds no RTL change.

What the sign-off left out, from its own notes (r13, and the same in r14 for
release 1.2): LVS and DRC take the SRAMs as black boxes; metal density was not checked;
the equivalence check compares with `scan_en` at 0, and 3 of 22,789
compare points (22,951 in release 1.2; `u_zero_cross.crossing_count[5:3]`)
rest on 20,000 random cycles, not a proof (the same three in the grade,
r18 and r19); power leaves glitches out; the corner parasitics are
the nominal extraction scaled by 1.12 and 0.88. The decap capacitance in
`doc/integration.rst` (about 1.0 nF) is an estimate.

Open or left as they are, listed so they are not lost:

- Release 2.0: the grade's function at 5.714 ns is judged by the grade's
  bench (`tb/ldv_tb_175.v`), which moves each configuration write ahead by
  3 cycles and holds the power-up core reset to 228.6 ns
  (`eco/bench_175.patch`); the locked bench fails its own write schedule
  at 6.5 ns and under on the unchanged RTL (r16, r19) and runs on the
  grade's RTL at 7.142 ns only, as an extra bench, on the RTL alone (an
  extra bench counts for coverage and mutants, not for the netlist runs or
  at a release). At a release the mutant figures are the grade's bench's
  alone: 29 of 30 and 17 of 20.
- Release 2.0: the flip-flop branch of the core reset tree reaches its
  loads by 2.290 ns after the stage2 clock edge (r19), over the plan's
  budget of 2.0 ns (the gate branch: 0.906 ns against 1.3); the paths
  behind the loads keep +1.821 and +0.552 ns.
- Release 2.0: `improve_placement` stops with "bad optional access" on the
  grade's placement, also alone in a fresh session, so the grade's
  detailed placement runs without it (`ENABLE_DPO = 0`).
- Release 2.0: the proof of mutant 91 ran at release 1.2's clock ratio
  only; at the grade's ratio of 7 its harness's own settling lemma fails at
  step 64 (r17).
- Release 2.0, repeated code (the `duplicates` tool): the median split by
  position is written three times, in `flow/reset_tree.tcl`,
  `flow/gate_clone.tcl` and `flow/clock_spread.tcl`, and
  `scripts/reset_arrival.tcl` and `scripts/slack_classes.tcl` share their
  opening; `formal/handshake.sv` repeats much of the mutant 91 harness.
  They are left so that the grade's scripts stay those that built runs r18
  and r19 (r19 changed only `flow/clock_spread.tcl`'s load filter).
- Release 2.0: LOG0's clock branch reaches only 0.729 ns of lead by the
  flow's estimate (0.778 ns in sign-off, r19), against the 1.0 ns aimed
  at, because its repeater chain alone takes that long; its read keeps
  +0.301 ns, the grade's worst setup path.

- Release 1.2: `repair_antennas` crashes (signal 11 in
  `RepairAntennas::setDiodeLoc`) on the ECO's layout, also in a fresh
  session, so the release 1.2 ECO places its own diodes
  (`flow/eco1_antennas.tcl`) and runs the timing ECO with
  `MAX_REPAIR_ANTENNAS_ITER_DRT = 0`.
- Release 1.2: the new cones take the core reset from its buffer tree,
  which took 0.38 ns from the worst path (`u_reset_sync_core.stage2` to
  the log record gate, +0.567 to +0.184 ns); a reset buffer of their own
  was not tried. The new flops were legalized up to 246 um from their mean
  spot, since only runs of decap and filler sites are free.
- Release 1.2: mutant 0 (address bit 4 of the `WORD_COUNT` compare) is
  caught only by the saturation bench, which does not count at a release.
  The proofs of mutants 91 and 100 pass on the patched RTL too (r17), mutant
  91 with `clk_reg` at 5 to 6 `clk_core` periods, not at the 175 MHz
  grade's 7.
  The saturation at 65,535 is tested on the RTL only.

- Mutant 91 (the host port clears its held request words on the same
  `clk_reg` edge as the request level, instead of a cycle later) survives
  the testbench. `formal/mutant_91.sby` proves by k-induction of depth 72
  (smtbmc with Yices) that it never reaches `reg_ack`, `reg_rdata` or the
  settings, under the interface's host and reset rules and reads answered
  1 to 8 cycles after their request. Proved lemmas state that the two
  copies differ only in the first three `clk_reg` cycles of a port reset.
  It does show at the port's own outputs, so no test at the pins can kill
  it. With Z3 the same task ends at its 900 s time-out undecided: without
  `--stbv` the base case had reached step 38 of 72 and the induction had
  worked back to step 12, and with `--stbv` step 35 and step 20 (runs of
  this release, same RTL). Yices is sound to use here because the logic
  under the proof holds no arithmetic wider than a 4-bit count: after
  `prep`, `ldv_regs` and `ldv_host_port` hold only 12-bit address
  comparators, multiplexers, gates and flip-flops, and the proof harness
  adds 2- to 4-bit cycle counters, so no wide sum is left in which the
  two solvers' bit-vector arithmetic could differ. The proof of mutant 100
  keeps Z3.
- Mutant 100 survives the testbench, and `formal/mutant_100.sby` proves by k-induction
  (smtbmc, Z3) that it never shows where `est_run_start` is read: the
  mutant inverts the register's next value, and the consumers read it
  only on `est_strobe`, 12 cycles after each load, with blocks at least 16
  cycles apart. The proof assumes that spacing of `peak_strobe` and takes
  the observation point (`est_strobe`) from the RTL. The mutant does show
  on `est_run_start` between reads, but nothing reads it there, so no
  testbench case can kill it.
- The capture SRAMs share their write word, address and enables, so those
  registers are left to the placer and their nets run up to 681 um; every
  SRAM input is under 0.5 ns at the slow corner (worst 0.367 ns, CAP1
  `A_MEN`).
- The ECO keeps the setup and hold margins of 0.15 ns that were set when
  it routed every net again. With only touched nets routed again they
  could be smaller; that was not measured.
- A hold cell that the ECO places inside an SRAM halo is legalized up to
  75 um from its spot (`hold4706` in r13); timing and slew met with it.
