Release 2.0's chain with the port-register guard (run D17)
==========================================================

Run D17 is ``make signoff SIGNOFF_FLAGS=--record`` in the clean clone of run
D15, pulled to commit 54a16ce: the flow of D15 with three changes, each in
variant 2 alone. The post-route round reads the extracted parasitics before
the constraints, the SRAM branches take BUFx12f buffers for T0 and T1 alone
(BUFx8 for the others), and the tree stage's useful-skew step keeps every
port register within 45 ps of the mean arrival at SS
(``cts(skew_keep_ports)``). By the input hashes, synthesis to placement kept
D15's outputs, and every stage from the tree on ran again.

Stages
------

.. code-block:: text

   1_synth to 3_place  D15's outputs (their hashes did not change)
   4_cts          488 s   1,150 port registers; 2 loads kept back (misses/wpt_state_gate, clkbuf_leaf_15_clk);
                          port registers at most 35.7 ps from the mean of 299.0 ps at SS; latest register 338.4 ps
   4_2_shift       71 s   1,870 hold cells
   4_3_fast        69 s   190 hold cells
   5_1_grt        938 s   36 hold cells; 550,709 um, overflow 0
   5_2_route    5,523 s   15,426 violations after the first pass, 0 at the end; 448,924 um
   5_3_eco      5,750 s   hold sessions: func at FF 62 cells (from -1.5 to +8.0 ps), shift at FF 20, shift at SS 0
                          (+8.6 ps); main session 11 slew buffers, 15 resized, 20 hold cells; whole layout routed
                          again, 0 violations, 449,038 um; setup +16.5 ps, hold +26.0 ps at SS and +4.5 ps at FF
   6_final        176 s
   6_gds           24 s
   views       LEF 24 s, Liberty SS/TT/FF 119/124/107 s, SDC func/shift 59/64 s
   sign-off    2,298 s (-j 6)
   own checks  1,487 s
   whole make 17,860 s

The routing stages ran beside a rebuild of release 1.0 in another clone at
the lowest priority (section Release 1.0 below), whose detailed route was
held stopped while D17 routed.

Sign-off
--------

``SIGNOFF FAIL emb_slice_2 (not signed off): 26 passed; failed: clocks,
record; open: slack``. ``clocks`` and ``record`` failed only on their pending
rows, which had no failure under them any more (port skew within the limit;
runs/signoff.csv now has the rows of emb_slice_2), and are removed. Slack
at sign-off, worst endpoint per mode and corner:

.. code-block:: text

   setup/func/SS   +17.4 ps  wb_ready to regs/counter[6].value_q[29]/D
   hold/func/SS    +27.2 ps
   hold/func/TT    +14.1 ps
   hold/func/FF     +4.5 ps  s_upd_tdata[125] to stream/skid[1].data_q[125]/D
   hold/shift/SS    -1.1 ps  scan_in[0] to bridge.rdata_capture_q[0]/SI; 1 of 18174 endpoints miss
   hold/shift/TT    +1.5 ps  the same path
   hold/shift/FF    +3.8 ps  the same path

D15's hold miss at FF on the stream inputs is gone (+4.5 ps). The one miss
left is the scan input of chain 0 into the bridge's read-data capture
register in shift at SS: the round's shift session at SS read +8.6 ps at
that point, before the main session's changes and the whole layout was
routed again, and nothing times shift after that. IR drop 2.90% on VDD and
2.66% on VSS at tags/t1.memory (passed).

Own checks
----------

.. code-block:: text

   scan shift: 16 of 16 chains, 520 to 521 flops, 8,323 scan flops, 1 lockup latch
   reset X: pass
   SLVT 0.0% of 54,611 cells (LVT 37.3%, 20,352 cells; RVT 62.7%)
   insertion delay core_clk: latest 318.2 ps at SS, 242.3 at TT, 200.2 at FF (limit 330)
   clock slew: worst 53.6 ps at SS, 39.6 at TT, 32.4 at FF, at tags/t0.memory/wclk, both modes (limit 60)
   floorplan rules, views read-back, spares: pass (684 spares, 1.25% of the placed cells)
   load    9.989 mW standard cells at TT (target 9.97)
   idle    1.501 mW standard cells at TT (target 1.418)
   idle to load 15.03%, limit 15.0%   power ratio: FAIL

The recovery check did not run in the make, since it needs the report that
the failed power-ratio check leaves out. Run by hand on D17's final database
with the power report of the split below:

.. code-block:: text

   hold cells: pass, 2198 cells, limit 3000 cells
   standard-cell area: pass, 7620.49944 um2, limit 7720 um2 (53927 cells, 684 spares left out)
   load power: FAIL, 9.989 mW over the limit of 9.97 mW (standard cells at TT)
   idle power: FAIL, 1.501 mW over the limit of 1.418 mW (standard cells at TT)
   idle to load: FAIL, 15.03% over the limit of 15.0%

Power by cell class (``POWER_SPLIT=1`` of scripts/power_ratio.tcl on D17's
netlist, SPEF and gate-level activity), idle, uW:

.. code-block:: text

   tree_delay   63 cells  450.0      tree_upper    88 cells  330.7
   tree_leaf    31 cells  235.1      tree_sram     14 cells  172.0
   register   8243 cells  199.8      logic      43140 cells   65.6
   clock_gate  116 cells   37.2      hold        2214 cells    4.8
   spares (all classes)      4.6

The SRAM branches drew 172.0 uW against D15's 193.0 uW and D7's 146.9 uW,
so the change gave back 21 uW, and the idle figure fell by 17 uW against
D15. The tree's delay buffers (63 cells, 450.0 uW, the same in idle as at
load) are the largest share of idle power; not yet traced against C9.

Release 1.0 against release 2.0
-------------------------------

1.0's figures are run C7's (runs/release_c7.rst; C9 repeated C7 byte for
byte), with its hold split from runs/hold_split_c7.rst and its clock-pin
slew at TT and FF from scripts/clock_slew.tcl run by hand on C9's final
database and SPEF. 2.0's are D17's, as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (C7)
     - 2.0 (D17)
   * - Hold cells, by the flow's count
     - 10,630: 9,258 tree stage, 1,090 shift, 1 fast, 276 global route, 5 round
     - 2,198: 1,870 shift, 190 fast, 36 global route, 82 in the round's
       one-corner sessions, 20 in its main session
   * - Hold cells by cause
     - SI pins 5,708; SRAM inputs 2,590; gated registers 903; ungated 22;
       input ports 838; hclk crossings in shift 430; AHB outputs in shift 139
     - not split on D17 yet; on D15 (2,208 cells, the same script): gated
       core registers 1,183, input ports 719, scan path 170, crossings from
       hclk 118, ungated 11, SRAM inputs 0, unconstrained 7
   * - Placed standard cells
     - 62,294
     - 54,611 (684 spares among them)
   * - Standard-cell area without spares
     - 8,217.5 um2
     - 7,620.5 um2
   * - Setup at SS, func
     - +31.6 ps
     - +17.4 ps
   * - Hold at SS and FF, func
     - +25.2, +8.4 ps
     - +27.2, +4.5 ps
   * - Hold at SS and FF, shift
     - +25.2, +8.4 ps
     - -1.1, +3.8 ps
   * - Insertion delay, SS / TT / FF
     - 309.2 / 228.0 / 185.6 ps
     - 318.2 / 242.3 / 200.2 ps
   * - Clock-pin slew, SS / TT / FF
     - 72.2 / 51.0 / 39.9 ps, at tags/t0.memory/rclk
     - 53.6 / 39.6 / 32.4 ps, at tags/t0.memory/wclk
   * - Power at TT, load / idle / ratio
     - 10.279 / 1.418 mW / 13.80%
     - 9.989 / 1.501 mW / 15.03%
   * - IR drop, VDD / VSS
     - 2.89% / 2.66%
     - 2.90% / 2.66%
   * - SLVT / LVT / RVT share of cells
     - 0% / 30.4% / 69.6%
     - 0% / 37.3% / 62.7%
   * - Wire length, global route / detailed route / final
     - 547,198 / 441,868 / 440,650 um (C9)
     - 550,709 / 448,924 / 449,038 um
   * - Stage times (s): synth, floorplan to scan, global, stitch, place
     - 203, 107, 550, 8, 102 (C9)
     - 184, 107, 521, 17, 114 (D15's outputs, kept by D17)
   * - Stage times (s): tree, shift, fast, global route, route, round, final
     - 546, 51, 48, 952, 4,565, 5,718, 192 (C9)
     - 488, 71, 69, 938, 5,523, 5,750, 176

Release 1.0 rebuilt
-------------------

Beside D17, ``make signoff-1.1`` ran in another clean clone of commit
54a16ce, at the lowest priority, with a copy of C9's and E4's build folders
as its build folder. Every stage of 1.0 ran again, since the settings overlay
of 5cd0887 changed flow/config.tcl, which every stage hashes. Outputs
against C9's (sha256):

.. code-block:: text

   1_synth.v 2_1_floorplan.odb 2_2_tapcell.odb 2_3_pdn.odb 2_4_scan.odb   same
   3_1_global.odb 3_2_stitch.odb 3_place.odb 4_cts.odb                    same
   4_2_shift.odb 4_3_fast.odb                                             same
   ECO 1's synthesis: 1_synth.v, 1_synth_flat.v                           same
   5_1_grt.odb   differs; its log (times left out), its summary, and the DEF and
                 route guides written from it equal C9's

The detailed route was held stopped while D17 routed (memory) and was still
running when these figures were taken, with C9's violation counts through
its first three passes (14,650, 2,104, 1,273). The round, the final stages,
the views and both sign-off runs of 1.0 and ECO 1 had not run again.
