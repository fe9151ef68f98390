r15: partition global route on the r14 tree
============================================

Run r15 routed the r14 partition globally (flow of commit 840bcdd, layer
adjustments M2 0.5, M3 0.3, M4 and M5 0.2, clock on M4 and M5, no repair),
eight threads, 951 s. The router needed 26 of its 30 extra iterations to
remove overflow, and ended with none:

    Layer   Resource   Demand   Usage (%)   Overflow
    M2        691161   291090      42.12%          0
    M3       1282381   717952      55.99%          0
    M4       1098512   195625      17.81%          0
    M5       1018771   251685      24.70%          0
    Total wirelength: 1094214 um, routed nets: 154920

    global route: corner ss setup WNS -735.0 ps, TNS -296962.4 ps, hold WNS -26.7 ps
    global route: corner ff setup WNS -46.6 ps, TNS -1420.9 ps, hold WNS -50.6 ps

Hold held: -26.7 ps at SS and -50.6 ps at FF, against -628.0 ps in r10 on
the r09 tree. Setup did not: from -44.3 ps after the tree to -735.0 ps, with
296.9 ns of negative slack at SS.

The worst path (a scale adder in softmax_update lane 5) was read with both
estimates in one session. Its net ``_121210_`` has three pins in a box of
27.7 x 0.5 um; the placement estimate gives it 6.4 fF, the global routes
50.5 fF, so its AO21x1 driver went from 66.8 to 231.3 ps and the inverter
after it from 42.2 to 439.1 ps. The router removed overflow by detours in
its extra iterations, with M3 over half used and M4 under a fifth. The
partition routes on four layers (M2 to M5) at 58% utilization with 155,000
nets, and this is the closure item that this pass leaves: less demand on M3
(adjustments, or M6 for the partition with the top's bus moved up), or a
lower utilization.

The partition went on to detailed routing from this result, for the first
full pass to GDS and sign-off, without repair.

No picture was drawn of this database; the partition's floorplan is the one
in the r20 picture, and the cause was read from the router's layer table and
the path report above, not from a congestion map.
