r26: partition detailed route, extraction, GDS and views on r24
===============================================================

Run r26 routed the r24 partition in detail and took it through the ECO
stage (no repair at the partition in this pass), extraction, the GDS merge
and the per-corner views, flow of commit 91258d5, eight threads:

    errors by pass: 37677 5904 4710 198 ... 0 (pass 7)
    Total wire length = 814107 um, total number of vias = 1481043
    cpu time = 13:10:58, elapsed time = 01:46:02, peak = 45593.79 (MB)
    detail_route: 0 violations after the last pass
    eco: no repairs at this level, routed design passed on
    final: corner ss setup WNS -80.9 ps, TNS -5214.9 ps, hold WNS -32.8 ps
    final: corner ff setup WNS 204.8 ps, TNS 0.0 ps, hold WNS -51.8 ps
    Design area 27893 um^2 58% utilization.
    views: wrote the ss, tt and ff views of the final partition

.. list-table::
   :header-rows: 1

   * - After extraction
     - r20
     - r26
   * - Router errors
     - 6
     - 0
   * - Setup WNS at SS (ps)
     - -689.2
     - -80.9
   * - Setup TNS at SS (ns)
     - -216.9
     - -5.2
   * - Hold at SS / FF (ps)
     - -17.4 / -49.2
     - -32.8 / -51.8
   * - Routed wire (um)
     - 832,839
     - 814,107
   * - SS view insertion delay, rise / fall (ps)
     - 404.5 / 421.9
     - 389.3 / 400.3

The stacked-macro gaps and the pins kept off the straps removed all six
r19 errors, and the router reached none by its seventh pass. Extraction
left setup within 5 ps of the global-route figure (-76.6 ps). The worst
setup paths are the r24 ones in the bias projector's head 1 (a product-tree
register into the beat sum). The worst hold paths at SS are a pv bank
group register into the next group's (-32.8 ps) and stream input ports into
their first registers (-30.0 ps); at FF, shift paths. The partition's
setup and hold repair after extraction (the ECO stage) is the next step;
the run kept the stage as a copy to leave time for sign-off.

The picture is drawn from the final DEF (cells and fillers in blue, SRAMs
in orange), with the 1.152 um gaps between the stacked SRAMs.

.. image:: images/r26_pba_partition_final.png
