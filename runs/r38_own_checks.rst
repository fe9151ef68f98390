r38: the project's own checks on the r35 top and the r26 partition
==================================================================

Run r38 ran the project's own checks on the r35 top and r26 partition
final files (scripts of commit 8b4d1f6), beside the top's sign-off run r37,
with ``build/`` pointing at the build folder of r30 to r35.

Chain walk, ``python3 checks/scan_chains.py`` on both final netlists:

    scan_chains: PASS, 16 chains of 4486 to 4487 flops

Every scan register's enable and every partition's ``scan_enable`` pin
trace back to the ``scan_enable`` port through buffers alone, which is the
proof that the functional SDC's false setup paths from the scan inputs
rest on.

Reset X simulation, ``python3 checks/reset_x_sim.py``:

    reset_x_sim: DONE with 0 misses
    reset_x_sim: PASS in 206 s

Shift stagger, ``python3 checks/stagger.py --jobs 2``:

    ss: clock            registers   earliest    latest   gap after previous
    ss: shift_clk_part0      16280      778.8    1052.5
    ss: shift_clk_part1      16280     1871.9    2123.6       819.4  SHORT
    ss: shift_clk_part2      16280     3050.9    3293.1       927.3  SHORT
    ss: shift_clk_part3      16280     4221.7    4451.3       928.6  SHORT
    ss: shift_clk_top         6704     5401.7    5869.5       950.4  SHORT
    ff: shift_clk_part1      16280     1644.4    1816.0       948.2  SHORT
    ff: shift_clk_part2      16280     2846.2    3011.4      1030.2  ok
    ff: shift_clk_part3      16280     4043.6    4200.3      1032.2  ok
    ff: shift_clk_top         6704     5268.7    5593.5      1068.4  ok
    stagger: FAIL

Against r28 (r25 top, r20 partition) the FF gaps after partitions 1 and 2
now clear 1 ns, but partition 0's registers spread over 274 ps at SS (from
an accumulator-merge register to a pv bank group register), so the next
domain starts 819.4 ps after its last register.

Flat timing, ``python3 checks/flat_timing.py --jobs 1`` (one session at a
time, about 11 GB each; all six ran):

    corner  mode      setup WNS   setup TNS  fails    hold WNS    hold TNS  fails  result
    ss      func          -80.9    -20981.3    892      -114.2    -31734.5   1431  missed setup and hold
    ss      shift         -16.3       -21.5      2      -291.4   -103917.7   1857  missed setup and hold
    ss      capture      1584.9         0.0      0      -261.7   -102666.7   1958  missed hold
    ff      func          351.1         0.0      0      -148.7    -98345.7   2948  missed hold
    ff      shift         477.5         0.0      0      -189.9   -144184.5   3222  missed hold
    ff      capture      1638.4         0.0      0      -192.1   -165397.5   3706  missed hold
    flat_timing: FAIL

IR drop, ``python3 checks/ir_drop.py`` (an estimate: TT, every net at 0.5
toggles a period, SRAMs at their stated power):

    workload  rail  partition %   top %   sum at 1x   at 1.25x   limit %  result
    shift     VDD         0.044   1.771       1.815     2.269      3.00  within
    shift     VSS         0.046   1.643       1.689     2.111      3.00  within
    func      VDD         0.281   7.014       7.296     9.120      3.00  OVER
    func      VSS         0.260   6.557       6.817     8.521      3.00  OVER
    ir_drop: FAIL

Not run in r38: the shift simulation of the final netlists (its Verilator
build needs more memory than the sign-off run left).
