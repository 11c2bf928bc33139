======================================================================
R049 routed, R051: routed-top rounds, port buffers and the reset bound
======================================================================

1 The end of R046's whole sign-off run
======================================

R046's whole run (``signoff run signoff/fatimar_dce.toml -j 6 --record``,
started at 14:50 on b251d3a's clone) ended with the session that started it,
after the macros check at 18,931 s. Beyond the checks listed in
``r049_grt_sessions.rst`` (section 2) it printed:

===========  ===========================================================
Check        Result (seconds into the run)
===========  ===========================================================
electrical   open (5,055): 6 of 13 items; slew at every corner and mode
             (161 pins at SS, 60 at TT, 77 at FF), and port_buffers:
             "2596 ports meet logic with no buffer or pad between:
             mc0_dn_beat[0], mc0_dn_beat[100], ..."
slack        open (5,057): 40 of 48 items; the figures of the timing
             sessions in ``r049_grt_sessions.rst``
clocks       open (17,349): 20 of 22 items; slew at TT in func and shift,
             91 of 11,722 clock pins over 60 ps, worst 151.38 ps at
             u_pending_table.g_entry[38].id_q[4]_reg/CLK
macros       pass (18,931)
===========  ===========================================================

lvs, routing, levels, goals, faults and record did not report. Two
``--only`` runs on the same build followed:

- ``--only lvs,routing,levels,goals,faults -j 4``: lvs passed (7 of 7
  items, 1,872 s; the GDS's metal and vias traced to the cells' pins, the
  partition and the SRAMs taken as their LEF pins). The run was then
  stopped in the routing check's tiles, to leave memory to R049's detailed
  route and R051 (43 GB in use).
- ``--only levels,goals -j 2``: levels is open, "dce_channel: no run of its
  own has judged this GDS". The check reads the partition's whole run from
  build/signoff, which ``make signoff`` writes before the top's; R046's
  build had none. goals gave an error for each goal, because an ``--only``
  run without the bench and the placement measures none of their figures.

2 Port buffers at partition pins
================================

The electrical check's port_buffers item wants a buffer or pad at each port
that switches. The flow's port_buffers.tcl buffered a port when a gate that
is neither a buffer, an inverter nor a register met it. A session on R046's
global route database showed why the controller ports were left out:

::

    mc0_dn_beat[0] io OUTPUT net mc0_dn_beat[0]
      u_channel0/mc_dn_beat[0] master dce_channel block 1 seq 1 out 1 in 0
    mc0_up_valid io INPUT net mc0_up_valid
      u_channel0/mc_up_valid master dce_channel block 1 seq 1 out 0 in 1

With the partition's timing model loaded, the database marks the partition
sequential, so its pins passed as register pins. 8c98b55 counts a block's
pin as bare. A new run buffers these ports at global routing, beside their
pins in the 12 um channel below the partitions. The partition's constraints
already count on that buffer: its controller budgets are the top's 590 ps
plus 20 ps for the buffer and the 12 um of wire, and its 10 ps minimum
input budget is the buffer's delay at the fast corner (specification,
section 9.5, the table of minimum budgets). R046 had neither. A top that
is already routed gets them in the routed setup round, which sources
port_buffers.tcl before its repair.

3 The reset path through the ctl-gated partition outputs
========================================================

R046's worst func setup path at SS (-300.2 ps) was a bounded one: from
u_clock_reset.ctl_rst_n_reg through partition 0's ctl_rst_n pin, its reset
arc to line_rsp_valid (401 ps in the partition's view), and the fetch
engine's response pick to u_fetch_engine.fill_response_id[3]_reg/D, with an
arrival of 2,077 ps against a 1.8 ns set_max_delay. The register that drives
ctl_rst_n changes on a clock edge only at the release, and the assertion
a_gated_outputs_low checks in every bench run that line_rsp_valid and
line_req_ready stay low in the cycle after ctl_rst_n was low, so the clocked
path through them carries no transition at that edge. The fetch engine's
part of the path (1,420 ps) is the functional path from line_rsp_valid's
register, which the clk_ctl group times with its own period.

A first change (18f16e3) raised the bound to 3.6 ns. The CI rehearsal's
early sign-off run then failed the sdc check, ``set_max_delay: 3.6 (at most
1.8)``: the locked limits cap every bound at 1.8 ns. e24c803 replaces it:
the clocked path takes two clk_ctl cycles for setup (set_multicycle_path
-setup 2 -end through the partitions' ctl_rst_n pins and the gated outputs),
with a_gated_outputs_low as its proof, and keeps its false hold path. The
reset's asynchronous assertion from the reset ports stays bounded at 1.8 ns
by the set_max_delay on those ports, which takes precedence. The early run
(``--early build/fatimar_dce/1_synth.v``) passes sdc, constrained and
exceptions with it. R049's setup round ran with the 3.6 ns bound, its hold
and last threshold rounds with the multicycle path; both give the clocked
path 3.6 ns less the setup time and uncertainty.

4 R049 from its global routes to the routed rounds
==================================================

The three timing sessions on R049's global routes (section 4 of
``r049_grt_sessions.rst``) were run again from the database after the repair
and the relevelling there. The setup session's repair_timing, on the guides'
parasitics with the router in incremental mode, stopped after 11 minutes
(eight threads) with ``[ERROR GRT-0228] Horizontal edge usage exceeds the
maximum allowed. (321, 269) usage=65535 limit=3300``, before its first
progress line; an edge usage of 65535 is the router's counter run below
zero. A first attempt, with the 1.8 ns reset bound, had been stopped after
15 minutes in the same state, since its repair worked on the reset-bounded
paths. 8c98b55 takes the sessions out of the default flow (GRT_SESSIONS
empty), and R049 was detail-routed from the repaired and relevelled global
routes: 95 minutes at eight threads, 0 violations, 0 antenna violations.

Each round's report before its repair, written after the extraction of
the round before, slow corner unless marked, with the flow constraints of
the time: 18f16e3's 3.6 ns bound for the first three rows, e24c803's
two-cycle exception for the next two, and a15e701's for the last, which
comes from the project's own timing sessions:

=====================================================  ================  ==================  =====================  =================
Point                                                  setup clk_ctl     setup clk_mem       hold                   slew pins
=====================================================  ================  ==================  =====================  =================
detailed route                                         -48.9 ps          -109.9 ps (-31.58)  -13.8 (SS)             108 (SS)
after threshold round 1                                +15.6 ps          -78.3 ps (-1.30)    -15.5 (SS)             98 (SS)
after setup round, before routing (repair's estimate)  +35.6 ps          -43.8 ps (-0.50)    n/a                    31 (SS)
after setup round                                      +217.0 (FF)       +133.1 (FF)         -27.9 (FF)             57 (FF)
after hold round                                       -82.0 ps          -122.1 ps (-20.64)  +1.6 (FF)              150 (SS)
final (after threshold round 4)                        -24.7 ps (-0.30)  -80.6 ps (-4.01)    -7.8 (SS), -14.2 (FF)  150 (SS), 57 (FF)
=====================================================  ================  ==================  =====================  =================

(WNS at the slow corner unless marked, TNS in ns in brackets; hold is the
worst group.) Notes on the rows:

- Threshold round 1 swapped 511 cells. Its own report after the swaps read
  clk_mem -98.7 ps (TNS -15.5 ns), since the resizer estimates the nets of
  the cells it touches again; the extraction before the next round gives the
  figures in the table. R050's figures (r049_grt_sessions.rst, section 1)
  come from such a report too.
- The setup round aligned 11 SRAM clock pins (19 stages: the fill buffer's
  two SRAMs and nine tracker SRAMs, 8 to 44 ps short of their targets; three
  were within half a stage), buffered
  2,594 ports, and with repair_design and repair_timing changed 2,264 cells;
  4,533 nets were routed again (iteration 0: 14,398 violations; 0 after the
  sixth pass, 45 minutes at eight threads). No DRT-1231 occurred.
- The hold round at the fast corner inserted 938 delay cells for 1,027
  endpoints and routed them clean. At the slow corner it cost setup on
  crossings: the worst clk_ctl path, u_clock_reset.far_gen[1]_reg (clk_mem)
  to u_pending_table.state[20]_reg, now runs through 133 ps of new hold
  cells (HB3xp67 and BUFx2), launched from a leaf delay stage that drives 15
  pins (61 fF, 95 to 111 ps of slew).
- The clk_mem figure after the hold round is with e24c803's exception
  (-end); its worst paths were the reset path through line_req_ready into the
  tracker SRAMs' address pins, which the tracker's own two-cycle exception
  outranked (1,818 ps). a15e701 names the reset register and counts launch
  cycles; on the same database clk_mem then reads -111.4 ps (TNS -20.10 ns),
  the mid-cycle paths from u_tracker.mid_line_full_reg into the mask SRAMs'
  addr_in, whose data path grew from 765 to 814 ps where the setup round
  upsized place22099 (the load of the OA21 before it went from 4.7 to
  17.7 fF).
- The final row is from the project's own sessions on the final database and SPEF,
  one corner each, with a15e701's constraints. The last threshold round
  swapped 213 cells, which took fast-corner hold from +1.6 to -14.2 ps
  (clk_ctl, TNS -26.6 ps): that round checks no hold.
  70,723 cells, 10,304 um2 of cell area (R046: 66,241 cells).

Clock-pin slew at the typical corner, after the setup round (own session on
its extraction, register, partition and SRAM clock pins): 84 pins over
60 ps, the worst partition 3's clk_ring pin (221.2 ps), then the clk_mem
reset synchronizer (150.7 ps), u_fetch_engine.phase_far_reg (140.8 ps) and
the ring node's registers (about 105 ps). Their drivers are repeaters that
repair_design put on clock nets (wire31282 drives 24 of them, wire31283 17)
and leaf delay stages driving 15 to 20 pins. The 14 SRAM clock pins read
41.0 to 42.8 ps.

The final database, drawn by flow/image.py (the port buffers are the row of
cells along the bottom edge, below the partitions):

.. image:: img/fatimar_dce_r049_final.png

5 The setup round on R046's copy (R051)
=======================================

R051 ran the setup round (b8f48f5's scripts, b251d3a's constraints, four
threads) on a copy of R046's routed database. Its repair buffered 2,594
ports (port_buffers.tcl, now counting partition pins), and with
repair_design and repair_timing changed 2,864 cells, 82 of them threshold
swaps, so that 5,914 nets were to be routed again. The detailed route
stopped at its first pass with ``[ERROR DRT-1231] Pin
u_pending_table.address\[963\]_reg/SE does not have access point``, the pin
of the first trial. The round took out the wires of the 17 nets on the five
cells that touch that flop, made their guides again, wrote its retry
database and exited with status 3; the second attempt, in a new session,
passed pin access and was routing (50% of its first pass, 27,796
violations after 23 minutes) when it was stopped to free four cores and
13 GB for the CI rehearsal and R049. An earlier form of the round that
routed again in the session that had failed reached 16,630 violations at
30% of its first pass, where the first attempt had had none at 10%; the
new session's attempt shows the same rise (12,340 at 20%), so the
violations of that pass come from the round's new and resized cells among
the kept routes, not from the failed session's state. Neither attempt
finished, so the round's figures on R046 are not known; R049's setup round
(section 4) routed through.

6 Open at the time of writing
=============================

- R049 has not been through sign-off; its figures are the flow's and the
  project's own sessions'. Its whole sign-off run (about five hours at
  -j 6) is the next step on the cached build. For its levels check, the
  partition's whole run was made in R049's build at the end of this work
  (``signoff run signoff/dce_channel.toml -j 6`` on 553083a, R045's layout):
  SIGNOFF PASS, 28 checks, record within 2%, 1,499 s. A top run with
  ``--only levels`` then passed the partition item and failed only on the
  pending row fatimar_dce:levels, under which nothing fails any more; the
  row is removed.
- Setup: clk_mem -80.6 ps on the tracker's mid-cycle paths into the mask
  SRAMs' address pins; clk_ctl -24.7 ps. The setup round's repair works on
  a fifth of the violating endpoints (eco_setup_tns_percent 20).
- The hold round at the fast corner cannot see slow-corner setup, and the
  last threshold round at the slow corner cannot see fast-corner hold; each
  undid part of the other (clk_ctl -82.0 ps after the hold round, hold
  -14.2 ps at FF after the last threshold round).
- Slew: 150 pins at SS and 57 at FF on the final database, 2 over
  capacitance. The setup round repairs slew against the slow corner's
  limits only, before its routing (31 left on its estimate); the fast
  corner's violations have no repair.
- Clock-pin slew: 84 pins over 60 ps at TT, behind repair repeaters on
  clock nets and heavily loaded leaf delay stages; no round repairs them.
- The port buffers: the flow found 2,594 ports to buffer where R046's
  sign-off counted 2,596. A query of R049's final database lists every
  switching port whose loads (or driver) are not all buffers, inverters,
  delay cells or ties: only rst_mem_n and rst_ring_n, which reach only the
  asynchronous pins of reset synchronizer registers, which the flow counts
  as buffered. They are likely the two; port_buffers.tcl was not changed
  for them, since the partition's eco stage sources it too.
- The global-route timing sessions are out of the flow (GRT-0228); the
  DRT-1231 handling in new sessions was exercised on R051 up to the middle
  of the second attempt's first pass, not to its end.
