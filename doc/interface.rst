###################################
Fatimar-DCE interface specification
###################################

=================
1 Top-level ports
=================

``fatimar_dce`` connects a host port and a far-memory port, both valid/ready with 512-bit lines, four credit-based
subchannel controller links, a register ring, two clock phase outputs, clocks, resets and scan. Every port is a
scalar or a packed vector, and every reset is active low. The ports are the following.

+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| Port           | Dir | Width | Clock    | Edge                     | Description                                   |
+================+=====+=======+==========+==========================+===============================================+
| clk_mem        | in  | 1     |          | south, middle channel    | 1.1 GHz from the memory PLL                   |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| clk_ring       | in  | 1     |          | south, middle channel    | 100 MHz, asynchronous                         |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| rst_mem_n      | in  | 1     |          | south, middle channel    | mem reset, also asserts the ctl and far       |
|                |     |       |          |                          | resets                                        |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| rst_ctl_n      | in  | 1     |          | south, middle channel    | ctl reset                                     |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| rst_far_n      | in  | 1     |          | south, middle channel    | far reset                                     |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| rst_ring_n     | in  | 1     |          | south, middle channel    | ring reset                                    |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| host_req_valid | in  | 1     | clk_ctl  | west                     | request valid                                 |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| host_req_ready | out | 1     | clk_ctl  | west                     | request ready                                 |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| host_req_addr  | in  | 34    | clk_ctl  | west                     | line address, byte address bits [39:6]        |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| host_req_data  | in  | 512   | clk_ctl  | west                     | write data, byte i in bits [8i+7:8i]          |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| host_req_be    | in  | 64    | clk_ctl  | west                     | byte enables of a write, ignored on a read    |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| host_req_id    | in  | 8     | clk_ctl  | west                     | request id, returned with the response        |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| host_req_write | in  | 1     | clk_ctl  | west                     | 1 for a write, 0 for a read                   |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| host_rsp_valid | out | 1     | clk_ctl  | west                     | response valid                                |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| host_rsp_ready | in  | 1     | clk_ctl  | west                     | response ready                                |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| host_rsp_data  | out | 512   | clk_ctl  | west                     | read data, 0 on a write completion            |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| host_rsp_id    | out | 8     | clk_ctl  | west                     | id of the request                             |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| host_rsp_write | out | 1     | clk_ctl  | west                     | 1 for a write completion                      |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| host_rsp_error | out | 1     | clk_ctl  | west                     | error, see section 4.3                        |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| phase_ctl      | out | 1     | clk_mem  | west                     | high in the first clk_mem cycle of each       |
|                |     |       |          |                          | clk_ctl cycle                                 |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| far_req_valid  | out | 1     | clk_far  | north                    | request valid                                 |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| far_req_ready  | in  | 1     | clk_far  | north                    | request ready                                 |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| far_req_addr   | out | 34    | clk_far  | north                    | line address, byte address bits [39:6]        |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| far_req_data   | out | 512   | clk_far  | north                    | write data                                    |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| far_req_be     | out | 64    | clk_far  | north                    | byte enables of a write                       |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| far_req_id     | out | 8     | clk_far  | north                    | {generation[1:0], entry[5:0]}                 |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| far_req_write  | out | 1     | clk_far  | north                    | 1 for a write, 0 for a read                   |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| far_rsp_valid  | in  | 1     | clk_far  | north                    | read response valid                           |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| far_rsp_ready  | out | 1     | clk_far  | north                    | read response ready                           |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| far_rsp_data   | in  | 512   | clk_far  | north                    | read data                                     |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| far_rsp_id     | in  | 8     | clk_far  | north                    | id of the read                                |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| far_rsp_error  | in  | 1     | clk_far  | north                    | read error                                    |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| phase_far      | out | 1     | clk_mem  | north                    | high in the first clk_mem cycle of each       |
|                |     |       |          |                          | clk_far cycle                                 |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| mcN_dn_valid   | out | 1     | clk_mem  | south, below partition N | down beat valid (N = 0 to 3)                  |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| mcN_dn_beat    | out | 320   | clk_mem  | south, below partition N | [255:0] data, [319:256] sideband              |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| mcN_dn_mask    | out | 32    | clk_mem  | south, below partition N | byte enables of the beat's 32 data bytes      |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| mcN_dn_credit  | in  | 1     | clk_mem  | south, below partition N | one-cycle pulse returns one down-beat credit  |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| mcN_up_valid   | in  | 1     | clk_mem  | south, below partition N | up beat valid                                 |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| mcN_up_beat    | in  | 320   | clk_mem  | south, below partition N | [255:0] data, [319:256] sideband              |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| mcN_up_credit  | out | 1     | clk_mem  | south, below partition N | one-cycle pulse returns one up-beat credit    |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| ring_in_valid  | in  | 1     | clk_ring | west                     | ring byte valid                               |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| ring_in_data   | in  | 8     | clk_ring | west                     | ring byte                                     |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| ring_out_valid | out | 1     | clk_ring | east                     | ring byte valid                               |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| ring_out_data  | out | 8     | clk_ring | east                     | ring byte                                     |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| scan_mode      | in  | 1     |          | south, middle channel    | test clock select                             |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| scan_en        | in  | 1     |          | south, middle channel    | scan shift enable                             |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| scan_in        | in  | 25    |          | south, middle channel    | scan chain inputs                             |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+
| scan_out       | out | 25    |          | south, middle channel    | scan chain outputs, low until scan insertion  |
+----------------+-----+-------+----------+--------------------------+-----------------------------------------------+

A transfer on a valid/ready interface takes place at a rising edge of the interface's clock at which valid and ready
are both high. The sender holds valid and the payload unchanged until the transfer, and ready may change in any
cycle. A reset is the only event that lowers a valid before its transfer.

=================
2 Timing at ports
=================

2.1 Reference edge
------------------

Every port time is referred to the clock edge at the block's port registers. For clk_mem and its divided clocks this
edge is 595 ps after the clk_mem pin, and the controllers, the host and far memory are assumed to launch and capture
at the same insertion. Setup and hold at the external end are the external device's own. The times inside the block
are derived in the Fatimar-DCE specification, section 9.

2.2 Host port and phase_ctl
---------------------------

The host port runs on clk_ctl, which is not a pin. The host finds its edges with phase_ctl, a clk_mem register that
is high in the clk_mem cycle starting at each rising clk_ctl edge. A host that samples phase_ctl high at a clk_mem
edge is therefore at the middle of a clk_ctl cycle, and its next clk_mem edge is a rising clk_ctl edge. The timing is
the following.

+----------------------------+----------------------------+----------------------------+-----------------------------+
| Signals                    | Changes after              | Valid at the latest        | Sampled at                  |
+============================+============================+============================+=============================+
| phase_ctl                  | every clk_mem edge         | 319 ps after the clk_mem   | the next clk_mem edge       |
|                            |                            | edge                       |                             |
+----------------------------+----------------------------+----------------------------+-----------------------------+
| host_req_valid,            | a rising clk_ctl edge only | 820 ps after the rising    | the next rising clk_ctl     |
| host_req_addr,             |                            | clk_ctl edge               | edge                        |
| host_req_data,             |                            |                            |                             |
| host_req_be, host_req_id,  |                            |                            |                             |
| host_req_write,            |                            |                            |                             |
| host_rsp_ready             |                            |                            |                             |
+----------------------------+----------------------------+----------------------------+-----------------------------+
| host_req_ready,            | a rising clk_ctl edge only | 998 ps after the rising    | the next rising clk_ctl     |
| host_rsp_valid,            |                            | clk_ctl edge               | edge                        |
| host_rsp_data,             |                            |                            |                             |
| host_rsp_id,               |                            |                            |                             |
| host_rsp_write,            |                            |                            |                             |
| host_rsp_error             |                            |                            |                             |
+----------------------------+----------------------------+----------------------------+-----------------------------+

2.3 Far port and phase_far
--------------------------

The far port runs on clk_far, one quarter of clk_mem. phase_far is a clk_mem register that is high in the clk_mem
cycle starting at each rising clk_far edge, so for a device that samples it high at a clk_mem edge the third
clk_mem edge after that one is the next rising clk_far edge. Every rising clk_far edge is also a rising clk_ctl edge.

+----------------------------+----------------------------+----------------------------+-----------------------------+
| Signals                    | Changes after              | Valid at the latest        | Sampled at                  |
+============================+============================+============================+=============================+
| phase_far                  | every clk_mem edge         | 319 ps after the clk_mem   | the next clk_mem edge       |
|                            |                            | edge                       |                             |
+----------------------------+----------------------------+----------------------------+-----------------------------+
| far_req_ready,             | a rising clk_far edge only | 1.8 ns after the rising    | the next rising clk_far     |
| far_rsp_valid,             |                            | clk_far edge               | edge                        |
| far_rsp_data, far_rsp_id,  |                            |                            |                             |
| far_rsp_error              |                            |                            |                             |
+----------------------------+----------------------------+----------------------------+-----------------------------+
| far_req_valid,             | a rising clk_far edge only | 1.836 ns after the rising  | the next rising clk_far     |
| far_req_addr,              |                            | clk_far edge               | edge                        |
| far_req_data, far_req_be,  |                            |                            |                             |
| far_req_id, far_req_write, |                            |                            |                             |
| far_rsp_ready              |                            |                            |                             |
+----------------------------+----------------------------+----------------------------+-----------------------------+

2.4 Other ports
---------------

The remaining ports are timed as follows.

+---------------------------------------------------+----------+-----------------------+-----------------------------+
| Ports                                             | Clock    | Inputs valid          | Outputs valid at the latest |
+===================================================+==========+=======================+=============================+
| mcN_dn_credit, mcN_up_valid, mcN_up_beat          | clk_mem  | 590 ps after the edge |                             |
+---------------------------------------------------+----------+-----------------------+-----------------------------+
| mcN_dn_valid, mcN_dn_beat, mcN_dn_mask,           | clk_mem  |                       | 319 ps after the edge       |
| mcN_up_credit                                     |          |                       |                             |
+---------------------------------------------------+----------+-----------------------+-----------------------------+
| ring_in_valid, ring_in_data                       | clk_ring | 4 ns after the edge   |                             |
+---------------------------------------------------+----------+-----------------------+-----------------------------+
| ring_out_valid, ring_out_data                     | clk_ring |                       | 6 ns after the edge         |
+---------------------------------------------------+----------+-----------------------+-----------------------------+
| scan_in, scan_out (shift mode, 100 MHz)           | clk_mem  | 4 ns after the edge   | 6 ns after the edge         |
+---------------------------------------------------+----------+-----------------------+-----------------------------+

=====================================
3 Partition ports and line operations
=====================================

3.1 Ports
---------

``dce_channel`` is hardened once and placed four times. It has no parameter that the top overrides. The line bus is
on the north edge, the controller link on the south edge and the ring on the west and east edges. The edges of the
clock, reset, phase and scan pins are set by the floorplan and given in the pin order. The ports are the following.

+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| Port                                | Dir | Width         | Clock    | Edge  | Description                         |
+=====================================+=====+===============+==========+=======+=====================================+
| clk_mem                             | in  | 1             |          |       | controller-side clock               |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| clk_ctl                             | in  | 1             |          |       | line-side clock from the top's      |
|                                     |     |               |          |       | divider                             |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| clk_ring                            | in  | 1             |          |       | ring clock                          |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| mem_rst_n                           | in  | 1             |          |       | distributed mem reset, asynchronous |
|                                     |     |               |          |       | assertion, released in clk_mem      |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| ctl_rst_n                           | in  | 1             |          |       | distributed ctl reset, asynchronous |
|                                     |     |               |          |       | assertion, released in clk_ctl      |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| ring_rst_n                          | in  | 1             |          |       | distributed ring reset,             |
|                                     |     |               |          |       | asynchronous assertion, released in |
|                                     |     |               |          |       | clk_ring                            |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| mem_phase                           | in  | 1             | clk_mem  |       | registered once at the boundary     |
|                                     |     |               |          |       | into every gearbox phase_flag copy  |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| line_req_valid                      | in  | 1             | clk_ctl  | north | line request valid                  |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| line_req_ready                      | out | 1             | clk_ctl  | north | registered, never depends on        |
|                                     |     |               |          |       | line_req_valid                      |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| line_req_op                         | in  | 3             | clk_ctl  | north | operation, section 3.2              |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| line_req_addr                       | in  | 32            | clk_ctl  | north | byte address [39:8], DRAM slot in   |
|                                     |     |               |          |       | bits [27:0], metadata tag in bits   |
|                                     |     |               |          |       | [31:28]                             |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| line_req_data                       | in  | 512           | clk_ctl  | north | write data, or the fill line for    |
|                                     |     |               |          |       | MERGE and FILL                      |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| line_req_be                         | in  | 64            | clk_ctl  | north | byte enables (WRITE), DRAM-valid    |
|                                     |     |               |          |       | mask (MERGE, 1 takes the DRAM       |
|                                     |     |               |          |       | byte), eviction mask (EVICT)        |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| line_req_id                         | in  | 8             | clk_ctl  | north | host id                             |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| line_req_entry                      | in  | 6             | clk_ctl  | north | pending-table entry                 |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| line_rsp_valid                      | out | 1             | clk_ctl  | north | line response valid                 |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| line_rsp_ready                      | in  | 1             | clk_ctl  | north | line response ready                 |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| line_rsp_kind                       | out | 3             | clk_ctl  | north | kind, section 3.3                   |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| line_rsp_data                       | out | 512           | clk_ctl  | north | line data                           |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| line_rsp_be                         | out | 64            | clk_ctl  | north | eviction mask as given              |
|                                     |     |               |          |       | (EVICT_DATA), else 0                |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| line_rsp_id                         | out | 8             | clk_ctl  | north | host id                             |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| line_rsp_entry                      | out | 6             | clk_ctl  | north | pending-table entry                 |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| line_rsp_error                      | out | 1             | clk_ctl  | north | error                               |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| mc_dn_valid, mc_dn_beat,            |     | 1, 320, 32, 1 | clk_mem  | south | as ``mcN_dn_*`` at the top          |
| mc_dn_mask, mc_dn_credit            |     |               |          |       |                                     |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| mc_up_valid, mc_up_beat,            |     | 1, 320, 1     | clk_mem  | south | as ``mcN_up_*`` at the top          |
| mc_up_credit                        |     |               |          |       |                                     |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| ring_in_valid, ring_in_data         | in  | 1, 8          | clk_ring | west  | ring byte from the previous node    |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| ring_out_valid, ring_out_data       | out | 1, 8          | clk_ring | east  | ring byte to the next node          |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| scan_mode, scan_en                  | in  | 1 each        |          |       | test controls                       |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| scan_in                             | in  | 5             |          |       | scan chain inputs                   |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+
| scan_out                            | out | 5             |          |       | scan chain outputs, low until scan  |
|                                     |     |               |          |       | insertion                           |
+-------------------------------------+-----+---------------+----------+-------+-------------------------------------+

3.2 Operations
--------------

Each line request carries one of the following operations. Codes 6 and 7 are never sent, and a partition treats
them as READ_HIT.

+------+-----------+------------------------------------------------+------------------------------------------------+
| Code | Name      | Partition action                               | Response                                       |
+======+===========+================================================+================================================+
| 0    | READ_HIT  | DRAM read, metadata tag checked, valid ignored | HOST_READ, error set if the tag differs        |
+------+-----------+------------------------------------------------+------------------------------------------------+
| 1    | READ_MISS | DRAM read, hit if the tag matches and valid is | READ_FREE on a hit, FETCH on a miss            |
|      |           | set                                            |                                                |
+------+-----------+------------------------------------------------+------------------------------------------------+
| 2    | WRITE     | masked write of two beats with the byte        | HOST_WRITE after both beats took credits       |
|      |           | enables as mask, metadata {tag, valid 0}       |                                                |
+------+-----------+------------------------------------------------+------------------------------------------------+
| 3    | MERGE     | DRAM read, then merged byte i = be[i] ? DRAM   | MERGE_DONE with the merged line after its      |
|      |           | byte : fill byte, merged line written with all | write took both credits                        |
|      |           | enables, metadata {tag, valid 0}               |                                                |
+------+-----------+------------------------------------------------+------------------------------------------------+
| 4    | FILL      | line written with all enables, metadata {tag,  | FILL_DONE after both beats took credits        |
|      |           | valid 1}                                       |                                                |
+------+-----------+------------------------------------------------+------------------------------------------------+
| 5    | EVICT     | DRAM read, no tag check                        | EVICT_DATA with the line and the mask as given |
+------+-----------+------------------------------------------------+------------------------------------------------+

3.3 Response kinds
------------------

Each line response carries one of the following kinds. Code 7 is never sent.

+------+------------+------------------------+-----------------------------------------------------------------------+
| Code | Name       | Fields used            | Action at the top                                                     |
+======+============+========================+=======================================================================+
| 0    | HOST_READ  | data, id, error        | host read response                                                    |
+------+------------+------------------------+-----------------------------------------------------------------------+
| 1    | HOST_WRITE | id                     | host write completion                                                 |
+------+------------+------------------------+-----------------------------------------------------------------------+
| 2    | READ_FREE  | data, id, entry, error | host read response, pending entry freed                               |
+------+------------+------------------------+-----------------------------------------------------------------------+
| 3    | FETCH      | id, entry              | far read for the entry, host id kept in the entry                     |
+------+------------+------------------------+-----------------------------------------------------------------------+
| 4    | MERGE_DONE | data, id, entry, error | host read response with the merged line, completion through the       |
|      |            |                        | lookup sets the line's 64 mask bits and retires the entry             |
+------+------------+------------------------+-----------------------------------------------------------------------+
| 5    | FILL_DONE  | entry                  | entry retired                                                         |
+------+------------+------------------------+-----------------------------------------------------------------------+
| 6    | EVICT_DATA | data, be, entry, error | line stored in the entry's fill-buffer line and written to far memory |
|      |            |                        | with be as byte enables                                               |
+------+------------+------------------------+-----------------------------------------------------------------------+

A field that a kind does not use carries no information.

3.4 Errors
----------

A DRAM read whose up beat 0 returns a nonzero status gives HOST_READ or MERGE_DONE with error set. A MERGE still
writes the merged line back. For an EVICT it gives EVICT_DATA with error set, and the far write is still performed
with the given byte enables. A READ_MISS whose DRAM read fails gives READ_FREE with error set on a hit (tag matches
and valid is set), and FETCH without error otherwise. FETCH, HOST_WRITE and FILL_DONE carry a zero line.

The partition stores the data of both up beats of a failed read as they arrive, whatever the status, and uses them
as it would a good read's. A MERGE builds its merged line from them: each byte whose DRAM-valid mask bit is set is the
returned byte, and every other byte is the fill byte. That line is written to DRAM with all enables and metadata
{tag, valid 0}, and MERGE_DONE carries it with error set. EVICT_DATA carries the returned line with error set, and the
top writes it to far memory with the eviction mask as byte enables.

===========
4 Host port
===========

4.1 Requests
------------

A request names one 64 B line. A write carries 64 byte enables, and only the enabled bytes change. A read ignores
host_req_be and host_req_data. host_req_ready comes from a register. It is low during every reset of the clk_ctl
domain, during the tracker sweep that follows rst_mem_n or rst_ctl_n, and while the skid register holds a request.
The port holds up to three requests: a stalled one kept for its next lookup, one in the request register and one in
the skid register. Requests are looked up in the order in which they were accepted, and a stalled request is looked
up again before any later one.

4.2 Responses
-------------

Every accepted request gets exactly one response, unless a reset of the clk_ctl domain comes first. A read response
carries the line and host_rsp_write clear. A write completion carries host_rsp_write set and host_rsp_data 0.
Responses may come in any order. Fetched lines go to the host ahead of partition responses, and partition 0 and the
response chain alternate when both wait. A host that holds host_rsp_ready low stops the response chain, which also
carries the completions that retire pending entries, so requests to those locations stall until it rises.

4.3 Errors
----------

host_rsp_error is set on a read response in the following cases, and host_rsp_data then carries no meaning. A write
completion never has it set.

+--------------------------+-----------------------------------------------------------------------------------------+
| Case                     | Cause                                                                                   |
+==========================+=========================================================================================+
| tag mismatch on READ_HIT | DRAM holds another sector's tag for a fully valid tracked line, which cannot happen in  |
|                          | a correct system                                                                        |
+--------------------------+-----------------------------------------------------------------------------------------+
| DRAM read error          | the controller returned a nonzero status                                                |
+--------------------------+-----------------------------------------------------------------------------------------+
| far read error           | far memory returned far_rsp_error set for the fetch                                     |
+--------------------------+-----------------------------------------------------------------------------------------+
| fetch lost to rst_far_n  | the far read had reached the far request register when rst_far_n asserted               |
+--------------------------+-----------------------------------------------------------------------------------------+

A failed DRAM read leaves its bytes behind in two cases, because the block takes the data returned with a nonzero
status as it takes good data (section 3.4). The bytes are whatever the controller returned, so the host's bytes
survive only where the controller returns the stored line with the error.

+--------------------------+-----------------------------------------------------------------------------------------+
| Failed read              | Data left behind and error reported                                                     |
+==========================+=========================================================================================+
| DRAM read of a merge     | The merged line holds the returned bytes where the line's bytes were valid before the   |
|                          | merge and far memory's bytes elsewhere, and it is written to DRAM. The read that caused |
|                          | the merge gets error set. The merge completion still sets the line's 64 mask bits, so   |
|                          | later reads return the merged line from DRAM with error clear.                          |
+--------------------------+-----------------------------------------------------------------------------------------+
| DRAM read of an eviction | The far write carries the returned bytes at the eviction's byte enables, and far memory |
|                          | keeps them. No host response reports the error, because the top drops the error of      |
|                          | EVICT_DATA.                                                                             |
+--------------------------+-----------------------------------------------------------------------------------------+

==========
5 Far port
==========

The block issues far reads for fetches and far writes for evictions. The far id is laid out as follows.

===============  ==========  ===========================================================================
Bits             Field       Meaning
===============  ==========  ===========================================================================
far_req_id[7:6]  generation  cleared by rst_mem_n, advanced at every assertion of rst_ctl_n or rst_far_n.
                             An assertion counts only when its domain was out of reset.
far_req_id[5:0]  entry       pending-table entry and fill-buffer line
===============  ==========  ===========================================================================

A far read asks for one whole line. Its far_req_be is 0, and its far_req_data carries no meaning. Far memory answers
every read with one response carrying the request's id, in any order. A far write carries the byte enables of the
evicted line, all set where the line was whole. Far writes are posted. They get no response, and a write is done
when far_req_valid and far_req_ready are both high. Far memory must keep the order of requests to one address.
far_rsp_ready is low only while the far reset is asserted. The block accepts a response whose generation differs
from the current one, or whose entry waits for no far read, and drops it. Far memory must
answer every read before the block's third reset of clk_ctl or clk_far after the request, and must have no read
outstanding when rst_mem_n is asserted unless it is reset with it.

A far request that is offered when rst_ctl_n asserts, or loaded into the far request register at the first clk_ctl
edge after the assertion when that edge is a rising clk_far edge, stays offered with the old generation, because
only the far reset clears that register. If far memory takes such a write after the reset, the write updates far
memory, but the block does not take it for the write of a new eviction that reuses the entry. The response to such a
read is dropped. Far memory must take such a write before the block's third reset of clk_ctl after it was offered.

The far read for a host read that hits a partly valid line is started by the pending table, which takes the
lookup's allocation at the second clk_ctl edge after the lookup. That far read can therefore leave one clk_ctl cycle
later than the lookup alone would allow. Far memory sees no other effect of this cycle.

After rst_far_n the block sends again every eviction write that far memory had not accepted, so far memory can see
the same write twice. Both copies carry the same data and enables.

=================
6 Controller link
=================

6.1 Beats
---------

Each link moves 320-bit beats of 256 data bits and 64 sideband bits. Beat 0 holds line bytes 0 to 31 (line bits
[255:0]) and beat 1 holds bytes 32 to 63 (line bits [511:256]). mcN_dn_mask[k] is the byte enable of data byte k of
the beat. A write is two beats on consecutive valid cycles, beat 0 first. A read command is one beat with data 0 and
mask 0. The sideband fields are the following.

===========  =========  ============================================================
Beat         Bits       Field
===========  =========  ============================================================
down beat 0  [257:256]  opcode, 2'b01 read, 2'b10 write
down beat 0  [263:258]  controller id {generation, slot[4:0]}
down beat 0  [291:264]  DRAM slot, byte address bits [35:8]
down beat 0  [319:292]  0
down beat 1  [259:256]  metadata tag, byte address bits [39:36]
down beat 1  [260]      metadata valid
down beat 1  [319:261]  0
up beat 0    [261:256]  controller id of the read
up beat 0    [263:262]  status, 0 for success
up beat 0    [319:264]  0
up beat 1    [319:256]  stored metadata word of the line, 0 for a line never written
===========  =========  ============================================================

The controller stores the 8 B metadata word in the first half of the line's 16 B metadata sideband and keeps the
second half for its own ECC. A write carries the current generation and slot 0 and gets no response. The two beats of
a read response arrive on consecutive clk_mem cycles, beat 0 first. Read responses may return in any order, and the
controller must keep the order of accesses to one address.

6.2 Credits
-----------

The link is credit-based in both directions. The credit rules are the following.

+-----------+----------------------------------+----------------------------------+----------------------------------+
| Direction | Credits after rst_mem_n          | Spent                            | Returned                         |
+===========+==================================+==================================+==================================+
| down      | 16 beat credits held by the      | one per beat, and a write is     | one per mcN_dn_credit pulse,     |
|           | block                            | sent only when both of its       | high for one clk_mem cycle       |
|           |                                  | credits are held                 |                                  |
+-----------+----------------------------------+----------------------------------+----------------------------------+
| up        | 8 beat credits held by the       | one per beat, and a response is  | one per mcN_up_credit pulse, two |
|           | controller                       | sent only when both of its       | pulses on consecutive clk_mem    |
|           |                                  | credits are held                 | cycles when a line leaves the    |
|           |                                  |                                  | block's up buffer                |
+-----------+----------------------------------+----------------------------------+----------------------------------+

A credit returned in the same cycle as a beat is spent is counted as well. The block never holds more than 16 down
credits, and the controller never holds more than 8 up credits. The block holds four lines of up beats, so it
accepts every beat the controller sends with a credit. Both ends are reset by rst_mem_n, so the counts agree after
every mem reset.

6.3 Ids
-------

The partition tracks up to 32 outstanding reads in slots. The generation bit is cleared by rst_mem_n and flips at
every assertion of rst_ctl_n. An assertion counts only when its domain was out of reset. A response whose generation
differs from the current one, or whose slot has no read outstanding, is dropped, and its two up credits are still
returned. A line already in the up buffer when the generation flips is dropped too. The controller must answer every
read before the end of the tracker sweep that follows the partition's second assertion of rst_ctl_n after the read,
so that no slot is reused with the same generation while an older response is outstanding. An answer within 256
clk_ctl cycles always meets this.

===============
7 Register ring
===============

7.1 Frames
----------

The ring passes from ring_in through five nodes to ring_out in the following order: the top's node (hop 0),
``u_channel0`` (hop 1), ``u_channel1``, ``u_channel2`` and ``u_channel3`` (hop 4). Each node has one clk_ring
register stage, so a byte reaches ring_out five clk_ring cycles after it enters ring_in. A frame is two bytes on
consecutive valid cycles, a header and then a data byte. Frames may follow each other without an idle cycle. The
header fields are the following.

===========  ==============
Bits         Field
===========  ==============
header[7]    done
header[6:4]  hop count
header[3]    write
header[2:0]  register index
===========  ==============

A node handles the frames it receives as follows.

======================  ============================  ==================  ==============
Header                  Action                        Header forwarded    Data forwarded
======================  ============================  ==================  ==============
done 1                  none                          unchanged           unchanged
done 0, hop not 0       none                          hop decreased by 1  unchanged
done 0, hop 0, write 1  register written if writable  done 1, hop 0       unchanged
done 0, hop 0, write 0  register read                 done 1, hop 0       register value
======================  ============================  ==================  ==============

A frame with hop 5 to 7 addresses no node and leaves ring_out with done clear and its hop decreased by 5. A node
takes a valid byte as a header when the cycle before it was idle or held a data byte, and the next valid byte as its
data. A header without its data byte is forwarded like any header, and the node takes the next valid byte after an
idle cycle as a header again.

7.2 Registers
-------------

Every node has the following registers.

======  =================  ======================  ========
Index   Register           Access                  Reset
======  =================  ======================  ========
0       identifier, 8'hDC  read only               constant
1       scratch            read and write          0
2       status[7:0]        read only               0
3       status[15:8]       read only               0
4 to 7  none               read 0, writes ignored
======  =================  ======================  ========

status is a snapshot of a 16-bit word in the node's functional clock domain. A toggle handshake refreshes it
continuously, so a read returns a value captured at most eight clk_ring cycles earlier, with no order against the
other ports. The status words are the following.

+-----------+------------------+-------------------------------------------------------------------------------------+
| Node      | Functional clock | status[15:0]                                                                        |
+===========+==================+=====================================================================================+
| top       | clk_ctl          | [15:9] pending entries in use, counted from the second clk_ctl edge after their     |
|           |                  | lookup, [8] tracker sweep busy, [7:6] router queue entries in use (0 or 1), [5:4]   |
|           |                  | eviction group 1 and group 0 busy, one bit each, [3] an accepted host request not   |
|           |                  | yet taken by a lookup, [2] host_rsp_valid, [1:0] 0                                  |
+-----------+------------------+-------------------------------------------------------------------------------------+
| partition | clk_mem          | [15:11] down credits held by the issue logic, which deducts a write's two credits   |
|           |                  | as its beat 0 leaves and adds a returned credit one clk_mem cycle after its pulse,  |
|           |                  | [10:5] controller reads outstanding, [4:0] 0                                        |
+-----------+------------------+-------------------------------------------------------------------------------------+

The partition's down credit count can therefore read up to three below the count that its controller pins imply.

ring_out_valid is low while rst_ring_n is asserted, and ring bytes that arrive during the reset are lost.

======================
8 Collisions and order
======================

Requests can meet on one address or one resource in the following cases. The table gives the outcome, or says that
the order is free. Request order means the order in which the host port accepted the requests.

+----------------------------------------------------+---------------------------------------------------------------+
| Case                                               | Outcome                                                       |
+====================================================+===============================================================+
| read after write, same line                        | The read returns the write's bytes. The read's lookup sees    |
|                                                    | the write's mask through the bypass, and the read's DRAM      |
|                                                    | access follows the write through the router's queue and at    |
|                                                    | the controller.                                               |
+----------------------------------------------------+---------------------------------------------------------------+
| write after write, same line                       | Each byte holds the data of the later of the two writes that  |
|                                                    | enabled it. The order of the two completions is free.         |
+----------------------------------------------------+---------------------------------------------------------------+
| reads of one line                                  | Each returns the line, and the order of the responses is      |
|                                                    | free.                                                         |
+----------------------------------------------------+---------------------------------------------------------------+
| partial write during a fetch of the same line      | The write stalls on the pending entry until the merge         |
|                                                    | completion, which is sent only after the merged line took its |
|                                                    | credits. Its bytes then overwrite the merged line.            |
+----------------------------------------------------+---------------------------------------------------------------+
| read during a fetch of the same line               | The read stalls on the pending entry until it retires, and is |
|                                                    | then looked up like a new request.                            |
+----------------------------------------------------+---------------------------------------------------------------+
| write to another line of the sector during a fetch | No stall. The fetched line's merge and mask update are        |
|                                                    | unaffected.                                                   |
+----------------------------------------------------+---------------------------------------------------------------+
| two sectors in one DRAM slot, write                | A write to sector T while sector S with the same slots is     |
|                                                    | tracked evicts S first. The router sends S's eviction reads   |
|                                                    | ahead of T's write, and requests to S's lines stall until far |
|                                                    | memory accepts their writes.                                  |
+----------------------------------------------------+---------------------------------------------------------------+
| two sectors in one DRAM slot, read                 | A read of T while S is tracked misses the tracker and the     |
|                                                    | tag, and returns far memory's line. The line is not written   |
|                                                    | to DRAM because S owns the slot. A read of T's line in a      |
|                                                    | channel where S wrote nothing returns T's clean line from     |
|                                                    | DRAM if its valid bit is set.                                 |
+----------------------------------------------------+---------------------------------------------------------------+
| two requests for one DRAM location                 | A request whose addr[17:6] matches that of a pending read,    |
|                                                    | merge or fill entry stalls until the entry retires, whichever |
|                                                    | sector the entry belongs to, so a fill never lands after a    |
|                                                    | write of another sector to the same location. A request to    |
|                                                    | another location with the same addr[17:6] stalls too.         |
+----------------------------------------------------+---------------------------------------------------------------+
| eviction and an earlier write to the victim        | Writes accepted before the eviction's lookup reach DRAM ahead |
|                                                    | of the eviction read, so far memory receives their bytes.     |
+----------------------------------------------------+---------------------------------------------------------------+
| eviction and a later access to the victim          | An access to an evicted line stalls until far memory accepts  |
|                                                    | that line's write, then misses the tracker and is served as   |
|                                                    | for any untracked sector. An access to a line of the victim   |
|                                                    | that had no valid byte does not stall.                        |
+----------------------------------------------------+---------------------------------------------------------------+
| victim choice                                      | Free among the ways without a pending entry. A request        |
|                                                    | finding no such way stalls.                                   |
+----------------------------------------------------+---------------------------------------------------------------+
| host responses                                     | Free. Every response carries its request's id, and two        |
|                                                    | requests with the same id get two responses in either order.  |
+----------------------------------------------------+---------------------------------------------------------------+
| controller read responses                          | Free. The id names the slot, and responses of an old          |
|                                                    | generation or to an idle slot are dropped with their credits  |
|                                                    | returned.                                                     |
+----------------------------------------------------+---------------------------------------------------------------+
| far read responses                                 | Free. The id names the entry, and responses of an old         |
|                                                    | generation are accepted and dropped.                          |
+----------------------------------------------------+---------------------------------------------------------------+
| far writes to one address                          | Sent in the order they were accepted by the fetch engine. A   |
|                                                    | write repeated after rst_far_n carries the same data.         |
+----------------------------------------------------+---------------------------------------------------------------+
| completions and host requests at the lookup        | Merge completions go first and never wait. Fill operations    |
|                                                    | come next and host requests last.                             |
+----------------------------------------------------+---------------------------------------------------------------+
| merged line and new requests in a partition        | The merged line's write goes to the controller first.         |
+----------------------------------------------------+---------------------------------------------------------------+
| down credit returned as a beat is sent             | Both are counted, and the block never exceeds 16 credits.     |
+----------------------------------------------------+---------------------------------------------------------------+
| status read during traffic                         | Returns a recent snapshot, with no order against other ports. |
+----------------------------------------------------+---------------------------------------------------------------+

=================
9 Resets at ports
=================

Every ready and valid output is low while its domain's reset is asserted, even with the clock stopped. The outputs and
their domains are the following.

+--------------------------------+-----------------------------------------------------------------------------------+
| Output                         | Low while                                                                         |
+================================+===================================================================================+
| host_req_ready, host_rsp_valid | rst_ctl_n or rst_mem_n is asserted, and host_req_ready also during the tracker    |
|                                | sweep                                                                             |
+--------------------------------+-----------------------------------------------------------------------------------+
| far_req_valid, far_rsp_ready   | rst_far_n or rst_mem_n is asserted                                                |
+--------------------------------+-----------------------------------------------------------------------------------+
| mcN_dn_valid, mcN_up_credit    | rst_mem_n is asserted                                                             |
+--------------------------------+-----------------------------------------------------------------------------------+
| ring_out_valid                 | rst_ring_n is asserted                                                            |
+--------------------------------+-----------------------------------------------------------------------------------+

host_rsp_write and host_rsp_error are cleared by the ctl reset, and far_req_write by the far reset. They stay 0 after
the release until the first response or far request is offered. The data, address, id and byte enable outputs of both
ports are not reset and have no meaning while their valid is low.

phase_ctl and phase_far are high from the second clk_mem edge after rst_mem_n asserts until the sixth clk_mem edge
after its release, because they are registered without reset from flags that the mem reset sets. The fifth edge is
the first rising edge of clk_ctl and clk_far, so both outputs are in phase from that edge on, and the phase
simulation checks this after every reset. A host or far memory must not take them as marking clock edges before it.

What each reset does to the transfers in flight, and its minimum length, are given in the Fatimar-DCE specification,
section 7.
