Meldorf-MPT power distribution
==============================

Meldorf-MPT has one supply pair, VDD and VSS, on every level. The top is fed
at bump sites on M9. Its mesh on M8 and M9 carries the current down through M7
straps, which join the M6 supply pins of each partition and the M5 and M6
straps of the top's own rows. Inside a partition, M5 and M6 straps reach the
M1 and M2 rails of the rows and, in the slices, the M4 supply rails of the
SRAMs. Static IR drop is analysed at the typical corner (0.70 V) with the
power of the sustained workload, the SRAMs at 6 mW each.

Current
-------

The top's analysis takes each partition's power from the partition's own
sign-off run and draws it at the partition's M6 supply pins, each pin's share
at the centre of the pin. The pins of a partition all span the same width, so
a partition's whole current enters along one north-south line through the
middle of its pins. The powers below are those of the slice's and the stash's
sign-offs in runs/2026-12-25-make-signoff and of the top's sign-off in make
signoff at 7a74283 (the same record), and each current is the power
over 0.70 V. The SRAM's power rests on its typical-only Liberty view and the
6 mW taken for each instance, so these powers, and the drops below, are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 14 30

   * - Load
     - Power
     - Current per rail
     - Pins per rail
     - Current per pin
   * - mpt_slice, each copy
     - 40.62 mW
     - 58.0 mA
     - 17
     - 3.41 mA, every 5.4 um on a line 92 um long
   * - mpt_stash
     - 8.73 mW
     - 12.5 mA
     - 35
     - 0.36 mA
   * - top's own cells
     - 2.23 mW
     - 3.2 mA
     - \-
     - \-
   * - all levels
     - 173.42 mW
     - 248 mA
     - \-
     - 6.5 mA for each of 38 VDD bumps on average

A slice thus draws 4.2 A/mm2 on its own area, and its line carries
0.63 mA/um. The top's grid is sized for that line.

Grids
-----

Every strap layer carries pairs of straps, VSS first and VDD one width and
spacing further on. Widths, spacings and pitches are in um. The offset is that
of the first VSS strap from the core's lower left corner, or, over a partition,
from the partition's west edge.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 12 12 12 12 24

   * - Level
     - Layer
     - Direction
     - Width
     - Spacing
     - Pitch
     - Offset
     - Joins
   * - partition
     - M1, M2
     - horizontal
     - 0.018
     - \-
     - 0.54
     - 0
     - row rails, to M5
   * - partition
     - M5
     - vertical
     - 0.120
     - 0.072
     - 5.40
     - 1.000
     - M2, M6, SRAM M4 rails
   * - partition
     - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.40
     - 0.513
     - supply pins for the top
   * - top
     - M1, M2
     - horizontal
     - 0.018
     - \-
     - 0.54
     - 0
     - row rails, to M5
   * - top
     - M5
     - vertical
     - 0.120
     - 0.072
     - 5.40
     - 1.000
     - M2, M6
   * - top
     - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.40
     - 0.513
     - M5, M7
   * - top
     - M7
     - vertical
     - 0.544
     - 0.160
     - 10.80
     - 2.000
     - M6 of the top's rows, M8
   * - top, over partitions
     - M7
     - vertical
     - 0.544
     - 0.160
     - 1.60
     - from the pin centre
     - M6 pins of the partition, M8
   * - top
     - M8
     - horizontal
     - 2.000
     - 1.000
     - 6.00
     - 4.000
     - M7, M9
   * - top
     - M9
     - vertical
     - 2.000
     - 1.000
     - 6.00
     - 4.000
     - bump sites

The top's M5 and M6 straps stop short of each partition, 6 um from an edge
that faces another partition, so that the channels hold signal wires alone,
and 5 um from the other edges. The rows keep 6 um, so that the first row beside
a partition still has an M5 strap above its rails. Over a partition the top
has M7 straps alone. Signals of the top use almost none of M7 (12 um of wire
on the signed-off top, make signoff at 7a74283, runs/2026-12-25-make-signoff),
so M7 can be given to supply
there.

Sizes
-----

Sign-off's resistances are 0.401 ohm per square on M7, M8 and M9 and 0.38 on
M6, and 8.2, 8.2 and 6.3 ohm per cut of V6, V7 and V8.

M8 and M9 take the deck's widest strap, 2 um (M8.W.5, M9.W.5), 1 um apart,
which the deck asks between straps of that width (M8.S.8, M9.S.8). A VSS and a
VDD strap with a gap after each take 6 um, so each rail has a strap every 6 um
on both layers, and each layer spreads a rail's current at 1.2 ohm per square.
About 15 M8 straps of each rail cross a slice, each taking 3.9 mA of its line
to the sides, at 0.2 ohm/um along the strap. The bump columns of a rail lie
43.2 um apart, so a slice's line can lie up to 21.6 um from the nearest one,
and M9 straps near the line carry the current along it to the bumps in its
column.

Over a partition, M7 straps are 0.544 um wide, the widest in the kit's M7
width table, and 1.6 um apart for each rail. A pin's 3.41 mA would lose
1.32 ohm/um along the 0.288 um pin between a strap and the pin's centre, so
the straps are set off from each partition's own pin centre by query, which
puts it midway between a VSS and a VDD strap, 0.352 um from each. The first
grid had M7 straps 10.8 um apart, where this run along the pins alone cost
9.3 mV at a slice.

The arrays at each crossing are:

.. list-table::
   :header-rows: 1
   :widths: 16 22 20 20 22

   * - Via
     - Crossing (um)
     - Cuts
     - Cut pitch (um)
     - Resistance (ohm)
   * - V6
     - 0.544 x 0.288
     - 7 x 4
     - 0.078
     - 0.29
   * - V7
     - 0.544 x 2.0
     - 26 x 7
     - 0.078
     - 0.045
   * - V8
     - 2.0 x 2.0
     - 17 x 18
     - 0.114
     - 0.021

The V6 pitch keeps the deck's 45 nm between 32 nm cuts (V6.S.1-2-3). With the
pitch of 0.34 um across the strap used before, each crossing had 6 cuts
(1.37 ohm), and the arrays at a slice's pin centre cost 1.4 mV. The V8 pitch is
the one that keeps the GDS's vias equal to the database's. The platform gives M8
and M9 no resistance, which stops the flow's own grid analysis, so the
finishing stage gives them the extraction rules' values before it extracts.

Bump sites
----------

The package is taken to have a full-area array of micro-bumps at 43.2 um
pitch, as on a silicon interposer or a stacked base die. The block sits on
that array with its south-west corner 21.6 um from a bump in both directions,
and every bump over it carries supply, since its signals stay on the die. VDD
and VSS alternate along rows and columns like the squares of a chessboard, the
south-west site being VDD, which gives 15 columns and 5 rows, 38 VDD and
37 VSS sites. Sites of one rail are 61.1 um apart diagonally and 86.4 um apart
along a row or column. Each site is a pad of 16 um by 16 um that joins every
M9 strap of its rail wholly beneath it, two or three at the 6 um pitch, each
modelled as four feed points along the middle of the strap, 2 um and 6 um
either side of the site's centre. The analysis takes each bump as an ideal
source at 0.70 V, so the resistance of the bumps and the package is not in it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Positions (um)
   * - columns
     - x = 21.6 + 43.2 i, i = 0 to 14
   * - rows
     - y = 21.6 + 43.2 j, j = 0 to 4
   * - rail of site (i, j)
     - VDD where i + j is even, else VSS
   * - feed points
     - every strap of the site's rail that lies wholly within 8 um of the
       column, at y - 6, y - 2, y + 2 and y + 6

The sign-off configuration lists the feed points. They are written by the
bump-site script from the routed database, which finds the M9 straps of each
rail and lays the grid above over them.

IR-drop budget
--------------

The drops of the levels add, because a cell in a partition sees the drop of
the top's grid down to the partition's M6 pins and then its own. The limit of
2.5% per rail is shared out as below. Each partition's own analysis feeds it at
its M6 supply pins.

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 18 28

   * - Level
     - Budget
     - Power
     - Worst drop
     - Run
   * - mpt_slice, each copy
     - 0.8%
     - 40.62 mW
     - 0.54% (3.74 mV) VDD, 0.48% (3.37 mV) VSS
     - mpt_slice sign-off (runs/2026-12-25-make-signoff)
   * - mpt_stash
     - 0.8%
     - 8.73 mW
     - 0.28% (1.94 mV) VDD, 0.29% (2.04 mV) VSS
     - mpt_stash sign-off (runs/2026-12-25-make-signoff)
   * - mpt_top grid
     - 1.7%
     - 173.42 mW, all levels
     - 0.95% (6.68 mV) VDD, 0.92% (6.45 mV) VSS, at u_slice2
     - mpt_top sign-off, checks power and ir, make signoff at 7a74283
       (runs/2026-12-25-make-signoff)
   * - total, worst path
     - 2.5%
     - \-
     - 1.49% VDD
     - sum of the slice's and the top's VDD drops (0.535% and 0.955%)

The total adds the top's worst drop to the worse partition's, which bounds the
drop at any cell from above, since the two worst points need not lie on one
path. The worst points of the top lie at the pin centres of u_slice2.

With the 24-entry stash spanning the partition row, the analysis of the top's grid after
placement read 0.92% on VDD and 0.88% on VSS, with the 12-entry stash's power standing in
(runs/2026-12-22-top-stash24).
