Release 2.0 trials
==================

Trials D1 to D6 took the 2.0 placement (patched RTL, variant 2 of the flow)
through the tree stage and the two hold stages in folders of their own, by
the stage scripts with ``FLOW_VARIANT=2`` (or a copy of the variant's
settings), to judge each cause of hold repair before the whole chain ran.
D1 to D3 started from the placement without spares, D4 to D6 from the
placement with spares. Figures are on placement parasitics, before any
routing, and the SRAM figures rest on the typical-only SRAM model, so they
are estimates.

Chain order and the first windows
---------------------------------

D1 stitched the chains by clock group and added the SRAM window and the
fabric delay, with the tree stage's own hold repair off and 1.0's margin of
14 ps in the two hold stages. Before any repair the tree gave far fewer hold
misses than release 1.0's at the same point (run C9):

.. code-block:: text

   C9  hold slow: worst -81.8, tns -12713.1, 867 endpoints
       hold fast: worst -55.6, tns -27861.3, 2358 endpoints
   D1  hold slow: worst -51.1, tns -11710.1, 426 endpoints
       hold fast: worst -37.0, tns -10852.1, 838 endpoints

The shift stage then inserted 3,398 cells for 2,260 endpoints and the
functional stage 52, against 10,349 in C9's three stages. Of the 863 paths
that still failed at FF with no margin, SI endpoints were nearly gone (15 at
``stream/beat0_data_q``). Most of the rest were the fill and stream inputs
(about 470 paths into ``fills/*`` and ``stream/skid*``) and the job registers
of both lane groups, whose gate subtree had a 40 ps leaf stage at FF and
captured from ``rows/op_grad_q`` and the fill registers (354 paths).

Group window
------------

The group window moves a clock gate, or a leaf buffer of the ungated tree,
to another net of the ungated tree by the slack of the paths between its
registers and the rest of the design. It predicts each move from the
arrivals of the two nets. D2 stopped with an error at its first pass: a list
of pin names read as one pattern found no pins. D3 made 70 moves in its first
pass, each predicted to help, and 45 of them left their group worse once
timed again: with many moves in one pass onto trunk nets, the extra loads
shifted whole subtrees. D4 moved only to nets with at most 400 registers below
them and timed each move before the next, which took about 40 s a move (7
moves in 5 minutes), so it was stopped. D6 took the arrival at the pin of the
candidate net nearest the gate, kept the candidates in the lower tree, moved
at most one gate onto a net in a pass and timed the pass again. Its three
passes kept 35 of 47, 26 of 41 and 23 of 34 moves, and the tree stage took
3,093 s against 573 s without the window. Each kept move raised its own
group's least margin, setup included, but the design as a whole came out
with more hold misses than without the window, and more hold cells (next
table). The window was judged on three well-founded tries (D3, D4, D6) and
is not in the flow; its code is in commit 5cd0887. The skew between gated
branches stays as the builder, the trim and the useful-skew step leave it.

SRAM window and fabric delay
----------------------------

D5 is D1 with spares and one hold margin of 8 ps, without the group window.
Its SRAM window moved every SRAM's branch up the ungated tree in its first
pass (input hold at FF before any repair, output hold and input setup at SS):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Before (ps)
     - After the first pass (ps)
     - Advance at FF and SS (ps)
   * - M0
     - -9.9, 137.8, 800.3
     - 33.6, 70.1, 732.6
     - 52.2, 86.9
   * - H0
     - -30.9, 186.5, 640.0
     - 42.9, 91.4, 550.0
     - 72.5, 121.9
   * - H1
     - -11.4, 157.8, 657.7
     - 44.2, 63.6, 573.7
     - 65.7, 110.5
   * - H2
     - -23.7, 197.3, 674.8
     - 37.2, 74.7, 570.9
     - 84.2, 134.2
   * - H3
     - -11.4, 178.4, 608.3
     - 25.3, 115.1, 550.0
     - 58.1, 92.5
   * - T0
     - 14.7, 185.4, 721.5
     - 58.3, 120.1, 656.2
     - 71.9, 106.3
   * - T1
     - -17.7, 225.8, 767.9
     - 68.9, 91.7, 633.9
     - 90.8, 143.8

The advance grew 1.5 to 1.7 times from FF to SS, as the plan expects. The
set-state loop, from the tag RAMs to W, gained the advance at SS after the
tree stage's setup repair (slack on C9's and D5's tree-stage databases,
placement parasitics):

.. code-block:: text

   C9  tags/t0.memory setup 227.6 to tags/w_word_q[3][28]$_SDFF_PP0_/D
       tags/t1.memory setup 186.8 to tags/w_word_q[1][18]$_SDFF_PP0_/D
   D5  tags/t0.memory setup 314.7 to tags/w_word_q[3][1]$_SDFF_PP0_/D
       tags/t1.memory setup 297.0 to tags/w_word_q[2][2]$_SDFF_PP0_/D

The fabric delay added two HB4xp67 stages at ``hclk``:

.. code-block:: text

   cts: fabric delay 0 stages, core mean 311.8 ps, fabric mean 129.8 ps at SS
   cts: fabric delay 1 stages, core mean 311.8 ps, fabric mean 228.1 ps at SS
   cts: fabric delay 2 stages, core mean 311.8 ps, fabric mean 293.0 ps at SS

The bridge crossings that failed in shift fell from 430 cells in C9 to 36
paths before repair in D1.

Hold cells
----------

.. list-table::
   :header-rows: 1

   * - Trial
     - Before repair at FF and SS
     - Shift stage
     - Functional stage
     - Setup after the tree stage (ps)
   * - C9 (release 1.0)
     - 2,358 and 867 endpoints
     - 1,090 (the tree stage 9,258)
     - 1
     - +9.1
   * - D1
     - 838 and 426
     - 3,398 (2,260 endpoints, margin 14)
     - 52
     - +8.3
   * - D5
     - 519 and 276
     - 1,630 (1,178 endpoints, margin 8)
     - 54 (44 endpoints)
     - +10.9
   * - D6
     - 716 and 353
     - 2,016 (1,221 endpoints, margin 8)
     - 83 (43 endpoints)
     - +6.2

D5's settings went into the whole chain (run D7), which repeated D5's tree
and hold stages exactly.

Insertion delay
---------------

After D5's tree stage the latest core register arrived at 350.5 ps at SS on
placement parasitics (``spare_40_flop``), against 331.1 ps at the same point
of C9, which ended at 309.2 ps once routed and extracted. The SRAM window
hangs each SRAM's first branch buffer on a net up to 60 um away, and where
that net is a trunk net the added wire loads the whole subtree below it.
Trial D8 put that buffer at the tapped net's pin nearest the SRAM when that
pin lies more than 10 um away; the latest register then arrived at 344.3 ps
and the core mean fell from 311.8 to 305.9 ps. D9 added BUFx12f branch
buffers to D8, since the clock-pin slew check read T0's and T1's clock pins
(two 25 fF pins on one BUFx8) at 68.4 and 67.1 ps at SS on D7's tree stage
and at 72.2 ps on C9's routed layout. In D9 the worst clock pin at SS was a
spare flip-flop at 55.4 ps, the latest register 340.3 ps and the core mean
305.4 ps, all on placement parasitics (the check's script with the
placement estimate in place of the SPEF). D10 gave each spare clock gate at
most 5 flip-flops (20 gates): the builder then put 79 delay buffers in the
tree against 61, and the latest register arrived at 353.6 ps, so the gates
stay at 10 flip-flops. D8 and D9 went into the flow after D7, with the
group window's code taken out of the tree stage.

Chain steps
-----------

Run D7's routed database showed its SI nets twice as long as C9's (run record
release2_d7). Trial D11 stitched D7's global placement again with each group
walked from the flip-flop nearest the end of the group before, each step to
the nearest flip-flop left, instead of along rows of 4.32 um. Step length is
the Manhattan distance from each QN to the next SI, over the flip-flop to
flip-flop steps of the stitched database:

.. list-table::
   :header-rows: 1

   * - Stitch
     - Steps
     - Between clock groups
     - Step length (um)
   * - C9, strips
     - 8,220
     - 4,502
     - 21,456
   * - D7, groups along rows
     - 8,306
     - 125
     - 59,837
   * - D11, groups by nearest flip-flop
     - 8,306
     - 125
     - 28,722

The stitch without a variant still writes C9's 3_2_stitch.odb byte for byte.
D11's order is in the flow from the commit that records it; D7 predates it.

Trial D12 took the flow after D7 (D11's chain order, D8 and D9's SRAM
branches) from D7's global placement through the hold stages: 1,740 cells in
the shift stage and 84 in the functional one (656 and 378 endpoints before
repair at FF and SS), setup +10.3 ps after the tree stage's repair, the
latest register at 343.5 ps and the core mean at 309.4 ps at SS, and the
worst clock pin at 55.4 ps at SS (placement parasitics). Its global route
added 29 hold cells (1,853 in all) and ended at 553,196 um of global-route
wire, against 580,647 um in D7 and 547,198 um in C9, with setup at -16.9 ps
and hold at +25.0 and +8.0 ps at SS and FF on global-route parasitics.


Dummy loads and larger spare gates
----------------------------------

The power split of D7 against C9 (run record "Power of run D7 by cell class")
gave two clock-power items: the tree builder's dummy loads (521 cells, 158.8
uW at full load, 30.2 uW in idle) and the ungated tree's leaf buffers, which
reach the nine spare gates and drew 29.9 uW more in idle than C9's. Trial D13
was the start of a whole 2.0 chain from a clean checkout with both changed:
``cts(dummy_load) 0`` (``-dont_use_dummy_load``) and spare gates of up to 28
flops (four gates of 20 and 21 flops on the tile grid, 674 spare cells). The
tree stage gave, against D12 on the same flow otherwise:

.. code-block:: text

   D12  before the trim, registers from 264.5 to 351.6 ps, 61 delay buffers
        trim pass 0, registers from 270.6 to 340.3 ps
        hold slow: worst -28.0, tns -5884.3, 377 endpoints
        hold fast: worst -24.7, tns -6651.4, 643 endpoints
   D13  before the trim, registers from 245.0 to 384.4 ps, 67 delay buffers
        trim pass 0, registers from 274.0 to 366.7 ps
        network latency spare_33_flop/CLK 365.1 (latest at SS)
        hold slow: worst -41.4, tns -8806.5, 544 endpoints
        hold fast: worst -37.6, tns -13557.1, 903 endpoints

The larger spare subtrees put the latest spare flip-flop 35 ps over the
330 ps margin of the insertion delay, as the bands of W3 in the design review
did, and the wider spread of leaf arrivals gave 260 more hold endpoints at
FF (the stream and fill inputs first). The run was stopped after the tree
stage and both settings were taken back; the two changes were not separated.

Dummy loads alone, and reach buffers by cluster
-----------------------------------------------

Trial D14 repeated the tree stage on the placement of the clean chain (nine
spare gates, spare groups at the chain ends), with ``cts(dummy_load) 0`` alone,
in a folder of its own. Against the same stage with dummy loads (the clean
chain's own tree stage, within 2 endpoints of D12's):

.. code-block:: text

   with dummy loads  trim pass 0, registers from 270.6 to 340.3 ps
                     hold slow: worst -28.0, tns -5866.7, 375 endpoints
                     hold fast: worst -24.7, tns -6648.4, 645 endpoints
   D14, none         trim pass 0, registers from 267.2 to 347.1 ps
                     hold slow: worst -39.4, tns -5444.0, 326 endpoints
                     hold fast: worst -33.9, tns -7908.1, 693 endpoints

The tree had no dummy-load cell (521 on D7, 158.8 uW at full load and 30.2
uW in idle). The latest register came 6.8 ps later on placement parasitics
(D7 read 315.5 ps routed against 330 ps), and about 50 more endpoints missed
hold at FF before repair, at about 0.05 uW a hold cell on D7. The setting is
in the flow from the commit that records D14.

The clock-slew probe on the same tree stage (placement parasitics, SS, func)
found the worst clock pin at ``spare_40_flop`` (55.4 ps), which shared one
BUFx4 reach buffer with ``spare_16_flop`` 80 um away; on D7 the pair read
64.4 ps routed. With ``cts(reach_cluster) 15``, far registers more than 15 um
apart get reach buffers of their own: 19 registers on 15 reach buffers
instead of 11, the latest register at 340.7 ps against 343.5 ps, and the
worst clock pin 49.5 ps at T0's clock pin.

SRAM branch buffers by macro
----------------------------

Run D15's power split put the seven SRAM branches, all of BUFx12f since
trial D9, at 193.0 uW in idle and at full load against 146.9 uW on D7 with
BUFx8 branches. Only T0 and T1 (``fakeregfile_128x64``) have two clock pins
on one branch. Trial D16 repeated D15's tree stage from D15's placement with
``cts(sram_buffers) {fakeregfile_128x64 BUFx12f_ASAP7_75t_L}`` and BUFx8 for
the other five: the latest register stayed at 338.4 ps at SS, the worst
clock pin at 49.5 ps at T0's clock pin (clock-slew probe, placement
parasitics, SS, func), and 680 endpoints missed hold at FF before repair
against D15's 693. Its power is not yet measured on a routed layout.
