Stash placement
===============

The stash was taken through the project's own stages four times as its RTL settled. The
last run (28,468 cells synthesized, scan chains ordered around their pins) is recorded here
beside the first. Its outline is derived as for the slice: 4,333 um2 of cells with scan
flops, grown by 1.20, at 50% of a core 137.16 um high, which gives a core 76.03 um wide and a
die of 80.35 um by 139.94 um. The plan's first estimate was 56 um by 140 um, for 22,000 cells.

Global placement stopped at iteration 379 with an overflow of 0.098 and a weighted congestion
of 0.56. Its timing-driven passes saw a worst slack of -1.03 ns on their virtual repair,
which does not survive real repair (lines from the third run)::

    [INFO GPL-0106] Timing-driven: worst slack -1.033e-09
    [INFO RSZ-0094] Found 16 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 2 buffers.
    [INFO RSZ-0051] Resized 5 instances: 2 up, 0 up match, 0 down, 3 VT

Figures at SS with ideal clocks, OCV derates and the limits' uncertainties, from
build/mpt_stash/reports/place.txt. The first run was on an earlier RTL of 28,076 cells:

===============  ============  ========  ==================
Figure           First run     Last run  Target
===============  ============  ========  ==================
clk_slot WNS     -3.1 ps       +1.3 ps   -83 ps or better
TNS              -4.5 ps       0         \-
failing ends     2             0         \-
hold WNS (SS)    +13.0 ps      -7.9 ps   repaired after the tree
overflow         0.099         0.098     \-
cells            28,220        28,113    \-
SLVT             12.0%         14.5%     at most 35%
utilization      42.87%        42.36%    50% when routed
===============  ============  ========  ==================

The stash loop itself is not among the worst paths. The worst paths are the outputs to the
slices, from registers that synthesis shares between slices: u_bus3.acc_rd1_bank[0] drives
s1_acc_rd1_bank[0] on the west edge, so one register serves pins on both long edges. They
met the 300 ps allowed from a register to its pin by 1.5 to 7.5 ps in the third run. The
two chains are 2,820 and 2,821 flops. Not yet run: clock tree, routing, fast-corner analysis.
