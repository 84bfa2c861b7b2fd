Gasherbrum-EMB specification
============================

Gasherbrum-EMB is one slice of a mixed-precision embedding update cache for a
recommendation training accelerator. The accelerator carries 32 identical
slices, and each slice owns a 16-element column shard of every hot embedding
row. A slice keeps up to 512 hot rows on chip in FP32, adds the BF16 gradient
deltas of the update stream to them at one row every ``16/LANES`` core cycles,
and exchanges cold rows with HBM through the DMA engine as 16 INT8 values with
a shared E8M0 exponent. It is implemented flat on ASAP7 at 850 MHz (SS, 0.63 V,
100 C), with about 50,000 placed standard cells and seven SRAM macros. The top
module is ``emb_slice``, and its parameter ``LANES`` is 8 or 4.

Everything seen at the ports and registers, including the arithmetic and the
outcome of every request that can meet another, is specified in the
Gasherbrum-EMB interface. This document describes how the slice is built.

Overview
--------

An update enters on the AXI4-Stream input and is assembled from its two beats
into a 256-bit gradient. Its row ID is looked up in a 4-way, 128-set tag store.
A hit sends the gradient to the lane groups, which read the row from the
hot-row store, add the deltas and write the row back. A miss parks the
gradient in the miss buffer and, for a row not yet requested, sends a miss
request to the DMA engine. The fill that answers it is installed in the least
used way of the set, dequantized in the lanes with the first parked gradient
added, and the remaining gradients are replayed ahead of new updates. A dirty
victim is read out, reduced to a shared exponent, requantized stochastically
and sent on the write-back link. AHB-Lite registers on the fabric clock give
the LFSR seeds, the flush, the event counters and debug reads.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 54

   * - Name
     - Wrapper
     - Macro
     - Use
   * - T0, T1
     - ``tag_ram``
     - fakeregfile_128x64, one read and one write port, both on ``clk``
     - Tag store, set index ``row[6:0]``. T0 holds ways 0 and 1 as
       ``{way1, way0}``, T1 ways 2 and 3. Each way is a 32-bit tag word.
   * - H0 to H3
     - ``row_ram``
     - fakeram7_256x256, single port
     - Hot-row store of 512 slots of 16 FP32 elements. H0 and H1 hold
       elements 0 to 7 of slots 0 to 255 and 256 to 511, H2 and H3 elements
       8 to 15. The address is ``slot[7:0]`` and ``slot[8]`` selects the macro.
   * - M0
     - ``miss_ram``
     - fakeram7_64x256, single port
     - Miss buffer of 64 parked gradients of 16 BF16 deltas

The kit's models of these macros are stubs or have other ports, so the project
has its own behavioural models with the kit's pin names. A read returns its data
after the clock edge that samples the address, and the output holds while no
read takes place. A read and a write of one tag address at the same edge give X
in the model, and no path of the design depends on that case.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``upd_in``
     - Stream slave with a skid buffer, two-beat row assembly and the framing
       check
   * - ``lookup``
     - One lookup a cycle for promotes, replays, debug reads, stream updates,
       closes of marked entries and flush steps. Arbiter, row windows,
       tag-store access and the set-state update.
   * - ``miss_ctrl``
     - Miss table of 16 entries with row match and gradient lists, free list
       of the miss buffer, replay, write-back pending table and the miss
       request link
   * - ``row_store``
     - Read and write schedule of H0 to H3 and the issue of row operations to
       the lane groups
   * - ``lane_group`` (two)
     - Group A (elements 0 to 7, between H0 and H1) and group B (elements 8
       to 15, between H2 and H3), each with ``LANES/2`` lanes, the half-row
       register, the eviction register and the forwarding of in-flight
       results
   * - ``lane``
     - FP32 plus BF16 add, INT8 dequantization and stochastic requantization
       with the lane's LFSR
   * - ``row_max``
     - Max-magnitude reduction over the row and the choice of the new
       exponent
   * - ``evict_q``
     - Two-entry queue of requantized rows ahead of the write-back link, and
       the two eviction credits
   * - ``fill_in``
     - Fill link sink and two-entry fill queue
   * - ``ahb_slave``
     - AHB-Lite slave on ``hclk``
   * - ``reg_bridge``
     - Four-phase request and acknowledge crossing between ``hclk`` and
       ``clk``
   * - ``ctrl_regs``
     - Core-side registers, seeds, flush control, event counters and debug
       read requests
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - Wrappers of the clock-gate cell, the two-stage synchronizer and the
       reset synchronizer

Pipeline
--------

Lookup
~~~~~~

The lookup pipeline makes at most one lookup a cycle. Every promote, replay,
debug read, stream update, flush step and close of a marked entry goes through
it, and each must see the set state that its predecessor wrote, so the
set-state update is a single-cycle loop. A lookup granted in cycle ``c`` passes
these stages.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Stage
     - Cycle
     - Work
   * - Grant
     - ``c``
     - The arbiter picks one request, which is registered into L0.
   * - L0
     - ``c + 1``
     - L0 drives the read address of T0 and T1. The set is compared with the
       set in L1 and with the set in W, and both results are registered.
   * - L1
     - ``c + 2``
     - The macros return the four ways, and a 3:1 select per way takes the
       newest copy of the set. The tag match, the counter increment with
       halving and the victim choice follow. Miss-table changes of the lookup
       take effect at the end of the cycle.
   * - W
     - ``c + 3``
     - W holds the new set state and drives the write port. The row
       operation of the lookup is passed to the row store, and write-back
       pending entries are added at the end of the cycle.
   * - Tag write
     - edge ``c + 4``
     - T0 and T1 are written, and W moves into W2.

Every lookup writes its set back through W, unchanged where nothing changed.
The select in L1 works as follows.

* If the set matched L1, the previous lookup's result is taken from W.
* Otherwise, if it matched W, the result of the lookup before that is taken
  from W2.
* Otherwise the RAM data is current.

W2 is needed because W is written into the tag RAM at the same edge at which
a lookup granted two cycles later reads it. The victim choice starts from the
selected counters in parallel with the tag match. A way is not eligible while
an installed miss entry that still has gradients to replay holds its slot. A
slot with a pending eviction read is never offered to a promote, because a
promote waits while any eviction read is pending (Ordering of write-backs), so
the lookup keeps no mask of such slots.

Row windows
~~~~~~~~~~~

A row window is ``16/LANES`` cycles, two at ``LANES`` = 8 and four at
``LANES`` = 4, counted from the end of the core reset. Promotes, replays,
debug reads and stream updates are granted only in the first cycle of a
window, so each owns one window of the row store. Flush steps and closes of
marked entries make no row operation of their own. They can be granted in any
cycle and have the lowest priority in a window's first cycle, so under a full
hit stream at ``LANES`` = 8 the walk uses the second cycles of the windows.

The row store takes one row operation in the last cycle of each window. A
lookup granted in a window's first cycle reaches W in a window's last cycle,
the same window at ``LANES`` = 4 and the next one at ``LANES`` = 8, so its row
operation never waits. The row operations are an update (a stream hit or a
replay), a promote, which also sends the old content of a
valid dirty victim to the eviction path, an eviction read and a debug row
read. A window whose lookup makes no row operation is free. That is the case
for a stream update that misses, a TAG read, a flush step, a close and a
window without a lookup. The row store then issues the oldest pending eviction
read of the write-back pending table in it, if an eviction credit is free.

Every fourth window is reserved. While an eviction read is pending and a
credit is free, the first cycle of a reserved window grants no promote,
replay, debug read or stream update, so the read is issued in that window at
the latest. Under a full hit stream the reads of a flush thus take one window
in four, and the stream keeps the other three.

.. list-table:: Row operation of a lookup granted in cycle ``c``
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - First parked gradient of a promote or a replay read from M0
     - ``c + 3``, registered at ``c + 4``
   * - Gradient of a stream miss written into M0, from a register
     - ``c + 4``
   * - Row operation registered in group A
     - ``c + 4``
   * - Group A reads H0 or H1
     - ``c + 5``
   * - Group B reads H2 or H3
     - ``c + 6``
   * - Each half written back
     - ``16/LANES + 3`` after its read

A hit is therefore written 10 and 11 cycles after its grant at ``LANES`` = 8,
and 12 and 13 cycles after it at ``LANES`` = 4.

Arbitration and stalls
~~~~~~~~~~~~~~~~~~~~~~

Among the requests that may proceed in a cycle, L0 grants the first in the
priority order fill promote, replay, debug read, stream update, close of a
marked entry and flush step. A request that waits does not block those of
lower priority.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Request
     - Cycles
     - Waits while
   * - Fill promote
     - First of a window
     - The head of ``fill_in`` has no matching entry, all four ways of its
       set belong to installed entries, or its own promote is in flight. No
       eviction credit is free, an eviction read is pending, a flush step or
       close is in L0, L1 or W, or the pending table is full.
   * - Replay
     - First of a window
     - Only the window rule applies.
   * - Debug read
     - First of a window
     - Only the window rule applies. A request is served once, and the next
       one is taken after ``dbg_req`` has been low.
   * - Stream update
     - First of a window
     - Its row has an installed entry, or a promote of its row is in L0 or
       L1. Its set is the set of the last flush step or close while that
       lookup is in L0, L1 or W or any eviction read is pending. The free
       miss-table entries or the free M0 addresses do not exceed the stream
       lookups in L0, L1 and W.
   * - Close of a marked entry
     - Any
     - An eviction read is pending, a flush step or close is in L0, L1 or W,
       or the pending table has no free entry, or fewer than two while a
       promote is in L0, L1 or W.
   * - Flush step
     - Any
     - As for a close, with four free entries, five while a promote is in
       flight. A close that waits to be granted goes first.

The first four requests are also held in the first cycle of a reserved window
while an eviction read is pending and a credit is free (Row windows).

The free counts of the miss table and M0 follow the table one cycle late,
which is why the stream condition counts the lookup in W as well. A hit waits
for this room too, because whether an update hits is known only in L1.

An update of a row whose promote is in L0 or L1 waits, because the entry is
installed only at the end of the promote's L1. If it were granted, it would
hit the new row through the W select, and its add would be queued ahead of the
remaining replays of the row. From the end of L1 on, the installed entry holds
the update back.

Ordering of write-backs
~~~~~~~~~~~~~~~~~~~~~~~

Write-backs leave in the order of the lookups that decided them, and at most
one set has eviction reads pending at any time. Three rules keep this.

* A flush step or close is granted only when no eviction read is pending and
  no flush step or close is in L0, L1 or W.
* A promote is granted only when no eviction read is pending and no flush step
  or close is in L0, L1 or W. Its own eviction read is its row operation, so
  its victim is read before any later write of the slot.
* A stream update to the set of the last flush step or close waits while that
  lookup is in flight or its eviction reads are pending.

The last rule keeps lookup order for the content of a flush write-back, which
holds every update looked up before its flush step and none after it. Without
the rule, an update granted after the step would have its row operation issued
ahead of the deferred read, and the write-back would carry a gradient that the
way also holds as dirty. Replays
and debug reads do not wait, because a flush step skips the way of an
installed entry that still has gradients to replay and a debug read changes no
row. A replay takes its entry out of the installed state at its grant, so a
last replay granted in the cycle after a flush step is in L0 while the step is
in L1. The miss table keeps that entry's way busy for L1 until the replay has
left L0, so the step skips the way, and the entry's close writes the row back
if the entry is marked.

Write-back pending table
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Rule
   * - Size
     - 8 entries of row ID and way, first in first out
   * - Added
     - At the end of the deciding lookup's W. A promote adds its valid dirty
       victim. A flush step adds every valid dirty way except that of an
       installed entry that still has gradients to replay at the step's place
       in lookup order, and a close adds the row only if its way is still
       dirty.
   * - Read
     - A promote's entry is read by its own row operation. Other entries are
       read oldest first in free or reserved windows.
   * - Left
     - Oldest first, when ``wb_ready`` accepts a write-back
   * - Room for a grant
     - One entry for a promote. One for a close and four for a flush step,
       each with one more while a promote is in L0, L1 or W.

A miss request whose row is in the table waits until the row has left it.

Eviction credits
~~~~~~~~~~~~~~~~

There are two credits, one for each entry of ``evict_q``. A promote needs a
free credit to be granted and reserves it at its grant. It returns the credit
at W if it has no valid dirty victim or is refused, and otherwise keeps it for
its eviction. A deferred eviction read takes a credit when it is issued. A
credit returns when ``wb_ready`` accepts a write-back.

Misses, fills and replay
~~~~~~~~~~~~~~~~~~~~~~~~

A stream update that misses opens a miss-table entry or joins the entry that is
already open for its row and not yet installed. Its gradient is parked in M0 at
a free slot, which is appended to the entry's gradient list, and a new entry
queues one miss request. A fill is matched to its entry by row ID and requests
a promote lookup. The promote installs the row in the victim way, the lanes
dequantize the fill, and the first parked gradient is added on the way to the
row write. The rest of the gradients are replayed in order, ahead of new
stream updates. From its promote on, the entry takes no new gradients, so
gradients reach a row in stream order, and every entry closes within as many
row windows as it has gradients.

.. list-table:: Miss-table changes
   :header-rows: 1
   :widths: 25 75

   * - Change
     - When
   * - Open or join
     - End of the stream update's L1
   * - Install
     - End of the promote's L1. The M0 address of the first gradient is freed.
   * - Replay
     - At the grant. The entry's head advances and the gradient's M0 address is
       freed.
   * - Close
     - At the grant of the last replay, or at the install of an entry with one
       gradient. A marked entry then waits as closing until its close lookup
       is granted, and it is freed at that grant.
   * - Mark
     - Every open and installed entry, at the edge at which the flush drain
       ends. An entry opened at that edge is not marked.

.. list-table:: Choice between entries
   :header-rows: 1
   :widths: 25 75

   * - Choice
     - Rule
   * - New entry and M0 address
     - The lowest free index of each, chosen one cycle ahead
   * - Replay
     - The installed entry of lowest index
   * - Miss request
     - The entry of lowest index whose request has not been sent. If its row
       is in the write-back pending table, the requests behind it wait too.
   * - Close
     - The closing entry of lowest index, ahead of the walk

The stream input has a skid buffer of two beats and a beat 0 register. The
last beat of a row is accepted only while the free miss-table entries and the
free M0 addresses both exceed the rows that have been accepted and whose lookup has
not yet left W. ``s_upd_tready`` therefore falls when the table or the buffer
nears its limit, even for a row that would hit, and a row that could not be
parked waits on the link with its last beat.

The fill at the head of ``fill_in`` is matched against the miss table through a
register, so a new head is judged one cycle after it arrives. A head without a
match is dropped and counted. Only the head requests a promote, and it requests
no second one from its grant until group B has taken the fill. Its request is
the level that not all four ways of its set belong to installed entries. A
promote that still finds no eligible way in L1 is refused without any change,
the head's request is released at W, and the fill stays at the head. Because
replays rank above stream updates and an installed entry takes no new
gradients, an entry of the set always closes, so a refused promote cannot wait
for ever.

Row-store schedule
~~~~~~~~~~~~~~~~~~

H0 and H1 read on even cycles and write on odd cycles, and H2 and H3 do the
reverse. A row operation reads its first half from H0 or H1 and its second
half from H2 or H3 one cycle later, and each half is written back an odd number
of cycles after its read, so a read and a write never meet in one macro. Every
row operation takes one read slot and one write slot of this schedule, so a
window carries one row read and one row write. Row operations are issued in
lookup order, with deferred eviction reads in the free windows, so a slot is
always read before it is written again. Every SRAM input is driven from a
register, and every SRAM output is registered before the lanes.

Lanes and forwarding
~~~~~~~~~~~~~~~~~~~~

Each lane group holds its half-row in a 256-bit register and processes it with
``K = LANES/2`` lanes in ``P = 16/LANES`` phases, one element a lane in each
phase. The fill of a promote is dequantized to an exact BF16 value in the
operand stage, so a promote uses the adder of an update. The adder has a near
path for equal or adjacent exponents, which subtracts in the first stage and
normalizes in the second, and a far path. With ``R`` the edge at which the
group reads its macro and ``j`` the phase, the group's timing is as follows.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Event
     - Edge
   * - Operation registered in the group
     - ``R``
   * - Half-row register loaded
     - ``R + 1``
   * - Operand stage of phase ``j`` (dequantization, delta select)
     - ``R + 1 + j``
   * - First add stage of phase ``j``
     - ``R + 2 + j``
   * - Second add stage into the write register of phase ``j``
     - ``R + 3 + j``
   * - Half-row written into the macro
     - ``R + P + 3``
   * - Debug value valid
     - ``R + P + 1``
   * - Partial maximum to ``row_max``, group B one cycle later
     - ``R + P + 2``
   * - Exponent back from ``row_max``
     - ``R_A + P + 4``
   * - Requantized halves of both groups to ``evict_q``
     - ``R_A + 2P + 5``

``R_A`` is group A's read edge. A half-row is thus written five cycles after
its read at ``LANES`` = 8 and seven at ``LANES`` = 4, and the next two
operations of the group can read before that write. Each group therefore
forwards its two writes in flight, tagged with their slots. The newer one is
taken from the write register in every phase, and at ``LANES`` = 8 the older
one is loaded into the half-row register at ``R + 1``. The forwarding serves
the add, the reduction and debug reads alike, so back-to-back updates of one
row run at full rate.

Eviction path
~~~~~~~~~~~~~

An eviction copies each half-row into the group's eviction register, which
frees the half-row register for the next window while the exponent is found,
so an eviction costs one row window. Evictions back to back wait in a chain of
these registers, three half-rows deep in group A at ``LANES`` = 8 and two deep
otherwise. Each group finds the largest magnitude of its half and flags a NaN
or an infinity, and ``row_max`` works out the exponent of each group as given
in the Gasherbrum-EMB interface, Requantization, keeps the larger and returns
it to both groups. Requantization takes two cycles a phase. ``evict_q`` takes
the row ID when the eviction is issued, and the two requantized halves and the
exponent arrive together. The path has a fixed latency, so evictions leave in
issue order. In simulation at ``LANES`` = 8, ``wb_valid`` rises 12 cycles
after the eviction's row operation is issued.

Debug reads
~~~~~~~~~~~

A debug read is granted in the first cycle of a window. A row read goes only
to the lane group that holds the element and returns through the forwarding
of that group, ``16/LANES + 1`` cycles after the group's read. A TAG read is
answered from the newest copy of the set selected in L1, when the lookup is in
W. It makes no row operation, so its window is free for an eviction read.

Flush and initialization
~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the initialization walk writes all 128 sets invalid through
the write port of the tag RAMs, one set a cycle, and no port accepts a
transfer until it ends.

A flush runs in the lookup pipeline as flush steps of lowest priority, one
lookup a set in order, and a close lookup of a marked entry goes ahead of the
walk. The steps and the condition for done are given in the Gasherbrum-EMB
interface, Flush.

The drain marks the rows accepted before the start. In the start cycle the
beats in the skid buffer, the beat accepted in that cycle, the stream lookup in
L0 and a stream lookup granted in that cycle are marked, and a row carries the
mark of its last beat. The drain ends in the first cycle in which no marked
last beat waits at the stream input and no marked stream lookup is in L0 or
L1, and the open and installed entries are marked at the end of that cycle. A
marked update keeps its last beat at the input in the cycle of its grant, so
the drain cannot end in that cycle and leave the update's entry unmarked.

Once the walk is over, no marked entry remains open, installed or closing,
and no flush step or close is in L0, L1 or W, the flush records the number of
entries in the write-back pending table, less one if a write-back is accepted
in that cycle. Done is set when that many write-backs have been accepted.

Control registers
~~~~~~~~~~~~~~~~~

``ctrl_regs`` takes one access at a time from the bridge, as a one-cycle request
with the address, the direction and the write data, and answers a register
access in the cycle of its request. A debug read instead raises ``dbg_req``, a
level that carries the slot, the element and the kind (tag word or row
element), and ``lookup`` grants it a lookup at its priority. The core returns
the value with a one-cycle ``dbg_ack``, and ``dbg_req`` falls at the edge that
samples ``dbg_ack``. Only then is the bridge's acknowledge raised.

Event pulses from the core are counted in the cycle in which they arrive, so a
COUNT_CLEAR write drops the events of its own cycle and of no other. A FLUSH
start is passed to the flush control as a ``flush_start`` pulse only while
``flush_busy`` is low.

Clocks, resets and modes
------------------------

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Mode
   * - ``core_clk``
     - ``clk``
     - 1.176 ns
     - 35 ps
     - ``func``
   * - ``fabric_clk``
     - ``hclk``
     - 2.5 ns
     - 75 ps
     - ``func``, asynchronous to ``core_clk``
   * - ``scan_clk``
     - ``clk`` and ``hclk``
     - 10 ns
     - 35 ps
     - ``shift``, ``scan_en`` = 1

Hold uncertainty is 8 ps on every clock.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Input and output delay
   * - ``s_upd_*``
     - ``clk``
     - 530 ps
   * - ``miss_*``, ``fill_*``, ``wb_*``
     - ``clk``
     - 590 ps
   * - AHB-Lite
     - ``hclk``
     - 1.0 ns
   * - ``scan_*`` in ``func``
     - ``clk``
     - 40% of the period
   * - every port in ``shift``
     - ``scan_clk``
     - 40% of 10 ns

Every input is driven by BUFx4_ASAP7_75t_R and every output loads 5 fF. The
DMA links have the larger budget share because the engine sits across the
slice. ``miss_data`` and the exponent field of ``miss_side`` are constant zero
outputs, because the link format is shared with fills and write-backs, and the
sign-off configuration lists them with this reason.

Resets
~~~~~~

Each reset enters through a ``reset_sync`` of its own clock, two plain
flip-flops that synchronize both edges, and its output is the synchronous
reset of the domain. No flip-flop of the design has an asynchronous reset or
set, because ASAP7's scan flip-flops have none. Datapath registers have no
reset. The cycle timing, the minimum lengths and what each reset clears are
given in the Gasherbrum-EMB interface, Resets.

The synchronized core reset and the initialization walk force every clock gate
of the core open, and the synchronized fabric reset does the same for the
fabric, so that a synchronous reset reaches registers whose enable is low. The
holding and capture registers of the bridge are the exception, as given under
Clock crossing. The synchronized fabric reset ends one edge after the bus leaves
reset, so the AHB slave has two registers outside that reset which sample an
address phase taken while the reset is asserted and answer it with the
two-cycle ERROR once the reset has ended. While the reset goes on, the response
is masked and ``hreadyout`` stays high.

The stream and fill readies and the slice's valids are gated with the
synchronized core reset and the initialization state at the port, so that no
transfer can take place at an edge at which the core is being reset.

Clock gates
~~~~~~~~~~~

Clock gates are explicit ``clock_gate`` instances, one per register group with
one enable: lane-group stages, row registers, miss-table entries, link slices,
counters, control registers and RAM clocks. The wrapper holds one
ICGx1_ASAP7_75t_L with ``scan_en`` on its test enable, and a caller ORs its
force term into the enable. A gate's enable must settle before the clock
reaches the gate, which is one subtree earlier than its registers, so an
enable is formed from registered conditions that cover every action of the
group (the miss-table entries open on the L1 kind and the entry's own state,
not on the tag match). The tag RAM clocks, L1, W and W2 share one gated
branch, so that little of the set-state loop's clock path is unshared.

With no traffic every gate of the miss control is closed. Its free list
opens on a stream or promote in L1 or on a valid replay or close candidate,
the candidates and counts one cycle longer, the request link on a requesting
entry or a valid candidate, the miss buffer port on an access, and the
write-back pointers while a slot is pending. The registers left on the
ungated clock are the control and state bits that must see every edge, such
as the synchronizers, the stream's ready and valid bits and the lookup's
result flags.

Clock crossing
~~~~~~~~~~~~~~

Every crossing between ``hclk`` and ``clk`` is in ``reg_bridge``. A request
level passes from ``hclk`` to ``clk`` and an acknowledge level back, each
through a ``sync_2ff``, and the core-ready status, a register of the inverted
initialization state in ``ctrl_regs`` that is low in reset, reaches ``hclk``
through a third. The address, write data and read data cross as qualified
paths, held stable in their source registers while the level that qualifies
them is up.

.. list-table::
   :header-rows: 1
   :widths: 34 34 14 18

   * - Source
     - Destination
     - Direction
     - Structure
   * - ``request_q``
     - ``request_sync``
     - ``hclk`` to ``clk``
     - ``sync_2ff``
   * - ``acknowledge_q``
     - ``acknowledge_sync``
     - ``clk`` to ``hclk``
     - ``sync_2ff``
   * - ``core_ready_q`` in ``ctrl_regs``
     - ``ready_sync``
     - ``clk`` to ``hclk``
     - ``sync_2ff``
   * - ``addr_hold_q``, ``write_hold_q``, ``wdata_hold_q``
     - ``addr_capture_q``, ``write_capture_q``, ``wdata_capture_q``
     - ``hclk`` to ``clk``
     - Qualified by the synchronized request
   * - ``rdata_hold_q``
     - ``rdata_capture_q``
     - ``clk`` to ``hclk``
     - Qualified by the synchronized acknowledge

The address is held at the address phase and the write data when the request
is raised, in the first cycle of the data phase, because an AHB-Lite master
keeps ``hwdata`` stable through the wait states. The core side loads its
capture registers in the cycle in which it accepts the synchronized request,
and it loads ``rdata_hold_q`` with the answer at the edge at which it raises
the acknowledge. The ``hclk`` side loads ``rdata_capture_q``, which drives
``hrdata``, when it sees the synchronized acknowledge.

These registers have no reset, and their clock gates (``addr_hold_gate``,
``wdata_hold_gate`` and ``rdata_capture_gate`` on ``hclk``, ``capture_gate`` and
``rdata_hold_gate`` on ``clk``) are not forced open by either reset. Each opens
only while the synchronized request or acknowledge shows that its source is
stable. A gate forced open by a reset of one domain would load values that the
other domain is still changing, or change values that it is still reading.

Every crossing path is constrained with
``set_max_delay -ignore_clock_latency 1.176`` and ``set_false_path -hold``,
and the asynchronous reset inputs get the same 1.176 ns bound.

After a core reset the core side ignores a request level that was already high
when it left reset until it has seen the level low. If the request level falls
while the core serves an access, which happens only at a fabric reset, the core
finishes the access without raising the acknowledge. After a fabric reset the
``hclk`` side waits until it sees the acknowledge low before it raises a new
request.

Scan shift
~~~~~~~~~~

In ``shift`` the test clock drives both clock ports at 10 ns, and every clock
gate is open through its test enable. Full scan is used. The four flip-flops of
the two reset synchronizers are the only non-scan flip-flops, and the stages of
every ``sync_2ff`` are scan flip-flops. The flip-flops are stitched after
placement into 16 balanced chains of about 500 flip-flops each. A chain that
passes from the fabric tree to the core tree has a lockup latch at that point,
and no chain ends on a synchronizer's first stage.

The SI hold check of a scan flip-flop stays in ``func`` with ``scan_en`` at 0,
so a chain step between two gated branches of the tree needs hold repair in
both modes. Release 1.0 stitches each chain along a strip of the core, and
5,708 of its hold cells served SI pins. Release 2.0 walks the flip-flops of
one clock gate after another (the fabric's first, then the groups by their
centres), and cuts the sequence into 16 equal chains, so that a step changes
branch only where a group ends. Each group is walked from the flip-flop
nearest the end of the one before, each step to the nearest flip-flop left.
A walk along the rows crossed the die for each group that shares its area
with others, and each chain net is also its flip-flop's functional output.

Because one clock drives both trees in this mode, the bridge's crossings and
the AHB outputs get hold checks that the functional mode does not have. The
flow repairs hold for this mode in a stage of its own after the clock tree,
with the scan enable left free, because a clock gate whose test enable is held
at 1 passes no edge in the flow's timer.

Port budgets count from the register nearest the mean clock arrival. In a
session with both corners that register is chosen for the two together, and
at FF it stood 16 ps after the FF mean, so input hold read 16 ps better in the
flow than in sign-off, where each corner is timed alone. The shift-mode stage
and a functional stage after it therefore repair hold with the FF corner
alone.

Floorplan
---------

The floorplan follows the data flow. The row macros and their lane groups take
the south band, where the neighbouring slices abut and there are no pins, and
the lookup, the miss control and the link logic take the north band under the
DMA pins. Every macro turns its pin edge (the left edge, M4, in R0) toward the
logic that drives it.

Outline
~~~~~~~

The outline is a 4:3 rectangle at 54% starting utilization including the
macros. The figures below are estimates made before the trial synthesis, which
replaces them, and the outline is fixed at RTL freeze from the trial's cell
area.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Estimate
   * - Standard cells, 50,000 at about 0.14 um2
     - 7,000 um2
   * - Macros, four 33.25 x 84 um, one 33.25 x 46.8 um, two 8.36 x 33.6 um
     - 13,290 um2
   * - Core area at 54%
     - 37,570 um2
   * - 4:3 outline
     - 223.8 x 167.9 um
   * - Outline used
     - 225 x 169 um (38,025 um2)

Macro placement
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - Macro
     - Orientation
     - Position (estimate outline)
     - Pin edge faces
   * - H0
     - MY
     - x 0 to 33.25, y 0 to 84, flush with the west and south edges
     - Group A channel
   * - H1
     - R0
     - x 77.1 to 110.4, y 0 to 84
     - Group A channel
   * - H2
     - MY
     - x 114.7 to 147.9, y 0 to 84, back to back with H1, one macro gap
       apart
     - Group B channel
   * - H3
     - R0
     - x 191.75 to 225, y 0 to 84, flush with the east edge
     - Group B channel
   * - M0
     - R0
     - Against the east edge, one macro gap above H3, y 88.3 to 135.1
     - ``miss_ctrl`` in the middle of the north band
   * - T0
     - MY
     - North band, west of ``lookup``
     - ``lookup``
   * - T1
     - R0
     - North band, east of ``lookup``
     - ``lookup``

The floorplan script finds the macros by query and computes these positions
from the outline. The table gives them on the estimated outline; the frozen
core is 219.672 x 164.970 um.

Neighbouring macros stand at least a halo and four M4 tracks apart, which is
2.0 + 4 x 0.048 = 2.19 um. Every SRAM pin lies on M4 at the macro's edge, and
the lowest ones lie only 0.048 um above the macro's lower edge (``rd_out[0]``
of the 64x256 macro). A wire into such a pin needs its own track clear of the
neighbour's M4 obstruction and a track to jog onto it, on each of the two
facing edges. Where M0 sat directly on H3, no route to that pin could be
legal. The gap is rounded up to 4.32 um, the grid of 2.16 um on which both
the rows (0.27 um) and the M4 tracks (0.048 um) repeat, so that each macro's
pins stay on tracks. H1 and H2 face each other with their pinless edges and
keep the same gap, which costs each channel 2.16 um. The floorplan check
fails when two macros are closer than 2.19 um.

Channels
~~~~~~~~

The four row macros and the gap between H1 and H2 take 4 x 33.25 + 4.32 =
137.3 um of the 225 um width, so each lane channel is (225 - 137.3) / 2 =
43.8 um wide and 84 um tall, about 3,680 um2 (41.2 um on the frozen core). A
channel holds its lane group, the half-row and eviction registers and the
partial reduction, about 11,000 cells or 1,600 um2 before repair by estimate,
which is about 41% of the channel. The rest is kept for the hold buffers on
the 532 RAM inputs that face the channel (two macros of 8 address, 256 data,
chip enable and write enable inputs). The channel width is derived again from
the trial's cell area.

The north band, 85 um tall, holds from west to east ``upd_in``, ``ahb_slave``
and the bridge at the west pins, ``lookup`` between T0 and T1,
``miss_ctrl``, the final stage of ``row_max``, ``evict_q`` and ``fill_in`` in
the middle under the DMA pins, and M0 at the east edge.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 16

   * - Edge
     - Ports
     - Pins
     - Mean pitch
   * - West
     - Stream (163), AHB-Lite (86), ``hclk``, ``hresetn``, ``rst_n``, scan
       (33), on the 85 um above the south band
     - 285
     - 0.30 um
   * - North
     - Fill and write-back above the channels, ``clk`` alone at the middle,
       miss from 3 to 33 um east of it
     - 511
     - 0.44 um
   * - East, south
     - None
     - 0
     -

Each interface's pins lie in a span of their own on their edge, and no pin
lies inside another interface's span. ``clk`` has a slot of its own at the
middle of the north edge with no other pin within 3 um, because a clock
wire leaving the die between two data pins broke M5 spacing. The floorplan
check fails when a pin lies in another group's span or in the clock's
keep-out.

Power grid
~~~~~~~~~~

The grid has followpin rails on M1 and M2, straps on M5 and M6, and a mesh on
M8 and M9, with the block's supply pins on M9. Signals are routed on M2 to M7
only. Static IR drop is judged from feed points on the M9 straps at an assumed
bump pitch of 50 um per rail, and the SRAM powers of the requirements are added
to the macros (3.0 mW for each 256x256, 1.5 mW for the 64x256 and 0.8 mW for
each 128x64 at full activity, 15.1 mW in all). The limit is 3% of the supply
on each rail.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the north edge. ``hclk`` enters on the west
edge and clocks only the AHB slave, the fabric side of the bridge and the
synchronizers on that side. Both trees are built by the flow's clock-tree
builder from LVT buffers (BUFx4, BUFx8 and BUFx12f), with leaf clusters of 20
sinks within 25 um and a buffer at least every 60 um. At 80 um the branches
of a gated subtree got no buffer between its root and its leaf buffers, so one
BUFx12f drove a 160 um spread of leaves (95 ps for that stage at SS). The root
buffer of each tree is placed at its pin. Trunk nets are routed on M5 to M7.
Global routing keeps those layers only for clock nets that feed no register
clock pin, and a net's layer range cannot be set on its own. Leaf nets are
therefore routed on the signal layers, and the router's resistance-aware layer
assignment takes the critical ones up to M4 to M7. The builder places each clock gate beside its registers
and hangs it on a leaf of the root tree, and it pads the shorter branches
with delay buffers to the deepest gated branch.

Two corrections follow the builder. Below 200 sinks it does not cluster, and
a leaf buffer whose spot falls on a macro is pushed to the macro's edge, far
from its registers, so every leaf buffer more than 10 um from the centre of
its registers is moved there. A register more than 30 um from its leaf buffer
would still end a long leaf wire on M2 and M3, so it gets a BUFx4 of its own
beside it, fed from the net that feeds its leaf buffer, which then carries the
long wire on the clock layers.

The builder also padded against the latency of the long leaves, which put the
padded branches up to 77 ps after the latest register that has no delay buffer
above it (the natural latency). A load of a delay buffer is therefore moved
ahead of the buffer wherever every register below it still arrives no more
than 5 ps before the natural latency, or wherever its latest register arrives
more than 10 ps after the natural latency and its earliest stays at or after
the earliest register of the tree. The trim makes one pass. Each moved load
also loads the net above it, and on the current placement a second pass made
the latest register later again (330.0 to 334.4 ps, and 336.3 ps after four
passes).

The builder's padding also works against setup where a padded branch launches
into an unpadded one. The add registers of each lane group sat behind four
delay buffers, about 95 ps after the stage registers that they feed, and
missed setup by 31 ps after global route. A load of a delay buffer is
therefore moved ahead of it where the registers below it launch a failing path
and the worse of their launch and capture slacks gains at least 5 ps by the
move, in up to three passes on the placement parasitics before repair.

The SRAM clock pins are kept off the builder's tree. Each SRAM gets two
buffers of its own beside its clock pin, fed from the nearest net of the
ungated tree that feeds clock gates, which brings the SRAM close to the depth
of the gated registers around it. The branch buffers are BUFx8, except T0's
and T1's in releases 1.2 and 2.0, which are BUFx12f: each of those drives its
SRAM's two clock pins of 25 fF, which a BUFx8 brought to 72 ps at SS against
the 60 ps limit on clock pins. Clock nets are kept
from every timing repair. The tree's insertion delay must stay within 350 ps
to match the DMA engine and the neighbouring slices.

Release 2.0 keeps the builder and the corrections above, and adds three
steps on the placement parasitics before any repair, each selected by a
setting of its own.

- SRAM window. Each SRAM's first branch buffer is moved to the net of the
  ungated tree, within 60 um, that leaves the most of three margins: input
  hold at FF, output hold at SS and input setup at SS, each over its repair
  margin. An advance of a picosecond at FF grows to about 1.6 ps at SS, where
  the typical-only SRAM model keeps its clock-to-output, so the window is
  bounded on both sides. T0 and T1 get their window against W and L0 in the
  same way. Two passes are made.
- Fabric delay. In ``shift`` one test clock drives both trees, and the
  fabric tree's mean arrival at SS was about 180 ps ahead of the core tree's.
  Stages of HB4xp67 are put at the ``hclk`` port until the fabric mean is
  within half a stage of the core mean (two stages). The port budgets count
  from each clock's mean arrival, so the functional port timing does not
  move.
- Hold. The tree stage repairs setup only. Hold is repaired in the shift and
  functional hold stages with the FF corner alone, with one margin of 8 ps
  (sign-off's 5 ps and 3 ps for the estimate before routing).

The plan's tree, with the gates at the first level below the root, is not
built. The runs record the trials of an own trunk and of rebalancing, and the
latency that each gave.

Spare cells
-----------

The layout of release 2.0 carries spare cells, so that a later change to the
logic can be made in the metal layers alone. They are added in the stitch
stage, after global placement and before the scan chains are stitched, and
they take about 1% of the placed cells. Release 1.0 has none.

Mix
~~~

The spares stand in clusters, and every cluster holds the same cells. The
gates are of the LVT flavour, and none is on the synthesis dont-use list. The
flip-flop and the clock gate are the design's own scan flip-flop and clock
gate, which that list keeps from synthesis alone.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Cell
     - Count
     - Use
   * - NAND2x1, NOR2x1
     - 1 each
     - Two-input gates
   * - AOI21x1, OAI21x1
     - 1 each
     - Complex gates
   * - INVx2, BUFx2
     - 1 each
     - Inversion, buffering and small delays
   * - SDFHx1
     - 1
     - Spare register, on a scan chain
   * - TIELOx1
     - 1
     - Tie of every input in the cluster

Nine spare clock gates (ICGx1) clock the spare flip-flops, each with a
TIEHIx1 beside it, and one more SDFHx1 with a TIEHIx1 on its data input
drives their enables. On the placed layout of release 2.0 the stage made 83
clusters and 684 spare cells (498 gates, 93 tie cells, 84 flip-flops and 9
clock gates), 1.34% of the cells placed at that stage (1.25% of the 54,780 cells of run D7's final layout).

Places
~~~~~~

The core is divided into windows of about 25 um, nine columns of 24.4 um and
seven rows of 23.6 um on the frozen core. A window in which at least a
quarter of the area is standard-cell rows holds one cluster. Over the control
logic the windows are split in four (12.2 x 11.8 um), and each quarter in which
the AHB slave, the bridge, the control registers, the lookup and the miss
control hold at least 40% of the globally placed cells gets a cluster of its
own. A window that holds such quarters gets no cluster of its own. This gave
56 clusters at the half pitch in the north band and 27 at the full pitch,
mostly in the two lane channels.

Each cluster is put in one row at the free spot nearest the centre of its
window, off the macros and their halos, and detailed placement legalizes it.
On the test run no spare cell moved by more than 1.1 um. The spare check asks
for a cluster within half a window of every window in which the control units
hold most of the cells. The 40% share at creation leaves room for the
placement to shift the units' cells between quarters.

Ties and protection
~~~~~~~~~~~~~~~~~~~

Every input of a spare gate and the data input of the spare flip-flop are tied
low through the cluster's tie cell, and every output is left open. The spare
gates and all spare tie cells are marked dont_touch, so that repair neither
removes nor resizes them. The spare flip-flops, the enable register and the
clock gates are not, because the clock-tree builder cannot reconnect a clock
pin of a dont_touch instance (ODB-0370). The supply pins are connected before
the marking, because ``global_connect`` skips an instance under dont_touch.

Flip-flops and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each spare clock gate takes its clock from the ``clk`` net, as the design's
own gates do before the tree is built, and its test enable from ``scan_en``.
Its functional enable comes from ``spare_enable``, a scan flip-flop on the
ungated core clock whose data input is tied high. From the first clock edge
on, its QN holds every spare gate closed in functional mode, and nothing below
the gates toggles. Only the gates' clock pins and that one register's clock
pin do, so each gate serves a tile of up to 10 flip-flops (nine gates over
three columns of clusters). Gates over bands of 27 flip-flops the full height
of the core put their flip-flops up to 375 ps late at SS, beyond the margin
of the insertion delay. In scan shift the test enable opens the gates, and
the spare flip-flops shift with their chains.

The enable is not tied low at the gate. The timer takes a tie-low on the
enable for a constant, even with the test enable high, and stops the clock at
the gate in both modes. With tie-lows the spare flip-flops were untimed, and
the early sign-off run found the three chain inputs that follow a spare
flip-flop unconstrained in both modes. The register's output is no constant to
the timer, so the spare flip-flops and their chain steps are timed like any
other gated register.

Each spare gate's flip-flops end a chain: the group follows the functional
part of the chain whose end lies nearest the group's centre, walked from the
flip-flop nearest that end, and the functional parts are shortened so that
the 16 chains stay balanced within one flip-flop (520 and 521 on the test
run, nine chains ending in a spare group). No spare flip-flop therefore
drives a functional flip-flop's scan input. With spare flip-flops inside the
chains, the equivalence checks, which hold ``scan_en`` at 0, left the next
state of each spare flip-flop that drove a functional scan input undecided,
and the comparison with the RTL then paired registers wrongly around it; the
spare check fails a chain that passes from a spare flip-flop to any other
register. The spare flip-flops are on the core tree and are never a
synchronizer stage, so the lockup and chain-end rules of scan shift hold as
before. Where the chain order makes a long step into a spare group, the
placement repair may buffer that chain net as it does for other long steps.

Names
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Name
     - Object
   * - ``spare_N_nand2_1``, ``spare_N_nor2_1``, and so on
     - Spare gates of cluster N
   * - ``spare_N_flop``
     - Spare flip-flop of cluster N
   * - ``spare_N_tie_low``, net ``spare_N_low``
     - Tie cell of cluster N and its net
   * - ``spare_gate_G``, net ``spare_gate_G_clock``
     - Spare clock gate G and its gated clock
   * - ``spare_enable``, net ``spare_enable_low``
     - Enable register of the spare gates and its output
   * - ``spare_enable_tie_high``, net ``spare_enable_high``
     - Tie-high on the data input of the enable register
   * - ``spare_gate_G_tie_high``
     - Tie-high beside gate G, output open

Metal-only change
~~~~~~~~~~~~~~~~~

A change takes the spares of the cluster nearest to the logic that it alters.
The dont_touch mark is cleared on each spare cell that it uses, because the
database refuses to connect or disconnect a pin of a dont_touch instance, and
set again afterwards. Each used input is taken off the tie-low net and
connected to its new net, and the output is connected to its loads. A spare
flip-flop keeps its chain output and gets its data input from the new logic.

A spare flip-flop clocks only when its gate is open. The change opens the gate
by moving its enable from ``spare_enable_low`` (or from a repair buffer on
that net) to the output of ``spare_gate_G_tie_high``, or to an enable from the
new logic. An open gate clocks every spare flip-flop and tree buffer below it
in idle, so the change must count that power against the idle budget. The
changed nets are then routed by the incremental route of the ECO flow.

Check
~~~~~

``scripts/check_spares.tcl`` checks a placed or final database of release 2.0.
It prints one line for each check and exits non-zero when any check fails or
cannot run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Fails when
   * - ``count``
     - The spares are outside 0.8% to 1.5% of the placed cells
   * - ``masters``
     - A spare is not a cell of the mix, or a gate is on the dont-use list or
       not LVT
   * - ``coverage``
     - A window of standard-cell rows has no cluster within half a window
   * - ``north_coverage``
     - A quarter window in which the control units hold most cells has no
       cluster within half a quarter window
   * - ``ties``
     - A spare input is not on a spare tie cell, or a spare tie drives
       anything but spares
   * - ``outputs``
     - A spare output has a load, other than a flip-flop's chain output
   * - ``clock_gates``
     - A spare gate's enable does not come from ``spare_enable``, its test
       enable does not come from ``scan_en`` or its clock does not come from
       ``clk``
   * - ``enable_register``
     - The enable register is missing, its data input is not on a tie-high,
       or its clock does not come from ``clk`` without a gate
   * - ``flops``
     - A spare flip-flop is on no chain or is clocked by anything but a spare
       gate, or a chain is broken, unbalanced or ends on a synchronizer stage
   * - ``dont_touch``
     - A spare gate or tie lacks dont_touch, or a spare flip-flop or clock gate
       has it
   * - ``names``
     - A cell is wired as a spare (every input tied, no load) but is not named
       ``spare_*``

Budgets and margins
-------------------

The figures in this section are estimates. They are replaced by the trial
synthesis and by the placed and routed runs as these become available.

Set-state loop
~~~~~~~~~~~~~~

The loop runs from the tag RAM outputs through the 3:1 select, the tag match,
the counter update and the victim choice into W. One period of 1,176 ps less
35 ps of setup uncertainty leaves 1,141 ps.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Budget
   * - RAM clock to output, with the 10% derate of the typical-only view
     - 240 ps
   * - Wire from T0 and T1 to the lookup logic
     - 60 ps
   * - Logic from the select to W
     - 600 ps
   * - Setup of the scan flip-flop
     - 35 ps
   * - 5% derate on the unshared clock branches
     - 35 ps
   * - Margin
     - 130 ps
   * - Not assigned
     - 41 ps
   * - Total
     - 1,141 ps

The tag RAM model is typical-only, so the first line rests on an estimate until
a slow-corner view is available.

Insertion delay
~~~~~~~~~~~~~~~

The path from the north-middle pin to the farthest sink in a south corner
runs 112.5 um along the edge and 169 um down, about 280 um. A BUFx12 stage at SS costs 32 to 37 ps in LVT and 41
to 47 ps in RVT, and the path needs about eight stages.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree
     - Eight stages
     - Against 350 ps
   * - LVT
     - 256 to 296 ps
     - 54 ps or more to spare
   * - RVT
     - 328 to 376 ps
     - Misses at the upper end

The tree is therefore built from LVT buffers. Gating close to the root spends
part of this delay and tightens hold at FF, so hold is closed at FF after the
tree is built. The insertion delay is measured on the routed tree by the
project's own script.

Cell count
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part at ``LANES`` = 8
     - Cells (estimate)
   * - Lanes
     - 17,000
   * - Row registers and forwarding
     - 4,000
   * - Lookup
     - 3,000
   * - Miss control
     - 3,500
   * - Reduction
     - 1,500
   * - Links and queues
     - 3,000
   * - Control and bridge
     - 2,000
   * - Total before repair buffers and scan
     - 34,000

The estimate holds about 8,000 flip-flops, 500 a chain. ``LANES`` is set after
the trial synthesis to the value that comes nearest 50,000 placed cells.

Throughput
~~~~~~~~~~

A hit takes one row window, so the hit rate is one row every ``16/LANES``
cycles. In the sustained workload a hit takes one window. A miss takes two,
one for its own lookup, which makes no row operation, and one for the promote,
whose row operation also reads out a dirty victim. Each further gradient of
the row takes one window as a replay. With 10% misses of one gradient each, 100
rows take 110 windows, which gives about 91% of the hit rate by estimate
against the required 80%. The testbench's ``workload`` run measures it on 384
hot rows (three ways of every set), with 90% of updates to a random hot row and
10% to a new row, fills returned 200 cycles after their request, write-backs
taken at once, and 1,200 cycles of this traffic before the 2,048-cycle
window.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

A bit-exact Python reference model of the slice follows the Gasherbrum-EMB
interface. It predicts every write-back, counter and debug read from the
stimulus and is used to check the arithmetic at the range ends (``E`` = 0, 1 and
248 to 255, rows with an infinity or a NaN, and maxima of exactly 127 x 2^k).

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the protocol at the smallest size at which requests
collide and a set can run out of victims. Both have one set of two ways, four
rows and three miss-table entries. ``make model`` compiles each with rumur, runs
it on two threads with a limit of five minutes, and prints the state count.

The link model follows the messages between the slice and the DMA engine, and a
message that a state does not expect is an error. It has a fill queue of two, a
write-back pending table of one row, an engine queue of one place, two parked
gradients an entry and up to three gradients a row, six in all. It includes
the engine's dependency of write-backs on fills, limited as in the
Gasherbrum-EMB integration notes, DMA engine. It checks that a row is in at
most one way and one entry, that the cached, clean and home copies and every
fill hold the newest data, and that every transfer completes.

The pipeline model runs the lookup, miss, replay and write-back pipeline cycle
by cycle, with L0 arbitration, the W and W2 select, the miss table, the
write-back pending table, the fill and eviction queues, the flush and the row
store. It has a miss buffer of four slots, so that the buffer can run full, an
eviction queue of one, a pending table of two rows, a row-operation queue of
four and 2-bit use counters. It checks that every lookup sees the newest set
state, that gradients reach a row in stream order, that every fill and every
row left in the cache or in memory holds every gradient, that a flush is done
only when every earlier gradient is in memory, and that the slice can always
drain. It is run with one flush and four gradients, and without a flush with
seven gradients, so that a promote can find no eligible way.

Six rules can each be cleared by a switch, and ``make model`` fails unless the
run with that rule cleared gives its counterexample. The last run of ``make model`` took 2 min 10 s.

.. list-table::
   :header-rows: 1
   :widths: 24 34 12 10 20

   * - Run
     - Rule cleared
     - States
     - Time
     - Result
   * - ``links``
     - None
     - 26,022
     - 2 s
     - No error, every transfer completes
   * - ``pipeline``
     - None, one flush, four gradients
     - 420,452
     - 25 s
     - No error, the slice drains
   * - ``pipeline_stream``
     - None, no flush, seven gradients
     - 114,062
     - 6 s
     - No error
   * - ``links_engine_queue``
     - Engine accepts write-backs without waiting for fills
     - 3,092
     - under 1 s
     - Deadlock
   * - ``links_late_writeback``
     - Engine serves a write-back before a later miss request
     - 1,249
     - under 1 s
     - Fill with stale data
   * - ``links_early_miss``
     - Miss request held while its row is owed
     - 1,092
     - under 1 s
     - Fill with stale data
   * - ``pipeline_promote_race``
     - Stream update waits behind a promote of its row
     - 338
     - under 1 s
     - Update hits a row with parked gradients
   * - ``pipeline_early_miss``
     - Miss request held while its row is owed
     - 80,958
     - 2 s
     - Fill with stale data
   * - ``pipeline_no_drain``
     - Flush drain
     - 142
     - under 1 s
     - Flush done before a gradient is in memory

In ``pipeline_promote_race``, row B has gradients 1 and 2 parked and gradient 3
at the stream input. L0 grants B's promote. In the next cycle the entry is not
yet installed, so L0 grants gradient 3, which hits B through the W select, and
its add is queued ahead of the replay of gradient 2. This is a fault of the
architecture, and the stall of an update behind a promote of its row in L0 or
L1 (Arbitration and stalls) removes it. The ``replay`` run of the testbench
repeats the case.

In ``links_engine_queue`` the engine serves miss requests and write-backs from
one queue. The queue holds a miss request whose fill the slice cannot take,
because its fill queue is full and the promotes wait for room in the pending
table. The pending table in turn waits for the engine to take a write-back that
a flush step queued. The run shows that the integration rule on write-backs
(Gasherbrum-EMB integration notes, DMA engine) is needed, and with it there is
no deadlock.

In ``links_late_writeback`` the engine lets a miss request overtake an earlier
write-back of its row, and the fill returns the old row. The engine's ordering
rule in the Gasherbrum-EMB integration notes, DMA engine, follows from it.

In ``links_early_miss`` and ``pipeline_early_miss`` the slice sends a miss
request for a row whose write-back has not been accepted, and the fill returns
the old row. Both confirm that the miss request must wait for the write-back
(Write-back pending table).

In ``pipeline_no_drain`` an update at the stream input when the flush starts
opens its entry after the marks are set, and the flush is done without it. It
confirms the drain (Flush and initialization). Writing the model also showed
that the drain must wait for an update granted at L0 in the cycle that would
end it.

With the victim exclusion of a slot whose eviction read is pending cleared, the
pipeline model gave no error in 404,919 states, because its row operations keep
lookup order. The exclusion is kept, since the model does not represent the
timing of the row store.

The link model chooses a victim at random, which is sound because a promote
needs room in the pending table whatever its victim. It has no cycle timing,
relaxes the stream order between rows and reduces the flush to writing back
any dirty way without an open entry, with no walk, marks or done. It has no
resets, fill drops or debug reads.

The pipeline model has one set, so the compare of different sets is not
exercised. Its row store is an in-order queue of one operation a cycle, so the
forwarding in the lane groups, the window schedule and ``LANES`` are not
represented. The engine writes memory when it accepts a write-back. It has no
resets, initialization walk or debug reads, and it leaves out the flush's
reserved window, so it shows that the slice can drain but not that the flush is
never starved. The run with a flush is cut to four gradients (five took about
four minutes), so a refused promote is reached only in the run without a
flush. The deferred eviction reads, the reserved window and the stall of
stream updates on the set of a flush step, which the RTL adds, are not in the
model, and the ``flush`` run of the testbench covers them.

Testbench
~~~~~~~~~

The self-checking SystemVerilog testbench is written from the Gasherbrum-EMB
interface by another author than the RTL's. It checks results through the
write-backs and the debug reads against the reference model. Each run is
selected with ``+test=`` and has a watchdog.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``hits``
     - Every update a hit, prints ``FIGURE hit_rate_pct``
   * - ``workload``
     - 90% hits over repeated rows with fills returning 200 cycles after their
       request, prints ``FIGURE sustained_rate_pct``. It is the power workload.
   * - ``replay``
     - Joins with the fills away, the miss table full, the miss buffer full,
       five rows of one set with back-to-back fills. The miss buffer is filled
       three times by one, two and three rows in turn, and then joins follow
       under a scrambled free list, so that every list link is shown by the
       row sums. An update of a row with parked gradients is swept one cycle
       at a time over offsets of up to 3W + 6 cycles (W = ``16/LANES``) before
       and after the fill of its row is accepted (the case of
       ``pipeline_promote_race``). A twin row that differs in bit 18 is
       updated alongside.
   * - ``evict``
     - Evictions and requantization at the range ends, an update to the
       victim 0 to 12 cycles after its fill with ``wb_ready`` low, random
       seeds
   * - ``hazards``
     - Lookups s, t, s and s, s, s with a promote or flush steps in the
       middle, updates r, q, r and r, r, r at full rate, an update and a
       promote that evicts its row, and a fill and hits of its row, at several
       distances
   * - ``flush``
     - A flush under a hit stream at the full rate, which must be done within
       ``16/LANES`` x (4 x (128 + closes + write-backs) + promotes and
       replays) + 200 cycles, the bound that one window in four gives, while
       the stream keeps at least 22 rows in every 32 windows. The same with
       three marked entries that replay ten gradients each. Updates of the
       walk's first set 0 to 8 cycles after the start, while its eviction
       reads wait, with each way's dirty bit checked against its write-backs.
       A flush that starts during a replay writes the row back once. A flush
       with misses outstanding and traffic running, the drain of accepted
       updates with an eviction held on ``wb_ready``, and a fifth row's fill
       during the flush.
   * - ``ahb``
     - Register map, error responses, debug reads, a directed set for use
       counters, halving and the victim choice, seeds of all ones and then
       zero on every lane
   * - ``core_reset``
     - Core reset alone in mid-traffic, stale fills, a stream resumed mid-row,
       a refused promote of a fifth row of a set across the reset and the
       first promote after it, a reset at the minimum length during a flush
   * - ``fabric_reset``
     - Fabric reset alone in mid-traffic and during register accesses, and an
       access at edge ``m + 2``
   * - ``resets``
     - Both resets at their minimum length, together, from a random state,
       released in either order, a core reset at each ``clk`` cycle and a
       fabric reset at each ``hclk`` cycle of a register access
   * - ``backpressure``
     - Random ready and valid on every link and the stream, with
       ``wb_ready`` held low for 400 cycles
   * - ``mixed``
     - Random traffic on every link with four flushes, each started right
       after a framing error

The sign-off command's mutant check passed its bars on its first run at
``LANES`` = 8, with eight survivors of fifty mutants, and again at ``LANES`` =
4 with five survivors of its own draw. Directed cases were added for each
survivor: the flush bound, the zero seeds on every lane, the update swept
around its row's fill, the updates racing a flush's eviction reads, the flush
during a replay, the refused promote across a core reset, a full miss table
right after marked entries close, and the list links under a scrambled free
list. In runs of the mutated RTL with the extended testbench the following
are still not caught.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Surviving mutant
     - Reason
   * - Reserved window in every second window instead of every fourth
       (``window_q`` stuck at one in two), drawn at ``LANES`` = 8
     - The flush still finishes within its bound, and the eviction credits
       limit the reads that the extra windows could take, so the stream loses
       little. The effect is not detected.
   * - Compare of the stream row with a promote's row in L1, drawn at
       ``LANES`` = 4
     - At ``LANES`` = 4 promotes and stream updates are granted only in the
       first cycle of a 4-cycle window, so a promote has left L1 before the
       next stream grant and the stall never applies. At ``LANES`` = 8 the
       sweep of the ``replay`` run catches it.
   * - Reset of the refused-promote flag in W
     - Unreachable at ``LANES`` = 4, as proved below. A refusal in L1 needs a way of the set to be
       installed between the fill's eligibility sample and its L1, and only
       the head of ``fill_in`` asks for a promote, once its previous promote
       has been installed. No refusal in L1 occurred in any run at either
       width.
   * - Marking of an entry opened in the cycle in which the drain ends
     - Unreachable at ``LANES`` = 4, as proved below. It needs an unmarked stream lookup in L1 in
       that cycle. The drain would then have ended a cycle earlier unless a
       marked stream lookup had been granted in the cycle before the unmarked
       one, and stream lookups are granted at most once a window.

Three SymbiYosys proofs at ``LANES`` = 4 show that none of the three surviving
mutants can be observed at that width. ``make proofs`` runs them outside CI.
They read the whole slice with the lane groups, the SRAM models and the
register block cut, so that their outputs are free in every cycle, which only
adds behaviour. Gated flip-flops are clocked by ``clk`` with their gate's
enable, and every property holds from the first edge at which the core reset
is asserted.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Proof
     - Property
     - Result
   * - ``promote_stall``
     - No promote is in L0 or L1 while a row slot is open, so the mutated
       compare never changes ``upd_ok``
     - Proved by abc pdr in 12 s
   * - ``refused_promote``
     - No promote in L1 is refused and ``res_refused_q`` stays low. The flag as
       the mutant loads it equals the original from the second reset edge on.
       ``scan_en`` is held low.
     - Proved by k-induction at depth 8 (smtbmc, z3) in 2 min
   * - ``drain_mark``
     - The drain never ends while a stream lookup is in L1, so no entry is
       opened in that cycle. Each entry's flag as the mutant sets it equals the
       original while the entry is not free, and no promote or replay acts on
       a free entry.
     - Proved by abc pdr in 20 min

Two facts that the proofs rest on were taken from the code and not checked by
a tool: ``promote_same_row`` is read only by ``upd_ok``, which also requires
``row_open``, and ``marked_q`` is read only through the paths that the
``drain_mark`` proof covers. The ``refused_promote`` comparison needs a core
reset of at least two cycles, well inside the minimum of 16.

A rate figure is 100 x rows accepted x ``(16/LANES)`` / cycles over a
2,048-cycle steady-state window. The sign-off goals are
``bench_hit_rate_pct`` of at least 100 and ``bench_sustained_rate_pct`` of at
least 80.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Target
     - Measured by
   * - Setup at SS with OCV, hold at SS and FF, both modes
     - Sign-off timing
   * - Static IR drop at most 3% a rail, signals up to M7
     - Sign-off IR and routing checks
   * - Hit rate 100%, sustained rate 80%
     - Sign-off goals on the testbench figures
   * - SLVT at most 35% of cells
     - The project's own script
   * - Core clock insertion delay at most 350 ps
     - The project's own script on the routed tree
   * - Idle standard-cell power at most 15% of full load
     - The project's own script, with the workload run as the load
   * - Utilization 54%, pin sides, macro orientation, 16 chains
     - The project's own floorplan and scan check
