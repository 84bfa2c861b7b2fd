# Gasherbrum-EMB slice

Gasherbrum-EMB is one slice of a mixed-precision embedding update cache for a
recommendation training accelerator. It keeps 512 hot rows of 16 FP32 elements
on chip, adds BF16 gradient deltas from an AXI4-Stream input at one row every
16/LANES core cycles, and exchanges cold rows with HBM as 16 INT8 values with a
shared E8M0 exponent over three DMA links. Control is an AHB-Lite register
block on a second, asynchronous clock. The block is implemented flat on ASAP7
at 850 MHz (SS, 0.63 V, 100 C) with seven SRAM macros and about 50,000 placed
standard cells, using the project's own Yosys and OpenROAD Tcl flow.

The design is signed off. Run C5 took it from an empty build folder to a
routed layout and GDS, and a whole `signoff run` of that layout reads
`SIGNOFF PASS emb_slice: 29 passed`, with signoff/pending empty. The
project's own checks pass on the same layout, apart from the read-back of the
hand-off views, whose Liberty output arcs come out up to 19 ps later than the
routed timing (see Open). Since C5 the post-route ECO round has joined the
chain and the Liberty models are written without the doubled output load
(commits c802231 and 4158c28); no layout of that flow is signed off yet, and
the figures below are C5's.

![Units, macros and upper-layer wiring of the routed slice](doc/emb_slice.png)

## Targets and results

Figures come from run C5: the RTL of commit 5252103 and the flow of commit
6cb668d (runs/README.rst, runs/route_c5.rst), and the sign-off run of that
layout, recorded in runs/signoff.csv. The own checks ran on the same build.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at 850 MHz, SS, with OCV | slack >= 0 | +29.8 ps in func, +820.5 ps in shift (sign-off, extracted parasitics) | C5, sign-off run |
| Hold at SS, TT and FF | slack >= 0 | +23.7 ps at SS, +15.1 ps at TT, +0.4 ps at FF, the same in func and shift | same run |
| Hit throughput | 100% of one row per 16/LANES cycles | 100.0% | bench `hits`, same run |
| Sustained workload (90% hits, fills after 200 cycles) | >= 80% | 91.4% | bench `workload`, same run |
| SLVT share of cells | <= 35% | 0% of 62,290 cells (own script) | C5 |
| Core clock insertion delay | <= 350 ps | 308.8 ps at SS, 227.6 ps at TT, 182.4 ps at FF, latest sink misses/m0_ce_q, mean 274.9 ps at SS (own script) | C5 |
| Idle standard-cell power against full load | <= 15% | 13.80% (idle 1.418 mW, load 10.279 mW; own script, TT, extracted parasitics, gate-level activity of the bench's idle and workload runs on the final netlist, 99.2% of pins annotated) | C5 |
| Static IR drop per rail | <= 3% | 2.89% (20.3 mV) on the worst rail (sign-off ir check, feed points at 50 um per rail) | C5, sign-off run |
| Clock-pin slew at TT | <= 60 ps | 26.8 ps at worst (sign-off clocks check) | C5, sign-off run |
| Die area at RTL freeze | <= 36,955 um2 | 36,955.0 um2, die 221.832 x 166.590 um (sign-off goals) | C5, sign-off run |
| Utilization at the floorplan, 4:3 outline | 54% | 53.90%, core 219.672 x 164.970 um | C5 floorplan |
| Placed standard cells | about 50,000 | 48,522 at synthesis, 62,286 placed with repair and clock buffers, at LANES = 4 | C5 |
| Scan | 16 balanced chains | 16 chains of 514 to 515 flip-flops (8,239), shifted intact through every chain of the final netlist (own script); four-state reset check passes on it | C5 |
| Routing | no fault | none (router and sign-off routing, DRC and LVS checks) | C5, sign-off run |
| Bench coverage | 90% lines and branches | 100% of lines and branches, five exclusions with reasons | same run |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20 caught; the survivors are proved unobservable at LANES = 4 (`make proofs`) | same run |

## What is closed and what is open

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
route, the post-route ECO round, fill, extraction); the hand-off views (GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF and SDC); the early sign-off run and the floorplan and scan
check on the placed database; the project's own checks (scan shift through
every chain, four-state reset, SLVT share, insertion delay, idle-to-load
power, floorplan rules on the final database), each seen failing once on a
bad input through the `[[fault]]` entries of the sign-off configuration.

In C5's sign-off run every check passes: lock, size, structure, design, bench,
crossings, coverage, mutants, equivalence, placement, grid, LVS, electrical,
parasitics, corners, slack, power, gate-level simulation, exceptions,
constraints, clocks, SDC, macros, IR drop, routing, DRC, RTL, goals and faults
(29 checks; frozen, antenna, rebuilt, levels and record do not apply to this
configuration).

RTL freeze was declared at commit ee8717f, with a core of 219.672 x 164.970 um
(die 221.832 x 166.590 um), and the floorplan holds that outline. One RTL
change followed, with its reason from the idle power report: the miss
control's free list, candidates, counts, request link, miss-buffer port and
write-back pointers went behind clock gates (5252103), which took idle power
from 16.07% to 13.96% of load.

Open:

- Hold at FF passes with 0.4 ps, on a write-data input of rows/h0.memory
  from its lane group's write register (the flow repairs to 14 ps with
  placement and global-route parasitics, and the SRAM timing is typical-only
  with a 10% derate); the project's aim of 5 ps is not met.
- The post-route ECO round (flow/eco.tcl) is now a stage of the chain, between
  detailed route and fill, and no layout that goes through it has been signed
  off yet at this commit. C5's rerouted layout failed sign-off because
  `extract_parasitics` reorders the wires of the database that it reads into
  chained paths with zero extensions, and the round had extracted and then
  written the same database. Extraction now runs in a session of its own
  (flow/extract.tcl), and the round writes its database before it extracts
  its output. C5's figures come from the first detailed route, which needed
  no repair.
- `make views-check` failed on C5's Liberty models: their rising
  clock-to-output arcs came out up to 19.1 ps (SS) and 11.9 ps (TT) later
  than the routed timing, against a tolerance of 3 ps. The models counted the
  5 fF output load twice: the reference-pin lookup in the functional
  constraints updates timing while they are read after the SPEF, so the
  output load that they set afterwards stays on the ports' drivers, and the
  check adds its own load on top. flow/views.tcl now takes the load off and
  reads the SPEF again before it writes each model; no run at this commit has
  yet read the rebuilt models back.
- In OpenSTA the shift constraints leave the registers behind clock gates
  without a clock, because `scan_en` held at 1 also holds each gate's test
  enable and OpenSTA passes no clock edge through a gate held open that way.
  Sign-off times those registers; the flow's shift-mode hold stage does not,
  and the views check moves the case analysis to the scan flops' SE pins.
- Release 1.0 is not made: no `make signoff` from a clean checkout of a
  release commit and no `signoff run --release` were run.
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
Verilog, Python 3 with pytest, rumur (for `make model`), SymbiYosys with z3 (for
`make proofs`) and the ASAP7 platform of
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
| `make proofs` | the three SymbiYosys proofs of the surviving mutants, outside CI (about 20 minutes) |
| `make views-check` | reads each hand-off view back (LEF, Liberty against the routed timing, netlist with SPEF and SDC) |
| `make eco` | the post-route ECO round on the routed database (a stage of the chain; `make final` and `make gds` follow it) |
| `make vectors` | regenerates tests/cases from the reference model |

CI runs `.ci/run`, which installs what it needs and calls `make test`.
Build results go to `build/`.
