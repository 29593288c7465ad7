Stash outline at 24 entries
===========================

The stash's outline is sized in its floorplan stage from the scan netlist's cell area, grown
by a factor to the routed database and divided by the 50% target, on a core 189.0 um high
(the stash spans the partition row). Each run below is the stash's own flow on eight
threads, judged at global routing (build/mpt_stash/reports/groute.txt, SS setup and FF
hold with the clock tree built, OCV derates and the limits' uncertainties). The scan
netlist holds 5,866 um2 of cells in every run.

Growth 1.18
-----------

The factor measured on the 12-entry stash once its chains follow the clock tree gave a core
of 73.440 um by 189.000 um. Global routing closed with setup +4.5 ps and FF hold +14.6 ps,
no overflow, and 6,662.9 um2 of cells on 13,880.2 um2, which is 48.00%. The cells grew by
1.136 to global routing, and at 12 entries the final database held 1% more than global
routing, so the factor became 1.15.

Growth 1.15
-----------

The core became 71.712 um by 189.000 um, and global routing reached 49.30%, but setup missed
by 78.7 ps on five status outputs::

    Startpoint: u_walker.busy$_SDFF_PP1_
    Endpoint: port_init_busy (output port clocked by clk_slot)
       5   10.9   35.0  154.6  661.5 ^ clkbuf_leaf_79_clk_slot_regs/Y (BUFx8_ASAP7_75t_L)
       1    4.8   23.0   78.3  854.0 v place1813/Y (BUFx24_ASAP7_75t_SL)
                               -78.7   slack (VIOLATED)
    Endpoint: port_free[0] (output port clocked by clk_slot)
                               -41.0   slack (VIOLATED)

The free count and the walker's busy flag are loop state. In the row-high stash they sit with
the loop, here at y = 51.8 um and 78.0 um, while their pins are on the north edge at
191.3 um, and the clock leaf of the busy flag came 106 ps after the register that the budget
is measured from. The 300 ps that the port budget gave a register to reach its pin cannot
cover 140 um of wire. These outputs now take 500 ps (constraints/mpt_stash.func.sdc and the
stash's sign-off configuration), since the top compares them in its ready register straight
above the stash's north edge, which leaves it 1,100 ps.

Growth 1.15 with the status budget
----------------------------------

Rerun from global placement. Placement gave +12.6 ps, the clock tree -5.7 ps on one scan
input path (scan_in[0] to u_request.req_init), repaired by global routing:

==========================  ===========  ===========  ======================
Figure                      Growth 1.18  Growth 1.15  1.15, status budget
==========================  ===========  ===========  ======================
core (um)                   73.440       71.712       71.712
setup WNS at SS (ps)        +4.5         -78.7        +1.3
hold WNS at FF (ps)         +14.6        +14.7        +6.4
clk_slot skew at SS (ps)    80.5         133.8        83.4
cells                       45,463       45,706       45,788
cell area (um2)             6,662.9      6,682.1      6,685.3
utilization                 48.00%       49.30%       49.32%
overflow                    0            0            0
wire (um)                   691,769      \-           687,047
==========================  ===========  ===========  ======================

Hold repair added 940 buffers after the clock tree and 821 at global routing in the last run.
Detailed routing started from this run.

Detailed routing and the ECO stage
----------------------------------

Detailed routing on eight threads took 62 minutes and ended clean after nine passes, with
M2 and M3 carrying most of the early violations (end-of-line keep-outs and spacing next to
pins)::

    [INFO DRT-0199]   Number of violations = 20662.     (pass 0)
    [INFO DRT-0199]   Number of violations = 4351.      (pass 1)
    [INFO DRT-0199]   Number of violations = 3816.      (pass 2)
    [INFO DRT-0199]   Number of violations = 91.        (pass 3)
    [INFO DRT-0199]   Number of violations = 0.         (pass 8)

On extracted parasitics the stash read 113.1 ps short at SS, 607 endpoints, where global
routing had read +1.3 ps. Every worst path is the loop, from the read request registers
through the 24 entries' bank compares and the claim, issue and drain choice to the lane
registers of the slice buses (eco_before.ss.paths)::

    Startpoint: u_request.req_rd0_bank[0]$_DFF_P_
    Endpoint: u_bus2.lane_data1[3]$_DFF_P_
    50   55.9  117.9   72.9  921.3 v place7019/Y (BUFx5_ASAP7_75t_L)
    41   51.6   93.1   70.5 1265.5 v place4990/Y (BUFx6f_ASAP7_75t_L)
                             2213.0   data arrival time
                             -113.1   slack (VIOLATED)

The ECO stage's setup repair (cells locked, no pin swap, cloning or buffer removal) resized
88 cells, 50 of them to a faster Vt, added 5 buffers and estimated +3.1 ps. It then rerouted
the 268 nets of the 137 cells that it added or resized, and the final extraction read
-104.2 ps again, so the estimate did not survive the rerouting. Sign-off confirms it:

==========================  ==============================
Figure                      Final database (sign-off)
==========================  ==============================
setup WNS at SS             -104.2 ps, 288 of 14,228 ends
setup TNS at SS             -7,346 ps
hold WNS at FF              +1.0 ps (flow report)
slew                        5 pins over 320 ps at SS
utilization                 49.39% (flow report)
DRC markers after routing   0
==========================  ==============================

The loop at 24 entries therefore does not close after routing, and the placement target of
-83 ps or better was not a sufficient guide: placement and global routing read the loop
about 115 ps better than extraction. The loop needs restructuring (per-entry bank
eligibility kept in registers, a one-hot drain select within each slice, registered state
moved to the start of the slot), which has not been done.
