r83: the top's function sign-off on the mended RTL
==================================================

Run r83 is ``signoff run signoff/tabor_pba.toml --only
lock,design,bench,coverage,mutants -j 4`` on 4aa8153, the groups that CI
runs. 4aa8153 has the core copy the weight word and address when it sees a
commit, and forms STATUS's BUSY and DONE from one view of the core's
levels. The testbench's commit_reset and status_end runs (b841f43) were
first run on the RTL before the mend, where both fail::

    BENCH FAIL weights wrong after the commits cut by the APB reset: layer 0 (case nan) 360 of 1536 output beats wrong in partition 0, layer 2 (case small) 1536 of 1536 output beats wrong in partitions 0 1 2 3
    BENCH FAIL STATUS shows neither or both of BUSY and DONE at a job end: 003 at read 3 of job 11 (beat released 11 clk cycles after the first read's setup phase ends)

On 4aa8153 all eleven runs pass, in Verilator by hand and in sign-off::

    PASS  bench        15 of 15 items passed, 195 s
            note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  mutants      2 of 2 items passed, 1355 s
    SIGNOFF PARTIAL tabor_pba (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (fb23b41)
     - r83 (4aa8153)
   * - bench runs
     - 9 of 9
     - 11 of 11
   * - lines covered
     - 99.7%
     - 99.7% (1,271 of 1,275)
   * - branches covered
     - 99.2%
     - 99.3% (540 of 544)
   * - mutants, all and control
     - 27/30, 17/20
     - 27/30, 17/20

The surviving control mutants are 93 (softmax_update's context first-tile
condition, the register that never reaches an output), 101 (job_control's
start condition on the job layer copy stuck at 1) and 109 (a tile sequencer
query block bit). Mutant 101 copies the APB side's start layer on every
cycle. That register changes only on a START write, which is refused while
a job runs, so no run can tell the mutant from the design; it is listed
here and not argued further.

The two new runs add about 15 s to the bench, so the bench now takes 49 s,
over the 40 s that sign-off's note names, and gatesim and mutants take
longer. gatesim has not run on this RTL; it needs the top's final netlist.
