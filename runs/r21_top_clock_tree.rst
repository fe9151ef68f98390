r21: top placement and clock tree on the routed partition's views
=================================================================

Run r21 took the top through floorplan, placement, scan stitching and its
clock tree on the r20 views of the routed partition (LEF, and SS, TT and FF
Liberty, each corner in a session of its own), flow of commit 2785460, four
threads, beside the partition's sign-off runs and a CI dry run.

    cts: free registers' mean arrival 691.4 ps
    cts: 55 clock gates moved up the tree
    cts: partition insertion delay 404.5 ps, target 286.9 ps
    cts: partition clock muxes hung at 218.6 to 279.7 ps, 61 to 400 um away
    cts before repair: corner ss setup WNS -261.4 ps, hold WNS -225.1 ps
    [INFO RSZ-0032] Inserted 8921 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    cts: corner ss setup WNS -58.3 ps, TNS -242.8 ps, hold WNS -123.4 ps
    cts: corner ff setup WNS 141.8 ps, TNS 0.0 ps, hold WNS -103.7 ps
    Design area 207538 um^2 87% utilization.

Against r17 on the tree-stage views, hold before repair went from -155.6 to
-225.1 ps at SS, and repair ran out of its 20% budget again. The routed
partition's views differ from the tree-stage ones (insertion delay 404.5
against 372.1 ps), as the sign-off command's closing notes (asap7, at 20,000
cells and more) describe for a top balanced to tree-stage views. The top's global
route followed (730 s, repair of slew and setup at global route):

    global_route: overflow 0
    global route: corner ss setup WNS 7.2 ps, TNS 0.0 ps, hold WNS -149.5 ps
    global route: corner ff setup WNS 278.0 ps, TNS 0.0 ps, hold WNS -144.2 ps

Setup is met at the top with global-route parasitics; hold is not, since
hold rests on the repair after the tree, which ran out of buffers. Detailed
routing, the ECO, GDS and the top's sign-off are open.

The picture is drawn from a DEF written from the top's global-route
database (cells in blue, the four partitions and the staging SRAMs in
orange): the strips and the bus stages in the channels.

.. image:: images/r21_tabor_pba_global_route.png
