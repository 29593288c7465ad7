The ECO's repair routing, the top's hold margin at the partitions, and make signoff
==================================================================================

After the walk-restart mend (runs/2026-12-25-walk-restart) no make signoff had run to its
end: the ECO's first repair stage stopped on DRT-1231, and flat timing missed hold at FF by
0.2 ps on one scan input. This record covers the two fixes, the make signoff at 5b924a7
that followed, the ECO's mend after it, and the make signoff at 7a74283 that decides the
release.

The ECO's repair routing
------------------------

The repair stage (flow/mpt_stash_eco/repair.tcl) added or resized 219 cells on the ECO's
routed database, stripped 6,164 nets (those cells' and 2,875 neighbours') and routed them
beside the other nets' wires. Detailed routing stopped in its third iteration with::

    [ERROR DRT-1231] Pin u_loop.g_view\[12\].eligible\[2\]$_DFF_P_/SI does not have access point

The register was not touched by the repair. Three courses were run, in a clean clone at the
commits named, each from the same 7_route.odb:

.. list-table::
   :header-rows: 1

   * - Course
     - Commit
     - Violations after detailed-routing iterations 0, 1, 2, ...
     - Result
   * - in-session retry: the named cell's nets stripped, access points dropped, routing again
     - c672c10
     - 64,275, 35,625, 34,930, 27,407, 26,298 (second pass)
     - stopped (runs/2026-12-25-walk-restart)
   * - new session with the named cell's nets stripped from the start (retry.sh, attempt 2)
     - 1c054f9
     - 70,622, 16,343, 12,672, 10,087, 9,640
     - passed the failing point; stopped after 45 minutes of routing
   * - every wire removed, the nets routed globally inside the incremental window
     - a13823e
     - 49,745, 21,870, 21,295, 13,318
     - stopped after 47 minutes of routing
   * - every wire removed and every net routed globally again, as the routing stage does
     - 5b924a7
     - 28,359, 8,085, ..., 1, 1, 0 (nine iterations)
     - routed clean in 24 minutes, in make signoff

The first attempt at 1c054f9 repeated the failure exactly (70,647, 16,298, then DRT-1231 on
the same pin), which confirms that the stage repeats at eight threads. Routing beside the
kept wires starts with tens of thousands of violations, far more than the 6,164 stripped
nets explain, and the routing stage itself (ECO_ROUTE=all, a full global routing and every
net routed) reached 27,896, 7,323, 6,264, 222 and 0 in 25 minutes. The repair stage now
removes every wire after its repair and routes every net globally and in detail again
(ROUTE_RETRY_ALL 1 in mk/eco.mk). The later stages (slew round, drive and setup) keep the
other nets' wires, and their routing, if it stops with DRT-1231, is run again in a new
session with the named cells' nets stripped (flow/mpt_stash_eco/retry.sh), every net from
the fourth attempt.

Hold at the partitions' scan inputs
-----------------------------------

make flat-timing on the top of 99e31da missed hold at FF by 0.2 ps on scan_in[10] to the
scan input of u_slice3/g_bank[3].u_bank.address[3], where the top's sign-off read +10.8 ps
at u_slice3's scan_in[0] from the slice's timing view. The flat path gives the slice's own
clock 158.3 ps from its clk_bank pin to the register, against the view's constraint, and
the pin's clock slew is 85 ps in the flat top. The top's ECO stage repaired hold with 10 ps
of margin at the partitions' clock pins, and its routing moved those pins by a few
picoseconds. The stage now asks 20 ps (flow/mpt_top/eco.tcl, commit cfcc76c); no other
partition pin was under 25 ps in the top's sign-off.

==========================================  ===========  ===========  ==========
make flat-timing, hold at FF (ps)           u_slice2     u_slice3     verdict
==========================================  ===========  ===========  ==========
top of 99e31da, sign-off extraction         +3.2         -0.2         FAIL
top of cfcc76c, flow extraction             +3.2         +10.6        PASS
==========================================  ===========  ===========  ==========

The top's first ECO round then found 3 endpoints and added 5 hold buffers (2 before), and
its second round found none (report_stage hold at FF +5.1 ps with the 20 ps margin).

make signoff
------------

``make signoff JOBS=4 SIGNOFF_RECORD=1`` ran at commit 5b924a7 in the clean clone, whose
build/ held the databases of the walk-restart rebuild; every stage whose inputs were
unchanged (the slice, the stash and their views, the top rebuilt from its ECO stage at
cfcc76c, the ECO's patch and 7_route) was taken as it stood, and every sign-off and check ran
again. The script waits for the ECO's build before the top's sign-off, so the top was also
signed off on its own as soon as it was built (--out build/signoff-early, --record), and
make measure, scan-shift and flat-timing were run on that sign-off. Times are UTC.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - views-slice, views-stash, xcheck
     - 12:00 to 12:01
     - up to date; XCHECK PASS
   * - slice sign-off
     - 12:00 to 12:09
     - SIGNOFF PASS, 28 checks
   * - stash sign-off
     - 12:09 to 12:34
     - SIGNOFF PASS, 27 checks
   * - ECO repair (repair.tcl, every net routed again)
     - 12:09 to 13:11
     - 219 cells added or resized; routed clean after nine iterations
   * - ECO slew round, three passes
     - 13:11 to 14:03
     - pass 1: 121 data nets over 280 ps and 4 clock nets, 329 cells added; its routing stopped
       on DRT-1231 twice (SE pins of u_request.req_wr1_data[93] and req_wr0_data[82]) and
       routed clean in the third attempt; passes 2 and 3: 50 and 51 cells added
   * - ECO drive round
     - 14:03 to 14:13
     - FAIL: 21 data nets over 300 ps given a repeater each; setup at SS -0.4 ps and hold at
       FF +2.2 ps on the routed result, but two nets still over the 320 ps limit (below)
   * - top sign-off, run on its own (build/signoff-early/mpt_top)
     - 13:33 to 14:17
     - SIGNOFF PASS, 29 checks; rows written by --record
   * - make measure, scan-shift, flat-timing on those sign-offs
     - 13:32 to 14:20
     - 25 passed, 0 failed; SCAN SHIFT PASS; FLAT TIMING PASS at SS and FF
   * - make signoff's own top sign-off, then measure, scan-shift, flat-timing
     - 14:28 to 15:18
     - SIGNOFF PASS, 29 checks, the same figures; 25 passed, 0 failed; SCAN SHIFT PASS;
       FLAT TIMING PASS. The ECO's sign-offs and checks were not run, because its build had
       failed, and make signoff exited with an error at 15:18

The drive round's last lines (build/mpt_stash_eco/logs/8_eco_drive.log)::

    drive: net4334 527.3 ps before, 329.7 ps after on it and its repeater's net
    drive: net5490 422.8 ps before, 339.6 ps after on it and its repeater's net
    drive: drive_net12036 still at 329.7 ps
    drive: drive_net12049 still at 339.6 ps
    [ERROR FLW-0058] 2 data nets still slew over 320.0 ps at SS

Both nets have several far loads (net4334: six loads up to 107.9 um from its driver, a
BUFx5), so the round put its repeater beside the driver, and the repeater's own net still
carries the whole wire. A repeater beside the first would not shorten the wire, so the round
now has a second round for nets still over the limit, in which each gets a repeater half way
between its driver and the centre of its far loads, driving those loads alone (commit
7169294). make eco-views at 7169294, after this make signoff, in the same clone::

    drive: round 2, drive_net12036 (329.7 ps), 6 far loads behind a new BUFx6f_ASAP7_75t_R half way to their centre
    drive: round 2, drive_net12049 (339.6 ps), 4 far loads behind a new BUFx6f_ASAP7_75t_R half way to their centre
    drive: no data net over 320.0 ps at SS after round 2
    setup: before, setup -0.4 ps, hold 2.1 ps
    setup: after repair on the extraction and estimates of new wires, setup 12.3 ps, hold 2.1 ps

The setup round then added or resized one cell, and finish and views followed (15:09). The
ECO stash has 47,377 cells at 50.68% in the flow's report.

The ECO after the second drive round
-----------------------------------

These ran after make signoff, in the same clone, at 7169294 and 300f1d9; they are not part of
a make signoff run.

- make eco-clock-diff failed on the [frozen] except list of the earlier ECO (26 slew_clk
  buffers and 58 registers): the slew round on the corrected stash added 8 clock buffers with
  24 registers behind them. signoff/mpt_stash_eco.toml now holds that list (300f1d9); make
  eco-clock-diff passes, and make eco-clock-diff-bad still refuses a list with a register left
  out.
- make eco-sim: 12 passed, 0 failed.
- make eco-measure: utilization 51.13% (50.68% without taps), within the ECO's 50% within two
  points; SLVT share 13.76% of cells; 47,377 cells; pins on their planned sides and layers.
- make eco-signoff SIGNOFF_RECORD=1 (slice, ECO stash and ECO top from the patched copy, one
  after another): the slice SIGNOFF PASS, 27 checks (15:13 to 15:20). The ECO stash SIGNOFF
  OPEN (15:20 to 15:43): 26 checks pass, equivalence with the patched RTL's synthesis and
  [frozen] (ports, pins, pin order, outline, clock tree with its except list: 0 changes)
  among them, and goals is open on the two targets listed before, cells added 2,628 (at most
  2,300) and nets rerouted 40,007 (at most 4,000); cells removed 36 and utilization 51.13% pass.
  Setup +14.8 ps at SS (cfg_bank_reset to u_loop.g_entry[7]'s clock gate), hold +2.1 ps at FF,
  worst data slew 315.4 ps at SS (slew_buf12005/A, at most 320), port register skew 82.0 ps
  (at most 83.3), clock slew 46.4 ps at TT, IR 0.29%, power 9.41 mW. The ECO top (15:43 to 16:30)::

      SIGNOFF OPEN mpt_top_eco (not signed off): 28 passed; open: levels; not applicable: lock, antenna, rebuilt, faults, record

  with setup +68.8 ps, hold +8.5 ps and IR 0.95%. make eco-flat-timing on these sign-offs:
  FLAT TIMING PASS at SS and FF (hold at FF +2.1 ps inside the ECO stash, +3.2 ps at worst elsewhere).

Figures
-------

Frozen levels, from the sign-offs above (setup at SS, hold at FF) and make measure:

==========  ===========  ==========  ======  ===========  ============  ==========
Level       Setup (ps)   Hold (ps)   Routed  Utilization  IR drop       Die (um2)
==========  ===========  ==========  ======  ===========  ============  ==========
mpt_slice   +32.6        +5.9        10,942  54.17%       0.535%        13,745.5
mpt_stash   +18.7        +5.5        44,785  49.29%       0.292%        14,664.6
mpt_top     +68.8        +8.5        4,803   \-           0.955%        137,899.5
==========  ===========  ==========  ======  ===========  ============  ==========

The slice's and the stash's figures equal those of runs/2026-12-25-walk-restart, as their
databases are the same. The top's ECO stage added 3 cells against the build of 99e31da;
its sign-off figures moved by less than 0.1% (cell area 639.9 um2, wire 78,878 um), and its
worst setup and hold paths are the same.

make flat-timing (build/flat-early2, sign-off netlists and extractions of all three levels)::

    mpt_slice u_slice2        122.1      260.1        5.9        3.2  sign-off
    mpt_slice u_slice3        122.1      272.3        5.9       10.6  sign-off
    flat: SS:PASS FF:PASS

make handoff of the three frozen levels ran at cfcc76c on these databases (every SDC read back
equal at every endpoint). The ECO levels were not handed off again.

Layout pictures of the top (doc/images/mpt_top_final.png, mpt_top_overview.png) are of this
top's final database, and doc/images/mpt_stash_eco_final.png of the ECO stash signed off
above (scripts/layout_picture.tcl); the slice's and the stash's pictures are unchanged.

make signoff at 7a74283
-----------------------

``make signoff JOBS=4 SIGNOFF_RECORD=1`` ran again at commit 7a74283 (the drive round's second
round and the ECO's rewritten [frozen] except list both in), in the same clean clone, whose
build/ held the databases named above. No stage's inputs had changed since it was built, so
every view, final database and ECO stage was taken from the stage cache (the builds ended
within seconds), and every sign-off and check ran again. make ran to its end with exit
status 0. Times are UTC, from build/signoff/logs.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - views-slice, views-stash, xcheck
     - 17:02
     - up to date; XCHECK PASS (1,774 slot edges checked)
   * - slice sign-off
     - 17:02 to 17:10
     - SIGNOFF PASS, 28 checks
   * - stash sign-off, beside make -k -j2 final-top eco-views (up to date)
     - 17:10 to 17:31
     - SIGNOFF PASS, 27 checks
   * - top sign-off
     - 17:31 to 18:12
     - SIGNOFF PASS, 29 checks
   * - make measure, scan-shift, flat-timing
     - 18:12 to 18:17
     - 25 passed, 0 failed; SCAN SHIFT PASS (every chain of the slice, the stash and the top
       flushed without a mismatch); FLAT TIMING PASS at SS and FF
   * - make eco-signoff (slice, ECO stash, ECO top from the patched copy), beside the top's
     - 17:31 to 18:41
     - slice SIGNOFF PASS, 27 checks; ECO stash SIGNOFF OPEN, 26 checks pass, goals open on
       cells added 2,628 (at most 2,300) and nets rerouted 40,007 (at most 4,000), both listed;
       ECO top SIGNOFF OPEN, 28 checks pass, levels open on the ECO stash's verdict alone
   * - make eco-sim, eco-measure
     - 18:41
     - 12 passed, 0 failed; utilization 51.13% against the ECO's 50% within two points, pass
   * - make eco-flat-timing
     - 18:41 to 18:43
     - FLAT TIMING PASS at SS and FF

The script's summary::

    signoff-all: 18:43:00 eco-flat-timing: pass
    signoff-all: 18:43:00 mpt_slice: SIGNOFF PASS mpt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-all: 18:43:00 mpt_stash: SIGNOFF PASS mpt_stash: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff-all: 18:43:00 mpt_top: SIGNOFF PASS mpt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with every one of the fifteen steps (xcheck, views-slice, views-stash, the three sign-offs,
final-top, eco-views, measure, scan-shift, flat-timing, eco-signoff, eco-sim, eco-measure,
eco-flat-timing) reported as pass.

Every sign-off wrote its rows of runs/signoff.csv (--record), and the file came out byte for
byte as committed: each recorded figure of the six sign-offs equals that of make signoff at
5b924a7 (frozen levels) and of make eco-signoff at 300f1d9 (ECO levels) above. Figures not
recorded there, from the reports of this run:

- the top: 173.42 mW on the workload (2.23 mW in its own cells), static drop 0.95% (6.68 mV)
  on VDD and 0.92% (6.45 mV) on VSS, worst at u_slice2's pins; 4,803 cells, 51.85% with taps;
  its chain 1 holds 877 flops (make scan-shift).
- the ECO top: setup +68.8 ps, hold +8.5 ps, port skew 2.0 ps (clk_bank) and 21.0 ps
  (clk_slot) at SS, static drop 0.95% on VDD and 0.92% on VSS, 174.10 mW with the ECO stash's
  9.41 mW.
- make flat-timing: hold at FF +3.2 ps (clk_slot, inside u_slice2) and +10.6 ps (clk_bank),
  setup at SS +4.9 ps (clk_bank) and +50.8 ps (clk_slot).
- make eco-flat-timing: hold at FF +2.1 ps (clk_slot, inside the ECO stash) and +10.6 ps
  (clk_bank); the ECO stash's inputs +12.9 ps and outputs +10.3 ps at FF; setup at SS +4.9 ps
  (clk_bank) and +68.6 ps (clk_slot).

During the run, in the same clone at 7a74283, make handoff wrote the views of all five levels
(17:12 to 17:37, beside the sign-offs, reading only the final databases): every SDC read back
equal at every endpoint (ECO stash 64,872 and 7,992 endpoint checks, ECO top 18,608 and
10,488), and the partitions' Liberty models are byte for byte those of their views, the ECO
stash's included.

This run decides the state of the release: the frozen levels are signed off and the
project's checks pass; the ECO levels stay SIGNOFF OPEN on the two listed targets. It rebuilt
no stage, so it does not show that the present databases come out of an empty build/; the
last make signoff from an empty build/ ran at 8a73a48 (runs/2026-12-24-make-signoff).

make signoff from an empty build/
---------------------------------

A second clean clone at 7a74283, with build/ linked to a new empty folder under /var/cache,
started ``make signoff JOBS=4`` (without SIGNOFF_RECORD, so that sign-off's record check
compares each level's figures with runs/signoff.csv) at 18:50 UTC. The slice was built from
synthesis to its views by 19:08; its final.odb and final.def are byte for byte those of the
cached slice signed off above (SHA-256 8ce0aa36... and 3c5e1991...), and its sign-off gave
SIGNOFF PASS with 29 checks, the record check among them (18 of 18 figures equal). The stash's
views followed at 20:10; its final.odb and final.def are those of the cached stash
(b5d23475... and 6e2f7d75...), and its sign-off (20:10 to 20:31) gave SIGNOFF PASS with 28
checks, the record check among them. The top's final database (20:32) is that of the cached
top (565838196e37...). Its sign-off, run on its own in that clone as soon as it was built
(``signoff run signoff/mpt_top.toml -j 4 --out build/signoff-early/mpt_top``, 21:07 to 21:56),
gave SIGNOFF PASS with 30 checks, the record check among them (18 of 18 figures equal).

The ECO's build ran from 20:10 to 23:12 (make -k -j2 final-top eco-views), along the same
course as the cached build: the slew round's first pass routed again after DRT-1231, and the
drive round's second round put the same two nets (329.7 and 339.6 ps) behind a repeater half
way to their far loads. The ECO stash's final.odb, final.def and final.v (ba60efc7...,
57b3ed74..., 3ed0ba2f...) and its Liberty views at SS, TT and FF are byte for byte those of
the cached ECO stash, and the ECO top's final.odb (ced1e97b...) that of the cached ECO top
(its GDS differs in the header's time stamp). make signoff's own top sign-off and the ECO's
sign-offs and checks started at 23:12. make signoff ended with exit status 0 at 00:25 UTC:
the top SIGNOFF PASS with 30 checks (23:12 to 23:52), make measure, scan-shift and
flat-timing pass, the slice from the ECO's copy SIGNOFF PASS with 28 checks, the ECO stash
SIGNOFF OPEN with 27 checks passing and goals open on its two listed targets, the ECO top::

    SIGNOFF OPEN mpt_top_eco (not signed off): 29 passed; open: levels; not applicable: lock, antenna, rebuilt, faults

and eco-sim, eco-measure and eco-flat-timing pass. In every sign-off of this run the record
check passed, so each recorded figure equals that of the deciding run.
