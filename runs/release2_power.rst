Power of run D7 by cell class
=============================

Run D7 missed both power targets of release 2.0: 10.286 mW at full load
(target 9.97 mW; C9 10.279 mW) and 1.481 mW in idle (target 1.418 mW). To find
where the power goes, ``scripts/power_ratio.tcl`` was run with
``POWER_SPLIT=1`` on the final netlist and SPEF of C9 and of D7, each with the
gate-level activity of its own netlist (the same windows as the power-ratio
check, TT). The split sums ``sta::instance_power`` over every standard cell by
class; classes follow the flow's instance names (tree buffers by prefix, hold
cells by their ``hold`` names, spares by ``spare_``) and the masters
(registers, clock gates, latches). The totals repeat the check's own: C9 10.279
and 1.418 mW, D7 10.286 and 1.481 mW.

Full load (uW)
--------------

.. code-block:: text

   class             C9 cells      C9    D7 cells      D7     D7-C9
   hold                10,646   441.0       1,777    94.9    -346.1
   logic               42,610  5983.7      43,237  6200.5    +216.8
   register             8,243  2515.3       8,243  2604.7     +89.4
   tree_leaf               28   221.7          31   251.6     +29.9
   tree_upper              61   337.4          88   342.5      +5.1
   tree_delay              55   390.3          55   395.5      +5.2
   tree_dummy_load        507   156.1         521   158.8      +2.7
   tree_sram               14   145.2          14   146.9      +1.7
   clock_gate             116    81.6         116    81.8      +0.2
   spares (all)             -       -         684     4.6      +4.6
   tree_fabric, reach, latch    6.9                   4.1      -2.8

Idle (uW)
---------

.. code-block:: text

   class             C9      D7     D7-C9
   tree_leaf       221.7   251.6    +29.9
   tree_dummy_load  17.7    30.2    +12.5
   tree_upper      337.4   342.5     +5.1
   tree_delay      390.3   395.5     +5.2
   logic            61.6    65.4     +3.8
   spares (all)        -     4.6     +4.6
   tree_sram       145.2   146.9     +1.7
   tree_fabric         -     1.6     +1.6
   register        199.8   200.1     +0.3
   clock_gate       37.2    37.6     +0.4

Reading
-------

- Hold cells gave back 346 uW at load, more than the 309 uW that the load
  target asks for, but the logic drew 217 uW more (switching +189 uW) and the
  registers 89 uW more (switching +91 uW). Register switching is that of the
  flip-flops' output nets, which carry the chain steps; D7's steps were twice
  C9's (its chains by group walked each group along the rows), which the flow
  has walked to the nearest flip-flop since trial D11. The logic's extra
  switching goes with D7's longer signal wiring (580,647 um of global-route
  wire against C9's 547,198 um; trial D12 with the current flow, 553,196 um);
  it is not traced further.
- In idle, the ungated core tree's leaf buffers drew 29.9 uW more (31
  buffers against 28): the nine spare clock gates and the enable register
  hang on that tree, spread over the die. The dummy loads that the tree
  builder adds to even out its leaf clusters drew 12.5 uW more in idle, and
  158.8 uW at full load.

Changes taken from this
-----------------------

- ``cts(dummy_load) 0`` in variant 2: the tree builder adds no dummy loads.
- ``spare(gate_flops) 28`` in variant 2: four spare gates of 20 and 21 flops
  on the tile grid instead of nine of 9 and 10.

Both are judged on the next whole run; neither figure above is from a run
with them.
