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
