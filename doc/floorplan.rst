Floorplan
=========

The block is a 2.5:1 rectangle, long side west to east, holding a west
strip, the four partitions in one row with a channel between each pair, and
an east strip. Data flows west to east: the broadcast bus enters the
partitions on their west edges and the output bus leaves them on their east
edges. The sizes below follow from trial synthesis (runs/r01_trial_synthesis.rst)
and are computed by the flow scripts, so they follow the netlist.

Partition
---------

The partition's core is sized for 53% utilization once placement has added
its buffers and the scan flops have replaced the plain ones:

    core area = (cell area x 1.14 + macro area) / 0.53

The factor 1.14 is the growth from buffering, repair and scan that the flow
allows between synthesis and placement. The macros are eight 256x64 SRAMs
(16.72 x 42.0 um each) and one 64x256 SRAM (33.25 x 46.8 um), 7,174 um² in
all.

The height is not free. The top's outline must be 2.5 times as wide as it is
tall, and it holds four partitions, three channels of 11.664 um and two
strips of about 45 um, so the partition height h and width w must satisfy

    2.5 x (h + 2 x 4.32) = 4w + 3 x 11.664 + 2 x 45

with w x h the core area above (4.32 um is the margin between a partition
and the top's edge). flow/pba_partition_floorplan.tcl solves this and rounds
h to the 2.16 um row pair and w to the placement grid. For the netlist of run
r06 (16,628 um² of cells after synthesis) the core is 160.7 x 300.2 um and
the die 162.4 x 301.3 um.

The four K and V SRAMs stand in two pairs along the west edge, one pair at
each end, and the broadcast bus pins enter between them. The weight SRAM sits
between the two bias SRAMs in a middle column whose pin edge is at 35% of the
core width, facing west to the projector's heads and the score unit, which
placement puts west of it. The two accumulator SRAMs stand centred on the east
edge beside the merge and the output pins. The fakeram pins are on the
macro's left edge, so the west column is mirrored (MY) to face its pins east,
and the middle column and the accumulators keep R0 to face west. Each macro
has a 1.08 um keep-out, widened to 4.32 um on its pin edge to leave room for
about five hold buffers on each input. Macros stacked in the west and east
columns stand 1.152 um apart (24 M4 tracks), because the lowest read_data pin
of an abutted upper macro has its M4 access against the lower macro's edge,
which left five spacing errors after detailed routing (r19). The macros of
the middle column stand 8.64 um apart: above M4 a partition has only M5,
which is vertical, so a net can cross an SRAM column west to east only on M2
or M4 through a gap or round its ends.

Up to r56 the middle column faced east (MY) with its pin edge at 56% of the
width and its macros 1.152 um apart. Placement put the projector's heads west
of it, so the weight bits crossed the 133 um column round its ends: 126 nets
crossed it at placement, and at global route the worst path (a weight
register to its head's product tree) ran 368 um between cells against a
direct 132 um, with setup at -637.9 ps before repair (TNS -118.3 ns). Run r60
tried the column facing west (2 crossing nets at placement; -131.3 ps, TNS
-52.2 ns before repair) and facing west with the 8.64 um gaps (-66.0 ps, TNS
-31.9 ns), and the second is the floorplan now.

The scan pins stand on the north edge. The partition routes on M2 to M5 and
brings its supply pins out on M5.

At both levels the pins on the north and south edges are on M5, the layer
of the grid's vertical straps, which reach the die edge. The pin placer is
told to keep each pin two tracks clear of every strap pair, since a scan
pin placed on a VDD strap was an LVS short in r22. The floorplan check
fails a pin within 0.048 um of a strap on its layer.

Top
---

The die is 774.9 x 309.96 um (run r08), 2.5:1, set by the partition row:
four partitions of 162.43 x 301.32 um with 11.66 um channels, a 4.32 um
margin above and below, and the strips. The partitions stand at x = 44.93,
219.02, 393.12 and 567.22 um. The west strip (44.93 um) holds the two Q
staging SRAMs (mirrored to face east), the ingress, the tile sequencer and
the APB registers, with the APB pins on its north edge. The east strip
(45.25 um) holds the two gate staging SRAMs (R0, facing west) and the
egress. The bus register stages stand in the channels, since no top cell may
sit on a partition. The top routes on M1 to M7, and the broadcast and output
buses cross the partitions on M6 and M7.

Each partition's clock mux stands in the channel 2 um west of the
partition's clock pin. The flow moves it there after global placement,
because the tree builder leaves a net with one sink unbuffered and the
placer had pulled the muxes to the scan clock pins in the north-east corner.
Chain c ends in partition c/4, so the scan_out pins of chains 4p to 4p+3
stand on the north edge above partition p. Each shift clock pin scan_clkp
stands on the north edge above the channel west of partition p, over its
clock mux, so that the four shift clocks take alike wires to their
partitions; the stagger needs their arrivals to agree. On the r67 top, with
them above the east strip, the partitions' earliest shift clock arrivals at
SS were 776.4, 579.3, 532.3 and 420.9 ps (run r71). The other test pins
stand above the east strip.

Clock trees
-----------

Both levels build their trees with the same stage (flow/cts.tcl), in these
steps, each from a run:

* The tree is built without insertion-delay balancing. With it, the tree
  builder put the clock gates, SRAMs and, at the top, the partition clock
  muxes on a macro tree clocked early and padded the registers with delay
  buffers (r09: gates at 172 ps and registers at 430 ps; r14 top trial:
  7,101 delay buffers).
* The SRAMs' clock pins are off the clock net while the tree is built, and
  then go onto the nearest leaf net of the ungated register tree (r14).
* Each clock gate is moved up the tree by its own subtree's latency, to the
  ungated net within reach (40 um in the partition, 400 um at the top)
  whose arrival is nearest the free registers' mean arrival less that
  latency. Before repair this took the partition's hold misses from 8,493
  endpoints and -172.3 ns to 5,237 and -40.3 ns at SS (r14 trials). At the
  top, 40 um left the output FIFO's 32 gates on a leaf net 130 ps too late
  (r21), so the top reaches farther. The long wires to moved gates are
  buffered.
* In the partition, the moved gates of each tree net get a clock buffer
  of their own, hung where the gates' targets less the buffer's own delay
  fall, within 100 um, at the net's driver or at any buffer input on it
  (flow/cts_gates.tcl). Hung straight on the tree, up to 16 gates loaded
  one net, and the branch below the net that took 15 clocked the worst
  setup path's launch register of r62 116.8 ps after its capture
  register. In the tree stage's own estimate on r62's placement (r66),
  the free leaf nets' registers spread from -31.3 to +54.1 ps of their
  mean without the buffers and from -15.9 to +23.4 ps with them.
* At the top, each partition's clock mux comes off the tree while it is
  built, and is then hung on the ungated net whose arrival is nearest the
  top registers' mean arrival less the partition's insertion delay, which
  the partition's SS view gives as its max_clock_tree_path arc. The long
  wires that this leaves are buffered. The partitions' registers are then
  clocked with the top's. This step ran on the r09 tree-stage views (r16
  trial), the r14 tree-stage views (r17) and the routed r20 partition's
  views (r21); in r21 the top's hold repair ran out of its budget.
* At the top, the port registers of each leaf net (those that meet the
  pair, token and out ports through logic alone) get a clock buffer of
  their own, hung like a clock gate on the net whose arrival suits the
  free registers' mean. On the r35 placement this took the port
  registers' spread at global route from 196 ps to 98 ps, none of them
  more than 62.5 ps from their mean (r46). It has not yet been routed. On
  r53's placement the buffers landed up to 210 ps late once their wires
  were repaired, so the stage measures each group again on the repaired
  tree and hangs its buffer again by the miss, six passes in all (r55:
  port registers from 791.9 to 953.0 ps became 766.9 to 872.9 ps). The
  procedures are in flow/cts_ports.tcl; the partition's gate buffers use
  its tap list.
* After repair, the hold misses that repair leaves get a delay cell in
  front of each endpoint's data pin, one a round, while the endpoint's own
  setup slack allows (flow/corners.tcl). Repair undoes a buffer that
  raises its driver's slew, so its chains end short where the capture
  clock is late. At the partition this took r24's tree from -30.3 ps (SS)
  and -49.8 ps (FF) to +26.5 and +4.5 ps with 943 cells (r52). The
  partition, which has no ECO repair, also buffers its bare ports here.

The top's placement anchors the egress credit counter beside out_ready
while global placement runs (flow/place.tcl): without it the placer put
the counter 500 um from the port (r49), with it the counter stays there
and the out_ready paths reach the output FIFO instead (r53).

Power grid
----------

One array of bumps on a 50 um pitch covers the whole block, with VDD and VSS
alternating along every row and column, and feeds M9 and M8 straps. The top
steps down through M7 and M6 straps to the partitions' M5 supply pins and to
its own rows. The partition's own grid is M1 rails and M5 straps, with the
SRAMs joined on M4 and M5.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps at the top
     - Pitch of each net
   * - M9
     - bands of four 2.0 um straps, VDD and VSS in turn, 2.5 um apart
     - 50 um, one band under each column of bumps
   * - M8
     - 2.0 um
     - 6.25 um
   * - M7
     - 0.544 um
     - 10.8 um
   * - M6
     - 0.288 um
     - 10.8 um
   * - M5
     - 0.12 um, in the strips and channels
     - 2.976 um

M8 and M9 carry no signals, and the deck allows their straps 2 um at most.
M7 and M6 stay sparse, since the buses cross the partitions on them. The
array has 16 columns and 6 rows, centred on the die, so 48 bumps of each
net. Each bump has a 16 um pad over its column's band and feeds the two M9
straps of its net there. The power grid stage
lists the bumps (``build/tabor_pba/bumps.txt``), and ``make bump-sources``
writes them into the top's sign-off configuration as five feed points
along each M9 strap under the pad, so the drop that sign-off reports
includes the path from each bump. Run it again whenever the grid changes.
Run r45 compares the grids that were tried.

The requirement of 3% static drop at 1.25 times the larger workload is shared
out between the levels, since their drops add: 1.8% for the top and 0.6% for
a partition at the workload's own power (2.4% x 1.25 = 3%).
