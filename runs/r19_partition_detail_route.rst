r19: partition detailed route on r15
====================================

Run r19 repeated r18 with the flow of commit 5aabdf8 (fillers of all three
flavors, database written as soon as routing ends), eight threads. The
router gave the same result as in r18, pass for pass:

    errors by pass: 34137 4624 3576 144 9 8 8 6 6 6 6 6 6 6 8 8 6 6 (and 6 at the end)
    Total wire length = 832839 um, total number of vias = 1478029
    cpu time = 12:05:34, elapsed time = 01:36:54, peak = 44847.05 (MB)
    detail_route: 6 violations after the last pass
    All shapes on net VDD are connected. All shapes on net VSS are connected.
    pba_partition detail_route: done in 6380 s

The six errors are those of r18 (SRAM ``read_data[0]`` pins against the
next macro's edge, ``scan_in[1]`` against a VDD strap). The ECO stage passed
the design on without repair (the partition's setting for this pass), and
the final stage extracted it (r20).
