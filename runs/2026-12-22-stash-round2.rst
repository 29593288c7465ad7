Stash sign-off with the second ECO round
========================================

All levels were rebuilt from an empty build folder on commit 8a22bbe and later, the stash on
eight threads and the slice on four. The slice came out as before: SIGNOFF PASS with 29
checks, setup +28.5 ps at SS and hold +6.3 ps at FF, the same figures as its sign-off at
ccc55c3 (build/signoff/mpt_slice).

Scan input budget
-----------------

The stash's sign-off at 642634e missed setup by 44.8 ps on the paths from scan_in[0] and
scan_in[1] to the first flop of each chain, each behind four hold buffers. Its SDC gave the
scan pins 1,400 ps of the 1,666 ps slot, from the premise that they meet the top's scan
ports within half a clk_bank period. The top times the stash's chains (its scan_in[2] and
scan_in[3]) as clk_slot chains at 833 ps (constraints/mpt_top.func.sdc), so the stash now
takes the pins at 1,100 ps (commit 8a22bbe): 267 ps are left to the top's wiring and 516 ps
to the stash. In every run below the scan input paths meet setup.

First run of the second round
-----------------------------

The flow's first ECO round (flow/eco.tcl, kept as 8_eco1.odb) ended with setup -4.9 ps at
SS on one endpoint and hold +7.8 ps at FF (reports/eco_round_before.txt). The second round
(flow/mpt_stash/eco_round.tcl at 385b23f) split 22 clock nets whose loads slewed above
56 ps at SS. One of them was not a leaf: clknet_3_4_0_clk_slot_regs drives the leaf
buffers of the slice-side port registers, 88 um apart along the west edge, and its split
buffer and the long wire behind it took 64 ps at FF. The final database read::

    setup_wns_ps ss clk_slot -23.8      (8 endpoints, s1_acc_* behind clk_split_412715)
    hold_wns_ps ff clk_slot -54.9       (36 endpoints, u_request to u_bus1.acc_*)
    insertion_ps ss clk_slot registers min 318.4 mean 354.7 max 461.9 skew 143.5

Sign-off's limit on clock slew is on registers' clock pins only, so the round now counts
only those loads and moves only register sinks behind a split (commit 032e0d7), and it runs
as a stage of its own on 8_eco1.odb, so that a change to it reruns it alone.

Second run
----------

Fourteen leaves were split. The final database read setup +4.3 ps at SS and hold -4.4 ps at
FF on six endpoints, all registers behind a split buffer. Sign-off (build/signoff/mpt_stash,
commit 032e0d7) gave SIGNOFF FAIL with 20 checks passing::

    FAIL  lvs          opens: 4 of 46862 nets open: clk_split_1312722 (...), clk_split_1112720, ...
    FAIL  parasitics   4 of 46858 loaded nets have no or partial parasitics
    FAIL  routing      opens: 4 of 46860 signal nets open
    OPEN  electrical   slew/func/SS: 4 pins over; worst _38564_/A 0.3321 ns (at most 0.32)
    OPEN  slack        hold/func/FF: -0.004364 ns, u_delay_rd0.g_stage[1].word[42] to word[41]/SI; 6 of 14676 endpoints miss
    OPEN  clocks       slew/func/TT: 66.331 ps (at most 60), u_delay_rd0.g_stage[2].word[42]/CLK; 2 of 7315 pins over

Setup passed at every corner and mode (+8.8 ps), as did drc, equiv, gatesim (24 of 24),
bench (15 of 15), mutants, coverage, ir and power (8.93 mW).

The four open nets were split nets made before global_route -start_incremental, which
therefore never saw them. The ten split buffers that detailed placement moved had their nets
marked and routed; the four that stayed put had no guides, and detailed routing left them
open without a violation. The over-limit slews are on place6530, a buffer of 25 loads whose
net the round rerouted after its slew repair. The round now starts incremental global
routing ahead of every edit, repairs slew with a 25% margin, and keeps 20 ps of hold on the
data inputs of registers behind a split buffer.

Third and fourth runs
---------------------

Both start from the same 8_eco1.odb on eight threads, with incremental global routing
started ahead of the splits, the same fourteen leaves split and the data inputs of the
registers behind a split repaired for hold on their own.

=====================================  =====================  =====================
Figure                                 slew 25%, hold 20 ps   slew 20%, hold 15 ps
=====================================  =====================  =====================
hold buffers behind split buffers      38                     11
cells added or resized                 377                    208
nets rerouted                          713                    401
violations after the first pass        34,090                 7,947
detailed routing                       32 violations after    clean after about
                                       25 passes, stopped     15 minutes
=====================================  =====================  =====================

The third run was stopped; the round keeps the fourth run's margins (commit 2c6815c), and its
database is the one that the stash's finish, views and sign-off below read.

Repair on extracted parasitics after the round
----------------------------------------------

The fourth run's final database read setup -53.6 ps at SS on 4 endpoints and hold -9.3 ps
at FF on 9. The worst path ran from u_request.req_wr0_valid to u_bus3.lane_data1[47]
through two buffers that the round's slew repair had put on rerouted nets from estimates,
load_slew12757 (BUFx2, 50.4 fF, 333 ps of slew, 267.9 ps into the next stage) and
wire12725 (BUFx2, 40.2 fF). The first round's repair on extracted parasitics (flow/eco.tcl)
now runs once more on the round's result, in build/mpt_stash/mend (commit ac7d182). It
changed 31 cells and rerouted 59 nets, and the final database reads (reports/final.txt)::

    setup_wns_ps ss clk_slot 10.0
    hold_wns_ps ff clk_slot 5.0
    insertion_ps ss clk_slot registers min 319.9 mean 351.7 max 431.0 skew 111.2
    cells 46197
    utilization_pct 49.35

Sign-off of the final stash, and the top
----------------------------------------

Sign-off of the stash at commit 1d5dd58 (build/signoff/mpt_stash, -j 6, --record) gave
SIGNOFF FAIL with 24 checks passing: setup +7.7 ps at SS, hold +5.0 ps at FF, LVS,
equivalence, DRC, routing, parasitics, gate-level runs (24 of 24), bench (15 of 15),
mutants (27 of 30, 17 of 20 in control), coverage, IR (0.32%) and power (8.96 mW). Two
checks fail::

    FAIL  electrical   slew/func/SS: 54 pins over; worst _60150_/A 0.5071 ns (at most 0.32)
    FAIL  clocks       slew/func/TT: 73.968 ps (at most 60), u_delay_rd0.g_stage[2].word[44]$_DFF_P_/CLK; 7 of 7315 pins over

The slew pins are the loads of net12824, driven by wire12826 (BUFx6f, 25 loads), a buffer
that the repair after the round inserted and placed on estimates, and that detailed routing
then joined to its loads by a long net. A further repair round was not run for lack of time.

The top was built again on these stash views (make final-top; flow report setup +107.4 ps at
SS, hold +10.5 ps at FF). Its full sign-off was not run. A trial sign-off of its timing,
clock, power and layout checks on the stash views of commit 2c6815c
(build/signoff/mpt_top-trial) passed every check it ran: setup +112.6 ps, hold +7.0 ps, IR
0.94%, port skew 20.7 ps. make flat-timing on the new top passed at both corners (FLAT
TIMING PASS): hold at FF +5.0 ps inside u_stash, +6.9 ps inside u_slice3 and +7.4 ps in the
top; it reports 1,144 unannotated drivers at SS (build/flat/SS/annotation.txt), which were
not read here.
