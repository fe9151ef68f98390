r47: a func setup repair after the scan modes' hold repair
==========================================================

The ECO's hold repairs in shift and capture mode put buffers on func paths
too, and func setup on global routes fell from -99.8 ps to -148.6 ps at
SS (r41). Run r47 tried a further phase between those repairs and the
routing: func mode, parasitics from the global routes, and
``repair_timing -setup`` with buffer removal off, so that no hold buffer
is taken out. It ran on r44's database after the capture phase
(``eco_repair.odb``), four threads, in a scratch folder beside r44's
routing.

A first try set every hold buffer dont_touch. The repair then stopped on
its first rebuffering move (``ODB-0370 Attempt to disconnect term A of
dont_touch instance hold24291``). Without dont_touch and with
``-skip_buffer_removal``:

    eco before the second setup repair: corner ss setup WNS -148.6 ps, TNS -5902.6 ps, hold WNS 19.7 ps
    eco before the second setup repair: corner ff setup WNS 242.7 ps, TNS 0.0 ps, hold WNS -38.8 ps
    [INFO RSZ-0040] Inserted 1 buffers.
    [INFO RSZ-0051] Resized 107 instances: 34 up, 0 up match, 0 down, 73 VT
    eco after the second setup repair: corner ss setup WNS 11.4 ps, TNS 0.0 ps, hold WNS 19.7 ps
    eco after the second setup repair: corner ff setup WNS 280.8 ps, TNS 0.0 ps, hold WNS -38.8 ps

Func hold did not move, but hold in the scan modes did. The shift and
capture phases run once more on the result read:

    eco shift before hold repair: corner ss setup WNS -11.3 ps, TNS -11.9 ps, hold WNS 8.9 ps
    eco shift before hold repair: corner ff setup WNS 433.1 ps, TNS 0.0 ps, hold WNS -29.4 ps
    [INFO RSZ-0032] Inserted 26 hold buffers.
    eco capture before hold repair: corner ss setup WNS 1128.9 ps, TNS 0.0 ps, hold WNS 36.8 ps
    eco capture before hold repair: corner ff setup WNS 1431.9 ps, TNS 0.0 ps, hold WNS -17.4 ps
    [INFO RSZ-0032] Inserted 42 hold buffers.

Those 68 buffers took func setup back down, to -229.3 ps by the setup
phase's own report. The setup phase's reports come before the changed
nets are routed globally again, so each round was also timed afresh on the
saved database (``report_checks`` on global routes, func mode):

.. list-table::
   :header-rows: 1

   * - after
     - func setup WNS, SS
     - hold WNS at FF in shift and capture (the hold phases' reports)
   * - the scan modes' hold repair (as r44 routes it)
     - -148.6 ps
     - +15.0 and +15.0 ps
   * - a setup repair (107 cells resized, 1 buffer)
     - +11.4 ps (phase report)
     - -29.4 and -17.4 ps
   * - a second hold repair (26 and 42 buffers) and setup repair (84 cells, 8 buffers)
     - +8.8 ps
     - +0.1 and +8.9 ps
   * - a third hold repair (3 and 3 buffers)
     - -44.0 ps
     - +15.0 and +15.0 ps

Some paths need delay in a scan mode that func setup cannot spare, since
the clocks reach their ends with other latencies in each mode, and a hold
repair in one session sees only its own mode's setup. The worst after the
third round runs into ``g_return[2].u_return_stage.grant_valid_in``. The
ECO stage now runs two rounds of the scan modes' hold repair, each
followed by the setup phase, and then routes. No layout came from this
run.
