Rebuild of every level from an empty build folder, with the flow made repeatable
===============================================================================

The machine's build folder was empty at the start of this run (build/ links to a new folder
under /var/cache), so every level was rebuilt from the committed files with ``make``, on
commit 8195de4 and later, at the flow's pinned thread counts (4 for the slice, 8 for the
stash and the top).

Cause of the second ECO round not repeating
-------------------------------------------

The earlier rebuild from an empty folder (runs/2026-12-23-clean-signoff) gave the stash's
second ECO round (flow/mpt_stash/eco_round.tcl) a different result from the signed-off run's,
with the same inputs. Reading the round found the likely cause: it sorted lists of database
objects (the registers behind new clock buffers, the nets whose wires it removes) with
``lsort -unique`` on their Tcl handles. An OpenDB handle spells the object's address with its
lowest byte first (for example ``_a805403796550000_p_odb__dbMaster``), so the order of such a
sort follows the address space layout, which changes from run to run. Three OpenROAD sessions
that read the same ASAP7 LEF and sorted its masters by handle gave two different orders. The
order decides in which order hold buffers are inserted and wires removed, and with that the
order in which incremental global routing takes the nets and the database reuses freed
entries.

The same pattern stood in the stash's chain order after the clock tree
(flow/mpt_stash/scan_order.tcl, the buffers it removes), the stash's slew round
(flow/mpt_stash/slew_round.tcl) and the ECO's drive round (flow/mpt_stash_eco/drive.tcl).
Commit 8195de4 sorts all of these lists by object name.

Check: make's run of the second round and a second run of the same script on a copy of the
same input (8_eco1.odb, MD5 a528466d8c6632b010b2aff149616b88), started side by side in
separate folders at 03:52 UTC with eight threads each, wrote the same 8_eco2.odb
(MD5 ab931a1a070eaedb168fda3faebd42ac for both). One pair of runs is evidence, not a proof;
the slew round and the drive round were not run twice.

Because the chain order now removes buffers in another order, the rebuilt stash differs from
the stash signed off at 3f914e4 from the clock tree stage on, and it is signed off and
recorded again below.

CI from a clean clone with an empty HOME passed on 8195de4: 11 steps, 24 minutes.

Slice
-----

Rebuilt from synthesis to its views in about 20 minutes (03:04 to 03:26 UTC). Sign-off
(build/signoff/mpt_slice, -j 4, about 12 minutes): SIGNOFF PASS, 29 checks, with the recorded
figures (setup +28.5 ps at SS, hold +6.3 ps at FF, 8,966 cells after synthesis, cell area
1,557.7 um2); the record check passes on all 18 figures.

Stash
-----

Rebuilt from synthesis to its views in about 100 minutes (03:04 to 04:42 UTC), side by side
with the slice. Its flow report (build/mpt_stash/reports/final.txt, which reads the
constraints before the parasitics) gives setup -4.9 ps at SS on two endpoints, hold +5.1 ps at
FF, utilization 49.40%, 46,256 cells. Sign-off (build/signoff/mpt_stash, -j 3, --record,
38 minutes): SIGNOFF PASS, 26 checks, setup +10.8 ps at SS, hold +5.1 ps at FF, cell area
6,775.7 um2, power 8.96 mW, the same 39,095 cells after synthesis. Its figures replace the
stash's rows in runs/signoff.csv; the signed-off stash of 3f914e4 had setup +9.4 ps and hold
+5.0 ps.

make scan-shift passed on the rebuilt slice, stash and top (SCAN SHIFT PASS, 168 s of
simulation).

Top
---

Rebuilt from synthesis to GDS on the rebuilt partitions' views in about 25 minutes (04:43 to
05:07 UTC; 2,319 cells after the flow's synthesis). Its flow report gives setup +99.1 ps
(clk_bank) and +214.3 ps (clk_slot) at SS, hold +13.9 and +10.4 ps at FF, 5,082 cells,
utilization 51.78%; the spread of both clocks at the nine partition clock pins is 22.4 ps at
SS and 20.5 ps at FF (build/mpt_top/reports/final_clocks_*.txt; at most 30 ps).

Sign-off (build/signoff/mpt_top, -j 6, --record, 49 minutes): SIGNOFF PASS, 29 checks, its
levels check reading both rebuilt partitions' PASS. Setup +99.1 ps at SS (scan_in[10] to
u_slice3/scan_in[0]), hold +10.4 ps at FF (u_ports.port_wr1_data[119] to
u_ports.port_wr0_data[119]/SI), port skew 2.6 ps on clk_bank (at most 41.65) and 8.8 ps on
clk_slot, clock slew 24.5 ps at TT, IR drop 0.94% on VDD and 0.89% on VSS at u_slice2, power
173.75 mW, cell area 661.28 um2. Its figures replace the top's rows in runs/signoff.csv: the
earlier record (cell area 641.64 um2, from the top built on the stash of 3f914e4) is what the
rebuild from an empty folder on 2026-12-23 failed against.

make measure passed on the rebuilt levels (25 rows pass, 0 fail): utilization 54.17% (slice)
and 49.84% (stash), SLVT share 18.10%, 11.75% and 5.19% of cells, channels 11.688 to 11.952 um.

The late change on the rebuilt stash
------------------------------------

The ECO's stages (make eco-views, ECO_START build/mpt_stash/final.odb, eight threads) ran on
the rebuilt stash from 04:42 UTC, beside the top's build and sign-offs:

- comparison (04:42): 6 registers and clock gates in reach of the change, 244 endpoints
  changed, cones of 1,925 cells (179.67 um2), 240 cone inputs taken from signed-off nets by
  the name of a proved unchanged wire; the same figures as on the stash of 3f914e4.
- patch, placement and incremental global routing (04:45): 1,925 cells added, 124 dead
  cells removed, 3,112 nets rerouted.
- detailed routing (05:23): every net routed again (ECO_ROUTE=all, 45,072 nets with wires),
  26 minutes.
- repair on extracted parasitics (05:52): 496 cells added or resized, 10,327 nets rerouted.
- slew round, three passes (06:39): 175, 80 and 41 buffers at far loads; 26 clock buffers
  (slew_clk*) with 58 registers moved behind them.
- drive round (06:59): 21 data nets over 300 ps at SS (up to 854.6 ps), each given a
  repeater; none over the 320 ps limit afterwards (worst 315.0 ps). The round's own report
  on the routed result, read as sign-off reads it (reports/drive_after.txt), gave setup
  -40.9 ps at SS on 34 endpoints, all from cfg_bank_reset through the allocation logic to
  u_loop.g_entry[9]'s index, bank and clock gate registers, and hold +1.7 ps at FF. The path
  ran through a chain of small buffers that the repair and the slew round had left
  (wire13055, a BUFx2 in front of 29 fF, then 135.5 ps to slew_buf13611).
- setup round, a new ECO stage (flow/mpt_stash_eco/setup.tcl, commit 8036ea0, 07:09):
  setup repair on the drive round's routed extraction with every placed cell locked; 5 cells
  added or resized, 17 nets routed again; the routed result reads setup +11.3 ps at SS and
  hold +1.7 ps at FF, no data pin over 320 ps.
- finishing and views (07:14). make eco-clock-diff gave the [frozen] clock tree's except list
  for this ECO (26 slew_clk buffers, 58 registers), entered in signoff/mpt_stash_eco.toml;
  make eco-clock-diff-bad still refuses a list with a register left out.

make eco-sim passed on the patched copy (12 of 12 runs).

Sign-off of the ECO stash (from the patched copy, build/eco/tree/build/signoff/mpt_stash_eco,
-j 8, --record, 19 minutes): SIGNOFF OPEN, 26 checks pass, among them equivalence with the
patched RTL's synthesis, frozen (ports, pins, pin order, outline and clock tree with its
except list, 0 changes), slack, electrical, clocks, IR, DRC, LVS, bench, mutants and
coverage. Open: goals, 2 of 4 items, both listed in signoff/pending: 2,748 cells added
(at most 2,300) and 41,683 nets rerouted (at most 4,000); cells removed 124 (at most 300) and
utilization 51.66% (at most 52%) pass. Setup +11.3 ps at SS (u_request.req_wr0_valid to
u_bus1.lane_data1[34]), hold +1.7 ps at FF (u_request.req_wr1_data[6] to
u_delay_rd0.g_stage[0].word[6]), worst data slew 315.0 ps at SS (slew_buf13783/A; at most
320), clock slew 47.6 ps at TT, port register skew 56.2 ps, IR 0.32% (VSS), power 9.48 mW,
cell area 7,024.4 um2. Its rows replace the earlier ECO's in runs/signoff.csv.

make eco-measure: utilization 51.66% (51.21% without taps), within the ECO's 2 points of
50%; SLVT share 13.85% of cells; 48,880 cells; pins on their planned sides and layers.

make eco-flat-timing (the top and slices with the ECO stash, each from its sign-off's netlist
and extraction, at aeef938): FLAT TIMING PASS at SS and FF. Setup at SS +29.6 ps (clk_bank)
and +11.3 ps (clk_slot); hold at FF +1.7 ps inside the stash (the same path and figure as the
ECO stash's own sign-off), +6.5 ps on the stash's inputs (u_slice1/u_read1.ret_data[4] to
u_merge_rd1.rdata[4]) and +19.9 ps on its outputs.

make handoff wrote all five levels at commit 27fc48f (build/handoff/MANIFEST): every SDC read
back equal at every endpoint, and the partitions' Liberty models equal byte for byte to the
views from which the tops were built, for the slice, the stash and the ECO stash at SS, TT and
FF.

Pictures: doc/images/mpt_stash_eco_route.png (7_route.odb) and mpt_stash_eco_final.png
(final.odb) now show the ECO on the rebuilt stash (make pictures and scripts/layout_picture.tcl
at cdc1944); those of the first ECO run are no longer in the repository.

The top with the ECO stash: make eco-top built its database (the rebuilt top's DEF read over
the ECO stash's abstract, 1,793,222 instances, 7,868 nets and 572 ports, as the rebuilt top)
and its GDS with the ECO stash's layout. Sign-off (build/eco/tree/build/signoff/mpt_top_eco,
-j 10, --record, 40 minutes, at aeef938): SIGNOFF OPEN, 28 checks pass, among them frozen
(netlist, placement, pins and outline, 0 changes), slack (setup +99.1 ps at SS, hold +10.4 ps
at FF, as the rebuilt top), clocks (port skew 2.6 ps on clk_bank, 8.8 ps on clk_slot), IR
0.94% on VDD and 0.89% on VSS, DRC and LVS; levels is open only because the ECO stash's
report says OPEN (the slice's, from the patched copy, says PASS). Power 174.27 mW. Its rows
replace the earlier ECO top's in runs/signoff.csv.

CI from a clean clone with an empty HOME passed on ecbf468: 11 steps, 15 minutes.

Not done in this run
--------------------

- No single ``make signoff`` ran from the empty folder to its end. Every database was built
  by make (``make views-slice`` and ``make views-stash`` side by side, the two halves of
  ``make layout``; ``make final-top``; ``make eco-views``; ``make eco-top``), and each
  sign-off was run by hand with the command that ``make signoff`` runs, adding --record.
- The whole flow was not rebuilt a second time to show that it repeats; only the stash's
  second ECO round was run twice.
