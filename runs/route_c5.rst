Macro gap, clock slot, useful skew and resistance-aware layers
==============================================================

Run C5 took the RTL of 5252103 from an empty build folder through the flow of
6cb668d. It answers the open items of C4: the
routing fault at rows/h3.memory, the two M5 faults at the ``clk`` pin, the
thin setup and hold margins, the nearly empty upper layers, and the missing
post-route ECO stage. The outline is the frozen one (die 221.832 x 166.590
um), which the limits now hold as a goal.

Floorplan
---------

**Macro gap.** M0 sat directly on H3. Its ``rd_out[0]`` pin lies on M4 from
0.048 to 0.072 um above M0's lower edge, and H3's M4 obstruction ends at that
edge, so the router could reach the pin only inside spacing of the
obstruction (C3 and C4 kept that one fault). Neighbouring macros now stand at
least a halo and four M4 tracks apart (2.0 + 4 x 0.048 = 2.19 um), placed at
4.32 um, the next step of the 2.16 um grid on which rows and M4 tracks both
repeat. H1 and H2, back to back, keep the same gap, and each lane channel
narrowed from 43.3 to 41.2 um. The floorplan check fails on two macros closer
than 2.19 um:

.. code-block:: text

   floorplan: H1 rows/h1.memory R0 at 75.506 0.816
   floorplan: H2 rows/h2.memory MY at 113.076 0.816
   floorplan: M0 misses/m0.memory R0 at 187.502 89.136
   macro gap: 7 macros, least gap 2.192 um
   pass: macro-gap

**Clock slot.** ``clk`` sat at the middle of the north edge inside the span
of the ``miss_*`` group, and C4's router kept two M5 spacing faults between
the clock wire and ``miss_data[100]`` and ``[101]``. ``clk`` now has a slot
of its own at 110.9 um with a 3 um keep-out (an exclusion for the pin
placer), and the miss group lies from 113.9 to 143.9 um. The floorplan check
fails on a pin inside another group's span or inside the keep-out.

Clock tree
----------

On the new placement the builder's tree reached 353 ps (SS, placement
parasitics) before the trim, and after C4's four trim passes the latest
register stayed at 349.8 ps. The latest registers were the stream skid
registers behind their clock gate: the gate's subtree root, a BUFx12f at
83.9 um, drove 16 leaf buffers spread from 1 to 165 um with no buffer
between, because the builder buffers a branch only every 80 um.

.. code-block:: text

     clkbuf_4_15__f_stream\/skid\[1\].gate.gclk  BUFx12f  162.5 117.6  fanout 13  351.2
     clkbuf_0_stream\/skid\[1\].gate.gclk        BUFx12f   83.9 105.7  fanout 17  256.6
     stream/skid\[1\].gate.gate_cell             ICGx1     90.4 111.1  fanout  2  216.4

Three trees were built from the same placement (builder and trim only, no
repair):

.. list-table::
   :header-rows: 1

   * - Buffer distance
     - Before the trim (ps)
     - After trim pass 0
     - After pass 1
     - After four passes
   * - 80 um
     - 219.7 to 358.4
     - 254.4 to 351.5
     - 250.4 to 345.5
     - 250.4 to 349.8
   * - 60 um
     - 220.4 to 353.3
     - 246.7 to 330.0
     - 251.8 to 334.4
     - 256.2 to 336.3
   * - 40 um
     - 245.4 to 352.8
     - 270.6 to 337.8
     - 272.3 to 338.2
     - 257.5 to 340.4

Every later pass moved loads onto the nets above their delay buffers, which
loaded those nets and made the latest register later again. The flow now
builds with buffers every 60 um and trims in one pass. A version that undid a
pass which made the latest register later, and removed emptied delay buffers
only after the passes, read 372.6 ps after pass 0 on the same tree and was
dropped.

**Useful skew.** With that tree, setup after the tree's repair was -25.5 ps
(TNS -66.5 ps), against -1.9 ps in C4. The failing paths ran from the lane
groups' add registers, which the builder had padded behind four delay
buffers, to the stage registers:

.. code-block:: text

     2   10.9   18.9   31.2  133.2 ^ delaybuf_33_core_clk/Y (BUFx12f_ASAP7_75t_L)
     1    2.9    9.2   21.8  155.0 ^ delaybuf_31_core_clk/Y (BUFx12f_ASAP7_75t_L)
     4    8.5   15.4   20.4  175.4 ^ delaybuf_32_core_clk/Y (BUFx12f_ASAP7_75t_L)
     2    6.8   13.5   22.5  197.9 ^ delaybuf_30_core_clk/Y (BUFx12f_ASAP7_75t_L)
     ...                          312.8 ^ rows/group_a/add_phase[0]$_DFF_P_/CLK (launch)
     ...                         1416.3 ^ rows/group_a/lanes[1].unit/stage_small[25]$_DFF_P_/CLK (capture, 240.3 ps)
                                  -31.1   slack (VIOLATED)   (after global route, without the fix)

A load of a delay buffer now moves ahead of it where its registers launch a
failing path and the worse of their launch and capture slacks gains at least
5 ps. Three passes moved 16 loads, and the latest register went from 330.0 to
331.1 ps:

.. code-block:: text

   cts: clkbuf_leaf_22_clk ahead of delaybuf_30_core_clk, launch -50.4 and capture 510.3 ps before
   cts: clkbuf_leaf_22_clk ahead of delaybuf_32_core_clk, launch -4.2 and capture 469.6 ps before
   cts: 16 loads moved ahead for setup, registers from 230.8 to 331.1 ps

Global route
------------

C4 left M5 to M7 nearly empty. The layer assignment keeps a net on the
lowest layers that have room, to save vias, and M2 to M4 have two to four
times the resistance of M6 and M7 (46.2, 36.3 and 20.3 against 11.9 and
12.5 ohm/um in the platform's RC). Three global routes of the first C5 tree
(80 um, four passes), each stopped before repair, compared the settings:

.. list-table::
   :header-rows: 1

   * - Probe
     - WNS, TNS before repair (ps)
     - Wire length (um)
     - Long nets on M6 and M7
     - Leaf clock guides on M5 to M7
   * - C4's settings
     - -272.0, -205,201.9
     - 559,062
     - 43.9%
     - 4.9%
   * - ``-resistance_aware``
     - -40.6, -1,579.7
     - 552,261
     - 37.9%
     - 37.2%
   * - ``-resistance_aware``, M2 to M4 adjustments 0.6, 0.5, 0.3
     - -40.4, -1,798.1
     - 564,007
     - 35.4%
     - 38.0%

Long nets are signal nets whose pins span more than 100 um (95 nets), and the
shares are of guide length (scripts/layer_use.tcl). Without it the worst path
ran through two buffers of about 194 ps each on long M2 and M3 wires of the
tag loop. The router gives the clock layers only to clock nets that feed no
register clock pin, and no net can have a layer range of its own: a trial
that raised the lowest signal layer to M4 inside an incremental route and
rerouted 20 nets left all of them on M1 to M3. The resistance-aware
assignment takes the critical leaf nets up as well. The flow uses it with
C4's adjustments.

Figures
-------

Setup at SS in ``func``; placement parasitics after the tree, global-route
parasitics after global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - C4, after the tree
     - C5, after the tree
     - C4, global route
     - C5, global route
   * - WNS, TNS before repair (ps)
     - -98.9, -2,118.4
     - -71.4, -2,280.2
     - -113.2, -84,666.5
     - -37.9, -930.5
   * - WNS, TNS after repair (ps)
     - -1.9, -3.5
     - +9.1, 0
     - -20.4, -48.3
     - +10.0, 0
   * - Hold at SS and FF, worst (ps)
     - +5.3, +6.2
     - +19.7, +8.5
     - +11.0, -2.9
     - +28.6, +14.0
   * - Hold buffers
     - 7,568, then 797 and 1
     - 9,258, then 1,090 (shift, FF alone) and 1 (func, FF alone)
     - 1,133 more
     - 276 more
   * - Latest register at SS, placement estimate (ps)
     - 336.3
     - 331.1
     -
     -
   * - Overflow, wire length
     - none
     - none
     - 0, 544,927 um
     - 0, 547,198 um

The hold margin is 14 ps (10 in C4) and the setup margin 10 ps at placement,
after the tree and at global route (0 in C4). At global route M5 carries
7.6% of its capacity, M6 12.5% and M7 2.3% (C4: 8.5%, 9.8%, 0.2%); by guide
length, 44% of the long nets lie on M6 and 37% of the leaf clock nets on M5
to M7.

Detailed route
--------------

Seven passes on 14 threads took 33 minutes and ended clean, with no antenna
violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14650.
   [INFO DRT-0199]   Number of violations = 2104.
   [INFO DRT-0199]   Number of violations = 1273.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Post-route ECO
--------------

The ECO stage (flow/eco.tcl) reads the routed database, extracts it, repairs
slew, setup and hold on the extracted parasitics, locks every cell that kept
its master so that legalization moves only new and resized cells, removes the
wires of every net whose pins, masters or places changed, and updates the
guides of those nets by incremental global routing. On C5's routed layout
the repair found three slew violations (10% margin) and one hold endpoint
under 5 ps at FF, and added four buffers, which changed ten nets:

.. code-block:: text

   worst slack max 29.8   (extracted, SS)
   hold slow: worst 23.7
   hold fast: worst 0.4   (both corners loaded)
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 4 cells added, 0 resized, 10 nets changed

Routing only what changed failed three ways, and the cause of each was
found in the router's input:

.. list-table::
   :header-rows: 1

   * - Trial
     - Router
     - Cause
   * - Guides of every net kept (as in C2 and C3)
     - 0 violations through 20% of the first pass, 758,618 at 30%, 1,656,739
       at 80%; stopped
     - The router reads all 612,153 guides and routes every net that has
       guides again, over its own wires, which it also reads.
   * - Guides kept on the ten changed nets only, on a copy (ten two-pin nets
       unrouted)
     - 445 violations after the first pass, still 445 at 80% of the
       second; stopped
     - The router reads faults in the reloaded routing that it cannot mend,
       because their nets have no guides. ``check_drc`` on the routed
       database, read alone, reports 787 (526 EOL keep-out, 124 metal
       spacing, 60 end-of-line spacing, 57 corner spacing, 20 minimum
       width), where the router had ended with none.
   * - As above, with the nets of every fault that ``check_drc`` reports
       unrouted too
     - In the ECO session ``check_drc`` reported 80,003 faults (capped at
       10,000 a type) and 16,029 nets; stopped
     - In a session that has extracted and repaired the layout the check
       reads many more faults than on the database alone.

The stage therefore removes every signal wire once anything changed and
routes the whole layout again from the updated guides (15,024, 2,077, 1,349,
23 and 0 violations in five passes, 35 minutes for the stage). After it the
flow's extracted figures were setup +29.9 ps and hold +25.0 ps (SS) and
+6.5 ps (FF). A second round on its output found nothing to fix, changed no
net, did not route and read the same figures:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 0 cells added, 0 resized, 0 nets changed
   hold slow: worst 25.0
   hold fast: worst 6.5

The rerouted layout failed sign-off, although the router had ended with no
violation. Its routing check read 25,000 faults (19,702 M2 minimum area,
3,543 M3 and 1,153 M4 corner spacing and more), the DRC deck 1,828 (M3.S.6
1,546, M2.S.6 276, M4.S.2 6), and LVS found 13 M2 wire ends of the database
missing from the GDS, at wires that the router ended with a 3 nm segment and
an explicit zero extension. Timing, clocks, electrical, IR drop and the rest
passed. The same checks passed on the layout of the first detailed route
(routing, DRC and LVS run alone on it), so the ECO round is left out of the
chain: make eco still runs it, and the final stage reads the first detailed
route. Why the router's second run in the ECO session leaves faults that it
does not report was not found.

Sign-off
--------

The whole sign-off run of the layout of the first detailed route, with
``--record`` and an empty pending list:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 171 s
   PASS  lvs          7 of 7 items passed, 252 s
   PASS  clocks       13 of 13 items passed, 446 s
   PASS  ir           2 of 2 items passed, 564 s
   PASS  routing      6 of 6 items passed, 644 s
   PASS  drc          3 of 3 items passed, 668 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 187 s
   SIGNOFF PASS emb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Check
     - C4
     - C5
   * - setup, SS (func)
     - +1.4 ps
     - +29.8 ps
   * - hold, SS, TT and FF (func and shift alike)
     - +5.8, +3.0, +3.3 ps
     - +23.7, +15.1, +0.4 ps
   * - clock slew, worst
     - 51.4 ps
     - 26.8 ps
   * - routing, DRC, LVS
     - one M4 spacing fault
     - clean
   * - IR drop, worst rail
     - 2.90%
     - 2.89% (20.3 mV)
   * - wire length on M5, M6, M7 (um)
     - not read
     - 34,723, 47,278, 10,333 of 440,703

The flow's own extraction after fill read setup +29.8 ps and hold +23.7 ps
(SS) and +0.4 ps (FF, both corners loaded), in line with sign-off. The hold
margin of 14 ps after the tree and at global route left 0.4 ps at FF on the
routed layout, under the project's aim of 5 ps. The ECO round that repaired
that endpoint is the one whose layout failed sign-off (above).

The own checks on the final layout:

.. code-block:: text

   SCAN SHIFT PASS: 16 of 16 chains, 514 to 515 flops, 8239 scan flops, 3 lockups, pattern 579 bits
   RESET X PASS: six control outputs known for 445.9 ns after the release (379 clk cycles), 0 unknown events
   slvt share: pass, 0.0% of the cells are SLVT, limit 35.0%
   insertion delay core_clk SS: 8171 sinks, latest 308.8 ps at misses/m0_ce_q$_SDFF_PP0_/CLK, earliest 214.9 ps at rows/maximum/held_exp[1]$_SDFF_PN0_/CLK, mean 274.9 ps, limit 350.0 ps
   insertion delay core_clk TT: 8171 sinks, latest 227.6 ps at misses/m0_ce_q$_SDFF_PP0_/CLK, earliest 158.7 ps at rows/maximum/held_exp[1]$_SDFF_PN0_/CLK, mean 203.9 ps, limit 350.0 ps
   idle to load 13.80%, limit 15.0%
   power ratio: pass
   check_floorplan: all checks passed

The read-back of the hand-off views (``make views-check``) passed the LEF,
the SPEF and both SDC views, and failed the Liberty models: the rising
clock-to-output arcs came out up to 19.1 ps (SS) and 11.9 ps (TT) later than
the routed timing, against a tolerance of 3 ps, while the 782 setup arcs
matched within 0.01 ps. The check compares with the routed timing without
derates. With the constraints' 5% derates the same arcs read later than the
models (``fill_ready`` rising at SS: 499.9 ps without derates, 524.9 ps with
them, 517.5 ps in the model at the check's 5 fF load and the pin's own
1.0 fF), so the models carry part of the derate on these arcs. The cause was
not found.

Not run
-------

C5 ran stage by stage from an empty build folder, not as one ``make signoff``.
The tree stage's database came from a run of the same committed script on the
same placed database in a scratch folder, and the final stage ran again after
the ECO round was taken out of the chain. ``signoff run --release`` was not
run.
