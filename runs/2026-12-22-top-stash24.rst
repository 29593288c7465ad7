Top on the 24-entry stash, through global routing
=================================================

The top's scripts were run on the 24-entry stash before its final views exist: the stash's
placed database of 02:43 from the main build, its placement-stage abstract (make
abstract-stash, outline 76.032 by 191.784 um), the signed-off slice's views, and the
geometry and RTL of the merged branch. The run was made in a scratch clone of the branch
(build/probe/m24) with make stopped at the partitions' own stages, so that the 12-entry build
stayed whole while its sign-off ran. The stash's timing model is the abstract's, from
estimated wires, and its insertion at SS and FF is the 12-entry stash's, for want of its own
views, so every figure below is an estimate.

Floorplan and placement
-----------------------

::

    top: die 643.248 x 214.380 um, partition row 398.232 x 196.008 um
    [INFO MPL-0035] Macro u_stash placed. Bounding box (283.536um, 3.264um), (359.568um, 195.048um). Orientation R0

The stash spans the row, so there is no notch north of it. Placement put the configuration
logic (318 cells) at x 272.9 to 313.3 um and y 201.7 to 212.0 um, the port registers at y
201.4 to 210.3 um and the divider at (320.4, 201.4) um, all in the north strip above the
stash's halo, and the rows next to the partitions kept their vias to M5 (no PDN-0195
warning). Utilization is 51.62% of the core after placement, with setup slack of +224.1 ps on
clk_bank and +322.4 ps on clk_slot on ideal clocks.

Grid
----

pdngen set the stash's M7 straps from its own pin centre (38.016 um from its west edge,
offset 0.592 um) and the slices' as before. The grid-stage analysis of
runs/2026-12-22-top-grid, with the bump sites that scripts/bump_sites.tcl wrote for this
database and the 12-entry stash's 6.35 mW standing in for the new stash's power:

======  ==========================  ==========================
Rail    worst drop                  next worst
======  ==========================  ==========================
VDD     0.92% (6.45 mV, u_slice2)   5.47 mV (u_slice3)
VSS     0.88% (6.19 mV, u_slice2)   6.03 mV (u_slice3)
======  ==========================  ==========================

The slices moved 3.5 um outwards, and their drop fell by about 1 mV on both rails.

Clock tree and global routing
-----------------------------

==============================================  ==================  ==================
Figure                                          SS                  FF
==============================================  ==================  ==================
partition clock pins after the tree             15.6 ps             15.5 ps
partition clock pins after global routing       17.6 ps             15.5 ps
clk_bank port registers against their mean      4.9 ps              not measured
setup slack clk_bank / clk_slot, global route   +60.0 / +188.8 ps   \-
hold slack clk_bank / clk_slot, global route    \-                  +15.5 / +15.1 ps
==============================================  ==================  ==================

Global routing overflowed nowhere. Top signals used M7 for 185 of its 1,147,390 units of
resource, and M2 to M6 for at most 2.62% (M4).

Not run: detailed routing, the ECO stage, the finishing stage and any sign-off check on the
24-entry stash; the hold figures include the 10 ps that the repair sessions ask at the
partitions' pins.
