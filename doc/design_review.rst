Gasherbrum-EMB design review
============================

The architecture was reviewed twice before the RTL: a first review, and a
second one of the architecture as the first changed it. The protocol models
then found one more fault
of the architecture. Each finding is listed with a case that fails without its
fix, and the architecture was changed as stated. Findings R1 to R11 are from
the first review, S1 to S6 from the second and M1 from the protocol models.
The covering runs are the testbench runs of the Gasherbrum-EMB specification,
Testbench, the Murphi runs of ``make model`` (Gasherbrum-EMB specification,
Protocol models), and the placement and timing runs recorded in the run
records.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lookups of sets s, t, s in three cycles. The first one's state is
       written into the tag RAM at the edge at which the third reads, and W
       already holds t, so the newest state of s is in no register. The third
       lookup works on stale tags and writes them back, losing a promote or a
       dirty bit.
     - Serious
     - W's content moves into W2. L0 compares with L1 to select W and with W
       to select W2, so the select stays 3:1.
     - ``hazards``, pipeline model
   * - R2
     - At ``LANES`` = 8 a half-row is written five cycles after its read.
       With updates r, q, r at full rate the second update of r reads before
       the first one writes, and a single forward holds q, so a gradient of r
       is lost. Update then eviction, and fill then hit, two windows apart fail
       the same way.
     - Serious
     - Each lane group keeps both results in flight, tagged with their slots,
       and forwards the newer one to the add, the reduction and debug reads.
     - ``hazards``
   * - R3
     - A promote takes dirty row X as victim, and an update to X misses two
       cycles later. Its miss request leaves before the write-back of X, so
       the engine returns the old X. Likewise a flush step cleans a way, and a
       promote takes that way before the flush's read, so the write-back
       carries the new row.
     - Serious
     - A write-back pending table holds the row and slot from the deciding
       lookup until the link accepts the transfer. Miss requests for those rows
       wait, a slot with a pending read is no victim, and row operations keep
       lookup order.
     - ``links_early_miss``, ``pipeline_early_miss``,
       ``links_late_writeback``, ``hazards``
   * - R4
     - Five rows of one set miss and their fills return together. Four
       install and still replay, and the fifth promote finds no victim but wins
       L0 every cycle, so the replays never run and the fill link and the
       stream stop.
     - Serious
     - A promote without an eligible victim is refused and waits. Replays rank
       above stream updates, and an installed entry takes no new gradients, so
       it closes.
     - ``pipeline_stream`` (deadlock), ``replay``
   * - R5
     - A flush starts while row R has an open miss entry. The walk passes R's
       set before the fill, R is installed dirty later, and done never reads 1
       or reads 1 without R. At the full hit rate the walk gets no row window.
     - Serious
     - Entries open at the start are marked and written back when they close.
       Done waits for the walk, the marks and the link, and the flush gets one
       row window in four.
     - ``flush``, with done checked against the bound that one window in
       four gives under a full hit stream
   * - R6
     - A reset in mid-traffic. A miss-table entry whose gate enable is low gets
       no clock edge, keeps its row after the reset, and its slots are handed
       out again. Link valids and counters behave the same way.
     - Serious
     - Each domain's synchronized reset, and the initialization walk, force
       every clock gate of the domain open.
     - ``core_reset``, ``fabric_reset``, four-state reset simulation
   * - R7
     - A core reset while the engine holds miss requests. After the reset a
       stale fill arrives for a row that misses again or for no open entry,
       and an orphan beat 1 is taken as beat 0.
     - Serious
     - The engine drops the slice's requests during its core reset. An
       unmatched fill is accepted, dropped and counted, and a beat with
       ``s_upd_tlast`` where beat 0 is due is dropped and counted.
     - ``core_reset``
   * - R8
     - A 30 um lane channel holds about 11,000 cells, 70% full before repair
       and over 90% at 50,000 cells, while the north band is near 15% and the
       strip west of H0 is empty.
     - Serious
     - H0 is flush with the west edge and the channels are about 46 um wide.
       The width is derived again from the trial's cell area.
     - Placement density maps of the trial run
   * - R9
     - The clock budgets were not derived. An RVT H-tree of about 280 um gives
       about 400 ps against the 350 ps cap, and unshared clock branches and
       scan-flop setup take about 70 ps of the set-state loop.
     - Minor
     - LVT tree on M5 to M7, tag RAM clocks and lookup registers on one gated
       branch, and both budgets given as numbers.
     - Placed timing of the loop at SS, insertion delay of the routed tree
       (own script)
   * - R10
     - An eviction holds its lane group until the row's exponent returns, so
       it costs two row windows and the sustained rate falls from about 91% to
       83%.
     - Minor
     - A per-group eviction register frees the row register after one window.
     - ``workload`` with every victim dirty
   * - R11
     - Dequantization is not exact at the range ends. E = 249 with q = 64
       gives 2^128, E = 0 with q = 1 gives a subnormal, and a row with an
       infinity or a NaN has no valid E.
     - Minor
     - Products of 2^128 or more become infinity and those below 2^-126 zero.
       Rows with an infinity or a NaN are written back with E = 255 and a zero
       payload, and fills with E = 255 give NaN.
     - Reference model, ``evict``
   * - S1
     - Four dirty ways of a set are queued by a flush step, and a promote to
       the set follows before their reads. Every way has a pending read and no
       miss entry of the set is open, so the refused fill, which waits for an
       entry of its set to close, is never woken and the fill link stops.
     - Serious
     - The refused fill requests a lookup again as a level, whenever any way
       of its set is eligible.
     - ``pipeline_stream`` (deadlock), ``replay``
   * - S2
     - A reset asserted asynchronously reaches the synchronous reset inputs of
       the core's flip-flops without synchronization. Near a clock edge part of
       them take the reset at one edge and part at the next, and a port can
       accept a transfer while the logic behind it is partly in reset.
     - Serious
     - Both edges of each reset pass through the two flip-flops of its
       ``reset_sync``, and the added latency is included in the minimum reset
       lengths.
     - ``resets``, ``core_reset``, ``fabric_reset``
   * - S3
     - An update accepted before the flush start is still ahead of its lookup
       when the entries are marked, so its miss entry is not marked. An
       eviction write-back decided before the start is still waiting for
       ``wb_ready``. In both cases done reads 1 before the row is in memory.
     - Serious
     - The flush first drains the updates accepted before the start, and done
       waits for every write-back then pending, from the flush or from an
       eviction.
     - ``pipeline_no_drain``, ``flush``
   * - S4
     - An engine that holds ``wb_ready`` until the slice takes its fill. The
       fill is refused because every way waits for an eviction read, the
       eviction waits for a free entry of ``evict_q``, and ``evict_q`` waits
       for ``wb_ready``, so both sides stop.
     - Serious
     - Integration rule. The engine eventually accepts write-backs without
       waiting for a fill to be accepted or a miss to complete. The link model
       includes this dependency.
     - ``links_engine_queue`` (an engine that serves both links from one
       queue), ``backpressure``
   * - S5
     - A fabric reset while the core serves a write. The reset forces the
       bridge's holding registers open, they take the bus values of the reset,
       and the core writes a changed address or value, for example a flush
       start or a seed.
     - Serious
     - The address, write-data and read-data holding registers have no reset
       and keep their own enable.
     - ``resets``, ``fabric_reset``
   * - S6
     - A row whose largest element lies between 63.5 x 2^122 and 2^128 gets
       E = 249. Stochastic rounding can give 64, and 64 x 2^122 = 2^128 comes
       back from memory as infinity.
     - Serious
     - At E = 249 the rounded magnitude is limited to 63.
     - Reference model, ``evict``
   * - M1
     - Row B has gradients 1 and 2 parked and gradient 3 at the stream input.
       L0 grants B's promote, and in the next cycle the entry is not yet
       installed, so L0 grants gradient 3. It hits B through the W select, and
       its add is queued ahead of the replay of gradient 2, so B's gradients
       are applied out of stream order.
     - Serious
     - A stream update also waits while a promote of its own row is in L0
       or L1.
     - ``pipeline_promote_race``, ``pipeline``, and ``replay`` with an
       update of a row with parked gradients at every offset of 0 to 4 cycles
       after the row's fill is accepted

The first review also recomputed the hit schedule at ``LANES`` = 4 and 8, the
port budgets, the pin counts per edge, the outline with its macro area, the
LFSR polynomial and its zero-seed rule, the ERROR response during a core reset,
the idle power with gating near the root, the IR drop and the chain length, and
found no fault in them.

Physical design findings
------------------------

The routed layouts of runs C3 to C5 showed four more faults of the plan and
the flow. Each is listed with its failing case; the covering run is C5 for
P1 to P3 (run records, route_c5) and C6 for P4 (route_c6).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - M0 was stacked directly on H3. Its ``rd_out[0]`` pin lies on M4 only
       0.048 um above its lower edge, inside spacing of H3's M4
       obstruction, so no route to it can be legal (one M4 spacing fault in
       C3 and C4).
     - Serious
     - Neighbouring macros stand at least a halo and four M4 tracks apart
       (2.19 um), placed at 4.32 um.
     - ``macro-gap`` of the floorplan check, with its fault entry; C5's
       routing check
   * - P2
     - ``clk`` sat at the middle of the north edge inside the span of the
       ``miss_*`` pins, between ``miss_data[100]`` and ``[101]``, and the
       router left two M5 spacing faults there that the sign-off item did not
       name.
     - Serious
     - ``clk`` has a slot of its own with a 3 um keep-out, and the miss pins
       lie east of it.
     - Pin-slot rule of the floorplan check, with its fault entry; the
       router's own report of C5
   * - P3
     - Global routing kept long nets on M2 to M4 to save vias, with two to
       four times the resistance of M6 and M7 (a 194 ps stage on a tag-loop
       net), and left M5 to M7 nearly empty. Leaf clock nets get only the
       signal layers, because the router keeps the clock layers for clock
       nets that feed no register.
     - Moderate
     - Resistance-aware layer assignment at global route.
     - Global-route probes on one tree and C5's global route (layer use by
       net class)
   * - P4
     - No working post-route ECO stage: two tries diverged (about 750,000
       router violations at 30% of the first pass), and C5's rerouted
       layout failed sign-off's routing, DRC and LVS checks, because the
       round extracted the database that it then routed and wrote, and
       extraction reorders the wires of the database that it reads.
     - Moderate
     - A scripted ECO stage in the chain that extracts its input in a
       session of its own, repairs on those parasitics, locks unchanged
       cells, routes the whole layout again once anything changed, and
       writes its database before it extracts its output.
     - C6's ECO round (8 buffers, 18 nets, routed clean) and its sign-off
       run; a second round on its output (run records, route_c6)

ECO 1
-----

Release 1.1 answers a transfer to an unmapped offset with the ERROR
response (Gasherbrum-EMB interface, AHB-Lite registers). The change was
made as a functional ECO on the routed database of release 1.0, and each
hazard of it is listed with the test that covers it. The testbench runs are
those of the patched bench in eco/.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The ERROR response takes two cycles, and AHB-Lite pipelines the next
       address phase into the second one. A slave that decodes that phase
       only from IDLE, or that holds ``hreadyout`` low one cycle too long,
       loses or delays the transfer behind an unmapped one, and a mapped
       transfer ahead of an unmapped one can leave its response on the bus.
     - Serious
     - The slave leaves ERROR for IDLE at the edge that ends the first
       cycle, so the phase sampled at the end of the second cycle is decoded
       by its own address and size.
     - ``ahb`` (unmapped after unmapped, mapped after unmapped and unmapped
       after mapped, pipelined; NONSEQ and SEQ bursts of the sweep)
   * - U2
     - An unmapped transfer meets a reset: in the first cycle after the
       fabric reset ends, while the bridge still closes an aborted access, or
       during a core reset and the initialization walk, where a mapped
       transfer may get either response.
     - Serious
     - The decode does not depend on the bridge or the core's ready status,
       so an unmapped transfer gets ERROR in one wait state in every case,
       and a fabric reset clears an ERROR response in progress.
     - ``fabric_reset`` (ten resets, an unmapped transfer taken at edge
       ``m + 2``), ``core_reset`` (unmapped transfers through three resets,
       near both ends of the window)
   * - U3
     - The map depends on ``LANES``: SEED[4] to SEED[7] (0x030 to 0x03C) are
       mapped at 8 and unmapped at 4. A decode written for one size answers
       the other wrongly, and an unmapped write that reached the core would
       change a seed or start a flush.
     - Serious
     - The decode takes ``LANES`` from the top, and a transfer that gets
       ERROR loads no address and raises no request.
     - ``ahb`` (every word from 0x000 to 0xFFC read and written, with the
       count of mapped words checked against the map at the built size, and
       every register and counter read back); the unit bench of the AHB
       slave at ``LANES`` = 4 and 8
   * - U4
     - A functional patch that misses an endpoint, or reuses a net that
       differs from the reference in a few input patterns: random
       simulation of the two netlists met the difference at ``error_q`` in
       one pattern of 32,768.
     - Serious
     - The changed endpoints come from a miter of the routed netlist and the
       patched RTL's synthesis, each output settled by SAT, and the patched
       netlist is proved against the reference in the same way before any
       edit.
     - The netlist patch's own proof, and sign-off's equivalence check on
       the ECO layout
   * - U5
     - The router, given the edited database, rips up and reroutes nets
       across the whole die: its first pass had reached 10% after 4.5
       minutes.
     - Moderate
     - The router works on a copy in which every unchanged net is held as
       fixed special wiring away from the change and stays a routed net
       without guides beside it, since the router checks no corner spacing
       against special wiring (11 faults at sign-off when every net was
       held). Only the changed nets' wiring is written back into the
       edited database.
     - The route stage's comparison of every net with its source, and
       sign-off's frozen check (``nets_rerouted``), routing and DRC checks

Release 2.0
-----------

Release 2.0 is a second base layout of release 1.1's function that recovers
the hold repair of release 1.0 at its causes and carries spare cells. V1 to
V5 are the findings of the plan's review against the budgets and at mode
changes, each checked against the files that it cites, and the plan was
changed as stated. W1 to W9 are the hazards of the change itself, found while
it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The SRAM clock advance was bounded only by input setup at SS. An
       advance of 120 ps at FF grows to about 200 ps at SS, where the
       typical-only SRAM model still gives 196 ps of clock-to-output with the
       early derate, so hold at a read register is 196 + 5 - 200 - 8 - 9 - 15
       = -31 ps on each of the 1,280 read-data bits of H0 to H3 and M0.
     - Serious
     - Each SRAM's branch is taken from the ungated net that leaves the most
       of three margins: input hold at FF, output hold at SS and input setup
       at SS, each over its repair margin (the SRAM window of the tree
       stage).
     - The window's lines in the tree stage's log (release 2.0 trials), and
       sign-off's hold at SS and FF on the 2.0 layout
   * - V2
     - T0 and T1 are clocked ungated and written from W, which sits behind
       its own gate. Kept at W's latency, the write port's hold at FF is
       0.95 x 35 - 50 - 8 = -25 ps on 144 pins, about 430 buffers.
     - Serious
     - T0 and T1 get the same window as the other SRAMs against the
       registers that write them (W and L0), and the set-state loop gains the
       advance.
     - The tag write port's input hold and the loop's setup before and after
       the window (release 2.0 trials)
   * - V3
     - The 1,090 shift-stage cells sit on the bridge crossings and the AHB
       outputs, where the short fabric tree meets the core tree under one
       test clock, which chain order does not touch. The baseline left out
       276 cells after global route and counted the SRAM inputs with their
       outputs.
     - Serious
     - The split was measured on the 1.0 layout before any change (10,630
       cells), and the fabric tree gets a delay at its port that brings its
       mean arrival near the core tree's at SS.
     - The split of the 1.0 layout (run record hold_split_c7), and the
       hold-cell figure of the recovery check on the 2.0 layout
   * - V4
     - At 7% less load the ratio allows 1.434 mW of idle power against
       1.0's 1.418 mW. Spare flip-flops on an ungated clock add about 27 uW
       in idle, which gives 15.08%.
     - Serious
     - Spare flip-flops are clocked below spare clock gates that are closed
       in functional mode and opened by ``scan_en``, and idle power gets a
       limit of 1.0's figure.
     - The power ratio and the recovery check on the 2.0 layout
   * - V5
     - One hold stage at SS and FF together takes the port budgets from a
       register chosen for both corners, 16 ps after the FF mean: on C4 the
       stream inputs read +2.8 ps in the flow against -13.2 ps at sign-off.
     - Serious
     - The tree stage no longer repairs hold. The shift and functional hold
       stages each time the FF corner alone, with one hold margin for every
       repair session.
     - Port hold at FF in both modes at sign-off on the 2.0 layout
   * - W1
     - The SI hold check of a scan flip-flop stays in the functional mode
       with ``scan_en`` at 0. Chains stitched by location crossed from one
       gated branch to another at most steps, and 5,708 of release 1.0's
       hold cells served SI pins.
     - Serious
     - In release 2.0 a chain walks the registers of one clock gate after
       another, so a step changes branch only where a group ends (127 groups
       in 16 chains).
     - The hold-cell figure and split of the 2.0 layout, and the scan shift
       check through every chain
   * - W2
     - A spare clock gate with its functional enable on a tie-low is held
       closed by the timer in shift too, so the spare flip-flops are
       unclocked and the SI pins behind them unconstrained (``--early``:
       constrained, 3 endpoints).
     - Serious
     - The gates' enable comes from a scan flip-flop on the ungated clock
       whose data input is tied high, so its inverted output holds every gate
       closed from the first edge on, and the timer times the gates.
     - The constrained check of ``signoff run --early`` on the placed 2.0
       database, and the spare check
   * - W3
     - A spare clock gate over a west-to-east band of 27 flip-flops gets a
       subtree 73 um wide and the full core high, and its flip-flops arrived
       at up to 375 ps at SS, over the 330 ps margin of the insertion delay.
     - Serious
     - Each gate serves a tile of up to 10 flip-flops (nine gates).
     - The insertion-delay check on the 2.0 layout
   * - W4
     - Spare cells add flip-flops and gates that the 2.0 synthesis does not
       have, and the spare flip-flops sit on the chains. On run D7 a spare
       flip-flop at the end of each of nine spare groups drove a functional
       flip-flop's scan input; equivalence left those nine undecided, and the
       comparison with the RTL reported 244 registers differing and 40
       without a partner, though both compare with ``scan_en`` at 0.
     - Serious
     - Spare outputs are open and their flip-flops never clock in functional
       mode. The spare groups end the chains, so that no spare flip-flop
       drives a functional scan input; on D7's final netlist with those links
       cut, equivalence and the RTL comparison both passed (run record
       "Spare flip-flops against equivalence").
     - Sign-off's equiv and rtl checks on the 2.0 layout, and the spare
       check's chain rule (fault entry ``spare_in_chain``)
   * - W5
     - Release 2.0 changes scripts that release 1.0 shares: the settings
       overlay, the stitch stage's chain order, the tree stage's hooks and
       the post-route round's routing. Every stage of 1.0 hashes its
       scripts, so its stages run again, and a fault in a shared change would
       alter 1.0.
     - Serious
     - Each change is selected by a setting that only the 2.0 settings hold;
       with no variant each script takes 1.0's path.
     - A clean build of ``make signoff-1.1`` compared byte for byte with C7
       and E4
   * - W6
     - Input ports that the budgets hold to a minimum delay of 0 at the mean
       arrival are captured by registers clocked after the mean (the fill
       and stream inputs: 838 of 1.0's hold cells).
     - Moderate
     - Not among the plan's causes. A group window that moved clock gates by
       slack was tried three times and left more hold misses than none, so
       these registers keep the builder's latency and their hold cells.
     - The split of the 2.0 layout
   * - W7
     - T0 and T1 each have two clock pins of 25 fF on one BUFx8 branch
       buffer. The clock-pin slew check read 72.2 ps at SS on C9's layout
       and 68.4 ps on 2.0's tree stage, over 60 ps.
     - Moderate
     - BUFx12f branch buffers for T0 and T1, in variant 2 and in release
       1.2's variant 12. The check read 53.6 ps at SS on D17's routed
       layout and 53.4 ps on release 1.2's (run F2).
     - The clock-pin slew check at SS, TT and FF in both modes
   * - W8
     - Chains that walk one clock group after another cross the die for
       each group, so the nets that drive SI pins, which are also their
       flip-flops' functional outputs, doubled in length (91,900 um of
       half-perimeter on run D7 against 46,296 um on C9) and switch with the
       data in functional mode.
     - Serious
     - Each group is walked from the flip-flop nearest the end of the group
       before, each step to the nearest flip-flop left: 28,722 um of steps
       against 59,837 um along the rows and 21,456 um in C9's strips, with
       125 steps between groups against C9's 4,502 (trial D11). Not yet in a
       routed layout.
     - Load power on the 2.0 layout (recovery check)
   * - W9
     - The tree stage's useful-skew step moves a padded branch ahead of its
       delay buffer where its registers launch failing paths. Without dummy
       loads, run D15's step moved ``misses/wpt_state_gate`` ahead of a
       delay buffer, and the twelve port registers below it arrived 64.8 ps
       before the mean at SS at sign-off, over the 58.8 ps (5% of the
       period) of the clocks check.
     - Serious
     - The step keeps every port register (fed by an input port or driving
       an output port, 1,150 of them) within 45 ps of the mean arrival at
       SS on placement parasitics (``cts(skew_keep_ports)``); on D15's
       placement it kept two loads back and left the port registers at most
       35.7 ps from the mean, against 64.4 ps in D15's tree stage.
     - Sign-off's clocks check (port skew) on the 2.0 layout

Release 1.2
-----------

Release 1.2 repairs two faults of release 1.1's function, found at the ports
after its sign-off. Each is listed with the test of the patched bench in eco2/
that fails on release 1.1's sources and passes on the repaired ones.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A flush step is granted one cycle before the last replay of a marked
       entry of its set. The replay takes the entry out of the installed
       state at its grant, so the step sees the way free in L1, queues it
       and, since the replay's row operation is issued before the step's
       deferred read, writes back the replayed content. The entry's close
       then finds the way dirty and queues the row again, and every later
       requantization takes other LFSR bits than the specified sequence.
     - Moderate
     - The miss table keeps the way of an entry whose last replay is in L0
       busy for the lookup in L1, so the step skips it and the close writes
       the row back once. No other lookup that reads the miss table in L1
       can meet a replay granted one cycle later, because promotes, replays,
       debug reads and stream updates are granted only in the first cycle of
       a window.
     - ``flush`` (its flush_replay part)
   * - X2
     - The fabric master leaves reset with the slice and presents its first
       address phase at edge ``m + 1``, while the synchronized fabric reset
       still holds the slave. The transfer is ignored but its data phase
       ends with OKAY, so a write is lost and a read returns stale data.
     - Serious
     - Two registers of the AHB slave outside the fabric reset sample that
       address phase and answer it with the two-cycle ERROR once the reset
       has ended. While ``hresetn`` is low the response is masked, so
       ``hreadyout`` stays high during the reset.
     - ``fabric_reset`` (with its fabric_first part)
