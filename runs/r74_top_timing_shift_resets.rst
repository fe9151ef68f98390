r74: the top's timing group on r67 with the resets held in shift
================================================================

Run r74 is ``signoff run signoff/tabor_pba.toml --only timing -j 4`` on
88f5a91, on the routed r67 top with the r62 partition views, the layout
that r69 signed off in full. Against r69's files only the constraints
differ: 0d19739 holds rst_n and presetn at 1 in the shift SDC (r72). The
partial run leaves every other group out, so it signs nothing off.

    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   10 of 19 items passed
    OPEN  slack        51 of 54 items passed
    PASS  corners      14 of 14 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       18 of 18 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          30 of 30 items passed
    SIGNOFF PARTIAL tabor_pba (not signed off): 6 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - r69 (full run)
     - r74
   * - setup, shift, SS
     - -39.6 ps, rst_n into u_partition0/rst_n
     - +200.8 ps, u_partition3/out_bus_data[73] into an egress gate-multiply register
   * - setup, func, SS
     - +45.1 ps
     - +45.1 ps
   * - hold, FF, func / shift / capture
     - -1.0 / -1.2 / -1.2 ps, scan_in[12] into an output FIFO entry
     - the same
   * - slew at SS / TT / FF
     - 53 / 25 / 13 pins over 0.32 ns
     - the same

The sign-off's sdc, constrained and exceptions checks pass with the new
case analysis, so it has its comment and matches paths. The hold and slew
misses stay with the layout; 03fcbc4's ECO margins are meant for them and
have not run at the top. signoff/pending's slack row now cites r74.
