r39: routing the top's ECO
==========================

Run r39 took the r35 top (routed on the r26 partition views) through the
ECO stage with all four repairs switched on, in two ways side by side:
with the detailed router finishing only the nets that the repair changed
(scope "changed", seven threads) and with every signal wire taken off and
the whole design routed again from its guides (scope "all", seven
threads, in the second build folder). Both read the same routed database,
so their repairs were the same:

    eco before repair: corner ss setup WNS 65.9 ps, TNS 0.0 ps, hold WNS -116.6 ps
    eco before repair: corner ff setup WNS 338.2 ps, TNS 0.0 ps, hold WNS -118.2 ps
    eco: 53 input ports buffered
    [INFO RSZ-0038] Inserted 99 buffers in 93 nets.
    [INFO RSZ-0046] Found 3406 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4221 hold buffers.
    eco: 45690 unchanged cells locked, 4373 cells added
    eco: 7553 nets changed

Incremental routing
-------------------

The incremental global route now lets the changed nets pass congested
cells (``-allow_congestion``). The detailed router's first pass still
reached 180,458 violations at 10%, the same count as in r35 without that
option, and the run was stopped there. Three probes on the routed r35
database, each run for part of one pass on four threads, narrow the
cause:

.. list-table::
   :header-rows: 1

   * - Probe
     - Violations at 10% and 20% of the first pass
   * - the routed database as written, detailed router started again
     - 34, 43
   * - fillers removed, incremental global route with nothing changed
     - 34, 43
   * - one buffer inserted on one net, both its nets' wires taken off
     - 34, 43 (269 at 90%)

The router keeps a routed database and adds a few nets to it, so the
failure comes with the repair's 4,373 cells. Which property of them (their
number, their places among routed wires, or the nets they split) was not
found.

Full routing from the guides
----------------------------

With every signal wire taken off, the router started from the guides of
the incremental global route and finished clean:

    Number of violations = 11352, 1373, 1007, 33, 2, 2, 0
    Total number of vias = 437882.
    eco: detailed route after 6399 s
    eco: corner ss setup WNS -131.5 ps, TNS -3331.2 ps, hold WNS -14.5 ps
    eco: corner ff setup WNS 278.6 ps, TNS 0.0 ps, hold WNS -27.9 ps

Hold went from -116.6 to -14.5 ps at SS, but setup went from +65.9 to
-131.5 ps. The worst path runs through ``wire23717``, an HB1xp67 delay
cell that the slew repair had placed as a buffer on a long wire: it drives
40.3 fF against its limit of 23.04 fF, with a 776.8 ps slew. The hold delay
cells were free for every repair step, and the new nets that a repair
makes carry no extracted parasitics, so the slew repair saw no load on
them. For the same reason the test_mode net still had a 5.27 ns slew: its
new port buffer left the whole wire to be routed, and the slew repair
passes over nets that case analysis holds constant in any case.

The ECO stage now (commit ebdca96) frees the hold delay cells for the hold
step alone, repairs slew and capacitance a second time on the global
routes with test_mode and scan_clock_select freed from case analysis, and
routes the whole design again from its guides. Run r40 is that ECO.
