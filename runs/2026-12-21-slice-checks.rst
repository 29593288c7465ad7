Flow checks on bad inputs
=========================

Each check that the flow makes was given a broken copy of the slice's placed database or of
its constraints, to see it fail. The broken database (build/mpt_slice/probe/) has one SRAM
of the west pair turned from R0 to MY, the scan input of one flop cut, and the pin
ret_rd0_data[5] moved to the north edge. The floorplan check failed on all three, as it must::

    fail sram_pairs: orientations from west to east: MY MY MY R0, pairs must face their channels as MY R0 MY R0
    fail keep_outs: 1362 cells in a pin strip or macro halo
    fail pins: layers M6 289 M4 289 1 misplaced {ret_rd0_data[5] on the north edge in M4}
    fail scan_chains: lengths 929 566, 155 scan flops on no chain
    floorplan mpt_slice: 4 checks failed

The stage checks were run on the same database in one session: a constraint file that names a
port the slice lacks, and drops the -max input delay of rst_bank_n; the third SRAM turned R90
and left unfixed; and one cell's VDD pin disconnected::

    [ERROR FLW-0002] constraint warning in .../probe/bad.func.sdc: [WARNING STA-0366] port 'lane_spare' not found.
    [ERROR FLW-0003] check_setup found faults:
    Warning: There is 1 unconstrained endpoint.
    [ERROR FLW-0005] illegal macros: ... is PLACED, ... is turned R90, ... leaves the core, ...
    [ERROR FLW-0004] 1 supply pins are not on their supply net

The supply check also failed once in earnest. On a trial netlist, before the real RTL was
there, the buffers that repair adds had no supply connections, and detailed placement stopped
with 434 open supply pins. Every stage now runs global_connect after it adds cells.

The first run of the floorplan check on the real slice failed its chain item, because repair
had buffered the net from the last flop of chain 0 to scan_out[0]. The check now follows a
chain through buffers and inverters, and passes on the unbroken database. check_setup did not
report the missing -max input delay of rst_bank_n, because -min alone counts as a delay; that
case is left to sign-off's own port budget check.
