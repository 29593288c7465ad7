Meldorf-MPT integration notes
=============================

Meldorf-MPT is integrated as the hard macro mpt_top, sixteen times on the chip,
four to each 400G pipeline. Each copy is a die area of 643.248 um by 214.380 um
that holds the stash partition (u_stash) and four bank slices (u_slice0 to
u_slice3) as hardened blocks, with every data port on its north edge. The chip
connects to mpt_top alone. The partitions' views are handed over as well,
because the top's netlist instantiates them and hierarchical timing, LVS and
IR analysis read them. What is seen at the ports is specified in the
Meldorf-MPT interface document, and how the block produces it in the
Meldorf-MPT specification.


Hand-off views
--------------

``make handoff`` writes the views of every level from its final database into
build/handoff, one folder per level, and lists them with their sizes and
SHA-256 sums in build/handoff/MANIFEST. It stops when a database, a constraint
file or a partition of a top is missing. Nothing of it is kept in the
repository. A level's views are written again only when its database, its
constraints or the hand-off scripts change, and the whole hand-off of the
three levels took 20 minutes with three threads (first make handoff, at
commit 646f251). All five levels, the three frozen ones and the ECO stash
and ECO top, were last written by make handoff at commit 7a74283, from the
databases signed off in runs/2026-12-25-make-signoff, and every SDC read back
equal at every endpoint.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target or setting
     - Effect
   * - ``make handoff``
     - views, read-back checks and manifest of the levels in HANDOFF_LEVELS
   * - HANDOFF_LEVELS
     - all five levels by default (mpt_slice mpt_stash mpt_top mpt_stash_eco
       mpt_top_eco); a level without its database stops the hand-off
   * - HANDOFF_SDC_LEVEL_MODE
     - another constraint file for one level and mode (for example
       HANDOFF_SDC_mpt_stash_eco_func), by default the level's own in
       constraints/
   * - HANDOFF_THREADS
     - threads of each tool session, 3 by default
   * - ``make handoff-bad-sdc``
     - feeds the read-back check bad input, which it must reject

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File (in build/handoff/LEVEL)
     - Contents
   * - CELL.gds
     - layout, with the partitions' layouts merged into the top's
   * - CELL.lef
     - abstract: outline, signal and supply pins, every routing layer blocked
       over the core
   * - CELL_ss.lib, CELL_tt.lib, CELL_ff.lib
     - timing model at each corner, from the routed database and its
       parasitics
   * - CELL.v
     - final netlist, without fill and tap cells
   * - CELL_ss.spef, CELL_tt.spef, CELL_ff.spef
     - parasitics of the final database
   * - CELL.func.sdc, CELL.shift.sdc
     - constraints of each mode, written out resolved
   * - CELL.outline.txt
     - die size, signal pins by edge and layer, supply straps, placed macros
   * - insertion.txt
     - mean clock arrival at the level's registers from its clock pins, at
       each corner

The corners are those of the kit's libraries.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Corner
     - Supply
     - Temperature
     - Use
   * - SS
     - 0.63 V
     - 100 C
     - setup
   * - TT
     - 0.70 V
     - 25 C
     - power and IR drop
   * - FF
     - 0.77 V
     - 0 C
     - hold

Each timing model is written in a session that has only its own corner
loaded, because with several corners loaded every model takes the slow
corner's clock-to-output delay. It is taken from the functional constraints
without their input driving cells, which the model writer would otherwise
count into every arc from an input, and without the source latency that a
partition assumes, since the level above delivers that latency. The
partitions' models written by the hand-off are identical to the views from
which the top was built (make handoff at commit 7a74283, compared byte for byte for
both frozen partitions and the ECO stash at every corner).

The kit's extraction rules hold one process corner, so the three SPEF files of
a level are copies of one extraction. They are named by corner so that a flow
which reads one file per corner takes them unchanged.

Each mode's SDC is the committed SDC as the timer holds it after reading it on
the routed database with both sign-off corners loaded. The port budgets count
from the mean clock arrival at the level's registers, and in the written file
each appears as a ``-reference_pin`` on the register nearest that mean at both
corners. The file sources nothing and names no path of the build machine. The
hand-off then reads it back into sta with the hand-off netlist, Liberty and
SPEF. Reading the netlist, the SPEF and the SDC must raise no warning, so the
netlist and the SPEF come from one database and every object that the SDC
names exists in the netlist. check_setup must report what it reported on the
database, and every timed endpoint must keep its setup and hold slack at SS
and FF within 0.05 ps of the slack with the committed SDC. The target
``make handoff-bad-sdc`` (at commit f9d7403) showed that the read-back fails
on a port missing from the netlist, on one port budget moved by 50 ps, on a
line that sources a tool file and on a netlist in which one net no longer
matches its parasitics.

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 58

   * - Level
     - Mode
     - Endpoint checks
     - Result (make handoff at commit 7a74283)
   * - mpt_slice
     - func
     - 16,424
     - equal, worst setup +32.58 ps (SS), worst hold +5.90 ps (FF)
   * - mpt_slice
     - shift
     - 1,016
     - equal, worst hold +8.93 ps (FF)
   * - mpt_stash
     - func
     - 64,872
     - equal, worst setup +18.61 ps (SS), worst hold +5.47 ps (FF)
   * - mpt_stash
     - shift
     - 7,992
     - equal, worst hold +13.92 ps (FF)
   * - mpt_top
     - func
     - 18,608
     - equal, worst setup +68.82 ps (SS), worst hold +8.50 ps (FF)
   * - mpt_top
     - shift
     - 10,488
     - equal, worst hold +13.68 ps (FF)
   * - mpt_stash_eco
     - func
     - 64,872
     - equal, worst setup +12.32 ps (SS), worst hold +2.10 ps (FF)
   * - mpt_stash_eco
     - shift
     - 7,992
     - equal, worst hold +13.73 ps (FF)
   * - mpt_top_eco
     - func
     - 18,608
     - equal, worst setup +68.82 ps (SS), worst hold +8.50 ps (FF)
   * - mpt_top_eco
     - shift
     - 10,488
     - equal, worst hold +13.68 ps (FF)

The endpoint checks count both corners, setup and hold. The slacks come from
a session with SS and FF loaded together, on the databases listed in the
manifest, so they are not sign-off figures. In the shift mode scan_en holds
every clock gate open, and OpenSTA then passes no clock through the gate, so
the registers behind clock gates are not timed by the shift SDC in OpenSTA.
Sign-off times them.


Timing model of the top
^^^^^^^^^^^^^^^^^^^^^^^

Every data port of mpt_top is timed on clk_slot, the generated clock of the
divider, and the model writer (write_timing_model) gave none of them an arc,
because it writes no generated clock. mpt_top_ss.lib, mpt_top_tt.lib and
mpt_top_ff.lib therefore carry arcs on clk_bank, slot_phase, rst_bank_n and
the ports of the clk_bank scan chains alone (9 of 570 signal pins, counted in
the manifest). They serve placement and the clock tree's insertion delay, and
not the timing of the data ports. The chip times those from mpt_top.v with
its SPEF, the partitions' models and mpt_top.func.sdc, as the read-back above
does. The
partitions' models time every signal pin except scan_en and test_mode, which
are held by case analysis.


Ports and budgets
-----------------

Every budget applies at the top's pins and counts from the mean clock arrival
at the top's own registers of the port's clock, so the clock insertion delay
of mpt_top drops out. The constraints assume a BUFx4_ASAP7_75t_R driving each
input and 5 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 22 22

   * - Ports
     - Direction
     - Clock
     - Functional mode (max, min)
     - Shift mode (max, min)
   * - rd0_valid, rd0_index, rd0_cfg, rd1_valid, rd1_index
     - input
     - clk_slot
     - 1,085 ps, 0 ps
     - 5,000 ps, 0 ps
   * - rd0_rvalid, rd0_rdata, rd0_rerr, rd1_rvalid, rd1_rdata, rd1_rerr
     - output
     - clk_slot
     - 1,085 ps, 0 ps
     - 5,000 ps, 0 ps
   * - wr0_valid, wr0_index, wr0_data, wr0_cfg, wr1_valid, wr1_index,
       wr1_data
     - input
     - clk_slot
     - 750 ps, 0 ps
     - 5,000 ps, 0 ps
   * - wr0_ready, wr1_ready
     - output
     - clk_slot
     - 750 ps, 0 ps
     - 5,000 ps, 0 ps
   * - slot_phase, rst_bank_n
     - input
     - clk_bank
     - 417 ps, 0 ps
     - 5,000 ps, 0 ps
   * - rst_slot_n
     - input
     - clk_slot
     - 833 ps, 0 ps
     - 5,000 ps, 0 ps
   * - scan_in[0], [4], [6], [8], [10]
     - input
     - clk_bank
     - 417 ps, 0 ps
     - 5,000 ps, 0 ps
   * - scan_out[0], [4], [6], [8], [10]
     - output
     - clk_bank
     - 417 ps, 0 ps
     - 5,000 ps, 0 ps
   * - scan_in[1], [2], [3], [5], [7], [9], [11]
     - input
     - clk_slot
     - 833 ps, 0 ps
     - 5,000 ps, 0 ps
   * - scan_out[1], [2], [3], [5], [7], [9], [11]
     - output
     - clk_slot
     - 833 ps, 0 ps
     - 5,000 ps, 0 ps
   * - scan_en, test_mode
     - input
     - clk_bank
     - 417 ps, 0 ps, and held low by case analysis
     - 5,000 ps, 0 ps, and held high by case analysis

Input delays are the latest and earliest settling of the input after the slot
edge (or clk_bank edge) that starts its cycle. Output delays are the time that
the receiver needs before the next such edge, so a read output settles at most
1,667 - 1,085 = 582 ps after the slot edge. No output depends combinationally
on an input, and every data output changes only after a slot edge. The
pipeline must time the data ports on its own slot edges, which coincide with
the block's because both follow slot_phase (see Clocks).

The 570 signal pins lie on the north edge in a window of 240 um centred over
the stash, alternating between M3 and M5 (285 on each). The data buses are
interleaved bit by bit (wr0_data, wr1_data, rd0_rdata, rd1_rdata) in the
order of the stash's north edge, with the clock, reset, configuration and scan
pins in the middle of the window.


Clocks
------

mpt_top has one clock input, clk_bank, at 1.2 GHz. The slot clock clk_slot is
made inside, and the constraints give the two clocks 833 ps and 1,666 ps, so
that every slot edge falls on a clk_bank edge. A divider register (div_q)
loads the inverse of slot_phase at every clk_bank edge, so that clk_slot rises
at the clk_bank edge that starts a slot. The divider's output passes a clock
mux (u_clock_mux), which selects clk_bank instead when test_mode is high.
clk_slot is declared as a generated clock, divided by two from clk_bank, on
the mux cell's output pin (u_clock_mux.u_cell/Y). The divider has no reset and
is never stopped, so slot_phase must toggle from the first clk_bank edge on,
also while either reset is asserted. slot_phase is high in the first clk_bank
cycle of every slot and is sampled at every clk_bank edge. The chip's
match-action stages and mpt_top derive their slot edges from the same
slot_phase, which keeps them in phase whatever the resets do.

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 14 32

   * - Clock
     - Source
     - Period
     - Uncertainty (setup, hold)
     - Shift mode
   * - clk_bank
     - port
     - 833 ps
     - 25 ps, 8 ps
     - 10 ns at the port
   * - clk_slot
     - divider behind the clock mux
     - 1,666 ps
     - 50 ps, 8 ps
     - clk_bank passed through the mux (10 ns, 25 ps setup)

The top builds its own clock tree. It balances clk_bank and clk_slot within
30 ps at the clock pins of every partition at each corner, because the slices
hand data between the two clocks in half a slot. Each partition's SDC assumes
a source latency of 200 ps for its clocks. The divider and the other clk_bank
port registers sit near the clk_bank root, so that slot_phase reaches the
divider within half a bank cycle of the pin. The clock arrival at the top's
own registers, the reference of its port budgets, is given in the top's
insertion.txt.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mean clock arrival at the top's registers (ps)
     - clk_bank
     - clk_slot
   * - SS
     - 338.7
     - 469.1
   * - TT
     - 251.5
     - 343.4
   * - FF
     - 199.6
     - 270.2

The figures are from make handoff at commit 7a74283 on the top's database
listed in the manifest, the one signed off in runs/2026-12-25-make-signoff.


Resets
------

Both resets are synchronous and active low, and each level registers them
before use. At power-up both are asserted together, held as the Resets section
of the interface document gives, with clk_bank running and slot_phase toggling.
rst_slot_n resets the slot domain (port and configuration
registers, counts, seed, stash) and starts an automatic initialization when it
ends, which writes zero to all 4,096 entries. Ready stays low and table reads
are refused until that initialization completes. Ready rises in slot b+514,
where slot edge b is the first that samples rst_slot_n high. rst_bank_n resets
the bank slices and is taken at slot edges only, so it must be held across at
least one slot edge. Either reset may be applied alone while the other domain
runs. The effects of each at the ports, and the writes that a bank reset can
lose, are given in the Resets section of the interface document. No order
between the two is required at their release.


Test
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk_bank at 833 ps, clk_slot divided from it
   * - shift
     - 1
     - 1
     - clk_bank at 10 ns, passed through the mux as clk_slot

Every register is a scan flop (SDFH, which has only a QN output) on one of
twelve chains. Chain k runs from scan_in[k] to scan_out[k]. A chain that
passes an odd number of flops returns its input inverted. The SRAMs are not
scanned. Clock gates are ICG cells whose test enable is scan_en, so scan_en
opens them. The partitions' chain ends reach the scan outputs through gates
that scan_en opens, so in the functional mode scan_out[2] to scan_out[11] are
low.

.. list-table::
   :header-rows: 1
   :widths: 16 24 16 22 22

   * - Chain
     - Registers
     - Clock
     - Flops
     - Output
   * - 0
     - top
     - clk_bank
     - 5
     - inverted
   * - 1
     - top
     - clk_slot
     - 877
     - inverted
   * - 2
     - u_stash, its chain 0
     - clk_slot
     - 3,658
     - not inverted
   * - 3
     - u_stash, its chain 1
     - clk_slot
     - 3,659
     - inverted
   * - 4, 6, 8, 10
     - u_slice0 to u_slice3, chain 0
     - clk_bank
     - 1,082 each
     - not inverted
   * - 5, 7, 9, 11
     - u_slice0 to u_slice3, chain 1
     - clk_slot
     - 565 each
     - inverted

The lengths are those of the signed-off databases, from make scan-shift in
make signoff at 7a74283 (runs/2026-12-25-make-signoff), which flushed every
chain of the slice, the stash and the top without a mismatch. The order of
registers along each chain follows the layout.


Placement and pins
------------------

mpt_top is placed in R0, MX, MY or R180 only, since the process keeps every
gate in one direction. Its partitions sit in a row at the south edge, with the
port registers in a strip under the north pins and the configuration
registers and the clock divider north of the stash. The channels between
partitions are 11.844 um west of the stash, 11.952 um east of it and 11.688 um
between the stacked slices.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 30 20

   * - Instance
     - Master
     - Orientation
     - Lower left (um)
     - Size (um)
   * - u_slice0
     - mpt_slice
     - R0
     - 122.256, 1.152
     - 149.148 x 92.160
   * - u_slice1
     - mpt_slice
     - MX
     - 122.256, 105.000
     - 149.148 x 92.160
   * - u_stash
     - mpt_stash
     - R0
     - 283.248, 3.264
     - 76.464 x 191.784
   * - u_slice2
     - mpt_slice
     - MY
     - 371.664, 1.152
     - 149.148 x 92.160
   * - u_slice3
     - mpt_slice
     - R180
     - 371.664, 105.000
     - 149.148 x 92.160

The positions are read from the top's database by the hand-off
(mpt_top.outline.txt, make handoff at commit 7a74283); the top's die is 643.248 x
214.380 um. The slices are turned
so that each one's pin edge faces the stash across one channel.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Signal pins
     - Supply pins
   * - mpt_top
     - north edge, M3 and M5
     - VDD and VSS straps on M9
   * - mpt_stash
     - east and west edges on M4 and M6 (1,134 each), north edge on M3 and
       M5 (602)
     - VDD and VSS straps on M6, 0.288 um wide every 5.4 um
   * - mpt_slice
     - east edge in its own frame, on M4 and M6 (577)
     - VDD and VSS straps on M6, 0.288 um wide every 5.4 um

Partitions route signals up to M6 and the top up to M7. M8 and M9 carry
the top's supply mesh, and the abstract blocks every layer over the core, so
nothing of the chip may be routed across mpt_top.


Power
-----

mpt_top has one supply pair, VDD and VSS. Its M8 and M9 mesh is fed at bump
sites on M9 and reaches the partitions' M6 supply pins through M7 straps. The
grid and the bump sites are described in the Meldorf-MPT power distribution
document, which places 75 bump sites on a grid of 43.2 um, 15 columns by 5
rows, 38 for VDD and 37 for VSS alternating like a chessboard. Each site is a
16 um pad over an M9 strap of its rail, so the sites move with the straps. The
straps that a delivered database carries are listed in its outline file. The
top's database handed off by make handoff at commit 7a74283 has 106 VDD and 107
VSS straps on M9, 2.0 um wide every 6.0 um for each rail, as the power document
derives, and its sign-off (make signoff at 7a74283) analysed the drop with the bump
sites placed on those straps.

The static IR-drop limit of 2.5% per rail is shared between the levels,
because a cell in a partition sees the top's drop down to the partition's M6
pins and then its own. The analysis takes 6 mW for each SRAM.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 26 22

   * - Level
     - Share
     - Power
     - Worst static drop
     - Run
   * - mpt_slice, each copy
     - 0.8%
     - 40.62 mW
     - 0.54% VDD (3.74 mV), 0.48% VSS
     - mpt_slice sign-off, runs/2026-12-25-make-signoff
   * - mpt_stash
     - 0.8%
     - 8.73 mW
     - 0.29% VSS (2.04 mV), 0.28% VDD
     - mpt_stash sign-off, runs/2026-12-25-make-signoff
   * - mpt_top grid
     - 1.7%
     - 173.42 mW, all levels
     - 0.95% VDD (6.68 mV), 0.92% VSS, at u_slice2
     - mpt_top sign-off, make signoff at 7a74283
   * - total
     - 2.5%
     - \-
     - 1.49% VDD
     - sum of the top's worst and the worst partition's (0.955% and 0.535%)


The late change
---------------

After first sign-off, a table read is to return the data of a write to its
index accepted in the same slot. The change is made as an ECO in the stash
partition alone, on its frozen database. Outline, pins, slices and top stay as
signed off, with the same limits and the same read latency of nine slots. The
one outcome at the ports that changes is the row of the interface document for
a read and a write of one index in one slot. The top keeps its netlist and
layout; its ECO database is the signed-off top's DEF read over the ECO stash's
abstract, and its GDS holds the ECO stash's layout.

The ECO levels keep their cell names, so their views replace the frozen ones
file for file. ``make handoff`` writes them, with the frozen levels', from
build/mpt_stash_eco and build/mpt_top_eco, and times the ECO top with the ECO
stash's models.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Cell
     - Frozen views
     - ECO views
     - Used by the chip
   * - mpt_top
     - build/handoff/mpt_top
     - build/handoff/mpt_top_eco
     - ECO views
   * - mpt_stash
     - build/handoff/mpt_stash
     - build/handoff/mpt_stash_eco
     - ECO views, inside mpt_top
   * - mpt_slice
     - build/handoff/mpt_slice
     - none, the slices do not change
     - frozen views

The Liberty libraries of a frozen level and its ECO have the same names
(mpt_stash_ss, mpt_top_ss and so on), so the two folders must never be read
into one session.

What changes for integration with the ECO views:

- The ECO stash's clock arrives later at its registers: mean insertion from
  its clock pin 358.0 ps at SS, 268.5 ps at TT and 217.5 ps at FF, against
  346.9, 260.0 and 210.3 ps frozen (insertion.txt of each level's views,
  runs/2026-12-25-make-signoff). The ECO routed every net again, the clock
  nets among them, and its slew round put 24 far registers behind 8 clock
  buffers of their own. The top's own clock tree is unchanged; the top's
  sign-off and flat timing with the ECO stash judge the later arrival (Final
  budgets below).
- The stash's thinnest hold margin falls from +5.5 ps to +2.1 ps at FF, inside
  the stash (u_delay_rd1.g_stage[1].word[111] to u_delay_rd1.g_stage[2]),
  and its worst data slew rises from 274.2 ps to 315.4 ps at SS (limit 320),
  in the stash's and the ECO stash's sign-offs (runs/2026-12-25-make-signoff).
- Power of the stash on the workload rises from 8.73 mW to 9.41 mW at TT, in
  the same sign-offs.
- Ports, pins, pin layers, outline, supply pins and the grid's M6 pins are
  those of the frozen stash (sign-off's [frozen] check on ports, pins, pin
  order and outline; make eco-measure on pin sides and layers).


Estimates
---------

The SRAM (fakeram_256x128) has a typical Liberty view only (0.70 V, 25 C). It
serves every corner, derated by 10% (0.90 early and 1.10 late on its delays,
1.10 on its setup and hold checks, which the constraints set as the late and
the early check derate), so every slack of a path into or out of an SRAM, in the
slices and in the flat timing of the top, is an estimate. The SRAM's power in
the IR analysis is taken as 6 mW per instance, not computed, so the drops
above are estimates too. The SRAM also has no layout. Its cell in the GDS of
the slice and of the top is empty, so no DRC or LVS run of this block covers
the SRAM itself. The top's own timing reads the partitions through their
timing models, and only flat timing across both levels confirms the partition
budgets.


Final budgets
-------------

The table gives each level's figures against its limit or share, with the run
that gave them. The frozen levels are signed off (SIGNOFF PASS). The ECO
stash gives SIGNOFF OPEN on two listed targets and the ECO top SIGNOFF OPEN on
its levels check alone. make signoff at 7a74283 (runs/2026-12-25-make-signoff)
ran every sign-off and check in these tables and gave every sign-off figure
that the earlier runs named here gave. The Status column says which items are
met, final or open.

.. list-table:: mpt_slice
   :header-rows: 1
   :widths: 26 20 22 20 12

   * - Item
     - Limit or share
     - Figure
     - Run
     - Status
   * - setup slack, SS
     - 0 ps
     - +32.6 ps (clk_bank)
     - sign-off, runs/2026-12-25-make-signoff
     - final
   * - hold slack, FF
     - 0 ps
     - +5.9 ps
     - sign-off, runs/2026-12-25-make-signoff
     - final
   * - input budgets (acc\_, lane\_, slot_phase, rst_bank_n)
     - \-
     - 400 ps max, 20 ps min
     - constraints
     - final
   * - output budgets (ret\_)
     - \-
     - 1,366 ps max, 0 ps min
     - constraints
     - final
   * - clock source latency assumed
     - \-
     - 200 ps, both clocks
     - constraints
     - final
   * - mean clock arrival at the registers, SS and FF
     - \-
     - 243.5 and 147.1 ps (clk_bank), 246.0 and 145.6 ps (clk_slot)
     - make handoff at 7a74283
     - final
   * - static IR drop
     - 0.8%
     - 0.54%
     - sign-off, runs/2026-12-25-make-signoff
     - final
   * - utilization
     - 54%, within 1 point
     - 54.17%
     - make measure, runs/2026-12-25-walk-restart
     - final
   * - SLVT share
     - 35%
     - 18.10%
     - make measure, runs/2026-12-25-walk-restart
     - final

.. list-table:: mpt_stash
   :header-rows: 1
   :widths: 26 20 22 20 12

   * - Item
     - Limit or share
     - Figure
     - Run
     - Status
   * - setup slack, SS
     - 0 ps
     - +18.7 ps
     - sign-off, runs/2026-12-25-make-signoff
     - met
   * - hold slack, FF
     - 0 ps
     - +5.5 ps
     - sign-off, runs/2026-12-25-make-signoff
     - met
   * - input budgets, north edge (port\_, cfg\_, rst_slot_n)
     - \-
     - 500 ps max, 20 ps min
     - constraints
     - final
   * - input budgets, slice side (s0\_ to s3\_ ret\_)
     - \-
     - 400 ps max, 20 ps min
     - constraints
     - final
   * - output budgets (north and slice side)
     - \-
     - 1,366 ps max, 0 ps min (-20 ps min on acc\_ and lane\_; 1,166 ps max on
       port_free and port_init_busy)
     - constraints
     - final
   * - scan pins (scan_in, scan_out)
     - \-
     - 1,100 ps max, 0 ps min, leaving 267 ps to the top's wiring from its 833 ps clk_slot scan ports
     - constraints at 8a22bbe
     - final
   * - clock source latency assumed
     - \-
     - 200 ps
     - constraints
     - final
   * - mean clock arrival at the registers, SS and FF
     - \-
     - 354.0 and 213.4 ps (after the source latency)
     - final.txt of the stash's flow, the build signed off in
       runs/2026-12-25-make-signoff
     - final
   * - port register skew
     - 5% of the period (83.3 ps)
     - 63.1 ps
     - sign-off, runs/2026-12-25-make-signoff
     - met
   * - clock slew at registers, TT
     - 60 ps
     - 47.0 ps
     - sign-off, runs/2026-12-25-make-signoff
     - met
   * - slew at any pin
     - 320 ps
     - 274.2 ps (SS)
     - sign-off, runs/2026-12-25-make-signoff
     - met
   * - static IR drop
     - 0.8%
     - 0.29% (VSS; VDD 0.28%)
     - sign-off, runs/2026-12-25-make-signoff
     - met
   * - utilization
     - 50%, within 1 point
     - 49.29%
     - make measure, runs/2026-12-25-walk-restart (sign-off passes it)
     - met
   * - SLVT share
     - 35%
     - 11.25%
     - make measure, runs/2026-12-25-walk-restart
     - met

.. list-table:: mpt_top
   :header-rows: 1
   :widths: 26 20 22 20 12

   * - Item
     - Limit or share
     - Figure
     - Run
     - Status
   * - setup slack, SS
     - 0 ps
     - +68.8 ps (clk_bank, scan_in[4] to u_slice0)
     - sign-off, runs/2026-12-25-make-signoff
     - met
   * - hold slack, FF
     - 0 ps
     - +8.5 ps
     - sign-off, runs/2026-12-25-make-signoff
     - met
   * - hold slack, flat across both levels, FF
     - 0 ps
     - +3.2 ps (clk_slot) and +10.6 ps (clk_bank) at FF; +8.4 ps on u_stash's outputs (u_merge_rd1.rdata[13] to the top's u_return), +21.6 ps on its inputs; setup at SS +4.9 ps (clk_bank) and +50.8 ps (clk_slot)
     - make flat-timing, runs/2026-12-25-make-signoff
     - met
   * - port budgets
     - as in Ports and budgets
     - met within the setup slack above
     - sign-off, runs/2026-12-25-make-signoff
     - met
   * - balance of both clocks at the partition pins
     - 30 ps
     - 24.6 ps (SS), 16.5 ps (FF)
     - final clock report of the top, rebuilt at cfcc76c
     - met
   * - port skew of the clk_bank port registers
     - 41.65 ps
     - 2.0 ps (clk_bank), 21.0 ps of 83.3 (clk_slot)
     - sign-off, runs/2026-12-25-make-signoff
     - met
   * - static IR drop of the top's grid
     - 1.7%
     - 0.95% (6.68 mV) on VDD, 0.92% on VSS
     - sign-off, runs/2026-12-25-make-signoff
     - met
   * - utilization
     - \-
     - 51.71% (51.85% with taps)
     - make measure, runs/2026-12-25-make-signoff
     - final
   * - SLVT share
     - 35%
     - 3.66%
     - make measure, runs/2026-12-25-make-signoff
     - met

.. list-table:: mpt_stash with the ECO
   :header-rows: 1
   :widths: 26 20 22 20 12

   * - Item
     - Limit or share
     - Figure
     - Run
     - Status
   * - setup slack, SS
     - 0 ps
     - +14.8 ps
     - ECO sign-off (runs/2026-12-25-make-signoff)
     - met
   * - hold slack, FF
     - 0 ps
     - +2.1 ps
     - ECO sign-off (runs/2026-12-25-make-signoff)
     - met
   * - port budgets
     - \-
     - those of the frozen stash, unchanged
     - constraints
     - final
   * - mean clock arrival at the registers from the clock pin, SS, TT and FF
     - \-
     - 358.0, 268.5 and 217.5 ps
     - the ECO's views (insertion.txt), runs/2026-12-25-make-signoff
     - final
   * - port register skew
     - 5% of the period (83.3 ps)
     - 82.0 ps
     - ECO sign-off (runs/2026-12-25-make-signoff)
     - met
   * - clock slew at registers, TT
     - 60 ps
     - 46.4 ps
     - ECO sign-off (runs/2026-12-25-make-signoff)
     - met
   * - slew at any pin
     - 320 ps
     - 315.4 ps (SS)
     - ECO sign-off (runs/2026-12-25-make-signoff)
     - met
   * - static IR drop
     - 0.8%
     - 0.29% (VSS; VDD 0.28%)
     - ECO sign-off (runs/2026-12-25-make-signoff)
     - met
   * - utilization
     - 50%, within 2 points for the ECO
     - 51.13%
     - ECO sign-off (runs/2026-12-25-make-signoff), make eco-measure
     - met
   * - SLVT share
     - 35%
     - 13.76%
     - make eco-measure, runs/2026-12-25-make-signoff
     - met
   * - cells added, nets rerouted
     - 2,300 and 4,000 (the ECO's targets)
     - 2,628 and 40,007
     - ECO sign-off (runs/2026-12-25-make-signoff)
     - missed, listed in signoff/pending
   * - flat timing with the top and slices, FF hold and SS setup
     - 0 ps
     - hold +2.1 ps (inside the stash), +12.9 ps on its inputs, +10.3 ps on its outputs; setup +4.9 ps (clk_bank), +68.6 ps (clk_slot)
     - make eco-flat-timing in make signoff at 7a74283
     - met

.. list-table:: mpt_top with the ECO
   :header-rows: 1
   :widths: 26 20 22 20 12

   * - Item
     - Limit or share
     - Figure
     - Run
     - Status
   * - setup slack, SS
     - 0 ps
     - +68.8 ps (clk_bank), as the frozen top
     - ECO top sign-off in make signoff at 7a74283
     - met
   * - hold slack, FF
     - 0 ps
     - +8.5 ps, as the frozen top
     - ECO top sign-off in make signoff at 7a74283
     - met
   * - port skew of the port registers, SS
     - 41.65 ps (clk_bank), 83.3 ps (clk_slot)
     - 2.0 ps, 21.0 ps
     - ECO top sign-off in make signoff at 7a74283
     - met
   * - static IR drop of the top's grid
     - 1.7%
     - 0.95% on VDD, 0.92% on VSS (174.10 mW, with the ECO stash's 9.41 mW)
     - ECO top sign-off in make signoff at 7a74283
     - met
   * - utilization
     - \-
     - 51.85% with taps, as the frozen top
     - ECO top sign-off in make signoff at 7a74283
     - final
   * - levels
     - each partition's own run PASS
     - ECO stash OPEN (its missed targets); the slice, signed off again from the patched copy, PASS
     - ECO top sign-off in make signoff at 7a74283
     - open, listed in signoff/pending

The frozen levels' figures are those of their sign-offs in runs/2026-12-25-make-signoff, where
all three give SIGNOFF PASS. Flat timing across the levels leaves +3.2 ps of hold at FF on
clk_slot and +4.9 ps of setup at SS on clk_bank, the thinnest margins of the frozen block; the
top's own sign-off, which times the partitions through their views, reads no hold below +8.5 ps.
With the ECO stash, flat timing leaves +2.1 ps of hold at FF, inside the stash.
