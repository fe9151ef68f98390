r25: top detailed route, extraction and GDS on the r20 views
============================================================

Run r25 took the r21 top (global route on the routed r20 partition's
views) through detailed routing, extraction and the GDS merge, flow of
commit 5a00924, six threads for routing and four after it. Each stage was
run with the command line that make gives it, in a checkout of that
commit, because the partition's ECO stamp was out of date after 1b2fe6a (a
change that copies the routed database instead of rewriting it) and make
would have rebuilt the partition's views and the whole top. The ECO stage
was left out (the routed database was copied on), to free the machine for
the partition's detailed routing (r26), so the top's setup and hold repair
on extracted parasitics did not run.

    errors by pass: 8406 732 424 67 33 33 30 30 29 ... 19 19 22 19 18 (and 18 to pass 64)
    Total wire length = 539409 um, total number of vias = 383333
    cpu time = 09:25:23, elapsed time = 01:48:23, peak = 16253.88 (MB)
    detail_route: 18 violations after the last pass
    final: corner ss setup WNS -678.8 ps, TNS -933.5 ps, hold WNS -134.4 ps
    final: corner ff setup WNS -277.1 ps, TNS -277.1 ps, hold WNS -131.5 ps
    Design area 207615 um^2 87% utilization.
    gds: wrote build/tabor_pba/final.gds

The 18 errors fall in two groups:

* Two M4 spacing errors at the stacked staging SRAMs (``read_data[0]`` of
  the upper SRAM of each stack against the lower one), the partition's r19
  error at the top. The top's stacks now stand 1.152 um apart, as the
  partition's do.
* Sixteen errors (four shorts) on M5 at the north edge of each partition,
  where the top's scan nets reach the partition's ``scan_in`` pins, which in
  the r20 partition sit on or beside its VDD and VSS straps. The partition
  pins are kept off the straps from r24 on.

The worst setup path of the final report is the flow's own timing of a scan
input into a chain's first register at the core clock (``scan_in[6]`` to a
weight register), which the flow's stages leave out and sign-off times in
shift mode. The hold misses are the r21 ones: the output FIFO's gated
registers clocked about 240 ps after the free ones.

Sign-off's logic group on this layout (three runs, while the partition
routed):

* size and structure pass (29,595 cells after synthesis).
* crossings failed first with 315 unlisted crossings in func mode, then in
  capture mode with the reset ports bypassing their synchronizers. The
  configuration now lists the four-phase requests and status levels
  (synchronizer), the resets, the held start and weight registers
  (qualified), the weight registers' scan path into a partition, and the
  test-mode reset bypass; crossings then passed, 11 of 11 items.
* equiv failed on the 16 partition ``scan_in`` pins, which the RTL ties
  low and the chains drive. With those pins held at 0 in the comparison, as
  the scan enable is, equiv passed (6 of 6 items).
* rtl fails: 2,185 of 6,738 registers' next states differ from the RTL
  (2,080 bits of the output FIFO's entries, 64 ``out_data`` bits, 21 bits
  of the token ingress buffer, and the egress FIFO count, credits, write
  pointer and two valid flags). One RTL register has no partner, the tile
  sequencer's query tag bit 3, which synthesis merged with
  ``query_beat_half``; it is listed as moved. Since equiv proves the final
  netlist equal to the synthesized one, the difference lies between
  synthesis and the RTL as the proof reads it, from free start states. The
  cause was not found in this pass; the bench on the synthesized top
  (gatesim) has not run.

The picture is drawn from the final DEF (cells and fillers in blue, the
partitions and staging SRAMs in orange).

.. image:: images/r25_tabor_pba_final.png
