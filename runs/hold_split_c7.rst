Hold cells of release 1.0 by endpoint
=====================================

Release 1.0's routed layout (run C9, byte for byte C7) holds 10,630 cells that
hold repair inserted, all named ``hold<N>``. Before any change for release
2.0 they were classified by the endpoint that each one serves and by the
clock skew behind it, with scripts/hold_cells.tcl on C9's final database and
its extracted parasitics:

.. code-block:: text

   HOLD_DB=$C9/6_final.odb HOLD_SPEF=$C9/6_final.spef HOLD_BUILD=$OUT \
     openroad -no_init -no_splash -exit -threads 4 scripts/hold_cells.tcl

Here ``$C9`` is C9's build folder, which was only read, and ``$OUT`` a folder
of its own. The flow's settings were those of release 1.0 (no variant). The
script gives each cell to the first stage database that holds it, then times
the final database in four sessions of one corner each: FF and SS in mode
``func`` for the cells of the tree, fast, route and ECO stages, and FF and SS
in mode ``shift`` (constraints/shift.sdc, ``scan_en`` left free as in the
shift stage) for the cells of the shift stage. A cell's endpoint is that of
the worst min path through its input pin, taken from one path search per
session, with a search of its own for the 19 (FF) and 15 (SS) cells whose
pin slack that search did not reach. Skew is the capture clock's late
latency less the launch clock's early latency, with OCV and before CRPR. An
input port launches at the register that its budget refers to. The whole run
took 5 min 46 s, of which the path searches took 14 to 28 s a session.

The stage of each cell agrees with the resizer's own counts:

.. code-block:: text

   4_cts.log:[INFO RSZ-0032] Inserted 9258 hold buffers.
   4_2_shift.log:[INFO RSZ-0032] Inserted 1090 hold buffers.
   4_3_fast.log:[INFO RSZ-0032] Inserted 1 hold buffers.
   5_1_grt.log:[INFO RSZ-0032] Inserted 276 hold buffers.
   5_3_eco.log:[INFO RSZ-0032] Inserted 5 hold buffers.

   cts    4_cts.odb        9258 hold cells,  9258 new
   shift  4_2_shift.odb   10348 hold cells,  1090 new
   fast   4_3_fast.odb    10349 hold cells,     1 new
   grt    5_1_grt.odb     10625 hold cells,   276 new
   eco    5_3_eco.odb     10630 hold cells,     5 new

The split
---------

Cells by endpoint class and by the stage that inserted them. Skew and slack
are those of the worst min path through each cell, at FF and at SS. The
SRAM rows rest on the typical-only SRAM model (50 ps of input hold at every
corner), so they are estimates.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Tree
     - Shift
     - Route
     - ECO
     - Total
     - Skew at FF (ps), median and range
     - Skew at SS (ps), median
     - Worst slack (ps), FF and SS
   * - Scan inputs (SI)
     - 5,329
     - 142
     - 237
     -
     - 5,708
     - 26.0 (-7.9 to 70.0)
     - 48.2
     - 11.0, 29.3
   * - H0 (rows/h0.memory)
     - 559
     -
     - 3
     - 2
     - 564
     - 34.5 (20.6 to 41.5)
     - 60.1
     - 8.4, 42.4
   * - H1 (rows/h1.memory)
     - 229
     - 1
     -
     -
     - 230
     - 15.7 (12.5 to 22.9)
     - 31.7
     - 11.0, 46.4
   * - H2 (rows/h2.memory)
     - 911
     -
     - 2
     -
     - 913
     - 38.0 (20.1 to 42.2)
     - 71.1
     - 9.4, 47.0
   * - H3 (rows/h3.memory)
     - 1
     -
     -
     -
     - 1
     - 14.1
     - 28.5
     - 25.1, 105.2
   * - M0 (misses/m0.memory)
     - 676
     - 3
     -
     -
     - 679
     - 24.0 (11.4 to 25.9)
     - 41.3
     - 13.1, 65.1
   * - T0 (tags/t0.memory)
     - 70
     -
     -
     -
     - 70
     - 3.7 (2.3 to 6.5)
     - 12.3
     - 11.6, 54.1
   * - T1 (tags/t1.memory)
     - 127
     - 1
     - 5
     -
     - 133
     - 15.1 (12.7 to 22.2)
     - 32.1
     - 10.3, 47.8
   * - Gated core registers
     - 857
     - 26
     - 19
     -
     - 903 (with 1 of the fast stage)
     - 34.5 (14.4 to 68.4)
     - 60.8
     - 11.2, 29.7
   * - Ungated core registers
     - 15
     -
     - 7
     -
     - 22
     - 69.8 (29.5 to 70.2)
     - 106.5
     - 11.8, 54.1
   * - Input ports
     - 484
     - 348
     - 3
     - 3
     - 838
     - 16.0 (6.9 to 39.4)
     - 26.9
     - 16.6, 43.9
   * - Crossings from ``hclk`` to ``clk`` (shift)
     -
     - 430
     -
     -
     - 430
     - 91.0 (90.2 to 112.7)
     - 149.1
     - 18.9, 97.6
   * - AHB outputs (shift)
     -
     - 139
     -
     -
     - 139
     - 77.2 (76.7 to 80.5)
     - 122.7
     - 20.0, 60.3
   * - Every cell
     - 9,258
     - 1,090
     - 276
     - 5
     - 10,630
     - 27.5 (-7.9 to 112.7)
     - 48.7
     - 8.4, 29.3

The single cell of the fast stage serves a job register of lane group A
(``rows/group_a/job_gate``), launched from ``fills/head_gate``. Every class
has its worst slack at FF, so the count is set at FF. Most classes show a
little over half the skew at FF that they show at SS. For 992 cells the
worst path at SS ends at another endpoint than at FF, and the class above is
the FF one.

Lines from the report hold_cells.txt, which the run wrote beside the
per-cell list hold_cells.csv:

.. code-block:: text

   scan path cells that drive SI pins alone, through further hold cells: 3962 of 5708
   cts    scan path between clock groups                                    5083   3260    26.2   -7.9   70.0   11.0   22.4 ...
   cts    scan path in one clock group                                       246    245    23.9   12.5   41.2   14.6   25.5 ...
   cts    sram rows/h2.memory from rows/group_b/write_phases[1].write_gate   270     64    38.4   37.2   42.2   13.2   20.6 ...
   cts    gated rows/group_b/job_gate from fills/head_gate                   195     61    44.5   40.1   48.5   13.7   22.7 ...
   cts    gated rows/group_b/job_gate from rows/grad_gate                    174     94    30.3   25.7   32.5   15.8   22.1 ...
   cts    gated rows/park_gate from rows/hold_gate                           103     82    22.8   20.6   24.3   16.7   21.6 ...
   shift  crossing hclk to clk                                               430     44    91.0   90.2  112.7   18.9   44.1 ...
   shift  ahb output                                                         139     34    77.2   76.7   80.5   20.0   24.9 ...

Causes
------

**Scan inputs.** More than half of the cells (5,708) sit on the path from a
flip-flop's output to the scan input of the next flip-flop of its chain. The
SI hold check of the scan flip-flop stays in mode ``func`` with ``scan_en``
at 0, so the tree stage's functional repair paid for these paths, and shift
times the same paths on the same trees. Only 26 of these cells lie on paths
with at most 5 ps of skew at FF, and 5,439 lie between two clock groups. A
typical path at FF runs from a register of one gated lane-group phase to one
of another, 26 ps later:

.. code-block:: text

   0.9  141.8 ^ rows/group_b/stages[0].phases[3].words[55]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  25.4  167.2 v rows/group_b/stages[0].phases[3].words[55]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  13.9  181.1 v hold14064/Y (BUFx2_ASAP7_75t_R)
   0.8  167.8 ^ rows/group_b/stages[0].phases[0].words[55]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        13.1   slack (MET)

The chains are ordered by placement within each clock domain, so a chain
steps between gated branches that the builder padded to different depths.
This is the skew between gated branches, showing at scan inputs rather than
data inputs.

**SRAM inputs.** 2,590 cells serve SRAM inputs, on 1,051 pins. Each SRAM
clock pin arrives after the registers that write it (median at FF 15 to
38 ps on H0, H1, H2, M0 and T1, 3.7 ps on T0), and the model asks for 50 ps
of input hold on top, so even T0 took 70 cells. The macros differ: the clock
pins of H0 and H2 arrive at 177 and 174 ps at FF (median of the capture
latency), those of H1 and H3 at 158 and 148 ps, so H0 and H2 took 1,477
cells and H1 and H3 231. A path at FF from a write register of lane group B
to H2:

.. code-block:: text

   1.0  135.5 ^ rows/group_b/write_phases[2].words[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  15.8  148.3 ^ clkbuf_sram_rows_h2_memory_0/Y (BUFx8_ASAP7_75t_L)
  22.4  170.7 ^ clkbuf_sram_rows_h2_memory_1/Y (BUFx8_ASAP7_75t_L)
   2.9  173.6 ^ rows/h2.memory/clk (fakeram7_256x256)
  50.0  223.4   library hold time
        16.4   slack (MET)

**Gated branches.** 925 cells serve registers, 903 of them behind a clock
gate. The largest groups are the job registers of both lane groups, which
capture a median 21 to 45 ps after ``fills/head_gate`` and
``rows/grad_gate`` (549 cells), and ``rows/park_gate`` 23 ps after
``rows/hold_gate`` (103 cells).

**Fabric tree in shift.** 569 of the shift stage's 1,090 cells serve the
bridge crossings from ``hclk`` to ``clk`` (430 cells on 44 capture
registers, mostly ``wdata_capture_q`` and ``addr_capture_q``) and the AHB
outputs (139 cells on 34 ports). Under the one test clock the fabric
registers launch at 63 to 64 ps at FF. The core's capture registers take
the clock at a median of 154 ps, and the outputs' budget refers to a core
register at 141 ps. One write-data crossing carries ten hold cells:

.. code-block:: text

   0.2   62.7 ^ bridge.wdata_hold_q[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  11.6  210.6 v hold19465/Y (BUFx2_ASAP7_75t_R)
   0.7  153.7 ^ bridge.wdata_capture_q[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        44.6   slack (MET)

**Input ports.** 838 cells serve paths from input ports, 490 in ``func``
and 348 in ``shift``. The tree stage's 484 are on ``fill_data``,
``s_upd_tuser``, ``fill_side``, ``hwdata``, ``s_upd_tdata``, ``scan_in``,
``haddr`` and ``hwrite``, in that order of count. Their budgets have a
minimum input delay of 0 at the register nearest the mean clock arrival, and
the registers that capture them take the clock a median 16 ps later at FF.
The causes named in the plan of release 2.0 (Where 1.0's cells go) do not
cover this class.

Order of work
-------------

The order follows the count of each class and the plan's steps
(Release 2.0: a second base layout of the slice, Plan by cause).

.. list-table::
   :header-rows: 1

   * - Step
     - Cells in 1.0
     - Work
   * - Chain order
     - 5,708
     - Order each chain by clock group and leaf, then placement, so that
       neighbours on a chain share a leaf. It belongs with the tree work,
       because the functional repair pays for these paths.
   * - SRAM clock windows
     - 2,590
     - Give each macro its own clock advance ahead of its write registers,
       most on H0, H2 and M0.
   * - Gated branches
     - 925
     - Keep the skew between the job, park and hold groups and their
       launching groups within what hold allows, at the tree.
   * - Input ports
     - 838
     - Not in the plan. With 1.0's constraints, the lever is the latency of
       the port registers against the mean arrival. This needs a decision
       before the tree work.
   * - Fabric tree in shift
     - 569
     - Delay at the fabric root, timed against the AHB budgets in ``func``.

The flow's hold repair runs with a 14 ps margin (``cts(hold_margin)``) for
the tree, shift, fast and route stages, against the project's margin of
+5 ps at sign-off. The tree stage's cells end on paths with a median slack
of 22.8 ps at FF. How many cells that margin costs was not measured.

Not run
-------

The classification reads the stage databases for cell names only. Every cell
is timed on the final routed layout, with the cells of later stages in place,
so it shows the path that the cell serves now. That path may differ from the
one that the cell was inserted for. TT was not timed, and CRPR is left out of
the skew (8.2 and 12.6 ps of credit on the two functional paths above). No
fix was tried and no cell was removed, so the order of work rests on the
counts alone. Release 2.0's layout does not exist yet.

The recovery figures of the 1.0 layout, read by scripts/recovery.tcl from
the final database and the power ratio report, are the baseline of the
2.0 targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (C9)
     - 2.0 target
   * - Hold cells
     - 10,630
     - at most 3,000
   * - Standard-cell area without spares (62,294 cells)
     - 8,217.46 um2
     - at most 7,720 um2
   * - Load power, standard cells at TT
     - 10.279 mW
     - at most 9.97 mW
   * - Idle power, standard cells at TT
     - 1.418 mW
     - at most 1.418 mW
   * - Idle to load
     - 13.80%
     - at most 15%
