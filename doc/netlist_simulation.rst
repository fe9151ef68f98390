Netlist simulation
==================

The final netlists of the top (``tabor_pba``) and of the partition
(``pba_partition``) are simulated together at gate level, the partition's
netlist standing for each of its four instances. Two short runs back claims of
the specification that timing and equivalence cannot show:

* a four-state reset run in Icarus Verilog, in which no control output is
  unknown after reset, so every register that a clock gate feeds and that
  reaches such an output has seen the reset through its open gate,
* and a scan shift run in Verilator, which passes a random pattern through
  each of the 16 chains with the staggered shift clocks.

You run each with the top netlist first and the partition netlist second:

.. code-block:: sh

   python3 checks/reset_x_sim.py build/tabor_pba/final.v build/pba_partition/final.v
   python3 checks/shift_sim.py build/tabor_pba/final.v build/pba_partition/final.v

Each prints its progress and its findings, and keeps its models, logs and
simulator under ``build/netsim/reset_x`` or ``build/netsim/shift`` (``--out``
moves them).

.. list-table::
   :header-rows: 1

   * - Exit code
     - Meaning
   * - 0
     - pass
   * - 1
     - a miss in the design
   * - 2
     - the check could not run or decide: a missing file, tool or cell model,
       a failed build, a time-out (``--timeout``, one hour by default) or no
       result from the testbench

Cell models
-----------

The kit's behavioural Verilog covers only the RVT cells, and the netlists mix
LVT, RVT and SLVT, so ``checks/cell_models.py`` builds a model of every ASAP7
cell from the TT Liberty of the three flavours each time a check runs:

* Combinational cells are read by Yosys (``read_liberty`` without ``-lib``)
  and written back as Verilog.
* Flops and latches are built from the ``ff`` and ``latch`` groups of the
  Liberty. No flop has an initial value, so every flop powers up unknown.
* The ICG is a state table in the Liberty, which Yosys cannot read. Its model
  is a latch that is open while ``CLK`` is low and holds ``ENA | SE``, and
  ``GCLK`` is ``CLK`` and the latch.
* Taps, fillers and decaps have only supply pins and get empty modules.
* The SRAMs use the behavioural models in ``models/``.

The reset run uses four-state models. In them a clock edge from or to X keeps
a flop's state where it already equals the next state, and otherwise makes it
unknown. A register behind a clock gate with an unknown enable therefore stays
unknown instead of loading its reset value on an edge that silicon might never
give it. The shift run uses two-state models that load on every rising edge.
The flop with asynchronous set and clear (``DFFASRHQNx1``) gets no model, and a
netlist that uses it, or any other cell without a model, fails before it is
simulated.

Reset run
---------

Both resets are held low from power-up for their minimum length of 4 ``pclk``
periods (40 ns, Tabor-PBA interface, Resets) and released
together. Four ``pclk`` cycles later every register from 0x000 to 0x030 is read
once over APB, and the run stops four ``pclk`` cycles after the last read, at
505 ns. Both clocks start unknown and fall at 0.1 ns, so that the models see a
clean first rising edge.

.. list-table::
   :header-rows: 1

   * - Input
     - Value
   * - ``clk``
     - 1.25 ns period, first rising edge at 0.625 ns
   * - ``pclk``
     - 10 ns period, first rising edge at 5 ns
   * - ``rst_n``, ``presetn``
     - 0 until 40 ns, then 1
   * - ``test_mode``, ``scan_clock_select``, ``scan_enable``
     - 0 (functional mode)
   * - ``out_ready``
     - 1
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``
     - 0, except during the reads
   * - every other input
     - 0

Each output is sampled on the falling edge of its own clock, and a sample
passes only as follows.

.. list-table::
   :header-rows: 1

   * - Window
     - Outputs
     - Condition
   * - core in reset, from the third rising ``clk`` edge to the release
     - ``pair_ready``, ``token_ready``, ``out_valid``
     - 0
   * - core out of reset, from the third rising ``clk`` edge after ``rst_n``
       rises to the end
     - ``pair_ready``, ``token_ready``, ``out_valid``, ``out_first``
     - 0 or 1
   * - APB in reset, from the second rising ``pclk`` edge to the release
     - ``pready``
     - 0
   * - APB out of reset, from the second rising ``pclk`` edge after
       ``presetn`` rises to the end
     - ``pready``, ``pslverr``
     - 0 or 1
   * - access phase of each read
     - ``prdata``
     - no bit X or Z

``prdata`` is defined by APB only in the access phase of a read, so it is not
checked at other times. The run prints the first 20 misses with their time,
the value of each read, a count for each window and output, and ends with
``DONE with N misses``. An empty window, or a read count other than 13, makes
the result undecided.

Shift run
---------

The block is in shift mode (``test_mode``, ``scan_clock_select`` and
``scan_enable`` at 1), with ``rst_n`` and ``presetn`` at 1 and every other
input at 0. The five clocks are those of the shift clock table (Scan test,
Shift clocks), and the first period begins at 10 ns. In each period the next 16-bit word of
the pattern is applied to ``scan_in`` 0.5 ns before the period starts, so the
first flop of every chain takes it in that period, and ``scan_out`` is read
9 ns into the period, after the last edge. The simulation has no delays, and
the stagger alone orders the edges of the five domains. Within one domain
every flop sees its edge before any flop's output changes, however many
buffers and gates the clock passes.

A bit applied in period n leaves a chain of L flops at the end of period
n + L − 1 (Scan test, Inversion). For each chain the script finds the smallest
delay d at which ``scan_out`` equals ``scan_in`` delayed by d, either unchanged
or inverted on every compared bit, and reports L = d + 1 with the polarity.
For a chain that does not match, it names the stuck value or the other chain's
input that the output follows, if any. The random pattern (``--seed``, 1 by
default) runs for 1.25 times the mean chain length plus 256 periods, and every
match must cover at least 256 periods, which leaves a chance of 2^-256 that
random data matches at a wrong delay. Each SDFH inverts, so a chain of odd
length should invert. The table gives the parity of L beside the polarity and
notes a chain where the two disagree, which means an inverter on the scan
path. Such a chain still passes.

The run passes when:

* every chain matches,
* the lengths add up to the number of SDFH flops in the block, counted through
  the hierarchy with each partition four times, so no scan flop is off the
  chains,
* and the block holds no flop or latch other than SDFH.

Bad inputs
----------

Each check is seen to fail on a small netlist in ``tests/cases``, which has
the block's port names and ASAP7 cells.

.. list-table::
   :header-rows: 1

   * - Case
     - Netlists
     - Fault
     - Result
   * - ``reset_x_bad``
     - ``tabor_pba.v``, ``pba_partition.v``
     - The ``out_valid`` register is clocked through an ICG whose enable
       comes from a datapath register without reset and is not forced open
       during reset.
     - exit 1, ``out_valid unknown after release`` in all 369 samples
   * - ``shift_bad``
     - ``tabor_pba_broken.v``, ``pba_partition.v``
     - A flop of chain 6 has its scan input tied low, and the top segments of
       chains 9 and 10 enter each other's partition segments.
     - exit 1, chain 6 stuck at 0, and the outputs of chains 9 and 10 follow
       each other's ``scan_in``
   * - ``shift_bad``
     - ``tabor_pba.v``, ``pba_partition.v``
     - none: 16 chains of 5 and 6 flops through clock muxes, clock buffers,
       ICGs in test mode, a scan path buffer and an inverter pair
     - exit 0, 83 flops on the chains

.. code-block:: sh

   python3 checks/reset_x_sim.py tests/cases/reset_x_bad/tabor_pba.v tests/cases/reset_x_bad/pba_partition.v
   python3 checks/shift_sim.py tests/cases/shift_bad/tabor_pba_broken.v tests/cases/shift_bad/pba_partition.v
   python3 checks/shift_sim.py tests/cases/shift_bad/tabor_pba.v tests/cases/shift_bad/pba_partition.v

Results
-------

The netlists below were the latest at hand. The stitched top was made by
running ``flow/scan_stitch.tcl`` on the top's placed database in a scratch area
and writing it as Verilog, without partition segment lengths, so its longer
segments fall on chains 0 to 12 instead of those with shorter partition
segments. Every run used 2 threads or fewer.

.. list-table::
   :header-rows: 1

   * - Run
     - Top netlist
     - Partition netlist
     - Result
     - Time
   * - reset
     - ``synth.v``
     - ``synth.v``
     - pass, 0 misses, all 13 reads 0
     - 63 s compile, 137 s simulation
   * - reset
     - stitched placement
     - stitched placement
     - pass, 0 misses
     - 136 s compile, 145 s simulation
   * - reset
     - stitched placement
     - ``cts.v``
     - pass, 0 misses
     - 90 s compile, 166 s simulation
   * - shift
     - stitched placement
     - stitched placement
     - pass, 16 chains of 4,485 to 4,487 flops, 71,785 in all
     - 395 s build, under 1 s shift
   * - shift
     - stitched placement
     - ``cts.v``
     - pass, the same lengths and polarities
     - 395 s build, under 1 s shift
   * - reset
     - ``final.v`` of r25
     - ``final.v`` of r20
     - pass
     - 212 s in all
   * - shift
     - ``final.v`` of r25
     - ``final.v`` of r20
     - no result: the Verilator build was stopped by the kernel for memory
       while sign-off runs shared the machine
     - n/a
   * - shift
     - ``final.v`` of r35
     - ``final.v`` of r26
     - pass, 16 chains of 4,486 to 4,487 flops, 71,784 in all
     - 720 s build, under 1 s shift
   * - reset
     - ``final.v`` of r40
     - ``final.v`` of r26
     - pass, 0 misses (r43)
     - 217 s in all
   * - shift
     - ``final.v`` of r40
     - ``final.v`` of r26
     - pass, the same lengths (r43)
     - 792 s build, under 1 s shift

Both checks took about 6 GB on the earlier netlists. On the final
netlists the shift simulation's Verilator build held 20.8 GB when it was
looked at during the r35 build, so it runs only beside jobs that leave
more than that free. The chain walk
(``checks/scan_chains.py``) on the r25 and r20 final netlists found 16
chains of 4,486 to 4,487 flops.
