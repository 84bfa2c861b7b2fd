Release 2.0's chain from a clean checkout (run D15)
===================================================

Run D15 is ``make signoff`` in a clean clone of the repository with an empty
build folder. Its stages ran with the flow of commit 993b306: the changes
after run D7 (spare groups at the chain ends, the post-route round's hold
sessions of one mode at one corner and its +17 ps setup margin, no dummy
loads in the tree, reach buffers by cluster). The clone took later commits,
which change records, documents, own checks and signoff/emb_slice_2.toml
only, before the sign-off step. Earlier starts of the same build were stopped in global placement (to
read the new make rules), in the placement stage (to take the changes of
trial D13), after the tree stage (D13 itself) and twice more after the tree
stage (to take reach buffers by cluster, then to drop the dummy loads); a
stage whose inputs did not change kept its output, as the hashes decide.

Stages
------

.. code-block:: text

   1_synth          184 s
   2_1_floorplan      9 s
   2_2_tapcell        6 s
   2_3_pdn           85 s
   2_4_scan           7 s
   3_1_global       521 s
   3_2_stitch        17 s   684 spare cells, 9 spare groups end 9 chains, 8,323 flops, 1 lockup latch
   3_place          114 s
   4_cts            437 s   latest register 338.4 ps at SS (placement parasitics), no dummy loads
   4_2_shift         62 s   2,002 hold cells
   4_3_fast          52 s   87 hold cells
   5_1_grt          866 s   65 hold cells, 216 slew buffers; 548,573 um of wire, overflow 0
   5_2_route      5,004 s   14,982 violations after the first pass, 0 at the end; 447,470 um
   5_3_eco        5,644 s   hold sessions: func at FF 27 cells, shift at FF 10, shift at SS 0;
                            main session 17 slew buffers, 7 resized, 17 hold cells; whole layout routed again
   6_final          135 s
   6_gds             17 s
   views         LEF 17 s, Liberty SS/TT/FF 86/86/90 s, SDC func/shift 65/51 s

Stage times were taken beside other runs (CI, trials D14, a test of the
post-route round's script up to its detailed route) for parts of the
placement, tree and global-route stages.

Against the same flow with dummy loads (trial D12 and the tree stage before
D14): the tree stage left hold at FF at -33.9 ps over 693 endpoints before
repair against -24.7 ps over 643, and the two hold stages inserted 2,089
cells against D12's 1,824. The global route gave 548,573 um against D7's
580,647 um and C9's 547,198 um, and the detailed route 447,470 um against
D7's 478,154 um and C9's 441,868 um. After global route, setup read -0.6 ps
and hold -3.3 ps at FF (two stream input ports) on global-route parasitics,
with both corners in one session.

Post-route round
----------------

Extracted before the round, with both corners in one session: setup -8.1 ps
at SS (49 endpoints under the +17 ps margin; D7 read +6.4 ps at this point),
which the main session repaired to +21.8 ps by 7 resized cells. The
one-corner hold sessions ran first: func at FF from +1.1 to +8.1 ps (27
cells), shift at FF from +2.4 to +8.0 ps (10 cells), shift at SS +9.6 ps
(none). After the whole layout was routed again the round read setup +22.3
ps at SS and hold +20.7 ps at SS and +4.5 ps at FF.

Final layout, own checks run by hand
------------------------------------

These ran on the final layout by the project's scripts with their outputs in
a folder of their own, beside the sign-off run:

.. code-block:: text

   hold cells: 2208 (shift 2,002, fast 87, grt 65, eco 54), target at most 3,000
   load    9.990 mW standard cells (internal 5.578, switching 4.367, leakage 0.045, clock tree and gates 2.702)
   idle    1.518 mW standard cells (internal 0.870, switching 0.597, leakage 0.051, clock tree and gates 1.253)
   idle to load 15.19%, limit 15.0%   power ratio: FAIL
   insertion delay core_clk SS: latest 319.0 ps, mean 285.1 ps, limit 330.0 ps (TT 242.9, FF 201.3)
   clock slew: worst 52.9 ps at SS, 39.0 ps at TT, 31.8 ps at FF, at T0's clock pin, both modes; limit 60 ps
   spares: all checks passed, 16 chains of 520 to 521 flops
   abstract LEF: equal to release 1.0's byte for byte

The power-ratio line is the one that ``make signoff`` printed (its report
is left out when the check fails). By cell class (``POWER_SPLIT=1``), against
D7: logic -168 uW and registers -46 uW at load; no dummy loads (-158.8 uW at
load, -30.2 uW in idle); the tree's delay buffers +44.0 uW (62 against 55)
and the SRAM branches +46.1 uW (BUFx12f on all seven since trial D9) in idle
as at load; hold cells 104.9 uW at load (2,224 cells by name). Idle power
therefore rose by 37 uW against D7, and the ratio went over 15%; trial D16
takes the BUFx12f branches back to T0 and T1 alone.

Sign-off
--------

Failures of D15's sign-off run (``make signoff``, ``-j 6``) as they were
printed:

.. code-block:: text

   FAIL  equiv   fail pending/*: nothing fails under the pending row emb_slice_2:equiv: remove the row
   FAIL  slack   fail hold/func/FF: -0.002559 ns (at least 0), s_upd_tdata[50] to stream/skid[1].data_q[50]$_DFF_P_/D; 3 of 18094 endpoints miss
                 fail hold/shift/FF: -0.002168 ns (at least 0), s_upd_tdata[50] to stream/skid[1].data_q[50]$_DFF_P_/D; 2 of 18174 endpoints miss
   FAIL  clocks  fail port_skew/func/SS/core_clk: 0.064823 ns (at most 0.0588), misses/wpt_leave_q[2]$_SDFFE_PP0P_/CLK at 0.1978, mean 0.2626; 12 of 1149 port registers over

Equivalence passed: the spare groups at the chain ends answered D7's
undecided spare flip-flops. The hold misses are port paths whose budget
refers to a register near the mean clock arrival: sign-off took
``fills/head_row_q[27]`` at 149.4 ps at FF, the flow's one-corner session
``regs/counter[1].value_q[0]`` at 156.5 ps, because the flow read the
constraints before the extracted parasitics. With the parasitics read first,
the same session read the path at -2.56 ps, as sign-off did; the round reads
them first since commit 028a111. The port-skew miss is new against D7, whose
clocks check passed. ``misses/wpt_leave_q[2]`` is clocked below
``misses/wpt_state_gate``, which the tree stage's useful-skew step moved
ahead of ``delaybuf_11_core_clk`` ("launch -40.7 and capture 29.1 ps
before"); D12 made the same move and stayed within the limit, and D15's
earliest registers came 15 ps earlier in the tree stage (233.6 against
249.0 ps at SS, placement parasitics) once the dummy loads were gone. The
step does not yet keep port registers within the port-skew limit.

The sign-off run took 2,177 s and ended ``SIGNOFF FAIL emb_slice_2 (not
signed off): 23 passed; failed: equiv, rtl, slack, clocks; open: faults,
record``. ``rtl``, like ``equiv``, failed only on its pending row, which no
longer had a failure under it. ``faults`` erred on the hold-cell entry, whose
command read the power report that the failed power-ratio check had not
written; with the recovery check reading that report only for a power figure
(commit 992b8b0), ``signoff run signoff/emb_slice_2.toml --only faults`` on
D15's build passed every fault and failed only on its stale pending row.
Sign-off's figures: setup +22.3 ps at SS, hold -2.6 ps at FF, 54,604 placed
cells, 7,702.2 um2 of cell area with the spares (7,620.4 um2 without, by the
recovery check), 447,565 um of wire, IR drop 2.90%.

The own checks that ``make signoff`` ran after it: scan shift 16 of 16
chains intact (520 and 521 flops, one lockup latch), four-state reset pass,
SLVT 0%, insertion delay pass, power ratio FAIL (above).
