r41: the top's ECO with hold repair in the scan modes
=====================================================

After the func-only ECO, hold in shift and capture still missed by 207.8 ps
at SS (r39's layout, ``signoff --only slack,clocks``), on the chain hops
between APB and core registers and on presetn into the APB reset
synchronizer. In func mode the two clocks are asynchronous and those paths
have no hold check, so the func repair cannot see them. Run r41 split the
ECO into phases, each an openroad session of its own, since a session
reads one mode's constraints: the func repair, a hold repair on the shift
SDC, one on the capture SDC, then the second slew repair and routing of
r40. It ran on the r35 top in the second build folder, six threads,
beside r40's routing.

The phases ran as planned (the same figures came again from a rerun of
the committed stage, commit f0c32c9, stopped before routing):

    [INFO RSZ-0032] Inserted 4227 hold buffers.            (func)
    eco shift before hold repair: corner ss setup WNS -4.8 ps, TNS -4.8 ps, hold WNS -207.8 ps
    [INFO RSZ-0032] Inserted 983 hold buffers.
    eco shift after hold repair: corner ss setup WNS -12.5 ps, TNS -14.6 ps, hold WNS 36.9 ps
    eco shift after hold repair: corner ff setup WNS 479.6 ps, TNS 0.0 ps, hold WNS 15.0 ps
    eco capture before hold repair: corner ss setup WNS 1268.1 ps, TNS 0.0 ps, hold WNS -145.8 ps
    [INFO RSZ-0032] Inserted 905 hold buffers.
    eco capture after hold repair: corner ss setup WNS 1128.9 ps, TNS 0.0 ps, hold WNS 36.9 ps
    eco capture after hold repair: corner ff setup WNS 1431.9 ps, TNS 0.0 ps, hold WNS 15.0 ps
    [INFO RSZ-0038] Inserted 180 buffers in 103 nets.      (second slew repair)

The detailed router's third pass was then stopped by the kernel for
memory (``child killed: kill signal``; 18.4 GB resident), with the waiting
first session, r42's sign-off run and r43's flat timing beside it. The
stage now starts each phase from a driver session that loads no design.

The scan modes' hold buffers cost func setup. Timed on global routes in
func mode after all phases, setup is 48.8 ps worse at SS than after the
func repair alone, on two endpoints that the capture repair reached
(an output stage's last flag and partition 3's rst_n):

.. list-table::
   :header-rows: 1

   * - func mode on global routes, SS
     - setup WNS
     - setup TNS
     - hold WNS
   * - after the func repair
     - -99.8 ps
     - -5,440.7 ps
     - +19.7 ps
   * - after the func, shift and capture repairs
     - -148.6 ps
     - -5,902.6 ps
     - +19.7 ps

No layout came from this run. A setup repair in func mode after the scan
modes' hold repair, one that keeps their hold buffers, was not tried.
