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
pending table, fetch engine, channel router, clock and reset unit and one ring node, 49,700 cells after synthesis (run
R038) with its 14 SRAMs. It instantiates four copies of the hardened partition ``dce_channel`` (``u_channel0`` to
``u_channel3``), one for each DDR5-8800 subchannel, of about 26,000 cells each. ``LINE_STAGES``, the number of
line-staging entries in each partition, is 2. One and three are accepted, but two are needed for the stated
throughput.

The top level contains the following units.

+--------------------+---------------------------+-------------------------------------------------------------------+
| Unit               | Clock                     | Contents                                                          |
+====================+===========================+===================================================================+
| dce_clock_reset    | clk_mem                   | dividers, test clock muxes, reset synchronizers and distribution, |
|                    |                           | phase registers, far id generation                                |
+--------------------+---------------------------+-------------------------------------------------------------------+
| dce_host_port      | clk_ctl                   | request register with skid and retained registers, last stage of  |
|                    |                           | the response chain, response register with skid register,         |
|                    |                           | phase_ctl output register                                         |
+--------------------+---------------------------+-------------------------------------------------------------------+
| dce_tracker        | clk_ctl, clk_mem          | lookup pipeline, compare, mask merge, replacement, bypass, 12     |
|                    |                           | SRAMs double-pumped on clk_mem, mid-cycle and write-back          |
|                    |                           | registers on clk_mem, eviction groups                             |
+--------------------+---------------------------+-------------------------------------------------------------------+
| dce_pending_table  | clk_ctl                   | 64-entry line table with location match and stall                 |
+--------------------+---------------------------+-------------------------------------------------------------------+
| dce_fetch_engine   | clk_ctl, clk_far          | far request and response registers, fill buffer (2 SRAMs),        |
|                    |                           | eviction sequencing, phase_far output register                    |
+--------------------+---------------------------+-------------------------------------------------------------------+
| dce_channel_router | clk_ctl                   | request queue entry, output register on the request bus east,     |
|                    |                           | response chain stages beside partitions 2 and 1                   |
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
| dce_line_out     | clk_ctl          | 32-entry completion queue, response arbitration, line response register      |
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
|                          |              | channels, reads and writes in any mix on lines written whole during      |
|                          |              | warm-up                                                                  |
+--------------------------+--------------+--------------------------------------------------------------------------+
| channel_lines_per_kcycle | at least 990 | lines through one controller link per 1,000 clk_ctl cycles, whole stream |
|                          |              | on that channel, reads and writes in any mix on lines written whole      |
|                          |              | during warm-up                                                           |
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

The tracker holds 256 sets of four ways. A way holds the sector's 32-bit tag word and its 256-bit byte-valid mask
in two 128-bit words. A tracked sector is dirty. Its valid bytes are in DRAM and nowhere else, so the tracker mask is
the only record of which of its bytes are valid. The tag word holds the following fields.

=======  ===============  ===========================================================================
Bits     Field            Use
=======  ===============  ===========================================================================
[23:0]   tag              addr[39:16] of the sector
[24]     valid            way in use
[28:25]  merge pending    one bit per line, set while a merge of that line is in flight
[30:29]  age              replacement age, 0 for the way used last, saturating at 3
[31]     0
=======  ===============  ===========================================================================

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

After a reset that clears the tracker (rst_mem_n or rst_ctl_n), the dirty lines read as misses and are fetched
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
| read     | miss                        | DRAM read, and on a tag hit with valid set the DRAM line is returned.     |
|          |                             | Otherwise the line is fetched and returned to the host, and written to    |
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
they read the lookup's set at the clk_mem edge that starts the cycle and write the previous lookup's result, held in
the write-back register, at the clk_mem edge in mid-cycle. The phase register mem_phase_ctl, high in the first
clk_mem cycle of each clk_ctl cycle, steers their address and write-enable muxes and enables the clock gates of the
mid-cycle registers. The stages of a host request without contention are the following. Edge n is the rising
clk_ctl edge that ends cycle n - 1, and edge 1 is the one at which the host port accepts the request.

+---------+-----------------------------------------------------------------------------------------------------------+
| Time    | Action                                                                                                    |
+=========+===========================================================================================================+
| edge 1  | The request is loaded into the host request register. A skid register behind it holds a second request,   |
|         | so host_req_ready comes from a register. At the same edge the SRAMs read the request's set, which the     |
|         | host port formed from host_req_addr in the cycle before.                                                  |
+---------+-----------------------------------------------------------------------------------------------------------+
| cycle 1 | First half: SRAM access, write-back bypass, four-way compare, same-slot check, line summaries, victim     |
|         | choice, mask merge and the new tag words. The operation select, the pending-table match and the           |
|         | eviction-line match run in parallel from registers.                                                       |
|         |                                                                                                           |
|         | Mid-cycle clk_mem edge: the mid-cycle registers take the results of the first half. The SRAMs write the   |
|         | previous lookup's result.                                                                                 |
|         |                                                                                                           |
|         | Second half: the stall decision (host_take) from the mid-cycle registers, the request to the router's     |
|         | queue entry, the inputs of the allocation and write-back registers, and the address of the next read.     |
+---------+-----------------------------------------------------------------------------------------------------------+
| edge 2  | The write-back register, the router's queue entry and the tracker's allocation register are loaded, and   |
|         | for a write a free eviction group takes the victim's sector and masks from the mid-cycle registers. The   |
|         | request leaves the host request register whether or not it stalled, and a stalled request is kept in the  |
|         | retained register. The SRAMs read the set of the next lookup.                                             |
+---------+-----------------------------------------------------------------------------------------------------------+
| cycle 2 | The SRAMs write the write-back register at the mid-cycle clk_mem edge. A lookup of the same set in this   |
|         | cycle has read the SRAMs before that write and takes the result through the bypass of section 3.2.        |
+---------+-----------------------------------------------------------------------------------------------------------+
| edge 3  | The router output register, at the west end of the request bus, is loaded. The pending table loads the    |
|         | allocation, and the eviction group sets its busy lines.                                                   |
+---------+-----------------------------------------------------------------------------------------------------------+
| edge 4  | The partition's line request register is loaded. The gearbox reads it directly while the staging entries  |
|         | are empty.                                                                                                |
+---------+-----------------------------------------------------------------------------------------------------------+
| cycle 4 | Beat 0 is launched on the controller pins at the mid-cycle clk_mem edge and beat 1 at edge 5.             |
+---------+-----------------------------------------------------------------------------------------------------------+

A write's last beat or a read's command beat is therefore on the controller pins at most 4 clk_ctl cycles after
the host port accepted the request, when no stall and no queue lies in its way. The limit is 6 clk_ctl cycles (12
clk_mem cycles). The testbench checks it for a write miss, a write hit, a read hit and a read miss, and its order run
measured at most 9 clk_mem cycles from the host handshake to the command seen at the controller.

The read at the edge that starts a cycle must already be that cycle's operation, which the select of section 3.2
makes only during the cycle. The operation's address is therefore formed in the cycle before from registers and the
host port's next request: the merge completion stage register, the fill operation register with its fill-buffer
read grant, and the host port's lookup_next_valid and lookup_next_address. The host port gives the
retained request if the current lookup stalls, and otherwise the next value of the host request register, so the
host take enters only at the last select. The tracker registers that address as the operation address at the edge
that starts the cycle, and the SRAMs read its set at the same edge. The compare and the request to the router thus
start from a register. The read enable is formed the same way, because the SRAM model makes its output unknown after
an edge without enable. The assertions a_read_is_operation and a_operation_address check in every testbench run
that the read at the start of a cycle is that cycle's operation and that the operation address equals the selected
source's.

The mid-cycle registers hold what the second half of the lookup needs from the read. They are on clk_mem behind a
clock gate enabled by mem_phase_ctl, so they load at the mid-cycle edge only, and they are the following.

================  ======  ===============================================================================
Register          Bits    Content
================  ======  ===============================================================================
mid_hit           1       the sector hits a way
mid_line_full     1       the hit way has all 64 mask bits of the line set
mid_slot_owned    1       a tracked sector holds the line's DRAM slot
mid_victim_ready  1       a victim way can be taken, with eviction resources for its lines
mid_victim_lines  4       the victim's lines with a valid byte
mid_target_way    2       the way that the write-back register writes, the hit way or the victim
mid_target_mask   256     the sector's new byte-valid mask
mid_tag_next      4 x 32  the set's four new tag words
mid_victim_tag    24      the victim's sector tag, for the eviction group
mid_victim_mask   256     the victim's byte-valid mask, for the eviction group
================  ======  ===============================================================================

The write-back register is on clk_mem behind a clock gate enabled by !mem_phase_ctl, so it loads at the edge that
ends the cycle, like a clk_ctl register, and the SRAMs' write-side inputs come from clk_mem registers only. The
eviction groups' sector and mask registers are clk_ctl registers that load from the mid-cycle registers.

3.2 Arbitration and bypasses
----------------------------

Three sources compete for the lookup, in the following order.

==========================  =========================================================================================
Source                      Condition
==========================  =========================================================================================
merge completion            registered in a one-entry stage register, then in the one-entry completion register,
                            and taken without condition from there, so both always empty in the next cycle; it
                            needs no queue entry
fill operation              a fetched line to be merged or filled, whose fill-buffer line was read in the previous
                            cycle, taken when the queue entry is free or leaves in this cycle, or when the fetch
                            returned an error
host request                taken when none of the stalls of section 3.3 applies
==========================  =========================================================================================

The bypasses are the following, and no others exist.

+---------------------+----------------------------------------------------------------------------------------------+
| Bypass              | Rule                                                                                         |
+=====================+==============================================================================================+
| write-back register | A lookup whose set equals the set in the write-back register takes that register's tag words |
|                     | in place of the SRAM data, and its mask for the way it names. One entry is enough, because   |
|                     | the register holds the previous lookup only and the SRAMs write it in mid-cycle, before the  |
|                     | following read.                                                                              |
+---------------------+----------------------------------------------------------------------------------------------+
| pending allocation  | The allocation held in the tracker's allocation register counts as loaded into the pending   |
|                     | table, as described below.                                                                   |
+---------------------+----------------------------------------------------------------------------------------------+
| queue entry         | The router's queue entry counts as free in the cycle in which it moves to the output         |
|                     | register.                                                                                    |
+---------------------+----------------------------------------------------------------------------------------------+
| staging entries     | The gearbox reads the line request register directly while the staging entries are empty.    |
+---------------------+----------------------------------------------------------------------------------------------+
| merged write-back   | In a partition, a merged line waiting for DRAM goes ahead of new line requests.              |
+---------------------+----------------------------------------------------------------------------------------------+

The write-back bypass is decided one cycle ahead, from the write-back register's inputs and the next operation's
address, and held in the bypass registers, so that the first half of the lookup starts from registers rather than
from a set compare that fans out to every tag and mask mux. The assertion a_bypass_registered checks in every
testbench run that they equal the compare of the write-back register with the operation's set.

The pending table and the eviction groups take a lookup's allocation one cycle late, because the stall decision is
formed from the mid-cycle registers, and the second half of the cycle has no room after it for the table's entry
decode and state update. The tracker registers the allocation at the end of the lookup cycle, and the table loads it
at the end of the next cycle. That next lookup must see the table as if the load were already done, so every
consumer in that cycle is given the registered allocation as follows.

+-------------------------------+-----------------------------------------------------------------------------------+
| Consumer in the next cycle    | What it sees                                                                      |
+===============================+===================================================================================+
| free entries (any_free,       | the allocated entries are removed from the free vector, so the next lookup picks  |
| any_index, quarter_free,      | other entries and the no-entry and no-eviction-resources stalls count them as     |
| quarter_index)                | used                                                                              |
+-------------------------------+-----------------------------------------------------------------------------------+
| location match (match_hit)    | a registered read or merge allocation is compared on addr[17:6] beside the        |
|                               | entries, so a request to the same location stalls as before                       |
+-------------------------------+-----------------------------------------------------------------------------------+
| eviction lines, group busy    | the registered eviction lines are ORed into their group's lines, so the           |
| and group choice              | eviction-line match, the group choice and the group registers' load enable treat  |
|                               | the group as busy                                                                 |
+-------------------------------+-----------------------------------------------------------------------------------+
| fill port, respond port,      | nothing is needed, because an entry that is being loaded is free and none of      |
| shared read port              | these selects a free entry                                                        |
+-------------------------------+-----------------------------------------------------------------------------------+
| far read list                 | a merge's far read can be chosen one cycle later than before                      |
+-------------------------------+-----------------------------------------------------------------------------------+
| occupancy (ring status)       | the entry is counted one cycle later                                              |
+-------------------------------+-----------------------------------------------------------------------------------+

A finished lookup of a fill operation or merge completion moves its entry to DRAM_WRITE at the end of its own cycle,
because its enable is known early. Whether the entry is freed instead depends on the tag compare, so that release is
registered as well and the entry goes free one cycle later. The entry then holds its location match one cycle
longer, which delays a stalled request by a cycle but changes no order.

A host request looked up in the cycle after an evicting lookup also finds the router's queue entry held, because
that entry sends the eviction reads before its own request. The request therefore stalls in that cycle whatever the
eviction-line match gives, and the forwarded eviction lines decide only the group choice and the group registers'
load enable there.

A line request reaches the router's queue entry one cycle before its pending entry is loaded. This is safe because
nothing names the entry in between. The first event that does is the partition's response, which needs the router
output register, the partition's line request register and a controller round trip, and a merge's far read starts
from the table itself. Host requests in that cycle see the allocation through the forwarding above.

3.3 Stalls
----------

A lookup starts only when every resource its result can need is free, so a lookup never waits once it has started.
A host request stalls in the host port in the following cases.

+----------------+----------------------------------------------------------------------------+----------------------+
| Stall          | Condition                                                                  | Released when        |
+================+============================================================================+======================+
| location match | addr[17:6] equals that of a pending read, merge or fill entry              | that entry retires   |
+----------------+----------------------------------------------------------------------------+----------------------+
| eviction line  | addr[35:6] equals a line of an eviction whose far write has not been       | far memory accepts   |
|                | accepted                                                                   | that line's write    |
+----------------+----------------------------------------------------------------------------+----------------------+
| no queue entry | the router's queue entry is held and does not leave in this cycle          | the entry moves on   |
+----------------+----------------------------------------------------------------------------+----------------------+
| no entry       | a read other than a hit on a whole line finds no free pending entry        | an entry frees       |
+----------------+----------------------------------------------------------------------------+----------------------+
| no victim      | a write miss finds no way that can be chosen, because the way sharing the  | the merge completes  |
|                | slot, or every valid way of a full set, has a merge in flight              |                      |
+----------------+----------------------------------------------------------------------------+----------------------+
| no eviction    | a write miss that must evict finds both eviction groups busy, or no free   | a group's far writes |
| resources      | pending entry in the table quarter of one of the victim's lines            | are accepted, or an  |
|                |                                                                            | entry frees          |
+----------------+----------------------------------------------------------------------------+----------------------+
| sweep          | the tracker is clearing its sets after a reset                             | the sweep ends       |
+----------------+----------------------------------------------------------------------------+----------------------+

The location match compares 12 bits of the DRAM location only. A request to another location that shares those bits
waits as well. This costs time but never order, and it cannot deadlock, because every pending entry retires without
the host request path. An eviction line is matched on its whole DRAM location against its eviction group, which
holds the victim's sector, its four line masks and the four entries until the far writes are accepted. Eviction
line c always takes its entry from quarter c of the pending table.

A way whose merge-pending bits are not all clear is never chosen as a victim. A sector that holds the same DRAM
slots as the request is evicted first. Otherwise a free way is taken, and else the oldest way by age.

The following rule keeps the lookup free of deadlock. A host request or fill operation is looked up only when the
queue entry is free or leaves in that cycle. Merge completions take the lookup first and need no queue entry. The
other internal responses only change pending-table state. A fill operation waits for the queue entry without
holding anything that a response needs, and every read that may need a fill reserves its pending entry at lookup.
Without this rule a full queue could wait on the partitions, the partitions on the response chain, and the
response chain on the lookup.

3.4 Order
---------

Host requests are looked up in the order in which the host port accepted them. A stalled request is looked up
again from the retained register before any later request. The router sends an eviction's line reads ahead of the
write that caused the eviction. It has one queue entry, so line requests leave it in lookup order. The subchannel controller must keep the order of accesses to one address,
and far memory must keep the order of requests to one address. The fetch engine issues far requests in the order it
accepts them.

A merge completion is sent only after the merged line has taken both beat credits, so a write that was stalled on the
same location reaches the controller after the merged line.

===========
4 Partition
===========

The partition turns 512-bit line requests at clk_ctl into 256-bit beats at clk_mem and back. Its operations and
their responses are listed in the Fatimar-DCE interface specification, section 3.

The down gearbox issues at most one request per clk_ctl cycle. It decides at the mid-cycle clk_mem edge, and a
merged line waiting for write-back goes ahead of new requests. A request is issued only when it holds the
resources of the following table.

==========  ==============================================================================================
Operation   Needs
==========  ==============================================================================================
read        one down credit and a free read slot (32 slots)
write       both down credits, reserved before beat 0, and room in the 32-entry completion queue
fill        as a write
merge       one down credit, a free read slot and a free merge entry (LINE_STAGES entries)
eviction    one down credit, a free read slot and a free merge entry
==========  ==============================================================================================

Beat 0 of a request accepted at a clk_ctl edge is on mc_dn_valid one clk_mem cycle later, and beat 1 follows in the
next cycle. A read takes a free slot and frees it when its line is consumed. The controller id is
{generation, slot}, and writes carry slot 0. HOST_WRITE and FILL_DONE enter the completion queue once both beats
have taken their credits, and a merge's MERGE_DONE is sent once the merged write has done so.

A returned line reaches line_rsp_valid at the first clk_ctl edge that is at least 4 clk_mem edges after the
controller launched up beat 0. Every time a line leaves the up buffer (answered, moved into a merge entry or
dropped), the partition pulses mc_up_credit on two consecutive clk_mem cycles. The line response register is
loaded in the following order of priority.

============================  =================================================================================
Source                        Rule
============================  =================================================================================
merge entry                   MERGE_DONE and EVICT_DATA, so merge entries drain
returned line                 HOST_READ, READ_FREE and FETCH, so a returned line never waits for completions and
                              a stream of writes cannot starve reads
completion queue              HOST_WRITE and FILL_DONE, oldest first
============================  =================================================================================

A merge entry answers once for each MERGE or EVICT, and the LINE_STAGES entries are held for at least the DRAM read
time, so returned lines wait for them only briefly. The completion queue holds the completions that wait while lines
return. After a run of reads, each line still in flight takes a response cycle from the writes that follow, so the
queue grows by one completion for each of those lines and keeps that depth until the next run of reads drains it.
Reads are issued at most one per clk_ctl cycle, so the lines in flight are bounded by the read time in clk_ctl cycles
(up to 16 for the controller of section 11, with the up gearbox after it), and at the top the response chain's
holds add to it. In the workload run of section 11, a scratch copy of the RTL that reports the queue's depth filled
at most 16 of the 32 entries in one partition, and at most 10 in the other bench runs. A full queue stops the write
at the head of the request queue and, because the request queue issues in order, the reads behind it, and the
completions then drain.

A MERGE whose DRAM read fails still writes the merged line back and responds with error set. A READ_MISS whose DRAM
read fails gives READ_FREE with error set on a hit (tag matches and valid is set), and FETCH without error
otherwise. FETCH and the completions carry a zero line, and the reserved operations 6 and 7 act as READ_HIT.

The gearbox phase flag is high in the first clk_mem cycle of every clk_ctl cycle. The down gearbox selects 352 bits
(beat and mask) with it. It keeps 8 copies for these bits at no more than 44 loads each and one copy for control,
and the up gearbox keeps one copy. Wide registers are loaded through 49 clock gates, whose test enable is scan_en.

A response from the controller is dropped when its generation bit differs from the current one, when it was in the
up buffer as the generation flipped, or when its slot has no read outstanding. Its up credits are returned in every
case. The generation bit is flipped by the ctl reset, synchronized into clk_mem and taken at a mid-cycle edge, and
it is cleared by the mem reset.

======================
5 Far memory and fills
======================

The fill buffer holds 64 lines, one for each pending entry. A read that may need a fill and each eviction line
reserve an entry and its fill line at lookup. A read miss first reads DRAM, and its entry is freed if the line's tag
matches and valid is set. A read of a tracked line with clear mask bits fetches at once. The entry retires when the
fill, the merge or the far write is done. Far writes are posted. A far write is done when far memory accepts it,
because the far port returns no response to a write.

The far id is ``{generation[1:0], entry[5:0]}``. The generation is cleared by rst_mem_n and advances at every
assertion of rst_ctl_n or rst_far_n, the resets that abandon far transfers without clearing the far memory behind
them. An assertion counts only when its domain was out of reset. far_rsp_ready is low only during the far reset, so
every response is accepted. A response whose generation differs from the current one, or whose entry is not waiting
for a far read, is dropped. This is correct as long as far memory answers every read before the block's third such
reset after the request. Because rst_mem_n returns the generation to 0, the system must also assert rst_mem_n only
when far memory has no read outstanding from the block, or reset far memory with it.

Far writes carry the generation too. The far reset alone clears the far request register, so a request offered when
rst_ctl_n asserts, or loaded into the register at the first clk_ctl edge after the assertion when that edge is a
rising clk_far edge, is still offered after the reset with the old generation. The response to such a far read is
dropped. Far memory may take such a write once a new eviction holds the same entry. An acceptance counts as done
only when its id carries the current generation, so that write updates far memory but retires no entry and releases
no eviction line. Far memory must take such a write before the block's third reset of clk_ctl after it was offered.

A far read that returns an error completes the host read with error set. No merge or fill follows, and the entry
retires. For a merge, a lookup without a request then clears the line's merge-pending bit.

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

A phase flag marks the first clk_mem cycle of every divided-clock cycle. The clock and reset unit drives each flag
that is registered again on its way one clk_mem cycle early, and the tracker uses mem_phase_ctl as it is. The flags
are the following.

+---------------------+-----------------------------------------+----------------------------------------------------+
| Flag                | High in the first clk_mem cycle of each | Where                                              |
+=====================+=========================================+====================================================+
| gearbox phase_flag  | clk_ctl cycle                           | every copy in both gearboxes of every partition,   |
|                     |                                         | one stage behind mem_phase at the partition        |
|                     |                                         | boundary                                           |
+---------------------+-----------------------------------------+----------------------------------------------------+
| tracker SRAM select | clk_ctl cycle                           | at the tracker's SRAM address and write-enable     |
|                     |                                         | muxes, and at the enables of its mid-cycle and     |
|                     |                                         | write-back clock gates                             |
+---------------------+-----------------------------------------+----------------------------------------------------+
| phase_ctl           | clk_ctl cycle                           | at the output pin, registered in the host port     |
+---------------------+-----------------------------------------+----------------------------------------------------+
| phase_far           | clk_far cycle                           | at the output pin, registered in the fetch engine  |
+---------------------+-----------------------------------------+----------------------------------------------------+

The phase simulation checks that both dividers, every gearbox flag and both phase outputs start in this phase after
every reset, and that a divided-clock register takes the clk_mem value from before a shared edge.

The divided clocks come from registers on clk_mem. In zero-delay simulation of the netlist, and of RTL read by
Yosys, a divided-clock register can therefore take the new value of a clk_mem register that changes on the same
edge, while the RTL divider, written with a blocking assignment, gives the old value. Every clk_mem register read by
clk_ctl or clk_far logic is therefore changed only at the mid-cycle clk_mem edges, using the phase flag as its
enable. This covers the up buffer's line count and the controller id generation in the partition, far_gen in the
clock and reset unit, and the tracker's mid-cycle registers. Paths from clk_ctl to clk_mem need no such care.

The tracker SRAMs change their outputs twice in a clk_ctl cycle. The read at the edge that starts the cycle gives
the lookup's words, and after the write in mid-cycle the SRAM model gives the old word of the written set, or an
unknown word where nothing is written. No clk_ctl register takes anything that depends on the SRAM outputs. The
mid-cycle registers take what the lookup needs from the read at the mid-cycle edge, and clk_ctl logic uses only
their outputs. In silicon they hold across the write because the
SRAM outputs change only after the SRAM's clock-to-output delay, as budgeted in section 9.3. In zero-delay
simulation the SRAM model updates rd_out with a nonblocking assignment, and the gated clk_mem edge of these
registers passes the clock gate within the same time step, so they sample the old value, in the RTL and in the
netlist alike. The clk_ctl registers never sample rd_out, so at the edge that starts a cycle it does not matter to
them whether a simulator updates the SRAM outputs or the divided clock first.

There are two modes. In ``func`` the clocks run as above. In ``shift`` (scan_mode and scan_en high) the clock muxes
replace clk_ctl and clk_far by clk_mem, which the tester drives at 100 MHz, and clk_ring also runs at 100 MHz. The
top has 25 scan chains. Partition N takes scan_in[5N+4:5N], and scan_in[24:20] feed the top's own five chains.
scan_out is tied low in the RTL and connected by scan insertion. No chain mixes clk_ring registers with
clk_mem-derived ones, so no lockup latch is needed between those groups.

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

Each reset asserted alone is released at the fourth edge of its own clock after its pin rises. rst_mem_n also stops
the dividers, so it asserts the ctl and far resets asynchronously as well. Their synchronizers release them a fixed
number of divided-clock edges after the dividers restart, so the registers of those domains see clock edges while
still in reset. The release after rst_mem_n is the following, counted in clk_mem edges after the pin rises.

=====  ===================================================================
Edge   Event
=====  ===================================================================
4      mem_rst_n released
5      first rising edge of clk_ctl and clk_far, phase counting starts
11     ctl_rst_n released (fourth clk_ctl edge)
17     far_rst_n released (fourth clk_far edge)
=====  ===================================================================

The subchannel controllers are reset by the same rst_mem_n, which keeps the link credits consistent at both ends.
The phase outputs are high while the mem reset is asserted, as given in the Fatimar-DCE interface specification,
section 9.

After every release of rst_mem_n or rst_ctl_n, the tracker writes all 256 sets to invalid in 256 clk_ctl cycles with
host_req_ready low, so no SRAM content from before the reset or from power-up is used. host_req_ready rises at the
256th clk_ctl edge after the ctl reset is released. Any reset can be asserted alone in any cycle, during the sweep
too. A mem or ctl reset during the sweep starts it again after its release.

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
|            |                                                   | 2.3. A DRAM write already issued reaches DRAM     |
|            |                                                   | with both beats and no completion, and lines not  |
|            |                                                   | yet issued are dropped. The controller id         |
|            |                                                   | generation flips, so reads and merges in flight   |
|            |                                                   | are dropped with their up credits returned. The   |
|            |                                                   | far generation advances, so late far responses    |
|            |                                                   | are dropped. A far request already in the far     |
|            |                                                   | request register, or loaded into it at the first  |
|            |                                                   | clk_ctl edge after the assertion when that edge   |
|            |                                                   | is a rising clk_far edge, is still offered with   |
|            |                                                   | the old generation, because the far reset alone   |
|            |                                                   | clears that register. An eviction write accepted  |
|            |                                                   | after the reset updates far memory, but its       |
|            |                                                   | acceptance retires no entry of the new traffic.   |
+------------+---------------------------------------------------+---------------------------------------------------+
| rst_far_n  | far request and response registers                | The fetch engine sees the reset as a change of    |
|            |                                                   | the far generation. A fetch whose far read had    |
|            |                                                   | reached the far request register, accepted or     |
|            |                                                   | not, completes to the host with error set and     |
|            |                                                   | retires its entry. An                             |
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

Each reset is asserted asynchronously and released a fixed number of edges after its pin, whatever its asserted
time, so the release logic needs no minimum of its own. The minimum asserted times are the following. They are the
lengths that the testbench applies in its reset_min run, alone and all together and in each clk_mem cycle of a
clk_far cycle, and rst_mem_n must also meet the controllers' own reset requirement.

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

Two generation counters keep the responses of abandoned requests, and the acceptance of an abandoned far write, from
being taken for new ones. The far generation is described in section 5. The controller id carries one generation bit
per partition, kept in clk_mem, cleared by rst_mem_n and flipped at every assertion of rst_ctl_n. An assertion
counts only when its domain was out of reset. A slot can be reused with the same generation only after a second ctl
reset and the sweep that follows it. A controller must therefore answer every read before the end of the tracker
sweep that follows the partition's second assertion of rst_ctl_n after the read. An answer within 256 clk_ctl cycles
(512 clk_mem cycles) always meets this, because that sweep alone lasts that long.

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

The outline was fixed from the synthesized area at RTL freeze, at 133.65 x 68.04 um. The flow keeps it when the
RTL changes, so a later change moves the utilization instead. The 32-entry completion queue brought the cells to
53.9% of the core at the floorplan. The datapath is bit-sliced in columns. Beat bit j on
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
between neighbours and between a partition and the die edge. Its width follows as 4 x 133.7 + 5 x 12 = 594 um. The
host port logic is at the west edge. The fetch engine and the fill buffer are in the north-west corner with the far
port pins on the west half of the north edge, because fills return to the host and merges start there. The 12 tracker
SRAMs stand in one row north of the band above the partitions, east of the fill buffer, flipped in pairs so that
their pins face shared channels with the compare and merge logic. The row is ordered by mask word: word 0 of ways 0
to 3 in two pairs, the four tags in two pairs, then word 1 of ways 0 to 3. Each bit of the hit and victim masks
selects among the four ways of one word, and the write-back word returns to the same four macros, so only the way
selects from the tag compare cross the row. Ordered by way, the selects took their bits from both ends of the row:
a five-iteration global route of the placed top overflowed by 8,797 (run R023), against 2,650 ordered by word (run
R024). Spreading the pairs over the die's width, 24 um apart, raised it again to 7,822 (run R025). The clock and reset unit is at the centre above
the gap between partitions 1 and 2, where clk_mem enters. The top routes on M1 to M7, with M7 straps over the
partitions joining their M6 supply pins.

The height of about 248 um is the sum of the following, and the outline is fixed from placed results at RTL freeze.

============================================  ===========
Part                                          Height (um)
============================================  ===========
south gap and partition row                   12 + 68
band between the partitions and the SRAM row  70
tracker SRAM row and north channel            84 + 12
total                                         246
============================================  ===========

Over the partitions only the top's M7, which is vertical, is free, so all east-west traffic runs in the band. The
router therefore sends one request bus east (626 bits) and chains the responses west (595 bits), instead of four
buses converging on one arbiter. Partition 3 drives the stage beside partition 2, the stages beside partitions 2 and
1 alternate between their own partition and the chain, and the host port takes partition 0 and the chain in turn. The band's
horizontal tracks are 25.9 per um on M2, 20.8 on M4 and 15.6 on M6. Global routing keeps 55%, 80% and 85% of them,
about 44 usable tracks per um, so a 70 um band gives about 3,080 tracks and the two buses take 40% of them before
local wiring. A band of 24 um left the buses 115% of its tracks, and the first global route of the top overflowed by
131,841 on M2, M4 and M6. At 56 um, with the SRAM row ordered by mask word, a five-iteration global route still
overflowed by 2,905 (run R026), in one column where the tracker's logic fills the band below the row at the
placement density; at 70 um it overflowed by 307 (run R029). The SRAMs block only M1 to M4, so M6 over the SRAM row adds about 1,300 tracks.

The router's output registers stand at the west end of the request bus, beside its queue and the host port. Registers
midway along the bus would carry the request twice through the west half of the band, once from the queue to the
registers and once back to partitions 0 and 1, and that half already holds the host port, the pending table and the
fetch engine (the route maps of runs R040 and R044 show it dense to x = 260 um and nearly empty east of 300 um). The
bus does not need them for timing, since on run R046's placement every partition's request inputs have at least
805 ps of setup slack on clk_ctl.

The top's pins use the following share of their edges at one pin on every second track.

==============================================  =====  ========================  ==========  ========
Edge                                            Pins   Length                    Capacity    Use
==============================================  =====  ========================  ==========  ========
west, host port, phase_ctl, ring_in             1,155  248 um                    2,582 (M4)  45%
north, far port, phase_far                      1,145  278 um (west half)        2,895 (M5)  40%
south, controller link N                        676    134 um below partition N  1,392 (M5)  49%
south, middle channel, clocks, resets and scan  58     12 um                     125 (M5)    46%
east, ring_out                                  9      248 um                    2,582 (M4)  under 1%
==============================================  =====  ========================  ==========  ========

8.3 Cell counts
---------------

The top was planned at 16,000 cells and synthesizes to about 50,000 on the frozen RTL, most of them in the pending
table, the host port, the tracker and the router. Its plan is restated at 50,000 cells, and its sign-off limit is
twice that, 100,000 cells without the partitions. The partition plan stays at about 26,000 cells, which sizes the
outline of section 8.1.

The top's counts are from the flow's synthesis of the RTL of eec810a, which keeps each unit a module of its own through
mapping and reports the units before it flattens the netlist. ``make synth-LEVEL`` writes that report, and
``python3 flow/unit_cells.py build/LEVEL/reports/synth_stat_units.txt`` generates the tables below from it. Cells
are standard cells, and the SRAMs and partition instances are counted apart. At the top the units together hold
49,680 cells. The 14 SRAMs, the four partitions and the two tie cells that synthesis adds after flattening bring
this to the 49,700 cells of the flat synthesis of run R038, which ``make synth-fatimar_dce`` on c0022f1 gives again.
The top's units are the following.

===========================  ======  ==========  ================
Unit                          Cells  Flip-flops  Macros or blocks
===========================  ======  ==========  ================
dce_pending_table            16,734       3,200
dce_host_port                10,107       2,942
dce_tracker                   8,850       1,934                12
dce_channel_router            8,700       2,325
dce_fetch_engine              4,890       1,225                 2
dce_ring_node                   305          61
dce_clock_reset                  94          33
fatimar_dce, own cells            0           0                 4
fatimar_dce, units together  49,680      11,720                18
===========================  ======  ==========  ================

The partition synthesizes to 28,557 cells, the 28,555 of its units below and two tie cells, with LINE_STAGES = 2, in
the flow's synthesis of the RTL that gave dce_line_out its 32-entry completion queue of 9-bit entries. Scan insertion,
placement and repair add to both levels (run R037 routed the partition at 32,239 cells, and R038 placed the top at
55,066). The partition's units are the following.

===========================  ======  ==========  ================
Unit                          Cells  Flip-flops  Macros or blocks
===========================  ======  ==========  ================
dce_fill_merge                8,846       1,252
dce_gearbox_up                8,235       3,206
dce_line_in                   4,694       1,881
dce_line_out                  4,024         899
dce_gearbox_down              2,450         344
dce_ring_node                   305          61
dce_channel, own cells            1           0
dce_channel, units together  28,555       7,643
===========================  ======  ==========  ================

A third staging entry (LINE_STAGES = 3) adds 1,290 flip-flops and 5,463 cells to the partition, mostly in
dce_fill_merge and dce_line_in, in the same synthesis of a scratch copy of the RTL of eec810a with that value.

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
1.8 ns. Each partition gates its controller outputs mc_dn_valid and mc_up_credit with mem_rst_n, and its
line_rsp_valid and line_req_ready with ctl_rst_n. The assertion of these resets is asynchronous, and their release
cannot change the gated outputs, whose registers the synchronous reset holds low (assertion a_gated_outputs_low for
the ctl reset). Paths from the resets through the mem-gated outputs are therefore bounded at 1.8 ns rather than
timed. Through the ctl-gated outputs, the ctl reset's register changes on a clock edge only at the release, so the
clocked path takes two cycles of its launching clock, clk_ctl, for setup (also where it ends on clk_mem registers and
SRAMs), with that assertion as its proof, and has no hold check; in one
cycle it held the reset's wire, a partition's reset arc and the fetch engine's response pick (2.08 ns on R046). The
reset's asynchronous assertion stays bounded at 1.8 ns from the reset ports. No multicycle or false path lies inside one clock without a proof or a testbench assertion, and every timing
exception has a written reason in the constraints.

9.3 Tracker loop
----------------

The lookup is split at the mid-cycle clk_mem edge. The first half starts with the SRAM read at the edge that starts
the clk_ctl cycle and runs through the SRAM access, bypass, four-way compare, line summaries, victim choice, mask
merge and new tag words into the mid-cycle registers, one clk_mem period later. The second half starts at the mid-cycle registers and ends one clk_mem period later, at the edge that
ends the clk_ctl cycle. It holds the stall decision, the request to the router's queue entry, the inputs of the
tracker's allocation and write-back registers and of the host port's retained_valid register, and the address of the
next read, which the SRAMs take at that edge. At the mid-cycle edge mem_phase_ctl selects the write-back register
at the SRAM inputs, and the write-back register, on clk_mem behind a gate enabled by !mem_phase_ctl, loads only at
the edge that ends the cycle. The timer would capture paths from clk_ctl and clk_far into both at the mid-cycle edge,
so a two-cycle exception moves that capture to the edge that ends the cycle, with hold at the launch edge. It rests
on the assertion a_phase_follows_ctl, which every testbench run checks. All other tracker paths are timed over one
clk_mem period or one clk_ctl period without an exception. The pending table's entry decode does not fit behind the decision,
so the table loads from the allocation register a cycle later (section 3.2).

The lookup was first built with the read in mid-cycle and all of its logic, about 700 ps after the SRAM access, in
the following clk_mem period. The top then missed setup on clk_ctl by 460 ps after its clock tree (run R029) and by
490 ps when routed (run R030).

With the SRAM clock pins leading the tracker's registers by L, the budgets for logic and wire are the following.

===========================  ==================  ==================  ======================
Term                         First half          Second half         Next read address
===========================  ==================  ==================  ======================
launch                       SRAM clock pin      mid-cycle register  mid-cycle register
capture                      mid-cycle register  clk_ctl register    SRAM address pin
clk_mem period               909 ps              909 ps              909 ps
SRAM access with 10% derate  -240 ps
setup uncertainty            -30 ps (clk_mem)    -55 ps (clk_ctl)    -30 ps (clk_mem)
setup                        -30 ps              -30 ps              -50 ps (SRAM)
clock skew                   +L                  -100 ps at most     -L
logic and wire               609 ps + L          724 ps              829 ps - L
===========================  ==================  ==================  ======================

With the trees built level and the full 100 ps of adverse skew (L = -100 ps) only 509 ps would remain for the first
half. The tracker SRAM clock pins are therefore built 50 to 100 ps ahead of the tracker's clk_ctl and mid-cycle
registers, inside the 100 ps skew limit. This gives the first half 659 to 709 ps. Its logic is designed to 550 ps,
the delay target that synthesis is given for the top, which leaves 109 to 159 ps for wire. The second half keeps the
724 ps of an ordinary crossing from clk_mem to clk_ctl (section 9.2), and a clock-gate enable among its endpoints,
such as that of the router's queue entry, also loses the gate's setup and its place early in the clk_ctl tree. The
lead costs the next read address up to 100 ps, which leaves it 729 to 779 ps from the mid-cycle registers through
the decision, the host port's last select and the tracker's address muxes to the SRAM pins. That path runs from the
tracker to the host port at the west edge and back to the SRAM row. Paths from clk_ctl registers into the first half
(the operation's tag and line, the free entries into the victim choice) and from the write-back register into the
bypass and the SRAMs' write-side inputs are timed over one clk_mem period as well, but carry no SRAM access. Paths
from clk_ctl logic to the SRAMs' read-side inputs have the whole clk_ctl cycle.

The mid-cycle registers capture at the edge at which the SRAMs write and change their outputs. Their hold margin is
the SRAM's clock-to-output delay with the early derate, 196 ps (218 ps typical), less the lead and 10 ps of hold
uncertainty, so at least 86 ps less the registers' own hold time. The lead removes hold delay from the SRAM inputs,
because the SRAMs capture before the registers that feed them change. The skew script checks the sign and size of
the lead against the tracker's clk_ctl, mid-cycle and write-back registers.

The host port's request register sits at the west edge, about 200 um from the tracker, and its clock-gate enables
have no time left after the stall decision. The register therefore moves on host_select, the tracker's choice of the
host request for the lookup, which depends on registers only. The port keeps the request that it handed over in its
retained register, and the take decides only whether retained_valid stays set and whether the next read takes the
retained set or the head's. The take thus ends at one register and one select, and the request is looked up again
from the retained register when it stalled. The address under lookup is a register of its own in the host port,
loaded with lookup_next_address, so that the pending-table and eviction-group matches, which decide the stall,
start from a register rather than behind the retained_valid select. The assertion a_current_address checks in
every testbench run that it equals the retained or head address that it stands for.

9.4 Clock trees
---------------

Clock trees are built to the following targets at the slow corner. Insertion is measured from the top's clk_mem pin,
without derates.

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
| divided clock insertion              | at most 714 ps and within 100 ps of  | the requirements' 714 ps, built      |
|                                      | clk_mem at crossing flops, so 495 to | exactly, would leave 119 ps of skew  |
|                                      | 695 ps                               | at crossings against their 100 ps    |
|                                      |                                      | limit, so it is read as a bound      |
+--------------------------------------+--------------------------------------+--------------------------------------+
| tracker SRAM clock lead              | 50 to 100 ps ahead of the tracker's  | tracker loop of section 9.3          |
|                                      | clk_ctl and mid-cycle registers      |                                      |
+--------------------------------------+--------------------------------------+--------------------------------------+

In timing, the constraints add 5% OCV to the clock paths that the two ends of a path do not share. The clocks part at
the clk_mem entry buffer, about 55 ps after the pin (run R040), so at the slow corner OCV costs a crossing between
registers at 595 and 650 ps about 55 to 60 ps beyond the skew. The budgets of sections 9.1 and 9.2 do not deduct it.

The insertion is shared between the levels as follows. The partition's tree takes each clock from its pin to its
registers, and the top delivers each partition clock pin that much ahead of 595 ps, so that the partition's clk_mem
and clk_ctl registers both arrive at 595 ps. The partition's share is the mean over its registers in its own timing
views, which are written with an ideal drive at its clock pins (section 9.5).

=========================================  =========  =========  ==============================================
Share, slow corner                         clk_mem    clk_ctl    Set by
=========================================  =========  =========  ==============================================
partition tree, pin to registers           265 ps     252 ps     the partition's tree (run R045)
top, clk_mem pin to partition clock pin    330 ps     343 ps     branch repeaters, then delay buffers
partition registers                        595 ps     595 ps     the sum of the two rows above
top's own registers, mean                  615 ps     609 ps     the top's tree (run R047, clk_far 606 ps)
=========================================  =========  =========  ==============================================

A divided clock leaves its test mux about 160 ps after the clk_mem pin (run R046, with an SLVT divider, inverter and
mux; 186 ps with LVT cells in run R040). In R047 the divided-clock branches reach the partitions' clk_ctl pins 235 to
316 ps after the clk_mem pin, those of the outer partitions, 220 um away, last, and the clk_mem branches reach their
pins 112 to 190 ps after it, before their delay stages. The partitions' registers then arrive at 589 to 595 ps on
clk_mem and 585 to 601 ps on clk_ctl (R047, slow corner, placement parasitics).

The top's own registers arrive at means of 615 ps (clk_mem), 609 ps (clk_ctl) and 606 ps (clk_far) in R047: the
deepest clk_ctl branches, behind the clock gates, set that figure, and the other leaves are levelled up to it. No skew
target is set within the top, and its clk_ctl registers spread from 595 to 625 ps. The top's registers are thus 10 to
20 ps later than the partition registers that they cross with. The port registers' window of 580 to 610 ps holds the
clk_ctl and clk_far means and misses the clk_mem mean by 5 ps. The constraints time the top's ports, the controller
ports as well, against the mean of the top's own registers, so a controller input reaching a partition register at
595 ps has its budget counted from 615 ps, 20 ps later than the controllers launch (review finding CK-1; 83 ps in run
R044). The layout script measures the top's port registers against the window. The tracker SRAMs lead their unit's
clk_ctl registers by 75 ps at the target. R047's tree put ten of them 54 to 72 ps ahead, and the two mask SRAMs
farthest from their trunk (306 and 326 um) only 26 and 27 ps ahead, which remains open. At the fast corner, in a
session of its own on R047's tree database, the top's means are 390.1 ps (clk_mem), 397.5 ps (clk_ctl) and 392.6 ps
(clk_far), so clk_mem moves from 6.8 ps after clk_ctl at the slow corner to 7.4 ps before it at the fast one, as in
R044 (review finding CK-3).

9.5 Clock tree construction
---------------------------

Each clock gets a tree of its own, sized for wires on M5, with clock routing on M4 and above. The partition's trees
use LVT buffers and the top's SLVT ones, which took the top's register means from about 740 ps (run R040) to about
645 ps (run R043). The gated branches below the clock gates make some trees deeper than others, so the flow then
levels the clocks that cross every cycle at their roots. In the partition the earlier of clk_mem and clk_ctl gets
delay buffers at its port until the mean register insertions agree within 10 ps. At the top the same is done for
clk_mem, clk_ctl and clk_far. The tree builder's own latency balancing is off at the top, because it finds no timing
paths to the divided clocks' sinks behind the test muxes.

The delay stages of both levels, at the roots and in front of the partition clock pins, are LVT BUFx4f. Between the
clk_mem entry buffer and each divided clock's tree stand the divider register, an SLVT DFFASRHQNx1, and an SLVT
INVx3, mux and BUFx16f. The LVT divider took 103 ps from clock to output at the slow corner behind an INVx8 load
(R044), and about 68 ps in SLVT behind the INVx3 (R046). The top's clock gates are resized from the RTL's ICGx1
(RVT) to ICGx2 (SLVT) before the tree, since the RVT gate took 40 to 100 ps between the tree and its gated subtree. The levelling aims at the slow corner, and the pairs that it matches are built
from cells of different threshold voltage, whose delays do not scale alike to the fast corner. No fast- or
typical-corner arrivals have been taken from the SLVT trees yet, and hold at the fast corner, in each level's timing
and flat, shows how far they part.

clk_mem enters the top in the channel between partitions 1 and 2. The two dividers, the inverters in front of the test
muxes and the muxes are placed together where that channel meets the band above the partitions. A BUFx16f there
drives the clk_mem root and the dividers, which thus take clk_mem ahead of the root delay, and each divided clock
leaves its mux through another BUFx16f. Only the muxes read the divider outputs. The dividers' reset comes from a
register of the clock and reset unit on the clk_mem tree, so its recovery at the dividers has one clk_mem period
less the tree's insertion beyond the entry buffer. It missed by 118.5 ps on the routed top of R030.

In shift each test mux takes clk_mem from the root delay chain, five stages after the entry buffer (about 85 ps at
the slow corner). They stand for the divider's clock to output and the inverter after it, about 83 ps with the SLVT
cells (R046), so the divided trees see the shift clock within a few ps of their divided clocks in func, and the
tracker SRAMs keep their lead. Every clock gate's test enable is scan_en, so the gated branches run in shift too. A capture
cycle (scan_mode high, scan_en low) clocks every register through the same taps, but no mode of the constraints
times it.

The partition clock pins are not sinks of the trees. Each gets a branch of its own from its clock's source (the
clk_mem entry buffer or the test mux), a BUFx16f every 80 um along the band, and delay buffers ahead of the branch's last repeater
until the partition's registers, whose own mean insertion comes with the partition's timing views, see clk_mem and
clk_ctl at the same time and at 595 ps. The partition's crossing paths keep less than 20 ps of hold and setup slack in
some directions, so its two clock pins are always levelled together. Up to R043 each delay buffer went in directly in
front of the pin, so a BUFx4f drove every clk_mem pin and each clk_ctl pin that arrived over 10 ps before 343 ps.
From d3ed6d4 on they stand ahead of the last BUFx16f repeater, which drives every pin. The partition's tree is built with a BUFx8 driving its clock pins, and
its timing views, with the share that the top reads from them, are written with an ideal drive. The top's timing reads
the views at the slew that the top delivers, and so does the layout script when it measures the partition's registers.

The SRAM clock pins are taken off the clock nets before the tree is built. The tracker SRAMs, on clk_mem, then take
their clock from a BUFx16f trunk on the root delay chain, at the latest stage that arrives at least 250 ps before
their target, and the fill-buffer SRAMs, on clk_ctl, from the nearest tree buffer that arrives early enough. Each
SRAM's branch has a BUFx16f beside its tap and one every 80 um, down the SRAM's pin channel and then along the band,
and delay buffers in front of its pin until it arrives 75 ps ahead of the mean of the clk_ctl registers of the SRAM's
unit. This gives the tracker SRAMs their lead and every SRAM input that margin for hold. Tapped into the upper levels
of the clk_mem tree instead, the branch drivers loaded the tree, and the mask SRAMs farthest from their taps came up
to 90 ps after their target (R046). A BUFx16f step of 80 um takes 40 to 45 ps, so the farthest mask SRAM, 326 um
from the trunk, needs about 220 ps from it.

The SRAM branches, the partition branches and the legalizing after them leave clk_mem up to a stage later than the
divided clocks (R046: 629 ps against 608 and 605 ps). Root stages of the latest clock are then taken out again, those
nearest its tree, while it lies more than 15 ps behind the earliest, and the SRAMs behind it get delay buffers back
to their targets.

Global routing detours some clock nets in the band, so the leaves are measured again on the guides' parasitics after
the repair on the global routes. A leaf more than half a stage after the median of its clock gives back delay stages
from its chain, and one more than half a stage before it gets more. In R046 a net from a clk_ctl tree buffer to ten
leaf buffers, 133 um across, took about 375 um of route and put those leaves 190 ps late. Levelled again on R046's
global routes, hold at the slow corner went from -135.7 to -14.1 ps and clk_mem setup from -223.3 to -123.0 ps.

The constraints give the following minimum budgets, against the mean clock arrival of each level's own registers.

==================================  =======  ===============================================================
Ports                               Minimum  Derivation
==================================  =======  ===============================================================
top's inputs and outputs            0 ps     a port changes no earlier than the reference edge
partition outputs                   0 ps     a pin changes no earlier than the partition's mean arrival
partition controller inputs         10 ps    the top's port buffer (BUFx4f, 10.6 ps at the fast corner,
                                             less 5% OCV)
partition line inputs               10 ps    the router registers' clock to output (28 ps at the fast
                                             corner, less 5% OCV) less 15 ps by which the top's leaves may
                                             precede the partition's mean
==================================  =======  ===============================================================

The OCV in these figures is that of the launching cell, and the partition's timing adds that of its own clock paths.
Neither minimum counts the OCV of the clock paths that the two levels do not share, and no target bounds the 15 ps:
in R043 the top's leaves follow the partition's mean by about 50 ps. Both fall to the top's hold timing, with the
partition's views and flat, and the top repairs what is short with its own delay cells. In the other direction the
partitions' line outputs, about 2,400 bits, reach top registers clocked about 50 ps after theirs, so with about 55 ps
of that OCV and the 10 ps margin each path from a partition register to a top register needs some 115 ps at the slow
corner, beside the capturing register's hold time.

The first register behind a partition input still needs hold delay for its own distance from the mean, the OCV of the
clock paths that it and the mean register do not share, and the hold margin of 10 ps, about 55 ps at the slow corner
behind the line and controller inputs (run R042). That delay comes from the kit's delay cells (HB1xp67 to HB3xp67),
which give about twice a BUFx2's delay for its area. They are barred in every other step of the flow, since they drive
weakly. Scan chains keep the flops of one clock net together, so that most chain links join registers of one branch
and need no hold delay.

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

The controller model can fail a DRAM read, either a read of a chosen line or at a random rate, and then returns a
non-zero status (1 to 3) with the stored data. The far memory model can fail a far read the same ways, and it can hold
its responses and answer them later, oldest first, also across a far or control reset.

The workload run drives one request per clk_ctl cycle over a working set of at most 512 resident sectors and reports
the figures of section 1. The lines are written whole during warm-up, so that no fetch or eviction occurs. Each mix
is measured over 2,000 clk_ctl cycles after 500 of its own, with half of the writes carrying all byte enables: on all
channels 50% and 90% writes at random, and runs of 10 reads then 30 writes, 25 then 25 and 30 then 70; on channel 0
alone 0%, 50%, 70%, 80%, 90% and 100% writes at random, and runs of 3 reads then 47 writes and 10 then 50. A mix
below 990 fails the run, and each figure is the lowest over its mixes, since section 1 states it for any mix. The runs and the design-review findings they cover are listed in the
Fatimar-DCE design review record.

========================
12 Murphi model findings
========================

12.1 Models
-----------

Two Murphi models check the protocol of sections 2 to 5 apart from the RTL, at the smallest sizes at which requests
collide, including two sectors in one DRAM slot. Every consumer in a model asserts the state it expects, so a
message or event that a state does not expect is an error. ``make model`` generates, compiles and runs every check
with rumur, 4 threads and stuck-state deadlock detection. A run fails if any cover of its model is never reached.

The message model (``dce_protocol.m``) exchanges atomic messages between the host port, tracker, pending table,
fetch engine, channel queue, one partition, the subchannel controller and far memory. The controller reorders
accesses to different DRAM slots, keeps the order within a slot and stores the metadata tag and valid bit. Far memory
takes a far read's content at acceptance and answers in any order. The model includes rst_ctl_n, rst_mem_n and
rst_far_n with the far and controller id generations. It checks the following.

* Data. A host read returns, for every byte, the last write looked up before it or far content. After a reset that
  clears the tracker the expected content reverts to far memory as the far port has seen it, so a value that
  reverts later fails.
* Clean lines. A DRAM line with metadata valid set always holds the far content of its tag sector.
* Ownership. At most one tracked sector owns a DRAM slot, and a tracked sector has at least one written byte.
* Order. Every DRAM access carries a ticket taken at lookup, and the controller never performs an access while an
  older one to the same slot is owed.
* Deadlock. A rule stops host requests and resets, and every path must then drain.

The covers of the message model are a merge, a clean-line read, a fill not written because the slot is owned, a
same-slot eviction, a controller reorder and, in the reset run, a stale far write and stale far and controller
responses.

The pipeline model (``dce_pipeline.m``) steps one clk_ctl cycle per rule through the lookup of section 3. It holds
the host request register, the SRAM read at the start of the lookup cycle, the write-back register and its bypass,
the pending match in the lookup cycle, the source order of section 3.2, the queue reservation, the eviction reads
ahead of the write, the merge-pending way that is never a victim, two line stages and MERGE_DONE after the merged
write took its credits. In each cycle the environment chooses a host request, whether the controller performs its
oldest command with a tag hit or miss, whether a far transfer ends and which ready stage the gearbox takes. It
checks that every lookup sees, through the bypass, the mask of a reference tracker updated atomically per lookup,
that the tickets reach the controller in order, and the same drain condition as the message model.

The models have the following sizes.

=====================  ==========================================  ==================
Quantity               Message model                               Pipeline model
=====================  ==========================================  ==================
sectors                3, sectors 0 and 1 share DRAM slot 0        2, one per slot
tracker                1 set, 2 ways                               1 set, 1 way
bytes per line         2, data on byte 0 of sector 0 only          2, masks only
pending entries        2                                           2
channel queue          2 requests                                  2 requests
line stages            1                                           2
down-beat credits      3 (2 in the deadlock run)                   2
host ids               2 (1 in the reset run, 3 in the deadlock    none
                       run)
state                  372 to 391 bits                             201 bits
source                 1,348 lines                                 835 lines
=====================  ==========================================  ==================

12.2 Runs
---------

The four runs of ``make model`` set their sizes by rewriting constants in a copy of the model, and make fails if a
constant was not rewritten. All four pass with every cover reached, with the following counts on 4 threads.

=================  ==============  =================================================  ===========  ==========
Run                Model           Sizes                                              States       Check time
=================  ==============  =================================================  ===========  ==========
protocol           message         2 host ids, no reset                               4,562,460    29 s
protocol_resets    message         1 host id, one reset of any kind in each path      21,215,326   144 s
protocol_deadlock  message         3 host ids, no data, 2 down-beat credits           7,046,804    51 s
pipeline           pipeline        sizes of section 12.1                              1,119,222    42 s
=================  ==============  =================================================  ===========  ==========

The whole ``make model`` takes 5 min 8 s, including about 12 s to generate and compile each checker.

12.3 Decisions
--------------

The models settle the following points, which sections 2 to 5 leave open.

The clean fill of a read miss is decided at the fill's own lookup from the tracker as it is then. No DRAM write
follows if a tracked sector owns the slot at that time. The host receives the fill data at that lookup, before
FILL_DONE. A decision taken at the miss lookup would need the pending match on the DRAM location to be safe, and with
the decision at the fill lookup the location match is not what protects the case of DR-11. The tracker makes this
decision at the fill lookup as well.

A host request or fill operation starts its lookup only if the channel queue has room for every request that the
lookup adds, one or two for a write that evicts. Partition completions (READ_FREE, MERGE_DONE and FILL_DONE) add
none and go first, then fill operations, then host requests. FETCH, EVICT_DATA and host responses never wait for the
lookup. Because a write that evicts adds its eviction read and its write in one lookup, the modelled queue holds two
requests. With one entry and this reservation such a write would never start.

Line requests to one DRAM line leave the modelled partition in order, while the merged write-back may leave before or
after them. The partition of section 4 sends the merged line first, which is one of the modelled orders. The write
that DR-05 holds back is therefore checked against the worse case, and the rule that MERGE_DONE follows the merged
write's credits is required in the model as well as in the partition.

rst_ctl_n leaves the far request register in clk_far as it is, so an eviction line already there is written after
the reset and becomes far content, as section 7.2 states. The expected data of the message model, like the
testbench's far model, takes a far write as content when far memory accepts it, and a byte not written since the
reset must read back that value.

The far generation of section 5 is modelled as 2 bits, and the model needs far memory to accept every request, not
only to answer every read, before the third such reset after it. A far write held across four resets would otherwise
retire a newer entry with the same id. The 1-bit controller id generation is safe in the model because each path
holds at most one reset, so the bound of section 7.4 holds by construction and is not checked.

A merge uses the line's mask as read at the fill lookup. Writes to the line stall meanwhile, so this equals the mask
at the read's lookup. rst_far_n ends with an error only the fetches whose far read was in the far request register or
accepted, and a fetch not yet issued leaves after the reset with the new generation, as in section 7.2.

12.4 Differences from the RTL
-----------------------------

The RTL differs from the models in the following points, which the models therefore do not cover.

* The router of section 3.4 has one queue entry, shared by all four channels. A write that evicts holds that entry
  while the router sends the victim's lines from the eviction-group registers, then the write itself. The eviction
  lines never pass through the queue, so the lookup rule is "queue entry free or leaving" instead of the modelled
  room for two requests. The one-entry queue, the two eviction groups, the eviction-line stall against them and the
  no-eviction-resources stall of section 3.3 are not modelled. Their order and deadlock freedom rest on the
  testbench runs (order, random and evict).
* The modelled pending table also holds the eviction lines and matches them on the DRAM location. The RTL matches
  them in the eviction groups, and its location match compares addr[17:6] only, which adds stalls but no order.
* The models apply a lookup's pending allocation in the lookup's own cycle. The RTL loads it one cycle later and
  shows it to the next lookup through the forwarding of section 3.2, so the table that every lookup sees is the
  modelled one. What remains is that a merge's far read can start one cycle later and a release after a finished
  lookup comes one cycle later. The pipeline model chooses far timing freely, and a later release only holds a stall
  longer, so the model still covers both.
* The RTL forms the SRAM read address a cycle ahead and splits the lookup at the mid-cycle registers, which the
  pipeline model does not hold. The RTL's SRAM write in mid-cycle comes after the cycle's read, as the model's write
  at the end of a step does, so the order within a cycle is the modelled one. The assertion a_read_is_operation
  checks the read address in the testbench runs instead.
* The RTL's far request register can load a request at the first clk_ctl edge after rst_ctl_n asserts, when that
  edge is a rising clk_far edge (section 5). The request keeps the old generation. In the models a reset leaves the
  far request register as it is and loads nothing into it, so this case is not covered by the models.

12.5 Planted faults
-------------------

``make model-faults`` runs each model with one fault switched on and passes only if the checker stops on the named
error. All seven faults are found. The table gives each counterexample and the testbench run that drives its
scenario.

+-------------------------+----------------------------------------------------------+-------------------------------+
| Fault                   | Counterexample (states, depth)                           | Testbench run                 |
+=========================+==========================================================+===============================+
| no queue reservation    | With a merge of C in the partition, a write of A and its | not yet. Random and evict mix |
| (deadlock run)          | eviction fill the queue, a write of B that evicts A      | merges with same-slot         |
|                         | holds the lookup, and MERGE_DONE of C never gets it      | evictions, but no run         |
|                         | (313,323, 21).                                           | withholds credits then.       |
+-------------------------+----------------------------------------------------------+-------------------------------+
| merged line stored with | A partial write of A and a read of A store the merged    | reset_ctl and reset_mem, in   |
| valid set               | line with valid set and a dirty byte (261,669, 24).      | random traffic                |
+-------------------------+----------------------------------------------------------+-------------------------------+
| fill decided at the     | A read miss of A plans a fill of the free slot, a whole  | order (shared-slot case, with |
| miss and sector match   | write of B to the same DRAM location lands, the fill     | a partial write of B), evict  |
| (DR-11)                 | overwrites it and a read of B finds tag A (1,368,167,    |                               |
|                         | 33).                                                     |                               |
+-------------------------+----------------------------------------------------------+-------------------------------+
| eviction read behind    | A write of A that evicts B from the shared slot queues   | evict and random, in random   |
| its write               | its write first, so B's far line takes A's byte and a    | traffic. The order run evicts |
|                         | read of B returns it (288,400, 38).                      | through another line.         |
+-------------------------+----------------------------------------------------------+-------------------------------+
| no far generation       | A far read for a partial read of B is accepted,          | reset_ctl (far memory answers |
| (reset run)             | rst_ctl_n clears the table and an idle entry takes the   | reads across the ctl reset)   |
|                         | late response (1,685, 11).                               |                               |
+-------------------------+----------------------------------------------------------+-------------------------------+
| no write-back bypass    | A read of A in the cycle after a write of A sees the     | random, order (dense traffic  |
| (pipeline)              | mask without the written byte (110, 3).                  | on two sets)                  |
+-------------------------+----------------------------------------------------------+-------------------------------+
| early MERGE_DONE        | MERGE_DONE leaves when the merge's DRAM read returns,    | order (merge with credits     |
| (pipeline, DR-05)       | the entry retires and a later read of A reaches the      | withheld, then a write to the |
|                         | controller before the merged write (719,785, 17).        | line)                         |
+-------------------------+----------------------------------------------------------+-------------------------------+

Two further runs show which rule protects a case. The sector match alone, with the fill decided at the fill lookup,
passes (12,305,708 states, 108 s). The pipeline model without the queue reservation passes at its size (4,506,894
states, 237 s), because a held lookup output fits once the queue pops. Its deadlock needs a write that evicts and
therefore a third sector, and that size did not finish within five minutes.

12.6 Limits
-----------

Each model has one channel and one line per sector, and lines of two bytes. Only byte 0 of sector 0 carries data,
and every write toggles it, so for the other sectors the data check shows only that no foreign byte appears. The
reverse cases follow by the symmetry of sectors 0 and 1. Up credits are abstracted, because the partition always
takes up beats.

The reset run applies one reset to each path and uses one host id. Sequences of resets, the wrap of the 2-bit far
generation and the third-reset bound are not exercised. Resets are atomic, so minimum lengths, synchronizers and the
256-cycle sweep are not modelled, and the pipeline model has no resets.

The models leave out DRAM read errors, far error responses, the READ_HIT tag error, host response back-pressure,
beats and the gearbox phase, clock ratios, the ring and scan. The pipeline model has no data and an in-order
controller, and its far timing is a free choice. Deadlock is checked as draining once input stops, so livelock and
starvation under continuous input are not checked.
