r30 to r35: top clock tree on the r26 partition views
=====================================================

Runs r30 to r34 took the top through floorplan, placement, scan stitching
and its clock tree on the r26 views of the routed partition (LEF, and SS,
TT and FF Liberty, each corner written in a session of its own), six
threads, in a build folder of their own whose partition folder held only
those views and the partition's chain report (make with the partition's
view stamp taken as up to date, ``-o``). Floorplan, power grid and
placement ran once, from the top synthesis of commit 15615d7; each trial
changed one setting of the tree stage and reran it. Figures are the tree
stage's own, with parasitics estimated from placement.

The floorplan and placement:

    floorplan: die 774.900 x 309.960 um, partitions 162.432 x 301.320 um, channels 11.664 um
    place: 30382 cells, 0 SLVT (0.0%)
    Design area 206446 um^2 86% utilization.
    worst slack min -8.0

The tree trials (free registers' mean arrival 643.8 ps in r30 to r33):

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Before repair, SS setup / SS hold / FF hold (ps)
     - After repair, SS setup / SS hold / FF hold (ps)
     - Hold buffers
   * - r30
     - gate reach 120 um, wire 0.2 ps/um
     - -321.1 / -239.0 / -205.0
     - 3.2 / -147.8 / -165.4
     - 8,901 (RSZ-0060, budget reached)
   * - r31
     - gate reach 400 um, wire 0.2 ps/um
     - -293.4 / -154.0 / -139.3
     - -0.7 / -58.0 / -72.0
     - 138 (RSZ-0064, not all within margin)
   * - r32
     - gate reach 400 um, wire 0.5 ps/um
     - -243.2 / -245.7 / -198.8
     - -28.5 / -81.9 / -121.1
     - 66 (RSZ-0064)
   * - r33
     - gate reach 120 um, wire 0.5 ps/um, gates may tap a net at its
       tree buffers' inputs
     - -354.6 / -383.9 / -304.3
     - -3.0 / -281.2 / -266.0
     - 1,560 (RSZ-0064)
   * - r34
     - as r33, with insertion delay (the tree builder's default)
     - -355.6 / -255.0 / -204.4
     - stopped during repair
     - n/a

What the reports showed:

- r30: the output FIFO's 32 clock gates found only leaf nets within
  120 um, the best at 680.8 ps against targets near 532 ps. The worst hold
  path ended on a FIFO entry's scan input.
- r31: within 400 um the gates reached a level-4 net estimated at
  484.2 ps, 386 um away. Its buffered wire cost 204 ps in three buffers
  (0.53 ps a micrometre, against the 0.2 counted), so the FIFO's registers
  were clocked at 897 ps against 717 ps for the free register that launched
  the worst hold path (scan_in[14] into a FIFO entry's scan input).
- r32: counted at 0.5 ps a micrometre, the gates went to a level-1 net at
  280.4 ps, 397 um away, and hold was worse.
- r33: tapped at tree buffers within 120 um, the 32 gates still landed on
  one leaf net, which they slowed until the gates' own delay was 267.8 ps.
- r34: with insertion delay, the free registers' mean arrival rose to
  845.9 ps and the partitions' clock muxes hung between 264.0 and 432.2 ps
  against a target of 456.6 ps. It was stopped.

The tap option was taken out of the tree stage again, and r35 runs with
the r31 settings (gate reach 400 um, 0.2 ps a micrometre, no insertion
delay) on to global and detailed routing. The FIFO's lateness stays for
the ECO's hold repair; a buffer of its own for the FIFO's gates, hung on a
middle level near the egress, is the likely cure and was not tried.
