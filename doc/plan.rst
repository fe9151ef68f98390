Tabor-PBA plan
==============

Tabor-PBA computes pair-biased single attention for one Pairformer engine of a
structure-prediction accelerator, which carries eight such units. For each
query token i and head h it forms the scores
s(i, j) = q(i)·k(j) / sqrt(24) + b(i, j) over every key j, where the bias
b(i, j) is projected from the 128-channel pair element z(i, j), and it returns
sigmoid(g(i)) · softmax(s) · V. There are 16 heads of width 24, so a token
vector has 384 elements. Q, K, V, the gate G, the pair elements and the
projection weights are FP8 (E4M3). Products accumulate in FP32. The bias and
the output are BF16.

This document is the specification. The Python model (``model/``) and the RTL
(``rtl/``) follow it bit for bit. The ports, streams and registers are in
doc/interface.rst.

Block structure
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``tabor_pba``
     - 1
     - ingress and tile sequencer, Q and gate staging, broadcast and output
       buses with their channel stages, gating and egress, APB registers and
       clock-domain crossings, clock and reset structure
   * - partition
     - ``pba_partition``
     - 4 (``u_partition0`` to ``u_partition3``)
     - heads 4p to 4p+3: bias projector, dot engine, accumulator merge and
       normalizer

The partition is hardened once and placed four times. It has no parameter
override and learns its index from its ``partition_index`` input, which the
top ties to p.

The one sizing parameter is ``PROJECTION_LANES`` (L), 32 or 16, a
localparam of the package ``pba_config``. L is the number of FP8 multipliers
of the bias projector: 8 channels x 4 heads a cycle at L = 32, 4 channels x 4
heads at L = 16. A pair beat takes 32/L cycles in every partition, and
``BEAT_CYCLES`` = 32/L in the package names it.

Numerics
--------

Formats
~~~~~~~

FP8 is E4M3: one sign bit, four exponent bits with bias 7 and three fraction
bits. An exponent field of 0 gives subnormals (m/8 x 2^-6). The codes 0x7F and
0xFF are NaN. There is no infinity, and the largest magnitude is 448.

FP32 and BF16 are the IEEE binary32 layout and its upper 16 bits. The block
follows these rules for every FP32 and BF16 result:

* Rounding is to nearest, ties to even (RNE), applied once to the exact
  result of the operation. BF16 results have an 8-bit significand.
* A result whose magnitude after rounding is below 2^-126 is flushed to +0.
* Every zero result is +0, whatever the signs of the operands.
* A NaN operand gives the canonical NaN, 0x7FC00000 in FP32 and 0x7FC0 in
  BF16.
* No operation can overflow (each bound is given below), so infinities never
  occur.

In the formulas below, ``add(a, b)`` and ``mul(a, b)`` are the FP32 sum and
product under these rules, ``bf16(x)`` rounds an FP32 value to BF16, and
``fp32(x)`` rounds an exact value to FP32.

Product trees
~~~~~~~~~~~~~

A product tree takes eight FP8 pairs (a_n, b_n) and gives
``fp32(sum of a_n x b_n)``, the exact sum rounded once. If any operand is NaN
the result is NaN. Each product is exact: with significands of 4 bits and
exponents from -9 to 8, a product is an 8-bit integer times 2^(e-18) with e
from 0 to 28, and the exact sum of eight fits a signed 40-bit integer in units
of 2^-18. The largest tree result is below 2^22.

Bias projection
~~~~~~~~~~~~~~~

For pair element z and local head h (0 to 3) of a partition, with weights
w(c, h) of the job's layer, beat m gives the tree value
``T_m = fp32(sum over n of z(8m+n) x w(8m+n, h))``. Even and odd beats
accumulate separately, in beat order:

* ``E = T_0``, then ``E = add(E, T_m)`` for m = 2, 4, ..., 14;
* ``O = T_1``, then ``O = add(O, T_m)`` for m = 3, 5, ..., 15;
* ``b = bf16(add(E, O))``.

At L = 16 the tree of a beat is formed over two cycles, four products each,
and the two exact halves are added exactly before the rounding, so the bias
does not depend on L.

Scores
~~~~~~

For query i, key j and local head h, the partition's 24 elements of head h
are words 3h, 3h+1 and 3h+2 of the key (8 elements each). With
``U_k = fp32(sum over n of q(24h+8k+n) x k(24h+8k+n))``:

* ``qk = add(add(U_0, U_1), U_2)``;
* ``s = add(mul(qk, SCALE), b)`` with SCALE = 0x3E5105EC, the FP32 value
  nearest 1/sqrt(24).

Since |qk| is at most 24 x 448^2 (below 2^23) and |b| at most 128 x 448^2
(below 2^25), s is far inside the FP32 range.

Exponential
~~~~~~~~~~~

``exp(x)`` is defined for x <= 0 (including -0) and NaN, and returns a BF16
value:

#. If x is NaN the result is NaN.
#. Let a = |x|. If a >= 128 the result is +0.
#. ``A = floor(a x 2^16)``, an integer below 2^23.
#. ``U = floor(A x 94548 / 2^16)``. 94548 is log2(e) x 2^16 rounded.
#. ``n = floor(U / 2^16)`` and ``f = U mod 2^16``. If n >= 126 the result is
   +0.
#. ``i = floor(f / 2^10)`` and ``r = f mod 2^10``.
#. ``V = T[i] - floor((T[i] - T[i+1]) x r / 2^10)``, with the table
   ``T[k] = round(2^17 x 2^(-k/64))`` for k = 0 to 64 (T[0] = 131072,
   T[64] = 65536).
#. The result is ``V x 2^(-17-n)`` rounded to 8 significant bits (RNE), then
   flushed to +0 if below 2^-126.

The table is generated by ``model/tables.py``, which writes
``rtl/pba_tables.svh``.

Reciprocal
~~~~~~~~~~

``recip(l)`` is defined for l >= 1 and NaN, and returns an FP32 value with at
most 17 significant bits, exactly:

#. If l is NaN the result is NaN.
#. Write l = (1 + F/2^23) x 2^E with E >= 0 and F below 2^23.
#. ``i = floor(F / 2^17)`` and ``r = floor(F / 2^7) mod 2^10``.
#. ``V = R[i] - floor((R[i] - R[i+1]) x r / 2^10)``, with
   ``R[k] = round(2^17 / (1 + k/64))`` for k = 0 to 64.
#. The result is ``V x 2^(-17-E)``.

Sigmoid
~~~~~~~

``sigmoid(g)`` for an FP8 value g is a 256-entry table of BF16 values,
``bf16(1 / (1 + e^-g))`` with the real function evaluated in double precision
by ``model/tables.py``. Both NaN codes give NaN.

Online softmax
~~~~~~~~~~~~~~

Each partition keeps, for the query row in progress and each local head, a
running maximum m, a running sum l and 24 accumulators pv. Within one tile a
row sees its 16 keys in order. For key j with score s and the V elements v
(FP8) of that head:

* Key 0 of the tile: ``m = s``, ``l = 1``, ``pv[d] = v[d]``.
* Other keys: if s or m is NaN then m, l and every pv[d] become NaN.
  Otherwise, if s > m: ``alpha = exp(add(m, -s))``, ``p = 1`` and ``m = s``.
  Otherwise ``alpha = 1`` and ``p = exp(add(s, -m))``. Then
  ``l = add(mul(alpha, l), p)`` and
  ``pv[d] = add(mul(alpha, pv[d]), mul(p, v[d]))``.

Multiplying by 1 is exact, and ``mul(p, v)`` is exact apart from the flush,
since p has 8 significant bits and v has 4. Since every p and alpha is at most
1 and one of them is 1, l stays from 1 to 16 and |pv| at most 16 x 448.

Merge across tiles
~~~~~~~~~~~~~~~~~~

At the end of each row of a tile, the row's result (m, l, pv) is merged with
the row's stored state (m_o, l_o, o) from the earlier tiles of the block:

* First tile of the block: ``o[d] = pv[d]``, ``m_o = m``, ``l_o = l``. Nothing
  stored earlier is read, so nothing carries over from one block or job to
  the next.
* Other tiles: if m or m_o is NaN, then m_o, l_o and every o[d] become NaN.
  Otherwise, if m > m_o: ``a = exp(add(m_o, -m))``, ``c = 1`` and
  ``m_o = m``. Otherwise ``a = 1`` and ``c = exp(add(m, -m_o))``. Then
  ``l_o = add(mul(a, l_o), mul(c, l))`` and
  ``o[d] = add(mul(a, o[d]), mul(c, pv[d]))``.
* Last tile of the block (after the merge above, which for a block of one
  tile is the first-tile case): ``y[d] = mul(o[d], recip(l_o))``, which is
  the FP32 attention result sent to the top.

l_o is at most N, so the reciprocal's input stays below 2^13.

Gating
~~~~~~

The top forms each output value as ``bf16(y[d] x sigmoid(g[d]))``, the exact
product rounded once to BF16, where g is the gate element of the same query
and dimension.

Data flow
---------

Order of work
~~~~~~~~~~~~~

The token and pair streams are ordered as doc/interface.rst states: per block,
Q and G of its 8 queries, then K and V tile by tile, and the pair elements
block by block, tile by tile, row by row and key by key. K and V are sent
again for every block.

The tile sequencer in the top issues work to the four partitions in the pair
stream's order. It admits the first beat of pair element (row r, key j) only
when every partition holds q of row r and K and V of the tile, and the row's
accumulator bank is free (see below). The dot engine can never run faster
than the pair port, so a projector that ran ahead would add its lead to every
query's latency. With this rule each bias is used within a few cycles of
being made, and the bias SRAM is a short queue whose two halves let the
projector cross a tile boundary. A job's first pair element therefore waits
until Q, G, K and V of its first tile are in. That fill is the only stall in
steady state.

Rows, tiles and parities
~~~~~~~~~~~~~~~~~~~~~~~~

Tiles are counted across the whole job (global tile T = b x N/16 + t), and
tile T uses the K, V and bias buffers of parity T mod 2. Block b uses the Q
and gate staging buffers of parity b mod 2. Query row r of a block uses the
q slot and the accumulator bank of parity r mod 2. The sequencer puts each of
these parities into the bus tags, so a partition needs no count of its own.

Broadcast bus
~~~~~~~~~~~~~

The broadcast bus leaves the ingress in the west strip and runs east over the
partitions. It has three 64-bit lanes and two control lines. Each lane has a
valid bit and a tag.

.. list-table::
   :header-rows: 1

   * - Lane
     - Tag bits
     - Use
   * - pair (``pair_lane_*``)
     - 3:0 beat m; 7:4 key j; 10:8 row r; 11 tile parity; 12 first tile of
       the block; 13 last tile of the block; 15:14 weight layer
     - every pair beat, to every partition
   * - token (``token_lane_*``)
     - 1:0 kind (0 K, 1 V, 2 weight); 3:2 partition; 4 buffer parity; 12:5
       address
     - K and V words (address 12j + w), and weight words (address
       4 x (16 x layer + m) + beat, four beats a 256-bit word), each to one
       partition
   * - query (``query_lane_*``)
     - 1:0 partition; 2 slot; 6:3 word w
     - q of one row, word w (elements 8w to 8w+7 of the partition's 96)
   * - ``control_flush``
     -
     - one cycle on abort: every partition returns to idle
   * - ``control_grant``
     - partition in ``control_grant_partition``
     - the partition may send its 24 output words of the next query

Beat m of a 48-beat token or query vector holds elements 8m to 8m+7, which
belong to partition m/12 as its word m mod 12. Each lane is registered once
in the west strip and once in each channel, so partition p sees a beat p
cycles after partition 0. All lanes have the same stages, so beats keep their
order across lanes. A partition never stalls the bus.

At L = 16 the sequencer sends a pair beat at most every second cycle.

Output bus
~~~~~~~~~~

Each partition drives a 128-bit output word with a valid bit and a last bit,
zero when not valid. The output bus runs from partition 0 east through a
register stage in each channel, where the next partition's word is ORed in,
and one in the east strip. Only one partition sends at a time, so the OR
never merges two words. A word holds y of elements 4m to 4m+3 of the
partition's 96 (FP32, element 4m in bits 31:0), for m from 0 to 23 in order,
and the last bit marks word 23.

The egress grants the bus in head order. It sends ``control_grant`` to
partition 0 for query i once query i-1 has fully arrived and its output
buffer has room for 24 beats, and to partition p+1 once partition p's last
word has arrived. A partition keeps a grant until its next last-tile row is
ready, and sends its 24 words on consecutive cycles.

Partition
---------

Port registers
~~~~~~~~~~~~~~

Every partition input is registered at the west edge and every output at the
east edge. The partition's control logic is reset by ``rst_n`` (synchronous,
from the top's synchronizer) and by ``control_flush``.

Bias projector
~~~~~~~~~~~~~~

The projector reads the weight word (layer, m) for beat m from the weight
SRAM, forms four product trees (one per local head), rounds each to FP32 and
accumulates the even and odd beats in separate FP32 accumulators, each with a
two-stage adder. After beat 15 it adds the two accumulators, rounds to BF16
and writes the four biases as one word of the bias SRAM of the tile's parity,
at address 16r + j. The dot engine reads the word back when it is written.

Dot engine
~~~~~~~~~~

Scores. Element (r, j) starts the score of key j when its beat 0 arrives: on 8
FP8 lanes the engine reads the 12 K words of key j (heads interleaved, so that
each head's FP32 accumulation has four cycles between its adds) and the
matching q words of slot r mod 2, and forms qk and ``mul(qk, SCALE)`` for the
four heads. This finishes well before the bias arrives, so only the bias add
waits for the pair stream.

Update. When the bias word arrives, the engine forms s for the four heads, one
head a cycle, then the exponential and the new m and l, and then updates the
head's 24 pv values on 6 lanes, 4 cycles a head, reading the 12 V words of key
j. The recurrence is pipelined over the 512/L cycles that a key takes and
never closes in one cycle.

Banks. The pv values, m and l of a row live in registers, in one of two banks
chosen by r mod 2. At the end of a row the bank is frozen until the merge has
read it, and the next row works in the other bank. The sequencer admits a row
only when the merge of the row two before it has finished: for a row in a
block's last tile, this is when that query's output has fully arrived at the
egress; in other tiles the merge always finishes within 160 cycles, well
before the next row of the same parity can start, at least 8192/L cycles
after the row ends.

Accumulator merge and normalizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two 256x64 SRAMs (A and B) hold o for the 8 rows of the block: word 24r + m
holds elements 4m and 4m+1 in A and 4m+2 and 4m+3 in B, element 4m in bits
31:0. Words 192 + 2r + k hold m_o of heads 2k and 2k+1 in A and l_o of the
same heads in B, head 2k in bits 31:0.

At the end of each row the merge reads m_o and l_o, forms a, c and the new
l_o per head, and then walks the 24 words in order. In a block's first tile it
writes o = pv. In other tiles it reads a word of A and B and writes the
merged word back two cycles later, reads on even cycles and writes on odd
cycles. In the last tile it does not write o back: it multiplies the merged
values by recip(l_o) and, once granted, sends one output word a cycle. The
new m_o and l_o are written in every tile but the last.

The merge handles rows in order. A row's merge may wait for its grant while
the next row computes in the other bank, and the next row's merge then waits
for it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Where
     - Macro
     - Wrapper
     - Count
     - Use and layout
   * - partition
     - fakeram_256x64
     - ``sram_256x64``
     - 4
     - K and V, one per parity each. Word 12j + w holds elements 8w to 8w+7
       of the partition's 96 elements of key j, element 8w+n in byte n.
   * - partition
     - fakeram_256x64
     - ``sram_256x64``
     - 2
     - bias, one per parity. Word 16r + j holds the four BF16 biases of
       (r, j), local head h in bits 16h+15:16h.
   * - partition
     - fakeram_256x64
     - ``sram_256x64``
     - 2
     - accumulators A and B, as above.
   * - partition
     - fakeram7_64x256
     - ``sram_64x256``
     - 1
     - weights. Word 16 x layer + m is the weight word of doc/interface.rst.
   * - top
     - fakeram_256x128
     - ``sram_256x128``
     - 2
     - Q staging, one per block parity. Word 24i + k holds elements 16k to
       16k+15 of q(i), element 16k+n in byte n.
   * - top
     - fakeram_256x128
     - ``sram_256x128``
     - 2
     - gate staging, one per block parity, laid out as Q staging.

All macros are single-port, with one cycle of read latency. Each wrapper
drives chip enable only on an access, so reads and writes are always to a
known address.

Top
---

Ingress and tile sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The token ingress expects the token order of the job and checks
``token_kind`` on every beat. It writes Q and G beats to the staging SRAM of
the block's parity (two beats a 128-bit word) and forwards K and V beats on
the token lane. It accepts:

* Q and G of block b+2 only after every query row of block b has been sent on
  the query lane and every output of block b has been produced;
* K and V of tile T+2 only 64 cycles after the last beat of tile T's last pair
  element, which covers the partitions' last V read of that tile.

The query lane sends q of a row from Q staging (24 words, 48 beats). It sends
row R's q once row R-1 has had its key 1 admitted, since the partitions read
slot R mod 2 for row R-2 only during its own elements. The first two rows of
a job are sent as soon as their block's Q is in.

The pair ingress admits beat 0 of an element under the rule above, and beats 1
to 15 at one every 32/L cycles.

Egress
~~~~~~

The egress takes the output words from the east strip, reads the gate word
from gate staging, looks up four sigmoids, multiplies, rounds to BF16 and
writes the beat to a 32-beat output FIFO, which drives the east port.

APB registers and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB registers are in the ``pclk`` domain. ``START``, ``ABORT`` and
``WEIGHT_COMMIT`` each cross to the core as a four-phase request and
acknowledge through two-stage synchronizers. A ``START`` copies N and the
layer into registers that stay unchanged until the core acknowledges, and the
core copies them again into its own registers, which the job uses. The core
likewise copies the weight word and address into its own registers in the
cycle after its synchronizer sees the commit, and sends the four beats from
that copy. The APB side holds them until then, because an APB reset clears
them one ``pclk`` period after the request leaves at the earliest. Status
flows back as levels through two-stage synchronizers. The core sends an
active level (a job runs or has ended with ``DONE``) and ``DONE``, of which
only ``DONE`` changes at a job's end, and the APB side forms ``BUSY`` and
``DONE`` from both, so a read never shows both or neither.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode
     - Period
     - SDC name
   * - core
     - ``clk``
     - func
     - 1.25 ns
     - ``core_clk``
   * - APB
     - ``pclk``
     - func
     - 10 ns, asynchronous to core
     - ``apb_clk``
   * - top shift
     - ``clk``
     - shift
     - 10 ns, rising at 5 ns
     - ``shift_clk_top``
   * - partition p shift
     - ``scan_clk0`` to ``scan_clk3``
     - shift
     - 10 ns, rising at 1.25p ns
     - ``shift_clk_part0`` to ``shift_clk_part3``
   * - capture
     - ``clk``
     - capture
     - 10 ns
     - ``capture_clk_top``

Inside a partition the one clock port is ``clk``, named ``core_clk``,
``shift_clk`` and ``capture_clk`` in the three modes. At the top, the clock of
partition p is ``scan_clkp`` when ``test_mode`` and ``scan_clock_select`` are
both 1, and ``clk`` otherwise. The APB registers take ``clk`` when
``test_mode`` is 1 and ``pclk`` otherwise. Both selections go through the
``clock_mux`` wrapper and are static within a mode. In capture mode every
register of the block is clocked from the one port ``clk``, so capture timing
does not depend on five separately driven ports being aligned.

``rst_n`` and ``presetn`` each pass through a ``reset_synchronizer`` wrapper,
two flops in the domain's own clock, for assertion and release alike. The
core's wrapper adds a distribution register after the second flop, and the
second flop also feeds one port gate register beside each stream port, so the
core's reset arrives one edge later than the APB side's and the stream ports
are gated from local registers (doc/interface.rst, Resets). Every
register that needs a reset is reset synchronously from the wrapper's output,
and clock gates are held open while it is asserted. In test mode the wrapper
passes its port straight through.

The ``clock_gate`` wrapper holds an ICG cell whose test enable is
``scan_enable`` and whose enable is forced while the reset is asserted.

Scan
~~~~

The block has 16 chains. Each partition has 4 chain segments (``scan_in[3:0]``
to ``scan_out[3:0]``) and the top cuts its own flops into 16 segments. Chain c
runs through top segment c and then segment c mod 4 of partition c/4, so every
chain has the same length to within a flop. The top shifts last (5 ns) and
partition p at 1.25p ns, so every crossing goes from a later edge to an
earlier one and its hold check has the stagger as margin.

Floorplan
---------

The outline is a 2.5:1 rectangle, long side west to east. The four partitions
stand in one row with 12 um channels between them. A west strip holds the
ingress, sequencer, Q staging and APB registers, with the APB pins above it,
and an east strip holds gate staging, gating and egress. The broadcast bus
crosses the partitions on M6 with M7 for jogs, and bus registers and repeaters
stand in the channels. Partitions route on M1 to M5 and the top on M1 to M7.

In a partition, the four K and V SRAMs stand along the west edge in two pairs
with the bus pins between them, the weight and bias SRAMs form a middle column
beside the projector and dot engine, and the accumulator SRAMs stand near the
east edge with the merge. Every SRAM's pin edge faces the logic that uses it.
The sizes follow from trial synthesis and are derived in doc/floorplan.rst.
