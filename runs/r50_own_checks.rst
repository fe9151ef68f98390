r50: the project's own checks on the r44 top
============================================

Run r50 ran the project's own checks of tests/signoff_all.sh on the r44
top and the r26 partition finals. The checks were those of 8df4070 to
ed0b898, which leave checks/ as it was in 174e68e. The timing checks ran
one at a time, beside r48's sign-off and a CI dry run.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - r43 on r40
   * - chain walk
     - pass, 16 chains of 4,486 to 4,487 flops
     - pass
   * - reset X simulation
     - pass, 0 misses (214 s)
     - pass
   * - shift simulation
     - pass, every chain (692 s)
     - pass
   * - flat timing
     - fail (3,801 s)
     - fail
   * - shift stagger
     - fail (1,145 s)
     - fail
   * - clock slew
     - pass: no mode limits clock-path transition; worst 306.7 ps at SS and 296.8 ps at FF over 104,115 pins
     - not run (r28 stands)
   * - IR drop
     - fail: shift 2.27% (VDD) and 2.11% (VSS), within; func 9.14% and 8.52% at an assumed 0.5 toggles a cycle, over 3% (the same as r43, on the same grid)
     - fail

Flat timing, worst over all path groups:

    corner  mode      setup WNS   setup TNS  fails    hold WNS    hold TNS  fails  result
    ss      func          -81.8    -22456.0    929       -32.8     -7040.3    472  missed setup and hold
    ss      shift          11.4         0.0      0       -32.8     -7040.2    472  missed hold
    ss      capture      1067.0         0.0      0       -32.8     -7040.3    472  missed hold
    ff      func          283.4         0.0      0       -51.8    -23648.6   1022  missed hold
    ff      shift         363.3         0.0      0       -51.8    -23324.6    983  missed hold
    ff      capture      1399.1         0.0      0       -51.8    -23653.0   1022  missed hold

In r43 the scan modes' hold missed by 242.9 ps (shift) and 220.8 ps
(capture) at SS on the top's chain hops; the ECO's scan-mode phases
removed those, and the worst hold in every mode is now the partition's
own -32.8 ps at SS and -51.8 ps at FF (r27). Shift setup at SS went from
-5.0 to +11.4 ps.

Shift stagger, gaps between domains against 1 ns:

.. list-table::
   :header-rows: 1

   * - corner
     - partition 0 to 1
     - 1 to 2
     - 2 to 3
     - 3 to top
   * - SS
     - 836.6 ps
     - 944.9 ps
     - 919.6 ps
     - 983.5 ps
   * - FF
     - 959.1 ps
     - 1,043.4 ps
     - 1,026.8 ps
     - 1,093.3 ps

Each partition clocks its registers over 268 ps at SS (751.1 to
1,018.9 ps in partition 0), which the top's ECO does not touch; the gaps
need the partition's tree to clock them within a narrower window.
