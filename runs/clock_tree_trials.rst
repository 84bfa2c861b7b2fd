Clock-tree trials
=================

Run C1 reached 525 ps of core insertion delay after global route. Its clock
paths showed three causes, each worth more than 40 ps:

.. code-block:: text

     2   11.3   52.6   26.2   26.2 ^ clk (in)
     1    9.2   62.7   51.1   77.3 ^ wire19934/Y (BUFx2_ASAP7_75t_L)
     ...
     3   10.9   39.3   31.9  254.5 ^ max_length19979/Y (BUFx4f_ASAP7_75t_L)
     1   10.5   70.5   54.6  309.1 ^ max_length19978/Y (BUFx2_ASAP7_75t_L)
     2    9.9   26.7   52.8  361.9 ^ clkbuf_leaf_5_clk/Y (BUFx8_ASAP7_75t_L)
     1    8.8   60.2   47.4  409.3 ^ misses/wire19935/Y (BUFx2_ASAP7_75t_L)

- The resizer's wire repair and ``repair_clock_nets`` put BUFx2 and BUFx4f
  cells into the tree (``wire*`` and ``max_length*``), about 150 ps on the
  longest branch.
- The port's driver charged the whole wire to the root buffer, which the
  builder placed at the centre of the sinks (49 ps at the port).
- The builder balanced every branch to the deepest gated one with chains of
  BUFx12f delay buffers.

The trials below ran the builder alone on the placed database of P1 (clock
tree only, no repair, placement parasitics with the clock wire on M5, SS) to
find what sets the longest branch. Latency is the core clock's, from the port
to the register clock pins.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Shortest (ps)
     - Longest (ps)
     - Longest sink
   * - A
     - clusters of 20 within 25 um, buffers every 80 um, BUFx4, x8, x12f
     - 255
     - 388
     - regs/counter[2] behind its gate
   * - B
     - clusters of 30 within 30 um
     - 256
     - 408
     - an LFSR register of lane group B
   * - D
     - as A, BUFx12f only
     - 244
     - 391
     - regs/counter[6]
   * - F
     - as A, no latency balancing
     - 169
     - 393
     - stream/beat0_data_q[62]
   * - T1
     - own trunk: root at the pin, two branches, 8 taps, builder below taps and gates
     - 163
     - 402
     - rows/group_a/job_fill[43]
   * - T2
     - own trunk with 16 taps, BUFx12f only, clusters of 30
     - 142
     - 392
     - stream/beat0_data_q[62]
   * - T3
     - as T2, taps driving their sinks without a tree
     - 109
     - 392
     - stream/beat0_data_q[62]
   * - G1
     - as A, own leaf buffers below every gate with 24 or more flops, ICGx8DC
     - 277
     - 436
     - a lane-group stage register

Without balancing (F) the longest branch is the same as with it, so the delay
buffers only raise the shorter branches. The longest branch is set below the
clock gates, where the builder gives every gated net a root buffer of its own,
one or two levels and a leaf level, and leaves long leaf wires on the large,
scattered groups. The stream input registers' gate (157 flops) shows it:

.. code-block:: text

     1    1.9   29.3   57.6 1380.1 ^ stream/beat0_gate.gate_cell/GCLK (ICGx1_ASAP7_75t_L)
    16   59.1   73.5   33.0 1413.0 ^ clkbuf_0_stream/beat0_clk/Y (BUFx12f_ASAP7_75t_L)
    13   26.9   23.6   48.9 1461.9 ^ clkbuf_4_3__f_stream/beat0_clk/Y (BUFx12f_ASAP7_75t_L)
               133.9   39.2 1501.1 ^ stream/beat0_data_q[62]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

A last set of trials (B1 to B5, on the tree of the current RTL, 226 to 366 ps
before) kept the builder's tree and hung each clock gate and each free leaf
buffer again on the tree net whose arrival, plus the depth of its own
subtree, came closest to one target (250 to 300 ps), within 30 to 70 um. The
matches looked close on the arrivals read beforehand (5 to 30 ps off), but the
moved loads and wires changed those arrivals, and after one to three passes the
longest branch stayed at 350 to 393 ps with setup no better. That step is not
in the flow.

An own trunk above the gates therefore shortens only the shortest branches
(T1 to T3) and gives up the builder's balancing, and own leaf buffers below the
gates (G1) are taken by the builder as clock nets of their own and buffered
again. The flow keeps the builder's balanced tree and removes the two other
causes: clock nets are set dont_touch before every repair, and the root buffer
of each clock moves to its pin after the tree is built.

Gates at the root
-----------------

Trial R1 moved the 107 core clock gates to a block of rows below the clock pin
before the builder ran, which is the plan's placement of the gates. The
longest branch stayed at 390 ps (255 ps the shortest) and setup before repair
at -93.9 ps, the same as the builder's tree with the gates beside their
registers. The gates' enables met their checks there, because the miss-table
enables are now registered conditions.

Idle-to-load power was estimated for both trees at TT with placement
parasitics and the gate-level activity of the placed netlist (bench runs
``workload`` and ``idle``; clock buffers and repair cells take propagated
activity, so only 78 to 86% of the pins are annotated, under the 95% that the
own check asks for).

.. list-table::
   :header-rows: 1

   * - Tree
     - Load (mW)
     - Idle (mW)
     - Idle clock tree and gates (mW)
     - Ratio
   * - Builder, gates beside their registers (4_cts of this RTL)
     - 10.313
     - 1.712
     - 1.205
     - 16.6%
   * - Gates below the pin (R1)
     - 9.763
     - 1.563
     - 1.066
     - 16.0%

Both miss the 15% target. Of the idle power about 1 mW is internal power,
mostly the 390 flip-flops that no gate covers (the miss-control free list and
candidate and request registers alone hold about 180 of them) and the 110
gates themselves.

