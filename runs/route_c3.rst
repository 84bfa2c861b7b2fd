Gated miss control, tree corrections and shift-mode hold
========================================================

Run C3 took the RTL of 5252103 (the miss control's free-running registers
behind clock gates) through the flow of 722039c. It answers the misses of C2's
sign-off run: the M5 power straps shorting the north pins, clock slew at the
stream leaves, shift-mode hold, four data slews and idle power.

Causes and fixes
----------------

**Pin shorts.** The M5 straps were extended to the die boundary, where the
north pins sit on M5, so six of them merged with pins (lvs shorts, routing
shorts and spacing, drc ``M5.AUX.3``). The M5 straps now end at the core.

**Clock slew at TT.** Eleven leaf nets of ``stream/beat0_clk``,
``stream/skid[*].gate.gclk`` and ``rows/group_a/quant_clk`` had 60 to 128 ps of
slew. Their registers sat within 12 x 9 um, but the leaf buffer stood up to
98 um away at the edge of the tag RAM T1. The builder clusters only nets of
200 sinks or more (12 of 114 nets here), and moves a leaf buffer whose spot
falls on a macro to the macro's edge:

.. code-block:: text

   clknet_4_2__leaf_stream\/beat0_clk n 8 driver 76.6 128.7 centroid 151.4 105.7 dist 97.8
   clknet_4_3__leaf_stream\/beat0_clk n 12 driver 76.6 130.3 centroid 150.3 107.2 dist 96.7

Every leaf buffer more than 10 um from its registers' centre now moves there
after the builder (97 in C3).

**Insertion delay.** On C2's routed layout 746 registers had no delay buffer
above them, and the latest of them was at 283 ps (SS, sign-off's own latency),
the long stream leaves above. Registers under three to five delay buffers
reached 314 to 332 ps, so the builder's padding overshot by up to 50 ps. A
derate of 0.7 for the builder's delay buffers changed nothing (55 inserted
with and without it). After the builder, a load of a delay buffer now moves
ahead of the buffer wherever every register below it stays at most 5 ps
before the latest unpadded register. On C2's placement this took the latest
register from 366.0 to 346.1 ps (placement estimate, before repair).

**SRAM clocks.** With the miss control gated, the ungated register tree kept
154 sinks on one level, far from the row RAMs. The SRAM buffer hung on it put
``rows/h3.memory/clk`` at 396.2 ps, and at 410.3 ps with the buffer beside the
leaf. Each SRAM now takes two buffers beside its pin from the nearest net that
feeds clock gates (7 to 43 um away); the latest sink is then a register at
347.1 ps.

**Shift-mode hold.** The flow repaired hold in ``func`` only, where the bridge
crossings are bounded and have no hold check. A stage after the tree repairs
hold with the shift SDC and ``scan_en`` free, because a gate whose test enable
is held at 1 passes no edge in the flow's timer. It found 82 endpoints, worst
-168.1 ps at SS, and added 858 hold buffers.

**Data slews.** Two input-port nets of ``s_upd_tdata``, each into both skid
registers 100 um from the west edge, were under 320 ps at global route and up
to 327.6 ps at their four pins once extracted. repair_design at global route keeps a 10% margin.

Figures
-------

Setup at SS in ``func``; hold at SS and FF; placement parasitics after the
tree, global-route parasitics after global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - C2, after the tree
     - C3, after the tree
     - C2, global route
     - C3, global route
   * - WNS, TNS at SS before repair (ps)
     - not recorded
     - -147.4, -7,065.2
     - not recorded
     - -170.2, -66,538.5
   * - WNS, TNS at SS (ps)
     - -32.9, -368.6
     - -26.1, -277.9
     - -50.3, -1,658.8
     - -31.5, -919.3
   * - Hold at SS and FF, worst (ps)
     - +11.5, +7.5
     - +7.4, +6.2
     - +13.9, +1.8
     - +9.9, +9.1
   * - Hold buffers
     - 9,653
     - 8,186, then 858 in the shift stage
     - 509 more
     - 1,036 more
   * - Core clock latency at SS (ps)
     - 229 to 367
     - 227 to 347
     - 239 to 388
     - 227 to 431
   * - Overflow, wire length
     - none
     - none
     - 0, 546,494 um
     - 0, 547,480 um

The worst paths before repair at global route are the gated miss-control
counts, now clocked 135 ps before the entry registers that feed them:

.. code-block:: text

                64.3   18.6  431.4 ^ misses/entry[6].row[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     ...
                23.4    1.3 1472.7 ^ misses/ended_q[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                            -150.0   slack (VIOLATED)

Repair brought them back, and the worst path after global route is again the
lane's stage register behind ``stage_gate``
(``rows/group_a/lanes[1].unit/stage_small[25]``), as in C2.

Detailed route and sign-off
---------------------------

Detailed routing (six passes, 14 threads) took 77 minutes and ended with
three violations, against C2's 37, and no antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14721.
   [INFO DRT-0199]   Number of violations = 1957.
   [INFO DRT-0199]   Number of violations = 1222.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 3.
   Viol/Layer          M4     M5
   Metal Spacing        1      2
   [INFO DRT-0267] cpu time = 15:49:35, elapsed time = 01:13:27, memory = 21741.36 (MB), peak = 25736.36 (MB)

The flow's own extraction after fill read WNS -0.2 ps and hold +2.9 ps (SS)
and +1.8 ps (FF). The whole ``signoff run`` on the GDS and database:

.. list-table::
   :header-rows: 1

   * - Check
     - C2
     - C3
   * - setup, SS
     - -26.4 ps, 54 endpoints
     - -0.19 ps, 1 endpoint
   * - hold, FF
     - -8.8 ps (func), -120 ps (shift)
     - -13.2 ps (func), -14.6 ps (shift), stream inputs
   * - hold, SS and TT in shift
     - -178 ps and -139 ps, output hold -54 ps
     - met
   * - data slew, SS
     - 4 pins, 327.6 ps
     - 8 pins, 332.3 ps
   * - clock slew, TT
     - 83 pins, 128.3 ps
     - 1 pin, 67.0 ps
   * - routing
     - 32 shorts, 16 spacing, 4 router faults
     - 1 spacing fault
   * - lvs, drc
     - 2 shorts, 6 M5.AUX.3 markers
     - pass
   * - structure, crossings
     - lists missing
     - pass

The hold misses at FF are the stream's data inputs into the skid registers.
Their leaves are clocked 50 ps after the register that the input budget
refers to, since the leaf buffers now stand at their registers and the
skid tree's root net carries the long wires:

.. code-block:: text

     16   75.5443    0.0271    0.0164    0.1097 ^ clkbuf_0_stream/skid[1].gate.gclk/Y (BUFx12f_ASAP7_75t_L)
     16   13.2674    0.0156    0.0899    0.1996 ^ clkbuf_4_14__f_stream/skid[1].gate.gclk/Y (BUFx12f_ASAP7_75t_L)
                    0.0232    0.0059    0.2055 ^ stream/skid[1].data_q[72]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.0132   slack (VIOLATED)

The flow read +1.8 ps there with both corners loaded in one session. The own
checks on the final layout gave:

.. code-block:: text

   insertion delay core_clk SS: 8171 sinks, latest 373.3 ps at misses/entry[6].row[3]$_DFFE_PP_/CLK, earliest 249.0 ps at stream/skid[0].row_q[13]$_DFF_P_/CLK, mean 297.1 ps, limit 350.0 ps
   idle to load 13.96%, limit 15.0%
   slvt share: pass, 0.0% of the cells are SLVT, limit 35.0%
   scan: 16 chains of 514 to 515 flops, 8239 scan flops
   RESET X PASS: six control outputs known for 445.9 ns after the release (379 clk cycles), 0 unknown events

Idle power fell from 1.679 to 1.447 mW and load from 10.448 to 10.369 mW. The
clock tree and gates still draw 1.182 mW with no traffic.

The insertion delay rose from 358.5 to 373.3 ps although the latest sink at
the tree stage fell from 366.0 to 346.6 ps. The latest sinks are now the
miss-table entries. Their path on the routed layout (SS, early derate, as the
timer reports a capture clock) holds three delay buffers, 90 ps in all, and a
leaf stage of 58 ps:

.. code-block:: text

     2   11.4   20.0   41.0 1245.5 ^ delaybuf_55_core_clk/Y (BUFx12f_ASAP7_75t_L)
     2   21.2   30.6   24.0 1269.5 ^ delaybuf_54_core_clk/Y (BUFx12f_ASAP7_75t_L)
     5   17.2   26.9   46.6 1316.0 ^ clkbuf_2_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
     3   14.6   22.8   25.4 1341.4 ^ delaybuf_41_core_clk/Y (BUFx12f_ASAP7_75t_L)
     6   10.3   24.9   33.9 1375.3 ^ clkbuf_leaf_9_clk/Y (BUFx8_ASAP7_75t_L)
     1    1.9   26.7   24.0 1399.3 ^ misses/entry[6].gate.gate_cell/GCLK (ICGx1_ASAP7_75t_L)
     4   29.9   36.6   26.4 1425.7 ^ clkbuf_0_misses/entry[6].entry_clk/Y (BUFx12f_ASAP7_75t_L)
    16   17.8   28.6   57.8 1483.5 ^ clkbuf_2_0__f_misses/entry[6].entry_clk/Y (BUFx12f_ASAP7_75t_L)
                41.4    9.6 1493.1 ^ misses/entry[6].row[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The trim judged the padding with placement parasitics, where these entries
were not the latest sinks, and the same delay buffers also carry registers
that arrive early, so their loads stayed behind them. Nothing else was changed
to meet the cap in this run.

What was not done
-----------------

A post-route ECO stage was written (repair of slew, setup and hold on the
routed database with extracted parasitics, unchanged cells locked) and tried
on a copy of C2's routed database. Its repair estimate was +10.1 ps setup and
+5.0 ps hold at FF, but the router then re-routed every region on top of the
existing wires, 746,917 violations half-way through its first pass. With the
guides of the 62,566 untouched nets cleared, it read 7,190 guides instead of
593,127 and still reached the same count at the same speed. The stage is not
part of the flow.

A trial on C3's clock-tree database repeated the trim with global-route
parasitics, in a copy of the global-route stage (the clock nets' dont_touch
lifted for the moves, the moves inside an incremental global route). It moved
7 loads and removed 2 of 58 delay buffers, among them the leaf that feeds the
entry gates:

.. list-table::
   :header-rows: 1

   * - Global route, before repair
     - C3
     - trim repeated at global route
   * - Latest core sink at SS (ps)
     - 431.4, misses/entry[6].row[3]
     - 403.3, the same register
   * - WNS, TNS at SS (ps)
     - -170.2, -66,538.5
     - -170.2, -44,347.5

The stage then stopped in repair_design with ``[ERROR EST-0104] inconsistent
parasitics state``, so the trial is not part of the flow and was not routed.
