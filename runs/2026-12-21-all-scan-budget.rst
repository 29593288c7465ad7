Scan port budgets across the levels
===================================

The first placement of the top with views of the placed partitions failed clk_bank only on
scan paths that pass through the top. A partition's scan pins connect straight to the top's
scan ports, which take half a clk_bank period (417 ps) outside. The partitions had been given
the same half period at their own scan pins, so the top's wiring between the two had nothing
left::

    Startpoint: scan_in[8] (input port clocked by clk_bank)
    Endpoint: u_slice2 (rising edge-triggered flip-flop clocked by clk_bank)
                                -129.5   slack (VIOLATED)
    Startpoint: u_slice0 (rising edge-triggered flip-flop clocked by clk_bank)
    Endpoint: scan_out[4] (output port clocked by clk_bank)
                                 -45.7   slack (VIOLATED)

Three changes followed, each in its own run of the top. The partition views kept the source
latency that each partition assumes (200 ps) and the clock tree delay of unbuffered clock
nets (up to 985 ps in the stash), so the views are now written after a trial clock tree with
that latency taken out. Each scan chain now starts and ends next to its scan pins, sweeping
its flops in sectors around them, instead of running in bands from the far edge. And the
partitions now keep about 210 ps of the 416 ps for their own part of a scan path: the
slice's scan pins take 600 ps outside on clk_bank, the stash's 1,400 ps on clk_slot, which
leaves the same 416 ps between a stash flop and the top's port at the next clk_bank edge.

==========================================  =============  =============
Top at placement (SS, ideal clocks)         clk_bank WNS   clk_slot WNS
==========================================  =============  =============
views with source latency, unbuffered tree  -129.5 ps      -174.3 ps
views from a trial tree, chains by sweep    -45.7 ps       +206.4 ps
partition scan budgets of 210 ps            -36.0 ps       +208.9 ps
==========================================  =============  =============

The partitions still meet their own budgets after the change (slice clk_bank +38.8 ps, now
on a return register to scan_out[1], stash clk_slot +0.5 ps). These runs of the top were made
in a scratch copy of the stages with the check for unconstrained endpoints turned off, because
the top's own run stops on the slices' acc_rd0_b pins.
