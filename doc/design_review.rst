Design review
=============

The architecture plan was reviewed before design work began, by readers who
had only the requirements and the plan. A second reading of the plan later
added cases S1 to S4. Each row gives the failing case, its severity, the fix
(or the reason for none) and the test or run that covers it. Runs named
``test=...`` are runs of the top-level testbench (tb/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The pair port fills a free bias tile ahead of the dot engine. With
       N = 32 the projector runs a tile ahead and query 0's first output
       comes about 2,110 cycles after its last pair beat, against 80.
     - serious
     - Pair element (r, j) is admitted only when every partition holds q of
       row r and K and V of the tile, and the row's bank is free.
     - ``test=workload`` prints ``FIGURE latency_cycles`` (worst over all
       queries) and asserts each query's latency is at most 80 cycles.
   * - R2
     - On a block's first tile the merge reads an accumulator never written.
       A random power-up word is NaN or Inf with probability 1/256, and a
       stored NaN survives every later block.
     - serious
     - On a block's first tile the merge writes o = pv without reading, and
       m_o and l_o start afresh.
     - ``test=nan_then_clean`` (a NaN job, then a clean job checked bit for
       bit); sign-off's gate-level simulation from random starts, which
       passes on the partition's netlists (r36) and the top's (r51).
   * - R3
     - Heads 0 and 1 in one 256x64 SRAM give only two FP32 values a cycle
       in dimension order.
     - minor
     - Elements 4m and 4m+1 in accumulator A, 4m+2 and 4m+3 in B, at word m.
     - ``test=workload`` (output order, latency figure).
   * - R4
     - A pslverr rule that refuses every access needing the core while busy
       would refuse abort, the only recovery short of ``rst_n``.
     - serious
     - Abort is accepted in every state. ``START``, a weight commit and a
       layer change are refused while busy or in core reset.
     - ``test=abort`` (a stalled job and a token_kind error, each aborted and
       followed by a clean job); ``test=registers`` (every pslverr case).
   * - R5
     - Registers behind an ICG whose enable powers up at 0 never see the
       synchronous reset.
     - serious
     - The ``clock_gate`` wrapper forces its enable while the reset is
       asserted.
     - The reset X check (``checks/reset_x_sim.py`` in ``make signoff``),
       a four-state Icarus run of the netlists with every flop starting
       unknown. It passed on the synthesized netlists and on the stitched
       netlists of placement and of the partition's clock tree. The sign-off
       command's gate simulation covers random starts.
   * - R6
     - The locked cell ceiling is twice the estimate and sign-off allows 1.5
       times that.
     - minor
     - None. The ceiling allows for synthesis settings. The size is held by
       the trial count, the choice of L and the utilization and outline
       targets.
     - Cell counts of each level in runs/.
   * - R7
     - With scan_enable constant in every mode, its tree is never timed.
     - minor
     - scan_enable is free in capture mode with its 4 ns budget. The test note
       asks for one idle shift period around the capture pulse.
     - Sign-off timing in capture mode. In r57 (the r56 partition, whose
       scan-enable net has its own tree of 261 buffers) capture-mode setup
       passes at SS, TT and FF; capture-mode hold misses by 5.4 ps at FF
       on a scan-in hop, not on an enable pin.
   * - R8
     - A partition ``test_mode`` port would be unread.
     - minor
     - The partition has no ``test_mode`` port.
     - Sign-off structure and exceptions at the partition.
   * - R9
     - Four K and V SRAMs and the weight SRAM stacked on the west edge are
       214.8 um against 200, and block the bus pins.
     - serious
     - K and V SRAMs in two pairs along the west edge with the bus pins
       between them. The weight SRAM joins the bias SRAMs in a middle column,
       which faces west, where placement puts the projector's heads, with
       8.64 um gaps for M2 and M4 to cross it (r60; facing east with no
       gaps it cost 640 ps of setup at global route).
     - The floorplan check (pin sides, macro orientation, legal macros) and
       global route without overflow.
   * - R10
     - A merge that keeps pace with the next row cannot finish 48
       read-modify-write accesses in 16 cycles.
     - serious
     - Two pv banks, chosen by row parity. A finished row's bank is frozen
       until its merge has read it, and the next row works in the other.
     - ``test=workload`` at L = 32 with back-to-back rows, checked bit for
       bit, and its ``FIGURE pair_cycles``.
   * - R11
     - Macros take 7,174 um² of a 10,600 um² partition, and the named
       registers alone need about 3,100 um².
     - serious
     - The partition is sized from trial synthesis at 53% utilization.
     - Trial synthesis area and placed utilization in runs/.
   * - R12
     - Register clock edges are the port edges plus insertion delay, so 1 ns
       at the ports is less at the registers.
     - serious
     - Port edges 1.25 ns apart, and a script that fails when neighbouring
       domains' register arrivals are less than 1 ns apart.
     - ``checks/stagger.py`` in ``make signoff``. On the routed r44 top
       with four r26 partitions it fails (r50): the gaps at SS are 836.6
       to 983.5 ps, each partition's registers spread over 268 ps with the
       derates, and each later partition is clocked 58 to 146 ps earlier
       after its domain's edge than the one before. Trials of a wider
       clock-gate reach in the partition did not narrow its window on the
       rebuilt placement (r52). On the routed r67 top with four r62
       partitions it still fails (r71): at SS the gaps after partitions 0
       to 2 are 801.9, 977.7 and 920.3 ps, and each partition's registers
       spread over 251 ps. The partition's gate buffers (r66) narrow the
       tree's spread in the tree stage's estimate and are not yet routed.
       The top's shift clock pins stood above the east strip, so scan_clk0
       crossed the die to partition 0; 0d19739 puts each pin above its
       partition's clock mux. The routed r78 partition clocks its
       registers within 91.7 ps at SS (r80), and at the top's global route
       on its views the four partition clock pins are reached 133.7 to
       139.9 ps after their domains' edges at SS; together they give gaps
       of about 1,135 ps at SS and 1,171 ps at FF (r80, an estimate from
       two sessions; the check itself needs both levels routed).
       Open (README, open items).
   * - S1
     - After an abort or a core reset, leftover pair beats (beat 5 of an
       element held by the upstream) are taken as the next job's beats 0 to
       10, so every bias is projected from misaligned channels with no error.
       A partly sent query misaligns the downstream unit the same way.
     - serious
     - Ports ``pair_first``, ``token_first`` and ``out_first`` mark a job's
       first beat. After ``START`` the block discards beats until the marked
       one. The downstream unit realigns on ``out_first``.
     - ``test=abort`` (beats left pending across the aborts, stray
       ``pair_first`` and ``token_first`` markers, and junk beats ahead of
       each marker); every job but the workload starts with junk beats.
   * - S2
     - In capture mode five separately driven clock ports must align within
       the 8 ps hold uncertainty, or a channel register feeding a partition
       input captures the new value.
     - serious
     - In capture mode the partitions take ``clk`` through their clock
       muxes, selected by the new port ``scan_clock_select`` (1 only in
       shift). Capture is timed from the one source.
     - Sign-off timing in capture mode, with ``capture_clk_top`` the only
       clock (next milestone).
   * - S3
     - An asynchronous reset assertion that reaches registers as data can
       clear the weight address and data at one edge and the request a cycle
       later, so the core writes zeros to word 0. The same edge can glitch a
       clock gate.
     - serious
     - Each reset is synchronized on assertion and release. Every register
       and clock gate takes its reset from the synchronizer's last flop, and
       the minimum reset length covers it. The core copies the weight word
       and address when its synchronizer sees the commit and sends the beats
       from the copy, so an APB reset that clears the APB side's registers
       one ``pclk`` period after the request leaves cannot reach the write.
     - ``test=both_resets`` (the reset stepped through every cycle of a
       crossing), ``test=apb_reset`` and ``test=commit_reset`` (an APB reset
       on the edge that completes each of 16 commits, 8 of them within
       100 ps after a ``clk`` edge, with ``pclk`` at 9.9 ns); sign-off
       crossings.
   * - S4
     - A ``TOKEN_COUNT`` write, or ``presetn`` alone, during a job changes the
       N that the sequencer reads, and the job stops with a token error.
     - serious
     - ``START`` copies N and the layer into core registers. The running job
       reads only those copies.
     - ``test=registers`` (writes during a job) and ``test=apb_reset``.
