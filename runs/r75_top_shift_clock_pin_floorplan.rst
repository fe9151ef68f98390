r75: the top's floorplan stage with the shift clock pins above their partitions
===============================================================================

Run r75 ran the top's floorplan stage (flow/floorplan.tcl) of 2ff6909 alone,
in a scratch folder, on the build's synthesized top and the r62 partition
views, two threads, to see where 0d19739's pin groups put the shift clock
pins. Nothing after the floorplan ran.

.. list-table::
   :header-rows: 1

   * - Pin
     - x on the north edge (um)
     - Partition's west edge (um)
     - Offset
   * - scan_clk0
     - 43.824
     - 44.928
     - -1.104
   * - scan_clk1
     - 217.872
     - 219.024
     - -1.152
   * - scan_clk2
     - 388.656
     - 393.120
     - -4.464
   * - scan_clk3
     - 562.800
     - 567.216
     - -4.416

Each pin stands above the channel west of its partition, within the 4.5 um
span, where each clock mux stands 2.7 um west of its partition (r72). The
pins differ by up to 3.4 um in where they stand against their muxes,
beside a vertical run of about 91 um from the north edge to the muxes. The
other test pins (scan_enable, test_mode) stay above the east strip, and
pclk above the west strip. The stage passed (86% utilization).
