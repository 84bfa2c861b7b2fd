Trial synthesis and the lane count
==================================

The first synthesis of the complete RTL (T1, LANES = 4, ASAP7 LVT and RVT at
SS) gave 62,639 cells, of which the miss control alone took 28,025. The plan
estimates 3,500 for that unit, so the unit was synthesized alone and parts of
it were cut away one at a time to find the cost.

.. code-block:: text

   miss_ctrl$emb_slice.misses   28025 cells   4.62E+03 um2   (1_synth_stat.txt, T1)

Each of the 16 miss-table entries advanced its own list head with a read of
the 64-entry next-pointer table, so synthesis built 16 read ports of a 64:1
mux, about 13,500 cells. Population counts of the 64-bit free vector, redone
every cycle, took 560 more. At most one promote and one replay can read a list
in one cycle, so the unit now has two list reads with one-hot selects and keeps
its occupancy counts by increments. The rewrite keeps the port behaviour cycle
for cycle (all twelve bench runs pass with the same figures) and brings the
unit to 13,852 cells.

The second synthesis (T2) gave these totals, the seven macros included.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells at synthesis
     - Lane groups (two)
   * - 8
     - 64,125
     - about 36,100
   * - 4
     - 48,629
     - about 21,900

Taps, scan and timing repair add about 10% to the placed count, so LANES = 4
comes nearest the planned 50,000 placed cells, and the first placement (P1)
confirmed 49,946. LANES = 4 is therefore the design's value. It halves the
hit rate in rows per cycle, which the specification states in units of
``16/LANES`` cycles, so the rate targets are unchanged.

What this run did not check: the lane groups came out at 18,000 cells each at
LANES = 8 against the plan's 11,000, mainly from the eviction register chain
and the split near and far adder paths, and no smaller lane was tried.
