make signoff from an empty build folder
=======================================

A clone of the repository at commit 936e4ad, whose build/ links to an empty folder of its
own (/var/cache/mpt-clean/build), ran ``make signoff`` from 16:06 UTC, in the background
and at the lowest priority beside the ECO's runs, with the thread counts of the flow
(4 for the slice, 8 for the stash and the top).

What it showed
--------------

- The slice rebuilt from synthesis to its timing views in 38 minutes (16:06 to 16:44). Its
  final DEF is identical to the signed-off slice's (the same MD5 sum); the GDS differs only in
  its header's time stamp.
- The stash rebuilt through routing (7_route.odb, 18:03) and its first ECO round
  (8_eco1.odb, 18:29) identical to the signed-off databases, byte for byte.
- Its second ECO round (flow/mpt_stash/eco_round.tcl, 8_eco2.odb) did not repeat: with the
  same inputs by content hash, its log matches the signed-off run's line for line up to
  detailed routing's track assignment (49,454 and 59,060 wires against 49,446 and 59,018),
  and the routing's violation counts differ from there on. The cause was not found. The
  clean build's stash therefore differs from the signed-off one from that stage on and needs
  its own sign-off, which make signoff runs.
- make stopped at 19:38, after the mend stage, on an error of the make files: inside the
  eval of the stash's stage rules, the slew round's loop variable was escaped once too few
  times ($$pass became $p, "8_eco_slewass.log"), so the slew round could not run from make.
  The signed-off stash's slew round had been run stage by stage. Fixed at commit d6db53e;
  the clone was brought to that commit and make signoff started again at 19:44, continuing
  from the mend stage (the stages before it are kept by their content hashes).

Second part
-----------

From 19:44 the stash's slew round ran from make (the loop now escaped right), then its
finishing and views (GDS at 20:57), then the top from synthesis to GDS on the rebuilt
partitions' views (21:46; 2,319 cells after synthesis against 2,314 for the signed-off top).
The rebuilt stash and top differ from the signed-off databases (their final DEFs differ), as
the stash's second ECO round already did. The rebuilt stash's flow report, which reads the
constraints before the parasitics, gives setup -17.6 ps at SS and hold +2.7 ps at FF,
utilization 49.40% (the signed-off stash's report gave -18.6 ps and sign-off +9.4 ps). The
first sign-off of the run, the slice's, gives SIGNOFF PASS (28 checks; lock not applicable in
a clone outside the project's folder). The stash's sign-off was running at 22:37.

Sign-offs of the rebuilt frozen levels
--------------------------------------

- mpt_slice: SIGNOFF PASS, 28 checks.
- mpt_stash: SIGNOFF PASS, 26 checks; setup +8.8 ps at SS, hold +4.3 ps at FF, utilization
  49.85%, IR 0.32% (the signed-off stash: +9.4 ps, +5.0 ps).
- mpt_top: SIGNOFF FAIL, 28 checks passed, record failed: cell area 660.39 um2 against the
  641.64 um2 recorded for the signed-off top (tolerance 12.8 um2); setup +118.3 ps, hold
  +11.5 ps, IR 0.94%. The top was built on the rebuilt stash's views, which differ from the
  signed-off stash's from its second ECO round on, so its repairs differ too.

make then went on to the ECO's stages on the rebuilt stash (its slew round was running on
2026-12-24 at 02:25 UTC).

Not finished
------------

The ECO's stages, its sign-offs and make signoff's verdict are not in this record. The
rebuilt top's record miss stands: a rebuild from an empty folder does not give the
signed-off top's cell area, because the stash's second ECO round does not repeat.

The run ended with the session, in the ECO's slew round. The cause of the second ECO round's
difference, and a rebuild of every level with it removed, are in runs/2026-12-24-rebuild.
