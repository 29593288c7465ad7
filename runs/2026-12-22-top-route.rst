Top routed on the new grid and clock tree, with its sign-off
============================================================

The top was taken from synthesis to GDS on the 12-entry partitions (commit db2d846 for the
flow, make synth-top to final-top) with the divider fed from phase_a_q, the grid of
runs/2026-12-22-top-grid, the port registers' branch and the partition-pin margin of
runs/2026-12-22-top-clocks.

Flow figures
------------

==============================================  ===================  ===================
Figure                                          SS                   FF
==============================================  ===================  ===================
setup slack clk_bank / clk_slot (final report)  +107.9 / +216.4 ps   +269.1 / +384.3 ps
hold slack clk_bank / clk_slot (final report)   +51.1 / +22.4 ps     +12.8 / +6.3 ps
partition clock pins, extracted                 207.1 to 232.7 ps    131.9 to 157.3 ps
==============================================  ===================  ===================

Global routing overflowed nowhere and left M7 to the supply (0 of 1,228,484 units used by
signals); detailed routing ended with no violation, and sign-off counts 93,604 um of signal
wire, none on M7. Cell
area is 649.4 um2 and utilization 48.04%.

Sign-off
--------

``signoff run signoff/mpt_top.toml -j 4 --only power,ir,clocks,slack --out build/so-top-ir``
on the final database, with the partitions' own sign-off reports (PASS, 12-entry) copied into
build/signoff from the main build so that their power counts::

    drop/VDD  pass  1.0609 % (at most 1.7), 7.43 mV at u_slice2 (443.448, 45.789)
    drop/VSS  pass  1.0869 % (at most 1.7), 7.61 mV at u_slice2 (443.448, 45.405)
    port_skew/func/SS/clk_bank  pass  0.0047062 ns (at most 0.04165), phase_a_q$_DFF_P_/CLK at 0.3394, mean 0.3441; 0 of 2 port registers over
    port_skew/func/FF/clk_bank  pass  0.0032336 ns (at most 0.04165), phase_a_q$_DFF_P_/CLK at 0.2007, mean 0.2039; 0 of 2 port registers over

===================================  ======================  ==================
Item                                 last kept run (before)  this run
===================================  ======================  ==================
ir, VDD                              1.74% (12.2 mV)         1.06% (7.43 mV)
ir, VSS                              1.73% (12.1 mV)         1.09% (7.61 mV)
port skew clk_bank, SS               198.1 ps                4.7 ps
port skew clk_bank, TT               147.2 ps                3.6 ps
port skew clk_bank, FF               116.9 ps                3.2 ps
port skew clk_slot, SS / TT / FF     17.4 / 13.1 / 10.8 ps   19.7 / 15.9 / 13.9 ps
setup slack, SS                      +40.7 ps                +107.6 ps
hold slack, FF                       +4.4 ps                 +6.3 ps
power                                166.6 mW                166.6 mW
===================================  ======================  ==================

The run before is the one kept in build/signoff-old-top, on the dense grid of the grid record
with the clock tree of commit 38e49d3, whose own sign-off read 6.14% and 5.86%.

Both ir and clocks still fail, each on one item alone: the open rows mpt_top:ir and
mpt_top:clocks of signoff/pending, under which nothing fails any more. The grid-stage
analysis of the grid record gave the same drop (7.42 and 7.61 mV).

A full run (``--out build/so-top``) was made on the database of the first ECO run, which has
the same grid and routing and differs only in seven clock cells and eleven nets. It gave 25
passing checks, drc among them (286 of 1,430 windows, 666,103 markers in the 16 rules that
stock blocks break, none in others), and lvs, routing, grid, macros, slack and electrical.
It failed five:

* gatesim: the synthesized netlist from random start 3, in every run, for example
  ``BENCH FAIL slot 2: writes not accepted with an empty stash``. The bench's power_up waits
  for ready from slot 0, which it samples before any clk_slot edge has loaded the reset, and
  from some starts ready reads high there. The netlists of commit 38e49d3 fail the same way
  from other starts (start 13 of the 60 tried on the synthesized netlist, 15 and 22 on the
  final one),
  so the change of the divider only moved which starts show it. It is open.
* levels: no sign-off run of the partitions was in this build when the run started.
* ir: the partitions counted with no power, for the same reason, so its 0.54% is void.
* clocks: the pending row only, as above.
* record: power_mw and setup_slack_ns moved away from runs/signoff.csv (the first because of
  the missing partition power).

make flat-timing on the final build (flow extraction at every level) passes both corners:

==============================  ===================  ===================
Figure                          SS                   FF
==============================  ===================  ===================
setup clk_bank / clk_slot       +29.6 / +120.9 ps    +246.4 / +380.3 ps
hold clk_bank / clk_slot        +17.5 / +22.4 ps     +4.8 / +6.3 ps
both clocks, all nine pins      25.7 ps              25.4 ps
==============================  ===================  ===================

The scan input that missed by 2.0 ps flat (scan_in[10] to u_slice3) has +35.4 ps at FF in the
top's sign-off timing, against +4.9 ps before, and is not among the flat run's worst paths.

Not run: a full sign-off on the final database of the pair-balanced ECO (only power, ir,
clocks and slack), gatesim and levels with the partitions' own runs in place, and flat timing
with sign-off's extraction of the top.
