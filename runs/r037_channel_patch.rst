=====================================================
R037: the partition's routed-level patch
=====================================================

1 Result
========

R037 runs the patch stage of a66dcb5 on R033's repaired routed database of
``dce_channel`` at four threads, then the final stage, GDS and the timing
views. The patch splits one wide net over the slew limit and takes 21 surplus
hold buffers out of input paths that missed setup; only the changed nets are
routed again. The detailed router ended with no violation after three
iterations (68, 1 and 0), and the antenna check found none. Timed on the
flow's extracted parasitics, one corner per session, the patch gives the
following (func, WNS in ps).

============  ================  ================  ======================
Corner        Setup, R033       Setup, R037       Slew pins over, R033
============  ================  ================  ======================
SS            -8.1              +2.6              79 (0.519 ns)
TT            +88.5             +94.3             79
FF            +141.0            +142.3            79
============  ================  ================  ======================

Hold is unchanged at every corner (+28.7, +14.1 and +6.7 ps at SS, TT and FF),
and no pin is over the slew limit at any corner after the patch. The stage
took 15.8 minutes, 11.9 of them in detailed routing; extraction in its own
session took 33 s, the final stage 3 minutes and the views 6 minutes.

The sign-off's slack and electrical groups on the patched database:

::

   setup/func/SS pass 0.002557 ns, u_line_in.stage_count[0]_reg/QN to u_gearbox_down.mc_dn_beat[75]_reg/D
   hold/func/FF pass 0.006718 ns
   slew/func/SS pass 0 pins over; worst _35594_/A1 0.287 ns

2 Causes
========

The slew misses were all on one net: a BUFx24 driving 88 loads (83 OR2
gates of the line-in staging entries' muxes, three BUFx3, an OR3 and a BUFx16f
with 44 loads of its own) spread over 53 by 17 um. The router put most of its
175 um on M2 and M3, so the extracted resistance was 65 ohm/um against the 32
ohm/um of the platform's estimate. The driver pin saw 18 ps of slew and the far
loads 0.519 ns. The violation was already there after detailed routing, so the
reroute of the repair stage did not cause it, and repair_design, which judges
the net at its driver with the estimate, reported one violation and left it.
The patch reads the extracted slews, and splits each net over the limit with
more than 24 loads into groups of at most 24 by halving along the longer side,
with a BUFx6f at each group's centre.

The setup misses ran from the controller's mc_up_beat inputs into the up
gearbox's beat register through five hold buffers (about 200 ps), strung out
over 60 um beside a register that stands next to its port. At the fast corner
those paths had 39 ps of hold slack, more than one buffer's 16.5 ps. Where an
input path misses setup by less than 15 ps of margin behind a chain of hold
buffers, the patch removes the buffer with the longest detour, provided that
the hold slack less that buffer's fast-corner delay stays at or above the
10 ps hold margin. It removed 21 buffers, all on up_beat inputs.

Extraction runs in a session of its own before the patch: extracting in the
patch's session merged the wires' shapes in the database, and the detailed
router then found 3,313 broken nets and crashed.

3 Open
======

- Setup at the slow corner is thin (+2.6 ps) on a path that the patch did not
  touch (R033: +3.3 ps).
- One edited endpoint, up_beat[217], ended with 8.5 ps of hold at the fast
  corner, under the 10 ps margin; the check counts the removed buffer's delay
  but not the shorter wire.
- The views changed (mean clk_mem latency 302.0 ps in the latency file), so
  the top must be built again from its floorplan on them.
- At the top, which has no routed-level repair, the stage passes the database
  on after one extraction.

4 Rebuild
=========

c67e37d lists the top's tree script as an input of the top's tree stage only,
which changed the partition's tree stamp. The partition's tree stage was run
again at four threads with the flow of d84de60 on a copy of R037's build: the
new tree database was bit-identical to R037's, so no later stage ran and
R037's sign-off stands for that flow. Later commits up to d8afd53 change no
input of the partition's stages.
