Top clock tree, routing and sign-off
====================================

The top was built by ``make final-top`` at commit 38e49d3 on the partitions' final views
(build/mpt_slice/views, build/mpt_stash/views, each Liberty written in a session of its own
corner), four threads, in 39 minutes from global placement to GDS. The stages are
flow/mpt_top/clock_tree.tcl (tree and balance at SS in a session with that corner alone),
cts.tcl (repair at both corners), route.tcl (global, then detailed routing on M2 to M7),
eco.tcl (repair on extracted parasitics) and finish.tcl (fill, extraction, GDS with the
partitions' own layouts merged in).

Clock tree
----------

The partition clock pins, the divider and the test mux input are kept off the tree
builder's sinks, and each partition clock pin gets a branch of its own, driven from the row
point nearest to the root and the pin, so that its arrival can be set apart from the
registers' tree. The balance is made at SS in a session with only
that corner loaded: with both corners loaded, the generated clock's latency mixed the two and
the clk_slot pins read 32 ps early.

==========================================  ==============  ==============
Arrival at the partition clock pins (ps)    SS              FF
==========================================  ==============  ==============
clk_bank, four slices                       228.8 to 246.5  147.4 to 158.0
clk_slot, four slices and the stash         226.2 to 243.2  137.9 to 148.5
spread over both clocks and all nine pins   20.3            20.1
==========================================  ==============  ==============

The plan allows 30 ps (design review R12). The pins receive their clocks 26 to 47 ps later
than the 200 ps that the partitions' SDCs assume at SS, and 42 to 62 ps earlier at FF. Each
partition's port budgets are measured from its own mean register arrival, so the common shift
does not change them. The top's own clk_slot registers are placed on the tree at the stash's
register latency (545 ps at SS against a target of 528 ps). Its five clk_bank registers, the
divider and the phase and reset stages, sit near the root: the slot_phase input must reach
the divider within half a bank cycle of the pin.

Scan outputs
------------

The first tree on the earlier views missed setup by up to 196 ps in the functional mode, on
scan_out[4], [8] and [10]: the slices' clk_bank chains end about 450 ps into the clock, and
the locked budget gives every other port half a period. The partitions' chain ends now reach
the scan outputs through AND gates opened by scan_en (top RTL), so the functional mode has no
such path and the shift mode times them at 10 ns. The scan ports of each chain are timed
against its own clock, at half the period of that clock.

Stages
------

==============================  ============  ============  ============  ============
Figure                          placement     clock tree    global route  final
==============================  ============  ============  ============  ============
setup WNS clk_bank, SS (ps)     +224.0 ideal  +30.8         +25.8         +43.3
setup WNS clk_slot, SS (ps)     +270.7 ideal  +194.2        +186.5        +191.4
hold WNS clk_bank, FF (ps)      \-            -9.4          +16.6         +5.7
hold WNS clk_slot, FF (ps)      \-            +10.0         +15.0         +4.9
cells                           2,282         4,683         4,981         4,983
utilization                     48.02%        48.03%        48.04%        48.04%
==============================  ============  ============  ============  ============

Global routing used about 2% of each layer, with no overflow. Detailed routing went from
1,109 violations to 0 in five passes. The ECO stage added or resized eight cells, rerouted 13
nets and routed clean.

GDS
---

The partitions' GDS is copied into the cells that the top's DEF places, with their standard
cells taken from the kit's layouts, and the run stops if a copied partition differs from its
own GDS in its shapes on any layer, or if a cell other than the SRAM stays empty.

Sign-off
--------

``signoff run signoff/mpt_top.toml --record`` (build/signoff/mpt_top, 61 minutes on ten
cores) ended in SIGNOFF FAIL with 27 checks passed, among them slack (setup +43.5 ps, hold
+4.9 ps), electrical, gatesim, equiv, lvs, drc and levels, which found both partitions'
runs passing. Two checks failed::

    FAIL  ir           drop/VDD: 6.1429 % (at most 1.7), 43 mV at u_slice3 (443.448, 152.523)
                       drop/VSS: 5.861 % (at most 1.7), 41 mV at u_slice2 (443.448, 45.405)
    FAIL  clocks       port_skew/func/SS/clk_bank: 0.19759 ns (at most 0.04165),
                       div_q$_DFF_P_/CLK at 0.03772, mean 0.2353

The grid above the partitions is too sparse for the slices' current (see the power
document). The divider is a port register, since it takes slot_phase, and it sits at the
clk_bank root on purpose, because clk_slot starts from it and must reach the partition pins
with clk_bank. Sign-off lets a register clocked apart for pin timing be named under
[[timing.offset]] with its reason. Both stay open in signoff/pending.

Open
----

A build of the top on the partitions' earlier views, with the scan ports of the clk_slot
chains at 417 ps, failed sign-off's gate-level run on the final netlist from one of three
random starts (ready rose about slot 30, before the initialization had ended). The synthesized
netlist passed from the same start, and the rebuilt top passed all 24 gate-level runs. The
cause was not found, so a sensitivity to the power-up state of the final netlist is not ruled
out.
