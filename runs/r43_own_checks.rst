r43: the project's own checks on the r40 top and the r26 partition
==================================================================

Run r43 ran the project's own checks (scripts of commit cc8aa35) on the
r40 top and the r26 partition final files, one after another, beside the
top's sign-off run r42. The clock slew check was left out for time; its
row stays r28's.

Chain walk, ``python3 checks/scan_chains.py``:

    scan_chains: PASS, 16 chains of 4486 to 4487 flops

Reset X simulation, ``python3 checks/reset_x_sim.py``:

    reset_x_sim: PASS in 217 s

Shift simulation of the final netlists, ``python3 checks/shift_sim.py
--threads 4`` under a 30 GB address-space limit (the Verilator build took
792 s, beside a CI dry run):

    shift_sim: chains from 4486 to 4487 flops, 71784 in all
    shift_sim: PASS in 795 s

Every chain carried the random pattern through with the staggered clocks.
The same check passed on the r35 top and r26 partition
finals (723 s), beside r39's routing.

Flat timing, ``python3 checks/flat_timing.py --jobs 1`` (all six mode and
corner sessions ran, 3,983 s in all):

    corner  mode      setup WNS   setup TNS  fails    hold WNS    hold TNS  fails  result
    ss      func          -80.9    -22132.1    927       -32.8     -7040.2    472  missed setup and hold
    ss      shift          -5.0        -8.6      2      -242.9    -61581.6    825  missed setup and hold
    ss      capture      1541.9         0.0      0      -220.8    -65562.2   1020  missed hold
    ff      func          281.4         0.0      0       -51.8    -23825.6   1040  missed hold
    ff      shift         509.8         0.0      0      -164.8    -63252.9   1347  missed hold
    ff      capture      1610.9         0.0      0      -171.1    -87115.1   1818  missed hold
    flat_timing: FAIL

Against r38 on the r35 top, func hold at SS went from -114.2 to -32.8 ps,
which is now the partition's own miss (r26 left -32.8 ps at SS and
-51.8 ps at FF), and shift hold at SS from -291.4 to -242.9 ps. The scan
modes' misses are the ones that r41's phases repair in the flow's timing.

Shift stagger, ``python3 checks/stagger.py --jobs 1``:

    ss: clock            registers   earliest    latest   gap after previous
    ss: shift_clk_part0      16280      779.4    1049.9
    ss: shift_clk_part1      16280     1896.8    2148.3       846.9  SHORT
    ss: shift_clk_part2      16280     3040.1    3278.4       891.8  SHORT
    ss: shift_clk_part3      16280     4221.0    4448.1       942.6  SHORT
    ss: shift_clk_top         6704     5413.7    5865.9       965.6  SHORT
    ff: shift_clk_part1      16280     1663.6    1835.7       967.3  SHORT
    ff: shift_clk_part2      16280     2838.8    3001.5      1003.1  ok
    ff: shift_clk_part3      16280     4044.7    4200.1      1043.2  ok
    ff: shift_clk_top         6704     5279.0    5610.6      1078.9  ok
    stagger: FAIL

The partitions' registers still spread over 227 to 270 ps at SS, from an
accumulator-merge register to a pv bank group register, which the fixed
1.25 ns step cannot absorb; the ECO changed the top's tree only by the
load of its new cells.

IR drop, ``python3 checks/ir_drop.py --jobs 1`` (an estimate: TT, every net
at 0.5 toggles a period, SRAMs at their stated power; 944 s):

    workload  rail  partition %   top %   sum at 1x   at 1.25x   limit %  result
    shift     VDD         0.044   1.771       1.815     2.269      3.00  within
    shift     VSS         0.046   1.643       1.689     2.111      3.00  within
    func      VDD         0.281   7.029       7.310     9.137      3.00  OVER
    func      VSS         0.260   6.557       6.817     8.521      3.00  OVER
    ir_drop: FAIL

The figures are r38's within 0.02 points: the ECO's cells add little
current at the assumed toggle rate. It has not been run with the bench's
activity.
