Release run from an empty build folder
======================================

Run C7 is ``make signoff THREADS=8`` in a clean clone of commit 615c817 with
an empty build folder: every stage to GDS, the hand-off views, the
gate-level activity, the whole sign-off run and the project's own checks in
one command. Its RTL is that of 5252103, and its flow, constraints and
sign-off configuration equal those of 15a293a: the commits between them
change only documents, runs/signoff.csv and the pictures. It is the run that
C6 could not give, since C6's only run from an empty folder was at 4158c28,
before the order of ``make signoff`` was fixed (route_c6.rst, Sign-off).

The command started at 12:09 and ended at 16:26 on this machine (15 cores at
2.0 GHz, 47 GB), with exit status 0.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Outcome
   * - synthesis
     - 153
     -
   * - floorplan, taps, grid, scan swap
     - 90
     -
   * - global placement, scan stitching, legalization
     - 614
     -
   * - clock tree, shift-mode hold, hold at FF
     - 769
     -
   * - global route
     - 925
     -
   * - detailed route
     - 4,721
     - 14,650, 2,104, 1,273, 21, 1, 1 and 0 violations after its seven passes
   * - post-route ECO round
     - 4,653
     - 3 slew and 5 hold buffers, 8 cells added, 18 nets changed; 14,844, 2,112, 1,317, 18, 3, 3 and 0 violations after seven passes; peak memory 27.3 GB
   * - final, GDS, picture
     - 160
     -
   * - views (LEF, Liberty at SS, TT and FF, SDC of both modes)
     - 356
     -

The ECO round's log equals C6's line by line except for its stage time. The
final DEF and netlist are byte for byte those of C6, and so are the LEF and
the SS Liberty model. The GDS differs only in the date stamps of its library
and of its 172 structures (record types BGNLIB and BGNSTR), read by a short
walk over the stream's records.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 379 s
   PASS  routing      6 of 6 items passed, 989 s
   PASS  drc          3 of 3 items passed, 1400 s
   PASS  lvs          7 of 7 items passed, 389 s
   PASS  faults       8 of 8 items passed, 252 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS emb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: ... wire_length_um=4.4065e+05 power_mw=42.362 period_ns=1.176 setup_slack_ns=0.03156 hold_slack_ns=0.008404 ...

Its figures are C6's: setup +31.6 ps (func, SS), hold +8.4 ps (FF), the
same wire length and power. runs/signoff.csv, renewed by ``--record`` on C6,
therefore stands and was not written again.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS: 16 of 16 chains, 514 to 515 flops, 8239 scan flops, 3 lockups, pattern 579 bits
   RESET X PASS: six control outputs known for 445.9 ns after the release (379 clk cycles), 0 unknown events
   slvt share: pass, 0.0% of the cells are SLVT, limit 35.0%
   insertion delay core_clk SS: 8171 sinks, latest 309.2 ps at misses/m0_ce_q$_SDFF_PP0_/CLK, earliest 214.7 ps at rows/maximum/held_exp[1]$_SDFF_PN0_/CLK, mean 274.7 ps, limit 350.0 ps
   idle to load 13.80%, limit 15.0%
   check_floorplan: all checks passed
   liberty SS: 496 output arcs, largest difference 0.83 ps, latest wb_data[115] rise 657.7 ps routed, 657.4 ps in the model
   liberty FF: 496 output arcs, largest difference 0.81 ps, latest wb_data[15] rise 385.8 ps routed, 385.5 ps in the model
   pass: sdc-shift

Every check of ``make views-check`` passed (LEF size, pins, supplies and
obstructions; Liberty at SS, TT and FF; SPEF; SDC of both modes).

Release run
-----------

``signoff run signoff/emb_slice.toml -j 8 --release`` on C7's build, in the
same clone of 615c817, from 16:26 to 16:54:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1387 s
   PASS  faults       8 of 8 items passed, 270 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS emb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report reads verdict PASS with release true.

Not run
-------

No second round of the ECO stage ran on C7's output; on C6, whose layout is
the same, it found nothing to fix (route_c6.rst). CI (.ci/run) ran on a clean clone of
615c817 alongside C7; every check in its log passed and make reported no
error. The open items of the README stand as they
were on C6.
