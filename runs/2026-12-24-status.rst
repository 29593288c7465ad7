Status of the design before Release 1.0
=======================================

This is the README's status section and targets table as they stood at commit 734a061,
before the README was shortened for the release. The figures are those of the runs named in
each paragraph and row; nothing here was run again.

Status at 734a061
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage reached
     - Sign-off
     - Run
   * - mpt_slice
     - GDS
     - SIGNOFF PASS, 29 checks, setup +28.5 ps, hold +6.3 ps
     - build/signoff/mpt_slice, rebuilt from an empty build folder at commit 8195de4 with the recorded figures (runs/2026-12-24-rebuild); the same verdict and figures from one make signoff in a clean checkout at 8a73a48 (runs/2026-12-24-make-signoff)
   * - mpt_stash
     - GDS, 24 entries, loop with registered views
     - SIGNOFF PASS, 26 checks (setup +10.8 ps, hold +5.1 ps, worst data slew 278.7 ps, clock slew 47.7 ps at TT, IR 0.32%, utilization 49.84%)
     - build/signoff/mpt_stash, rebuilt from an empty build folder at commit 8195de4 (runs/2026-12-24-rebuild); the same verdict and figures from one make signoff in a clean checkout at 8a73a48 (runs/2026-12-24-make-signoff)
   * - mpt_top
     - GDS, on the rebuilt stash
     - SIGNOFF PASS, 29 checks (setup +99.1 ps, hold +10.4 ps, IR 0.94%, clk_bank port skew 2.6 ps, clock slew 24.5 ps at TT, levels: both partitions PASS)
     - build/signoff/mpt_top, rebuilt at commit 8195de4 (runs/2026-12-24-rebuild); the same verdict and figures from one make signoff in a clean checkout at 8a73a48 (runs/2026-12-24-make-signoff)
   * - mpt_stash with the ECO
     - GDS, the late change on the rebuilt stash
     - SIGNOFF OPEN, 26 checks pass, goals open (cells added 2,748 of 2,300, nets rerouted 41,683 of 4,000, both listed); setup +11.3 ps, hold +1.7 ps, worst data slew 315.0 ps, IR 0.32%, utilization 51.66%
     - build/eco/tree/build/signoff/mpt_stash_eco at commit ae2c085 (runs/2026-12-24-rebuild); the same verdict and figures from one make signoff in a clean checkout at 8a73a48 (runs/2026-12-24-make-signoff)
   * - mpt_top with the ECO
     - the rebuilt top with the ECO stash's views and layout
     - SIGNOFF OPEN, 28 checks pass (frozen netlist, placement, pins and outline; setup +99.1 ps, hold +10.4 ps, IR 0.94%), levels open because the ECO stash is OPEN; the slice, signed off again from the patched copy, SIGNOFF PASS, 27 checks
     - build/eco/tree/build/signoff/mpt_top_eco at commit aeef938 (runs/2026-12-24-rebuild); the same verdict and figures from one make signoff in a clean checkout at 8a73a48 (runs/2026-12-24-make-signoff)


Only SIGNOFF PASS is signed off. All three levels of the frozen design are, as rebuilt by
make from an empty build folder at commit 8195de4: the slice (29 checks), the stash
(26 checks) and the top built on that stash (29 checks, its levels check reading both
partitions' PASS). Their figures are the record in runs/signoff.csv. make flat-timing, make
measure and make scan-shift pass on these databases (runs/2026-12-24-rebuild), and make xcheck
passes in CI. The thinnest margins are hold at FF: +5.1 ps inside the stash, the same in its
own sign-off and in flat timing, and +6.2 ps in flat timing from the stash's return outputs
into the top's return registers.

The earlier signed-off stash (commit 3f914e4) and the top built on it (27cb0d3) could not be
rebuilt: the stash's second ECO round sorted lists of database objects by their handles,
which spell the object's address lowest byte first, so that the order of its edits and wire
removals changed from run to run with the address space layout. The chain order after the
clock tree, the slew round and the ECO's drive round did the same. Commit 8195de4 sorts them
by name; two runs of the second ECO round side by side on the same input then wrote the same
database (runs/2026-12-24-rebuild). The rebuilt stash and top differ from those of 3f914e4 and
27cb0d3, and were signed off and recorded again.

A weakness of the flow, listed and not mended: its repair stages after routing (flow/eco.tcl,
flow/mpt_stash/eco_round.tcl, the ECO's repair.tcl) and its final report (flow/finish.tcl)
read the constraints before the parasitics, so that the register chosen as the reference of
the port budgets is chosen on unloaded wires; the rebuilt stash's final report reads setup
-4.9 ps at SS on two endpoints where sign-off, which reads the parasitics first, gives
+10.8 ps. Only the slew round and the ECO's drive and setup rounds read them in sign-off's
order.

The late change (same-slot forwarding) is taken as an ECO on the signed-off stash, now the
rebuilt one (runs/2026-12-24-rebuild; the first run, on the stash of 3f914e4, is
runs/2026-12-23-eco-patch). Its patch (eco/) applies to a copy of the repository and passes
the bench there (make eco-sim, 12 of 12). The ECO stages bring in 1,925 cells for the changed
registers' cones and remove 124, place the new cells with the signed-off cells locked, route
every net again (routing beside the kept wires had stopped with DRT-1231), repair on extracted
parasitics, run the stash's slew round and the ECO's drive round, and then a setup round
added in this run (flow/mpt_stash_eco/setup.tcl): after the drive round 34 endpoints missed
setup by up to 40.9 ps on the ECO's rerouted wires, and the round repaired them on the routed
extraction with 5 cells. The ECO stash gives SIGNOFF OPEN under signoff/mpt_stash_eco.toml:
26 checks pass (equivalence with the patched RTL's synthesis, the frozen ports, pins, pin
order, outline and clock tree, slack, slew, IR, DRC, LVS, bench, mutants and coverage), and two
of its own targets are missed and listed in signoff/pending: 2,748 cells added against 2,300,
and 41,683 nets rerouted against 4,000, since every net is routed again. Setup is +11.3 ps at
SS, hold +1.7 ps at FF, utilization 51.66% (make eco-measure passes). make eco-flat-timing
passes at SS and FF. The top with the ECO stash (signoff/mpt_top_eco.toml) gives SIGNOFF OPEN: 28 checks pass,
its frozen netlist, placement, pins and outline among them, with the same slack as the
rebuilt top (setup +99.1 ps, hold +10.4 ps) and IR 0.94%, and its levels check is open only
because the ECO stash is OPEN. The slice, whose bench runs through the patched stash RTL,
was signed off again from the patched copy (signoff/mpt_slice_eco.toml, SIGNOFF PASS,
27 checks) on its unchanged files. make handoff wrote all five levels at commit 27fc48f.

One ``make signoff JOBS=4`` from a clean clone with an empty build folder, at commit 8a73a48,
ran to its end in 317 minutes with exit 0 (runs/2026-12-24-make-signoff): mpt_slice, mpt_stash
and mpt_top SIGNOFF PASS with 29, 27 and 30 checks, each record check passing against
runs/signoff.csv; the slice again PASS and the ECO stash and ECO top SIGNOFF OPEN from the
patched copy, on the two listed targets. Each database compared (the stage databases, views and netlists of
every level, the ECO's included) has the same bytes as the first rebuild's (only paths and time stamps differ in synth.v, GDS and SPEF),
and make measure, make scan-shift, make flat-timing and make xcheck pass on its databases.
Its parallel step stopped once on a missing make rule for an ECO side output, which the
script's next step got past and commit 6de7737 mends.

Open, each listed in signoff/pending or in the run records:

- The ECO's two missed targets (cells added, nets rerouted), above; the ECO levels are
  therefore SIGNOFF OPEN, not signed off.
- The ECO stash's hold margin at FF is +1.7 ps inside the stash, below the 4 to 6 ps by
  which flat timing has been seen to read a block's internal hold worse than the block alone;
  make eco-flat-timing reads the same +1.7 ps on that path.
- lane_clock_gates: make sim-lanes fails, since each slice's lane data clock gates open for
  any drain candidate in their slice (clock power only; the RTL is frozen).
- The flow's repair stages after routing and its final report read the constraints before the
  parasitics (above).
- Repeatability was shown on this machine at the pinned thread counts (two full runs from
  empty folders gave the same databases); another host or thread count was not tried.

Targets at 734a061
------------------

Figures are from the runs named. Slack is from sign-off at the slow corner (setup) and the
fast corner (hold), with extracted parasitics, OCV derates and the locked uncertainties.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - clk_bank period
     - 833 ps
     - slice setup slack +28.5 ps (sign-off); top +99.1 ps (sign-off, rebuild at 8195de4)
     - sign-off
   * - clk_slot period
     - 1,667 ps
     - stash setup slack +10.8 ps (sign-off, rebuild at 8195de4); top +214.3 ps (flow report; the top's sign-off gives one setup figure, +99.1 ps, on clk_bank)
     - sign-off
   * - hold
     - met at every corner
     - slice +6.3 ps, stash +5.1 ps, top +10.4 ps, all at FF (sign-off, rebuild at 8195de4); flat timing across all levels passes at SS and FF (worst hold +5.1 ps at FF inside u_stash, +6.2 ps from u_stash's u_merge_rd1.rdata[49] to the top's u_return, +11.3 ps at SS; setup +29.6 ps on clk_bank and +57.8 ps on clk_slot at SS)
     - sign-off, make flat-timing at 27c7751
   * - read latency
     - at most 10 slots, the same for every read
     - 9 slots on every served read (bench_read_latency_slots)
     - sign-off bench, test=workload
   * - throughput
     - two reads and two writes per slot, uniform indices
     - 4.0 accesses per slot
     - sign-off bench, test=workload
   * - SLVT share
     - at most 35% of cells
     - slice 18.10%, stash 11.75%, top 5.19%
     - ``make measure`` at 27c7751
   * - utilization
     - slice 54%, stash 50% (within 1 point) on the final database
     - slice 54.17%, stash 49.84% (make measure at 27c7751; sign-off passes both)
     - sign-off, make measure
   * - channels between partitions
     - at most 12 um
     - 11.952 um between columns, 11.688 um between stacked slices, 11.844 um beside the stash
     - ``make measure`` at 27c7751
   * - static IR drop
     - 0.8% per partition, 1.7% top, 2.5% total
     - slice 0.54%, stash 0.32% (fed at their M6 pins); top 0.94% at its bump sites (sign-off, rebuild at 8195de4)
     - sign-off ir
   * - coverage
     - 90% of lines and branches
     - 100% and 100% at every level
     - sign-off coverage
   * - mutants
     - 26 of 30, 14 of 20 in control
     - slice 30 and 19, top 29 and 19, stash 28 and 17 (93% and 85%; mutant 10, on a clock gate's test enable, set aside by sign-off), survivors 5, 28, 94, 102 and 108 (sign-off, rebuild at 8195de4); mutant 10 is caught by make sim's write data register check, and 5 and 102 by make sim's bus checks, which sign-off's bench does not bind
     - sign-off mutants
   * - clock balance at partition pins
     - within 30 ps (design review R12)
     - 22.4 ps at SS, 20.5 ps at FF
     - top's clock report (final_clocks_*.txt), rebuild at 8195de4


RTL freeze
----------

The RTL is frozen. Four changes came after the freeze, each from a report, and each is
entered in the specification's RTL freeze section and in the design review: the stash's
depth of 24 entries (the whole block's size), the stash loop's allow moved to the loop's
outputs (its placement report), the top's divider fed from the slot_phase port register
(the top's port skew report), and the stash loop's views, hits, candidates and coalesce
flags registered a slot ahead (the 24-entry loop's routed timing, design review R21 and R22). A change asked for after the freeze is made as an ECO on the
frozen databases.
