r82: the partition built again on a new machine
===============================================

The machine that held every earlier layout was replaced, and its build
folder with it. Run r82 is ``make THREADS=8 partition-final`` on 880cb4a
(the partition's inputs are unchanged since 1f6ae6e), from an empty build
folder, to show that the partition rebuilds from the committed files and
to give the top its views again.

Every stage so far gave the figures of the earlier runs on the same inputs,
so the flow repeats exactly at eight threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - r82
     - Earlier run
     - Time
   * - synthesis to placement
     - 133,405 cells placed, 3,242 SLVT (2.4%), 53% utilization
     - r60 b: 133,405 cells
     - placement 861 s
   * - tree
     - 469 delay cells mend hold; setup -41.6 ps at SS, hold +24.3 ps at SS
       and +5.5 ps at FF
     - r66
     - 2,015 s
   * - global route
     - no overflow; setup -5.7 ps (TNS -0.05 ns) at SS after repair, hold
       +22.1 ps at SS and -6.1 ps at FF
     - r66: the same
     - 2,039 s
   * - detailed route
     - 0 violations after 12 passes (35,536, 5,648, 4,103 and 333 after
       passes 0 to 3); 712,678 um of wire, 1,428,351 vias; peak 43.8 GB
     - r73: the same passes, wire and vias
     - 1 h 59 min of routing (r73: 1 h 33 min), beside a CI dry run in
       the first two passes
   * - ECO
     - 36 slew buffers, 876 hold buffers (913 cells added, 2,067 nets
       changed); before repair setup -14.3 ps at SS and hold -22.6 ps at FF;
       the reroute ended with 0 violations after 8 passes, 713,336 um,
       1,434,278 vias, peak 44.2 GB; setup -17.2 ps (TNS -0.05 ns) at SS,
       hold +21.0 ps at SS and +9.9 ps at FF
     - r78: the same cells, wire and slacks
     - 7,020 s (reroute 1 h 39 min)
   * - threshold-voltage swaps, final, GDS, views
     - 459 cells to SLVT (share 7.83% to 8.13%); setup +10.2 ps at SS,
       hold +21.0 ps at SS and +9.9 ps at FF; 27,504 um² of cells, 57% of
       the core; the SS, TT and FF views, each in a session of its own
     - r78: the same
     - 104, 150, 12 and 172 s

The partition gave r78's figures at every stage, in the flow's timing.
r79's full sign-off ran on r78's files, not on r82's; sign-off on r82
is run r85. The top (r84) runs on r82's views.
