#############################
Fatimar-DCE integration notes
#############################

==========
1 Hand-off
==========

Fatimar-DCE is delivered as a hardened top level ``fatimar_dce`` that contains four placements of the hardened
partition ``dce_channel``. It is built on ASAP7 and routes on M1 to M7, so only M8 and M9 are free above it. The
Makefile builds the following views from a clean checkout.

=========================  ===========  ===========
View                       fatimar_dce  dce_channel
=========================  ===========  ===========
GDS                        yes          yes
LEF abstract               yes          yes
Liberty timing model       yes          yes
netlist (Verilog)          yes          yes
SPEF                       yes          yes
SDC, func and shift modes  yes          yes
pin order                  yes          yes
=========================  ===========  ===========

``make handoff`` writes them under ``build/LEVEL/`` from the level's final database (``6_final.odb``) and the files
written beside it. A level without a final database goes through the flow first. Otherwise the database and GDS are
taken as they are (``make final-LEVEL`` brings them up to date), and a view is written again when its sources change.
The files are the following.

=========================  ==================================================================
View                       File
=========================  ==================================================================
GDS, with filler cells     ``6_final.gds``
netlist                    ``6_final.v``, and ``6_final_power.v`` with supply pins
SPEF                       ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
SDC                        ``LEVEL_MODE_CORNER.sdc`` for the modes func and shift at each corner
LEF abstract               ``LEVEL.lef``
Liberty timing model       ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
pin order                  ``LEVEL_pins.txt``
=========================  ==================================================================

The kit has no metal fill and one set of extraction rules, so the three SPEF files hold the same parasitics. Each
SDC is plain SDC in ps and fF, written from the project's constraints in a session with that corner alone. A port
delay counts from its clock's edge (for the top's clk_ctl and clk_far, from their insertion at the test clock mux) and
includes that corner's clock arrival at the register nearest the mean, late for ``-max`` and early for ``-min``, so
each file serves its own corner. A path bound into an output port (the reset-gated ``dn_valid`` and ``up_credit``
outputs) is lowered by the same arrival as the port's output delay, because the bound is timed against the output
delay alone. Every SDC is read back on the netlist and SPEF in a fresh OpenSTA session, which must find every name,
no unconstrained endpoint and no other setup warning, and the same worst setup and hold slack in each path group as
the project's constraints, within 0.01 ps.

The Liberty views are written from the func mode's constraints without a driving cell, each in a session with that
corner alone. scan_en is held at 0 there, so scan_en and scan_mode have no arcs and the shift paths are not in the
views. In the partition's views scan_in and scan_out keep the setup, hold and delay of the chains' end registers
against their func clocks. The top's views lack most of the host and far memory port timing. These ports are
timed on clk_ctl and clk_far, which are generated inside the block, and write_timing_model gave arcs to only 9 of
their 2,290 pins on R035 (host_req_valid and host_req_addr[9:2]).

The pin order gives each pin's edge, layer, order along the edge and centre, as placed by
``flow/floorplan_LEVEL.tcl``. The edges are given in the Fatimar-DCE interface specification, section 1. The
controller link pins of channel N lie on the south edge below partition N in the same bit order as the partition's
own south pins.

========
2 Clocks
========

2.1 Clock pins
--------------

The block takes two clocks at its pins and makes the divided ones itself. Both pins are on the south edge, in the
channel between partitions 1 and 2, and each must be driven by a clock buffer of at least BUFx8 strength, which the
constraints assume (BUFx8_ASAP7_75t_L). The pins are the following (Fatimar-DCE specification, section 6).

==========  ==================  ======================  ==========================  =======================
Pin         Function mode       Shift mode              Uncertainty setup / hold    Source
==========  ==================  ======================  ==========================  =======================
clk_mem     1.1 GHz (909 ps)    100 MHz from a tester   30 / 10 ps                  memory PLL
clk_ring    100 MHz (10 ns)     100 MHz                 300 / 10 ps                 any, asynchronous
==========  ==================  ======================  ==========================  =======================

The subchannel controllers, the host and far memory must be clocked from the same source as clk_mem, because every
port budget of section 3 counts from an edge of clk_mem or of a clock divided from it.

clk_ring may stop and restart at any time, and only the ring stops with it.

2.2 Arrival at the partition flops and port registers
-----------------------------------------------------

Insertion is counted from the top's clk_mem pin at the slow corner. The controllers, the host and far memory are
assumed to launch and capture at the insertion of the block's port registers, so that figure is the reference for the
chip's own clock tree. The targets come from the Fatimar-DCE specification, sections 9.1 and 9.4, and the measured
figures are from the last routed top (run R035, with run R033's partition inside) unless another run is named, and
runs are those of the Fatimar-DCE run log. Only the skew at the partitions' crossing flops meets its target at this
commit.

+------------------------------------+--------------------------------+----------------------------------------------+
| Point                              | Target                         | Measured                                     |
+====================================+================================+==============================================+
| clk_mem at the partition flops     | 595 ps                         | 677 to 716 ps (R035, layout script and flat  |
|                                    |                                | timing)                                      |
+------------------------------------+--------------------------------+----------------------------------------------+
| clk_ctl at the partition flops     | at most 714 ps, and within     | 676 to 732 ps (R035, layout script), 674 to  |
|                                    | 100 ps of clk_mem              | 730 ps (R035, flat timing)                   |
+------------------------------------+--------------------------------+----------------------------------------------+
| every port register, clk_mem or    | 595 ps, within 580 to 610 ps   | not measured register by register. Mean over |
| divided clock                      |                                | the top's registers: clk_mem 709.6 ps,       |
|                                    |                                | clk_ctl 708.5 ps, clk_far 689.7 ps (R035,    |
|                                    |                                | flat timing)                                 |
+------------------------------------+--------------------------------+----------------------------------------------+
| skew between clk_mem and clk_ctl   | at most 100 ps                 | at most 38 ps (R035)                         |
| at the partitions' crossing flops  |                                |                                              |
+------------------------------------+--------------------------------+----------------------------------------------+
| clock pin slew at the registers    | at most 60 ps at TT            | 474 of 11,645 pins over, worst 134.7 ps      |
| and SRAMs                          |                                | (R035, sign-off clocks check)                |
+------------------------------------+--------------------------------+----------------------------------------------+

Inside the partition the clocks arrive at its registers the following time after its own clock pins (partition's
timing views of run R037). The top builds a branch of its own to each partition clock pin and pads it with delay
buffers, so that the registers behind it see clk_mem and clk_ctl together.

==========  =========  ========  ========  ========
Clock       Registers  Minimum   Mean      Maximum
==========  =========  ========  ========  ========
clk_mem     2,826      289.9 ps  302.0 ps  319.2 ps
clk_ctl     4,540      236.7 ps  253.4 ps  279.0 ps
clk_ring    42         59.2 ps   60.3 ps   61.1 ps
==========  =========  ========  ========  ========

2.3 Divided clocks and phase outputs
------------------------------------

clk_ctl and clk_far are made inside the block from clk_mem and leave it only as the phase outputs. Both dividers leave
the mem reset on the same clk_mem edge, so the first rising edges of clk_ctl and clk_far coincide and every rising
clk_far edge is a rising clk_ctl edge. In shift mode (scan_mode high) a test multiplexer replaces each divided clock
by clk_mem. The host and far memory find the divided edges with the phase outputs, which are registered on clk_mem and
timed like the controller outputs (Fatimar-DCE interface specification, sections 2.2 and 2.3).

+-----------+-------------------------+------------------------------------------------------------------------------+
| Signal    | Frequency               | Description                                                                  |
+===========+=========================+==============================================================================+
| clk_ctl   | 550 MHz (1,818 ps),     | host port, tracker, pending table, fill buffer, partition line side          |
|           | clk_mem divided by 2    |                                                                              |
+-----------+-------------------------+------------------------------------------------------------------------------+
| clk_far   | 275 MHz (3,636 ps),     | far port                                                                     |
|           | clk_mem divided by 4    |                                                                              |
+-----------+-------------------------+------------------------------------------------------------------------------+
| phase_ctl | output on clk_mem       | high in the first clk_mem cycle of every clk_ctl cycle, valid at the latest  |
|           |                         | 319 ps after the clk_mem edge                                                |
+-----------+-------------------------+------------------------------------------------------------------------------+
| phase_far | output on clk_mem       | high in the first clk_mem cycle of every clk_far cycle, valid at the latest  |
|           |                         | 319 ps after the clk_mem edge                                                |
+-----------+-------------------------+------------------------------------------------------------------------------+

Both phase outputs are high from the second clk_mem edge after rst_mem_n is asserted until the sixth clk_mem edge
after its release, and they mark no clock edge before the fifth, the first rising edge of the divided clocks. The last
routed top missed the phase_ctl output budget by 52.7 ps at the slow corner (R035 sign-off).

=============
3 Port timing
=============

Every port delay counts from the mean arrival of its clock at the top's own registers, which the constraints measure
after the clock tree at each corner. For clk_mem and the divided clocks that arrival is built to the 595 ps of section
2.2, so a budget below is met by a device that launches and captures at that insertion. Every minimum delay is 0,
which gives every input a hold budget of zero. The constraints drive every input with a BUFx2_ASAP7_75t_R and load
every output with 4 fF. The budgets by interface and mode are the following (constraints ``fatimar_dce_func.sdc`` and
``fatimar_dce_shift.sdc``, Fatimar-DCE specification, section 9.1).

+------------------+------------------------------+------------------+------------------+--------------+--------------+
| Interface        | Ports                        | Reference, func  | Reference, shift | Input delay  | Output delay |
+==================+==============================+==================+==================+==============+==============+
| controller links | mcN_dn_*, mcN_up_*           | clk_mem          | clk_mem          | 590 ps       | 590 ps       |
+------------------+------------------------------+------------------+------------------+--------------+--------------+
| phase outputs    | phase_ctl, phase_far         | clk_mem          | clk_mem          |              | 590 ps       |
+------------------+------------------------------+------------------+------------------+--------------+--------------+
| host port        | host_*                       | clk_ctl          | clk_mem          | 820 ps       | 820 ps       |
+------------------+------------------------------+------------------+------------------+--------------+--------------+
| far port         | far_*                        | clk_far          | clk_mem          | 1.8 ns       | 1.8 ns       |
+------------------+------------------------------+------------------+------------------+--------------+--------------+
| register ring    | ring_in_*, ring_out_*        | clk_ring         | clk_ring         | 4.0 ns       | 4.0 ns       |
+------------------+------------------------------+------------------+------------------+--------------+--------------+
| scan chains on   | scan_in, scan_out except     | clk_mem          | clk_mem          | 100 ps       | 100 ps       |
| clk_mem          | bits 4, 9, 14, 19 and 24     |                  |                  | (func),      | (func),      |
|                  |                              |                  |                  | 4.0 ns       | 4.0 ns       |
|                  |                              |                  |                  | (shift)      | (shift)      |
+------------------+------------------------------+------------------+------------------+--------------+--------------+
| scan chains on   | scan_in and scan_out bits 4, | clk_ring         | clk_ring         | as above     | as above     |
| clk_ring         | 9, 14, 19 and 24             |                  |                  |              |              |
+------------------+------------------------------+------------------+------------------+--------------+--------------+
| resets           | rst_mem_n, rst_ctl_n,        | clk_mem          | clk_mem          | 0, bounded   |              |
|                  | rst_far_n                    |                  |                  | at 1.8 ns    |              |
+------------------+------------------------------+------------------+------------------+--------------+--------------+
| resets           | rst_ring_n                   | clk_ring         | clk_ring         | 0, bounded   |              |
|                  |                              |                  |                  | at 1.8 ns    |              |
+------------------+------------------------------+------------------+------------------+--------------+--------------+
| test controls    | scan_mode, scan_en           | clk_mem          | clk_mem          | 0, constant  |              |
|                  |                              |                  |                  | in each mode |              |
+------------------+------------------------------+------------------+------------------+--------------+--------------+

Seen from outside, the controller inputs must be valid 590 ps after the clk_mem edge at the reference and the
controller outputs are valid 319 ps after it, the host inputs 820 ps after a rising clk_ctl edge with the host outputs
valid after 998 ps, and the far inputs 1.8 ns after a rising clk_far edge with the far outputs valid after 1.836 ns
(Fatimar-DCE interface specification, section 2). In shift mode the functional ports keep their budgets and count from
clk_mem, and in func mode the scan ports keep a budget of 100 ps, so that every port stays constrained.

The reset pins are asynchronous. They reach only reset synchronizers and the clear of the divided domains, so their
paths are bounded at 1.8 ns and have no hold or removal check. scan_mode and scan_en are held constant in each mode
and are not timed.

========
4 Resets
========

4.1 Reset pins
--------------

Each clock domain has its own active-low reset pin. A pin asserts its domain's reset asynchronously, and the domain
releases it at the fourth edge of its own clock after the pin rises. rst_mem_n also stops the dividers and asserts the
ctl and far resets. The minimum asserted times are the following (Fatimar-DCE specification, section 7.3), and the
testbench's reset_min run applies exactly these lengths.

==========  ============  =================  ======  ===================================================
Pin         Domain        Minimum asserted   In ns   Also resets
==========  ============  =================  ======  ===================================================
rst_mem_n   clk_mem       16 clk_mem cycles  14.5    ctl and far domains, dividers, subchannel controllers
rst_ctl_n   clk_ctl       8 clk_ctl cycles   14.5
rst_far_n   clk_far       8 clk_far cycles   29.1
rst_ring_n  clk_ring      4 clk_ring cycles  40.0
==========  ============  =================  ======  ===================================================

4.2 Order
---------

At power-up every reset is asserted, with clk_mem and clk_ring running, for at least its minimum time. The subchannel
controllers must be reset by the same rst_mem_n, because the link credits restart at both ends. After rst_mem_n rises,
the block comes out of reset at the following clk_mem edges (Fatimar-DCE specification, section 7.1).

=====  ===================================================================
Edge   Event
=====  ===================================================================
4      mem reset released
5      first rising edge of clk_ctl and clk_far, phase outputs in phase
11     ctl reset released (fourth clk_ctl edge)
17     far reset released (fourth clk_far edge)
=====  ===================================================================

After every release of rst_mem_n or rst_ctl_n the block clears its tracker in a sweep of 256 clk_ctl cycles and
keeps host_req_ready low until it is done. Any reset can be asserted alone in any cycle, during the sweep too. A mem
or ctl reset during the sweep starts it again after its release. Every ready and valid output is low while its
domain's reset is asserted, even with the clock stopped (Fatimar-DCE interface specification, section 9). A reset of
the clk_mem or clk_ctl domain loses the host data written since the lines were last evicted, and what each reset
does to the transfers in flight is given in the Fatimar-DCE specification, section 7.2.

The system must keep three timing rules.

* rst_mem_n is asserted only while far memory has no read outstanding from the block, or far memory is reset with it.
* Far memory answers every read before the block's third assertion of rst_ctl_n or rst_far_n after the request.
* Every controller answers every read before the end of the tracker sweep that follows the partition's second
  assertion of rst_ctl_n after the read. An answer within 256 clk_ctl cycles always meets this.

The four-state reset simulation (``tests/reset``) leaves no control output unknown after reset, at the top (20 of 20)
and in the partition (8 of 8), and the testbench's reset runs pass, both on eec810a.

4.3 DRAM metadata at power-up
-----------------------------

The block never initializes DRAM. After power-up, and before host_req_ready first rises, the system must write the 8 B
metadata word of every DRAM line behind the four controllers to zero (valid clear). A line whose metadata word was
left random with valid set could be taken for a clean line and returned to the host. DRAM data need not be
initialized. The system can hold rst_ctl_n asserted until the metadata is cleared, which keeps host_req_ready low, and
the tracker sweep of section 4.2 follows its release.

====================
5 Power and supplies
====================

5.1 Supply pins and straps
--------------------------

The block has one supply pair, VDD and VSS. The partition brings both out as M6 straps, and the top joins them with M7
straps over the partitions, which are also the top's supply pins. M8 and M9 are free for the chip's grid, and each
rail is fed over its M7 pins. The grid is built by ``flow/pdn.tcl`` as follows.

===========  =======================  ==========  ==========  =================================================
Level        Layer                    Width (um)  Pitch (um)  Use
===========  =======================  ==========  ==========  =================================================
both         M1, M2                   0.018       0.54        rails along the cell rows
both         M5                       0.120       5.4         straps, also over the SRAMs' M4 supply bars
both         M6                       0.288       5.4         straps, the partition's supply pins
fatimar_dce  M7                       0.544       10.8        straps and supply pins, joined to each partition's
                                                              M6 pins with V6 arrays at 0.34 um cut pitch
===========  =======================  ==========  ==========  =================================================

5.2 IR drop
-----------

The static IR drop is at most 3% per rail in total, counted from the top's M7 supply pins inward. Because the drops of
the two levels add, each level has a share of its own (Fatimar-DCE specification, section 10), and each sign-off
configuration checks its level against it. Bumps placed directly on M7 would charge the chip's spreading to the top's
share.

===========  =========  ===============  ===========================================================================
Level        Share      At 0.63 V        Measured
===========  =========  ===============  ===========================================================================
dce_channel  1.0%       6.3 mV           passes (R037 sign-off); the figure is not in the record
fatimar_dce  2.0%       12.6 mV          1.45% on VDD at 132 mW (R035 sign-off, ir check's log); R030: 1.44% at
                                         112.4 mW
===========  =========  ===============  ===========================================================================

5.3 Power
---------

The power figures take their activity from the steady window of the testbench's workload run on all four channels.
They are the following.

===========  ============  ===================================================================
Level        Power         Run
===========  ============  ===================================================================
dce_channel  5.07 mW       R037 sign-off
fatimar_dce  132 mW        R035 sign-off (ir check's log), with the 14 SRAMs at 3 mW each
===========  ============  ===================================================================

The top's figure is from R035, whose partitions are R033's layout. It has not been measured on the frozen RTL.

=======
6 SRAMs
=======

The top holds 14 fakeram macros of the ASAP7 platform, each behind a wrapper, and the partitions hold none. They have
a single port and no bit-write mask. Their Liberty views are typical only, so their arcs carry a 10% derate, and they
have no power model, so each is counted at 3 mW in the power and IR drop figures (42 mW in all). Both figures are
therefore estimates. The macros are the following.

=========  ===============  ============  =======  ==================  ==========================================
Instances  Macro            Size (um)     Clock    Unit                Contents
=========  ===============  ============  =======  ==================  ==========================================
8          fakeram_256x128  16.72 x 84.0  clk_mem  dce_tracker         byte-valid masks, two macros per way
4          fakeram7_256x32  8.36 x 42.0   clk_mem  dce_tracker         tag words, one macro per way
2          fakeram7_64x256  33.25 x 46.8  clk_ctl  dce_fetch_engine    fill buffer, 64 lines of 512 bits
=========  ===============  ============  =======  ==================  ==========================================

The tracker SRAMs stand in one row north of the band above the partitions, and the fill buffer in the north-west
corner. The tracker SRAMs' clock pins are built to lead the tracker's registers by 50 to 100 ps (Fatimar-DCE
specification, section 9.3). The last measurement of that lead on a routed top was 22.9 to 323.8 ps (R030). On R036's
tree the SRAM clock branches reached their own targets within 53 ps.

======
7 Scan
======

The top has 25 scan chains, five in each partition and five of its own (Fatimar-DCE specification, section 6). In
shift mode scan_mode and scan_en are held high, clk_ctl and clk_far are replaced by clk_mem, and the chains shift at
100 MHz on clk_mem and clk_ring. Each chain holds the flops of one clock net, so no chain mixes clk_ring registers
with clk_mem-derived ones. The chains are the following, with their lengths from the scan stitching reports of runs
R040 (top) and R037 (partition).

===========================  ===========  ==============================  ======================
scan_in and scan_out bits    Level        Clock in func mode              Length (flops)
===========================  ===========  ==============================  ======================
5N and 5N + 1                partition N  clk_ctl                         2,270 each
5N + 2 and 5N + 3            partition N  clk_mem                         1,413 each
5N + 4                       partition N  clk_ring                        42
20                           top          clk_mem                         1,086
21 and 22                    top          clk_ctl                         4,710 each
23                           top          clk_far                         1,152
24                           top          clk_ring                        42
===========================  ===========  ==============================  ======================

The longest chains take 4,710 shift cycles, 47.1 us at 100 MHz. A shift simulation of the routed final database passes
all 25 chains pin to pin through the partitions (R035 with R033's partition). Shift-mode timing is open (section 10).

===========
8 Pin order
===========

The floorplan step places every pin of both levels, and the edges are given in the Fatimar-DCE interface
specification, section 1. The controller link pins of channel N lie on the south edge below partition N, in the same
bit order as the partition's own south pins, and clocks, resets and scan pins lie in the channel between partitions 1
and 2. Both levels put their pins on M5 on the north and south edges and on M4 on the west and east edges, and the
partition moves every second pin of an edge to M3 where the pins would stand closer than 0.096 um. ``make handoff``
writes the pin order of each level (``build/LEVEL/LEVEL_pins.txt``, section 1) from the final database, besides the
pin positions in its LEF abstract and DEF.

======================
9 Rebuilding the views
======================

Every view is rebuilt from a clean checkout by ``make handoff``, which builds the partition first and then the top on
the partition's views. A stage runs again only when the content of one of its inputs has changed. The views and the
targets that make them are the following.

=======================================  ======================  ==================================================
View                                     Target                  Files under build/LEVEL/
=======================================  ======================  ==================================================
synthesized netlist                      ``make synth-LEVEL``    ``1_synth.v``
placed database                          ``make place-LEVEL``    ``3_place.odb``
GDS, final netlist, SPEF, DEF            ``make final-LEVEL``    ``6_final.gds``, ``6_final.v``, ``6_final_power.v``,
                                                                 ``6_final.spef``, ``6_final.def``
LEF abstract, Liberty by corner,         ``make views-LEVEL``    ``LEVEL.lef``, ``LEVEL_slow.lib``,
latency                                                          ``LEVEL_typical.lib``, ``LEVEL_fast.lib``,
                                                                 ``LEVEL_latency.txt``
both levels, all of the above            ``make handoff``
=======================================  ======================  ==================================================

The constraints of each mode are ``constraints/LEVEL_func.sdc`` and ``constraints/LEVEL_shift.sdc``. The cell counts
by unit are generated from the synthesis report as given in the Fatimar-DCE specification, section 8.3.

======================
10 Open at this commit
======================

The top is not signed off. R046, routed on the frozen RTL (eec810a) and the signed-off partition's views, went through
most of a whole sign-off run; R049 went through the routed repair rounds and the final stage and has not been through
sign-off. Both used partition layouts from before the 32-entry completion queue, and the top on R055's views (R056) was
in detailed routing when this was written. The following items are open, with the latest figure of each.

+--------------------------------+----------------------------------------------------------------+------------------+
| Item                           | Figure                                                         | Run              |
+================================+================================================================+==================+
| top setup                      | routed, final database, own sessions one corner each: clk_mem  | R049; R046       |
|                                | -80.6 ps (tracker mid-cycle paths into the mask SRAMs' address |                  |
|                                | pins), clk_ctl -24.7 ps at SS. R046 sign-off: func -300.2 ps   |                  |
|                                | at SS on a reset path through the gated partition outputs, now |                  |
|                                | under a two-cycle exception                                    |                  |
+--------------------------------+----------------------------------------------------------------+------------------+
| top hold                       | routed, final database: -7.8 ps (SS), -14.2 ps (FF) after the  | R049; R046       |
|                                | routed hold round and a last threshold round. R046 sign-off    |                  |
|                                | without a routed hold round: -17.8 ps (SS), -63.5 ps (FF)      |                  |
+--------------------------------+----------------------------------------------------------------+------------------+
| top slew and capacitance       | routed, final database: 150 pins over the slew limit at SS, 57 | R049; R046       |
|                                | at FF, 2 over capacitance. R046 sign-off: 161 at SS, 60 at TT, |                  |
|                                | 77 at FF, and 2,596 ports without a buffer (R049 has 2,594     |                  |
|                                | port buffers)                                                  |                  |
+--------------------------------+----------------------------------------------------------------+------------------+
| clock pin slew                 | 84 register and partition clock pins over 60 ps at TT (R049,   | R049; R046       |
|                                | own session after the setup round); R046 sign-off: 91 of       |                  |
|                                | 11,722, worst 151.4 ps                                         |                  |
+--------------------------------+----------------------------------------------------------------+------------------+
| clock insertion                | partition flops 589 to 595 ps (clk_mem) and 585 to 601 ps      | R047, R035       |
|                                | (clk_ctl) after the tree (R035 routed: 677 to 716 ps); the     |                  |
|                                | top's registers at means of 615, 609 and 606 ps, clk_mem 5 ps  |                  |
|                                | beyond the port window (section 2.2)                           |                  |
+--------------------------------+----------------------------------------------------------------+------------------+
| tracker SRAM clock lead        | routed (R049, extracted): 73 to 121 ps ahead of the tracker's  | R049             |
|                                | mean clk_ctl arrival before the routed setup round, which adds |                  |
|                                | delay stages in front of the early ones (nine of twelve)       |                  |
+--------------------------------+----------------------------------------------------------------+------------------+
| phase_ctl output               | output setup -52.7 ps                                          | R035             |
+--------------------------------+----------------------------------------------------------------+------------------+
| shift mode                     | routed, sign-off timing sessions in shift: setup -300.2 ps at  | R046; R035       |
|                                | SS (the reset-bounded path of func), hold -17.8 ps (SS) and    |                  |
|                                | -63.5 ps (FF), against R035's hold -367 ps and far             |                  |
|                                | synchronizer removal -297 ps                                   |                  |
+--------------------------------+----------------------------------------------------------------+------------------+
| detailed routing               | R049 routed with no violation, and each routed round too; the  | R049, R046       |
|                                | routed top's sign-off DRC and LVS pass (R046)                  |                  |
+--------------------------------+----------------------------------------------------------------+------------------+
| partition layout in the top    | R055 signs off alone (27 checks); no top has been laid out on  | R055, R049       |
|                                | its views yet. In R049's build the partition's whole run       |                  |
|                                | passed (28 checks) and the top's levels check passed its       |                  |
|                                | partition item                                                 |                  |
+--------------------------------+----------------------------------------------------------------+------------------+
| top cell count                 | 49,707 synthesized, within the plan of 50,000 and the limit of | R049, R046       |
|                                | 100,000; 70,723 in R049's final database (66,241 in R046's)    |                  |
+--------------------------------+----------------------------------------------------------------+------------------+
| partition utilization          | 54.8% placed and 60.8% routed against 52% within 2 points, at  | R055, R045       |
|                                | the outline frozen before the 32-entry completion queue        |                  |
|                                | (R045: 58.4% routed)                                           |                  |
+--------------------------------+----------------------------------------------------------------+------------------+
| top power and IR drop          | not measured on the frozen RTL; the partition's IR drop is     | R035, R055       |
|                                | 0.29% (5.89 mW over the whole workload run)                    |                  |
+--------------------------------+----------------------------------------------------------------+------------------+
| RTL comparison                 | passes on the routed top (whole sign-off run)                  | R046             |
+--------------------------------+----------------------------------------------------------------+------------------+
| sign-off record                | R046's whole sign-off run, with its record, was in its timing  | R046             |
|                                | audits when this was written                                   |                  |
+--------------------------------+----------------------------------------------------------------+------------------+

One functional item is open as well: flat timing reads each partition's SPEF without the wire behind each input
port, so those loads read light. What a failed DRAM read leaves in a merged line or far write is given in the
interface specification, section 4.3, and the stale far-write acceptance after rst_ctl_n is fixed in the fetch
engine (its generation is compared).

============
11 Estimates
============

The following figures rest on models or assumptions rather than measured silicon, and are marked as estimates wherever
they are reported.

+------------------------------------------+-------------------------------------------------------------------------+
| Figure                                   | Basis                                                                   |
+==========================================+=========================================================================+
| SRAM timing and every path through an    | typical-only fakeram Liberty with a 10% derate                          |
| SRAM, including the tracker loop         |                                                                         |
+------------------------------------------+-------------------------------------------------------------------------+
| SRAM power and the IR drop that depends  | 3 mW per SRAM                                                           |
| on it                                    |                                                                         |
+------------------------------------------+-------------------------------------------------------------------------+
| throughput, 998 host and 999 channel     | the testbench's controller model (24 to 32 clk_mem cycles of read       |
| lines per 1,000 clk_ctl cycles (bench    | latency, credits returned after 4 cycles)                               |
| workload on eec810a)                     |                                                                         |
+------------------------------------------+-------------------------------------------------------------------------+

The outlines were fixed at RTL freeze: the top's die is 594.00 x 247.86 um and the partition's 133.65 x 68.04 um.
