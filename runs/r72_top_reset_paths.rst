r72: rst_n's paths and the shift clock pins on the routed r67 top
==================================================================

Run r72 read the routed r67 top (final.odb, on the r62 partition views)
with the flow's own extraction (final.spef) in one OpenSTA session a mode,
shift and then capture, with runs/r72_top_reset_paths.tcl. It reports the
hold and setup paths from rst_n at SS and FF, and where the partitions'
clock muxes and the shift clock pins stand. Sign-off's own report of r69
is quoted where it is named. It ran while the partition's detailed route
held most of the machine's memory, two threads.

Why the rst_n net carries hold buffers
--------------------------------------

Between the rst_n port and both the reset synchronizer's first stage and
the synchronizer's test bypass (the path into the partitions) stand 11
hold buffers (BUFx2) and the ECO's port buffer. At SS in shift they take
346.4 ps. The worst hold path from rst_n, in every mode and corner, ends
at the synchronizer's first stage:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Hold slack at u_core_reset_synchronizer.stage1
   * - shift, SS
     - +215.8 ps (input at the reference register's 581.4 ps, the stage's
       clock at 725.7 ps)
   * - shift, FF
     - +67.1 ps
   * - capture, SS
     - +309.1 ps
   * - capture, FF
     - +126.0 ps

The next endpoints, bus-stage and return-stage registers reset through the
bypass, have 61 ps or more beyond these. The shift setup from rst_n into
partition 0's rst_n pin reads +31.7 ps at SS here and -39.6 ps in
sign-off (r69); the path runs from the top's shift edge at 5 ns plus the
4 ns budget to partition 0's next edge at 10 ns.

In shift mode scan_enable selects every flop's scan input, so no register
takes rst_n or presetn there. 0d19739 holds both at 1 in the shift SDC, and
doc/test.rst asks the tester to hold them high during shift. Capture
leaves them free, and its hold repair alone then sets the delay on the
rst_n net.

Shift clock pins
----------------

.. list-table::
   :header-rows: 1

   * - Object
     - Place (um)
   * - u_partition0 to u_partition3
     - x = 44.928, 219.024, 393.120, 567.216
   * - each partition's clock mux (AO22x2)
     - 2.700 um west of its partition, y = 218.970
   * - scan_clk0 to scan_clk3
     - x = 731.856, 730.800, 730.896, 730.992 on the north edge
   * - clk, rst_n
     - west edge, y = 174.768 and 177.264

All four shift clock pins stood above the east strip, so scan_clk0
crossed the die: in r69's shift report at SS its path ran through six
BUFx16f wire buffers and the mux to partition 0's clock pin at 563.4 ps.
That is the order of the partitions' earliest shift arrivals in r71
(776.4, 579.3, 532.3 and 420.9 ps). 0d19739 puts each pin on the north
edge over the channel west of its partition, within 4.5 um west of the
partition and clear of the 1.08 um halo, above its mux. It has not been
laid out yet.
