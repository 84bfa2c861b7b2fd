# Gasherbrum-EMB slice

Gasherbrum-EMB is one slice of a mixed-precision embedding update cache for a
recommendation training accelerator. It keeps 512 hot rows of 16 FP32 elements
on chip, adds BF16 gradient deltas from an AXI4-Stream input at one row every
16/LANES core cycles, and exchanges cold rows with HBM as 16 INT8 values with a
shared E8M0 exponent over three DMA links. Control is an AHB-Lite register
block on a second, asynchronous clock. The block is implemented flat on ASAP7
at 850 MHz (SS, 0.63 V, 100 C) with seven SRAM macros and about 50,000 placed
standard cells, using the project's own Yosys and OpenROAD Tcl flow.

The design is not signed off. Run C3 took it at full size to a routed layout
and GDS with three router violations left, and a whole `signoff run` of that
layout ends SIGNOFF OPEN: every check that fails stands in signoff/pending.
The misses are small (setup -0.19 ps at one endpoint, hold -13 to -15 ps at
the stream inputs at FF, eight data slews 4% over, one clock pin 7 ps over its
slew limit, one spacing fault), apart from the core clock's insertion delay,
373.3 ps against the 350 ps cap.

![Routed layout](runs/route_layout.png)

## Targets and results

Figures come from run C3: the RTL of commit 5252103 and the flow of commit
722039c (runs/README.rst, runs/route_c3.rst), and the sign-off run of that
layout, whose figures are recorded in runs/signoff.csv (sign-off
configuration of commit 1a3016a). Later commits change only the records,
the documents and the pending list.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at 850 MHz, SS, with OCV | slack >= 0 | -0.19 ps at 1 of 18,084 endpoints (sign-off, extracted parasitics); missed | C3, sign-off run |
| Hold at SS and FF | slack >= 0 | met at SS; at FF -13.2 ps in func (22 endpoints) and -14.6 ps in shift (28), stream inputs into the skid registers; missed | same run |
| Hit throughput | 100% of one row per 16/LANES cycles | 100.0% | bench `hits`, same run |
| Sustained workload (90% hits, fills after 200 cycles) | >= 80% | 91.4% | bench `workload`, same run |
| SLVT share of cells | <= 35% | 0% of 61,995 cells (own script) | C3 |
| Core clock insertion delay | <= 350 ps | 373.3 ps at SS, latest sink misses/entry[6].row[3], mean 297.1 ps (own script); missed | C3 |
| Idle standard-cell power against full load | <= 15% | 13.96% (idle 1.447 mW, load 10.369 mW, TT, extracted parasitics, gate-level activity with 99.2% of pins annotated; own script) | C3 |
| Static IR drop per rail | <= 3% | 2.90% (20.3 mV) on the worst rail, passed (sign-off ir check, feed points at 50 um per rail) | C3, sign-off run |
| Utilization at the floorplan, 4:3 outline | 54% | 53.90%, core 219.672 x 164.970 um, fixed at RTL freeze | C3 floorplan |
| Placed standard cells | about 50,000 | 48,522 at synthesis, 61,995 placed with repair and clock buffers, at LANES = 4 | C3 |
| Scan | 16 balanced chains | 16 chains of 514 to 515 flip-flops (8,239), shifted intact through every chain of the final netlist (own script); four-state reset check passes on it | C3 |
| Bench coverage | 90% lines and branches | 100% of lines and branches, five exclusions with reasons | same run |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20 caught | same run |

## What is closed and what is open

Closed: the specification, interface and integration documents with the
review table; the bit-exact reference model and the two Murphi models; the full
RTL at LANES = 4, chosen from the trial synthesis (runs/trial_synthesis.rst);
the self-checking testbench with coverage of 100% and the mutant bars met;
constraints for `func` and `shift`; the flow from synthesis to GDS (floorplan
at the frozen outline, taps, power grid, scan swap, global placement, scan
stitching, repair, clock tree with two corrections, shift-mode hold repair,
global and detailed route, fill, extraction); the hand-off views (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC); the early sign-off run and the
floorplan and scan check on the placed database; the project's own checks
(scan shift through every chain, four-state reset, SLVT share, insertion
delay, idle-to-load power, floorplan rules on the final database), each shown
failing once on a bad input.

In C3's sign-off run lock, size, structure, design, bench, crossings,
coverage, mutants, equivalence, placement, grid, LVS, parasitics, corners,
power, gate-level simulation, IR drop, constraints, exceptions, SDC, macros
and DRC pass. Of the own checks, all pass but insertion delay.

RTL freeze was declared at commit ee8717f, with a core of 219.672 x 164.970 um
(die 221.832 x 166.590 um), and the floorplan now holds that outline. One RTL
change followed, with its reason from the idle power report: the miss
control's free list, candidates, counts, request link, miss-buffer port and
write-back pointers went behind clock gates (5252103), which took idle power
from 16.07% to 13.96% of load.

Open:

- Insertion delay is 373.3 ps at SS. The latest sinks are the miss-table
  entries, with three of the builder's delay buffers (90 ps) above their
  gates and a 58 ps leaf stage below. The flow's trim of the padding judges it
  with placement parasitics, where these entries were not the latest sinks;
  repeated at global route in a trial it took the latest sink there from
  431.4 to 403.3 ps, but the stage then stopped in repair (runs/route_c3.rst). Earlier trials of the builder's settings, an own trunk
  and gates at the root left the longest branch between 350 and 436 ps
  (runs/clock_tree_trials.rst).
- Hold at FF misses by 13 to 15 ps on the stream inputs into the skid
  registers. The skid leaves are clocked 50 ps after the register that the
  input budget refers to, and the flow, which loads both corners in one
  session, read +1.8 ps there.
- Setup misses by 0.19 ps at one endpoint. Eight skid data inputs have 332 ps
  of slew against 320 ps, one clock pin 67 ps against 60 ps at TT, and the
  router left one spacing fault at the pins of rows/h3.memory.
- A post-route ECO stage was written and tried on a copy of the routed
  database. The router then re-routed every region on top of the existing
  wires (746,917 violations half-way through its first pass), with or without
  the untouched nets' guides, so no ECO stage is part of the flow.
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
