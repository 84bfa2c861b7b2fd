# Gasherbrum-EMB slice

Gasherbrum-EMB is one slice of a mixed-precision embedding update cache for a
recommendation training accelerator. It keeps 512 hot rows of 16 FP32 elements
on chip, adds BF16 gradient deltas from an AXI4-Stream input at one row every
16/LANES core cycles, and exchanges cold rows with HBM as 16 INT8 values with a
shared E8M0 exponent over three DMA links. Control is an AHB-Lite register
block on a second, asynchronous clock. The block is implemented flat on ASAP7
at 850 MHz (SS, 0.63 V, 100 C) with seven SRAM macros and about 50,000 placed
standard cells, using the project's own Yosys and OpenROAD Tcl flow.

Release 1.2 is release 1.1's function with two repairs: a row that a flush
wrote back twice when a flush step met the last replay of a marked entry, and
the first AHB-Lite transfer after a fabric reset, which was answered OKAY
without effect. It is laid out again by release 1.0's flow settings, with
BUFx12f clock branches for the two tag SRAMs (section Release 1.2). Releases 1.0 and 1.1 are signed off by runs C7 and
E4 (sections Release 1.0 and Release 1.1). Release 2.0, a second base layout
of 1.1's function with its hold repair recovered at its causes and with
spare cells, is deferred and not signed off (section Release 2.0). `make
signoff` builds release 1.2, `make signoff-1.1` builds releases 1.0 and 1.1,
and `make signoff-2.0` builds release 2.0.

![Units, macros and upper-layer wiring of the routed slice](doc/emb_slice.png)

## Release 1.2

Release 1.2 is release 1.1's function (rtl/ with eco/rtl.patch) with the two
repairs of eco2/rtl.patch, tested by release 1.1's bench with the tests of
eco2/tb.patch, in the twelve bench runs of eco2/design.json. make applies the
patches to copies in build/eco2/src; rtl/, tb/ and ECO 1's patches stay as
they are. The repairs, each at its cause:

- Flush step against a last replay. The miss table keeps the way of an entry
  whose last replay is in L0 busy for a flush step in L1, so the step leaves
  the row to the entry's close and the row is written back once
  (doc/interface.rst, Flush; doc/design_review.rst, X1).
- First AHB transfer after a fabric reset. An address phase sampled at edge
  m + 1, while the synchronized fabric reset still holds the slave, is
  answered with the two-cycle ERROR and has no effect, and the chip may
  release its fabric master together with the slice (doc/interface.rst,
  Fabric reset and Transfers; doc/integration.rst, Resets; X2).

The tests: the bench run `flush` goes on with flush_replay, which returns a
fill with eight parked gradients at 31 distances from the FLUSH write and
asserts one write-back of the row with every gradient; the run
`fabric_reset` goes on with fabric_first, which presents a write and a read
at edge m + 1 and asserts a served effect or the two-cycle ERROR without one.
`make bench-before-repair` runs this bench on release 1.1's sources: design
passes and the bench fails on exactly these two runs (14 of 16 items), with
`write-back of row 0015005, which is clean` and `flush 5 clk edges after the
fill: row 0015005 written back 2 times, expected once`, and with `served
access at 0c0 without a wait state`, `DBG_SLOT write at edge m+1: response
0, then DBG_SLOT reads 00000100, expected 00000040` and `CONFIG read at edge
m+1: OKAY with 454d4231, expected 00401004`. On the repaired sources all
twelve runs pass.

Release 1.2 is laid out again, with release 1.0's constraints, limits,
outline, pins, macro placement and grid plan, by release 1.0's flow settings
with one change: variant 12 (flow/settings_12) gives the tag SRAMs T0 and T1
BUFx12f clock branches, as release 2.0 does. It builds in build/flow12,
build/views12 and build/gatesim12, and signoff/emb_slice_12.toml is its
sign-off configuration, with the same limits file.

Run F1 laid out the repaired RTL by release 1.0's settings alone (`make
gds-12` in a clean clone at b648735, then `make signoff
SIGNOFF_FLAGS=--record` at 7a22504 on that build). Its sign-off run read
`SIGNOFF PASS emb_slice_12: 28 passed`, and every own check passed except
the clock-pin slew: T0's and T1's clock pins read 72.8 and 67.2 ps at SS in
both modes against 60 ps, each SRAM's two 25 fF pins on a BUFx8 branch, as
on release 1.0's layout (72.2 ps at SS). Run F2 is `make signoff
SIGNOFF_FLAGS=--record` in the same clone pulled to 3d0eb6c, which adds
variant 12. Synthesis to placement kept F1's outputs (the stitch stage ran
again and wrote the same database), and every stage from the tree on ran
again (runs/release12.rst).

| Target | Limit | Release 1.2, run F2 | 1.1 (E4) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS emb_slice_12: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record`; with `--release` on the same build, `SIGNOFF PASS emb_slice_12: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels` (record compares the figures of runs/signoff.csv) | 31 passed with `--release` |
| Setup at 850 MHz, SS, with OCV | slack >= 0 (aim +15 ps) | +6.1 ps in func (aim missed), +778.9 ps in shift | +31.6 ps |
| Hold at SS, TT and FF | slack >= 0 (aim +5 ps) | func +15.9, +12.5, +5.8 ps; shift +15.7, +12.3, +4.9 ps (aim missed at FF in shift) | +25.2, +16.4, +8.4 ps |
| Hit throughput, sustained workload | 100%, at least 80% | 100.0%, 91.4% | the same |
| Clock-pin slew at SS, TT and FF, both modes | at most 60 ps | 53.4, 39.4, 32.2 ps at tags/t0.memory/wclk (own script) | 72.2 ps at SS (C9's layout) |
| Core clock insertion delay | at most 350 ps | 304.4, 225.1, 181.8 ps at SS, TT, FF (own script) | 309.2, 228.0, 185.6 ps |
| Idle standard-cell power against full load | at most 15% | 14.57% (idle 1.506 mW, load 10.333 mW; own script) | 13.82% |
| Static IR drop per rail | at most 3% | 2.90% on VDD, 2.66% on VSS | 2.89%, 2.66% |
| SLVT share | at most 35% | 0% of 61,801 cells (own script) | 0% |
| Scan | 16 balanced chains | 16 chains of 515 to 516 flip-flops (8,246), shifted intact; four-state reset passes (own scripts) | 514 to 515 (8,239) |
| Floorplan rules, hand-off views | pass | utilization, macros, gap, keep-out, pins, layers and scan pass; LEF, Liberty at SS, TT and FF, SPEF and SDC read back | the same |
| Routing, DRC, LVS | no fault | 0 router violations; sign-off routing, DRC and LVS checks pass | the same |
| Bench, coverage, mutants | the bench passes; 90% lines and branches; 26 of 30 and 14 of 20 | 12 runs pass, 100% and 100%, 28 of 30 and 19 of 20; the three survivors proved unobservable on the repaired RTL (`make repair-proofs`) | the same |

Figures come from run F2 (runs/release12.rst): the flow of commit 3d0eb6c,
its sign-off run and own checks on the same build, 9,300 s from the tree
stage to the last own check. The layout of F2 is in runs/release12_units.png
(scripts/unit_picture.py on build/flow12/6_final.odb).

Open for 1.2:

- Setup at SS reads +6.1 ps, under the +15 ps that 1.0 and 1.1 kept, on a
  path from a miss entry's row register to the miss table's freed register,
  whose gated branch is clocked 40 ps earlier. The post-route round repairs
  setup only below +5 ps, release 1.0's setting. Hold reads +4.9 ps at FF in
  shift against the +5 ps margin. Both limits are met.
- The bench runs at LANES = 4 alone, and the testbench cannot be built at
  LANES = 8. At LANES = 4 the flush race is reached at one of the 31
  distances of flush_replay.
- tb/unit/ahb_tb.sv, a unit bench of the AHB slave from before ECO 1, is not
  referenced by make and was not run on 1.1's or 1.2's slave.
- Idle power is 85 uW above 1.1's and has not been split by cell class.
- The items that stay open for 1.0 stay open, except the clock-pin slew.

ECO 1's stages (eco/, run by `make signoff-1.1` and `make eco1`) are not
used by release 1.2, which takes only eco/rtl.patch and eco/tb.patch as its
sources. They stay in the tree, outside CI, and ran in full in run E4 at
commit eaa4ae5. Release 2.0's variant (flow/settings_2 and flow/release2.mk)
ran in full in run D17 at commit 54a16ce (`make signoff-2.0`, then `make
signoff`).

## Release 2.0

Release 2.0 is deferred behind the repairs of release 1.2, and carries release
1.1's function without them. It is built by `make signoff-2.0`, which was
`make signoff` in runs D15 and D17. Release 2.0 lays out release 1.1's function again (rtl/ with eco/rtl.patch,
tb/ with eco/tb.patch, the twelve bench runs of eco/design.json) with 1.0's
constraints, limits, outline, pins, pin order, macro placement and grid plan.
It is variant 2 of the flow: `FLOW_VARIANT=2` makes each stage read
flow/settings_2 after flow/settings, and every 2.0 change in a shared script
is selected by a setting that only flow/settings_2 holds. It builds in
build/flow2, build/views2 and build/gatesim2, and signoff/emb_slice_2.toml is
its sign-off configuration, with 2.0's synthesis of the patched RTL as
files.synth.

The hold repair of 1.0 was split by cause on its layout before any change
(runs/hold_split_c7.rst): of 10,630 hold cells, 5,708 served SI pins, whose
hold check stays in `func` with `scan_en` at 0, 2,590 the SRAM inputs, 925
the skew between gated branches, 838 input ports and 569 the fabric tree
against the core tree in `shift`. Release 2.0 answers them as follows
(runs/release2_trials.rst, doc/spec.rst Clock tree, Scan shift and Spare
cells):

| Cause | Change in 2.0 | Effect in the trials |
|---|---|---|
| SI pins | chains walk one clock gate's registers after another (127 groups in 16 chains of 520 or 521) | SI misses before repair nearly gone |
| SRAM inputs | each SRAM's branch is taken from the ungated net that leaves the most of input hold at FF, output hold at SS and input setup at SS; T0 and T1 alike against W and L0 | input hold at FF before repair from -30.9 to +14.7 ps to +25.3 to +68.9 ps after the first pass; the tag loop's setup at SS 87 to 110 ps better |
| fabric tree in `shift` | two HB4xp67 stages at `hclk` bring the fabric mean to 293.0 ps against the core's 311.8 ps at SS | the crossings took 430 hold cells in C9, and 36 crossing paths failed before repair in D1 |
| hold repair | the tree stage repairs setup only; the shift and functional hold stages time FF alone, with one margin of 8 ps | 1,630 and 54 cells, against 10,349 in C9's three stages |
| gated branches | a group window that moved clock gates by slack was tried three times and made hold worse; it is not in the flow | stays as the builder and the trim leave it |
| post-route round | routing only the changed nets by ECO 1's method was tried twice on C9's round and did not converge (runs/postroute_round.rst); the round routes the whole layout again | stays at about 95 minutes |

Spare cells: 684 cells in 83 clusters (1.34% of the placed cells), 56 at
12.5 um over the control logic and 27 at 25 um elsewhere, each with NAND2,
NOR2, AOI21, OAI21, INV and BUF gates on a tie-low and a scan flip-flop with
its data input tied, below nine spare clock gates that are closed in
functional mode and opened by `scan_en` (runs/spares.png). The gates' enable
comes from one scan flip-flop that holds a tie-high, because a tie-low on the
enable leaves the spare flip-flops unclocked for the timer and the SI pins
behind them unconstrained (doc/design_review.rst, W2).

The recovery targets are checked on the final layout by scripts/recovery.tcl
(`make recovery`), and the spares by scripts/check_spares.tcl (`make
check-spares`); each has fault entries in signoff/emb_slice_2.toml.

Run D15 (runs/release2_d15.rst) is `make signoff` from a clean checkout
with the flow of commit 993b306. Run D17 (runs/release2_d17.rst) is `make
signoff SIGNOFF_FLAGS=--record` in the same clone pulled to commit 54a16ce,
which adds three changes in variant 2 alone: the post-route round reads the
parasitics before the constraints, BUFx12f SRAM branches for T0 and T1
alone, and the tree stage's useful-skew step keeps every port register
within 45 ps of the mean arrival (doc/design_review.rst, W9). Synthesis to
placement kept D15's outputs by their hashes; every stage from the tree on
ran again. D17's figures come from its sign-off run and own checks, with the
recovery figures from scripts/recovery.tcl run by hand on its final
database (the make skips that check once the power ratio fails). Run D7
(runs/release2_d7.rst) was the first whole chain.

| Figure | 1.0 (C7) | 2.0 target | 2.0, run D15 | 2.0, run D17 |
|---|---|---|---|---|
| Hold cells, both modes | 10,630 | at most 3,000 | 2,208 (met) | 2,198 (met) |
| Standard-cell area without spares | 8,217.5 um2 | at most 7,720 um2 | 7,620.4 um2 (met) | 7,620.5 um2 (met) |
| Load power at TT, bench `workload` | 10.279 mW | at most 9.97 mW | 9.990 mW (missed) | 9.989 mW (missed) |
| Idle power at TT, bench `idle` | 1.418 mW | at most 1.418 mW and 15% of load | 1.518 mW (missed), 15.19% of load (missed) | 1.501 mW (missed), 15.03% of load (missed) |
| Setup at SS in func | +31.6 ps | at least +15 ps | +22.3 ps at sign-off (met) | +17.4 ps at sign-off (met) |
| Hold at SS and FF, both modes | +25.2, +8.4 ps | at least +5 ps | -2.6 ps at FF in func, -2.2 ps in shift (FAILED) | func +27.2 and +4.5 ps; shift -1.1 ps at SS (FAILED, 1 endpoint) and +3.8 ps at FF |
| Port skew at SS | within the limit | at most 58.8 ps (sign-off) | 64.8 ps (FAILED) | within the limit (clocks check passed) |
| Insertion delay at SS | 309.2 ps | at most 330 ps | 319.0 ps (met) | 318.2 ps (met) |
| Clock-pin slew, every corner and mode | 72.2 ps at SS (T0, same check) | at most 60 ps | 52.9, 39.0, 31.8 ps at SS, TT, FF (met) | 53.6, 39.6, 32.4 ps (met) |
| SLVT share | 0% | at most 35% | 0% (met) | 0% (met) |
| Scan | 16 chains | 16 balanced within one flop | 16 chains of 520 and 521, shifted intact (met) | the same (met) |
| Four-state reset | passes | passes | passes | passes |
| Routing | clean | clean | 0 router violations after the post-route round | the same |
| IR drop | 2.89% | at most 3% | 2.90% | 2.90% VDD, 2.66% VSS |
| Abstract LEF | | equal to 1.0's, or explained | equal byte for byte | equal byte for byte |

Before-and-after figures of 1.0 against D17 (hold cells by cause, cells,
layer shares, wire length, stage times) are in runs/release2_d17.rst and
runs/hold_split_c7.rst.

Changes after D7, each in variant 2 alone (runs/release2_equiv.rst,
runs/release2_power.rst, runs/release2_trials.rst D13 and D14):

- Spare groups end the chains. D7's equivalence left the nine spare
  flip-flops undecided that each drove a functional flop's scan input, and
  the RTL comparison then paired registers wrongly (244 differing, 40 without
  a partner). D7's final netlist with those links cut passed both checks
  (equiv in 58 s, rtl in 341 s). The spare check fails a chain that passes
  from a spare flip-flop to another register (fault entry `spare_in_chain`).
- The post-route round repairs hold first in sessions of one mode at one
  corner alone (func at FF, shift at FF and at SS), as sign-off times them,
  and then slew, setup and what hold is left with both corners; its setup
  margin is +17 ps. On D7's routed layout the func session at FF went from
  +0.6 to +8.0 ps (39 cells) and the shift session at SS from -1.2 to +9.6
  ps (10 cells).
- The tree builder adds no dummy loads (D7: 521 cells, 158.8 uW at full load,
  30.2 uW in idle; trial D14: the latest register 6.8 ps later, about 50 more
  hold endpoints at FF before repair). Far registers of one leaf more than
  15 um apart get reach buffers of their own (the worst clock pin on
  placement parasitics from 55.4 ps at a spare flip-flop to 49.5 ps at T0).
- Tried and taken back: spare gates of 28 flops (trial D13: the latest spare
  flip-flop at 365.1 ps at SS, over the 330 ps margin).

Open for 2.0:

- Run D17's sign-off read `SIGNOFF FAIL emb_slice_2: 26 passed; failed:
  clocks, record; open: slack`. `clocks` and `record` failed only on their
  pending rows, now removed: the port skew is within the limit and
  runs/signoff.csv has 2.0's rows from D17's `--record`. `slack` fails by
  one endpoint: hold -1.1 ps at SS in shift from `scan_in[0]` to
  `bridge.rdata_capture_q[0]`'s scan input. The round's shift session at
  SS read +8.6 ps there before its main session and the whole reroute,
  after which nothing times shift. Not yet answered; a scripted ECO stage
  on the routed database, timing both modes at every corner after the
  reroute, is the next step. `--release` has not been run.
- Load power 9.989 mW (target 9.97), idle power 1.501 mW (target 1.418) and
  the ratio 15.03% (15%) are missed on D17 and stand in signoff/pending.
  The SRAM branch change gave back 21 uW (172.0 against 193.0 uW); the
  tree's 63 delay buffers draw 450 uW in idle as at load, not yet traced
  against 1.0's tree.
- The post-route round still routes the whole layout again (5,750 s on
  D17); routing only the changed nets by ECO 1's method was tried twice
  and did not converge (runs/postroute_round.rst).
- The 1.0 chain: a clean rebuild of `make signoff-1.1` at commit 54a16ce
  (runs/release2_d17.rst, Release 1.0) repeated C9 byte for byte through
  the fast hold stage (synthesis of 1.0 and of ECO 1, floorplan, tapcell,
  grid, scan, global placement, stitch, placement, tree, both hold
  stages). The global-route database differs in its bytes, though its log,
  summary, DEF and route guides equal C9's; its detailed route was still
  running at this commit, with the same violation counts as C9's through
  the first three passes. The post-route round, the final stages, the views
  and both sign-off runs of 1.0 and ECO 1 have not been run again.

## Release 1.0: targets and results

Figures come from run C7 (runs/release_c7.rst): `make signoff` at commit
615c817 from an empty build folder, with the RTL of commit 5252103 and the
flow of commit 15a293a, its sign-off run and the own checks on the same
build. They equal those of run C6 (runs/route_c6.rst), which built the same
layout and whose sign-off run renewed runs/signoff.csv, and to those of run
C8 and C9, the release parts of runs E3 and E4 (Release 1.1), which built
the layout again from an empty build folder at commits ba9d5d0 and eaa4ae5
and whose `--release` sign-off runs read the same. Commits after 15a293a leave the release's RTL
and constraints as they are, and its flow scripts up to edab701; from
5cd0887 on the flow scripts carry release 2.0's variant, which 1.0's
settings leave off.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at 850 MHz, SS, with OCV | slack >= 0 | +31.6 ps in func, +819.7 ps in shift (sign-off, extracted parasitics) | C7, sign-off run |
| Hold at SS, TT and FF | slack >= 0 | +25.2 ps at SS, +16.4 ps at TT, +8.4 ps at FF, the same in func and shift | same run |
| Hit throughput | 100% of one row per 16/LANES cycles | 100.0% | bench `hits`, same run |
| Sustained workload (90% hits, fills after 200 cycles) | >= 80% | 91.4% | bench `workload`, same run |
| SLVT share of cells | <= 35% | 0% of 62,294 cells (own script) | C7 |
| Core clock insertion delay | <= 350 ps | 309.2 ps at SS, 228.0 ps at TT, 185.6 ps at FF, latest sink misses/m0_ce_q at SS, mean 274.7 ps at SS (own script) | C7 |
| Idle standard-cell power against full load | <= 15% | 13.80% (idle 1.418 mW, load 10.279 mW; own script, TT, extracted parasitics, gate-level activity of the bench's idle and workload runs on the final netlist, 99.2% of pins annotated) | C7 |
| Static IR drop per rail | <= 3% | 2.89% (20.3 mV) on VDD, 2.66% (18.6 mV) on VSS (sign-off ir check, feed points at 50 um per rail) | C7, sign-off run |
| Clock-pin slew at TT | <= 60 ps | 27.0 ps at worst (sign-off clocks check) | C7, sign-off run |
| Die area at RTL freeze | <= 36,955 um2 | 36,955.0 um2, die 221.832 x 166.590 um (sign-off goals) | C7, sign-off run |
| Utilization at the floorplan, 4:3 outline | 54% | 53.90%, core 219.672 x 164.970 um | C7 floorplan |
| Placed standard cells | about 50,000 | 48,522 at synthesis, 62,294 placed with repair and clock buffers, at LANES = 4 | C7 |
| Scan | 16 balanced chains | 16 chains of 514 to 515 flip-flops (8,239), shifted intact through every chain of the final netlist (own script); four-state reset check passes on it | C7 |
| Routing | no fault | none (router after the ECO round, and sign-off routing, DRC and LVS checks) | C7, sign-off run |
| Bench coverage | 90% lines and branches | 100% of lines and branches, five exclusions with reasons | same run |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20 caught; the survivors are proved unobservable at LANES = 4 (`make proofs`) | same run |

The project's own margins, aimed at beyond the limits, are met on C7 (and C6): setup
+31.6 ps against an aim of +15 ps, hold at least +8.4 ps against +5 ps at SS
and FF in both modes, and an insertion delay of 309.2 ps against 330 ps.

## Release 1.0: what is closed and what is open

Closed: the specification, interface and integration documents with the
review table; the bit-exact reference model and the two Murphi models; the full
RTL at LANES = 4, chosen from the trial synthesis (runs/trial_synthesis.rst);
the self-checking testbench with coverage of 100% and the mutant bars met,
and proofs that the three surviving mutants cannot be observed at LANES = 4;
constraints for `func` and `shift`; the flow from synthesis to GDS (floorplan
at the frozen outline with a gap between neighbouring macros and a pin slot of
its own for `clk`, taps, power grid, scan swap, global placement, scan
stitching, repair, clock tree with its corrections and useful skew, hold
repair at FF alone in both modes, resistance-aware global route, detailed
route, the post-route ECO round, fill, extraction); the hand-off views (GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC), each read back by
`make views-check`; the early sign-off run and the floorplan and scan check on
the placed database; the project's own checks (scan shift through every chain,
four-state reset, SLVT share, insertion delay, idle-to-load power, floorplan
rules on the final database), each seen failing once on a bad input through
the `[[fault]]` entries of the sign-off configuration.

ECO 1 (release 1.1) is closed on runs E2, E3 and E4: its patches, stages,
sign-off configuration with its frozen table and goals, its sign-off run
with the release bars and its own checks on the ECO layout, all made by one
`make signoff` from an empty build folder in E4 (Release 1.1).

The post-route ECO round is a stage of the chain. It extracts its input in a
session of its own, repairs slew, setup and hold on those parasitics, locks
every cell that kept its master, and, once anything changed, routes the whole
layout again from the updated guides. On C6 it added 8 buffers (18 nets
changed) and took hold at FF from +0.4 to +8.4 ps; the router ended clean and
sign-off passed the layout. A second round on its output found nothing to
fix, changed no net and read the same figures (runs/route_c6.rst).

In C7's sign-off run, as in C6's, every check passes: lock, size,
structure, design, bench, crossings, coverage, mutants, equivalence,
placement, grid, LVS, electrical, parasitics, corners, slack, power,
gate-level simulation, exceptions, constraints, clocks, SDC, macros, IR
drop, routing, DRC, RTL, goals, faults and record (30 checks; frozen, antenna, rebuilt and levels do not apply to
this configuration).

RTL freeze was declared at commit ee8717f, with a core of 219.672 x 164.970 um
(die 221.832 x 166.590 um), and the floorplan holds that outline. One RTL
change followed, with its reason from the idle power report: the miss
control's free list, candidates, counts, request link, miss-buffer port and
write-back pointers went behind clock gates (5252103), which took idle power
from 16.07% to 13.96% of load.

Open:

- In OpenSTA the shift constraints leave the registers behind clock gates
  without a clock, because `scan_en` held at 1 also holds each gate's test
  enable and OpenSTA passes no clock edge through a gate held open that way.
  Sign-off times those registers; the flow's shift-mode hold stage does not,
  and the views check moves the case analysis to the scan flops' SE pins.
- The SRAM models are typical-only, so timing to and from the SRAMs at SS
  and FF uses the typical model with a 10% derate, and the SRAM powers are
  the requirements' estimates; the IR drop rests on them.
- The idle bench run is not in design.json, which already holds the twelve
  runs that the sign-off tool accepts, so sign-off does not run it; the
  activity target of make does.
- A seed sweep of the bench (1 to 100 for the core-reset test, 1 to 20 for
  the others) found two faults of the core-reset test itself, now fixed
  (afc5000). Sign-off runs the bench at one seed.
- The lane groups are larger than the plan's estimate (about 11,000 cells each
  at LANES = 4), and the miss control is 13,852 cells against the plan's 3,500.
- The own clock-pin slew check, which reads every clock pin at SS, TT and
  FF in both modes, reads T0's clock pins at 72.2 ps at SS on C9's layout
  (the same as C7's) against 60 ps. Each tag SRAM has two 25 fF clock pins
  on a BUFx8 branch. Sign-off's clocks check reads TT alone. Release 1.2
  gives the tag SRAMs BUFx12f branches.
- On this machine C7's detailed route took 79 minutes and the ECO round 78,
  and `make signoff` took 4 h 17 min from an empty build folder.

## Release 1.0

Release 1.0 is the slice `emb_slice` at LANES = 4 in the commit that carries
these notes: its RTL equals that of 5252103 and its flow and constraints those
of 15a293a, and the layout is that of run C7, built from them at commit
615c817 from an empty build folder (the same layout as run C6).
It is a flat hard block of 221.832 x 166.590 um with its pins on the west and
north edges only, for 32 slices side by side. The targets against C7's
figures are the table above; every limit is met.

The hand-off views, built by `make gds` and `make views` from the final
database: the GDS (`build/flow/6_final.gds`, SRAMs as empty cells), the
abstract LEF, Liberty models at SS, TT and FF (mode `func`, without derates,
with the insertion delay as clock-tree arcs), the final netlist with its scan
chains, its SPEF, and the SDC of `func` and `shift`. `make views-check` read
each one back on C7 and passed them all; doc/integration.rst gives how each
view is built, its corners, and what rests on the SRAMs' typical-only and
abstract models (estimates).

`signoff run signoff/emb_slice.toml --release`, run on C7's build in its
clean checkout of 615c817, reads `SIGNOFF PASS emb_slice: 30 passed; not
applicable: frozen, antenna, rebuilt, levels` (report verdict PASS with the
release bars applied); the same command on C6's build at 15a293a had read
the same. What stays open is the
list above, with its causes.

## Release 1.1

Release 1.1 is release 1.0 with ECO 1. From 1.1 on, a NONSEQ or SEQ transfer
to a word offset that the register map does not list at the built `LANES`
completes with the two-cycle ERROR response and has no effect; in 1.0 it got
OKAY and read 0. doc/interface.rst gives the mapped offsets, which response
holds where two ERROR causes meet, and the release from which each behaviour
holds; doc/design_review.rst lists the hazards of the change (U1 to U5) with
the tests that cover them.

The released RTL and testbench are locked, and the constraints of 1.0 are
unchanged. Up to commit edab701 its flow scripts were unchanged too; from
5cd0887 on they hold the 2.0 variant's changes, each selected by a setting
that 1.0's settings leave off, and `make signoff-1.1` builds 1.0 and 1.1.
That it still builds them byte for byte as C7 and E4 is not yet shown
(Release 2.0, open items). The change is eco/rtl.patch and
eco/tb.patch, which make applies to copies under build/eco/src, and the ECO's
stages in eco/, which run on build/flow/6_final.odb after the release chain:

| Stage | What it does | Time on E2 | Time on E3 | Time on E4 |
|---|---|---|---|---|
| reference synthesis | the patched RTL by the release's synthesis script, flattened | 199 s and 12 s | 259 s and 13 s (beside the release chain) | 203 s and 14 s (beside the release chain) |
| netlist patch | the changed endpoints from a miter of the routed netlist and the reference, the reference's cones copied up to nets that already exist, the patched netlist proved against the reference | 146 s | 123 s | 119 s |
| edit | 32 cells added beside the AHB slave with every start cell locked, 13 cells without loads removed, wires of the 65 nets whose pins changed destroyed | 89 s | 86 s | 72 s |
| route | only the changed nets routed, in a copy where every other net is held (runs/eco1.rst, Routing); their wiring written back into the edited database and every net compared with its source | 852 s | 587 s | 909 s (beside the release's sign-off run) |
| final | extraction, final database, DEF, netlist and SPEF | 207 s | 129 s | 161 s |
| GDS and views | by the release's own rules, in build/eco | 67 s and 651 s (beside the sign-off run) | 42 s and 522 s (beside the release's sign-off run) | 56 s and 562 s (the same) |

ECO 1's figures come from runs E2, E3 and E4 (runs/eco1.rst), which built
the same ECO layout to the byte. E2 ran the ECO's stages in the development
checkout on the build of C7, whose release stages make found up to date, and
its sign-off run `signoff run signoff/emb_slice_eco1.toml -j 8 --record`
renewed runs/signoff.csv, which holds the figures of both configurations.
E3 ran `make signoff` in a clean checkout from an empty build folder
(release part C8, identical to C7), and then `signoff run
signoff/emb_slice_eco1.toml --release -j 6` on its build. E4 ran `make
signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release` once in a clean
checkout of eaa4ae5 from an empty build folder (release part C9, identical
to C7): 18,777 s from the first stage to the last own check, both
`--release` sign-off runs included (1.0's 2,600 s, the ECO's 1,907 s, side
by side). The configuration
signoff/emb_slice_eco1.toml includes the same
limits file, names the patched sources in eco/design.json, takes the patched
RTL's synthesis as files.synth, and freezes ports, pins, pin order, outline,
clock tree and placement against 1.0's final database.

| Target | Limit | Result on E2, E3 and E4 | 1.0 (C7, C8, C9) |
|---|---|---|---|
| Cells added, removed, resized, moved | 32, 13, 0, 0 at most (ECO goals) | 32, 13, 0, 0 | |
| Nets rerouted | 78 at most (ECO goal: 65 nets whose pins changed, 13 removed) | 78 | |
| Frozen ports, pins, pin order, outline, clock tree, placement | no change beyond the removed cells | 7 of 7 items | |
| Sign-off | SIGNOFF PASS | E2: `SIGNOFF PASS emb_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record`; E3 and E4 with `--release`: `SIGNOFF PASS emb_slice_eco1: 31 passed; not applicable: antenna, rebuilt, levels` | 30 passed (C8 and C9 with `--release`: `SIGNOFF PASS emb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels`) |
| Setup at 850 MHz, SS, with OCV | slack >= 0 (aim +15 ps) | +31.6 ps in func, +819.7 ps in shift | +31.6 ps, +819.7 ps |
| Hold at SS, TT and FF | slack >= 0 (aim +5 ps) | +25.2, +16.4, +8.4 ps at SS, TT, FF, the same in both modes | +25.2, +16.4, +8.4 ps |
| Core clock insertion delay | <= 350 ps (aim 330 ps) | 309.2, 228.0, 185.6 ps at SS, TT, FF (own script) | 309.2, 228.0, 185.6 ps |
| Idle standard-cell power against full load | <= 15% | 13.82% (idle 1.421 mW, load 10.283 mW; own script, patched bench's runs on the ECO netlist) | 13.80% |
| Static IR drop per rail | <= 3% | 2.89% (20.3 mV) on VDD, 2.66% on VSS | 2.89%, 2.66% |
| SLVT share | <= 35% | 0% of 62,313 cells (own script) | 0% of 62,294 |
| Scan | 16 balanced chains | 16 chains of 514 to 515 flip-flops shifted intact; four-state reset passes (own scripts) | the same |
| Bench, coverage, mutants | the bench passes; 90% lines and branches; 26 of 30 and 14 of 20 | 12 runs pass (hit 100%, sustained 91.4%), 100% and 100%, 28 of 30 and 19 of 20; the three survivors proved unobservable on the patched RTL too (`make eco1-proofs`) | the same |

The hand-off views of 1.1 are built by `make eco1` in build/eco/views, and
`make eco1-checks` reads each one back: the GDS (`build/eco/flow/6_final.gds`),
the LEF, Liberty at SS, TT and FF, the netlist, the SPEF and the SDC of both
modes. The LEF equals 1.0's byte for byte, and so do both SDC files. The
Liberty models differ from 1.0's in the area and in the AHB input pins'
capacitances and arcs, where the new cells hang.

Open for 1.1:

- On this machine the whole `make signoff` from an empty build folder took
  5 h 13 min in run E4: 3 h 49 min for the release's chain and views
  (detailed route 76 min, post-route ECO round 95 min), then 1 h 24 min for
  the two branches side by side. That leaves under 3 h of an 8 h session.
- The router in the copy reports 12 faults between unchanged nets that it
  reads differently from the release's router (runs/eco1.rst, Routing); the
  stage stops only on faults on changed nets, and sign-off's routing and DRC
  checks judge the layout.
- The items that stay open for 1.0 stay open for 1.1.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `emb_slice` |
| tb/ | top-level testbench, gate-level benches (tb/gate), macro models, development model of the clock-gate cell, unit benches |
| model/ | reference model, vector generator, pytest cases, Murphi models |
| tests/cases/ | vectors generated by `make vectors` |
| constraints/ | SDC of the modes `func` and `shift` |
| flow/ | one Yosys or OpenROAD script per stage, settings by stage (flow/settings, flow/settings_12 for release 1.2 and flow/settings_2 for release 2.0), make rules (flow/release12.mk for 1.2, flow/release2.mk for 2.0) |
| scripts/ | floorplan and scan check, scan shift, four-state reset, SLVT share, insertion delay and power checks; release 2.0's recovery and spare checks and the hold-cell split |
| signoff/ | sign-off configurations of 1.0, ECO 1, 1.2 and 2.0, and the specification's limits |
| doc/ | specification, interface, integration notes, design review |
| eco/ | ECO 1: RTL and testbench patches, design file of the patched sources, netlist patch, edit, route and final stages, make rules |
| eco2/ | release 1.2: the repairs' RTL and testbench patches on ECO 1's patched sources, design file of the repaired sources, the proofs' added invariant |
| runs/ | table of runs, run records, layout picture and report excerpts |

## Tools

The flow needs Yosys (with read_slang and its ABC), OpenROAD, KLayout,
Verilator, Icarus Verilog, Python 3 with pytest and NumPy (the ECO's netlist
patch), GNU patch, rumur (for `make model`), SymbiYosys with z3 (for
`make proofs`) and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Sign-off is the
installed `signoff` command; only its SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing test: model tests, sign-off lock, design, bench, coverage and mutants of 1.0's configuration, lock, design and bench of 1.2's, and 1.2's flow through scan stitching and legalized placement with the early sign-off run and the floorplan and scan check |
| `make signoff` | release 1.2: the repaired sources in build/eco2/src, every stage to GDS in build/flow12, the hand-off views in build/views12, the gate-level activity, the sign-off run of signoff/emb_slice_12.toml and every own check with the clock-pin slew check; `SIGNOFF_FLAGS=--release` or `--record` goes to the sign-off run; outside CI |
| `make function-12`, `make early-12`, `make gds-12` | lock, design and bench of 1.2's configuration; 1.2's flow to placement with the early sign-off run and the floorplan and scan check; 1.2's flow to GDS; the first two are part of `make test` |
| `make bench-before-repair` | 1.2's bench on 1.1's sources, to show the repairs' tests failing there (the runs `flush` and `fabric_reset`); the target fails with them, outside CI |
| `make repair-sources`, `make repair-proofs` | the repaired copies of rtl/ and tb/ in build/eco2/src; the three proofs of the surviving mutants on the repaired RTL, outside CI |
| `make signoff-2.0` | release 2.0: every stage to GDS in build/flow2, the hand-off views in build/views2, the gate-level activity, the sign-off run of signoff/emb_slice_2.toml and every own check with the recovery and spare checks; outside CI |
| `make signoff-1.1` | release 1.0 (every stage to GDS, the hand-off views, the whole sign-off run and the project's own checks) and ECO 1 (its stages, views, sign-off run and own checks), the two side by side once 1.0's final database exists; `SIGNOFF_FLAGS=--release` or `--record` goes to both sign-off runs; 5 h 13 min in run E4 (as `make signoff`), outside CI |
| `make place-2`, `make gds-2`, `make early-2` | release 2.0's flow through placement or to GDS in build/flow2; the early sign-off run with the floorplan, scan and spare checks on its placed database |
| `make recovery`, `make check-spares`, `make hold-split` | the recovery figures, the spare check and the split of hold cells by stage and endpoint, on the final database of the build folder that `FLOW_BUILD` names |
| `make gds`, `make views` | the routed layout and its GDS; abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in build/views |
| `make place` | the flow through legalized placement with reports in build/flow/reports |
| `make model` | the Murphi models, outside CI (about two minutes) |
| `make proofs` | the three SymbiYosys proofs of the surviving mutants, outside CI (about 20 minutes) |
| `make views-check` | reads each hand-off view back (LEF, Liberty against the routed timing, netlist with SPEF and SDC) |
| `make eco` | the post-route ECO round on the routed database, a stage of the chain; a further round runs with `ECO_INPUT=5_3_eco.odb ECO_OUTPUT=5_4_eco_check.odb` set for flow/eco.tcl (runs/route_c6.rst) |
| `make vectors` | regenerates tests/cases from the reference model |
| `make eco-sources` | the patched copies of rtl/ and tb/ in build/eco/src |
| `make eco1` | ECO 1 on build/flow/6_final.odb: reference synthesis, netlist patch, edit, route, final, GDS and views in build/eco |
| `make eco1-signoff` | `make eco1`, the ECO's sign-off run (build/signoff/emb_slice_eco1) and every own check on the ECO layout (`make eco1-checks`) |
| `make eco1-proofs` | the three proofs of the surviving mutants on the patched RTL (about an hour) |
| `make function-eco`, `make function-2` | lock, design and bench of the ECO configuration or of 2.0's |

CI runs `.ci/run`, which installs what it needs and calls `make test`.
Build results go to `build/`.
