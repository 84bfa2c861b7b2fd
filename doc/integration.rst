Gasherbrum-EMB integration notes
================================

The slice ``emb_slice`` is a flat hard block of 221.832 x 166.590 um, and the
accelerator places 32 of them side by side. The neighbouring slices abut on
the east and south edges, so the slice has no pins there, and all its signals
enter on the west and north edges. The hand-off views are the GDS, the
abstract LEF, Liberty models at SS, TT and FF, the final netlist, its SPEF and
the constraints of the modes ``func`` and ``shift``, all built by the
repository's Makefile. The ports, registers and cycle rules are specified in
the Gasherbrum-EMB interface.

Figures come from the routed layout of run C6 (flow of commit 15a293a, RTL
of 5252103), which the sign-off command passed. Run C7, ``make signoff`` at
commit 615c817 from an empty build folder, built the same layout (final DEF
and netlist identical byte for byte), and its sign-off run passed with the
same figures.

Floorplan
---------

The die is the core of 219.672 x 164.970 um, fixed at RTL freeze, with margins
of 1.08 um on the west and east edges and 0.81 um on the south and north
edges. The margins keep the outer rails and their vias inside the die. The
seven SRAM macros are placed as follows, with origins in um from the die's
lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 26 12 22 30

   * - Macro
     - Master
     - Orientation
     - Origin
     - Size
   * - H0
     - fakeram7_256x256
     - MY
     - 1.080, 0.816
     - 33.25 x 84.0
   * - H1
     - fakeram7_256x256
     - R0
     - 75.506, 0.816
     - 33.25 x 84.0
   * - H2
     - fakeram7_256x256
     - MY
     - 113.076, 0.816
     - 33.25 x 84.0
   * - H3
     - fakeram7_256x256
     - R0
     - 187.502, 0.816
     - 33.25 x 84.0
   * - M0
     - fakeram7_64x256
     - R0
     - 187.502, 89.136
     - 33.25 x 46.8
   * - T0
     - fakeregfile_128x64
     - MY
     - 46.622, 108.000
     - 8.36 x 33.6
   * - T1
     - fakeregfile_128x64
     - R0
     - 78.982, 108.000
     - 8.36 x 33.6

Neighbouring macros (H1 and H2, H3 and M0) stand 4.32 um apart, for the
reason given in the Gasherbrum-EMB specification, Macro placement, and each
lane channel is 41.18 um wide.

Pins
----

The pins are placed at the floorplan and stay there. West pins are on M4 and
north pins on M5. Each group has a slot along its edge, and the pin placer
puts the group's pins within it. Positions are counted from the die's lower
left corner, along y on the west edge and along x on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 26 26

   * - Edge
     - Ports
     - Pins
     - Slot (um)
     - Pins placed in run C6 (um)
   * - West
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - 86.8 to 98.7
     - 86.9 to 98.6
   * - West
     - ``rst_n``
     - 1
     - 98.7 to 102.6
     - 98.7
   * - West
     - ``s_upd_*``
     - 163
     - 102.6 to 138.1
     - 102.6 to 138.1
   * - West
     - ``hclk``, ``hresetn`` and AHB-Lite
     - 88
     - 138.1 to 165.8
     - 138.2 to 165.7
   * - North
     - ``fill_*``
     - 170
     - 34.3 to 75.5
     - 59.2 to 75.5
   * - North
     - ``clk``
     - 1
     - 110.9
     - 110.9
   * - North
     - ``miss_*``
     - 170
     - 113.9 to 143.9
     - 114.0 to 130.2
   * - North
     - ``wb_*``
     - 170
     - 146.3 to 187.5
     - 146.4 to 162.6
   * - East, south
     - None
     - 0
     -
     -

The west slots start 2 um above the south macro band. ``clk`` has a slot of
its own at the middle of the north edge with a keep-out of 3 um on each side,
so no other pin is closer than 3 um to it. The ``miss_*`` slot starts at the
end of that keep-out. The fill slot lies above the lane channel of group A
and the write-back slot above that of group B.

Abutment
--------

The slice is built to abut its neighbours directly, without a channel.

* No pin lies on the east or south edge, and the chip's wiring to a slice
  must not cross either of them. The update stream source and the AHB-Lite
  fabric connect from the west, and the DMA engine from the north.
* The abstract obstructs every layer from M1 to M9 over the whole block, so
  the chip routes no signal across a slice.
* The M6 to M9 stripes of the supply grid run to the die edge, and the M5
  straps stop at the core.

Clocks
------

``clk`` is the core clock at 850 MHz and ``hclk`` the fabric clock at 400 MHz.
The two are asynchronous, and the slice needs no phase relation between them.
The two clocks may run at any ratio, each at or below its rated frequency.
Both clocks run without a stop in functional operation.
In scan shift one test clock of 100 MHz drives both ports.

The core clock tree starts with a root buffer at the ``clk`` pin and is built
from LVT buffers, with its trunks on M5 to M7. Its insertion delay, from the
``clk`` pin to the latest register or SRAM clock pin, must stay within 350 ps
at SS so that the DMA engine and the neighbouring slices can be balanced
against it. The chip's tree should deliver ``clk`` to the pin of every slice
and to the DMA engine's port registers with matching latency. The figures
below come from the project's insertion-delay script on the routed layout
with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Earliest sink (ps)
     - Mean (ps)
     - Latest sink (ps)
   * - SS
     - 214.7
     - 274.7
     - 309.2
   * - TT
     - 158.5
     - 203.8
     - 228.0
   * - FF
     - 127.4
     - 164.6
     - 185.6

Both clocks must run during a reset of either domain.

Port timing
-----------

The budgets below are the external delays of the constraints. Each is counted
from the clock edge at the slice register whose latency is nearest the mean
latency of its clock's registers, so a chip whose source and sink registers
are clocked at that mean latency sees the budget as stated. The minimum input
and output delay is 0 on every port. The constraints drive every input with
BUFx4_ASAP7_75t_R and load every output with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Ports
     - Clock
     - ``func`` input and output delay
     - ``shift`` input and output delay
   * - ``s_upd_*``
     - ``clk``
     - 530 ps
     - 4.0 ns
   * - ``miss_*``, ``fill_*``, ``wb_*``
     - ``clk``
     - 590 ps
     - 4.0 ns
   * - AHB-Lite
     - ``hclk``
     - 1.0 ns
     - 4.0 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 470.4 ps (40% of the period)
     - 4.0 ns
   * - ``rst_n``, ``hresetn``
     - none
     - at most 1.176 ns to the synchronizer, no hold check
     - the same

In ``shift`` every port except the resets is timed against the test clock.
The setup uncertainty is 35 ps on the core and
test clocks and 75 ps on the fabric clock, and the hold uncertainty is 8 ps
on every clock. The DMA links have the larger budget share because the engine
sits across the slice. ``miss_data`` and the exponent field of ``miss_side``
are constant zero.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are
asynchronous, active-low inputs, and each passes a two-stage synchronizer of
its own clock, which delays both edges. The chip's reset controller must hold
each reset low for both counts of the table, because the reset must clear
every pipeline and handshake of its domain and carry its effect across to the
other clock. The cycle-by-cycle effect of each reset is given in the
Gasherbrum-EMB interface, Resets.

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

``hresetn`` is the AHB-Lite bus reset, and the fabric master is in reset while
it is low. The slice's synchronized fabric reset ends two ``hclk`` edges after
``hresetn`` rises. A transfer that the master presents at the first edge after
it leaves reset is refused with the two-cycle ERROR response and has no effect,
and transfers from the next edge on are served, so the master can be released
together with the slice. After a core
reset the slice writes all 128 sets of its tag store invalid, one a cycle.
During that time it answers every AHB-Lite access with ERROR and holds
``s_upd_tready`` and ``fill_ready`` low.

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

The slice has full scan in 16 chains. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. In scan shift ``scan_en`` is 1 and the test clock drives both
``clk`` and ``hclk``. Every clock gate is open through its test enable while
``scan_en`` is high, and ``scan_en`` must be held at 0 in functional
operation. The four flip-flops of the two reset synchronizers are the only
flip-flops outside the chains.

The chains are stitched after placement from equal strips of the placed
flip-flops, south to north, and are in the hand-off netlist. Within a chain
the flip-flops on the fabric clock tree come first. Where a chain passes to
the core clock tree it has a lockup latch (DLLx1_ASAP7_75t_L named
``scan_lockup_N``), open while the fabric clock is low, so the two clock
ports may see the test clock with different latency.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Run C6
   * - Scan flip-flops
     - 8,239
   * - Chain length
     - 515 (chains 0 to 14), 514 (chain 15)
   * - Lockup latches
     - 3

Power
-----

The supply nets are ``VDD`` and ``VSS``. The grid is built as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - Rails along the cell rows
   * - M4
     -
     -
     - SRAM rails, joined to the M5 straps
   * - M5
     - 0.12
     - 5.4
     - Straps, stopping at the core because the north pins are on M5
   * - M6
     - 0.288
     - 5.4
     - Straps to the die edge
   * - M7
     - 0.544
     - 21.6
     - Straps to the die edge
   * - M8, M9
     - 1.6
     - 10.8
     - Mesh to the die edge

The block's supply pins are on the M9 straps, and the chip's grid connects to
them from above. The abstract lists the supply pins with their shapes on M6
to M9, the layers whose stripes reach the die edge. Signals inside the slice
are routed on M2 to M7.

The static IR drop of each rail is held to at most 3% of the supply. The
sign-off IR check takes the power of the final netlist with its parasitics on
the simulated functional workload at the typical corner. It adds the SRAM
powers of the requirements (3.0 mW for each 256x256, 1.5 mW for the 64x256
and 0.8 mW for each 128x64, 15.1 mW in all), and it feeds each rail at
points on its M9 straps that stand for bumps at a pitch of 50 um. The VDD bumps are on a 50 um grid starting at
(36, 33) um and the VSS bumps on the same grid shifted by 25 um in both
directions, 12 VDD and 20 VSS points in all, each fed at its nearest M9 strap.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run C6
   * - Static IR drop, worst rail
     - 2.89% (20.3 mV) on VDD; 2.66% (18.6 mV) on VSS

The SRAM powers are estimates, so the IR drop is an estimate too. A chip whose
bumps fall elsewhere must check the drop again. The chip's own drop to those
points adds to the slice's, so the chip's IR budget must leave the slice its
share.

The slice's idle standard-cell power, with no traffic and both clocks
running, is held to at most 15% of its full-load power, because the chip's
power budget assumes the slices go quiet during each step's dense phase.
On the routed layout of run C6 it is 13.80% (idle 1.418 mW against 10.279 mW
under the bench's sustained workload), at TT with extracted parasitics and
the gate-level activity of the bench's idle and workload runs on the final
netlist, with 99.2% of the pins annotated. The macros are left out.

Hand-off views
--------------

``make gds`` writes the layout as ``build/flow/6_final.gds``, and
``make views`` writes the other views into ``build/views`` from the final
database ``build/flow/6_final.odb``, its netlist and its SPEF. Each timing view is
written in an OpenROAD session that reads the kit's libraries of one corner
only.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - View
     - Built by
     - Corners and modes
   * - ``6_final.gds``
     - KLayout from the final DEF and the kit's cell GDS
     - One layout
   * - ``emb_slice.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - One abstract
   * - ``emb_slice_SS.lib``, ``emb_slice_TT.lib``, ``emb_slice_FF.lib``
     - ``write_timing_model`` with the SPEF and the functional constraints,
       without the board's driving cell and with no load on the outputs
     - SS, TT and FF, ``func``
   * - ``emb_slice.v``
     - ``write_verilog`` without fillers and taps, scan chains included
     - One netlist
   * - ``emb_slice.spef``
     - OpenRCX with the platform's rules
     - One rule set, used at every corner
   * - ``emb_slice_func.sdc``, ``emb_slice_shift.sdc``
     - ``write_sdc`` after the mode's constraints are read with the SPEF
     - ``func`` and ``shift``

Note the following about the models.

* A Liberty model holds a setup and a hold value for each input, a
  clock-to-output table over the output load for each output, and the
  insertion delay of each clock as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs. The clock-to-output arcs include the
  insertion delay, so the chip must time the slice with propagated clocks.
  OpenSTA takes the insertion delay off these arcs while a clock is ideal.
* The models hold no on-chip variation derate and no clock uncertainty. The
  chip applies its own to the slice's arcs.
* The SDC views name internal register pins as the reference of the port
  delays, so they can be read only with the hand-off netlist.
* The kit's SRAM models are typical-only and the SRAM LEFs are abstracts
  without a layout. The SRAMs are therefore empty cells in the GDS, and the
  chip must supply their layouts. Every SRAM pin is registered inside the
  slice, so no arc of the Liberty models passes through an SRAM, but the
  internal timing to and from the SRAMs at SS and FF is timed with the
  typical model and a derate of 10%, and is an estimate. The IR drop rests
  on the estimated SRAM powers.

Checking the views
------------------

``make views-check`` reads each view back and fails on any miss. It builds
nothing, and it fails when a view or the final database is missing.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - LEF
     - Read into an empty OpenROAD design after the technology LEF. The block
       is the size of the die, every port of the netlist has a pin, every
       signal pin is on the west edge on M4 or on the north edge on M5, none
       touches the east or south edge, ``VDD`` and ``VSS`` are supply pins
       with shapes, and every layer from M1 to M7 has an obstruction.
   * - Liberty
     - For each corner, the model is read into OpenSTA in a top that
       connects every port and is timed with propagated clocks. The setup
       value of every input that reaches a register and the clock-to-output
       delay of every output at its 5 fF load, rising and falling, must be
       within 3 ps of the routed figures. The routed figures come from the
       final database with its SPEF and the constraints of the views at the
       same corner, without the derates.
   * - Netlist and SDC
     - For each mode, the netlist and the mode's SDC are read into OpenSTA
       with the SS libraries. Reading the SDC gives no warning, and
       ``check_setup`` finds no unclocked register, no unconstrained
       endpoint, no loop and no port without a delay.
   * - SPEF
     - Read with the netlist. Every driver whose net has a load is
       annotated.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Result
     - Run C6
   * - LEF, SPEF, SDC of ``func``
     - Pass
   * - SDC of ``shift``
     - Pass, with the case analysis on the scan flops' SE pins (below)
   * - Liberty at SS, TT and FF
     - Pass. The 782 setup arcs match within 0.01 ps at each corner, and the
       496 clock-to-output arcs within 0.83 ps (SS), 0.81 ps (TT) and
       0.81 ps (FF).

Read with the netlist, the shift constraints leave the registers behind
clock gates without a clock in OpenSTA (13,179 unconstrained endpoints on the
placed database of run C5). The case analysis that holds ``scan_en`` at 1 also
holds each gate's test enable, and OpenSTA passes no clock edge through a
gate held open that way. The check therefore moves the case analysis from
``scan_en`` to the SE pins of the 8,239 scan flops, and then finds no
unconstrained endpoint. A chip timing the shift mode in OpenSTA must do the
same.
