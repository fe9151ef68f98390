r85: the partition's sign-off in full on r82
============================================

Run r85 is ``signoff run signoff/pba_partition.toml -j 4 --record --out
build/signoff/pba_partition`` on 6c1260e and r82's final layout, beside
the top's tree, global and detailed route (r84) and two scratch tree
trials. It took 84 minutes (5,004 s to the last group).

    SIGNOFF OPEN pba_partition (not signed off): 25 passed; open: mutants, size; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

No group fails. The two open groups are those of the pending rows:

- size: 1.2303e+05 cells after synthesis, buffers and ties aside, against
  at most 78,000.
- mutants: 25 of 30 caught (83.3%, at least 85% needed), 18 of 20 in
  control; the survivors are those that the pending row argues.

Figures, the same as r79's on r78 but for the power's last digits:

- slack: setup +1.861 ps in func at SS, +155.4 ps at TT, +240.8 ps at
  FF; hold +21.0 ps at SS and +9.9 ps at FF in func and shift, and
  +0.055 ps at SS in capture mode.
- clocks: port skew 20.1 ps at SS, 21.0 ps at TT and 22.1 ps at FF in
  func against 62.5 ps, 0 of 376 port registers over; clock pin slew
  59.5 ps at TT against 60 ps.
- electrical, routing (0 router violations, 713,337 um, 1,434,278 vias),
  drc, lvs, gatesim (18 of 18), ir (0.178%, 1.24 mV, the partition's own
  drop with its pins as ideal supplies), crossings, equiv, power
  (53.09 mW) and the rest pass.

runs/signoff.csv holds this run's figures. The weaknesses that r79 lists
(thin setup and capture-mode hold margins, a clock pin slew 0.5 ps inside
its limit) stand as they were, since the layout is the same.
