Stash placement
===============

The stash was taken through the project's own stages several times as its RTL settled. At
16 entries it synthesized to 28,000 cells or more against the estimate of 22,000, and the
depth was then set to 12. The last run (24,330 cells synthesized, depth 12, per-slice read
request registers, scan chains ordered around their pins) is recorded here beside the first.
Its outline is derived as for the slice: 3,708 um2 of cells with scan flops, grown by 1.20,
at 50% of a core 137.16 um high, which gives a core 65.23 um wide and a die of 69.55 um by
139.94 um. The plan's first estimate was 56 um by 140 um. At 16 entries the die was 80.35 um
wide.

Global placement stopped at iteration 361 with an overflow of 0.100 and a weighted congestion
of 0.53. Its timing-driven passes saw a worst slack of -1.03 ns on their virtual repair,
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
clk_slot WNS     -3.1 ps       +39.2 ps  -83 ps or better
TNS              -4.5 ps       0         \-
failing ends     2             0         \-
hold WNS (SS)    +13.0 ps      -8.8 ps   repaired after the tree
overflow         0.099         0.100     \-
cells            28,220        23,943    \-
SLVT             12.0%         14.2%     at most 35%
utilization      42.87%        42.09%    50% when routed
===============  ============  ========  ==================

The stash loop itself is not among the worst paths. Up to the third run the worst paths
were outputs to the slices from registers that synthesis shared between slices:
u_bus3.acc_rd1_bank[0] drove s1_acc_rd1_bank[0] on the west edge, so one register served
pins on both long edges, and met the 300 ps allowed from a register to its pin by only 1.5
to 7.5 ps. Once each slice's read request registers loaded only for that slice's reads, the
worst path became the lane_zero registers, which are still equal in every slice and still
shared (u_bus3.lane_zero0 drove s2_lane_zero0, s2_lane_zero1 and s3_lane_zero1 at +16.5 ps
in the run before the last, and drives s3_lane_zero0 and s3_lane_zero1 at +39.2 ps in the
last). The two chains are 2,519 flops each. Not yet run: clock tree, routing, fast-corner
analysis.
