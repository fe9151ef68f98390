r24: partition tree and global route with the r23 cuts
======================================================

Run r24 rebuilt the partition from its floorplan with the flow of commit
91258d5: stacked macros 1.152 um apart, north and south pins kept off the
M5 straps, the r23 layer cuts (0.3, 0.2, 0.1, 0.1) with the critical nets
routed first, and repair of design rules and setup at global route. The
synthesized netlist is that of r20. Six threads for the tree and global
route.

    floorplan: core 160.704 x 300.240 um, die 162.432 x 301.320 um
    place: 134049 cells, 3754 SLVT (2.8%), setup -9.9 ps
    cts: 84 clock gates moved up the tree
    [INFO RSZ-0032] Inserted 16133 hold buffers.
    cts: corner ss setup WNS -28.7 ps, TNS -661.5 ps, hold WNS -30.3 ps
    cts: corner ff setup WNS 150.1 ps, TNS 0.0 ps, hold WNS -49.8 ps
    Design area 27734 um^2 57% utilization.
    global_route: overflow 0  (12 extra iterations)
    global route before repair: corner ss setup WNS -234.9 ps, TNS -55144.4 ps, hold WNS -51.3 ps
    [INFO RSZ-0038] Inserted 417 buffers in 205 nets.
    [INFO RSZ-0045] Inserted 524 buffers, 2 to split loads.
    [INFO RSZ-0051] Resized 2923 instances: 380 up, 0 up match, 0 down, 2543 VT
    global route: corner ss setup WNS -76.6 ps, TNS -5281.5 ps, hold WNS -37.2 ps
    global route: corner ff setup WNS 187.9 ps, TNS 0.0 ps, hold WNS -57.4 ps

.. list-table::
   :header-rows: 1

   * - At global route
     - r15 (old cuts, no repair)
     - r24
   * - Setup WNS at SS (ps)
     - -735.0
     - -76.6
   * - Setup TNS at SS (ns)
     - -297.0
     - -5.3
   * - Hold at SS / FF (ps)
     - -26.7 / -50.6
     - -37.2 / -57.4
   * - Extra router iterations
     - 26
     - 12
   * - Routed wire (um)
     - 1,094,214
     - 1,042,641

The layer cuts did most of the work (-234.9 ps before repair against
-735.0 ps). The repair took 40 minutes, mostly the setup pass over 1,677
endpoints, and left 327 of them failing. The worst path starts at a
product-tree register in the bias projector's head 1 and has a placement
buffer with 192 ps of delay on a long net. Hold is a little worse than
after the tree, since the setup repair swapped 2,543 cells to a faster
threshold and hold was not repaired at global route.

The guide demand map (M2 to M5, drawn as in r23):

.. image:: images/r24_pba_partition_guide_demand.png
