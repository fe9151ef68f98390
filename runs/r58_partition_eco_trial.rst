r58: the partition's ECO repair, tried on r56
=============================================

Run r58 ran the repair phase of flow/eco.tcl (``ECO_PHASE=repair``) on a
copy of r56's routed database, in a scratch folder with a scratch
checkout of 2402fe2 whose partition ECO settings were changed to
``set eco_repairs {design setup hold}``. Four threads. The phase
extracts, repairs, legalises the changed cells and routes their nets
globally again; the detailed routing of the whole design that follows in
the ECO stage was not run. Nothing of this trial is in the committed flow.

    eco before repair: corner ss setup WNS -169.8 ps, TNS -13303.4 ps, hold WNS 15.2 ps
    eco before repair: corner ff setup WNS 247.8 ps, TNS 0.0 ps, hold WNS -5.4 ps
    eco (repair): extraction after 206 s
    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 8 nets.
    [INFO RSZ-0094] Found 377 endpoints with setup violations.
    [WARNING RSZ-0075] makeBufferedNet failed for driver ... (over 1,000 times)
        final |  0 | 1489 | 0 | 8 | 0 | +0.0% | -108.213 | -2863.5 | -5357.4 | 154 | ...u_term_round.negative/D
    [INFO RSZ-0051] Resized 1489 instances: 214 up, 0 up match, 0 down, 1275 VT
    [INFO RSZ-0046] Found 850 endpoints with hold violations.
        final |  0 | 863 | 0 | +0.2% | 15.002 | 0.000 | ...
    [INFO RSZ-0032] Inserted 863 hold buffers.
    eco: 154506 unchanged cells locked, 874 cells added
    eco: 5695 nets changed
    eco (repair): legalisation after 594 s

The phase took ten minutes, the incremental global route of the changed
nets included (r29's, on r26 with 9,924 changed nets, had not ended after
2 h 10 min; the stage now legalises only the changed cells, with the rest
locked). In the repair's own timing, setup went from -169.8 to -108.2 ps
(TNS -2.86 ns, 154 endpoints) and hold to +15.0 ps, the margin. The setup
repair inserted no buffer: its rebuffering failed on every driver it tried
(RSZ-0075), so it could only resize, swap thresholds and clone. The worst
path stays the bias projector's head 2 product tree into its term
rounding, whose launch register is clocked 99.0 ps after its capture
register after extraction (r56's final report; 106.4 ps on global routes). The ECO alone will not meet setup at the partition; the
tree's skew on that path and the reason for the failed rebuffering are the
next things to look at.

Where the worst setup paths lose their time (r56's final timing report,
on its extraction): the worst path's data take 1,275.3 ps from the launch
register's clock pin to the capture register's D pin, against a period of
1,250 ps less 30 ps of uncertainty and 29.9 ps of setup time; with the two
registers clocked alike it would still miss by about 70 to 85 ps, as the
clock reconvergence credit (14.4 ps on this path) is kept or not. Of those
1,275 ps, 359 ps pass before the first logic gate: the register's output
(74.9 ps), three buffers (29.1, 67.5 and 43.4 ps) and a NOR2 (144.2 ps)
that the operand bit reaches as one of many partial-product loads. The
slack figures that follow come from a scratch script on r56's final
database and extraction, four threads. The failing capture registers (the head's
``beat_sum`` bits and term rounding) have 15 to 137 ps of setup slack on
their own outgoing paths and 139 to 196 ps of hold slack, so a later
clock at them (useful skew) recovers part of the miss but not all of it
on most of them: their outgoing slack exceeds their miss by 10 ps on
about a third of the failing D pins (123 of 357 D pins counted, some of
them cells whose input is named D). A shorter path for the head's operand
bits (for example, copies of the operand registers, each driving part of
the partial products) is the other remedy; it changes the RTL and was not
tried.

A second trial ran the ECO's setup phase (``ECO_PHASE=setup``, the one
the top uses after its scan-mode hold rounds) on the repaired database of
the first, 18 minutes, four threads. It repairs on global-route estimates
rather than on the extraction, and there rebuffering worked (283 buffers
inserted, no RSZ-0075):

    eco before setup repair after scan hold round 1: corner ss setup WNS -130.6 ps, TNS -9232.4 ps, hold WNS 29.2 ps
    eco before setup repair after scan hold round 1: corner ff setup WNS 224.2 ps, TNS 0.0 ps, hold WNS 0.9 ps
    [INFO RSZ-0045] Inserted 283 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 1603 instances: 228 up, 1 up match, 0 down, 1374 VT
    eco after setup repair after scan hold round 1: corner ss setup WNS -123.9 ps, TNS -4943.0 ps, hold WNS 29.2 ps

The negative slack halved, but the worst path moved by 6.7 ps: buffering
does not shorten it. So the repair that fails on extracted parasitics
fails for want of estimates (``EST-0027 no estimated parasitics`` in the
first trial's log), and even when it works the worst paths need the RTL
or clock change above.
