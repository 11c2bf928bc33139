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
R046, the top on the signed-off partition's views, routed with no violation
and went through the flow's final stage and a whole sign-off run without any
repair round on the routed database. The timing sessions of that run give
func setup -300.2 ps at SS (the path delay group, through one select of about
190 loads after the fetch engine's response pick), hold -63.5 ps at FF, and
162 pins over the slew limit at SS; DRC, grid, power, parasitics, corners,
placement and crossings pass (the run's verdict and record were not in when
this was written). A threshold round on the routed database, which moves
no cell and routes no net, takes setup to -100.1 ps, clk_ctl -52.9 ps and
clk_mem -73.1 ps (R050). R049 adds a fanout limit of 20 in the flow, a lower
placement density and timing sessions on the global routes; it placed within
3 ps and put every tracker SRAM within 8 ps of its clock target, and was in
global routing when this was written. A review of the clock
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

![fatimar_dce final database, routed on the signed-off partition (run R046)](runs/img/fatimar_dce_r046_final.png)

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
| fatimar_dce sign-off | SIGNOFF PASS | not signed off. R046's whole run (`-j 6 --record`, started 14:50 on b251d3a's tree) had, when this was written, 20 checks passed: lock, size, design, structure, equiv, bench, coverage, gatesim, mutants, placement, crossings, parasitics, corners, power, grid, drc, exceptions, constrained, sdc and ir; rtl failed only on its pending row, which nothing fails under any more (removed); slack, electrical, clocks, lvs, macros, routing, levels, goals, faults and record had not reported. R035 (f375106): 24 checks passed over a whole run and `--only` runs | R046 (b251d3a), R035 |
| fatimar_dce setup, routed | no negative slack | sign-off timing sessions of R046's whole run (no routed repair round): func SS -300.2 ps (path delay group: ctl_rst_n through partition 0's line_rsp_valid and a 190-load select after the response pick), TT +90.2 ps, FF +137.1 ps. After a threshold round on its routed database (flow report, extracted, SS): clk_ctl -52.9 ps, clk_mem -73.1 ps (TNS -35.38 ns), path delay -100.1 ps. R035 sign-off: func SS -220.6 ps | R046 (b251d3a), R050 (fcac347), R035 |
| fatimar_dce hold, routed | no negative slack | sign-off timing sessions of R046's whole run: func -17.8 ps (SS), -41.8 ps (TT), -63.5 ps (FF), shift the same at SS and FF; the top's hold sessions after the tree and the grt relevelling, no routed hold round. R035 (no hold repair at the top): FF -82.6 ps, shift SS -367 ps | R046, R035 |
| fatimar_dce slew and capacitance | Liberty's limits | R046 sign-off sessions: 162 pins over the slew limit at SS, 61 at TT, 78 at FF, none over capacitance; the worst, up to 0.592 ns, at six clk_ctl leaf buffer inputs behind detoured tree nets. R035: 1,627 at SS, 123 over capacitance | R046, R035 |
| fatimar_dce setup, placed | within about 5% of each period | clk_ctl -3.0 ps, clk_mem -1.9 ps, path delay +26.4 ps, 56,591 cells (fanout limit 20, density 0.50). R046: clk_mem -16.4 ps, clk_ctl -18.1 ps | R049, R046 |
| fatimar_dce global route | no negative slack | R049 on its guides' parasitics, slow corner, after the repair there and the clock leaves levelled again (before its timing sessions there): setup clk_ctl -15.9 ps, clk_mem -101.1 ps (TNS -29.75 ns), path delay group -155.4 ps; hold -14.0 ps (clk_far); 0 overflow. R046: clk_mem -123.0 ps (TNS -42.79 ns), clk_ctl -53.9 ps, path delay -141.7 ps; R047: clk_mem -277.3 ps | R049 (386718a, relevelling of 1fadd9b), R046, R047 |
| fatimar_dce after the repair sessions | no negative slack | one corner per session, placement parasitics, after the slow-corner sizing step: setup clk_mem -47.2 ps (TNS -5.71 ns), clk_ctl +2.6 ps, path delay +29.4 ps (65,698 cells). R047: clk_mem -14.5 ps (TNS -1.99 ns), clk_ctl -9.8 ps; R046: -29.3 ps (TNS -8.61 ns) and -20.6 ps | R049, R047, R046 |
| fatimar_dce after the tree | no negative slack | before the sessions, slow corner: setup clk_mem -104.9 ps (TNS -45.27 ns), clk_ctl -87.8 ps. R046: clk_mem -129.0 ps (TNS -26.47 ns), clk_ctl -118.0 ps | R049, R046 |
| fatimar_dce power, IR drop | IR drop at most 3% | the power check passes (each partition at its own run's 5.07 mW); the figure and IR drop come with the whole run's record; R030: 112.4 mW, 1.44% | R035, R030 |
| fatimar_dce routing | no overflow, no violation | global route 0 overflow, detailed route 0 violations and 0 antenna violations; sign-off DRC passes (whole run); R049's global route 0 overflow | R046, R049 |
| Host throughput | >= 990 lines per 1,000 clk_ctl cycles | 998 | bench workload (eec810a, again on 7471467) |
| One-channel throughput | >= 990 lines per 1,000 clk_ctl cycles | 999 | bench workload (eec810a, again on 7471467) |
| Partition size | about 26,000 cells | 27,396 synthesized with scan, 30,288 routed (R037: 32,239) | R045 |
| Top size | 50,000 cells planned (limit 100,000) | 49,707 synthesized; 66,241 routed (R046); R049 56,591 placed, 65,698 after the tree's sessions | R046, R049 |
| Partition utilization and outline | 52%, 2:1 | 52% sized, 58.4% routed (R037: 59.4%; a pending row); die 133.65 x 68.04 um | R045 |
| Top channels | at most 12 um | 11.66 to 11.93 um (layout script) | R035 |
| SLVT share | at most 28% of cells | top 8.0% and partitions 4.9% of routed cells (layout script) | R035 with R033 |
| Insertion at partition flops | 595 ps from the top's clk_mem pin | after the tree, placement parasitics: clk_mem 588.8 to 594.9 ps, clk_ctl 585.1 to 601.2 ps by partition; routed R035: 677 to 716 ps | R049 (tree stage); R035 |
| Top registers, mean insertion | divided clocks at most 714 ps and within 100 ps of clk_mem; port registers 580 to 610 ps | after the tree: clk_mem 576.3 (leaves levelled to 593.8), clk_ctl 591.2, clk_far 578.1 ps (R047: 615.4, 608.6, 606.4 ps; R044: 677.7, 666.3, 661.2 ps); routed R035: 709.6, 708.5, 689.7 ps | R049, R047, R044, R035 |
| Tracker SRAM clock lead | 50 to 100 ps ahead of the tracker's clk_ctl registers | after the tree: all twelve tracker SRAMs at 497.8 to 512.5 ps against their target of 505.9 ps (75 ps of lead), so 68 to 83 ps; R047: the two farthest mask SRAMs 26 and 27 ps | R049, R047 |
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
  passes), and the partition's scan test passed on R037's database. The
  top's scan test, the only one with SRAMs in its netlist, has not been run
  with the new models.
- The project's own checks: `tests/reset`, `tests/scan`, `tests/layout`,
  `tests/flat` and `tests/assert`; each fails on its bad case.

Open:

- Top setup, routed (R046's sign-off sessions, func SS -300.2 ps): the path
  delay group's reset-bounded paths and the worst clk_ctl paths share one
  select of about 190 loads after the fetch engine's response pick, behind
  placement repeaters of 72, 71 and 42 loads (635 ps on the routed
  parasitics); the worst clk_mem paths run from the tracker's clk_ctl
  registers into its mid-cycle registers. The threshold round takes the
  routed top to -100.1 ps (R050). R049 limits data nets to 20 loads in the
  flow and repairs setup on the global routes; not yet routed. R035's
  history (the next read address, cf4ab43 and eec810a) is in the run records.
- Top hold, routed (R046's sign-off sessions): -63.5 ps at FF, -41.8 ps at
  TT, -17.8 ps at SS, with hold repaired after the tree and the leaves
  relevelled on the global routes, and no routed hold round.
- Top slew, routed (R046's sign-off sessions): 162 pins at SS, 61 at TT and
  78 at FF, none over capacitance; the worst (up to 0.592 ns) at the inputs
  of six clk_ctl leaf buffers behind tree nets that global routing detoured.
  The routed-top round that repairs slew is the setup round (below).
- Top clock-pin slew at TT: 474 of 11,645 pins over 60 ps in R035's
  sign-off (leaf delay stages driving whole leaves, SRAM branches without
  repeaters). R046 carries c67e37d's branch repeaters and leaf drivers; its
  whole run's clocks check had not reported when this was written, and its
  timing sessions show six clk_ctl leaf buffers with input slews up to
  0.592 ns behind detoured tree nets.
- fatimar_dce:levels: R046 is the top routed on the views of the partition
  that signs off (R045); its whole sign-off run had not reported the levels
  check when this was written.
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
- The routed-top repair rounds: the threshold round (fcac347) ran on R046's
  routed database (R050, 1,066 swaps, nothing moved or routed again). The
  setup round, which also repairs slew, stopped in its detailed route on
  R046's copy with DRT-1231 (no access point for the scan enable pin of a
  flop that neither moved nor changed neighbours, once its net was routed
  again). A fallback that moves such a cell and routes again was tried and
  failed (the legalizer put the flop back on its site). The hold round ran
  once, on an earlier routed top (R048: 1,798 delay cells, no violation).
- R049 (fanout limit 20, placement density 0.50, trunk reserve 300 ps,
  timing sessions on the global routes): placement, tree and the tree's
  sessions are measured (table above); its first global route ended with no
  overflow, and the relevelling after it stopped with EST-0104 (the
  estimator refuses a resizer edit while database edits are pending). The
  relevelling now makes its new stages in the database, and the global route
  ran again; the sessions on the global routes have no figure yet.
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
