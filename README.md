# Gasherbrum-EMB slice

Gasherbrum-EMB is one slice of a mixed-precision embedding update cache for a
recommendation training accelerator. It keeps 512 hot rows of 16 FP32 elements
on chip, adds BF16 gradient deltas from an AXI4-Stream input at one row every
16/LANES core cycles, and exchanges cold rows with HBM as 16 INT8 values with a
shared E8M0 exponent over three DMA links. Control is an AHB-Lite register
block on a second, asynchronous clock. The block is implemented flat on ASAP7
at 850 MHz (SS, 0.63 V, 100 C) with seven SRAM macros and about 50,000 placed
standard cells, using the project's own Yosys and OpenROAD Tcl flow.

The design is not signed off. Run C4 took it at full size to a routed layout
and GDS, and a whole `signoff run` of that layout ends SIGNOFF OPEN on one
item: the router left one M4 spacing fault at the pins of rows/h3.memory,
which stands in signoff/pending. Setup, hold, slews, clocks, IR drop, DRC and
LVS pass, and so do the project's own checks, the core clock's insertion
delay among them (336.4 ps at SS against 350 ps).

![Routed layout](runs/route_layout.png)

## Targets and results

Figures come from run C4: the RTL of commit 5252103 and the flow of commit
b998331 (runs/README.rst, runs/route_c4.rst), and the sign-off run of that
layout with the pending list of this commit, whose figures are recorded in
runs/signoff.csv. Later commits change the records and the documents, and
in 71654b6 the flow's code without changing its result: the clock-tree, shift
hold and FF hold stages, run again from C4's placement, gave the same figures.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at 850 MHz, SS, with OCV | slack >= 0 | +1.4 ps (sign-off, extracted parasitics) | C4, sign-off run |
| Hold at SS, TT and FF | slack >= 0 | +5.8 ps at SS, +3.0 ps at TT, +3.3 ps at FF, in func and shift | same run |
| Hit throughput | 100% of one row per 16/LANES cycles | 100.0% | bench `hits`, same run |
| Sustained workload (90% hits, fills after 200 cycles) | >= 80% | 91.4% | bench `workload`, same run |
| SLVT share of cells | <= 35% | 0% of 61,177 cells (own script) | C4 |
| Core clock insertion delay | <= 350 ps | 336.4 ps at SS, 264.1 ps at TT, 224.8 ps at FF, latest sink writebacks/used_q[0], mean 285.0 ps at SS (own script) | C4 |
| Idle standard-cell power against full load | <= 15% | 13.94% (idle 1.439 mW, TT, extracted parasitics, gate-level activity with 99.2% of pins annotated; own script) | C4 |
| Static IR drop per rail | <= 3% | 2.90% (20.3 mV) on the worst rail (sign-off ir check, feed points at 50 um per rail) | C4, sign-off run |
| Clock-pin slew at TT | <= 60 ps | 51.4 ps at worst (sign-off clocks check) | C4, sign-off run |
| Utilization at the floorplan, 4:3 outline | 54% | 53.90%, core 219.672 x 164.970 um, fixed at RTL freeze | C4 floorplan |
| Placed standard cells | about 50,000 | 48,522 at synthesis, 61,177 placed with repair and clock buffers, at LANES = 4 | C4 |
| Scan | 16 balanced chains | 16 chains of 514 to 515 flip-flops (8,239), shifted intact through every chain of the final netlist (own script); four-state reset check passes on it | C4 |
| Routing | no fault | one M4 spacing fault (m0_rd_data[0] against the pin obstruction of rows/h3.memory); open | C4, sign-off run |
| Bench coverage | 90% lines and branches | 100% of lines and branches, five exclusions with reasons | same run |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20 caught | same run |

## What is closed and what is open

Closed: the specification, interface and integration documents with the
review table; the bit-exact reference model and the two Murphi models; the full
RTL at LANES = 4, chosen from the trial synthesis (runs/trial_synthesis.rst);
the self-checking testbench with coverage of 100% and the mutant bars met;
constraints for `func` and `shift`; the flow from synthesis to GDS (floorplan
at the frozen outline, taps, power grid, scan swap, global placement, scan
stitching, repair, clock tree with its corrections, hold repair at FF alone in
both modes, global and detailed route, fill, extraction); the hand-off views
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC); the early sign-off
run and the floorplan and scan check on the placed database; the project's own
checks (scan shift through every chain, four-state reset, SLVT share,
insertion delay, idle-to-load power, floorplan rules on the final database),
each shown failing once on a bad input, and all passing on C4.

In C4's sign-off run every check passes but routing: lock, size, structure,
design, bench, crossings, coverage, mutants, equivalence, placement, grid,
electrical, parasitics, slack, corners, LVS, power, macros, constraints,
exceptions, clocks, SDC, gate-level simulation, IR drop, DRC, RTL and goals
(27 checks; frozen, antenna, rebuilt, levels, faults and record do not apply
to this configuration).

RTL freeze was declared at commit ee8717f, with a core of 219.672 x 164.970 um
(die 221.832 x 166.590 um), and the floorplan now holds that outline. One RTL
change followed, with its reason from the idle power report: the miss
control's free list, candidates, counts, request link, miss-buffer port and
write-back pointers went behind clock gates (5252103), which took idle power
from 16.07% to 13.96% of load.

Open:

- One M4 spacing fault at the pins of rows/h3.memory, the same as in C3; the
  router kept three faults from its seventh pass to its tenth, two of them at
  the `clk` pin between two `miss_data` pins, which sign-off does not report.
- Setup (+1.4 ps) and hold (+3.0 ps) pass with little margin.
- A post-route ECO stage was written and tried twice on a copy of C2's routed
  database. The router reached 746,917 violations half-way through its first
  pass in the first trial; in the second it read none through 20% of that
  pass and 758,723 at 30%. The cause was not found, so no ECO stage is part of
  the flow.
- Global routing keeps M5 to M7 only for clock nets that feed no register, so
  leaf clock nets run on M2 and M3; the flow works round it with buffers of
  their own for registers far from their leaf buffer, and the upper layers
  stay almost empty (runs/route_c4.rst).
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
- A seed sweep of the bench (1 to 100 for the core-reset test, 1 to 20 for
  the others) found two faults of the core-reset test itself, now fixed
  (afc5000). Sign-off runs the bench at one seed.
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
