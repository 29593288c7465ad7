Scan shift on the placed databases
==================================

``make scan-shift`` ran on the placed database of every level (stage 5_place). The netlist
writer traced each chain in the database from its scan_in port to its scan_out port, through
buffers and inverters, and wrote the chain lengths and the netlist of the level. At the top it
took each partition chain's length from that partition's own trace. Every flop of every level
was found to be a scan flop on exactly one chain.

Each level was then simulated on its own in Icarus with the kit's cell models and the project's
SRAM model, in shift mode (test_mode and scan_en at 1, a 10 ns clock on every clock port). The
kit has simulation models of its RVT cells only, so the simulation copy of each netlist names
the RVT twin of every LVT and SLVT cell. The top was simulated with the placed netlists of the
stash and the slices linked in, so its chains 2 to 11 shift through every flop of the
partitions (12,506 flops in all). Each chain takes a 128-bit pseudo-random burst of its own,
then zeros. Its output must stay unknown until as many shifts as the chain has flops have
passed, because no scan flop has a reset, and must then repeat the input delayed by that
number of shifts. SDFH has only a QN output, so the repeat is inverted when the number of
flops is odd. Every chain passed::

    mpt_stash: chain 0 length 2519 inverting, first known bit after 2519 shifts, 161 bits checked, 0 mismatches: pass
    mpt_top: chain 4 length 1082 not inverting, first known bit after 1082 shifts, 1598 bits checked, 0 mismatches: pass
    SCAN SHIFT PASS

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Flops
     - Output
     - Bits checked
     - Result
   * - mpt_slice
     - 0 (clk_bank)
     - 1,082
     - not inverted
     - 161
     - pass
   * - mpt_slice
     - 1 (clk_slot)
     - 565
     - inverted
     - 678
     - pass
   * - mpt_stash
     - 0 (west)
     - 2,519
     - inverted
     - 161
     - pass
   * - mpt_stash
     - 1 (east)
     - 2,519
     - inverted
     - 161
     - pass
   * - mpt_top
     - 0 (clk_bank)
     - 5
     - inverted
     - 2,675
     - pass
   * - mpt_top
     - 1 (clk_slot)
     - 875
     - inverted
     - 1,805
     - pass
   * - mpt_top
     - 2 and 3 (u_stash)
     - 2,519 each
     - inverted
     - 161 each
     - pass
   * - mpt_top
     - 4, 6, 8, 10 (u_slice0 to 3, chain 0)
     - 1,082 each
     - not inverted
     - 1,598 each
     - pass
   * - mpt_top
     - 5, 7, 9, 11 (u_slice0 to 3, chain 1)
     - 565 each
     - inverted
     - 2,115 each
     - pass

The three simulations run side by side. The whole target took 2 min 15 s of wall time on
three cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - netlists and chain traces of all levels
     - 2 s
   * - mpt_slice, 1,242 shifts
     - 6 s
   * - mpt_stash, 2,679 shifts
     - 42 s
   * - mpt_top with the partitions, 2,679 shifts
     - 133 s

A first version drove a pseudo-random stream for the whole run. Every shift then toggled most
of the logic behind the chains, and the slice alone took 34 s against 8 s with the burst
followed by zeros, so the burst was kept to hold the top within a few minutes.

Failing runs
------------

The check was given two bad inputs. In the first, the scan inputs of the flops at positions
100 and 400 of the slice's chain 0 traded nets in the netlist copy
(``make scan-shift SCAN_BREAK=mpt_slice:100,400 SCAN_DIR=build/scan/broken``), which cuts 300
flops out of the chain while the expected length stays that of the intact database. The slice
and the four slice chains of the top failed, and the other chains passed::

    mpt_slice: chain 0 after 782 shifts: expected x, got 1
    mpt_slice: chain 0 length 1082 not inverting, first known bit after 782 shifts, 161 bits checked, 359 mismatches: FAIL
    mpt_top: chain 4 length 1082 not inverting, first known bit after 782 shifts, 1598 bits checked, 350 mismatches: FAIL
    scan: failed at mpt_slice mpt_top
    SCAN SHIFT FAIL

In the second, the check was pointed at the power-grid stage, whose chains are not stitched
yet (``make scan-shift SCAN_STAGE=3_pdn SCAN_DIR=build/scan/unstitched``). The trace stopped
before any simulation::

    Error: scan_netlist.tcl, 137 chain 0: net scan_in[0] after 0 flops reaches 0 chain elements, expected one
    scan: cannot trace the chains of mpt_slice
    SCAN SHIFT FAIL

Not checked
-----------

The simulation has no delays, so it shows the chain order and polarity but not shift timing,
which is judged by sign-off's shift mode. Capture (scan_en low for one clock) is not simulated.
A race in the zero-delay clock network would make a flop take its neighbour's new value and
show as a chain one flop short, so it would fail the check rather than hide a fault. The same
netlist writer and testbench were run by hand on the slice's clock-tree database (6_cts), and
both slice chains passed with the tree's buffers in place. The routed databases have not been
checked yet; once every level has a final database, ``make scan-shift`` takes it by default.
