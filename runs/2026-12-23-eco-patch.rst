Same-slot forwarding ECO: the patch as a stage of its own
=========================================================

The ECO's stages (make eco-stash) were run on the stash signed off at commit 3f914e4
(build/mpt_stash/final.odb), into build/mpt_stash_eco, with the patch, comparison and
routing of commit 1b17f3e and later. The first form of the patch and its failed routing are
in run 2026-12-23-eco-layout.

Patch
-----

The first form of the patch put the write compares and the data select inside
stash_forward. The flat, delay-driven mapping then chose the cells of the forwarding select
afresh, no net of the routed select had a twin in the patched netlist, and the cones of the
252 changed endpoints held 6,181 cells (750.20 um2). Three changes, each from a reading of
that comparison, make the patch the change itself:

- The RTL patch leaves stash_forward as it is and adds a same-slot stage after each read
  port's search (stash_same_slot, u_same_rd0 and u_same_rd1), which takes the search's hit
  and data and the two write request registers. The function is the same as the first
  form's; the patched bench passes all 12 runs (make eco-sim, "12 passed, 0 failed").
- The ECO's synthesis keeps the two stages as modules through mapping (SYNTH_KEEP_MODULES),
  so that their cells are their own, and flattens the netlist afterwards. The patched stash
  synthesizes to 38,878 cells against 39,095 for the frozen RTL.
- The comparison reuses signed-off nets that a different mapping of the same logic hid from
  the signatures. A signature now names the gate's function rather than its cell (drive
  strength and threshold voltage aside), passes through buffers, and sorts like pins; and a
  net of the patched netlist that bears the name of a wire that Yosys proved unchanged is
  taken from the database under that wire's signed-off name. The proof renames the
  forwarding outputs of the signed-off RTL to the names the patch gives them
  (flow/mpt_stash_eco/cuts.txt) and compares the two designs again; a pair that is not proved
  stops the step. make eco-bad-cut pairs each read port's output with the other port's, and
  the step stopped on it ("eco-bad-cut: the bad cut was refused").

The comparison, step by step on the same netlists (logs/compare.log of each trial; the
first two were OpenROAD runs of the script's earlier text, not committed):

.. list-table::
   :header-rows: 1

   * - Comparison
     - Changed endpoints
     - Cone cells
     - Cone area (um2)
   * - first form of the patch, cell signatures (run 2026-12-23-eco-layout)
     - 252
     - 6,181
     - 750.20
   * - stage kept as a module, cell signatures
     - 252
     - 7,152
     - 828.98
   * - and wires proved unchanged taken by name (240 cone inputs)
     - 252
     - 2,747
     - 273.40
   * - and signatures by function through buffers, like pins sorted (committed)
     - 244
     - 1,925
     - 179.67

Of the 1,925 cells, 1,226 are the two same-slot stages and 699 rebuild the reduction of
the forwarding search's entry matches into its hit flag (182 OR4 gates over the signed-off
index compares, with inverters and buffers): the signed-off mapping merged that reduction
into the delay line's enable logic, so no signed-off net carries the hit alone. The 244
endpoints are the 240 data bits and, for each read port, the delay line's first hit flag
and its first clock gate's enable.

Patch and placement (apply.tcl)::

    eco: 1925 cells added (179.67 um2), 244 endpoints moved, 124 dead cells removed
    eco: 1 signed-off cells resized or moved, 3120 nets rerouted

On placement estimates setup was -94.8 ps at SS before repair and +63.8 ps after it, hold
+0.2 ps at FF (reports/eco_place.txt, utilization 50.68%); on the incremental global
routing setup +57.5 ps at SS and hold -20.4 ps at FF on 120 endpoints (-19.9 ps at SS on
37), which the repair after routing is there to mend (reports/eco_groute.txt).

Routing
-------

Kept wires (route.tcl with ECO_ROUTE=keep, 8 threads): the 41,521 nets that the ECO left
kept their signed-off wires and 7,382 nets were open. Detailed routing's first pass ended
after 20 minutes with 78,042 violations (shorts and end-of-line spacing on M2 and M3, most of
them), the second with 21,586, and the third stopped with::

    [ERROR DRT-1231] Pin u_loop.g_entry\[14\].u_entry.data\[81\]$_DFF_P_/SE does not have access point

on the scan enable pin of an untouched entry register, whose kept net the router had ripped
up. This is the error that stopped the kept-wire routing of the first form of the patch.
The stage's default is now ECO_ROUTE=all.

Every net again (route.tcl with ECO_ROUTE=all, 6 threads, the stage as make runs it): global
routing of every net needed extra iterations to remove overflow (the frozen stash's own
needs 5) and ended without overflow after 18 minutes::

    Layer   Resource   Demand    Usage          frozen stash: Demand   Usage
    M2       358931    236709   65.95%                        216287  60.26%
    M3       510384    419734   82.24%                        381916  74.83%
    M4       386884    207279   53.58%                        171427  44.31%
    M5       376053    246940   65.67%                        222021  59.04%
    M6       238319     87319   36.64%                         70095  29.41%
    Total   1870571   1197981   64.04%                       1061746  56.76%
    Total wirelength: 815,847 um (frozen stash: 718,001 um)

The patch asks for 14% more wire than the frozen stash, against 32% for the first form: the
two same-slot stages join the write request registers to the delay line, and each of the 240
write data nets gains two loads.

Detailed routing then ran its passes (violations as the router counts them after each pass,
and the pass's elapsed time), against the frozen stash's own routing from scratch:

.. list-table::
   :header-rows: 1

   * - Pass
     - ECO
     - Elapsed
     - Frozen stash
   * - 0
     - 34,129
     - 22 min
     - 22,691
   * - 1
     - 10,939
     - 22 min
     - 4,970
   * - 2
     - 9,536
     - 21 min
     - 4,082
   * - 3
     - 2,542
     - 25 min
     - 84
   * - 4
     - 2,222
     - 20 min
     - 14
   * - 5
     - 2,136
     - 24 min
     - 11

From pass 3 on the router used under two of its six threads (for example 32 minutes of
CPU in 20 minutes), so the remaining violations sit in a few clips that each worker takes
alone. Their places are not known yet: the router writes its report only at the end. A count
of cell area on a 10 um grid of 2_place.odb (an OpenROAD script, not committed) puts most
new cells in the rows from y 130 to 170 um (197 in the densest square, at 60.7% cell area)
and no square above 75%, so the cell density alone does not explain them.

Placement by global placement of the new cells
----------------------------------------------

Since the wire, not the cell density, had grown, the new cells were placed again from the
same patch: from their mean positions, global placement of the new cells alone at a target
density of 0.60, with every signed-off cell locked (apply.tcl of commit d38a140; the run was
made with the same code under a trial name in /var/cache/mpt-build/eco-gpl, 8 threads, and
its databases were then taken into build/mpt_stash_eco). Against the mean placement above:

.. list-table::
   :header-rows: 1

   * - Figure
     - Mean placement
     - Global placement
     - Frozen stash
   * - legalized HPWL after the patch (um)
     - 565,490
     - 539,657
     - \-
   * - new global routing, wire (um)
     - 815,847
     - 770,047
     - 718,001
   * - new global routing, usage
     - 64.04%
     - 60.63%
     - 56.76%
   * - extra iterations of global routing
     - about 25 (18 min)
     - 15 (9 min)
     - 5
   * - first detailed routing pass
     - 34,129 (22 min)
     - 27,130 (16 min)
     - 22,691

On the incremental global routing the global placement gave setup +67.4 ps at SS and hold
-33.6 ps at SS and -27.2 ps at FF (reports/eco_groute.txt), utilization 50.66%, 1,925
cells added, 124 removed, 3,112 nets stripped.

Detailed routing of every net on this placement (route.tcl with ECO_ROUTE=all, 8 threads)
converged like the frozen stash's own routing and ended clean after 52 minutes::

    violations after passes 0 to 7: 27,130  6,189  5,708  174  18  1  1  0
    Total wire length = 663,954 um (frozen stash: 629,818 um), 734,379 vias (683,172)

The routed database was taken into build/mpt_stash_eco as 7_route.odb; its picture is
doc/images/mpt_stash_eco_route.png (make pictures LEVELS=mpt_stash_eco PICTURE_STAGE=7_route
PICTURE_NAME=route), drawn before the repair after routing and before fill. The routing with the
mean placement was stopped at this point, after pass 8 (1,952 violations, 9 passes in 3 hours
15 minutes).

Repair after routing
--------------------

On extracted parasitics of the routed database the ECO read setup -4.5 ps at SS on 2
endpoints and hold -23.7 ps at FF on 76 (reports/eco_before.txt, the repair's own report,
which reads the constraints before the parasitics). The repair (repair.tcl) added or resized
304 cells and stripped 7,000 nets, on the changed cells and on 3,513 cells beside them;
detailed routing beside the kept wires then converged without DRT-1231 (violations after
passes 0 to 7: 37,667, 3,303, 1,919, 116, 2, 1, 1, 0). The slew round's first pass, which
reads the parasitics before the constraints as sign-off does, read on the repaired database setup +30.4 ps at SS and
hold +2.1 ps at FF with no failing endpoint, and found 46 data nets over 280 ps and 11 clock
nets with register pins over 54 ps at SS, which it buffered (logs/8_eco_slew1.log).

The second pass read, on the first pass's database, setup +30.3 ps at SS and hold -0.9 ps at
FF on 2 endpoints, with 33 data nets over 280 ps and 1 clock net over 54 ps
(logs/8_eco_slew2.log). Each pass took about 30 minutes, most of it in routing.

The third pass read setup +30.0 ps at SS and hold -6.2 ps at FF on 1 endpoint, with 12 data
nets over the round's 280 ps mark (the limit is 320 ps) and 1 clock net over 54 ps
(logs/8_eco_slew3.log). The hold miss was a scan shift path, u_loop.g_entry[18].u_entry.data[93]
to data[95]/SI, whose capture clock the second pass had given a buffer of its own
(slew_clk13412, 40.6 ps at FF). The pass inserted 1 hold buffer (the resizer's report: -6.2 ps
before, +2.1 ps after on its estimate), 17 buffers at far loads, 18 cells in all, and rerouted
32 nets; detailed routing ended with 0 violations. The third pass was stopped once by the end
of a session and run again from the second pass's database with the stage's own command and
inputs (slew2.odb, SLEW_PASS=3, 8 threads); that run is the one recorded here.

Finishing
---------

flow/finish.tcl ran first on the slew round's result (48,558 cells, utilization 50.99%, setup
+22.7 ps at SS and hold +2.2 ps at FF in its report), which the first sign-off below read.
After the drive round it ran again (logs/final.log): 48,561 cells, of them 11,866 buffers,
cell area 6,995.0 um2 over a core of 13,716.9 um2, utilization 51.00%. Its report, which reads
the constraints before the parasitics, gives setup +22.7 ps at SS and hold +2.1 ps at FF with
no failing endpoint; the clk_slot registers' insertion delay spreads from 339.3 to 483.2 ps at
SS (mean 372.2). The finished layout is doc/images/mpt_stash_eco_final.png (make pictures
LEVELS=mpt_stash_eco PICTURE_STAGE=final PICTURE_NAME=final, after the drive round).

First sign-off
--------------

signoff/mpt_stash_eco.toml on that database, run from the patched copy (build/eco/tree, -j 4,
about 42 minutes): SIGNOFF FAIL, 24 checks passed, frozen, electrical and goals failed. Setup
+28.7 ps at SS and hold +2.2 ps at FF; equivalence with the patched RTL's synthesis, LVS, DRC,
IR, clocks, bench, gate-level simulation and mutants passed. The lock check was not
applicable in the patched copy, which lies outside the folder that the lock is compared from;
make lock compares the same limit files from the project's root.

- electrical: 3 pins over the 320 ps slew limit at SS in both modes: slew_buf13495/A 393.5 ps,
  _65050_/Y 366.7 ps and slew_buf13492/A 326.4 ps. The slew round had split both nets, and
  left a weak driver in front of the whole wire to the new buffer: u_loop.g_entry[3].u_entry.load
  from an INVx1 72 um away, and _24971_ from an OA211x2 94 um away. Its third pass had put
  slew_buf13495 beside the earlier slew_buf13455, which cannot help.
- frozen: clock_tree, 65 changes: the 22 clock buffers that the slew round added (slew_clk*)
  and 43 registers that it moved behind them; ports, pins, pin order and outline unchanged.
- goals: cells_added 2,423 against the target of 2,300, and nets_rerouted 41,183 against
  4,000; cells_removed 124 (at most 300) and utilization 51.44% (at most 52.0%) met them.

Drive round
-----------

A stage of the ECO's own (flow/mpt_stash_eco/drive.tcl) after the slew round, which now
writes 8_slew.odb: on extracted parasitics, with the constraints read after them, a repeater
(BUFx6f) on each data net over the round's mark, every placed cell locked, and only the new
cells' nets routed again; it extracts its own result and fails if a pin is still over 320 ps.

- First form: a repeater beside the driver of each net over 280 ps (the slew round's mark),
  8 nets. Six fell (to 160.4 to 297.0 ps), but two that had passed the limit rose, from
  280.5 and 286.1 ps to 422.2 and 448.9 ps: their wires, routed again, came out on lower
  layers (net13073: 4.8 kOhm and 29.7 fF before, 8.5 kOhm and 40.1 fF after), where the
  wire's own resistance sets the slew whatever drives it. The stage failed its own check
  (logs/8_eco_drive_first.log).
- Second form, kept: only nets over 300 ps (3 nets, each with one far load), each repeater
  half way along the wire, so that each half carries a quarter of the wire's delay. The 6
  nets routed again converged to 0 violations, and the three nets read 153.5 ps (from
  326.4), 244.3 ps (from 393.5) and 179.7 ps (from 303.4), no data net over 320 ps. Its
  report (reports/drive_after.txt): setup +29.9 ps at SS, hold +2.1 ps at FF.

make eco-clock-diff compares the clock nets of the final database with the signed-off
stash's (flow/mpt_stash_eco/clock_diff.tcl): 65 cells and sinks changed, the same as
sign-off's count, and the [frozen] except list of signoff/mpt_stash_eco.toml names exactly
them; make eco-clock-diff-bad leaves one register out of a copy of the list, and the
comparison refuses it.

ECO stash sign-off
------------------

The second sign-off, on the database after the drive round (-j 4, 46 minutes): 26 checks
passed, goals failed (cells_added 2,426 of 2,300, nets_rerouted 41,187 of 4,000). Both misses
were then entered in signoff/pending with their causes, and the third run (-j 6, 35 minutes,
the same database) gives SIGNOFF OPEN: 26 checks passed, goals open, lock, macros, antenna,
rebuilt, levels, faults and record not applicable. Figures of the third run
(build/eco/tree/build/signoff/mpt_stash_eco):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Frozen stash (3f914e4)
     - ECO stash
     - Limit or target
   * - setup slack at SS
     - +9.4 ps
     - +28.7 ps (output s3_lane_data0[94]); +40.8 ps inside
     - 0
   * - hold slack at FF
     - +5.0 ps
     - +2.1 ps (u_request.req_wr0_index[1] to u_loop.g_entry[0].u_entry.index[1])
     - 0
   * - worst data slew at SS
     - 278.7 ps
     - 296.8 ps (slew_buf13489/A)
     - 320 ps
   * - clock slew at TT
     - 47.8 ps
     - 47.6 ps
     - 60 ps
   * - port register skew at SS
     - 61.2 ps
     - 66.3 ps
     - 83.3 ps
   * - mean clock arrival at SS (with the 200 ps source latency)
     - 551.7 ps
     - 572.2 ps
     - \-
   * - static IR drop
     - 0.32% (VSS)
     - 0.32% (VSS), 0.29% (VDD)
     - 0.8%
   * - utilization (cells and taps over the core)
     - 49.85%
     - 51.44%
     - 50% within 2 points
   * - placed cells, cell area
     - \-
     - 48,561 cells, 6,995.0 um2
     - \-
   * - cells added, removed, resized, moved
     - \-
     - 2,426, 124, 6, 1
     - 2,300 added, 300 removed
   * - nets rerouted
     - \-
     - 41,187
     - 4,000
   * - power on the workload at TT
     - 8.96 mW
     - 9.44 mW
     - \-
   * - mutants caught (all, control)
     - 90%, 85%
     - 90%, 85% (27 of 30, 17 of 20) on the patched RTL
     - 85%, 70%
   * - coverage (lines, branches)
     - 100%, 100%
     - 100%, 100% on the patched RTL
     - 90%

The mutant survivors on the patched RTL are 5, 10, 29 (all) and 95, 103, 109 (control);
they are not the frozen stash's (5, 10, 28, 94, 102, 108), since the mutants are drawn on
the patched RTL, and none of them lies in the patch's stash_same_slot. make eco-measure on
the same database: utilization 51.44% (51.00% without taps), SLVT 13.92% of cells (10.00%
of cell area), pins on their planned sides and layers, signal wires on M2 to M6.

Flat timing with the ECO stash
------------------------------

make eco-flat-timing links the signed-off top and slices with the ECO stash, each read from
its sign-off's netlist and extraction, at SS and FF in sessions of their own
(build/flat_eco): FLAT TIMING PASS at both corners. Setup at SS +29.7 ps on clk_bank and
+77.7 ps on clk_slot (frozen: +29.7 and +58.7). Hold at FF: +2.1 ps on clk_slot, the ECO
stash's own path above, and +9.9 ps on clk_bank; at the stash's boundary +8.3 ps on its
inputs (u_slice1's u_read0.ret_data[0] into u_merge_rd0.rdata[0]; frozen +22.1 ps) and
+14.9 ps on its outputs (u_merge_rd1.rdata[49] to the top's u_return; frozen +0.7 ps). Both
clocks reach every partition pin within 21.7 ps at SS and 15.5 ps at FF, against 30 ps. The
ECO stash's clock reaches its registers later than the frozen stash's (mean 365.0 against
343.7 ps from its pin at SS in the hand-off's insertion.txt), which moves margin from the
stash's inputs to its outputs.

ECO top
-------

The top keeps its signed-off netlist and layout. make eco-top merges its GDS again with the
ECO stash's layout, and writes its database from the signed-off top's DEF read over the ECO
stash's abstract (flow/mpt_stash_eco/top.tcl: 1,793,633 instances, 7,599 nets and 572 ports,
as in the signed-off top).

- First run of signoff/mpt_top_eco.toml: its database was the signed-off top's own file,
  and the [frozen] check stopped ("frozen.start is the final layout itself"); the database
  is now written by make eco-top, and --only frozen on it passes (netlist, placement, pins and
  outline: 0 changes). The run's IR check stopped too, after the ECO stash's sign-off was
  started again and had emptied the report that the top reads.
- Second run (-j 8): 23 checks passed before the IR check stopped: "power.sources: ['M9',
  28.54, 15.6] lies on no wire of VDD". The ECO configuration still held the bump sites of an
  earlier top grid, which the signed-off top's configuration had replaced; it now carries the
  signed-off top's. The ECO top's database also lacked the layer resistance and capacitance
  that the flow had set in the signed-off top's, which make eco-top now copies. The run was
  stopped there.
- The hand-off's timing of the ECO top with the ECO stash's models reads the same worst
  slacks as the frozen top's (setup +105.73 ps at SS, hold +6.42 ps at FF in func mode; SDC
  read-back equal at 18,592 endpoints).
- Third run (-j 10, 74 minutes, commit 8a62bbb): SIGNOFF FAIL, 28 checks passed and levels
  failed. frozen passed (netlist, placement, pins and outline: 0 changes), setup +105.7 ps at
  SS, hold +6.4 ps at FF, IR 0.94% on VDD and 0.89% on VSS at the 364 and 356 bump sites,
  clk_bank port skew 2.3 ps, clock slew 24.0 ps at TT, DRC and LVS passed, power 174.16 mW
  (frozen top: 173.68 mW). levels: the ECO stash's run says OPEN, which leaves the top open,
  and the slice's run (build/signed_off/signoff/mpt_slice) says PASS "but changed since:
  rtl/mpt_stash.v, rtl/stash_forward.v": the slice's bench runs through the whole block, so
  its sign-off predates the patched stash RTL. The slice's layout is unchanged; it is being
  signed off again from the patched copy (signoff/mpt_slice_eco.toml, the slice's
  configuration on the signed-off slice's files), and the ECO top's configuration is to read
  that run. Neither had finished when this record was written.
- The slice signed off again from the patched copy (signoff/mpt_slice_eco.toml, -j 8, 8 minutes
  at commit a27ddb2): SIGNOFF PASS, 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults
  and record not applicable), on the signed-off slice's unchanged files. The ECO top's
  configuration now reads that run, and make eco-signoff runs it first.
- Fourth run (-j 10, 62 minutes, commit 8af5b5d), reading the slice's new sign-off: SIGNOFF
  OPEN, 28 checks passed, levels open ("build/signoff/mpt_stash_eco/report.json says OPEN",
  listed at the stash's level), lock, antenna, rebuilt, faults and record not applicable.
  Setup +105.7 ps at SS, hold +6.4 ps at FF, IR 0.94% on VDD, power 174.16 mW, as in the
  third run. The ECO levels' sign-off figures are in runs/signoff.csv (mpt_stash_eco,
  mpt_top_eco), as the runs recorded them.
