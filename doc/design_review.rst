#########################
Fatimar-DCE design review
#########################

==========
1 Findings
==========

The architecture plan was reviewed against the requirements before design work began, by working concrete cases
through it and recomputing its budgets. Findings DR-01 to DR-16 come from that review. Findings SR-1 to SR-5 come
from a second review of the architecture as changed by the first. Every fix is part of the Fatimar-DCE
specification. Runs are named by their testbench test (``test=NAME``). None of the covering runs has been made yet,
so every cover is marked planned.

The findings of the first review are the following.

+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| Id    | Failing case                  | Severity | Fix                            | Cover                          |
+=======+===============================+==========+================================+================================+
| DR-01 | A partial write of sector S   | critical | Metadata valid is set only for | message model (write, evict,   |
|       | lands in a slot holding a     |          | a whole line, narrowed by SR-1 | read), test=evict, planned     |
|       | clean line of sector T. Once  |          | to clean fills. A partial line |                                |
|       | S is evicted, a read of S     |          | fails the tag check once       |                                |
|       | finds tag S valid and returns |          | untracked.                     |                                |
|       | T's other bytes as S's.       |          |                                |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-02 | Two beats leave no sideband   | critical | Beat 0 sideband carries        | test=order and test=random     |
|       | room for command, address and |          | command, id and DRAM slot,     | with reads reordered by the    |
|       | id, and reads returned out of |          | beat 1 the metadata word, and  | controller model, planned      |
|       | order from two banks swap     |          | the up link returns id and     |                                |
|       | their data.                   |          | status.                        |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-03 | The partition's registered    | high     | The flag is defined at the     | phase simulation,              |
|       | copy of mem_phase is high one |          | gearbox and mem_phase is       | test=workload with             |
|       | clk_mem cycle late, so beat 0 |          | driven early by the number of  | back-to-back lines to one      |
|       | of one line is paired with    |          | stages.                        | channel, planned               |
|       | beat 1 of the next.           |          |                                |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-04 | The registers between host    | high     | Slices beside the partitions   | unloaded latency assertion in  |
|       | and controller port add up to |          | removed, router queue passes   | test=workload, planned         |
|       | 6.5 clk_ctl cycles, beyond    |          | through when empty with its    |                                |
|       | the 6 allowed.                |          | output register midway,        |                                |
|       |                               |          | gearbox reads the line         |                                |
|       |                               |          | register while staging is      |                                |
|       |                               |          | empty.                         |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-05 | A merge completion retires    | high     | The merge completion is sent   | pipeline model with the merge  |
|       | its entry before the merged   |          | only after the merged write    | path, test=order with credits  |
|       | write takes credits, so a     |          | took both credits.             | withheld during a merge,       |
|       | stalled write to the line     |          |                                | planned                        |
|       | reaches DRAM first and is     |          |                                |                                |
|       | overwritten.                  |          |                                |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-06 | A single-channel stream       | medium   | The workload uses at most 512  | FIGURE lines of test=workload, |
|       | writes one line per sector,   |          | resident sectors.              | planned                        |
|       | fills the tracker after 1,024 |          |                                |                                |
|       | lines and then evicts on      |          |                                |                                |
|       | every write, so the figure    |          |                                |                                |
|       | stays near 500.               |          |                                |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-07 | rst_mem_n stops clk_ctl, so   | high     | rst_mem_n asserts the ctl and  | test=reset_mem with the host   |
|       | synchronous ctl resets never  |          | far resets asynchronously,     | offering requests, four-state  |
|       | take effect and               |          | they release after the         | reset simulation, planned      |
|       | host_req_ready stays high     |          | dividers restart, and every    |                                |
|       | through the reset.            |          | ready and valid output is      |                                |
|       |                               |          | gated by the asynchronous      |                                |
|       |                               |          | reset.                         |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-08 | rst_far_n drops a fetch whose | high     | Generations on far and         | test=reset_far,                |
|       | entry never retires, and      |          | controller ids, stale          | test=reset_ctl, test=reset_min |
|       | rst_ctl_n clears the table    |          | responses dropped, lost        | in each cycle of a cross-clock |
|       | while a far read is out, so   |          | fetches completed with an      | transfer, planned              |
|       | its late response is merged   |          | error, controllers share       |                                |
|       | into a new fetch with the     |          | rst_mem_n.                     |                                |
|       | same id.                      |          |                                |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-09 | Tracker SRAMs keep content    | high     | A 256-set sweep after          | test=reset_mem and             |
|       | through resets and power-up,  |          | rst_mem_n and rst_ctl_n with   | test=reset_ctl from random     |
|       | so a mask update survives a   |          | host_req_ready low, and the    | SRAM contents with a request   |
|       | reset that dropped its write, |          | loss of dirty bytes is         | in the first cycle after the   |
|       | and random valid ways are     |          | specified.                     | sweep, planned                 |
|       | evicted to random far         |          |                                |                                |
|       | addresses.                    |          |                                |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-10 | A read miss needing a fill    | high     | An entry and fill line are     | pipeline model with a full     |
|       | returns behind 64 merges, and |          | reserved at lookup by every    | table, test=random with a      |
|       | only those merges can free    |          | read that may need a fill.     | stream of partial reads,       |
|       | the entry it needs while it   |          |                                | planned                        |
|       | blocks their data in the      |          |                                |                                |
|       | in-order up path.             |          |                                |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-11 | A read miss of S' plans a     | high     | The pending match compares the | message model with two sectors |
|       | clean fill of a slot, a write |          | DRAM location addr[35:6], not  | in one slot, test=evict,       |
|       | of S to the same slot is      |          | the line address.              | planned                        |
|       | allocated before the fill     |          |                                |                                |
|       | lands, and the fill           |          |                                |                                |
|       | overwrites it.                |          |                                |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-12 | The tracker loop budget left  | high     | Tracker SRAM clocks lead the   | routed slow-corner timing of   |
|       | out crossing skew. 909 ps     |          | tracker's clk_ctl registers by | the loop, skew script, planned |
|       | less 240, 100, 55 and 30 ps   |          | 50 to 100 ps.                  |                                |
|       | leaves 484 ps, not 590 ps.    |          |                                |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-13 | clk_mem at 595 ps and divided | high     | clk_mem at 595 ps within a 30  | insertion and skew scripts at  |
|       | clocks at 714 ps leave 119 ps |          | ps window at port registers,   | the slow corner, planned       |
|       | at crossings, and a clk_mem   |          | divided clocks at most 714 ps  |                                |
|       | tree shorter than 595 ps      |          | and within 100 ps of clk_mem.  |                                |
|       | shrinks the controller input  |          |                                |                                |
|       | window while timing from the  |          |                                |                                |
|       | mean arrival still passes.    |          |                                |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-14 | Only M7 crosses the           | high     | One request bus east, one      | global-route overflow of the   |
|       | partitions, and the SRAM row  |          | response chain west, fill      | top, planned                   |
|       | takes most of the band, which |          | buffer in the north-west       |                                |
|       | leaves about 2,200 tracks for |          | beside the host port.          |                                |
|       | about 2,700 converging nets.  |          |                                |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-15 | Slices beside the partitions  | medium   | Slices removed, top estimate   | cell count per unit of the     |
|       | add 4,840 flops that break no |          | restated from the first        | first synthesis, planned       |
|       | long wire and add cross-level |          | synthesis.                     |                                |
|       | hold paths, and the named     |          |                                |                                |
|       | flops alone reach about       |          |                                |                                |
|       | 10,000.                       |          |                                |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+
| DR-16 | A host clocked at 550 MHz has | medium   | phase_ctl and phase_far        | phase simulation, port budgets |
|       | no way to find the clk_ctl    |          | outputs on clk_mem, timed like | in sign-off timing, planned    |
|       | edge and can align to the     |          | the controller outputs.        |                                |
|       | wrong clk_mem edge, leaving   |          |                                |                                |
|       | 89 ps of its 998 ps.          |          |                                |                                |
+-------+-------------------------------+----------+--------------------------------+--------------------------------+

The findings of the second review are the following.

+------+--------------------------------+----------+--------------------------------+--------------------------------+
| Id   | Failing case                   | Severity | Fix                            | Cover                          |
+======+================================+==========+================================+================================+
| SR-1 | A host write or merge that     | critical | Metadata valid is set only by  | message model, test=reset_ctl  |
|      | completes a line stores it     |          | fills of clean lines, and      | and test=reset_mem with lines  |
|      | with metadata valid set. A     |          | writes and merges store valid  | reverting in the reference     |
|      | reset that clears the tracker  |          | clear. The system clears all   | model, planned                 |
|      | leaves the line looking clean, |          | DRAM metadata after power-up.  |                                |
|      | so reads return the written    |          |                                |                                |
|      | bytes until the line is        |          |                                |                                |
|      | evicted or refilled and then   |          |                                |                                |
|      | the older far-memory data.     |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| SR-2 | After rst_far_n a far response | high     | The far id is widened to 8     | test=reset_far with far        |
|      | to a read issued before the    |          | bits with a 2-bit generation   | responses delayed across the   |
|      | reset arrives late and is      |          | that advances on every reset   | reset, test=reset_min, planned |
|      | taken for a new fetch that     |          | that abandons far transfers,   |                                |
|      | reuses the entry and so the    |          | and responses of another       |                                |
|      | same 6-bit id.                 |          | generation are dropped.        |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| SR-3 | Host and far port budgets are  | high     | Host, far and phase port       | insertion script on every port |
|      | timed against the port         |          | registers are built to the     | register, sign-off hold at the |
|      | registers' own mean arrival.   |          | common 595 ps clk_mem          | fast corner, planned           |
|      | Divided-clock registers built  |          | insertion within a 30 ps       |                                |
|      | later than clk_mem's 595 ps    |          | window.                        |                                |
|      | insertion then pass timing     |          |                                |                                |
|      | while the real hold margin to  |          |                                |                                |
|      | a device launching at 595 ps   |          |                                |                                |
|      | is short.                      |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| SR-4 | rst_far_n alone while an       | high     | The eviction line stays in the | test=reset_far with evictions  |
|      | eviction's far write has not   |          | fill buffer with its pending   | in flight, planned             |
|      | been accepted either drops the |          | entry and is sent again after  |                                |
|      | dirty line or leaves its entry |          | the reset.                     |                                |
|      | pending forever, which stalls  |          |                                |                                |
|      | every later request to that    |          |                                |                                |
|      | location.                      |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
| SR-5 | With every channel queue full, | high     | A lookup starts only with its  | pipeline model deadlock check, |
|      | a lookup holding a fill waits  |          | channel queue space reserved,  | test=random with controller    |
|      | for queue space, the queues    |          | and completions are never      | credits withheld, planned      |
|      | wait for the partitions, and   |          | blocked behind a fill waiting  |                                |
|      | the partitions wait for the    |          | for space.                     |                                |
|      | response chain, whose          |          |                                |                                |
|      | completions wait for the       |          |                                |                                |
|      | lookup.                        |          |                                |                                |
+------+--------------------------------+----------+--------------------------------+--------------------------------+
