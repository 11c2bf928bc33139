# Fatimar-DCE

Fatimar-DCE is the byte-masked write-allocate sector engine of a CXL memory
expander's DRAM cache. Host writes, full or partial, allocate 256 B sectors in
DRAM without reading the NVM behind them; a tracker of 1,024 sectors keeps each
sector's tag and 256-bit byte-valid mask, reads of invalid bytes fetch the line
from far memory and merge it, and evictions write masked or merged lines back.
The block is built on ASAP7 at 1.1 GHz in two levels: four hardened `dce_channel`
partitions, one per DDR5-8800 subchannel, and the top `fatimar_dce` with 14 SRAMs.

![Top level after global placement](runs/img/fatimar_dce_place.png)

The design is **not signed off**. The RTL, testbench, constraints and the flow
through placement exist for both levels; clock trees, routing, GDS and the full
sign-off run are not built yet. The specification is `doc/spec.rst`, the ports
and registers are in `doc/interface.rst`, and the review record is in
`doc/design_review.rst`.

## Targets and results

Figures come from commit `HEAD` of this landing and the runs named in
`runs/runs.rst`; slow corner (SS, 0.63 V, 100 C) with 5% OCV and uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_mem / clk_ctl / clk_far / clk_ring | 909 / 1818 / 3636 / 10000 ps | dce_channel placed: clk_mem +8.6 ps, clk_ctl -5.6 ps WNS | R003 |
| Host throughput | >= 990 lines per 1,000 clk_ctl cycles | 999 | bench workload |
| One-channel throughput | >= 990 lines per 1,000 clk_ctl cycles | 998 | bench workload |
| Partition size | about 26,000 cells (limit 52,000) | 25,986 placed | R003 |
| Top size | about 16,000 cells (limit 32,000) | 46,524 synthesized | R002 |
| Partition utilization | 52% | 53.0% placed | R003 |
| Partition outline | 2:1 | 133.6 x 67.8 um die | R003 |
| SLVT share | at most 28% of cells | 7.2% (dce_channel synthesis) | R003 |
| Setup and hold, every mode and corner | no negative slack | not run (no routed layout) | |
| Skew, insertion, IR drop, DRC, LVS | see the specification | not run | |

## What is closed and what is open

Closed: the RTL of both levels, the self-checking testbench with ten runs that
pass on the RTL (`signoff run --only lock,design,bench` on both levels), the
phase simulation, the constraints of both modes, synthesis, floorplan, power grid
and placement of both levels.

Open, each listed in `signoff/pending` with its figure:

- mutants: the mutant runs read the RTL through Yosys, where the clock divider
  becomes an ordinary register update; the bench then fails with no mutant on.
- top-level size against its estimate, and placed timing of the top.
- clock trees, routing, GDS, hand-off views and the full sign-off run.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only
its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make model` also needs
the Debian package `rumur`.

## Use

The test command, which CI runs on a clean checkout:

    make ci

It lints the RTL, runs the phase simulation, runs `signoff run --only
lock,design,bench` on both levels, takes `dce_channel` through global and
detailed placement, runs `signoff run --early` on both levels, and checks the
placed partition against its floorplan and scan targets.

Other targets: `make model` (Murphi models), `make synth-LEVEL`,
`make place-LEVEL` (LEVEL is `dce_channel` or `fatimar_dce`). Results go to
`build/`, which may be a link to a cache folder.
