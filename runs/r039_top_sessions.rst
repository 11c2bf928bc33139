==========================================================
R039 and R040: repair sessions and test clock taps at the top
==========================================================

1 Repair after the tree in one session a corner (R039)
======================================================

R039 continues from R038's tree database (the frozen RTL of eec810a, R037's
partition views, eight threads) with the flow of 5db643c. Its repair after the
tree runs as before with both corners loaded (slew and capacitance only),
and then one session for each corner, the slow one first:

- Slow: slew and capacitance repair against wire of 65 ohm/um and 0.19 fF/um
  with margins of 20% (slew) and 35% (capacitance), then setup repair on the
  worst half of the violating endpoints (sizing, pin swaps and buffering, no
  unbuffering), then hold repair with a 5 ps margin.
- Fast: hold repair with a 5 ps margin.

The reasons are in ``flow/config/fatimar_dce_hold.tcl``: R035's routed top had
1,627 slew pins and 123 capacitance pins over the limits at the slow corner,
most of them at placement repeaters on M2 and M3, which extraction gives about
twice the resistance of the placement estimate; and R038 missed setup by
142.0 ps after its tree.

Figures from the sessions' own reports (``4_cts_hold_slow.txt`` and
``4_cts_hold_fast.txt``), placement parasitics, one corner each (WNS in ps /
TNS in ns):

==================  ==================  ==================
Step                setup clk_mem       setup clk_ctl
==================  ==================  ==================
slow, before        -136.9 / -65.12     -147.4 / -0.59
after setup repair  -80.4 / -39.06      -28.1 / -0.05
after hold repair   -78.7 / -39.29      -29.4 / -0.05
==================  ==================  ==================

The electrical repair found 1,180 slew and 280 capacitance violations under
the heavier wire model and added 1,796 buffers (+0.6% area). Setup repair took
about 30 minutes (993 cells resized, 171 buffers, 351 pin swaps) and ended at
-80.4 ps on the tracker's half-cycle path into mid_victim_ready. The slow hold
session mended every endpoint (worst +1.0 ps on clk_far) with about 2,500
buffers, and the fast session every endpoint (from -42.0 ps, TNS -22.66 ns, to
+4.4 ps) with about 5,300 more. The database then held 69,016 cells
(9,944.8 um2 of standard cells).

2 Global route (R039)
=====================

Global routing took about 65 minutes at eight threads and ended with no
overflow after 16 extra iterations. Timed on the guides' parasitics in one
session a corner (``estimate_parasitics -global_routing``), with the flow
constraints:

===================  ====================  ====================
Group                slow                  fast
===================  ====================  ====================
setup clk_mem        -296.5 / -91.41       +101.6
setup clk_ctl        -225.0 / -1.77        +172.4
setup path delay     -420.3 / -15.72       +434.3
hold                 -2.7 (clk_ctl)        -29.9 (clk_ctl), TNS -0.58
hold clk_ring        -538.3                -568.3
slew violations      660                   218
===================  ====================  ====================

Setup lost about 220 ps between the placement estimate and the global routes.
The worst paths run through placement repeaters (BUFx2 to BUFx5) whose nets
the global router had taken on long detours: a two-pin net between
repeaters 88 um apart along the partitions' top edge had 661 um of guides on
M2 to M7, and its load saw 2.28 ns of slew. Of the 926 nets whose guides ran
longer than 1.5 times their half-perimeter plus 105 um, 464 had their centre
within 10 um above the partitions (y 80 to 90 um), where the placement had
strung bus drivers and repeaters along the partitions' top edge (the
broadcast request buses to the four partitions among them, such as
line_req_be, with 443 um of half-perimeter and about 1,100 um of guides). The
clk_ring hold figure was not read further.

3 Repair on the global routes (trial on R039)
==============================================

A scratch session on R039's global routes (slow corner) put the router in
incremental mode first and then ran ``repair_design -slew_margin 10
-cap_margin 10``: it found 590 slew and 17 capacitance violations, inserted
977 buffers in 515 nets and resized 113 cells in three minutes, and the
incremental route of the changed nets took ten seconds. Six violations were
left: a clock-tree repeater's input (1.77 ns), the two test muxes' select
inputs and the scan_mode port buffer (up to 433 ps). Setup at the slow corner
went from -296.5 to -137.8 ps on clk_mem (TNS -74.89 ns), from -225.0 to
-91.3 ps on clk_ctl and from -420.3 to -109.6 ps on the path delay group.
R029's repair at this stage had run for over 50 minutes without a report,
with the repair before the incremental mode began. 82624f5 makes this session
a step of the top's global route stage (``flow/grt_repair.tcl``).

4 Test clock taps (R040)
========================

In test mode each divided clock's mux passes clk_mem. The tree builder had
made the mux's clk_mem input a sink of the clk_mem tree, behind the 16 root
stages and three levels of the tree, while in func mode the divider register
takes clk_mem from the entry net ahead of the root stages. In R035's shift
mode the clk_ctl and clk_far trees therefore came some 340 ps after clk_mem's
leaves (sign-off: hold -367 ps, removal -297 ps at SS). 3b364e0 moves each
mux's clk_mem input to the root stage chain, six stages from the entry, which
stand for the divider's clock-to-output (85.8 ps) and the inverter after it
(12.4 ps).

Tried first on R038's tree database in a session of its own, shift mode,
slow corner, placement parasitics (``tap_test_clock_inputs`` applied in the
session): hold went from -303.2 ps (TNS -267.5 ns) to -24.3 ps (TNS -0.22 ns,
a scan input), and removal at the far synchronizer from -287.0 to +37.0 ps.
Func mode does not pass through the muxes' test inputs.

R040 then built the tree again from R038's placement with the flow of
3b364e0 (eight threads; the tree log moves both inputs, six stages from the
entry) and ran the same repair sessions as R039: slow session setup clk_mem
-134.1 to -76.3 ps (TNS -41.10 ns), clk_ctl -147.4 to -32.7 ps; hold mended
at both corners (68,986 cells). Its global route stage ran with the flow of
3b364e0; the repair on the global routes (82624f5's step) was run on that
stage's database by the committed script with the rule's command, and the
stage stamp renewed, before detailed routing. Detailed routing started at
eight threads; its first six iterations left 54,165, 16,187, 13,893, 2,210,
756 and 435 violations, and it was still running at the time of this
record.

5 Band keep-out (R041, backed out)
==================================

Since half of R039's long detours lay within 10 um above the partitions,
628a576 to 3915f19 removed the rows of the band's lowest 10.8 um (after the
macros are placed; a placement blockage there had left taps and end caps in
the blocked rows, which the placement check rejected) and raised the clock
entry above them. R041 placed the top so, at four threads in a scratch clone:
55,766 cells, clk_mem -23.4 ps (TNS -0.28 ns), clk_ctl +9.6 ps, against
R038's -37.8 and -0.1 ps. The cells then lined the keep-out's upper edge
instead of the partitions' top edge, and filled the mouths of the channels
between the partitions.

A global route probe of both placements (``global_route
-congestion_iterations 20 -allow_congestion -resistance_aware`` on the
placed database, two threads; both ended without overflow) counted the nets
whose guides ran longer than 1.5 times their half-perimeter plus 105 um:

=================  =========  ==========  ==========  ==================
Placement          nets       y 70-80 um  y 80-90 um  guides in all (um)
=================  =========  ==========  ==========  ==================
R038               419        5           136         2,182,408
R041 (keep-out)    619        69          184         2,265,957
=================  =========  ==========  ==========  ==================

The keep-out made the detours worse at the channel mouths and along its
edge, so the flow goes back to 3b364e0's floorplan, cell rows and clock
entry. The congestion along the partitions' top edge remains open.

6 R040's worst paths on the global routes
=========================================

From a session with the slow corner alone on R040's repaired global routes:

- clk_mem -197.8 ps: the tracker's half-cycle path from bypass_reg (clk_ctl,
  clock at 755.6 ps) through a select of 62 loads and the mask logic into
  mid_target_mask (clk_mem behind the mid-cycle clock gate, clock at 651 ps
  one period later). The gate's branch arrives about 105 ps before the
  clk_ctl leaves that launch.
- clk_ctl -59.3 ps: the second half of the same cycle, from
  mid_victim_ready into bypass_mask. With both halves missing (-257 ps
  together), moving the gate's branch alone cannot close them.
- path delay group -305.0 ps: from ctl_rst_n_reg through partition 0's
  reset input and its view's arc to line_rsp_valid (344 ps) into the fetch
  engine's fill_response_id, under the 1.8 ns bound that the constraints
  put on paths from a partition's ctl_rst_n through its reset-gated
  outputs.
