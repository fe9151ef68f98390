r04 and r05: first placement of the partition
=============================================

Run r04 placed the partition synthesized from commit 2fcee12 with the flow
of commit f0dfc36: core 154.7 x 289.4 um, global placement in 599 s on four
threads, then repair_design and detailed placement, with no setup repair.

    worst slack max -589.4
    tns max -512727.7
    worst slack min -13.8
    place: 139370 cells, 0 SLVT (0.0%)

Failing endpoints were spread over every FP unit, from -605 ps in the
product trees to about -200 ps in the merge's scalar adder. The worst path
was one stage of an 8-term product tree, 1,801 ps long:

    84.0  275.1 v place47320/Y (BUFx5_ASAP7_75t_L)
    ...
    34.4 1124.8 v _130381_/Y (MAJx2_ASAP7_75t_L)
    34.6 1159.4 v _130382_/Y (MAJx2_ASAP7_75t_L)
    33.0 1192.5 v _130395_/Y (MAJx2_ASAP7_75t_L)
    ...
  -589.4   slack (VIOLATED)

The second half of the path is a chain of about 24 MAJ and AO21 cells, a
carry chain where the RTL's 40-bit sum was mapped by Yosys to a Kogge-Stone
network. Run r05 tried repair_timing (resizing, buffering and SLVT swaps) on
the r04 database first: it reached -509.7 ps with 1,737 SLVT cells, so
sizing could not be the answer.

Cause. The kit's ABC speed script maps once and then restructures and maps
five more times. On the product tree alone, ABC's own delay estimate rose
from 1,070 ps after the first mapping to 1,325 ps after the fifth round,
because each round restructures for gate count and keeps its result even
when it is slower. Its -D option has no effect, since the script has no
placeholder for it.

Fix. flow/synth.tcl now maps once (``&st; &nf``) and then buffers and sizes
(commit ee879c7). Without wires, against a bare 1,250 ps clock:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Worst path levels
     - Worst slack (ps)
     - Failing endpoints
   * - kit speed script (r01)
     - 121,588
     - 46
     - -379.8
     - 1,686
   * - one mapping round
     - 129,831
     - 29
     - +151.6
     - 0

The product tree alone went from 42 levels and 1,417 ps to 29 levels and
1,071 ps, and synthesis of the partition from 9.5 to 2.2 minutes. The new
netlist was not checked for equivalence by this run. The sign-off
equivalence check of the next milestone covers it.
