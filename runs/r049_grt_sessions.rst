=====================================================================
R049 and R050: threshold swaps on a routed top, a fanout limit, and
timing sessions on the global routes
=====================================================================

1 Threshold swaps on R046's routed top (R050)
=============================================

R046's routed database, extracted (slow corner, flow constraints), misses
setup by up to 300 ps. Its first routed repair round (015842c's flow), setup
and slew at the slow corner, sized 400 cells and added 106 buffers, and its
detailed route stopped with ``[ERROR DRT-1231] Pin
u_pending_table.address\[963\]_reg/SE does not have access point`` (section 3).
Its repair log showed that sizing alone took the worst path from -188.9 to
-73.1 ps, 132 of the 400 resizes being threshold swaps.

The kit's L, R and SL cells of one size share their outline and pin shapes
(the LEF macros differ only in the implant layers of their obstructions). fcac347
adds a threshold round to flow/eco_corner.tcl: ``repair_timing -setup
-sequence vt_swap`` on every violating endpoint, with every cell's placement
locked. A cell whose new master has another outline or other pin shapes is
given its old master back, so the round moves nothing and routes nothing.
(Its report after the swaps was taken for exact on the extracted parasitics;
R049's first threshold round later showed that the resizer estimates the
nets of the cells it swaps again, so that report read clk_mem -98.7 ps
where the next extraction gave -78.3 ps: ``r051_routed_rounds.rst``,
section 4.)

R050 ran the round on a copy of R046's routed database (the SPEF of the patch
stage's extraction), two threads, 45 minutes:

==================  ========================  ========================
Figure              R046 extracted            after the round
==================  ========================  ========================
setup clk_ctl       -159.3 ps (-7.83 ns)      -52.9 ps (-0.34 ns)
setup clk_mem       -127.6 ps (-48.83 ns)     -73.1 ps (-35.38 ns)
setup path delay    -300.2 ps (-26.32 ns)     -100.1 ps (-1.85 ns)
hold                -17.8 ps (clk_mem, slow)  unchanged
slew violations     161                       161
cells changed       -                         1,066 swaps, 0 moved
==================  ========================  ========================

The resizer also proposed six HB3xp67 delay cells as BUFx3 (another
outline); the round undid those six. The flow's routed-top rounds are now
threshold swaps at the slow corner, hold at the fast corner, and threshold
swaps again at the slow corner; the setup round is left out of the default
list (section 3).

2 The top on its signed-off partition, through final and sign-off (R046)
========================================================================

R046's routed database went through the flow's later stages without any
routed repair round (``ECO_ROUNDS`` empty, b251d3a's flow, four threads), and
then through a whole ``signoff run signoff/fatimar_dce.toml -j 6 --record``
from the clone's root, started at 14:50. When this record was written, five
hours in, the run had printed:

===========  ======================================================
Check        Result (seconds into the run)
===========  ======================================================
lock         pass (0)
size         pass (102)
design       pass (133)
structure    pass (150)
equiv        pass (217)
bench        pass (239)
coverage     pass (268)
rtl          fail (516): 7 of 8 items; the failing one is the pending
             row fatimar_dce:rtl, under which nothing fails any more
gatesim      pass (821)
mutants      pass (1,042)
placement    pass (3,560)
crossings    pass (3,966)
parasitics   pass (5,054)
corners      pass (5,058)
power        pass (5,446)
grid         pass (5,973)
drc          pass (11,047)
exceptions   pass (17,349)
constrained  pass (17,350)
sdc          pass (17,365)
ir           pass (18,801)
===========  ======================================================

Slack, electrical, clocks, lvs, macros, routing, levels, goals, faults and
record had not reported. The run's timing sessions had written their
reports (worst slack read from each session's setup and hold report and the
violations listed in its slew and capacitance reports):

=========  ==========  ==========  ===============  ===============
Session    setup       hold        slew violations  cap violations
=========  ==========  ==========  ===============  ===============
func SS    -300.2 ps   -17.8 ps    162              0
func TT    +90.2 ps    -41.8 ps    61               0
func FF    +137.1 ps   -63.5 ps    78               0
shift SS   -300.2 ps   -17.8 ps    162              0
shift TT   +214.5 ps   -41.8 ps    61               0
shift FF   +502.0 ps   -63.5 ps    78               0
=========  ==========  ==========  ===============  ===============

The worst slews are the inputs of six clk_ctl leaf buffers
(clkbuf_leaf_27_clk_ctl/A 0.592 ns and five more over 0.45 ns), behind tree
nets that global routing detoured; then router chain_data registers and
placement repeaters up to 0.41 ns.

3 The setup round's access-point failure
========================================

The pin that lost its access point belongs to a scan flop that the round
neither moved nor resized. A diagnostic copy of the round stopped after its
placement step and listed the cells in the flop's row and the rows next to
it within 3 um: all 28 kept their master and their place. The pin's net,
the scan enable branch driven by place27616, was among the 1,244 nets that
the round routed again, because repair_design had resized its driver. The
flop's SE pin thus had an access point when the whole top was routed and
had none once its net was routed again among the routes that the round
keeps. The cause inside the router was not found.

A fallback was tried on the same copy (six threads, not committed): the
round captured the router's messages with ``tee``, caught the error, read the
pin from them, moved that cell four sites with every other cell locked and
routed again. The error was caught and the pin read, but the legalizer put
the flop back on its own site, so the second attempt met the same pin, and
the test was stopped. The setup round stays in the flow unproven; the
routed-top rounds that a run can rely on are the threshold rounds and the
hold round (R048).

4 R049: a fanout limit, a lower density and timing on the global routes
=======================================================================

R049 ran the top from R046's floorplan (eight threads) with four changes,
each from a report:

- The flow's constraints limit data nets to 20 loads (``set_max_fanout`` in
  the flow mode only). R046's worst clk_ctl and path delay paths ran through
  one select after the fetch engine's response pick, about 190 loads behind
  placement repeaters of 72, 71 and 42 loads, 635 ps on the routed
  parasitics.
- Placement density 0.50 instead of 0.60: R046's route map shows the logic
  packed at x = 120 to 260 um with 1,072 detoured nets, and the band east of
  300 um empty.
- The tracker SRAM trunk's reserve is 300 ps instead of 250 ps: the two
  farthest mask SRAMs led by 26 and 27 ps in R047.
- After the repair and the relevelling on the global routes, three timing
  sessions on the guides' parasitics, one corner each (flow/grt_session.tcl):
  setup repair at the slow corner (sizing, pin swaps, buffers, half of the
  violating endpoints, 10 ps margin), hold at the fast corner, and sizing at
  the slow corner. Until now the stage repaired only slew and capacitance
  there, and setup was next repaired on the routed database.

Placement, slow corner, placement parasitics, ideal clocks:

==================  ================  ================
Figure              R046              R049
==================  ================  ================
cells               55,067            56,591
setup clk_ctl       -18.1 ps          -3.0 ps
setup clk_mem       -16.4 ps          -1.9 ps
setup path delay    +16.7 ps          +26.4 ps
==================  ================  ================

The placement picture shows the cluster above partitions 1 and 2 about
20 um wider to the east than in R046; the band east of x = 330 um stays
nearly empty, since the host, far and ring ports are all on the west and
north-west edges.

The tree, slow corner, placement parasitics:

==============  ======================================================
Figure          R049
==============  ======================================================
top means       clk_mem 576.3, clk_ctl 591.2, clk_far 578.1 ps
partitions      clk_mem 588.8 to 594.9, clk_ctl 585.1 to 601.2 ps
tracker SRAMs   497.8 to 512.5 ps against their 505.9 ps target; the
                mask SRAMs of way 0 and 1, word 0, 324 and 304 um from
                the trunk, at 500.6 and 498.6 ps
==============  ======================================================

The clk_mem mean counts the clock and reset unit's registers at about
50 ps; its leaves were levelled to 593.8 ps. With the reserve of 300 ps the
trunk taps the root chain at 222.6 ps and every tracker SRAM comes within
8 ps of its target (R047: the two farthest 48 ps late).

The repair sessions after the tree, one corner each, placement parasitics:

======================  ==================  ==================  ================
Step                    setup clk_mem       setup clk_ctl       cells
======================  ==================  ==================  ================
slow, before            -104.9 / -45.27     -87.8 / -0.14       60,221
after setup repair      -46.7 / -8.27       -9.9 / -0.03        61,956
after both hold steps   -55.9 / -8.95       -9.7 / -0.03        65,698
after the sizing step   -47.2 / -5.71       +2.6                65,698
======================  ==================  ==================  ================

(WNS in ps / TNS in ns.) The hold steps added 919 (slow) and 2,823 (fast)
delay cells. After the slow step clk_mem hold at the slow corner stayed at
-11.8 ps (TNS -26 ps); the fast step met hold at the fast corner. The path delay group stays positive
(+29.4 ps), against +3.1 ps in R046. R049's clk_mem misses by more than
R046's and R047's at this point with a smaller TNS: its tree put clk_mem
14 ps before clk_ctl at the registers (R047: 7 ps after), which the
tracker's paths from clk_ctl registers into its mid-cycle clk_mem registers
pay.

Global routing took 71 minutes (R046: 48) and ended with no overflow, with
2.09 million um of wire (R046: 2.05 million). The relevelling after the
repair there then stopped with ``[ERROR EST-0104] inconsistent parasitics
state`` at its first new stage: the resizer's insert_buffer refuses to edit
while database edits that the estimator has not seen are pending, and R047's
relevelling had happened to meet no such state. The relevelling now plans every
clock first and makes its new stages in the database, as it already took
stages out there, so no resizer edit falls inside it. Since the stage's rule
deletes its output when a step fails, the global route was run again; the
stage now keeps a copy of the global route database (5_1_grt_routed.odb)
before its repair steps. Section 5 has the rest of R049.

The final database of R046, drawn by flow/image.py (filler hatched):

.. image:: img/fatimar_dce_r046_final.png

R049's placement, drawn the same way:

.. image:: img/fatimar_dce_r049_place.png

5 Open at the time of writing
=============================

- R046's whole sign-off run: slack, electrical, clocks, lvs, macros,
  routing, levels, goals, faults and record had not reported.
- R049: on the second global route the relevelling with stages made in the
  database ran through (clk_mem 3 stages out and 1 in, clk_ctl 87 and 51,
  clk_far 5 and 13). After the repair there and the relevelling, slow corner,
  guides' parasitics: setup clk_ctl -15.9 ps (R046 -53.9, R047 -86.3),
  clk_mem -101.1 ps, TNS -29.75 ns (R046 -123.0 ps and -42.79 ns, R047
  -277.3 ps), path delay group -155.4 ps (R046 -141.7, R047 -180.8); hold
  -14.0 ps on clk_far, met on the other clocks; 5 slew and capacitance
  violations; 67,583 cells. The three timing sessions on the global routes
  were running; no figure of them, no detailed route.
- The setup round of the routed-top repair: DRT-1231 on R046's copy, and
  the fallback tried did not move the cell (section 3). The remaining slew
  violations of a routed top have no round that repairs them in the default
  list.
