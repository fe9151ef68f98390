r76: the top to global route with the shift clock pins above their partitions
=============================================================================

Run r76 continued r75's scratch floorplan (2ff6909, the r62 partition views)
through the grid, placement, tree stage and global route, four threads, by
running each stage's script in turn, and then read the shift clocks with
runs/r76_top_shift_clock_pins.tcl, one corner a session, on global-route
estimates. It judges 0d19739 (pins, resets, port reference) before
routing; nothing after global route ran.

Shift clock arrival at each partition's clock pin, from its domain's edge
(partition p's edge at 1.25p ns is taken off):

.. list-table::
   :header-rows: 1

   * - Pin
     - SS early / late (ps)
     - FF early / late (ps)
   * - u_partition0/clk
     - 139.0 / 156.3
     - 73.5 / 83.1
   * - u_partition1/clk
     - 139.3 / 156.6
     - 73.7 / 83.4
   * - u_partition2/clk
     - 133.3 / 149.8
     - 66.2 / 74.9
   * - u_partition3/clk
     - 133.1 / 149.6
     - 66.1 / 74.7

The four agree within 6.2 ps at SS. On r67, with the pins above the east
strip, partition 0's pin was reached at 563.4 ps at SS (r69's report), and
the partitions' earliest register arrivals spread from 776.4 to 420.9 ps
(r71). The top's own registers take shift_clk_top from 5,546.9 to
5,918.5 ps at SS and from 5,373.2 to 5,617.0 ps at FF.

A stagger estimate, not the check: with r71's partition window on the r62
tree (251 ps at SS, of which about 28 ps was the top's early-to-late
spread at the pin, against about 17 ps here), each gap between partitions
would be about 1,250 - 240 = 1,010 ps at SS, just over the 1 ns. The gap
after partition 3 would be about 5,546.9 - (3,750 + 149.6 + 464.0) =
1,183 ps, where 464.0 ps is r71's latest partition register less its pin
arrival. The stagger check itself needs the routed levels.

The same run's other figures, in the flow's logs: the tree stage left the
239 port registers from 773.8 to 823.0 ps against an all-register mean of
776.8 ps (-3.0 to +46.2 ps; sign-off allows 62.5 ps), with 8,860 hold
buffers. Global route had no overflow; after its repair setup is +11.6 ps
at SS, and hold -1.2 ps at SS and -37.6 ps at FF, which the ECO repairs.

The scratch placement (place.def, drawn by flow/image.py with the r62
partition LEF) keeps the top's cells in the strips and channels:

.. image:: images/r76_tabor_pba_place.png
