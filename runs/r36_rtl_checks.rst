r36: gate-level simulation and the top's RTL proof after the RTL changes
========================================================================

Two sign-off checks were run alone after the top RTL changes of commit
15615d7 (the top's assertions wait until the reset has acted; egress and
token ingress no longer hold registers that synthesis merged).

Partition gatesim, ``signoff run signoff/pba_partition.toml --only gatesim
-j 4``, on the r20 synthesized and r26 final partition netlists with the
top RTL of the working tree (the top's assertion change; the egress and
token ingress changes followed within minutes and change no behaviour):

    FAIL  gatesim      18 of 19 items passed, 619 s
            fail pending/*: nothing fails under the pending row pba_partition:gatesim: remove the row

Every bench run now passes from three random starts and from all ones on
both netlists; in r27 every one stopped at 2 ns on the top's assertions.
The pending row was removed.

Top RTL proof, ``signoff run --only rtl`` with a copy of the top's
configuration (outside the repository) whose database was the r30
floorplan database, that is the new top synthesis with no scan:

    FAIL  rtl          6 of 7 items passed, 66 s
            fail pending/*: nothing fails under the pending row tabor_pba:rtl: remove the row
            note: compared only with scan_enable = 0, scan_clock_select = 0, u_partition*/scan_in* = 0

No register's next state differs from the RTL any more (2,185 did in r28):
the difference came from the two pairs of registers that synthesis had
merged (egress ``product_valid[0]`` with ``landed_valid``, and token
ingress ``key_base[1]`` with ``key_base[0]``, both constant 0 in use),
which the proof from free start states could not pair. The full run r37
confirmed it on the routed top.
