r48: the top's sign-off in full on the phased ECO
=================================================

Run r48 is ``signoff run signoff/tabor_pba.toml -j 4 --record`` on the r44
layout with the r26 partition, from commit e25a739, whose configuration
feeds the grid at the bumps. It took 1 h 59 min, most of it in the deck
(6,679 s on 484 of the die's 2,418 windows) and the mutants (3,886 s).

    SIGNOFF FAIL tabor_pba (not signed off): 20 passed; failed: routing, drc, lvs; open: gatesim, ir, slack, clocks, electrical, levels

Routing, drc and lvs failed only on their own pending rows: nothing under
them failed any more ("nothing fails under the pending row ...: remove the
row"). The router's patches that r40's ECO dropped are in the layout now
that the stage writes its database before extraction, and the M2 wire that
was missing from r40's GDS is there. The three rows are removed, so a run
on this layout would read SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - item
     - r42 (r40 layout)
     - r48 (r44 layout)
   * - setup, func, SS
     - -90.0 ps, 47 endpoints
     - -95.6 ps, 51 endpoints (out_ready into out_data)
   * - hold, func, FF
     - -30.3 ps, 27 endpoints
     - -11.2 ps, 25 endpoints (output stage 1 into 2)
   * - hold, shift and capture, SS
     - -191.7 ps
     - met
   * - hold, shift and capture, FF
     - -137.8 ps
     - -11.2 ps (the func path)
   * - port-register skew, SS
     - 115.6 ps
     - 117.1 ps
   * - slew pins over 0.32 ns, SS
     - 120 (worst 0.469 ns)
     - 86 (worst 0.472 ns)
   * - unbuffered output ports
     - 17
     - 17
   * - routing, drc, lvs
     - fail (dropped patches)
     - pass
   * - IR drop, VDD and VSS
     - 2.99% and 2.80% (whole M9 straps fed)
     - 2.99% and 2.81% (fed at the bumps)
   * - power
     - 244.2 mW
     - 244.4 mW

Gatesim stayed open: the partition's own assertions fired from random
starts, as before. Levels stayed open, since the partition's run r27 says
FAIL and predates RTL changes. The figures that ``--record`` wrote are in
runs/signoff.csv.
