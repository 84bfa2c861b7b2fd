Post-route round on the changed nets alone
==========================================

Release 1.0's post-route round (flow/eco.tcl, 5_2_route.odb to 5_3_eco.odb)
repairs slew, setup and hold on extracted parasitics, legalizes the new and
resized cells, and then removes every signal wire and routes the whole layout
again. On run C9 that took 5,718 s for 8 added cells and 18 changed nets, of
which the detailed route was 5,233 s. Release 2.0 is to route only the nets
that the round changed, by the method of ECO 1 (run record "ECO 1: ERROR on
unmapped AHB offsets", Routing).

The method is selected in variant 2 of the flow by ``eco(route)`` set to
``changed`` in flow/settings_2/eco.tcl. Without it (release 1.0, no
``FLOW_VARIANT``) the round takes the full reroute exactly as before. With it,
the round writes the edited DEF, the changed signal nets and the box of every
pin on them, and starts eco/route.tcl with its file names set to
``5_3_eco_*``. The copy's wiring of the changed nets is then spliced into the
round's own session, the database is written, and the comparison of
eco/hold_nets.py proves that every other net is as the repair left it. ECO 1
keeps its file names and its behaviour, since every new name defaults to the
one it had.

Both runs below read a copy of C9's 5_2_route.odb in a build folder of their
own, with ``FLOW_VARIANT=2`` and 14 router threads (``drt(threads)``), beside
other jobs on the machine. Each made the same
repair as C9's round:

.. code-block:: text

   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: 8 cells added, 0 resized, 18 nets changed

The 18 include VDD and VSS, so 16 signal nets are routed.

Run P1: a window around each changed net's pins
-----------------------------------------------

ECO 1 keeps every net with metal within 3 um of one box around the change as
a routed net without guides. Here the changed nets lie far apart, and six of
them run about 70 um from the west pins to the hot-row macros, so P1 took one
box per net (the box of its pins). That still kept 7,102 nets routed:

.. code-block:: text

   hold: 56483 nets held as special wiring (1045468 shapes), 7102 nets near the change kept as routed nets, 16 nets to route; 16 windows in database units

The router read 1,032 violations after its first pass and 915 from the
fourth pass on, each pass over most of the die (8, 6.5 and then about
2.5 minutes). Every one but two lay between a kept net and a held net, and
the two were a short on M2 between the changed net ``net20275`` and the kept
net ``tags/_1487_`` at 70.52, 110.38 um, over the new slew buffer
``wire20291``:

.. code-block:: text

   eco route: 2 faults on changed nets, 913 between unchanged nets
   Error: route_copy.tcl, 63 eco route: the router left 2 faults on changed nets

The kept net ran on M2 across the pins of the buffer that the repair had just
placed under it, and the router does not move a net that it has no guides
for. The stage stopped after 2,607 s. The router had also altered 48 kept
nets, which the next try would have held as special wiring.

Run P2: crossing nets, pin windows and neighbours
-------------------------------------------------

Three changes followed from P1:

- A net whose metal on M1 or M2 covers a new or resized cell is routed again
  with the changed nets (``crossing`` in eco/hold_nets.py). On this repair
  that added 20 nets, among them two clock leaf nets without a non-default
  rule.
- The nets kept as routed nets start from the metal within 0.5 um of each
  pin on a changed net, instead of the whole box of its pins.
- After each try, every held net with metal on the same layer within 0.3 um
  of the changed nets' new wiring becomes a routed net in the next try
  (``neighbours``), so that the router checks every rule against it. Four
  tries are allowed.

.. code-block:: text

   crossing: 20 nets cross the 8 cells on M1 M2
   hold: 61703 nets held as special wiring (1170846 shapes), 1862 nets near the change kept as routed nets, 36 nets to route; 242 windows in database units
   eco route: 0 faults on changed nets, 539 between unchanged nets
   touched: the router altered 33 nets beside the change: ...
   neighbours: 678 held nets lie beside the new wiring and are routed nets in the next try
   hold: 61058 nets held as special wiring (1142801 shapes), 2507 nets near the change kept as routed nets, 36 nets to route; 242 windows in database units

The first try routed the 36 nets without a fault on any of them in
23 minutes 50 seconds of detailed route (708, 543 and then 539 violations,
all between a kept net and a held net, and most of them end-of-line keep-outs
on M2 and M6). The router had altered 33 kept nets while it worked on those
faults, and 678 held nets lay beside the new wiring, so a second try
followed with 2,507 kept nets. It read 1,009, 822 and 821 violations in its
first three passes.

.. code-block:: text

   eco route: 0 faults on changed nets, 817 between unchanged nets
   touched: the router altered 22 nets beside the change: ...
   neighbours: 231 held nets lie beside the new wiring and are routed nets in the next try, 21 stay held since the router altered them
   hold: 60849 nets held as special wiring (1136053 shapes), 2716 nets near the change kept as routed nets, 36 nets to route; 242 windows in database units

The second try again routed the changed nets without a fault (detailed route
32 minutes 34 seconds, 817 violations between unchanged nets from its fourth
pass on), but it altered 22 other kept nets, and 21 of the held nets beside
the new wiring were nets that the router had altered before, which the method
must hold as special wiring. The third try was stopped in its pin access,
4,251 s after the start, because no try had yet come close to leaving every
kept net alone.

Every alteration of a kept net in the first try was one added rectangle, on
M3 in 30 of the 33 nets (for example ``M3 ( 3609 119436 ) RECT ( -9 -34 9
-17 )`` on ``net10350``). The router adds these patches while it works on
the faults between kept and held nets, which it cannot remove. On ECO 1's
copy there were 12 such faults, all against clock nets with a non-default
rule. Here there are hundreds, most of them end-of-line keep-outs on M2 and
M6 against held nets without one, so the method's condition for stopping (a
try in which the router leaves every kept net as it was) is not met on this
layout.

Before and after
----------------

The figures before the round were C9's in every run (setup +29.8 ps at SS,
hold +23.7 ps at SS and +0.4 ps at FF). Neither run reached the figures
after the round.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 round (C9)
     - P1
     - P2
   * - Cells added, resized
     - 8, 0
     - 8, 0
     - 8, 0
   * - Nets changed, signal nets routed
     - 18, every signal net
     - 18, 16
     - 18, 36 (20 crossing)
   * - Nets kept as routed nets in the copy
     - none
     - 7,102
     - 1,862, 2,507, 2,716
   * - Router faults on changed nets
     - 0 (whole layout)
     - 2
     - 0, 0
   * - Router faults between unchanged nets
     - 0
     - 913
     - 539, 817
   * - Kept nets that the router altered
     - none
     - 48
     - 33, 22
   * - Stage time
     - 5,718 s
     - 2,607 s, failed
     - 4,251 s, stopped in the third try
   * - Setup at SS, hold at SS and FF after the round (ps)
     - +32.6, +25.2, +8.4
     - not reached
     - not reached

Outcome
-------

The method's scripts (flow/eco.tcl and the ECO scripts with file names as
settings) are kept in commit 53a1f70 and are not in the flow. Release 2.0's
round takes the full reroute, as release 1.0's, with the one hold margin of
the 2.0 settings. ECO 1's scripts are back to their released form.

Still open
----------

- The round on the changed nets alone does not finish on a repair like C9's.
  The faults that the copy reads between kept nets and held nets, and the
  patches that the router then adds to kept nets, have to be understood
  first. They may come from how the held wiring is written as rectangles
  (``hold`` in the ECO's net script), which ECO 1's small window did not
  show.
- No run reached the splice of the copy's wiring into the round's session,
  its comparison with the edited DEF, or the figures after the round.
- The two clock leaf nets among the crossing nets were not measured for
  their effect on the tree, since no run reached the figures after the
  round.
- The router used 14 threads (``drt(threads)``), as in C9's round.
