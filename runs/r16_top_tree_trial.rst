r16: top clock tree trial on the r09 partition views
====================================================

Run r16 was a trial of the tree stage at the top, four threads, outside the
flow's build folder: the flow's stage (flow/cts.tcl of commit 667832c) on the
top placed earlier in this session with the partition's placed views, with
the partition's tree-stage views of r09 (``PARTITION_VIEWS=cts``; LEF and SS
and FF Liberty, insertion delay 436.0 ps at SS). It checked the top's side of
the r14 tree changes; the top's real run waits for the routed partition's
views.

First attempt, with insertion-delay balancing as in r11: the tree builder
added 7,101 delay buffers in chains of about 40 ahead of the clock gates,
and detailed placement failed on 36 of them (DPL-0036). The top now builds
its tree without insertion-delay balancing, like the partition.

Second attempt: the SRAM and clock gate steps ran as at the partition (55
gates moved), and the four partition clock muxes were hung where the top's
registers (mean arrival 690.1 ps) less the partition's insertion delay fall
(254.1 ps). Three of them landed on the root net, 236 to 410 um away, and the
unbuffered wires gave setup misses of 2.4 ns; the stage now buffers those
wires (four buffers on the root net). Third attempt, with that:

    cts before repair: corner ss setup WNS -2348.1 ps, hold WNS -166.0 ps
    [INFO RSZ-0032] Inserted 8921 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    cts: corner ss setup WNS -1141.3 ps, TNS -5298.6 ps, hold WNS -76.9 ps
    cts: corner ff setup WNS -777.5 ps, TNS -3548.2 ps, hold WNS -77.1 ps
    Design area 207534 um^2 87% utilization.

Every setup miss in the report starts at a ``scan_in`` port: the flow leaves
the scan enable free so that shift paths get hold repair, and at the core
clock's 1.25 ns the scan inputs (on the north edge, above the partitions)
cannot reach the top registers that begin the chains. In sign-off's func
mode the enable is held at 0 and those paths do not exist; shift mode
times them at the top's 5 ns. They still draw the flow's setup repair, and
are to be taken out of the flow's setup timing with a written reason. The
hold misses left are shift paths into gated registers of the tile sequencer
and egress, where the top's tree (about 690 ps deep across 775 um) spreads
the arrivals; hold repair ran out of its 20% budget.

A global route of this trial was stopped during its extra iterations to
keep memory for the partition's detailed routing.
