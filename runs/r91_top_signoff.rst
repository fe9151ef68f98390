r91: the top's sign-off in full on r89
======================================

Run r91 is ``signoff run signoff/tabor_pba.toml -j 4 --record --out
build/signoff/tabor_pba`` on the r89 layout (the top on the r82
partition's views, with the RTL of 4aa8153 and the bump array of
55c9176), with the files of fc65822 and the r89 hold margin. It ran
beside the project's own checks (r92) and, for its first 20 minutes, the
r93 trial. It took 124 minutes (7,458 s to the drc group, the last).

    SIGNOFF FAIL tabor_pba (not signed off): 24 passed; failed: crossings, clocks; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Groups that fail or are open
----------------------------

- crossings (fail): the entry for a scan path from APB-domain registers
  into a partition's scan input, written for r67's stitching, matches no
  crossing in r89's layout, whose top segments all end in core-domain
  registers. The entry is removed; ``signoff run --only crossings`` on
  the same layout then passes, 10 of 10 items (run r91b, its own
  ``--out``).
- clocks (fail): the port registers stand 73.1 ps from the mean at SS,
  70.7 ps at TT and 69.5 ps at FF against 62.5 ps (77 of 239 port
  registers over; worst u_token_ingress.beat_data[48]); one clock pin's
  slew is 70.99 ps at TT against 60 ps
  (g_output[2].u_output_stage.stage_data[121]), in all three modes. The
  tree stage put them there (runs/r84_top_on_r82_views.rst); r86's trial
  of the shared tree stage brings them within -28.7 to +13.7 ps of the
  mean, and waits for the partition's next rebuild. A pending row
  (tabor_pba:clocks) now says so.
- slack (open, its pending row): setup is met in every mode (func
  +61.5 ps at SS, shift +298.2 ps, capture +1,433.4 ps). Hold misses in
  6 of 54 items:

  .. list-table::
     :header-rows: 1

     * - mode
       - SS
       - TT
       - FF
     * - func
       - +33.2 ps
       - met
       - -21.9 ps, 46 endpoints (token_data into u_token_ingress)
     * - shift
       - +7.5 ps
       - -23.2 ps, 31 endpoints
       - -37.6 ps, 276 endpoints (paddr[10] into pslverr)
     * - capture
       - -8.7 ps, 1 endpoint
       - -32.9 ps, 33 endpoints
       - -49.2 ps, 279 endpoints (presetn into the APB reset
         synchronizer)

  Every worst path starts at an input port. Sign-off times a port from
  the register whose clock arrives nearest the mean over its three
  corners (u_egress.gate_read_address[6] at 462.4 ps at FF in func); the
  flow's ECO, with two corners, timed the same func path from a register
  at 477.4 ps, 15 ps later, and read it at -6.9 ps. With the port
  registers spread up to 73 ps from the mean, ports into the late ones
  miss hold. The flow does not repair TT.
- electrical (open, its pending row): slew over 0.32 ns on 53 pins at
  SS (worst 0.431 ns, u_egress.gate_in_data[60]/D), 17 at TT and 12 at
  FF (worst 0.387 ns, a wire buffer's input), in every mode.

Groups that pass
----------------

lock, size, placement, structure, design, equiv, grid, bench (15 of 15),
coverage, parasitics, power (239.1 mW), corners, lvs, macros, constrained,
exceptions, sdc, ir, gatesim (22 of 22), routing, rtl, mutants, drc and
goals.

- levels (open): the partition's latest full run (r85) says OPEN, on
  size and mutants; a pending row says so.

ir: static drop 1.57% on VDD (worst 11.0 mV, average 2.05 mV) and 1.64%
on VSS (11.5 mV), fed at the 480 points of the single 50 um bump array,
against the top's 1.8% share. r81's scratch estimate on a placed top was
1.49% and 1.56%; the old offset arrays read 1.36% in r69.

runs/signoff.csv holds the figures that ``--record`` wrote: setup
+61.5 ps, hold -49.2 ps (capture, FF), 30,521 cells after synthesis,
544,445 um of wire, 239.1 mW.

