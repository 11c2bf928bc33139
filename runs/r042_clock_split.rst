=======================================================================
R042 to R045: partition hold, the insertion split and the band's routes
=======================================================================

1 Partition hold by delay cells and stated minimum budgets (R042)
=================================================================

R037's partition carried 5,635 hold buffers (about 18% of its cells) and was
routed at 59.4% utilization against the specification's 52%. A timing session
on R037's tree database showed where hold was missed before repair, at the slow
and fast corners with the flow's constraints (10 ps minimum budget on the
controller and line inputs, as committed in 46d589c):

==============================  =========  ======================================
Endpoints                       Count      Hold needed (mean)
==============================  =========  ======================================
D pins behind input ports       904        64.4 ps
SI pins behind registers        991        2.6 ps
SI pins behind input ports      3          66.9 ps
==============================  =========  ======================================

The input ports' first registers lie behind the gated branches or the root
delay of the clk_mem tree, about 55 ps later than the register that the
constraints take as the mean arrival (``at_mean_arrival``), and the two clock
paths share only the clock pin, so 5% OCV adds to the difference. The repair
chose BUFx2 buffers, about three for each such endpoint.

46d589c frees the kit's delay cells HB1xp67 to HB3xp67 (RVT) for the hold step
alone and gives the controller and line inputs a 10 ps minimum budget (the
top's port buffer, and the router register's clock to output less the top's
leaf spread). 219c2ab gives the partition's clock pins a BUFx8 driving cell,
as the top's branch repeaters drive them: with the data ports' BUFx2, clk_ctl's
insertion was 40 ps longer than the top delivers, and the tree matched it on
clk_mem with four root stages. Trials of the hold step alone on R037's tree
database (two minutes each, slow and fast corners loaded):

==========================================  ============  ===========  =============
Hold cells                                  Inserted      Utilization  Setup clk_mem
==========================================  ============  ===========  =============
BUFx2 and the like (R037's flow)            5,635         59.0%        +1.4 ps
HB1xp67 to HB4xp67, RVT (HB4xp67 chosen)    2,119         56.8%        -24.6 ps
HB1xp67 to HB4xp67, LVT                     4,775         58.3%        +1.4 ps
HB1xp67 to HB3xp67, RVT (HB3xp67 chosen)    2,778         57.1%        +0.5 ps
==========================================  ============  ===========  =============

The repair takes one cell type, the one with the most delay for its area
among the buffers that match the design's main threshold voltage, so the LVT
list fell back to BUFx2. Two HB4xp67 in series cost the controller inputs
238 ps at the slow corner and broke setup; HB3xp67 is the committed choice.

R042 rebuilt the partition from its floorplan with these changes (eight
threads, 75 minutes to the views: 12 minutes to global routing, 23 in detailed
routing, 27 in the routing repair stage and 13 for the patch, final stage and
views):

==============================  ==============================  ==============================
Figure                          R037                            R042
==============================  ==============================  ==============================
hold cells after the tree       5,635                           2,752
cells, final                    32,239                          30,288
utilization after the tree      59.0%                           57.1%
utilization, final              59.4%                           58.4%
insertion, views (clk_mem)      302.0 ps                        264.6 ps
insertion, views (clk_ctl)      253.4 ps                        252.0 ps
setup, final (flow's report)    clk_mem +3, clk_ctl +10 ps      clk_mem -9.6 ps (TNS -21 ps), clk_ctl +14.9 ps
hold, final (flow's report)     +6.7 ps                         +4.6 ps
detailed route                  0 violations                    0 violations
==============================  ==============================  ==============================

The final setup miss is a clk_ctl to clk_mem crossing inside the partition,
from ``u_line_in.stage_read_reg`` (clk_ctl, 285 ps) through the line select
into ``u_gearbox_down.mc_dn_beat`` registers (clk_mem, 231 ps, behind the
down gate's shallower branch): 54 ps of adverse skew on a 700 ps path. The
utilization is still 6.4 points over the specification: the routing repair
stage added about 1,000 cells for 303 setup endpoints after detailed routing.

R042's sign-off (``signoff run signoff/dce_channel.toml -j 4``, 35 minutes) ended
in SIGNOFF FAIL with 26 checks passing: slack failed on the same three
endpoints, and record on the moved power and wire length figures::

    FAIL  slack        29 of 30 items passed, 662 s
            fail setup/func/SS: -0.009576 ns (at least 0), u_line_in.stage_read_reg/QN to
            u_gearbox_down.mc_dn_beat[221]_reg/D; 3 of 14865 endpoints miss, by 0.02143 ns in all

The routing repair stage had left clk_mem at +3.5 ps before its own reroute
and at -9.6 ps after it. de6b220 adds a step to the patch stage: setup repair
by upsizing alone on the extracted parasitics with a 15 ps margin, only the
resized cells free to move in legalization, and only their nets routed again.

1.1 The patch stage's upsizing (R045)
-------------------------------------

R045 reruns the extraction, patch and final stages and the views on R042's
database (four threads, 18 minutes). The patch resized 8 cells and routed
clean; the flow's report gave setup +15.2 ps (clk_mem) and +16.3 ps
(clk_ctl). The sign-off with ``--record`` (32 minutes)::

    PASS  slack        30 of 30 items passed, 855 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dce_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

==========================  ===============  ===============
Sign-off figure             R037             R045
==========================  ===============  ===============
setup slack (func SS)       +2.6 ps          +16.2 ps
hold slack (FF)             +6.7 ps          +5.3 ps
cell area                   5,110.4 um2      5,028.5 um2
placed cells                32,239           30,288
utilization                 59.4%            58.4%
power                       5.07 mW          4.65 mW
IR drop                     passes           0.19% (1.36 mV)
clock-pin slew (TT)         passes           56.0 ps
clock arrival, SS           302.0 ps         248.9 ps (clk_mem), 245.5 ps (clk_ctl)
wire length                 262,780 um       234,706 um
==========================  ===============  ===============

2 Top clock trees in SLVT (R043)
================================

R043 is a trial of the tree stage alone on R040's placement (R037's views, the
partition targets still at 712 ps), with every clock tree buffer, the entry
and branch buffers, the leaf drivers and the divided clocks' inverters and test
muxes in SLVT (six threads, 41 minutes). The register means at the end of the
stage, slow corner, placement parasitics:

=========  ========  ========
Clock      R040      R043
=========  ========  ========
clk_mem    767.2 ps  645.6 ps
clk_ctl    761.4 ps  648.0 ps
clk_far    746.3 ps  642.9 ps
=========  ========  ========

The partitions' clk_ctl pins came to 270 to 352 ps before delay stages (R040:
311 to 404 ps), and the clk_mem pins to 112 to 190 ps. The R040 clock path of
a host port register showed where the 760 ps went: 186 ps to the test mux
output, seven tree levels to the clock gate (about 275 ps, two of them wire
repeaters between the mux and the tree's root), the gate, three levels of the
gated subtree and a leaf delay stage. c8a1038 commits the SLVT trees and puts
the partition targets back at 595 ps.

A third trial on R044's placement with larger sink clusters (30 sinks within
60 um, against 20 within 40 um) made the clk_ctl leaves bimodal, with the
75th percentile unchanged at about 799 ps before the root balance, and the
register means after it came to 668 to 677 ps against R044's 646 to 654 ps. It
was stopped there and not committed.

3 The top on R042's views (R044)
================================

R044 runs the top from synthesis (the fetch engine's generation fix, ffb1647,
49,707 cells) on views of R042's routed partition before its repair stage
(5_2_route, extracted: clk_mem share 260.9 ps, clk_ctl 252.4 ps), with the
flow of c8a1038 for placement and the tree, d3ed6d4 from the tree on (delay
stages ahead of the last branch repeater), and 500514a's delay cells in the
hold sessions. Placement: 54,798 cells, setup clk_mem -26.3 ps (TNS -0.18 ns),
clk_ctl +10.0 ps.

The tree put the partitions' registers at 587 to 608 ps:

==========  ======================  ======================
Partition   clk_mem registers       clk_ctl registers
==========  ======================  ======================
0           591.1 ps (8 stages)     599.3 ps (pin at 346.9)
1           602.4 ps (13 stages)    595.8 ps (4 stages)
2           587.4 ps (12 stages)    600.9 ps (4 stages)
3           607.7 ps (9 stages)     601.2 ps (pin at 351.3)
==========  ======================  ======================

The SRAM clock taps of R044 took the clk_mem entry buffer for four mask
SRAMs, 177 to 255 um away, with 21 to 23 delay stages each, since the entry is
the earliest buffer of the clk_mem tree. Their branches loaded the entry, and
the top's register means moved from 646 to 654 ps before the taps to 661 to
678 ps after them (clk_far, clk_ctl, clk_mem). 91f2df7 leaves the entry out of
the taps; R044 does not have it.

After the tree the top's registers lie 60 to 70 ps after the partitions'.
Timed with both corners loaded before the sessions, clk_ctl misses by
200.4 ps from the fetch engine's fill entry register into partition 3 (450 um
across the band, launched late against a capture that the partition targets
now place early), and clk_mem by 151.8 ps (TNS -68.7 ns). The repair sessions,
one corner each, placement parasitics (WNS ps / TNS ns):

=======================  ==================  ==================  ==============
Step                     setup clk_mem       setup clk_ctl       cells
=======================  ==================  ==================  ==============
slow, before             -151.8 / -64.62     -123.6 / -1.04      58,574
after setup repair       -85.4 / -45.40      -9.1 / -0.03        60,155
after slow hold repair   -88.6 / -48.88      -11.7 / -0.05       61,187
after fast hold repair   (not timed slow)                        64,799
=======================  ==================  ==================  ==============

Hold was met at both corners: the slow session added 1,032 cells and the fast
one 3,612, against about 7,700 buffers in R040's sessions.

A slow-corner timing session on the stage's database (func constraints,
placement parasitics) read the result after both sessions:

- clk_mem -88.6 ps: the controller inputs into the partitions' mc_up_beat
  pins, all four partitions. Their 590 ps budget counts from the top's mean
  clk_mem arrival (at_mean_arrival over the top's own registers, about
  678 ps), while the partition registers that capture them arrive at about
  595 ps, so 83 ps of the budget is lost to the clock plan itself (review
  finding CK-1). It closes only when the top's registers arrive with the
  partitions'.
- clk_ctl -92.9 ps at the pending table's state registers, where the slow
  session had left -11.7 ps: the fast session's 3,612 hold cells are placed
  with the fast corner alone loaded, which cannot see their cost at the slow
  corner. A sizing pass at the slow corner after the fast session
  (``flow/setup_recover.tcl``: upsizing and pin swaps on every violating
  endpoint, no buffer in or out) took clk_ctl from -92.9 to -31.0 ps (TNS
  -6.05 to -0.05 ns) in 10 minutes on a copy of R044's database, and a
  fast-corner session afterwards still read hold at +3.9 ps. It is now the
  last step of the top's stage after the tree; R044 does not have it.
- Mean register arrivals of R044's tree database, one corner a session: at
  the slow corner clk_mem 677.7 ps and clk_ctl 666.3 ps, at the fast corner
  417.7 and 419.8 ps, so the root delay's LVT stages against the divider and
  the SLVT tree move the balance by about 14 ps between the corners
  (review finding CK-3).

Global routing (65 minutes, 16 extra iterations) ended with no overflow. The
stage's own report, with both corners loaded, and the repair on the global
routes (82624f5's step, slow corner alone), WNS in ps / TNS in ns:

====================  ==================  ==================  ==================
Figure                R040                R044, before        R044, after repair
====================  ==================  ==================  ==================
setup clk_mem         -197.8 / -76.30     -139.2 / -101.34    -139.2 / -101.49
setup clk_ctl         -59.3               -110.5 / -8.12      -110.3 / -7.88
setup path delay      -305.0              -109.2 / -3.81      -78.6 / -0.21
hold clk_ctl          -59.1               not timed           -29.5 / -0.10
hold clk_ring         -118.2              not timed           -242.9 / -1.41
slew and capacitance  781 to 9            412                 6
cells                 70,125              65,945              66,582
====================  ==================  ==================  ==================

The clk_mem total is mostly the controller inputs of all four partitions, whose
budget counts from the top's own mean arrival (section 3 above), and the
clk_ctl figure carries the fast session's cost that ``setup_recover.tcl`` now
repairs. R044 is not routed further: setup on the global routes is far from the
30 ps at which detailed routing is worth its time.

A trial of the tree stage alone on R044's placement with the flow of 91f2df7
(the SRAM taps pass the entry) put the register means at 667.0 (clk_mem), 660.8
(clk_ctl) and 655.4 ps (clk_far), 6 to 11 ps earlier than R044: the entry's
load was not the main cause of the rise after the taps; the last levelling of
the leaves to their 75th percentile is. (The commit before it, d8ee58d, stopped
the walk at the entry and found no tree buffer for the mask SRAMs.)

The route map of R044's global routes:

.. image:: img/fatimar_dce_r044_route_map.png

It shows the same band as R040's below: 1,064 detoured nets, 518 of them with
their pins' centre within 10 um above the partitions' top edge.

4 Routes in the band above the partitions (R040)
================================================

``flow/route_map.tcl`` dumps each signal net's pin span and global route
guides, and ``flow/route_map.py`` draws the guide density of every gcell
(wire guides against the tracks left by the layer adjustments; an estimate
that reads higher than the router's own capacity model, which reported no
overflow) and marks the nets whose guides run over 50 um and 1.5 times beyond
their pins' span. On R040's global routes:

.. image:: img/fatimar_dce_r040_route_map.png

- 1,146 nets take such detours, 621 of them with their pins' centre within
  10 um above the partitions' top edge. The longest are the line request
  bus (``line_req_be``, five pins from x = 83 to 519 um) and repeater nets
  of the same bus, routed up to 40 to 60 um into the band and along M2.
- The band is dense from the west edge to x = 260 um and nearly empty east of
  x = 300 um. Register positions by unit in R040's placement: the pending
  table at x = 125 to 258 um (mean 214 um, y = 110 um), the host port at the
  west edge, the router's 512 line_req_data registers at x = 63 um (above
  partition 0) and its slot registers beside them, and its response stage 2
  at x = 323 um. The request bus is broadcast to all four partitions, so its
  drivers sit at the west end of a 450 um run, and the placer has no reason
  to move them east, since the output net's span is the same anywhere between
  the outer partitions' pins.
- Partition routing reaches M6 and the top's horizontal layers are M2, M4 and
  M6, so every horizontal top-level wire runs in the band or the channels.

Not yet tried: a region for the pending table and the router's request
registers east of x = 260 um, judged by the same map on a global route of the
placement.

5 What failed or was not checked
================================

- R042's final setup misses by 9.6 ps (flow's report); its sign-off run is in
  section 6 when it has ended.
- R044 uses R042's views from before the repair stage; the final views differ
  by 3.7 ps (clk_mem share) and in the repair stage's sizing.
- No fast or typical corner arrival of the new trees is measured yet
  (clocking review CK-3).
