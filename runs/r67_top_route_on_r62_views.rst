r67: the top routed on the r62 partition views, through its ECO to GDS
=====================================================================

Run r67 is ``make THREADS=8 top-final`` in the build that r64 left: its
floorplan, grid, placement, tree stage and global route (284b3d0, four
threads) on the r62 partition views. It started at 9cbee08. The stages
it ran (detailed route, ECO, final, GDS) read no file that changed up to
3900e9b; the tree-stage files of 2821f0c came in while it ran, and the top
sets none of their new settings. The partition's r66 trial ran beside the
detailed route.

Detailed route: seven passes, 0 violations, 1 h 21 min of routing
(16.5 GB peak).

    [INFO DRT-0199]   Number of violations = 9195.  1033.  671.  20.  6.  6.  0.
    Total wire length = 537970 um.
    Total number of vias = 404938.

ECO, the phased stage of 174e68e with the output-port buffers of 8df4070
(1 h 42 min in all):

    eco before repair: corner ss setup WNS 4.0 ps, TNS 0.0 ps, hold WNS -11.6 ps
    eco before repair: corner ff setup WNS 291.6 ps, TNS 0.0 ps, hold WNS -48.1 ps
    eco: 123 ports buffered
    [INFO RSZ-0038] Inserted 78 buffers in 80 nets.
    [INFO RSZ-0032] Inserted 2083 hold buffers.                  (func)
    [INFO RSZ-0032] Inserted 809 hold buffers.                   (shift, round 1)
    [INFO RSZ-0032] Inserted 129 hold buffers.                   (capture, round 1)
    eco before setup repair after scan hold round 1: corner ss setup WNS -112.1 ps
    eco after setup repair after scan hold round 1: corner ss setup WNS 11.8 ps
    [INFO RSZ-0032] Inserted 14 hold buffers.                    (shift, round 2)
    [INFO RSZ-0032] Inserted 8 hold buffers.                     (capture, round 2)
    eco after setup repair after scan hold round 2: corner ss setup WNS -12.4 ps, TNS -90.4 ps
    [INFO RSZ-0038] Inserted 104 buffers in 62 nets.             (second slew repair)
    [INFO DRT-0199]   Number of violations = 10711.  1661.  1278.  174.  40.  13.  4.  4.  0.
    eco: corner ss setup WNS 11.7 ps, TNS 0.0 ps, hold WNS 36.3 ps
    eco: corner ff setup WNS 268.9 ps, TNS 0.0 ps, hold WNS 9.5 ps

The whole design was routed again from its guides: nine passes, 0
violations, 1 h 33 min (18.9 GB peak), 546,910 um of wire and 429,945
vias. The final stage read the same func figures from its extraction,
and the design area is 208,137 um² (87% of the core; r44: 208,385 um²).

.. list-table::
   :header-rows: 1

   * - func, after extraction
     - setup WNS (SS)
     - hold WNS (SS)
     - hold WNS (FF)
   * - r44 (r26 views)
     - -73.6 ps (TNS -1.27 ns)
     - +30.0 ps
     - -11.2 ps
   * - r67 (r62 views)
     - +11.7 ps
     - +36.3 ps
     - +9.5 ps

This is the first routed top with the port-register clock taps of 704adbd,
the paired M9 grid and the output-port buffers of 8df4070, and the
setup phases after the scan-mode hold rounds (r47). In the flow's own
timing it meets setup and hold in func at SS and FF. The partition views
are r62's. The partition's next routing, with the gate buffers of
2821f0c, changes them, and the top then runs again from its floorplan.
Its sign-off is r69.

.. image:: images/r67_tabor_pba_final.png
