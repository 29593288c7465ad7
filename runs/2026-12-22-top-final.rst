Top on the 24-entry stash
=========================

The top was built from synthesis to GDS (make final-top, four threads, 55 minutes) on the
final views of the 24-entry stash (76.032 um by 191.784 um, spanning the partition row) and
of the slice, with the grid, the clock tree and the ECO stage of the top's earlier runs
(runs/2026-12-22-top-grid, runs/2026-12-22-top-clocks). Nothing in the top's scripts had to
change for the row-high stash: the row, the north strip and the grid are found from the
partitions' abstracts.

Clock balance at the partition pins
-----------------------------------

The top's clock report (build/mpt_top/reports/*_clocks_*.txt) gives the spread of both
clocks over the nine partition clock pins:

=====================  ==========  ==========
Stage                  SS          FF
=====================  ==========  ==========
global routing         14.7 ps     15.2 ps
detailed routing       56.6 ps     44.1 ps
final (after the ECO)  24.5 ps     37.1 ps
=====================  ==========  ==========

Detailed routing moved the clock arrivals at the pins far from global routing's estimate.
The ECO stage put delay stages in front of the clk_bank drivers of u_slice2 and u_slice0 and
resized others, which brought each partition's own two pins together::

    eco: partition clock pins within 56.6 ps at SS and 44.1 ps at FF, a partition's two clocks within 50.9 and 38.7 ps, before
    eco: 35.9, 37.3, 20.6 and 23.4 ps after resizing, 17.5, 37.3, 2.7 and 11.5 ps after 2 delay stages

but it balances a partition's two pins, not the nine together, so FF stays 7.1 ps over the
30 ps of design review R12 (u_stash/clk_slot at 151.3 ps against u_slice2/clk_slot at
188.1 ps).

Flat timing
-----------

make flat-timing, with sign-off's extraction at every level (build/flat):

======  =====================================  =============================================
Corner  Result                                 Misses
======  =====================================  =============================================
SS      fail                                   the stash's own setup, -104.2 ps
FF      fail                                   hold -11.6 ps in u_slice0 (clk_bank), -6.2 ps
                                               in u_slice2 (clk_slot); pin spread 36.8 ps
======  =====================================  =============================================

The hold misses sit inside the slices, which were signed off with +6.3 ps on a clock at
their pins that the top now delivers up to 37 ps apart. The top's own flow report reads
hold -1.0 ps at FF on one clk_bank endpoint after its ECO stage (final.txt). The fix is in
the top's tree (balance the nine pins together after detailed routing, or route the clock
trunks before the signals), which has not been run.

Sign-off
--------

``signoff run signoff/mpt_top.toml -j 10 --record`` (build/signoff/mpt_top, 75 minutes):
SIGNOFF FAIL, 27 checks pass. IR drop 0.95% (6.6 mV) at the 720 bump points, port skew,
clocks, DRC and LVS pass. Two checks fail::

    fail hold/func/FF: -0.000988 ns (at least 0), scan_in[4] to u_slice0/scan_in[0]; 1 of 4400 endpoints miss
    fail mpt_stash: build/signoff/mpt_stash/report.json says FAIL

Setup slack is +99.3 ps at SS (clk_bank). The hold miss is one path from a scan input port
into a slice, which a delay cell in the top's ECO stage would mend; it has not been run.
