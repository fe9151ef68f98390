Scan test
=========

Tabor-PBA is full scan. Every flip-flop of the top (``tabor_pba``) and of the
four partitions (``u_partition0`` to ``u_partition3``) is an SDFH scan flop,
and the flops form 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. The
SRAMs are on no chain. Clock gates are ICG cells whose test enable is
``scan_enable``, so every gated register shifts.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_clock_select``
     - ``scan_enable``
     - Clocks
   * - functional
     - 0
     - 0
     - 0
     - ``clk`` at 800 MHz, ``pclk`` at 100 MHz
   * - scan shift
     - 1
     - 1
     - 1
     - ``clk`` and ``scan_clk0`` to ``scan_clk3``, staggered as below
   * - scan capture
     - 1
     - 0
     - any
     - single pulses on ``clk``, which clocks the whole block

In both scan modes the APB registers run on ``clk``, and ``pclk`` is not used.
The reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` act directly
on the registers. Hold both high during shift: no register takes them then,
since ``scan_enable`` selects every scan input, and the shift constraints hold
them at 1, so no path from them is timed in that mode. The pattern controls
them during capture.

Shift clocks
------------

All five shift clocks have a period of 10 ns and stay high for 5 ns. Their
rising edges are staggered to keep the peak supply current within the package
budget.

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock port
     - Rising edge
     - SDC clock
   * - ``u_partition0``
     - ``scan_clk0``
     - 0 ns
     - ``shift_clk_part0``
   * - ``u_partition1``
     - ``scan_clk1``
     - 1.25 ns
     - ``shift_clk_part1``
   * - ``u_partition2``
     - ``scan_clk2``
     - 2.5 ns
     - ``shift_clk_part2``
   * - ``u_partition3``
     - ``scan_clk3``
     - 3.75 ns
     - ``shift_clk_part3``
   * - top
     - ``clk``
     - 5 ns
     - ``shift_clk_top``

The edges are 1.25 ns apart at the ports. The clock trees may differ by up to
250 ps, so the edges arrive at least 1 ns apart at the registers, and sign-off
checks this at the SS and FF corners. ``scan_in[c]`` is sampled by the top
clock, and ``scan_out[c]`` changes after the edge of partition c/4. Each is
timed with a 4 ns budget against its clock.

Chains
------

Chain c runs from ``scan_in[c]`` through top segment c, then enters
``u_partition(c/4)`` at its ``scan_in[c mod 4]``, runs through that partition's
segment c mod 4 and leaves by its ``scan_out[c mod 4]`` to ``scan_out[c]``.

.. list-table::
   :header-rows: 1

   * - Partition
     - Chains
     - Partition segment
   * - ``u_partition0``
     - 0 to 3
     - c
   * - ``u_partition1``
     - 4 to 7
     - c − 4
   * - ``u_partition2``
     - 8 to 11
     - c − 8
   * - ``u_partition3``
     - 12 to 15
     - c − 12

The four partitions are the same layout, so segment k has the same length in
each of them. A partition with F flops gets segments of F/4 rounded down, and
the first F mod 4 segments take one flop more. The top cuts its own flops into
16 segments that differ by at most one flop, and it gives its longer segments
to the chains whose partition segment is shorter. All 16 chains are therefore
equal to within one flop, and they must stay within 5% of each other.

Within a segment the flops follow their placement, so the order is read from
the netlist. No segment ends on the first stage of a synchronizer, or on any
flop that samples another clock domain, because that output would then leave
its domain without the second stage.

You can list the chains of the hand-off netlists with::

    python3 checks/scan_chains.py --chains 16 tabor_pba.v pba_partition.v

It prints the length and parity of every chain and partition segment, and it
fails on a broken chain, a chain out of the order above, an imbalance or a
segment that ends on a synchronizer first stage.

Inversion
~~~~~~~~~

The SDFH flop has only a QN output, and each flop takes its scan input from
the QN of the flop before it, so the data inverts at every stage. The QN
output of the flop at position i of a chain (counted from 1 at ``scan_in``)
holds the bit applied at ``scan_in`` inverted i times. A chain of L flops
passes a bit to ``scan_out`` inverted when L is odd and unchanged when L is
even. The same rule holds for each segment on its own, and the parity of a
chain is the sum of the parities of its top and partition segments. The
buffers that timing repair adds on the scan paths do not invert, and the chain
check counts any inverter that it finds.

A bit taken by the top edge of shift period n reaches ``scan_out[c]`` after
the edge of partition c/4 in period n + L − 1, where L is the length of
chain c.

Crossing into a partition
~~~~~~~~~~~~~~~~~~~~~~~~~

Each chain crosses between clocks once, from the last flop of its top segment
to the first flop of its partition segment. The top flop launches at 5 ns and
the partition p flop samples at 1.25p ns. The hold check of this transfer is
against the partition edge at 1.25p ns of the same period, which comes
5 − 1.25p ns before the launch (from 5 ns for partition 0 down to 1.25 ns for
partition 3, and never less than 1 ns at the registers). The new bit is
therefore taken by the partition edge of the next period, at 10 + 1.25p ns,
which leaves 5 + 1.25p ns for setup. The stagger itself is the hold margin, so
no lockup latch is needed. In capture mode every register runs on ``clk``, so
there is no crossing.

Capture sequence
----------------

You must change ``scan_enable`` and ``scan_clock_select`` only while every
clock is low, with one idle shift period before and after each capture pulse.
This keeps the clock muxes free of glitches and gives the ``scan_enable`` tree
a full period to settle.

.. list-table::
   :header-rows: 1

   * - Step
     - Clocks
     - ``scan_enable``
     - ``scan_clock_select``
   * - load
     - L shift periods, staggered
     - 1
     - 1
   * - idle
     - one period, all low
     - falls to 0
     - falls to 0
   * - capture
     - one pulse on ``clk``
     - 0
     - 0
   * - idle
     - one period, all low
     - rises to 1
     - rises to 1
   * - unload
     - L shift periods, staggered
     - 1
     - 1

``test_mode`` stays at 1 through the whole sequence. The next pattern is
loaded while the previous one is unloaded.
