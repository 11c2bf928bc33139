#########################
Fatimar-DCE specification
#########################

========
1 Design
========

Fatimar-DCE is the write-allocate sector engine of the DRAM cache in a CXL memory expander. Host writes, full or
partial, allocate 256 B sectors in DRAM without reading the NVM behind them. A tracker records which bytes of each
written sector are valid. A read of an invalid byte fetches the line from far memory and merges it, and an evicted
sector is written to far memory as masked lines, or as whole lines where they were fetched and merged.

The block is built on ASAP7 at 1.1 GHz in two levels. The top level ``fatimar_dce`` holds the host port, tracker,
pending table, fetch engine, channel router, clock and reset unit and one ring node, about 16,000 cells and 14 SRAMs.
It instantiates four copies of the hardened partition ``dce_channel`` (``u_channel0`` to ``u_channel3``), one for
each DDR5-8800 subchannel, of about 26,000 cells each. ``LINE_STAGES``, the number of line-staging entries in each
partition, is 2. One and three are accepted, but two are needed for the stated throughput.

The top level contains the following units.

+--------------------+---------------------------+-------------------------------------------------------------------+
| Unit               | Clock                     | Contents                                                          |
+====================+===========================+===================================================================+
| dce_clock_reset    | clk_mem                   | dividers, test clock muxes, reset synchronizers and distribution, |
|                    |                           | phase registers, far id generation                                |
+--------------------+---------------------------+-------------------------------------------------------------------+
| dce_host_port      | clk_ctl                   | request and response registers, last stage of the response chain, |
|                    |                           | phase_ctl output register                                         |
+--------------------+---------------------------+-------------------------------------------------------------------+
| dce_tracker        | clk_ctl, SRAMs on clk_mem | lookup pipeline, compare, mask merge, replacement, bypass, 12     |
|                    |                           | SRAMs double-pumped                                               |
+--------------------+---------------------------+-------------------------------------------------------------------+
| dce_pending_table  | clk_ctl                   | 64-entry line table with location match and stall                 |
+--------------------+---------------------------+-------------------------------------------------------------------+
| dce_fetch_engine   | clk_ctl, clk_far          | far request and response registers, fill buffer (2 SRAMs),        |
|                    |                           | eviction sequencing, phase_far output register                    |
+--------------------+---------------------------+-------------------------------------------------------------------+
| dce_channel_router | clk_ctl                   | channel request queues, one request bus east, response chain west |
|                    |                           | from partition 3 to the host port                                 |
+--------------------+---------------------------+-------------------------------------------------------------------+
| dce_ring_node      | clk_ring                  | ring registers and the status handshake into clk_ctl              |
+--------------------+---------------------------+-------------------------------------------------------------------+

Each partition contains the following units.

+------------------+------------------+------------------------------------------------------------------------------+
| Unit             | Clock            | Contents                                                                     |
+==================+==================+==============================================================================+
| dce_line_in      | clk_ctl          | line request register and LINE_STAGES staging entries                        |
+------------------+------------------+------------------------------------------------------------------------------+
| dce_gearbox_down | clk_mem          | line to two 256-bit beats, 32-bit write masks, down credits, replicated      |
|                  |                  | phase flag                                                                   |
+------------------+------------------+------------------------------------------------------------------------------+
| dce_gearbox_up   | clk_mem, clk_ctl | beats to a line, read slots, id and generation check, up credits             |
+------------------+------------------+------------------------------------------------------------------------------+
| dce_fill_merge   | clk_ctl          | LINE_STAGES merge entries holding fill line and mask, byte merge             |
+------------------+------------------+------------------------------------------------------------------------------+
| dce_line_out     | clk_ctl          | response staging and line response register                                  |
+------------------+------------------+------------------------------------------------------------------------------+
| dce_ring_node    | clk_ring         | ring registers and the status handshake into clk_mem                         |
+------------------+------------------+------------------------------------------------------------------------------+

The 14 memories are the platform's fakeram views, each behind a wrapper. They have a single port and no bit-write
mask, so the tracker reads and then writes whole words. Their Liberty views are typical only, so their arcs carry a
10% derate and every figure that depends on them is an estimate.

=========  ===============  ============  =======  ====================================
Instances  Macro            Size (um)     Clock    Contents
=========  ===============  ============  =======  ====================================
8          fakeram_256x128  16.72 x 84.0  clk_mem  byte-valid masks, two macros per way
4          fakeram7_256x32  8.36 x 42.0   clk_mem  tag words, one macro per way
2          fakeram7_64x256  33.25 x 46.8  clk_ctl  fill buffer, 64 lines of 512 bits
=========  ===============  ============  =======  ====================================

The host port moves one line per clk_ctl cycle in each direction, and each channel moves one line per clk_ctl cycle
(two clk_mem cycles). The throughput targets are measured by the testbench's workload run.

+--------------------------+--------------+--------------------------------------------------------------------------+
| Figure                   | Target       | Condition                                                                |
+==========================+==============+==========================================================================+
| host_lines_per_kcycle    | at least 990 | host request lines accepted per 1,000 clk_ctl cycles, steady state, all  |
|                          |              | channels                                                                 |
+--------------------------+--------------+--------------------------------------------------------------------------+
| channel_lines_per_kcycle | at least 990 | lines through one controller link per 1,000 clk_ctl cycles, whole stream |
|                          |              | on that channel                                                          |
+--------------------------+--------------+--------------------------------------------------------------------------+

==========
2 Function
==========

2.1 Addresses
-------------

The host address is 40 bits, and a host request names a 64 B line. The DRAM cache is direct-mapped per line with
16 GiB per subchannel, so every line has one DRAM slot in its channel and stores its tag in the slot's metadata.
The address fields are the following.

=============  ===========  ===============================================================
Field          Bits         Use
=============  ===========  ===============================================================
line           addr[39:6]   host and far port address (34 bits)
sector         addr[39:8]   tracked unit of 256 B, partition line address
channel        addr[7:6]    partition, so the four lines of a sector are in four partitions
tracker set    addr[15:8]   one of 256 sets
tracker tag    addr[39:16]  sector tag held in a way
DRAM slot      addr[35:8]   DRAM line address within the channel
DRAM location  addr[35:6]   slot and channel, the key of the pending table
metadata tag   addr[39:36]  stored in the DRAM line's metadata word
=============  ===========  ===============================================================

Two sectors that differ only in addr[39:36] share DRAM slots. They fall in the same tracker set.

2.2 Tracker
-----------

The tracker holds 256 sets of four ways. A way holds the sector's tag, a valid bit and replacement state in a
32-bit tag word, and the sector's 256-bit byte-valid mask in two 128-bit words. A tracked sector is dirty. Its valid
bytes are in DRAM and nowhere else, so the tracker mask is the only record of which of its bytes are valid.

2.3 DRAM metadata
-----------------

Every DRAM write rewrites the line's metadata word, which holds the metadata tag and a valid bit. The rules are the
following.

* The metadata valid bit is set only by a fill, which writes a clean line fetched from far memory. Host writes and
  merges store the tag with valid clear, because the tracker mask is authoritative for dirty lines.
* A line with valid set therefore always equals far memory, whether or not its sector is tracked.
* A read of an untracked sector returns the DRAM line only if the metadata tag matches and valid is set. Otherwise
  the line is fetched from far memory.
* A read of a tracked line whose 64 mask bits are all set checks the tag only. A mismatch returns an error, which
  cannot happen in a correct system.
* DRAM writes are blind masked writes, and the tag is checked only on reads.
* The block never initialises DRAM. The system must clear the metadata word of every DRAM line after power-up and
  before the first host request, because a random metadata word with valid set could be taken for a clean line.

After a reset that clears the tracker (rst_mem_n or rst_ctl_n), the dirty lines read as tag misses and are fetched
from far memory again. The dirty bytes that had not been evicted are therefore lost, and no read after the reset
returns them.

2.4 Operations
--------------

The tracker lookup decides each host request's action as follows.

+----------+-----------------------------+---------------------------------------------------------------------------+
| Request  | Tracker state               | Action                                                                    |
+==========+=============================+===========================================================================+
| write    | hit                         | OR the byte enables into the line's 64 mask bits, masked DRAM write with  |
|          |                             | valid clear                                                               |
+----------+-----------------------------+---------------------------------------------------------------------------+
| write    | miss                        | allocate a way, evicting a victim if the set is full or if a tracked      |
|          |                             | sector has the same DRAM slots, then as a hit with the mask equal to the  |
|          |                             | byte enables                                                              |
+----------+-----------------------------+---------------------------------------------------------------------------+
| read     | hit, line's 64 bits all set | DRAM read, tag check only                                                 |
+----------+-----------------------------+---------------------------------------------------------------------------+
| read     | hit, some bits clear        | fetch the line into the fill buffer, then DRAM read and byte merge in the |
|          |                             | partition, merged line to the host and written back with valid clear,     |
|          |                             | line's 64 mask bits set when the merge completes                          |
+----------+-----------------------------+---------------------------------------------------------------------------+
| read     | miss                        | DRAM read, and on a tag hit with valid set the DRAM line is returned. On  |
|          |                             | a tag miss the line is fetched and returned to the host, and written to   |
|          |                             | DRAM as a clean fill unless a tracked sector owns the slot.               |
+----------+-----------------------------+---------------------------------------------------------------------------+
| eviction | victim                      | for each of the four lines with any valid byte, DRAM read and far write   |
|          |                             | with the mask bits as byte enables (all set where the line is whole)      |
+----------+-----------------------------+---------------------------------------------------------------------------+

Reads never allocate a way. A write whose byte enables are all clear is performed like any other write and changes
no byte. Every write gets a completion, and every read gets one response with data or an error.

2.5 Host-visible behaviour
--------------------------

With no reset in between, a read returns, for every byte, the data of the last write accepted before it to that
byte, or far memory's content for a byte that was never written. Writes complete with error clear. Responses carry
the request's id and may return in any order. After rst_mem_n or rst_ctl_n the lines written but not yet evicted
revert to far memory's content as the far port has seen it, and evictions already accepted by far memory are kept.
A read answered with error set carries no data. The block does not interpret host ids, so two requests with the same
id get two responses in either order.

=================
3 Lookup pipeline
=================

3.1 Stages
----------

The tracker performs one lookup per clk_ctl cycle. The SRAMs are double-pumped on clk_mem. In each clk_ctl cycle
they read the lookup's set at the clk_mem edge in mid-cycle and write the previous lookup's result at the edge that
ends the cycle. A clk_mem phase register steers their address and write-enable muxes. The stages of a host request
without contention are the following, counted in clk_ctl cycles from the one in which the host offers the request.

+-------+-----------------------------------------------------+------------------------------------------------------+
| Cycle | Register loaded at the end                          | Work in the cycle                                    |
+=======+=====================================================+======================================================+
| 0     | host request register                               | host_req_valid and host_req_ready high at the rising |
|       |                                                     | clk_ctl edge                                         |
+-------+-----------------------------------------------------+------------------------------------------------------+
| 1     | write-back register, pending entry, channel queue   | SRAM read at mid-cycle, pending match on addr[35:6]  |
|       | slot                                                | beside the read, four-way compare, same-slot check,  |
|       |                                                     | mask update, replacement choice, bypass              |
+-------+-----------------------------------------------------+------------------------------------------------------+
| 2     | router output register, midway along the request    | SRAM write of the result at the edge that ends the   |
|       | bus                                                 | cycle, channel queue passed straight through when    |
|       |                                                     | empty                                                |
+-------+-----------------------------------------------------+------------------------------------------------------+
| 3     | partition line request register                     | request bus to the partition                         |
+-------+-----------------------------------------------------+------------------------------------------------------+
| 4     | controller-port register                            | beat 0 launched at the mid-cycle clk_mem edge, beat  |
|       |                                                     | 1 at the end of the cycle, line request register     |
|       |                                                     | read directly while the staging entries are empty    |
+-------+-----------------------------------------------------+------------------------------------------------------+

A write's last beat or a read's command beat is therefore on the controller pins at most 6 clk_ctl cycles after
the host offered the request, when no stall and no queue lies in its way.

3.2 Arbitration and bypasses
----------------------------

Three sources compete for the lookup: completions from the partitions (a merge completion sets the line's 64 mask
bits and retires its entry), completions from the fetch engine (a fetched line that must be merged or filled), and
host requests. Completions go ahead of host requests. The bypasses are the following, and no others exist.

+---------------------+----------------------------------------------------------------------------------------------+
| Bypass              | Rule                                                                                         |
+=====================+==============================================================================================+
| write-back register | A lookup whose set equals the set in the write-back register takes that register's tag and   |
|                     | mask in place of the SRAM data. One entry is enough, because the SRAM write ends before the  |
|                     | next read.                                                                                   |
+---------------------+----------------------------------------------------------------------------------------------+
| channel queue       | The router's queue passes a request straight through when it is empty.                       |
+---------------------+----------------------------------------------------------------------------------------------+
| staging entries     | The gearbox reads the line request register directly while the staging entries are empty.    |
+---------------------+----------------------------------------------------------------------------------------------+
| merged write-back   | In a partition, a merged line waiting for DRAM goes ahead of new line requests.              |
+---------------------+----------------------------------------------------------------------------------------------+

3.3 Stalls
----------

A lookup starts only when every resource its result can need is free, so a lookup never waits once it has started.
The stalls are the following.

+----------------+----------------------------------------------------------------------------+----------------------+
| Stall          | Condition                                                                  | Released when        |
+================+============================================================================+======================+
| location match | a host request's addr[35:6] matches a pending entry, including another     | that entry retires   |
|                | sector's line in the same slot                                             |                      |
+----------------+----------------------------------------------------------------------------+----------------------+
| no entry       | a read that may need a fill (tracker miss, or hit with clear bits) or an   | entries retire       |
|                | eviction finds fewer free pending entries than it needs (one per eviction  |                      |
|                | line)                                                                      |                      |
+----------------+----------------------------------------------------------------------------+----------------------+
| no victim      | every candidate way has a pending entry, or the sector sharing the slot    | those entries retire |
|                | has one                                                                    |                      |
+----------------+----------------------------------------------------------------------------+----------------------+
| no queue space | a slot is not free in every channel request queue that the lookup's result | the queue drains     |
|                | can write                                                                  |                      |
+----------------+----------------------------------------------------------------------------+----------------------+
| sweep          | the tracker is clearing its sets after a reset                             | the sweep ends       |
+----------------+----------------------------------------------------------------------------+----------------------+

A way with a pending entry is never chosen as a victim. The choice among the other ways is free.

Completions never wait for a lookup slot behind a fill that waits for channel queue space. A completion that needs no
queue slot (a merge completion) has its own path into the lookup and is taken ahead of fetch completions, and a fetch
completion is taken only once the queue slot for its merge or fill is reserved. Without this rule, full channel
queues could wait on the partitions, the partitions on the response chain, and the response chain on the lookup.

3.4 Order
---------

An eviction's DRAM reads enter the channel queues ahead of the request that caused the eviction. Requests to one line
leave a channel queue in order. The subchannel controller must keep the order of accesses to one address, and far
memory must keep the order of requests to one address. The fetch engine issues far requests in the order it accepts
them.

A merge completion is sent only after the merged line has taken both beat credits, so a write that was stalled on the
same location reaches the controller after the merged line.

===========
4 Partition
===========

The partition turns 512-bit line requests at clk_ctl into 256-bit beats at clk_mem and back. Its operations and
their responses are listed in the Fatimar-DCE interface
specification, section 3. A read holds one of 32 read slots until its
response returns. A merge holds one of LINE_STAGES merge entries from its DRAM read until the merged line has been
written. The gearbox sends at most one command per clk_ctl cycle, and sends a write only when it holds both beat
credits.

The gearbox's phase flag is high in the first clk_mem cycle of every clk_ctl cycle. The down gearbox selects 352 bits
(beat and mask) with it, so at no more than 48 loads per copy the flag needs at least 8 copies.

A response from the controller is dropped when its generation bit differs from the current one, or when its slot
has no read outstanding. Its up credits are returned in both cases.

======================
5 Far memory and fills
======================

The fill buffer holds 64 lines, one for each pending entry. A read that may need a fill and each eviction line
reserve an entry and its fill line at lookup. The entry is freed on a tag hit, and retires when the fill, the merge
or the far write is done. A far write is done when far memory accepts it, because the far port returns no response
to a write.

The far id is ``{generation[1:0], entry[5:0]}``. The generation is cleared by rst_mem_n and advances at every
assertion of rst_ctl_n or rst_far_n, the resets that abandon far transfers without clearing the far memory behind
them. A far response whose generation differs from the current one is accepted and dropped. This is correct as long
as far memory answers every read before the block's third such reset after the request. Because rst_mem_n returns
the generation to 0, the system must also assert rst_mem_n only when far memory has no read outstanding from the
block, or reset far memory with it.

A far read that returns an error completes the host read with error set. No merge or fill follows, and the entry
retires.

==================
6 Clocks and modes
==================

The block has four clocks.

+----------+--------------------+------------------------+--------------------------+--------------------------------+
| Clock    | Frequency          | Source                 | Uncertainty setup / hold | Used by                        |
+==========+====================+========================+==========================+================================+
| clk_mem  | 1.1 GHz (909 ps)   | pin, memory PLL        | 30 / 10 ps               | partition controller side,     |
|          |                    |                        |                          | tracker SRAMs, phase outputs   |
+----------+--------------------+------------------------+--------------------------+--------------------------------+
| clk_ctl  | 550 MHz (1,818 ps) | divide-by-2 of clk_mem | 55 / 10 ps               | host port, tracker, pending    |
|          |                    |                        |                          | table, fill buffer, partition  |
|          |                    |                        |                          | line side                      |
+----------+--------------------+------------------------+--------------------------+--------------------------------+
| clk_far  | 275 MHz (3,636 ps) | divide-by-4 of clk_mem | 100 / 10 ps              | far port                       |
+----------+--------------------+------------------------+--------------------------+--------------------------------+
| clk_ring | 100 MHz (10 ns)    | pin, asynchronous      | 300 / 10 ps              | register ring                  |
+----------+--------------------+------------------------+--------------------------+--------------------------------+

Each divider is one register behind the ``dce_clock_div`` wrapper, clocked by clk_mem. Both are held low by the mem
reset and leave it on the same clk_mem edge, so the first rising edges of clk_ctl and clk_far coincide and every
rising clk_far edge is a rising clk_ctl edge. The divided clocks are generated clocks defined at the divider outputs,
so every crossing between them and clk_mem is timed on its real edges.

A phase flag marks the first clk_mem cycle of every divided-clock cycle, and each copy is driven one register stage
ahead of the place where it is used. The flags are the following.

+---------------------+-----------------------------------------+----------------------------------------------------+
| Flag                | High in the first clk_mem cycle of each | Where                                              |
+=====================+=========================================+====================================================+
| gearbox phase_flag  | clk_ctl cycle                           | every copy in both gearboxes of every partition,   |
|                     |                                         | one stage behind mem_phase at the partition        |
|                     |                                         | boundary                                           |
+---------------------+-----------------------------------------+----------------------------------------------------+
| tracker SRAM select | clk_ctl cycle                           | at the tracker's address and write-enable muxes    |
+---------------------+-----------------------------------------+----------------------------------------------------+
| phase_ctl           | clk_ctl cycle                           | at the output pin, registered in the host port     |
+---------------------+-----------------------------------------+----------------------------------------------------+
| phase_far           | clk_far cycle                           | at the output pin, registered in the fetch engine  |
+---------------------+-----------------------------------------+----------------------------------------------------+

The phase simulation checks that both dividers, every gearbox flag and both phase outputs start in this phase after
every reset.

There are two modes. In ``func`` the clocks run as above. In ``shift`` (scan_mode and scan_en high) the clock muxes
replace clk_ctl and clk_far by clk_mem, which the tester drives at 100 MHz, and clk_ring also runs at 100 MHz. The
top has 25 scan chains. Twenty of them pass through the partitions, five in each, and five are the top's own. No
chain mixes clk_ring registers with clk_mem-derived ones, so no lockup latch is needed between those groups.

========
7 Resets
========

7.1 Structure
-------------

Each clock domain has its own reset pin. A pin asserts its domain's reset asynchronously. The release passes a
two-flop synchronizer in the domain and then two register stages with asynchronous assertion to every consumer, the
same number at the top and in the partitions. Functional registers use synchronous resets, because ASAP7 has no scan
flop with an asynchronous reset. Every ready and valid output of a port is ANDed with its domain's distributed
reset, so no port accepts or offers a transfer while the logic behind it is in reset, even with its clock stopped.

rst_mem_n also stops the dividers, so it asserts the ctl and far resets asynchronously as well. Their synchronizers
release them a fixed number of divided-clock cycles after the dividers restart, so the registers of those domains
see clock edges while still in reset. The subchannel controllers are reset by the same rst_mem_n, which keeps the
link credits consistent at both ends.

After every release of rst_mem_n or rst_ctl_n, the tracker writes all 256 sets to invalid in 256 clk_ctl cycles with
host_req_ready low. host_req_ready rises only after this sweep, so no SRAM content from before the reset or from
power-up is used.

7.2 Effect of each reset alone
------------------------------

A valid that was offered and not yet accepted when the reset asserts is withdrawn. This is the only case in which a
port lowers a valid before the transfer. The effect of each reset on the transfers in flight is the following.

+------------+---------------------------------------------------+---------------------------------------------------+
| Reset      | Clears                                            | Transfers in flight                               |
+============+===================================================+===================================================+
| rst_mem_n  | every domain except clk_ring, the dividers, the   | Every host request without a response is lost and |
|            | controllers                                       | gets none. Tracker, pending table and fill buffer |
|            |                                                   | are cleared, the dirty lines revert as in section |
|            |                                                   | 2.3, and the far generation returns to 0.         |
|            |                                                   | Controller credits restart at their reset values  |
|            |                                                   | at both ends.                                     |
+------------+---------------------------------------------------+---------------------------------------------------+
| rst_ctl_n  | host port, tracker, pending table, fetch engine's | Every host request without a response is lost and |
|            | clk_ctl side, router, partition line side         | gets none, and dirty lines revert as in section   |
|            |                                                   | 2.3. A DRAM write whose beat 0 was sent always    |
|            |                                                   | completes with beat 1, and lines not yet in a     |
|            |                                                   | gearbox are dropped. The controller id generation |
|            |                                                   | flips, so read responses issued before are        |
|            |                                                   | dropped with their up credits returned. The far   |
|            |                                                   | generation advances, so late far responses are    |
|            |                                                   | dropped. A far request already in the far request |
|            |                                                   | register is still offered, and an eviction write  |
|            |                                                   | accepted after the reset updates far memory.      |
+------------+---------------------------------------------------+---------------------------------------------------+
| rst_far_n  | far request and response registers                | A fetch whose far read was accepted, or was       |
|            |                                                   | waiting in the far request register, completes to |
|            |                                                   | the host with error set and retires its entry. An |
|            |                                                   | eviction not yet accepted by far memory stays in  |
|            |                                                   | the fill buffer with its pending entry and is     |
|            |                                                   | sent again after the reset, and a repeated write  |
|            |                                                   | is harmless while the entry is pending. The far   |
|            |                                                   | generation advances. Fetches requested during the |
|            |                                                   | reset wait and are issued after it. Host traffic  |
|            |                                                   | that needs no fetch goes on.                      |
+------------+---------------------------------------------------+---------------------------------------------------+
| rst_ring_n | ring registers and the ring side of each status   | A ring frame in flight is lost and the scratch    |
|            | handshake                                         | registers return to 0. No other domain is         |
|            |                                                   | affected.                                         |
+------------+---------------------------------------------------+---------------------------------------------------+

A request offered in the first clk_ctl cycle in which host_req_ready is high after a reset is accepted and served
normally, and so is a far response, an up beat or a ring byte offered in the first cycle after its domain's reset
ends.

7.3 Minimum lengths
-------------------

A reset must be asserted long enough for every clock, pipeline and handshake it clears. The minimum asserted times
are the following. They are counted in cycles of the slowest clock the reset must clear and remain to be confirmed
against the release latency of the clock and reset unit.

+------------+-----------------------+-------+-----------------------------------------------------------------------+
| Reset      | Minimum asserted time | In ns | Must clear                                                            |
+============+=======================+=======+=======================================================================+
| rst_mem_n  | 16 clk_mem cycles     | 14.5  | dividers, clk_mem pipelines, controller link and the controllers, and |
|            |                       |       | the ctl and far resets that it asserts                                |
+------------+-----------------------+-------+-----------------------------------------------------------------------+
| rst_ctl_n  | 8 clk_ctl cycles      | 14.5  | clk_ctl pipelines, the controller id generation flip and the far      |
|            |                       |       | generation step seen in clk_mem                                       |
+------------+-----------------------+-------+-----------------------------------------------------------------------+
| rst_far_n  | 8 clk_far cycles      | 29.1  | far port registers and the far generation step seen in clk_mem        |
+------------+-----------------------+-------+-----------------------------------------------------------------------+
| rst_ring_n | 4 clk_ring cycles     | 40.0  | ring registers and the ring side of the status handshakes             |
+------------+-----------------------+-------+-----------------------------------------------------------------------+

7.4 Generations
---------------

Two generation counters keep responses of abandoned requests from being taken for new ones. The far generation is
described in section 5. The controller id carries one generation bit per partition, kept in clk_mem, cleared by
rst_mem_n and flipped at every assertion of rst_ctl_n. One bit is enough because a slot can be reused with the same
generation only after two ctl resets and the sweep that follows each. The controller must therefore answer every read
within 256 clk_ctl cycles (512 clk_mem cycles).

===========
8 Floorplan
===========

8.1 Partition
-------------

The partition is a 2:1 rectangle with the controller edge south, the line bus north and the ring on the east and
west edges. Its core is sized from the synthesized cell area at 52% utilization. The estimate gives the following.

================  =============  ======================================================
Quantity          Value          Derivation
================  =============  ======================================================
cell area         3,800 um2      26,000 cells
core area at 52%  7,310 um2      3,800 / 0.52
core, 2:1         121 x 60.5 um  224 rows of 0.27 um
die               124 x 62 um    holds 4,000 um2 of cells at 52%, 5% above the estimate
================  =============  ======================================================

The outline is fixed from the synthesized area at RTL freeze. The datapath is bit-sliced in columns. Beat bit j on
the south edge sits below line bits j and j + 256 on the north edge, and byte enables and mask bits sit beside their
bytes. Controller-port registers are placed against the south edge and drive or take the pins with no logic between.
The partition routes on M1 to M6 and brings its supply pins out on M6.

Pin capacity is counted at one pin on every second track of a vertical layer (M3 at 36 nm, M5 at 48 nm).

======================  =====  ======  =============  ===
Edge                    Pins   Length  Capacity (M5)  Use
======================  =====  ======  =============  ===
north, line bus         1,223  124 um  1,291          95%
south, controller link  676    124 um  1,291          52%
======================  =====  ======  =============  ===

The line bus would fill 95% of one layer, so its pins are spread over M3 and M5, which together give 3,013 places
(41%).

8.2 Top level
-------------

The top places the four partitions in a row on its south edge, west to east in channel order, with at most 12 um
between neighbours and between a partition and the die edge. Its width follows as 4 x 124 + 5 x 12 = 556 um. The
host port logic is at the west edge. The fetch engine and the fill buffer are in the north-west corner with the far
port pins on the west half of the north edge, because fills return to the host and merges start there. The 12 tracker
SRAMs stand in one row north of the band above the partitions, east of the fill buffer, flipped in pairs so that
their pins face shared channels with the compare and merge logic. The clock and reset unit is at the centre above
the gap between partitions 1 and 2, where clk_mem enters. The top routes on M1 to M7, with M7 straps over the
partitions joining their M6 supply pins.

The height of about 190 um is the sum of the following, and the outline is fixed from placed results at RTL freeze.

============================================  ===========
Part                                          Height (um)
============================================  ===========
south gap and partition row                   12 + 62
band between the partitions and the SRAM row  32
tracker SRAM row (fakeram_256x128 standing)   84
total                                         190
============================================  ===========

Over the partitions only the top's M7, which is vertical, is free, so all east-west traffic runs in the band. The
router therefore sends one request bus east (626 bits) and chains the responses west from partition 3 through a
stage beside each partition to the host port (595 bits), instead of four buses converging on one arbiter. The band's
horizontal tracks are 32 um x (25.9 on M2 + 20.8 on M4 + 15.6 on M6) per um, about 2,000 tracks, so the two buses
take about 61% of them before local wiring. The SRAMs block only M1 to M4, so M6 over the SRAM row adds about 1,300
tracks. The router's output registers sit midway along the request bus.

The top's pins use the following share of their edges at one pin on every second track.

==============================================  =====  ========================  ==========  ========
Edge                                            Pins   Length                    Capacity    Use
==============================================  =====  ========================  ==========  ========
west, host port, phase_ctl, ring_in             1,155  190 um                    1,979 (M4)  58%
north, far port, phase_far                      1,145  278 um (west half)        2,895 (M5)  40%
south, controller link N                        676    124 um below partition N  1,291 (M5)  52%
south, middle channel, clocks, resets and scan  58     12 um                     125 (M5)    46%
east, ring_out                                  9      190 um                    1,979 (M4)  under 1%
==============================================  =====  ========================  ==========  ========

========
9 Timing
========

9.1 Port budgets
----------------

Every port time is referred to the clock edge at the block's port registers. The controllers launch and capture at
the partitions' clk_mem insertion of 595 ps, and the host, far memory and phase outputs are timed against the same
edge. Every port register, including the host port's clk_ctl and the far port's clk_far registers, is therefore
built to a clk_mem-equivalent insertion of 595 ps within a 30 ps window (580 to 610 ps). Timing against the
registers' mean arrival can then hide at most 15 ps, which the table deducts. The budgets inside the block are the
following.

+----------------------------+----------------------------+----------+------------------+----------------------------+
| Path                       | External budget            | Inside   | Less uncertainty | Less window                |
+============================+============================+==========+==================+============================+
| controller input to first  | valid 590 ps after clk_mem | 319 ps   | 289 ps           | 274 ps, including setup    |
| register                   |                            |          |                  |                            |
+----------------------------+----------------------------+----------+------------------+----------------------------+
| last register to           | required 590 ps before the | 319 ps   | 289 ps           | 274 ps, including clock to |
| controller output          | edge                       |          |                  | output                     |
+----------------------------+----------------------------+----------+------------------+----------------------------+
| phase_ctl, phase_far       | as the controller outputs  | 319 ps   | 289 ps           | 274 ps                     |
| outputs                    |                            |          |                  |                            |
+----------------------------+----------------------------+----------+------------------+----------------------------+
| host port, each direction  | 820 ps on clk_ctl          | 998 ps   | 943 ps           | 928 ps                     |
+----------------------------+----------------------------+----------+------------------+----------------------------+
| far port, each direction   | 1.8 ns on clk_far          | 1,836 ps | 1,736 ps         | 1,721 ps                   |
+----------------------------+----------------------------+----------+------------------+----------------------------+
| ring, each direction       | 4 ns on clk_ring           | 6,000 ps | 5,700 ps         | not built to the window    |
+----------------------------+----------------------------+----------+------------------+----------------------------+

9.2 Crossings
-------------

A path between clk_mem and a divided clock gets one clk_mem period, because every divided edge is a clk_mem edge.
A path between clk_ctl and clk_far gets one clk_ctl period. The capturing clock's uncertainty and up to 100 ps of
skew are deducted as follows.

==================  =======  ========  ======  ===========  ========
Launch              Capture  Period    Skew    Uncertainty  Left
==================  =======  ========  ======  ===========  ========
clk_ctl or clk_far  clk_mem  909 ps    100 ps  30 ps        779 ps
clk_mem             clk_ctl  909 ps    100 ps  55 ps        754 ps
clk_mem             clk_far  909 ps    100 ps  100 ps       709 ps
clk_far             clk_ctl  1,818 ps  100 ps  55 ps        1,663 ps
clk_ctl             clk_far  1,818 ps  100 ps  100 ps       1,618 ps
==================  =======  ========  ======  ===========  ========

Crossings from clk_ring pass a synchronizer or the qualified status handshake and are bounded by set_max_delay at
1.8 ns. No multicycle or false path lies inside one clock without a proof or a testbench assertion, and every timing
exception has a written reason in the constraints.

9.3 Tracker loop
----------------

The path from the tracker SRAM output through compare, mask merge and bypass to the write-back register starts at
the mid-cycle clk_mem edge and ends at the next clk_ctl edge, one clk_mem period later. With the SRAM clock pins
leading the tracker's clk_ctl registers by L, the budget for logic and wire is the following.

===========================  ==========
Term                         Value
===========================  ==========
clk_mem period               909 ps
SRAM access with 10% derate  -240 ps
clk_ctl setup uncertainty    -55 ps
setup                        -30 ps
clock lead L                 +L
logic and wire               584 ps + L
===========================  ==========

With the trees built level and the full 100 ps of adverse skew (L = -100 ps) only 484 ps would remain. The tracker
SRAM clock pins are therefore built 50 to 100 ps ahead of the tracker's clk_ctl registers, inside the 100 ps skew
limit, which gives 634 to 684 ps. The logic and wire are designed to 560 ps, which keeps 74 ps for tree variation at
the smallest lead. The lead also removes hold delay from the SRAM inputs, because the SRAMs capture before the
registers that feed them change. The lead costs the address path from the clk_ctl registers to the mid-cycle read up
to 100 ps of its 909 ps, which is short because it is only a mux. The skew script checks the sign and size of the
lead.

9.4 Clock trees
---------------

Clock trees are built to the following targets at the slow corner. Insertion is measured from the top's clk_mem pin.

+--------------------------------------+--------------------------------------+--------------------------------------+
| Target                               | Value                                | Reason                               |
+======================================+======================================+======================================+
| skew within a partition              | at most 80 ps                        | gearbox and port registers of one    |
|                                      |                                      | partition                            |
+--------------------------------------+--------------------------------------+--------------------------------------+
| skew across levels and between       | at most 100 ps                       | crossing budgets of section 9.2      |
| clk_mem and a divided clock at       |                                      |                                      |
| crossing flops                       |                                      |                                      |
+--------------------------------------+--------------------------------------+--------------------------------------+
| clk_mem insertion at partition flops | 595 ps                               | the controllers launch at that       |
|                                      |                                      | insertion                            |
+--------------------------------------+--------------------------------------+--------------------------------------+
| insertion at every port register     | 595 ps, within 580 to 610 ps         | port budgets of section 9.1          |
+--------------------------------------+--------------------------------------+--------------------------------------+
| divided clock insertion              | at most 714 ps and within 100 ps of  | 714 ps built exactly would leave 119 |
|                                      | clk_mem at crossing flops, so 495 to | ps at crossings                      |
|                                      | 695 ps                               |                                      |
+--------------------------------------+--------------------------------------+--------------------------------------+
| tracker SRAM clock lead              | 50 to 100 ps ahead of the tracker's  | tracker loop of section 9.3          |
|                                      | clk_ctl registers                    |                                      |
+--------------------------------------+--------------------------------------+--------------------------------------+

==============================
10 Power, IR drop and cell mix
==============================

Each SRAM is counted at 3 mW for power and IR drop, 42 mW for the 14 macros. The static IR drop is at most 3% per
rail in total. Because the drops of the two levels add, the limit is shared as 1.0% (6.3 mV at 0.63 V) inside a
partition and 2.0% (12.6 mV) at the top. SLVT cells are at most 28% of all cells.

============
11 Testbench
============

The self-checking testbench drives the top level and checks the host-visible behaviour of section 2.5 against a
reference model. It models far memory as the far port sees it, so far writes update the model. Its controller model
is the following.

+--------------------+-----------------------------------------------------------------------------------------------+
| Property           | Model                                                                                         |
+====================+===============================================================================================+
| storage            | data and metadata word per DRAM line address, applied in command order                        |
+--------------------+-----------------------------------------------------------------------------------------------+
| never-written line | data 0, metadata 0 (all metadata cleared, as after the system's power-up clearing)            |
+--------------------+-----------------------------------------------------------------------------------------------+
| read latency       | 24 clk_mem cycles from the read command beat, plus a random 0 to 8 cycles, so reads return    |
|                    | out of order                                                                                  |
+--------------------+-----------------------------------------------------------------------------------------------+
| up beats           | the two beats of a response on consecutive cycles, sent only while two up credits are held    |
+--------------------+-----------------------------------------------------------------------------------------------+
| down credits       | one credit returned 4 clk_mem cycles after each beat is taken                                 |
+--------------------+-----------------------------------------------------------------------------------------------+
| reset              | shares rst_mem_n with the block                                                               |
+--------------------+-----------------------------------------------------------------------------------------------+

The workload run drives one request per clk_ctl cycle over a working set of at most 512 resident sectors, so that no
eviction occurs after warm-up, and reports the figures of section 1. The runs and the design-review findings they
cover are listed in the Fatimar-DCE design review record.

========================
12 Murphi model findings
========================

Two Murphi models check the protocol before the tracker RTL. The message model exchanges the messages between host
port, tracker, pending table, partitions, fetch engine, controller and far memory, and treats a message that a state
does not expect as an error. The pipeline model steps the lookup pipeline cycle by cycle with its tables and only the
stalls and bypasses of section 3. Both run at the smallest size at which requests collide, including two sectors in
one DRAM slot, and check ownership, data, order and deadlock. ``make model`` runs them. Their results, the decisions
made in writing them and what each leaves out are not yet recorded.
