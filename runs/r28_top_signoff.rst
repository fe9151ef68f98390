r28: first sign-off of the routed top, and the project's checks on final files
==============================================================================

Run r28 ran the sign-off command's groups one at a time on the r25 top
(routed on the r20 partition's views), with the configuration of the
commit that lists the top's crossings (d9d5e17), and the project's own
checks on the r25 and r20 final files. The function group (bench,
coverage, mutants) runs in CI and was not repeated here; gatesim, and the
whole-run checks that need every group at once (levels, record), did not
run at the top.

Sign-off groups (details in r25 for logic):

.. list-table::
   :header-rows: 1

   * - Group
     - Pass
     - Fail
   * - logic
     - size (29,595 cells), structure, crossings, equiv
     - rtl (2,185 registers differ from the RTL, cause not found)
   * - timing
     - parasitics, corners, constrained, exceptions
     - slack (15 of 54 items), clocks (port skew 143.1 ps at SS, clock
       slew 162.4 ps at TT on 12 pins), electrical (119 slew pins at SS,
       worst 3.14 ns; 71 ports without a buffer), sdc (no port budget for
       the scan ports)
   * - layout
     - placement, grid, macros, power
     - routing: ten shorts on M5 at the die's north edge and at the
       partitions' north edges, where the top's APB and scan pins and the
       scan nets into the partitions meet the VDD and VSS straps (the
       floorplan now keeps pins off the straps at both levels); one of the
       rule-check tiles was stopped by the kernel for memory, so that
       item did not run

The layout and decks run was stopped by the kernel for memory 13 minutes
in, beside the partition's sign-off and the flat timing sessions, so the
top's ir, drc and lvs checks did not run.

The project's checks on the same files:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - reset X simulation
     - pass (212 s)
   * - chain walk
     - pass, 16 chains of 4,486 to 4,487 flops
   * - shift simulation
     - no result: the Verilator build was stopped by the kernel for memory
   * - flat timing
     - fail: hold -139.2 ps in func at SS, -211.1 ps in shift at SS, -169.0
       ps in capture at SS, -152.2 to -153.9 ps at FF; setup -689.2 ps in
       func at SS (the r20 partition's own paths); func at FF was stopped by
       the kernel for memory, so it has no figure
   * - clock slew
     - pass: no mode's SDC limits clock-path transition, so no pin is
       judged; the worst slew read on the 104,388 clock-tree pins is
       321.0 ps at SS and 299.5 ps at FF (wire9710/A)
   * - shift stagger
     - fail: the earliest register clock of partition 1 is 924 ps after
       partition 0's latest at SS (1 ns needed), and partitions 1 to 3 are
       820 to 947 ps after the domain before at FF; inside one partition
       the shift clock reaches its registers over 180 to 270 ps

The flat hold misses are the top's own (output FIFO registers and shift
paths) and agree with sign-off's top-level hold within 5 ps at SS in func;
the stagger misses come from the spread of each partition's tree, which
with the fixed 1.25 ns step leaves less than 1 ns between domains. Each
partition's shift clock must reach its registers within 250 ps. The
IR drop check, with every net at 0.5 toggles a cycle and each SRAM at its
stated active power (an estimate on abstract SRAMs, TT), gave:

    workload  rail  partition %   top %   sum at 1x   at 1.25x   limit %  result
    shift     VDD         0.046   1.757       1.803     2.254      3.00  within
    shift     VSS         0.046   1.643       1.689     2.111      3.00  within
    func      VDD         0.366   6.971       7.337     9.171      3.00  OVER
    func      VSS         0.347   6.500       6.847     8.559      3.00  OVER

The functional figure rests on 576 mW (130.8 mW a partition), while
sign-off's power check read 54.5 mW for the partition on the bench
workload (r27), so the check is next to be run with the bench's activity.
