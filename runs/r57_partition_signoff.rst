r57: partition sign-off in full on r56
======================================

Run r57 ran ``signoff run signoff/pba_partition.toml -j 6 --record`` on
the r56 layout (commit 2402fe2), in full, 53 minutes of wall time, with the
top's placement, tree stage and global route running beside it. It wrote
its figures to ``runs/signoff.csv``.

    SIGNOFF FAIL pba_partition (not signed off): 22 passed; failed: clocks;
      open: mutants, size, slack, electrical

.. list-table::
   :header-rows: 1

   * - Class
     - Checks
   * - Pass
     - lock, placement, structure, design, equiv, bench, coverage,
       crossings, lvs, grid, parasitics, corners, macros, gatesim (18 of 18),
       rtl, power (54.7 mW), exceptions, constrained, sdc, ir, drc, routing
   * - Fail
     - clocks: only its pending row, under which nothing failed; the row is
       removed (port-register skew met, r27 had one register 0.7 ps over)
   * - Open (pending rows)
     - mutants (25 of 30, as r27), size (1.2303e5 cells, buffers and ties
       aside), slack (setup -169.8 ps at SS on 257 endpoints, 13.3 ns in
       all; hold -5.4 ps at FF in every mode on 2 endpoints), electrical
       (slew over 0.32 ns on 8 pins at SS and 6 at TT and FF, worst
       0.348 ns)
   * - Not applicable
     - antenna (the kit has no antenna rules), frozen, rebuilt, levels,
       goals, faults, record

Against r27 (r26 layout): the slew misses fell from 109 pins (worst
0.571 ns) to 8 (worst 0.348 ns), since the scan-enable net is now buffered
and no port meets logic bare; hold went from -51.8 to -5.4 ps at FF; the
port-register skew now passes; setup went from -80.9 to -169.8 ps. The
sign-off's slack and the flow's final report agree to 0.1 ps on setup and
hold.
