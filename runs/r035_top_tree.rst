=====================================================
R035: the split tracker through the top's clock tree
=====================================================

1 Result
========

R035 runs the flow of 8ae149c at eight threads from R032c's placement (the
same RTL and flow, placed at four threads in a scratch clone). Its tree step
took 41 minutes, its repair 16 minutes and its global routing 75 minutes
(67 of them in the resistance-aware router, 19 congestion iterations, no
overflow, 2.08 m of wire on 68,360 nets). Detailed routing had started when
this record was written. Timed in sessions with one corner loaded each,
on placement parasitics, the repaired tree database gives the following
(WNS in ps / TNS in ns).

==============  ======================  ======================  ======================
Group           R029 after the repair   R035 after the tree     R035 after the repair
==============  ======================  ======================  ======================
setup clk_ctl   -459.9                  -89.8 / -3.36           -82.6 / -2.56
setup clk_mem   -243.0                  -161.1 / -65.33         -155.4 / -61.62
clk_result      -172.5                  (removed)               (removed)
setup clk_far   n/a                     +325.2                  +330.5
hold, slow      -91.1                   -127.4 (clk_ring)       -127.1 (clk_ring)
hold, fast      -80.5                   not run                 -156.8 (clk_mem)
==============  ======================  ======================  ======================

The mean insertion after the tree is 749.5 ps on clk_mem, 750.0 ps on clk_ctl
(734.9 to 769.2 ps) and 749.8 ps on clk_far, all over the 714 ps limit for the
divided clocks, as in R029.

2 Remaining setup paths
=======================

The worst clk_mem paths end at the tracker SRAMs' read address, which the
SRAMs take at the edge that ends the clk_ctl cycle. After the tree, the worst
one started at the ctl reset register and ran through partition 0's
reset-gated line_rsp_valid (a 367 ps arc in its timing view), the host port's
response pick and the completion select into the next address:

::

   u_clock_reset.ctl_rst_n_reg/CLK                                       748.01
   u_channel0/line_rsp_valid (dce_channel)                              1218.94
   u_tracker.g_way[0].g_word[0].u_mask.u_ram/addr_in[1] (fakeram_256x128) 2463.64
   -161.10   slack (VIOLATED)

After the repair the worst one starts at a pending-table state register and
runs through the table's fill-port grant, a chain of about eight OR and
AND-OR gates, into the fill operation's select of the next address and its
fanout of over a hundred loads (-155.4 ps). The next read address thus
depends on the same cycle's completion and fill arrivals, and both come late.
Registering them one cycle earlier, so that the next address selects among
registers only, is the next change. The fill read grant is structurally
qualified by its request, so the fill term could use the fill register
directly; the merge completion would need one more register stage.

clk_ctl's worst path (-82.6 ps) starts at the far generation register in the
clock and reset unit, a clk_mem register that changes in mid cycle, and ends
in the pending table's state.

3 Reset-gated partition outputs
===============================

Each partition forces its line_rsp_valid and line_req_ready low with ctl_rst_n,
as it does its controller outputs with mem_rst_n. The release cannot change
either output, because both registers are held low by the synchronous reset,
and the assertion is asynchronous. 1f4f7fb bounds those paths at 1.8 ns, as
the constraints already did for mem_rst_n, and the assertion
a_gated_outputs_low checks the release in every bench run. Timed on R035's
repaired database, clk_ctl TNS went from -2.56 to -1.96 ns and the worst
paths did not change; the repair had already made the reset paths meet.
R030's sign-off had its worst clk_ctl path (-489.6 ps) on this reset path.
R035 itself runs with the constraints of 8ae149c.

4 Global route
==============

The flow's report after global routing, which loads both corners and so
mixes the divided clocks' latencies, gives setup clk_ctl -201.7 ps (TNS
-26.0 ns), clk_mem -190.2 ps (TNS -70.4 ns) and clk_far +144.7 ps on the
global routes' parasitics, with 61,053 cells (9,076.5 um2). Its electrical
report lists 976 slew and 69 capacitance violations, the worst 1.63 ns at a
gate input; the repair after global routing stays skipped at the top. Mean
insertion: clk_mem 732.8 ps, clk_ctl 732.2 ps, clk_far 727.3 ps.

5 Hold
======

Hold is not repaired at the top (hold_buffer_percent 0). At the fast corner
alone, with the constraints of 1f4f7fb, the repaired tree misses by 156.8 ps on clk_mem (TNS -51.3 ns), 82.4 ps
on clk_ctl (TNS -77.7 ns), 46.3 ps on clk_far and 118.0 ps on clk_ring.

6 Detailed route and sign-off
=============================

Detailed routing took 77 minutes at eight threads (peak 16.8 GB) and ended
with no violation and no antenna violation; the final stage and GDS followed.
The whole sign-off run (``signoff run signoff/fatimar_dce.toml --record -j 6``
on f375106, whose top RTL differs from 8ae149c's by one assertion) stopped
when its session ended, in the func SS timing audit, about five hours in. It
wrote no report and recorded no figures in ``runs/signoff.csv``. By then 21
checks had reported: 18 passed (lock, size, design, structure, equiv, bench,
coverage, gatesim, mutants, placement, lvs, crossings, grid, power, drc,
parasitics, corners, ir; IR drop 1.45% on VDD at 132 mW in the ir check's
log), and slack, electrical and the RTL comparison were open. The six checks
that had not reported (macros, routing, clocks, sdc, constrained, exceptions)
ran afterwards on the same build and clone with ``--only`` and ``-j 3``
(section 9). Levels is open because the top holds R033's partition layout.

::

   fail setup/func/SS: -0.22059 ns, u_pending_table.state[156]_reg/QN to u_tracker.g_way[1].g_word[0].u_mask.u_ram/addr_in[1]; 1711 of 28765 endpoints miss
   fail output_setup/func/SS: -0.052728 ns, u_host_port.phase_ctl_reg/QN to phase_ctl
   fail hold/func/FF: -0.082624 ns, u_ring_node.status_snapshot[2]_reg/QN to u_ring_node.request_toggle_reg/SI; 2992 of 28763 endpoints miss
   fail slew/func/SS: 1627 pins over; worst place24073/A 1.595 ns (at most 0.32)
   fail registers: 4 of 11645 registers' next states differ from the RTL: u_clock_reset.mem_phase_ctl, u_clock_reset.mem_phase, u_clock_reset.phase_far_early, u_clock_reset.phase_count

The worst clk_ctl path (-205.3 ps) runs from a clk_far register of the fetch
engine through about ten gates and a select of 136 loads into the tracker's
request address. In shift mode the clk_mem and clk_ctl trees shift on one
clock with different insertion, which gives hold misses between them (-367 ps
at SS), and the far synchronizer's reset removal misses by 297 ps.

The RTL comparison failed because synthesis merged mem_phase_ctl into
phase_count[0]: both had the same next state (the count's low bit inverted)
and the same reset, and the comparison found no partner for the count bit.
287b160 makes mem_phase_ctl the count bit itself, and the comparison passes on
R036's placed netlist (all items but the pending row).

An own timing session at the typical corner on the routed database (not part
of the sign-off) found 485 of 11,671 register and SRAM clock pins over 60 ps of
slew: leaf delay stages (BUFx4f) driving leaves of up to 20 registers (60 to
91 ps), and the four mask SRAMs of the second word, which take their clock from
a tree buffer 173 to 251 um away through one BUFx16f and no repeater (239 to
358 ps). The tree log gave those SRAMs 738 to 867 ps of arrival against a
target of 667 ps. c67e37d puts a repeater every 80 um on such branches and
gives the stage next to a leaf of over six registers a BUFx8.

Flat timing (``tests/flat`` on R035 with R033's partition, about 25 minutes)
ran in all four sessions: func SS setup clk_ctl -342.2 ps (router to the
partitions' line input) and clk_mem -220.6 ps, hold -89.5 ps (SS) and -82.7 ps
(FF); shift hold -388.0 ps (SS) and -244.7 ps (FF) inside the partitions, whose
clk_ctl and clk_mem pins take the shift clock through different top trees.

7 R036: the registered next address through the tree
======================================================

R036 builds the top from synthesis with the RTL of 287b160 (merge completion
stage register, fill term from the fill register, mem_phase_ctl as the count
bit) on R037's partition views, with c67e37d's clock branches. It placed at
four threads and built its tree at eight. Timed in sessions with one corner
each, on placement parasitics, before any repair (WNS in ps / TNS in ns):

==============  ======================  ======================
Group           R035 after the tree     R036 after the tree
==============  ======================  ======================
setup clk_mem   -161.1 / -65.33         -125.5 / -91.00
setup clk_ctl   -89.8 / -3.36           -182.8 / -3.23
setup clk_far   +325.2                  +309.3
hold, slow      -127.4 (clk_ring)       -124.1 (clk_ring)
hold, fast      not run                 -115.7 (clk_ring), clk_ctl -60.4 / -56.41
==============  ======================  ======================

Placed with ideal clocks, R036 had clk_mem -35.4 ps and clk_ctl -35.1 ps on
one endpoint, the worst paths being the partitions' controller outputs and the
far generation into a partition. The pending-table fill grant no longer
reaches the SRAMs. The worst clk_mem path after the tree now starts at the
host port's retained_valid register, selects the host request's location,
compares it with every pending-table entry, and through the match, the stall
and the host take selects the host port's next address into the SRAMs
(-125.5 ps). Comparing the head and the retained request separately and
selecting the match by retained_valid would take the select and its buffer
tree (about 280 ps) off the front of that path. The worst clk_ctl path
(-182.8 ps, few endpoints) runs from the fetch engine's response_valid
register through the response pick into partition 3's line_rsp_ready, with
over 400 ps of it in the first three gates' wires.

The SRAM clock branches now reach their targets within 53 ps (687 to 723 ps
against 671 ps for the mask SRAMs of the second word, which were at 738 to
867 ps in R035), with one or two repeaters on branches of 106 to 228 um.

Hold repair after the tree, with the fast corner alone and a 15 ps margin,
found 10,960 endpoints (-115.8 ps, TNS -51.5 ns) and stopped at its limit of
10% of the cells with 7,649 buffers (RSZ-0060). 44239d0 takes the margin to
5 ps, since the constraints' 10 ps hold uncertainty is already in the check,
and the limit to 20%. Moving those settings into a file of their own changed
the tree stage's inputs, so R036 was building its tree again at the time of
this record.

8 R038: the frozen RTL
======================

R038 builds the top from synthesis with the frozen RTL (eec810a: the address
under lookup is a register of its own) on R037's partition views, with the
flow of 74daa25, at eight threads. It replaces R036, which was stopped while
it built its tree again. Synthesis gave 49,700 cells, and placement 55,066
cells (8,279.1 um2). Placed with ideal clocks at the slow corner, clk_mem
misses by 37.8 ps (TNS -0.28 ns) on the partitions' controller outputs, and
clk_ctl by 0.1 ps on one endpoint (far_fill_entry into partition 3);
clk_far has +431.8 ps.

After the tree (built in 46 minutes at eight threads), timed in sessions with
one corner each on placement parasitics, before any repair (WNS in ps / TNS in
ns):

==============  ======================  ======================
Group           R036 after the tree     R038 after the tree
==============  ======================  ======================
setup clk_mem   -125.5 / -91.00         -142.0 / -72.49
setup clk_ctl   -182.8 / -3.23          -154.9 / -0.65
setup clk_far   +309.3                  +329.4
hold, slow      -124.1 (clk_ring)       -102.4 (clk_ctl)
hold, fast      -115.7 (clk_ring)       -68.3 (clk_ctl), TNS -56.95
==============  ======================  ======================

The retained_valid select is off the SRAM address paths. The worst clk_mem
path is now the tracker's half-cycle path from the allocation's eviction
entries into mid_victim_ready (-142.0 ps). The SRAM address paths miss by up to
125.0 ps from the host_req_valid input: a request accepted in a cycle goes
straight into the head's next address, so the input budget (0.82 ns of the
1.818 ns clk_ctl period) and about 0.77 ns of logic and wire meet at the SRAMs.
The worst clk_ctl path is still the response pick into partition 3
(-154.9 ps, TNS -0.65 ns). R038's repair and hold sessions were running at the
time of this record.

9 R035's remaining sign-off checks
==================================

The checks that R035's whole run had not reported when it stopped ran
afterwards on the same build and clone (f375106), each group with its own
``--out``:

``signoff run signoff/fatimar_dce.toml --only macros,routing,clocks,sdc,constrained,exceptions -j 3``
(about five hours, most of it in the two slow-corner timing audits):

::

   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       20 of 22 items passed
           fail slew/func/TT: 134.73 ps (at most 60), u_ring_node.data_expected_reg/CLK; 474 of 11645 pins over
           fail slew/shift/TT: 134.73 ps (at most 60), u_ring_node.data_expected_reg/CLK; 474 of 11645 pins over
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  macros       19 of 19 items passed
   PASS  routing      6 of 6 items passed
   figures: wire_length_um=1.8942e+06 timed_endpoints=62540 exceptions=16 excepted_endpoints=16242

The clock-pin slew failed rather than stood open because f375106 had no
pending row for it; 74daa25 added one. The exceptions check notes that the
multicycle paths into the tracker SRAMs and write-back registers need the
project's proof or assertion; a_phase_follows_ctl in the assertion run of the
bench is that assertion.

``signoff run signoff/fatimar_dce.toml --only levels,goals,faults -j 3``: levels
open (the pending row of f375106: the partition's run then on record was
R033's, OPEN); faults not applicable (no fault is listed); goals could not be
judged without the bench's figures in the same run, and ran again with the
bench (``--only bench,goals``): both goals pass, 998 host and 999 channel lines
per kcycle.

So, on R035's build, 24 checks pass (lock, size, design, structure, equiv,
bench, coverage, gatesim, mutants, placement, lvs, crossings, grid, power,
drc, parasitics, corners, ir, exceptions, constrained, sdc, macros,
routing, goals), four are open or failed on listed items (slack, electrical, rtl,
clocks), levels is open, and no whole run has written the record.
