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

The routed top (drawn by `make picture-top` from build/mpt_top/final.odb of the make signoff
at 8a73a48): four slices (green) in two columns, the stash (magenta) between them, 12 um
channels with the partitions' M4 to M6 wiring, and the port strip of 570 pins and 5,082 cells
along the north edge. The supply grid is not drawn.

## Targets and results

Figures of the frozen levels are from one `make signoff` in a clean checkout at commit 8a73a48
(runs/2026-12-24-make-signoff), unless the row names another run. Setup is at SS and hold at
FF, both from sign-off with extracted parasitics and 5% OCV.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Size | about 112,000 placed cells planned, nothing added to reach it | placed 75,736 standard cells (4 x 8,741 slice, 38,524 stash, 2,248 top), routed 95,090 (4 x 10,938, 46,256, 5,082), 112,474 with well taps; STASH_DEPTH 24, the largest allowed | flow place reports and sign-off placed_cells |
| SRAM macros | 16 | 16 (four per slice) | slice sign-off, macros |
| Bank clock | 1.2 GHz | setup slice +28.5 ps, top +99.1 ps | sign-off |
| Slot clock | 600 MHz | setup stash +10.8 ps, top +211.7 ps | sign-off |
| Hold | every corner | slice +6.3 ps, stash +5.1 ps, top +10.4 ps; flat +5.1 ps | sign-off, make flat-timing |
| Read latency | at most 10 slots, equal for all reads | 9 slots on every read | sign-off bench |
| Throughput | 2 reads and 2 writes per slot | 4.0 accesses per slot | sign-off bench, workload |
| Top ports | read index 1,085 ps in, data 1,085 ps out; write 750 ps | read in +211.7 ps, out +300.9 ps; write in +440.9 ps, ready +511.1 ps | top sign-off |
| Partition port budgets | slice in 400 ps, out 1,366 ps; stash north in 500 ps, out 1,366 ps | slice in +262.1 ps, out +66.9 ps; stash north in +10.8 ps, out +23.4 ps; flat across the boundaries at least +293.1 ps | partition sign-offs, make flat-timing |
| Outlines | top 3:1, stash 1:2.5, die-area goals | top 643.2 x 214.4 um, 137,899.5 um2 (3.00:1); stash 76.9 x 191.8 um, 14,747.4 um2 (1:2.49); slice 13,745.5 um2; each inside its goal | sign-off placement; the stash's and top's die-area goals by sign-off --only placement,goals on the same databases after the lock copy (ee9bd2c) |
| Channels | at most 12 um | 11.688 to 11.952 um | make measure |
| Utilization | slice 54%, stash 50%, within 1 point | 54.17%, 49.84% | sign-off, make measure |
| SLVT share | at most 35% of cells | slice 18.10%, stash 11.75%, top 5.19% | make measure |
| Static IR drop | 0.8% per partition, 1.7% top, 2.5% total | slice 0.54%, stash 0.32%, top 0.94%; 1.49% summed through a slice | sign-off ir |
| Clock balance at partition pins | within 30 ps | 22.4 ps at SS, 20.5 ps at FF | top flow report |
| Coverage, mutants | 90% lines and branches; sign-off mutant bars | 100% and 100% everywhere; mutants slice 100%, stash 93.3%, top 96.7% | sign-off |
| ECO | cells added at most 2,300, removed 300, nets rerouted 4,000, utilization 52% | added 2,748 and rerouted 41,683 (both missed), removed 124, utilization 51.66%; setup +11.3 ps, hold +1.7 ps | ECO sign-off |

## Status

| Level | Stage | Verdict | Run | Commit |
|---|---|---|---|---|
| mpt_slice | GDS and views | SIGNOFF PASS, 29 checks | 2026-12-24-make-signoff | 8a73a48 |
| mpt_stash | GDS and views | SIGNOFF PASS, 27 checks | 2026-12-24-make-signoff | 8a73a48 |
| mpt_top | GDS | SIGNOFF PASS, 30 checks | 2026-12-24-make-signoff | 8a73a48 |
| mpt_stash with the ECO | GDS and views | SIGNOFF OPEN, 27 checks pass, goals open | 2026-12-24-make-signoff | 8a73a48 |
| mpt_top with the ECO | GDS over the ECO stash | SIGNOFF OPEN, 29 checks pass, levels open on the ECO stash | 2026-12-24-make-signoff | 8a73a48 |

Open items (the first two also in signoff/pending, with their figures):

- The ECO is not signed off. It misses two of its own targets: 2,748 cells added against
  2,300, and 41,683 nets rerouted against 4,000, because its routing stage routes every net
  again. Its hold margin at FF is +1.7 ps. Of three ways of routing the patch, only this one
  finished: routing beside the kept wires stopped on DRT-1231, and held routing, which keeps
  every other signed-off wire, did not finish (runs/2026-12-24-eco-held). The patch changes at
  least 3,943 nets before any repair, so the nets-rerouted target cannot be met as placed.
- make sim-lanes fails: each slice's lane data clock gates open for any drain candidate in
  their slice. This costs clock power only, and the RTL is frozen.
- The flow's repair stages after routing read the constraints before the parasitics, so the
  port budgets take their reference register on unloaded wires. Changing that order changes
  every database, and is left for the next release.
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
| `make signoff` | every level from synthesis to GDS, the ECO included, each signed off into build/signoff |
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
