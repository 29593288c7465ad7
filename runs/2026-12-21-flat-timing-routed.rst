Flat timing on the routed levels
================================

``make flat-timing`` linked the routed top (build/mpt_top/final.v with the flow's extraction)
with the stash and the four slice copies (each level's sign-off netlist and extraction, read
by instance path) in OpenSTA, one corner per session. The first runs were on an earlier build
of the top, the last on the rebuilt top of commit 38e49d3.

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

The run below is on the rebuilt top (commit 38e49d3), with sign-off's netlist and extraction
for every level.

=============================  ================  ================
Figure                         SS                FF
=============================  ================  ================
setup clk_bank / clk_slot      +29.9 / +130.3    +192.1 / +378.1 ps
hold clk_bank / clk_slot       +17.5 / +23.6     -2.0 / +4.9 ps
clk_bank at partition pins     228.6 to 246.4    147.2 to 158.0 ps
clk_slot at partition pins     226.0 to 243.1    137.8 to 148.4 ps
both clocks, all pins          20.4 ps spread    20.2 ps spread
verdict                        PASS              FAIL
=============================  ================  ================

The plan allows 30 ps between the two clocks at every partition pin (design review R12), and
both corners meet it. The arrivals lie 26 to 46 ps above the 200 ps of source latency that
the partitions' SDCs assume at SS, and 42 to 63 ps below it at FF. The partitions' port
budgets are measured from their own mean register arrival, so a common shift of both clocks
leaves them unchanged.

The FF miss is one endpoint::

    scan_in[10] (in) -> ... -> u_slice3/g_bank[3].u_bank.address[3]$_DFF_P_/SI
    -2.0   slack (VIOLATED)

The top times scan_in[10] from the mean arrival of its own five clk_bank registers, which sit
near the root (170 ps at FF), while the first flop of the slice's chain is clocked at 319 ps.
The top's hold repair, judged on the slice's timing view, added nine buffers on this input
and stopped with the path met. Linked flat, the path is 2.0 ps short. It is a scan input,
timed in the functional mode only because its flop is, and it is listed as open.

Against each level's own timing (own, flat):

=========  ==========  ====================  ====================
Level      Instance    setup SS (ps)         hold FF (ps)
=========  ==========  ====================  ====================
mpt_top    top         +43.3, +43.5          +4.9, +4.9
mpt_stash  u_stash     +6.0, +143.2          +9.3, +9.3
mpt_slice  u_slice0    +28.5, +30.1          +6.3, +9.9
mpt_slice  u_slice1    +28.5, +30.4          +6.3, +9.9
mpt_slice  u_slice2    +28.5, +29.9          +6.3, +2.5
mpt_slice  u_slice3    +28.5, +30.3          +6.3, -2.0
=========  ==========  ====================  ====================

The stash's own worst path ends at an output pin against its budget, which the flat run
replaces with the real path into a slice, so its flat slack is larger. Hold at FF is 3.8 ps
worse flat in u_slice2 and 8.3 ps in u_slice3, whose worst path is the scan input above. The
top's own figures come from the flow's final report (build/mpt_top/reports/final.txt). The
run reports 1,027 unannotated drivers: 1,021 dummy loads of the tree builder (clkload*) and
six tie cells, none of whose outputs drives a net.

The earlier build of the top, on the same partitions, gave 28.3 ps of spread at SS and
16.7 ps at FF, and passed both corners.
