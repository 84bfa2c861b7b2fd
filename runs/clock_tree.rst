First clock tree and global route
=================================

Run C1 continued from the placed database of P1 with the clock-tree, repair
and global-route stages (``make cts grt``, 8 threads). Setup is at SS in
``func`` with propagated clocks, hold at SS and FF, and parasitics are
estimated from placement after the tree and from the global routes after
global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route
   * - WNS, TNS at SS (ps)
     - -27.3, -268.5
     - -64.6, -3,227.3
   * - Hold at SS, worst (ps)
     - +14.8
     - +9.8
   * - Hold at FF, worst (ps)
     - +5.8
     - +6.9
   * - Core clock latency at SS, shortest to longest (ps)
     - 248 to 400
     - 272 to 525
   * - Utilization
     - 60%
     - 60%

Global routing ended with no overflow on any layer, 565,651 um of wire and
531,192 vias. M2 is the busiest layer at 41% of its resource, M7 carries
almost nothing.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              605209        248541           41.07%             0 /  0 /  0
   M3              816832        271906           33.29%             0 /  0 /  0
   M4              627851        182428           29.06%             0 /  0 /  0
   M5              744382         39525            5.31%             0 /  0 /  0
   M6              599848         46560            7.76%             0 /  0 /  0
   M7              641655           688            0.11%             0 /  0 /  0

The core clock's insertion delay reaches 525 ps at SS after global route,
against the specification's cap of 350 ps. The longest branches end at the
miss-table entry registers behind their clock gates, whose skew to the gates
is 322 ps in setup terms. The tree builder balances gated against free
branches only coarsely, so the plan's tree (gates at the first level below
the root, an H-tree of LVT buffers on M5 to M7) has to be built by the flow
instead of left to the builder. Until then, both the insertion-delay target
and the setup slack after the tree are missed.

The tree builder left the clock gates at the leaves of the root tree, not at
the first level below it, and balanced latency with chains of up to nine
BUFx12f delay buffers, whose unequal lengths on two gates' branches give
117 ps of skew on the worst lane path. The SRAM clock pins, hung on buffers
fed from the nets above the nearest register leaves, are still clocked about
55 ps after the gated write flip-flops at FF, which with the SRAMs' 50 ps of
hold accounts for most of the 10,238 hold buffers after the tree and 1,716
after global route. Leaf clock nets were routed on M2 to M4 although M5 to M7
were asked for, and one 73 um leaf wire reached 465 ps of slew until
``repair_clock_nets -max_wire_length 50`` split it, which raised the latest
arrival at SS to 525 ps.

Detailed routing started from this database. Its first pass took 29 minutes
on 8 threads (20.6 GB) and left 19,669 violations, 11,416 of them on M2
(end-of-line keep-out 6,189, recheck 3,038, shorts 2,035, end-of-line 1,156).
After 9 minutes of the second pass the count had not moved, and the run was
stopped as not converging. No routed database, antenna count or GDS exists.
M5 to M7 carry under 8% of their resource, so the next run raises the
global-route adjustment on M2 and M3 to move wires up, and builds the
planned tree with its own trunk instead of the builder's balancing.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19669.
   [INFO DRT-0267] cpu time = 03:43:43, elapsed time = 00:29:01, memory = 20642.52 (MB), peak = 22257.84 (MB)
