Meldorf-MPT models
==================

The ordering rules of the stash are checked with two Murphi models at the
smallest sizes at which requests collide. The message model
(model/murphi/mpt_requests.m) treats each slot's requests as one message and
the stash entries, the banks and the location of each index's newest value as
receivers that reject any message their state does not expect. The pipeline
model (model/murphi/mpt_pipeline.m) follows the top's port registers, the
stash's request registers and the loop at edge 3 slot by slot, with the ready
register and its reservation, the bank-access map, the lanes, the age order,
the drain and the initialization clear. Both check ownership (one entry per
index), data (a read returns the newest write accepted in an earlier slot),
order (no older value overwrites a newer one in a bank) and progress.

``make model`` runs them with rumur outside CI. Each model is compiled with
``cc -O2 -mcx16`` and must finish within 300 s. The same target also runs
every rule variant listed under Counterexamples and requires each one to fail
with its expected message, so that every check is seen to fail.


Case files
----------

Each counterexample is kept as a directed case in tests/cases/model_*.txt, in
the testbench's case format. A line is one slot. Comments start with ``#``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Token
     - Meaning
   * - ``r0=I``, ``r1=I``
     - table read of index I on read port 0 or 1
   * - ``w0=I:D``, ``w1=I:D``
     - table write of data D to index I on write port 0 or 1
   * - ``k0=A:V``, ``c0=A``
     - register write of V to address A, register read of A (port 0)
   * - ``x=N``
     - the line is presented in N consecutive slots
   * - ``h``
     - the line's writes are held until accepted
   * - ``y``
     - after the line, wait until ready is high
   * - ``q=N``
     - N idle slots after the line
   * - ``b=N``, ``m=N``, ``s=N``
     - rst_bank_n low from a slot edge, rst_bank_n low from a mid-slot edge,
       or rst_slot_n low, for N clk_bank cycles, starting 14 slots after the
       line

Indices, data, addresses and values are hexadecimal. N is decimal. Every case
assumes the reset seed of zero at its start, so index i lies in bank i[3:0]
and row i[11:4], and a case that changes the seed restores it at its end.
Expected values follow from Meldorf-MPT interface, section Requests that meet,
and the comments in each file state the outcome that the case is written for.


Message model
-------------

At its port, the model accepts a slot's writes (none, a table write, or an
INIT command with a new seed on port 0, and none or a table write on port 1)
into an in-order channel of two slots, which stands for the port and request
registers without their exact timing. A slot enters the loop as one step. Its
reads are chosen at that step, claim bank accesses first and compare with the
reference, then the writes coalesce, take a bank access and a lane, or park,
and one drain of any eligible entry may follow. The reference value of an index
is updated when its write passes the loop, which is the same as "accepted in an
earlier slot" because the channel keeps slot order.

The receivers and the messages they accept:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Receiver
     - State
     - Accepted messages, anything else is an error
   * - stash entry
     - free
     - park, flush
   * - stash entry
     - held
     - update (coalesce), drain, flush
   * - newest value of an index
     - in its bank
     - park, direct write, flush
   * - newest value of an index
     - in the stash
     - update, drain, flush
   * - bank
     - running
     - read, and a write only from the index that owns the word under the
       current seed (the walker's zero is exempt)
   * - bank
     - in reset
     - none

Ready is the reservation without its timing. A slot that carries k writes is
accepted only while free entries minus the writes already in the channel is at
least k, and never during a bank reset or a pending or running initialization,
including the one that follows a slot reset. The drain may pick any eligible
entry or none, which includes the specified oldest-first choice, so the run
also shows that the age order is not needed for data or ownership. Bank reset,
its release, slot reset and the walker's zero writes (one word per step) are
separate rules.

Size: STASH_DEPTH 2, four indices on two banks of one slice (two rows, two
indices per bank), two lanes, seeds 0 and 1, data 0 and 1, and a channel of two
slots. Seed 1 exchanges the banks of row 1, which is the smallest hash in which
a reseed moves an index onto another index's word. The stash entries form a
scalarset, so rumur reduces states by their symmetry.


Pipeline model
--------------

One rule is one slot edge and computes every register from its old value: the
loop at edge 3 on the request registers, the free count (port_free), the top's
ready register, the request registers at edge 2 (hash with the seed from before
the edge, and the wr0 and wr1 index compare that sets the cancel bit), and the
port registers at edge 1 from the handshake. The ready register is loaded with
the reservation of Meldorf-MPT interface, section Full: port_free must be at
least the table writes in the request registers, plus those in the port
registers, plus those granted at this edge, plus 2. Ready at the port is that
register gated by the registered bank reset, an INIT command in the port or
request registers, and a running initialization.

The loop follows the order of Meldorf-MPT specification, section Allocation
and the stash loop: reads claim A then B and search the entries as they were
before the edge, writes of port 0 then port 1 coalesce,
take an access of their bank while the slice has a lane, or park in the lowest
entry that was free before the edge, and the oldest entry that no write of the
slot updated, whose bank has a free access and whose slice has a free lane,
drains. While the registered bank reset is high the loop issues nothing, so
writes park or coalesce and nothing drains. At the edge where an INIT command
reaches the loop, every entry is cleared after that slot's own writes, the
seed is loaded, and the walker starts at the next edge, writing two zero words
per slot through the lanes while reads claim no access and are refused.

The loop does not compare the request registers with the entries itself. At
the edge that loads the request registers, every held entry registers its view
of them, as the RTL does (rtl/stash_view.v): whether each write has its index
(a cancelled port 0 write has none), whether each write is on its bank, and,
where reads pass the request registers, how many reads claim its bank. An entry
that the same edge parks takes the view formed from the write parked in it,
since its own registers hold the write only after that edge (design review R21
and R22). At edge 3 the writes coalesce on the views' hits, and the drain counts
a bank's taken accesses from the views, so that an entry whose bank two issued
accesses already hold does not drain. The constant VIEW_OF_PARK selects the
parked entry's view; the variant that gives a parked entry an empty view
instead must fail.

Three reductions keep the model small without changing its behaviour. Write
data is chosen at edge 3 and a write's index at edge 2, because the registers
before those points carry them unchanged. Reads are chosen at edge 3 and hashed
with the seed held at the previous edge, because a read's port and request
registers interact with nothing. The banks are written and read at edge 3,
access A before access B, because edges 4 to 8 delay every access by the same
amount.

Sizes: STASH_DEPTH 3 and STASH_DEPTH 2, each with three indices on two banks
of one slice (index 0 in row 0, indices 1 and 2 in row 1, so that indices 0 and
1 share bank 0 under seed 0 and indices 0 and 2 under seed 1), two lanes, seeds
0 and 1, data 0 and 1. Both sizes are needed. With the reservation, ready is
low whenever one entry is held at depth 2, so no write can coalesce there. At
depth 3, three indices can never need a fourth entry, so the stash cannot
overflow there. The depth 2 run drops the three cover points that need a write
to be accepted while an entry is held.

With READS_AT_EDGE_2 true, reads pass the request registers and the views like
the writes, hashed with the seed of edge 2, instead of being chosen at edge 3.
The registered reads multiply the states by about ten, so make model runs them
at STASH_DEPTH 2 only (pipeline_depth2_reads), where the read claims in a parked
entry's view decide its drain. Its variant without the parked entry's view must
fail on a third access to one bank.

Progress is checked as a bound. After STASH_DEPTH + 2 slots without reads,
writes or resets, the stash must be empty and ready high. With one slot less
the check fails at depth 2, where an INIT command accepted just before the
quiet slots keeps the walker busy for that long.


Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Property
     - Model
     - Check
   * - a read returns the newest write of an earlier slot
     - both
     - assertion at the read, after forwarding or the bank access
   * - one entry per index
     - both
     - invariant, and in the message model an unexpected park
   * - stash and banks hold the newest value of every index
     - both
     - invariant outside initialization (covers order and lost writes)
   * - every entry is hashed with the current seed
     - both
     - invariant (a stale entry would later drain into another index's word)
   * - no park finds the stash full
     - both
     - assertion at the park
   * - at most two accesses per bank and two lanes per slice
     - both
     - assertion in the loop, and the range of the lane count
   * - the stash empties and ready returns after quiet ports
     - pipeline
     - invariant on a count of quiet slots
   * - the stash can always return to empty with ready high
     - message
     - rumur liveness, reachable also through a reset or an INIT, so it
       shows only that no state is stuck
   * - no state without a successor
     - both
     - rumur's deadlock check (stuttering)


Results
-------

Run of 2026-12-22, 20:25 to 20:30 UTC, on the loop with its views (commit
b24d120): ``make model`` with rumur 2025.02.02, cc 12.4.0 and two threads per
model. Every model passed with all cover points reached, and every rule variant
failed with its expected message.

.. list-table::
   :header-rows: 1
   :widths: 30 30 14 10 16

   * - Check
     - Size
     - States
     - Time
     - Result
   * - requests
     - depth 2, 4 indices
     - 33,704
     - 51 s
     - no error
   * - pipeline
     - depth 3, 3 indices
     - 44,552
     - 82 s
     - no error
   * - pipeline_depth2
     - depth 2, 3 indices
     - 3,624
     - 7 s
     - no error
   * - pipeline_depth2_reads
     - depth 2, 3 indices, reads through the request registers
     - 37,089
     - 55 s
     - no error
   * - 14 rule variants
     - as listed below
     - n/a
     - 0 to 2 s each
     - each fails as expected

Two larger sizes were run once by hand from the same model sources and stopped
by the 300 s limit without a result: the pipeline model at depth 3 with four
indices, and the message model at depth 3 with four indices. At the sizes that
are run, no single pipeline size shows both a coalescing write and an
overflowing stash, so each is checked at its own depth.


Counterexamples
---------------

The specified rules gave no counterexample. Every counterexample below comes
from a variant that drops one rule, and the rule named is the one that removes
it. The case files write each scenario at full size, and those marked R1, R2
and R3 are the collision cases of Meldorf-MPT design review.

.. list-table::
   :header-rows: 1
   :widths: 24 22 34 20

   * - Variant (make model check)
     - Failing check
     - Scenario at model size
     - Rule, and case file
   * - ready without the writes in the request registers
       (pipeline_no_request_count)
     - no park finds the stash full
     - both reads hold bank 0 while a write parks, two more writes are
       accepted before the free count shows the first, and a bank reset
       stops issue, so three writes park in two entries
     - exact reservation, model_r1_hot_bank_fill.txt (R1)
   * - ready without the writes in the port registers (pipeline_no_port_count)
     - no park finds the stash full
     - a write waits in the port registers unreserved while two more are
       accepted, and reads hold bank 1 and then bank 0, so all three park in
       two entries
     - exact reservation, model_r1_hot_bank_fill.txt (R1)
   * - ready without the writes granted at the same edge
       (pipeline_no_grant_count)
     - no park finds the stash full
     - three writes are accepted in two slots while both reads hold bank 0,
       and the last two park during a bank reset into one free entry
     - exact reservation, model_r1_hot_bank_fill.txt (R1)
   * - ready without reserving writes in flight (requests_no_reserve)
     - no park finds the stash full
     - slots are accepted against the free count while earlier writes are
       still in the channel, and three writes park in two entries
     - exact reservation, model_r1_hot_bank_fill.txt (R1)
   * - no wr0 cancel (pipeline_no_cancel, requests_no_cancel)
     - one entry per index, unexpected park for an index held in the stash
     - both reads hold bank 0, and wr0 and wr1 write index 0 in one slot, so
       both park
     - wr0 cancelled on a matching wr1 index, model_r2_four_ports_one_index.txt
       (R2)
   * - parks of the clear edge survive the clear
       (pipeline_park_survives_clear, requests_park_survives_clear)
     - every entry is hashed with the current seed
     - INIT with seed 1 and wr1 to index 1 in one slot while reads hold
       bank 0, so the write parks at the clear and keeps its old bank
     - the clear wins over parks and updates of its own edge,
       model_r3_reseed_busy_bank.txt (R3)
   * - drain allowed on an entry updated in the same slot
       (pipeline_drain_hit, requests_drain_hit)
     - stash and banks hold the newest value
     - index 1 parks while both reads hold bank 0, then one read moves to
       bank 1 and a new write of index 1 updates the entry, which drains
       with the old value and is freed
     - an updated entry is not drained in that slot,
       model_coalesce_no_drain.txt
   * - writes issued to the slices during a bank reset
       (pipeline_issue_in_bank_reset)
     - stash and banks hold the newest value
     - a write accepted in the slot before the bank reset reaches the loop
       during it and is lost in a slice held in reset
     - writes park while the bank reset's image lasts,
       model_bank_reset_parks.txt
   * - a parked entry's view left empty at its park edge
       (pipeline_no_view_of_park)
     - one entry per index
     - both reads hold bank 0 while wr1 writes index 0 in two slots in a
       row; the first write parks, and the parked entry's empty view misses
       the second, which parks in another entry
     - the parked entry takes the view formed from its own write (design
       review R21), no case
   * - the same with reads through the request registers
       (pipeline_reads_no_view_of_park)
     - at most two accesses per bank (third access on a bank)
     - the parked entry's empty view counts no read claims on its bank, so
       it drains beside both reads of the next slot
     - the same rule (design review R22), no case
   * - a quiet bound of STASH_DEPTH + 1 (pipeline_short_quiet)
     - the stash empties and ready returns after quiet ports
     - INIT accepted just before the quiet slots keeps ready low one slot
       longer
     - not a rule of the design, no case

In model_r1_hot_bank_fill.txt both reads and both writes use bank 5 in every
slot, as in the review's case, so ready must fall once sixteen writes are
reserved, and every accepted write is read back first from the stash and then
from the banks. model_r2_four_ports_one_index.txt puts all four ports on one
index while the reads hold its bank. model_r3_reseed_busy_bank.txt parks
writes on odd rows of bank 5, reseeds with seed 1 (which moves odd rows to the
other bank of the pair) while a write beside the command parks, and reads back
the words that the stale entries could reach. The review's case reads all
4,096 entries after the reseed, and this file reads only those 20.


Decisions taken for the models
------------------------------

* Parks take only entries that were free before the edge, so the entry freed by
  the slot's own drain is not reused in that slot. The reservation does not
  count on drains, so reuse is never needed.
* When wr0 and wr1 both park in one slot, wr0's entry is the older one.
* A superseded wr0 still counts in the reservation, as Meldorf-MPT interface
  states in section Full, and INIT commands do not.
* While the bank reset's image lasts, the loop treats every bank access as
  taken. This follows Meldorf-MPT interface, section rst_bank_n alone, and the
  variant above shows that issuing into the slices instead loses accepted
  writes.
* At the clear, the command slot's own writes are handled first and may write
  a bank with the old seed, which the walker overwrites later, and then every
  entry is cleared. Reads of that slot search the entries from before the clear
  and return old values. Reads that reach the loop in the next slot were hashed
  with the old seed at edge 2 and are refused, because the initialization is
  marked as running from the clear edge on.
* The bank reset's discarding of requests already in the slices is a free
  outcome in Meldorf-MPT interface, section rst_bank_n alone, and is not
  modelled.


What the models leave out
-------------------------

ECC, the injection mark and the error counts, register reads and writes other
than the INIT command (the staged seed is carried by the command), the read
return path after edge 3 with its delay line and merge, rst_slot_n in the
pipeline model, the discard of requests held in the slices at a bank reset,
more than one slice, the full hash, STASH_DEPTH 24, data wider than one bit and
the same-slot forwarding of the later change. In the message model, timing is
abstract, so the exact reservation is checked only by the pipeline model.
Starvation is not checked: a drain waits as long as reads hold its bank or new
writes take both lanes of its slice in every slot. No write is lost while it
waits, and the stash fills and ready falls until the reads move.
