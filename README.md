# Meldorf-MPT

Meldorf-MPT is a multiport flow-state table of 4,096 entries of 120 bits, each stored with 8
SEC-DED check bits. It serves two reads and two writes in every 600 MHz slot from 16
single-port SRAMs (fakeram_256x128) clocked at 1.2 GHz, so that each bank gives two accesses
per slot. Reads always win their bank. A write that finds its bank busy waits in a 24-entry
stash, which every read searches, and drains into idle accesses. Read data returns 9 slots
after the request. The block is built in ASAP7 as a top (mpt_top) with a stash partition
(mpt_stash) and four bank slices (mpt_slice). A late change, same-slot forwarding, is taken as
an ECO on the signed-off stash.

![mpt_top after routing](doc/images/mpt_top_overview.png)

The routed top (drawn by `make picture-top` from build/mpt_top/final.odb of the top rebuilt
from its ECO stage at cfcc76c, runs/2026-12-25-make-signoff): four slices (green) in two columns, the stash
(magenta) between them, 12 um channels with the partitions' M4 to M6 wiring, and the port
strip of 570 pins and 4,803 cells along the north edge. The supply grid is not drawn.
doc/images holds each level's final layout (LEVEL_final.png) from the same databases.

## Targets and results

Figures are from the sign-offs and checks of make signoff at 7a74283
(runs/2026-12-25-make-signoff), unless the row names another run. Setup is at SS and hold at
FF, both from sign-off with extracted parasitics and 5% OCV; the SRAM's setup and hold are
derated to 55 ps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Size | about 112,000 placed cells planned, nothing added to reach it | placed 75,556 standard cells (4 x 8,741 slice, 38,306 stash, 2,286 top), routed 93,356 (4 x 10,942, 44,785, 4,803), 110,740 with well taps; STASH_DEPTH 24, the largest allowed | flow place reports and sign-off placed_cells |
| SRAM macros | 16 | 16 (four per slice) | slice sign-off, macros |
| Bank clock | 1.2 GHz | setup slice +32.6 ps, top +68.8 ps | sign-off |
| Slot clock | 600 MHz | setup stash +18.7 ps, top +211.6 ps (flow report) | sign-off, top flow report |
| Hold | every corner | slice +5.9 ps, stash +5.5 ps, top +8.5 ps; flat timing passes at SS and FF, least hold +3.2 ps (inside u_slice2) | sign-off, make flat-timing |
| Read latency | at most 10 slots, equal for all reads | 9 slots on every read | sign-off bench |
| Throughput | 2 reads and 2 writes per slot | 4.0 accesses per slot | sign-off bench, workload |
| Top ports | read index 1,085 ps in, data 1,085 ps out; write 750 ps | worst input setup +68.8 ps (scan_in[4] to u_slice0), worst output setup +250.3 ps, output hold +47.4 ps at FF | top sign-off |
| Partition port budgets | slice in 400 ps, out 1,366 ps; stash north in 500 ps, out 1,366 ps | slice out +43.4 ps; stash north in +18.7 ps (cfg_bank_reset, its worst setup path), out +50.2 ps; flat timing passes at SS and FF | partition sign-offs, make flat-timing |
| Outlines | top 3:1, stash 1:2.5, die-area goals | top 643.2 x 214.4 um, 137,899.5 um2 (3.00:1); stash 76.5 x 191.8 um, 14,664.6 um2 (1:2.51); slice 13,745.5 um2; each inside its goal | sign-off placement and goals |
| Channels | at most 12 um | 11.688 to 11.952 um | make measure |
| Utilization | slice 54%, stash 50%, within 1 point | 54.17%, 49.29% | sign-off, make measure |
| SLVT share | at most 35% of cells | slice 18.10%, stash 11.25%, top 3.66% | make measure |
| Static IR drop | 0.8% per partition, 1.7% top, 2.5% total | slice 0.54%, stash 0.29%, top 0.95%; top and slice together 1.49% | sign-off ir |
| Clock balance at partition pins | within 30 ps | 24.6 ps at SS, 16.5 ps at FF | top flow report (final_clocks_*.txt) |
| Coverage, mutants | 90% lines and branches; sign-off mutant bars | 100% and 100% everywhere; mutants slice 100% and 95%, stash 93.3% and 85%, top 96.7% and 95% | sign-off |
| ECO | cells added at most 2,300, removed 300, nets rerouted 4,000, utilization 52% | added 2,628 and rerouted 40,007 (both missed, listed), removed 36, utilization 51.13%; setup +14.8 ps, hold +2.1 ps, worst data slew 315.4 ps; flat timing with the ECO passes (hold +2.1 ps inside the stash) | ECO sign-off, make eco-flat-timing |

## Status

| Level | Stage | Verdict | Run | Commit |
|---|---|---|---|---|
| mpt_slice | GDS and views | SIGNOFF PASS, 29 checks | 2026-12-25-make-signoff | 7a74283 |
| mpt_stash | GDS and views | SIGNOFF PASS, 28 checks | 2026-12-25-make-signoff | 7a74283 |
| mpt_top | GDS | SIGNOFF PASS, 30 checks | 2026-12-25-make-signoff | 7a74283 |
| mpt_slice, from the ECO's copy | GDS and views | SIGNOFF PASS, 28 checks | 2026-12-25-make-signoff | 7a74283 |
| mpt_stash with the ECO | GDS and views | SIGNOFF OPEN, 27 checks pass, goals open (two listed targets) | 2026-12-25-make-signoff | 7a74283 |
| mpt_top with the ECO | GDS with the ECO stash | SIGNOFF OPEN (29 passed; open: levels; not applicable: lock, antenna, rebuilt, faults) | 2026-12-25-make-signoff | 7a74283 |

make signoff at 7a74283, run from an empty build/, rebuilt every level and ended with exit
status 0: every build ended, every sign-off ran with the verdict in the table, every project
check passed, and every sign-off's record check found the recorded figures
(runs/2026-12-25-make-signoff). The frozen design is signed off at every level, and make
xcheck, measure, scan-shift and flat-timing pass on it. The ECO stash gives SIGNOFF OPEN on two
listed targets, the ECO top SIGNOFF OPEN on its levels check alone (the ECO stash's verdict),
and eco-sim (12 of 12), eco-measure and eco-flat-timing pass. The late change is therefore not
signed off; its two missed targets are listed below and in signoff/pending. make handoff at
7a74283 wrote the views of all five levels from the same databases, every SDC read back equal.

Open items (the ECO's also in signoff/pending, with their figures):

- The ECO is not signed off. The ECO stash gives SIGNOFF OPEN on two of its own targets,
  cells added (2,628 of 2,300) and nets rerouted (40,007 of 4,000), because its routing stage
  and its repair route every net again; the patch changes at least 3,943 nets before any
  repair, so the nets-rerouted target cannot be met as placed. Routing beside the kept wires
  (ECO_ROUTE=keep, runs/2026-12-23-eco-patch, from 1b17f3e) and held routing (ECO_ROUTE=held,
  runs/2026-12-24-eco-held, 216b475) stay in flow/mpt_stash_eco, outside make's default and
  CI.
- make sim-lanes fails: each slice's lane data clock gates open for any drain candidate in
  their slice. This costs clock power only, and the RTL is frozen.
- The flow's repair stages after routing read the constraints before the parasitics, so the
  port budgets take their reference register on unloaded wires. Changing that order changes
  every database, and is left for the next release.
- make sim SIM_DEPTH=12 sets the bench's depth only, not the stash's, so the depth of 12 is
  not simulated.
- Repeatability was shown on this machine at the pinned thread counts only.

The history of the builds, rebuilds and ECO attempts is in runs/, with the run table in
runs/index.rst.

## Use

`make test` is the test command, which `.ci/run` calls after installing what it needs. It runs
the lock comparison and the sign-off's design, bench, mutant and coverage checks at every
level, a four-state reset simulation (make xcheck), the stash through global placement, the
early sign-off of every level and the floorplan check.

| Target | Result |
|---|---|
| `make signoff` | every level from synthesis to GDS, the ECO included, each signed off into build/signoff, then make xcheck, measure, scan-shift, flat-timing, eco-sim, eco-measure and eco-flat-timing on those databases; `SIGNOFF_RECORD=1` renews runs/signoff.csv |
| `make views-slice`, `make views-stash`, `make final-top` | one level built, stage by stage |
| `make eco-stash`, `make eco-top`, `make eco-signoff` | the ECO on the signed-off stash, the top with it, and their sign-off |
| `make measure`, `make scan-shift`, `make flat-timing`, `make xcheck` | the project's own checks of what sign-off does not measure |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level into build/handoff |
| `make sim`, `make formal`, `make model` | bench runs, equivalence proofs of mutant survivors, Murphi models |

A stage runs again only when the content of one of its inputs changes. The tools are the
`signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform in `$FLOW_HOME`, Yosys with its
slang frontend, OpenSTA, Verilator, Icarus Verilog, SymbiYosys, KLayout, and rumur for
`make model`.
