# Tabor-PBA

Tabor-PBA is the pair-biased single attention unit of a structure-prediction
accelerator, one for each Pairformer engine. It computes attention over all
tokens for 16 heads of width 24, with a bias projected from the 128-channel
pair map and a sigmoid gate on the output. Inputs are FP8 (E4M3), products
accumulate in FP32, and bias and output are BF16. The block is a top level
(`tabor_pba`) with four instances of one hardened partition
(`pba_partition`, four heads each), built in ASAP7 for 800 MHz at SS
(0.63 V, 100 C).

The design is **not signed off**. The RTL, testbench and both levels are
at full size. The partition (rebuilt for the RTL of ed0b898, r54; middle
SRAM column facing west, r60; clock gates' own buffers, r66) was routed
(r73), taken through its ECO at a 15 ps hold margin and threshold-voltage
swaps on the routed layout (r78), and built again from the committed files
on a new machine with the same result at every stage (r82): setup +10.2 ps
at SS and hold +9.9 ps at FF in the flow's timing. Its full sign-off on
r82 (r85) is open only on size and mutants, with thin margins (setup +1.9
ps at SS, hold +0.055 ps in capture mode). The top was laid out on r82's
views with its present RTL (the core copies the weight word when it sees a
commit, and STATUS forms BUSY and DONE from one view, 4aa8153) and one 50
um bump array for both supply nets (55c9176): routed with 0 violations
(r84), its ECO at a 25 ps hold margin put about 11,000 hold buffers into
cell columns already at 87% and its reroute did not converge (r84), and at
15 ps the ECO's reroute ended with 0 violations (r89). Its full sign-off
on r89 (r91) says SIGNOFF FAIL, on crossings (an entry written for r67's
scan stitching that matches nothing in r89's layout; removed here, after
which the crossings group passes, r91b) and clocks, with slack, electrical
and levels open and 24 groups passing: static IR drop 1.57% (VDD) and
1.64% (VSS) against the top's 1.8% share, and setup met in every mode
(+61.5 ps in func at SS); hold misses at FF, each item's worst path from
an input port (func -21.9 ps, shift -37.6 ps, capture -49.2 ps, and at TT
in the scan modes), slew on 53 pins at SS, and the port registers stand
73.1 ps from the mean against 62.5 ps, with one clock pin's slew at 71.0
ps against 60 ps. The port registers' spread, which also worsens the port
hold misses, comes from the tree stage's port buffers crowding one leaf
net (r84); a change to the shared tree stage (r86, a trial) brings them
within -28.7 to +13.7 ps of the mean and waits for the partition's next
rebuild. The project's own checks on r89 (r92): the stagger now passes
(gaps of 1,100.8 ps or more at SS), as do the netlist simulations, chain
walk and clock slew; flat timing fails on hold and by 2.3 ps of setup, and
the IR check of the functional workload at its assumed activity reads
5.77% and 6.02% against 3%. The open items are listed below.

![Routed top level after the ECO, r89](runs/images/r89_tabor_pba_final.png)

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
| Function | bit-exact against the model | 11 of 11 bench runs pass, among them commit_reset and status_end, which fail on the RTL before 4aa8153 | r83 (signoff bench), 4aa8153 |
| Throughput | 512/L cycles a pair element | 16.0 cycles at L = 32 (ratio 1.00) | bench workload, fb23b41 |
| Latency | at most 80 cycles | 78 cycles, worst over 32 queries | r83 (signoff bench), 4aa8153 |
| Coverage | 90% of lines and branches | 99.7% of lines (1,271 of 1,275), 99.3% of branches (540 of 544) at the top | r83 (signoff coverage), 4aa8153 |
| Mutants | 26 of 30, 14 of 20 control | top 27/30 and 17/20 (r83, 4aa8153); partition 25/30 and 18/20 (not met, survivors argued in signoff/pending; fb23b41) | signoff mutants |
| Projection lanes | 16 to 32 | 32 | r01, r02 (2fcee12) |
| Partition size | about 26,000 cells (ceiling 52,000) | 129,831 cells after synthesis, 134,101 placed, about 156,000 after the tree (not met) | r06 (a2abb46), r09 (flow 8225d17) |
| Top size | about 14,000 cells (ceiling 28,000; sign-off allows 42,000) | 29,595 cells after synthesis by sign-off's count, above the plan but within sign-off's bar | r28, d9d5e17 |
| Partition setup at placement | WNS no worse than -62 ps | -11.3 ps (TNS -0.26 ns) | r06, RTL a2abb46, flow 5a61ee6 |
| Top setup at placement | WNS no worse than -62 ps | -7.8 ps (TNS -0.01 ns) | r08, fb23b41 |
| Partition utilization | 53% | 53.1% placed, 57% after the tree and its hold buffers | r06 (flow 5a61ee6), r09 (flow 8225d17) |
| Outline | 2.5:1, channels at most 12 um | 774.9 x 309.96 um, channels 11.66 um | r08, fb23b41 |
| SLVT share | at most 32% of cells | 2.9% partition, 0.0% top (placed); partition routed 7.83%, 8.13% after the swaps | r06 (flow 5a61ee6), r08 (fb23b41); r78 (1f6ae6e) |
| Scan chains | 16 chains within 5% | 4,486 to 4,487 flops, walked on the written netlists | r11, cdabd27 |
| Partition setup and hold after the tree | met at SS and FF | setup -28.7 ps at SS, hold -49.8 ps at FF, 16,133 hold buffers (not met) | r24, 91258d5 |
| Partition after global route | no overflow, timing nearly met | no overflow; setup -76.6 ps at SS (TNS -5.3 ns) after repair at global route; hold -37.2 ps at SS, -57.4 ps at FF (not met; r15 had -735.0 ps from detours) | r24, 91258d5 |
| Partition detailed route | no violations | no router violations after 7 passes, 814,107 um of wire, 1 h 46 min, 45.6 GB | r26, 91258d5 |
| Partition after extraction | met at SS and FF | setup -80.9 ps (TNS -5.2 ns) at SS, hold -32.8 ps at SS and -51.8 ps at FF (not met; no ECO repair in this pass) | r26, 91258d5 |
| Partition die and core | 53% utilization | die 162.4 x 301.3 um, core 160.7 x 300.2 um, 53.1% placed, 58% of the core after the tree and routing | r26, 91258d5 |
| Partition sign-off | SIGNOFF PASS | full run, SIGNOFF FAIL: gatesim, clocks (one port register 0.7 ps over) and the stale lvs row fail; mutants, size, slack and electrical open; 20 checks pass, among them routing, drc, lvs items, ir, equiv, rtl and crossings (not signed off) | r27 on r26, 9265793 |
| Partition sign-off, rebuilt | SIGNOFF PASS | full run, SIGNOFF FAIL: clocks fails only on its stale pending row (since removed); slack (setup -169.8 ps at SS, hold -5.4 ps at FF on 2 endpoints), electrical (8 slew pins at SS, worst 0.348 ns), size and mutants open; 22 checks pass, among them routing, drc, lvs, gatesim, ir, crossings and equiv (not signed off) | r57 on r56, 2402fe2 |
| Partition sign-off, new floorplan | SIGNOFF PASS | full run, SIGNOFF FAIL: clocks fails (2 of 376 port registers 69.2 ps from the mean at SS, against 62.5 ps; row added); slack (setup -15.5 ps at SS on 44 endpoints, hold -9.4 ps at FF on 9), electrical (9 slew pins over three corners, worst 0.341 ns), size and mutants (25 of 30) open; 22 checks pass, among them routing, drc, lvs, gatesim, ir, crossings and equiv; power 53.0 mW (not signed off) | r63 on r62, 284b3d0 |
| Partition gate-level simulation | every bench run from random starts | 18 of 18 items pass on the r20 synthesized and r26 final netlists, once the top's assertions wait for the reset | r36 (signoff --only gatesim), RTL of 15615d7 |
| Partition ECO | setup and hold met after routing | repair took setup from -80.9 to -25.5 ps at SS and met hold in the flow's timing with 2,861 buffers; the incremental global route had not ended after 2 h 10 min and was stopped, so the partition stays at r26 (not met) | r29 on r26, 58d1c11 |
| Partition after the tree, rebuilt | met at SS and FF | setup -27.0 ps at SS (TNS -1.79 ns); hold +30.3 ps at SS and +1.3 ps at FF in the flow's timing, with 15,467 hold buffers and 742 delay cells that mend what repair left (r24: -28.7, -30.3 and -49.8 ps) (setup not met) | r54, 1e36bd3 |
| Partition global route, rebuilt | no overflow, timing nearly met | no overflow after 12 extra iterations; the scan-enable net buffered first (261 buffers); setup -188.6 ps at SS (TNS -15.65 ns) after repair, hold +13.6 ps at SS and -8.0 ps at FF (not met; r54's repair, with that net unbuffered, was stopped after 2 h 15 min) | r56, 8892383 |
| Partition detailed route, rebuilt | no violations | no router violations after 7 passes, 815,826 um of wire, 1 h 58 min, 45.7 GB | r56, 8892383 |
| Partition after extraction, rebuilt | met at SS and FF | setup -169.8 ps at SS (TNS -13.3 ns), hold +15.2 ps at SS and -5.4 ps at FF; 58% of the core (not met; ECO repairs off) | r56, 8892383 |
| Partition global route, middle column facing west | no overflow, timing nearly met | no overflow; setup -66.0 ps at SS (TNS -31.9 ns) before repair and -26.9 ps (TNS -1.55 ns) after it, hold +23.2 ps at SS and -6.5 ps at FF (r56 on the old floorplan: -637.9 ps before repair, -188.6 ps after) (setup not met) | r60 b (scratch checkout of 0b693f8 with the floorplan files that 7bfdafa commits) |
| Partition detailed route, middle column facing west | no violations | no router violations after 9 passes, 716,662 um of wire, 2 h 16 min, 44.6 GB | r62, 7bfdafa |
| Partition after extraction, middle column facing west | met at SS and FF | setup -15.5 ps at SS (TNS -0.25 ns), hold +9.4 ps at SS and -9.4 ps at FF; 57% of the core; the worst path loses to 116.8 ps of clock skew (not met; ECO repairs off) | r62, 7bfdafa |
| Partition global route, moved clock gates buffered | no overflow, timing nearly met | no overflow; setup -5.7 ps at SS (TNS -0.05 ns) after repair, hold +22.1 ps at SS and -6.1 ps at FF; setup skew after the tree 224.5 ps (r62: 273.6 ps); the gated registers within -15.8 to +14.0 ps of the free registers' mean in the tree stage's estimate (r62's stage: -12.3 to +88.2 ps) (setup not met; not yet routed) | r66 (scratch checkout of 9cbee08 with the tree-stage files that 2821f0c commits) |
| Partition detailed route, moved clock gates buffered | no violations | no router violations after 12 passes, 712,678 um of wire, 1 h 33 min, 43.9 GB | r73, 5ae345d |
| Partition after extraction, moved clock gates buffered | met at SS and FF | setup -14.3 ps at SS (TNS -0.03 ns), hold +16.5 ps at SS and -22.6 ps at FF, in the ECO's extraction before its repair (not met) | r73, 5ae345d |
| Partition ECO, moved clock gates buffered | setup and hold met after routing, no router violations | repair: 36 slew buffers, 100 cells resized for setup (+10.3 ps in its own timing), 2,336 hold buffers at a 20 ps margin; the reroute of the whole design had 2,725 violations after 6 passes (the detailed route: 60) and was stopped (not met) | r73, 03fcbc4 and 9e906de |
| Partition ECO at a 15 ps hold margin | setup and hold met after routing, no router violations | 36 slew buffers, 100 cells resized, 876 hold buffers for 845 endpoints (913 cells added, against 8,870 at 20 ps); the reroute of the whole design had no violations after 8 passes (1 h 39 min, 45.3 GB); setup -17.2 ps at SS after it, hold +21.0 ps at SS and +9.9 ps at FF | r78, a463bbb and 002c2ef |
| Partition after threshold-voltage swaps | met at SS and FF | 459 cells on setup paths to their SLVT twins, no reroute: setup +10.2 ps at SS, hold +9.9 ps at FF; SLVT share 8.13%; 27,504 um² of cells, 57% of the core | r78, 1f6ae6e |
| Partition sign-off, ECO and swaps | SIGNOFF PASS | full run, SIGNOFF FAIL only on the slack, clocks and electrical pending rows, under which nothing failed (removed); size and mutants (25 of 30) open; 22 checks pass, among them routing, drc, lvs, gatesim, ir, crossings and equiv; setup +1.9 ps at SS, hold +0.055 ps (capture, SS), port skew 20.1 ps, clock pin slew 59.5 ps against 60 ps, 0 slew pins; power 53.1 mW (not signed off) | r79 on r78, 1f6ae6e |
| Top global route, r78 partition views | no overflow, timing nearly met | no overflow; setup +14.4 ps at SS; hold -7.3 ps at SS and -46.0 ps at FF, left to the ECO; port registers -17.7 to +71.8 ps of the all-register mean after the tree (port skew not met); shift domains' gaps about 1,135 ps at SS in an estimate from the pins' arrivals and the partition's window; detailed route 0 violations after 7 passes, 543,134 um (not yet through the ECO) | r80 on r78's first views, f6058fd |
| Top placement, credit counter anchored | setup no worse than -62 ps at placement, met after the tree | the counter stays beside out_ready; setup -6.0 ps after placement and -79.0 ps after the tree (u_egress.clear into the grant return stage), out_ready into the output FIFO's gates -64.9 ps; r49 without the anchor: -145.1 ps on out_ready (trial, not routed) | r53 on r26 views, a70b679 |
| Top port registers after the tree, hung again | 62.5 ps from the mean | six passes: 766.9 to 872.9 ps against a free-register mean of 763.7 ps (one pass: 791.9 to 953.0 ps); setup -101.8 ps, hold -88.0 ps at SS and -100.3 ps at FF after the tree (trial, not routed; not met) | r55 on r26 views, 3884eef |
| Top hold after the tree, mended | met at SS and FF | delay cells on r55's tree: hold from -88.0 ps at SS and -100.3 ps at FF to +23.0 and +13.8 ps with 4,319 cells, setup unchanged at -101.8 ps, in the flow's timing before legalization (trial, not routed) | r55 on r26 views, eee65ad |
| Top after its tree, rebuilt partition's views | met at SS and FF | setup +12.4 ps at SS; hold +16.7 ps at SS and +8.5 ps at FF with 1,034 hold buffers and 249 delay cells; port registers 16.6 to 126.8 ps after the free registers' mean after six passes (port skew not met) | r59 on r56 views, 2402fe2 |
| Top global route, rebuilt partition's views | no overflow, timing nearly met | no overflow; setup +9.8 ps at SS; hold -42.9 ps at SS and -69.9 ps at FF, left to the ECO | r59 on r56 views, 2402fe2 |
| Top after global route, new partition floorplan's views | no overflow, timing nearly met | no overflow; setup +4.4 ps after the tree and +8.1 ps at global route at SS; hold -14.8 ps at SS and -54.4 ps at FF at global route, left to the ECO; port registers 12.3 to 77.8 ps after the free registers' mean (port skew not met) | r64 on r62 views, 284b3d0 |
| Top after its tree | met at SS and FF | setup -0.7 ps at SS, hold -58.0 ps at SS and -72.0 ps at FF with 138 hold buffers, on the r26 views; the output FIFO's gated registers are clocked about 180 ps after the free ones (not met) | r31 (r35 repeats it), 58d1c11 |
| Top after global route, routed partition's views | no overflow, timing nearly met | no overflow; setup +5.4 ps at SS; hold -38.8 ps at SS, -81.9 ps at FF | r35 on r26 views, 58d1c11 |
| Top detailed route | no violations | no router violations after 7 passes, 401,633 vias, 1 h 41 min of routing, 15.1 GB | r35 on r26 views, 58d1c11 |
| Top ECO | setup and hold met after routing, no router violations | the phased stage of 174e68e: func repair (53 port buffers, 99 slew and 4,227 hold buffers), hold repair in shift (983) and capture (905), a second slew repair (180), then the whole design routed again from its guides with 0 violations after 8 passes (1 h 37 min, 18.3 GB) | r44, 174e68e |
| Top after extraction | met at SS and FF | setup -73.6 ps at SS (TNS -1.27 ns, out_ready into out_data); hold +30.0 ps at SS and -11.2 ps at FF (not met; r40 with the func repair only: -70.0, +11.7 and -30.3 ps) | r44, 174e68e |
| Top detailed route, new partition floorplan's views | no violations | no router violations after 7 passes, 537,970 um of wire, 404,938 vias, 1 h 21 min of routing, 16.5 GB | r67 on r62 views, 9cbee08 |
| Top ECO, new partition floorplan's views | setup and hold met after routing, no router violations | 123 port buffers, 78 and 104 slew buffers, 2,083 func, 823 shift and 137 capture hold buffers, two setup phases; the whole design routed again with 0 violations after 9 passes (1 h 33 min, 18.9 GB) | r67, 9cbee08 |
| Top after extraction, new partition floorplan's views | met at SS and FF | setup +11.7 ps at SS; hold +36.3 ps at SS and +9.5 ps at FF, in func; 208,137 um² of cells, 87% of the core | r67, 9cbee08 |
| Top sign-off, new partition floorplan's views | SIGNOFF PASS | full run, SIGNOFF FAIL on crossings (an entry named the read data register, which this layout's stitching no longer uses; corrected, and `--only crossings` passes in r70) and on the clocks and ir pending rows, under which nothing failed (removed); 23 checks pass, among them routing, drc, lvs, gatesim, clocks, ir (1.36% against 1.8%), mutants and power (237.9 mW); slack open (setup in shift -39.6 ps at SS on rst_n into partition 0, hold -1.2 ps at FF on one scan path; func setup +45.1 ps), electrical open (53 slew pins at SS, worst 0.460 ns), levels open (not signed off) | r69 on r67, c94b9aa |
| Top timing with the resets held in shift | met at SS and FF | `--only timing` on r67 with 0d19739's shift SDC: shift setup +200.8 ps at SS (r69: -39.6 ps on rst_n), func setup +45.1 ps; hold -1.0 to -1.2 ps at FF on one scan path and the 53, 25 and 13 slew pins unchanged; sdc, constrained, exceptions and clocks pass (slack and electrical open) | r74 on r67, 88f5a91 |
| Top shift clocks at the partition pins, pins above the partitions | alike, for the 1 ns stagger | within 6.2 ps of each other at SS (133.1 to 139.0 ps early, 149.6 to 156.6 ps late) and 8.7 ps at FF, on global-route estimates; setup +11.6 ps at SS after repair, no overflow; port registers -3.0 to +46.2 ps of the all-register mean after the tree (not yet routed) | r76 (scratch, 2ff6909 on the r62 views) |
| Top hold in the scan modes | met at SS and FF | met at SS and TT in sign-off; -11.2 ps at FF in shift and capture, on the same output-stage path as in func (r42: -191.7 ps at SS) | r48 on r44, e25a739 |
| Top func setup after the scan modes' hold repair | met | a setup phase after each scan-mode hold round took func setup on global routes from -148.6 to +8.8 ps, with hold at FF +0.1 ps (shift) and +8.9 ps (capture) in the flow's timing; committed, not yet routed | r47 on r44's repair, 8df4070 |
| Top IR drop, fed at the bumps | 1.8% (the top's share of 3%) | 2.99% (VDD) and 2.81% (VSS) on the r44 layout; the denser M8 and paired M9 of 8df4070 read 1.40% and 1.28% on the r40 layout with its grid rebuilt (not yet in a routed layout) | r48 on r44 (e25a739); r45 (grids of 8df4070, configuration of e25a739) |
| Top port-register skew | 62.5 ps from the mean | 117.1 ps at SS on r44 (not met); a clock buffer for each leaf net's port registers put none over at global route on the r35 placement (r46), and the new grid's placement (r49) moved the credit counter 500 um from out_ready | r48 (e25a739); r46 (flow of 495cd47); r49 (495cd47 to 2fee2fb) |
| Top IR drop, fed at the bumps, paired M9 grid (two offset bump arrays 33.2 um apart, replaced in 55c9176) | 1.8% (the top's share of 3%) | 1.36% in sign-off's static analysis, with the feed points written from the grid's bumps (pass) | r69 on r67, c94b9aa |
| Top IR drop, one 50 um bump array for both nets | 1.8% (the top's share of 3%) | 1.49% (VDD) and 1.56% (VSS) in a scratch estimate on a placed top, where the old arrays read 1.81% and 1.22%; sign-off's ir group had not run on it then; it passes in r91 (next row) | r81, 55c9176 |
| Partition rebuilt from the committed files | the same layout as r78 | the same figures at every stage: 133,405 cells placed, 0 router violations after 12 passes, ECO 913 cells and reroute 0 violations after 8 passes (1 h 39 min, 44.2 GB), 459 SLVT swaps; setup +10.2 ps at SS, hold +21.0 ps at SS and +9.9 ps at FF | r82, 880cb4a |
| Partition sign-off, rebuilt on this machine | SIGNOFF PASS | full run, SIGNOFF OPEN: 25 groups pass, size and mutants open (their pending rows); setup +1.861 ps at SS, hold +0.055 ps (capture, SS) and +9.9 ps at FF; port skew 20.1 ps; clock pin slew 59.5 ps against 60 ps; ir 0.178%; power 53.09 mW (not signed off) | r85 on r82, 6c1260e |
| Top detailed route, present RTL and bump array, r82 views | no violations | synthesis to detailed route on r82's views: placement setup -35.3 ps; after the tree setup -9.9 ps, hold +29.9 ps at SS and +6.3 ps at FF, port registers -24.4 to +70.3 ps of the mean; global route no overflow, setup +6.1 ps after repair; detailed route 0 violations after 7 passes, 527,425 um, 1 h 52 min | r84, 6c1260e |
| Top ECO at a 25 ps hold margin | setup and hold met after routing, no router violations | 7,384 func, 2,284 shift and 1,365 capture hold buffers; the reroute went 21,166 violations, 171 after 17 passes, 535 after 18, and was ended (not met) | r84, 6c1260e |
| Top ECO at a 15 ps hold margin | setup and hold met after routing, no router violations | 2,460 func, 1,979 shift and 1,113 capture hold buffers; reroute 0 violations after 7 passes (2 h 9 min, 19.7 GB), 544,444 um; setup +40.1 ps at SS, hold +35.7 ps at SS and -6.9 ps at FF on 10 input port paths in the flow's timing (hold not met); at 20 ps 5,184 func hold buffers and 3,075 violations after the second pass (r90, stopped) | r89, fc65822 with the margin of this record's commit |
| Top hold repair on the routed layout, rerouting only changed nets | the last hold misses mended | 37 hold buffers for 30 endpoints; the detailed router stopped at once on a flop pin left without an access point (DRT-1231) (trial, not met) | r93 on r89, runs/r93_hold_incremental.tcl of 30bc8b5 |
| Top sign-off, present RTL and bump array | SIGNOFF PASS | full run, SIGNOFF FAIL: crossings (one stale entry, removed; --only crossings then passes, r91b) and clocks fail (port registers 73.1 ps from the mean at SS against 62.5 ps, 77 of 239 over; one clock pin's slew 71.0 ps at TT against 60 ps); slack open (setup met, +61.5 ps in func at SS; hold misses at FF in every mode, worst -49.2 ps in capture, and at TT in the scan modes, each item's worst path from an input port); electrical open (53 slew pins at SS, worst 0.431 ns); levels open (the partition's r85 is OPEN); 24 groups pass, among them routing, drc, lvs, gatesim, ir, equiv, mutants and power at 239.1 mW (not signed off) | r91 on r89, files of fc65822 with the ECO margin of 30bc8b5 (r91b: crossings on 30bc8b5's configuration) |
| Top IR drop, one 50 um bump array, in sign-off | 1.8% (the top's share of 3%) | 1.57% (VDD, worst 11.0 mV) and 1.64% (VSS, 11.5 mV), fed at the array's 480 points (pass) | r91 on r89, files of fc65822 |
| Reset X simulation, chain walk, on the r89 top | no unknown control output; 16 chains | pass; 16 chains of 4,503 to 4,504 flops | r92 on r89 and r82, checks of fc65822 |
| Shift simulation, on the r89 top | passes through every chain | pass (886 s) | r92 on r89 and r82, checks of fc65822 |
| Shift stagger, on the r89 top | 1 ns between domains at SS and FF | pass: at SS 1,100.8, 1,155.7 and 1,110.3 ps after partitions 0 to 2 and 1,273.5 ps after partition 3; at FF 1,145.4 ps or more; each partition's registers within 121 ps at SS | r92 on r89 and r82, checks of fc65822 |
| Clock slew at every clock-tree pin, on the r89 top | the SDC's clock-path limit, if any | pass: no mode's SDC limits clock-path transition, so nothing is judged; worst read 275.7 ps at SS and 266.8 ps at FF (wire10370/A) | r92 on r89 and r82, checks of fc65822 |
| Flat timing, on the r89 top | met in every mode at SS and FF | setup -2.3 ps in func at SS on 3 endpoints; hold -16.4 ps in shift at SS, and at FF -13.9 ps in func, -50.2 ps in shift (382 endpoints) and -43.5 ps in capture (not met) | r92 on r89 and r82, checks of fc65822 |
| IR drop of both workloads, on the r89 top and the 50 um array | 3% per rail with the 1.25 factor | shift 1.43% (VDD) and 1.48% (VSS), within; func 5.77% and 6.02%, over, on an assumed 0.5 toggles a cycle for every net, an estimate on abstract SRAMs (r71 on the old arrays: 5.02% and 5.05%) (not met) | r92 on r89 and r82, checks of fc65822 |
| Top port-register skew, port taps | 62.5 ps from the mean | within the limit at every corner in sign-off (pass) | r69 on r67, c94b9aa |
| Top sign-off | SIGNOFF PASS | full run, SIGNOFF FAIL only on three stale pending rows (routing, drc, lvs, since removed; 20 checks pass, among them routing, drc, lvs, crossings, equiv, rtl, mutants, power at 244.4 mW and goals); slack, clocks, electrical, ir, gatesim and levels open (not signed off) | r48 on r44, e25a739 |
| Top gate-level simulation | every bench run from random starts | 18 of 18 items pass on r44's synthesized and final netlists, with the partition modules' assertions waiting for the reset (r48 without that: 0 of 18) | r51 (signoff --only gatesim) on r44, ed0b898 |
| Reset X simulation, chain walk | no unknown control output; 16 chains | pass (0 misses); 16 chains of 4,486 to 4,487 flops, every scan enable traced to its port, on the final netlists | r50 on r44 and r26, checks of ed0b898 |
| Shift simulation of the final netlists | passes through every chain | pass: 16 chains of 4,486 to 4,487 flops, each matched with its polarity, on the r44 top and r26 partition finals (also on the r40 and r35 finals) | r50, checks of ed0b898 |
| Flat timing | met in every mode at SS and FF | all six mode and corner runs finished: setup -81.8 ps in func at SS and +11.4 ps in shift; hold -32.8 ps at SS and -51.8 ps at FF in every mode, the partition's own worst (r43 on r40: -242.9 ps in shift at SS) (not met) | r50 on r44 and r26, checks of ed0b898 |
| Shift stagger | 1 ns between domains at SS and FF | at SS 836.6, 944.9, 919.6 and 983.5 ps between domains; at FF 959.1 ps after partition 0, the rest 1,026.8 ps or more; each partition's registers spread over 268 ps at SS (not met) | r50 on r44 and r26, checks of ed0b898 |
| Clock slew at every clock-tree pin | the SDC's clock-path limit, if any | pass: no mode's SDC limits clock-path transition, so nothing is judged; worst read 306.7 ps at SS, 296.8 ps at FF over 104,115 pins | r50 on r44 and r26, checks of ed0b898 |
| IR drop of both workloads | 3% per rail with the 1.25 factor | shift 2.27% (VDD) and 2.11% (VSS), within; func 9.14% and 8.52%, over, on an assumed 0.5 toggles a cycle for every net, an estimate on abstract SRAMs; fed at each bump point of r44's grid (not met) | r50 on r44 and r26, checks of ed0b898 |
| Reset X simulation, chain walk, on the r67 top | no unknown control output; 16 chains | pass (0 misses); 16 chains of 4,486 to 4,487 flops | r71 on r67 and r62, checks of ddb0fcb |
| Shift simulation, on the r67 top | passes through every chain | pass: 16 chains of 4,486 to 4,487 flops, 71,784 in all | r71 on r67 and r62, checks of ddb0fcb |
| Flat timing, on the r67 top | met in every mode at SS and FF | setup -15.6 ps in func at SS (the partition's own) and -34.9 ps in shift (rst_n); hold met at SS, -34.8 ps at FF in func and -32.2 and -32.6 ps in shift and capture (scan_in ports into chain heads in the output FIFO) (not met) | r71 on r67 and r62, checks of ddb0fcb |
| Shift stagger, on the r67 top | 1 ns between domains at SS and FF | at SS 801.9, 977.7 and 920.3 ps after partitions 0 to 2, 1,122.0 ps after partition 3; at FF 929.7 ps after partition 0, the rest 1,025.1 ps or more; each partition's registers spread over 251 ps at SS (not met) | r71 on r67 and r62, checks of ddb0fcb |
| Clock slew at every clock-tree pin, on the r67 top | the SDC's clock-path limit, if any | pass: no mode's SDC limits clock-path transition, so nothing is judged; worst read 362.1 ps at SS and 353.9 ps at FF on the shift clock's path | r71 on r67 and r62, checks of ddb0fcb |
| IR drop of both workloads, on the r67 top | 3% per rail with the 1.25 factor | shift 1.24% (VDD) and 1.22% (VSS), within; func 5.02% and 5.05%, over, on an assumed 0.5 toggles a cycle for every net, an estimate on abstract SRAMs (not met) | r71 on r67 and r62, checks of ddb0fcb |

## Tools

The project needs the machine's EDA tools: Yosys (with read_slang built
in), OpenROAD, Verilator, Icarus Verilog, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off. `.ci/run` installs pytest and numpy for the model's
tests.

## Building

| Command | What it does |
|---|---|
| `make test` | the CI run: model and unit tests, the netlist checks' bad inputs, function sign-off with coverage and mutants at both levels, the partition flow through placement, floorplan checks and early sign-off (35.7 minutes in a dry run on a clean clone of 4aa8153, beside the partition's detailed route) |
| `make signoff` | both levels to GDS, the sign-off command in full at each level, then the project's own checks (tests/signoff_all.sh) |
| `make partition-final` | the partition from synthesis through scan stitching, clock tree, global and detailed routing, the timing ECO, threshold-voltage swaps on the routed layout, extraction, GDS and its views at SS, TT and FF |
| `make top-final` | the top on the routed partition's views, to GDS (`PARTITION_VIEWS=cts` or `placed` starts it early on the partition's tree-stage or placed views) |
| `make floorplan-check` | holds both placed levels to the floorplan targets |
| `make netsim`, `make netsim-bad` | the reset X check, shift simulation and chain walk on the final netlists, and on their bad inputs |
| `make signoff-checks-bad` | the flat timing, stagger, clock slew and IR drop checks on their bad cases |
| `python3 model/make_cases.py` | regenerates tests/cases from the model |
| `bash tests/units/run_units.sh` | unit tests of the numeric units against the model's vectors |

`build/` holds every result and is never committed. Stages restart only
when the hash of their inputs changes.

## Open items

- The top on its present RTL and bump array (r89, signed off in full in
  r91) misses hold at FF in every mode and at TT in the scan modes, each
  item's worst path from an input port (func -21.9 ps, shift -37.6 ps,
  capture -49.2 ps at FF), misses the port-register window (73.1 ps from
  the mean against 62.5 ps) and one clock pin's slew (71.0 ps at TT
  against 60 ps), and has 53 slew pins at SS. Sign-off times ports from
  the register nearest the mean over three corners, while the flow's ECO
  loads two corners and picked a register 15 ps later for the func ports;
  the flow repairs no TT hold. The ECO at 25 ps of hold margin could not
  be routed (r84), and a hold repair on the routed layout that reroutes
  only its own nets stopped on a pin left without access (r93). The port
  window needs the tree-stage change of r86, which reruns the partition
  from its tree stage (about six and a half hours) and then the top.
  The feed points in the top's sign-off configuration are those of r89's
  grid (`make bump-sources` gave no change, r84).
- Built from nothing, the flow runs for about ten hours in series: the
  partition to its final views (synthesis to placement about 25 minutes,
  detailed route 1.5 to 2.3 hours, its ECO's reroute about 1 h 40 min),
  then the top (floorplan to detailed route about 1 h 40 min, its ECO
  about 2 h 30 min, r89) and both sign-off runs. The partition's
  detailed route
  and reroute need 44 to 46 GB of the machine's 48, so nothing heavy runs
  beside them, and the top cannot start before the partition's views.
- The top's earlier layout (r67 on the r62 views, signed off in r69)
  missed shift setup on rst_n, which 0d19739 cured by holding rst_n and
  presetn at 1 in shift mode (r72, r74); r91 meets setup in every mode.
- Stitching by location decides which registers end the top's segments
  into the partitions' chains, and the sign-off's crossing entries must
  name any APB-domain register among them. Each new top layout may need
  such an entry (r69: the read data register gave way to a start-count
  bit; r89 needs none, and the entry is removed, r91 and r91b).
- The partition (r78, rebuilt as r82, signed off in full in r79 and r85
  but for size and mutants) has thin margins: setup +1.9 ps at SS on an input port path,
  hold +0.055 ps in capture mode at SS on the scan_enable port's paths (the
  partition's ECO repairs hold in func mode only), and clock pin slew
  59.5 ps against 60 ps at TT. The top's flat timing on this partition
  (r92) misses setup by 2.3 ps in func at SS and hold in every mode at
  FF. Its ECO now repairs hold to 15 ps, as the tree stage does: at 20 ps (r73) it put 8,833 buffers on 8,697 endpoints,
  8,166 of them scan hops at 15 to 20 ps, and its reroute did not converge
  (r77). The ECO's second slew repair runs on placement estimates at this
  level, since on the global routes it stopped on a net that no repair
  had changed (RSZ-0074), however often that net was rerouted (r78). The
  hold repair takes its one hold cell among the RVT buffers alone
  (BUFx2_ASAP7_75t_R), so the LVT delay cells that the flow frees serve
  only the tree stage's mending (r77). The setup that the reroute lost
  (-17.2 ps at SS) was won back by SLVT swaps on the routed layout
  (flow/swap.tcl), which needs no reroute. The ECO's repair on extracted
  parasitics could not rebuffer on r56 (RSZ-0075, no estimates); its
  setup phase on global-route estimates could. The tree stage's repair
  leaves the scan-enable port buffer's net with all 16,355 loads,
  although a fresh session's repair buffers it at once (r56); global
  route now repairs it first. Why the tree stage's session passes it over
  is not known. The partition's detailed routing and its ECO's reroute
  need 43.9 to 45.7 GB of the machine's 48, so nothing heavy runs beside
  them.
- The shift stagger passes on the r89 top (r92): gaps of 1,100.8 ps or
  more at SS and 1,145.4 ps or more at FF, each partition's registers
  within 121 ps at SS. It failed on r67 (r71), before the shift clock
  pins stood above the partitions' clock muxes (0d19739) and the
  partition's gate buffers (r66).
- Flat timing fails on the r89 top (r92): setup -2.3 ps in func at SS
  on 3 endpoints; hold -16.4 ps in shift at SS, and at FF -13.9 ps in
  func, -50.2 ps in shift and -43.5 ps in capture. The project's IR check
  reads the functional workload at 5.77% (VDD) and 6.02% (VSS) against
  3% at an assumed 0.5 toggles a cycle on every net, and the shift
  workload within (1.43% and 1.48%); it has not been run with the
  bench's activity. Sign-off's static drop on the same array is 1.57%
  and 1.64% (r91).
- A hold repair after the reroute is not in the flow: the ECO's last
  repair is on global-route estimates before it, and the trial r93 that
  repaired on the routed layout failed in the detailed router.
- Both levels are above their planned size. The numerics that the
  specification fixes (exact product trees, FP32 accumulation, two pv banks)
  need about 17,000 flops and 130,000 cells a partition, and the partition
  fails the locked cell ceiling; the top passes sign-off's bar (r28).
- Partition mutants are at 25 of 30. The survivors are argued in
  signoff/pending; the tool's proofs did not finish on them.
- The even-key context's first-tile and last-tile registers in
  `softmax_update` never reach an output (found by two mutants, one of
  which survives). They stay in the RTL and the netlist as two flops:
  they cost two flops, and removing them would also remove a surviving
  mutant's target, which the project does not do to pass mutants.
- In the scan modes the stream port gates follow the core reset synchronizer,
  so the stream ports follow `rst_n` three edges late there (doc/interface.rst,
  Resets). Not tested.
- RTL is not frozen: the partition fails the locked cell ceiling
  (123,030 cells by sign-off's count against 78,000, r27 and r79) and its
  mutants are one short. The routed partition's sign-off (r79, r85) and the top's
  (r91) call for no RTL change; their misses lie in the flow.
