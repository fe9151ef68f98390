Runs
====

Each row is one run of the flow or of a synthesis trial. WNS and TNS are
setup slack at SS (0.63 V, 100 C) with 5% OCV derates and the locked
uncertainties, with parasitics estimated from placement, or from the global
routes from the global-route stage on. Hold is the worst hold slack, with
ideal clocks up to placement and at the worse of SS and FF with the built
tree after it. A record of each run that decided something is in this
folder. ``runs/signoff.csv`` holds the figures that ``signoff run --record``
wrote from the last full sign-off runs (r85 for the partition, r91 for
the top).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - 2fcee12
     - pba_partition, L = 32
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 121,588 cells, 16,150 um² of cells
   * - r02
     - 2fcee12 (L set to 16)
     - pba_partition, L = 16
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 115,645 cells, 15,464 um² of cells
   * - r03
     - 2fcee12
     - tabor_pba (partitions as black boxes)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28,646 cells, 3,950 um² of cells
   * - r04
     - 2fcee12, flow of f0dfc36
     - pba_partition
     - detailed placement
     - -589.4
     - -512.7
     - -13.8
     - not routed
     - not routed
     - core 154.7 x 289.4 um, 56% after repair
   * - r05
     - 2fcee12, flow of f0dfc36
     - pba_partition, repair_timing on r04
     - setup repair
     - -509.7
     - -589.4
     - n/a
     - not routed
     - not routed
     - 1,737 SLVT cells
   * - r06
     - a2abb46, flow of this record's commit
     - pba_partition
     - detailed placement
     - -11.3
     - -0.26
     - -8.0
     - not routed
     - not routed
     - 134,101 cells, core 160.7 x 300.2 um, 53.1%, 2.9% SLVT
   * - r07
     - a2abb46, flow of this record's commit
     - tabor_pba
     - detailed placement
     - -137.3
     - -0.36
     - -7.9
     - not routed
     - not routed
     - 30,450 cells, die 774.9 x 310.0 um
   * - r08
     - this record's commit
     - tabor_pba, stream ports gated from local registers
     - detailed placement
     - -7.8
     - -0.01
     - -7.8
     - not routed
     - not routed
     - 30,467 cells, die 774.9 x 310.0 um
   * - r09
     - flow of 8225d17 on the r06 placement
     - pba_partition
     - scan stitching, clock tree
     - -18.2
     - -0.60
     - -48.6
     - not routed
     - not routed
     - 27,651 um² of cells, 57%, 15,429 hold buffers
   * - r10
     - flow of 8225d17 on r09
     - pba_partition, repair at global route (stopped)
     - global route
     - -491.3 before repair, -152.2 after setup repair
     - -132.3 before repair
     - -628.0 before repair
     - 0
     - not routed
     - stopped in hold repair after 50 minutes
   * - r11
     - cdabd27, partition views of r09
     - tabor_pba
     - clock tree, global route
     - -425.3 at the tree, -204.9 at global route
     - -16.1 at the tree
     - -229.6
     - 0
     - not routed
     - hold repair out of buffers at the tree, stopped at global route
   * - r12
     - f4dc282 on r09
     - pba_partition, no repair at global route
     - detailed route, first of 20 passes (stopped)
     - -491.3 at global route
     - -132.3 at global route
     - -628.0 at global route
     - 0
     - 33,029 after the first pass
     - 826,554 um of wire, 1,488,854 vias
   * - r13
     - runs/r13_tree_trial.tcl on r06
     - pba_partition, tree without insertion-delay balancing
     - global route, no repair
     - -333.5 (-123.7 at the tree)
     - -114.6 (-22.2 at the tree)
     - -126.8 (-106.2 at the tree)
     - not read
     - not routed
     - skew at the tree 230.0 ps against 287.8 in r09
   * - r14
     - 840bcdd
     - pba_partition, gates moved up the tree, SRAMs on the register tree
     - placement (repeat of r06), scan stitching, clock tree
     - -44.3
     - -2.38
     - -50.1 (FF), -31.7 (SS)
     - not routed
     - not routed
     - 27,758 um² of cells, 58%, 16,506 hold buffers
   * - r15
     - 840bcdd on r14
     - pba_partition, no repair at global route
     - global route
     - -735.0
     - -296.96
     - -50.6 (FF), -26.7 (SS)
     - 0 (after 26 extra iterations)
     - not routed
     - 1,094,214 um of global routes, M3 56% used
   * - r16
     - 667832c, trial on r09's tree-stage views
     - tabor_pba, tree trial
     - clock tree
     - -1,141.3 (scan inputs)
     - -5.30
     - -77.1
     - not routed
     - not routed
     - 8,921 hold buffers, out of budget
   * - r17
     - 4bfbbc7, partition views of r14 after its tree
     - tabor_pba
     - placement, scan stitching, clock tree
     - 11.1
     - 0.00
     - -74.2 (FF), -63.5 (SS)
     - not routed
     - not routed
     - 5,468 hold buffers, 87% of the core
   * - r18
     - a362104 on r15
     - pba_partition
     - detailed route, 20 passes (database lost in the fill step)
     - -735.0 at global route
     - -296.96 at global route
     - -50.6 at global route
     - 0
     - 6 after 20 passes (34,137 after the first)
     - 832,839 um of wire, 1,478,029 vias, 1 h 42 min, 44.6 GB
   * - r19
     - 5aabdf8 on r15
     - pba_partition
     - detailed route, 20 passes, fill
     - -735.0 at global route
     - -296.96 at global route
     - -50.6 at global route
     - 0
     - 6
     - 832,839 um of wire, 1,478,029 vias, 1 h 37 min, 44.8 GB
   * - r20
     - 5aabdf8 on r19
     - pba_partition
     - extraction, GDS, views
     - -689.2
     - -216.88
     - -49.2 (FF), -17.4 (SS)
     - 0
     - 6 (router)
     - 27,758 um² of cells, 58%
   * - r21
     - 2785460, views of r20
     - tabor_pba
     - placement, scan stitching, clock tree, global route
     - 7.2 at global route (-58.3 at the tree)
     - 0.00 at global route
     - -149.5 (SS), -144.2 (FF) at global route
     - 0
     - not routed
     - 8,921 hold buffers, out of budget
   * - r22
     - 2785460 on r20
     - pba_partition, sign-off (logic, layout, decks, timing; partial)
     - sign-off
     - -689.2 (sign-off, func SS)
     - -216.9
     - -49.2 (FF)
     - n/a
     - LVS: 1 short; routing and DRC verdicts not read
     - size, lvs, slack, electrical fail; placement, grid, macros, power, parasitics, corners, structure, equiv, crossings, rtl pass
   * - r23
     - 840bcdd tree, trial script of 91258d5
     - pba_partition, global-route trials
     - global route, no repair
     - -343.6 with the lower cuts (-735.0 with the r15 cuts)
     - -65.9 (-297.0)
     - -65.4 (FF)
     - 0
     - not routed
     - cuts 0.3, 0.2, 0.1, 0.1 against 0.5, 0.3, 0.2, 0.2
   * - r24
     - 91258d5
     - pba_partition
     - floorplan to global route with repair
     - -76.6 at global route (-28.7 at the tree)
     - -5.3
     - -37.2 (SS), -57.4 (FF)
     - 0
     - not yet routed
     - 57% after the tree, 16,133 hold buffers
   * - r25
     - 5a00924, views of r20
     - tabor_pba
     - detailed route, extraction, GDS (no ECO)
     - -678.8 (flow's own scan-input timing)
     - -0.93
     - -134.4 (SS), -131.5 (FF)
     - 0
     - 18 router errors after 64 passes
     - 87% of the core (cells and partitions)
   * - r26
     - 91258d5
     - pba_partition
     - detailed route, extraction, GDS, views (no ECO)
     - -80.9
     - -5.2
     - -32.8 (SS), -51.8 (FF)
     - 0
     - 0 router errors after 7 passes
     - 27,893 um² of cells, 58%
   * - r27
     - 9265793 on r26
     - pba_partition, sign-off in full
     - sign-off
     - -80.9 (sign-off, func SS)
     - -5.2
     - -51.8 (FF)
     - n/a
     - routing, drc and lvs items pass
     - SIGNOFF FAIL: gatesim, clocks fail; mutants, size, slack, electrical open; 20 pass
   * - r28
     - d9d5e17 on r25
     - tabor_pba, sign-off by group; own checks on final files
     - sign-off (logic, timing, part of layout)
     - -686.6 (func SS, scan input timed at the core clock)
     - -0.98
     - -168.0 (capture, SS)
     - n/a
     - routing: 10 shorts; drc and lvs not run
     - flat timing and stagger fail; reset X and chain walk pass; shift simulation no result
   * - r29
     - 58d1c11 on r26
     - pba_partition, ECO (ports, slew, setup, hold)
     - ECO repair; incremental global route stopped after 2 h 10 min
     - -25.5 (flow's extraction, after repair)
     - -0.29
     - met in the flow (2,861 hold buffers)
     - not reached
     - n/a
     - stopped; the partition stays at r26
   * - r30 to r34
     - 15615d7 to 58d1c11, views of r26
     - tabor_pba, tree trials (gate reach, wire cost, taps, insertion delay)
     - clock tree
     - -0.7 to -28.5 after repair
     - n/a
     - -58.0 (SS, r31) to -281.2 (SS, r33)
     - n/a
     - n/a
     - r31's settings kept (runs/r30_top_clock_tree_trials.rst)
   * - r35
     - 58d1c11 (ECO off: 537997c), views of r26
     - tabor_pba
     - detailed route, extraction, GDS (ECO routing failed, then off)
     - +65.9 (after extraction)
     - 0.00
     - -116.6 (SS), -118.2 (FF)
     - 0
     - 0 router violations after 7 passes
     - 87% of the core (cells and partitions)
   * - r36
     - 15615d7, on r20/r26 partition netlists and the r30 floorplan
     - both levels, gatesim (partition) and rtl (top) alone
     - sign-off checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - partition gatesim 18 of 18; top rtl passes
   * - r37
     - 6377ffb on r35
     - tabor_pba, sign-off in full
     - sign-off
     - setup met in func; -12.5 (shift, SS)
     - -0.01
     - -239.8 (shift and capture, SS); -111.2 (func, SS)
     - n/a
     - routing and lvs pass; drc see the record
     - crossings, constrained, gatesim fail; slack, clocks, electrical open
   * - r38
     - checks of 8b4d1f6 on r35 and r26
     - both levels flat, own checks
     - own checks
     - -80.9 (func, SS, flat)
     - -20.98
     - -291.4 (shift, SS, flat)
     - n/a
     - n/a
     - chain walk and reset X pass; flat timing and stagger fail
   * - r39
     - ebdca96 and the ECO of f432e8a with repairs on, on r35
     - tabor_pba
     - ECO: changed nets routed into kept wires (stopped), and the whole design routed again from the guides
     - -131.5 (after extraction)
     - -3.33
     - -14.5 (SS), -27.9 (FF)
     - n/a
     - 180,458 at 10% of the first pass (changed nets); 0 after 7 passes (whole design)
     - 87% of the core
   * - r40
     - ebdca96 (SDC of cc8aa35), on r35
     - tabor_pba
     - ECO, extraction, GDS
     - -70.0 (after extraction)
     - -1.25
     - +11.7 (SS), -30.3 (FF)
     - n/a
     - 0 router violations after 7 passes (router patches dropped, see r42)
     - 87% of the core
   * - r41
     - f0c32c9 (phases), on r35
     - tabor_pba
     - ECO phases to the router's third pass (stopped by the kernel for memory)
     - -148.6 (global routes, before routing)
     - -5.90
     - +19.7 (SS, func); +36.9 (SS, shift and capture)
     - n/a
     - n/a
     - n/a
   * - r42
     - cc8aa35 on r40
     - tabor_pba, sign-off in full
     - sign-off
     - -90.0 (func, SS)
     - -2.02
     - -191.7 (shift and capture, SS); -30.3 (func, FF)
     - n/a
     - routing and drc fail (router patches dropped by the ECO)
     - slack, clocks, electrical, gatesim open; routing, drc, lvs, ir, levels fail
   * - r43
     - checks of cc8aa35 on r40 and r26
     - both levels flat, own checks
     - own checks
     - -80.9 (func, SS, flat)
     - -22.13
     - -242.9 (shift, SS, flat); -32.8 (func, SS, flat)
     - n/a
     - n/a
     - chain walk, reset X and shift simulation pass; flat timing, stagger and IR (func) fail
   * - r44
     - 174e68e (SDC of cc8aa35), on r35
     - tabor_pba
     - ECO in phases, extraction, GDS
     - -73.6 (after extraction)
     - -1.27
     - +30.0 (SS), -11.2 (FF)
     - n/a
     - 0 router violations after 8 passes
     - 87% of the core
   * - r45
     - r40 layout (ebdca96) with trial grids, sign-off of e25a739
     - tabor_pba, power grid only
     - sign-off power and ir on each trial grid
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 2.99% (r40 grid) to 1.40% (M8 at 6.25 um, M9 pairs), fed at the bumps
   * - r46
     - port clock buffers on 174e68e, on r35's placement
     - tabor_pba
     - clock tree and global route (two trials)
     - +7.9
     - 0.00
     - -42.5 (SS), -86.3 (FF)
     - 0
     - n/a
     - port registers 783.9 to 881.6 ps, none over 62.5 ps from their mean (76 before)
   * - r47
     - setup phase on 174e68e, on r44's repaired database
     - tabor_pba
     - ECO setup phase on global routes
     - +8.8 (global routes, after two rounds)
     - 0.00
     - +0.1 (shift, FF), +8.9 (capture, FF)
     - n/a
     - n/a
     - 191 cells resized, 77 buffers over two rounds
   * - r48
     - e25a739 on r44
     - tabor_pba, sign-off in full
     - sign-off
     - -95.6 (func, SS)
     - -2.18
     - -11.2 (FF, every mode); scan modes met at SS
     - n/a
     - routing, drc and lvs pass (failed only on their stale rows)
     - slack, clocks, electrical, ir, gatesim, levels open
   * - r49
     - 495cd47 to 2fee2fb (flow of r45 to r47), on the r26 partition views
     - tabor_pba
     - floorplan to the tree stage (stopped)
     - -204.5 to -104.4 (after the tree, four variants)
     - -0.67 to -1.21
     - -73.6 (SS), -88.0 (FF)
     - n/a
     - n/a
     - new placement put the credit counter 500 um from out_ready
   * - r50
     - checks of ed0b898 on r44 and r26
     - both levels flat, own checks
     - own checks
     - -81.8 (func, SS, flat)
     - -22.46
     - -32.8 (SS), -51.8 (FF), flat, every mode
     - n/a
     - n/a
     - chain walk, reset X, shift simulation and clock slew pass; flat timing and stagger fail
   * - r51
     - RTL with guarded partition assertions, on r44
     - tabor_pba, gatesim
     - sign-off gatesim
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18 of 18 items pass
   * - r52
     - a70b679 (trials beside the rebuild)
     - pba_partition
     - tree stage: gate reach on r24's placement, then three settings on the rebuilt placement; hold mending on r24's tree
     - -83.2 to -196.3 (after the tree, rebuilt placement)
     - -1.35 to -2.44
     - +26.5 (SS), +4.5 (FF) on r24's tree mended; -13.6 to -83.6 (FF) unmended
     - n/a
     - n/a
     - 401 to 16,151 hold buffers; 943 delay cells mended r24's tree
   * - r53
     - a70b679 (trials), on the r26 partition views
     - tabor_pba
     - placement and tree stage (scratch folders)
     - -79.0 to -86.5 (after the tree)
     - -1.33 to -1.83
     - -147.1 (SS), -132.9 (FF) with the counter alone anchored
     - n/a
     - n/a
     - credit counter stays beside out_ready
   * - r54
     - 1e36bd3 and 18c82e6, RTL of ed0b898
     - pba_partition, rebuilt
     - synthesis to global route (its repair stopped after 2 h 15 min)
     - -27.0 (after the tree); -299.8 (global route before repair)
     - -1.79; -63.31
     - +30.3 (SS), +1.3 (FF) after the tree; -5.4 (FF) at global route before repair
     - 0
     - n/a
     - 134,310 cells placed, 53%; 742 delay cells mend hold
   * - r55
     - 3884eef (trials), on the r26 partition views
     - tabor_pba
     - tree stage (scratch folders)
     - -101.8 (after the tree)
     - -0.62
     - -88.0 (SS), -100.3 (FF)
     - n/a
     - n/a
     - port registers 766.9 to 872.9 ps after six passes
   * - r56
     - ed160cf and 8892383, RTL of ed0b898
     - pba_partition, rebuilt
     - tree stage, global and detailed route, extraction, GDS, views
     - -188.6 (global route); -169.8 (after extraction)
     - -15.65; -13.30
     - +15.2 (SS), -5.4 (FF) after extraction
     - 0
     - 0 router violations after 7 passes
     - 58% of the core; 261 buffers on the scan-enable net
   * - r57
     - 2402fe2
     - pba_partition, r56 layout
     - sign-off in full
     - -169.8
     - -13.30
     - -5.4 (FF)
     - n/a
     - drc passes
     - SIGNOFF FAIL: clocks (stale row only); slack, electrical (8 slew pins), size, mutants open
   * - r58
     - 2402fe2 (trial, ECO repairs switched on in a scratch checkout)
     - pba_partition, r56 layout
     - ECO repair phase (no detailed route)
     - -108.2 (repair's own timing)
     - -2.86
     - +15.0 (repair's own timing)
     - n/a
     - n/a
     - 874 cells added, 1,489 resized; rebuffering failed (RSZ-0075)
   * - r59
     - 2402fe2, on the r56 partition views
     - tabor_pba
     - floorplan to global route (detailed route stopped in its second pass)
     - +12.4 (after the tree); +9.8 (global route)
     - 0.00
     - +16.7 (SS), +8.5 (FF) after the tree; -69.9 (FF) at global route
     - 0
     - n/a
     - 30,402 cells placed; port registers 16.6 to 126.8 ps after the mean
   * - r60 a
     - 0b693f8 with the middle column R0 (trial)
     - pba_partition
     - floorplan to global route
     - -131.3 (before repair); -12.2 (after)
     - -0.39
     - +24.0 (SS), -3.8 (FF)
     - 0
     - n/a
     - 133,568 cells placed; 2 nets across the column at placement (r56: 126)
   * - r60 b
     - 0b693f8 with the middle column R0 and 8.64 um gaps (taken in 7bfdafa)
     - pba_partition
     - floorplan to global route
     - -66.0 (before repair); -26.9 (after)
     - -1.55
     - +23.2 (SS), -6.5 (FF)
     - 0
     - n/a
     - 133,405 cells placed; worst path now clock skew (launch 115.7 ps late)
   * - r61
     - 0b693f8 with four port-tap variants (the first taken in 704adbd)
     - tabor_pba, r59 placement
     - tree stage only
     - +22.6 (after the tree)
     - 0.00
     - +17.5 (SS), +8.2 (FF)
     - n/a
     - n/a
     - port registers 5.7 to 64.8 ps after the mean; 7,148 hold buffers
   * - r62
     - 7bfdafa (r60 b's stages through global route)
     - pba_partition
     - detailed route, extraction, GDS, views (ECO repairs off)
     - -15.5 (after extraction)
     - -0.25
     - +9.4 (SS), -9.4 (FF)
     - 0
     - 0 router violations after 9 passes
     - 716,662 um of wire; 57% of the core
   * - r64
     - 284b3d0, on the r62 partition views
     - tabor_pba
     - floorplan to global route
     - +4.4 (after the tree); +8.1 (global route)
     - 0.00
     - +23.0 (SS), +6.0 (FF) after the tree; -54.4 (FF) at global route
     - 0
     - n/a
     - 30,409 cells placed; port registers 12.3 to 77.8 ps after the mean; 8,258 hold buffers
   * - r65
     - 2cf6258 with ``-balance_levels`` (trial)
     - pba_partition, r62 placement
     - tree stage, stopped before repair
     - -280.8 (before repair, as r62)
     - -43.02
     - -106.9 (SS, before repair)
     - n/a
     - n/a
     - the option is obsolete (CTS-0132); tree identical to r62's
   * - r63
     - 284b3d0 on r62
     - pba_partition, sign-off in full
     - sign-off
     - -15.5 (func, SS)
     - -0.25
     - -9.4 (FF), -0.8 (TT)
     - n/a
     - routing and drc pass
     - SIGNOFF FAIL: clocks (2 port registers 69.2 ps from the mean); slack, electrical (9 slew pins), size, mutants open
   * - r66
     - 9cbee08 with 2821f0c's tree-stage files (scratch checkout)
     - pba_partition, r62 placement
     - tree stage and global route (probes of five variants first)
     - -41.6 (after the tree); -5.7 (global route)
     - -0.05
     - +24.3 (SS), +5.5 (FF) after the tree; +22.1 (SS), -6.1 (FF) at global route
     - 0
     - n/a
     - 84 moved gates behind 9 gate buffers; setup skew 224.5 ps (r62: 273.6); 13,427 hold buffers
   * - r67
     - 9cbee08 (r64's stages through global route, 284b3d0), on the r62 partition views
     - tabor_pba
     - detailed route, ECO, extraction, GDS
     - +11.7 (after extraction)
     - 0.00
     - +36.3 (SS), +9.5 (FF)
     - 0
     - 0 router violations after 7 passes, and 9 in the ECO's reroute
     - 546,910 um of wire; 208,137 um² of cells, 87% of the core
   * - r68
     - 3900e9b, with probe settings (trial)
     - tabor_pba, r64 placement
     - tree stage, stopped after legalisation (seven probes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - port registers -25.3 to +40.2 ps of the all-register mean as committed; -23.3 to +28.6 ps aimed at that mean
   * - r69
     - c94b9aa on r67
     - tabor_pba, sign-off in full
     - sign-off
     - +45.1 (func, SS); -39.6 (shift, SS)
     - -0.04
     - -1.2 (FF)
     - n/a
     - routing, drc and lvs pass
     - SIGNOFF FAIL: crossings (an entry's stale name), ir and clocks (stale rows, now removed); slack, electrical (53 slew pins at SS), levels open
   * - r70
     - c94b9aa with the crossing entry corrected, on r67
     - tabor_pba, ``--only crossings``
     - sign-off, one check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - crossings passes
   * - r71
     - checks of ddb0fcb, on r67 and r62
     - both levels, the project's own checks
     - own checks
     - -15.6 (flat, func, SS); -34.9 (flat, shift, SS)
     - -1.01
     - -34.8 (flat, FF)
     - n/a
     - n/a
     - reset X, shift simulation, chain walk pass; flat timing, stagger, IR estimate fail; clock slew not judged
   * - r72
     - 5ae345d, on r67
     - tabor_pba, an OpenSTA session a mode on the routed layout
     - analysis
     - +31.7 (shift, SS, rst_n into partition 0)
     - n/a
     - +67.1 (FF, shift, rst_n into the reset synchronizer)
     - n/a
     - n/a
     - rst_n's 11 hold buffers serve the synchronizer's first stage; the shift clock pins stood above the east strip
   * - r73
     - 5ae345d (detailed route), 03fcbc4 and 9e906de (ECO), on r66's tree and global route
     - pba_partition
     - detailed route; ECO repair; reroute stopped at pass 6
     - -14.3 (routed, flow's extraction); +10.3 (ECO's own timing after repair)
     - -0.03
     - -22.6 (FF, routed)
     - n/a
     - detailed route 0 after 12 passes; ECO reroute 2,725 after 6 passes
     - 2,336 hold buffers in the ECO; the west input gap at 86 to 93% in 10 um bins
   * - r74
     - 88f5a91, on r67
     - tabor_pba, ``signoff run --only timing``
     - sign-off, timing group
     - +45.1 (func, SS); +200.8 (shift, SS)
     - n/a
     - -1.2 (FF)
     - n/a
     - n/a
     - slack and electrical open; sdc, constrained, exceptions, clocks pass
   * - r75
     - 2ff6909, on the r62 views
     - tabor_pba, floorplan stage alone (scratch)
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scan_clk0 to 3 placed 1.10 to 4.46 um west of their partitions, above the channels
   * - r76
     - 2ff6909, on the r62 views
     - tabor_pba, grid to global route (scratch) and a shift-clock probe
     - global route
     - +11.6
     - 0.0
     - -37.6 (FF)
     - 0
     - n/a
     - shift clocks reach the four partition clock pins within 6.2 ps at SS (139.0 to 133.1 ps early); port registers -3.0 to +46.2 ps of the all-register mean
   * - r77
     - a463bbb's flow files, on r73
     - pba_partition, scratch analyses of the routed and repaired layouts
     - analysis
     - -14.3 (routed, the ECO's extraction)
     - -0.03
     - -22.6 (FF, two input port registers)
     - n/a
     - n/a
     - 8,697 endpoints under 20 ps at FF, 845 under 15 ps; the west gap's hold cells are mostly the score unit's word registers' scan hops
   * - r78
     - a463bbb, 002c2ef (ECO), 1f6ae6e (swaps, final, views), on r73's detailed route
     - pba_partition
     - ECO repair and reroute; threshold-voltage swaps; final, GDS, views
     - +10.2 (final, flow's extraction; -17.2 after the reroute, before the swaps)
     - 0.0
     - +9.9 (FF)
     - n/a
     - ECO reroute 0 after 8 passes
     - 913 cells added by the ECO (876 hold buffers), 459 cells swapped to SLVT (share 8.13%); 57% utilization
   * - r79
     - 1f6ae6e, on r78
     - pba_partition, ``signoff run`` in full
     - sign-off
     - +1.9 (func, SS, an input port path)
     - 0.0
     - +0.055 (capture, SS); +9.9 (func, FF)
     - n/a
     - routing, drc and lvs pass
     - SIGNOFF FAIL only on the slack, clocks and electrical pending rows, under which nothing fails (removed); size and mutants open; port skew 20.1 ps
   * - r80
     - f6058fd, on r78's first partition views
     - tabor_pba, tree, global and detailed route; shift-clock and partition-window probes
     - detailed route
     - +14.4 (global route)
     - 0.0
     - -46.0 (FF, global route, left to the ECO)
     - 0
     - 0 after 7 passes
     - shift domains' gaps about 1,135 ps at SS and 1,171 ps at FF (estimate); port registers -17.7 to +71.8 ps of the mean after the tree
   * - r81
     - 55c9176 grid (scratch placements; the old grid from 238e2d5)
     - tabor_pba on the placed partition's abstract, two bump arrays
     - placement
     - +23.2 (new grid and RTL)
     - 0.0
     - n/a
     - n/a
     - n/a
     - one 50 um array, 96 bumps: static drop 1.49% VDD, 1.56% VSS in a scratch estimate (old arrays, 186 bumps: 1.81%, 1.22%)
   * - r82
     - 880cb4a (partition inputs as at 1f6ae6e), from an empty build folder
     - pba_partition, ``make THREADS=8 partition-final``
     - final, GDS, views
     - +10.2 (final, flow's extraction)
     - 0.0
     - +9.9 (FF)
     - 0
     - 0 after 12 passes; ECO reroute 0 after 8
     - every stage as r60 b, r66, r73 and r78: 133,405 cells placed, 913 ECO cells, 459 SLVT swaps; 57% utilization
   * - r85
     - 6c1260e, on r82
     - pba_partition, ``signoff run`` in full
     - sign-off
     - +1.9 (func, SS, an input port path)
     - 0.0
     - +0.055 (capture, SS); +9.9 (func, FF)
     - n/a
     - routing, drc and lvs pass
     - SIGNOFF OPEN: 25 groups pass, size and mutants open (their pending rows); port skew 20.1 ps; power 53.09 mW
   * - r83
     - 4aa8153
     - tabor_pba, ``signoff run --only lock,design,bench,coverage,mutants``
     - function
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 of 11 bench runs pass; lines 99.7%, branches 99.3%; mutants 27/30 and 17/20 control
   * - r84
     - 6c1260e, on r82's views
     - tabor_pba, ``make THREADS=8 top-final``
     - detailed route; ECO reroute ended from outside
     - +6.1 at global route after repair
     - n/a
     - -43.3 (SS) and -54.1 (FF) at global route, left to the ECO
     - 0
     - 0 after 7 passes; the ECO's reroute (25 ps hold margin, about 11,000 hold buffers) 171 after 17 passes, 535 after 18 (not converged)
     - 31,434 cells placed, 87%; port registers -24.4 to +70.3 ps of the mean
   * - r86
     - trial on r84's placement (runs/r86_port_buffer_load.diff, not on main)
     - tabor_pba, tree stage
     - clock tree
     - -10.8
     - n/a
     - n/a
     - n/a
     - n/a
     - port registers -28.7 to +13.7 ps of the mean; 3,627 delay cells
   * - r89
     - fc65822 with the hold margin of 15 ps that this record's commit holds, on r84
     - tabor_pba, ECO and final
     - final, GDS
     - +40.1 (ECO extraction)
     - 0.0
     - +35.7 (SS), -6.9 (FF, 10 input port paths)
     - n/a
     - 0 after 7 passes (2 h 9 min, 19.7 GB)
     - 208,546 um² of cells, 87%; 544,444 um, 459,113 vias
   * - r90
     - trial: fc65822 with a 20 ps hold margin, on r84
     - tabor_pba, ECO
     - ECO reroute (stopped)
     - +12.2 (GR estimate)
     - 0.0
     - n/a
     - n/a
     - 15,479 and 3,075 after two passes (stopped)
     - 5,184 func hold buffers
   * - r91
     - fc65822 with this record's commit's ECO margin, on r89
     - tabor_pba, ``signoff run`` in full
     - sign-off
     - +61.5 (func, SS)
     - 0.0
     - -49.2 (capture, FF); func -21.9 (FF)
     - n/a
     - routing, drc and lvs pass
     - SIGNOFF FAIL: crossings (stale entry, removed; r91b passes) and clocks (port skew 73.1 ps, clock pin slew 71.0 ps); slack, electrical, levels open; ir 1.57% and 1.64%; power 239.1 mW
   * - r92
     - checks of fc65822, on r89 and r82
     - both, the project's own checks
     - checks
     - -2.3 flat (func, SS)
     - n/a
     - -50.2 flat (shift, FF)
     - n/a
     - n/a
     - 7 of 9 pass; flat timing and the IR estimate of the functional workload fail; stagger passes
   * - r93
     - trial on r89 (runs/r93_hold_incremental.tcl)
     - tabor_pba, hold repair on the routed layout
     - detailed route (stopped at once)
     - n/a
     - n/a
     - n/a
     - n/a
     - DRT-1231: a flop pin without an access point
     - 37 hold buffers for 30 endpoints
