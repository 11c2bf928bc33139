===========================================================
R032: the tracker's lookup split at the mid-cycle edge
===========================================================

1 Result
========

The tracker SRAMs now read a lookup's set at the clk_mem edge that starts its
clk_ctl cycle and write the previous lookup in mid cycle. Mid-cycle registers
take what the lookup needs from the read, and the stall decision and the
write-back follow from them in the second half. Placed at the slow corner with
ideal clocks, the top is within 5% of each period for the first time.

The placed figures (WNS in ps / TNS in ns) of the last run on the old lookup
and of the three steps of the change are the following.

==========  ==================  ==================  ==================  ==================
Group       R029 (86c899a)      R032a (b8bca47)     R032b (61785d8)     R032c (8ae149c)
==========  ==================  ==================  ==================  ==================
clk_ctl     -145.3 / -4.92      +76.3               +27.6               +25.6
clk_mem     -97.0 / -15.28      -99.9 / -53.1       -39.5 / -0.50       -38.1 / -0.15
clk_result  -97.2 / -5.33       (removed)           (removed)           (removed)
clk_far     +353.8              +434.4              +443.8              +430.1
cells       55,311              56,142              56,491              55,876
==========  ==================  ==================  ==================  ==================

R032a and R032b placed with the partition views of R016, R032c with those of
the rebuilt partition (R033), all at four threads in a scratch clone whose RTL
and flow equal the commit named. R032b's placement is the picture
``img/fatimar_dce_place.png``, which showed R029's before. R034, the flow of
61785d8 at eight threads with R033's views, placed at clk_mem -57.6 ps
(TNS -9.60 ns) and clk_ctl +15.7 ps, and was stopped in its tree step when
R032c showed the registered bypass. R035 continues from R032c's placement.

2 Cause and change
==================

R030's record (section 7) traced the misses to the lookup: the SRAMs read at
909 ps into the clk_ctl cycle and about 700 ps of logic followed the 240 ps
access, all inside one clk_mem period. The read now moves one clk_mem period
earlier. Because the SRAMs write in mid cycle and change rd_out at that edge,
the first half (access, bypass, compare, line summaries, victim choice, mask
merge, new tag words) ends in 674 bits of mid-cycle registers on a gated
clk_mem, and the result latches and their clock clk_result are gone. The read
address of the next lookup is formed in the cycle before from the terms that
load the source registers, and the host port gives its next request address
with the take as the last select.

3 Constraints
=============

The first version (c415172) put the write-back register on clk_ctl. Zero-wire
timing of its netlist then showed -939 ps at the SRAM address pins:

::

   u_tracker.g_way[0].g_word[0].u_mask.u_ram/addr_in[3] (fakeram_256x128)  759.00 1698.40 -939.40 (VIOLATED)

The timer captured the read-side address, which clk_ctl logic forms, at the
mid-cycle edge, where mem_phase_ctl selects the write-back register instead.
b8bca47 puts the write-back register back on clk_mem behind a gate enabled by
!mem_phase_ctl, so the SRAMs' write-side inputs come from clk_mem registers
only, and gives clk_ctl and clk_far paths into the SRAMs and the write-back
register the whole clk_ctl cycle (a two-cycle exception resting on
a_phase_follows_ctl). The eviction groups, which had moved to the mid-cycle
edge, made the sector compare of the next lookup start at mid cycle (-201 ps
at zero wire), so they are clk_ctl registers loaded from mid-cycle copies of
the victim's tag and mask. Early sign-off on b8bca47's netlist passes
exceptions, constrained and sdc.

4 Remaining paths
=================

R032a's worst clk_mem path started at the host port's retained_valid and ran
through the host address select and the operation select into the compare,
the age update and mid_tag_next (925 ps against 825 ps). 61785d8 registers the
operation's address from the next-address terms, so the compare starts at a
register. R032b's worst path is an SRAM read through a line summary (64-bit
AND), the way choice and the age update into mid_tag_next:

::

   u_tracker.g_way[1].g_word[0].u_mask.u_ram/rd_out[26] (fakeram_256x128)   239.80
   u_tracker.mid_tag_next[2][27]_reg/D (SDFHx1_ASAP7_75t_L)                 895.47
   -39.52   slack (VIOLATED)

With ideal clocks this path does not have the 50 to 100 ps by which the tree
builds the SRAM clocks ahead. clk_ctl's worst path is unchanged in kind: the
ctl reset register through partition 0's reset-gated line_rsp_valid and the
response chain into partition 3's line_rsp_ready.

R034's worst clk_mem paths started at the operation register's set bits and
ran through the bypass compare with the write-back set, whose result fans
out to every tag and mask mux (a buffer tree of 37 loads), into the victim
mask (-57.6 ps). 8ae149c decides the next lookup's bypass a cycle ahead from
the write-back register's inputs and registers it. In R032c the worst
clk_mem paths are the partitions' controller outputs (mc0_dn_beat[48],
-38.1 ps), whose view carries the partition's own clock insertion while the
top's clocks are still ideal, and the tracker's first half has margin.

5 Checks
========

On 8ae149c's RTL the bench passes 16 of 16 runs (998 and 999 lines per 1,000
clk_ctl cycles, as before), lint is clean, and the assertion run
(tests/assert) passes 12 of 12 runs with 6 assertions compiled in. Its
selftest, with the retained entry left out of lookup_next_address, failed in
12 of 12 runs on a_operation_address on 61785d8's RTL. The top's mutant check
on 61785d8 caught 30 of 30 and 20 of 20 control mutants, and coverage
passed. The pipeline model passes unchanged
(1,119,222 states).
