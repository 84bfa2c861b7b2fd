ECO 1: ERROR on unmapped AHB offsets
====================================

Release 1.1 is release 1.0 with one functional change: an AHB-Lite transfer
to a word offset that the register map does not list at the built ``LANES``
completes with the two-cycle ERROR response and has no effect
(Gasherbrum-EMB interface, Mapped and unmapped offsets). The change was made
as a functional ECO on the routed database of release 1.0. The released RTL,
testbench, constraints and flow stay as they are. eco/rtl.patch and
eco/tb.patch are applied by make to copies under build/eco/src, and the ECO's
stages (eco/) run on build/flow/6_final.odb after the release chain.

Runs E1 and E2 below were made in the development checkout on the build of
run C7 (runs/release_c7.rst), whose release stages make found up to date by
the hashes of their inputs. Run E3 built release 1.0 and the ECO with
``make signoff`` in a clean checkout from an empty build folder, in two
invocations, and repeated E2's layout to the byte. Run E4 (at the end) did
the same in one invocation, with both sign-off runs inside it.

RTL change
----------

The AHB slave decodes the mapped word offsets from ``haddr[11:2]`` at the
built ``LANES`` (546 of 1,024 words at ``LANES`` = 4) and adds the result to
the condition under which a transfer is served. An unmapped transfer then
takes the existing ERROR path: no address is loaded into the bridge and no
request is raised. ``ahb_slave`` gains the parameter ``LANES``, which the top
passes down.

Netlist patch
-------------

The patched RTL is synthesized by the release's synthesis script
(build/eco/synth, 199 s). eco/netlist_patch.py compares it with the routed
netlist of 1.0. Each register output, clock-gate output, macro output and
input port is a free input, and each register, clock-gate and macro input and
each output port is an endpoint (18,833 compared, the scan outputs left out).
A miter of the two netlists, fraiged and with each remaining output settled
by SAT in ABC, found four endpoints that differ:

.. code-block:: text

   netlist patch: miter of 18833 endpoints, 4 left after fraiging, 4 differ
     changed ahb.error_q$_SDFFE_PP0P_/D, in 1 patterns
     changed ahb.state_q\[2\]$_DFF_P_/D, in 2 patterns
     changed ahb.state_q\[3\]$_DFF_P_/D, in 2 patterns
     changed bridge.addr_hold_gate.gate_cell/ENA, in 2 patterns

The pattern counts are from a random simulation of 32,768 patterns, which
the script uses only to find nets of the routed netlist that can be reused.
An earlier run of it with uniform patterns missed ``error_q`` altogether,
which is why the change itself comes from the miter (design review, U4).

The reference's cone in front of each changed endpoint is copied, and cut
wherever a net of the routed netlist carries the same values (30 nets
reused). The patched netlist is then proved equal to the reference at every
endpoint by the same miter before any edit:

.. code-block:: text

   netlist patch: the patched netlist equals the reference at all 18833 endpoints (miter, SAT)
   netlist patch: 18849 endpoints compared over 32768 patterns, 4 changed, 32 cells to add, 30 nets reused

Cells added, named ``eco1_cell0`` to ``eco1_cell31``: four OR2x2, four AND2x2,
four OA21x2, three INVx1, three OR4x1, three OR3x1, two NAND2x1 and one each of
AO32x1, NOR2x1, AO22x1, AO31x2, OA31x2, OA211x2, AOI21x1, AOI211x1 and AO21x1
(build/eco/flow/eco_patch.json gives each cell's master, the reference cell
that it copies and its nets).

Cells removed, because the patch left their outputs without loads: ``_0973_``
(OR4x1), ``_0974_`` (OR3x1), ``_0975_`` (INVx1), ``_0976_`` (AND3x1),
``_0979_`` (AO21x1), ``_0980_`` (AND2x2), ``_0981_`` (AO21x1), ``_0982_``
(AO32x1), ``_0984_`` (AND2x2), ``_0985_`` (OR4x1), ``_0986_`` (OA211x2),
``_1014_`` (AND3x1) and ``_1015_`` (AO21x1). They drove only the old
next-state logic of the four endpoints, and they are the entries of the
frozen table's ``except`` list.

Placement
---------

Each new cell starts at the mean of the cells that it connects to, and the
fillers in a box around them, with 3 um of margin, are removed (1,163). With
every start cell locked, the legalizer placed the 32 cells (largest move
4.1 um), and the gaps were filled again (1,087 fillers). The cells lie between
x = 1.2 and 5.6 um and y = 136.6 and 143.4 um, beside the AHB slave's
registers at the west pins.

.. code-block:: text

   eco edit: 32 cells added, 13 removed, 0 start cells moved, 65 nets changed

Routing
-------

The 65 nets whose pins changed (32 new nets, the reused nets that gained
loads and the nets that lost a load) lose their wires. The router then works
on a copy read from the DEF:

- Away from the change, every other net is held as special wiring, its shapes
  turned into rectangles and vias of the same geometry, so that the router
  takes it as fixed. On the edited database itself, the router's first pass
  had reached 10% after 4.5 minutes, since it works over the whole die.
- Within 3 um of the cells on changed nets, the nets without a non-default
  rule stay routed nets of their own, without guides, so that the router
  checks every rule against them. The first try of run E1 held these as
  special wiring too, and the router then checked no corner spacing against
  them (see Sign-off).
- A net beside the change that the router still alters is held as special
  wiring in the next try. In E2 the first try altered one (``net12921``, a
  patch added to a via far from the change), and the second altered none.

Only the changed nets' wiring is then written into the edited database by
wire-encoder commands, so that the database keeps its module hierarchy, and a
comparison of the DEF of the written database with the edit's and the
router's proves that every net is as it should be:

.. code-block:: text

   hold: 63092 nets held as special wiring (1222918 shapes), 463 nets near the change kept as routed nets, 65 nets to route
   eco route: 0 faults on changed nets, 12 between unchanged nets
   touched: the router altered 0 nets beside the change
   compare: 463 of 463 nets that the router saw as routed nets beside the change are as they were
   compare: 65 of 65 changed nets carry the router's wiring, 63555 of 63555 other nets are as edited

The router's passes read 52, 12, 12, 12, 12 and 12 violations in each try.
None of them lies on a changed net. The 12 are pairs of unchanged nets, where
one of them is held as special wiring in the copy. The release's router and
sign-off did not count them on the same wiring. The stage stops on any
fault on a changed net.

The whole stage took 852 s, both tries included, against 4,653 s for the
release's ECO round, which reroutes the whole layout.

Sign-off
--------

Run E1 (the first route, with every unchanged net held as special wiring):

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 1970 s
           fail rules/Corner_Spacing/M2: 5 ...: _0406_ and net8705 at 4.314 140.769 um, eco1_net19 and net12233 at 3.949 140.805 um, ...
           fail rules/Corner_Spacing/M3: 6 ...: _0021_ and bridge.rdata_capture_gate.en at 4.311 138.845 um, ...
   FAIL  drc          3 of 5 items passed, 2149 s
           fail rule/M2.S.6: 5 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   SIGNOFF FAIL emb_slice_eco1 (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, record

Each of the 11 faults lies between a changed net and an unchanged one, within
the change. Every other check passed on E1, frozen, goals, equivalence and
both fault entries among them. A try that grew the held metal on M2 and M3 by
the 2 nm between the corner rule and the spacing left 64 faults after ten
passes, because pins on changed nets lie at the spacing from held wires, and
was dropped.

Run E2 (the route above, by the ECO stages of commit 9ff7082, which E3 ran
unchanged), ``signoff run signoff/emb_slice_eco1.toml -j 8 --record``, 00:27
to 01:06:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed, 522 s
   PASS  routing      6 of 6 items passed, 1924 s
   PASS  drc          3 of 3 items passed, 2052 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 178 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS emb_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check's figures are the ECO's goals exactly: 32 cells added, 13
removed, 0 resized, 0 moved and 78 nets rerouted (the 65 changed nets and the
13 nets of the removed cells). Its ports, pins, pin order, outline, clock
tree and placement items passed, the removed cells being listed. The two
fault entries plant a patch with one added cell of another function (the
proof then fails at all four endpoints) and a moved wire on a net outside the
change (the route comparison fails).

The changed endpoints themselves have +1,037.7 ps of setup (SS, from
``haddr[6]`` through five new cells to the address-hold gate) and at least
+25.4 ps of hold (FF), from the final stage's reports.

Own checks
----------

``make eco1-checks`` on the same build, every check on the ECO layout:

.. code-block:: text

   SCAN SHIFT PASS: 16 of 16 chains, 514 to 515 flops, 8239 scan flops, 3 lockups, pattern 579 bits
   RESET X PASS: six control outputs known for 445.9 ns after the release (379 clk cycles), 0 unknown events
   slvt share: pass, 0.0% of the cells are SLVT, limit 35.0%
   insertion delay core_clk SS: 8171 sinks, latest 309.2 ps at misses/m0_ce_q$_SDFF_PP0_/CLK, ...
   idle to load 13.82%, limit 15.0%
   pass: utilization (the release's floorplan database), macros, macro-gap, keep-out, pins, layers, scan
   pass: lef-size, lef-pins, lef-supply, lef-obstructions, liberty-SS, liberty-TT, liberty-FF, spef, sdc-func, sdc-shift

The gate-level activity of the power ratio comes from the patched bench's
``workload`` and ``idle`` runs on the ECO's final netlist (E1's, whose
netlist E2 left unchanged, so make kept it by its hash).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (C7)
     - 1.1 (E2)
   * - Setup, SS, func and shift (ps)
     - +31.6, +819.7
     - +31.6, +819.7
   * - Hold at SS, TT, FF in both modes (ps)
     - +25.2, +16.4, +8.4
     - +25.2, +16.4, +8.4
   * - Insertion delay at SS, TT, FF (ps)
     - 309.2, 228.0, 185.6
     - 309.2, 228.0, 185.6
   * - Power, sign-off workload (mW)
     - 42.362
     - 42.365
   * - Standard-cell power, idle and load at TT (mW)
     - 1.418, 10.279
     - 1.421, 10.283
   * - Idle-to-load ratio
     - 13.80%
     - 13.82%
   * - IR drop, VDD and VSS
     - 2.89% (20.3 mV), 2.66%
     - 2.89% (20.3 mV), 2.66%
   * - Clock-pin slew at TT (ps)
     - 27.0
     - 27.0
   * - Placed cells, cell area
     - 62,294, 8,217.5 um2
     - 62,313, 8,219.5 um2
   * - Wire length, vias
     - 440,650 um, 630,104
     - 440,781 um, 630,431

Views
-----

``make eco1`` wrote the views of 1.1 in build/eco/views (LEF 27 s, Liberty
at SS, TT and FF 140, 151 and 154 s, SDC 92 and 87 s on E2, beside the
sign-off run). The LEF equals 1.0's byte for byte, and so do the SDC of both
modes. The Liberty models differ in the area (21,287.4 against 21,285.3 um2)
and in the capacitance and arcs of the AHB inputs. The views check read
every one back (above).

Run E3: ``make signoff`` from an empty build folder
---------------------------------------------------

A clean clone of commit ba9d5d0, with an empty build folder, ran
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS="--release --record"``
from 02:15. In that commit ``make signoff`` builds the release chain, and
once the release's final database exists it runs two branches side by side
(``make -j 2``): the release's GDS, views, activity, sign-off run and own
checks, and the ECO's stages, views, activity, sign-off run and own checks.
The ECO's reference synthesis ran beside the release's first stages. The
release part of the run is called C8.

The first invocation built the release chain to its final database, its GDS
and its views, and then stopped on two faults of the make rules that E2's
build had hidden:

- The ECO's first stamp is written in build/eco/flow, which nothing had made
  on an empty build folder (``cannot create build/eco/flow/eco_patch.hash.new:
  Directory nonexistent``).
- The four activity files were one rule with four targets, so ``make -j 2``
  ran the gate-level bench four times side by side, and the runs spoiled each
  other's stamps and objects (``mv: cannot stat 'build/flow/5_3_eco.hash.new'``,
  ``ld: ... file format not recognized``).

Commit 34cd92b fixes both (the rule makes the ECO folder; the activity
files are a group target). The clone was brought to that commit, the
activity folder of the failed benches removed, and ``make signoff`` run
again with the same settings in the same build folder from 06:10. It found
every release stage up to date by the hashes of its inputs and rebuilt
none. Its two sign-off runs stopped after one second:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since the tool takes ``--release`` and ``--record`` only in separate runs.
Every other part ran and passed, and the target failed on those two runs
(2,807 s). The two sign-off runs were then made by hand on the same build
with ``--release`` alone (below). runs/signoff.csv needed no new record:
both release runs passed their record check against it.

Stage times on this machine, with 8 threads (the first invocation shared
the machine with two CI runs and the mutant proofs, so its placement,
clock-tree and global-route stages took 20% to 50% longer than on C7):

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - Release chain, synthesis to final database (C8)
     - 13,000 s (detailed route 4,677 s, post-route ECO round 4,516 s)
   * - Release GDS and picture, views
     - 65 s, 565 s
   * - ECO reference synthesis and flattening (beside the release chain)
     - 259 s and 13 s
   * - ECO netlist patch, edit, route, final
     - 123 s, 86 s, 587 s, 129 s
   * - ECO GDS and picture, views
     - 42 s, 522 s
   * - First invocation (to the two faults above)
     - 14,045 s (3 h 54 min)
   * - Second invocation (activity, ECO stages, own checks of both layouts)
     - 2,807 s (47 min); release own checks 602 s, ECO own checks 700 s
   * - ``signoff run signoff/emb_slice.toml --release -j 6``
     - 2,400 s, beside the ECO's own checks and sign-off run
   * - ``signoff run signoff/emb_slice_eco1.toml --release -j 6``
     - 2,050 s, beside the release's sign-off run

C8 equals C7 byte for byte in the final DEF and netlist, and in the LEF,
the Liberty models and the SDC of the views. E3 equals E2 byte for byte in
the netlist patch, the routed DEF of the copy, the final DEF and netlist,
and every view of 1.1. The SPEF files differ only in their ``*DATE`` line,
and the GDS files, compared record by record with the library and structure
dates left out, not at all.

Release sign-off run on C8's build:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 330 s
   PASS  routing      6 of 6 items passed, 1439 s
   PASS  drc          3 of 3 items passed, 2066 s
   PASS  faults       8 of 8 items passed, 239 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS emb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

ECO sign-off run on E3's build:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 491 s
   PASS  equiv        6 of 6 items passed, 493 s
   PASS  frozen       7 of 7 items passed, 510 s
   PASS  routing      6 of 6 items passed, 1382 s
   PASS  drc          3 of 3 items passed, 1822 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 117 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS emb_slice_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Both reports give the verdict PASS with the release bars applied. The
record check, which E2 did not judge since it wrote the record, compared
E3's figures with runs/signoff.csv and passed. The frozen check's figures
are E2's: 32 cells added, 13 removed, 0 resized, 0 moved, 78 nets rerouted.

Own checks of the second invocation, on both layouts (the ECO's lines):

.. code-block:: text

   SCAN SHIFT PASS: 16 of 16 chains, 514 to 515 flops, 8239 scan flops, 3 lockups, pattern 579 bits
   RESET X PASS: six control outputs known for 445.9 ns after the release (379 clk cycles), 0 unknown events
   slvt share: pass, 0.0% of the cells are SLVT, limit 35.0%
   insertion delay core_clk SS: 8171 sinks, latest 309.2 ps at misses/m0_ce_q$_SDFF_PP0_/CLK, ...
   idle to load 13.82%, limit 15.0%
   check_floorplan: all checks passed
   pass: lef-size, lef-pins, lef-supply, lef-obstructions, liberty-SS, liberty-TT, liberty-FF, spef, sdc-func, sdc-shift

The release's own checks read C7's figures: insertion delay 309.2, 228.0
and 185.6 ps, idle to load 13.80%, SLVT 0% of 62,294 cells, 16 chains
shifted intact, reset X pass, floorplan rules and views read back.

The three proofs of the surviving mutants, run again on the patched RTL by
``make eco1-proofs`` in the development checkout, passed (promote_stall
23 s, refused_promote 364 s, drain_mark 3,777 s beside the flow).

Run E4: one ``make signoff`` from an empty build folder
-------------------------------------------------------

A clean clone of commit eaa4ae5, with an empty build folder, ran
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` once, from
08:02 to 13:15, with nothing else running on the machine. The release part
of the run is called C9. The target ended without an error, and its last
lines read:

.. code-block:: text

   SIGNOFF PASS emb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: release sign-off run 2600 s
   signoff: release own checks 933 s
   SIGNOFF PASS emb_slice_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: ECO 1 sign-off run 1907 s
   signoff: ECO 1 own checks 449 s
   signoff: whole target 18777 s

Both report.json files give the verdict PASS, with ``release`` true and
tool version 1.6d. The record check passed in both (20 of 20 items), so
runs/signoff.csv holds E4's figures as they are.

Stage times (8 threads; the ECO's stages and views ran beside the
release's sign-off run, the ECO route 909 s against E3's 587 s):

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - Release synthesis (beside it, the ECO's reference synthesis 203 s
       and 14 s)
     - about 200 s
   * - Floorplan, taps, grid, scan, global placement, stitch, placement
     - 209, 17, 80, 7, 550, 8, 102 s
   * - Clock tree, shift-mode hold, hold at FF
     - 546, 51, 48 s
   * - Global route, detailed route, post-route ECO round
     - 952, 4,565, 5,718 s
   * - Final, GDS and picture, views
     - 192 s, 48 s, 467 s
   * - Release: from the start to its views
     - about 13,750 s (3 h 49 min)
   * - Release branch: sign-off run, own checks
     - 2,600 s, 933 s
   * - ECO branch: netlist patch, edit, route, final
     - 119, 72, 909, 161 s
   * - ECO branch: GDS and picture, views
     - 56 s, 562 s
   * - ECO branch: sign-off run, own checks
     - 1,907 s, 449 s
   * - Whole target
     - 18,777 s (5 h 13 min)

The route stage's line reads ``eco route: 0 faults on changed nets, 12
between unchanged nets``, as in E2 and E3. Own checks on the ECO layout:
scan shift 16 of 16 chains (514 to 515 flops, 8,239 scan flops, 3 lockups),
reset X pass, SLVT 0.0% of 62,313 cells, insertion delay 309.2, 228.0 and
185.6 ps at SS, TT and FF, idle to load 13.82% (idle 1.421 mW, load
10.283 mW), floorplan rules and every view read back. On the release
layout: the same, with 62,294 cells and 13.80% (idle 1.418 mW, load
10.279 mW).

C9 equals C7 (the development build) byte for byte in the final DEF and
netlist, the LEF, the three Liberty models, the netlist view and both SDC
files. E4 equals E2 byte for byte in the ECO's final DEF and netlist and in
every view of 1.1. The SPEF files differ only in their ``*DATE`` line, and
the GDS files of both layouts, compared record by record with the dates
left out, not at all (11,638,308 and 11,642,044 records).

Still open
----------

- The router in the copy still reports 12 faults between unchanged nets
  (Routing); sign-off's routing and DRC checks judged the layout clean.
