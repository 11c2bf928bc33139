# Fatimar-DCE

Fatimar-DCE is the byte-masked write-allocate sector engine of a CXL memory
expander's DRAM cache. Host writes, full or partial, allocate 256 B sectors in
DRAM without reading the NVM behind them; a tracker of 1,024 sectors keeps each
sector's tag and 256-bit byte-valid mask, reads of invalid bytes fetch the line
from far memory and merge it, and evictions write masked or merged lines back.
The block is built on ASAP7 at 1.1 GHz in two levels: four hardened `dce_channel`
partitions, one per DDR5-8800 subchannel, and the top `fatimar_dce` with 14 SRAMs.

![dce_channel after routing and the patch stage (run R037)](runs/img/dce_channel_route.png)

The design is **not signed off**. The partition is: its sign-off run on R037
(the routed partition of R033 after the new patch stage) ends in SIGNOFF PASS
with 26 checks passing. The top has been through a complete pass to GDS on
the split tracker's RTL (R035). Its whole sign-off run stopped when its
session ended, during its last timing audit, after 21 of its checks had
reported (18 pass; slack, electrical and the RTL comparison open). The
checks that had not reported ran afterwards on the same build with `--only`:
exceptions, constrained, sdc, macros and routing pass, and the clock-pin
slew fails on 474 pins at TT (a pending row since). No whole top run has
written the record.
The RTL has since changed where those reports pointed (the tracker's next read
address, the phase registers, the address under lookup) and is frozen. On the
frozen RTL and R037's partition, the top's repair after the tree now runs one
session a corner, with slew, capacitance and setup repair in the slow one
(R039), its test clock muxes take clk_mem from the root stages (3b364e0,
built into R040; shift hold from -303.2 to -24.3 ps in a trial on R038's
tree), and its global route
stage repairs slew on the guides' parasitics (781 violations to 9 on R040).
After that repair R040 misses setup by 197.8 ps (clk_mem) and 59.3 ps
(clk_ctl) on the global routes, at the slow corner; it was in detailed
routing at this commit (435 violations after six iterations). The global routes showed where the rest is lost: the
placement strings bus drivers and repeaters along the partitions' top edge,
and their wires take detours of up to 520 um there. Keeping the band's
lowest 10.8 um free of cells (R041) made the detours worse in a global route
probe of the placement, and was backed out. The specification is
`doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the
review record is in `doc/design_review.rst`. The run log is `runs/runs.rst`.

![fatimar_dce after detailed routing (run R035)](runs/img/fatimar_dce_route.png)

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty. Each figure names its run in `runs/runs.rst` or
the bench run on the commit given.

| Target | Limit | Measured | Run |
|---|---|---|---|
| dce_channel sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | R037 (a66dcb5) |
| dce_channel setup, routed | no negative slack | +2.6 ps (sign-off, SS); R033 before the patch: -10.7 ps on 3 endpoints | R037 |
| dce_channel hold, routed | no negative slack | +6.7 ps (sign-off, FF) | R037 |
| dce_channel slew | Liberty's limits | no pin over at any corner (worst 0.287 ns at SS against 0.32 ns); R033: 79 pins on one net | R037 |
| dce_channel power, IR drop | IR drop at most 1.0% | 5.07 mW; IR drop passes | R037 |
| dce_channel routing | no violation, no overflow | routing and DRC pass in sign-off | R037 |
| fatimar_dce sign-off | SIGNOFF PASS | not signed off. Whole run on f375106, stopped with its session in the last timing audit: 18 checks pass (lock, size, design, structure, equiv, bench, coverage, gatesim, mutants, placement, lvs, crossings, grid, power, drc, parasitics, corners, ir); slack, electrical and rtl open; no report and no record. The checks that had not reported, with `--only` on the same build: exceptions, constrained, sdc, macros and routing pass; clocks fails on the clock-pin slew at TT (474 of 11,645 pins, worst 134.7 ps); levels open; goals pass with the bench (998 and 999 lines per kcycle). 24 checks pass in all |  R035 (8ae149c) |
| fatimar_dce setup, routed | no negative slack | sign-off func SS -220.6 ps, 1,711 of 28,765 endpoints (pending-table fill grant into the tracker SRAMs' next read address); output setup -52.7 ps on phase_ctl; shift SS -71.1 ps (reset path) | R035 |
| fatimar_dce hold, routed | no negative slack | func SS -89.7 ps, TT -84.2 ps, FF -82.6 ps (2,992 endpoints; host and far inputs, partition responses, scan links, SRAM write data); shift SS -367 ps; no hold repair at the top | R035 |
| fatimar_dce slew and capacitance | Liberty's limits | 1,627 pins over the slew limit at SS (worst 1.595 ns), 123 over capacitance; 470 and 422 slew pins at TT and FF | R035 |
| fatimar_dce setup, placed | within about 5% of each period | clk_mem -37.8 ps (4.2%, TNS -0.28 ns, the partitions' controller outputs), clk_ctl -0.1 ps (1 endpoint), clk_far +431.8 ps | R038 (eec810a's RTL) |
| fatimar_dce global route | no negative slack | R040 on its guides' parasitics, slow corner, after the repair on the global routes (781 slew and capacitance violations to 9): setup clk_mem -197.8 ps (TNS -76.30 ns), clk_ctl -59.3 ps, path delay group -305.0 ps; hold -59.1 ps (clk_ctl), -118.2 ps (clk_ring). R039 without that repair: clk_mem -296.5 ps, 660 slew violations | R040 (3b364e0 with 82624f5's repair step), R039 (5db643c) |
| fatimar_dce after the repair sessions | no negative slack | one corner per session, placement parasitics: setup clk_mem -76.3 ps (TNS -41.10 ns), clk_ctl -32.7 ps; hold mended at both corners (68,986 cells) | R040 (R039: -78.7 and -29.4 ps) |
| fatimar_dce after the tree | no negative slack | one corner per session, before repair: setup clk_mem -142.0 ps (TNS -72.5 ns; eviction entries into mid_victim_ready, and the host_req_valid input into the SRAMs' next address at -125.0 ps), clk_ctl -154.9 ps (TNS -0.65 ns, response pick into partition 3); hold -68.3 ps (FF); R036 on the RTL before eec810a: clk_mem -125.5 ps (TNS -91.0 ns), clk_ctl -182.8 ps | R038 (74daa25), R036 |
| fatimar_dce power, IR drop | IR drop at most 3% | the power check passes (each partition at its own run's 5.07 mW); the figure and IR drop come with the whole run's record; R030: 112.4 mW, 1.44% | R035, R030 |
| fatimar_dce routing | no overflow, no violation | global route 0 overflow, detailed route 0 violations, GDS | R035 |
| Host throughput | >= 990 lines per 1,000 clk_ctl cycles | 998 | bench workload (eec810a) |
| One-channel throughput | >= 990 lines per 1,000 clk_ctl cycles | 999 | bench workload (eec810a) |
| Partition size | about 26,000 cells | 27,396 synthesized with scan, 32,239 routed | R037 |
| Top size | about 16,000 cells (limit 32,000) | 49,700 synthesized, 55,066 placed, 70,125 after the repair on the global routes | R038, R040 |
| Partition utilization and outline | 52%, 2:1 | 52% sized, 59.4% routed (layout script fails: hold buffers); die 133.65 x 68.04 um | R037 |
| Top channels | at most 12 um | 11.66 to 11.93 um (layout script) | R035 |
| SLVT share | at most 28% of cells | top 8.0% and partitions 4.9% of routed cells (layout script) | R035 with R033 |
| Insertion at partition flops | 595 ps from the top's clk_mem pin | 677 to 716 ps (layout script and flat timing); clk_ctl flops 676 to 732 ps against at most 714 ps | R035 |
| Top registers, mean insertion | divided clocks at most 714 ps and within 100 ps of clk_mem | flat timing reference: clk_mem 709.6, clk_ctl 708.5, clk_far 689.7 ps; the partitions' clk_ctl flops 674 to 730 ps; crossing skew inside the partitions at most 38 ps | R035 |
| Clock-pin slew | at most 60 ps at TT | sign-off: 474 of 11,645 clock pins over (worst 134.7 ps); own session: 485 of 11,671 register and SRAM clock pins (worst 358 ps at a mask SRAM fed from a tap 251 um away) | R035 (sign-off with `--only`; own timing session) |
| Mutants | signoff mutant check | top 30 of 30 and 20 of 20 control; partition 30 of 30 and 20 of 20 | R035 sign-off (f375106); the top again on eec810a |
| Coverage | 90% lines and branches | passes at both levels | R035, R037 sign-off |
| Reset simulation | no control output unknown after reset | top 20 of 20, partition 8 of 8 | eec810a |
| Flat timing of both levels | every mode and corner | runs in all four sessions on R035 with R033: func SS setup clk_ctl -342.2 ps, clk_mem -220.6 ps; hold SS -89.5 ps, FF -82.7 ps; shift hold -388.0 ps (SS) inside the partitions | R035 |
| Top scan shift | every chain, pin to pin | all 25 chains shift pin to pin, through the partitions, on the routed final database (93 minutes) | R035 with R033 |

## What is closed and what is open

Closed:

- RTL of both levels, lint-clean, frozen at this commit (section below).
- The self-checking testbench: twelve runs pass at both levels, mutants are
  caught 30 of 30 and 20 of 20 at both levels, and coverage passes. The
  concurrent assertions are evaluated in every bench run; `make assertions`
  runs them on its own and its selftest shows that a wrong read address
  fires them.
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
  corner, read back in OpenSTA on the netlist and SPEF.
- The partition signs off (R037).
- Both levels routed to GDS with no routing violation (R037, R035).
- Flat timing of both levels runs in every mode and corner (`tests/flat`).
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
- After a merge or eviction whose DRAM read fails, the merged line or far
  write carries the failed read's bytes and the error is reported once; the
  interface document does not yet say what data a failed read leaves behind.
- Weakness found by reading, not yet tested: an accepted far write is reported
  to the tracker by entry number without its generation, so a stale write
  accepted after rst_ctl_n could release a reused entry's eviction stall early.
- No directed test covers a lookup in the cycle right after an allocation to
  the same location or eviction group; random, order and eviction runs and the
  mutants cover it only in passing.
- The layout script fails partition utilization: 59.4% routed against 52%
  within 2 points, after about 5,700 hold buffers, most of them for the zero
  hold budget of the input ports.
- Flat timing reads each partition SPEF with -path, which leaves out the wire
  inside the partition behind each input port, so those loads read light.
- The kit's fakeram models OR a written word into the stored one; the
  sign-off bench and `tests/assert` use corrected copies, while `tests/reset`
  and `tests/scan` still use the kit's models.

## RTL freeze

The RTL is frozen at this commit: the files under `rtl/` as of eec810a. The
last changes came from the R035 reports (the next read address, cf4ab43), the
sign-off's RTL comparison (the phase register, 287b160) and R036's timing
after the tree (the address under lookup as a register, eec810a). Later RTL
changes need a reason from a report, a review or a failing test. The outlines for the
limits' die area goal:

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
