r22: partition sign-off on the r20 layout (partial)
===================================================

Run r22 ran the sign-off command on the r20 partition (commit 2785460) in
two parts beside each other: ``--only logic`` (-j 2) and ``--only
layout,decks,timing`` (-j 3). The function group (bench, coverage,
mutants) runs in CI on the RTL and is not repeated here; gatesim, which
is in the function group too, was not run on the final netlist.

Logic, complete:

    FAIL  size         1 of 2 items passed: 1.23e+05 cells (at most 78000), buffers and ties aside; 52000 planned
    PASS  structure    6 of 6
    PASS  equiv        6 of 6   (compared with scan_enable = 0; scan_out not compared)
    PASS  crossings    4 of 4
    PASS  rtl          7 of 7   (7 of 50477 compare points rest on 20000 random cycles)
    N/A   frozen       the configuration freezes nothing
    SIGNOFF FAIL (logic only): 4 passed; failed: size

Layout, decks and timing, as far as the run had come when this record was
written (the routing, drc and ir checks were still running and their
verdicts are not known here):

    PASS  placement    4 of 4
    PASS  grid         7 of 7
    FAIL  lvs          6 of 7: 1 short, VDD to scan_in[2]
    PASS  parasitics   3 of 3
    FAIL  electrical   0 of 19: 708 slew pins over 0.32 ns at SS (worst 1.36 ns), 22 capacitance pins over
    FAIL  slack        43 of 54: setup func SS -689.2 ps (949 endpoints, 216.9 ns), TT -135.8 ps;
                       hold -18.8 ps SS, -49.2 ps FF in every mode
    PASS  corners      14 of 14
    PASS  macros       11 of 11
    PASS  power        3 of 3
    N/A   antenna      the kit has no antenna rules

The LVS short is the scan input pin on the north edge crossing a VDD strap
on M5; the router's six spacing errors of r19 include its neighbour
``scan_in[1]``. Slack and slew come from the detours of r15 with no repair
after the tree. Each miss is listed in signoff/pending with its figure.
