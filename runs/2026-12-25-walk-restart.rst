Walk restart at the end of an initialization, the SRAM's derated hold, and make signoff with the project's checks
================================================================================================================

Three changes went into one rebuild of every level and one ``make signoff``: a functional bug
of the frozen RTL (an initialization's walk that a bank reset cut at its end), the SRAM's hold
check, which was not derated, and make signoff, which did not run the project's own checks.

The bug
-------

The interface document's Initialization and rst_bank_n alone sections require a bank reset
during an initialization to restart the walk from entry 0, and every index to read zero
afterwards. On the RTL of commit 120d84d this was not met when the bank reset was first
sampled at slot edge c+514 or c+515 after an INIT command accepted in slot c (or at b+512 and
b+513 after rst_slot_n, b being the first slot edge that samples it high).

Cause: stash_walker restarted the walk only when the slot-domain image of the bank reset
(cfg_bank_reset, high in slots a+1 to b) found busy still set. The slices discard the requests
on their buses in slot a and, for a reset longer than one slot, a+1, which the walker chose in
slots a-1 and a. With a at c+514 or c+515 these are the walk's last requests (counts 510 and
511): busy had already fallen at slot edge c+515, the lost rows (row 255 of banks 0 and 1, or
2 and 3, of every slice) were never written again, and ready rose in slot c+516.

Mend (commit efe16f3):

- rtl/stash_walker.v keeps ``walked``, whether the walk chose requests in each of the last two
  slots. An image of a bank reset that finds either restarts the walk (busy set, count 0),
  also after the last request has been chosen.
- rtl/top_ports.v keeps the stash's port_init_busy of the last two slots and forms
  ``walk_restart`` (bank reset image with busy high in either). It enters init_pending and
  STATUS, so that ready stays low, STATUS reads one and table reads are refused from the
  image's first slot on. Without it ready would be high for one slot after a one-slot bank
  reset, because the walker's busy register rises again only at the end of the image's first
  slot.

Test: test_walk_end in tb/mpt_tb.sv, run within +test=bank_reset (the bench keeps its twelve
runs, sign-off's limit). For each case it writes indices 4064 to 4095 with nonzero data, lets
the stash empty, starts an initialization by an INIT command or by a one-slot rst_slot_n, and
applies a bank reset first sampled at c+514 or c+515, one and two slots long (at b+512 and
b+513 after rst_slot_n), and at c+516 as the boundary that must not restart. STATUS and
table reads are presented in every slot of the walk, the bench checks ready in every slot, the
slot of ready's rise is compared with b+514 (c+516 at the boundary), and every index is read.
The bench's and the Python model's restart rule now also count a bank reset whose image begins
while the walk runs; model/mpt_model_test.py has the same cases
(test_bank_reset_at_the_walk_end_restarts_it).

=============================================  ============================================
Run                                            Result
=============================================  ============================================
make sim, RTL of 120d84d, bench of efe16f3     test=bank_reset FAIL: "ready rose in slot
                                               1100, expected in slot 1613" (INIT in slot
                                               584, bank reset at c+514 for one slot), then
                                               rvalid for refused reads; 20 errors
make sim, efe16f3                              12 passed, 0 failed
make eco-sim (patched copy), efe16f3           12 passed, 0 failed
model tests, old rule / new rule               11 passed, 1 failed / 12 passed, 0 failed
make xcheck, efe16f3                           XCHECK PASS
=============================================  ============================================

make sim SIM_DEPTH=12 does not test a stash of 12 entries: it sets the bench's DEPTH only, and
mpt_top instantiates the stash at its default depth of 24, so 9 of 12 runs fail on the ready
rule at that setting, with or without the mend. The mend was therefore simulated at depth 24
only; the walker and walk_restart do not depend on the depth.

The SRAM's hold check
---------------------

The specification's timing budgets derate the SRAM's 50 ps setup and hold by 10% to 55 ps.
The slice's constraints and scripts/flat_timing.tcl set only ``-late 1.10 -cell_check``, which
OpenSTA applies to setup checks; hold checks take the early check derate, which was unset, so
every check of an SRAM input's hold used 50 ps. Both slice constraint files and flat timing
now also set ``-early 1.10 -cell_check`` on fakeram_256x128, and the slice was repaired,
signed off and timed flat with it.

make signoff
------------

scripts/signoff_all.sh ran the builds and sign-offs only. It now also runs make xcheck beside
the first builds, make measure, scan-shift and flat-timing after the top's sign-off, make
eco-sim and eco-measure after the ECO's sign-off, and make eco-flat-timing after both, and
fails if any of them fails. ``make signoff SIGNOFF_RECORD=1`` gives every sign-off of the run
--record, for the run after a change that moves the figures, and make eco-signoff copies the
ECO levels' rows back from the patched copy (scripts/record_rows.py, seen to fail on a level
without rows).

The run
-------

Two runs of ``make signoff JOBS=4 SIGNOFF_RECORD=1`` were made in a clean clone (/work/clean)
with build/ linked to an empty folder under /var/cache; neither reached the end, and the second
was completed by hand for the frozen levels, as below. The times are UTC, from
build/signoff/logs. A start at efe16f3 without --record was stopped after two minutes,
since the moved figures would fail sign-off's record check, and the folder was emptied.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - first make signoff: views-slice, views-stash
     - a8f226f
     - 02:42 to 04:09
     - both built; stash synthesis 38,899 cells (39,095 before the mend)
   * - slice sign-off
     - a8f226f
     - 03:00 to 03:08
     - SIGNOFF PASS, 28 checks (record N/A: written, not compared)
   * - stash sign-off
     - a8f226f
     - 04:09 to 04:32
     - SIGNOFF PASS, 27 checks
   * - make -k -j2 final-top eco-views
     - a8f226f
     - 04:09 to 05:31
     - top built; the ECO's first repair (repair.tcl) stopped in its routing's second
       iteration (14,216 violations) with DRT-1231 on
       u_loop.g_view[12].eligible[2]$_DFF_P_/SI, a register that the repair did not touch
   * - second make signoff, after the retry of commit c672c10
     - c672c10
     - 05:48 to 07:15 (stopped)
     - views up to date; slice SIGNOFF PASS (05:48 to 05:56) and stash SIGNOFF PASS (05:56
       to 06:19) again, with the same figures; the ECO's repair stopped on the same pin in its
       first pass, the retry stripped the cell's two routed nets and routed again
   * - sign-off of the top from the first build (run on its own, --out build/signoff-early)
     - c672c10
     - 06:25 to 07:12
     - SIGNOFF FAIL: routing, lvs and parasitics on one open net, clk_pair_delay_0_net2363
       (the output of the delay stage that the top's first ECO round put in front of
       clk_bank_u_slice2_driver), and record (no --record in that run)
   * - make final-top after the fix of commit 99e31da (from 8_eco1)
     - 99e31da
     - 07:14 to 07:26
     - top rebuilt; no connected net without wires (the new FLW-52 check; it stops on the
       first build's 8_eco1.odb, which has the one open net)
   * - the ECO's repair, second pass of the retry
     - c672c10
     - 06:33 to 07:27 (stopped)
     - 64,275, 35,625, 34,930, 27,407 and 26,298 violations after iterations 1 to 5, where
       the first pass had 14,216 in its second iteration; stopped as not converging within
       the session
   * - top sign-off (-j 4, --record)
     - 99e31da
     - 07:26 to 08:11
     - SIGNOFF PASS, 29 checks (record N/A: written); setup +68.8 ps, hold +8.5 ps at FF, IR 0.95%
   * - make scan-shift, flat-timing, measure on the final databases
     - 99e31da
     - 07:26 to 08:16
     - SCAN SHIFT PASS; make measure 25 passed, 0 failed; FLAT TIMING FAIL at FF (below), PASS at SS; make xcheck passed in the second make signoff

The second make signoff was stopped at 07:15 (its script, with the ECO's build left running)
because its remaining steps would have signed off the top with the open net and then waited
for the ECO. So no single make signoff ran to its end at one commit, and the late change was
not applied again, routed or signed off on the corrected stash: the ECO levels' last verdicts
(SIGNOFF OPEN, runs/2026-12-24-make-signoff) are of the stash before the mend.

Figures of the frozen levels
----------------------------

From the sign-offs above (build/signoff/LEVEL/report.json in the clean clone) and make
measure on the same databases; setup at SS, hold at FF.

==========  ===========  ==========  ==========  ======  ===========  ============  ==========
Level       Setup (ps)   Hold (ps)   Placed      Routed  Utilization  IR drop       Die (um2)
==========  ===========  ==========  ==========  ======  ===========  ============  ==========
mpt_slice   +32.6        +5.9        8,741       10,942  54.17%       0.535%        13,745.5
mpt_stash   +18.7        +5.5        38,306      44,785  49.29%       0.292%        14,664.6
mpt_top     +68.8    +8.5    2,286       4,800   \-           0.955%        137,899.5
==========  ===========  ==========  ==========  ======  ===========  ============  ==========

The slice's hold of +5.9 ps is with the SRAM's hold derated to 55 ps (+6.3 ps at 50 ps
before). The stash's outline follows its synthesized area and shrank from 76.9 x 191.8 um
to 76.464 x 191.784 um (1:2.51), inside its die-area goal of 14,410 to 15,000 um2; the top's
outline is unchanged. Against runs/signoff.csv of the earlier design, the slice's figures lie
within 2%, and the stash's cell area (-1.7%), wire length (-4.6%), power (-2.6%) and setup
slack (+8.0 ps) moved; the file now holds this run's figures (written by --record).

Mutants of the frozen levels: slice 30 of 30 and 19 of 20 (survivor 95); stash 28 of 30 (10
set aside) and 17 of 20 (survivors 5, 28, 95, 103 and 109, the earlier 5, 28, 94, 102 and
108, renumbered by the walker's new expression); top 29 of 30 and 19 of 20 (survivors 3 and 97, as before). Survivor 103
(stash_walker.v:20, walk without bank_reset) fails make sim on a mutated copy as before
(test=bank_reset: "stash issued to the slices while the loop saw a bank reset", slot 3995);
the other survivors' lines are unchanged, and their copies were not simulated again with the
new bench.

The ECO's repair
----------------

On the corrected stash the ECO's first stages ran as before: the patch added 1,950 cells
(180.85 um2) and removed 36 dead ones, placement repair added 26 buffers, and 7_route routed
every net again (43,067 with wires and 4,474 open before it) in 35 minutes. Its
first repair then added or resized 219 cells and stripped 6,164 nets (those cells' and 2,875
neighbours'), and its routing beside the kept wires stopped with DRT-1231 in both make
signoff runs. flow/mpt_stash_eco/route_retry.tcl (commit c672c10) caught it, stripped the
two routed nets of the cell named and routed again; that pass did not stop on DRT-1231 in
five iterations but converged much more slowly than the first (above), probably because
the retry drops every stored access point before it routes again, so that pins reached by
kept wires get new access points among those wires. Not tried: a retry that re-runs the
stage from 7_route.odb with the named cells' nets stripped from the start, which would keep
the first pass's course.

Flat timing
-----------

make flat-timing on the final databases (the top's sign-off netlist and extraction) passes at
SS and fails at FF on one path: hold -0.2 ps on clk_bank from the top's port scan_in[10],
through seven hold buffers at the top, to the scan input of
u_slice3/g_bank[3].u_bank.address[3] (build/flat/FF/groups.paths). The slice's own worst hold
is +5.9 ps and the top's +8.5 ps; the flat figure differs because u_slice3's clk_bank pin is
the latest of the nine partition clock pins at FF (165.6 ps against 149.0 to 159.4 ps). It is
a scan-input path, not an SRAM path, and it is listed as a miss (README open items).

Report excerpts
---------------

Last lines of the sign-offs (build/signoff/logs and the top's run in the clean clone)::

    SIGNOFF PASS mpt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mpt_stash: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mpt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's sign-off of the first build (build/signoff-early/mpt_top)::

    fail opens: 1 of 7579 signal nets open: clk_pair_delay_0_net2363 (clk_pair_delay_02365/Y on M1 at 372.151 204.156 um does not reach clk_bank_u_slice2_driver/A)

make flat-timing::

    flat: miss: hold clk_bank -0.2 ps
    flat: SS:PASS FF:FAIL

Layout pictures of the final databases: doc/images/mpt_slice_final.png,
mpt_stash_final.png, mpt_top_final.png and mpt_top_overview.png (scripts/layout_picture.tcl).
The ECO stash's picture (mpt_stash_eco_final.png) is of the ECO on the stash before the mend.
