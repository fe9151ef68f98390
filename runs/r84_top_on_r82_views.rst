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

Detailed route
--------------

Seven passes end with 0 violations (10,787, 1,400, 924, 34, 5, 5, 0) after
6,707 s, beside the partition's sign-off r85 and the trials above: 527,425 um
of wire and 415,526 vias, 17.8 GB peak.

ECO: the reroute does not converge
----------------------------------

The ECO (hold margin 25 ps, the top's setting since 03fcbc4) starts from
setup +59.0 ps at SS and hold -40.7 ps at SS and -63.9 ps at FF on the
extraction of the routed layout. Its phases add, from its log::

    121 ports buffered; func: 192 slew buffers, 7,384 hold buffers
    shift round 1: 2,253 hold buffers     capture round 1: 1,311
    func setup after round 1: -514.8 -> -25.1 ps at SS (GR estimate)
    shift round 2: 31                     capture round 2: 54
    func setup after round 2: +12.6 ps at SS; FF func hold -18.9 ps (GR estimate)
    second slew repair: 391 buffers

The full reroute then starts at 21,166 violations, twice the first detailed
route's 10,787, falls to 171 after the 17th pass and rises to 535 in the
18th, after 3 h 17 min. The log stops at the start of the 18th pass, where
the run was ended from outside, and no layout came of it.

A probe on the ECO's database (scratch, a 20 um grid of cell area over the
free area of each bin, and a count of the repair's hold buffers by the pin
that they end on) shows where the cells went. The top has 21,845 hold
buffers (BUFx2 RVT, which the repair chose over the delay cells): 9,079
from the tree stage and about 11,000 from the ECO. They end on scan data
inputs above all (u_egress 2,085, u_tile_sequencer 769, u_token_ingress
330, u_apb_registers 303, each bus stage about 230), most in chains of
several buffers. The bins that hold the output FIFO at the east edge and
the ingress and tile sequencer at the west edge reach 89 to 91% of their
free area, with up to 1,598 hold buffers in one 20 x 20 um bin.

The func repair's count falls with the margin: the same phase puts in 7,384
hold buffers at 25 ps, 5,184 at 20 ps and 2,460 at 15 ps (the first phase
of runs r89 and r90 on r84's routed layout), so about 5,000 of the cells
serve endpoints whose hold slack lies between 15 and 25 ps on the flow's
own extraction: the 25 ps margin buys 10 ps of sign-off safety with cells
that the router cannot fit. Runs r89 and r90 rerun the ECO at 15 and 20 ps.
