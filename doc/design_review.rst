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
|       | the 6 allowed.                |          | (placed at the bus's west end, | over 6 clk_ctl cycles). On the |
|       |                               |          | spec 8.2), gearbox reads the   | RTL of eec810a it prints at    |
|       |                               |          | line register while staging is | most 9 clk_mem cycles against  |
|       |                               |          | empty.                         | 12.                            |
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

=====================================
2 Review of the clock insertion split
=====================================

Sections 9.4 and 9.5 of the specification were rewritten to split clock insertion between the partitions and the
top, and the changed clocking was reviewed as the plan was, by working concrete cases through it. The review was
given the requirements and sections 6, 7.1, 9.1, 9.2, 9.4 and 9.5 of the specification, and not sections 7.2 to 7.4
or 9.3, the constraints or the flow. Each finding was then checked against the whole repository. Its row says where
it is answered elsewhere, what was corrected in sections 9.4 and 9.5, or what remains open and what would cover it.
Severities are as found. The figures of runs R042 (the partition's views after routing) and R043 (a top tree with
SLVT clock buffers on R040's placement) are those of section 9.4. Neither run has a record in the run log yet, and no
fast- or typical-corner arrivals have been taken from R043.

The findings of this review are the following.

+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| Id    | Failing case                  | Severity | Fix                            | Cover                          |
+=======+===============================+==========+================================+================================+
| CK-1  | The top's host, far and phase | high     | Partly fixed. The port         | Open: tests/layout             |
|       | registers come out at the     |          | registers must come to 595 ps, | (top.insertion.ports) on a     |
|       | means of its trees in R043,   |          | with the top's trees shorter.  | routed top. R047's means are   |
|       | 646 ps (clk_mem), 648 ps      |          | 280126d and 02ac9b0 give the   | from its tree stage, placement |
|       | (clk_ctl, 629 to 673 ps) and  |          | top SLVT dividers and clock    | parasitics, slow corner; its   |
|       | 643 ps (clk_far), not within  |          | gates, a trunk for the tracker | port registers have not been   |
|       | 580 to 610 ps. Against        |          | SRAMs and root stages given    | measured one by one.           |
|       | devices at 595 ps the output  |          | back after the SRAM taps:      |                                |
|       | budgets of section 9.1 become |          | R047's tree puts the means at  |                                |
|       | 238, 890 and 1,688 ps instead |          | 615 ps (clk_mem), 609 ps       |                                |
|       | of 274, 928 and 1,721 ps, the |          | (clk_ctl) and 606 ps           |                                |
|       | host and far inputs lose      |          | (clk_far), against 678, 666    |                                |
|       | about 50 ps of hold margin,   |          | and 661 ps in R044. The        |                                |
|       | and section 9.1 gives no      |          | clk_mem mean stays 5 ps beyond |                                |
|       | minimum budget.               |          | the window and stands under    |                                |
|       |                               |          | insertion in the pending list. |                                |
|       |                               |          | Section 9.4 says that the      |                                |
|       |                               |          | constraints time these ports   |                                |
|       |                               |          | against the top's own mean, so |                                |
|       |                               |          | its timing does not show the   |                                |
|       |                               |          | loss. Section 9.5 lists the    |                                |
|       |                               |          | minimum budgets, 0 ps at the   |                                |
|       |                               |          | top's ports.                   |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| CK-2  | The partitions' line outputs, | high     | Answered for the check, open   | Hold at both corners by        |
|       | about 2,400 bits, launch at   |          | for the cost. The top's hold   | sign-off and tests/flat on a   |
|       | 595 ps into top registers at  |          | timing, with the partition's   | routed top, not yet run on the |
|       | about 648 ps, so hold needs   |          | views and flat, times these    | SLVT trees. R039 mended hold   |
|       | about 50 ps of skew, about    |          | paths at both corners, and the | at both corners on placement   |
|       | 60 ps of OCV and 10 ps of     |          | top repairs them after the     | parasitics with about 7,800    |
|       | margin from register to       |          | tree with the kit's delay      | buffers, with LVT trees.       |
|       | register. Sections 9.1 and    |          | cells, one session a corner.   |                                |
|       | 9.2 give no hold budget, the  |          | OCV is counted once: on the    |                                |
|       | partition's line minimum      |          | launching cell in the minimum, |                                |
|       | assumes that the top's leaves |          | and on the clock paths by the  |                                |
|       | precede its mean by at most   |          | timer. Section 9.5 now gives   |                                |
|       | 15 ps with no target to hold  |          | the minimums in a table, the   |                                |
|       | it, and OCV may be counted    |          | cross-level OCV that they      |                                |
|       | twice.                        |          | leave out, the 115 ps that     |                                |
|       |                               |          | each line output path needs,   |                                |
|       |                               |          | and that the 15 ps is no       |                                |
|       |                               |          | target. Bringing the top's     |                                |
|       |                               |          | registers to 595 ps (CK-1)     |                                |
|       |                               |          | takes off the 50 ps.           |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| CK-3  | The levels are matched at the | high     | Open: level matched pairs with | Open: hold at the fast corner  |
|       | slow corner with unlike       |          | cells of one threshold voltage | in both modes by sign-off and  |
|       | cells: LVT root delay stages  |          | (for example SLVT delay stages | tests/flat. No fast- or        |
|       | against the divider register  |          | at the top's roots and         | typical-corner arrivals exist  |
|       | and an SLVT inverter and mux, |          | partition pins), and read the  | for R043, and tests/layout     |
|       | and the partition's LVT tree  |          | crossing skew at the fast      | works at the slow corner only. |
|       | behind LVT delay stages       |          | corner. The layout script      |                                |
|       | against the top's SLVT tree.  |          | already judges crossing skew   |                                |
|       | At the fast and typical       |          | register pair by register      |                                |
|       | corners the skew at crossing  |          | pair, not by means. Section    |                                |
|       | flops, between clk_mem and    |          | 9.5 now says which cells stand |                                |
|       | the divided clocks and across |          | on each side. The tree stage   |                                |
|       | the levels, is unknown, and   |          | loads both corners, in which a |                                |
|       | the levelling uses means.     |          | generated clock's latency has  |                                |
|       |                               |          | been seen to mix them (record  |                                |
|       |                               |          | of R019 to R023), so the       |                                |
|       |                               |          | levelling is also to be        |                                |
|       |                               |          | confirmed with the slow corner |                                |
|       |                               |          | alone.                         |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| CK-4  | In shift the muxes pass       | high     | Answered by the flow: each     | The taps in a trial on R038's  |
|       | clk_mem. Unless their shift   |          | mux's shift input taps the     | tree (record of R039 and R040, |
|       | inputs are tapped to stand    |          | clk_mem root delay chain six   | section 4): shift hold from    |
|       | for the divider and its       |          | stages (90 to 108 ps) after    | -303.2 to -24.3 ps and removal |
|       | inverter, about 100 ps, the   |          | the entry buffer, for the      | at the far synchronizer from   |
|       | divided trees run that much   |          | divider's clock to output and  | -287.0 to +37.0 ps, slow       |
|       | off the clk_mem tree and the  |          | its inverter (116 ps in R040), | corner, placement parasitics.  |
|       | tracker SRAMs' lead reverses. |          | so the divided trees are 8 to  | Shift at both corners by       |
|       | The capture mode and the      |          | 26 ps early in shift. Every    | sign-off and tests/flat on a   |
|       | clock gates' test enable are  |          | clock gate's test enable is    | routed top: open. Capture:     |
|       | not named.                    |          | scan_en (specification,        | open, it needs a capture mode  |
|       |                               |          | section 4, for the partition,  | in the constraints.            |
|       |                               |          | and the RTL at the top).       |                                |
|       |                               |          | Section 9.5 now states both.   |                                |
|       |                               |          | Open: the capture cycle        |                                |
|       |                               |          | (scan_mode high, scan_en low)  |                                |
|       |                               |          | is timed in no mode of the     |                                |
|       |                               |          | constraints.                   |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| CK-5  | The budgets of sections 9.1   | medium   | Answered for timing: both      | Setup and hold at the          |
|       | and 9.2 deduct skew and       |          | levels' constraints derate     | crossings by sign-off and      |
|       | uncertainty but not the OCV   |          | cell and net delays by 5%,     | tests/flat, both with the      |
|       | of the clock paths that the   |          | early and late, so sign-off    | derates.                       |
|       | two ends do not share, about  |          | and flat timing count OCV.     |                                |
|       | 55 to 63 ps at a crossing of  |          | Section 9.4 now says that the  |                                |
|       | registers clocked 595 to      |          | skew targets leave it out and  |                                |
|       | 650 ps after the pin.         |          | what it costs a crossing, 55   |                                |
|       |                               |          | to 60 ps from the entry        |                                |
|       |                               |          | buffer. The tables of sections |                                |
|       |                               |          | 9.1 and 9.2 are not restated.  |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| CK-6  | The dividers take clk_mem at  | medium   | Answered in part: only the     | Recovery at the dividers by    |
|       | the entry buffer, about       |          | test muxes read the divider    | sign-off and tests/flat on a   |
|       | 600 ps ahead of the clk_mem   |          | outputs, so no data path       | routed top, not read since     |
|       | register that releases their  |          | starts there. The dividers'    | R030.                          |
|       | reset, so that release, and   |          | reset is a register of its own |                                |
|       | any data path from a divider  |          | in dce_clock_reset, since      |                                |
|       | register to a leaf, gets one  |          | taking it through the mem      |                                |
|       | clk_mem period less about     |          | reset's buffer tree missed     |                                |
|       | 600 ps.                       |          | recovery by 312 ps (R018) and  |                                |
|       |                               |          | 59 ps (R020). R026 then had    |                                |
|       |                               |          | +54 ps after its tree, but the |                                |
|       |                               |          | routed R030 missed by          |                                |
|       |                               |          | 118.5 ps. Section 9.5 now      |                                |
|       |                               |          | states the hazard. Open: read  |                                |
|       |                               |          | the recovery on the SLVT       |                                |
|       |                               |          | trees, and if it misses, clock |                                |
|       |                               |          | that register from an early    |                                |
|       |                               |          | branch beside the dividers.    |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| CK-7  | The tracker SRAM clocks lead  | medium   | Answered in the specification, | tests/layout                   |
|       | the mid-cycle registers by 50 |          | section 9.3: 196 ps with the   | (top.tracker_lead, 50 to       |
|       | to 100 ps, so at the edge at  |          | early derate (218 ps typical), | 100 ps) and hold at both       |
|       | which the SRAMs write, their  |          | less at most 100 ps of lead    | corners by sign-off, not yet   |
|       | shortest clock to output must |          | and 10 ps, leaves at least     | on the SLVT trees. The lead    |
|       | exceed the lead, the OCV and  |          | 86 ps less the registers' hold | was last measured on R030      |
|       | 10 ps of hold margin.         |          | time, from which timing takes  | (22.9 to 323.8 ps, fail).      |
|       |                               |          | the OCV of the unshared clock  |                                |
|       |                               |          | paths. The SRAM views are      |                                |
|       |                               |          | typical only, so the figure is |                                |
|       |                               |          | an estimate.                   |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| CK-8  | A reset pin that rises close  | medium   | None needed: the credits       | test=reset_mem, test=reset_min |
|       | to an edge is released at the |          | restart at their reset values  | and the phase simulation.      |
|       | fourth or the fifth edge, and |          | at both ends with no exchange  |                                |
|       | the controllers synchronize   |          | (Fatimar-DCE interface         |                                |
|       | rst_mem_n on their own, so    |          | specification, section 6.2),   |                                |
|       | the two ends of a controller  |          | and no transfer starts before  |                                |
|       | link may leave reset some     |          | host_req_ready rises after the |                                |
|       | edges apart.                  |          | 256-cycle tracker sweep that   |                                |
|       |                               |          | follows the ctl release        |                                |
|       |                               |          | (specification, section 7.1).  |                                |
|       |                               |          | The ctl and far releases and   |                                |
|       |                               |          | the phase count follow the mem |                                |
|       |                               |          | release, so an edge more       |                                |
|       |                               |          | shifts them all together.      |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| CK-9  | Section 9.4 put the muxes at  | medium   | Sections 9.4 and 9.5           | tests/layout per partition     |
|       | 190 ps and the outer clk_ctl  |          | corrected: mux output at       | (insertion.clk_mem_ports, 580  |
|       | pins at 350 ps, section 9.5   |          | 186 ps (R040, LVT cells),      | to 610 ps from the top's pin   |
|       | at 200 ps plus 160 ps, and up |          | clk_ctl pins at 270 to 352 ps  | arrivals). Hold at the         |
|       | to about 15 ps late matched   |          | (R043) against the 343 ps      | controller inputs against a    |
|       | neither. Outer partitions     |          | needed, so the outer           | launch at 595 ps is checked    |
|       | clocked late against          |          | partitions run up to 9 ps late | nowhere: open.                 |
|       | controllers launching at      |          | and keep 1 ps of the 10 ps.    |                                |
|       | 595 ps lose that lateness     |          | Open: bring the outer clk_ctl  |                                |
|       | from the 10 ps controller     |          | branches to 343 ps, or budget  |                                |
|       | minimum budget.               |          | the controller minimum for the |                                |
|       |                               |          | latest partition.              |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| CK-10 | The requirements give 714 ps  | medium   | Answered: DR-13 and the        | tests/layout                   |
|       | of divided-clock insertion    |          | targets of section 9.4 read    | (insertion.clk_ctl at most     |
|       | and 100 ps of skew to clk_mem |          | 714 ps as an upper bound,      | 714 ps, crossing skew at most  |
|       | at 595 ps, which cannot both  |          | since built exactly it leaves  | 100 ps per register pair).     |
|       | hold, and the reading of      |          | 119 ps at crossings, and the   |                                |
|       | 714 ps as an upper bound is   |          | skew target then keeps the     |                                |
|       | not recorded with its reason. |          | divided clocks at 495 to       |                                |
|       |                               |          | 695 ps. The reason in section  |                                |
|       |                               |          | 9.4's table now names the      |                                |
|       |                               |          | requirement.                   |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| CK-11 | The minimum reset lengths and | medium   | Answered in the specification, | test=reset_mem,                |
|       | the effect of one domain's    |          | sections 7.2 (each reset       | test=reset_ctl,                |
|       | reset alone are not given in  |          | alone) and 7.3 (16 clk_mem, 8  | test=reset_far,                |
|       | the sections reviewed.        |          | clk_ctl, 8 clk_far and 4       | test=reset_ring,               |
|       |                               |          | clk_ring cycles), which the    | test=reset_min.                |
|       |                               |          | review was not given.          |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| CK-12 | No split of the line pins'    | medium   | Answered in the partition's    | The partition's sign-off       |
|       | setup budget between the      |          | constraints: 800 ps outside    | (R037, SIGNOFF PASS with these |
|       | levels is given.              |          | (the router register's clock   | maxima). Across the levels,    |
|       |                               |          | to output, up to 280 um of     | the top's sign-off and         |
|       |                               |          | wire and 100 ps of skew        | tests/flat on a routed top.    |
|       |                               |          | between levels), which leaves  |                                |
|       |                               |          | 963 ps inside. The controller  |                                |
|       |                               |          | pins get 610 ps outside (the   |                                |
|       |                               |          | top's 590 ps and 20 ps for its |                                |
|       |                               |          | port buffer). The              |                                |
|       |                               |          | specification does not restate |                                |
|       |                               |          | the split.                     |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| CK-13 | Removal at the ctl and far    | low      | Removal: none, the check is    | Removal: sign-off at both      |
|       | synchronizers' clears is      |          | pessimistic in func, since the | corners on a routed top, open. |
|       | timed against the             |          | first divided edge comes one   | Gated outputs: the assertion   |
|       | divided-clock edge of the     |          | clk_mem period later, and a    | run of the bench               |
|       | clk_mem edge that launches    |          | miss there would get a written | (tests/assert).                |
|       | the dividers' release, which  |          | exception with this reason.    |                                |
|       | does not occur while the      |          | Gated outputs: answered in the |                                |
|       | dividers are held. Also, the  |          | RTL, where                     |                                |
|       | 1.8 ns bound through the      |          | a_valid_clear_at_release (down |                                |
|       | mem-gated controller outputs  |          | gearbox) and                   |                                |
|       | has no assertion, only        |          | a_credit_clear_at_release (up  |                                |
|       | a_gated_outputs_low for the   |          | gearbox) check that the        |                                |
|       | ctl reset.                    |          | registers behind mc_dn_valid   |                                |
|       |                               |          | and mc_up_credit are clear     |                                |
|       |                               |          | when mem_rst_n releases.       |                                |
|       |                               |          | Section 9.2 names only         |                                |
|       |                               |          | a_gated_outputs_low.           |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| CK-14 | The clk_ring crossings are    | low      | None needed: the only word     | The crossings check of         |
|       | bounded at 1.8 ns, and a      |          | that crosses is the status     | sign-off (passed on R035's     |
|       | two-flop qualifier on clk_mem |          | snapshot from the functional   | build), and the bounded paths  |
|       | settles in 1,818 ps, which    |          | side into clk_ring, read after | in sign-off slack.             |
|       | leaves 18 ps.                 |          | the acknowledge has passed two |                                |
|       |                               |          | clk_ring flops (10 ns each).   |                                |
|       |                               |          | Toward clk_mem in the          |                                |
|       |                               |          | partition, or clk_ctl at the   |                                |
|       |                               |          | top, only the request toggle   |                                |
|       |                               |          | crosses, into a two-flop       |                                |
|       |                               |          | synchronizer, and no data is   |                                |
|       |                               |          | qualified there (ring node     |                                |
|       |                               |          | RTL, and Fatimar-DCE interface |                                |
|       |                               |          | specification, section 7.2).   |                                |
|       |                               |          | The bound covers the path into |                                |
|       |                               |          | the first flop.                |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| CK-15 | The dividers' next state and  | low      | Answered in the specification, | The phase simulation           |
|       | the divided clocks' polarity  |          | sections 6 and 7.1: both       | (tests/phase), after every     |
|       | are not given.                |          | dividers are held low by the   | reset.                         |
|       |                               |          | mem reset and rise at the      |                                |
|       |                               |          | first clk_mem edge after it    |                                |
|       |                               |          | (edge 5 of the release), and   |                                |
|       |                               |          | every rising clk_far edge is a |                                |
|       |                               |          | rising clk_ctl edge.           |                                |
|       |                               |          | dce_clock_div gives the next   |                                |
|       |                               |          | state: the divide-by-two       |                                |
|       |                               |          | toggles, and the               |                                |
|       |                               |          | divide-by-four holds each      |                                |
|       |                               |          | level for two clk_mem cycles   |                                |
|       |                               |          | with a second register.        |                                |
|       |                               |          | Section 6 still calls each     |                                |
|       |                               |          | divider one register.          |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| CK-16 | The partition's views assume  | low      | Sections 9.4 and 9.5           | tests/layout, which measures   |
|       | a BUFx8 or stronger at each   |          | corrected: the delay stages go | each partition at the slew     |
|       | clock pin, and the top's last |          | in directly in front of the    | that the top delivers. No      |
|       | stage in front of a pin is    |          | pin, so an LVT BUFx4f drives   | figure from it is recorded for |
|       | not stated.                   |          | every clk_mem pin and each     | R043.                          |
|       |                               |          | clk_ctl pin that needed delay, |                                |
|       |                               |          | and the last BUFx16f repeater  |                                |
|       |                               |          | the others. The partition's    |                                |
|       |                               |          | tree is built with a BUFx8 at  |                                |
|       |                               |          | its pins, and its views and    |                                |
|       |                               |          | share are written with an      |                                |
|       |                               |          | ideal drive, which the top     |                                |
|       |                               |          | reads at the slew it delivers. |                                |
|       |                               |          | Open: measure the share at     |                                |
|       |                               |          | that slew, or end each branch  |                                |
|       |                               |          | with a BUFx8.                  |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| CK-17 | No skew target is set within  | low      | None: the requirements set     | tests/layout (top.crossing,    |
|       | the top, and only mean        |          | none. The top's leaves are     | top.insertion.ports,           |
|       | arrivals are given.           |          | levelled to the 75th           | top.tracker_lead) and sign-off |
|       |                               |          | percentile of each clock, and  | slack.                         |
|       |                               |          | its targets are the crossing   |                                |
|       |                               |          | skew, the port window and the  |                                |
|       |                               |          | SRAM lead. Section 9.4 now     |                                |
|       |                               |          | gives the spread of R043's     |                                |
|       |                               |          | clk_ctl registers, 629 to      |                                |
|       |                               |          | 673 ps. Within one clock,      |                                |
|       |                               |          | setup and hold at both corners |                                |
|       |                               |          | decide.                        |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
