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

The block takes two clocks and makes the divided ones itself. The chip must provide the following.

+----------+--------------------------------------+-------------------------+----------------------------------------+
| Clock    | Function mode                        | Shift mode              | Notes                                  |
+==========+======================================+=========================+========================================+
| clk_mem  | 1.1 GHz (909 ps) from the memory PLL | 100 MHz from the tester | controllers, host and far memory       |
|          |                                      |                         | clocked from the same source           |
+----------+--------------------------------------+-------------------------+----------------------------------------+
| clk_ring | 100 MHz, asynchronous                | 100 MHz                 |                                        |
+----------+--------------------------------------+-------------------------+----------------------------------------+

The controllers, the host and far memory must launch and capture at the clk_mem insertion of the block's port
registers, 595 ps after the clk_mem pin, because all port budgets assume it. The host and far memory find the clk_ctl
and clk_far edges with phase_ctl and phase_far. The port timing is given in the Fatimar-DCE interface specification,
section 2, and the clock tree targets in the Fatimar-DCE specification, section 9.4.

In shift mode scan_mode and scan_en are held high, clk_ctl and clk_far are replaced by clk_mem, and the 25 scan
chains shift at 100 MHz.

========
3 Resets
========

Each clock domain has its own active-low reset pin, asserted asynchronously and released inside the block at the
fourth edge of its own clock after the pin rises. After rst_mem_n the divided clocks start at the fifth clk_mem edge,
and the ctl and far resets are released at the 11th and 17th. Any reset can be asserted alone, in any cycle. The
minimum asserted times are the following, and the testbench applies exactly these lengths.

==========  =================  =====  =============================================================
Reset       Minimum            In ns  Also resets
==========  =================  =====  =============================================================
rst_mem_n   16 clk_mem cycles  14.5   ctl and far domains, the dividers, the subchannel controllers
rst_ctl_n   8 clk_ctl cycles   14.5
rst_far_n   8 clk_far cycles   29.1
rst_ring_n  4 clk_ring cycles  40.0
==========  =================  =====  =============================================================

At power-up every reset is asserted with clk_mem and clk_ring running for at least its minimum time. The subchannel
controllers must be reset by the same rst_mem_n, because the link credits restart at both ends. After rst_mem_n or
rst_ctl_n is released, the block clears its tracker for 256 clk_ctl cycles and keeps host_req_ready low until it is
done. phase_ctl and phase_far are held high during the mem reset and mark no clock edges until the divided clocks
start.

The system must keep three timing rules for the resets.

* rst_mem_n is asserted only while far memory has no read outstanding from the block, or far memory is reset with it.
* Far memory answers every read before the block's third assertion of rst_ctl_n or rst_far_n after the request.
* Every controller answers every read before the partition's second assertion of rst_ctl_n after the read. An answer
  within 256 clk_ctl cycles always meets this.

A reset of the clk_mem or clk_ctl domain loses the host data written since the lines were last evicted. What each
reset does to the transfers in flight is given in the Fatimar-DCE specification, section 7.

==============================
4 DRAM metadata initialisation
==============================

The block never writes DRAM on its own. After power-up, and before the first host request, the system must write
the 8 B metadata word of every DRAM line behind the four controllers to zero (valid clear). A line whose metadata
word was left random could be taken for a clean line and returned to the host. DRAM data need not be initialised.

====================
5 Power and supplies
====================

The partition brings its supplies out on M6, and the top joins them with M7 straps over the partitions. The static IR
drop is at most 3% per rail in total, 1.0% inside a partition and 2.0% at the top. These limits cover the drop from the top's
supply pins inward.

The fakeram views have no power model, so each of the 14 SRAMs is counted at 3 mW (42 mW in all) for power and IR
drop. The activity for the power figures comes from the testbench's workload run.

===========
6 Estimates
===========

The following figures rest on models or assumptions rather than measured silicon data, and are marked as estimates
wherever they are reported.

+---------------------------------------------------------+----------------------------------------------------------+
| Figure                                                  | Basis                                                    |
+=========================================================+==========================================================+
| SRAM timing and every path through an SRAM, including   | typical-only fakeram Liberty with a 10% derate           |
| the tracker loop                                        |                                                          |
+---------------------------------------------------------+----------------------------------------------------------+
| SRAM power and the IR drop that depends on it           | 3 mW per SRAM                                            |
+---------------------------------------------------------+----------------------------------------------------------+
| cell counts and partition outline                       | The partition is sized for 26,000 cells, close to the    |
|                                                         | placed count. The top has 43,527 cells after synthesis   |
|                                                         | against an estimate of 16,000. Outlines are fixed at RTL |
|                                                         | freeze.                                                  |
+---------------------------------------------------------+----------------------------------------------------------+
| top outline, 594 x 248 um                               | floorplan estimate until placed results at RTL freeze    |
+---------------------------------------------------------+----------------------------------------------------------+
| throughput figures                                      | the testbench's controller model (24 to 32 clk_mem       |
|                                                         | cycles of read latency, credits returned after 4 cycles) |
+---------------------------------------------------------+----------------------------------------------------------+

The measured results and any target still missed are listed in the repository's README and run records.
