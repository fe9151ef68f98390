r46: clock buffers for the top's port registers
===============================================

In r42 the top's 239 port registers in the core clock (those that meet
the pair, token and out ports through logic alone) spread over 188 ps at
SS, and 67 of them were more than 62.5 ps from their mean, all of them
egress registers late or early. Setup from out_ready into the early
out_data registers missed by 90.0 ps, partly through hold buffers that the
late ones needed on the shared path.

The clock tree stage now gives the port registers of each leaf net a
clock buffer (BUFx8) of their own at their centroid, and hangs its input
on the ungated tree net whose arrival meets the free registers' mean less
the buffer's subtree, within the 400 um that the clock gates may reach
(flow/cts.tcl). The long wires to the hung buffers are then repaired with
those of the moved gates. Two trials ran the tree and global-route stages
on the r35 placement in scratch folders, four threads, beside r44's
routing: the first moved only registers more than 30 ps from the mean,
the second every port register.

Arrivals were read at SS with placement estimates and M5 clock wires,
after the stage, on the same netlist walk as the stage's:

.. list-table::
   :header-rows: 1

   * - run
     - groups
     - port registers at global route
     - over 62.5 ps from their mean
     - setup WNS after repair (SS)
     - hold WNS (SS, FF)
   * - r35 (no port buffers)
     - none
     - 752.6 to 948.6 ps, mean 830.5
     - 76
     - +5.4 ps
     - -38.8, -81.9 ps
   * - registers over 30 ps
     - 42 (231 registers)
     - 752.6 to 881.6 ps, mean 838.7
     - 8
     - +8.2 ps
     - -50.8, -86.3 ps
   * - every port register
     - 45 (239 registers)
     - 783.9 to 881.6 ps, mean 837.9
     - 0
     - +7.9 ps
     - -42.5, -86.3 ps

The hung buffers came out about 190 ps later than their targets: the wire
to a net 330 to 400 um away costs more than the 0.2 ps a micrometre that
the stage counts, as it did for the clock gates (r31, r32). Since every
port register took the same path, they still landed together. The eight
registers that the first trial left alone stayed at 747 to 753 ps, so the
stage takes every port register.

The tree stage's hold repair reported 6,387 buffers against 138, with the
same design area after the stage (207,814 against 207,819 um2), and hold
after it was -61.0 ps at SS as before (-58.0 ps). The cost in hold and
setup after routing is not known until the top is routed again with it.
The stage now also reports the port registers' spread after legalization.
Run r49 tried two other targets for the buffers on a new placement, and
kept this one.
