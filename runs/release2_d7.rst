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
101 nets changed) and routed the whole layout again in 6,691 s (15,351
violations after the first pass, 0 after seven), against 5,718 s in C9.
After the round and at the final stage, extracted:

.. code-block:: text

   worst slack max 11.8
   tns max 0.0
   hold slow: worst 24.9, tns 0.0, 0 endpoints
   hold fast: worst 6.2, tns 0.0, 0 endpoints

Own checks on the final layout
------------------------------

The checks ran by the make rules of the 2.0 build with the final database,
netlist and SPEF held as they were (``make -o``), since the flow's stitch and
tree scripts had changed after D7 began, and by scripts/hold_cells.tcl
directly:

.. code-block:: text

   hold cells: pass, 1761 cells, limit 3000 cells
   standard-cell area: pass, 7673.64354 um2, limit 7720 um2 (54096 cells, 684 spares left out)
   load power: FAIL, 10.286 mW over the limit of 9.97 mW (standard cells at TT)
   idle power: FAIL, 1.481 mW over the limit of 1.418 mW (standard cells at TT)
   idle to load: pass, 14.40%, limit 15.0%
   insertion delay core_clk SS: 8255 sinks, latest 315.5 ps at rows/group_a/write_phases[3].words[13]$_DFF_P_/CLK, ..., mean 288.6 ps, limit 330.0 ps
   clock slew SS func: 8337 clock pins, worst 71.8 ps at tags/t0.memory/rclk, limit 60.0 ps
   clock slew TT func: 8337 clock pins, worst 50.7 ps at tags/t0.memory/rclk, limit 60.0 ps
   SCAN SHIFT PASS: 16 of 16 chains, 520 to 521 flops, 8323 scan flops, 1 lockups, pattern 585 bits
   RESET X PASS: six control outputs known for 445.9 ns after the release (379 clk cycles), 0 unknown events
   slvt share: pass, 0.0% of the cells are SLVT, limit 35.0%
   check_spares: all checks passed

At SS six clock pins were over 60 ps in both modes: T0's and T1's (71.8 and
67.5 ps, one BUFx8 for two 25 fF pins) and two spare flip-flops (64.4 ps).
The abstract LEF of D7 equals release 1.0's byte for byte.

The power reports, against C9's (TT, gate-level activity of the bench's
``workload`` and ``idle`` runs, extracted parasitics):

.. code-block:: text

   D7  load 10.286 mW (internal 5.681, switching 4.559, leakage 0.046, clock tree and gates 2.908)
       idle  1.481 mW (internal 0.840, switching 0.589, leakage 0.052, clock tree and gates 1.216)
   C9  load 10.279 mW (internal 5.833, switching 4.401, leakage 0.046, clock tree and gates 2.835)
       idle  1.418 mW (internal 0.812, switching 0.554, leakage 0.052, clock tree and gates 1.158)

Internal power fell with the hold cells, but switching rose by 0.158 mW,
which the doubled chain nets explain in part, and the clock tree and gates
drew 73 uW more at load and 58 uW more in idle. Where the tree's extra power
goes (the SRAM branches' longer wires, the fabric delay stages, the spare
gates and the enable register) was not measured.

Hold cells by endpoint
----------------------

scripts/hold_cells.tcl on D7's final database, as on C9's (run record
hold_split_c7):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - C9
     - D7
   * - Scan inputs (SI)
     - 5,708
     - 129
   * - SRAM inputs (H0 to H3, M0, T0, T1)
     - 2,590
     - 0
   * - Gated core registers
     - 903
     - 773
   * - Ungated core registers
     - 22
     - 1
   * - Input ports
     - 838
     - 731
   * - Crossings hclk to clk (shift)
     - 430
     - 127
   * - AHB outputs (shift)
     - 139
     - 0
   * - All
     - 10,630
     - 1,761

Sign-off run
------------

``signoff run signoff/emb_slice_2.toml -j 5`` on D7's build (2,866 s, beside
the own checks and CI) read:

.. code-block:: text

   SIGNOFF FAIL emb_slice_2 (not signed off): 26 passed; failed: equiv, rtl, faults, record; not applicable: frozen, antenna, rebuilt, levels

Its figures: setup +11.8 ps at SS in func; hold +15.6, +8.3 and +1.4 ps at
SS, TT and FF in func and +1.6, +2.1 and +1.4 ps in shift; clock-pin slew at
TT 44.4 ps; IR drop 2.90% (20.3 mV); cell area 7,755.5 um2 with the spares,
54,780 placed cells. Hold is met, but under the +5 ps margin, where the
post-route round, with both corners in one session, read +6.2 ps at FF.
Slack, corners, clocks, electrical, placement, routing, DRC, LVS, IR drop,
power, gate-level simulation, bench, coverage, mutants and goals passed. The
four that failed:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 742 s
           error registers: 9 of 8254 registers' next states are undecided: spare_29_flop, spare_32_flop, spare_39_flop, spare_49_flop, spare_4_flop and 4 more
   FAIL  rtl          5 of 6 items passed, 2644 s
           fail registers: 244 of 8180 registers' next states differ from the RTL: misses.next_q[1][0], misses.next_q[1][1], misses.next_q[1][2], misses.next_q[1][3], misses.next_q[1][4] and 239 more
           note: 40 registers of the final netlist have no partner: misses.next_q[0][10], misses.next_q[0][11], misses.next_q[0][6], misses.next_q[0][7], misses.next_q[0][8] and 35 more
   ERROR faults       3 of 4 items passed, 187 s
           error hold_cells: the command fails without the fault: recovery: FAIL
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for emb_slice_2: run once with --record, and commit it

The spare flip-flops that equivalence left undecided, and the miss
control's ``next_q`` registers that the RTL comparison matched to the wrong
partners or to none, are not yet traced; the bench passed on the final
netlist. The fault entry of the hold-cell figure judged every recovery
figure and so failed on the clean layout, whose power misses its targets; it
now judges the hold-cell figure alone (on D7's final database: pass, and
4,762 cells with the fault's 3,001 added). Each of the four stands in
signoff/pending.

