Meldorf-MPT design review
=========================

The architecture plan was reviewed against the requirements before design work
started, by working concrete cases through it and recomputing its budgets. Each
finding below states the case that fails, its severity, the fix taken into the
specification or the reason for none, and the test or run that covers it.
Findings R13 to R15 come from a later reading of the plan, and R16 and R17
record changes to the plan made during the RTL work. Findings R18 and R19
come from the review of the stash loop at 24 entries, in which allow gates
only the loop's outputs. They were worked from the specification and the
interface, then checked against the stash_loop and mpt_stash modules. R20
records a change made after the RTL freeze on a sign-off report of the top.
Bench runs are named by their test argument (for example test=hotbank), flow
runs by their make target or script.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Ready kept a margin of two entries. With both reads on bank 5 in every
       slot and both writes to distinct bank-5 indices, nothing drains. The
       free count behind ready is two registers behind the pin, so 18 to 20
       writes are accepted for 16 entries and the last ones reach the loop
       with no entry and are lost.
     - serious
     - Ready reserves every write that it can still grant before the free count
       reflects it, including writes already granted. The interface defines
       "full" by this reservation.
     - test=hotbank, which reads back every accepted write, and the assertion
       in the stash loop that no park finds the stash without a free entry.
       The pipeline model (make model) checks the same rule.
   * - R2
     - Two writes to one index in one slot both parked. Both reads take the
       bank of index X, port 0 writes A to X and port 1 writes B, and neither
       finds X in the stash, so two entries hold X. A later read hits both,
       and a later drain can write A over B.
     - serious
     - The write indices are compared at edge 2 and the port 0 write is
       cancelled on a match, so port 1 wins and one index never holds two
       entries.
     - test=collide, with all four ports on one index in one slot, then reads
       in the next slot and after the drains. Both models (make model) check
       one entry per index.
   * - R3
     - A seed change left stash entries hashed with the old seed. A parked
       entry for X keeps its old bank and drains there later, while the
       walker's zero for X goes to the new bank, so a read of another index
       after initialization returns X's old data without an error.
     - serious
     - Initialization drops ready, lets every accepted write pass the loop,
       clears every entry in the update that loads the seed, and then walks.
       Reads claim no bank access while it runs.
     - test=init, a reseed while reads hold one bank busy, then a read of all
       4,096 entries expecting zero. Both models (make model) check that every
       entry is hashed with the current seed.
   * - R4
     - An error injection was lost when the targeted write parked, because the
       flips were applied only at the slice's encoder.
     - minor
     - The injection mark travels with its write through the stash and is
       applied when the entry drains.
     - test=ecc, injection with background reads on the target bank.
   * - R5
     - A read served from the stash reported the bank word's ECC error. A
       write of X with a two-bit injection reaches the bank, a new write of X
       parks, and the next read of X returns the parked data with rerr set and
       the uncorrectable count raised.
     - minor
     - On a stash hit the merge takes the stash's flags, and the counts are
       taken after the merge.
     - test=ecc, the three-slot sequence above.
   * - R6
     - The block gave the outside neither clk_slot nor its phase, and
       rst_bank_n stopped the divider. A stage on the other clk_bank phase
       samples ready 84 ps before it settles, resets of L and L+1 cycles
       restart the slot clock 833 ps apart, and ready and rvalid stayed high
       during the reset with no slot edge to act on them.
     - serious
     - The divider follows the slot_phase input and is never stopped by a
       reset. Ready and read acceptance are forced low from the registered
       bank reset. The rule that rst_slot_n had to follow rst_bank_n is
       dropped.
     - test=bank_reset, whose slot timing comes from clk_bank and its own
       counter, with odd and even reset lengths in mid-traffic and a check of
       every handshake and return slot. Timing of slot_phase at sign-off.
   * - R7
     - Ready fell one slot late after rst_slot_n and after an initialization
       command. Ready had been registered high before the reset was seen, so a
       write completed its handshake into a register that was being cleared,
       and writes at and after the command's edge were later zeroed by the
       walker.
     - serious
     - wrN_ready is the ready register gated by the registered resets and a
       pending initialization, and the interface states which reads are
       accepted.
     - test=slot_reset and test=config, with both write valids held high
       across each reset and across the command, every handshake checked
       against the model.
   * - R8
     - The kit's SRAM simulation model ORs each write into the old word and
       drives X after an idle cycle, so writing A then B reads A OR B, and
       words written over power-up X stay X in four-state runs.
     - serious
     - The project's simulations use a behavioural SRAM model of its own with
       a plain overwrite, written from the macro's views.
     - test=overwrite (A then B, expecting B) and the four-state reset
       simulation.
   * - R9
     - With the slice height fixed by the 84 um SRAM and the areas fixed by
       54% and 50%, the planned top of 410 um by 200 um was 2:1, not about 3:1.
     - serious
     - The top is about 640 um by 215 um, with the partition row centred and a
       band at each end that belongs to the top.
     - The floorplan check (make check-floorplan-top), and sign-off's die
       width and height.
   * - R10
     - Outlines sized from the first placement cannot give 50% and 54% on the
       final database. The scan flip-flops add about seven points in the
       stash, and cell growth of 8 to 24% between the scan netlist and routing
       adds more, giving 61 to 70%.
     - serious
     - Scan flip-flops go in before the first placement, outlines are sized
       from a trial run through routing, and the stash keeps room for the
       later change (about 56 um by 140 um).
     - Utilization on the frozen database and on the later change's database,
       by the floorplan check (make check-floorplan-slice and make
       check-floorplan-stash).
   * - R11
     - The stash's north edge cannot carry the port bus on M5 alone: about 540
       nets across 48 um use over half of the M5 tracks.
     - serious
     - North-edge pins use M3 and M5, and supply straps stay out of the pin
       window.
     - Pin placement in the stash floorplan (make place-stash) and
       global-route overflow in the notch.
   * - R12
     - The divider register and the mux make clk_slot about 140 ps later than
       clk_bank at SS. The slice's hop from edge 4 to edge 4.5 has 833 ps and
       fits only if the two clocks are balanced, for which the plan gave no
       budget.
     - serious
     - The top balances both clocks within 30 ps at every partition's clock
       pins, each partition states the source latency that it assumes, and
       flat timing confirms it.
     - make flat-timing: flat timing across both levels at SS and FF on the
       routed levels, reporting the clock arrivals at each partition pin. Both
       clocks lie within 20.4 ps of each other at every partition pin at SS and
       20.2 ps at FF (runs/2026-12-21-flat-timing-routed). SS passes; FF misses
       hold by 2.0 ps on one scan input path, which is listed as open.
   * - R13
     - A divider register that loads slot_phase itself makes clk_slot rise at
       the mid-slot edge. Port delays referenced to clk_slot then move with
       it, so timing passes while every port is half a slot off the pipeline's
       slots.
     - serious
     - The divider loads the inverse of slot_phase, so clk_slot rises at the
       slot's first clk_bank edge. The bench drives and samples the ports
       from its own slot timing, derived from clk_bank and its own counter.
     - Every bench run, test=bank_reset in particular, and the gate-level
       runs of sign-off.
   * - R14
     - rst_slot_n alone resets the seed to zero under a table filled with
       another seed. Reads after the reset hash to other banks and return
       other indices' data without an error.
     - serious
     - rst_slot_n starts an automatic initialization with the reset seed.
       Ready and table reads are held off until it completes.
     - test=slot_reset: three slot resets under non-zero seeds in mid-traffic
       (the first after all 4,096 entries are written), each followed by a
       read-back that expects zero, and a hot bank under seed 0 that fails if
       the old hash survived; also slot resets one, three and 200 slots after
       an initialization command.
   * - R15
     - A bank reset during an initialization discards the walker's writes in
       flight, and the walker completes anyway, leaving entries with old data.
     - serious
     - The walker restarts from entry 0 after the bank reset ends, and
       completion needs one pass whose requests no bank reset discarded: a
       bank reset also restarts it when its image finds requests that the
       walker chose in the two slots before, after the last one included.
     - test=bank_reset: the whole table is written, an initialization with a
       new seed is started, and two bank resets hit it, early in the walk and
       late in the restarted walk. Ready must rise exactly 514 slots after the
       second reset, and all 4,096 entries must then read zero. The same run
       then gives the walk's end (test_walk_end): bank resets first sampled
       514 and 515 slots after an INIT command, one and two slots long, at 516
       as the boundary, and at b+512 and b+513 after rst_slot_n, each with the
       slot of ready's rise checked and every index read back as zero.
   * - R16
     - The plan's slice read path captured access B's data from the SRAM
       output in a clk_slot register at edge 6. In zero-delay simulation that
       register sees the SRAM output of the next slot's access A, which
       changes in the same time step, so simulation and hardware differ.
     - serious
     - Each read port captures its word in a clk_bank register at 5.5 (access
       A) or 6 (access B), copies it at the mid-slot edge 6.5 and checks it at
       7. Every clk_bank register that feeds a clk_slot register loads only at
       mid-slot edges. The latency stays nine slots.
     - test=workload and test=random on RTL and on netlists (sign-off's gate
       simulation), and flat timing of the half-slot hop from 6.5 to 7.
   * - R17
     - The plan loaded both accesses of a bank into two input registers at 4.5
       and chose between them at the SRAM pins by a bank-clock phase. That
       select changes at the very clk_bank edge at which the SRAM samples, so
       the SRAM's 50 ps hold rests on the select path of a mux in front of
       the macro, and the second register costs 138 flip-flops per bank.
     - serious
     - Each SRAM has one bank input register, loaded with access A at the
       mid-slot edge and with access B at the slot edge, so every SRAM input
       comes straight from a register.
     - Hold at the SRAM pins in the slice's sign-off timing at FF.
   * - R18
     - The interface gives the stash depth as 12 entries, but the depth is 24.
       With both reads and both writes on bank 5 in every slot from an empty
       stash, counting the first slot of writes as slot 0, the full rule at
       12 entries gives ready low from slot 6 after 12 writes, while the
       block takes writes through slot 11 and drops ready in slot 12 after
       24. A testbench written from the interface predicts ready wrongly in
       slots 6 to 11.
     - serious
     - The interface's full rule gives 24 entries. The rule itself
       holds at 24: the two writes of slot 11 find exactly two free entries,
       and the free count is five bits wide (0 to 24).
     - test=cases with tests/cases/bench_reserve.txt, which presents 28
       writes on one bank and expects exactly the depth to be accepted.
       tests/cases/model_r1_hot_bank_fill.txt presents exactly 24 writes, so
       at 24 entries no write of it meets ready low. Nothing checks the
       interface's figure.
   * - R19
     - The loop schedule says that allow gates the park of step 9. Read as
       written, a write that reaches the loop in the first slot of a bank
       reset image, with both reads on other banks, fits, does not issue and
       is not allowed to park, so it is lost. The next sentence of the same
       section says that it parks. The RTL parks it (a write parks when it
       neither coalesces nor issues), and its comment repeats the wording.
     - minor
     - The specification states the park as formed from the gated issue,
       with allow entering it only through the issue. No RTL change. The
       comment in the stash_loop module says the same, on the same lines
       so that the synthesized netlist is unchanged.
     - test=cases with tests/cases/model_bank_reset_parks.txt, whose writes
       reach the stash while the banks are in reset and must be kept unless
       the interface lets the reset drop them, and
       tests/cases/bench_bank_reset.txt.
   * - R20
     - The divider loaded slot_phase straight from the pin, so sign-off counted
       it as a port register of clk_bank. It sits at the clock root to start
       clk_slot early, and was clocked 197.6 ps ahead of the mean arrival of
       the top's clk_bank registers at SS, against 41.65 ps (5% of the period)
       for a port register. Naming it as a register clocked apart for pin
       timing would not be true, since no pin is timed from it.
     - serious
     - The divider loads the inverse of phase_a_q, the ordinary port register
       of slot_phase, and the clock mux takes its inverted output. Because
       slot_phase toggles at every edge, clk_slot keeps its edges. The port
       registers of clk_bank hang on a branch of the tree of their own, set to
       the mean arrival of all the top's clk_bank registers.
     - Sign-off's clocks check (port skew at SS, TT and FF), every bench run
       with its slot timing from clk_bank alone (test=bank_reset in
       particular) and the read latency of nine slots, and the gate-level runs.
   * - R21
     - At 24 entries the loop missed setup after routing. On extracted
       parasitics at SS it read WNS -113.1 ps, TNS -14,876.5 ps and 607
       failing endpoints, worst from u_request.req_rd0_bank[0], which
       reached the 24 entries' bank selects through 250 ps of buffers,
       through the age picks and the 148-bit drain word select to
       u_bus2.lane_data1[3]. The drain candidates were ready only 640 ps
       into the slot.
     - serious
     - Every term of the loop that depends on a request's index or bank is
       registered a slot ahead: each entry's view of the next slot's
       requests, its write hits and its candidate bit for each outcome, the
       coalesce flags and the requests' own bank conflicts. The loop starts
       from registers, and the specification's loop schedule gives the rule.
       The ports see no change.
     - runs/2026-12-22-stash-loop-routed: the loop at +218.8 ps after
       global routing, against +13.8 ps before. Every bench run, make xcheck
       and make model.
   * - R22
     - With the views of R21, a write of index X parks in entry e at the
       edge that loads the next slot's requests, and the next slot writes X
       again. If e's view came from its own index and bank registers, which
       hold X only after that edge, the second write finds no hit and parks
       in a second entry, so X holds two entries. With both reads of that
       slot on X's bank, e also stays a drain candidate and drains onto a
       bank whose two accesses are taken.
     - serious
     - A free entry takes the view formed from the index and bank of the
       write that parks in it, wr1's when wr1 parks there and wr0's
       otherwise, with the same select that loads its index and bank.
     - make model: pipeline_no_view_of_park fails with one entry per index,
       pipeline_reads_no_view_of_park (registered reads, depth 2) with a
       third access on a bank. An RTL copy with the view from the entry's
       own registers fails 11 of the 12 bench runs, and copies with only the
       hits, the read claims or the write banks taken that way fail 4, 10 and
       5.

Cases worked through for the 24-entry loop without a fault: a write reaching
the loop while allow is low, the slots in which allow falls and rises around a
bank reset (the stash updates at slot edges a+2 to b+1 issue nothing, and the
writes and drains lost from the updates at a and a+1 are those that the
interface lists), a bank reset in mid-traffic, initialization (the clear at
the update of the command's own writes, whose issues and drain the walker
overwrites), a full stash of 24 entries with ready, two writes to one index in
one slot and in consecutive slots, a read of a write parked in the slot
before, a drain racing a new write to the same index, and the reservation
behind ready at 24 entries. The walker, the request registers and the slice
buses were not read, so the cancel of port 0 at edge 2, the rise of the
walker's busy register at the clear and the drain's lane choice rest on the
specification alone.
