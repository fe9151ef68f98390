r17: top clock tree on the r14 partition's tree-stage views
============================================================

Run r17 took the top through floorplan, placement, scan stitching and its
clock tree on the views of the r14 partition written after its tree
(``PARTITION_VIEWS=cts``, each corner in a session of its own), flow of
commit 4bfbbc7, four threads. The partition's SS view gives an insertion
delay of 372.1 ps (436.0 ps with the r09 tree).

    scan_stitch: 6701 scan flops, 16 segments, 4 partitions
    scan_stitch: chain 0: 419 own, 4068 partition, 4487 total
    cts: free registers' mean arrival 692.0 ps
    cts: 55 clock gates moved up the tree
    cts: partition insertion delay 372.1 ps, target 319.9 ps
    cts: partition clock muxes hung at 236.7 to 278.1 ps, 65 to 405 um away
    cts before repair: corner ss setup WNS -365.5 ps, hold WNS -155.6 ps
    [INFO RSZ-0032] Inserted 5468 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    cts: corner ss setup WNS 11.1 ps, TNS 0.0 ps, hold WNS -63.5 ps
    cts: corner ff setup WNS 215.9 ps, TNS 0.0 ps, hold WNS -74.2 ps
    Design area 207750 um^2 87% utilization.

With the scan inputs out of the flow's setup timing, setup is met after the
tree; hold repair left 63.5 ps at SS and 74.2 ps at FF, within its 20%
budget this time (5,468 buffers against 8,921 in r16). Its global route was
stopped at the start to keep memory for the partition's detailed routing
(which was at 34 GB); the top's run to GDS takes the routed partition's
views.
