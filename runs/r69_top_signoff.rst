r69: the top's sign-off in full on r67
======================================

Run r69 is ``signoff run signoff/tabor_pba.toml -j 8 --record`` on the
r67 layout with the r62 partition, from commit c94b9aa. That commit wrote
the sign-off's bump feed points again from the grid in the build (the
paired M9 bumps of 8df4070): the committed points were still those of
r44's grid. A first start of the run, on the old points, was stopped
after its first checks. The run took 1 h 10 min; the deck ended 3,762 s
into it, on 484 of the die's 2,418 windows. The project's own checks (r71)
ran beside it.

    SIGNOFF FAIL tabor_pba (not signed off): 23 passed; failed: crossings, ir, clocks; open: slack, electrical, levels

Clocks and ir failed only on their own pending rows: nothing under them
fails any more ("nothing fails under the pending row ...: remove the
row"), and both rows are removed. Crossings failed on an entry whose
source names no longer all match. Stitching by location ends the top's
segments that feed the partitions' chains at other registers in this
layout. The APB read data register no longer ends one, and a bit of the
start count now does; the qualified entry had taken that bit, with a
reason that does not fit a scan path. The entry now names the weight
registers and the start count (signoff/tabor_pba.toml after c94b9aa), and
``signoff run --only crossings`` passes on this layout (r70).

.. list-table::
   :header-rows: 1

   * - item
     - r48 (r44 layout, r26 views)
     - r69 (r67 layout, r62 views)
   * - setup, func, SS
     - -95.6 ps, 51 endpoints
     - +45.1 ps
   * - setup, shift, SS
     - met
     - -39.6 ps, 1 endpoint (rst_n into u_partition0/rst_n)
   * - hold, FF (func; shift and capture)
     - -11.2 ps, 25 endpoints
     - -1.0 ps; -1.2 ps, 1 endpoint (scan_in[12] into an output FIFO entry)
   * - port-register skew
     - 117.1 ps at SS (fail)
     - within (pass)
   * - slew pins over 0.32 ns (SS, TT, FF)
     - 86, 28, 10 (worst 0.472 ns)
     - 53, 25, 13 (worst 0.460 ns)
   * - unbuffered ports that switch
     - 17
     - none
   * - IR drop, fed at the bumps
     - 2.99% (VDD), 2.81% (VSS) against 1.8% (fail)
     - 1.36% (pass)
   * - power
     - 244.4 mW
     - 237.9 mW
   * - routing, drc, lvs, gatesim, mutants
     - pass (gatesim open)
     - pass

The shift-mode setup miss is the rst_n input into partition 0, whose
capture edge comes 5 ns after the top's launch edge. The path passes 11 hold buffers (and
the ECO's port buffer) that the ECO's hold repair put on the rst_n net (r72
counts them). The func SDC sets no hold check
on rst_n, so they come from a scan mode's repair, and they delay the
branch into the partition as well. The hold misses are about a picosecond
on one scan path. Levels stays open, since the partition's latest full
run (r63) says FAIL. The figures that ``--record`` wrote are in
runs/signoff.csv.

r70
---

Run r70 is ``signoff run signoff/tabor_pba.toml --only crossings -j 4
--out build/signoff/tabor_pba_crossings`` on the same layout, with the
corrected entry: crossings passes (SIGNOFF PARTIAL, one check run).
