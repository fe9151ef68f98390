r59: the top on the rebuilt partition's views, to global route
==============================================================

Run r59 started ``make top-final`` on the views of the r56 partition
(flow of 2402fe2): floorplan, grid, placement, tree stage and global route
with four threads. Detailed routing, started again with eight threads,
was stopped in its second pass after 63 minutes (first pass: 8,847
violations) to leave the machine to the CI dry run; it is in no result. It is the first run of
the top's flow with the credit-counter anchor (r53), the six port-buffer
passes (r55) and hold mending at the top, all committed in earlier runs
but tried only at the tree stage on the r26 views.

    place: 6 cells of u_egress.credits* anchored beside port out_ready
    place: 30402 cells, 17 SLVT (0.1%)
    worst slack max 11.0 / worst slack min -7.6 (placement estimates, ideal clocks)
    cts: free registers' mean arrival 681.3 ps
    cts: port buffer pass 2, free registers' mean 716.6 ps, groups from +52.2 to +117.9 ps of it
    cts: port buffer pass 6, free registers' mean 716.8 ps, groups from +16.6 to +126.8 ps of it
    cts: 239 port registers clocked from 823.7 to 876.4 ps
    cts before repair: corner ss setup WNS -21.0 ps, TNS -48.4 ps, hold WNS -155.1 ps
    [INFO RSZ-0032] Inserted 1034 hold buffers.
    cts: 249 delay cells mend hold   (rounds of 153, 81 and 15)
    cts: corner ss setup WNS 12.4 ps, TNS 0.0 ps, hold WNS 16.7 ps
    cts: corner ff setup WNS 254.7 ps, TNS 0.0 ps, hold WNS 8.5 ps
    global route, placement estimates: 48 slew and 1 capacitance violations
    global route, placement estimates after repair: 34 slew and 0 capacitance violations
    global_route: overflow 0
    global route before repair: corner ss setup WNS -9.7 ps, TNS -9.7 ps, hold WNS -42.9 ps
    global route before repair: corner ff setup WNS 326.6 ps, TNS 0.0 ps, hold WNS -69.9 ps
    [INFO RSZ-0038] Inserted 209 buffers in 163 nets.
    global route: corner ss setup WNS 9.8 ps, TNS 0.0 ps, hold WNS -42.9 ps
    global route: corner ff setup WNS 326.6 ps, TNS 0.0 ps, hold WNS -69.9 ps

On these views the top's tree stage meets setup and hold in the flow's
timing for the first time (r55 on the r26 views: setup -101.8 ps), and
setup holds at global route (+9.8 ps). Hold at global route misses by
42.9 ps at SS and 69.9 ps at FF; the top repairs hold in its ECO stage
after routing (r44). The port-register clock buffers do not converge:
after six passes the port register groups lie 16.6 to 126.8 ps after the
free registers' mean, and the buffers hang from leaf nets up to 290 um
away, whose wire adds more delay than the target allows. The sign-off
limit is 62.5 ps from the mean, so the top's clocks check would fail on
this tree. The top is to be built again on the partition's views after
the partition's ECO, which changes them.
