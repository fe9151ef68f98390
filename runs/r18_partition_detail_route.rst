r18: partition detailed route on r15 (database lost to the fill step)
=====================================================================

Run r18 routed the r15 partition in detail, eight threads, flow of commit
a362104 (20 passes at most). It converged, and then the stage failed in
the filler step, before it wrote its database:

    pass      0      1     2    3  4  5 ... 19
    errors 34137  4624  3576  144  9  8 ...  6
    Total wire length = 832839 um (M2 148296, M3 412405, M4 132259, M5 139877)
    Total number of vias = 1478029
    cpu time = 12:43:27, elapsed time = 01:41:58, peak = 44582.58 (MB)
    detail_route: routed after 6602 s
    [ERROR DPL-0050] No fillers found for RVTN.

The first three passes took 24, 34 and 23 minutes, the other seventeen
about 20 minutes together. Memory peaked at 44.6 GB of the machine's 47, so
nothing else can run beside this stage.

The six errors left are all spacing at pin ends: five where an SRAM's
``read_data[0]`` pin (M4, at the macro's lower corner) faces the next macro's
edge across the keep-out, and one where the ``scan_in[1]`` pin on the north
edge meets a VDD strap on M5. Both are floorplan items (macro gap and pin
tracks).

Two flow changes came from it: the filler list holds all three threshold
flavors (the placer fills each implant with its own; a fill of the r15
database with the new list placed 170,348 fillers, and both supplies stayed
in one piece), and the stage writes its database as soon as routing ends.
The routing then ran again as run r19.
