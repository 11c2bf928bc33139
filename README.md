# Fatimar-DCE

Fatimar-DCE is the byte-masked write-allocate sector engine of a CXL memory
expander's DRAM cache. Host writes, full or partial, allocate 256 B sectors in
DRAM without reading the NVM behind them; a tracker of 1,024 sectors keeps each
sector's tag and 256-bit byte-valid mask, reads of invalid bytes fetch the line
from far memory and merge it, and evictions write masked or merged lines back.
The block is built on ASAP7 at 1.1 GHz in two levels: four hardened `dce_channel`
partitions, one per DDR5-8800 subchannel, and the top `fatimar_dce` with 14 SRAMs.

![Top level after placement (run R006)](runs/img/fatimar_dce_place.png)

The design is **not signed off**. The RTL, testbench, constraints and the flow
through placement exist for both levels; clock trees, routing, GDS and the full
sign-off run are not built yet. The figures below are from commit bfaeeef. The specification is `doc/spec.rst`, the ports
and registers are in `doc/interface.rst`, and the review record is in
`doc/design_review.rst`.

## Targets and results

The figures below are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
the specification's uncertainty, with ideal clocks, since no clock tree is
built yet. Each names its run in `runs/runs.rst` or the bench run on the commit
given there.

| Target | Limit | Measured | Run |
|---|---|---|---|
| dce_channel setup, placed | no negative slack | clk_mem +5.0 ps, clk_ctl +101.2 ps | R004 (14150f9) |
| fatimar_dce setup, placed | no negative slack | clk_mem -473.9 ps, clk_ctl -433.5 ps, clk_far +230.4 ps | R006 (bfaeeef) |
| Host throughput | >= 990 lines per 1,000 clk_ctl cycles | 999 | bench workload (bfaeeef) |
| One-channel throughput | >= 990 lines per 1,000 clk_ctl cycles | 998 | bench workload (bfaeeef) |
| Unloaded latency, host to controller | 6 clk_ctl cycles | 4 (worst seen 9 clk_mem cycles) | bench order |
| Partition size | about 26,000 cells | 26,083 placed | R004 |
| Top size | about 16,000 cells (limit 32,000) | 46,551 synthesized, 55,470 placed | R006 |
| Partition utilization and outline | 52%, 2:1 | 52.9%, die 133.6 x 68.0 um | R004 |
| Top channels | at most 12 um | 11.99 um | R006 |
| SLVT share | at most 28% of cells | 6.8% partition, 11.2% top (synthesis) | R004, R006 |
| Hold, skew, insertion, IR drop, DRC, LVS, power | see the specification | not run: no clock tree or routing | |

The sizing parameter LINE_STAGES is 2, which places the partition nearest its
26,000-cell estimate.

## What is closed and what is open

Closed:

- RTL of both levels, lint-clean, with the controller-output reset assertions.
- The self-checking testbench: ten runs pass on the RTL at both levels, and
  the top's mutant check passes
  (`signoff run --only lock,design,bench`), including each reset alone, resets
  at their minimum length and the design-review cases.
- The phase simulation (`tests/phase/run.sh`), which also fails on a
  one-cycle shift of mem_phase.
- The Murphi message and pipeline models (`make model`, outside CI).
- Constraints for func and shift at both levels; `signoff run --early` passes
  on the placed partition.
- Synthesis, floorplan, power grid, scan stitching and placement of both
  levels; the floorplan and scan check passes on the partition and fails on
  the bad settings in `tests/cases/`.

Open, listed in `signoff/pending` where a sign-off check would report it:

- Top-level setup at placement: the tracker loop through the clk_mem-low
  latches into the pending-table state (-433 ps), and clk_ctl paths into the
  clk_mem write-back register, which need a two-cycle exception backed by an
  assertion.
- The top is 46,551 cells in synthesis against its 16,000 estimate (the
  pending table alone is about 15,000).
- Mutants of the partition: 24 of 30 caught against 26 (the control draw
  passes). The survivors sit in the merge entries' error paths, read-slot
  bookkeeping and the up path's phase tracking; the bench injects no
  controller or far errors yet. The top's draws pass (28 of 30, 19 of 20).
- `make check` at the top fails: the 28 reserved sideband bits of each
  controller down beat are tied low inside the partition and leave 112 top
  ports unconstrained.
- Weaknesses found by reading, not yet tested: an accepted far write is
  reported to the tracker by entry number without its generation, so a stale
  write accepted after rst_ctl_n could release a reused entry's eviction stall
  early; the bench's far model drops outstanding reads on rst_far_n, so no late
  far response after a far reset is driven.
- Clock trees, routing, GDS, hand-off views, coverage, gate-level simulation
  and the full sign-off run.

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
`signoff run --only lock,design,bench` and the mutant check on both levels,
and the flow: `dce_channel` through detailed placement, `signoff run --early`
on the placed partition and on the top's synthesized netlist, and the floorplan
and scan check, which must also fail on the bad settings in `tests/cases/`.
A clean run takes about 30 minutes on 15 cores.

Other targets: `make model` (Murphi models), `make synth-LEVEL`,
`make place-LEVEL` (LEVEL is `dce_channel` or `fatimar_dce`). Results go to
`build/`, which may be a link to a cache folder.
