Gasherbrum-EMB interface
========================

The slice takes gradient updates for embedding rows on an AXI4-Stream input,
exchanges rows with the DMA engine on three valid/ready links and is controlled
through AHB-Lite registers. The stream and the links run on ``clk``. The AHB-Lite
slave runs on ``hclk``, which is asynchronous to ``clk``. This document gives
everything that can be observed at these ports, and it is the reference for the
testbench and the reference model.

The sizing parameter ``LANES`` is 8 or 4. Where a value depends on it, both are
given. ``K`` stands for ``LANES/2``, the number of lanes in each lane group.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 850 MHz (period 1.176 ns)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz (period 2.5 ns)
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - Fabric reset, active low
   * - ``s_upd_tvalid``
     - in
     - 1
     - ``clk``
     - Update stream beat valid
   * - ``s_upd_tready``
     - out
     - 1
     - ``clk``
     - Update stream ready
   * - ``s_upd_tdata``
     - in
     - 128
     - ``clk``
     - Eight BF16 deltas
   * - ``s_upd_tuser``
     - in
     - 32
     - ``clk``
     - Row ID in [28:0], bits [31:29] ignored
   * - ``s_upd_tlast``
     - in
     - 1
     - ``clk``
     - Set on the second beat of a row
   * - ``miss_valid``
     - out
     - 1
     - ``clk``
     - Miss request valid
   * - ``miss_data``
     - out
     - 128
     - ``clk``
     - Always zero
   * - ``miss_side``
     - out
     - 40
     - ``clk``
     - Row ID, exponent zero
   * - ``miss_ready``
     - in
     - 1
     - ``clk``
     - Miss request accepted
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - Fill valid
   * - ``fill_data``
     - in
     - 128
     - ``clk``
     - Sixteen INT8 values
   * - ``fill_side``
     - in
     - 40
     - ``clk``
     - Row ID and exponent
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - Fill accepted
   * - ``wb_valid``
     - out
     - 1
     - ``clk``
     - Write-back valid
   * - ``wb_data``
     - out
     - 128
     - ``clk``
     - Sixteen INT8 values
   * - ``wb_side``
     - out
     - 40
     - ``clk``
     - Row ID and exponent
   * - ``wb_ready``
     - in
     - 1
     - ``clk``
     - Write-back accepted
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1 each
     - ``hclk``
     - AHB-Lite slave select, direction, previous transfer done
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - Byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size, only 3'b010 is served
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - Write data
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - Data phase done
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 0 for OKAY, 1 for ERROR
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - Read data
   * - ``scan_en``
     - in
     - 1
     - test
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - test
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - test
     - Scan chain outputs, low until the chains are stitched in the flow

The timing budgets of the ports are given in the Gasherbrum-EMB specification,
Clocks, resets and modes.

Rows, sets and slots
--------------------

A row is named by a 29-bit row ID. Its set is ``row[6:0]`` and its tag is
``row[28:7]``. The cache has 128 sets of four ways, and a way is addressed as a
9-bit slot ``{set, way}``, so ``slot[8:2]`` is the set and ``slot[1:0]`` the
way. A row holds 16 FP32 elements.

Each way has a 32-bit tag word, which the TAG registers return.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [21:0]
     - Tag, ``row[28:7]``
   * - [22]
     - Valid
   * - [23]
     - Dirty
   * - [31:24]
     - Use counter, 0 to 255

For example, row 0x1234C5 belongs to set 0x45 with tag 0x2469. Installed in
way 1 it occupies slot 0x115, and with a use counter of 1 its tag word reads
0x01C02469.

Update stream
-------------

Each row update is two beats. Beat 0 carries elements 0 to 7 and beat 1
carries elements 8 to 15, as BF16 deltas with element ``i`` of the beat in
``s_upd_tdata[16i+15:16i]``. ``s_upd_tlast`` is 0 on beat 0 and 1 on beat 1.
The row ID is taken from ``s_upd_tuser[28:0]`` of beat 0, and the TUSER of
beat 1 is ignored. The deltas are already scaled upstream, and the slice adds
them to the FP32 row as described under Arithmetic.

A beat is accepted at a rising edge of ``clk`` with ``s_upd_tvalid`` and
``s_upd_tready`` both high. When every update hits and no other work is
pending, the slice accepts one row every ``16/LANES`` cycles without a gap,
which is one beat a cycle at ``LANES`` = 8 and one beat every two cycles at
``LANES`` = 4. ``s_upd_tready`` can fall and rise at any cycle. It is low in
these cases.

* The next beat is the last beat of a row, and the free entries of the miss
  table (16) or the free places of the miss buffer (64) do not exceed the
  rows accepted earlier whose lookup has not been completed. This holds even
  if the row would hit, and the last beat waits on the link.
* The slice already holds three beats, a row and a half, that wait for the
  stream's next lookup. That lookup is made at most once a row window. It
  waits while its row has a granted promote whose parked gradients have not
  all been issued, while its set is that of a flush step or of the close of a
  marked entry whose write-back reads have not all taken place, while a
  promote, a replay or a debug read takes the row window, and while a window
  is kept for a flush's write-back reads.
* During a core reset and the initialization that follows it.

The slice checks the framing of every accepted beat.

* A beat with ``s_upd_tlast`` = 1 where beat 0 is due is dropped and counted
  in FRAME_ERRORS.
* A beat with ``s_upd_tlast`` = 0 where beat 1 is due makes the slice drop the
  held beat 0, which is counted once in FRAME_ERRORS. The new beat is then
  taken as beat 0 of the next row.

A row whose two beats are well framed is counted in UPDATES one cycle after
its beat 1 is accepted, and a framing error in FRAME_ERRORS one cycle after
the beat that shows it is accepted. Every such row is then counted once in HITS or in MISSES when its
lookup is made, so HITS + MISSES equals UPDATES once the stream is idle and no
update waits. Replays of parked gradients are counted in neither.

DMA links
---------

The miss request, fill and write-back links use a valid/ready handshake, and
a transfer takes place at a rising edge of ``clk`` with valid and ready both
high. As a source, the slice raises valid without waiting for ready and keeps
valid, data and sideband unchanged until the transfer. The only exception is a
core reset, which drops every valid of the slice at once. As a sink, the slice
can raise ``fill_ready`` with ``fill_valid`` low, and the engine must not wait
for ``fill_ready`` before it raises ``fill_valid``.

Every link has the same 40-bit sideband and 128-bit payload.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - side [28:0]
     - Row ID
   * - side [36:29]
     - E8M0 exponent ``E``
   * - side [39:37]
     - Reserved, driven zero by the slice and ignored on ``fill_side``
   * - data [8i+7:8i]
     - INT8 element ``i`` (two's complement), ``i`` = 0 to 15

A miss request carries only its row ID, so ``miss_data`` and the exponent
field of ``miss_side`` are always zero. For example, the write-back of row
0x1234C5 with exponent 0x79 has ``wb_side`` = 0x0F201234C5, and the miss request
for the same row has ``miss_side`` = 0x00001234C5.

Miss requests
~~~~~~~~~~~~~

A stream update that misses opens a miss-table entry for its row, unless an
entry for the row is already open and its fill is not yet installed, in which
case the update joins that entry. Each new entry sends exactly one miss
request. A row therefore has at most one miss request outstanding, and at most
16 are outstanding in all. MISS_REQS counts the requests accepted on
``miss_ready``. The order of miss requests for different rows is free. For
example, the slice sends the request of its lowest-numbered miss entry first,
and a request held back by a pending write-back of its row holds back the
requests behind it.

Fills
~~~~~

A fill is matched to an open entry whose fill is not yet installed by its row
ID. It is then installed by a lookup of its own (the promote) as described
under Cache policy, and counted in FILLS. A fill that matches no such entry,
for example a second fill for one request, is accepted, dropped and counted in
FILL_DROPS. Fills can arrive
in any order. The slice holds up to two accepted fills. A fill whose promote is
refused stays at the head of this queue and blocks the fills behind it, so
``fill_ready`` can stay low for many cycles.

Write-backs
~~~~~~~~~~~

A write-back carries the requantized content of a row, its row ID and its
exponent. It is sent for a valid dirty victim of a promote and for every row
that a flush writes back. Write-backs are presented in the order of the lookups
that decided them, and those that one flush step decides in way order, 0 to 3.
WRITEBACKS counts the write-backs accepted on ``wb_ready``. Two write-backs of
one row can be in flight together (a flush write-back followed by an eviction
of the same row). The later one then holds the newer
content, so the engine must apply them to memory in the order it accepts them.
A write-back never changes the FP32 content or the tag word of a way that
stays in the cache.

Ordering between the links
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice gives these guarantees:

* A miss request for a row is not presented while a write-back of that row,
  decided by an earlier lookup, has not been accepted on ``wb_ready``. The
  update that missed is parked meanwhile.
* A miss request is presented only for a row that has no installed copy and no
  other outstanding request.
* Gradients reach a row in stream order, whether they hit, are parked or wait
  for a replay to finish.

The slice needs these from the DMA engine:

* The engine serves the write-back of a row before any miss request for that
  row that the link accepts later, so that the fill returns the written-back
  content.
* The engine eventually accepts every write-back without waiting for the slice
  to accept a fill or for any miss to complete. The slice can hold
  ``fill_ready`` low until write-backs drain, so an engine that makes
  ``wb_ready`` depend on fills can deadlock.
* The engine returns exactly one fill for each miss request it accepts, with
  the row ID of the request. Fill order is free.
* The engine drops the slice's outstanding miss requests while the slice's core
  reset is asserted and sends no fill for them afterwards.

Cache policy
------------

A lookup compares the row's tag with the four ways of its set. A way hits when
it is valid and its tag equals ``row[28:7]``.

A hit, by a stream update or by a replayed gradient, adds the gradient to the
row, sets the way's dirty bit and increments its use counter. If the counter
is already 255, every counter of the set is first halved (shifted right by
one) and the hit way then adds 1, so it becomes 128. For example, counters of
255, 10, 3 and 0 with a hit on way 0 become 128, 5, 1 and 0.

A promote chooses its victim among the eligible ways of the set. An invalid way
is taken first (the lowest such way), and otherwise the way with the smallest
use counter, the lowest way on a tie. A way is not eligible while it is the
slot of an installed miss entry that still has gradients to replay, or while
a write-back read of its slot is pending. The slice makes the second case
impossible, because it looks up no promote while any write-back read decided
by a flush step or a close is pending. The installed way gets the new tag,
valid = 1, dirty = 1 and counter = 1, and its row is the dequantized fill plus
the entry's first parked gradient. A valid dirty victim is written back with
its newest content, and a valid clean victim is dropped. For example, with
counters of 5, 3, 9 and 3 on four valid ways, way 1 is the victim, and way 3 if
way 1 is not eligible.

A promote that finds no eligible way is refused and takes no effect. The fill
stays at the head of the fill queue and requests a lookup again whenever any
way of its set is eligible.

After the promote, the remaining parked gradients of the entry are replayed in
order, ahead of new stream updates, each as a hit. The first replay is looked
up in the second window after the promote at ``LANES`` = 8 and in the next
window at ``LANES`` = 4, and a stream update of another row or a debug read can
take the window between. The entry closes when its last gradient has been
issued. An entry with ``n`` gradients therefore leaves
its way with a use counter of ``n``, unless another lookup changed it in
between. From the promote until the entry closes, a stream update to its row
waits at the stream input.

A way that a flush writes back is left valid and clean, and its counter is
not changed.

Lookups are made one a cycle, in this priority order: fill promote, replay,
debug read, stream update, close of a marked entry, flush step. A row window
is ``16/LANES`` cycles, and every row operation (update, promote, eviction
read, debug read) takes one window. Promotes, replays, debug reads and stream
updates are looked up only in the first cycle of a window. Flush steps and
closes can be looked up in any cycle, and their write-back reads take windows
that no other row operation uses. While such a read waits, every fourth window
is kept for it, so a flush is never starved. Every lookup sees the set state
that all earlier lookups have written, and every row operation sees the row
content that all earlier row operations have left, whatever the distance
between them.

Latencies that this document does not give depend on the traffic and are
not specified. The Gasherbrum-EMB specification, Pipeline, gives those of an
otherwise idle slice.

Arithmetic
----------

The slice's arithmetic is bit-exact. The reference model and the testbench
follow these rules.

Update add
~~~~~~~~~~

A BF16 delta ``b`` is the FP32 value ``{b, 16'h0000}``, and the sum with the FP32
element is rounded to nearest even.

* A subnormal input is taken as zero of its sign, and a subnormal result
  becomes zero of its sign.
* An overflow gives infinity of its sign.
* Every NaN result is the canonical NaN 0x7FC00000.

.. list-table::
   :header-rows: 1
   :widths: 25 20 25 30

   * - Element
     - Delta
     - Result
     - Note
   * - 0x3F800000
     - 0x3F80
     - 0x40000000
     - 1.0 + 1.0
   * - 0x3F800000
     - 0x3380
     - 0x3F800000
     - Tie, kept even
   * - 0x3F800001
     - 0x3380
     - 0x3F800002
     - Tie, rounded up to even
   * - 0x3F800000
     - 0x33C0
     - 0x3F800001
     - Above half, rounded up
   * - 0x3F800000
     - 0x0040
     - 0x3F800000
     - Subnormal delta taken as zero
   * - 0x00C00000
     - 0x8080
     - 0x00000000
     - Subnormal result flushed
   * - 0x80C00000
     - 0x0080
     - 0x80000000
     - Flushed to zero of its sign
   * - 0x7F7FFFFF
     - 0x7F00
     - 0x7F800000
     - Overflow
   * - 0x7F800000
     - 0xFF80
     - 0x7FC00000
     - Infinity minus infinity
   * - 0x3F800000
     - 0xBF80
     - 0x00000000
     - x + (-x) = +0

Dequantization
~~~~~~~~~~~~~~

A fill element ``q`` (INT8, -128 to 127) with exponent ``E`` becomes
``q * 2^(E-127)``. The product is exact wherever it lies in the FP32 normal
range, because ``q`` has at most eight significant bits.

* If ``E`` = 255, every element of the row becomes 0x7FC00000, whatever the
  payload.
* ``q`` = 0 gives +0.
* A nonzero product below 2^-126 in magnitude becomes zero of the sign of ``q``.
* A product of 2^128 or more in magnitude becomes infinity of the sign of ``q``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 25 35

   * - ``q``
     - ``E``
     - Element
     - Note
   * - 0x40
     - 0x79
     - 0x3F800000
     - 64 x 2^-6 = 1.0
   * - 0xFD
     - 0x79
     - 0xBD400000
     - -3 x 2^-6
   * - 0x01
     - 0x00
     - 0x00000000
     - 2^-127, below the normal range
   * - 0xFF
     - 0x00
     - 0x80000000
     - Negative, flushed to -0
   * - 0x02
     - 0x00
     - 0x00800000
     - 2^-126, smallest normal
   * - 0x80
     - 0x00
     - 0x83800000
     - -128 x 2^-127
   * - 0x7F
     - 0xF8
     - 0x7F7E0000
     - 127 x 2^121
   * - 0x3F
     - 0xF9
     - 0x7F7C0000
     - 63 x 2^122, largest value at E = 249
   * - 0x40
     - 0xF9
     - 0x7F800000
     - 2^128 overflows
   * - 0x80
     - 0xF9
     - 0xFF800000
     - Negative overflow
   * - 0x02
     - 0xFE
     - 0x7F800000
     - 2^128 overflows
   * - any
     - 0xFF
     - 0x7FC00000
     - Canonical NaN in every element

Requantization
~~~~~~~~~~~~~~

A write-back requantizes the row's newest FP32 content ``x[0]`` to ``x[15]``.

#. If any element is a NaN or an infinity, ``E`` = 255 and every payload byte
   is zero.
#. Otherwise ``m`` is the largest ``|x[i]|``, and ``E`` is the smallest value
   in 0 to 254 with ``m <= 127 * 2^(E-127)``. An all-zero row (either sign of
   zero) gives ``E`` = 0 and a zero payload. No row can give ``E`` above 249,
   because the largest FP32 magnitude needs exactly 249.
#. Each element is scaled to ``a = |x| * 2^(127-E)`` as an unsigned fixed-point
   number with 16 fraction bits, and the bits below 2^-16 are dropped.
#. The lane's LFSR supplies 16 random bits ``r``, and the magnitude is
   ``mag = (a + r) >> 16``, which lies in 0 to 127 because ``a`` is at most 127.
#. If ``E`` = 249, ``mag`` is limited to 63, because 64 x 2^122 would
   dequantize to infinity.
#. ``q = -mag`` for a negative element and ``q = mag`` otherwise, so a negative
   element whose ``mag`` is 0 gives ``q`` = 0.

Each lane has a 32-bit Galois LFSR with the polynomial x^32 + x^22 + x^2 + x + 1.
One step is ``s' = (s >> 1) ^ (s[0] ? 32'h80200003 : 32'h0)``. For every element
it requantizes, the lane steps once and takes ``r`` from bits [15:0] of the new
state. This includes rows written back with ``E`` = 255 and all-zero rows, so
every write-back steps each lane once for each element the lane holds. The
reset seed of lane ``i`` is 0x9E3779B9 + ``i``.

Elements are assigned to lanes as follows. Lanes 0 to ``K-1`` form group A and
hold elements 0 to 7, and lanes ``K`` to ``2K-1`` form group B and hold
elements 8 to 15. Element ``e`` of group A is handled by lane ``e mod K`` and
element ``8+e`` by lane ``K + (e mod K)``, and each lane handles its elements
in increasing order. At ``LANES`` = 8, lane 0 handles elements 0 and 4 and
lane 7 handles elements 11 and 15. At ``LANES`` = 4, lane 0 handles elements 0,
2, 4 and 6.

Requantization examples
~~~~~~~~~~~~~~~~~~~~~~~

Lane 0 from its reset seed steps to 0xCF3BBCDF and then to 0xE7BDDE6C, so its
first two values of ``r`` are 0xBCDF and 0xDE6C.

Take row 0x1234C5 at ``LANES`` = 8 with element 0 = 1.0 (0x3F800000), element
4 = 0.3 (0x3E99999A) and every other element zero, with all lanes at their reset
seeds. Then ``m`` = 1.0 and ``E`` = 0x79, because 127 x 2^-7 is below 1.0 and
127 x 2^-6 is not.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 14 14 26

   * - Element
     - Lane
     - ``a``
     - ``r``
     - ``q``
     - Note
   * - 0
     - 0
     - 0x400000
     - 0xBCDF
     - 0x40
     - 64.0 exactly
   * - 4
     - 0
     - 0x133333
     - 0xDE6C
     - 0x14
     - 0x133333 + 0xDE6C = 0x14119F
   * - 1 to 3, 5 to 15
     - 1 to 7
     - 0
     - any
     - 0x00
     - Every lane still steps twice

The write-back has ``wb_side`` = 0x0F201234C5 and ``wb_data`` =
0x00000000000000000000001400000040. A later fill of these values gives 1.0
(0x3F800000) and 0.3125 (0x3EA00000). The same element 0.3 with ``r`` = 0xBCDF
gives 0x13, and it gives 0x14 for every ``r`` from 0xCCCD up. Element -0.3 with
``r`` = 0xBCDF gives 0xED.

Further cases:

* A row whose largest element is 127.0 (0x42FE0000) gets ``E`` = 0x7F, and
  that element gives 0x7F for every ``r``. At 127.5 (0x42FF0000) the row gets
  ``E`` = 0x80.
* A row whose largest element is 0x7F7FFFFF gets ``E`` = 0xF9. That element
  has ``a`` = 0x3FFFFF and gives 0x3F for every ``r``, because ``r`` from
  0x0001 up would otherwise give 64.
* Element 0x7F7F0000 in a row with ``E`` = 0xF9 has ``a`` = 0x3FC000. With
  ``r`` = 0x4000 the sum is 0x400000, which the limit turns into 0x3F.
* A row whose largest element is 0x00800000 gets ``E`` = 0, and that element
  has ``a`` = 0x20000 and gives 0x02.
* A row with a NaN or an infinity in any element is written back with ``E`` =
  0xFF and ``wb_data`` = 0.

Flush
-----

A flush writes every dirty row back to memory and leaves the rows in the cache,
valid and clean. It is started by writing 1 to FLUSH bit 0 while no flush is
running. FLUSH then reads busy = 1 and done = 0. The flush runs in these steps.

#. It waits until every row that the stream had accepted before the start has
   made its lookup.
#. It marks every open miss entry.
#. It walks sets 0 to 127 in order, one lookup a set. The step queues for
   write-back every valid dirty way of the set, except that of an installed
   entry that still has gradients to replay at the step's place in lookup
   order, and leaves the queued ways clean and valid.
#. When a marked entry closes, one more lookup queues its row for write-back
   and cleans it, only if its way is still dirty.
#. After the walk and the last marked entry, it waits until every write-back
   then pending, from the flush or from an eviction, has been accepted on
   ``wb_ready``. Then FLUSH reads busy = 0 and done = 1.

Updates, fills and misses continue during a flush. When done reads 1, every
update accepted before the flush started is contained in a write-back that
``wb_ready`` has accepted. Rows accepted before the AHB address phase of the
start write count as accepted before the start, and rows accepted after the
write's data phase has ended do not. For rows accepted in between, the order is
free.

AHB-Lite registers
------------------

Transfers
~~~~~~~~~

The slave takes an address phase at a rising edge of ``hclk`` with ``hsel``,
``hready`` and ``htrans[1]`` high. IDLE and BUSY transfers get a zero-wait OKAY
response and have no effect. Only 32-bit, word-aligned transfers are served,
and from release 1.1 only those to mapped offsets. A transfer with ``hsize``
other than 3'b010 or with ``haddr[1:0]`` not zero gets an ERROR response and
has no effect. From release 1.1, so does a
transfer to a word offset that the register map does not list at the built
``LANES`` (an unmapped offset, given under Mapped and unmapped offsets). While
the core is in reset or initializing, every transfer gets an ERROR response,
as described under Resets, and so does a transfer whose address phase is
taken at edge ``m + 1`` of a fabric reset. These ERROR responses start in the
first cycle of the data phase and take the two cycles of AHB-Lite, with
``hreadyout`` low and ``hresp`` high in the first and both high in the second.
The slave takes no address phase in the first cycle, because ``hready`` is low
there, and takes one in the second cycle as at any other edge with ``hready``
high: a transfer
whose address phase falls in the second cycle of an ERROR response is served,
or answered with ERROR, by its own address and size alone.

A served transfer waits, with ``hreadyout`` low, until the core side has
answered through the clock crossing. The request passes a two-stage
synchronizer into ``clk``, the core takes one edge to capture it and one to make
the access and acknowledge, and the acknowledge passes a two-stage
synchronizer back. At the nominal clocks a transfer other than a debug read
therefore has five or six wait states, and its data phase lasts six or seven
``hclk`` cycles (15 to 17.5 ns). The handshake returns to zero before the next
request, so at the nominal clocks a transfer whose address phase is taken at
the edge that ends the previous served transfer has six or seven wait states. A
debug read also waits for a lookup, behind fill promotes and replays but ahead
of stream updates and flush steps, so its wait depends on traffic. The first
transfer after a fabric reset can wait longer, as given under Fabric reset.
Transfers take effect in the core in AHB order, and a write has taken effect in
the core when its data phase ends.

``hrdata`` holds the data of the last served read until the next one
completes. It has no reset, so it keeps that value through a fabric reset,
except that a served read which the reset cuts off can load its data at edge
``n + 2`` of the reset.

Writes to read-only registers are ignored, and write-only registers read 0,
with an OKAY response. Bits not listed read 0 and ignore writes.

Mapped and unmapped offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mapped word offsets are those of the register map below, with SEED[i]
only for ``i`` < ``LANES``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Registers
     - ``LANES`` = 4
     - ``LANES`` = 8
   * - ID, CONFIG
     - 0x000, 0x004
     - 0x000, 0x004
   * - FLUSH, STATUS
     - 0x010, 0x014
     - 0x010, 0x014
   * - SEED[i]
     - 0x020 to 0x02C
     - 0x020 to 0x03C
   * - Counters, COUNT_CLEAR
     - 0x040 to 0x060
     - 0x040 to 0x060
   * - DBG_SLOT
     - 0x0C0
     - 0x0C0
   * - DBG_ROW[e]
     - 0x100 to 0x13C
     - 0x100 to 0x13C
   * - TAG[s][w]
     - 0x800 to 0xFFC
     - 0x800 to 0xFFC
   * - Mapped words
     - 546 of 1,024
     - 550 of 1,024

Every other word offset is unmapped: 0x008, 0x00C, 0x018, 0x01C, 0x030 to
0x03C at ``LANES`` = 4, 0x064 to 0x0BC, 0x0C4 to 0x0FC and 0x140 to 0x7FC.
Whether an offset is mapped depends on ``haddr[11:2]`` alone.

From release 1.1, a transfer (NONSEQ or SEQ) to an unmapped offset completes
with the two-cycle ERROR response and has no effect: no register, counter,
seed, flush or debug state changes, no request reaches the core, and
``hrdata`` keeps the data of the last served read. In release 1.0 such a
transfer was served with an OKAY response: a read returned 0 and a write was
ignored. IDLE and BUSY transfers to any offset get the zero-wait OKAY
response in both releases.

Where two ERROR causes meet (an unmapped offset with a wrong size or a
misaligned address, or any of them while the core is in reset or
initializing), the response is the same two-cycle ERROR and the transfer has
no effect, so no cause takes precedence over another. In particular, an
unmapped transfer gets ERROR at every point of a core reset and of the
initialization walk, including the edges near either end at which a mapped
transfer can get either response. An address phase taken at edges ``n + 2``
to ``m`` of a fabric reset is ignored, whatever its offset, as given under
Fabric reset, and an ERROR response in progress when a fabric reset begins is
cut off with the rest of the slave's state. The first transfer taken after a
fabric reset ends is decoded like any other, and an unmapped one gets ERROR
without waiting for the bridge.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x454D4231
     - Constant
   * - 0x004
     - CONFIG
     - RO
     - 0x00401008
     - [3:0] ``LANES``, [15:8] miss entries (16), [23:16] miss buffer depth
       (64). The reset value is 0x00401004 at ``LANES`` = 4.
   * - 0x010
     - FLUSH
     - RW
     - 0
     - Write [0] start. Read [0] busy, [1] done.
   * - 0x014
     - STATUS
     - RO
     - 0
     - [4:0] open miss entries, [11:5] parked gradients, [12] init walk running
   * - 0x020 + 4i
     - SEED[i]
     - RW
     - 0x9E3779B9 + i
     - Lane ``i``'s LFSR state, ``i`` < ``LANES``
   * - 0x040
     - UPDATES
     - RO
     - 0
     - Well-framed rows accepted from the stream
   * - 0x044
     - HITS
     - RO
     - 0
     - Stream updates that hit
   * - 0x048
     - MISSES
     - RO
     - 0
     - Stream updates that missed, opening an entry or joining one
   * - 0x04C
     - MISS_REQS
     - RO
     - 0
     - Miss requests accepted on ``miss_ready``
   * - 0x050
     - FILLS
     - RO
     - 0
     - Fills installed
   * - 0x054
     - FILL_DROPS
     - RO
     - 0
     - Fills accepted and dropped
   * - 0x058
     - WRITEBACKS
     - RO
     - 0
     - Write-backs accepted on ``wb_ready``
   * - 0x05C
     - FRAME_ERRORS
     - RO
     - 0
     - Stream beats dropped for framing
   * - 0x060
     - COUNT_CLEAR
     - WO
     -
     - Any write clears the eight counters
   * - 0x0C0
     - DBG_SLOT
     - RW
     - 0
     - [8:0] slot read by DBG_ROW
   * - 0x100 + 4e
     - DBG_ROW[e]
     - RO
     -
     - FP32 element ``e`` (0 to 15) of the row in slot DBG_SLOT
   * - 0x800 + 4(4s+w)
     - TAG[s][w]
     - RO
     - 0
     - Tag word of set ``s``, way ``w``

Every register is in the core and is cleared by a core reset. The reset value
of TAG is the value that the initialization walk writes.

FLUSH
  A write with bit 0 set starts a flush when busy is 0, and it is ignored while
  busy is 1. A write with bit 0 clear has no effect. Done clears at the next
  start and at a core reset.

STATUS
  Open miss entries (0 to 16) includes installed entries that are still
  replaying. A marked entry that has issued its last gradient and waits for
  its close lookup is not counted. Parked gradients (0 to 64) counts gradients
  in the miss buffer not yet issued. Bit 12 is set only during the initialization walk, when every
  access gets ERROR, so a served read always returns 0 there.

SEED[i]
  A write loads the value into lane ``i``'s LFSR, and a write of zero loads the
  lane's reset seed, because an all-zero state never advances. A read returns
  the lane's current state. Offsets 0x030 to 0x03C are unmapped at ``LANES`` =
  4.

Counters
  The eight counters are 32 bits wide and wrap.

Debug reads
~~~~~~~~~~~

A read of DBG_ROW[e] or TAG[s][w] is a debug read. It takes a lookup and a row
window in the core and returns the newest content of the slot, which is the
content that every earlier lookup and row operation has left and no later one
has changed. DBG_ROW reads the slot written to DBG_SLOT, one element for each
read, so a row read as 16 accesses can change between them under traffic. The
value of DBG_ROW for a slot that holds no valid row is not specified. A debug
read changes no tag word and no use counter.

For example, to read element 9 of slot 0x115, 0x115 is written to 0x0C0 and
0x124 is read. The tag word of set 0x45, way 1 is read at 0xC54.

Resets
------

Each domain's reset passes through a two-stage synchronizer of its own clock,
which delays both of its edges, and every flip-flop of the domain is reset
synchronously. Both clocks must run during a reset of either domain. In the
tables, edge ``n`` is the first rising edge of the domain's clock at which the
reset input is sampled low, and edge ``m`` the first at which it is sampled
high again.

.. list-table:: Core reset, edges of ``clk``
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Event
   * - ``n + 1``
     - Last edge at which a stream beat, fill, miss request or write-back can
       transfer
   * - ``n + 2`` to ``m + 1``
     - Core registers held in reset. ``s_upd_tready``, ``fill_ready``,
       ``miss_valid`` and ``wb_valid`` are low from the cycle that ends at
       ``n + 2``.
   * - ``m + 2``
     - First edge out of reset, and the initialization walk starts
   * - ``m + 130`` to ``m + 138``
     - The walk has written all 128 sets, and the stream and fill ports can
       accept their first transfer

.. list-table:: Fabric reset, edges of ``hclk``
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Event
   * - ``n + 1``
     - Last edge at which an address phase is taken
   * - ``n + 2`` to ``m``
     - Fabric registers held in reset. ``hreadyout`` is 1 and ``hresp`` is 0
       from edge ``n + 2`` on. An address phase sampled at these edges is
       ignored.
   * - ``m + 1``
     - Last edge at which the fabric registers are held. An address phase
       sampled here is refused with the two-cycle ERROR response, with
       ``hreadyout`` low and ``hresp`` high in the cycle that follows and both
       high in the next, and has no effect.
   * - ``m + 2``
     - First edge at which an address phase is taken and served, or ``m + 3``
       after an ERROR response to an address phase at ``m + 1``

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Reset
     - ``clk`` cycles
     - ``hclk`` cycles
     - At the nominal clocks
   * - ``rst_n`` low
     - 16
     - 8
     - 20 ns
   * - ``hresetn`` low
     - 16
     - 8
     - 20 ns

Both counts must be met. They cover the synchronizer, the clearing of every
pipeline and handshake of the domain, and the crossing of the reset's effect
to the other clock. A shorter reset has no specified effect.

Core reset
~~~~~~~~~~

A core reset clears the update stream input (a held beat 0 is lost), the
lookup pipeline, the miss table and its free list, the write-back pending
table, the fill and eviction queues, the lane groups, the flush state, the
counters, DBG_SLOT and the LFSRs, which return to their reset seeds. The
synchronized reset, and the initialization walk after it, hold every clock gate
of the core open so that these registers are cleared whatever their enables
were. The walk writes every tag word to zero (invalid, clean, counter 0). The
row store and the miss buffer are not cleared, and nothing reads them before
they are written again. Rows that were dirty in the cache are lost.

While the core is in reset or initializing, the AHB slave answers every access
with ERROR. The core's ready status reaches ``hclk`` through a two-stage
synchronizer, two to three ``hclk`` edges after it changes. An access whose
address phase is taken more than three ``hclk`` cycles after ``clk`` edge
``n + 2`` of the core reset, and less than three ``hclk`` cycles after the walk has ended,
gets ERROR. Near either end either response can occur. An access that is
waiting for the core when its reset begins ends with OKAY, if the core answered
in time, or with ERROR. Its effect is cleared by the reset in both cases.

After the reset, the first stream beat can be accepted in the first cycle in
which ``s_upd_tready`` is high, and it is taken as beat 0. A stream that
resumes in the middle of a row therefore starts with a framing error, which is
counted in the cleared FRAME_ERRORS. A fill held on the link across the reset is
accepted when ``fill_ready`` rises and dropped, because no entry is open.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is the AHB-Lite bus reset: while it is low the fabric master is in
reset, presents no transfer and abandons an access in progress. A fabric reset
clears the AHB slave and the ``hclk`` side of the register bridge, and an
access in progress is aborted. The core side finishes an access
it has already started. Whether an aborted write takes effect is free. The
core's registers, counters, seeds and flush state are not changed by a fabric
reset, and the stream and the DMA links run on. A master that leaves reset
together with the slice presents its first address phase at edge ``m + 1``,
where it is refused as the table gives. The first access from edge ``m + 2``
on is served normally, and it can have more wait states than usual,
because the bridge first waits until the core side has finished the aborted
access, which it does without an acknowledge, and has closed the handshake.

Both resets
~~~~~~~~~~~

When both resets are asserted together, each domain follows its own table. The
two can be released in either order. If the fabric leaves reset first, its
accesses get ERROR until the core has initialized. If the core leaves reset
first, it initializes and runs, and the AHB side takes accesses from its own
edge ``m + 2``.

Requests that meet
------------------

Wherever two requests can meet on one row, set, slot or register, the outcome
is fixed as below or stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Lookups in the same cycle
     - They are taken in the priority order of Cache policy, one a cycle.
   * - Two lookups of one set one or two cycles apart
     - The later one sees the state that the earlier one wrote.
   * - Two updates of one row, back to back or one window apart
     - Both are applied, in stream order, at full rate.
   * - Update and fill for one row
     - An update before the promote is parked and applied after the
       dequantized fill. An update after the promote waits until the replay
       has finished. Every gradient is applied in stream order.
   * - Update and a promote that evicts its row
     - Lookup order decides. An earlier update is in the write-back, and a
       later one misses, is parked and gets its miss request once the
       write-back has been accepted.
   * - Promote while a write-back read is pending
     - The promote waits until every pending write-back read has taken place
       and then chooses its victim among the eligible ways. No slot with a
       pending read is ever chosen.
   * - Promote with no eligible way
     - Refused, and retried when a way of its set becomes eligible. Replays,
       debug reads and stream updates go on.
   * - Miss for a row with a write-back pending
     - The gradient is parked and the miss request waits for the write-back.
   * - Second fill for one request
     - Dropped and counted in FILL_DROPS.
   * - Replays of two rows
     - The order between the rows is free. The gradients of each row are
       applied in stream order. For example, the slice replays the row of its
       lowest-numbered installed miss entry first.
   * - Debug read of a row being updated, filled or evicted
     - The read takes its place in lookup order and returns the content of
       the earlier operations only.
   * - TAG read of a set being looked up
     - The same rule as a DBG_ROW read.
   * - Flush start during a flush
     - Ignored. The running flush is not changed.
   * - Flush step and update on one set
     - Lookup order decides. An update looked up after the flush step waits
       until the step's write-back reads have taken place, so the write-back
       holds exactly the updates looked up before the step. A way that an
       update makes dirty after its flush step stays dirty.
   * - Counter event in the cycle of a COUNT_CLEAR write
     - The clear wins and the event is not counted.
   * - SEED write during a requantization
     - The write wins over a step of the same cycle. The element of that step
       takes its ``r`` from the old sequence, and the state then holds the
       written seed without that step. Every element before it also uses the
       old sequence, and the next element takes ``r`` from the first step of
       the seed. Which element is the first to use the new sequence is
       free.
   * - SEED read during a requantization
     - The read returns a state of the lane's sequence before or after any of
       the steps in progress.
   * - Core reset during a register access
     - OKAY or ERROR, and the access's effect is cleared.
   * - Fabric reset during a register access
     - The access is aborted. Whether a write takes effect is free.
