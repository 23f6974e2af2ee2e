# Iligan-LDV burst processor

Iligan-LDV is the burst processor of a laser Doppler surface-speed sensor,
hardened as one flat macro, `ldv_top`, on IHP SG13G2 at 140 MHz. It takes one
8-bit ADC sample per cycle, finds Doppler bursts, measures each burst's
frequency with a modulated sliding DFT and a zero-crossing counter, accepts
the estimate only when the two agree, and sends a velocity word every 16
cycles with a fixed latency of 35 cycles. It integrates length in 48 bits,
carries a predicted velocity across dropouts, captures the raw samples of
validated bursts in four SRAMs and logs every estimate in two more, which a
host reads through a request/acknowledge port on its own 25 MHz clock.

![routed layout](runs/r10_final.png)

The picture is the routed layout of run r10, 2,160 x 1,080 um, with the
registers coloured by unit (bank red, capture blue, window green, peak
orange, interpolation yellow, velocity purple, log cyan, registers pink) and
the six SRAMs dark.

**Signed off: run r10 ends in `SIGNOFF PASS ldv_top: 28 passed`** (the
whole `signoff run signoff/ldv_top.toml`, both modes, slow, typical and
fast corners), and every own check of `make signoff` passed on the same
layout. `signoff/pending` is empty. What the checks left out, and the
known weaknesses, are listed under Status.

## Targets and results

Figures are from the whole `signoff run` of run r10 (`runs/signoff.csv`,
`runs/r10_signoff.rst`) unless the row says otherwise. The flow stages of
r10 are those of commit cb615fa, its ECO script that of 54ab915, and its
sign-off configuration that of 3b9eaa5; later commits change documents
only. The SRAM timing rests on the kit's Liberty views, which exist for all
three corners.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core setup, slow corner (1.08 V, 125 C) | 7.142 ns, 0.21 ns uncertainty, 5% derate | +0.598 ns (`u_input.smp_first` to `u_conditioner.dc[18]`) | r10, 3b9eaa5 |
| clk_core hold, slow, typical and fast corners | 0.05 ns uncertainty | +0.083 ns fast, +0.174 ns typical, +0.212 ns slow | r10, 3b9eaa5 |
| clk_reg and the register port crossings | 40 ns, 1.2 ns uncertainty; crossings bounded at 7.142 ns into clk_core and 40 ns into clk_reg | met; clk_reg to clk_core paths over +1.9 ns | r10, 3b9eaa5 |
| clock slew at registers, typical corner | at most 150 ps | 114.1 ps | r10, 3b9eaa5 |
| SRAM clock lead | about 0.8 ns at the slow corner, stated at each corner | 0.63 to 0.77 ns slow, 0.44 to 0.53 typical, 0.34 to 0.39 fast (extracted, `scripts/sram_lead.tcl`) | r10, 3b9eaa5 |
| scan shift, both clocks | 40 ns | met in mode `shift` at every corner (+8.525 ns); shift through all 8 chains on the final netlist | r10, 3b9eaa5 |
| accumulator loop of every bin | one cycle at the slow corner | all 24 met, worst +2.388 ns (bin 0, `acc_re`), extracted | r10, `scripts/acc_paths.tcl` |
| throughput | 1 sample a cycle, a word every 16 cycles | 1.0 and 16 on RTL and on the final netlist | r10, 3b9eaa5 |
| latency | at most 42 cycles, fixed | 35 for every estimate, on RTL and on the final netlist | r10, 3b9eaa5 |
| placed cells | about 33,000 | 56,165 at `BIN_COUNT` 12, the smallest the architecture allows | r10, 3b9eaa5 |
| outline | twice as wide as tall, 53% starting utilization | 2,160 x 1,080 um (die_area_um2 2,332,800); 53.2% at sizing (r02), 53.9% with the r10 floorplan | r02, a13d18c; r10 |
| static IR drop | 3% per rail | 0.124% (1.49 mV), fed at the chip's TopMetal2 crossings | r10, 3b9eaa5 |
| power on the workload | | 60.69 mW at the typical corner | r10, 3b9eaa5 |
| DRC, LVS | clean | 0 markers (router and KLayout deck), LVS clean | r10, 3b9eaa5 |
| TopMetal2 | nothing drawn | no shape | r10, `scripts/tm2_check.py` |
| coverage, mutants | 90% lines and branches | 98.7% and 97.9%; 30 of 30 and 18 of 20 mutants caught | r10, 3b9eaa5 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `tb/` | the self-checking testbench `ldv_tb`, the scan shift and four-state reset benches |
| `model/` | the bit-exact reference model |
| `tests/` | `gen_cases.py` and the cases it generates in `tests/cases/` |
| `flow/` | ORFS configuration, constraints by mode, and our own floorplan, scan, tie, power grid, clock tree, routing and ECO stages |
| `signoff/` | the sign-off configuration, the specification's limits, the feed points of the drop, and the open items |
| `doc/` | the specification (`plan.rst`), interface, integration notes and design review |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
| `scripts/` | the project's own checks and the run-record pictures |

## Tools

The flow needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit
(`$PDK_ROOT`), and `signoff`, the project's sign-off tool, which judges what
the flow builds.

## Test

The CI test command is

    make test

It runs `signoff run signoff/ldv_top.toml --only lock,design,bench,mutants,coverage`,
the flow through detailed placement, `signoff run --early` on the placed
database, and `make -C flow check`, which holds the placed design and the
flow settings to the floorplan and scan targets.

`make signoff` builds every stage to GDS, the ECO included, runs the whole
sign-off (`--record`, which writes `runs/signoff.csv`) and then the
project's own checks, whatever the sign-off gives: the floorplan check, the
scan shift through all eight chains on the final netlist, the four-state
reset check on the final netlist, the TopMetal2 check on the GDS, the
accumulator loop of every bin and the SRAM clock lead at each corner with
the sign-off's parasitics. It fails if the sign-off or an own check fails.
Run r09 ran it from a clean checkout through every stage (about 100
minutes on 8 threads); run r10 ran it again in that checkout after the ECO
script changed, and make redid the ECO and everything after it.

## Status

RTL was frozen at `BIN_COUNT` 12 (commit 58a5449) and changed once after,
with a run report as the reason (cb615fa, runs r06 and r08: the capture
unit registers the host's read word before it crosses to the register
block; see `doc/plan.rst`). Closed: specification, model, RTL, testbench,
coverage and mutants, placement, clock tree with the SRAM clock lead,
routing, ECO, GDS, DRC, LVS, drop, gate-level runs and latency,
equivalence, crossings, timing and electrical rules in both modes at every
corner.

What the sign-off left out, from its own notes (r10): LVS and DRC take the
SRAMs as black boxes; metal density was not checked; the equivalence check
compares with `scan_en` at 0, and 3 of 22,789 compare points
(`u_zero_cross.crossing_count[5:3]`) rest on 20,000 random cycles, not a
proof; power leaves glitches out.

The flow's wire estimates (`flow/layer_rc.tcl`) take the kit's via
resistance and the sign-off corners' capacitance scale, and the ECO
(`flow/eco.tcl`) extracts the routed layout and reads it at those scales;
with that, the ECO's own last extraction read +0.60 ns setup and +0.08 ns
hold on the r10 layout, and the sign-off +0.598 and +0.083 ns.

Known weaknesses, listed so they are not lost:

- Two mutants in control logic survive (30 of 30 and 18 of 20 caught, bars
  26 and 14). Neither has a test that catches it, and neither has a proof;
  `signoff`'s own proof did not decide them at this size. Mutant 100
  inverts the reset value of `u_agree.est_run_start`. By reading the RTL:
  the register is read only at `est_strobe`, which follows `peak_strobe`
  by twelve cycles through reset shift registers (`ldv_interp`, then
  `ldv_agree`), and every `peak_strobe` loads the register first; a reset
  clears both strobe chains. So no input sequence shows the reset value,
  and no test can catch the mutant. Mutant 91 (the host port's address
  load while the request level is high) changes the design only when the
  host changes `reg_addr` while `reg_req` is high, which the interface
  forbids, so a test of it would test behaviour that is not specified.
- The ECO repairs on nets it has just made with no extracted wires (its
  `insert_buffer` and hold buffers), and routes every signal net again, so
  its final figures come from a second extraction at its end, not from the
  repair itself.
- The placer does not keep the SRAM read flip-flops beside the `A_DOUT`
  pins, as the plan places them: in r09 one stood 280 um away and its SRAM
  output drove 86 fF against 64. The ECO now puts a buffer at each SRAM
  output over 54 fF (8 in r10), so those reads pass a gate before their
  flip-flop, which the plan meant to avoid. Timing is met with it; a
  placement region for the read flip-flops would fix it at the cause.
- The SRAM clock lead built from buffer delay measures 0.63 to 0.77 ns at
  the slow corner on the extracted layout, short of the plan's 0.8 ns
  (the placement estimates had read 0.80 to 0.94 ns in r06). Every SRAM
  path meets setup and hold with it.
- A stricter copy of the kit's antenna deck, which gives no diode credit
  to a driver that only a higher metal joins, was run by hand on the r10
  GDS (not part of `make signoff`): one net, with gates near
  (549, 428) um, reaches a cumulative ratio of 200.07 against 200; no other
  net is over. The kit's own deck, run by `signoff`, passes it.

