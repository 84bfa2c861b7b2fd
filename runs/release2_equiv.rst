Spare flip-flops against equivalence
=====================================

Run D7's sign-off failed ``equiv`` (nine registers undecided, all spare
flip-flops) and ``rtl`` (244 registers differing or unmatched, 40 final
registers without a partner). This record traces both to one cause and shows
the fix before the whole chain runs again.

What the failures had in common
-------------------------------

The nine undecided spare flip-flops (``spare_4``, ``7``, ``29``, ``32``,
``39``, ``49``, ``67``, ``76``, ``78``) are each the last flop of one spare
clock gate's group in D7's chain order, and each drives the scan input of a
functional flop, directly or through one hold buffer (read from D7's
``6_final.v``), for example:

.. code-block:: text

   spare_29_flop  QN -> rows/group_a/dbg_data[5]$_DFF_P_ SI
   spare_32_flop  QN -> misses/m0_addr_q[5]$_SDFF_PP0_ SI
   spare_67_flop  QN -> hold10952 A
   spare_0_flop   QN -> spare_4_flop SI        (inside a spare run: not undecided)

The registers that ``rtl`` lists as differing are the second words of
arrays whose flops synthesis named by a flat bit index (RTL
``misses.next_q[1][0]`` is the final netlist's ``misses/next_q[0][6]``), and
those partners are among the 40 listed as having none. Release 1.1's final
netlist carries the same names and passed ``rtl`` (run E4), so the names
alone do not cause it.

Probe
-----

``runs/probes/spare_links.tcl`` wrote two copies of D7's final database:
``cut``, where each functional scan input driven by a spare flop is moved to
the net that enters that run of spare flops (13 inputs; the spares stay,
their last flops then drive nothing), and ``nospare``, without any spare cell
(684 removed, 83 chain inputs moved). A configuration equal to
``signoff/emb_slice_2.toml`` but for ``files.odb`` was run on each with
``signoff run ... --only equiv,rtl -j 2``:

.. code-block:: text

   cut      PASS  equiv        6 of 6 items passed, 58 s
            PASS  rtl          6 of 6 items passed, 341 s
   nospare  PASS  equiv        6 of 6 items passed, 64 s
            PASS  rtl          6 of 6 items passed, 306 s

against 742 s (equiv, error) and 2,644 s (rtl, fail) on D7 itself. Both
checks compare with ``scan_en`` held at 0, where a scan input is read by no
next state; with a spare flop in the scan input's cone, they nonetheless
left that flop undecided, and in ``rtl`` the register matching then went
wrong around it.

Fix
---

The stitch stage of variant 2 now ends chains with the spare groups
(``scan(spare_tails)``): each spare gate's flops follow the functional part
of the chain whose end lies nearest the group's centre, and the functional
parts shorten so that every chain keeps its length. On D7's global placement
the stage gave 9 chains ending in a spare group, chains of 520 and 521
flops, one lockup latch, and 26,674 um of chain steps (Manhattan, flop to
flop) against 26,869 um for trial D12's order; the spare check passed on the
stitched database. The whole chain with this order has not yet been signed
off.
