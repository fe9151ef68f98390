r92: the project's own checks on the r89 top
============================================

Run r92 ran the project's own checks of tests/signoff_all.sh, without the
flow and sign-off steps, on the r89 top and the r82 partition finals, with
the checks as committed in fc65822, beside the top's sign-off (r91). The
make targets found every stage up to date. 7 of 9 checks pass.

.. list-table::
   :header-rows: 1

   * - check
     - r92 (r89 top, r82 partition)
     - r71 (r67 top, r62 partition)
   * - bump feed points
     - pass: the committed points are those of r89's grid (0 s)
     - fail on the committed points, then pass once written again
   * - IR drop of both workloads
     - fail (538 s): shift 1.43% (VDD) and 1.48% (VSS) at 1.25 times,
       within 3%; func 5.77% and 6.02%, over, at an assumed 0.5 toggles a
       cycle on every net, on the single 50 um bump array
     - fail: shift 1.24% and 1.22%, func 5.02% and 5.05%, on the old
       offset arrays
   * - floorplan and its bad case
     - pass (13 s)
     - pass
   * - reset X simulation, shift simulation, chain walk
     - pass (1,159 s): 0 misses; every chain shifts; 16 chains of 4,503
       to 4,504 flops
     - pass, 16 chains of 4,486 to 4,487 flops
   * - shift stagger
     - pass (589 s): gaps at SS 1,100.8, 1,155.7 and 1,110.3 ps after
       partitions 0 to 2 and 1,273.5 ps after partition 3, and 4,502.6 ps
       from the top to partition 0 of the next period; at FF 1,145.4 ps or
       more; each partition clocks its registers within 121 ps at SS
     - fail: 801.9 ps after partition 0 at SS
   * - clock slew
     - pass (2,147 s): no mode's SDC limits clock-path transition, so
       nothing is judged; worst read 275.7 ps at SS, 266.8 ps at FF
       (wire10370/A)
     - pass, worst 362.1 ps at SS
   * - flat timing
     - fail: see below
     - fail
   * - bad cases of the sign-off checks
     - pass: each check rejects its bad input
     - pass
   * - bad netlists for the simulations and chain walk
     - pass: each bad input is rejected
     - pass

Flat timing of the routed top with the four partitions' netlists and
parasitics::

    corner  mode      setup WNS   setup TNS  fails    hold WNS    hold TNS  fails  result
    ss      func           -2.3        -5.7      3        20.9         0.0      0  missed setup
    ss      shift         296.3         0.0      0       -16.4       -20.8      6  missed hold
    ss      capture      1433.4         0.0      0        16.3         0.0      0  met
    ff      func          294.6         0.0      0       -13.9      -130.1     19  missed hold
    ff      shift         682.8         0.0      0       -50.2     -7026.7    382  missed hold
    ff      capture      1572.9         0.0      0       -43.5     -1551.8    167  missed hold
    (ps; WNS and TNS over all path groups)

The failing endpoints were not read one by one in this run; sign-off's
timing (r91) reads its worst hold paths from input ports in the same
modes. The stagger now passes: the shift clock pins above each
partition's clock mux (0d19739) and the partition's gate buffers (r66)
are both in this layout.
