ECO round in the chain, Liberty models and the release run
==========================================================

Run C6 is ``make signoff THREADS=8`` in a clean clone of commit 4158c28 with
an empty build folder: every stage to GDS, the hand-off views, the whole
sign-off run and the project's own checks in one command. The RTL is that of
5252103, as in C5. Against C5's flow (6cb668d) two things changed: the
post-route ECO round is a stage of the chain (c802231), and the Liberty
models are written without the doubled output load (4158c28). Its sign-off
run failed one check for a fault of ``make signoff`` itself, which commit
15a293a fixes (see Sign-off); ``make signoff`` at 15a293a in the same build
folder kept every stage and passed. The layout is the same in both.

Up to detailed route C6 repeated C5 to the figure: the same tree (registers
from 230.8 to 331.1 ps at SS, placement estimate), hold after the tree +19.7
and +8.5 ps (SS, FF), +28.6 and +14.0 ps after global route, and the same
seven router passes (14,650, 2,104, 1,273, 21, 1, 1 and 0 violations). The
tree stage took 704 s, global route 1,171 s and detailed route 5,744 s on
this machine's 15 cores at 2.0 GHz; C5's detailed route had taken 33 minutes
on the machine of that run.

Post-route ECO
--------------

**Cause of C5's failure.** C5's ECO round extracted the routed database in
the session that then routed it again and wrote it. ``extract_parasitics``
orders each net's wires into chained paths before it extracts, and leaves
the reordered wires in the database: C5's final DEF holds a wire as separate
segments (``M2 (a) (b)``), the ECO round's DEF the same wire as one chain
through vias with explicit zero extensions (``M1 (a) VIA12 (b) VIA12``).
That matches what was seen on C5's rerouted layout: ``check_drc`` read 80,003
faults in the ECO session against none on the routed database read alone,
and sign-off read about 25,000 routing faults, 1,828 DRC faults and 13 M2
wire ends that LVS found missing from the GDS.

The flow now extracts a database only in a session of its own
(flow/extract.tcl), which reads the database, writes the SPEF and never
writes the database back. The ECO round starts that session on its input,
reads the SPEF at each corner, repairs, and writes its own database before it
extracts its output for the closing figures.

**Only the changed nets.** With the input extracted in its own session, a
trial on C5's routed layout made the same repair as below (3 slew and 5 hold
buffers, 18 nets changed), kept every guide and removed the wires of the
changed nets only. The router read 564 violations after its first pass and
449 after the second, at about ten minutes and 27 GB a pass, and was
stopped. The router routes every net that has guides again over wires that
it also reads, so once anything changed the round removes every signal wire
and routes the whole layout again from the guides that the incremental
global route updated. The trial's logs were in a build folder that the
machine did not keep, so only its figures are given here.

**The round of C6.** The round read the extracted routed layout at setup
+29.8 ps (SS) and hold +23.7 ps (SS) and +0.4 ps (FF), the C5 figures. With a
hold margin of 8 ps it added five hold buffers and three slew buffers:

.. code-block:: text

   worst slack max 29.8
   hold slow: worst 23.7, tns 0.0, 0 endpoints
   hold fast: worst 0.4, tns 0.0, 0 endpoints
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   0.382 |   0.000 | rows/h0.memory/wd_in[228]
       final |       0 |       5 |            0 |    +0.0% |   8.331 |   0.000 | rows/h0.memory/addr_in[4]
   [INFO RSZ-0032] Inserted 5 hold buffers.
   max displacement            3.1 u
   eco: 8 cells added, 0 resized, 18 nets changed

The round then removed every signal wire and routed the whole layout again
from the updated guides, in seven passes and 68 minutes (peak 27.4 GB), with
no antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14844.
   [INFO DRT-0199]   Number of violations = 2112.
   [INFO DRT-0199]   Number of violations = 1317.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

On the round's own extraction of its output the figures were setup +32.6 ps
(SS) and hold +25.2 ps (SS) and +8.4 ps (FF), against +29.8, +23.7 and
+0.4 ps before; the final stage, after fill, read the same.

**A second round.** A round on the first round's output, with the same
margins, found nothing to fix, changed no net, did not route and read the
same figures. The DEF written from its database equals that of its input
(the two databases differ in 53,232 of 100,950,173 bytes, which was not
traced further):

.. code-block:: text

   ECO_INPUT=5_3_eco.odb ECO_OUTPUT=5_4_eco_check.odb openroad ... flow/eco.tcl
   hold slow: worst 25.2
   hold fast: worst 8.4
       final |     +0.0% |       0 |       0 |             0 |         0
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 0 cells added, 0 resized, 0 nets changed
   worst slack max 32.6
   hold fast: worst 8.4, tns 0.0, 0 endpoints


Liberty models
--------------

C5's Liberty models put the rising clock-to-output arcs up to 19.1 ps (SS),
11.9 ps (TT) and 8.3 ps (FF) later than the routed timing at the check's
5 fF load. The offset is the delay that the 5 fF of the output ports'
``set_load`` adds at each port's driver, counted twice: flow/views.tcl read
the SPEF and then the functional constraints, whose reference-pin lookup
updates timing while they are read, so the output load set after it stayed
on the drivers of the SPEF's port nets, and the model's table then adds the
load that the design reading the model sets on the port. The flow now sets the output load to 0 and
reads the SPEF again before it writes each model (about 20 seconds a
corner). The constraints of the views are unchanged, because the check reads
them too. Three trials before the cause was found left the models unchanged or
shifted both sides alike: leaving out the derates (the model was
byte-identical), setting the load to 0 after the SPEF without reading it
again (no change), and an input transition of 100 ps (+17.56 ps on both
sides). The mechanism is inferred from these trials and from the order of
the script, not read in the tool's source. The check compares only the
maximum arcs.

``make views-check`` on C6's views, against the routed timing of the same
database:

.. code-block:: text

   liberty SS: 782 setup arcs, largest difference 0.00 ps, latest miss_ready rise 222.6 ps routed, 222.6 ps in the model
   liberty SS: 496 output arcs, largest difference 0.83 ps, latest wb_data[115] rise 657.7 ps routed, 657.4 ps in the model
   liberty TT: 496 output arcs, largest difference 0.81 ps, latest wb_data[15] rise 483.9 ps routed, 483.6 ps in the model
   liberty FF: 496 output arcs, largest difference 0.81 ps, latest wb_data[15] rise 385.8 ps routed, 385.5 ps in the model
   pass: liberty-SS
   pass: liberty-TT
   pass: liberty-FF
   pass: lef-size
   pass: lef-pins
   pass: lef-supply
   pass: lef-obstructions
   pass: spef
   pass: sdc-func
   pass: sdc-shift

Sign-off
--------

``make signoff`` at 4158c28, from the empty build folder, ended with one
failed check:

.. code-block:: text

   ERROR faults       7 of 8 items passed, 244 s
           error busy_idle: the command fails without the fault: power ratio: FAIL, build/gatesim/activity_load.vcd is missing
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL emb_slice (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The ``busy_idle`` entry measures the power ratio from the gate-level activity
of the final netlist, and ``make signoff`` built that activity only in the own
checks, after the sign-off run; C5 had run its stages one by one, with the
activity built before the sign-off run. Commit 15a293a makes the activity a
prerequisite of ``make signoff``. ``make signoff`` at 15a293a then ran in the
same build folder, kept every stage by its content hash, and read:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 422 s
   PASS  routing      6 of 6 items passed, 907 s
   PASS  drc          3 of 3 items passed, 1520 s
   PASS  lvs          7 of 7 items passed, 445 s
   PASS  faults       8 of 8 items passed, 312 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS emb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

A further run with ``--record`` on the same build passed too (29 checks, with
record not applicable while it writes) and renewed runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - C5
     - C6
   * - setup, SS (func)
     - +29.8 ps
     - +31.6 ps
   * - setup, SS (shift)
     - +820.5 ps
     - +819.7 ps
   * - hold, SS, TT and FF (func and shift alike)
     - +23.7, +15.1, +0.4 ps
     - +25.2, +16.4, +8.4 ps
   * - clock slew, worst
     - 26.8 ps
     - 27.0 ps
   * - routing, DRC, LVS
     - clean
     - clean
   * - IR drop, worst rail
     - 2.89% (20.3 mV)
     - 2.89% (20.3 mV)
   * - wire length on M5, M6, M7 (um)
     - 34,723, 47,278, 10,333 of 440,703
     - 34,712, 47,303, 10,377 of 440,650
   * - placed standard cells
     - 62,286
     - 62,294

The worst hold endpoint at FF is now ``rows/h0.memory/addr_in[4]`` from
``rows/group_a/wr_slot[4]``, +8.4 ps, the endpoint at which the ECO round's
hold repair ended. The worst setup path runs from ``miss_ready`` to a
statistics counter, +31.6 ps.

The own checks on the final layout, from the first ``make signoff``:

.. code-block:: text

   SCAN SHIFT PASS: 16 of 16 chains, 514 to 515 flops, 8239 scan flops, 3 lockups, pattern 579 bits
   RESET X PASS: six control outputs known for 445.9 ns after the release (379 clk cycles), 0 unknown events
   slvt share: pass, 0.0% of the cells are SLVT, limit 35.0%
   insertion delay core_clk SS: 8171 sinks, latest 309.2 ps at misses/m0_ce_q$_SDFF_PP0_/CLK, earliest 214.7 ps at rows/maximum/held_exp[1]$_SDFF_PN0_/CLK, mean 274.7 ps, limit 350.0 ps
   insertion delay core_clk TT: 8171 sinks, latest 228.0 ps at misses/m0_ce_q$_SDFF_PP0_/CLK, earliest 158.5 ps at rows/maximum/held_exp[1]$_SDFF_PN0_/CLK, mean 203.8 ps, limit 350.0 ps
   insertion delay core_clk FF: 8171 sinks, latest 185.6 ps at stream/beat0_data_q[47]$_DFF_P_/CLK, earliest 127.4 ps at rows/maximum/held_exp[1]$_SDFF_PN0_/CLK, mean 164.6 ps, limit 350.0 ps
   idle to load 13.80%, limit 15.0%
   power ratio: pass
   check_floorplan: all checks passed

The second ``make signoff`` kept the reports of the SLVT share, insertion
delay and power checks by their content hash, and ran the scan shift, the
four-state reset, the floorplan check and the views check again; all passed
again. The release run, ``signoff run signoff/emb_slice.toml --release`` on
the same build with the renewed runs/signoff.csv:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1360 s
   PASS  faults       8 of 8 items passed, 272 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS emb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Not run
-------

No ``make signoff`` at 15a293a started from an empty build folder within
this run; the one from an empty folder ran at 4158c28, and the two commits
differ only in the order of that target's prerequisites. Run C7
(release_c7.rst) is that run, at 615c817, whose flow equals 15a293a's; it
passed and gave the same layout. The logs of the trial that routed only
the changed nets were not kept. Hold in the shift mode is repaired by the
flow without the registers behind clock gates (OpenSTA leaves them untimed
there), and sign-off reads them at +8.4 ps at FF, the same as in ``func``.
