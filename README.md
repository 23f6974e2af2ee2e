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

![placed layout](runs/r01_place.png)

The picture is the placed design of run r01 (registers coloured by unit,
SRAMs dark). **The design is not signed off.** It has been taken through
placement; clock tree, routing, GDS and the whole sign-off run are still to
come (see Status).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core setup, slow corner | 7.142 ns, 0.21 ns uncertainty | WNS +0.018 ns after a trial repair at placement (estimated parasitics, ideal clocks) | r01, e880c83 |
| clk_core hold, slow and fast corners | 0.05 ns uncertainty | not yet met (clock tree not built) | r01 |
| clk_reg | 40 ns, asynchronous, 1.2 ns uncertainty | met at placement | r01 |
| throughput | 1 sample a cycle, a word every 16 cycles | 1.0 and 16 (RTL bench) | bench, 764eeb6 |
| latency | at most 42 cycles, fixed | 35 for every estimate (RTL bench) | bench, 764eeb6 |
| latency on the final netlist | equal to the specification | not yet run | |
| placed cells | about 33,000 | 58,964 at `BIN_COUNT` 12, the smallest allowed | r01 |
| outline | twice as wide as tall, 53% starting utilization | 2,160 x 1,080 um, 51% | r01 |
| accumulator loop of every bin | one cycle at the slow corner | met at placement | r01 |
| static IR drop | 3% per rail | not yet run | |
| DRC, LVS | clean | not yet run | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `tb/` | the self-checking testbench `ldv_tb` |
| `model/` | the bit-exact reference model |
| `tests/` | `gen_cases.py` and the cases it generates in `tests/cases/` |
| `flow/` | ORFS configuration, constraints by mode, and our own floorplan, scan, power grid and placement stages |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the specification (`plan.rst`), interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | small scripts for the run records |

## Tools

The flow needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit
(`$PDK_ROOT`), and `signoff`, the project's sign-off tool, which judges what
the flow builds.

## Test

The CI test command is

    make test

It runs `signoff run signoff/ldv_top.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement, `signoff run --early` on the placed
database, and `make -C flow check`, which holds the placed design and the
flow settings to the floorplan and scan targets.

## Status

Open items stand in `signoff/pending`. Closed so far: the specification,
model, RTL, testbench (nine runs, passing on RTL), coverage and mutants, and
placement with timing met after a trial repair. Open: the clock tree,
routing, GDS, the whole sign-off run, the gate-level latency figure, and the
RTL freeze with the final outline.
