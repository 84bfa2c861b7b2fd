Trimmed padding, leaf reach and hold at FF alone
================================================

Run C4 took the RTL of 5252103, as in C3, from C3's placed database through
the flow of b998331. It answers the misses of C3's sign-off run: the core
clock's insertion delay, hold at FF on the stream inputs, data slew at the
skid registers, clock slew at one register, and the router's last spacing
fault.

Causes and fixes
----------------

**Leaf nets on M2 and M3.** In C3's global-route guides, 732 of the 1,143
clock nets had more than 20 um of guides and more than half of it on M2 to
M4. Global routing
keeps the clock layers (M5 to M7) only for clock nets that feed no register
(its ``isNonLeafClock`` test), so every leaf net is routed as a signal net,
and the layer assignment puts it low:

.. code-block:: text

   clknet_2_0__leaf_misses\/entry\[6\].entry_clk  M2 79.8 um, M3 37.6 um (guides)
   clknet_0_misses\/entry\[6\].entry_clk          M5 101.2 um, M6 86.9 um (routed)

Against C3's routed and extracted latencies (SS), the placement estimate with
the clock wire on M5 was 12.5 ps late on average (standard deviation 9.2 ps),
but up to 29.5 ps early at registers at the end of long leaves, the latest of
them ``misses/entry[6].row[3]`` (343.8 ps estimated, 373.3 ps routed). No
single wire setting fixes that: with M4, M3 and M4, M2 and M3, or the
platform's 51 ohm/um, the spread stayed at 9 to 19 ps and the mean moved to
-21 to -48 ps. In C4 a register more than 30 um from its leaf buffer gets a
BUFx4 of its own beside it, fed from the net that feeds its leaf buffer,
which then carries the long wire and, feeding only buffers, gets the clock
layers: 16 registers, 12 buffers.

**Insertion delay.** Before the trim C4's tree spread from 266.6 to 383.3 ps
(placement estimate), and the latest register without a delay buffer above
it was at 305.9 ps. C3's rule moved a load ahead of its delay buffer only
where every register below it stayed within 5 ps of that natural latency, so
a load whose registers spread wider than the buffer's excess stayed behind
it. The trim now also moves a load
whose latest register is more than 10 ps past the natural latency, as long as
its earliest stays at or after the tree's earliest register, and it times
the tree again after each pass:

.. code-block:: text

   cts: before the trim, registers from 266.6 to 383.3 ps, latest unpadded register at 305.9 ps, 66 delay buffers
   cts: trim pass 0, registers from 275.1 to 333.1 ps
   cts: trim pass 1, registers from 276.7 to 336.3 ps
   cts: 33 loads moved ahead of their delay buffer, 11 of 66 delay buffers removed, latest register 336.3 ps, was 383.3

**Hold at FF on the stream inputs.** The SDC counts port budgets from the
register nearest the mean clock arrival. With both corners in one session
that register is chosen for the two together: in C3's final database it was
``bridge.rdata_hold_q[0]`` at 171.0 ps at FF, against sign-off's
``rows/group_a/dbg_data[28]`` at 155.0 ps with FF alone, so the flow read the
stream-input hold 16 ps better (+2.8 ps against -13.2 ps on the same path and
parasitics). The shift-mode hold stage now loads the FF corner alone, and a
functional stage after it (4_3_fast) repairs hold with FF alone too.

**Data slew.** The failing nets run from an input buffer at the west edge to
both skid registers 142 um away; ``s_upd_tdata[103]`` read 263 ps with
placement parasitics and 332 ps extracted, against 320 ps. repair_design at
global route now keeps 20% of the limit in hand (10% before).

**Clock slew.** ``misses/alloc_q`` sat 47 um from its leaf buffer, at the end
of a leaf wire on M2 and M3 (67.0 ps at TT, limit 60). It is one of the 16
registers that now get a buffer of their own.

**Router.** C3's router kept three violations in its sixth pass. It now has
up to ten passes.

Figures
-------

Setup at SS in ``func``; hold at SS and FF; placement parasitics after the
tree, global-route parasitics after global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - C3, after the tree
     - C4, after the tree
     - C3, global route
     - C4, global route
   * - WNS, TNS at SS before repair (ps)
     - -147.4, -7,065.2
     - -98.9, -2,118.4
     - -170.2, -66,538.5
     - -113.2, -84,666.5
   * - WNS, TNS at SS (ps)
     - -26.1, -277.9
     - -1.9, -3.5
     - -31.5, -919.3
     - -20.4, -48.3
   * - Hold at SS and FF, worst (ps)
     - +7.4, +6.2
     - +5.3, +6.2
     - +9.9, +9.1
     - +11.0, -2.9 (one stream input, both corners loaded)
   * - Hold buffers
     - 8,186, then 858 in the shift stage
     - 7,568, then 797 (shift, FF alone) and 1 (func, FF alone)
     - 1,036 more
     - 1,133 more
   * - Core clock latency at SS (ps)
     - 227 to 347
     - 233 to 336
     - 227 to 431
     - 238 to 361
   * - Overflow, wire length
     - none
     - none
     - 0, 547,480 um
     - 0, 544,927 um

At global route the upper layers stay almost empty (M5 8.5%, M6 9.8%, M7
0.2% of their capacity, M2 44.2%).

Detailed route and sign-off
---------------------------

The first detailed route of C4 was killed by the kernel for memory half-way
through its second pass, while a router trial on another database ran beside
it (see below); it was started again alone. Ten passes on 14 threads took 88
minutes (peak 25.3 GB) and ended with three violations, as C3's six passes
did, and no antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14470.
   [INFO DRT-0199]   Number of violations = 1895.
   [INFO DRT-0199]   Number of violations = 1154.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 3.
   (three more passes at 3)
   violation type: Metal Spacing  srcs: net:clk net:miss_data[100]  on Layer M5
   violation type: Metal Spacing  srcs: net:clk net:miss_data[101]  on Layer M5
   violation type: Metal Spacing  srcs: net:m0_rd_data\[0\] inst:rows/h3.memory  on Layer M4

The two M5 faults sit at the ``clk`` pin between two ``miss_data`` pins on
the north edge; sign-off's routing check reports only the M4 fault, as in C3.
The flow's own extraction after fill read WNS +1.4 ps (SS) and hold +5.8 ps
(SS) and +3.3 ps (FF).

The first sign-off run of the layout (``signoff run``, whole, with
``--record``) passed every timing, electrical and clock item, and so failed
on the pending rows of C3 that no longer matched a miss:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 303 s
           fail pending/*: nothing fails under the pending row emb_slice:electrical:*: remove the row
   FAIL  slack        36 of 37 items passed, 313 s
           fail pending/*: nothing fails under the pending row emb_slice:slack:*: remove the row
   FAIL  clocks       13 of 14 items passed, 793 s
           fail pending/*: nothing fails under the pending row emb_slice:clocks:*: remove the row
   OPEN  routing      5 of 6 items passed, 1213 s
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:rows/h3.memory and m0_rd_data[0] at 187.520 84.840 um
   SIGNOFF FAIL emb_slice (not signed off): 24 passed; failed: slack, clocks, electrical; open: routing

Those rows were removed and the whole run repeated on the same layout; its
figures are in signoff.csv:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 1175 s
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:rows/h3.memory and m0_rd_data[0] at 187.520 84.840 um [open: ...]
   SIGNOFF OPEN emb_slice (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - C3
     - C4
   * - setup, SS
     - -0.19 ps, 1 endpoint
     - +1.4 ps
   * - hold, worst corner
     - -13.2 ps (func, FF), -14.6 ps (shift, FF)
     - +3.0 ps (TT), +3.3 ps at FF in func and shift
   * - data slew, SS
     - 8 pins, 332.3 ps
     - met
   * - clock slew, TT
     - 1 pin, 67.0 ps
     - 51.4 ps at worst
   * - routing
     - 1 spacing fault
     - the same fault
   * - IR drop, worst rail
     - 2.90%
     - 2.90% (20.3 mV)

The own checks on the final layout:

.. code-block:: text

   insertion delay core_clk SS: 8171 sinks, latest 336.4 ps at writebacks/used_q[0]$_SDFF_PP0_/CLK, earliest 255.6 ps at rows/group_a/job_grad[30]$_DFF_P_/CLK, mean 285.0 ps, limit 350.0 ps
   insertion delay core_clk TT: 8171 sinks, latest 264.1 ps at writebacks/used_q[0]$_SDFF_PP0_/CLK, earliest 188.0 ps at misses/rep_entry_q[0]$_SDFF_PP0_/CLK, mean 212.3 ps, limit 350.0 ps
   insertion delay core_clk FF: 8171 sinks, latest 224.8 ps at writebacks/used_q[0]$_SDFF_PP0_/CLK, earliest 149.6 ps at misses/rep_entry_q[0]$_SDFF_PP0_/CLK, mean 172.3 ps, limit 350.0 ps
   idle to load 13.94%, limit 15.0%
   slvt share: pass, 0.0% of the cells are SLVT, limit 35.0%
   SCAN SHIFT PASS: 16 of 16 chains, 514 to 515 flops, 8239 scan flops, 2 lockups, pattern 579 bits
   RESET X PASS: six control outputs known for 445.9 ns after the release (379 clk cycles), 0 unknown events
   check_floorplan: all checks passed

The latest sink, ``writebacks/used_q[0]``, is one of the 16 registers with a
buffer of their own. Before the run, the placement estimate of C4's tree plus
each register's difference between C3's routed and estimated latency had
put the latest sink at 339.3 ps (``tags/w2_word_q[2][21]``).

What was not done
-----------------

A post-route ECO stage was written again, with hold repaired at FF alone on
the extracted routed layout, unchanged cells locked in legalization, the
changed nets' wires removed, and an incremental global and detailed route.
On C2's routed database the repair found 98 endpoints (worst -8.8 ps) and
added 96 cells. The router (three threads, beside C4's detailed route) read 0
violations through the first 20% of its first pass and 758,723 at 30%, as in
C3's trial (746,917); a run of the router on the same database with nothing
changed read 0 violations at 10% and was stopped there. The cause was not
found, the stage is not part of the flow, and the last routing fault stays
open.

At global route the signal nets leave M5 to M7 almost empty. Raising the long
leaf nets or the timing-critical nets (``global_route -resistance_aware``) was
not tried.
