# Fatimar-DCE

Fatimar-DCE is the byte-masked write-allocate sector engine of a CXL memory
expander's DRAM cache. Host writes, full or partial, allocate 256 B sectors in
DRAM without reading the NVM behind them; a tracker of 1,024 sectors keeps each
sector's tag and 256-bit byte-valid mask, reads of invalid bytes fetch the line
from far memory and merge it, and evictions write masked or merged lines back.
The block is built on ASAP7 at 1.1 GHz in two levels: four hardened `dce_channel`
partitions, one per DDR5-8800 subchannel, and the top `fatimar_dce` with 14 SRAMs.

![dce_channel after routing (run R016; R033 rebuilt it with the current flow)](runs/img/dce_channel_route.png)

The design is **not signed off**. Both levels have RTL, testbench, constraints
and a scripted flow to GDS, and both have been through a complete pass to GDS.
The partition was rebuilt with the current flow (R033); its sign-off run is
OPEN with 24 checks passing, 10.7 ps of setup missed on 3 endpoints and one
net over the slew limit. The top was routed to GDS in R030 on the RTL from
before the tracker change below, and its sign-off ran in groups: most checks
pass, and setup, hold and slew miss. The tracker's lookup has since been split
at the mid-cycle clk_mem edge (R032): the top now places within 5% of each
period at the slow corner. Its run from that RTL (R035) misses setup by
155 ps (clk_mem) and 83 ps (clk_ctl) after the tree and repair, against 243
and 460 ps before the change (R029), routed globally with no overflow, and was
in detailed routing at this commit. The specification is `doc/spec.rst`, the ports and
registers are in `doc/interface.rst`, and the review record is in
`doc/design_review.rst`. The run log is `runs/runs.rst`.

![fatimar_dce after detailed routing (run R030, RTL before the tracker split)](runs/img/fatimar_dce_route.png)

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty. Each figure names its run in `runs/runs.rst` or
the bench run on the commit given.

| Target | Limit | Measured | Run |
|---|---|---|---|
| dce_channel setup, routed | no negative slack | -10.7 ps on 3 of 14,865 endpoints (sign-off) | R033 (4e5da16) |
| dce_channel hold, routed | no negative slack | +6.7 ps (sign-off) | R033 |
| dce_channel slew | Liberty's limits | 79 pins on one net of 88 loads, worst 0.519 ns against 0.32 ns | R033 |
| dce_channel sign-off | SIGNOFF PASS | OPEN: 24 checks pass; slack and electrical open | R033 |
| dce_channel power, IR drop | IR drop at most 1.0% | 5.07 mW; IR drop passes | R033 |
| dce_channel routing | no violation, no overflow | routing and DRC pass in sign-off | R033 |
| fatimar_dce setup, placed | within about 5% of each period | clk_mem -38.1 ps (4.2%, TNS -0.15 ns), clk_ctl +25.6 ps, clk_far +430.1 ps; ideal clocks without the SRAM clock lead; before the tracker split (R029): clk_ctl -145.3 ps (8.0%), clk_mem -97.0 ps (10.7%) | R032c (8ae149c), R029 |
| fatimar_dce after the tree | no negative slack | after the repair, one corner per session: setup clk_mem -155.4 ps, clk_ctl -82.6 ps, clk_far +330.5 ps; hold -156.8 ps fast (no hold repair at the top); R029 on the old lookup: clk_ctl -459.9 ps, clk_mem -243.0 ps, clk_result -172.5 ps | R035 (8ae149c), R029 |
| fatimar_dce setup and hold, routed | no negative slack | old lookup, sign-off func SS: setup clk_ctl -489.6 ps, clk_mem -387.2 ps, clk_result -378.6 ps, clk_far -93.4 ps, recovery -118.5 ps; hold clk_ctl -180.1 ps, func FF hold -195.4 ps (no hold repair at the top) | R030 |
| fatimar_dce slew and capacitance | Liberty's limits | old lookup: 2,415 pins over the slew limit at SS (worst 1.436 ns, repeaters in the band above the partitions), 129 over capacitance | R030 |
| fatimar_dce sign-off | SIGNOFF PASS | old lookup, run in groups: lock, design, bench, coverage, mutants, gatesim, size, structure, equiv, crossings, grid, lvs, placement, macros, routing, power, ir, drc (300 of 1,500 windows), parasitics and corners pass; rtl fails (netlist older than the RTL); slack and electrical open; levels fails (partition OPEN); no whole run recorded | R030 |
| fatimar_dce power, IR drop | IR drop at most 3% | 112.4 mW (SRAMs and partitions 83.7 mW), 1.44% | R030 |
| fatimar_dce routing | no overflow, no violation | global route 0 overflow, detailed route 0 violations (1.92 m, 887,520 vias), GDS | R030 (5870cfb) |
| Host throughput | >= 990 lines per 1,000 clk_ctl cycles | 998 | bench workload (8ae149c) |
| One-channel throughput | >= 990 lines per 1,000 clk_ctl cycles | 999 | bench workload (8ae149c) |
| Partition size | about 26,000 cells | 27,396 synthesized with scan, 32,256 routed | R033 |
| Top size | about 16,000 cells (limit 32,000) | 49,801 synthesized, 55,876 placed | R032c (8ae149c) |
| Partition utilization and outline | 52%, 2:1 | 52% sized, 59.4% routed; die 133.65 x 68.04 um | R033 |
| Top channels | at most 12 um | 11.66 to 11.93 um (layout script on the routed top) | R030 |
| SLVT share | at most 28% of cells | top 11.6% and partitions 7.0% (layout script on the routed top); top 13.9% after synthesis (8ae149c) | R030 |
| Insertion at partition flops | 595 ps from the top's clk_mem pin | 702 to 816 ps routed (layout script); flat timing: clk_mem 715 to 800 ps | R030 |
| Top registers, mean insertion | divided clocks at most 714 ps and within 100 ps of clk_mem | clk_mem 792.6, clk_ctl 768.7, clk_far 764.7 ps after the repair (R029); flat timing: partitions' clk_ctl 717 to 788 ps, crossing skew up to 175 ps | R029, R030 |
| Mutants | signoff mutant check | top 30 of 30 and 20 of 20 control; partition 30 of 30 and 20 of 20 | 195a315 (CI) |
| Coverage | 90% lines and branches | passes at both levels | 195a315 (CI) |
| Reset simulation | no control output unknown after reset | top 20 of 20, partition 8 of 8 | 73c1cdd |
| Flat timing of both levels | every mode and corner | runs in all four sessions on R030 (old lookup): func slow setup clk_ctl -599.5 ps (sign-off on the views: -489.6 ps), hold -283.2 ps; func fast hold -229.5 ps; shift hold clk_mem -601.3 ps | R030 |
| Top scan shift | every chain, pin to pin | all 25 chains shift pin to pin, through the partitions, on the routed final database | R030 |

## What is closed and what is open

Closed:

- RTL of both levels, lint-clean. The tracker's lookup is split at the
  mid-cycle clk_mem edge (61785d8, 8ae149c): the SRAMs read at the edge that
  starts the clk_ctl cycle, mid-cycle registers take what the lookup needs
  from the read before the SRAMs write in mid cycle, the operation address
  and the write-back bypass are registered a cycle ahead, and the result
  latches and their clock are gone. The bench, the assertion run and the
  pipeline model pass unchanged in their figures.
- The self-checking testbench: twelve runs pass at both levels, mutants are
  caught 30 of 30 and 20 of 20 at both levels, and coverage passes. The
  concurrent assertions are evaluated in every bench run; `make assertions`
  runs them on its own and its selftest shows that a wrong read address
  fires them.
- The phase simulation and the Murphi message and pipeline models.
- Constraints for func and shift at both levels. The tracker's one exception
  (clk_ctl and clk_far paths into the SRAMs' read side and the write-back
  register have the whole clk_ctl cycle) rests on a_phase_follows_ctl; early
  sign-off passes exceptions, constrained and sdc.
- The flow: synthesis, floorplan, power grid, scan stitching by clock net,
  placement, clock trees, repair after the tree, global and detailed routing,
  a repair stage on the routed database, fill, GDS, netlist, SPEF and one
  Liberty view per corner (`make handoff`), each view now written without the
  constraints' driving cell (4e5da16), which had added 23 ps (fast) to 59 ps
  (slow) to every arc. Stages rebuild when the content of their inputs changes.
- Both levels routed to GDS with no routing violation (R033, R030).
- Flat timing of both levels runs in every mode and corner (`tests/flat`).
- The project's own checks: `tests/reset`, `tests/scan`, `tests/layout`,
  `tests/flat` and `tests/assert`; each fails on its bad case.

Open:

- The top has not been routed in detail from the split tracker's RTL. R035
  (8ae149c's RTL) routed globally with no overflow (the flow's report, both
  corners loaded: setup clk_ctl -201.7 ps, clk_mem -190.2 ps; 976 slew
  violations) and was in detailed routing at this commit. After its tree and repair the
  worst clk_mem paths end at the tracker SRAMs' next read address, which
  depends on the same cycle's completion and fill arrivals from the response
  pick and the pending table's fill-port grant (R035 record, section 2);
  selecting the next address among registers only is the next RTL change.
  clk_ctl's worst path runs from the far generation register into the
  pending table (-82.6 ps).
- Top hold is not repaired: on R030, hold missed by up to 195 ps at the fast
  corner, over 4,000 endpoints, many of them the host and far data inputs
  against a zero hold budget, and the partitions' controller outputs miss
  output hold by up to 72 ps (FF). A routed-level hold and slew repair for the
  top is being written and is not in the flow yet.
- Top slew: the band repeaters on M2 and M3 (R030, 2,415 pins); the
  repair after global routing is skipped at the top, because each repeater
  rerouted its nets incrementally and the step had not ended after 50 minutes.
  Resistance-aware layer assignment halved the misses in a trial (R031) and
  is set for R035.
- Clock insertion: the partitions' flops sit at 702 to 816 ps against the
  595 ps target, and the divided clocks at the partitions exceed 714 ps.
- Paths from the ctl reset through the partitions' reset-gated valid and
  ready are bounded at 1.8 ns since 1f4f7fb, as mem_rst_n's already were;
  R030's worst clk_ctl path was one of them. R035 ran with the constraints
  from before that change.
- dce_channel: setup -10.7 ps on 3 endpoints and one slew net (R033), both in
  `signoff/pending`; the routed-level repair rebuilds every wire, which moved
  slack by tens of picoseconds in each of R013, R016 and R017.
- RTL freeze is not declared: the split tracker has not been through a
  routed run. The outlines: dce_channel die 133.65 x 68.04 um, core 131.49 x
  65.88 um; fatimar_dce die 594.00 x 247.86 um, core 589.68 x 243.54 um.
- The top is 49,801 cells in synthesis against its 16,000 estimate.
- After a merge or eviction whose DRAM read fails, the merged line or far
  write carries the failed read's bytes and the error is reported once; the
  interface document does not yet say what data a failed read leaves behind.
- Weakness found by reading, not yet tested: an accepted far write is reported
  to the tracker by entry number without its generation, so a stale write
  accepted after rst_ctl_n could release a reused entry's eviction stall early.
- No directed test covers a lookup in the cycle right after an allocation to
  the same location or eviction group; random, order and eviction runs and the
  mutants cover it only in passing.
- The layout script fails partition utilization: about 59% routed against
  52% within 2 points, after about 5,700 hold buffers, most of them for the
  zero hold budget of the input ports.
- Flat timing reads each partition SPEF with -path, which leaves out the wire
  inside the partition behind each input port, so those loads read light.
- The kit's fakeram models OR a written word into the stored one; the
  sign-off bench and `tests/assert` use corrected copies, while `tests/reset`
  and `tests/scan` still use the kit's models.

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
`fatimar_dce`), `make handoff` (both levels to GDS with their views),
`make own-checks` and `make signoff` (everything from a clean checkout, then
the sign-off of both levels and the project's own checks). Results go to
`build/`, which may be a link to a cache folder.
