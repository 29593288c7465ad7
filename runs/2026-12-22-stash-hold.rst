Stash hold buffers
==================

The routed 12-entry stash (build/mpt_stash at commit ccc55c3, eight threads) came out at
52.72% utilization against the stash's 50% within one point. Hold repair had put 5,976
buffers into it, 4,224 after the clock tree and 1,752 at global routing, and no later stage
removed any::

    [INFO RSZ-0046] Found 3583 endpoints with hold violations.     (6_cts.log)
    [INFO RSZ-0032] Inserted 4224 hold buffers.
    [INFO RSZ-0046] Found 1824 endpoints with hold violations.     (7_groute.log)
    [INFO RSZ-0032] Inserted 1752 hold buffers.

Each BUFx2 takes 0.073 um2, so the hold buffers alone were 436 um2, or 4.9 points of the
8,888 um2 core.

Where the buffers sit
---------------------

Every hold buffer in 8_eco.odb was traced forward to the pins it serves and back to the
pin that drives it, through any other hold buffers in between:

===============================================================  =======
Place                                                            Buffers
===============================================================  =======
scan input of a flop, fed by the previous flop's QN              3,632
the same, on a tree that also feeds functional logic             1,409
scan_in ports, in front of the first flop of a chain             7
north input ports (port_wr*, port_rd*_index, rst_slot_n)         466
functional paths between registers                               462
total                                                            5,976
===============================================================  =======

Five in six buffers served a chain link, a flop's QN joined to the next flop's SI with no
logic between them.

Cause
-----

The chains are stitched by location after global placement, before the clock tree exists.
The tree builder then clusters the same flops into 598 leaves of about eight sinks, and 4,266
of the 5,043 links between two flops joined flops on different leaves. The SDFH flop has a
hold check on SI that no condition disables, so the functional mode, which holds scan_en
at 0, times these links as the shift mode does, with the same tree, the same 8 ps
uncertainty and the same 5% derates. The flow repairs the functional mode, which serves both.

With the hold buffers taken out of 6_cts.odb again (remove_buffers, placement parasitics, FF),
a link between two flops on one leaf had 14.9 ps of hold slack at worst and 16.9 ps at the
median, since the leaf's path is common to both ends. A link between two leaves loses the
skew between the leaves, up to 25 ps, and the derates on the unshared part of both clock
paths, about 5 ps where the leaves arrive together. Its median was 7.7 ps, and 2,726 of the
4,266 were below the 10 ps margin of the repair after the tree (809 below zero). Global
routing repairs with a 15 ps margin, which most of the rest then missed.

The other items that could force hold buffers were read and set aside:

- The scan ports' budgets (input delay -min 0 on scan_in) cost 7 buffers.
- The north inputs' -min of 20 ps cost 466. That is the port budget that the stash's
  sign-off configuration allows at most, and the top's flat timing is what can raise it.
- The margins of 10 and 15 ps are in flow/cts.tcl and flow/route.tcl, which the slice
  shares, and were left alone.

Fix
---

Each chain is stitched again on the built tree (flow/mpt_stash/scan_order.tcl), before the
repair after the tree. A chain keeps its flops and its first flop, and is walked one clock
branch at a time, three levels deep. Flops under one leaf follow each other as a
nearest-neighbour path, and the next leaf or parent is the one with the flop nearest to the
last. flow/cts.tcl sources the script only where the level has one, so the slice runs exactly
the commands it ran before. Its content hash has changed, though, so the next make of the
slice repeats its stages from the clock tree on, with the same result expected at its fixed
thread count. That repeat was not run here.

On the same reconstruction, the new order has 659 links between leaves instead of 4,266:

==============================  ===========  ===========
Links (FF, before repair)       chain as     chain along
                                placed       the tree
==============================  ===========  ===========
between two leaves              4,266        659
below 10 ps                     2,726        49
below 15 ps                     3,646        190
below 0                         809          14
chain wire (Manhattan)          9.6 mm       25.0 mm
==============================  ===========  ===========

The chain wire grows because a leaf's eight flops spread over about 7 by 12 um, with other
leaves between them. Global routing's wire rose from 382,427 to 393,334 um, and its usage
of M2 and M3 from 51.0% and 58.8% to 52.7% and 60.7%, with no overflow. The walk ends
wherever its last leaf is, so each scan output's net can be long. On the reconstruction
scan_out[0] missed its budget by 26 ps, which the repair after the tree then met.

Counts before and after
-----------------------

The first trial ran the clock tree and global routing again on the placed database of the
run above (make cts-stash, make groute-stash, three threads). The before column is the
eight-thread run, which at three threads would differ in detail:

===========================================  ==========  ==========
Figure                                       before      after
===========================================  ==========  ==========
hold buffers after the tree (RSZ-0032)       4,224       1,175
hold buffers added at global routing         1,752       570
hold buffers in 7_groute.odb                 5,976       1,744
... at scan inputs fed by a flop's QN        5,041       225
... at scan_in ports                         7           7
... at north input ports                     466         467
... on functional paths                      462         1,045
cells after global routing                   34,209      29,983
utilization after global routing             52.18%      48.72%
setup WNS (SS), global routing               +10.0 ps    +9.8 ps
hold WNS (FF), global routing                +13.2 ps    +14.9 ps
===========================================  ==========  ==========

The functional count doubled because a hold buffer on a flop's output for its chain link
had also delayed the functional loads behind it (529 trees of 1,409 buffers fed both). Those
endpoints, mostly the forwarding delay lines and the write data request registers, now get
buffers of their own. Utilization in the table is report_stage's, without taps; the
floorplan check, which counts taps, read 49.22% on the same database.

Outline and room for the late change
------------------------------------

Routing and the ECO stage had added 0.04 points in the run before, so the trial pointed to
49.3% on the final database, inside the window but at its lower edge. The scan netlist's
3,701 um2 of cells had grown by 1.183, taps included, against the 1.20 that the outline
assumed. The growth in flow/mpt_stash/floorplan.tcl is now 1.18, which gives a core
63.936 um wide in place of 64.8 um (the die is 68.256 um by 139.944 um).

The same-slot forwarding of the late change was sized by a trial synthesis of its added
logic alone (Yosys 0.69, synth -flatten, abc with the kit's RVT cells at SS less the x1p
and xp cells that the flow bars, no clock tree or repair): two 12-bit comparisons of the read
index against the two write indices, and a priority mux of the two write data words in front
of the stash's forwarded word. It gave 569 cells and 70.5 um2 for one read, so about 1,140 cells
and 141 um2 for both. The Verilog of that logic was written for this estimate alone and is
not in the repository. When the change's own synthesis gives another size, eco_area in
the floorplan script is the one figure to change.

The room is a soft placement blockage across the core, 22 um under its north edge, between
the request and merge registers under the north pins and the forwarding logic and delay
lines below. Its rows are enough for 141 um2, grown by 1.18, to fill two thirds of it:
15 rows, 258.9 um2, from y 111.51 to 115.56 um. It carries the property use = eco_room and
the change's cell area, by which the ECO finds it and removes it. Global placement keeps
out of it, while legalization and fill may use it, so the frozen layout has no empty rows.
scripts/check_floorplan.tcl now holds the stash to one such room inside the core with at
least the change's area still free of cells other than fill. It failed as it should on the
old 4_global.odb, which has no room, and on a copy of the new one with 2,666 cells moved into
the room (20.3 um2 free).

Second run
----------

The stash then ran from its floorplan with the new growth and the room (make groute-stash,
three threads), on the same netlist of 24,279 cells. The new placement also gave a tree
with less skew, 25.5 ps at SS and 17.9 ps at FF before repair against 46.6 and 29.5 ps,
which the chain order does not control, so its hold figures are not the fix's alone.

===========================================  ==========  ==========  ==========
Figure                                       before      trial 1     run 2
===========================================  ==========  ==========  ==========
core (um2)                                   8,888.0     8,888.0     8,769.5
hold buffers after the tree (RSZ-0032)       4,224       1,175       548
hold buffers added at global routing         1,752       570         687
hold buffers in 7_groute.odb                 5,976       1,744       1,235
... at scan inputs fed by a flop's QN        5,041       225         218
... at scan_in ports                         7           7           7
... at north input ports                     466         467         624
... on functional paths                      462         1,045       386
cells after global routing                   34,209      29,983      29,557
utilization, report_stage (no taps)          52.18%      48.72%      49.12%
utilization, floorplan check (taps)          52.68%      49.22%      49.63%
setup WNS (SS), global routing               +10.0 ps    +9.8 ps     -1.0 ps
hold WNS (FF), global routing                +13.2 ps    +14.9 ps    +13.9 ps
global-route wire                            382,427 um  393,334 um  396,203 um
room free of cells other than fill           \-          \-          236.3 um2
===========================================  ==========  ==========  ==========

The one setup miss at global routing is the scan input of chain 1, scan_in[1] to
u_request.req_wr0_inject[2]/SI in the functional mode: the 1,400 ps input delay leaves the
path 266 ps less the uncertainty, and the same port's -min of 0 puts four hold buffers on
it. The ECO stage repairs setup to a 3 ps margin on extracted parasitics, and whether it
meets this one is not yet known. Global routing had no overflow, with M2 at 55.0% and M3 at
62.5%. Legalization after the repairs put 13 um2 of cells into the room, so 236.3 of its
258.9 um2 are still free.

Not run or open
---------------

- Detailed routing, the ECO stage, fill and sign-off of the second run were not run (a
  three-thread make final-stash was started and stopped in its first minute). The
  utilization on the final database is therefore a forecast, about 49.7% from the 0.04
  points that routing and the ECO stage added before, and whether the ECO stage meets the
  scan_in[1] setup path is open. The pinned flow runs the stash at eight threads, so its
  counts will differ in detail.
- The 8-thread run that signs the stash off has not been made, and signoff/pending still
  lists the stash's utilization.
- The slice's stages from the clock tree on repeat at its next make, because flow/cts.tcl
  changed. The commands that it runs are the same, but the repeat was not run.
- The 624 hold buffers at the north inputs are set by the -min of 20 ps on those ports.
  Raising it needs the top's flat timing and the stash's sign-off configuration, and was
  not tried.
- The change's size is this record's own estimate, with no repair and no placement.
- The room lies a fixed 22 um under the core's north edge, a depth read from where this
  12-entry placement put the request and merge registers, and is not found from the
  design. Its size follows eco_area and the growth, both measured on this design.
- Removing a blockage (odb::dbBlockage_destroy) leaves its properties behind: a blockage
  created afterwards with the same id found the old property. The ECO should remove the
  room without creating another blockage in the same session.
