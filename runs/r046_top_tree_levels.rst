=====================================================================
R046 to R048: the top's registers at the partitions' arrival, clock
detours at global routing, and repair rounds on a routed top
=====================================================================

1 SLVT dividers and clock gates (R046)
======================================

After R044's tree the top's registers lay 60 to 80 ps after the partitions'
595 ps, and the controller inputs lost that much of their budget (review
finding CK-1). A timing session on R044's tree database read the path to the
median clk_ctl register at the slow corner:

============================================  ==========  ============
Part of the clock path                        Delay (ps)  Arrival (ps)
============================================  ==========  ============
clk_mem pin and entry buffer                  53          53
divider register (LVT DFFASRHQNx1, INVx8)     103         156
inverter, test mux, source and wire buffers   114         270
tree to the clock gate (four levels, leaf)    163         433
clock gate (ICGx1, RVT)                       43          476
gated subtree and leaf                        121         597
leaf delay stages (levelling)                 68          665
============================================  ==========  ============

The gate took up to 97 ps on clk_far's response gate (122 ps of slew at its
output). 280126d makes the dividers SLVT with an INVx3 load and resizes the
top's 79 clock gates to ICGx2 (SLVT) before the tree; the test muxes now tap
five root stages instead of six.

R046 ran the top from its floorplan on R045's views and R044's synthesis
(eight threads, 280126d). Placement: 55,067 cells, setup clk_mem -16.4 ps,
clk_ctl -18.1 ps. After the tree, slow corner, placement parasitics:

=========  ==========  ==========
Clock      R044        R046
=========  ==========  ==========
clk_mem    677.7 ps    629.4 ps
clk_ctl    666.3 ps    607.8 ps
clk_far    661.2 ps    605.2 ps
=========  ==========  ==========

The partition registers came to 589 to 601 ps. Before the SRAM taps the three
means stood at 603, 593 and 599 ps; the taps and the legalizing after them
moved clk_mem alone to 629 ps. The tracker SRAMs, tapped into the upper levels
of the clk_mem tree, came 523 to 621 ps against their 530 ps target, the mask
SRAMs of the second word, 215 to 293 um from their taps, last.

The repair sessions, one corner each, WNS in ps / TNS in ns:

======================  ==================  ==================  ================
Step                    setup clk_mem       setup clk_ctl       cells
======================  ==================  ==================  ================
slow, before            -129.0 / -26.47     -118.0 / -1.33      59,424
after setup repair      -28.8 / -9.09       +0.9                61,055
after both hold steps   (slow hold met)     (fast hold met)     64,790
after the sizing step   -29.3 / -8.61       -20.6 / -0.05       64,790
======================  ==================  ==================  ================

The hold steps added 897 (slow) and 2,838 (fast) delay cells (R044: 1,032 and
3,612).

2 The SRAM trunk and root stages given back (R047)
==================================================

Trials of the tree stage alone on R046's placement, in a scratch clone:

- With R046's flow at four threads the tree came out exactly as R046's.
- Root stages given back: after the SRAM and partition branches, the latest
  clock's root stages nearest its tree are taken out while it lies more than
  15 ps behind the earliest. One clk_mem stage went, and the means came to
  611.7, 608.4 and 606.2 ps.
- The tracker SRAMs on a BUFx16f trunk on the root chain, with their branches
  run down the SRAM's pin channel first: taken at the chain's end (369 ps), the
  mask SRAMs 305 to 325 um away still came 55 to 57 ps after their target. The
  branch's BUFx16f steps of 80 um take 40 to 45 ps each, wherever the
  repeaters stand. 02ac9b0 takes the trunk from the latest root stage at least
  250 ps before the target (296 ps).

R047 is the last trial (six threads), continued into the later stages. Its
tree, slow corner, placement parasitics:

==============  ============================================
Figure          R047
==============  ============================================
top means       clk_mem 615.4, clk_ctl 608.6, clk_far 606.4 ps
fast corner     clk_mem 390.1, clk_ctl 397.5, clk_far 392.6 ps
partitions      clk_mem 588.8 to 594.9, clk_ctl 585.2 to 601.3 ps
SRAM lead       54 to 72 ps (ten), 26 and 27 ps (mask SRAMs of way 0 and 1, word 0, 306 and 326 um from the trunk)
==============  ============================================

R047's repair sessions (six threads), one corner each, placement parasitics,
after the slow-corner sizing step, against R046's:

==================  ========================  ========================
Figure              R046                      R047
==================  ========================  ========================
setup clk_mem       -29.3 ps (-8.61 ns)       -14.5 ps (-1.99 ns)
setup clk_ctl       -20.6 ps (-0.05 ns)       -9.8 ps (-0.01 ns)
setup path delay    +3.1 ps                   +0.7 ps
hold, both corners  met                       met
cells               64,790                    64,859
==================  ========================  ========================

3 Clock detours at global routing (R046)
========================================

R046's global route took 48 minutes and ended with no overflow. On its
guides' parasitics, slow corner, after the repair there (673 slew and
capacitance violations to 12):

==================  ======================  =========================
Figure              after the tree stages   global routes, repaired
==================  ======================  =========================
setup clk_mem       -29.3 ps                -223.3 ps (TNS -78.2 ns)
setup clk_ctl       -20.6 ps                -35.5 ps
setup path delay    +3.1 ps                 -141.7 ps
hold clk_ctl        met (5 ps margin)       -135.7 ps
clk_ctl latency     595 to 624 ps           569 to 795 ps
==================  ======================  =========================

The late clk_ctl registers sat behind one net, from clkbuf_2_3_0_clk_ctl to
ten leaf buffers: 133 um across, it took about 375 um of route (71.2 fF) and
257 ps in one leaf stage, against about 35 fF and 60 ps on the placement
estimate. A leaf under it that the tree had levelled with eight delay stages
launched the worst clk_mem path.

flow/clock_relevel.tcl measures each leaf again on the guides' parasitics and
takes delay stages out of the late ones, or adds them to early ones, toward
the median of its clock. On a copy of R046's global route database (eight
threads, 7 minutes) it took out 289 stages:

==================  ========================  ========================
Figure              before                    after
==================  ========================  ========================
setup clk_mem       -223.3 ps (-78.17 ns)     -123.0 ps (-42.79 ns)
setup clk_ctl       -35.5 ps (-0.32 ns)       -53.9 ps (-0.62 ns)
setup path delay    -141.7 ps                 -141.7 ps
hold clk_ctl        -135.7 ps (-5.10 ns)      -3.9 ps (-0.02 ns)
hold clk_mem        -14.1 ps                  -14.1 ps
clk_ctl latency     569 to 795 ps             564 to 661 ps
==================  ========================  ========================

42 clk_ctl leaves stay late beyond their stages. The worst clk_mem paths are
now the tracker's clk_ctl registers into its mid-cycle registers
(mid_victim_mask, about 530 ps behind their gate), with a hold delay cell of
90 ps and a 42-load buffer of 140 ps on the way; the path delay group is
ctl_rst_n's fan-out through partition 0's line_rsp_valid. The step is the last
part of the top's repair on the global routes from 015842c. R046's detailed
routing started from this database.

The route map of R046's global routes (``flow/route_map.tcl`` and
``flow/route_map.py``) shows the band as in R040 and R044: dense from
x = 120 to 260 um around the pending table, nearly empty east of 300 um, and
1,072 nets on detours, 553 of them with their pins' centre within 10 um above
the partitions' top edge (the line request bus, up to 557 um of guide for
``line_req_be``). The placement density of 0.60 packs the top's logic, 43% of
its free area, into that cluster; a lower density for the top is not yet
tried.

.. image:: img/fatimar_dce_r046_route_map.png

R047's global route (six threads, 47 minutes, no overflow) ran the
relevelling inside the flow (015842c's flow for the stage), slow corner,
guides' parasitics:

==================  ========================  ==========================
Figure              before the repair         after the repair and the
                                              relevelling
==================  ========================  ==========================
setup clk_mem       -814.5 ps (-19.76 ns)     -277.3 ps (-16.37 ns)
setup clk_ctl       -302.3 ps (-1.60 ns)      -86.3 ps (-0.28 ns)
setup path delay    -788.0 ps (-30.45 ns)     -180.8 ps (-10.70 ns)
hold                not timed                 -12.2 ps (clk_ctl), -9.7 ps (clk_far)
clk_ctl latency     572 to 642 ps             573 to 624 ps
slew, capacitance   756 violations            6
==================  ========================  ==========================

The relevelling took out 132 delay stages and added 185. R047's clock nets
came out less detoured than R046's (clk_ctl at most 642 ps before the
relevelling, against 795 ps). The worst clk_mem paths are now mem_phase
from the clock and reset unit to partitions 3 and 2 (-277.3 and -196.4 ps:
four BUFx16f wire repeaters of up to 141 ps each and a BUFx2 driving 38 fF
at the partition pin), then the tracker's mid-cycle registers (-104.3 ps at
mid_victim_ready, about -52 ps at mid_victim_mask). R047 went on to detailed
routing.

4 Repair rounds on a routed top (R048)
======================================

With both corners loaded, a divided clock takes the slow corner's latency up to
its divider at the fast one too, so a hold repair there sees misses that
sign-off does not and misses others. flow/eco_corner.tcl repairs a routed top
in rounds of one corner each: setup and slew at the slow corner, hold at the
fast one, then sizing at the slow one for what the hold cells cost; each
round reads the extracted parasitics of the one before, moves only new and
resized cells, and routes only the nets that changed.

R048 ran the hold round alone on an earlier routed top without any hold repair
(three threads): 1,798 delay cells for 3,331 endpoints, 6,690 nets routed again.
Detailed routing took 1 hour 31 minutes and ended with no violation. The
sizing round that followed was stopped during its repair, to free the cores.
The setup round has not run.

5 What failed or was not checked
================================

- R046 is routed with its original tree, whose clk_mem registers lie 35 ps
  after the partitions' and whose tracker SRAMs miss their targets. R047 has
  the newer tree and has not reached global routing when this record was
  written.
- The two farthest mask SRAMs of R047 lead by 26 and 27 ps, against the
  specification's 50 to 100 ps.
- The fast-corner means of R047's tree come from a session of their own on its
  tree database, placement parasitics; clk_mem moves by about 14 ps against
  clk_ctl between the corners, as in R044. No typical-corner figure was taken.
- The relevelling and the repair rounds have each run once, on R046's global
  routes and on an earlier routed top.

6 R046 routed
=============

R046's detailed routing from the relevelled database (eight threads) took
1 hour 41 minutes: 38,346 violations after the first pass, none after the
last, and no antenna violation. On the extracted parasitics, slow corner, the
flow's constraints (the report before the first repair round):

==================  ========================
Figure              R046, routed
==================  ========================
setup clk_mem       -127.6 ps (-48.83 ns)
setup clk_ctl       -159.3 ps (-7.83 ns)
setup path delay    -300.2 ps (-26.32 ns)
hold (slow)         -17.8 ps (clk_mem)
slew violations     161
==================  ========================

The clk_ctl and path delay misses end at the same registers, the fetch
engine's fill_response_id and the tracker's fill_id. A timing session on the
routed database (slow corner, func constraints, extracted parasitics) read
the worst clk_ctl path, from the fetch engine's far_fill_entry (clk_far) into
fill_response_id[3] (-159.3 ps with 100 ps of inter-clock uncertainty): after
the response pick, one OAI22 output drives about 190 loads through placement
repeaters of 9, 72, 71 and 42 loads, and the four of them take 635 ps
(126 ps in a BUFx16f wire repeater, 185 ps in a BUFx10 with 72 loads and
63 fF, 201 ps in a BUFx5 with 42 loads). The path delay group's worst is the
same cone from ctl_rst_n_reg through partition 0's line_rsp_valid. The repair
rounds started on the routed database as this record was written; their
figures have not been read.
