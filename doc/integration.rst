Gasherbrum-EMB integration notes
================================

The slice ``emb_slice`` is a flat hard block, and the accelerator places 32 of
them side by side. The neighbouring slices abut on the east and south edges,
so the slice has no pins there, and all its signals enter on the west and
north edges. The hand-off views are the GDS, the abstract LEF, Liberty models
at SS, TT and FF, the final netlist, its SPEF and the constraints, all built by
the repository's Makefile. The ports, registers and cycle rules are specified
in the Gasherbrum-EMB interface, and the port budgets in the Gasherbrum-EMB
specification, Clocks and port budgets.

Placement and pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - Update stream, AHB-Lite, ``hclk``, ``hresetn``, ``rst_n`` and the scan
       ports, on the part of the edge above the south macro band
   * - North
     - The fill, write-back and miss request links, and ``clk`` at the middle
       of the edge
   * - East, south
     - None

The update stream source and the AHB-Lite fabric connect from the west, and the
DMA engine from the north. The chip's wiring to a slice must not cross the east
or south edge.

Clocks
------

``clk`` is the core clock at 850 MHz and ``hclk`` the fabric clock at 400 MHz.
The two are asynchronous, and the slice needs no phase relation between them.
The slice's own tree from the ``clk`` pin to its sinks is built to an insertion
delay of at most 350 ps, so that the DMA engine and the neighbouring slices can
be balanced against it. The chip's tree should deliver ``clk`` to the pin of
every slice and to the DMA engine's port registers with matching latency. Both
clocks must run during a reset of either domain.

Resets
------

``rst_n`` and ``hresetn`` are asynchronous, active-low inputs, and each is
synchronized inside the slice to its own clock. Their minimum lengths, counted
in cycles of both clocks, are given in the Gasherbrum-EMB interface, Resets,
and the chip's reset controller must meet both counts. The slice's
synchronized fabric reset ends two ``hclk`` edges after ``hresetn`` rises. An
address phase presented before then is ignored but answered OKAY, so the
master would see a completed transfer that had no effect. The fabric master
must therefore be released from reset no earlier than two ``hclk`` edges after
the slice's ``hresetn`` rises. After a core reset the slice initializes its tag
store, and during that time it answers every AHB-Lite access with ERROR and
holds ``s_upd_tready`` and ``fill_ready`` low.

DMA engine
----------

The DMA engine serves the three links of every slice. The slice relies on these
rules.

#. The engine serves the write-back of a row before any miss request for that
   row that the link accepts later. The slice holds back the miss request until
   the write-back has been accepted, and the engine must keep the two in that
   order in HBM, so that the fill returns the written-back row.
#. The engine eventually accepts every write-back without waiting for the slice
   to accept a fill or for a miss to complete. The slice can hold
   ``fill_ready`` low until its write-backs drain, so an engine whose
   ``wb_ready`` depends on fills can deadlock with it.
#. The engine applies write-backs of one row in the order in which it accepts
   them, because a later one holds newer content.
#. The engine returns exactly one fill for each miss request it accepts, with
   the request's row ID, in any order.
#. The engine drops the slice's outstanding miss requests while the slice's
   core reset is asserted, and it sends no fill for them afterwards. It must
   therefore see the slice's ``rst_n``. A fill that arrives anyway for a row
   that has no open entry is dropped and counted by the slice.

Update stream and AHB-Lite
--------------------------

The update stream source follows AXI4-Stream and may resume in the middle of a
row after a core reset. The slice drops the orphan beat and counts it. The
AHB-Lite fabric must allow wait states on every served access, because each
access crosses into the core clock. Only 32-bit word accesses are served.

Scan
----

The slice has full scan in 16 balanced chains, with inputs ``scan_in[15:0]``
and outputs ``scan_out[15:0]``. In scan shift ``scan_en`` is 1 and one test
clock of 100 MHz drives both ``clk`` and ``hclk``. Every clock gate is open
through its test enable while ``scan_en`` is high. A chain that passes from the
fabric clock tree to the core clock tree has a lockup latch at that point, so
the two clock ports may see the test clock with different latency. The chains
are stitched after placement and are in the hand-off netlist. ``scan_en`` must
be held at 0 in functional operation.

Power
-----

The block's supply pins are on M9, on the straps of an M8 and M9 mesh, and the
chip's grid connects to them from above. Signals inside the slice are routed on
M2 to M7. The slice's static IR drop is held to at most 3% of the supply on
each rail, judged from feed points on its M9 straps at an assumed bump pitch of
50 um. The sign-off configuration places the VDD bumps on a 50 um grid starting
at (36, 33) um and the VSS bumps on the same grid shifted by 25 um in both
directions, each fed at one point on its nearest M9 strap. A chip whose bumps
fall elsewhere must check the drop again. The chip's own drop to those points
adds to it, so the chip's IR budget
must leave the slice its share. The slice's idle standard-cell power, with no
traffic and both clocks running, is held to at most 15% of its full-load power,
as the chip's power budget assumes the slices go quiet during each step's dense
phase.
