Sign-off of the 24-entry stash on its restructured loop
=======================================================

The stash was built from synthesis to GDS and views (make views-stash, eight threads) with
the loop of commit 86f6aff, whose entries register their view of the next slot's requests,
their hits, their outcome candidates and the coalesce flags a slot ahead
(runs/2026-12-22-stash-loop-routed). The build is that of commit 642634e, which also ends
each scan chain on the ungated flop nearest its scan output. The slice was rebuilt from
synthesis on the same machine with unchanged inputs, and the top was built on both
(make final-top, eight threads). All figures come from build/mpt_stash, build/mpt_slice,
build/mpt_top and build/signoff of that build.

Slice
-----

``signoff run signoff/mpt_slice.toml -j 3`` gave SIGNOFF PASS, 29 checks: setup +28.5 ps
at SS, hold +6.3 ps at FF, IR drop 0.54%, utilization 54.17% on a die of 149.148 um by
92.160 um (13,745.5 um2).

Stash
-----

The chains now end next to their outputs::

    scan: chain 0 has 3657 flops in 482 runs of one clock leaf, 0 buffers removed, ends on u_merge_rd1.uerr$_SDFF_PN0_ 9.3 um from its output buffer
    scan: chain 1 has 3658 flops in 473 runs of one clock leaf, 0 buffers removed, ends on rst_n$_DFF_P_ 9.0 um from its output buffer

The die is 76.896 um by 191.784 um (14,747.4 um2), 0.864 um wider than at the earlier loop
because the outline follows the scan netlist's cell area. The top's bands absorb the
difference, and its die stays 643.248 um by 214.380 um.

The flow's reports on extracted parasitics, before and after the stash's ECO stage:

=============================  ==================  ==================
Figure                         after routing       final
=============================  ==================  ==================
setup WNS at SS                +2.7 ps             +1.7 ps
hold WNS at FF                 +4.4 ps             -11.2 ps (1 endpoint)
cells                          45,332              45,439
utilization (flow, no taps)    48.78%              48.85%
=============================  ==================  ==================

The ECO stage put 106 buffers on 87 nets over the slew limit, resized 8 cells and
rerouted 206 nets.

``signoff run signoff/mpt_stash.toml -j 4`` gave SIGNOFF FAIL with 23 checks passing, among
them equiv, bench (15 of 15), gatesim (24 of 24), mutants, coverage, drc, ir (0.30%) and
power (8.79 mW). The loop meets setup. What fails::

    fail setup/func/SS: -0.044756 ns (at least 0), scan_in[0] to u_merge_rd1.rdata[59]$_DFF_P_/SI; 2 of 14676 endpoints miss
    fail hold/func/FF: -0.011204 ns (at least 0), u_delay_rd1.slice[8]$_DFF_P_/QN to u_delay_rd1.g_stage[3].word[94]$_DFF_P_/SI; 1 of 14676 endpoints miss
    fail slew/func/SS: 19 pins over; worst u_loop.g_entry[6].u_entry.u_gate.u_cell/SE 0.3571 ns (at most 0.32)
    fail slew/func/TT: 72.059 ps (at most 60), u_delay_rd0.g_stage[2].word[42]$_DFF_P_/CLK; 31 of 7315 pins over
    fail setup_slack_ns: -0.044756, recorded as -0.10417 (within 0.0333)

The two setup misses are the scan inputs' first links, each behind four hold buffers that
the tree stage's hold repair put there against the input's zero minimum delay. The hold miss
is a scan link from an ungated delay-line flop into a gated one whose clock arrives 55 ps
later. The clock slew misses sit on seven gated clock leaves of the delay lines and the
entries, with 5 to 16 sinks each over a long wire, and the 19 slew misses on the scan enable
net of the entries' clock gates and on data nets that the first ECO round rerouted. The
record check fails because the recorded figures are those of the earlier loop.

A second ECO round (flow/mpt_stash/eco_round.tcl, commit 385b23f) was written against these
causes and started on the final database of the first round::

    eco_round: 25 clock leaves split, 0 hold buffers removed, 103 cells added or resized
    eco_round: 196 nets rerouted

No hold buffer of the scan inputs could be given up, because their hold margin at FF was
below the 28 ps that the round asks for. The round's routing, finishing, views and a sign-off
on its result were not run before the session ended, so the stash stays unsigned.

Top
---

The top on these views (make final-top at eight threads) ran the ECO stage twice. The first
round measured the nine partition clock pins within 23.6 ps at SS and 15.7 ps at FF on
extracted parasitics and resized three cells; rerouting their nets moved the pins to 41.7
and 26.8 ps, which the second round brought back with two delay stages in front of
u_slice0's drivers::

    eco: partition clock pins within 41.7 ps at SS and 26.8 ps at FF, a partition's two clocks within 18.9 and 14.5 ps, before
    eco: 29.4, 20.0, 9.0 and 12.7 ps after resizing, 24.8, 17.7, 9.0 and 10.7 ps after 2 delay stages

The final database's own report reads the nine pins within 20.7 ps at SS (225.8 to
246.4 ps) and 15.3 ps at FF (139.0 to 154.4 ps), inside the 30 ps of design review R12 at
both corners (37.1 ps at FF before). Its flow report reads setup +105.5 ps (clk_bank) and
+214.5 ps (clk_slot) at SS, hold +8.5 ps at FF, 4,909 cells and 51.77%. The top has not been
through sign-off on these views.

ECO at 24 entries
-----------------

make eco-stash ran on the stash of this build as a trial, since that stash is not signed
off. The patch applied with offsets of 42 lines on the new loop's rtl/mpt_stash.v::

    compare: 6 registers and clock gates in reach of the change, 506 of their inputs
    compare: 252 endpoints changed, cones of 6181 cells (750.20 um2) written to .../patch_netlist.txt
    eco: 6181 cells added (750.20 um2), 252 endpoints moved, 5171 dead cells removed
    eco: 32 signed-off cells resized or moved, 10436 nets rerouted

This is 1.6 times the 12-entry dry run's 3,747 cells, and already above the goals of
signoff/mpt_stash_eco.toml (4,500 cells added and removed, 9,000 nets), which came from that
run. Detailed routing was stopped after 20 minutes, because the stash under it will change.

Not run
-------

* The stash's second ECO round to its end, and sign-off of its result.
* Sign-off of the top, make flat-timing, make measure, make scan-shift and make handoff on
  this build.
* The ECO's routing, repair, views and both ECO sign-offs.
* make eco-sim and the mutants on the patched copy at the new loop.
