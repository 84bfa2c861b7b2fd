Run D7: release 2.0's whole chain
=================================

D7 is the first run of release 2.0's chain from synthesis of the patched RTL
through detailed routing and the post-route round, by ``make gds-2`` in the
development checkout (flow of commit 5cd0887, with the post-route round's
full reroute of a25084c), in build/flow2. Trials ran beside it on the
machine, so its stage times are longer than on a quiet machine. Its tree and
hold stages equal trial D5's line for line.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - D7 (s)
     - C9 (s)
   * - synthesis
     - 174
     - 203
   * - floorplan, taps, grid, scan swap
     - 111
     - 107
   * - global placement
     - 489
     - 550
   * - stitch with spares, placement and repair
     - 205
     - 110
   * - tree
     - 685
     - 546
   * - shift and functional hold at FF
     - 131
     - 99
   * - global route and repair
     - 1,237
     - 952
   * - detailed route
     - 6,384
     - 4,565

Hold cells
----------

The resizer's own counts, against C9's:

.. code-block:: text

   D7  4_2_shift.log:[INFO RSZ-0032] Inserted 1630 hold buffers.
       4_3_fast.log:[INFO RSZ-0032] Inserted 54 hold buffers.
       5_1_grt.log:[INFO RSZ-0032] Inserted 38 hold buffers.
   C9  4_cts.log:[INFO RSZ-0032] Inserted 9258 hold buffers.
       4_2_shift.log:[INFO RSZ-0032] Inserted 1090 hold buffers.
       4_3_fast.log:[INFO RSZ-0032] Inserted 1 hold buffers.
       5_1_grt.log:[INFO RSZ-0032] Inserted 276 hold buffers.

That is 1,722 hold cells before the post-route round against 10,625.

Global and detailed route
-------------------------

After global route and its repair (global-route parasitics):

.. code-block:: text

   worst slack max -12.8
   tns max -46.9
   hold slow: worst 22.5, tns 0.0, 0 endpoints
   hold fast: worst 8.1, tns 0.0, 0 endpoints

The router ended with no violation (15,440 after the first pass, 2,087,
1,231 and then 0), with 478,154 um of wire and 618,457 vias against C9's
441,868 um and 638,412. The extra wire is the scan chains': the half-perimeter
length of the nets that drive an SI pin is 91,900 um on D7's routed database
against 46,296 um on C9's, while that of every net grew from 382,432 to
419,052 um. Chains that walk one clock group after another cross the die for
each group, where release 1.0's strips hopped between neighbours. Each of
those nets is also the functional output net of its flip-flop, so the extra
wire switches with the data in functional mode too.

Post-route round
----------------

The round read the routed layout extracted in a session of its own:

.. code-block:: text

   worst slack max 6.4
   tns max 0.0
   hold slow: worst 13.5, tns 0.0, 0 endpoints
   hold fast: worst 0.6, tns 0.0, 0 endpoints

against +29.8 ps of setup and +0.4 ps of hold at FF before C9's round. D7's
worst setup path runs from ``tags/l1_sel_w2_q`` to ``misses/entry[7].row[13]``:
the L1 registers sit behind a delay buffer and are launched at 265.7 ps, and
the miss entry's gate branch captures at 205.4 ps, so the path loses 60 ps
to skew. The round inserted 11 slew buffers and 39 hold buffers (50 cells,
101 nets changed) and then routes the whole layout again.

