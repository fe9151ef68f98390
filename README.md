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

The design is **not signed off**. The RTL, testbench and both levels are
at full size. The partition has been taken through scan stitching, its clock
tree, global and detailed routing, extraction, GDS and its per-corner views
(runs r14 to r20), with setup far from met after routing; the top has been
taken to global route on the routed partition's views (r21), not routed in
detail. The open items are listed below.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification: numerics, data flow, units, memories, clocks, scan |
| doc/interface.rst | ports, streams, APB registers, resets and modes |
| doc/floorplan.rst | outline, partition size, macro and pin placement, power grid |
| doc/design_review.rst | review findings and the test or run that covers each |
| doc/test.rst | scan chains and the shift stagger, for the test team |
| doc/netlist_simulation.rst | the reset X check and the shift simulation of the final netlists |
| doc/signoff_checks.rst | flat timing, the shift stagger, clock slew and IR drop checks |
| tb/README.rst | the testbench runs |
| runs/README.rst | the table of runs and their records |

## Targets and results

Figures from runs on this machine. Each names its run (runs/README.rst) and
the commit it was built from.

| Target | Requirement | Result | Run, commit |
|---|---|---|---|
| Function | bit-exact against the model | 9 of 9 bench runs pass | signoff bench, fb23b41 |
| Throughput | 512/L cycles a pair element | 16.0 cycles at L = 32 (ratio 1.00) | bench workload, fb23b41 |
| Latency | at most 80 cycles | 78 cycles, worst over 32 queries | bench workload, fb23b41 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | signoff coverage, fb23b41 |
| Mutants | 26 of 30, 14 of 20 control | top 27/30 and 17/20; partition 25/30 and 18/20 (not met, survivors argued in signoff/pending) | signoff mutants, fb23b41 |
| Projection lanes | 16 to 32 | 32 | r01, r02 (2fcee12) |
| Partition size | about 26,000 cells (ceiling 52,000) | 129,831 cells after synthesis, 134,101 placed, about 156,000 after the tree (not met) | r06 (a2abb46), r09 (flow 8225d17) |
| Top size | about 14,000 cells (ceiling 28,000) | 28,646 cells after synthesis, 30,467 placed (not met) | r03 (2fcee12), r08 (fb23b41) |
| Partition setup at placement | WNS no worse than -62 ps | -11.3 ps (TNS -0.26 ns) | r06, RTL a2abb46, flow 5a61ee6 |
| Top setup at placement | WNS no worse than -62 ps | -7.8 ps (TNS -0.01 ns) | r08, fb23b41 |
| Partition utilization | 53% | 53.1% placed, 57% after the tree and its hold buffers | r06 (flow 5a61ee6), r09 (flow 8225d17) |
| Outline | 2.5:1, channels at most 12 um | 774.9 x 309.96 um, channels 11.66 um | r08, fb23b41 |
| SLVT share | at most 32% of cells | 2.9% partition, 0.0% top (placed) | r06 (flow 5a61ee6), r08 (fb23b41) |
| Scan chains | 16 chains within 5% | 4,486 to 4,487 flops, walked on the written netlists | r11, cdabd27 |
| Partition setup and hold after the tree | met at SS and FF | setup -28.7 ps at SS, hold -49.8 ps at FF, 16,133 hold buffers (not met) | r24, 91258d5 |
| Partition after global route | no overflow, timing nearly met | no overflow; setup -76.6 ps at SS (TNS -5.3 ns) after repair at global route; hold -37.2 ps at SS, -57.4 ps at FF (not met; r15 had -735.0 ps from detours) | r24, 91258d5 |
| Partition detailed route | no violations | 6 router violations after 20 passes, 832,839 um of wire, 1 h 37 min, 44.8 GB (not met) | r19, 5aabdf8 |
| Partition after extraction | met at SS and FF | setup -689.2 ps (TNS -216.9 ns) at SS, hold -17.4 ps at SS and -49.2 ps at FF (not met) | r20, 5aabdf8 |
| Partition die and core | 53% utilization | die 162.4 x 301.3 um, core 160.7 x 300.2 um, 58% of the core after the tree and routing | r20, 5aabdf8 |
| Partition sign-off | SIGNOFF PASS | partial run: size, lvs (1 short, VDD to scan_in[2]), slack and electrical fail; placement, grid, macros, power, parasitics, corners, structure, equiv, crossings and rtl pass; routing, drc and ir not read, gatesim not run (not signed off) | r22, 2785460 |
| Top after its tree | met at SS and FF | setup +11.1 ps at SS, hold -63.5 ps at SS and -74.2 ps at FF, on the partition's tree-stage views (not met) | r17, 4bfbbc7 |
| Top after global route, routed partition's views | no overflow, timing nearly met | no overflow; setup +7.2 ps at SS; hold -149.5 ps at SS, -144.2 ps at FF (not met) | r21, 2785460 |
| Top routing, GDS, sign-off in full, IR drop, own checks on final files | see the requirements | not run | open |

## Tools

The project needs the machine's EDA tools: Yosys (with read_slang built
in), OpenROAD, Verilator, Icarus Verilog, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off. `.ci/run` installs pytest and numpy for the model's
tests.

## Building

| Command | What it does |
|---|---|
| `make test` | the CI run: model and unit tests, the netlist checks' bad inputs, function sign-off with coverage and mutants at both levels, the partition flow through placement, floorplan checks and early sign-off (36 and 44 minutes in two dry runs of this milestone) |
| `make signoff` | both levels to GDS, the sign-off command in full at each level, then the project's own checks (tests/signoff_all.sh) |
| `make partition-final` | the partition from synthesis through scan stitching, clock tree, global and detailed routing, the timing ECO, extraction, GDS and its views at SS, TT and FF |
| `make top-final` | the top on the routed partition's views, to GDS (`PARTITION_VIEWS=cts` or `placed` starts it early on the partition's tree-stage or placed views) |
| `make floorplan-check` | holds both placed levels to the floorplan targets |
| `make netsim`, `make netsim-bad` | the reset X check, shift simulation and chain walk on the final netlists, and on their bad inputs |
| `make signoff-checks-bad` | the flat timing, stagger, clock slew and IR drop checks on their bad cases |
| `python3 model/make_cases.py` | regenerates tests/cases from the model |
| `bash tests/units/run_units.sh` | unit tests of the numeric units against the model's vectors |

`build/` holds every result and is never committed. Stages restart only
when the hash of their inputs changes.

## Open items

- Partition setup after routing. The r14 tree meets hold at global route
  (-26.7 ps at SS, -50.6 ps at FF), but the global router removed its
  overflow by detours, and setup fell from -44.3 ps after the tree to
  -735.0 ps with 297 ns of negative slack (r15): a 28 um net read 50.5 fF.
  M3 carries over half its capacity and M4 under a fifth on the partition's
  four layers. This is now the first closure item: less demand on M3, or M6
  for the partition with the top's bus moved up, or a lower utilization.
  No repair ran at global route or in the ECO in this pass.
- The partition routes in detail to 6 errors in 20 passes (r18, r19): SRAM
  `read_data[0]` pins facing the next macro across its keep-out, and the
  `scan_in[1]` pin against a VDD strap; sign-off's LVS finds one short,
  VDD to `scan_in[2]` (r22). The partition's sign-off ran in part (r22):
  its routing, drc and ir verdicts were not read, and gatesim did not run.
  Detailed routing needs 44.6 GB of the machine's 47, so nothing runs
  beside it.
- The top has been taken to global route on the routed partition's views
  (r21: no overflow, setup met, hold -149.5 ps; hold repair after the tree
  ran out of its 20% budget) but not routed in detail: its detailed
  routing, ECO, GDS and its full sign-off are open, and with them the flat
  timing, shift simulation, stagger, clock slew and IR drop checks on final
  files (these have run only on earlier-stage netlists).
- Both levels are far above their planned size. The numerics that the
  specification fixes (exact product trees, FP32 accumulation, two pv banks)
  need about 17,000 flops and 130,000 cells a partition, and the locked cell
  ceilings fail at both levels.
- Partition mutants are at 25 of 30. The survivors are argued in
  signoff/pending; the tool's proofs did not finish on them.
- The even-key context's first-tile and last-tile registers in
  `softmax_update` never reach an output (found by two mutants). They stay
  in the netlist as two flops; they are to be removed at the next partition
  RTL change, which reruns every partition stage.
- In the scan modes the stream port gates follow the core reset synchronizer,
  so the stream ports follow `rst_n` three edges late there (doc/interface.rst,
  Resets). Not tested.
- The shift stagger check failed on the r09 partition's tree-stage netlist
  (about 490 ps of spread inside a partition); it has not run on the r14
  tree.
- RTL is not frozen: the sign-off has not yet run in full at either level.
