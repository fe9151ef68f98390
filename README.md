# Tabor-PBA

Tabor-PBA is the pair-biased single attention unit of a structure-prediction
accelerator, one for each Pairformer engine. It computes attention over all
tokens for 16 heads of width 24, with a bias projected from the 128-channel
pair map and a sigmoid gate on the output. Inputs are FP8 (E4M3), products
accumulate in FP32, and bias and output are BF16. The block is a top level
(`tabor_pba`) with four instances of one hardened partition
(`pba_partition`, four heads each), built in ASAP7 for 800 MHz at SS
(0.63 V, 100 C).

![Placed partition](runs/images/r06_pba_partition_place.png)

The design is **not signed off**. This is the trial netlist: full-size RTL,
testbench and both levels placed. Clock trees, routing, GDS and the full
sign-off are the next milestone, and the open items are listed below.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification: numerics, data flow, units, memories, clocks, scan |
| doc/interface.rst | ports, streams, APB registers, resets and modes |
| doc/floorplan.rst | outline, partition size, macro and pin placement, power grid |
| doc/design_review.rst | review findings and the test or run that covers each |
| doc/test.rst | scan chains and the shift stagger, for the test team |
| tb/README.rst | the testbench runs |
| runs/README.rst | the table of runs and their records |

## Targets and results

Figures from runs on this machine. Each names its run (runs/README.rst) and
the commit it was built from.

| Target | Requirement | Result | Run, commit |
|---|---|---|---|
| Function | bit-exact against the model | 9 of 9 bench runs pass | signoff bench, a2abb46 |
| Throughput | 512/L cycles a pair element | 16.0 cycles at L = 32 (ratio 1.00) | bench workload, a2abb46 |
| Latency | at most 80 cycles | 78 cycles, worst over 32 queries | bench workload, a2abb46 |
| Projection lanes | 16 to 32 | 32 | r01, r02 |
| Partition size | about 26,000 cells | 129,831 cells after synthesis, 134,101 placed (not met) | r06 |
| Top size | about 14,000 cells | 28,646 cells after synthesis (not met) | r03 |
| Partition setup at placement | WNS no worse than -62 ps | -11.3 ps (TNS -0.26 ns) | r06, RTL a2abb46, flow 5a61ee6 |
| Top setup at placement | WNS no worse than -62 ps | -137.3 ps on the reset-gated ready and valid ports (not met) | r07, RTL a2abb46, flow 5a61ee6 |
| Partition utilization | 53% | 53.1% (floorplan check) | r06, flow 5a61ee6 |
| Outline | 2.5:1, channels at most 12 um | 774.9 x 309.96 um, channels 11.66 um | r07 |
| SLVT share | at most 32% of cells | 2.9% partition, 0.1% top | r06, r07 |
| Mutants | 26 of 30, 14 of 20 control | partition 25/30 and 18/20, top 22/30 and 15/20 (not met) | mutants, a2abb46 |
| Scan, IR drop, hold, routing, DRC, LVS | see the requirements | not run yet | next milestone |

## Tools

The project needs the machine's EDA tools: Yosys (with read_slang built
in), OpenROAD, Verilator, Icarus Verilog, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off. `.ci/run` installs pytest and numpy for the model's
tests.

## Building

| Command | What it does |
|---|---|
| `make test` | the CI run: model and unit tests, function sign-off at both levels, the partition flow through placement, floorplan checks and early sign-off (about 45 minutes) |
| `make partition` | partition synthesis, floorplan, power grid, placement and abstract |
| `make top` | the top on the partition's abstract, through placement |
| `make floorplan-check` | holds both placed levels to the floorplan targets |
| `python3 model/make_cases.py` | regenerates tests/cases from the model |
| `bash tests/units/run_units.sh` | unit tests of the numeric units against the model's vectors |

`build/` holds every result and is never committed. Stages restart only
when the hash of their inputs changes.

## Open items

- Both levels are far above their planned size. The numerics that the
  specification fixes (exact product trees, FP32 accumulation, two pv banks)
  need about 17,000 flops and 130,000 cells a partition. The locked cell
  ceiling fails (signoff/pending lists it once the full sign-off runs).
- Setup at placement is not yet within 5% of the period (see the table).
- Mutant coverage is below the bar at both levels (signoff/pending).
- Scan stitching, clock trees, routing, GDS, the power-grid and IR runs and
  the project's own sign-off scripts are the next milestone.
