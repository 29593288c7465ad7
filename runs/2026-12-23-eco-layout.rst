Same-slot forwarding ECO on the signed-off stash
================================================

The ECO's stages (make eco-stash) were run on the stash signed off at commit 3f914e4
(build/mpt_stash/final.odb), on six threads, into build/mpt_stash_eco. A first run on the
stash of 1d5dd58 was stopped when that stash was replaced; its synthesis, comparison and
placement gave the same counts.

Synthesis, comparison and patch
-------------------------------

The patched RTL synthesizes to 38,944 cells (5,389.21 um2), against 39,095 (5,404.34 um2)
for the frozen RTL. The equivalence of the two RTL versions (changed.tcl) left 966
unproven points, from which 6 registers and clock gates in reach of the change and 506 of
their inputs were taken; the netlist comparison found 252 changed endpoints whose cones in
the patched netlist hold 6,181 cells (750.20 um2). The patch stage (apply.tcl) gave::

    eco: 6181 cells added (750.20 um2), 252 endpoints moved, 5152 dead cells removed
    eco: 0 signed-off cells resized or moved, 10359 nets rerouted

with utilization 50.66% after repair on placement estimates (target at most 52%), and on
global-route estimates setup +36.0 ps at SS and hold -19.2 ps at FF on 49 endpoints, which
the project's repair after routing is there to mend (reports/eco_groute.txt). The
incremental global routing of the 10,359 nets took 35 minutes.

Routing
-------

First run (route.tcl of commit 99daa4c, kept guides): every wire was removed and all nets
routed again inside the guides of the signed-off routing and of the ECO's incremental
global routing. The first pass of detailed routing ended after 35 minutes with 130,495
violations, where the frozen stash's own first pass ends with 22,691 after 3 minutes; the
run was stopped.

Second run (route.tcl as committed with this record): global routing runs again for every
net, with the constraints read so that the 1,332 clock nets stay on M4 to M6 (a trial
without them found 0 clock nets), before detailed routing. Global routing needed extra
iterations to remove overflow: it had reached extra iteration 33 of at most 100 after 45
minutes (the frozen stash's own global routing needs 5) when the run was stopped, on the
reading below.

Congestion
----------

A global routing of the same database with 3 congestion iterations and congestion allowed
(an OpenROAD session with the routing stage's settings, not committed) gave this report,
against the frozen stash's own (reports/congestion of its flow, 0 overflow)::

    Layer   Resource   Demand    Usage    Overflow        frozen stash: Demand  Usage
    M2       358939    247022   68.82%        417
    M3       510384    478618   93.78%      30649
    M4       386884    251666   65.05%        473
    M5       376053    315384   83.87%      13618
    M6       238319    120899   50.73%        121
    Total   1870579   1413589   75.57%      45278                      1061746  56.76%
    Total wirelength: 948,986 um (frozen stash: 718,001 um)

The ECO asks for a third more routing than the frozen stash, almost all of it on the
vertical layers M3 and M5: the stash is 76.9 um wide and 191.8 um tall, and the new cones
join registers along its height.

Cause
-----

Each new cell is placed at the mean of the cells it connects to, and legalized with every
signed-off cell locked. A count of the new cells of 2_place.odb on a 20 um grid (an
OpenROAD script run on the database, not committed) found them over all 40 squares of the
stash, at most 531 in one (x 20 to 40 um, y 40 to 60 um) and 390, 362 and 277 in the next,
so they are not gathered in one place: the cones of the 252 endpoints reach across the 24
entries, each new cell sits between far neighbours, and the wire grows by 231,000 um. The
12-entry dry run (3,747 cells) routed clean this way; at 24 entries the cones are 1.65 times
larger and the stash is taller. The patch is about five times the change itself, because the
flat, delay-driven mapping reshuffles the forwarding select. Two directions follow, neither
tried in this session: a smaller patch (the changed modules synthesized alone with the
frozen mapping, so that more of the old cells stand), and placement of the new cells by an
incremental global placement with the signed-off cells fixed, judged at global routing.

The second was tried once at global routing (an OpenROAD session, not committed): on
1_netlist.odb, with every signed-off cell locked, global_placement at a target density of
0.60 placed the 6,181 new cells (legalized HPWL 591,185 um, against 651,759 um for the mean
placement of this record's run, before its repair), and the same global
routing with 3 congestion iterations gave 878,649 um of wire and 20,028 overflow (M3 85.67%,
M5 75.45%), against 948,986 um and 45,278. Better, and still a fifth more wire than the
frozen stash and far from routable at 3 iterations; placement alone does not close the gap,
so the patch's size is the first thing to change.

Not run
-------

The repair on extracted parasitics and the slew round on the ECO's routing (mk/eco.mk now
runs slew_round.tcl after the repair, as on the frozen stash), the finishing stage, the
ECO's views, signoff/mpt_stash_eco.toml, signoff/mpt_top_eco.toml and the hand-off of both
ECO levels.
