#########################
Fatimar-DCE design review
#########################

==========
1 Findings
==========

The architecture plan was reviewed against the requirements before design work began, by working concrete cases
through it and recomputing its budgets. Findings DR-01 to DR-16 are those of the Fatimar-DCE design review of the
architecture plan: DR-01 to DR-06 from its section Ordinary operation, DR-07 to DR-11 from its section Limits, errors
and mode changes, and DR-12 to DR-16 from its section Budgets. Findings SR-1 to SR-5 come from a second review of the
architecture as changed by the first, RT-1 from simulation of the RTL and RT-2 from
reading it. Every fix is part of the Fatimar-DCE
specification.

A cover names the testbench runs (``test=NAME``) whose cases drive the failing case, the phase simulation, the
project's own checks under ``tests/``, the Murphi models of the specification, section 12, or the flow and sign-off
runs of the Fatimar-DCE run log (R001 to R041). The testbench runs are workload, random (seeds 1 and 2), evict, order,
reset_mem, reset_ctl, reset_far, reset_ring, reset_min, errors and stale. The order run holds the cases of DR-01 to
DR-05, DR-10 and DR-11, and the stale run holds controller and far responses across resets. A model cover names a
passing run of ``make model`` (protocol, protocol_resets, protocol_deadlock or pipeline), which checks the protocol at
the sizes of the specification, section 12, and not the RTL. A cover that is not yet met, or that has no run, says so.

The findings of the first review are the following.

+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| Id    | Failing case                  | Severity | Fix                            | Cover                          |
+=======+===============================+==========+================================+================================+
| DR-01 | A partial write of sector S   | critical | Metadata valid is set only for | test=order (partial line       |
|       | lands in a slot holding a     |          | a whole line, narrowed by SR-1 | evicted from a slot that held  |
|       | clean line of sector T. Once  |          | to clean fills. A partial line | a clean line), test=evict,     |
|       | S is evicted, a read of S     |          | fails the tag check once       | model runs protocol and        |
|       | finds tag S valid and returns |          | untracked.                     | protocol_resets (clean-line    |
|       | T's other bytes as S's.       |          |                                | check)                         |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-02 | Two beats leave no sideband   | critical | Beat 0 sideband carries        | test=order (reads answered out |
|       | room for command, address and |          | command, id and DRAM slot,     | of order), test=random with    |
|       | id, and reads returned out of |          | beat 1 the metadata word, and  | reads reordered by the         |
|       | order from two banks swap     |          | the up link returns id and     | controller model               |
|       | their data.                   |          | status.                        |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-03 | The partition's registered    | high     | The flag is defined at the     | phase simulation, test=order   |
|       | copy of mem_phase is high one |          | gearbox and mem_phase is       | (lines back to back to one     |
|       | clk_mem cycle late, so beat 0 |          | driven early by the number of  | channel), test=workload        |
|       | of one line is paired with    |          | stages.                        |                                |
|       | beat 1 of the next.           |          |                                |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-04 | The registers between host    | high     | Slices beside the partitions   | test=order (unloaded latency   |
|       | and controller port add up to |          | removed, one router queue      | of write miss, write hit, read |
|       | 6.5 clk_ctl cycles, beyond    |          | entry with the output register | hit and read miss, which fails |
|       | the 6 allowed.                |          | midway, gearbox reads the line | over 6 clk_ctl cycles). On the |
|       |                               |          | register while staging is      | RTL of eec810a it prints at    |
|       |                               |          | empty.                         | most 9 clk_mem cycles against  |
|       |                               |          |                                | 12.                            |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-05 | A merge completion retires    | high     | The merge completion is sent   | test=order (down credits       |
|       | its entry before the merged   |          | only after the merged write    | withheld during a merge, then  |
|       | write takes credits, so a     |          | took both credits.             | a write to the line), model    |
|       | stalled write to the line     |          |                                | run pipeline (early MERGE_DONE |
|       | reaches DRAM first and is     |          |                                | fault found)                   |
|       | overwritten.                  |          |                                |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-06 | A single-channel stream       | medium   | The workload uses at most 512  | FIGURE lines of test=workload: |
|       | writes one line per sector,   |          | resident sectors.              | 998 host and 999 channel lines |
|       | fills the tracker after 1,024 |          |                                | per 1,000 clk_ctl cycles on    |
|       | lines and then evicts on      |          |                                | eec810a                        |
|       | every write, so the figure    |          |                                |                                |
|       | stays near 500.               |          |                                |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-07 | rst_mem_n stops clk_ctl, so   | high     | rst_mem_n asserts the ctl and  | test=reset_mem with the host   |
|       | synchronous ctl resets never  |          | far resets asynchronously,     | offering requests through the  |
|       | take effect and               |          | they release after the         | reset, test=reset_min, phase   |
|       | host_req_ready stays high     |          | dividers restart, and every    | simulation (reset release),    |
|       | through the reset.            |          | ready and valid output is      | and the four-state reset       |
|       |                               |          | gated by the asynchronous      | simulation (tests/reset),      |
|       |                               |          | reset.                         | which leaves no control output |
|       |                               |          |                                | unknown after reset at the top |
|       |                               |          |                                | (20 of 20) or in the partition |
|       |                               |          |                                | (8 of 8) on eec810a.           |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-08 | rst_far_n drops a fetch whose | high     | Generations on far and         | test=reset_far,                |
|       | entry never retires, and      |          | controller ids, stale          | test=reset_ctl, test=reset_min |
|       | rst_ctl_n clears the table    |          | responses dropped, lost        | in each clk_mem cycle of a     |
|       | while a far read is out, so   |          | fetches completed with an      | clk_far cycle, test=stale      |
|       | its late response is merged   |          | error, controllers share       | (controller reads and a far    |
|       | into a new fetch with the     |          | rst_mem_n.                     | read held across rst_ctl_n or  |
|       | same id.                      |          |                                | rst_far_n and answered after   |
|       |                               |          |                                | new requests took their slots  |
|       |                               |          |                                | or entry)                      |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-09 | Tracker SRAMs keep content    | high     | A 256-set sweep after          | test=reset_mem and             |
|       | through resets and power-up,  |          | rst_mem_n and rst_ctl_n with   | test=reset_ctl with a request  |
|       | so a mask update survives a   |          | host_req_ready low, and the    | offered through the reset,     |
|       | reset that dropped its write, |          | loss of dirty bytes is         | test=stale with requests       |
|       | and random valid ways are     |          | specified.                     | offered as soon as             |
|       | evicted to random far         |          |                                | host_req_ready rises after     |
|       | addresses.                    |          |                                | rst_ctl_n. Random SRAM         |
|       |                               |          |                                | contents at power-up are not   |
|       |                               |          |                                | yet simulated.                 |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-10 | A read miss needing a fill    | high     | An entry and fill line are     | test=order (partial reads and  |
|       | returns behind 64 merges, and |          | reserved at lookup by every    | misses beyond 64 entries),     |
|       | only those merges can free    |          | read that may need a fill.     | test=random, model runs        |
|       | the entry it needs while it   |          |                                | protocol_deadlock and pipeline |
|       | blocks their data in the      |          |                                | (two entries)                  |
|       | in-order up path.             |          |                                |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-11 | A read miss of S' plans a     | high     | The pending match compares the | test=order (two sectors of one |
|       | clean fill of a slot, a write |          | DRAM location addr[35:6], not  | slot, a fill racing a write),  |
|       | of S to the same slot is      |          | the line address.              | test=evict, model run protocol |
|       | allocated before the fill     |          |                                | (protected by the fill         |
|       | lands, and the fill           |          |                                | decision, specification        |
|       | overwrites it.                |          |                                | section 12.3)                  |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-12 | The tracker loop budget left  | high     | Tracker SRAM clocks lead the   | Slow-corner timing of both     |
|       | out crossing skew. 909 ps     |          | tracker's clk_ctl and          | halves and of the next read    |
|       | less 240, 100, 55 and 30 ps   |          | mid-cycle registers by 50 to   | address, not yet met. Routed,  |
|       | leaves 484 ps, not 590 ps.    |          | 100 ps. After the top missed   | R035 missed by 220.6 ps into   |
|       |                               |          | setup on the lookup (runs R029 | the SRAMs' next read address.  |
|       |                               |          | and R030), the SRAMs read at   | On the frozen RTL, R038 missed |
|       |                               |          | the edge that starts the       | by 142.0 ps after the tree     |
|       |                               |          | clk_ctl cycle and write in     | into mid_victim_ready, and     |
|       |                               |          | mid-cycle, and mid-cycle       | R040 on its global routes by   |
|       |                               |          | registers split the lookup     | 197.8 ps in the first half     |
|       |                               |          | into two clk_mem periods       | (clk_mem) and 59.3 ps in the   |
|       |                               |          | (specification, section 9.3).  | second (clk_ctl). On the       |
|       |                               |          |                                | earlier RTL, run R030 missed   |
|       |                               |          |                                | both halves. The layout script |
|       |                               |          |                                | last measured the SRAM lead on |
|       |                               |          |                                | R030 (22.9 to 323.8 ps, fail). |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-13 | clk_mem at 595 ps and divided | high     | clk_mem at 595 ps within a 30  | Insertion and skew at the slow |
|       | clocks at 714 ps leave 119 ps |          | ps window at port registers,   | corner by the layout script    |
|       | at crossings, and a clk_mem   |          | divided clocks at most 714 ps  | and flat timing, not yet met.  |
|       | tree shorter than 595 ps      |          | and within 100 ps of clk_mem.  | R035: clk_mem 677 to 716 ps at |
|       | shrinks the controller input  |          |                                | the partition flops against    |
|       | window while timing from the  |          |                                | 595 ps, their clk_ctl 676 to   |
|       | mean arrival still passes.    |          |                                | 732 ps against at most 714 ps, |
|       |                               |          |                                | crossing skew inside the       |
|       |                               |          |                                | partitions at most 38 ps.      |
|       |                               |          |                                | R030: 702 to 816 ps.           |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-14 | Only M7 crosses the           | high     | One request bus east, one      | Global route overflow of the   |
|       | partitions, and the SRAM row  |          | response chain west, fill      | top: 0 in R029, R030, R035,    |
|       | takes most of the band, which |          | buffer in the north-west       | R039 and R040, against 131,841 |
|       | leaves about 2,200 tracks for |          | beside the host port.          | with the first 24 um band      |
|       | about 2,700 converging nets.  |          |                                | (R018). R035 routed with no    |
|       |                               |          |                                | violation. Detours of up to    |
|       |                               |          |                                | 520 um along the partitions'   |
|       |                               |          |                                | top edge remain (R039, R040).  |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-15 | Slices beside the partitions  | medium   | Slices removed, and the top    | Cell count per unit of the     |
|       | add 4,840 flops that break no |          | estimate restated from         | synthesis of the frozen RTL,   |
|       | long wire and add cross-level |          | synthesis: 16,000 cells in the | generated by                   |
|       | hold paths, and the named     |          | plan, 50,000 from the          | flow/unit_cells.py             |
|       | flops alone reach about       |          | synthesis at RTL freeze, with  | (specification, section 8.3):  |
|       | 10,000.                       |          | a sign-off limit of 100,000.   | 49,680 cells in the top's      |
|       |                               |          |                                | units, 49,700 flat (R038).     |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-16 | A host clocked at 550 MHz has | medium   | phase_ctl and phase_far        | Phase simulation. The phase    |
|       | no way to find the clk_ctl    |          | outputs on clk_mem, timed like | outputs' budget of 590 ps is   |
|       | edge and can align to the     |          | the controller outputs.        | in the top's sign-off limits   |
|       | wrong clk_mem edge, leaving   |          |                                | and timed in sign-off, where   |
|       | 89 ps of its 998 ps.          |          |                                | R035 missed it by 52.7 ps on   |
|       |                               |          |                                | phase_ctl (open).              |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+

The findings of the second review are the following.

+------+--------------------------------+----------+--------------------------------+--------------------------------+
| Id   | Failing case                   | Severity | Fix                            | Cover                          |
+======+================================+==========+================================+================================+
| SR-1 | A host write or merge that     | critical | Metadata valid is set only by  | test=reset_ctl and             |
|      | completes a line stores it     |          | fills of clean lines, and      | test=reset_mem with lines      |
|      | with metadata valid set. A     |          | writes and merges store valid  | reverting in the reference     |
|      | reset that clears the tracker  |          | clear. The system clears all   | model, model run               |
|      | leaves the line looking clean, |          | DRAM metadata after power-up.  | protocol_resets                |
|      | so reads return the written    |          |                                | (valid-on-merge fault found)   |
|      | bytes until the line is        |          |                                |                                |
|      | evicted or refilled and then   |          |                                |                                |
|      | the older far-memory data.     |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| SR-2 | After rst_far_n a far response | high     | The far id is widened to 8     | test=reset_far with far        |
|      | to a read issued before the    |          | bits with a 2-bit generation   | responses delayed across the   |
|      | reset arrives late and is      |          | that advances on every reset   | reset (4 to 24 cycles),        |
|      | taken for a new fetch that     |          | that abandons far transfers,   | test=reset_min, test=stale (a  |
|      | reuses the entry and so the    |          | and responses of another       | far read held across rst_far_n |
|      | same 6-bit id.                 |          | generation are dropped.        | or rst_ctl_n and answered      |
|      |                                |          |                                | after a new fetch took its     |
|      |                                |          |                                | entry), model run              |
|      |                                |          |                                | protocol_resets                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| SR-3 | Host and far port budgets are  | high     | Host, far and phase port       | Sign-off hold at the fast      |
|      | timed against the port         |          | registers are built to the     | corner, not yet met: R035      |
|      | registers' own mean arrival.   |          | common 595 ps clk_mem          | missed by 82.6 ps on 2,992     |
|      | Divided-clock registers built  |          | insertion within a 30 ps       | endpoints, the host and far    |
|      | later than clk_mem's 595 ps    |          | window.                        | inputs among them, with no     |
|      | insertion then pass timing     |          |                                | hold repair at the top. R040   |
|      | while the real hold margin to  |          |                                | met hold at both corners on    |
|      | a device launching at 595 ps   |          |                                | placement parasitics. The      |
|      | is short.                      |          |                                | insertion of each port         |
|      |                                |          |                                | register against 580 to 610 ps |
|      |                                |          |                                | is not yet measured, and the   |
|      |                                |          |                                | mean over the top's registers  |
|      |                                |          |                                | was 709.6 ps on clk_mem in     |
|      |                                |          |                                | R035.                          |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| SR-4 | rst_far_n alone while an       | high     | The eviction line stays in the | test=reset_far and             |
|      | eviction's far write has not   |          | fill buffer with its pending   | test=reset_min with evictions  |
|      | been accepted either drops the |          | entry and is sent again after  | in their traffic. A reset      |
|      | dirty line or leaves its entry |          | the reset.                     | during an eviction's far write |
|      | pending forever, which stalls  |          |                                | is not forced.                 |
|      | every later request to that    |          |                                |                                |
|      | location.                      |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| SR-5 | With every channel queue full, | high     | A host request or fill         | test=order (full pending       |
|      | a lookup holding a fill waits  |          | operation is looked up only    | table), test=random with host  |
|      | for queue space, the queues    |          | when the queue entry is free   | responses held back, model     |
|      | wait for the partitions, and   |          | or leaves. Merge completions   | runs protocol_deadlock and     |
|      | the partitions wait for the    |          | take the lookup first and need | pipeline (deadlock check with  |
|      | response chain, whose          |          | no queue entry.                | a two-entry queue,             |
|      | completions wait for the       |          |                                | specification section 12.4).   |
|      | lookup.                        |          |                                | Controller credits are         |
|      |                                |          |                                | withheld only in the DR-05     |
|      |                                |          |                                | case.                          |
+------+--------------------------------+----------+--------------------------------+--------------------------------+

The findings from simulation and reading of the RTL are the following.

+------+--------------------------------+----------+--------------------------------+--------------------------------+
| Id   | Failing case                   | Severity | Fix                            | Cover                          |
+======+================================+==========+================================+================================+
| RT-1 | The divided clocks come from a | high     | clk_mem state read by          | Every testbench run repeated   |
|      | register on clk_mem.           |          | divided-clock logic changes    | with the divider register      |
|      | Zero-delay simulation of the   |          | only at mid-cycle edges. No    | written with a nonblocking     |
|      | netlist, or of RTL read by     |          | clk_ctl register takes the     | assignment, so that            |
|      | Yosys, lets a clk_ctl register |          | tracker SRAM outputs, only     | divided-clock registers take   |
|      | take the new value of a        |          | mid-cycle registers on         | new values. All runs passed    |
|      | clk_mem register or SRAM       |          | clk_mem, which take the value  | with the earlier result        |
|      | output that changes on the     |          | from before the SRAMs'         | latches, and the runs are not  |
|      | same edge, while the RTL       |          | mid-cycle write.               | yet repeated with the          |
|      | divider gives the old one, so  |          |                                | mid-cycle registers. The       |
|      | the two simulations disagree.  |          |                                | changed divider is not in the  |
|      |                                |          |                                | repository, so this cover      |
|      |                                |          |                                | cannot be repeated from it.    |
|      |                                |          |                                | The sign-off gatesim check,    |
|      |                                |          |                                | which runs the bench on the    |
|      |                                |          |                                | synthesized and final          |
|      |                                |          |                                | netlists, passed on R035's     |
|      |                                |          |                                | build (f375106).               |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| RT-2 | An eviction's far write waits  | high     | The fetch engine keeps the     | test=stale (a far write taken  |
|      | in the far request register    |          | generation of the accepted     | after rst_ctl_n by a reused    |
|      | through rst_ctl_n, and far     |          | request and counts a far write | entry), which failed on the    |
|      | memory takes it only after a   |          | as done only at the current    | RTL before the fix             |
|      | new eviction has reused its    |          | generation (specification,     |                                |
|      | entry. Reported by entry       |          | section 5).                    |                                |
|      | alone, the acceptance releases |          |                                |                                |
|      | the new eviction's line, so a  |          |                                |                                |
|      | write to that line completes   |          |                                |                                |
|      | before the line's far write,   |          |                                |                                |
|      | which then goes out with the   |          |                                |                                |
|      | next victim's sector.          |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
