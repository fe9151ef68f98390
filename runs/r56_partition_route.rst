r56: the scan-enable net, and the partition's global and detailed route
=======================================================================

Run r56 found why r54's repair at global route did not finish, changed the
tree and global-route stages for it (ed160cf, 8892383), and ran
``make partition-final THREADS=8`` from the tree stage of r54's placement.

Cause (trials in a scratch folder, four threads, on r54's databases)
--------------------------------------------------------------------

On r54's tree-stage database, the net of the scan-enable port buffer
(``cts_port_133235``, BUFx4) had all 16,355 SE pins of the partition's scan
flops as loads, with 2.35 pF of estimated wire, and read 190 ns of slew at
SS on placement estimates. Repair at global route routes each repeater's
nets at once, so it spent its time routing this net again and again (the
stack of r54). In a fresh session on that database, ``repair_design`` on
placement estimates buffered it in 52 s:

    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 261 buffers in 3 nets.
    repair_design took 52 s
    fanout now 2

The tree stage's own repair, run right after the port buffer was inserted,
had left the net as it was (``Inserted 10 buffers in 4 nets`` in its log).
Estimating the new net's parasitics before that repair (ed160cf) did not
change this: the tree stage of this run logged

    cts after design repair: 16358 slew, 1 capacitance and 0 fanout violations

and gave the same timing as r54 (setup -27.0 ps at SS, hold +30.3 ps at SS
and +1.3 ps at FF). On the r54 placement in a fresh session, the same
port buffer followed by estimates and ``repair_design`` was buffered at
once (256 buffers, trial), so something earlier in the tree stage's
session (the tree builder or the repairs before it) makes its repair pass
the new net over; what it is was not found. Placement repairs the
port's own net (614 buffers in the r54 placement, trial), and scan
stitching at the tree stage joins every SE pin to the port again.

A count of fanout violations (``sta::max_fanout_violation_count``) called
before a session's first repair crashed OpenROAD (signal 11 in
``CheckFanouts::check``) in the trials, so the flow counts slew and
capacitance violations only (8892383).

Global route (flow of 8892383)
------------------------------

The stage now repairs on placement estimates before it routes, if slew
violations remain; here it buffered the scan-enable net as in the trial:

    global route, placement estimates: 16358 slew and 1 capacitance violations
    [INFO RSZ-0038] Inserted 261 buffers in 3 nets.
    global route, placement estimates after repair: 0 slew and 0 capacitance violations
    global_route: overflow 0   (12 extra iterations, 1,103,235 um)
    global route before repair: corner ss setup WNS -637.9 ps, TNS -118284.6 ps, hold WNS 14.6 ps
    global route before repair: corner ff setup WNS -43.2 ps, TNS -966.9 ps, hold WNS -9.8 ps
    global route before repair: 682 slew and 5 capacitance violations
    [INFO RSZ-0038] Inserted 640 buffers in 306 nets.
    global route: corner ss setup WNS -188.6 ps, TNS -15652.7 ps, hold WNS 13.6 ps
    global route: corner ff setup WNS 224.2 ps, TNS 0.0 ps, hold WNS -8.0 ps
    global route: 4 slew and 0 capacitance violations
    pba_partition global_route: done in 2261 s

The whole stage took 38 minutes; its slew repair, which did not end in
2 h 15 min in r54, took a few minutes. Against r54's route of the same
tree, the routes are 8% longer (1,019,675 um), with more on M2 and M3
(38% and 53% used, against 30% and 48%) and less on M4 and M5; the
scan-enable tree's 16,355 pin connections are part of that. Setup before
repair read -637.9 ps against r54's -299.8 ps, and -220.6 ps once the slew
repair was done.

The worst path after repair (-188.6 ps) is r24's: a product-tree register
of the bias projector's head 2 into its term rounding and beat sum. Its
launch register is clocked at 443.2 ps and its capture register at
336.8 ps (106 ps against the path), and the register's output drives a
151.5 ps NOR2 stage behind three buffers.

Detailed route, extraction, GDS and views (flow of 8892383)
-----------------------------------------------------------

    errors by pass: 39380 5903 5006 282 18 3 3 0 (pass 7)
    Total wire length = 815826 um
    cpu time = 14:45:48, elapsed time = 01:57:52, peak = 45706.86 (MB)
    detail_route: 0 violations after the last pass
    eco: no repairs at this level, routed design passed on
    final: corner ss setup WNS -169.8 ps, TNS -13303.4 ps, hold WNS 15.2 ps
    final: corner ff setup WNS 247.8 ps, TNS 0.0 ps, hold WNS -5.4 ps
    Design area 27843 um^2 58% utilization.
    views: wrote the ss, tt and ff views of the final partition (one session each)

.. list-table::
   :header-rows: 1

   * - After extraction
     - r26
     - r56
   * - Router errors
     - 0
     - 0
   * - Setup WNS at SS (ps)
     - -80.9
     - -169.8
   * - Setup TNS at SS (ns)
     - -5.2
     - -13.3
   * - Hold at SS / FF (ps)
     - -32.8 / -51.8
     - +15.2 / -5.4
   * - Routed wire (um)
     - 814,107
     - 815,826
   * - Detailed route (elapsed)
     - 1 h 46 min
     - 1 h 58 min

Hold is better than r26's at both corners: the tree stage's mending
carried through routing, and the worst hold path at SS is a scan-in hop
from the softmax update's operand register into a pv bank group register
(+15.2 ps). Setup is worse: the worst path is the global-route one above,
and extraction left it 18.8 ps better than the global-route estimate.
The ECO stage made no repair at this level (its repairs are off), so the
setup misses and the FF hold miss stay for the partition's ECO, the next
step.

The layout, drawn from the final DEF by flow/image.py (cells and fillers
in blue, SRAMs in orange):

.. image:: images/r56_pba_partition_final.png

Stamps: the tree stage ran with the flow of ed160cf. Its stamp was written
again for 8892383, which changed only what ``report_design_rule_counts``
prints (the fanout count left out; the tree stage's own call had printed
without a crash), and the stamps after it were written again in turn. A
``make top-final`` started after the views found the old tree-stage stamp,
began the partition's tree stage again and was stopped within a minute;
the tree stage's database was untouched (written at 03:40), but its log
was overwritten, so the tree-stage lines above are those read from the
log before that.
