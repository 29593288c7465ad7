Top power grid: where the drop was taken
========================================

Sign-off of the top at commit 38e49d3 read 6.14% of static drop on VDD (43 mV at u_slice3)
and 5.86% on VSS against the top's 1.7% share. A denser grid tried after it (M8 and M9 straps
of 2 um every 7.2 um, M7 every 1.6 um over the partitions, the same 75 bump sites) was routed
and signed off, and its IR solution is the one kept with that run::

    drop/VDD  fail  1.743 % (at most 1.7), 12.2 mV at u_slice2 (443.448, 45.789)
    drop/VSS  fail  1.7283 % (at most 1.7), 12.1 mV at u_slice2 (443.448, 45.405)
    static, with ideal supplies: VDD at the 152 points of power.sources; VSS at the 148 points

Method
------

The analysis of sign-off's ir check was repeated in OpenROAD (analyze_power_grid) with its
layer and cut resistances, its instance powers and its feed points, first on its own routed
database, then on the database after the grid stage of each candidate grid. On the routed
database of the dense grid it gave the same worst drop as sign-off (12.20 mV VDD). On that
grid's grid-stage database, where only the partitions draw current (164.4 of 166.6 mW), it
gave 12.20 mV VDD and 12.10 mV VSS again, and on the first grid's 43.0 mV VDD and 39.8 mV VSS
(sign-off 43 mV and 41 mV), so grids were judged at the grid stage. To find where the drop is
taken, the analysis was run again with M9 and V8, then also M8 and V7, then V6, then M7 at
1e-5 ohm per square or per cut. The difference between two runs is the drop in the layers
made ideal between them, and what is left is the run along the partition's own M6 pin to the
point where the analysis draws that pin's current.

The analysis puts each partition pin's current at the pin's centre::

    M6,442.7680,45.7890,M6,443.4480,45.7890,1.598e-03
    M6,443.4480,45.7890,M6,444.3680,45.7890,1.478e-03

(dense grid, VDD current file: 3.08 mA reach the centre of u_slice2's middle VDD pin along
the pin from the M7 straps 0.68 um and 0.92 um away). All 17 pins of a rail have their centre
at the same x, so each slice draws its 56.4 mA along one line.

Breakdown
---------

VDD at the worst partition pin, in mV:

=====================================  ==============  ==============  ==============
Part of the path                       first grid      dense grid      this grid
                                       (u_slice3)      (u_slice2)      (u_slice2)
=====================================  ==============  ==============  ==============
M9 straps and V8, from the bump sites  14.30           4.22            3.92
M8 straps and V7                       11.45           4.25            2.35
V6 arrays over the partition           2.18            1.41            1.15
M7 straps over the partition           5.68            0.60            0.01
along the M6 pin to its centre         9.34            1.72            below 0.01
total                                  42.95           12.20           7.43
=====================================  ==============  ==============  ==============

The first grid lost a fifth of its drop on the partition's own pins, because its M7 straps
were 10.8 um apart and the pin is 0.288 um of M6 (1.32 ohm/um). Its mesh of 1.6 um straps
every 21.6 um lost 60%. On the dense grid the M8 and M9 mesh still took 70%, and the share of
M9 depended on how near a slice's line lay to a column of bumps of its rail: with M9 made
ideal, u_slice0 kept 4.3 mV and u_slice2 8.0 mV, the difference being M8's sideways run.

The dense grid also left one defect. The rails of the first row above the stash lie 0.1 um
beyond the 6 um halo, where the top's M5 straps stop, and pdngen removed that row's vias to
M5::

    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (293.3320 um, 175.2310 um) for VDD

(12 such warnings). phase_b_q, in that row, dropped 6.7 mV, and still 6.1 mV with M7 to M9
ideal.

Fix
---

* M8 and M9 straps every 6 um for each rail, the closest that 2 um straps 1 um apart allow,
  down from 7.2 um.
* Over each partition, M7 straps set off from that partition's pin centre by query, so that
  the centre lies midway between a VSS and a VDD strap. The mirrored slices have their pins
  centred 73.764 and 75.384 um from their west edges, which need different offsets.
* V6 arrays at 0.078 um cut pitch, 28 cuts a crossing instead of 6.
* Bump pads joined to every M9 strap of their rail under the 16 um pad (two or three at the
  6 um pitch) instead of one.
* The top's M5 and M6 straps stop 5 um from partition edges that face no other partition,
  while rows keep 6 um, which gave no PDN-0195 warning.

The bump sites stay on the 43.2 um grid of 75 sites.

Results
-------

Grid-stage analysis, both rails, worst point at u_slice2 in every run:

=================================================  ================  ================
Grid                                               VDD               VSS
=================================================  ================  ================
first grid (sign-off, commit 38e49d3)              6.14% (43 mV)     5.86% (41 mV)
dense grid (sign-off, build/signoff-old-top)       1.743% (12.2 mV)  1.728% (12.1 mV)
6 um mesh, centred M7, V6 at 0.34 um               1.23% (8.58 mV)   1.21% (8.49 mV)
same, one strap per pad                            1.34% (9.36 mV)   not run
6 um mesh, centred M7, V6 at 0.078 um (the flow)   1.06% (7.42 mV)   1.09% (7.61 mV)
=================================================  ================  ================

Joining a pad to every strap of its rail beneath it is worth 0.8 mV. With the slice's own
0.54%, the worst path stays at 1.63% against 2.5%. The top's sign-off run on the routed
database is in runs/2026-12-22-top-route.

Not checked here: the partitions' currents as real partitions draw them (spread over their
area rather than at the pin centres), which the analysis does not model; the drop of a
placement of the partitions other than this one, such as the one that a 24-entry stash will
give, where a slice's line can lie up to 21.6 um from a bump column of its rail (u_slice2's
lies 11.4 um from one here).
