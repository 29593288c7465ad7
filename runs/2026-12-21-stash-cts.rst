Stash clock tree
================

The stash's tree was built from build/mpt_stash/5_place.odb (23,943 cells) by flow/cts.tcl,
as for the slice, with LVT BUFx4, BUFx8 and BUFx12 clock buffers and clock wires estimated on
M5. The stash has clk_slot alone and no SRAM, so neither the SRAM step nor the balance of two
clocks applies. The tree serves 430 registers straight from the root net and 34 clock gates,
each with 120 to 152 registers: two for the write requests, eight for the slice lanes, twelve
for the entries, ten for the stages of the forwarding delay lines and two for the merge.

Sign-off's electrical check asks for a buffer at every port that switches, so the stage
starts with buffer_ports: 1,329 input and 1,538 output BUFx2, about 250 um2 or 2.8 points of
utilization.

Hold repair inserted 3,864 buffers for 3,259 endpoints. Nine in ten of them sit in front of a
scan input (3,396 of the pins behind a hold buffer are SI), because each scan flop takes the
previous flop's output without logic, and the chain, stitched by location after global
placement, runs between leaves of the tree that differ by up to 22 ps at FF. Figures from
build/mpt_stash/reports/cts_tree.txt and reports/cts.txt, on placement parasitics:

==============================  ================  ================
Figure                          tree, no repair   after repair
==============================  ================  ================
setup WNS / TNS (SS)            -13.7 / -71.4 ps  +19.0 ps / 0
setup WNS (FF)                  +109.7 ps         +113.7 ps
hold WNS / TNS (SS)             -25.4 / -2,115    +19.6 ps / 0
hold WNS / TNS (FF)             -22.5 / -5,187    +7.8 ps / 0
insertion, mean (SS / FF)       277.0 / 157.2 ps  277.6 / 157.4 ps
register skew (SS / FF)         30.7 / 21.4 ps    31.4 / 21.8 ps
cells                           28,038            31,905
utilization                     46.60%            49.75%
==============================  ================  ================

Insertion is the mean clock arrival at the registers from the clk_slot port, without the
200 ps of source latency that the stash's SDC assumes. The worst setup paths before repair
were the lane and injection registers of u_bus2 and u_bus3 towards their slice pins.

The hold margin of 10 ps is the main cost in area: with it almost every chain link between
two leaves needs a buffer. Ordering each chain by clock leaf would save most of them. It is
a change to the scan stitching, which has not been tried.
