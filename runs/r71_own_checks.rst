r71: the project's own checks on the r67 top
============================================

Run r71 ran the project's own checks of tests/signoff_all.sh on the r67
top and the r62 partition finals, with the checks as committed in
ddb0fcb (checks/ is unchanged since r50). Each check was called directly,
not through make: the tree-stage files of 2821f0c make both levels' tree
stages stale in the build, and make would have rebuilt them. The checks
ran beside the top's sign-off (r69). Memory ran short twice, and the
kernel ended the shift simulation's Verilator build, both stagger
sessions, four of the six flat-timing sessions and two clock-slew
sessions (exit -9). Each of those ran again once memory was free, and the
figures below come from the runs that finished.

.. list-table::
   :header-rows: 1

   * - check
     - r71 (r67 top, r62 partition)
     - r50 (r44 top, r26 partition)
   * - bump feed points
     - fail on the committed points, which were r44's grid's; pass once
       written again from the build's grid (c94b9aa)
     - not run
   * - reset X simulation
     - pass, 0 misses (195 s)
     - pass
   * - shift simulation
     - pass, 16 chains of 4,486 to 4,487 flops, 71,784 in all (697 s)
     - pass
   * - chain walk
     - pass, 16 chains of 4,486 to 4,487 flops
     - pass
   * - flat timing
     - fail (1,988 s)
     - fail
   * - shift stagger
     - fail (511 s)
     - fail
   * - clock slew
     - pass: no mode's SDC limits clock-path transition, so nothing is
       judged; worst 362.1 ps at SS and 353.9 ps at FF, at wire10213/A on
       the shift clock's path, over about 103,800 pins in each mode
     - pass (no limit set; worst 306.7 ps at SS)
   * - IR drop
     - fail: shift 1.24% (VDD) and 1.22% (VSS) at 1.25 times, within; func
       5.02% and 5.05%, over 3%, at an assumed 0.5 toggles a cycle
     - fail: shift 2.27% and 2.11%; func 9.14% and 8.52%

Flat timing, worst over all path groups (ps):

    corner  mode      setup WNS   setup TNS  fails    hold WNS    hold TNS  fails  result
    ss      func          -15.6     -1007.0    180         9.4         0.0      0  missed setup
    ss      shift         -34.9       -34.9      1         9.4         0.0      0  missed setup
    ss      capture      1366.9         0.0      0         9.4         0.0      0  met
    ff      func          328.1         0.0      0       -34.8      -271.1     41  missed hold
    ff      shift         350.0         0.0      0       -32.2      -257.9     41  missed hold
    ff      capture      1541.7         0.0      0       -32.6      -275.0     44  missed hold

Setup at SS in func is the partition's own worst path (r62: -15.5 ps). In
shift it is the rst_n path of r69. The worst hold paths at FF run from
the scan_in ports of chains 11 to 15 into the output FIFO entries that
begin those chains at the top: -34.8, -23.1, -16.0, -13.5 and -10.3 ps.
Sign-off reads the first at -1.0 ps. Next comes the partition's own worst
(-9.4 ps, as in r63).

Shift stagger, the gap from each domain's latest register clock to the
next domain's earliest (ps, against 1,000):

.. list-table::
   :header-rows: 1

   * - corner
     - partition 0 window
     - 0 to 1
     - 1 to 2
     - 2 to 3
     - 3 to top
     - top to next 0
   * - SS
     - 776.4 to 1,027.4
     - 801.9 (short)
     - 977.7 (short)
     - 920.3 (short)
     - 1,122.0
     - 4,968.4
   * - FF
     - 514.7 to 688.0
     - 929.7 (short)
     - 1,065.5
     - 1,025.1
     - 1,197.5
     - 4,949.9
   * - r50, SS
     - 268 ps wide
     - 836.6
     - 944.9
     - 919.6
     - 983.5
     - n/a

The partition's registers spread over 251 ps at SS on r62's tree. Its
gate buffers (r66) narrow that spread in the tree stage's estimate, but
they are not yet in a routed partition.
