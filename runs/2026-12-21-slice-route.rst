Slice routing and sign-off
==========================

The slice was taken from build/mpt_slice/5_place.odb through the clock tree (flow/cts.tcl),
global routing with repair (flow/route.tcl), detailed routing, the ECO stage on extracted
parasitics (flow/eco.tcl), fill and GDS (flow/finish.tcl), at commit 273b3ed, four threads.
``make views-slice`` then wrote the timing views one corner a session, and
``signoff run signoff/mpt_slice.toml --record`` ended in SIGNOFF PASS (27 checks passed).

Scan port budgets
-----------------

The first routed slice failed sign-off's slack check in both modes on one path::

    fail hold/func/FF: -0.040775 ns (at least 0), scan_in[1] to u_read0.ret_data[95]$_DFF_P_/SI

Chain 1 holds the clk_slot flops, but scan_in[1] and scan_out[1] were timed against clk_bank,
so the 38 ps of crossing uncertainty applied and repair could not add the delay without
breaking setup. Both ports of chain 1 are now timed against clk_slot in the functional and
shift SDCs. The shift SDC also gives the functional inputs the 20 ps of hold that the same
drivers give in the functional mode, where it had 0 ps and failed 31 to 59 endpoints by up to
10 ps. The same run found 1,660 scan enable pins with a 22 ns slew, because the SDC held
scan_en constant and the port was never buffered. The clock tree stage now lifts the constant
for buffer_ports and repair_design.

Detailed routing
----------------

========================  ============  ============  ============  ============  ============
pass                      0             1             2             3             4
========================  ============  ============  ============  ============  ============
violations                2,383         208           158           4             0
========================  ============  ============  ============  ============  ============

Detailed routing took 19 minutes. Extraction then read one hold endpoint at FF below the ECO
stage's 3 ps threshold (clk_slot, -0.3 ps). The ECO stage added three hold buffers with every
placed cell locked, rerouted six nets and routed clean in four passes.

Figures
-------

From build/mpt_slice/reports/groute.txt (global routing parasitics) and reports/final.txt
(extracted, after the ECO stage):

=====================================  ===============  ===============
Figure                                 global route     final
=====================================  ===============  ===============
setup WNS clk_bank / clk_slot (SS)     +25.2 / +75.5    +30.5 / +75.8 ps
hold WNS clk_bank / clk_slot (FF)      +15.0 / +14.8    +9.9 / +6.3 ps
clk_bank insertion mean (SS / FF)      263.9 / 158.1    252.4 / 151.3 ps
clk_slot insertion mean (SS / FF)      259.1 / 151.9    254.2 / 149.1 ps
cells                                  10,596           10,938
utilization (cells and SRAMs / core)   53.50%           53.69%
=====================================  ===============  ===============

Sign-off (build/signoff/mpt_slice) reads setup slack +28.5 ps and hold slack +6.3 ps, 39.5 mW,
and 9,841 DRC markers in 13 rules that stock blocks break too, which it does not judge. Its
mutation check passed with four survivors in the ECC check and the read port, which the bench
does not yet kill.
