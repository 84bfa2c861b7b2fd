First placement at full size
============================

Run P1 took the RTL at LANES = 4 through synthesis, floorplan, taps, power
grid, scan swap, timing-driven global placement, scan stitching, repair and
legalization (``make place``, 8 threads). The outline follows from 54%
utilization at 4:3.

.. code-block:: text

   floorplan: cells 6270.2 um2 + macros 13289.9 um2 = 19560.1 um2
   floorplan: / 0.54 utilization = 36222.5 um2, at 0.75 height to width
   floorplan: width sqrt(36222.5 / 0.75) on 0.054 um sites, height on 0.27 um rows: 219.780 x 164.970 um
   floorplan: utilization 0.5395 on 36257.1 um2
   floorplan: die 221.940 x 166.590 um with margins of 1.08 and 0.81 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed standard cells (without taps)
     - 49,946
   * - Scan flip-flops, chains
     - 8,238 in 16 chains of 514 to 515, 2 lockup latches
   * - Utilization at the floorplan and after placement
     - 53.95% and 56%
   * - Vt mix
     - 16.7k LVT, 38.2k RVT, no SLVT
   * - WNS and TNS, setup at SS, ideal clocks
     - -4.4 ps and -26.9 ps
   * - Set-state loop, worst path
     - +55.1 ps
   * - Row RAM to row register
     - +748 ps
   * - Lane stage into the write register
     - +50.5 ps
   * - Reduction
     - +393 ps
   * - Density over 5 um bins of free area
     - mean 0.28, peak 0.62

The worst path starts at the forwarding select register ``add_near`` of lane
group A, which fans out to 21 loads through three buffers before the lane's
first adder stage (``rtl/lane_group.sv``, forwarding select). It misses by
4.4 ps, within the 5% (59 ps) aimed at for this stage. The set-state loop
has 55 ps, and its worst start runs through the busy-way compare of the miss
table, not through the tag RAMs (which have 230 ps).

The densest region is the north band between the tag RAMs and M0, where the
miss control sits (0.4 to 0.6). The lower 30 um of each channel, next to the
SRAM pin edges, stays at 0.1 to 0.3 and leaves room for hold buffers.

The early sign-off run (constraints, exceptions and taps) and the project's
floorplan and scan check passed on this database.

.. image:: place_layout.png

What was not checked: clocks are ideal, so hold, insertion delay and skew are
unknown; no routing, so overflow and wire parasitics are estimates from
placement.
