Verification items at 24 entries
================================

This record covers the SRAM model, a bench run in test mode, white-box checks of the slice
buses and the lane clock gates, cases for a full stash of 24 entries, the mutant survivors
and the time of CI's function steps. Commands ran from the project root with at most four
threads. Sign-off runs are named by their output folder under build/.

SRAM model
----------

The model held rd_out after a write or an idle cycle, which the macro's views do not state.
It now drives noise from a shift register on every cycle without a read, XORed with X, so a
two-state Verilator run sees scrambled data and a four-state Icarus run sees X. At 12
entries (before main's change to 24) every check passed with it: ``make sim`` (12 of 12),
``make xcheck`` (XCHECK PASS, which also serves reads and rerr), ``make scan-shift`` and
``signoff run signoff/LEVEL.toml --only lock,design,bench`` for the three levels
(build/so-top-bench, so-slice-bench, so-stash-bench). No read of the design relies on the
hold. The earlier record's argument for stash survivor 104 (now 106) rested on the hold and
was wrong: that mutant clears acc_rd1_b of bus 3 when no read goes to slice 3, and the slice
reads acc_rd1_b only with its read enable.

Test mode with scan_en low
--------------------------

The interface was silent on test_mode high with scan_en low, where clk_slot is clk_bank. It
now states that the slot domain then steps at every clk_bank edge, that table traffic has
no defined outcome, and that ready after rst_slot_n and register reads follow their rules
in clk_bank cycles. test=config ends with that phase::

    bench: test mode, slot reset sampled at clk_bank edges 3452 to 3456
    bench: test mode, ready rose in cycle 3971, 176 register reads checked

An RTL copy with pin B1 of u_clock_mux.u_cell tied high (the top's mutant 25) fails it with
"ready does not follow the slot reset in clk_bank cycles". ``make scan-shift-mux`` reruns the
top's shift simulation on the netlists of the last ``make scan-shift`` with the same pin
tied: chains 1, 2, 3, 5, 7, 9 and 11 (the clk_slot chains) fail and chains 0, 4, 6, 8 and 10
pass, as they must. The slice's survivor 95 differs only in this mode and is not caught by
it (see the survivors).

White-box checks
----------------

Sign-off's design check fails a bench that reaches inside the design (tried once:
``bench/inside: tb/mpt_tb.sv:225 dut.u_stash``), and its gate-level runs would not find the
names, so the checks are bound in by ``make sim`` alone (tb/mpt_bus_checks.sv). They judge
the stash's outputs to the four slices against the bench's own reset and initialization
slots: nothing is issued in slots a+2 to b+1 of a bank reset or of a slot reset, and every
walker slot carries zero writes on both lanes of every slice in row and bank order with no
read, with a full pass of 512 steps before ready rises. Note that the interface says the
stash sends nothing "while the image lasts" (slots a+1 to b), while the loop's timing gives
slots a+2 to b+1; the check follows the loop. The interface has since been corrected to state slots a+2 to b+1,
with the reason (the bus outputs are registers that load one slot after the choice).

``make sim`` passes with them at 24 entries (test=bank_reset: 34 slots quiet for bank
resets, 1,606 walker slots, 2 full walks; test=slot_reset: 15 slots quiet for slot resets,
5,321 walker slots, 10 full walks). RTL copies with the stash's survivor 100 (bus 0 walks during a
bank reset) and survivor 4 (acc_rd0_en of bus 0 without reset) fail them, the second with
the new case bench_slot_reset_reads.

``make sim-lanes`` adds the rule that a lane's data clock gate opens only for a write that
the lane takes (tb/stash_lane_checks.sv, relying on u_bus0 to u_bus3 and their lane0_gate,
lane1_gate, lane0_load and lane1_load). The design fails it, and the check stays in as a
miss: the gates open for any drain candidate in their slice, so a slice whose candidate is
not picked loads its lane data for nothing. At 12 entries it fired in test=bank_reset and
test=cases, for example::

    slot 557: lane gates 00010001, lane loads 00010000

At 24 entries (build/sim-lanes) it fails test=bank_reset, test=cases and test=random, with
25, 3 and 24 openings without a write before each run stopped at its error limit.

Cases at 24 entries
-------------------

tests/cases/bench_depth.py writes six case files, sized for 24 entries and replayed at
whatever depth the design has, with the bench's model judging ready and every read:

=======================  ==================================================================
Case                     What it drives
=======================  ==================================================================
bench_depth_fill         design review R1 with 32 writes on one busy bank
bench_depth_drain        marked writes park until ready falls, drain one per slot with
                         reads that show each drained entry's double error, and refill the
                         freed low entries so that age and entry number disagree
bench_depth_forward      every entry forwards all ones, then all zeros, on both ports
bench_depth_banks        each entry of a full stash is freed on each of the 16 banks beside
                         a read of another row, a new write on either port, or both
bench_depth_update       a port 1 update of a parked entry in a slot with one read on its
                         bank, where the oldest entry must drain, then a refill
bench_depth_lone         entry 18 drains as the only candidate of its slice
=======================  ==================================================================

With the RTL at 24 the bench (DEPTH 24, now its default) passes all 12 runs. An RTL copy at
24 whose entries 16 to 23 drain before older low entries fails bench_depth_drain, and the
bench at DEPTH 12 against the RTL at 24 fails 8 of 12 runs on the ready rule. test=random
ends with 1,200 slots that keep the stash at up to 19 of 24 entries.

Mutants and coverage
--------------------

``signoff run signoff/LEVEL.toml -j 4 --only lock,design,bench,mutants,coverage``, before
and after the new cases:

==========  ===============  ===============  ==================  =====================
Level       Mutants, all     Control          Lines, branches     Run
==========  ===============  ===============  ==================  =====================
mpt_slice   30 of 30         19 of 20         100%, 100%          so-mpt_slice-ci24c
mpt_stash   24 of 30 (fail)  15 of 20         100%, 100%          so-mpt_stash-ci24
mpt_stash   28 of 30         16 of 20         100%, 100%          so-mpt_stash-ci24d
mpt_top     28 of 30         19 of 20         100%, 100%          so-mpt_top-ci24
mpt_top     29 of 30         19 of 20         100%, 100%          so-mpt_top-ci24c
==========  ===============  ===============  ==================  =====================

The stash's first run at 24 missed its bar of 26. The new cases catch stash mutants 8 (a
forwarding bit of entry 9 on port 1, by bench_depth_forward: ``seen ffff7fff...``), 16, 19
and 26 (drain candidates of entries 13, 11 and 10 on some banks, by bench_depth_banks), 101
(wr1_fits ignores a coalesce, by bench_depth_update: "write ready low while the stash is not
full") and the top's mutant 29 (entry 18's slice compare, by bench_depth_lone, which reads
entry 5's data 7005 where 7085 was written).

Survivors
---------

``make formal`` (tb/formal/prove.sh) runs SymbiYosys proofs with abc pdr, both copies from a
start of zeros and the kit's clock gate modelled. All pass, and a variant of each with the
equality assumption dropped, or with clk_slot equal to clk_bank, fails. The proofs are at the
slice's ports; where a survivor sits in the stash, the step from its mutated line to the
slice's inputs rests on reading the RTL and is not proved.

===========  =========================================  ========================================
Level, No.   Mutant                                     Outcome
===========  =========================================  ========================================
slice 95,    access_bank of a read port loads at slot   proved equal in the functional mode
top 95       edges (top: at every edge)                 (read_port_95, both forms); in test mode
                                                        it differs, and no test can see it there
stash 4,     acc_rd0_en of bus 0 loses its reset        caught by make sim's bus checks (case
top 3                                                   bench_slot_reset_reads), not by sign-off
stash 27     bit 3 of entry 8's mark set on a port 1    slice side proved (write_lane_ignored:
             update                                     positions ignored without flip bits)
stash 93,    drain candidate of bus 1 stuck at 1        slice side proved (write_lane_ignored:
108                                                     lane inputs ignored without a load)
stash 100    bus 0 walks during a bank reset            caught by make sim's bus checks
stash 106    acc_rd1_b of bus 3 cleared when idle       slice side proved (read_port_ignored);
                                                        slice_bank uses read1_b only with
                                                        read1_en, by reading
===========  =========================================  ========================================

Survivors of the rebuild's sign-offs
------------------------------------

The table lists every survivor of the frozen levels' sign-offs in runs/2026-12-25-walk-restart
(after the walk-restart mend of efe16f3), and of the ECO levels' sign-offs of the rebuild at
8195de4 (eco/tree/build/signoff/LEVEL), by its number in each run's mutants.csv. The mend's
new expressions renumber the stash's draw above 94: its survivors 94, 102 and 108 of the
rebuild are 95, 103 and 109 now, on the same lines (the walker's on line 20 instead of 13).
The ECO levels were not signed off again on the corrected stash, so their rows keep the
rebuild's numbers.
The make signoff at 8a73a48 (runs/2026-12-24-make-signoff) gave the same verdict for every
mutant at five levels. At mpt_stash_eco it set mutant 10 aside (28 of 30 caught) where the
rebuild left it a survivor (27 of 30), because sign-off's analysis of that mutant proved it in
one run and ended without a result in the other (mutants/proofs/spread10.log). The numbers in
Survivors above come from the draws before the stash loop took its registered views (5d9d535
and 86f6aff), and several differ from these (108 there is a drain candidate).

Runs of 2026-12-24, made while main moved from ee9bd2c to 1b04c39 with rtl/, tb/ and tests/
as at 8195de4:

- ``make formal``: FORMAL PASS, with read_port_95 proved in both forms, read_port_ignored and
  write_lane_ignored. The patch leaves the slice's RTL as it is, so the proofs also stand for
  the ECO's levels.
- ``make sim SIM_RTL=COPY``: the frozen RTL with one survivor written into a copy of rtl/,
  limited to the instance that sign-off names. Without a mutant it gives 12 passed, 0 failed.
- ``make -C build/eco/tree sim SIM_RTL=COPY`` (the ECO tree's sim): the same for the patched
  copy. Without a mutant it gives 12 passed, 0 failed.

The top's bench is the one that the stash's sign-off runs, so one mutated copy serves a stash
survivor and the top's survivor on the same line.

.. list-table::
   :header-rows: 1

   * - Level
     - No.
     - RTL
     - Outcome
     - Run
   * - mpt_slice
     - 95
     - slice_read_port.v:36, u_read0.access_bank loads at slot edges (half inverted)
     - proved equal to the design in the functional mode; it differs only with test_mode high
       and scan_en low, where the interface gives table reads no defined outcome, so no test
       at the ports can see it
     - make formal, read_port_95 (load at slot edges)
   * - mpt_stash
     - 5
     - stash_bus.v:108, u_bus0.acc_rd0_en loads rd0_here during a slot reset
     - caught by make sim's bus checks in test=cases (bench_slot_reset_reads): "BENCH FAIL
       slot 3774: stash issued to the slices while it was in reset"
     - make sim on a copy, 11 passed, 1 failed
   * - mpt_stash
     - 28
     - stash_entry.v:33, entry 8 takes mark 0x0008 instead of zero on a port 1 write
     - not caught; no port shows it, because the bit is a position field whose flip bit stays
       clear, and the write lane is proved to store the same codeword whatever such a field
       holds (the path from the entry to the lane was read, not proved)
     - make sim on a copy, 12 passed, 0 failed; make formal, write_lane_ignored
   * - mpt_stash
     - 95
     - stash_loop.v:282, drain_candidate of slice 1 held high while allow is high
     - not caught; no port shows it, because bus 1's lane data, mark and zero flag then load
       in slots without a lane load, and the write lane is proved to ignore them there
     - make sim on a copy, 12 passed, 0 failed; make formal, write_lane_ignored
   * - mpt_stash
     - 103
     - stash_walker.v:20, walk ignores bank_reset (the net feeds all four buses)
     - caught by make sim's bus checks in test=bank_reset: "BENCH FAIL slot 3995: stash issued
       to the slices while the loop saw a bank reset"
     - make sim on a copy of the mended RTL with the bench of efe16f3, 11 passed, 1 failed
   * - mpt_stash
     - 109
     - stash_bus.v:124, u_bus3.acc_rd1_b clears in a slot without its read
     - not caught; no port shows it, because the slice uses the flag only with acc_rd1_en,
       proved for the read port, while slice_bank.v gates read1_b with read1_en (read, not
       proved)
     - make sim on a copy, 12 passed, 0 failed; make formal, read_port_ignored
   * - mpt_top
     - 3
     - stash_bus.v:108, u_stash.u_bus0.acc_rd0_en, as mpt_stash 5
     - caught by make sim's bus checks, as mpt_stash 5
     - the run of mpt_stash 5
   * - mpt_top
     - 97
     - slice_read_port.v:36, u_slice1.u_read1.access_bank loads at every clk_bank edge (half
       stuck at 0)
     - proved equal in the functional mode; test mode as mpt_slice 95
     - make formal, read_port_95 (load at every edge)
   * - mpt_slice_eco
     - 95
     - as mpt_slice 95
     - as mpt_slice 95
     - make formal, read_port_95 (load at slot edges)
   * - mpt_stash_eco
     - 5
     - as mpt_stash 5
     - caught by make sim's bus checks on the patched copy, with the same line at slot 3774
     - ECO tree's sim on a copy, 11 passed, 1 failed
   * - mpt_stash_eco
     - 10
     - mpt_clock_gate.v:8, pin SE of u_request.u_gate_wr0.u_cell held high
     - caught by make sim's write data register check in every run: "BENCH FAIL slot 1: stash
       write data clock of port 0 pulsed in a slot without a write"; it changes no port
     - ECO tree's sim on a copy, 0 passed, 12 failed
   * - mpt_stash_eco
     - 29
     - as mpt_stash 28
     - not caught; as mpt_stash 28
     - ECO tree's sim on a copy, 12 passed, 0 failed; make formal
   * - mpt_stash_eco
     - 95
     - as mpt_stash 94
     - not caught; as mpt_stash 94
     - ECO tree's sim on a copy, 12 passed, 0 failed; make formal
   * - mpt_stash_eco
     - 103
     - as mpt_stash 102
     - caught by make sim's bus checks in test=bank_reset, with the same line at slot 3995
     - ECO tree's sim on a copy, 11 passed, 1 failed
   * - mpt_stash_eco
     - 109
     - as mpt_stash 108
     - not caught; as mpt_stash 108
     - ECO tree's sim on a copy, 12 passed, 0 failed; make formal
   * - mpt_top_eco
     - 3
     - as mpt_top 3
     - caught by make sim's bus checks, as mpt_stash_eco 5
     - the run of mpt_stash_eco 5
   * - mpt_top_eco
     - 97
     - as mpt_top 97
     - as mpt_top 97
     - make formal, read_port_95 (load at every edge)

The frozen stash's mutant 10, set aside by both runs of its sign-off, fails the same check in
all 12 runs of make sim on a copy. Sign-off's bench does not bind the white-box checks, so the
catches above do not count in its figures, and those mutants stay survivors there. Survivors
28, 95 and 109 of the stash (29, 95 and 109 of the ECO stash), the slice's 95 and the top's 97
have no test that catches them. Except for survivor 103, the mutated copies were simulated
with the bench before test_walk_end was added, on lines that the mend left unchanged. The
proofs hold at the ports of the slice's read port and write lane; the step from a stash
register to those ports rests on reading the RTL. Not run on the mutated copies: make sim-lanes, whose lane gate check would see survivor
95 but fails on the design too, gate-level simulation, and the variants of the proofs that
must fail, which were last run for the record above.

CI time
-------

Each level's function step, as scripts/ci.sh now runs it, on four threads while other work
loaded the machine (load average 12 to 16):

==========  ======  =====================
Level       Time    Run
==========  ======  =====================
mpt_slice   194 s   so-mpt_slice-ci24c
mpt_stash   273 s   so-mpt_stash-ci24d
mpt_top     532 s   so-mpt_top-ci24c
==========  ======  =====================

The three take 16.6 minutes together, which leaves little of CI's 20 minutes for the
placement, early and floorplan steps, which were not timed here. On an idle machine the top
took 409 s (so-mpt_top-ci24, before the last cases).

Gate-level runs from more starts
-------------------------------

Sign-off's gatesim runs each bench run from random starts 1 to 3 (``+verilator+rand+reset+2
+verilator+seed+N``) and from all ones. Its own builds (``signoff run signoff/LEVEL.toml -j 4
--only gatesim``, both passing 24 of 24) were rerun from further random starts, four runs side
by side:

==========  =========  ===========  ==========================  ==========================
Level       Netlist    Starts       Result                      Build
==========  =========  ===========  ==========================  ==========================
mpt_slice   final      4 to 23      240 of 240 pass             so-slice-gatesim
mpt_slice   synth      4 to 13      120 of 120 pass             so-slice-gatesim
mpt_top     final      4 to 23      220 of 240: starts 15, 22   so-top-gatesim
                                    fail 10 runs each
mpt_top     synth      4 to 13      110 of 120: start 13 fails  so-top-gatesim
mpt_top     final      4 to 23      240 of 240 pass             so-top-gatesim2
mpt_top     synth      4 to 13      120 of 120 pass             so-top-gatesim2
==========  =========  ===========  ==========================  ==========================

The failing starts were a fault of the bench. In slot 0, before the slot domain's first edge,
ready still held its power-up value, and when that was high, power-up ended at once and the
run went on while the initialization was still running::

    BENCH FAIL slot 1: rvalid high with no read presented since the latency count began
    BENCH FAIL slot 2: writes not accepted with an empty stash

The bench now judges ready from slot 2 on, and the same starts pass (so-top-gatesim2). The
stash's final netlist still holds 12 entries while the bench checks 24, so its gate-level runs
were not made. A gate-level build from the kit's Verilog cell models (build/gates)
returned the SRAM model's noise on the first reads after initialization, where sign-off's
builds, whose cells come from Liberty, pass; that build's cause was not found.

Not done
--------

runs/index.rst, the README's test list (which still names ``--only lock,design,bench,mutants``)
and signoff/pending were not brought up to date with this record, because they are outside the
files of this work. The mutant and coverage runs above were made before the last change of the
bench's power-up.
