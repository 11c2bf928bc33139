====================
Fatimar-DCE run log
====================

1 Runs
======

Each run below is one pass of the flow at one level, on the commit named. All
timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, with ideal clocks up to placement and propagated
clocks from the clock tree on.

The table lists every run that decided something.

====  ============  ===========  ==============  ===========================  ========  ========  ==========  =====  =========
Run   Level         Commit       Stage reached   WNS (ps)                     TNS (ns)  Hold      Overflow    DRC    Area (um2)
====  ============  ===========  ==============  ===========================  ========  ========  ==========  =====  =========
R001  dce_channel   486f65e      placement       clk_mem -354, clk_ctl -229   -250.4    not run   not run     n/a    4,556
R002  dce_channel   486f65e      placement       clk_mem +43, clk_ctl +5      0         not run   not run     n/a    4,530
R003  fatimar_dce   e55dfd6      placement       clk_ctl -511, clk_mem -238   -720.9    not run   not run     n/a    8,495
R004  dce_channel   14150f9      placement       clk_mem +5, clk_ctl +101     0         not run   not run     n/a    4,549
R005  fatimar_dce   38640a5      placement       clk_ctl -509, clk_mem -506   -549.0    not run   not run     n/a    7,650
R006  fatimar_dce   bfaeeef      placement       clk_mem -474, clk_ctl -434   -572.3    not run   not run     n/a    8,076
R007  dce_channel   91f1274      clock tree      clk_mem -13, clk_ctl +18     -0.03     +10       not run     n/a    5,500
R008  dce_channel   aa20ae7      routed, GDS     clk_mem -55, clk_ctl -3      -0.19     +6.8      0           0      5,092
R009  fatimar_dce   91f1274      clock tree      not judged (stopped)         n/a       not run   not run     n/a    n/a
R010  fatimar_dce   409bdda      placement       clk_mem -40, clk_ctl -509    -6.6      not run   not run     n/a    7,735
R011  fatimar_dce   409bdda      clock tree      see r009_top_clock_tree      n/a       n/a       not run     n/a    n/a
R012  dce_channel   849eeba      repair, GDS     clk_mem -5, clk_ctl -18      -0.12     +5.0      0           0      5,095
R013  dce_channel   ef8aa96      repair, GDS     clk_mem -28, clk_ctl +2      -0.06     +5.6      0           0      5,095
R014  fatimar_dce   c921d0c      placement       clk_ctl -224, clk_mem -96    -31.7     not run   not run     n/a    7,841
R015  fatimar_dce   547480e      clock tree      clk_ctl -547 (after tree)    -75.5     -335      not run     n/a    n/a
R016  dce_channel   547480e      repair, GDS     clk_mem -2, clk_ctl +25      -0.002    +2.9      0           0      5,129
R017  dce_channel   547480e      repair, GDS     clk_mem -81, clk_ctl -77     -23.4     +0.2      0           n/a    5,153
R018  fatimar_dce   7f64cc2      global route    clk_ctl -629 (after tree)    -190.7    -205      131,841     n/a    8,169
R019  fatimar_dce   d12543d      placement       clk_ctl -207, clk_mem -50    -11.9     not run   not run     n/a    7,909
R020  fatimar_dce   0e9db40      clock tree      clk_result -321 (tree)       -49.8     -86.4     10,755      n/a    8,454
R021  fatimar_dce   f451993      placement       clk_ctl -120, clk_mem -36    -6.4      not run   14,695      n/a    8,155
R022  fatimar_dce   888f06f      placement       clk_ctl -104, clk_mem -42    -3.0      not run   12,543      n/a    8,132
R023  fatimar_dce   e503c2b      clock tree      clk_ctl -107, clk_mem -17    -2.7      not run   8,797       n/a    8,078
R024  fatimar_dce   ca5dff1      placement       clk_ctl -112, clk_mem -79    -25.8     not run   2,650       n/a    8,087
R025  fatimar_dce   scratch      placement       clk_ctl -230, clk_mem -125   -35.2     not run   7,822       n/a    8,139
R026  fatimar_dce   a636366      global route    clk_ctl -381 (after tree)    -115.3    -113.9    see record  n/a    8,706
R027  fatimar_dce   scratch      placement       clk_ctl -141, clk_mem -105   -42.7     not run   2,788       n/a    8,332
R028  fatimar_dce   scratch      clock tree      clk_ctl -290 (after tree)    -45.7     -146.5    not run     n/a    8,661
R029  fatimar_dce   86c899a      global route    clk_ctl -460 (after tree)    -105.6    -91.1     0           n/a    8,730
R030  fatimar_dce   5870cfb      routed, GDS     clk_ctl -490, clk_mem -387   n/a       -180.1    0           n/a    8,804
R031  fatimar_dce   scratch      global route    clk_mem -258 (guides)        -104.7    not run   not judged  n/a    n/a
R032  fatimar_dce   8ae149c      placement       clk_mem -38, clk_ctl +26     -0.15     not run   not run     n/a    8,351
R033  dce_channel   4e5da16      routed, GDS     clk_mem -11, clk_ctl +10     -0.02     +6.7      0           0      5,111
R034  fatimar_dce   61785d8      placement       clk_mem -58, clk_ctl +16     -9.60     not run   not run     n/a    8,352
R035  fatimar_dce   8ae149c      routed, GDS     clk_mem -221, clk_ctl -205   -96.3     -89.7     0           n/a    9,077
R036  fatimar_dce   44239d0      clock tree      clk_ctl -183, clk_mem -126   -94.2     -124.1    not run     n/a    8,518
R037  dce_channel   a66dcb5      patch, GDS      clk_mem +3, clk_ctl +10      0         +6.7      0           0      5,110
R038  fatimar_dce   74daa25      clock tree      clk_ctl -155, clk_mem -142   -73.1     -102.4    not run     n/a    8,279
R039  fatimar_dce   5db643c      global route    clk_mem -297, clk_ctl -225   -93.2     -538.3    0           n/a    9,957
R040  fatimar_dce   3b364e0      global route    clk_mem -198, clk_ctl -59    -76.5     -118.2    0           n/a    10,212
R041  fatimar_dce   3915f19      placement       clk_mem -23, clk_ctl +10     -0.28     not run   not run     n/a    8,528
R042  dce_channel   219c2ab      patch, views    clk_mem -10, clk_ctl +15     -0.02     +4.6      0           0      5,028
R043  fatimar_dce   scratch      clock tree      see r042_clock_split         n/a       n/a       not run     n/a    n/a
R044  fatimar_dce   500514a      global route    clk_mem -139, clk_ctl -110   -109.58   -242.9    0           n/a    9,890
R045  dce_channel   de6b220      patch, views    clk_mem +16, clk_ctl +16     0         +5.3      0           0      5,028
R046  fatimar_dce   280126d      detailed route  clk_ctl -159, clk_mem -128   -82.98    -17.8     0           0      9,948
R047  fatimar_dce   02ac9b0      global route    clk_mem -277, clk_ctl -86    -27.35    -12.2     0           n/a    9,680
R048  fatimar_dce   015842c      hold round      see r046_top_tree_levels     n/a       n/a       n/a         0      n/a
R049  fatimar_dce   386718a      final           clk_mem -81, clk_ctl -25     -4.31     -7.8      0           0      10,304
R050  fatimar_dce   fcac347      threshold rnd   path -100, clk_mem -73       -37.57    -17.8     n/a         0      9,908
R051  fatimar_dce   b8f48f5      setup round     see r051_routed_rounds       n/a       n/a       n/a         n/a    n/a
R052  dce_channel   3e6b4bf      patch, views    clk_mem +15, clk_ctl +18     0         +4.8      0           0      5,029
R053  dce_channel   78ff9fe      final, views    clk_mem +20, clk_ctl +25     0         +7.1      0           0      5,218
R054  dce_channel   1d615c9      final, views    clk_mem +9, clk_ctl +35      0         +6.4      0           0      5,237
R055  dce_channel   cb55202      patch, views    clk_mem +9, clk_ctl +35      0         +6.4      0           0      5,237
R056  fatimar_dce   2b661e2      global route    clk_mem -75, clk_ctl -57     -4.55     -25.1     0           n/a    10,267
R057  dce_channel   3e0d5d5      final, views    clk_mem +18, clk_ctl +35     0         +5.5      0           0      5,234
R058  dce_channel   scratch      routed rounds   see r057_routed_opens        n/a       n/a       n/a         0      n/a
R059  fatimar_dce   3e0d5d5      detailed route  clk_ctl -168, clk_mem -90    -11.47    -8.3      0           0      10,186
R060  dce_channel   14d8722      final, views    clk_mem +18, clk_ctl +35     0         +5.5      0           0      5,234
R061  fatimar_dce   279b85a      global route    clk_mem -127, clk_ctl -116   -24.51    -14.6     0           n/a    10,212
====  ============  ===========  ==============  ===========================  ========  ========  ==========  =====  =========

Area is standard-cell area at the stage reached, without fill, macros or the
partitions at the top. The records are ``r002_channel_setup_repair.rst`` (R001,
R002), ``r005_top_place.rst`` (R003, R005, R006), ``r007_channel_route.rst``
(R007, R008, R012, R013), ``r009_top_clock_tree.rst`` (R009 to R011) and
``r014_top_clock_entry.rst`` (R014 to R018), ``r019_top_result_latches.rst`` (R019 to R023),
``r024_top_sram_order.rst`` (R024 to R029), ``r030_top_route.rst`` (R030, R031),
``r032_top_tracker_split.rst`` (R032, R034), ``r035_top_tree.rst`` (R035, R036) and ``r037_channel_patch.rst``
(R037); R038 is recorded in ``r035_top_tree.rst`` too, and R039 to R041 in
``r039_top_sessions.rst``, R042 to R045 in ``r042_clock_split.rst``, and R046 to R048 in
``r046_top_tree_levels.rst``, R049 and R050 in ``r049_grt_sessions.rst``, and R049's routed rounds and R051 in ``r051_routed_rounds.rst``, and R052 in ``r052_channel_rebuild.rst``, and R053 to R056 in ``r053_completion_queue.rst``, and R057 to R061 in ``r057_routed_opens.rst`` (R057 is the partition built again from synthesis on another machine, its timing its sign-off run's; R058 is the routed repair rounds run on R057's detailed routes in a scratch clone, four threads; R059 is the top on R057's views, which ended in its third routed round, its figures from the extraction before its first round; R060 is the partition built again on a new machine, SIGNOFF PASS with R057's recorded figures; R061 is the top on R060's views, in detailed routing when it was recorded, its figures after the repair on its global routes, slow corner, TNS over clk_mem and clk_ctl) (eight threads; R053's hold and R054's and R055's timing are their sign-off runs', R053's setup its final report's; R056 is the top on R055's views, in detailed routing when it was recorded; its figures are after the repair on its global routes, slow corner, TNS over clk_mem and clk_ctl). R049 ran from R046's floorplan (eight threads) on 386718a's flow up to its global routes (relevelling of 1fadd9b), was detail-routed from there, and went through the routed rounds of 66a6fbc (threshold, setup, hold, threshold), patch, final and GDS; its figures are from the project's own timing sessions on the final SPEF, one corner each, with a15e701's constraints (TNS over clk_mem and clk_ctl; hold at the slow corner, -14.2 ps at the fast one). R051 is the setup round run alone on a copy of R046's routed database (four threads), stopped in its second routing attempt. R050 is the routed top's threshold round run alone on a copy of R046's routed database (two threads); its figures are from the round's own report after the swaps, in which the resizer had estimated the nets of the swapped cells again, so they are not exact (R049's first threshold round read clk_mem -98.7 ps there and -78.3 ps on the next extraction; ``r051_routed_rounds.rst``, section 4); TNS over clk_mem, clk_ctl and the path delay group. R046's whole sign-off run is in ``r049_grt_sessions.rst`` too. R046 ran from its floorplan on R045's views; it was detail-routed from its global routes after the repair there and the clock leaves levelled again (a scratch
session with 015842c's step), and its figures are on the extracted parasitics before the first repair round, slow
corner alone, with the total over clk_mem, clk_ctl and the path delay group; its area is that of its global routes. R047
is a tree trial on R046's placement at six threads, continued into the later stages (its figures on its global
routes after the repair and the relevelling there, its area from its repair sessions); R048 is the hold round of the
routed-top repair, run alone on an earlier routed top in a scratch folder with the round script of 015842c before its
skip of empty rounds was added. R042's figures are the flow's own final
report, R045's its sign-off's; R043 is the tree stage alone on R040's placement in a scratch clone. R044
ran from synthesis on R042's routed views (placement and tree on c8a1038's and d3ed6d4's flow, sessions on
500514a's); its timing is after the repair on the global routes, slow corner alone, and its hold figure is clk_ring's. R039 continues from R038's tree database and R040
from R038's placement; their timing is on their global routes' parasitics with
the slow corner alone, R040's after the repair on the global routes (82624f5's
step, run on the stage's database). R041 is a placement at four threads in a
scratch clone, with a band keep-out that was backed out afterwards. R039's and R040's hold figures are their worst at the slow
corner, both on clk_ring; R039's comes from a ring clock branch that the
global router took on a detour above the partitions (652 ps in one
repeater), and R040's path was not read. The area of R036 and R038 is their placement's, and their timing is after
the tree before any repair, timed one corner per session. R004 repeated R002
on the RTL of 14150f9. R010's clk_ctl figure is an artifact of the tracker
latches' former two-cycle exception, which moved their launch a clk_mem period
late and was removed before R011. R016 ran with routed-level repair margins
of 10% and 30 ps, which 547480e had raised for R017 and a later commit set
back. R015's tree was built by the scripts of 547480e, and its repair by those
of 2cd995f, which skip setup repair at the top. The overflow of R020 to R023 is
from a five-iteration global route probe of the placement. R023's timing is
from its placement; its tree step (7cc88b4) ran without the repair after it.
R020's, R026's and R029's hold is
timed one corner at a time (slow), and R015's, R018's and R028's with both corners
loaded, which overstates it. R026's and R029's figures after the tree are from
sessions with the slow corner alone on their repaired tree databases (tree
scripts of dc03a8f and 86c899a); R025, R027 and R028 ran from scratch copies of the flow with one
setting or script changed, which were not kept (see the record). R030's setup and hold are from
its sign-off run's slow-corner func report, and R031's (a scratch session on
R029's tree database) from its global routes' parasitics with the slow corner
alone; its TNS is the sum over clk_ctl, clk_mem and clk_result. R032 is the
third of three placements of the split tracker (R032a to R032c in its
record), at four threads in a scratch clone; R035 continues from its
placement with the flow of 8ae149c at eight threads; its figures are from
sessions with one corner loaded on its repaired tree database (hold at the
fast corner, with the constraints of 1f4f7fb). R033 rebuilt the
partition with the current flow, and its figures are from its sign-off run
(OPEN). R033's setup and hold come from that run; its clk_ctl figure is from
the flow's final report.

2 Bench figures
===============

The workload run of the testbench gives the throughput figures. They come from
``signoff run signoff/fatimar_dce.toml --only bench`` on the commits named.

=======  ========================  ===========================
Commit   host lines per kcycle     channel lines per kcycle
=======  ========================  ===========================
e55dfd6  1000                      963
14150f9  999                       998
409bdda  999                       998
=======  ========================  ===========================

3 Notes
=======

The flow scripts were first committed at 01dae87. Runs R001 to R003 used the
RTL of the commit named and earlier states of those scripts, so they cannot be
repeated exactly from the repository; R004 to R006 can.

RTL freeze is declared with the README: the files under ``rtl/`` as of
eec810a, whose last changes came from R035's reports (the tracker's next read
address), its sign-off's RTL comparison (the phase register) and R036's timing
after the tree (the address under lookup as a register). R036 ran on the RTL
of 287b160. The outlines are dce_channel die 133.65 x
68.04 um (core 131.49 x 65.88 um) and fatimar_dce die 594.00 x 247.86 um
(core 589.68 x 243.54 um).
