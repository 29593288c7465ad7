Mutant survivors
================

Sign-off's mutation check draws mutants of each level's RTL and runs the bench against each.
Its bars were met at every level. Each survivor is listed here with what was done about it.

Slice
-----

The run in build/signoff/mpt_slice (bench before the ECC sweep) left four survivors:

=====  ===========================================================  ======================
No.    Mutant                                                       Outcome
=====  ===========================================================  ======================
13     u_read0.u_check.flip[81] stuck at 0 (slice_ecc_check)        caught by the new sweep
19     u_read0.u_check.syndrome[0] stuck at 1 in the column compare caught by the new sweep
22     u_read0.u_check.syndrome[2] inverted in the column compare   caught by the new sweep
95     g_bank[0].u_bank.half inverted for u_read0.access_bank       survives, see below
=====  ===========================================================  ======================

test=ecc now injects a single flip at each of the 128 codeword positions of every slice,
through the INJECT register, reads each word on both read ports (port 1 on access B) and
checks the corrected data and the corr count. A second pass does the same with double flips
and checks rerr and the uncorrectable count. With it, the full draw of the slice catches 30 of
30 (run with ``signoff run signoff/mpt_slice.toml --only mutants``).

Survivor 95 makes u_read0.access_bank load at slot edges instead of mid-slot edges. The
register is read only at mid-slot edges, and its source is a clk_slot register that changes
only at slot edges, so both versions hold the same request at every edge where it is read.
They differ only with test_mode high and scan_en low, where clk_slot is clk_bank, which is
neither of the two modes, or with a slot_phase that breaks the interface's rule. This is an
argument from the RTL. No formal run was made, so the survivor stays listed.

Stash
-----

The stash's run left six survivors, which the bench does not catch. The arguments below are
from reading the RTL, and none was tested or proved:

=====  ==========================================================  ==============================
No.    Mutant                                                      Why no port shows it
=====  ==========================================================  ==============================
2      u_bus0.acc_rd0_en loses its reset                           a read issued during a slot
                                                                   reset is dropped by the
                                                                   stash's reset delay and merge
3      injection bit 3 of entry 8 set on a wr1 update              it sets a position bit while
                                                                   both flip enables are off
91     drain candidate of bus 1 stuck at 1                         the lane data gate opens more
                                                                   often, but lane data is used
                                                                   only with the write enable
99     bus 0 keeps walking during a bank reset                     extra zero writes to row 0 of
                                                                   banks 0 and 1, which the walk
                                                                   rewrites after the reset
104    u_bus3.acc_rd1_b never loads                                from the all-ones start, port
                                                                   1 then always takes access B;
                                                                   when its read was on A, B is a
                                                                   write or idle, and the SRAM
                                                                   keeps A's read data
106    drain candidate of bus 1 stuck at 1 (another site)          as 91
=====  ==========================================================  ==============================

Survivor 104 rests on the SRAM keeping its output after a write or an idle cycle, which the
project's SRAM model does and the fakeram views do not state.

Top
---

The top's run (build/signoff/mpt_top) left three survivors. Survivor 4 is the stash's
survivor 2 seen from the top, and survivor 94 the slice's survivor 95 in another copy, with
the arguments above. Survivor 25 holds the test-mode input of the clock mux (pin B1 of
u_clock_mux.u_cell) at 1. The bench runs with test_mode low, where the mux passes the
divider and B1 is not selected, so no run of the functional bench can see it. The scan shift
simulation drives test_mode high but compares only the shifted data, which a clock held high
would stop, and it was not run against this mutant.
