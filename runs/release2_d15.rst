Release 2.0's chain from a clean checkout (run D15)
===================================================

Run D15 is ``make signoff`` in a clean clone of the repository with an empty
build folder. Its stages ran with the flow of commit 993b306: the changes
after run D7 (spare groups at the chain ends, the post-route round's hold
sessions of one mode at one corner and its +17 ps setup margin, no dummy
loads in the tree, reach buffers by cluster). The clone took later commits,
which change records, documents, own checks and signoff/emb_slice_2.toml
only, before the sign-off step. Earlier starts of the same build were stopped in global placement (to
read the new make rules), in the placement stage (to take the changes of
trial D13), after the tree stage (D13 itself) and twice more after the tree
stage (to take reach buffers by cluster, then to drop the dummy loads); a
stage whose inputs did not change kept its output, as the hashes decide.

Stages
------

.. code-block:: text

   1_synth          184 s
   2_1_floorplan      9 s
   2_2_tapcell        6 s
   2_3_pdn           85 s
   2_4_scan           7 s
   3_1_global       521 s
   3_2_stitch        17 s   684 spare cells, 9 spare groups end 9 chains, 8,323 flops, 1 lockup latch
   3_place          114 s
   4_cts            437 s   latest register 338.4 ps at SS (placement parasitics), no dummy loads
   4_2_shift         62 s   2,002 hold cells
   4_3_fast          52 s   87 hold cells
   5_1_grt          866 s   65 hold cells, 216 slew buffers; 548,573 um of wire, overflow 0
   5_2_route      5,004 s   14,982 violations after the first pass, 0 at the end; 447,470 um

Stage times were taken beside other runs (CI, trials D14, a test of the
post-route round's script up to its detailed route) for parts of the
placement, tree and global-route stages.

Against the same flow with dummy loads (trial D12 and the tree stage before
D14): the tree stage left hold at FF at -33.9 ps over 693 endpoints before
repair against -24.7 ps over 643, and the two hold stages inserted 2,089
cells against D12's 1,824. The global route gave 548,573 um against D7's
580,647 um and C9's 547,198 um, and the detailed route 447,470 um against
D7's 478,154 um and C9's 441,868 um. After global route, setup read -0.6 ps
and hold -3.3 ps at FF (two stream input ports) on global-route parasitics,
with both corners in one session.
