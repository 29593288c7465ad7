One make signoff from a clean checkout, with the whole flow rebuilt a second time
================================================================================

A clean clone of the repository at commit 8a73a48, with build/ linked to a new empty folder
under /var/cache, ran one ``make signoff JOBS=4`` from 08:46 UTC (log lines below are from
build/signoff/logs, written by scripts/signoff_all.sh). No database, view or report was taken
from an earlier run. The frozen flow's files are those of commit 8195de4, from which the
databases of runs/2026-12-24-rebuild were built in another folder earlier the same day, so
this run is also the second full rebuild that compares the whole flow with the first.

Order of the run
----------------

scripts/signoff_all.sh (new in 8a73a48) runs each sign-off beside the builds that do not feed
it, so that one run fits a working day:

.. list-table::
   :header-rows: 1

   * - Step
     - Started (UTC)
     - Ended (UTC)
     - Result
   * - make views-slice (beside make views-stash)
     - 08:46:26
     - 09:02:47
     - exit 0
   * - slice sign-off (-j 4)
     - 09:02:47
     - 09:10:43
     - SIGNOFF PASS, 29 checks
   * - make views-stash
     - 08:46:26
     - 10:23:51
     - exit 0
   * - stash sign-off (-j 4)
     - 10:23:51
     - 10:47:33
     - SIGNOFF PASS, 27 checks
   * - make -k -j2 final-top eco-views
     - 10:23:51
     - 10:48:02
     - exit 2: the top was built; the ECO's part stopped at once (below)
   * - make final-top (again, to learn its state)
     - 10:48:02
     - 10:48:57
     - exit 0, nothing rebuilt
   * - make eco-views
     - 10:48:57
     - 12:57:45
     - exit 0, the ECO from the comparison to its views
   * - top sign-off (-j 4)
     - 12:57:45
     - 13:46:15
     - SIGNOFF PASS, 30 checks
   * - make eco-signoff
     - 12:57:45
     - 14:03:56
     - exit 0: slice PASS, ECO stash OPEN, ECO top OPEN

The parallel step's ECO part stopped before its first stage with::

    make[1]: *** No rule to make target '/work/clean/build/mpt_stash_eco/unchanged_wires.txt', needed by '/work/clean/build/mpt_stash_eco/compare.hash'.

unchanged_wires.txt is the second output of the changed-signals run, and mk/eco.mk had no
rule naming it; a serial make reaches it only after that run, a parallel one looked for it
first. The script's next step (make eco-views on its own) built the ECO from the start, so
the run went on, about 25 minutes later than planned. Commit 6de7737 adds the rule;
``make -n -j2`` on the ECO's comparison stage with the file removed schedules it with the
rule and stops with the same error without it. The run itself used the script and
Makefile of 8a73a48.

Repeatability
-------------

The clean run's databases were compared with those of runs/2026-12-24-rebuild (build folder
of the working checkout), by SHA-256:

- slice: 5_place, 6_cts, 7_route, final.odb, the LEF and the SS and FF Liberty views are the
  same bytes. synth.v differs only in its ``src`` attributes, which name the checkout's path
  (the same after the path is replaced), and final.gds only in its time stamps (564 bytes of
  27,127,870, at the record headers' dates).
- stash: 5_place, 6_cts, 7_route, 8_eco1, 8_eco2, 8_eco, final.odb, the LEF and all three
  Liberty views are the same bytes.
- top: synth.v, 5_place, 6_cts, 7_route, 8_eco, final.odb and final.def are the same bytes
  (after the checkout's path is replaced); final.spef differs only in its ``*DATE`` line.
- ECO stash: patch_netlist.txt, 1_netlist, 2_place, 7_groute, 7_route and 8_slew are the same
  bytes , and so are 8_drive, 8_eco, final.odb, the LEF and the FF Liberty view.

With this, the whole frozen flow and the ECO stages have each run twice from empty folders,
on the same machine and at the pinned thread counts, with the same databases. It shows
repeatability on this machine; another host or another thread count was not tried.

Sign-off figures
----------------

Sign-off ran without --record, so that its record check compared each run's main figures
with runs/signoff.csv, written by the first rebuild:

- mpt_slice: SIGNOFF PASS, 29 checks; setup +28.5 ps at SS, hold +6.3 ps at FF, utilization
  54.17%; record check passes.
- mpt_stash: SIGNOFF PASS, 27 checks; setup +10.8 ps at SS, hold +5.1 ps at FF, utilization
  49.84%; record check passes.
- mpt_top: SIGNOFF PASS, 30 checks (levels reads both partitions' PASS); setup +99.1 ps, hold +10.4 ps at FF, IR 0.94%; record check passes.
- mpt_slice from the patched copy: SIGNOFF PASS, 28 checks; the slice's figures; record check passes.
- mpt_stash with the ECO: SIGNOFF OPEN, 27 checks pass, goals open on the two listed targets (cells added 2,748 of at most 2,300, nets rerouted 41,683 of at most 4,000; cells removed 124 and utilization 51.66% pass); setup +11.3 ps at SS, hold +1.7 ps at FF; record check passes.
- mpt_top with the ECO: SIGNOFF OPEN, 29 checks pass; levels open only because the ECO stash is OPEN; setup +99.1 ps, hold +10.4 ps; record check passes.

The project's own scripts on the clean run's databases
------------------------------------------------------

Run in the clean checkout after the frozen levels were built (11:04 to 11:12 UTC), one make
at a time beside the ECO's stages:

- make measure: 25 passed, 0 failed, 16 figures without a target.
- make scan-shift: SCAN SHIFT PASS on every chain.
- make flat-timing: FLAT TIMING PASS at SS (setup +29.6 ps clk_bank, +57.8 ps clk_slot;
  hold +11.3 ps) and FF (hold +9.9 ps clk_bank, +5.1 ps clk_slot), the figures of the first
  rebuild. It read the top from its flow's netlist and extraction, since the top's sign-off
  had not run yet.
- make xcheck: XCHECK PASS.

The stash, the top and the three ECO levels pass one check more than in
runs/2026-12-24-rebuild, whose sign-offs wrote their record with --record: this run, without
it, judged their figures against that record.

make signoff ended at 14:03:56 with exit 0 after 317 minutes (1,775 CPU minutes): the frozen
levels SIGNOFF PASS, the ECO's two levels SIGNOFF OPEN on the listed targets, which the
command reports with exit 0. The stash took 97 minutes to its views and the ECO's
stages 129; the ECO started 25 minutes late because of the missing rule above.
