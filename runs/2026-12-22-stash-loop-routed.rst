Stash loop at 24 entries after routing
======================================

The 24-entry stash of commit 70a645f placed with the loop at +79.9 ps and globally routed
with it at +13.8 ps, but the first timing on extracted parasitics
(build/mpt_stash/reports/eco_before.txt of that build) read WNS -113.1 ps, TNS -14,876.5 ps
and 607 failing endpoints at SS. Every worst path was the loop, from a read's bank register
through the drain choice to a slice's lane register (eco_before.ss.paths)::

    Startpoint: u_request.req_rd0_bank[0]$_DFF_P_
    Endpoint: u_bus2.lane_data1[3]$_DFF_P_
     2   11.6  120.7  114.1  671.6 v u_request.req_rd0_bank[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    50   55.9  117.9   72.9  921.3 v place7019/Y (BUFx5_ASAP7_75t_L)
     7   10.5  160.9   78.8 1195.0 v _54583_/Y (AOI221x1_ASAP7_75t_SL)
     2    1.9   29.2   46.6 1587.5 v _55719_/Y (OR5x1_ASAP7_75t_SL)
    14   39.9   68.4   27.7 1875.6 v place3607/Y (BUFx6f_ASAP7_75t_L)
     2    8.1   88.4   48.3 2064.8 ^ _60287_/Y (OR4x1_ASAP7_75t_SL)
                59.0    6.0 2213.0 ^ u_bus2.lane_data1[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            -113.1   slack (VIOLATED)

Of the 1,655 ps of data path, 250 ps went to buffering req_rd0_bank[0] out to the 24
entries' bank selects and 270 ps to the selects and the candidate base, so the drain
candidates were ready 640 ps into the slot. The age picks took 390 ps, the buffer tree
that carries the pick to the 148-bit drain word select 230 ps, and the select and the
lane multiplexer 340 ps. The launching register's clock was also 44 ps later than the
capturing one's.

Each design below is the stash's own flow on six threads (make groute-stash, then make
route-stash and make eco-stash) on the same outline rule, judged with report_checks on the
database of each stage with the functional SDC: at placement with ideal clocks, at global
routing and on extracted parasitics at SS with the clock tree, OCV derates and 50 ps
uncertainty. "Loop" is the worst path ending at a lane data or mark register of the slice
buses. The 70a645f figures come from that build's own reports and databases (eight threads),
copied to build/main-24 before these runs.


Views registered a slot ahead
-----------------------------

Commit 5d9d535. Every entry registers its view of the next slot's requests: whether each
write has its index, whether one or both reads claim its bank, whether each write is on its
bank and whether both writes are in its slice. The view is formed at the edge that loads the
request registers, from the hashed banks and indices on their way in and from the entry's
index and bank after the edge. A free entry takes the view formed from the write parked in
it, since its own registers hold the write only after that edge. The request stage
registers the requests' own bank conflicts (rd1_b, one or both reads on each write's bank,
both writes on one bank). No request register then fans out to the entries inside the
loop.

At placement the loop kept +198.6 ps. Its head had moved to the entries' valid bits, which
reach every candidate, both hit terms, the free-entry pickers and the view selects::

    Startpoint: u_loop.entry_valid[5]$_SDFF_PP0_
    Endpoint: u_bus1.lane_data1[66]$_DFF_P_
    12   17.5  223.5  147.6  347.6 ^ u_loop.entry_valid[5]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    15   21.0   69.9   66.5  544.3 v place5831/Y (BUFx3_ASAP7_75t_L)
    17   26.7   64.2   61.5  664.5 v place5759/Y (BUFx5_ASAP7_75t_L)
     7    9.5   80.7   81.2  961.6 v _54068_/Y (AO21x1_ASAP7_75t_SL)
    18   25.4   81.7   98.6 1305.6 v place3683/Y (BUFx3_ASAP7_75t_L)
                42.8    0.2 1580.8 ^ u_bus1.lane_data1[66]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             198.6   slack (MET)

A report over the paths' start points gave the write valid registers as the next heads
(+212.5 ps from req_wr1_valid, +266.2 ps from req_wr0_valid), which reach the 24 hit terms.
Global routing closed at WNS -36.0 ps on one endpoint, the scan chain's end
u_delay_rd1.data_out[43] to scan_out[0], and FF hold +14.2 ps. Its database was replaced by
the next design's run before the loop was reported on it, so the loop's figure at global
routing, and the overflow, are not known for this design.


Candidates and coalesce registered
----------------------------------

Commit 86f6aff. Each entry now registers, from its valid bit after the edge and its view,
both write hits, its candidate bit for each of the four outcomes of the two write issues,
and read_one, with_wr0 and with_wr1 for the drain's access B. The coalesce flags, the OR of
each write's hits over the entries, are registered too. The hits include the wr0 cancel,
and every term includes the valid bit after the edge, so drains, parks, the clear and the
reset of that edge are all in it. The four age picks now start from the candidate registers,
and the write valid registers reach only the issue and the outcome select.

At placement the loop kept +328.1 ps, and at global routing +218.8 ps::

    Startpoint: u_request.req_wr0_valid$_SDFF_PN0_
    Endpoint: u_bus3.lane_data1[42]$_DFF_P_
                21.1    0.6  576.0 ^ u_request.req_wr0_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    22   23.7  118.4   64.5  707.8 v place6557/Y (BUFx2_ASAP7_75t_L)
    20   24.1  148.7  108.9  816.7 ^ _51980_/Y (INVx2_ASAP7_75t_SL)
     6   25.0  273.2  125.7 1254.8 ^ _52434_/Y (AO21x1_ASAP7_75t_SL)
    10   27.9   91.9   63.0 1317.7 ^ _52436_/Y (AND2x4_ASAP7_75t_SL)
    15   26.7   80.9   71.1 1518.9 ^ place3887/Y (BUFx5_ASAP7_75t_L)
     1   10.0   56.6  163.9 1907.9 v _56408_/Y (OA21x2_ASAP7_75t_SL)
                57.8    4.6 1912.6 v u_bus3.lane_data1[42]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             218.8   slack (MET)

The data path is 1,337 ps, against 1,655 ps before. The write valid now selects among the
four outcomes, and the pick's buffer tree and the drain word select are the rest.

The stage's worst endpoint was again the scan chain's end, u_delay_rd0.g_stage[2].word[54] to
scan_out[0], at -62.3 ps. The chain order follows the clock tree and ends wherever its walk
ends, here on a forwarding delay-line flop behind its clock gate, whose clock arrives 140 ps
after the reference register's, far from the pin. That path is not the loop, and the flow
has no rule that keeps the chain's end near its pin.

Detailed routing ended with no violation, 625,921 um of wire and 676,081 vias. On its
extracted parasitics (reports/eco_before.txt) the stash read WNS -81.7 ps at SS on that
same endpoint alone, TNS -81.7 ps, and FF hold +7.1 ps. The loop kept +106.4 ps, the
worst path between registers::

    Startpoint: u_request.req_wr0_valid$_SDFF_PN0_
    Endpoint: u_bus3.lane_data0[42]$_DFF_P_
                20.1    0.3  575.5 ^ u_request.req_wr0_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    22   25.2  167.6   76.9  719.0 ^ place6557/Y (BUFx2_ASAP7_75t_L)
    20   24.5  135.6  102.1  821.1 v _51980_/Y (INVx2_ASAP7_75t_SL)
     6   29.2  239.6  118.9 1275.0 v _52434_/Y (AO21x1_ASAP7_75t_SL)
    10   33.3   80.7   84.8 1359.7 v _52436_/Y (AND2x4_ASAP7_75t_SL)
    11   20.5  104.7  156.6 1516.3 v place3888/Y (BUFx2_ASAP7_75t_L)
     4   35.3  236.2   85.1 1841.3 ^ place3580/Y (BUFx2_ASAP7_75t_L)
     1   13.1   86.9  166.3 2007.6 ^ _59097_/Y (OA21x2_ASAP7_75t_SL)
                14.6    0.6 2207.3 ^ u_bus3.lane_data0[42]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             106.4   slack (MET)

Global routing had read this path 112 ps better, about the gap that the earlier loop showed
(+13.8 to -113.1 ps). Its data path is 1,442 ps, and the launching clock is 34 ps later than
the capturing one. The narrowest margins of other groups on the same parasitics were +46.0 ps
from cfg_bank_reset to the clock gate enable of entry 0 and +103.7 ps from cfg_bank_reset to
an entry's data.

The ECO stage (make eco-stash) then put 112 buffers on the 92 nets whose slew exceeded the
limit after detailed routing and resized 7 cells, 119 in all. It could not repair scan_out[0]
and rerouted 212 nets without a violation. After the ECO, fill and the final extraction
(make final-stash, reports/final.txt) the stash read WNS -81.1 ps on scan_out[0] alone, TNS
-81.1 ps, FF hold +2.7 ps and 48.79% utilization, and the loop +74.0 ps, now through another
entry's pick, whose AND3x1 drives a 27 fF net with 301 ps of slew::

    Startpoint: u_request.req_wr0_valid$_SDFF_PN0_
    Endpoint: u_bus3.lane_data1[38]$_DFF_P_
     2   26.7  300.8  137.4 1304.2 ^ _53568_/Y (AND3x1_ASAP7_75t_SL)
     2   16.8  119.2  139.1 1443.2 ^ wire12023/Y (BUFx2_ASAP7_75t_L)
    11   30.1  194.5  123.7 1668.1 ^ place4621/Y (BUFx2_ASAP7_75t_L)
     1   12.8   66.2  137.3 2056.7 v _56490_/Y (OA21x2_ASAP7_75t_SL)
                              74.0   slack (MET)

The ECO keeps every placed cell locked and only buffers, so the slow pick gate stayed as it
was placed.

Figures
-------

===================================  ==============  ==============  ==============
Figure                               70a645f         5d9d535         86f6aff
===================================  ==============  ==============  ==============
scan netlist cell area               5,866 um2       5,906 um2       5,938 um2
core width (189.0 um high)           71.712 um       72.144 um       72.576 um
placement, loop                      +79.9 ps        +198.6 ps       +328.1 ps
placement, clk_slot WNS              +12.6 ps        +47.6 ps        +46.6 ps
placement, cells                     39,212          38,624          38,559
global routing, loop                 +13.8 ps        not reported    +218.8 ps
global routing, clk_slot WNS         +1.3 ps         -36.0 ps        -62.3 ps
global routing, TNS                  0               -36.0 ps        -62.3 ps
global routing, hold at FF           +6.4 ps         +14.2 ps        +0.6 ps
global routing, cells                45,788          45,375          45,186
global routing, utilization          49.32%          49.03%          48.71%
global routing, overflow             0               not kept        0
extracted, loop                      -113.1 ps       not routed      +106.4 ps
extracted, clk_slot WNS              -113.1 ps       not routed      -81.7 ps
extracted, TNS                       -14,876.5 ps    not routed      -81.7 ps
extracted, failing endpoints         607             not routed      1 (scan_out[0])
extracted, hold at FF                +1.1 ps         not routed      +7.1 ps
after the ECO, loop                  not read here   not routed      +74.0 ps
after the ECO, clk_slot WNS          not read here   not routed      -81.1 ps
after the ECO, hold at FF            not read here   not routed      +2.7 ps
after the ECO, utilization           not read here   not routed      48.79%
===================================  ==============  ==============  ==============


Checks
------

``make sim`` passed all 12 runs and ``make xcheck`` passed (1,774 slot edges) on both
designs. ``signoff run signoff/mpt_stash.toml -j 4 --only lock,design,bench,mutants,coverage``
gave SIGNOFF PARTIAL with all five checks passing on both. Coverage was 100% of lines and branches on
both. The mutants caught 26 of 30 and 18 of 20 in control on 5d9d535 (build/so-stash-fn),
and 26 of 30 and 17 of 20 on 86f6aff (build/so-stash-fn2), at the bars of 26 and 14. The
survivors of 86f6aff:

=====  ==============================================================  ====================
No.    Mutant                                                          Seen before
=====  ==============================================================  ====================
5      acc_rd0_en of bus 0 loses its reset                             yes, caught by make
                                                                       sim's bus checks
10     the test pin of the port 0 write data clock gate stuck at 1     no
28     bit 3 of entry 8's mark set on a port 1 update                  yes
29     entry 8's candidate for the outcome "wr1 only" drops every      no
       entry whose bank has a read
94     drain candidate of bus 1 stuck at 1                             yes
102    bus 0 walks during a bank reset                                 yes, caught by make
                                                                       sim's bus checks
108    acc_rd1_b of bus 3 never loads                                  yes
=====  ==============================================================  ====================

Survivor 29 is not equivalent. Beside the 70a645f copy it changes port_free and the slice
buses in test=collide, test=bank_reset, test=slot_reset and test=random (first in
test=bank_reset at slot 658), because an entry that should drain beside a read of its bank
waits. The top's ports show it only through ready, when the stash is near full in such a
slot, and no run of the bench reaches that. Survivor 10 lets the port 0 write data register
load in every slot, which no output uses while the write is invalid. On 5d9d535 the two new
survivors were 3 and 19, which set the drain's access B flag when nothing else uses its bank
(see below).

The views change no port. Each design's stash was also simulated beside a copy of the
70a645f stash's RTL in the bench, driven by the same inputs and compared on every output at
every slot (build/lockstep, not part of the project). The 12 runs of the bench and the random
run with seeds 2 to 40 gave no difference in 251,156 slot compares on 86f6aff. A copy of
86f6aff in which a parked entry takes its view from its own registers fails that comparison
in every run but test=overwrite, and the bench alone fails the same 11 runs with wrong read
data. With only the hits, only the read claims or only the write banks of the view taken
that way, the bench fails 4, 10 and 5 of its runs.

The registered terms were also worked through by hand against the earlier in-slot terms for
these cases at the edge that loads them: a write parked in a free entry (the view follows the
same select as the entry's index and bank), both writes parking in one slot (wr0 in the
lowest free entry, wr1 in the highest), an entry drained, cleared by the initialization's
clear or reset (the valid bit after the edge removes it from every hit and candidate), a
coalescing write (the index and bank stay), wr0 cancelled by wr1 (no wr0 hit), and allow low
from the walker or a bank reset image (the registered terms are formed as if allow were
high, and allow still gates only the loop's outputs). None gave a difference.

``make model`` passed with the pipeline model's write search and drain reading the views
(44,552 states at depth 3, 3,624 at depth 2, and 37,089 at depth 2 with the reads passing the
request registers), and every rule variant failed as expected, among them the two new ones
in which a parked entry's view comes from its own registers (one entry per index at depth 3,
a third access on a bank at depth 2 with registered reads).


Not done and open
-----------------

* The scan chain's end to scan_out[0] misses at global routing (see above). It is a
  matter of the chain order in the stash's flow, not of the loop.
* The stash's width grows with its cell area: 86f6aff gives a die 0.864 um wider than the
  76.032 um of the outline that the top's floorplan takes, so the partition row would grow by
  as much.
* Mutant survivor 29 of 86f6aff needs a case in which the stash is full, only wr1 issues,
  and the oldest entry, on another bank that one read claims, must drain so that ready rises
  in the next slot. Survivor 10 needs a check of the request data register's enable.
* Mutant survivors 3 and 19 of 5d9d535 set the drain's access B flag when the drain's bank
  has no other access. The block's ports cannot show it, because a drain written on access B
  of an idle bank leaves the same word as one on access A, and the bench's bus checks do not
  judge the flag.
* The lane clock gate check (make sim-lanes) still fails as it did, with the same 25, 3 and 24
  openings without a write in test=bank_reset, test=cases and test=random.
* The models document still describes the pipeline model without views.
* Gate-level simulation and sign-off of the routed stash were not run, and the 70a645f
  build's figures after its ECO were not read.
