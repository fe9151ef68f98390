r84: the top on the rebuilt partition's views
=============================================

Run r84 is ``make THREADS=8 top-final`` on 6c1260e: the top level from
synthesis to GDS on the views of the partition of r82, with the RTL of
4aa8153 (the core copies the weight word and address when it sees a
commit; STATUS forms BUSY and DONE from one view of the core's levels) and
the single 50 um bump array of 55c9176. It is the first layout of the top
on either change.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis, floorplan, grid
     - 28,740 instances at the floorplan; 48 VDD and 48 VSS bumps on one
       50 um array (16 columns, 6 rows)
     - 14, 6 and 9 s
   * - placement
     - 31,434 cells, 10 SLVT; setup -35.3 ps at SS in the placement
       estimate; 87% of the core
     - 228 s
   * - tree
     - 1,879 delay cells mend hold; setup -9.9 ps at SS, hold +29.9 ps at
       SS and +6.3 ps at FF; the partitions' clock muxes hung for a target
       of 377.3 ps (insertion delay of the r82 view 301.4 ps); port
       registers 759.2 to 853.9 ps against an all-register mean of
       783.6 ps, that is -24.4 to +70.3 ps (limit 62.5 ps)
     - 316 s
   * - global route
     - no overflow; before repair setup -50.5 ps (TNS -1.08 ns) at SS,
       after it +6.1 ps; hold -43.3 ps at SS and -54.1 ps at FF, left to
       the ECO
     - 550 s

Port registers after the tree
-----------------------------

runs/r84_port_groups.tcl lists each port clock buffer's registers on the
tree stage's database. The 20 groups at the east edge (out_data, the credit
counter, the output FIFO's pointers and the egress counters) sit +53.9 to
+74.7 ps after the mean of all 6,973 register clock pins (783.1 ps); the 20
groups at the west edge (token and pair ingress, tile sequencer, error
registers) sit -28.8 to -0.2 ps. Every east buffer hangs on one leaf net,
clknet_leaf_174_clk: its driver's output arrives at 784.4 ps and the
buffers' inputs at 795.2 to 808.3 ps, with 20 of them on the net.

The tree stage's log shows why. After the first pass, each of the 20 east
buffers picks the earliest tap within its 60 um reach on its own, and they
all pick the same one, a leaf net at about 741 ps unloaded; their 20 inputs
then make it late, so the next pass moves all of them to the next leaf
(clknet_leaf_180_clk at 745.6 ps) and back, and the passes end at -8.9 to
+88.8 ps of the pass's reference. runs/r84_port_taps.tcl lists the taps:
the earlier ones within reach (687 to 733 ps) lie on nets that the tree's
own wire repair made (net10350 behind wire10350, and the like), and the
port buffers take only nets named clknet*, so those are never offered.

Two trials on copies of r84's placement changed only the reach
(port_buffer_reach_um, a top setting): at 100 um the port registers ended
-21.8 to +172.0 ps of the all-register mean, at 160 um -14.4 to +147.3 ps
(scratch, stopped after the tree's port report). Both are worse, so the
reach stays at 60 um. The cure lies in the shared tree-stage procedures
(the hang should count the load that it adds, spread the buffers over the
taps, and offer every net of the ungated tree whatever its name); a change
there reruns the partition from its tree stage, about six and a half
hours, so it is not made in this run and stays an open item.

Detailed route and the later stages
-----------------------------------

Under way when this record was first written.
