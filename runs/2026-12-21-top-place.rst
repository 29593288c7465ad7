Top placement
=============

The top was synthesized with the partitions as black boxes (2,315 cells with the five
partition instances, 880 flops, 11 clock gates) and placed on placement-stage views of the
partitions, written after a trial clock tree in each partition. In the last run the
partition row is 391.75 um by 196.01 um, centred at the south edge of a die of 643.25 um by
214.38 um (three to one).
Slices 0 and 1 are R0 and MX west of the stash, 2 and 3 MY and R180 east of it, with channels
of 11.95 um between columns and 11.69 um between the two slices of a column. A 6 um halo
around every partition keeps rows and the top's M5 and M6 straps out of the channels. The
570 signal pins take a 240 um window of the north edge above the stash.

The top's own run first stopped after global placement, on the four slice pins that the
stash drove with a constant::

    [ERROR FLW-0003] check_setup found faults:
    Warning: There are 4 unconstrained endpoints.
      u_slice0/acc_rd0_b

Until the RTL dropped that port, the top was placed in a scratch copy of the same stages with
that stop removed (the middle column below). The last run is the flow's own, after the port
was removed, the stash went to 12 entries and the partitions got their 210 ps scan budgets.
The power grid takes about five minutes and connects both nets, with 12 warnings of vias
removed between M2 and M5 in the row just above the stash's halo::

    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (358.1320 um, 175.2310 um) for VDD
    [INFO PSM-0040] All shapes on net VDD are connected.

Global placement ended at iteration 373 with an overflow of 0.097 and a weighted congestion
of 0.88. Figures at SS with ideal clocks at the top, OCV derates and the limits'
uncertainties, from reports/place.txt:

=================  =============  ==============  =========  =============================
Figure             Scratch, 16    Flow, one       Flow, two  Target
                                  repair          repairs
=================  =============  ==============  =========  =============================
clk_bank WNS       -36.0 ps       -40.5 ps        +2.2 ps    -42 ps or better
clk_slot WNS       +208.9 ps      +211.2 ps       +211.2 ps  -83 ps or better
clk_bank TNS       -100.2 ps      -101.7 ps       0          \-
failing ends       4              4               0          \-
hold WNS (SS)      -5.5 ps        -5.2 ps         -5.4 ps    repaired after the tree
max displacement   \-             55.4 um         53.2 um    \-
cells              2,279          2,283           2,291      \-
SLVT               7.2%           7.1%            7.4%       at most 35%
utilization        49.18%         48.07%          48.07%     none at the top
=================  =============  ==============  =========  =============================

With one repair before legalisation, the four failing endpoints were the top's scan_out ports
fed straight from the slices' scan outputs, such as u_slice0/scan_out[0] to scan_out[4]:
259 ps to the slice pin, most of it the slice's trial tree, and 172 ps of the top's wiring to
the north edge, against 391 ps. After global placement the same path met timing by 9.0 ps.
Timing-driven global placement had left the repair buffer of that net, place80, over the
stash at (290.0, 120.5) um, and legalisation moved it 55 um north to (290.0, 175.2) um, the
first row above the stash's halo::

    4_global place80 290043 120486 BUFx5_ASAP7_75t_L
    5_place  place80 290034 175230 BUFx5_ASAP7_75t_L

Detailed placement now repairs setup once more on legal positions and legalises again. The
second repair found and fixed the four endpoints::

    [INFO RSZ-0094] Found 4 endpoints with setup violations.
    [INFO RSZ-0051] Resized 8 instances: 2 up, 0 up match, 0 down, 6 VT

The slice and the stash, whose largest displacements are 10.1 um and 1.3 um, came out of the
second repair unchanged. With ideal clocks at the top the partitions' internal tree delay is
not matched by any latency of the top's own registers, so paths from partitions to top ports
read worse here than they will once the top's tree is built to the partitions' insertion
delay, and paths from top ports into partitions read better. Every functional path between the
top and the partitions meets timing. The floorplan check passed on the last database,
including 2,268 nets between slices and stash that run straight across their channels, at
one height, on one layer and on that layer's track. The two top chains are 5 flops (clk_bank)
and 875 flops (clk_slot). Not run: clock tree, routing, the shift mode's timing.
