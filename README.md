# Fatimar-DCE

Fatimar-DCE is the byte-masked write-allocate sector engine of a CXL memory
expander's DRAM cache. Host writes, full or partial, allocate 256 B sectors in
DRAM without reading the NVM behind them; a tracker of 1,024 sectors keeps each
sector's tag and 256-bit byte-valid mask, reads of invalid bytes fetch the line
from far memory and merge it, and evictions write masked or merged lines back.
The block is built on ASAP7 at 1.1 GHz in two levels: four hardened `dce_channel`
partitions, one per DDR5-8800 subchannel, and the top `fatimar_dce` with 14 SRAMs.

![dce_channel after routing and the patch stage (run R037)](runs/img/dce_channel_route.png)

The design is **not signed off**. The partition was rebuilt in this round
with the kit's delay cells for hold, minimum input budgets stated from the
drivers at the top, and its clock pins driven as the top drives them (R042),
then closed by an upsizing step in its patch stage (R045); its sign-off is
given in the table below. The top's clock trees put the
partitions' registers at the controllers' 595 ps and, with SLVT dividers and
clock gates, a trunk for the tracker SRAMs and root stages given back after
the SRAM taps, the top's own registers at means of 606 to 615 ps (R047's tree
on R046's placement), against 661 to 678 ps in R044 and about 760 ps in R040.
R046, the top on the signed-off partition's views, reached global routing
with no overflow, where detoured clock nets put whole subtrees up to 190 ps
late; levelling the leaves again on the guides' parasitics took hold from
-135.7 to -14.1 ps and clk_mem setup from -223.3 to -123.0 ps. R046 then
routed with no violation, and misses setup by up to 300 ps on its extracted
parasitics before the repair rounds on the routed top, which are running. A review of the clock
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

![fatimar_dce after detailed routing (run R035)](runs/img/fatimar_dce_route.png)

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty. Each figure names its run in `runs/runs.rst` or
the bench run on the commit given.

| Target | Limit | Measured | Run |
|---|---|---|---|
| dce_channel sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (record written); R042 before the patch stage's upsizing: FAIL on slack (-9.6 ps, 3 endpoints) | R045 (de6b220) |
| dce_channel setup, routed | no negative slack | +16.2 ps (sign-off, func SS); R037: +2.6 ps | R045 |
| dce_channel hold, routed | no negative slack | +5.3 ps (sign-off, FF) with 2,752 hold cells (HB3xp67) against R037's 5,635 buffers | R045 |
| dce_channel slew | Liberty's limits | electrical check passes at every corner; clock-pin slew 56.0 ps (sign-off) | R045 |
| dce_channel power, IR drop | IR drop at most 1.0% | 4.65 mW; IR drop 0.19% (1.36 mV) | R045 |
| dce_channel routing | no violation, no overflow | routing and DRC pass in sign-off | R045 |
| fatimar_dce sign-off | SIGNOFF PASS | not signed off. Whole run on f375106, stopped with its session in the last timing audit: 18 checks pass (lock, size, design, structure, equiv, bench, coverage, gatesim, mutants, placement, lvs, crossings, grid, power, drc, parasitics, corners, ir); slack, electrical and rtl open; no report and no record. The checks that had not reported, with `--only` on the same build: exceptions, constrained, sdc, macros and routing pass; clocks fails on the clock-pin slew at TT (474 of 11,645 pins, worst 134.7 ps); levels open; goals pass with the bench (998 and 999 lines per kcycle). 24 checks pass in all |  R035 (8ae149c) |
| fatimar_dce setup, routed | no negative slack | R046 (the flow's report on extracted parasitics, before the repair rounds): clk_ctl -159.3 ps, clk_mem -127.6 ps (TNS -48.83 ns), path delay group -300.2 ps, hold -17.8 ps at the slow corner, 161 slew violations, detailed routing clean. R035 sign-off func SS -220.6 ps, 1,711 of 28,765 endpoints (pending-table fill grant into the tracker SRAMs' next read address); output setup -52.7 ps on phase_ctl; shift SS -71.1 ps (reset path) | R046 (015842c's relevelling), R035 |
| fatimar_dce hold, routed | no negative slack | func SS -89.7 ps, TT -84.2 ps, FF -82.6 ps (2,992 endpoints; host and far inputs, partition responses, scan links, SRAM write data); shift SS -367 ps; no hold repair at the top | R035 |
| fatimar_dce slew and capacitance | Liberty's limits | 1,627 pins over the slew limit at SS (worst 1.595 ns), 123 over capacitance; 470 and 422 slew pins at TT and FF | R035 |
| fatimar_dce setup, placed | within about 5% of each period | clk_mem -16.4 ps (1.8%), clk_ctl -18.1 ps (1.0%), 55,067 cells; R044: clk_mem -26.3 ps | R046 (280126d), R044 |
| fatimar_dce global route | no negative slack | R046 on its guides' parasitics, slow corner, after the repair there (673 slew and capacitance violations to 12) and the clock leaves levelled again: setup clk_mem -123.0 ps (TNS -42.79 ns, the tracker's clk_ctl registers into its mid-cycle registers), clk_ctl -53.9 ps, path delay group -141.7 ps; hold -14.1 ps; 0 overflow. Before the relevelling: clk_mem -223.3 ps, hold -135.7 ps. R044: clk_mem -139.2 ps, clk_ctl -110.3 ps | R046 (280126d, relevelling of 015842c), R044 |
| fatimar_dce after the repair sessions | no negative slack | one corner per session, placement parasitics, after the slow-corner sizing step: setup clk_mem -14.5 ps (TNS -1.99 ns), clk_ctl -9.8 ps, path delay +0.7 ps; hold met at both corners (64,859 cells). R046: clk_mem -29.3 ps (TNS -8.61 ns), clk_ctl -20.6 ps; R044: -88.6 and -92.9 ps | R047, R046, R044 |
| fatimar_dce after the tree | no negative slack | before the sessions, slow corner: setup clk_mem -129.0 ps (TNS -26.47 ns), clk_ctl -118.0 ps; R044: clk_mem -151.8 ps, clk_ctl -200.4 ps | R046, R044 |
| fatimar_dce power, IR drop | IR drop at most 3% | the power check passes (each partition at its own run's 5.07 mW); the figure and IR drop come with the whole run's record; R030: 112.4 mW, 1.44% | R035, R030 |
| fatimar_dce routing | no overflow, no violation | global route 0 overflow, detailed route 0 violations, GDS | R035 |
| Host throughput | >= 990 lines per 1,000 clk_ctl cycles | 998 | bench workload (eec810a, again on 7471467) |
| One-channel throughput | >= 990 lines per 1,000 clk_ctl cycles | 999 | bench workload (eec810a, again on 7471467) |
| Partition size | about 26,000 cells | 27,396 synthesized with scan, 30,288 routed (R037: 32,239) | R045 |
| Top size | 50,000 cells planned (limit 100,000) | 49,707 synthesized, 55,067 placed, 66,530 after the repair on the global routes | R046 |
| Partition utilization and outline | 52%, 2:1 | 52% sized, 58.4% routed (R037: 59.4%; a pending row); die 133.65 x 68.04 um | R045 |
| Top channels | at most 12 um | 11.66 to 11.93 um (layout script) | R035 |
| SLVT share | at most 28% of cells | top 8.0% and partitions 4.9% of routed cells (layout script) | R035 with R033 |
| Insertion at partition flops | 595 ps from the top's clk_mem pin | after the tree, placement parasitics: clk_mem 589 to 595 ps, clk_ctl 585 to 601 ps by partition; routed R035: 677 to 716 ps | R047 (tree stage); R035 |
| Top registers, mean insertion | divided clocks at most 714 ps and within 100 ps of clk_mem; port registers 580 to 610 ps | after the tree: clk_mem 615.4, clk_ctl 608.6, clk_far 606.4 ps (R046: 629.4, 607.8, 605.2 ps; R044: 677.7, 666.3, 661.2 ps); routed R035: 709.6, 708.5, 689.7 ps | R047, R046, R044, R035 |
| Tracker SRAM clock lead | 50 to 100 ps ahead of the tracker's clk_ctl registers | after the tree: ten SRAMs 54 to 72 ps, the two mask SRAMs farthest from the trunk 26 and 27 ps | R047 |
| Clock-pin slew | at most 60 ps at TT | sign-off: 474 of 11,645 clock pins over (worst 134.7 ps); own session: 485 of 11,671 register and SRAM clock pins (worst 358 ps at a mask SRAM fed from a tap 251 um away) | R035 (sign-off with `--only`; own timing session) |
| Mutants | signoff mutant check | top 30 of 30 and 20 of 20 control; partition 30 of 30 and 20 of 20 | R035 sign-off (f375106); the top again on eec810a; both levels again on 7471467 |
| Coverage | 90% lines and branches | passes at both levels | R035, R037 sign-off |
| Reset simulation | no control output unknown after reset | top 20 of 20, partition 8 of 8 | eec810a; de84b60 with the corrected SRAM models |
| Flat timing of both levels | every mode and corner | runs in all four sessions on R035 with R033: func SS setup clk_ctl -342.2 ps, clk_mem -220.6 ps; hold SS -89.5 ps, FF -82.7 ps; shift hold -388.0 ps (SS) inside the partitions | R035 |
| Top scan shift | every chain, pin to pin | all 25 chains shift pin to pin, through the partitions, on the routed final database (93 minutes) | R035 with R033 |

## What is closed and what is open

Closed:

- RTL of both levels, lint-clean, frozen at eec810a with one later fix from a
  failing test (section below).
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
- The partition signs off (R045, de6b220): the kit's delay cells for hold,
  10 ps minimum input budgets and a BUFx8 driving cell at its clock pins
  (R042), then upsizing for setup in the patch stage on the extracted
  parasitics.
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
- Both levels routed to GDS with no routing violation (R037, R035).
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
  passes), and the partition's scan test passed on R037's database. The
  top's scan test, the only one with SRAMs in its netlist, has not been run
  with the new models.
- The project's own checks: `tests/reset`, `tests/scan`, `tests/layout`,
  `tests/flat` and `tests/assert`; each fails on its bad case.

Open:

- Top setup (R035, -220.6 ps): the tracker SRAMs' next read address depended
  on the same cycle's merge completion and fill-port grant. cf4ab43 selects it
  among registers only (merge completions wait one cycle in a stage register;
  the fill term uses the fill register, since a fill read is granted only to
  a loaded one). After R036's tree the worst clk_mem path (-125.5 ps) ran from
  the retained_valid select through the pending-table location match and the
  host stall into the next address; eec810a makes the address under lookup a
  register of its own, which takes that select and its fanout off the path.
  After R038's tree (the frozen RTL) clk_mem misses by 142.0 ps on the
  tracker's half-cycle path into mid_victim_ready, and the SRAM address paths
  by 125.0 ps from the host_req_valid input, whose 0.82 ns input budget and
  the logic into the head's next address meet at the SRAMs. The worst clk_ctl
  path (-154.9 ps) runs from the fetch engine's response valid through the
  response pick into partition 3, mostly in wire. The slow-corner session of
  R039 and R040 repairs setup on half the violating endpoints (R040: clk_mem
  -134.1 to -76.3 ps, clk_ctl -147.4 to -32.7 ps on placement parasitics).
  On the global routes about 120 ps more is lost (R040: clk_mem -197.8 ps
  after the repair on the guides), through repeaters whose nets the router
  took on detours of up to 520 um in the rows just above the partitions.
  A keep-out of 10.8 um above the partitions (R041) placed within 3% of each
  period, but a global route probe of it found 619 nets on long detours
  against 419 for R038's placement, and it was backed out.
- Top hold (R035, no hold repair at the top): about 3,000 endpoints at FF.
  The flow now repairs hold after the tree in one session a corner (36bd8ad,
  5db643c: the slow one first), and R040 met hold at both corners on
  placement parasitics. On its global routes the slow corner shows -59.1 ps
  on clk_ctl and -118.2 ps on clk_ring (not read further); no routed figure
  yet.
- Top slew (R035, 1,627 pins at SS): repeaters on M2 and M3 in the band above
  the partitions; the repair after global routing is skipped at the top. A
  routed-level repair tried on a copy of R035 (not in the flow) brought the
  slew misses to 13 and fast-corner hold to -12.9 ps on estimated parasitics,
  with 1,457 repeaters and 5,612 delay cells, but its detailed route did not
  converge: the router's first passes keep every routed net fixed, and the
  first pass took 69 minutes at four threads with 107,695 violations. The
  slow session now repairs slew against wire of 65 ohm/um with margins
  (5db643c), and the global route stage repairs it on the guides' parasitics
  with the router in incremental mode (82624f5): on R040's global routes 781
  slew and capacitance violations fell to 9 in about five minutes. Not yet
  through detailed routing.
- Top clock tree: 485 clock pins over 60 ps of slew at TT (leaf delay stages
  driving whole leaves, and SRAM clock branches of up to 251 um without a
  repeater, which also put four mask SRAMs up to 200 ps behind their target).
  c67e37d buffers those branches every 80 um and drives leaves of over six
  registers with a BUFx8; not yet through a routed run. Insertion remains
  over the targets (partition flops about 700 ps against 595 ps).
- The RTL comparison (R035): synthesis merged mem_phase_ctl with
  phase_count[0], and the comparison failed on the four phase registers;
  287b160 makes mem_phase_ctl the count bit itself, and the check passes on
  R036's placed netlist.
- fatimar_dce:levels: the top's routed run (R035) holds R033's partition
  layout; R038 to R041 are built on R037's views, and none of them is routed
  yet.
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
- Partition utilization: 58.4% routed (R045) against 52% within 2 points
  (a pending row). The delay cells halved the hold cells (5,635 to 2,752), but
  the input ports' first registers still sit about 55 ps after the register
  that the constraints take as the mean arrival, behind the gated branches and
  the root delay, and every one of them needs hold delay. Clocking those
  registers from earlier taps is the next step; it is not built.
- The top's registers after R047's tree: clk_mem 615 ps, 5 ps beyond the
  port registers' window and 20 ps after the partitions' registers, so each
  controller input's budget counts from 20 ps after the controllers launch
  (review finding CK-1, 83 ps in R044). The two mask SRAMs farthest from
  their trunk lead by 26 and 27 ps against 50 to 100 ps.
- Clock nets detoured by global routing in the band (R046): levelling the
  leaves again on the guides' parasitics (015842c) recovers most of it, and
  42 clk_ctl leaves stay late beyond their delay stages. The detours
  themselves are not prevented.
- The tracker's clk_ctl registers into its mid-cycle clk_mem registers
  (mid_victim_mask, mid_victim_ready) miss by up to 123 ps on R046's global
  routes, with a hold delay cell and a 42-load buffer on the path; and the
  path delay group by 141.7 ps (ctl_rst_n's fan-out through partition 0).
- The routed-top repair rounds (015842c: setup at the slow corner, hold at
  the fast one, sizing at the slow one) have run only as a hold round on an
  earlier routed top (R048: 1,798 delay cells, 1 h 31 min of detailed
  routing at three threads, no violation).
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
review or a failing test. Since the freeze, one change has come from a failing
test: the fetch engine compares the generation of an accepted far write (the
stale run's far write case). No layout in `runs/` holds it yet. The outlines
for the limits' die area goal:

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
settings in `tests/cases/`.

Other targets: `make model` (Murphi models), `make synth-LEVEL`,
`make place-LEVEL`, `make final-LEVEL` (LEVEL is `dce_channel` or
`fatimar_dce`), `make handoff` (the hand-off views of both levels from
their final databases, listed in the integration notes, section 1; a level
without a final database goes through the flow first, and
`make final-LEVEL` brings one up to date),
`make own-checks` and `make signoff` (everything from a clean checkout, then
the sign-off of both levels and the project's own checks). Results go to
`build/`, which may be a link to a cache folder.
