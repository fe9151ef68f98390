r44: the top's ECO in phases, to GDS
=====================================

Run r44 is the first full run of the ECO stage as committed in f0c32c9 and
174e68e: the func repair, a hold repair on the shift SDC and one on the
capture SDC, each in an openroad session of its own, then the second slew
repair on global routes, every signal wire taken off, the whole design
routed again from its guides, fill, and the layout written before
extraction. It ran on the r35 top and the r26 partition views with
``make THREADS=8 top-final`` (commit 174e68e, SDC of cc8aa35), alone on the
machine for its routing.

The repair phases repeated r41's figures exactly (4,227 func hold buffers,
983 in shift, 905 in capture, 180 slew buffers). The router then needed 8
passes and 1 h 37 min (peak 18.3 GB):

    [INFO DRT-0199]   Number of violations = 12947.
    [INFO DRT-0199]   Number of violations = 1796.
    [INFO DRT-0199]   Number of violations = 1365.
    [INFO DRT-0199]   Number of violations = 54.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    eco: corner ss setup WNS -73.6 ps, TNS -1274.0 ps, hold WNS 30.0 ps
    eco: corner ff setup WNS 256.8 ps, TNS 0.0 ps, hold WNS -11.2 ps

.. list-table::
   :header-rows: 1

   * - after extraction, func mode
     - setup WNS (SS)
     - setup TNS (SS)
     - hold WNS (SS)
     - hold WNS (FF)
   * - r40 (func repair only)
     - -70.0 ps
     - -1.25 ns
     - +11.7 ps
     - -30.3 ps
   * - r44 (func, shift and capture repairs)
     - -73.6 ps
     - -1.27 ns
     - +30.0 ps
     - -11.2 ps

The scan modes' hold buffers cost func setup less after routing than on
global routes (r41: 48.8 ps there). The final stage read the same figures,
and the design area is 208,385 um2 (87% of the core). Sign-off of this
layout is r48, and the project's own checks r50.

.. image:: images/r44_tabor_pba_final.png
