=====================================================================
R024 to R029: the tracker SRAM row by mask word and a 70 um band
=====================================================================

1 Result
========

Ordered by mask word instead of by way, the tracker SRAM row cut the
five-iteration global route probe of the placed top from 8,797 to 2,650
overflow (R024 against R023, same netlist). Spreading the pairs over the
die's width made it worse (R025), and a lower placement density changed
little (R027). R026 carries the divider reset fix and is the run taken on to
the clock trees and routing.

=====  =======  ===================================  =====================  ===========  ========  =========
Run    Commit   Change                               WNS clk_ctl / mem /    TNS (ns)     Overflow  Area
                                                     result (ps), placed                 (probe)   (um2)
=====  =======  ===================================  =====================  ===========  ========  =========
R023   e503c2b  SRAM row by way                      -107.0 / -17.2 / -53.9  -2.7        8,797     8,078
R024   ca5dff1  row by mask word (R023's netlist)    -112.4 / -79.4 / -115.6 -25.8       2,650     8,087
R025   scratch  as R024, pairs 24 um apart           -230.2 / -125.3 / -165.7 -35.2      7,822     8,139
R026   a636366  as R024, dividers' reset fixed       -132.1 / -140.0 / -139.5 -32.1      2,905     8,086
R027   scratch  as R026, place_density 0.50          -140.9 / -104.5 / -138.5 -42.7      2,788     8,332
=====  =======  ===================================  =====================  ===========  ========  =========

TNS is the sum of the groups' TNS in the placement report. R025 and R027 ran
from scratch copies of the flow with one setting changed (sram_gap_um 24.0,
place_density 0.50); neither setting was kept. R024 and R026 place nearly the
same netlist (R026 adds one register and one AND gate) and differ by 61 ps on
clk_mem: the tracker's clk_mem paths run from the mask SRAMs through weak
AND4x1 and AND5x1 gates of the line summaries, placed tens of microns from
the macros (slews of 90 to 140 ps on 8 to 9 fF), which placement's repair left
unsized.

2 Cause
=======

Each bit of the hit mask and of the victim mask selects among the four ways
of one mask word, and the write-back word returns to the same four macros.
With the row ordered by way (ways 0 and 1 west of the tags, 2 and 3 east), every
select took one input from each end of the row, and 1,024 read-data bits and
512 write-back bits crossed the tag pairs. In R023's probe the overflow lay
at x = 180 to 240 um, y = 80 to 220 um, and the read-data nets of the masks
were the most frequent named nets in the congested cells (9,219 entries). In
the new order word 0 of ways 0 to 3 stands west of the tags and word 1 east,
and only the way selects and the 64-bit hit mask cross.

================  ==================  ==================
Layer             R023 overflow       R024 overflow
================  ==================  ==================
M2                2,640               989
M3                270                 67
M4                4,062               1,102
M6                1,808               477
total             8,797               2,650
================  ==================  ==================

R024's remaining overflow lies in one column at x = 200 to 220 um, over the
east macro of word 0 and in the band below it (about 1,100), and along y = 40
to 60 um over partitions 1 and 2 (about 35 per 20 um bin). The placement
picture shows the tracker's logic packed at the target density in the band
between x = 120 and 280 um, with the band east of x = 290 um empty.

3 Dividers' reset (R026)
========================

Synthesis had merged the dividers' reset copy (divider_rst_n) into the last
mem_stage register, since both take the same next value, so the dividers took
their reset through mem_rst_n's buffer tree, launched at the clk_mem leaves'
latency, while their own clock leaves the tree at about 60 ps. Recovery at the
dividers missed by 312 ps in R018 and 59 ps in R020. The copy's next value now
also ANDs mem_sync_n, which is 1 whenever the register is out of its clear, so
the copy follows the stage exactly and stays a register of its own
(u_clock_reset.divider_rst_n_reg in R026's netlist). Bench 16 of 16 and the
phase simulation passed on a636366. After R026's tree and repair the
asynchronous group's setup slack is +54 ps (R023's tree: -226 ps).

4 Clock trees of R026 (dc03a8f) and R028
========================================

The partitions' registers were levelled to 712 ps instead of the plan's 595 ps
(see the route settings), after R023's tree had put partitions 1 and 2 at 607
to 617 ps, 100 ps ahead of the router registers that take their response
chain: timed one corner at a time on R023's tree, hold missed by 83 ps at the
fast corner on over 2,000 clk_ctl endpoints, led by
u_channel1/line_rsp_data into u_router.chain_data. R023's tree timed so gave:

================  =====================  =====================
R023 tree         slow                   fast
================  =====================  =====================
setup WNS         -464.0 ps (clk_ctl)    -6.7 ps
setup clk_mem     -153.0 ps              +74.4 ps
setup clk_result  -104.4 ps              0
asynchronous      -225.9 ps (dividers)   +244.4 ps
hold clk_ctl      -89.9 ps, >1,250 end.  -83.1 ps, >2,000 end.
hold clk_far      -98.5 ps, 292 end.     -63.9 ps, 326 end.
hold clk_ring     -126.8 ps, 26 end.     -115.3 ps, 26 end.
================  =====================  =====================

Its clk_ctl miss of -464 ps runs from a result latch into the enable of the
router's slot clock gate. The gate stands high in the clk_ctl tree (its clock
pin at 390 ps), while levelling delayed the leaves behind it to about 720 ps
at their own drivers. R028 is R026's tree with one change, on a scratch copy
of the tree script: a clock gate whose registers all arrive at least one
stage before the clock's target is delayed at its clock input instead. It
delayed 66 gates (the pending table's entry gates by 2 to 4 stages, the
eviction groups' gates by 2), but not the router's slot gate, and after the
repair its figures equal R026's within 25 ps, so it was not kept.

================  ==========================  ==========================
After the repair  R026 (dc03a8f)              R028 (scratch)
================  ==========================  ==========================
setup clk_ctl     -290.0 ps / -46.7 ns        -289.9 ps / -45.7 ns
setup clk_mem     -222.6 ps / -68.8 ns        -222.6 ps / -68.6 ns
setup clk_result  -505.3 ps / -32.7 ns        -530.6 ps / -34.6 ns
asynchronous      +54.1 ps                    +54.2 ps
hold clk_ctl      -146.6 ps / -137.3 ns       -146.5 ps / -137.1 ns
hold clk_result   -239.5 ps                   -232.4 ps
cells, area       59,305, 8,706 um2           58,917, 8,661 um2
================  ==========================  ==========================

Hold here is from the flow's session with both corners loaded, which
overstates it (see R020). Mean insertion after R026's repair: clk_mem
763.7 ps, clk_ctl 762.8 ps (747 to 789), clk_far 756.0 ps, all above the
714 ps limit for the divided clocks and 40 to 50 ps above R023's. In R028's
tree log the partitions' registers came out at 704 to 721 ps (tree step
estimate), about 45 ps ahead of the top's leaves rather than 100 ps; R026's
own tree log was overwritten when a stale stamp started the tree step again,
which was stopped before it wrote a database. The leaf targets of the first
levelling round rose to 874 ps on clk_ctl before the root stages (R023: 853).

R026's repaired tree database timed in sessions with one corner loaded each
(tree scripts of dc03a8f):

=====================  =========================  =========================
R026 after the repair  slow                       fast
=====================  =========================  =========================
setup clk_ctl          -380.7 ps                  -2.7 ps
setup clk_mem          -214.2 ps                  +84.4 ps
setup clk_result       -231.1 ps                  0
asynchronous           +54.1 ps                   +400.7 ps
setup TNS              -115.3 ns                  -0.003 ns
hold                   -113.9 ps, TNS -86.0 ns    -73.3 ps, TNS -66.7 ns
hold clk_ctl           over 1,200 endpoints       almost 2,000 endpoints
hold clk_far           334 endpoints, -103.4 ps   440 endpoints, -73.3 ps
=====================  =========================  =========================

The worst slow hold misses are host port inputs into the skid registers:
their input delay counts from the register that at_mean_arrival chose as
reference (u_pending_table.address[463]_reg), whose clock arrives at
765.7 ps late and 639.6 ps early at the slow corner with 5% OCV, while the
skid registers sit behind the skid clock gate at 766 ps late, and the
input's minimum delay is 0, so the early and late insertion's difference
falls on the hold check. The clk_ctl setup miss of -381 ps runs, as in R023, from
a result latch into the router's slot gate enable.

5 Global routing of R026 and a 70 um band (R029)
=================================================

R026's global route (8 threads, 50 congestion iterations, after the port
buffers) was stopped after 13 iterations and about 35 minutes, at about four
minutes an iteration and rising; the route does not print its overflow
between iterations. Its five-iteration probe on the placement had left 2,905,
of which about 1,400 in the column at x = 200 to 220 um and about 250 along
clk_ring's net over partitions 1 and 2, where the probe routes the clock as
one unbuffered net and no horizontal track is free.

R029 widened the band from 56 to 70 um (die 594 x 247.86 um), placed R026's
netlist from a scratch copy whose settings equal 86c899a's, and its probe
left 307 overflow (M2 141, M4 124, M6 42). Placed at the slow corner:

=============  ======================
Group          R029 WNS / TNS
=============  ======================
clk_ctl        -145.3 ps / -4.92 ns
clk_mem        -97.0 ps / -15.28 ns
clk_result     -97.2 ps / -5.33 ns
clk_far        +353.8 ps
=============  ======================

55,311 cells placed, 8,120 um2, utilization 0.423. Its placement was the
picture ``img/fatimar_dce_place.png`` until R032 replaced it.

R029's tree step (86c899a, eight threads, 40 minutes) put the partitions'
registers at 704 to 721 ps and left the mean insertion at clk_mem 792.6 ps,
clk_ctl 768.7 ps (756 to 793) and clk_far 764.7 ps after the repair (59,508
cells, 8,730 um2). Timed one corner at a time after the repair:

=====================  =========================  =========================
R029 after the repair  slow                       fast
=====================  =========================  =========================
setup clk_ctl          -459.9 ps                  -21.4 ps
setup clk_mem          -243.0 ps                  +82.3 ps
setup clk_result       -172.5 ps                  0
asynchronous           +22.4 ps                   +387.4 ps
setup TNS              -105.6 ns                  -0.02 ns
hold                   -91.1 ps, TNS -66.3 ns     -80.5 ps, TNS -95.2 ns
hold clk_ctl           1,148 endpoints            2,000 or more endpoints
hold clk_far           274 endpoints              360 endpoints
=====================  =========================  =========================

Its global route (eight threads, up to 50 congestion iterations, after the
634 port buffers) ended with no overflow after 19 congestion iterations, in
39 minutes, with 2,087,726 um of wire (M2 23.8%, M4 31.5%, M6 31.7% of their
derated tracks). It is the top's first global route without overflow. The
stage's repair on the global routes' parasitics, antenna repair and reports
were still running when this record was written, with detailed routing, the
eco stage (which passes the database on at the top), the final stage and GDS
queued behind it.
