Runs
====

Each row is one run of the flow or of synthesis that decided something. Timing
is setup at the slow corner (SS, 0.63 V, 100 C) in mode ``func`` with 5%
derates, 10% on the SRAM macros and 35 ps of uncertainty. Before the clock
tree, clocks are ideal, so no hold figure exists yet. Overflow comes from global routing
and the DRC count from detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - T1 trial synthesis
     - 177b5b1
     - synthesis, LANES = 4
     - not timed
     - not timed
     - none
     - none
     - none
     - 7,400 (without macros)
     - 62,639
   * - T2 synthesis after the miss-control rewrite
     - fd1ea63
     - synthesis, LANES = 8 and 4
     - not timed
     - not timed
     - none
     - none
     - none
     - 6,270 at LANES = 4
     - 64,125 (LANES = 8), 48,629 (LANES = 4)
   * - P1 placement
     - cb95f19
     - placement, repair, legalization, LANES = 4
     - -4.4
     - -26.9
     - none
     - none
     - none
     - 7,193 (20,482 with macros)
     - 49,946 placed, 3,647 taps
   * - C1 clock tree and global route
     - cb95f19 (flow 8c3e08c)
     - clock tree, repair at SS and FF, global route
     - -27.3 after the tree, -64.6 after global route
     - -268.5, -3,227.3
     - met at SS and FF (+9.8 and +6.9 ps, global-route parasitics)
     - 0
     - detailed route not finished
     - 8,470 (21,760 with macros)
     - 61,925 placed instances with taps and macros

   * - C2 clock tree and global route
     - ee8717f (flow 606e5aa)
     - clock tree, repair at SS and FF, global route; two detailed routes without a database
     - -32.9 after the tree, -50.3 after global route
     - -368.6, -1,658.8
     - met at SS and FF (+13.9 and +1.8 ps, global-route parasitics)
     - 0
     - 14,843 after the first pass, 37 after six (run stopped), 55 after four (run failed in fill)
     - 21,567 with macros
     - see route.rst

   * - C3 gated miss control, tree corrections, shift hold
     - 5252103 (flow 722039c)
     - clock tree, shift-mode hold, global route, detailed route, GDS, sign-off (setup -0.19 ps, hold at FF -14.6 ps)
     - -26.1 after the tree, -31.5 after global route
     - -277.9, -919.3
     - met at SS and FF (+9.9 and +9.1 ps, global-route parasitics); shift stage +10.3 and +10.0 ps
     - 0
     - 14,721 after the first pass, 3 after six
     - 21,605 with macros
     - see route_c3.rst
   * - C4 trimmed padding, leaf reach, hold at FF alone
     - 5252103 (flow b998331)
     - clock tree, shift and functional hold at FF alone, global route, detailed route, GDS, sign-off (setup +1.4 ps, hold +3.0 ps, insertion delay 336.4 ps, one routing fault)
     - -1.9 after the tree, -20.4 after global route
     - -3.5, -48.3
     - met at SS after the tree; at FF +6.2 after the tree, -2.9 at one stream input after global route with both corners loaded
     - 0
     - 14,470 after the first pass, 3 after ten
     - 21,548 with macros
     - see route_c4.rst

   * - C5 macro gap, clock slot, useful skew, resistance-aware layers
     - 5252103 (flow 6cb668d)
     - floorplan, placement, clock tree, shift and functional hold at FF alone, global route, detailed route, GDS, sign-off (SIGNOFF PASS, setup +29.8 ps, hold +0.4 ps, insertion delay 308.8 ps); an ECO round routed again failed sign-off's routing, DRC and LVS and is left out
     - +9.1 after the tree, +10.0 after global route
     - 0, 0
     - +8.5 at FF after the tree, +14.0 after global route
     - 0
     - 14,650 after the first pass, 0 after seven
     - 21,613 with macros
     - see route_c5.rst

   * - C6 ECO round in the chain, Liberty models, release run
     - 5252103 (flow 15a293a)
     - ``make signoff`` from an empty build folder at 4158c28: every stage, the ECO round (8 buffers, whole layout routed again), GDS, views, sign-off (failed only ``faults``, for the order of ``make signoff``) and own checks; at 15a293a in the same folder, every stage kept, SIGNOFF PASS (setup +31.6 ps, hold +8.4 ps, insertion delay 309.2 ps)
     - +9.1 after the tree, +10.0 after global route, +32.6 after the ECO round (extracted)
     - 0, 0
     - +8.5 at FF after the tree, +14.0 after global route, +0.4 before and +8.4 after the ECO round (extracted)
     - 0
     - 14,650 after the first pass, 0 after seven; ECO round 14,844 after the first pass, 0 after seven
     - 21,613 with macros
     - see route_c6.rst

   * - C7 release run from an empty build folder
     - 5252103 (flow 15a293a, commit 615c817)
     - ``make signoff`` from an empty build folder at the release commit: every stage, GDS, views, sign-off (SIGNOFF PASS, 30 checks) and own checks; ``--release`` PASS; final DEF and netlist byte for byte C6's
     - as C6; +31.6 at sign-off
     - 0, 0
     - as C6; +8.4 at FF at sign-off
     - 0
     - as C6 in both router runs
     - 21,613 with macros
     - see release_c7.rst
   * - E1 ECO 1, first route
     - C7's layout with eco/rtl.patch (ECO stages of commit 0608d9a)
     - ECO stages on C7's final database, every unchanged net held as special wiring in the router's copy; sign-off FAIL on routing and DRC (11 corner-spacing faults between changed and unchanged nets), 28 checks passed
     - +31.6 at sign-off
     - 0, 0
     - +8.4 at FF at sign-off
     - 0
     - 0 in the router, 11 at sign-off
     - 21,615 with macros
     - 62,313 placed, 32 added, 13 removed
   * - E2 ECO 1
     - as E1 (ECO stages of commit 9ff7082)
     - nets beside the change kept as routed nets in the router's copy; sign-off and own checks on the ECO layout
     - see eco1.rst
     - 0, 0
     - see eco1.rst
     - 0
     - 0 on changed nets in the router
     - 21,615 with macros
     - 62,313 placed, 32 added, 13 removed
   * - C8 and E3 release 1.0 and ECO 1 from an empty build folder
     - 5252103 with eco/rtl.patch (commits ba9d5d0 and 34cd92b)
     - ``make signoff`` in a clean checkout from an empty build folder, in two invocations (two faults of the make rules fixed between them); ``--release`` sign-off runs of both configurations by hand on the build: SIGNOFF PASS, 30 checks passed for 1.0 and 31 for the ECO; C8 byte for byte C7, E3 byte for byte E2
     - +31.6 at sign-off, both
     - 0, 0
     - +8.4 at FF at sign-off, both
     - 0
     - as C7 and E2
     - 21,613 and 21,615 with macros
     - see eco1.rst
   * - C9 and E4 release 1.0 and ECO 1 from an empty build folder, one command
     - 5252103 with eco/rtl.patch (commit eaa4ae5)
     - one ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout from an empty build folder, 18,777 s: every stage, views, both sign-off runs (SIGNOFF PASS, 30 checks passed for 1.0 and 31 for the ECO) and every own check on both layouts; C9 byte for byte C7, E4 byte for byte E2
     - +31.6 at sign-off, both
     - 0, 0
     - +8.4 at FF at sign-off, both
     - 0
     - as C7 and E2
     - 21,613 and 21,615 with macros
     - see eco1.rst
   * - P1 and P2 post-route round on the changed nets alone
     - C9's routed database (flow of commit 53a1f70, variant 2)
     - the round's repair (8 cells, 16 signal nets), then ECO 1's copy method on the changed nets; P1 stopped on 2 faults on changed nets, P2 stopped in its third try with every changed net clean and 539 to 817 faults between kept and held nets
     - not reached
     - not reached
     - not reached
     - none
     - 913 (P1), 539 to 817 (P2), between unchanged nets
     - as C9
     - see postroute_round.rst
   * - D1 to D6 release 2.0 trials
     - 5252103 with eco/rtl.patch (flow of commit 5cd0887 and its drafts)
     - tree stage and both hold stages of variant 2 in folders of their own; chain order, SRAM window, fabric delay, group window, one hold margin
     - +8.3 (D1), +10.9 (D5), +6.2 (D6) after the tree stage, placement parasitics
     - 0
     - met at FF after the hold stages; 3,450 (D1), 1,684 (D5), 2,099 (D6) hold cells
     - none
     - none
     - 20,973 with macros after the tree (D5)
     - see release2_trials.rst
   * - D7 release 2.0's whole chain
     - 5252103 with eco/rtl.patch (flow of commit 5cd0887, round of a25084c)
     - every stage to GDS and the LEF; own checks on the final layout (recovery: hold cells and area met, load and idle power missed; clock-pin slew missed at SS; the rest pass)
     - -12.8 after global route, +6.4 before and +11.8 after the post-route round (extracted)
     - 0, 0 after the round
     - +24.9 at SS and +6.2 at FF after the round; 1,761 hold cells
     - 0
     - 15,440 after the first pass, 0 after four; the round 15,351, 0 after seven
     - 21,151 with macros; 7,673.6 without macros, taps and spares
     - see release2_d7.rst
   * - D13, D14 release 2.0 tree trials
     - 5252103 with eco/rtl.patch
     - tree stage: D13 without dummy loads and with spare gates of 28 flops, D14 without dummy loads alone
     - +7.5 (D13), +6.8 (D14) after the tree stage, placement parasitics
     - 0
     - before repair at FF -37.6 (D13, 903 endpoints), -33.9 (D14, 693 endpoints)
     - none
     - none
     - 20,896 and 20,899 with macros after the tree
     - see release2_trials.rst
   * - D15 release 2.0 from a clean checkout
     - 5252103 with eco/rtl.patch (flow of commit 993b306)
     - detailed route finished, post-route round running when this row was written
     - -0.6 after global route, -8.1 before the post-route round (extracted)
     - -0.6, -26.1 before the round
     - 2,154 hold cells before the round
     - 0
     - 14,982 after the first pass, 0 at the end
     - 21,093 with macros after global route
     - see release2_d15.rst
   * - D17 release 2.0 with the port-register guard, make signoff --record
     - 5252103 with eco/rtl.patch (flow of commit 54a16ce)
     - SIGNOFF FAIL: 26 passed; clocks and record failed on stale pending rows; slack open (hold -1.1 ps at SS in shift, 1 endpoint)
     - +17.4 at sign-off
     - -1.1 in shift at SS, +4.5 in func at FF
     - 2,198 hold cells
     - 0
     - 15,426 after the first pass, 0 at the end
     - 21,098 with macros after the round
     - see release2_d17.rst

   * - F1 release 1.2, release 1.0's flow settings
     - 5252103 with eco/rtl.patch and eco2/rtl.patch (flow of commit b648735)
     - ``make gds-12`` in a clean checkout from an empty build folder, then ``make signoff SIGNOFF_FLAGS=--record`` at 7a22504: SIGNOFF PASS, 28 checks; own clock-pin slew FAILED at SS (72.8 ps at T0 against 60 ps), every other own check passed
     - +22.4 at sign-off
     - 0
     - +6.9 at FF in shift at sign-off
     - 0
     - 15,096 after the first pass, 0 at the end
     - 8,227 without macros (sign-off)
     - see release12.rst
   * - F2 release 1.2 with BUFx12f tag SRAM branches (variant 12)
     - as F1 (flow of commit 3d0eb6c)
     - ``make signoff SIGNOFF_FLAGS=--record`` in F1's clone, synthesis to placement kept: SIGNOFF PASS, 28 checks, and every own check passed (clock-pin slew 53.4 ps at SS); exit status 0
     - +6.1 at sign-off
     - 0
     - +4.9 at FF in shift at sign-off
     - 0
     - 15,081 after the first pass, 0 at the end
     - 8,221 without macros (sign-off)
     - see release12.rst

Cell counts include the seven macros at synthesis and exclude taps after
placement.

Records
-------

* `Trial synthesis and the lane count <trial_synthesis.rst>`_ (T1, T2)
* `First placement at full size <placement.rst>`_ (P1)
* `First clock tree and global route <clock_tree.rst>`_ (C1)
* `Clock-tree trials <clock_tree_trials.rst>`_ (builder settings, own trunk, rebalancing, gates at the root)
* `Clock tree, global route and detailed route <route.rst>`_ (C2)
* `Gated miss control, tree corrections and shift-mode hold <route_c3.rst>`_ (C3)
* `Trimmed padding, leaf reach and hold at FF alone <route_c4.rst>`_ (C4)
* `Macro gap, clock slot, useful skew and resistance-aware layers <route_c5.rst>`_ (C5)
* `ECO round in the chain, Liberty models and the release run <route_c6.rst>`_ (C6)
* `Release run from an empty build folder <release_c7.rst>`_ (C7)
* `ECO 1: ERROR on unmapped AHB offsets <eco1.rst>`_ (E1, E2, C8 with E3, and C9 with E4)
* `Hold cells of release 1.0 by endpoint <hold_split_c7.rst>`_ (C9's layout)
* `Post-route round on the changed nets alone <postroute_round.rst>`_ (P1, P2)
* `Release 2.0 trials <release2_trials.rst>`_ (D1 to D6, D8 to D14)
* `Release 2.0's whole chain <release2_d7.rst>`_ (D7)
* `Spare flip-flops against equivalence <release2_equiv.rst>`_ (probe on D7's final netlist)
* `Power of run D7 by cell class <release2_power.rst>`_ (D7 and C9)
* `Release 2.0's chain from a clean checkout <release2_d15.rst>`_ (D15)
* `Release 2.0's chain with the port-register guard <release2_d17.rst>`_ (D17, and the rebuild of 1.0 beside it)
* `Release 1.2 layout <release12.rst>`_ (F1, F2)
