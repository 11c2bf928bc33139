=====================================================================
R057 to R061: the partition again, open nets after the routed rounds
=====================================================================

A whole ``make signoff`` from a clean checkout of 1ca0821 failed the top on
two causes that the pending list does not cover:

- rtl, structure, crossings, equiv, gatesim, power and ir stopped in Yosys
  on the final netlist: a cell and a net were both named
  ``sram_clock_trunk``.
- routing and lvs found 367 of 77,409 signal nets open (for example
  ``host_req_addr[3]`` between the port and ``hold39518/A``,
  ``mc0_dn_beat[127]`` between ``port_buffer_mc0_dn_beat_127_/Y`` and the
  port, and ``net21412`` from ``place21412/Y``), and parasitics found 368
  nets with no or partial parasitics at each corner.

Both levels were built again from synthesis on a new machine, eight threads,
with the build folder empty.

1 R057: the partition
=====================

The flow of 3e0d5d5 (the partition's stages are those of 1ca0821; its final
stage also runs the name check). ``signoff run signoff/dce_channel.toml -j 3
--record``: SIGNOFF PASS, 27 checks, recorded in ``runs/signoff.csv``.

====================  ===============  ===============
Figure                R055             R057
====================  ===============  ===============
setup, func SS        +8.6 ps          +18.5 ps
hold, func FF         +6.4 ps          +5.5 ps
placed cells          31,818           31,806
cell area             5,237.5 um2      5,233.8 um2
utilization, routed   60.8%            60.8%
clock-pin slew, TT    47.6 ps          46.8 ps
power (workload)      5.89 mW          5.89 mW
IR drop               0.29%            0.29% (2.06 mV)
====================  ===============  ===============

The same commit's flow at the same thread count gives a slightly different
layout on this machine; R057 is the partition under the top of R059.

2 R058: routed rounds on the partition's routed database
========================================================

The top runs four repair rounds on its routed database (threshold swaps at
the slow corner, setup at the slow corner, hold at the fast corner,
threshold swaps again) and has no later full route; the partition reroutes
everything in its routed repair stage and has no rounds. To find the step
that opens nets, the rounds were run in a scratch clone on R057's detailed
routes (``5_2_route.odb``, before the partition's own repair stage), four
threads, each followed by the final stage, the GDS and ``signoff run
signoff/dce_channel.toml --only routing``:

===============================================  =====================================  ========================
Database                                         Round's changes                        routing check
===============================================  =====================================  ========================
detailed routes alone                            none                                   PASS
after setup (slow, 40 ps margin)                 914 port buffers (this database has    PASS
                                                 none yet), 402 resized, 1,118 cells
                                                 new or resized, 2,082 nets routed
                                                 again, one DRT-1231 retry
after setup, hold (fast, 5 ps margin),           hold: 45 cells, 90 nets; threshold:    FAIL: 36 of 32,742
threshold (slow)                                 6 swaps, 7 resizes undone, no net      signal nets open
                                                 routed again
same, threshold round as in 36f17c4              threshold: 6 swaps, 7 resizes undone,  PASS
                                                 36 nets routed again (0 violations)
===============================================  =====================================  ========================

The 36 open nets (``net1713`` from ``place1713``, ``_16086_`` at
``_37326_/A2`` and others) are the nets of the six swapped cells and of the
seven cells whose resize was undone. Each had a detailed route after the
hold round and none after the threshold round; no cell moved and no cell's
orientation changed. In a session of its own on the hold round's database,
``swapMaster`` of ``place1713`` to its SL twin kept ``net1713``'s route, and
the same swap between ``global_route -start_incremental`` and
``-end_incremental`` took it out. The setup and hold rounds route every net
without a route in their detailed route, so their swaps lost nothing; the
threshold round ended the incremental mode and wrote the database without a
detailed route. A threshold round run without ``-start_incremental`` stopped
in ``repair_timing`` with a segmentation fault (exit 139), and one that left
the incremental mode open still lost the 36 routes.

36f17c4 makes every round route the nets that lost their route in it, the
threshold rounds too: the round lists each net that had a route before the
round and has none after ``-end_incremental``, and routes it with the nets
that the round changed. The last row ran that code (a draft with the same
steps) on the hold round's database: it listed the 36 nets, the router
ended with 0 violations, and the routing check passes; ``--only
lvs,parasitics`` on the same database passes both.

3 R059: the top on R057's views
===============================

The flow of 3e0d5d5 up to detailed routing and of 36f17c4 in the routed
rounds (which 3e0d5d5 had not reached), eight threads, from synthesis.
After the tree, slow corner, placement parasitics: registers' mean latency
clk_mem 572.7 ps, clk_ctl 581.1 ps, clk_far 566.4 ps. The first hold session
read the tree stage's database and its name check passed: "names: 76117
cells, none shares a net's or a port's name" (the SRAM trunk buffer
``sram_clock_trunk`` drives ``sram_clock_trunk_net``). Its slow-corner
repair before the hold repair found 1,134 slew and 129 capacitance
violations (1,544 buffers) and 738 setup endpoints, worst -118.2 ps at
``u_tracker.mid_victim_mask[96]_reg/D``; its hold repair inserted 902
buffers (1,126 endpoints, worst -88.5 ps before, +5.0 ps after). The fast
session's name check passed on 78,683 cells, and its repair inserted 2,399
hold buffers (2,908 endpoints, worst -33.5 ps before, +5.0 ps after).

The session that ran the stages up to the slow hold session ended after
that session had written ``4_cts.odb``. The next session ran the fast hold
session and the setup recovery by hand, with make's own variables (the
stage's stamp was already older than the half-made database, so make would
have taken the stage as done), then ``make final-fatimar_dce THREADS=8``
from global routing on.

Global routing took 56 minutes and ended with no overflow (75,720 nets,
2,092,041 um). The repair on the guides' parasitics took setup from clk_mem
-256.7 and clk_ctl -256.7 ps to -69.4 and -55.9 ps (slow corner). Detailed
routing took 101 minutes and ended with 0 violations and 0 antenna
violations. The extraction before the first round (slow corner) reads
setup clk_ctl -167.9 ps (TNS -5.33 ns), clk_mem -90.1 ps (-6.14 ns), hold
-8.3 ps; 123 slew violations.

Sign-off checks run with ``--only`` on the way (they are no sign-off run;
the figures are each run's own):

==================================  =================================================  ======================================
Database                            Checks                                             Result
==================================  =================================================  ======================================
after the slow hold session         rtl, structure, crossings, equiv, gatesim          all PASS (gatesim 24 of 24 items)
after the slow hold session         power, ir                                          ERROR: no routed net to extract
detailed route (``5_2_route``)      routing, parasitics, power, ir                     all PASS: 0 router violations, IR drop
                                                                                       1.73% (12.1 mV), 137.0 mW
first round (``5_3_eco_1_vt``)      routing, parasitics                                both PASS: 0 router violations
==================================  =================================================  ======================================

The first routed round (threshold swaps at the slow corner) swapped 329
cells and undid the resizes that did not pay; after
``global_route -end_incremental`` it listed "1339 more nets lost their
route to the global router and are routed again". Those are the nets that
R049's last threshold round had left without a detailed route; here they
were routed in the same round: its detailed route ended with 0 violations
and 0 antenna violations (35 minutes), and routing and parasitics pass on
its database. The setup round that followed (98 threshold swaps, 306 cells
new or resized, 627 nets changed and 98 more that lost their route) read
setup clk_mem -14.1 ps and clk_ctl +9.2 ps in its own report before
routing (slow corner, the resizer's estimates), routed with 0 violations
(35 minutes), and routing and parasitics pass on its database (``--only``).
R059 had routed its hold round (the third) when its session ended; the
machine after it started with an empty build folder, so R059 stops there,
and its second threshold round, patch, final and GDS stages were not run.

``img/fatimar_dce_r059_round1.png`` is the database after the first round,
drawn by ``flow/image.py`` from a DEF written for it.

4 R060 and R061: both levels again on a new machine
===================================================

The build folder of the next machine was empty, so both levels were built
again from synthesis, eight threads.

R060 is the partition from 14d8722's flow (its stages are 3e0d5d5's).
``signoff run signoff/dce_channel.toml -j 3 --record``: SIGNOFF PASS, 27
checks (2,575 s); the 18 figures that it wrote to ``runs/signoff.csv`` are
R057's, unchanged, and its final report reads R057's figures (31,806 cells,
5,233.8 um2, setup clk_mem +18.5 ps and clk_ctl +35.4 ps, hold +5.5 ps).

R061 is the top on R060's views: 14d8722's flow up to the tree and
279b85a's from the hold sessions on (279b85a changes how a cut-off stage is
run again, not what a stage does). The tree reads R059's latencies
(registers' means clk_mem 572.7 ps, clk_ctl 581.1 ps, clk_far 566.4 ps).

The slow hold session inserted 902 buffers (1,126 endpoints), its name
check passing on 76,117 cells, as in R059. The fast one inserted 2,398
(2,907 endpoints; R059: 2,399 and 2,908), its name check passing on 78,683
cells. R059's fast session had been run by hand with make's variables,
R061's ran inside the stage; the cause of the one-endpoint difference was
not looked for, and the layouts differ from there.
``signoff run signoff/fatimar_dce.toml --only
rtl,structure,crossings,equiv,gatesim -j 4`` on a copy of the database
after the hold sessions and the setup recovery: all PASS (gatesim 24 of 24
items).

Global routing ended with no overflow (75,719 nets, 2,089,006 um). The
repair on the guides' parasitics took setup from clk_ctl -350.7 ps and
clk_mem -161.9 ps to -116.0 ps and -127.4 ps (TNS -1.78 and -22.73 ns;
R059: -55.9 and -69.4 ps), and slew and capacitance violations from 733 to
5 (slow corner; 69,275 cells, 10,211.5 um2). Detailed routing started at
20:16 and was running when this record was written; the stage is one
openroad session, so a session's end before it ends makes it start again.
The routed rounds, patch, final and GDS stages, lvs and the whole sign-off
run of the top are still to come.

5 Pictures
==========

``img/dce_channel_r057_final.png`` is R057's final database and
``img/fatimar_dce_r059_place.png`` R059's placement, both drawn by
``flow/image.py`` from the stages' DEFs.
