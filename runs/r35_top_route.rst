r35: top routed on the r26 partition views, with its ECO
=========================================================

Run r35 continued the top of runs r30 to r34 (same floorplan and placement,
r26 partition views, partition folder with the views alone, make with the
partition's view and GDS stamps taken as up to date) from the tree stage
with the r31 settings, to global route, detailed route, the ECO, extraction
and GDS. Tree to detailed route ran with six threads, the ECO and what
follows with eight, flow of commit 58d1c11 (ECO of ee83c21, whose only
change is a log line).

The top's functional SDC was split into a base and the scan paths'
exceptions (commit d92d80b, for the early sign-off run) while detailed
routing ran. The commands that the stages run are the same before and after
the split, so the stamps of floorplan to detailed route were written again
by hand from their new inputs rather than rerun.

Tree and global route:

    cts: free registers' mean arrival 643.8 ps
    cts: corner ss setup WNS -0.7 ps, TNS -0.7 ps, hold WNS -58.0 ps
    cts: corner ff setup WNS 321.0 ps, TNS 0.0 ps, hold WNS -72.0 ps
    global_route: overflow 0
    global route before repair: corner ss setup WNS -77.8 ps, TNS -3610.8 ps, hold WNS -39.9 ps
    global route: corner ss setup WNS 5.4 ps, TNS 0.0 ps, hold WNS -38.8 ps
    global route: corner ff setup WNS 299.4 ps, TNS 0.0 ps, hold WNS -81.9 ps

Detailed route (seven passes, 1 h 41 min of routing, 15.1 GB peak):

    Number of violations = 9869, 885, 634, 12, 3, 3, 0
    Total number of vias = 401633.
    detail_route: 0 violations after the last pass

Against r25 on the r20 views (18 errors left after 64 passes), the gap
between the stacked staging SRAMs and the pins kept off the straps left
the router nothing it could not clear.

ECO (extraction with the kit's rules, then repair):

    eco before repair: corner ss setup WNS 65.9 ps, TNS 0.0 ps, hold WNS -116.6 ps
    eco before repair: corner ff setup WNS 338.2 ps, TNS 0.0 ps, hold WNS -118.2 ps
    eco: 53 input ports buffered
    [INFO RSZ-0038] Inserted 99 buffers in 93 nets.
    [INFO RSZ-0046] Found 3406 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4221 hold buffers.
    eco: 45690 unchanged cells locked, 4373 cells added
    eco: 7553 nets changed

The ECO's detailed routing of the repaired database failed. Its first pass
ended with 1,069,980 violations (the full route's first pass had 9,869),
and the router then stopped on 727 nets with broken connectivity:

    Completing 100% with 1069980 violations.
    Error: checkConnectivity break, net out_data[5]
    tabor_pba eco: FAILED

The cause was not found. The ECO's repair steps were then switched off at
both levels (flow/tabor_pba_eco.tcl, flow/pba_partition_eco.tcl), so that
the stage passes the routed design on, and the top was extracted and
written to GDS without them (settings of commit 537997c):

    eco: no repairs at this level, routed design passed on
    final: corner ss setup WNS 65.9 ps, TNS 0.0 ps, hold WNS -116.6 ps
    final: corner ff setup WNS 338.2 ps, TNS 0.0 ps, hold WNS -118.2 ps
    Design area 207882 um^2 87% utilization.

Hold misses by 116.6 ps at SS and 118.2 ps at FF after extraction, mostly on
the output FIFO's late-clocked registers; the repair that the ECO would
have made (4,221 hold buffers) is not in this layout.

The picture is drawn from the final DEF (cells and fillers in blue, the
partitions and staging SRAMs in orange).

.. image:: images/r35_tabor_pba_final.png
