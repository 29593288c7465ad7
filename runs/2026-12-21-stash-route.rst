Stash routing
=============

First run
---------

The first stash run placed at a target density of 0.60, as the slice does, and reached
global routing with SS setup +8.7 ps, FF hold +9.7 ps and 50.01% utilization. Detailed routing
on four threads then made slow progress::

    [INFO DRT-0199]   Number of violations = 13826.     (pass 0, 72 minutes)
    [INFO DRT-0199]   Number of violations = 2516.      (pass 1, 80 minutes)
        Completing 60% with 2053 violations.             (pass 2, after 32 minutes)

and was stopped. The placement picture showed the cause. At 0.60 the placer had packed the
logic into the upper three quarters of the core and left the bottom rows nearly empty, and the
clock tree, 2,867 port buffers and about 3,900 hold buffers then raised the packed region to
about 70%. Most of the first pass's markers were end-of-line keep-outs, shorts and spacing
violations on M2 and M3 (2,922 end-of-line keep-outs and 1,237 shorts on M2). Where they lay
was not mapped.

Changes
-------

- The stash is placed at a target density of 0.48 (flow/global_place.tcl), so that its logic
  covers nearly all of the core. The slice and the top keep 0.60.
- The stash runs on eight threads, fixed in mk/flow.mk.
- The worst placed path was one register for four slices: synthesis had merged the zero
  flags of the four slice buses (u_bus3.lane_zero0 to s3_lane_zero0 and s2_lane_zero1,
  +4.0 ps at placement). The flags now load behind each bus's own lane gates, which keeps
  them apart (stash RTL, with the reason in the code).
- The stash's park assertion now starts after the first reset, because sign-off's gate-level
  run from all ones fired it before reset had acted.

Second run
----------

Synthesis gave 24,279 cells. Figures from build/mpt_stash/reports/ (placement estimates up
to global routing):

=====================================  ===========  ===========  ===========
Figure                                 placement    clock tree   global route
=====================================  ===========  ===========  ===========
setup WNS (SS)                         +50.7 ps     +2.5 ps      +10.0 ps
hold WNS (FF)                          \-           +8.0 ps      +13.2 ps
cells                                  24,011       32,455       34,209
utilization                            42.31%       50.74%       52.18%
=====================================  ===========  ===========  ===========

Global routing had no overflow, with M2 at 51% and M3 at 59% of their capacity. Detailed
routing on eight threads ended clean in seven passes and 25 minutes:

========================  ======  =====  =====  ====  ====  ====  ====
pass                      0       1      2      3     4     5     6
========================  ======  =====  =====  ====  ====  ====  ====
violations                10,324  1,608  1,066  29    4     4     0
========================  ======  =====  =====  ====  ====  ====  ====

Utilization after global routing is 52.18%, above the stash's 50% target. Hold repair at a
15 ps margin added about 1,750 cells to the 32,455 after the clock tree, and the wider spread
costs wire.
