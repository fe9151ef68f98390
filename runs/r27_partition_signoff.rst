r27: partition sign-off in full on r26
======================================

Run r27 ran ``signoff run signoff/pba_partition.toml -j 5 --record`` on
the r26 layout (commit 9265793), in full, 45 minutes of wall time beside
the top's checks. It wrote its figures to ``runs/signoff.csv``.

    SIGNOFF FAIL pba_partition (not signed off): 20 passed; failed: gatesim, lvs, clocks;
      open: mutants, size, slack, electrical

.. list-table::
   :header-rows: 1

   * - Class
     - Checks
   * - Pass
     - lock, design, bench, coverage, equiv, rtl, structure, crossings,
       placement, macros, grid, routing, power, ir, drc, corners,
       parasitics, sdc, constrained, exceptions
   * - Fail
     - gatesim (0 of 18), clocks (port skew 63.2 ps against 62.5 ps on one
       register), lvs (only its pending row, which nothing failed under)
   * - Open (pending rows)
     - mutants (25 of 30), size (1.23e5 cells, buffers and ties aside), slack (setup -80.9 ps at
       SS, hold -51.8 ps at FF), electrical (109 slew pins at SS, worst
       0.571 ns)
   * - Not applicable
     - antenna (the kit has no antenna rules), frozen, rebuilt, levels,
       goals, faults, record

Against r22 on the r20 layout, LVS and routing now pass (the scan pins
are off the straps), setup went from -689.2 to -80.9 ps, and the slew
misses from 708 pins (worst 1.36 ns) to 109 (worst 0.571 ns). The DRC deck
ran on 106 of the die's 527 windows, as the command samples them, with
50,506 markers in the 11 rules that stock blocks also break, which it does
not judge. IR drop passed with the partition's own M5 pins as ideal
supplies; the drop through the top's grid is the top's and the project's
IR check's part. Power was 54.5 mW on the bench workload, with the SRAMs
at what their Liberty states (an estimate).

The gatesim check ran for the first time. From three random starts and
from all ones, every bench test stops at 2 ns on an RTL assertion of the
top: ``start request while the core is not idle`` (job_control) with the
synthesized partition, and ``two partitions drive the output bus``
(output_stage) with the final one. Both fire in the first cycles, before
the reset can have passed the synchronizers from a random start, so the
assertions' guards are the first suspect; this was not examined further in
this pass.

The pending list drops the LVS row and gains rows for gatesim and clocks.
