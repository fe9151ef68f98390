r37: top sign-off in full on r35
================================

Run r37 ran ``signoff run signoff/tabor_pba.toml -j 4`` in full on the r35
top (routed on the r26 partition views, no ECO), configuration and pending
rows of commit 6377ffb, with ``build/`` pointing at the build folder of
r30 to r35 (its partition folder held the r26 views, GDS, netlist and
parasitics). It shared the machine with the project's own checks (r38) and
a CI dry run.

.. list-table::
   :header-rows: 1

   * - Class
     - Checks
   * - Pass
     - lock, size, placement, structure, design, equiv, bench, grid,
       parasitics, corners, power, coverage, macros, exceptions, ir,
       routing, lvs, mutants (3,655 s), drc (6,382 s, on 484 of the die's
       2,418 windows as the command samples them; 259,016 markers in 17
       rules that stock blocks also break, which it does not judge), goals
   * - Pass but for a stale pending row
     - rtl and sdc (their rows were removed)
   * - Fail
     - crossings (one unlisted scan path, prdata[7] to
       u_partition1.scan_in[1]; listed since, and a crossings-only rerun
       with the listing passes 11 of 11), constrained (1 of 26), gatesim
       (0 of 18)
   * - Fail, outside the design
     - levels (no run of the partition's own had judged its GDS in the
       build folder used; r27 judged it in the other), record (no
       ``--record`` row for the top in runs/signoff.csv)
   * - Open (pending rows)
     - slack (10 of 54 items), clocks (4 of 18), electrical (10 of 19)
   * - Not applicable
     - rebuilt, frozen, antenna (the kit has no antenna rules), faults

The check lines that decided the pending rows:

    fail hold/func/SS: -0.11124 ns (at least 0), scan_in[14] to u_egress.u_output_fifo.entries[695]$_DFF_P_/SI; 957 of 14927 endpoints miss
    fail setup/shift/SS: -0.01254 ns (at least 0), u_partition3/out_bus_valid to u_egress.gate_blocks[0]$_SDFF_PP0_/D; 2 of 14967 endpoints miss
    fail hold/shift/SS: -0.23983 ns (at least 0), presetn to u_apb_reset_synchronizer.stage1$_DFF_P_/D; 1309 of 14967 endpoints miss
    fail port_skew/func/SS/core_clk: 0.10936 ns (at most 0.0625), out_data[63]$_DFFE_PP_/CLK at 0.7732, mean 0.6639; 62 of 239 port registers over
    fail slew/func/TT: 165.64 ps (at most 60), g_bus[2].u_bus_stage.token_lane_data[60]$_DFF_P_/CLK; 2 of 6700 pins over
    fail slew/func/SS: 131 pins over; worst _36247_/A1 5.261 ns (at most 0.32)
    fail port_buffers: 68 ports meet logic with no buffer or pad between: paddr[0], paddr[10], paddr[11], paddr[1], paddr[2] and 63 more
    fail crossings/func: core_clk to apb_clk: no bound on the paths to prdata[8]$_SDFFCE_PN0N_/SI, u_apb_registers.weight_word[85]$_SDFFE_PN0P_/SI
    fail synth/test=workload: fails from seed1, seed2, seed3: %Error: softmax_update.sv:523: Assertion failed ... pv of head 0 read while its previous update is in flight

Against r28 (by group, on r25 and the r20 views): rtl now passes (2,185
registers differed), routing passes (10 shorts at pins on straps), lvs ran
and passes (the asap7 deck traces metal and vias to the cells' pins; the
partitions are taken as their LEF pins), ir passes with the top's M9 pins
as ideal supplies, setup in func is met (was -686.6 ps from the scan
inputs), and hold in func went from -135.0 to -111.2 ps at SS. Port skew
went from 143.1 to 109.4 ps. Gatesim ran for the first time at the top and
fails on the partition RTL's own assertions, which start from random
states as the top's did before 15615d7.

The verdict line:

    SIGNOFF FAIL tabor_pba (not signed off): 20 passed; failed: gatesim, rtl, crossings, sdc, constrained, levels, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Power read 25.5 mW for the top's own cells on the bench workload, with
the partitions and SRAMs at what their Liberty states (an estimate).
