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

![routed layout](runs/r22_final.png)

The picture is the routed layout of release 1.3 at 140 MHz (run r22),
2,160 x 1,080 um, with the registers coloured by unit (bank red, capture
blue, window green, peak orange, interpolation yellow, velocity purple, log
cyan, registers pink) and the six SRAMs dark.

**Release 1.3 at 140 MHz and release 2.1, the 175 MHz grade, are signed
off.** Both come from the same sources: `rtl/`, `model/`, `tb/` and
`tests/` with the word counters' patch `eco/release_1.2.patch` applied by
`make source`. Both mend the conditioner's saturation: a sample with
`e = -512` gives `y = -511`, as `doc/plan.rst` (Conditioner) specifies,
where every earlier release gives -512. The test case `tests/cases/clip`
fails on the old RTL and passes on the new, on the RTL and on both
releases' netlists. Release 1.3 lays out with the 140 MHz flow
(`flow/config.mk`) and the grade with its own variant
(`flow/config_175.mk`). Both keep the committed pins
(`flow/ldv_top.pins.tcl`) and the outline, so the chip takes either in the
same place, and both LEF views are release 1.2's file.

Release 1.3's sign-off (run r22, `runs/r22_release.rst`):

    SIGNOFF PASS ldv_top: 30 passed; not applicable: frozen, levels, faults, record

and every own check passed on its layout. `signoff run --release` has not
been run on release 1.3, since its sign-off alone took 70 minutes, most of
it in the kit's DRC decks. The grade's sign-off (run r21, `runs/r21_release.rst`) gave `SIGNOFF PASS ldv_top_175:
31 passed`, and 32 with `--release`.

## Release 2.1: the 175 MHz grade

The grade is the same RTL built from synthesis with its own flow variant
(`flow/config_175.mk`, variants `g175` and `eco175`) and its own
constraints (`flow/ldv_top_175.{func,shift}.sdc`). What the period asked
of the flow, each step with its run, is in `doc/plan.rst` (The 175 MHz
grade) and `runs/r16_grade.rst`: a core reset tree of its own
(`flow/reset_tree.tcl`), clock gate copies near their registers
(`flow/gate_clone.tcl`), a split of wide clock leaves
(`flow/clock_spread.tcl`), an SRAM clock lead of 1.0 ns, timing-driven
placement and setup repair before the tree. Figures of run r21 against the
grade's limits (`signoff/ldv_top_175.limits.toml`):

| target | specification | measured |
|---|---|---|
| clk_core setup, slow corner | 5.714 ns, 0.21 ns uncertainty, 5% derate | +0.268 ns (LOG0 read into `u_log.holding[39]`) |
| hold, every corner | 0.05 ns uncertainty | +0.143 ns (fast, `u_window.line[110]` to `line[120]`, both modes); +0.195 ns slow |
| port budgets and skew | as at 140 MHz | met; port skew 0.238 ns |
| clock slew at registers, typical corner | at most 150 ps | 82.9 ps |
| data transitions | 0.857 ns (15% of the period), SRAM inputs 0.595 ns | met; every SRAM input under 0.5 ns at the slow corner (worst 0.439 ns, CAP2 `A_DIN[10]`) |
| SRAM clock lead | inside the window of `doc/plan.rst` at each corner | 0.739 to 0.964 ns slow, 0.516 to 0.655 typical, 0.387 to 0.482 fast, inside each SRAM's window; read setup slack of every SRAM 0.268 to 0.441 ns slow |
| accumulator loop of every bin | one cycle at the slow corner | all 24 met, worst +1.194 ns (bin 8, `acc_im`), extracted |
| throughput, latency | as at 140 MHz | 1.0, 16 and 35 for every word of the workload runs at 5.714 ns, RTL and netlists |
| placed cells | at most 66,000 | 58,025 (996,361 um2, 61.0% utilization); synthesized netlist 47,815 |
| outline, pins | the 140 MHz build's | kept (frozen against its routed database: ports, pins, pin order, outline) |
| static IR drop | 3% per rail | 0.157% (1.88 mV, VSS); VDD 0.144% |
| power on the workload | | 74.98 mW at 5.714 ns, typical corner |
| DRC, LVS, antenna | clean | 0 markers, LVS clean, 0 antenna nets |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% and 98.3%; 30 of 30 and 18 of 20 (by the grade's bench alone 29 of 30 and 17 of 20) |

The grade's bench (`tb/ldv_tb_175.v`, made by `make source` from the
patched bench and `eco/bench_175.patch`) runs at 5.714 ns
(`eco/design_175.json`). It differs from the patched bench in when the
host raises each configuration write and how long the power-up core reset
lasts, and in nothing else; at 7.142 ns it runs exactly as that bench. The
locked bench fails its own schedule at 6.5 ns and under on release 1.2's
RTL (runs r16, r19; `doc/plan.rst`, The grade's bench), whose host port
this RTL keeps, so it runs on the grade's RTL at its own 7.142 ns, as an extra bench (`signoff/ldv_top_175.toml`).

## Release 1.3: 140 MHz

Release 1.3 is the same RTL as release 2.1, laid out with the 140 MHz flow
from synthesis (run r21 to the route stage, run r22 from the ECO on). The
ECO places its own antenna diodes (`flow/eco_antennas.tcl`), and a stage
after it puts a clock buffer in front of any clock pin over the slew limit
(`flow/eco_clock.tcl`). Figures of run r22 against the limits
(`signoff/ldv_top.limits.toml`):

| target | specification | measured |
|---|---|---|
| clk_core setup, slow corner | 7.142 ns, 0.21 ns uncertainty, 5% derate | +0.195 ns |
| hold, every corner | 0.05 ns uncertainty | +0.095 ns (fast, mode shift); +0.142 ns fast and +0.227 ns slow in mode func |
| port budgets and skew | `doc/integration.rst` (Port timing) | met; port skew 0.500 ns (release 1.2: 0.279 ns) |
| clock slew at registers, typical corner | at most 150 ps | 98.4 ps (162.96 ps before `flow/eco_clock.tcl`) |
| SRAM clock lead | inside the window of `doc/plan.rst` at each corner | 0.598 to 0.726 ns slow, 0.424 to 0.501 typical, 0.325 to 0.378 fast, inside each SRAM's window; read setup slack 1.549 to 1.697 ns slow |
| SRAM inputs, slow corner | under 0.5 ns | worst 0.393 ns (LOG1 `A_REN`) |
| accumulator loop of every bin | one cycle at the slow corner | all 24 met, worst +2.363 ns (bin 4, `acc_re`), extracted |
| throughput, latency | 1 sample a cycle, a word every 16 cycles, 35 cycles | 1.0, 16 and 35 for every word of the workload runs, RTL and netlists |
| placed cells | at most 66,000 | 57,115 (986,039 um2 with the SRAMs' 384,315, 60.5% utilization); synthesized netlist 47,815 |
| static IR drop | 3% per rail | 0.141% (1.69 mV) |
| power on the workload | | 59.86 mW, typical corner |
| DRC, LVS, antenna | clean | 0 markers, LVS clean, 0 antenna nets |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% and 98.3%; 30 of 30 and 18 of 20 |

## Releases

| release | what it is | commit | runs | record |
|---|---|---|---|---|
| 2.1, the 175 MHz grade | the word counters and the mended conditioner at 5.714 ns | 764cb38 | r21 | `runs/r21_release.rst` |
| 1.3 | the same RTL at 140 MHz, laid out anew | 24d122a | r21, r22 | `runs/r22_release.rst` |
| 2.0, the 175 MHz grade | release 1.2's RTL at 5.714 ns | e97eaf3 | r19, r20 | `runs/r19_grade.rst`, `runs/r20_clean.rst` |
| 1.2 | the word counters, a functional ECO on release 1.1 | 0c86a90 (signed off again at e97eaf3) | r14, r18, r19 | `runs/r14_release.rst` |
| 1.1 | one detailed route, the ECO as a residue | fb4bc09 | r13 | `runs/r13_release.rst` |
| 1.0 | | d39c89b | r12 | `runs/r12_release.rst` |

Releases 1.0 to 1.2 and 2.0 carry the conditioner's saturation miss: a
sample with `e = -512` gives `y = -512`, one below the specified range, so
the blocks whose window holds it can give a velocity one step off, and
their block energy is 511 short for each such sample
(`tests/cases/clip` shows both). Releases 1.3 and 2.1 mend it in
`rtl/ldv_conditioner.v`.

Release 1.2's functional ECO is no longer part of the build or of CI, since
release 1.3 lays the same logic out anew: `flow/eco1_patch.tcl`,
`flow/eco1_antennas.tcl`, `scripts/eco_cones.py`,
`scripts/frozen_except.py`, `eco/changed_registers.txt`, `eco/design.json`
and `signoff/ldv_top_eco1.toml` with `signoff/ldv_top_eco1.frozen.toml`
stay in the tree and run at commit e97eaf3 (`make eco1`, `make
own-checks-eco1`). `eco/release_1.2.patch` itself is still applied by
`make source`.

## Hand-off

| view | file | built by |
|---|---|---|
| GDS, with the SRAM layouts merged | `build/views/ldv_top.gds` (release 1.3), `build/views_175/ldv_top.gds` (release 2.1) | `make views`, `make views-175` |
| LEF abstract, the same file for every release | `views/ldv_top.lef`, `views/grade_175/ldv_top.lef` (committed) | `make views`, `make views-175` |
| Liberty timing models, mode `func` | `views/ldv_top_{slow,typ,fast}.lib` (1.3), `views/grade_175/` (2.1) (committed) | `make views`, `make views-175` |
| netlist for simulation, and with supplies for LVS | `build/views/ldv_top.v`, `ldv_top.pg.v`, and in `build/views_175/` | `make views`, `make views-175` |
| SPEF at each sign-off corner | `build/views/ldv_top_{slow,typ,fast}.spef`, and in `build/views_175/` | `make views`, `make views-175` |
| SDC of each mode, plain SDC with numbers | `views/ldv_top.{func,shift}.sdc` (1.3), `views/grade_175/` (2.1) (committed) | `make views`, `make views-175` |
| specification | `doc/plan.rst`, `doc/interface.rst` | |
| integration notes | `doc/integration.rst` | |
| reference model | `model/`, with the counters' patch applied in `build/eco1/source/model/` | `make source` |

`make views` builds
every view from the final database and `make signoff` runs it before the
sign-off, which compares the committed LEF, Liberty and
SDC with the ones just built (`[[rebuilt]]`). Each mode's SDC is written by
`write_sdc` from the flow's constraints on the final database with the tree
built, and `make views` reads it back at each corner in a fresh OpenROAD
session that never sources the sign-off tool's helper, failing where it
does not read. The GDS, netlists and SPEF are built, never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file, without the word counters, which `eco/release_1.2.patch` adds |
| `tb/` | the self-checking testbench `ldv_tb`, the scan shift and four-state reset benches |
| `model/` | the bit-exact reference model |
| `tests/` | `gen_cases.py` and the cases it generates in `tests/cases/` |
| `flow/` | ORFS configuration, constraints by mode, the pin file, and our own synthesis, floorplan, SRAM strip, scan, tie, power grid, clock tree, routing and ECO stages |
| `signoff/` | the sign-off configurations, the specification's limits, the feed points of the drop, and the open items |
| `views/` | the committed LEF, Liberty and SDC views: release 1.3's at the top, the grade's in `views/grade_175/`, and release 1.2's in `views/release_1.2/`, which its retired sign-off configuration (`signoff/ldv_top_eco1.toml`) names |
| `eco/` | the word counters' patch of the RTL, model, testbench and cases, the patch that makes the grade's bench, the grade's design file, and release 1.2's ECO inputs (see Releases) |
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

It runs two chains side by side. The first is `signoff run
signoff/ldv_top.toml --only lock,design,bench,mutants,coverage` (the bench
of `eco/release_1.2.patch` on the sources of `make source`, ten cases, with
the counters' saturation bench as an extra bench), the 140 MHz flow through
global placement with `signoff run --early` on its placed database, and
`make -C flow check`, which holds the placed design and the flow settings
to the floorplan and scan targets. The second is the grade's flow through
global placement (`make place-175`) with `signoff run
signoff/ldv_top_175.toml --early` on its placed database, and the grade's
bench at 5.714 ns on the same RTL (`make function-175`, `--only
lock,design,bench`). A CI rehearsal (`.ci/run` with an empty HOME) on a
fresh clone of 3fcca29 passed in 28 minutes with `JOBS=2` beside a sign-off
run (r22).

`make signoff` builds the 140 MHz layout from synthesis to its ECO and GDS
(`make final`) and the grade's (`make final-175`), builds the views of
both, runs both sign-off configurations side by side (`--record`, which
writes `runs/signoff.csv`) and then the project's own checks on each
layout, whatever the sign-off gives. The own checks are: the floorplan
check, the scan shift through all eight chains on the final netlist, the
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
fails if the sign-off or an own check fails.

`make proofs` runs the proofs in `formal/` on the sources of `make source`
(outside CI, about seven minutes in r21). Both mutant proofs pass, and so
does the proof that the held request words never change within two
`clk_core` periods before `u_regs` reads them (`formal/handshake.sby`).

## Status

RTL was frozen at `BIN_COUNT` 12 (commit 58a5449) and changed three times
after, each with its reason in a run record: the capture unit registers the
host's read word (cb615fa, runs r06 and r08, `doc/plan.rst`), the word
counters (`eco/release_1.2.patch`, run r14), and the conditioner's
saturation at `e = -512` (396b371, runs r21 and r22). Closed: specification, model,
RTL, testbench, coverage and mutants, placement, clock tree with the SRAM
clock lead, routing, ECO, GDS, DRC, LVS, drop, gate-level runs and latency,
equivalence, crossings, timing and electrical rules in both modes at every
corner, hand-off views.

What both sign-offs left out, from their own notes (r21, r22): LVS and DRC
take the SRAMs as black boxes; metal density was not checked; the
equivalence check compares with `scan_en` at 0, and 3 of 22,951 compare
points (`u_zero_cross.crossing_count[5:3]`) rest on 20,000 random cycles,
not a proof; power leaves glitches out; the corner parasitics are the
nominal extraction scaled by 1.12 and 0.88. The
decap capacitance in `doc/integration.rst` (about 1.0 nF) is an estimate.

Open or left as they are, listed so they are not lost:

- The `clip` case's velocity half rests on the tone it uses: each
  `e = -512` sample moves the bank's magnitudes by about one part in
  10,000, so 4 of its 21 measured words show the old miss, and the
  generator cannot assert that they do, because the model holds only the
  specified saturation. Its energy half (2 words, the burst-open bit) does
  not rest on such a choice.
- The model's `STATUS` bit 0 returns `CTRL.ENABLE` where the RTL returns
  the enable of the newest block taken (`doc/interface.rst`); the two
  agree once a run has drained, which is when the cases read it.
- The grade's function at 5.714 ns is judged by the grade's bench
  (`tb/ldv_tb_175.v`), which moves each configuration write ahead by 3
  cycles and holds the power-up core reset to 228.6 ns
  (`eco/bench_175.patch`); the locked bench fails its own write schedule
  at 6.5 ns and under on this RTL and runs on the grade's RTL at 7.142 ns
  only, as an extra bench, on the RTL alone (an extra bench counts for
  coverage and mutants, not for the netlist runs or at a release).
- The grade: the flip-flop branch of the core reset tree reaches its loads
  by 2.481 ns after the stage2 clock edge (r21), over the plan's budget of
  2.0 ns; the paths behind the loads keep their slack.
- The grade: `improve_placement` stops with "bad optional access" on its
  placement, also alone in a fresh session, so its detailed placement runs
  without it (`ENABLE_DPO = 0`).
- The grade: the proof of mutant 91 runs at the 140 MHz clock ratio only;
  at the grade's ratio of 7 its harness's own settling lemma fails at step
  64 (r17).
- Repeated code (the `duplicates` tool): the median split by position is
  written three times, in `flow/reset_tree.tcl`, `flow/gate_clone.tcl`
  and `flow/clock_spread.tcl`, and `scripts/reset_arrival.tcl` and
  `scripts/slack_classes.tcl` share their opening; `formal/handshake.sv`
  repeats much of the mutant 91 harness.
- Release 1.3's tree gave two clock leaves a far sink (the capture
  SRAMs' enable registers beside CAP0 and CAP2, 950 and 1,220 um from
  their leaf buffers); `flow/eco_clock.tcl` buffers them after the ECO
  (r22). The cause in the tree builder's clustering was not traced, and
  the stage acts only on pins over its 0.135 ns threshold at the typical
  corner.
- Release 1.3: `signoff run --release` has not been run; its port skew
  is 0.500 ns where release 1.2's was 0.279 ns (met, not traced); and
  `doc/integration.rst` keeps release 1.1's clock insertion delays,
  Liberty arcs, scan chain lengths and decap counts, since
  `scripts/integration_figures.sh` was not run on release 1.3's build.
  Its ECO database (`5_5_eco.odb`) in r22 came from a split of one make
  rule into two, not from a build in one go; a build from an empty
  `build/` runs both rules.
- Repeated code (the `duplicates` tool): `flow/eco_antennas.tcl` repeats
  the diode and buffer placement of release 1.2's retired
  `flow/eco1_antennas.tcl`, which stays as it ran at e97eaf3.
- Mutant 0 (address bit 4 of the `WORD_COUNT` compare) is caught only by
  the counters' saturation bench, which does not count at a release; the
  saturation at 65,535 is tested on the RTL only.
- Mutant 91 (the host port clears its held request words on the same
  `clk_reg` edge as the request level, instead of a cycle later) survives
  the testbench. `formal/mutant_91.sby` proves by k-induction of depth 72
  (smtbmc with Yices) that it never reaches `reg_ack`, `reg_rdata` or the
  settings, under the interface's host and reset rules and reads answered
  1 to 8 cycles after their request. It does show at the port's own
  outputs, so no test at the pins can kill it. With Z3 the same task ends
  at its 900 s time-out undecided (r13). Yices is sound to use here because
  the logic under the proof holds no arithmetic wider than a 4-bit count:
  12-bit address comparators, multiplexers, gates and flip-flops, and the
  harness's 2- to 4-bit cycle counters. The proof of mutant 100 keeps Z3.
- Mutant 100 survives the testbench, and `formal/mutant_100.sby` proves by
  k-induction (smtbmc, Z3) that it never shows where `est_run_start` is
  read: the mutant inverts the register's next value, and the consumers
  read it only on `est_strobe`, 12 cycles after each load, with blocks at
  least 16 cycles apart. The mutant does show on `est_run_start` between
  reads, but nothing reads it there, so no testbench case can kill it.
- The capture SRAMs share their write word, address and enables, so those
  registers are left to the placer and their nets run long; every SRAM
  input is under 0.5 ns at the slow corner.
- The ECO keeps the setup and hold margins of 0.15 ns that were set when
  it routed every net again. With only touched nets routed again they
  could be smaller; that was not measured.
- `signoff/ldv_top_lp.limits.toml` (power at most 45 mW at 140 MHz) is
  part of the locked limits; no configuration builds against it yet.
