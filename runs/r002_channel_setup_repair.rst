==========================================
R001 to R002: dce_channel setup repair
==========================================

1 Result
========

The first placement of the partition (R001) missed setup on both clocks. The
flow then gained a setup repair after global placement, and the second run
(R002) met both clocks with the same RTL.

The placement reports give these figures.

=========  ==========  ==========  =======  =============
Run        clk_mem     clk_ctl     Cells    Utilization
=========  ==========  ==========  =======  =============
R001       -354.1 ps   -228.9 ps   26,396   53.2%
R002       +43.3 ps    +5.1 ps     25,888   52.9%
=========  ==========  ==========  =======  =============

2 Cause and fix
===============

R001 placed the synthesized netlist with only the electrical repair, so the
paths that synthesis had mapped for area kept their depth. The worst paths ran
from the up gearbox's read index into the fill-merge and line-response data
registers, the clk_mem to clk_ctl hand-off that the plan budgets at one clk_mem
period. R002 added ``repair_timing`` (setup, no Vt swap) after global placement
and before detailed placement. The worst path of R002 is the same hand-off:

::

   Startpoint: u_gearbox_up.read_index[0]_reg (clk_mem)
   Endpoint: u_fill_merge.entry_data[464]_reg (clk_ctl)
                                     5.07   slack (MET)

3 Not checked
=============

Hold, clock trees and routing were not run. The SLVT share was 6.8% of the
synthesized cells.
