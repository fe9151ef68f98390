r40: the top's ECO, routed again from its guides
================================================

Run r40 ran the ECO stage of commit ebdca96 on the r35 top (routed on the
r26 partition views), eight threads, then extraction and GDS. The repair
is r39's, with the hold delay cells kept for the hold step, and a second
slew repair on global routes with test_mode and scan_clock_select freed
from case analysis. Every signal wire was then taken off and the whole
design routed again from its guides.

    eco before repair: corner ss setup WNS 65.9 ps, TNS 0.0 ps, hold WNS -116.6 ps
    eco before repair: corner ff setup WNS 338.2 ps, TNS 0.0 ps, hold WNS -118.2 ps
    [INFO RSZ-0038] Inserted 99 buffers in 93 nets.
    [INFO RSZ-0046] Found 3407 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4227 hold buffers.
    eco: 45690 unchanged cells locked, 4379 cells added
    [INFO RSZ-0034] Found 103 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 180 buffers in 103 nets.
    eco: 50071 unchanged cells locked, 180 cells added
    Number of violations = 11894, 1408, 1041, 23, 7, 7, 0
    Total number of vias = 438117.
    eco: detailed route after 5715 s
    eco: corner ss setup WNS -70.0 ps, TNS -1249.0 ps, hold WNS 11.7 ps
    eco: corner ff setup WNS 259.0 ps, TNS 0.0 ps, hold WNS -30.3 ps

The second slew repair found the 103 nets that the first could not see.
Detailed routing took 1 h 30 min (17.9 GB peak) beside the r41 ECO.

.. list-table::
   :header-rows: 1

   * - Figure (flow's timing, SS unless named)
     - r35, no ECO
     - r39, first ECO routed
     - r40
   * - setup WNS
     - +65.9 ps
     - -131.5 ps
     - -70.0 ps
   * - setup TNS
     - 0
     - -3,331.2 ps
     - -1,249.0 ps
   * - hold WNS at SS and FF
     - -116.6 and -118.2 ps
     - -14.5 and -27.9 ps
     - +11.7 and -30.3 ps
   * - router violations after the last pass
     - 0
     - 0
     - 0

Setup now misses on the stream ports. The worst path runs from out_ready
(560 ps input delay) to the out_data registers through eleven hold
buffers, four of them added by this ECO: the input's 0 ps minimum delay
and the late out_data clocks (856 ps against the 708.6 ps mean) need the
delay for hold, and the extraction that the repair read had no wire on
the new nets, so the setup margin it left was not there after routing.

The final stage's report also showed the scan inputs into the two APB
registers that begin chains missing their new 5,250 ps bound by 289.3 ps,
since their input delay counts from core_clk's mean register arrival. The
func SDC now bounds them at 6,500 ps without clock latency (commit
cc8aa35); the flow's timing is the same, because it cuts every scan
input's setup path, so the stamps of floorplan to ECO were written again
by hand and extraction and GDS were run again.

    final: corner ss setup WNS -70.0 ps, TNS -1249.0 ps, hold WNS 11.7 ps
    final: corner ff setup WNS 259.0 ps, TNS 0.0 ps, hold WNS -30.3 ps
    Design area 208247 um^2 87% utilization.

.. image:: images/r40_tabor_pba_final.png

Sign-off of this layout (r42) found what the router's own check did not:
19,481 minimum-area errors on M2, more on M3 to M6, and corner-spacing
errors on M2 to M6, with one M2 wire missing from the GDS. The ECO stage
extracted the design before writing its database, and extraction drops
the router's patches; the final stage already writes first. The stage of
commit f0c32c9 writes before it extracts. This layout was not routed
again.

Not rerun: after the func SDC changes of ebdca96 and cc8aa35, and the
partition's ECO settings of f0c32c9 (whose repairs are off, so its stage
copies the routed database as before), the stamps of the partition's ECO
to views and of the top's floorplan to ECO were written again by hand
rather than rerun. The routing ran beside r41 and a CI dry run.
