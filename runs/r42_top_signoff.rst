r42: top sign-off in full on r40
================================

Run r42 ran ``signoff run signoff/tabor_pba.toml -j 5 --record`` in full on
the r40 top (the func-only ECO, routed again from its guides), configuration
and pending rows of commit cc8aa35, with the partition's own run r27 in the
same build folder this time. It shared the machine with r41, the own checks
r43 and a CI dry run. It took 1 h 35 min; drc took 5,696 s of it and
mutants 3,238 s. Its figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Class
     - Checks
   * - Pass
     - lock, placement, size, structure, design, equiv, crossings (11 of
       11, the scan path into the APB registers now listed), grid,
       parasitics, corners, bench, coverage, power, macros, exceptions,
       sdc, rtl, mutants, goals
   * - Fail
     - routing (minimum area and corner spacing on M2 to M6), drc (the
       same corner spacing on M2 and M3, 35,394 V1 enclosures by M2 and 10
       V1 corner spacings on 484 of 2,418 windows; one M2 wire missing
       from the GDS), lvs (that wire), ir (2.99% on VDD, 2.80% on VSS
       against 1.8%), constrained (only its stale pending row, since
       removed), levels
   * - Open (pending rows)
     - slack (10 of 54 items), clocks (6 of 18), electrical (10 of 19),
       gatesim (0 of 18)
   * - Not applicable
     - rebuilt, frozen, antenna (the kit has no antenna rules), faults,
       record (written, not compared)

The routing, drc and lvs misses have one cause: r40's ECO extracted the
design before writing it, and extraction drops the router's patches, which
cover minimum area and via enclosure. The router's own check had found no
violation. The ECO stage of commit f0c32c9 writes first; this layout was
not routed again.

IR drop now counts each partition at the 54.54 mW of its own run, which
r37 could not see, and misses at the partitions' supply pins:

    fail drop/VDD: 2.989 % (at most 1.8), 20.9 mV at u_partition1 (300.444, 154.98)
    fail drop/VSS: 2.8049 % (at most 1.8), 19.6 mV at u_partition2 (474.348, 154.98)

Levels fails because the partition's run r27 says FAIL, and because the
top's RTL changed after it (commit 15615d7). The other check lines that
decided the pending rows:

    fail setup/func/SS: -0.089991 ns (at least 0), out_ready to out_data[6]$_DFFE_PP_/D; 47 of 14955 endpoints miss
    fail hold/func/FF: -0.030342 ns (at least 0), g_output[1].u_output_stage.stage_data[115]$_DFF_P_/QN to g_output[2].u_output_stage.stage_data[115]$_DFF_P_/D; 27 of 14927 endpoints miss
    fail hold/shift/SS: -0.19174 ns (at least 0), presetn to u_apb_reset_synchronizer.stage1$_DFF_P_/D; 352 of 14967 endpoints miss
    fail port_skew/func/SS/core_clk: 0.1156 ns (at most 0.0625), out_data[63]$_DFFE_PP_/CLK at 0.7936, mean 0.678; 67 of 239 port registers over
    fail slew/func/SS: 120 pins over; worst g_bus[3].u_bus_stage.token_lane_data[31]$_DFF_P_/D 0.4689 ns (at most 0.32)
    fail port_buffers: 17 ports meet logic with no buffer or pad between: pready, scan_out[0], scan_out[10], scan_out[11], scan_out[12] and 12 more

Against r37 on r35: hold in func at SS is met (was -111.2 ps), slew's
worst pin went from 5.26 to 0.469 ns, the input ports are buffered, the
crossings and constrained checks pass, and setup in func went from met to
-90.0 ps. The verdict line:

    SIGNOFF FAIL tabor_pba (not signed off): 19 passed; failed: routing, ir, drc, lvs, constrained, levels; open: gatesim, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
