r01 to r03: trial synthesis and the choice of L
===============================================

Both levels were synthesized at full size from commit 2fcee12 with
flow/synth.tcl as it stood then (kit speed script in ABC, LVT and RVT
libraries, flops mapped to DFFHQNx1). The partition was synthesized twice,
once with ``PROJECTION_LANES`` = 32 and once with 16.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Cells
     - Flops
     - Buffers
     - Cell area (um²)
   * - r01
     - pba_partition, L = 32
     - 121,588
     - 16,271
     - 7,810
     - 16,150
   * - r02
     - pba_partition, L = 16
     - 115,645
     - 16,321
     - 7,723
     - 15,464
   * - r03
     - tabor_pba, own logic
     - 28,646
     - 6,697
     - n/a
     - 3,950

Each partition also holds 7,174 um² of SRAM macros, and the top 5,617 um².

Neither value of L brings the partition near the planned 26,000 cells. The
partition is 4.7 times the estimate at L = 32 and 4.4 times at L = 16, and
the top is 2.0 times its 14,000. The size comes from the numerics that the
specification fixes, not from the projector alone:

* 17,000 flops, of which 6,656 are the two pv banks and 1,536 the two q
  slots, against the plan's 8,500.
* 19 two-stage FP32 adders of about 1,700 cells each, five exact 8-term
  product trees of about 4,900 cells, 12 FP32 x BF16 multipliers of about
  1,500 cells and two exponential units of about 2,600 cells (unit counts
  from the numeric units synthesized alone).

L = 16 saves only 5% of the partition, because the dot engine and the merge
do not shrink with L. It also misses the latency bound: the top buffers a
whole pair element before issuing it, which at L = 16 takes 30 cycles, and
the workload run then measured 97 cycles against 80. L is therefore set to
32, where the workload run measures 16.0 cycles a pair element and 78 cycles
of latency. The size is left as it is, since the brief allows neither
padding nor cutting function. It fails the locked ceiling of 52,000 cells
(78,000 with sign-off's allowance), which is listed in signoff/pending.
