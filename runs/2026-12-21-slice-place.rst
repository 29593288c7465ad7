Slice placement
===============

Runs of the slice through the project's own stages (floorplan, scan swap, power grid,
global placement with scan stitching, repair and detailed placement), four threads. The
first ran on the first complete synthesis (8,986 cells), the last on the RTL of 8,970 cells
without the acc_rd0_b input, with the scan chains ordered around their pins and the scan
pins' budget cut to about 210 ps (see the record of the scan port budgets). The outline is derived from the netlist: the SRAMs (4 x 1,404 um2)
and the cell area with scan flops (1,347 um2), grown by 1.20 for the tree, hold and routing
repair, at 54% of a core 91.26 um high. That gives a core of 146.45 um by 91.26 um and a die of
149.15 um by 92.16 um, against the plan's first estimate of 168 um by 92 um, because the
slice has fewer than half of the estimated cells. The channels in front of the two SRAM pairs
are 17.06 um wide and the logic next to the east pin edge 45.44 um.

In the last run global placement ended at iteration 324 with an overflow of 0.100 and a
weighted congestion of 0.69, and repair found no setup violation on placement estimates::

    [INFO RSZ-0098] No setup violations found

The figures are from build/mpt_slice/reports/place.txt, at SS with ideal clocks, OCV derates
and the limits' uncertainties (plus 30 ps on crossings between the two clocks):

=================  =========  ========  =============================
Figure             First run  Last run  Target
=================  =========  ========  =============================
clk_bank WNS       +121.9     +39.4     -42 ps or better
clk_slot WNS       +46.7      +63.2     -83 ps or better
TNS                0          0         \-
hold WNS (SS)      -24.3      -30.8     repaired after the tree
overflow           0.099      0.100     \-
cells              8,740      8,741     \-
SLVT               19.5%      22.1%     at most 35%
utilization        52.48%     52.47%    54% on the routed database
=================  =========  ========  =============================

The worst clk_slot paths run from a return register to its pin (ret_rd0_data[117] in the
first run, ret_rd1_data[30] one run before the last) against the 300 ps allowed inside the slice. In the first run
the worst clk_bank paths ran from the lane injection registers through the encoder to the
bank input registers (+121.9 ps). In the last run the worst is a return register
(u_read0.ret_data[31]) feeding scan_out[1] against the new 210 ps scan budget. The scan chains are 1,084 flops on
clk_bank and 566 on clk_slot. The floorplan check passed every item. Not yet run: clock tree,
routing and any fast-corner analysis.
