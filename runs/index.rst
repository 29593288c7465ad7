Runs
====

Each row is one run of a level through the stage named, with the figures from
that run's own reports. Slack is at SS with OCV derates and the limits'
uncertainties; before the clock tree the clocks are ideal. From the clock tree on,
hold is the worst of SS and FF. Rows of routed levels give sign-off's figures
(build/signoff/LEVEL) where sign-off has run. A dash means that the stage does not
give the figure. The record of each run that decided something is the file named
in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS clk_bank (ps)
     - WNS clk_slot (ps)
     - TNS (ps)
     - Hold WNS at SS (ps)
     - Overflow
     - DRC markers
     - Cell area (um2)
     - Utilization
   * - 2026-12-25-make-signoff (make signoff at 7a74283, every stage from the cache, exit 0: slice, stash and top SIGNOFF PASS; ECO stash SIGNOFF OPEN on cells added 2,628 and nets rerouted 40,007, ECO top OPEN on levels; xcheck, measure, scan-shift, flat-timing, eco-sim, eco-measure and eco-flat-timing pass)
     - all five
     - GDS
     - +32.6 (slice), +68.8 (top and ECO top)
     - +18.7 (stash), +14.8 (ECO stash)
     - 0
     - +2.1 at FF (ECO stash), +5.5 (stash)
     - 0
     - 0
     - \-
     - 54.17% slice, 49.29% stash, 51.13% ECO stash
   * - 2026-12-25-make-signoff (ECO on the corrected stash after the drive round's second round, 7169294; make eco-signoff at 300f1d9: slice PASS, ECO stash SIGNOFF OPEN on cells added 2,628 and nets rerouted 40,007)
     - mpt_stash (ECO)
     - GDS
     - \-
     - +14.8
     - 0
     - +2.1 at FF
     - 0
     - 0
     - \-
     - 51.13%
   * - 2026-12-25-make-signoff (make signoff at 5b924a7: slice and stash SIGNOFF PASS; the top, rebuilt from its ECO stage at cfcc76c with 20 ps of hold margin at the partition pins, SIGNOFF PASS; measure, scan-shift and flat timing pass)
     - slice, stash, top
     - GDS
     - +32.6 (slice), +68.8 (top)
     - +18.7 (stash)
     - 0
     - +5.5 at FF (stash)
     - 0
     - 0
     - \-
     - 54.17% slice, 49.29% stash
   * - 2026-12-25-make-signoff (ECO on the corrected stash: repair routed every net again, clean; slew round clean after two DRT-1231 retries; drive round FAIL, two nets at 329.7 and 339.6 ps over the 320 ps limit)
     - mpt_stash (ECO)
     - drive round (8_drive)
     - \-
     - -0.4
     - \-
     - +2.2 at FF
     - 0
     - 0
     - \-
     - 50.66%
   * - 2026-12-25-make-signoff (ECO repair, run again after DRT-1231 with the named register's nets stripped: past the failing point, 9,640 violations after 5 iterations, stopped)
     - mpt_stash (ECO)
     - repair's detailed routing
     - \-
     - \-
     - \-
     - \-
     - 0
     - 9,640
     - \-
     - \-
   * - 2026-12-25-make-signoff (ECO repair, every net routed again on the guides of the incremental window: 13,318 violations after 4 iterations, stopped)
     - mpt_stash (ECO)
     - repair's detailed routing
     - \-
     - \-
     - \-
     - \-
     - 0
     - 13,318
     - \-
     - \-
   * - 2026-12-25-walk-restart (frozen levels after the walk-restart mend and the SRAM's derated hold: slice and stash SIGNOFF PASS at c672c10, top rebuilt from its ECO stage at 99e31da and signed off; no make signoff ran to its end; the ECO not applied again)
     - slice, stash, top
     - GDS
     - +32.6 (slice)
     - +18.7 (stash)
     - 0
     - +5.5 at FF (stash)
     - 0
     - 0
     - \-
     - 54.17% slice, 49.29% stash
   * - 2026-12-25-walk-restart (ECO on the corrected stash: first repair stopped on DRT-1231 twice; the retry's second pass at 26,298 violations after 5 iterations, stopped)
     - mpt_stash (ECO)
     - repair's detailed routing
     - \-
     - \-
     - \-
     - \-
     - 0
     - 26,298
     - \-
     - \-
   * - 2026-12-24-eco-held (ECO, held routing beside the signed-off wires, 6,190 nets routed, 42,701 held; first pass only, not finished)
     - mpt_stash (ECO)
     - detailed routing, first pass
     - \-
     - \-
     - \-
     - \-
     - 0
     - 2,698
     - \-
     - \-
   * - 2026-12-24-make-signoff (every level, one make signoff from a clean checkout at 8a73a48: frozen levels SIGNOFF PASS, ECO levels SIGNOFF OPEN on the listed goals; the same databases and figures as the rebuild)
     - all
     - GDS
     - +99.1 (top)
     - +10.8 (stash)
     - 0
     - +5.1 at FF (stash)
     - 0
     - 0
     - \-
     - 54.17% slice, 49.84% stash
   * - 2026-12-24-rebuild (top with the ECO stash, sign-off at aeef938, SIGNOFF OPEN: levels open on the ECO stash's OPEN)
     - mpt_top (ECO)
     - GDS
     - +99.1
     - \-
     - 0
     - +10.4 at FF
     - 0
     - 0
     - 661.3
     - 51.92%
   * - 2026-12-24-rebuild (ECO on the rebuilt stash, sign-off at ae2c085, SIGNOFF OPEN: goals)
     - mpt_stash (ECO)
     - GDS
     - \-
     - +11.3
     - 0
     - +25.8, +1.7 at FF
     - 0
     - 0
     - 7,024.4
     - 51.21% (51.66% with taps)
   * - 2026-12-24-rebuild (top, sign-off after the rebuild at 8195de4, SIGNOFF PASS)
     - mpt_top
     - GDS
     - +99.1
     - +214.3 (flow report)
     - 0
     - +31.4, +10.4 at FF
     - 0
     - 0
     - 661.3
     - 51.78%
   * - 2026-12-24-rebuild (stash, sign-off after the rebuild at 8195de4, SIGNOFF PASS)
     - mpt_stash
     - GDS
     - \-
     - +10.8
     - 0
     - +27.3, +5.1 at FF
     - 0
     - 0
     - 6,775.7
     - 49.40% (49.84% with taps)
   * - 2026-12-24-rebuild (slice, sign-off after the rebuild at 8195de4, SIGNOFF PASS)
     - mpt_slice
     - GDS
     - +28.5
     - \-
     - 0
     - +6.3 at FF
     - 0
     - 0
     - 1,557.7
     - 54.17%
   * - 2026-12-23-eco-patch (ECO top sign-off at 8af5b5d, SIGNOFF OPEN: levels open on the ECO stash's OPEN)
     - mpt_top (ECO)
     - GDS
     - +105.7
     - \-
     - 0
     - +6.4 at FF
     - 0
     - 0
     - 641.6
     - 51.91%
   * - 2026-12-23-eco-patch (ECO top sign-off at 8a62bbb, SIGNOFF FAIL: levels)
     - mpt_top (ECO)
     - GDS
     - +105.7
     - \-
     - 0
     - +6.4 at FF
     - 0
     - 0
     - 641.6
     - 51.91%
   * - 2026-12-23-clean-signoff (make signoff from an empty build folder, 936e4ad then d6db53e; not finished)
     - all
     - GDS of all three levels; slice and stash SIGNOFF PASS, top FAIL (record: cell area); ECO running
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 2026-12-23-eco-patch (ECO stash sign-off after the drive round, SIGNOFF OPEN: goals cells added and nets rerouted listed)
     - mpt_stash (ECO)
     - GDS
     - \-
     - +28.7
     - 0
     - +28.4, +2.1 at FF
     - 0
     - 0
     - 6,995.0
     - 51.44%
   * - 2026-12-23-eco-patch (ECO stash first sign-off, before the drive round, SIGNOFF FAIL: slew, frozen clock tree, goals)
     - mpt_stash (ECO)
     - GDS
     - \-
     - +28.7
     - 0
     - +28.4, +2.2 at FF
     - 0
     - 0
     - 6,994.5
     - 51.44%
   * - 2026-12-23-eco-patch (ECO on the stash of 3f914e4, new cells by global placement, d38a140)
     - mpt_stash (ECO)
     - detailed routing
     - \-
     - +67.4 (incremental global routing)
     - 0
     - -33.6, -27.2 at FF (incremental global routing)
     - 0 (new global routing)
     - 0
     - \-
     - 50.66%
   * - 2026-12-23-eco-patch (ECO, new cells at mean positions, routing stopped)
     - mpt_stash (ECO)
     - detailed routing, pass 8
     - \-
     - +57.5 (incremental global routing)
     - 0
     - -19.9, -20.4 at FF (incremental global routing)
     - 0 (new global routing)
     - 1,952 (router's count after pass 8)
     - 6,951.2
     - 50.68%
   * - 2026-12-23-eco-layout (ECO, first form of the patch, routing stopped)
     - mpt_stash (ECO)
     - global routing
     - \-
     - +36.0 (incremental global routing)
     - 0
     - -19.2 at FF (incremental global routing)
     - 45,278 (3 iterations)
     - 130,495 (router's count after pass 0)
     - \-
     - 50.66%
   * - 2026-12-23-stash-slew (top, sign-off at 27cb0d3, SIGNOFF PASS)
     - mpt_top
     - GDS
     - +105.7
     - +205.7 (flow report)
     - 0
     - +6.4 at FF
     - 0
     - 0
     - 641.6
     - 51.77%
   * - 2026-12-23-stash-slew (sign-off, 3f914e4, SIGNOFF PASS)
     - mpt_stash
     - GDS
     - \-
     - +9.4
     - 0
     - +27.4, +5.0 at FF
     - 0
     - 0
     - 6,776.0
     - 49.85%
   * - 2026-12-22-stash-round2 (sign-off, 1d5dd58)
     - mpt_stash
     - GDS
     - \-
     - +7.7
     - 0
     - +27.5, +5.0 at FF
     - 0
     - 0
     - 6,768.7
     - 49.79%
   * - 2026-12-22-stash-round2 (sign-off, 032e0d7)
     - mpt_stash
     - GDS
     - \-
     - +8.8
     - 0
     - -4.4 at FF
     - 0
     - 0
     - \-
     - \-
   * - 2026-12-22-stash-round2 (top, trial sign-off on the stash of 2c6815c)
     - mpt_top
     - GDS
     - +112.6
     - +210.8 (flow report)
     - 0
     - +7.0 at FF
     - 0
     - 0
     - 638.3
     - 51.77%
   * - 2026-12-21-slice-synth
     - all
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 2026-12-21-slice-place (first run)
     - mpt_slice
     - detailed placement
     - +121.9
     - +46.7
     - 0
     - -24.3
     - 0.099
     - not routed
     - 1,395.5
     - 52.48%
   * - 2026-12-21-slice-place (last run)
     - mpt_slice
     - detailed placement
     - +39.4
     - +63.2
     - 0
     - -30.8
     - 0.100
     - not routed
     - 1,394.3
     - 52.47%
   * - 2026-12-21-stash-place (16 entries)
     - mpt_stash
     - detailed placement
     - \-
     - -3.1
     - -4.5
     - +13.0
     - 0.099
     - not routed
     - 4,529.0
     - 42.87%
   * - 2026-12-21-stash-place (12 entries)
     - mpt_stash
     - detailed placement
     - \-
     - +39.2
     - 0
     - -8.8
     - 0.100
     - not routed
     - 3,765.5
     - 42.09%
   * - 2026-12-21-top-place (one repair)
     - mpt_top
     - detailed placement
     - -40.5
     - +211.2
     - -101.7
     - -5.2
     - 0.100
     - not routed
     - 627.4
     - 48.07%
   * - 2026-12-21-top-place (two repairs)
     - mpt_top
     - detailed placement
     - +2.2
     - +211.2
     - 0
     - -5.4
     - 0.097
     - not routed
     - 628.0
     - 48.07%
   * - 2026-12-21-slice-route
     - mpt_slice
     - GDS, SIGNOFF PASS
     - +28.5
     - +75.8 (flow report)
     - 0
     - +6.3 at FF
     - 0
     - 0
     - 1,557.7
     - 54.17%
   * - 2026-12-21-stash-route (first run, 0.60 density)
     - mpt_stash
     - detailed routing, stopped
     - \-
     - +8.7
     - 0
     - +9.7 at FF
     - 0
     - 2,053 in pass 2
     - 4,474.2
     - 50.01%
   * - 2026-12-21-stash-route (second run)
     - mpt_stash
     - GDS, SIGNOFF PASS
     - \-
     - +6.0
     - 0
     - +9.3 at FF
     - 0
     - 0
     - 4,641.0
     - 52.72%
   * - 2026-12-21-top-route
     - mpt_top
     - GDS, SIGNOFF FAIL (ir, clocks)
     - +43.5
     - +191.4 (flow report)
     - 0
     - +4.9 at FF
     - 0
     - 0
     - 650.3
     - 48.20%
   * - 2026-12-22-stash-loop (baseline, 24 entries, 139.9 um high)
     - mpt_stash
     - detailed placement
     - \-
     - +16.7
     - 0
     - -7.8
     - 0.0996
     - not routed
     - 6,036.2
     - 43.17%
   * - 2026-12-22-stash-loop (baseline, 24 entries, 191.8 um high)
     - mpt_stash
     - detailed placement
     - \-
     - -8.1
     - -11.7
     - -9.0
     - 0.0996
     - not routed
     - 6,036.7
     - 42.99%
   * - 2026-12-22-stash-loop (late allow, 24 entries)
     - mpt_stash
     - detailed placement
     - \-
     - +13.5
     - 0
     - -8.6
     - 0.0991
     - not routed
     - 6,001.9
     - 42.49%
   * - 2026-12-22-stash-outline (growth 1.18)
     - mpt_stash
     - global routing
     - \-
     - +4.5
     - 0
     - +14.6
     - 0
     - not routed
     - 6,662.9
     - 48.00%
   * - 2026-12-22-stash-outline (growth 1.15)
     - mpt_stash
     - global routing
     - \-
     - -78.7
     - -173.4
     - +14.7
     - 0
     - not routed
     - 6,682.1
     - 49.30%
   * - 2026-12-22-stash-outline (growth 1.15, status budget)
     - mpt_stash
     - global routing
     - \-
     - +1.3
     - 0
     - +6.4
     - 0
     - not routed
     - 6,685.3
     - 49.32%
   * - 2026-12-22-top-route
     - mpt_top
     - GDS; sign-off of power, ir, clocks and slack, each failing only its open row
     - +107.6
     - +216.4 (flow report)
     - 0
     - +6.3 at FF
     - 0
     - 0
     - 649.4
     - 48.04%
   * - 2026-12-22-top-stash24 (24-entry stash, abstract)
     - mpt_top
     - global routing
     - +60.0
     - +188.8
     - 0
     - +15.1 at FF, with 10 ps asked at the partition pins
     - 0
     - not routed
     - \-
     - 51.62% (placement)
   * - 2026-12-22-stash-outline (routed, sign-off)
     - mpt_stash
     - GDS
     - \-
     - -104.2
     - -7,346
     - +1.0 at FF
     - 0
     - 0
     - 6,693.5
     - 49.39%
   * - 2026-12-22-top-final (sign-off)
     - mpt_top
     - GDS
     - +99.3
     - +211.3 (flow report)
     - 0
     - -1.0 at FF
     - 0
     - 0
     - 643.1
     - 51.79%
   * - 2026-12-22-stash-loop-routed (views, 5d9d535)
     - mpt_stash
     - global routing
     - \-
     - -36.0 (scan_out[0]; loop +198.6 at placement)
     - -36.0
     - +13.8, +14.2 at FF
     - not kept
     - not routed
     - 6,685.8
     - 49.03%
   * - 2026-12-22-stash-loop-routed (candidates registered, 86f6aff)
     - mpt_stash
     - global routing
     - \-
     - -62.3 (scan_out[0]; loop +218.8)
     - -62.3
     - +23.0, +0.6 at FF
     - 0
     - not routed
     - 6,682.0
     - 48.71%
   * - 2026-12-22-stash-loop-routed (candidates registered, 86f6aff, routed)
     - mpt_stash
     - GDS after the ECO, not signed off
     - \-
     - -81.1 (scan_out[0]; loop +74.0, +106.4 before the ECO)
     - -81.1
     - +22.9, +2.7 at FF
     - 0
     - 0
     - 6,692.6
     - 48.79%
   * - 2026-12-22-stash-signoff-24 (slice rebuilt, sign-off)
     - mpt_slice
     - GDS
     - +28.5
     - \-
     - 0
     - +6.3 at FF
     - 0
     - 0
     - \-
     - 54.17%
   * - 2026-12-22-stash-signoff-24 (sign-off, 642634e)
     - mpt_stash
     - GDS
     - \-
     - -44.8 (scan_in[0] only; loop met)
     - -75.1
     - +4.7, -11.2 at FF
     - 0
     - 0
     - 6,700.4
     - 49.29%
   * - 2026-12-22-stash-signoff-24 (top, flow report, 642634e)
     - mpt_top
     - GDS
     - +105.5
     - +214.5
     - 0
     - +32.3, +8.5 at FF
     - 0
     - 0
     - 646.5
     - 51.77%
