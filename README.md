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

![routed layout](runs/r06_final.png)

The picture is the routed layout of run r06, 2,160 x 1,080 um, with the
registers coloured by unit (bank red, capture blue, window green, peak
orange, interpolation yellow, velocity purple, log cyan, registers pink) and
the six SRAMs dark.

**The design is not signed off.** The whole sign-off run on the routed
layout passes every check but two: setup at the slow corner misses by about
0.1 ns on the register read multiplexer, and a dozen pins of the same
multiplexer exceed the slew limit (see Status and `signoff/pending`).

## Targets and results

Figures are from the whole `signoff run` of the named run unless the row
says otherwise. The SRAM timing rests on the kit's Liberty views, which
exist for all three corners.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core setup, slow corner (1.08 V, 125 C) | 7.142 ns, 0.21 ns uncertainty, 5% OCV | -0.103 ns on 2 of 14,618 endpoints (register read multiplexer) | r06, 2337e4e |
| clk_core hold, slow, typical and fast corners | 0.05 ns uncertainty | +0.107 ns (fast corner), +0.234 ns slow | r06, 2337e4e |
| clk_reg | 40 ns, asynchronous, 1.2 ns uncertainty | met | r06 |
| clock slew at registers, typical corner | at most 150 ps | 135.5 ps | r06 |
| SRAM clock lead | about 0.8 ns at the slow corner, stated at each corner | 0.80 to 0.94 ns slow, 0.49 to 0.57 ns fast (placement estimates of the wires) | r06 |
| scan shift, both clocks | 40 ns | met in mode `shift` at every corner | r06 |
| accumulator loop of every bin | one cycle at the slow corner | worst +2.233 ns (bin 10, `acc_re`), all 24 loops met, extracted parasitics | r06, `scripts/acc_paths.tcl` |
| throughput | 1 sample a cycle, a word every 16 cycles | 1.0 and 16 on RTL and on the final netlist | r06 |
| latency | at most 42 cycles, fixed | 35 for every estimate, on RTL and on the final netlist (four starts) | r06 |
| placed cells | about 33,000 | 56,040 at `BIN_COUNT` 12, the smallest the architecture allows | r06 |
| outline | twice as wide as tall, 53% starting utilization | 2,160 x 1,080 um, 53.2% | r02, a13d18c |
| static IR drop | 3% per rail | 0.13% (1.5 mV), fed at the chip's TopMetal2 crossings | r06 |
| power on the workload | | 60.8 mW at the typical corner | r06 |
| DRC, LVS | clean | 0 markers, LVS clean | r06 |
| TopMetal2 | nothing drawn | no shape | r06, `scripts/tm2_check.py` |
| coverage, mutants | 90% lines and branches | 98.7% and 97.9%; 30 of 30 and 18 of 20 mutants caught | 1231b1f |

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
sign-off and then the project's own checks: the floorplan check, the scan
shift through all eight chains on the final netlist, the four-state reset
check on the final netlist, the TopMetal2 check on the GDS, and the
accumulator loop of every bin with the sign-off's slow-corner parasitics.
The stages were run one by one in this workspace (runs r04 to r06); the
single `make signoff` command has not yet been run from a clean checkout.

## Status

RTL is frozen at `BIN_COUNT` 12 (commit 58a5449). Closed: specification,
model, RTL, testbench, coverage and mutants, placement, clock tree with the
SRAM clock lead, routing, GDS, DRC, LVS, drop, gate-level runs and latency,
equivalence and crossings. Open, each in `signoff/pending`:

- setup at the slow corner, -0.10 ns on the register read multiplexer
  (`u_regs.response_data`), which gathers capture and log read data from
  the west SRAM row into the register block beside the north gap;
- slew on a dozen pins of that multiplexer's 700 um wires.

The ECO rounds so far (runs r05 and r06) each fixed what they aimed at and
left these two, because every round routes the signal nets again and the
multiplexer's wires move. A third round that split every wire over 500 um
(r07) made setup worse and was dropped. The next fix is at the cause: a register stage on
the capture and log read data, or a placement region for the register block
beside the capture rows.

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
