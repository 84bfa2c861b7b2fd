Clock tree, global route and detailed route
===========================================

Run C2 took the RTL of ee8717f (miss-entry gate enables from registered
conditions) through the flow of 606e5aa: clock tree with the clock nets kept
from repair and the root buffers at their pins, repair at SS and FF, global
route with M2 and M3 adjusted to 0.5 and 0.4, and detailed route (8 threads).
Timing is setup at SS in ``func`` with propagated clocks and hold at SS and
FF, with placement parasitics after the tree and global-route parasitics
after global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - C1, global route
     - C2, after the tree
     - C2, global route
   * - WNS, TNS at SS (ps)
     - -64.6, -3,227.3
     - -32.9, -368.6
     - -50.3, -1,658.8
   * - Hold at SS and FF, worst (ps)
     - +9.8, +6.9
     - +11.5, +7.5
     - +13.9, +1.8
   * - Core clock latency at SS, shortest to longest (ps)
     - 272 to 525
     - 229 to 367
     - 239 to 388
   * - Core clock latency at FF (ps)
     - not read
     - 141 to 219
     - 151 to 240
   * - Hold buffers
     - 10,238 and 1,716
     - 9,653
     - 509 more
   * - Utilization
     - 60%
     - 59%
     - 60%

Global routing ended with no overflow and 546,494 um of wire. The adjustment
moved about 76,000 um of demand off M2 onto M4 to M6.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              400566        172080           42.96%             0 /  0 /  0
   M3              624646        224003           35.86%             0 /  0 /  0
   M4              633100        225401           35.60%             0 /  0 /  0
   M5              846959         73523            8.68%             0 /  0 /  0
   M6              682492         71675           10.50%             0 /  0 /  0
   M7              737685          1968            0.27%             0 /  0 /  0

The worst setup paths after global route are skew, not logic. The lane's
stage registers (behind ``stage_gate``) are clocked about 90 ps before the
forwarding registers that launch into them (behind ``add_gate``), because the
builder balanced the two gated branches with different delay-buffer chains:

.. code-block:: text

     1    2.5   33.8   29.3  315.2 ^ rows/group_a/add_gate.gate_cell/GCLK (ICGx1_ASAP7_75t_L)
                15.9    1.9  363.9 ^ rows/group_a/add_near$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     ...
     1    2.2   30.7   25.4 1380.9 ^ rows/group_a/stage_gate.gate_cell/GCLK (ICGx1_ASAP7_75t_L)
                17.9    0.7 1453.3 ^ rows/group_a/lanes[1].unit/stage_small[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -50.3   slack (VIOLATED)

The next group is the AHB address decode into the bridge's ``addr_hold_gate``
(-40.6 ps): the input budget of 1.0 ns is taken from the registers' mean
clock arrival, 136 ps, while the gate itself is clocked at 46 ps, so the
decode has 90 ps less than a register would. The hold buffers come mostly
from the same skew between gated branches and from the SRAMs' 50 ps input
hold.

Detailed routing of C2 converged where C1's had not: after the first pass
14,843 violations (19,669 in C1), M2's end-of-line keep-out still the largest
group, then 2,137, 1,305, 70, 38 and 37. From the sixth pass on, the router's
stubborn-tile passes took about five minutes each for 37 to 30 violations, so
the remaining 55 of the 64 allowed passes would have run for hours. The run
was stopped in its tenth pass (no database is written before the end) and
started again from the global-routed database with six passes on 14
threads.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14843.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0      0    705      0     83      0     69      0      6      0     14      0      1
   Metal Spacing       75      0    328      0    680      0    202      0    108      0    128      0      4
   Recheck             18      0   2988      0   1698      0    281      0     35      0      6      0      0
   Short                0      1   1106     29    200     13    204     12    113      6    138      0      0
   eolKeepOut           0      0   4623      0    318      0    308      0     30      0     63      0      3
   [INFO DRT-0267] cpu time = 04:12:21, elapsed time = 00:32:48, memory = 19949.91 (MB), peak = 21616.96 (MB)
   ...
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0195] Start 7th stubborn tiles iteration.

The second detailed route reached 55 violations after its fourth pass, and
then the stage stopped in filler placement before writing its database:

.. code-block:: text

   [INFO DRT-0267] cpu time = 15:04:53, elapsed time = 01:10:24, memory = 20530.24 (MB), peak = 25258.64 (MB)
   [ERROR DPL-0050] No fillers found for RVTN.

The fill list held only the LVT fillers, while the design has RVT cells. The
routed database is now written straight after routing and the antenna count,
and filler placement moved to the final stage with an LVT and an RVT pair
(checked on the global-routed database: 464,270 fillers placed, placement
legal). The third detailed route started from the global-routed database.

The third detailed route ended with 37 violations after six passes (63
minutes on 14 threads) and no antenna violation, and the final stage, GDS and
views followed (``make final gds views``). The first whole ``signoff run`` on
that layout gave, for the checks read before the last commit:

.. code-block:: text

   FAIL  slack        28 of 36 items passed, 372 s
           fail setup/func/SS: -0.026409 ns (at least 0), rows/group_a/add_phase[0]$_DFF_P_/QN to rows/group_a/lanes[1].unit/stage_small[25]$_DFF_P_/D; 54 of 18076 endpoints miss
           fail hold/func/FF: -0.008799 ns (at least 0), rows/group_a/write_phases[3].words[26]$_DFF_P_/QN to rows/h0.memory/wd_in[218]; 26 of 17992 endpoints miss
           fail hold/shift/SS: -0.17818 ns (at least 0), bridge.addr_hold_q[9]$_DFF_P_/QN to bridge.addr_capture_q[9]$_DFF_P_/D; 44 of 18074 endpoints miss
   FAIL  electrical   11 of 13 items passed, 371 s
   FAIL  lvs          6 of 7 items passed, 409 s
           fail shorts: 2 shorts: VDD to fill_data[16] to fill_data[24] to fill_data[75], VSS to fill_data[21] to fill_data[55] to fill_data[81]
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  power        4 of 4 items passed, 544 s

Setup came out 24 ps better with extracted parasitics than at global route.
The own insertion-delay script read 358.5 ps at SS (mean 311.5 ps), the scan
shift passed through all 16 chains of the final netlist and the four-state
reset check passed on it. The shift-mode hold misses are paths that the
flow's hold repair does not see, because it repairs in ``func`` only.
