Slice clock tree
================

The slice's tree was built from build/mpt_slice/5_place.odb (8,741 cells) by flow/cts.tcl with
LVT BUFx4, BUFx8 and BUFx12 clock buffers, clock wires estimated on M5, and repair at SS and
FF in one session. Figures are from build/mpt_slice/reports/cts_tree.txt (tree built, before
repair) and reports/cts.txt (after repair and legalization), on placement parasitics.

SRAM clocks
-----------

In the first trial the SRAMs stayed on the tree. The builder put them on one net with the
eight clock gates, balanced them against the gated registers and then delayed them with six
delay buffers, so each SRAM was clocked after the registers that drive it. Hold at the SRAM
inputs failed at FF::

    Endpoint: g_bank[2].u_bank.u_sram.u_macro
     404.2 ^ delaybuf_6_clk_bank/Y (BUFx12_ASAP7_75t_L)
     413.5 ^ g_bank[2].u_bank.u_sram.u_macro/clk (fakeram_256x128)
     -63.5   slack (VIOLATED)

The SRAM clock pins are now disconnected before the tree is built. Afterwards each SRAM is
connected to the net that feeds the clock gate of its write data registers, through a BUFx8
of its own at its clock pin. Its clock then arrives one gate and two buffer stages ahead of
the registers that drive it, and the 50 ps of hold are met by arrival:

=========================  ===========  ===========
SRAM input (after repair)  SS           FF
=========================  ===========  ===========
hold slack, worst pin      +70.3 ps     +8.4 ps
setup slack, worst pin     +453.3 ps    +599.4 ps
read data, setup           +386.1 ps    +468.3 ps
read data, hold            +122.8 ps    +151.8 ps
=========================  ===========  ===========

The FF hold margin of 8.4 ps (ce_in) is thin against the 4 to 6 ps that flat timing loses.
Since every other SRAM path has hundreds of picoseconds to spare, the SRAMs could be hung one
buffer stage higher in the tree. That has not been tried yet.

Balance of the two clocks
-------------------------

The clk_bank tree came out 81 ps later than the clk_slot tree at SS, because its port net
runs from the east pins to a root buffer in the middle of the slice and its gated branches
have one more level. Every slot edge launches clk_slot registers into clk_bank registers and
back, so the script adds BUFx12 stages at the earlier clock's port until the mean arrivals at
SS are within half a buffer delay::

    clock balance: clk_bank minus clk_slot is 81.4 ps at SS
    clock balance: clk_bank minus clk_slot is -2.5 ps at SS

after four buffers at clk_slot.

Port buffers
------------

Sign-off's electrical check asks for a buffer at every port that switches, and the placed
slice had none, so the stage starts with buffer_ports (325 input and 248 output BUFx2).
Clock ports are left to the tree.

Figures
-------

====================================  ================  ================
Figure                                tree, no repair   after repair
====================================  ================  ================
setup WNS clk_bank / clk_slot (SS)    -8.5 / +57.1 ps   +30.7 / +4.5 ps
setup WNS clk_bank / clk_slot (FF)    +64.7 / +111.6    +82.7 / +86.7
hold WNS clk_bank / clk_slot (SS)     -12.3 / -49.6     +0.4 / -4.5
hold WNS clk_bank / clk_slot (FF)     -13.8 / -56.7     -2.7 / -34.3
hold TNS (FF)                         -3,551 ps         -42.2 ps
clk_bank insertion, mean (SS / FF)    248.2 / 140.5 ps  251.2 / 142.4 ps
clk_bank register skew (SS / FF)      40.5 / 24.5 ps    55.8 / 29.1 ps
SRAM clock arrival (SS)               195 to 201 ps     187 to 201 ps
clk_slot insertion, mean (SS / FF)    250.8 / 147.4 ps  252.9 / 148.3 ps
clk_slot register skew (SS / FF)      22.1 / 17.2 ps    20.6 / 16.9 ps
cells                                 9,746             10,648
hold buffers                          \-                900
utilization                           52.96%            53.45%
====================================  ================  ================

Insertion is the mean clock arrival at the registers from the clock port, without the 200 ps
of source latency that the slice's SDC assumes. Skew is the spread of the registers' arrivals
(the mean of early and late).

Open after this stage
---------------------

Hold repair stopped with RSZ-0064 at one endpoint, the first flop of the clk_slot scan chain
behind scan_in[1], and a small script step then adds buffers in front of such pins while
setup allows. It cannot close this one. scan_in[1] and scan_out[1] belong to the clk_slot chain
but are timed against clk_bank, so the 80 ps and 38 ps of crossing uncertainty apply. Hold at
FF needs about 45 ps more delay, which costs about 90 ps at SS, and the setup slack of the same
path is 56 ps. The scan_out[1] output has the same cause (-0.9 ps setup at global route). The
budgets of those two ports must follow the clock of their chain. The remaining clk_bank hold
misses at FF (-2.7 ps, scan inputs of read_word) appear in the last legalization and are
repaired at global route.
