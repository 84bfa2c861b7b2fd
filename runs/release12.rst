Release 1.2 layout (runs F1 and F2)
===================================

Release 1.2 lays out release 1.1's function with the two repairs of
eco2/rtl.patch (flush step against a last replay, first AHB transfer after a
fabric reset) from synthesis on, in build/flow12, with release 1.0's
constraints, limits, floorplan and flow settings. Run F1 used those settings
alone. Run F2 adds variant 12, BUFx12f clock branches for the tag SRAMs.

Repairs and tests
-----------------

The flush step read the miss table's state in L1, but a replay granted one
cycle after the step had already moved its entry out of the installed state.
The step then saw the entry's way free, queued it and wrote back the content
of the replay, and the entry's close queued the row a second time. The miss
table now keeps the way of an entry whose last replay is in L0 busy for the
step in L1 (``rep_l0_last_q`` and ``rep_l0_entry_q`` in miss_ctrl). Promotes,
replays, debug reads and stream updates are granted only in the first cycle
of a window, so no other lookup in L1 can meet a replay granted one cycle
later.

The AHB slave masked the address phase with the synchronized fabric reset,
which ends two ``hclk`` edges after ``hresetn`` is sampled high, and answered
the data phase OKAY. A master that leaves reset with the slave presents its
first transfer at edge m + 1, so that transfer was lost. The slave now
samples such an address phase in ``early_q``, outside the fabric reset, and
answers it with the two-cycle ERROR once the reset has ended, with
``hreadyout`` high while it lasts.

``make bench-before-repair`` runs release 1.2's bench on release 1.1's
sources:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   FAIL  bench        14 of 16 items passed, 39 s
   run.test=flush:
     BENCH ERROR t=29528000 cycle=25109: write-back of row 0015005, which is clean
     BENCH ERROR t=30112000 cycle=25605: flush 5 clk edges after the fill: row 0015005 written back 2 times, expected once
   run.test=fabric_reset:
     BENCH ERROR t=8382000 cycle=7127: served access at 0c0 without a wait state
     BENCH ERROR t=8397000 cycle=7140: DBG_SLOT write at edge m+1: response 0, then DBG_SLOT reads 00000100, expected 00000040
     BENCH ERROR t=8477000 cycle=7208: served access at 004 without a wait state
     BENCH ERROR t=8492000 cycle=7221: CONFIG read at edge m+1: OKAY with 454d4231, expected 00401004

On the repaired sources ``make function-12`` passes lock, design and bench
(16 of 16 items, 34 s). Coverage and mutants of signoff/emb_slice_12.toml,
run alone on the repaired sources before the layout: 100% of 1,048 lines and
418 branches, 28 of 30 and 19 of 20 mutants caught, with release 1.1's three
survivors (25, 30, 105). ``make repair-proofs`` proves the three survivors
unobservable on the repaired RTL. The refused-promote proof first ended
undecided, since its induction failed at depth 8 from a state with a last
replay in L0 outside a window's second cycle, and passed once
eco2/formal.patch added that invariant to a copy of its checks.

Run F1
------

``make gds-12`` in a clean clone at b648735 from an empty build folder, then
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in the same
clone pulled to 7a22504 (no stage script changed between the two).

.. code-block:: text

   1_synth         95 s   49,191 cells
   2_1 to 2_4      85 s   floorplan, taps, grid, scan swap
   3_1_global     361 s
   3_2_stitch       7 s
   3_place         75 s   setup +8.5 ps at SS, placement parasitics
   4_cts          395 s
   4_2_shift       35 s   948 hold buffers
   4_3_fast        33 s
   5_1_grt        504 s   178 repair buffers, 207 hold buffers; overflow 0
   5_2_route    2,331 s   15,096 violations after the first pass, 0 at the end
   5_3_eco      2,279 s   3 slew buffers and 5 hold buffers, 18 nets changed; routed again to 0 violations;
                          setup +22.4 ps, hold +22.3 ps at SS and +8.4 ps at FF
   6_final         87 s
   sign-off     1,211 s   (-j 6, after the views and gate-level activity)
   own checks     525 s

The sign-off run read ``SIGNOFF PASS emb_slice_12: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, record``. Every own check
passed except the clock-pin slew:

.. code-block:: text

   clock slew SS func: 8263 clock pins, worst 72.8 ps at tags/t0.memory/wclk, limit 60.0 ps
   clock slew: FAIL at SS in func, 4 pins over the limit, worst tags/t0.memory/wclk
     tags/t0.memory/rclk 72.7 ps
     tags/t0.memory/wclk 72.8 ps
     tags/t1.memory/rclk 66.9 ps
     tags/t1.memory/wclk 67.2 ps

The same four pins failed at SS in ``shift``. TT and FF passed (51.6 and 40.5
ps). Sign-off's clocks check reads clock slew at TT alone and does not list
the SRAM clock pins, so it passed at 30.0 ps. Each tag SRAM has two clock
pins of 25 fF on one BUFx8 branch, and release 1.0's layout reads 72.2 ps
there too. On F1's tree stage, with placement parasitics, the same script
read 68.5 ps at T0.

Fix: variant 12 (flow/settings_12/cts.tcl) sets ``cts(sram_buffers)`` so that
the tag SRAMs get BUFx12f branches, as in release 2.0. No other setting
changes. On F2's tree stage the script read 49.4 ps at worst at SS
(T0's ``rclk``, placement parasitics).

Run F2
------

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in F1's
clone pulled to 3d0eb6c. Synthesis to global placement kept F1's outputs by
their hashes. The stitch stage ran again, since the variant adds its spare
script to the stage's inputs, and wrote F1's database byte for byte, so
placement was kept too. Every stage from the tree on ran again.

.. code-block:: text

   1_synth to 3_place  F1's outputs
   4_cts          406 s   tags/t0 and tags/t1 on BUFx12f branches
   4_2_shift       38 s   948 hold buffers
   4_3_fast        36 s
   5_1_grt        621 s   188 repair buffers, 251 hold buffers; overflow 0
   5_2_route    2,499 s   15,081 violations after the first pass, 0 at the end
   5_3_eco      2,833 s   2 slew buffers, 6 nets changed; routed again to 0 violations;
                          setup +6.1 ps, hold +21.4 ps at SS and +8.8 ps at FF
   6_final        114 s
   6_gds           12 s   and 18 s for the picture
   views       LEF 13 s, Liberty SS/TT/FF 81/75/76 s, SDC func/shift 42/43 s
   sign-off     1,560 s   (-j 6, after the views and gate-level activity)
   own checks     675 s
   whole make   9,300 s   exit status 0

The sign-off run read ``SIGNOFF PASS emb_slice_12: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, record`` and wrote its 18
figures to runs/signoff.csv. Every own check passed, the clock-pin slew
among them:

.. code-block:: text

   clock slew SS func: 8263 clock pins, worst 53.4 ps at tags/t0.memory/wclk, limit 60.0 ps
   clock slew TT func: 8263 clock pins, worst 39.4 ps at tags/t0.memory/wclk, limit 60.0 ps
   clock slew FF func: 8263 clock pins, worst 32.2 ps at tags/t0.memory/wclk, limit 60.0 ps
   (the same in shift)
   SCAN SHIFT PASS: 16 of 16 chains, 515 to 516 flops, 8246 scan flops, 4 lockups, pattern 580 bits
   RESET X PASS: six control outputs known for 445.9 ns after the release (379 clk cycles), 0 unknown events
   slvt share: pass, 0.0% of the cells are SLVT, limit 35.0%
   insertion delay core_clk SS: 8176 sinks, latest 304.4 ps at tags/l0_row_q[9]$_DFF_P_/CLK, mean 279.5 ps, limit 350.0 ps
   idle to load 14.57%, limit 15.0%
   check_floorplan: all checks passed

The limits hold, but two of the project's own margins are missed. Setup at
SS reads +6.1 ps against the +15 ps that releases 1.0 and 1.1 kept (+31.6
ps). The worst path runs from ``misses/entry[9].row[5]``, behind its entry
gate at 268 ps, to ``misses/freed_q[0]``, behind the count gate, whose clock
arrives 40 ps earlier. The post-route round repairs setup only below +5 ps
(release 1.0's setting), so this path was left as the tree stage built it.
Hold reads +4.9 ps at FF in ``shift`` (``s_upd_tdata[120]`` to
``stream/skid[1].data_q[120]``) against the +5 ps margin. F1 read +22.4 and
+6.9 ps on the same placement with the BUFx8 branches.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.1 (E4)
     - F1
     - F2
   * - Sign-off
     - SIGNOFF PASS
     - PASS, 31 checks with ``--release``
     - PASS, 28 checks
     - PASS, 28 checks
   * - Setup at SS in ``func``
     - at least 0
     - +31.6 ps
     - +22.4 ps
     - +6.1 ps
   * - Hold at SS, TT, FF in ``func``
     - at least 0
     - +25.2, +16.4, +8.4 ps
     - +19.5, +13.7, +7.8 ps
     - +15.9, +12.5, +5.8 ps
   * - Hold at SS, TT, FF in ``shift``
     - at least 0
     - the same as ``func``
     - +16.6, +13.7, +6.9 ps
     - +15.7, +12.3, +4.9 ps
   * - Clock-pin slew at SS, TT, FF (own check)
     - at most 60 ps
     - 72.2 ps at SS (C9's layout)
     - 72.8, 51.6, 40.5 ps (FAILED at SS)
     - 53.4, 39.4, 32.2 ps
   * - Insertion delay at SS, TT, FF
     - at most 350 ps
     - 309.2, 228.0, 185.6 ps
     - 304.2, 224.2, 181.6 ps
     - 304.4, 225.1, 181.8 ps
   * - Idle against load power at TT
     - at most 15%
     - 13.82% (1.421 and 10.283 mW)
     - 14.50% (1.498 and 10.332 mW)
     - 14.57% (1.506 and 10.333 mW)
   * - Static IR drop, VDD and VSS
     - at most 3%
     - 2.89%, 2.66%
     - 2.90%, 2.66%
     - 2.90%, 2.66%
   * - SLVT share
     - at most 35%
     - 0%
     - 0%
     - 0%
   * - Placed standard cells
     - about 50,000
     - 62,313
     - 61,895
     - 61,801
   * - Scan
     - 16 balanced chains
     - 514 to 515 flops, 8,239
     - 515 to 516 flops, 8,246
     - 515 to 516 flops, 8,246
   * - Wire length
     -
     - 440,781 um
     - 448,225 um
     - 447,887 um
   * - Standard-cell area (sign-off)
     -
     - 8,219.6 um2
     - 8,227.4 um2
     - 8,221.3 um2

The repairs add seven registers (``rep_l0_last_q``, ``rep_l0_entry_q``,
``early_q`` and ``early_error_q``). Idle power rose by 85 uW against 1.1, and
has not been split by cell class.

``signoff run signoff/emb_slice_12.toml --release -j 6`` on F2's build in
the same clone, after the make, read ``SIGNOFF PASS emb_slice_12: 29 passed;
not applicable: lock, frozen, antenna, rebuilt, levels`` in 1,537 s. Its
record check found F2's 18 figures in runs/signoff.csv, each within its
bound.

Not run
-------

- The bench runs at LANES = 4 alone. The flush race needs the step to be
  granted one cycle before a last replay, and at LANES = 4 the bench reaches
  that case at one of its 31 distances. The testbench cannot be built at
  LANES = 8.
- tb/unit/ahb_tb.sv, a unit bench of the AHB slave written before ECO 1, is
  not referenced by make and was not run on release 1.1's or 1.2's slave.
