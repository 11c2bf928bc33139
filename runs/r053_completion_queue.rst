===============================================================
R053 and R054: the partition with the 32-entry completion queue
===============================================================

1 Throughput
============

In write-heavy mixes and in runs of reads the partition held writes. After a
run of reads, each line still in flight took a response cycle from the writes
that followed, the 4-entry completion queue filled, and the write at the head
of the request queue waited. The 3-cycle overdue rule gave those cycles to the
returned lines. 3281b0b puts returned lines ahead of the completion queue and
gives the queue 32 entries, and 1d615c9 narrows an entry to 9 bits (the fill
flag and the id or the entry). The workload run now measures 13 mixes and
fails each one below 990. Bench workload run on 9d81182's RTL with
3281b0b's testbench, then on 1d615c9:

========================  ===========  =======
Mix (lines per 1,000)     9d81182 RTL  1d615c9
========================  ===========  =======
all channels, w50         998          1000
all channels, w90         1000         1000
all channels, r10w30      986          1000
all channels, r25w25      928          1000
all channels, r30w70      912          1000
channel 0, w50            999          1001
channel 0, w100           1000         1000
channel 0, w0             1000         1000
channel 0, w70            992          1002
channel 0, w80            975          1002
channel 0, w90            985          999
channel 0, r3w47          980          1000
channel 0, r10w50         884          1004
host_lines_per_kcycle     912          1000
channel_lines_per_kcycle  884          999
========================  ===========  =======

(wN: N% writes at random; rAwB: A reads, then B writes, repeated.) The old
RTL fails 7 mixes. The order run's response priority case, rewritten for the
new order, fails on the old RTL as well (a scratch build of 9d81182's
dce_line_out with 3281b0b's bench: two trials in which the read waited one
clk_ctl cycle for the write completion, and none with the write behind the
read). All 12 bench runs, coverage and mutants (30 of 30 and 20
of 20 at both levels) pass on 1d615c9. A scratch copy of 3281b0b's RTL with
a display of the queue depth read at most 16 entries in the workload run and
at most 10 in the other runs.

2 R053: built from synthesis on 78ff9fe
=======================================

``make final-dce_channel`` and the views, eight threads, with the 15-bit
entries. The flow's final report: setup clk_ctl +24.9 ps, clk_mem +20.3 ps,
hold +7.2 ps, 0 slew violations, 32,323 cells, 5,218.3 um2. The whole
sign-off (``-j 6 --record``)::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[3], scan_in[4]
    FAIL  clocks       20 of 22 items passed
            fail slew/func/TT: 66.512 ps (at most 60), u_gearbox_down.phase_flag[4]_reg/CLK; 3 of 7835 pins over
    FAIL  goals        0 of 1 items passed
            fail die_area_um2: 9685.5 (at most 9094)
    SIGNOFF FAIL dce_channel (not signed off): 24 passed; failed: clocks, goals; open: electrical

Slack passed (+21.7 ps setup, +7.1 ps hold), and the fast-corner slew items
that failed in R052 passed, since the stages now read the SPEF for each
corner.

Causes and fixes:

- goals: the floorplan sized the core from the synthesized cell area at 52%,
  so the larger netlist grew the die to 137.97 x 70.20 um. The outline was
  fixed at RTL freeze, and the top places the partitions by it. 1d615c9 takes
  the die from the settings (133.65 x 68.04 um). The narrower entries took
  dce_line_out from 4,910 to 4,024 cells. The partition's placed utilization
  is then 54.8%, against 52% within 2 points, and the floorplan check lists it
  as a miss.
- port_buffers: scan_in[3] and scan_in[4] met only scan flops, and the flow
  counted a register pin as buffered. 5327d2b buffers an input that meets
  only register pins.
- clocks: the three pins are on the ungated clk_mem leaf, 20 pins over 80 um
  (x = 12 to 92 um) behind one BUFx8. In a session with the typical corner on
  R053's final SPEF, that leaf read 83.2 ps at SS and 66.5 ps at TT; with its
  driver replaced it read 57.1 ps (BUFx12f), 54.0 ps (BUFx16f) and 52.6 ps
  (BUFx24) at TT. Every other clock pin read 52 ps or less at TT. 1d615c9's
  patch stage gives a leaf BUFx16f where a pin reads over 70 ps at the slow
  corner.

A first rebuild from global routing with 5327d2b alone was stopped in its
detailed route, once the goals failure showed that the floorplan had to
change.

3 R054: built from synthesis on 1d615c9
=======================================

The frozen outline, the 9-bit entries, the port buffer rule of 5327d2b and
the clock leaf rule, eight threads. The eco stage buffered 914 ports
(scan_in[3] and scan_in[4] among them), and the patch stage resized one
clock leaf driver (clknet_leaf_29_u_line_out.response_clock, 70.8 ps at SS)
and two cells for setup. The flow's reports, slow corner:

====================  ===========  ===========  ============  ===========
Stage                 Placement    Tree         Global route  Final
====================  ===========  ===========  ============  ===========
setup clk_mem         +11.4 ps     +17.1 ps     -1.5 ps       +8.6 ps
setup clk_ctl         +15.9 ps     +13.1 ps     -16.6 ps      +34.9 ps
cells                 27,112       30,720       30,897        31,818
utilization           54.8%        59.4%        59.6%         60.8%
====================  ===========  ===========  ============  ===========

The whole sign-off (``-j 6 --record``)::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst _44115_/Y 0.3468 ns (at most 0.32)
    PASS  slack        30 of 30 items passed
    PASS  clocks       22 of 22 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF OPEN dce_channel (not signed off): 26 passed; open: electrical

Setup +8.6 ps (func SS), hold +6.4 ps (FF), clock pins at most 47.6 ps at
TT, die 9,093.5 um2, 5.89 mW. The one pin is an INVx1 that drives the port
ring_out_data[4] over 77 um. The patch stage's slew repair split only nets
with more than 25 loads, so it left this one. A session on the final SPEF
read 0.182 ns with INVx2 and 0.106 ns with INVx4 in its place. cb55202
upsizes such drivers to x4 in the patch stage.

4 R055: the patch stage again on cb55202
========================================

``make final-dce_channel`` reran the patch and final stages and the views.
The patch stage upsized _44115_ (INVx1 to INVx4), resized the same clock
leaf driver and two cells for setup, and routed in one attempt. The flow's
final report is R054's (setup clk_mem +8.6 ps, clk_ctl +34.9 ps, hold
+6.4 ps, 31,818 cells, 5,237.5 um2). The whole sign-off failed only on the
pending row that nothing failed under any longer. With the row removed
(2b661e2)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       22 of 22 items passed
    SIGNOFF PASS dce_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

====================  ===============  ===============
Figure                R045             R055
====================  ===============  ===============
setup, func SS        +16.2 ps         +8.6 ps
hold, FF              +5.3 ps          +6.4 ps
worst slew, SS        passes           0.314 ns
clock-pin slew, TT    56.0 ps          47.6 ps
cells                 30,288           31,818
utilization, routed   58.4%            60.8%
power (workload)      4.65 mW          5.89 mW
IR drop               0.19%            0.29%
====================  ===============  ===============

On R055's final database ``tests/scan`` shifts all five chains with no
bit differing, ``tests/reset`` (RTL) passes at both levels, and
``tests/layout`` fails only its utilization item (0.605 against 0.52 +- 0.02).
The partition's power is read over the whole workload run, which now holds
13 mixes, so R055's figure does not compare with R045's.

5 The top on R055's views (R056)
================================

The top's floorplan reran on R055's views and gave the same database, so
its placement, made on R054's views, was kept: only the floorplan's stamp
named the partition's views. 2b661e2 names them in every later stage, and
the top was started again from its placement (eight threads)::

    cells 56332  cell area 8362.2 um2  utilization 0.424
    setup clk_ctl          endpoints  22472  wns      17.8 ps  tns         0.0 ps
    setup clk_mem          endpoints   5858  wns     -24.4 ps  tns      -229.5 ps

The flow's reports at each stage, slow corner, with TNS in parentheses:

=====================  =====================  ===================
Figure                 R049                   R056
=====================  =====================  ===================
placement, clk_mem     -1.9 ps                -24.4 ps
placement, clk_ctl     -3.0 ps                +17.8 ps
after tree, clk_mem    -104.9 ps              -137.1 ps
after tree, clk_ctl    -87.8 ps               -129.8 ps
sessions, clk_mem      -47.2 ps (-5.71 ns)    -38.9 ps (-0.28 ns)
sessions, clk_ctl      +2.6 ps                -2.6 ps
sessions, cells        65,698                 65,394
global route, clk_mem  -101.1 ps (-29.75 ns)  -74.7 ps (-4.30 ns)
global route, clk_ctl  -15.9 ps               -57.1 ps (-0.25 ns)
global route, path     -155.4 ps              +412.3 ps
global route, hold     -14.0 ps               -25.1 ps
=====================  =====================  ===================

The global-route figures are after the repair there and the clock leaves
levelled again, on the guides' parasitics at the slow corner (hold too), with
0 overflow and 69,641 cells. The global route stage put buffers at 3,479
ports, rst_mem_n and rst_ring_n among them (5327d2b). Detailed routing
started at 21:15 and had not ended when this record was written.

The worst paths after the tree are the tracker's mid-cycle paths from
u_tracker.mid_line_full_reg into the mask SRAMs' address pins (clk_mem, the
paths that R049's final database misses) and the fetch engine's fill paths
from clk_far registers into clk_ctl registers (1.68 ns of data path to
u_fetch_engine.fill_response_id).

