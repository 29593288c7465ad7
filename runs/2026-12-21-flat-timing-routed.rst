Flat timing on the routed levels
================================

``make flat-timing`` linked the routed top (build/mpt_top/final.v with the flow's extraction)
with the stash and the four slice copies (each level's sign-off netlist and extraction, read
by instance path) in OpenSTA, one corner per session, at commit 421b0e4. Both corners ended
with FLAT TIMING PASS.

Port budgets
------------

The first run failed both corners::

    clk_bank           -171.8     -595.4        6      -51.8      -51.8        1

on slot_phase into the divider and on scan_out[0], and on the scan inputs of the slices. The
top's SDC takes its port budgets from the mean clock arrival at the registers. Linked flat,
that mean took in the partitions' registers (517 ps at SS) instead of the top's own (284 ps),
which moved every input and output budget of the top by about 230 ps. The script now takes
the reference register from the top's own registers, as the top's own timing does, and
prints it.

Results
-------

=============================  ================  ================
Figure                         SS                FF
=============================  ================  ================
setup clk_bank / clk_slot      +29.9 / +125.7    +193.0 / +380.0 ps
hold clk_bank / clk_slot       +17.5 / +21.9     +4.8 / +6.3 ps
clk_bank at partition pins     209.9 to 238.2    135.2 to 150.3 ps
clk_slot at partition pins     218.5 to 229.9    133.6 to 145.8 ps
both clocks, all pins          28.3 ps spread    16.7 ps spread
=============================  ================  ================

The plan allows 30 ps between the two clocks at every partition pin (design review R12). The
spread at SS is 28.3 ps, with 1.7 ps to spare. The arrivals lie 10 to 40 ps above the 200 ps
of source latency that the partitions' SDCs assume at SS, and 50 to 65 ps below it at FF. The
partitions' port budgets are measured from their own mean register arrival, so a common shift
of both clocks leaves them unchanged.

Against each level's own timing (own, flat):

=========  ==========  ====================  ====================
Level      Instance    setup SS (ps)         hold FF (ps)
=========  ==========  ====================  ====================
mpt_top    top         +45.0, +45.0          +6.3, +6.3
mpt_stash  u_stash     +6.0, +143.2          +9.3, +9.3
mpt_slice  u_slice0    +28.5, +30.2          +6.3, +9.9
mpt_slice  u_slice1    +28.5, +30.5          +6.3, +6.6
mpt_slice  u_slice2    +28.5, +29.9          +6.3, +8.5
mpt_slice  u_slice3    +28.5, +30.3          +6.3, +4.8
=========  ==========  ====================  ====================

The stash's own worst path ends at an output pin against its budget, which the flat run
replaces with the real path into a slice, so its flat slack is larger. Hold inside u_slice3
is 1.5 ps worse flat than alone. The top's own figures come from the flow's final report
(build/mpt_top/reports/final.txt), since the top's sign-off had not run. The run reports 1,027
unannotated drivers: 1,021 dummy loads of the tree builder (clkload*) and six tie cells, none
of whose outputs drives a net.
