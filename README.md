# Meldorf-MPT

Meldorf-MPT is a multiport flow-state table of 4,096 entries of 120 bits, each stored with
8 SEC-DED check bits. It serves two read ports and two write ports in every 600 MHz slot.
The table is spread by a seeded hash over 16 single-port SRAMs (fakeram_256x128) that run at
1.2 GHz, so that every bank gives two accesses per slot. Reads always win their bank, and a
write that finds its bank busy parks in a 12-entry stash that every read searches and that
drains into idle accesses. A read returns its data 9 slots after it is presented. The block
is built in ASAP7 as a top (mpt_top), a stash partition (mpt_stash) and four bank slices
(mpt_slice).

![slice after placement](doc/images/mpt_slice_place.png)

The pictures in doc/images are drawn by `make pictures` (scripts/layout_picture.tcl) from each
level's latest database; these are after detailed placement.

The design is **not signed off**. Every level has been taken through detailed placement on
its designed floorplan at the required clocks. Clock tree, routing, GDS and the sign-off runs
of the layout are not done yet.

## Targets and results

Figures are from the runs named, at the commit that added this table unless stated. Slack
before the clock tree is at SS with ideal clocks, OCV derates and the locked uncertainties.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_bank period | 833 ps | slice WNS +39.4 ps, top +2.2 ps after placement | runs/2026-12-21-slice-place, runs/2026-12-21-top-place |
| clk_slot period | 1,667 ps | stash WNS +39.2 ps, slice +63.2 ps, top +211.2 ps after placement | runs/2026-12-21-stash-place |
| read latency | at most 10 slots, the same for every read | 9 slots, checked on every read of every bench run | `make sim` |
| throughput | two reads and two writes per slot, uniform indices | 4.0 accesses per slot over 2,000 slots | `make sim`, test=workload |
| SLVT share | at most 35% of cells | slice 22.1%, stash 14.2%, top 7.4% after placement | placement reports |
| utilization | slice 54%, stash 50% on the final database | slice 52.47%, stash 42.09% after placement (estimate: not routed) | placement reports |
| channels between partitions | at most 12 um | 11.95 um between columns, 11.69 um between stacked slices | runs/2026-12-21-top-place |
| routing layers | partitions M1 to M6, top to M7 | not routed yet | |
| static IR drop | 0.8% per partition, 1.7% top, 2.5% total | not analysed yet | |
| hold at FF | closed | not analysed yet | |
| coverage | 90% of lines and branches | 100% and 100% | signoff --only coverage (mpt_top) |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | signoff --only mutants (mpt_top) |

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

Other targets: `make scan-shift` (a pattern through every scan chain of every level, in Icarus),
`make flat-timing` (the top linked flat with its partitions, at SS and FF), `make sim` (all bench runs in Verilator), `make model` (the Murphi models of the stash's
ordering rules; needs the apt package rumur and runs outside CI), `make place` (every level through
detailed placement), `make function` (coverage and mutants at every level).

## Tools

The project needs the tools installed on this machine: the `signoff` command, which is the
project's sign-off (only SIGNOFF PASS is signed off), OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with its slang frontend, Verilator, Icarus Verilog,
KLayout, and rumur for `make model`.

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
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, design review and model documents |
| runs/ | the run table and the records of runs that decided something |
