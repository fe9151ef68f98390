r54: the partition rebuilt from synthesis
=========================================

The partition was rebuilt from synthesis for the RTL of ed0b898 (the
partition modules' assertions wait for the reset; ABC maps the logic
differently from r20's netlist). Eight threads, in the build folder.

Synthesis to placement (flow of a70b679; place.tcl's anchor step, which the
partition does not use, came in a70b679 and placement ran again with it):

    synthesis: 129,862 cells, 16,628.7 um2, 79 s
    floorplan: core 160.704 x 300.240 um, die 162.432 x 301.320 um, as r24
    place: 134310 cells, 4327 SLVT (3.2%)
    Design area 25622 um^2 53% utilization.
    worst slack max -5.7, tns max -36.4 (placement estimates)

The placement run again for a70b679 gave the same instances, masters and
locations as the first (compared cell by cell; the two databases differ in
their bytes).

The placement, drawn from its DEF by flow/image.py (cells in blue, SRAMs
in orange):

.. image:: images/r54_pba_partition_place.png

The tree stage ran three times (run r52 has the trials beside it):

.. list-table::
   :header-rows: 1

   * - tree stage
     - ports buffered
     - hold buffers, delay cells
     - setup after the stage (SS)
     - hold after the stage (SS, FF)
     - global route
   * - gate reach 120 um, threshold 10 ps, no mending
     - 356
     - 10,229, none
     - -196.3 ps
     - -69.7, -83.6 ps
     - stopped at once
   * - 40 um, 20 ps, mending (a70b679)
     - 356
     - 16,151, 401
     - -91.3 ps (TNS -2.24 ns)
     - +30.3, +1.3 ps
     - 137 overflows after 30 iterations, all at the west pin edge; setup
       -531.0 ps before repair; the incremental route after the slew repair
       had not ended after 66 min and was stopped
   * - 40 um, 20 ps, mending, scan ports alone buffered (1e36bd3)
     - 5
     - 15,467, 742
     - -27.0 ps (TNS -1.79 ns)
     - +30.3, +1.3 ps
     - no overflow after 11 extra iterations (930 s); setup -299.8 ps,
       hold +20.1 ps (SS) and -5.4 ps (FF) before repair

Buffering every bare port stacked 356 buffers along the west pin edge,
and the congestion report named their nets and the hold cells beside them
in every overflowing cell (x 4 to 6 um, y 138 to 157 um). Sign-off found
only scan_enable and scan_in[0] bare (r27), so the stage now buffers the
scan ports alone.

The third tree stage mended hold in three rounds (487, 252 and 3 delay
cells) and left no endpoint under the margin in the flow's timing.

Global route on the third tree stage (flow of 1e36bd3):

    global_route: overflow 0
    global route before repair: corner ss setup WNS -299.8 ps, TNS -63307.7 ps, hold WNS 20.1 ps
    global route before repair: corner ff setup WNS 202.1 ps, TNS 0.0 ps, hold WNS -5.4 ps

Its slew repair with a 20% margin (to leave room for what detailed
routing adds; r27 had 109 slew misses) had not printed its first progress
line after 55 minutes: each buffer it adds has its nets routed at once
(a debugger's stack showed ``RepairDesign::makeRepeater`` under
``GlobalRouter::updateDirtyRoutes`` in the maze router). It was stopped,
and the margin set back to zero (18c82e6). Without the margin the repair
behaved the same: it had printed no progress line after 51 minutes either,
in the same stack, so the margin was not the cause. The comment in the
partition's settings that blames the margin is wrong on that point; it was
left as it stands because the settings file is an input of the running
stages, and is to be corrected with the partition's next settings change.
r24's repair at global route, on r20's netlist and without the mended
hold cells, took 40 minutes in all. That change touched the
backend settings, which the tree stage also hashes, and the tree stage
began again; it was stopped at once, its log restored and its stamp
written anew for 18c82e6, since the margin is read only by global route.
Global route then ran again from the same tree.

The third tree stage clocked the registers from 311.1 to 430.5 ps at SS
after its repair (placement estimates), against 310.9 to 457.4 ps for r24's
tree.

Global route's repair without the margin was stopped after 2 h 15 min,
still in its slew repair with no progress line printed and the same stack
(each new repeater's nets routed by the maze router at once). Detailed
routing, extraction, views and the partition's sign-off have not run on
the rebuild; the tree stage's database is the last stamped result. The
repair at this level needs another way before the next attempt, for
example repairing slew on placement estimates ahead of the global route;
that was not tried.

