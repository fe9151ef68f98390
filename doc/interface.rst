Tabor-PBA interface
===================

Tabor-PBA computes pair-biased single attention for one Pairformer engine. This
document gives everything that can be seen at its ports and registers. The
numerics and the internal structure are in the plan (doc/plan.rst).

Ports
-----

Every data port is synchronous to ``clk`` except the APB port, which is
synchronous to ``pclk``. The two clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - core
     - core clock, 800 MHz (1.25 ns)
   * - ``rst_n``
     - in
     - 1
     - core
     - core reset, active low
   * - ``pair_valid``, ``pair_ready``
     - in, out
     - 1, 1
     - west
     - pair stream handshake
   * - ``pair_data``
     - in
     - 64
     - west
     - eight FP8 pair channels, channel 8m+n in byte n of beat m
   * - ``pair_first``
     - in
     - 1
     - west
     - marks the first beat of a job's pair stream
   * - ``token_valid``, ``token_ready``
     - in, out
     - 1, 1
     - west
     - token stream handshake
   * - ``token_data``
     - in
     - 64
     - west
     - eight FP8 elements, element 8m+n in byte n of beat m
   * - ``token_kind``
     - in
     - 2
     - west
     - 0 Q, 1 K, 2 V, 3 G
   * - ``token_first``
     - in
     - 1
     - west
     - marks the first beat of a job's token stream
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - east
     - output stream handshake
   * - ``out_data``
     - out
     - 64
     - east
     - four BF16 outputs, lowest dimension in bits 15:0
   * - ``out_first``
     - out
     - 1
     - east
     - marks the first beat of a job's output
   * - ``pclk``, ``presetn``
     - in
     - 1, 1
     - north
     - APB clock (100 MHz) and APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - north
     - APB control
   * - ``paddr``, ``pwdata``
     - in
     - 12, 32
     - north
     - APB address and write data
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - north
     - APB response
   * - ``test_mode``
     - in
     - 1
     - north
     - 1 in both scan modes, 0 in functional mode
   * - ``scan_enable``
     - in
     - 1
     - north
     - 1 shifts the chains
   * - ``scan_clock_select``
     - in
     - 1
     - north
     - 1 in shift mode: the partitions take ``scan_clk0`` to ``scan_clk3``
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     - north
     - staggered shift clocks of the four partitions
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - north
     - scan chain ends

The scan ports have the specification's 4 ns budget for scan I/O in every
mode. ``scan_out`` is to be sampled only in shift mode; in functional mode
it shows each chain's last register, and the functional SDC takes its
setup paths, and those from ``scan_in``, as false.

A transfer takes place on a rising edge of ``clk`` at which both valid and
ready are high. The block never lowers ``out_valid`` or changes ``out_data``
while ``out_valid`` is high and ``out_ready`` is low. The upstream must follow
the same rule on the west ports. Ready may depend on the block's state but
never on the same cycle's valid.

Jobs
----

A job processes N tokens, where N is a multiple of 16 from 16 to 4096. The
queries are taken in blocks of 8 and the keys in tiles of 16, so a job has
N/8 blocks and each block has N/16 tiles. Software loads the projection
weights, writes ``TOKEN_COUNT`` and the weight layer, and sets ``START``. The
job then consumes both west streams in the order below and produces N output
vectors of 384 BF16 values, one for each query, in query order.

Token stream
~~~~~~~~~~~~

For each block b (queries 8b to 8b+7), the token stream carries:

#. Q of the 8 queries, query by query (``token_kind`` = 0);
#. G, the gate inputs of the same 8 queries (``token_kind`` = 3);
#. for each tile t (keys 16t to 16t+15): K of the 16 keys (``token_kind`` = 1),
   then V of the 16 keys (``token_kind`` = 2).

Each vector is 384 FP8 values in 48 beats, element 8m+n in byte n of beat m.
Element e belongs to head e/24 (integer division) and dimension e mod 24.
K and V are sent again for every block. A job's token stream has
N/8 x (768 + (N/16) x 1536) beats.

Pair stream
~~~~~~~~~~~

For each block b, for each tile t, for each of the 8 query rows r, for each of
the 16 keys j, the pair stream carries the pair element z(8b+r, 16t+j): 128 FP8
channels in 16 beats, channel 8m+n in byte n of beat m. A job's pair stream
has N x N x 16 beats.

Stream markers and realignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The upstream sets ``pair_first`` on the first beat of a job's pair stream and
``token_first`` on the first beat of its token stream, and clears them on every
other beat. After ``START`` the block accepts and discards beats on each west
port until it receives a beat with the marker set, which is then taken as the
first beat of the job. Unmarked beats left over from an aborted job, or from
before a core reset, are therefore discarded. A marked beat always starts the
next job, so after an ``ABORT`` or a core reset the upstream must offer no
marked beat of the old job, and must be reset to withdraw one that is still on
offer. After an ``ABORT``, offer the next job's streams only once ``BUSY``
reads 0.

A marker set on any later beat of the same job is a stream error (see
``ERROR_MARK``) and stops the job as a token order error does.

``out_first`` is set on the first output beat of every job. A downstream unit
that lost part of a vector, because of an abort or a reset, realigns on it.

Token order errors
~~~~~~~~~~~~~~~~~~

Every token beat must carry the ``token_kind`` that the order above expects.
A beat with another kind is accepted and discarded, ``STATUS.ERROR`` and
``STATUS.ERROR_KIND`` are set, and the job stops: from the next cycle both
west ports hold ready low and no further output is produced, until software
writes ``ABORT``. The output of queries whose inputs were all accepted before
the error may still be delivered, and no other output follows. A beat with
both faults sets ``ERROR_KIND`` and ``ERROR_MARK``.

Output stream
~~~~~~~~~~~~~

Query i produces 96 beats. Beat k holds output dimensions 4k to 4k+3 of the
384 (head-major: dimension 24h+d is dimension d of head h), with dimension 4k
in ``out_data[15:0]``. Each value is
``bf16(attention(i, d) x sigmoid(g(i, d)))``, computed as the plan states,
bit for bit.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With ``PROJECTION_LANES`` = L, the pair port accepts on average one beat
every 32/L cycles, so one pair element every 512/L cycles. With both west
streams offered without gaps and ``out_ready`` high, the pair port does not
stall after the job's first tile is loaded, and a query's first output beat
leaves the east port at most 80 cycles at L = 32 (97 at L = 16) after the
last beat of its last pair element is accepted. For N = 16 at L = 32 the pair
port waits about 256 cycles at each later block, since a block's token stream
is the longer.

The pair port takes up to 17 beats into its buffer and then waits at the start
of each job until Q, G, K and V of the first tile are in. The token port
accepts ahead of the pair port whenever a buffer is free: K and V of the next
tile while the current tile runs, and Q and G of the next block while the
current block runs.

Back-pressure
~~~~~~~~~~~~~

``out_ready`` may be low for any number of cycles. The block holds up to 32
output beats. When they cannot drain, at most two finished queries wait in
the partitions, and the pair port then stalls. No data is lost or reordered.
Back-pressure on either west port (valid low) delays the job and nothing else.

APB registers
-------------

The APB port follows AMBA APB (protocol version 2 with ``pready`` and
``pslverr``). Addresses are byte addresses, and every register is 32 bits
wide. ``pready`` is high in every access phase while the APB side is out of
reset, so every access takes two ``pclk`` cycles.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CONTROL``
     - RW
     - bit 0 ``START`` (write 1, reads 0); bit 1 ``ABORT`` (write 1, reads
       0); bits 5:4 ``LAYER``, the weight layer of the next job. A ``START``
       write's own ``LAYER`` is the job's layer.
   * - 0x004
     - ``TOKEN_COUNT``
     - RW
     - bits 12:0 ``N``
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``BUSY``; bit 1 ``DONE``; bit 2 ``ERROR``; bit 3
       ``CORE_RESET``; bit 4 ``WEIGHT_PENDING``; bit 8 ``ERROR_KIND``; bit 9
       ``ERROR_MARK``
   * - 0x00C
     - ``WEIGHT_ADDR``
     - RW
     - bits 7:6 partition, bits 5:4 layer, bits 3:0 word
   * - 0x010 to 0x02C
     - ``WEIGHT_DATA0`` to ``WEIGHT_DATA7``
     - RW
     - bytes 4k to 4k+3 of the 32-byte weight word, in ``WEIGHT_DATAk``,
       byte 4k+j in bits 8j+7:8j
   * - 0x030
     - ``WEIGHT_COMMIT``
     - WO, reads 0
     - any write sends the weight word to the partition

Unused bits read 0 and ignore writes. All registers reset to 0 on
``presetn``.

Weight words
~~~~~~~~~~~~

Partition p holds heads 4p to 4p+3. Weight word (p, layer, m) holds, in byte
8h+n, the weight of pair channel 8m+n for head 4p+h, for h from 0 to 3 and n
from 0 to 7. Software loads 4 partitions x 4 layers x 16 words for a full set,
each by writing ``WEIGHT_ADDR`` and the eight ``WEIGHT_DATA`` registers and
then ``WEIGHT_COMMIT``. ``STATUS.WEIGHT_PENDING`` is 1 from the commit until
the word is written, which takes under 20 ``clk`` cycles after the request
reaches the core. ``WEIGHT_PENDING`` reads 0 at most 16 ``pclk`` periods
after the ``WEIGHT_COMMIT`` write.

Status
~~~~~~

``BUSY`` is 1 from a ``START`` that was accepted until the job has delivered
its last output beat, or until an abort has returned the core to idle. It is
also 1 while a job is stopped by an error. ``DONE`` is set when a job
delivers its last output beat and cleared by ``START``, ``ABORT`` and a core
reset. ``ERROR``, ``ERROR_KIND`` and ``ERROR_MARK`` are set by a stream error
and cleared by ``START``, ``ABORT`` and a core reset. ``START`` and
``ABORT`` clear ``DONE`` and the error bits from the accepted write on.
``BUSY`` falls and ``DONE`` rises at the same read, so no read at a job's end
shows both or neither. ``CORE_RESET`` is 1 while the core is in reset, seen
through a two-stage synchronizer.

Accesses that are refused
~~~~~~~~~~~~~~~~~~~~~~~~~

A refused access ends with ``pslverr`` high and changes nothing.

.. list-table::
   :header-rows: 1

   * - Access
     - Refused when
   * - write ``CONTROL`` with ``START`` = 1 and ``ABORT`` = 0
     - ``BUSY``, ``CORE_RESET``, ``WEIGHT_PENDING``, or ``N`` not a multiple
       of 16 from 16 to 4096
   * - write ``CONTROL`` with ``ABORT`` = 0 that changes ``LAYER``
     - ``BUSY`` or ``CORE_RESET``
   * - write ``WEIGHT_ADDR``, ``WEIGHT_DATAk`` or ``WEIGHT_COMMIT``
     - ``WEIGHT_PENDING``
   * - write ``WEIGHT_COMMIT``
     - ``BUSY`` or ``CORE_RESET``
   * - write ``STATUS``; any access outside 0x000 to 0x030
     - always (a read returns 0)

Requests that meet
~~~~~~~~~~~~~~~~~~

The following cases have a fixed outcome.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write ``CONTROL`` with ``ABORT`` = 1
     - Never refused. ``START`` and ``LAYER`` of the same write are ignored.
       If the core is busy it returns to idle and ``BUSY`` clears within 40
       ``clk`` cycles after the request reaches the core, and reads 0 at
       most 16 ``pclk`` periods after the ``ABORT`` write. If the core is
       idle, only ``DONE`` is cleared. During a core reset the write has no
       effect.
   * - ``START`` while a previous ``START`` is still in flight to the core
     - Refused, because ``BUSY`` reads 1 from the accepted ``START`` on.
   * - write ``TOKEN_COUNT`` or ``LAYER`` (when idle) during a job
     - ``TOKEN_COUNT`` writes are always accepted. The running job keeps the
       N and layer that it copied at its ``START``; the new values apply to
       the next job.
   * - ``START`` and ``WEIGHT_COMMIT`` pending together
     - Impossible: each refuses the other through ``BUSY`` and
       ``WEIGHT_PENDING``.
   * - ``ABORT`` while a weight commit is pending
     - The weight word is still written. The abort is carried out as above.
   * - a core reset while ``START``, ``ABORT`` or a commit is pending
     - The request is dropped. ``BUSY`` and ``WEIGHT_PENDING`` read 0 once
       ``CORE_RESET`` reads 1.
   * - an APB reset while a request is pending
     - A request that has not reached the core is dropped. A job that has
       started keeps running with its own copies of N and the layer, and its
       status can be read after the APB reset ends.
   * - back-pressure on the east port during an abort
     - Output beats not yet delivered are discarded.

Resets
------

``rst_n`` and ``presetn`` are each taken through a two-stage synchronizer in
their own clock domain, on both edges. The APB registers are reset
synchronously from the last stage of the APB synchronizer, so the APB side
enters reset on the second rising edge of its clock after ``presetn`` falls,
and leaves it on the second rising edge after ``presetn`` rises. The core
synchronizer's last stage feeds one distribution register, which resets the
core, and a register beside each stream port (``pair_ready``,
``token_ready``, ``out_valid``) that gates the port, so the core enters reset
on the third rising edge of ``clk`` after ``rst_n`` falls and leaves it on
the third rising edge after ``rst_n`` rises. The port registers let the
gated port signals start at registers near their pins, with no net across
the die inside the port's half-cycle budget. The port registers take the
synchronizer in the scan modes too, so there the stream ports follow
``rst_n`` three ``clk`` edges late while the rest of the core follows it
directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 4 ``pclk`` periods (40 ns)
     - Stops any job, empties every buffer, clears the status bits of the
       core and drops requests in flight from the APB side. Weight memories
       keep their contents. APB registers are not changed.
   * - ``presetn``
     - 4 ``pclk`` periods (40 ns)
     - Clears the APB registers and drops requests that have not reached the
       core. A running job goes on.

Both lengths cover the two-stage synchronizers of both domains, so the other
domain always sees the reset. While the core is in reset ``pair_ready``,
``token_ready`` and ``out_valid`` are low, so no west port accepts a transfer
and no output is offered. While the APB side is in reset ``pready`` is low, so
no APB transfer completes. An access in the first cycle after a reset ends
is handled normally. The core is then idle, so a west-port beat offered in
that cycle waits with ready low until a job starts, and is then discarded
unless it carries the job's marker. An APB access in the first ``pclk`` cycle
after ``presetn`` is released completes once the synchronizer has released the
APB side. The west ports hold ready low whenever no job runs, so a job's
marked first beat can be offered before ``START`` reaches the core.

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
     - ``clk`` 800 MHz, ``pclk`` 100 MHz
   * - scan shift
     - 1
     - 1
     - 1
     - top on ``clk`` at 100 MHz rising at 5 ns; partition p on
       ``scan_clkp`` rising at 1.25p ns
   * - scan capture
     - 1
     - 0
     - any
     - ``clk`` 100 MHz for the whole block

In both scan modes the APB registers are clocked from ``clk`` and both reset
synchronizers are bypassed, so the reset ports act directly. ``scan_enable``
and ``scan_clock_select`` change only while every clock is low, with one idle
shift period before and after each capture pulse. The scan chains are
described in the test note (doc/test.rst).
