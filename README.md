# Fatimar-DCE

Fatimar-DCE is the byte-masked write-allocate sector engine of a CXL memory
expander's DRAM cache. Host writes, full or partial, allocate 256 B sectors in
DRAM without reading the NVM behind them; a tracker of 1,024 sectors keeps each
sector's tag and 256-bit byte-valid mask, reads of invalid bytes fetch the line
from far memory and merge it, and evictions write masked or merged lines back.
The block is built on ASAP7 at 1.1 GHz in two levels: four hardened `dce_channel`
partitions, one per DDR5-8800 subchannel, and the top `fatimar_dce` with 14 SRAMs.

![dce_channel final database, with the 32-entry completion queue at the frozen outline (run R055)](runs/img/dce_channel_r055_final.png)

The design is **not signed off**. The partition signs off (SIGNOFF PASS,
R055, R057 built again from synthesis on another machine, and R060 built
once more on a new machine, with R057's recorded figures) with the RTL
change that gives it a line per clk_ctl cycle in any mix of reads and
writes: returned lines are answered ahead of write completions, which wait
in a 32-entry completion queue. A whole `make signoff` from a clean checkout
of 1ca0821 laid the top out on that partition to the end and failed it on
two flow faults, which 3e0d5d5 and 36f17c4 remove: the tree stage gave its
SRAM trunk buffer and the buffer's net one name, which stopped every check
that reads the final netlist, and the last routed repair round (threshold
swaps) left the nets of its swapped cells without a route (367 open nets in
routing and lvs, 368 nets without full parasitics). The flow now checks the
names at the top's first hold session and at each level's final stage, and
every round routes the nets that the incremental global router took out
(shown on the partition's routed database, R058 in
`runs/r057_routed_opens.rst`). The top with these changes has been laid
out twice and has not finished. R059, on R057's views, was routed: the
checks that had stopped in Yosys pass on its netlist, routing, parasitics,
power and ir pass on its detailed routes, and routing and parasitics pass
after each of its first two routed rounds, the first of which routed again
the 1,339 nets that the global router took out. It ended with its session
in its third round, and the next machine started with an empty build
folder. R061, the same flow on R060's views, was in detailed routing when
this was written. The last top layouts that did finish are
R049 (386718a's flow, to GDS) and the whole `make signoff` from 1ca0821,
both without the two changes, which have not yet been seen on a finished
top. Every other top figure below comes from earlier layouts.
Before the change, the partition was built with the kit's delay cells for
hold, minimum input budgets stated from the drivers at the top, and its
clock pins driven as the top drives them (R042), then closed by an upsizing
step in its patch stage (R045). The top's clock trees put the
partitions' registers at the controllers' 595 ps and, with SLVT dividers and
clock gates, a trunk for the tracker SRAMs and root stages given back after
the SRAM taps, the top's own registers at means of 606 to 615 ps (R047's tree
on R046's placement), against 661 to 678 ps in R044 and about 760 ps in R040.
R046, the top on the signed-off partition's views, routed with no violation
and went through the flow's final stage and a whole sign-off run without any
repair round on the routed database; the run ended with its session after
the macros check, with slack, electrical and clocks open and lvs passing in
a later `--only` run. R049 (a fanout limit of 20 in the flow, a lower
placement density, a longer SRAM trunk reserve) was detail-routed with no
violation and repaired on the routed database in four rounds, threshold
swaps, setup (with the SRAM clock pins put back on their targets and the
port buffers that R046's sign-off found missing), hold and threshold swaps
again. Its final database (own timing sessions on the final SPEF) misses setup by 80.6 ps on clk_mem and 24.7 ps on clk_ctl at SS and hold by 14.2 ps at FF, with 150 slew pins at SS, against R046's -300.2 ps, -63.5 ps and 161; it has not been through sign-off. The worst setup path of R046's sign-off, a reset path
through the partitions' gated outputs, now has the two-cycle exception that
its assertion proves. A review of the clock
insertion split by concrete cases is in `doc/design_review.rst` (CK-1 to
CK-17). Since the RTL freeze one RTL change has come from a failing test:
the fetch engine compares the generation of an accepted far write (the stale
run's far write case). The global routes of R040 show where the top loses
its setup after placement: the band above the partitions is dense from the
west edge to x = 260 um and nearly empty east of x = 300 um, and 1,146 nets,
most of them on the line bus, take detours there (route map in
`runs/r042_clock_split.rst`). The specification is
`doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the
review record is in `doc/design_review.rst`. The run log is `runs/runs.rst`.

![fatimar_dce final database after the routed rounds, with the port buffers along the bottom edge (run R049)](runs/img/fatimar_dce_r049_final.png)

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty. Each figure names its run in `runs/runs.rst` or
the bench run on the commit given. The top's latest figures are R049's:
386718a's flow up to its global routes, the routed rounds of 66a6fbc, and
the project's own timing sessions on its final database with the constraints of
a15e701. The partition's are R055's sign-off (cb55202, the flow of 2b661e2
gives the same partition), with R045's (de6b220) on the RTL before 3281b0b
for comparison. The throughput figures are the bench's on 1d615c9.

| Target | Limit | Measured | Run |
|---|---|---|---|
| dce_channel sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (record written), with the 32-entry completion queue at the frozen outline; R057 (the same flow from synthesis on another machine, 3e0d5d5's final stage): SIGNOFF PASS, 27 checks, record written, setup +18.5 ps, hold +5.5 ps, 31,806 cells; R060 (14d8722, built again on a new machine): SIGNOFF PASS, 27 checks, its 18 recorded figures R057's. R054 before the patch stage's driver upsizing: OPEN on one slew pin (an INVx1 on ring_out_data[4], 0.347 ns at SS); R053 before the frozen outline, the clock leaf rule and the port buffer rule: FAIL on goals (die 9,685.5 um2), clocks (66.5 ps at TT) and port_buffers; R045 on the RTL before 3281b0b: SIGNOFF PASS | R055 (cb55202), R057 (3e0d5d5), R060 (14d8722), R054, R053 |
| dce_channel setup, routed | no negative slack | +8.6 ps (sign-off, func SS); R045: +16.2 ps | R055 |
| dce_channel hold, routed | no negative slack | +6.4 ps (sign-off, FF) | R055 |
| dce_channel slew | Liberty's limits | electrical check passes at every corner (worst 0.314 ns at SS); clock-pin slew 47.6 ps at TT (sign-off) | R055 |
| dce_channel power, IR drop | IR drop at most 1.0% | 5.89 mW over the whole workload run (13 mixes since 3281b0b; R045: 4.65 mW over its two); IR drop 0.29% (2.05 mV) | R055 |
| dce_channel routing | no violation, no overflow | routing and DRC pass in sign-off | R055 |
| fatimar_dce sign-off | SIGNOFF PASS | not signed off. A whole `make signoff` from a clean checkout of 1ca0821 failed rtl, structure, crossings, equiv, gatesim, power and ir (Yosys stopped on a cell and a net both named sram_clock_trunk; 3e0d5d5 names the net sram_clock_trunk_net), and routing, lvs and parasitics (367 of 77,409 signal nets open, 368 nets with partial parasitics at each corner, left by the last threshold round; 36f17c4); the top has not been through a whole sign-off run since. R059 (the top with both changes, ended in its third routed round), `--only` runs: rtl, structure, crossings, equiv and gatesim pass on its netlist after the slow hold session; routing, parasitics, power and ir on its detailed routes; routing and parasitics after its first and second routed rounds. R061 (the same on R060's views): rtl, structure, crossings, equiv and gatesim pass on its netlist after the hold sessions. R046's whole run (`-j 6 --record`, b251d3a's clone) ended with its session after the macros check (18,931 s): 21 checks passed (lock, size, design, structure, equiv, bench, coverage, gatesim, mutants, placement, crossings, parasitics, corners, power, grid, drc, exceptions, constrained, sdc, ir, macros); rtl failed only on its old pending row (removed); slack, electrical and clocks open; lvs passed in a later `--only` run; routing, levels, goals, faults and record not reported. In R049's build the partition's whole run passes again (SIGNOFF PASS, 28 checks, on 553083a) and the top's levels check then passes its partition item (`--only`) | 1ca0821 (whole run), R059 and R061 (`--only`), R046 (b251d3a), R049 |
| fatimar_dce setup, routed | no negative slack | R049 final (routed rounds threshold, setup, hold, threshold; own sessions on the final SPEF, flow constraints of a15e701): clk_mem -80.6 ps (TNS -4.01 ns, the tracker's mid-cycle paths into the mask SRAMs' address pins), clk_ctl -24.7 ps (TNS -0.30 ns); FF +136.6 ps. R046 sign-off sessions (no routed round): func SS -300.2 ps on a reset path through the partitions' gated outputs, which now has a two-cycle exception proved by its assertion | R049 (66a6fbc's rounds), R046 (b251d3a) |
| fatimar_dce hold, routed | no negative slack | R049 final (own sessions): -7.8 ps at SS, -14.2 ps at FF (clk_ctl), after the hold round had met FF (+1.6 ps) and the last threshold round took part back. R046 sign-off: -17.8 ps (SS), -41.8 ps (TT), -63.5 ps (FF) without a routed hold round | R049, R046 |
| fatimar_dce slew and capacitance | Liberty's limits; a buffer at each port | R046 sign-off: 161 pins over the slew limit at SS, 60 at TT, 77 at FF, none over capacitance (worst 0.592 ns at six clk_ctl leaf buffer inputs behind detoured tree nets); 2,596 ports wired straight to partition pins (port_buffers). R049 final (own sessions): 150 pins at SS, 57 at FF, 2 over capacitance; the port buffers are in (2,594). R035: 1,627 at SS | R046, R049 |
| fatimar_dce setup, placed | within about 5% of each period | clk_ctl -3.0 ps, clk_mem -1.9 ps, path delay +26.4 ps, 56,591 cells (fanout limit 20, density 0.50). R046: clk_mem -16.4 ps, clk_ctl -18.1 ps | R049, R046 |
| fatimar_dce global route | no negative slack | R049 on its guides' parasitics, slow corner, after the repair there and the clock leaves levelled again: setup clk_ctl -15.9 ps, clk_mem -101.1 ps (TNS -29.75 ns), path delay group -155.4 ps; hold -14.0 ps (clk_far); 0 overflow. Timing sessions there stopped with GRT-0228 and are out of the flow. R046: clk_mem -123.0 ps, clk_ctl -53.9 ps | R049 (386718a, relevelling of 1fadd9b), R046 |
| fatimar_dce after the repair sessions | no negative slack | one corner per session, placement parasitics, after the slow-corner sizing step: setup clk_mem -47.2 ps (TNS -5.71 ns), clk_ctl +2.6 ps, path delay +29.4 ps (65,698 cells). R047: clk_mem -14.5 ps (TNS -1.99 ns), clk_ctl -9.8 ps; R046: -29.3 ps (TNS -8.61 ns) and -20.6 ps | R049, R047, R046 |
| fatimar_dce after the tree | no negative slack | before the sessions, slow corner: setup clk_mem -104.9 ps (TNS -45.27 ns), clk_ctl -87.8 ps. R046: clk_mem -129.0 ps (TNS -26.47 ns), clk_ctl -118.0 ps | R049, R046 |
| fatimar_dce power, IR drop | IR drop at most 3% | R059 detailed routes (`--only power,ir`): 137.0 mW, IR drop 1.73% (12.1 mV), both pass. The power and ir checks pass in R046's whole run (its report was not written, so no figure); R030: 112.4 mW, 1.44% | R059, R046, R030 |
| fatimar_dce routing | no overflow, no violation | 1ca0821's whole run: 367 of 77,409 signal nets open after the last threshold round (36f17c4 routes them; R058, the same rounds on the partition: 36 open nets before it, routing passes with it). R059: global route 0 overflow (56 minutes), detailed route 0 violations (101 minutes), the first round (threshold) routed again the 1,339 nets that the global router took out and the second (setup) 98 more (0 violations each); routing and parasitics pass on the detailed routes and after each of those rounds; it ended in its third round, before its final database and lvs. R061: global route 0 overflow; in detailed routing when this was written. R049: global route 0 overflow, detailed route 0 violations and 0 antenna violations (95 minutes, eight threads), each routed round 0 violations; R046: the same, and sign-off DRC and LVS pass | 1ca0821, R058, R059, R061, R049, R046 |
| Host throughput | >= 990 lines per 1,000 clk_ctl cycles, any mix | 1000, the lowest of 5 mixes on all channels (random 50% and 90% writes, runs of 10 reads then 30 writes, 25 then 25, 30 then 70); 912 on the RTL before 3281b0b | bench workload (1d615c9; 9d81182's RTL with 3281b0b's bench) |
| One-channel throughput | >= 990 lines per 1,000 clk_ctl cycles, any mix | 999, the lowest of 8 mixes on channel 0 (random 0% to 100% writes, runs of 3 reads then 47 writes and 10 then 50); 884 on the RTL before 3281b0b | bench workload (1d615c9; 9d81182's RTL with 3281b0b's bench) |
| Partition size | about 26,000 cells | 28,557 synthesized with scan, 31,818 routed; R045 on the RTL before 3281b0b: 27,396 and 30,288 | R055, R045 |
| Top size | 50,000 cells planned (limit 100,000) | 49,707 synthesized; 70,723 final (R049, with 2,594 port buffers and 938 routed-round hold cells); 66,241 (R046) | R049, R046 |
| Partition utilization and outline | 52%, 2:1 | 53.9% at the floorplan, 54.8% placed (a listed miss of the floorplan check), 60.8% routed, at the outline frozen at RTL freeze, die 133.65 x 68.04 um (a pending row); R045: 52% sized, 58.4% routed | R055, R045 |
| Top channels | at most 12 um | 11.66 to 11.93 um (layout script) | R035 |
| SLVT share | at most 28% of cells | top 8.0% and partitions 4.9% of routed cells (layout script) | R035 with R033 |
| Insertion at partition flops | 595 ps from the top's clk_mem pin | after the tree, placement parasitics: clk_mem 588.8 to 594.9 ps, clk_ctl 585.1 to 601.2 ps by partition; routed R035: 677 to 716 ps | R049 (tree stage); R035 |
| Top registers, mean insertion | divided clocks at most 714 ps and within 100 ps of clk_mem; port registers 580 to 610 ps | after the tree: clk_mem 576.3 (leaves levelled to 593.8), clk_ctl 591.2, clk_far 578.1 ps (R047: 615.4, 608.6, 606.4 ps; R044: 677.7, 666.3, 661.2 ps); routed R035: 709.6, 708.5, 689.7 ps | R049, R047, R044, R035 |
| Tracker SRAM clock lead | 50 to 100 ps ahead of the tracker's clk_ctl registers | R049 routed, extracted: the twelve tracker SRAMs 73 to 121 ps ahead of the tracker's mean clk_ctl arrival (592.3 ps) before the setup round, which added 1 to 3 delay stages (15.5 ps each) in front of nine of them toward the 75 ps lead (their arrivals after it not measured); after the tree (placement parasitics) they had read 497.8 to 512.5 ps against 505.9 ps | R049 |
| Clock-pin slew | at most 60 ps at TT | R046 sign-off: 91 of 11,722 clock pins over in func and shift (worst 151.38 ps at a pending-table register). R049 after its setup round, own session at TT on the extracted parasitics: 84 register and partition clock pins over (worst 221.2 ps at partition 3's clk_ring pin, then 150.7 ps at the clk_mem reset synchronizer), behind repair repeaters on clock nets and leaf delay stages driving 15 to 24 pins; the 14 SRAM clock pins at 41.0 to 42.8 ps | R046, R049 |
| Mutants | signoff mutant check | top 30 of 30 and 20 of 20 control; partition 30 of 30 and 20 of 20 | `make mutants` on 1d615c9; R054 sign-off |
| Coverage | 90% lines and branches | passes at both levels | `make coverage` on 1d615c9; R054 sign-off |
| Reset simulation | no control output unknown after reset | top 20 of 20, partition 8 of 8; the selftest still fails its bad case (6 and 4 items) | 2b661e2's RTL; de84b60 with the corrected SRAM models |
| Flat timing of both levels | every mode and corner | runs in all four sessions on R035 with R033: func SS setup clk_ctl -342.2 ps, clk_mem -220.6 ps; hold SS -89.5 ps, FF -82.7 ps; shift hold -388.0 ps (SS) inside the partitions | R035 |
| Top scan shift | every chain, pin to pin | all 25 chains shift pin to pin, through the partitions, on the routed final database (93 minutes) | R035 with R033 |

## What is closed and what is open

Closed:

- RTL of both levels, lint-clean, frozen at eec810a with two later fixes from
  failing tests (section below).
- The self-checking testbench: twelve runs pass at both levels, mutants are
  caught 30 of 30 and 20 of 20 at both levels, and coverage passes. The
  concurrent assertions are evaluated in every bench run; `make assertions`
  runs them on its own (12 runs, 9 assertions, none fired on de84b60).
- The phase simulation and the Murphi message and pipeline models.
- Constraints for func and shift at both levels; sign-off passes exceptions,
  constrained and sdc at both levels.
- The flow: synthesis, floorplan, power grid, scan stitching by clock net,
  placement, clock trees, repair after the tree, global and detailed routing,
  a repair stage on the routed database, a patch stage that splits wide nets
  over the slew limit and takes surplus hold buffers out of failing input
  paths, fill, GDS, netlist and SPEF. Stages rebuild when the content of
  their inputs changes.
- The hand-off views of both levels (`make handoff`): netlists, SPEF and
  Liberty for each corner, LEF, pin order, and plain SDC for each mode and
  corner, read back in OpenSTA on the netlist and SPEF. `make handoff-dce_channel`
  ran on a copy of R045's final database (17981cf's flow, four threads, about
  15 minutes) and its read-back passed for all six SDC files; the top's views
  wait for a routed top.
- The partition signs off (R055, cb55202, SIGNOFF PASS with 27 checks):
  the kit's delay cells for hold, 10 ps minimum input budgets and a BUFx8
  driving cell at its clock pins (R042), upsizing for setup in the patch
  stage on the extracted parasitics (R045), the SPEF read for each corner
  (3f1e4f9), a buffer at every input that meets only registers (5327d2b), the
  frozen outline, the largest clock buffer on a leaf whose pins read over
  70 ps at the slow corner (1d615c9), and x4 drivers on narrow nets over the
  slew limit (cb55202), all in the flow (`runs/r053_completion_queue.rst`).
- Throughput in any mix: on 9d81182's RTL the workload mixes fell to 912
  (host, runs of 30 reads then 70 writes) and 884 lines per 1,000 clk_ctl
  cycles (channel 0, runs of 10 reads then 50 writes), because after a run of
  reads the 4-entry completion queue filled and held the next write. The
  partition now answers returned lines ahead of completions and holds up to
  32 completions of 9 bits (3281b0b, 1d615c9). The workload run measures 13
  mixes, fails any below 990, and reports the lowest: 1000 and 999.
- A far write offered before rst_ctl_n and taken by far memory after a new
  eviction reused its entry no longer releases that eviction's line: the
  fetch engine counts an acceptance only at the current far generation. The
  stale run's far write case (`tests/cases/far_write_after_ctl_reset.case`)
  failed on the RTL frozen at eec810a, where the write to the evicted line
  completed before the line's far write and that far write went out with the
  next victim's sector, and passes since.
- Directed cases of the order run look a request up in the cycle right after
  an allocation to the same location (`tests/cases/lookup_after_location.case`)
  or eviction group (`tests/cases/lookup_after_eviction.case`), and check the
  stall and its outcome at the ports. They fail on RTL copies without the
  forwarded location match or without the forwarded group lines in the group
  busy term. A copy without the forwarded lines in the eviction-line match
  passes, because a request looked up right after an evicting lookup always
  stalls on the router's queue entry as well.
- Both levels routed to GDS with no routing violation (R037, R035, R046,
  R049), and the routed top's LVS and DRC pass in sign-off (R046).
- The RTL comparison of the routed top passes (R046's whole sign-off run):
  287b160's phase register took away R035's four differing registers.
- Flat timing of both levels runs in every mode and corner (`tests/flat`).
- The interface specification (section 4.3) says what a failed DRAM read
  leaves behind, as read from the RTL. A merge writes the returned bytes back
  where the line was valid, with the fill bytes elsewhere, reports the error
  once and still sets the line's mask bits, so later reads return that line
  without error. An eviction sends the returned bytes to far memory and
  reports the error nowhere, because the top drops EVICT_DATA's error. The
  errors run checks both with a controller model that inverts the line of
  those failed reads.
- The kit's fakeram models OR a written word into the stored one. The copies
  that `tests/scan/kit_models.py` writes for `tests/reset`, `tests/scan` and
  `tests/assert` store the word plainly, as the sign-off bench's do, and the
  reset and scan simulations now take the tag SRAM's behavioural model instead
  of the kit's black box. `tests/reset` gave the same verdicts after the change
  (top 20 of 20, partition 8 of 8; its selftest still fails 6 and 4 items and
  passes), and the partition's scan test passed on R037's database and again on R055's (all five chains). The
  top's scan test, the only one with SRAMs in its netlist, has not been run
  with the new models.
- The project's own checks: `tests/reset`, `tests/scan`, `tests/layout`,
  `tests/flat`, `tests/assert`, `tests/names` (the flow's name check, in
  CI) and `tests/stages` (a stage cut off by a session's end runs again,
  in CI); each fails on its bad case.

Open:

- The top with the two changes has not reached its final stage and has had
  no whole sign-off run; whether its final database is free of open nets,
  and lvs on its GDS, are still to be seen. R059 (on R057's views,
  3e0d5d5's flow with 36f17c4's rounds, eight threads) ended with its
  session in its third routed round (hold); measured with `signoff run
  --only` on the way (`runs/r057_routed_opens.rst`, section 3): rtl,
  structure, crossings, equiv and gatesim pass on its netlist after the slow
  hold session; routing, parasitics, power (137.0 mW) and ir (1.73%,
  12.1 mV) pass on its detailed routes (0 violations after 101 minutes);
  routing and parasitics pass after its first round (threshold swaps,
  1,339 nets routed again) and its second (setup, 98 more). Extraction
  before the first round, slow corner: setup clk_ctl -167.9 ps, clk_mem
  -90.1 ps, hold -8.3 ps. R061 (the same on R060's views, section 4) was
  in detailed routing when this was written; after the repair on its
  global routes it reads setup clk_ctl -116.0 ps and clk_mem -127.4 ps
  (R059: -55.9 and -69.4 ps). R056 (the top on R055's views) reached detailed
  routing and ended with its session.
- Top setup, routed (R049 final, own sessions): clk_mem -80.6 ps on the
  tracker's mid-cycle paths from u_tracker.mid_line_full_reg into the mask
  SRAMs' address pins, clk_ctl -24.7 ps. The routed setup round works on a
  fifth of the violating endpoints, and its upsizing lengthened the worst
  mid-cycle path (814 ps of data path against 765 before).
- Top hold, routed (R049 final): -14.2 ps at FF and -7.8 ps at SS. The hold
  round at the fast corner met FF but cost slow-corner setup on crossings
  (clk_ctl -82.0 ps after it, 133 ps of hold cells on a far generation path),
  and the last threshold round, which checks no hold, took FF hold back to
  -14.2 ps. The two corners' rounds undo part of each other.
- Top slew, routed (R049 final): 150 pins at SS, 57 at FF, 2 over
  capacitance. The setup round repairs slew at the slow corner before its
  routing only; nothing repairs the fast corner's limits.
- Top clock-pin slew at TT (R049 after its setup round, own session): 84
  register and partition clock pins over 60 ps, behind repair repeaters on
  clock nets and leaf delay stages driving 15 to 20 pins (R046 sign-off: 91
  of 11,722). No round repairs them.
- Top sign-off: R049 has not been through sign-off. R046's whole run ended
  with its session after the macros check; routing, goals, faults and record
  never reported. The levels check needs the partition's whole run in the
  same build, which `make signoff` makes first: in R049's build the
  partition's whole run gives SIGNOFF PASS (28 checks, 1,499 s at -j 6, on
  553083a with R045's layout), and an `--only levels` run of the top then
  passes its partition item (the pending row is removed).
- The port buffers: the flow buffered 2,594 ports where R046's sign-off
  counted 2,596 bare ones. On R049's final database two switching ports
  still meet no buffer, inverter or delay cell: rst_mem_n and rst_ring_n,
  which reach only the asynchronous pins of reset synchronizer registers
  (the flow counts a register pin as buffered); they are likely the two.
  Not changed.
- Shift mode at the top (R035): hold misses between the clk_mem and clk_ctl
  trees (-367 ps), the reset removal at the far synchronizer (-297 ps) and the
  partitions' controller outputs (output hold -221 ps). The test muxes took
  clk_mem from behind its root stages and tree. 3b364e0 takes it from the
  root stage chain six stages from the entry; on R038's tree, in shift mode at
  the slow corner, hold went from -303.2 to -24.3 ps and removal from -287.0
  to +37.0 ps (placement parasitics). R040 carries it; no routed or sign-off
  figure yet.
- The top is 49,700 cells in synthesis against its 16,000 estimate, and
  70,125 after the repair on the global routes (R040), of them about 7,700
  buffers from the two hold sessions.
- Partition utilization (a pending row, and a listed miss of the floorplan
  check): 54.8% placed and 60.8% routed (R055) against 52% within 2 points.
  The outline was frozen at RTL freeze, and the completion queue added
  about two points after it. Before it, the clock tree, the hold delay of the
  input ports and repair buffers took the routed partition to 58.4% (R045):
  the input ports' first registers sit about 55 ps after the register that
  the constraints take as the mean arrival, behind the gated branches and the
  root delay, and every one of them needs hold delay. Clocking those
  registers from earlier taps is not built.
- The top's registers after R047's tree: clk_mem 615 ps, 5 ps beyond the
  port registers' window and 20 ps after the partitions' registers, so each
  controller input's budget counts from 20 ps after the controllers launch
  (review finding CK-1, 83 ps in R044). The two mask SRAMs farthest from
  their trunk lead by 26 and 27 ps against 50 to 100 ps.
- Clock nets detoured by global routing in the band (R046): levelling the
  leaves again on the guides' parasitics (015842c) recovers most of it. The
  detours themselves are not prevented.
- The routed-top repair rounds: a round whose detailed route stops with
  DRT-1231 takes out the wires around the pin and routes again in a new
  session (b8f48f5); on R051 (R046's copy) that second attempt passed pin
  access and was stopped in the middle of its first pass, so the handling
  has not been seen to its end. R049's rounds met no DRT-1231.
- The timing sessions on the global routes are out of the flow: R049's setup
  session stopped with GRT-0228 (an edge usage of 65535) in repair_timing.
- `tests/assert/run.sh --selftest` fails, on c0022f1 as on 1e85b6f: in the
  copy whose host port leaves the retained entry out of
  lookup_next_address, a_current_address fires first in all 12 runs, and
  the selftest passes only on a_read_is_operation or a_operation_address.
- Flat timing reads each partition SPEF with -path, which leaves out the wire
  inside the partition behind each input port, so those loads read light.

## RTL freeze

The RTL is frozen at eec810a. The last changes came from the R035 reports (the
next read address, cf4ab43), the sign-off's RTL comparison (the phase
register, 287b160) and R036's timing after the tree (the address under lookup
as a register, eec810a). Later RTL changes need a reason from a report, a
review or a failing test. Since the freeze, two changes have come from failing
tests: the fetch engine compares the generation of an accepted far write (the
stale run's far write case), and the partition answers returned lines ahead
of write completions from a 32-entry completion queue (the workload run's
mixes, 3281b0b and 1d615c9). The partition's layouts from R053 on hold both;
no top layout does yet. The outlines for the limits' die area goal, which the
flow keeps since 1d615c9:

| Level | Die (um) | Die area (um2) | Core (um) | Core area (um2) |
|---|---|---|---|---|
| dce_channel | 133.65 x 68.04 | 9,093.5 | 131.49 x 65.88 | 8,662.6 |
| fatimar_dce | 594.00 x 247.86 | 147,228.8 | 589.68 x 243.54 | 143,610.7 |

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only
its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make model` also needs
the Debian package `rumur`.

## Use

The test command, which CI runs on a clean checkout:

    make ci

It lints the RTL, runs the phase simulation, then runs side by side
`signoff run --only lock,design,bench`, coverage and the mutant check on both
levels, and the flow: `dce_channel` through detailed placement,
`signoff run --early` on the placed partition and on the top's synthesized
netlist, and the floorplan and scan check, which must also fail on the bad
settings in `tests/cases/`, and the name-space check of the flow's tree and
final stages (`tests/names`), which must pass a clean block and fail the
clash in `tests/cases/names_clash.tcl`, and the stage test (`tests/stages`),
which must see a cut-off eco stage run again from its first unfinished round
and fail where the stage leaves no marker. The floorplan check reports the items listed in
`tests/floorplan/misses.txt` as MISS without failing, and fails if a listed
item passes.

Other targets: `make model` (Murphi models), `make synth-LEVEL`,
`make place-LEVEL`, `make final-LEVEL` (LEVEL is `dce_channel` or
`fatimar_dce`), `make handoff` (the hand-off views of both levels from
their final databases, listed in the integration notes, section 1; a level
without a final database goes through the flow first, and
`make final-LEVEL` brings one up to date),
`make own-checks` and `make signoff` (everything from a clean checkout, then
the sign-off of both levels and the project's own checks). Results go to
`build/`, which may be a link to a cache folder. A stage runs again when the
content of its inputs changes, and when a session's end cut it off (it
leaves `build/LEVEL/stamps/STAGE.partial`); the top's eco stage then starts
at its first unfinished round, so `make final-LEVEL` can be run again after
an interrupted one.
