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

The runs below were made in the development checkout on the build of run C7
(runs/release_c7.rst), whose release stages make found up to date by the
hashes of their inputs. No run of ``make signoff`` from an empty build
folder has been made with the ECO yet.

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
which is why the change itself comes from the miter (design review, E4).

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

Run E2 (the route above, by the ECO stages of the commit that carries this
record), ``signoff run signoff/emb_slice_eco1.toml -j 8 --record``, 00:27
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

Not run
-------

- ``make signoff`` from an empty build folder, which builds 1.0 and then the
  ECO in one command. By the stage times of C7 (4 h 17 min), the ECO's
  stages on E2 (about 37 min), its sign-off run (38 min) and its own checks
  (about 25 min), it takes about 6 h on this machine.
- ``signoff run signoff/emb_slice_eco1.toml --release`` on such a build.
- The proofs of the three surviving mutants (``make proofs``) were not run
  again on the patched RTL; the survivors are those of 1.0, in files that the
  ECO does not change.
