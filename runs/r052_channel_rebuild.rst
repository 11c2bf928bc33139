==========================================================
R052: the partition built again from synthesis
==========================================================

1 Build
=======

The build folder was empty on a new machine, so the partition was built
again from synthesis on 6fe2cab's flow at eight threads (make final-dce_channel
and its views). Synthesis, placement, tree, global and detailed routing and
the routing repair stage ran through. The patch stage resized 16 cells for
setup and stopped in its detailed route::

    [ERROR DRT-1231] Pin u_line_in.g_stage\[0\].stored_request\[439\]_reg/SE does not have access point

3e6b4bf routes the patch stage through eco_route.tcl, as the routed rounds
do. Its first attempt took out the wires of the 15 nets on the five cells at
that pin and exited with status 3, and the second attempt, in a new session,
routed to 0 violations and 0 antenna violations in 16 minutes. The final
stage and the views followed. The flow's own report of the final database:

====================  ==============  ==============
Figure                R045            R052
====================  ==============  ==============
setup clk_mem         +16.2 ps (so)   +15.1 ps
setup clk_ctl         +16.3 ps        +17.7 ps
hold, fast corner     +5.3 ps (so)    +4.8 ps (so)
cells                 30,288          30,282
cell area             5,028 um2       5,028.5 um2
====================  ==============  ==============

(so: the sign-off run's figure.)

2 Sign-off
==========

``signoff run signoff/dce_channel.toml -j 6 --record`` on 3e6b4bf::

    FAIL  electrical   9 of 13 items passed, 266 s
            fail slew/func/TT: 5 pins over; worst place1820/A 0.3216 ns (at most 0.32)
            fail slew/func/FF: 18 pins over; worst place1820/A 0.3384 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 266 s
    SIGNOFF FAIL dce_channel (not signed off): 26 passed; failed: electrical

All the pins over the limit are loads of net4708, 86 loads behind the
repair repeater wire4708 (BUFx16f_ASAP7_75t_R). At SS the same pin reads
0.3186 ns and passes. A session with the fast corner alone on the final
SPEF gives sign-off's 18 pins and 0.3384 ns. A session with both corners
and one read_spef gives 0 violations, and with read_spef -corner for each
corner it gives 18 again: a SPEF read without -corner annotates the first
corner alone. The routing repair, patch and final stages all read their
SPEF that way, so the patch stage's split of wide nets over the slew limit
never saw the fast corner. 3f1e4f9 reads it once for each corner. The
partition has not been built again with that change, so the row
dce_channel:electrical stands in signoff/pending.

3 Not run
=========

The top was started on R052's views and reached its routed rounds by the
end of this work. Nothing of it is reported here, and its stages will run
again on the next partition views.
