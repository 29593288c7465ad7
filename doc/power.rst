Meldorf-MPT power distribution
==============================

Meldorf-MPT has one supply pair, VDD and VSS, on every level. The top is fed
at bump sites on M9. Its mesh on M8 and M9 carries the current down through M7
straps, which join the M6 supply pins of each partition and the M5 and M6
straps of the top's own rows. Inside a partition, M5 and M6 straps reach the
M1 and M2 rails of the rows and, in the slices, the M4 supply rails of the
SRAMs. Static IR drop is analysed at the typical corner (0.70 V) with the
power of the sustained workload, the SRAMs at 6 mW each.

Grids
-----

Every strap layer carries pairs of straps, VSS first and VDD one width and
spacing further on. Widths, spacings and pitches are in um. The offset is that
of the first VSS strap from the core's lower left corner.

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
     - M6 of the top's rows and of every partition, M8
   * - top
     - M8
     - horizontal
     - 1.600
     - 0.800
     - 21.60
     - 4.000
     - M7, M9
   * - top
     - M9
     - vertical
     - 1.600
     - 0.800
     - 21.60
     - 4.000
     - bump sites

The top's M5 and M6 straps stop 6 um short of each partition, so that the
channels between partitions hold signal wires alone. Over a partition the top
has M7 straps only, at the same pitch and offset as its core grid, with vias
down to the partition's M6 pins. Vias between M6 and M7 are set 0.34 um apart
along the strap and 0.08 um across it, and vias between M8 and M9 0.114 um
apart, because the generator's default arrays break the kit's via spacing
rules. The platform gives M8 and M9 no resistance, which stops the flow's
own grid analysis, so the finishing stage gives them the extraction rules'
values before it extracts.

Bump sites
----------

The top has 75 bump sites in 15 columns and 5 rows on a grid of 43.2 um, that
is every second pair of M9 straps across and every 43.2 um from y = 21.6 um
upwards. VDD and VSS alternate along rows and columns like the squares of a
chessboard, the south-west site being VDD, which gives 38 VDD and 37 VSS
sites. Sites of one rail are 61.1 um apart diagonally and 86.4 um apart along
a row or column. Each site is a pad of 16 um by 16 um over its rail's M9
strap, modelled in the IR analysis as four feed points along the middle of the
strap, 2 um and 6 um either side of the site's centre.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Positions (um)
   * - columns, VDD sites (strap centres)
     - x = 28.54 + 43.2 i, i = 0 to 14
   * - columns, VSS sites (strap centres)
     - x = 26.14 + 43.2 i, i = 0 to 14
   * - rows
     - y = 21.6, 64.8, 108.0, 151.2, 194.4
   * - rail of site (i, j)
     - VDD where i + j is even, else VSS

The sign-off configuration lists the feed points. They are written by the
bump-site script from the routed database, which finds the M9 straps of each
rail and lays the grid above over them.

IR-drop budget
--------------

The drops of the levels add, because a cell in a partition sees the drop of
the top's grid down to the partition's M6 pins and then its own. The limit of
2.5% per rail is shared out as below. Each partition's own analysis feeds it at
its M6 supply pins, and the top's analysis takes each partition's power from
the partition's own sign-off run, drawn at its pins.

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
     - 39.5 mW
     - 0.54% (3.81 mV)
     - mpt_slice sign-off run
   * - mpt_stash
     - 0.8%
     - 6.3 mW
     - 0.17% (1.17 mV)
     - mpt_stash sign-off run
   * - mpt_top grid
     - 1.7%
     - 166.6 mW, all levels
     - 6.14% (43 mV), missed
     - mpt_top sign-off run
   * - total, worst path
     - 2.5%
     - \-
     - 6.68%, missed
     - sum of the two above

The total adds the top's worst drop to the worse partition's, which bounds the
drop at any cell from above, since the two worst points need not lie on one
path.

The top's grid misses its share by a factor of 3.6 (sign-off at commit 38e49d3, VDD 6.14%,
VSS 5.86%). The worst points lie over the slices, where the current reaches the slices' M6
pins through M7 straps 10.8 um apart and climbs to a mesh of 1.6 um straps every 21.6 um on
M8 and M9. The planned fix is a denser grid, with M8 and M9 straps of 2 um every 7.2 um, M7
straps every 1.6 um over the partitions and bump sites every 28.8 um. It has not been built
or analysed, so the item stays open.
