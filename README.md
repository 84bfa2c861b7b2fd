# Gasherbrum-EMB slice

Gasherbrum-EMB is one slice of a mixed-precision embedding update cache for a
recommendation training accelerator. It keeps 512 hot rows of 16 FP32 elements
on chip, adds BF16 gradient deltas from an AXI4-Stream input at one row every
16/LANES core cycles, and exchanges cold rows with HBM as 16 INT8 values with a
shared E8M0 exponent over three DMA links. Control is an AHB-Lite register
block on a second, asynchronous clock. The block is implemented flat on ASAP7
at 850 MHz (SS, 0.63 V, 100 C) with seven SRAM macros and about 50,000 placed
standard cells, using the project's own Yosys and OpenROAD Tcl flow.

The design is not signed off. It has been taken at full size to a routed
layout and GDS (run C2, 37 router violations left) and through a first whole
`signoff run`, whose misses stand in signoff/pending. That run had not ended
when the last commit was made, so DRC and its last checks are unread.

![Routed layout](runs/route_layout.png)

## Targets and results

Figures come from the RTL of commit ee8717f and the flow of commit 606e5aa
(runs P1 to C2 in runs/README.rst), unless the row says otherwise. Later
commits change only the detailed-route and final stages, the documents and
the records. "Not
measured" means that no run has reached the stage that gives the figure.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at 850 MHz, SS, with OCV | slack >= 0 | -26.4 ps, 54 endpoints, on the routed layout with extracted parasitics (sign-off); -50.3 ps at global route; missed | C2, sign-off run of 7807893 |
| Hold at SS and FF | slack >= 0 | func: -8.8 ps at FF (26 endpoints into SRAM write data); shift: -178 ps on bridge paths; missed | same run |
| Hit throughput | 100% of one row per 16/LANES cycles | 100.0% | bench `hits`, landing test of 81707ad |
| Sustained workload (90% hits, fills after 200 cycles) | >= 80% | 91.4% | bench `workload`, same run |
| SLVT share of cells | <= 35% | 0% of 61,727 cells on the routed layout (own script) | C2 |
| Core clock insertion delay | <= 350 ps | 358.5 ps at SS on the routed layout (own script); missed | C2, runs/clock_tree_trials.rst |
| Idle standard-cell power against full load | <= 15% | 16.6% estimated after the tree (TT, placement parasitics, 78% of pins annotated); missed | runs/clock_tree_trials.rst |
| Static IR drop per rail | <= 3% | passed (sign-off ir check, feed points at 50 um per rail) | sign-off run of 7807893 |
| Utilization at the floorplan, 4:3 outline | 54% | 53.92%, core 219.672 x 164.970 um | C2 floorplan |
| Placed standard cells | about 50,000 | 49,946 at LANES = 4 | P1 |
| Scan | 16 balanced chains | 16 chains of 514 to 515 flip-flops, shifted intact through every chain of the final netlist (own script); four-state reset check passes on it | floorplan check, scan shift script |
| Bench coverage | 90% lines and branches | 100% of lines and branches, five exclusions with reasons | landing test of 81707ad |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20 caught | same run |

## What is closed and what is open

Closed: the specification, interface and integration documents with the
review table; the bit-exact reference model and the two Murphi models; the full
RTL at LANES = 4, chosen from the trial synthesis (runs/trial_synthesis.rst);
the self-checking testbench with coverage of 100% and the mutant bars met;
constraints for `func` and `shift`; the flow through synthesis, floorplan,
taps, power grid, scan swap, global placement, scan stitching, repair,
legalization, clock tree and global route; the early sign-off run and the
floorplan and scan check on the placed database; the project's own checks
(scan shift through every chain, a four-state reset simulation in Icarus,
SLVT share, insertion delay, idle-to-load power) and the hand-off view
targets, each shown failing once on a bad input and run on development
databases.

RTL freeze is declared at commit ee8717f. Later RTL changes need a reason
from a report, a review or a failing test. The outline at freeze is a core of
219.672 x 164.970 um (die 221.832 x 166.590 um). The floorplan script still
derives the outline from the 54% utilization, which gives this outline for the
frozen RTL; it is not yet written into the floorplan settings.

Open:

- Setup misses by 50.3 ps after global route. The worst paths are skew
  between gated branches that the tree builder balanced with different
  delay-buffer chains (about 90 ps between the lane groups' forwarding and
  stage registers), and the AHB address decode into a clock gate of the
  bridge, whose input budget is taken from the registers' mean clock arrival.
- The core insertion delay reaches 388 ps at SS after global route. Trials of
  the builder's settings, an own trunk, rebalancing of the gates and gates at
  the root all left the longest branch between 350 and 436 ps, because it is
  set by the builder's subtrees below the clock gates
  (runs/clock_tree_trials.rst).
- Idle power is estimated at 16.0 to 16.6% of full load. About 390 flip-flops
  have no clock gate (the miss control's free list and its candidate and
  request registers alone hold about 180 of them).
- The first whole sign-off run of the routed layout passed lock, size,
  design, bench, coverage, grid, placement, equivalence, parasitics, corners,
  power, macros, IR drop, exceptions, constraints, SDC and gate-level
  simulation, and failed structure (allow lists), crossings (entries
  missing), electrical (four slews), slack, clock slew (128 ps against 60 ps
  at 83 pins) and routing and LVS (the M5 power straps reach the die edge and
  short the north M5 pins); DRC and the last checks were not read. The router left 37 violations. The
  hand-off views were written from the routed database; the idle-to-load
  check has not run on the final netlist.
- Mutants that survive: the stream-against-promote compare, which cannot act
  at LANES = 4 because a promote leaves L1 before the next stream grant, the
  reset of the refused-promote flag (a promote is never refused at
  LANES = 4, so that path is dead logic there) and the marking of an entry
  allocated in the marking cycle (no stream lookup can be in L1 then). Each
  argument was checked with properties on a reduced copy of the design
  outside the repository; those checks are not part of the project's tests.
- The idle bench run is not in design.json, which already holds the twelve
  runs that the sign-off tool accepts, so sign-off does not run it; the
  activity target of make does.
- flow/settings/route.tcl still holds two settings that no stage reads any
  more (the old pass limit and fill list, now in the detailed-route and final
  settings). Editing that file would change the stamps of the clock-tree and
  global-route stages, so it waits for the next run from the clock tree.
- The lane groups are larger than the plan's estimate (about 11,000 cells each
  at LANES = 4), and the miss control is 13,852 cells against the plan's 3,500.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `emb_slice` |
| tb/ | top-level testbench, gate-level benches (tb/gate), macro models, development model of the clock-gate cell, unit benches |
| model/ | reference model, vector generator, pytest cases, Murphi models |
| tests/cases/ | vectors generated by `make vectors` |
| constraints/ | SDC of the modes `func` and `shift` |
| flow/ | one Yosys or OpenROAD script per stage, settings by stage, make rules |
| scripts/ | floorplan and scan check, scan shift, four-state reset, SLVT share, insertion delay and power checks |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | table of runs, run records, layout picture and report excerpts |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus
Verilog, Python 3 with pytest, rumur (for `make model`) and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Sign-off is the
installed `signoff` command; only its SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing test: model tests, sign-off lock, design, bench, coverage and mutants, the flow through scan stitching and legalized placement, the early sign-off run and the floorplan and scan check |
| `make signoff` | every stage to GDS, the hand-off views, the whole sign-off run and the project's own checks (hours, outside CI) |
| `make gds`, `make views` | the routed layout and its GDS; abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in build/views |
| `make place` | the flow through legalized placement with reports in build/flow/reports |
| `make model` | the Murphi models, outside CI (about two minutes) |
| `make vectors` | regenerates tests/cases from the reference model |

CI runs `.ci/run`, which installs what it needs and calls `make test`.
Build results go to `build/`.
