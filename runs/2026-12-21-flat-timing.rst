Flat timing on the placed design
================================

`make flat-timing` links the top with the stash and the four slice copies flat in
OpenSTA, one corner per session, and reads each level's parasitics by instance path. The
routed databases do not exist yet, so this run used the placed netlists with
placement-estimated parasitics and ideal clocks. Its figures are estimates and the script
ends with FLAT TIMING ESTIMATE, which `make flat-timing` counts as a failure.

===============  =================  =================  ===================  ===================
Corner           Setup clk_bank     Setup clk_slot     Hold clk_bank        Hold clk_slot
===============  =================  =================  ===================  ===================
SS               +15.6 ps           +135.6 ps          -0.7 ps (1 end)      -5.4 ps (32 ends)
FF               +155.3 ps          +232.9 ps          -12.5 ps (2,087)     -8.9 ps (264)
===============  =================  =================  ===================  ===================

The worst path across a partition boundary is a stash-to-slice hold path, +74.7 ps at SS
and +33.9 ps at FF. Hold is not repaired at placement, so the hold misses are expected at
this stage. Against each level's own placement report at SS (own, flat): the top's setup
+2.2 and +15.6 ps, the stash's +39.2 and +266.6 ps, the slice's +39.4 and +86.1 ps. The
levels time their ports against budgets, which the flat run replaces with real paths, so
the flat slack is larger. Clock arrivals at the partitions' clock pins are zero with ideal
clocks and were not judged.

The script was seen to fail twice: a slice netlist with a renamed port gave
``Warning 201 ... port acc_rd0_en not found`` and FLAT TIMING ERROR, and a missing stash
netlist gave ``no netlist of mpt_stash`` and FLAT TIMING ERROR.

Not run: extracted parasitics of routed databases and the 30 ps balance of clk_bank and
clk_slot at the partition pins, which need the routed levels and the top's clock tree.
