# Meldorf-MPT

Meldorf-MPT is a multiport flow-state table of 4,096 entries of 120 bits, each stored with
8 SEC-DED check bits. It serves two read ports and two write ports in every 600 MHz slot.
The table is spread by a seeded hash over 16 single-port SRAMs (fakeram_256x128) that run at
1.2 GHz, so that every bank gives two accesses per slot. Reads always win their bank, and a
write that finds its bank busy parks in a 24-entry stash that every read searches and that
drains into idle accesses. A read returns its data 9 slots after it is presented. The block
is built in ASAP7 as a top (mpt_top), a stash partition (mpt_stash) and four bank slices
(mpt_slice).

![slice after routing](doc/images/mpt_slice_final.png)

The pictures in doc/images are drawn by `make pictures` (scripts/layout_picture.tcl) from each
level's database: `*_final.png` after routing and fill, `*_place.png` after placement.

## Status

| Level | Stage reached | Sign-off | Run |
|---|---|---|---|
| mpt_slice | GDS | SIGNOFF PASS, 27 checks | build/signoff/mpt_slice at ccc55c3 |
| mpt_stash | GDS | SIGNOFF PASS, 26 checks | build/signoff/mpt_stash at ccc55c3 |
| mpt_top | GDS | SIGNOFF FAIL, 27 checks pass, ir and clocks fail | build/signoff/mpt_top at 38e49d3 |

Only SIGNOFF PASS is signed off: both partitions are, the top is not. The top's static IR
drop is 6.14% against its 1.7% share, and its clock divider, a port register, is clocked
198 ps ahead of the clk_bank mean at SS, which fails the port skew item. Both are listed in
signoff/pending with the rest of what is not met, among them the stash's utilization and one
flat-timing hold miss of 2.0 ps. The RTL is frozen (see RTL freeze below).

## Targets and results

Figures are from the runs named. Slack is from sign-off at the slow corner (setup) and the
fast corner (hold), with extracted parasitics, OCV derates and the locked uncertainties.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_bank period | 833 ps | slice setup slack +28.5 ps; top +43.5 ps | signoff runs at ccc55c3 and 38e49d3 |
| clk_slot period | 1,667 ps | stash setup slack +6.0 ps; top +191.4 ps (flow report) | signoff runs at ccc55c3 and 38e49d3 |
| hold | met at every corner | slice +6.3 ps, stash +9.3 ps, top +4.9 ps at FF; flat -2.0 ps on one scan input path at FF | signoff runs, make flat-timing |
| read latency | at most 10 slots, the same for every read | 9 slots on every served read (bench_read_latency_slots) | signoff bench, test=workload |
| throughput | two reads and two writes per slot, uniform indices | 4.0 accesses per slot over 2,000 slots | signoff bench, test=workload |
| SLVT share | at most 35% of cells | slice 18.10%, stash 9.99%, top 3.99% | `make measure` |
| utilization | slice 54%, stash 50% (within 1 point) on the final database | slice 54.17%, stash 52.72% (missed, listed in signoff/pending) | `make measure` |
| channels between partitions | at most 12 um | 11.844 and 11.952 um between columns, 11.688 um between stacked slices | `make measure` |
| routing layers | partitions M1 to M6, top to M7 | no signal wire above M6 in either partition; none above M7 at the top | `make measure` |
| static IR drop | 0.8% per partition, 1.7% top, 2.5% total | slice 0.54%, stash 0.17% (fed at their M6 pins); top 6.14% (VDD) and 5.86% (VSS) at its bump sites, missed | signoff ir |
| coverage | 90% of lines and branches | 100% and 100% at every level | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30 and 19 of 20, stash 28 of 30 and 16 of 20, top 28 of 30 and 19 of 20 (survivors in runs/2026-12-21-mutants) | signoff mutants |
| clock balance at partition pins | within 30 ps (design review R12) | 20.3 ps at SS and 20.1 ps at FF (top's clock report); flat timing 20.4 and 20.2 ps | flow/mpt_top clock report |

## Tests

The test command is `make test`, which `.ci/run` calls after installing what it needs. It runs:

- `signoff lock` and, at every level, `signoff run --only lock,design,bench,mutants`;
- `make xcheck`, a four-state Icarus simulation that fails on an unknown control output after reset;
- the stash partition through global placement (`make gpl-stash`), which stops on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run --early` on every level, on the stash's placed database and the other levels'
  synthesized netlists;
- `make check-floorplan`, which holds the placed stash and the flow's settings to the floorplan and
  scan targets.

Other targets:

| Target | What it does |
|---|---|
| `make views-slice`, `make views-stash` | a partition from synthesis to GDS and its timing views, one stage at a time |
| `make final-top` | the top from synthesis to GDS on the partitions' views |
| `make signoff` | `signoff run` on every level, each into build/signoff/LEVEL |
| `make measure` | utilization, SLVT share, pin sides and layers, routing layers, channels, latency and throughput |
| `make scan-shift` | a pattern through every scan chain of every level, in Icarus |
| `make flat-timing` | the top linked flat with its partitions, at SS and FF, with each level's parasitics |
| `make sim` | all bench runs in Verilator |
| `make model` | the Murphi models of the stash's ordering rules (needs rumur, runs outside CI) |
| `make pictures` | the layout pictures |

A stage runs again only when the content of one of its inputs changes. The partitions must be
built before the top, and two makes must never run on one level at once.

## Tools

The project needs the tools installed on this machine: the `signoff` command, which is the
project's sign-off (only SIGNOFF PASS is signed off), OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with its slang frontend, OpenSTA, Verilator,
Icarus Verilog, KLayout, and rumur for `make model`.

## RTL freeze

The RTL is frozen. Every level has been synthesized at full size, routed to GDS on its
outline and run through sign-off, and the last RTL changes each came from a report or a failing
check (the specification's RTL freeze section lists them with their reasons). A later RTL
change needs a reason from a report, a review or a failing test, and is entered in the design
review table; a change asked for after the freeze is made as an ECO on the frozen databases.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the self-checking testbench, the four-state reset bench and the project's SRAM model |
| model/ | the reference model and the Murphi models |
| tests/cases/ | directed cases replayed by the bench |
| constraints/ | SDC per level and mode |
| flow/ | synthesis settings and the project's own OpenROAD stages |
| scripts/ | the CI steps and the project's own checks |
| signoff/ | sign-off configurations, the locked limits and the open items |
| doc/ | specification, interface, power, design review and model documents |
| runs/ | the run table, sign-off figures and the records of runs that decided something |
