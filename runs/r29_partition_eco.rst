r29: partition ECO on the r26 routed database (stopped in global route)
=======================================================================

Run r29 ran the ECO stage (flow/eco.tcl, steps from flow/pba_partition_eco.tcl:
ports, design, setup with a 10 ps margin, hold) on the r26 routed partition,
eight threads, flow of commit 58d1c11 (the Tcl was then uncommitted; its
text is that of 58d1c11 apart from one log line). Repair ran on the flow's
own extraction (the kit's rules, read at SS and FF):

    eco before repair: corner ss setup WNS -80.9 ps, TNS -5214.9 ps, hold WNS -32.8 ps
    eco before repair: corner ff setup WNS 204.8 ps, TNS 0.0 ps, hold WNS -51.8 ps
    eco: input port scan_enable buffered
    eco: input port scan_in[0] buffered
    [INFO RSZ-0034] Found 28 slew violations.
    [INFO RSZ-0038] Inserted 15 buffers in 28 nets.
    [INFO RSZ-0094] Found 347 endpoints with setup violations.
        final |  0 | 1722 | 0 | 9 | 0 | +0.0% | -25.544 | -274.8 | -286.1 | 52 | ...u_term_round.negative$_DFF_P_/D
    [INFO RSZ-0051] Resized 1722 instances: 173 up, 0 up match, 0 down, 1549 VT
    [INFO RSZ-0046] Found 1252 endpoints with hold violations.
        final |  0 | 2861 | 0 | +0.7% | 15.000 | 0.000 | ...
    eco: repair after 462 s
    eco: 154099 unchanged cells locked
    average displacement        0.1 u
    eco: 9924 nets changed

Repair took setup from -80.9 to -25.5 ps at SS (52 endpoints, TNS -0.29 ns,
on the bias projector's head 1 rounding), and met hold in the flow's timing
with 2,861 buffers. The log line that counts added cells printed a negative
number; it was rewritten to count them one by one.

The incremental global route of the 9,924 changed nets (``global_route
-end_incremental``) did not finish. After 2 h 10 min it was still in the
router's maze stage (a debugger's stack: ``FastRouteCore::mazeRouteMSMD``
under ``GlobalRouter::updateDirtyRoutes``), on one thread, printing only
that it dropped the non-default rule of three clock nets to reduce
congestion. It was stopped, so that the top's detailed routing could have
the machine, and the partition stays at its r26 layout.

Two things are likely to shorten the next attempt, and neither was tried:
letting the incremental route end with some overflow for the detailed
router to clear (``-allow_congestion`` with fewer congestion iterations),
and keeping the wires of nets whose cells only changed threshold voltage
(1,549 of the 1,722 resized cells), so that fewer nets are routed again.
The kit's LEF gives the three threshold voltages of NAND2x1 the same
shapes for pin A; other cells were not compared.
