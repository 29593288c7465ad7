Meldorf-MPT specification
=========================

Meldorf-MPT is the flow-state table of the 1.6 Tb/s network processor. It holds
4,096 entries of 120 bits and serves two reads and two writes in every slot of
the 600 MHz slot clock, sustained under uniform indices. Each entry is stored
with eight SEC-DED check bits as a 128-bit codeword. The table is spread over
16 banks, each a single-port 256x128 SRAM (fakeram_256x128) clocked at 1.2 GHz,
so that every bank offers two accesses per slot. A seeded, invertible hash maps
the index to a bank. Reads always win their bank. A write that finds no free
access parks in an associative stash, every read searches the stash and is
served from it on a hit, and the stash drains oldest-first into idle accesses.
The chip carries sixteen of these tables, four for each 400G pipeline.

What is seen at the ports and registers is specified in the Meldorf-MPT
interface document. This document describes how the block produces it, with its
clocking, floorplan and budgets. The block is built in ASAP7 as three hardened
levels.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 18 30 12

   * - Level
     - Module
     - Instances
     - Clock ports
     - Contents
     - Cells
   * - top
     - mpt_top
     - one
     - clk_bank
     - port registers, configuration registers and counts, clock divider and
       clock mux, reset registers, distribution buses
     - 4,803 routed (estimate 10,000)
   * - stash partition
     - mpt_stash
     - u_stash
     - clk_slot
     - hash, request registers, stash entries and age matrix, slot
       allocation, search and forwarding, drain choice, initialization walker,
       return merge
     - 44,785 routed at 24 entries (estimate 22,000 at 16)
   * - bank slice
     - mpt_slice
     - u_slice0 to u_slice3
     - clk_bank, clk_slot
     - four banks, write lanes with ECC encode and injection, bank input
       registers, read capture, ECC check, return registers
     - 10,942 routed, each (estimate 20,000)

Slice k holds banks 4k to 4k+3, so bank bits [3:2] select the slice and bits
[1:0] the bank within it.

The routed counts are those of the levels' sign-offs and of make measure in
make signoff at 7a74283 (runs/2026-12-25-make-signoff). The slice and the top came out at
about a half and a quarter of their first estimates, with nothing missing from
either. Most of the slice's area is its four SRAMs, and the logic beside them is
far smaller than estimated. The top holds only the port registers,
configuration, the divider and the buses. At STASH_DEPTH 12 the first routing
runs (2026-12-21) held 4 x 10,938 slice cells, 34,209 stash cells and 4,983 top
cells, about 83,000 in all, against the required size of about 112,000 placed
cells.

STASH_DEPTH is the sizing parameter of the whole block. It was planned at 16
and may lie between 12 and 24. The slices and the top do not depend on it, so
it is chosen to bring the whole block nearest the required size, not the stash
nearest its own estimate, and it is 24, the largest depth allowed. At 24
entries the stash places at 38,306 cells and routes at 44,785 (placement
report and sign-off, runs/2026-12-25-make-signoff), less than the 1.42 growth
from placement to routing seen at 12 entries would give, because its chains now
follow the clock tree and need far fewer hold buffers. The routed block holds
4 x 10,942 + 44,785 + 4,803 = 93,356 standard cells without well taps (make
measure in the same run), still below the required size.
Nothing is added to any level to reach it. The depth is set as the default of
the parameter in the RTL, never by an override.


Function
--------

A table read returns the value of the newest write to its index accepted in an
earlier slot. Within one slot, reads come before writes, and a table write on
port 1 supersedes a table write on port 0 to the same index. Every read is
sampled and answered nine slots later. A write transfers when valid and ready
are both high at a slot edge, and ready falls only when the stash is full,
while an initialization is pending or running, and during resets.

Configuration travels in band on port 0. A write with wr0_cfg set is a register
write, and a read with rd0_cfg set is a register read that returns at the
normal read latency. The registers hold the staged hash seed, start
initialization, report its status, count corrected and uncorrectable reads and
arm an error injection. The register map is part of the interface document.


Pipeline
--------

Slot edges are numbered from the edge at which the top samples a read index.
Edges with a half number are mid-slot edges of clk_bank.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 72

   * - Edge
     - Level
     - Clock
     - Registers and work
   * - 1
     - top
     - clk_slot
     - port input registers, write handshake
   * - 2
     - top
     - clk_slot
     - configuration registers written, register read value taken into the
       top's delay line
   * - 2
     - stash
     - clk_slot
     - hash, request registers, comparison of the two write indices (port 0
       write cancelled on a match)
   * - 3
     - stash
     - clk_slot
     - stash search, update of entries by writes, allocation of bank accesses
       and write lanes, parking, drain choice, stash update, bus registers to
       the slices
   * - 4
     - slice
     - clk_slot
     - request registers and write-lane registers
   * - 4.5
     - slice
     - clk_bank
     - ECC encode and injection flips of both lanes, bank input registers
       loaded with access A
   * - 5
     - slice
     - clk_bank
     - SRAM access A, bank input registers loaded with access B from the same
       edge-4 registers
   * - 5.5
     - slice
     - clk_bank
     - SRAM access B, capture of access A read data for each read port
   * - 6
     - slice
     - clk_bank
     - capture of access B read data for each read port
   * - 6.5
     - slice
     - clk_bank
     - mid-slot copy of the captured word of each read port
   * - 7
     - slice
     - clk_slot
     - ECC check and correction, return registers (valid, data, corrected,
       uncorrectable)
   * - 8
     - stash
     - clk_slot
     - merge of the slice returns with forwarded stash data, return registers
       to the top
   * - 9
     - top
     - clk_slot
     - register read data merged, port output registers

Each read port of a slice has one capture register, loaded at 5.5 when the
read used access A and at 6 when it used access B, and a copy loaded at 6.5.
The copy exists because of the race rule under Clocks. A read sampled at edge 1
at the end of slot n is in the output registers from edge 9, which starts slot
n+9, so its latency is nine slots. This holds for every read, including
forwarded reads, register reads and refused reads. Forwarded data, the hit
flag and each read's slice number travel in a five-stage delay line in the
stash from edge 3 to edge 7. A register read carries its value from edge 2 to
edge 9 in a delay line in the top. One slot of the ten allowed is kept in
reserve.

The bank input register of each SRAM is loaded at every clk_bank edge, with
access A at the mid-slot edge and access B at the slot edge, so that every
SRAM input comes straight from a register. An SRAM read access returns the old
word. A write access does not read.


Hash
----

For index i the row is i[11:4] and bit j of the bank is i[j] XOR the parity of
(S[8j+7:8j] AND i[11:4]), for j from 0 to 3, where S is the 32-bit active seed.
The map is invertible because the row is kept and, for a fixed row, the bank
is i[3:0] XOR a constant. The active seed is loaded from the staged seed
(register SEED) by an initialization, and is zero after rst_slot_n. The hash is
computed at edge 2 for the two reads and the two writes.


Allocation and the stash loop
-----------------------------

The stash holds STASH_DEPTH entries, each with a valid bit, the index, the
bank, the 120 data bits and the injection mark, and an age matrix that orders
the entries by allocation. Search, parking and drain choice form one loop that
closes in a single slot at edge 3, because a read must see a write parked in
the slot before. The loop's state changes only at edge 3. Part of that state
is each entry's view of the next slot's requests, which load their request
registers at the same clock edge (their edge 2). The views are the only path
from the request stage into the loop's state, and the loop schedule below
gives their rule.

At edge 3, in this order:

1. Reads claim bank accesses, port 0 before port 1. The first claim on a bank
   is access A, the second access B. Each read also searches the stash as it
   was before this edge's update, and a hit marks the read for forwarding.
2. The write of port 0, then the write of port 1, is placed. A write whose
   index is in the stash updates that entry in place. Otherwise it takes a
   free access of its bank if its slice still has a free write lane, each
   slice having two lanes per slot. Otherwise it parks in a free entry.
3. One drain is chosen: the oldest entry that no write of this slot updated,
   whose bank still has a free access and whose slice still has a free lane.
   Its entry is freed.

A write parks only in an entry that was free before the update, so an entry
freed by the slot's own drain is reused from the next slot on. The reservation
behind ready never counts on drains, so no park needs it. When both writes
park in one slot, the entry of port 0 is the older one.

The two write indices were compared at edge 2 and the port 0 write cancelled
on a match, so one index never holds two entries. Because reads claim first
and a bank has two accesses, a read is never refused for lack of an access, and
a read's access is A unless another read took A. The stash guarantees at most
two accesses per bank per slot, A and B distinct.

A read that hits the stash still takes its bank access, and the merge at edge
8 takes the stash's data and flags in place of the slice's return, whose valid
bit it still requires. The forwarded flags are always clean, so a forwarded
read returns rerr low and counts nothing.

Each slice carries two write lanes per slot, shared by new writes, the drain
and initialization writes. A drain therefore waits whenever both new writes of
a slot go to its slice or its bank has no free access. Initialization writes
use a lane code (lane_zero) instead of data.

While the image of a bank reset lasts, the loop issues nothing, so every write
that reaches it parks or updates an entry, reads are refused and no drain is
chosen. The reservation behind ready covers these parks like any other. The
bus registers take the loop's results at edge 3 and hold them for the slices
in the next slot, so the slices receive nothing from the second slot of the
image until the slot after it ends. The
requests on the buses in the first slot of the image were chosen before it,
and the slices discard them unless the bank reset was held across one slot
edge only. The interface document gives the outcome for each slot.


Loop schedule
^^^^^^^^^^^^^

The loop is evaluated in the slot that ends at edge 3, from registers only.
Everything in it that depends on a request's index or bank is computed a slot
ahead, at the clock edge that loads the request registers (the requests' edge
2, which is also the previous slot's edge 3), and stored in registers of the
loop. Nothing is speculative: each stored value equals what the step that
uses it would compute from the registers at the start of the slot, so the
order above remains the only rule. The inputs of the slot are the request
registers loaded at edge 2 (valid, index and bank of both reads and both
writes, the write data and the injection mark of port 0, the clear pulse
req_init, and the bank conflicts among the requests), the loop's own state
loaded at the previous edge 3 (valid bits, index, bank, data, mark and view of
every entry, the age matrix, the coalesce flags and the free count), the
walker's busy register, and cfg_bank_reset, which the top drives from a
register and which may settle as late as 500 ps into the slot. Allow is high
when the walker is idle and cfg_bank_reset is low.

The first two steps are made a slot ahead. The rest follow in the slot.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - Formed from
     - Result
   * - 1
     - the hashed banks of the requests that load at edge 2 (a read counts
       when it is valid)
     - the request stage's bank conflicts, registered at edge 2: rd1_b (rd0
       claims rd1's bank), for each write whether one read or both reads
       claim its bank, and same_bank (both writes on one bank). rd1 takes
       access B when rd1_b is set.
   * - 2
     - every entry's index, bank and valid bit after the previous edge 3
       (for an entry parked at that edge, the parked write's index and bank),
       against the requests of step 1
     - each entry's view, registered at that edge: hit_wr0 and hit_wr1 (the
       entry is valid, a write is valid after the wr0 cancel and has the
       entry's index), read_one and read_two (one or both reads claim the
       entry's bank), with_wr0 and with_wr1 (a write is on the entry's
       bank), the four candidate bits of the entry defined below, and the
       flags coalesce0 and coalesce1, the OR of each write's hits over the
       entries
   * - 3
     - steps 1 and 2
     - wr0 fits when valid, not coalescing and both reads do not claim its
       bank. wr1 fits when valid, not coalescing and, if wr0 fits on the same
       bank (stacked), no read claims that bank, otherwise both reads do not
       claim its bank. A fitting wr0 takes access B when a read claims its
       bank, a fitting wr1 when it is stacked or a read claims its bank.
   * - 4
     - the candidate bits of step 2 and the age matrix
     - for each outcome of step 3 (neither fits, wr0 only, wr1 only, both),
       the one-hot oldest candidate: a candidate none of whose older entries
       is a candidate
   * - 5
     - step 3
     - the outcome selects the candidate vector and the oldest candidate
       (pick) of step 4
   * - 6
     - allow
     - read claims, write issues (a write issues when it fits), the drain
       (pick) and the drain's valid bit are gated by allow
   * - 7
     - pick and the entries
     - the drain word (mark, bank, row, data), an and-or select by pick. The
       drain takes access B when read_one of its entry is set or a fitting
       write has with_wr0 or with_wr1 set.
   * - 8
     - steps 2, 3 and 6, the valid bits
     - a write that neither coalesces nor issues parks, wr0 in the lowest
       entry free before the edge and wr1 in the highest
   * - 9
     - steps 2 and 8
     - each entry's load enable (parked into or hit) and its source: wr1 when
       hit by wr1 or parked into by wr1, else wr0
   * - 10
     - steps 6, 8 and 9, the requests that load at this edge
     - the valid bits after the edge and, from them, step 2 for the next
       slot

The candidate bits of step 2 start from a base: the entry is valid, neither
write hits it, and read_two is low. Each outcome then removes entries as
follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Outcome of step 3
     - Entry e stays a candidate when, beside the base
   * - neither fits
     - always
   * - wr0 only
     - not (read_one and with_wr0)
   * - wr1 only
     - not (read_one and with_wr1)
   * - both
     - not ((read_one or with_wr0) and with_wr1), not (read_one and
       with_wr0), and not both writes in its slice

These rules are exactly the rule of step 3 of the order above: the bank keeps
a free access for the drain, and in the last case the slice keeps a lane. A
single new write always leaves its slice a lane.

At edge 3 the registers load as follows. An entry's valid bit is cleared when
it is the gated drain and set when a write parks in it, and every valid bit is
cleared by the clear pulse or the reset, which win over the slot's parks. For
every pair of entries e below f, the age bit "e older than f" is set when f is
parked into and cleared when only e is, so when both writes park in one slot
wr0's lower entry is the older. The free count adds the drain's valid bit and
subtracts one for each park, and is loaded with STASH_DEPTH by the clear or
the reset. Each slice's bus registers load its claimed reads, lane 0 with wr0
when wr0 issues to the slice, lane 1 with wr1 when wr1 does, and the drain on
the lane that is left, lane 1 when wr0 takes lane 0 and lane 0 otherwise. The
read search compares each read's index with the entries before the edge,
beside steps 3 to 9, and loads the hit flag and the entry's data into the
read's delay line.

Each entry's view loads at the same edge, as step 10 gives. An entry that is
parked into takes the view formed from the parked write's index and bank,
because its own index and bank registers load only at that edge. The hits,
the candidate bits and the coalesce flags include the valid bit after the
edge, so an entry that is drained, cleared or reset at the edge is neither hit
nor candidate in the next slot, and the view of a free entry is never used.
The stored values therefore equal what the same steps would compute inside
the slot from the request registers and the entries. The pipeline model
checks the rule for the parked entry, and a view formed from the entry's own
registers fails it.

Allow gates only the results of step 6, which keeps cfg_bank_reset off the
head of the loop. It reaches the park of step 8 only through the issue: a write
parks when it neither coalesces nor issues, so a write that would have issued
parks while allow is low. The choice of steps 3 to 5 is made
as if allow were high. When allow is low nothing issues or drains, so that
choice is not used, and every write parks or coalesces as stated above.


Ready
-----

Ready is formed at the top as a register from the stash's registered count of
free entries (port_free). That count reflects the stash update at edge 3, and
the writes of the three slots before it are still on their way to the loop, so
ready reserves an entry for each of them and for the two writes that it may
grant itself. "Full" is defined by exactly this reservation, and its formula is
given in the interface document. With it, a write that reaches the loop always
finds a bank access, its own entry or a free entry, and no accepted write is
lost outside resets. An assertion in the stash loop checks that no park finds
the stash without a free entry.

The ready register is loaded low while an initialization is pending or
running, or a bank reset restarts one (see Initialization), and it is gated at its output by the registered slot reset, the
slot-domain image of the bank reset and the port register that holds an INIT
command. Ready is therefore low in the first slot in which the logic behind
the port cannot take a write. Read acceptance at the port registers is gated
the same way, and the stash refuses reads that reach the loop while the walker
runs or the image of a bank reset lasts.


Initialization
--------------

A register write to INIT, accepted in slot c, is held in a port register
(cfg_init) during slot c+1, and the top keeps ready low from then on until
the stash's walker is done. The pulse travels with the port registers of slot
c, so it arrives at the loop together with the last writes that were accepted
before it. At that edge every stash entry is cleared and the staged seed
becomes the active seed in the same update. The walker then writes encoded
zero to all 4,096 entries through the normal request path, eight per slot, for
512 slots. It uses both lanes of every slice, writing banks 0 and 1 of each
slice in one slot and banks 2 and 3 in the next, one row every two slots.
While it runs, reads claim no bank access and are returned with rvalid low,
and register reads are served from the top. Ready rises in slot c+516.

A bank reset during an initialization restarts the walker from entry 0 once
the bank reset ends, and the initialization completes only after a pass whose
requests no bank reset discarded. The slices discard the requests on their
buses in the first slot of a bank reset and, when it lasts longer, in the
next, which the walker chose in the two slots before the bank reset's image
began. The walker therefore keeps whether it chose requests in each of the last
two slots, and an image that finds either restarts the walk, also after its
last request. The top keeps the walker's busy output of the last two slots in
the same way (walk_restart), so that ready is low, STATUS reads one and table
reads are refused from the image's first slot on, one slot before the walker's
busy register rises again. rst_slot_n starts an initialization with the reset
seed of zero as soon as it ends, because a table whose contents were hashed
with another seed must never be read.

The clear takes precedence over the parks of the same update, so a write of
the command's slot that would park there is dropped. Because the walker covers
every bank and row, it overwrites any write that was issued to a bank under the
old seed, in the command's slot or earlier, and the clear removes every parked
write. No entry hashed with the old seed survives.


ECC
---

The code is a (128, 120) odd-weight-column SEC-DED code. The check-bit columns
are the eight unit vectors, and data bit d takes the d-th byte value, in
increasing order, whose weight is odd and at least three. These are exactly the
120 such bytes, so every check bit covers 63 data bits. The codeword holds the
data in bits 119 to 0 and the check bits in 127 to 120.

A slice encodes each lane at edge 4.5 and applies the injection flips there.
It checks each read at edge 7. An odd syndrome marks one bit in error, which
is corrected. Every odd syndrome is a column, so no odd syndrome is left
unmatched. An even, non-zero syndrome marks two bits in error, and the data
bits pass uncorrected. The return carries a corrected flag and an
uncorrectable flag. The merge at edge 8 takes the stash's flags, which are
clean, for a forwarded read, and the top counts the flags of table reads after
the merge in two saturating 16-bit counts. rdN_rerr is the uncorrectable flag.

The injection mark (16 bits) travels with its write through the stash, so a
write that parks keeps its mark until it drains. A write on port 1 carries no
mark, and an update of an entry from port 1 clears the entry's mark.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 32

   * - Clock
     - Source
     - Period
     - Uncertainty (setup, hold)
   * - clk_bank
     - port of the top
     - 833 ps
     - 25 ps, 8 ps
   * - clk_slot
     - divider register at the top, behind the clock-mux wrapper
     - 1,667 ps
     - 50 ps, 8 ps

The constraints use 833 ps and 1,666 ps, so that every slot edge coincides
exactly with a clk_bank edge.

The divider register is clocked by clk_bank at the root of its tree, ahead of
every other register, so it takes no port. It loads the inverse of the phase
register phase_a_q, which loads slot_phase at every clk_bank edge, and the
wrapper takes the divider's inverted output. slot_phase is high during the
first clk_bank cycle of each slot and toggles at every edge, so phase_a_q is
high after a mid-slot edge, and the divided clock rises at the clk_bank edge
that starts a slot (the slot edge) and falls at the other clk_bank edge of the
slot (the mid-slot edge). The divider has no reset and is never stopped, and
its phase is the one that the match-action stages use, whatever the resets do.
The divided clock goes through the clock-mux wrapper (mpt_clock_mux), which
passes clk_bank instead when test_mode is high. The generated clock clk_slot, divided by two from
clk_bank, is declared on the output pin of the wrapper's cell, not on the
divider register. Partitions receive clk_slot as a port and never divide on
their own.

A phase register (half_q) loads slot_phase at every clk_bank edge, so it is
high between the mid-slot edge and the next slot edge. At a clk_bank edge,
half_q high therefore marks a slot edge and half_q low a mid-slot edge. The top
drives each slice's slot_phase port from two clk_bank registers in series after
the pin, which reproduce the pin's waveform one slot later, and each slice
forms its own half_q from it.

The top balances clk_bank and clk_slot within 30 ps at the clock pins of every
partition, at each corner. Each partition's constraints state the source
latency that it assumes for both clocks, and flat timing across both levels
confirms the arrival and the balance. The balance matters because the hops from
edge 4 to 4.5 and from 6.5 to 7 in the slices are half a slot long between the
two clocks.


Race rule
^^^^^^^^^

In zero-delay simulation, of RTL and of netlists alike, clk_slot is the output
of a register clocked by clk_bank. At a slot edge every clk_bank register
updates in the same time step, and clk_slot rises a delta cycle later. A
clk_slot register then samples the new value of any clk_bank register that
changed at that edge, while in hardware, with balanced clocks, it samples the
old one. To keep simulation and hardware equal, every clk_bank register whose
output reaches a clk_slot register loads only at mid-slot edges, which also
gives such paths half a slot. Transfers from clk_slot to clk_bank are not
affected, because the clk_bank register samples before clk_slot rises, in
simulation and in hardware alike.

In the slice's read path, the read data captured at 6 (a slot edge) is copied
at 6.5 before the clk_slot check at 7 to follow this rule. In the top, the
slot-domain image of the bank reset is loaded at a mid-slot edge for the same
reason. The bench drives the ports from its own slot timing, derived from
clk_bank and its own counter, never from a signal of the design, because port
delays referenced to clk_slot itself would hide a wrong divider phase.


Resets
------

Both resets are synchronous and active low, and each level registers them
before use. No port accepts a transfer while the logic behind it is in reset,
so ready and read acceptance are gated at the top by the registered resets and
by a pending initialization, not only by registers that a reset clears a slot
later.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Reset
     - Domain
     - While asserted
     - First slots after it ends
   * - rst_slot_n
     - top slot logic, stash
     - port registers, configuration registers, counts, injection, seed and
       stash cleared, ready low, reads refused, slices finish what they hold
     - register reads served from the first slot, automatic initialization
       with seed 0, ready low and table reads refused until it completes
   * - rst_bank_n
     - slices, top bank-clock logic
     - slot clock running, ready low and table reads refused, stash keeps its
       entries and issues nothing, requests in the slices discarded
     - stash resumes issuing, ready rises unless the stash is full or an
       initialization runs, a walk in progress restarts from entry 0

The top registers rst_slot_n on clk_slot and drives the stash's rst_slot_n
port from that register. The stash registers it once more, so that it enters
and leaves reset one slot after the top. The top holds ready low and refuses
table reads during that extra slot.

The top registers rst_bank_n on clk_bank and passes it on through a copy
loaded at mid-slot edges. The copy drives the slices' rst_bank_n ports and,
through one more clk_slot register, the slot-domain image of the bank reset
(cfg_bank_reset). The copy is required by the race rule. As a consequence the
bank reset is taken only as sampled at slot edges, and a low value seen only at
a mid-slot edge has no effect, so the reset must be held across at least one
slot edge. The slices register the copy once more before use.

The edges at which each reset takes effect at the ports, and the writes that a
bank reset can lose, are given in the interface document. The registers in the
bank domain that are reset are the SRAM chip enables and the valids of the
read path. The SRAM contents are not reset, and data registers carry no reset.


Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - test_mode
     - scan_en
     - Clocking
   * - func
     - 0
     - 0
     - clk_bank at 833 ps, clk_slot divided from it
   * - shift
     - 1
     - 1
     - the clock mux passes clk_bank as clk_slot, and every chain shifts at
       100 MHz

Scan uses the ASAP7 scan flip-flop SDFH, which has only a QN output. The
project's own odb script swaps it in before the first placement, so that every
placement and outline already carries its area, and chains are stitched by
location after global placement. There are twelve chains at the top's ports:
chains 0 and 1 in the top, chains 2 and 3 in u_stash (its chains 0 and 1), and
chains 4+2k and 5+2k in u_slicek (its chains 0 and 1). In the RTL every level
declares scan_en, test_mode, scan_in and scan_out, ties its own scan_out bits to
zero and passes the partitions' scan_out through. Clock gates are ICG cells in
a wrapper (mpt_clock_gate) whose test enable is scan_en. SRAMs, clock gates and
the clock mux sit behind wrappers.


Partition interfaces
--------------------

Partition ports use these prefixes. Clock, reset and scan ports keep the top's
names at every level.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Prefix
     - Level
     - Signals
   * - port\_
     - stash
     - table traffic from the top's edge-1 registers, returns to the top,
       port_free and port_init_busy
   * - cfg\_
     - stash
     - staged seed, initialization pulse, bank reset as seen in the slot domain
   * - s0\_ to s3\_
     - stash
     - the bus to and from slice k, named as the slice's own ports
   * - acc\_, lane\_
     - slice
     - read and write requests, write data, injection marks and the zero code
   * - ret\_
     - slice
     - read returns with their flags

Every partition output is driven straight from a register, so a partition's
output budget is a register's clock-to-output delay plus wire.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Edge of the stash
     - Signals
     - Layers
     - Track use
   * - north (port\_, cfg\_)
     - 594
     - M3, M5
     - 22%
   * - east and west, per slice
     - 568
     - M4, M6
     - 24%

Each slice bus has 322 signals from the stash (two read requests of 12 bits,
two write requests of 12 bits, two lanes of 120 data bits and 16 injection
bits, two zero codes) and 246 back (two returns of 123 bits). The north edge
carries 308 signals from the top, 252 to it and 34 of configuration. The track
use counts M3 at a 36 nm pitch and M5 at 48 nm over the 56 um north edge
(2,721 tracks), and M4 at 48 nm and M6 at 64 nm over the 64 um window that
faces each slice (2,333 tracks). Each long edge of the stash has two such
windows.


Floorplan
---------

The SRAM is 16.72 um by 84 um, with every signal and supply pin on one long
edge in M4. It is placed only in R0, MY, MX or R180, because the process keeps
every gate in one direction. Its height sets the slice's height.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Outline
     - Placement
   * - slice
     - 149.15 um by 92.16 um
     - SRAMs upright in two mirrored pairs, each pair facing a shared logic
       channel, retiming and return logic at the east edge, which faces the
       stash in R0
   * - stash
     - 76.46 um by 191.78 um
     - spanning the partition row, entries and loop in the middle, each
       slice's bus registers at the edge facing it, port side to the north,
       a band kept free under the forwarding and return merge logic for the
       later change
   * - top
     - 643.25 um by 214.38 um
     - partition row of 398.99 um by 196.01 um centred at the south, slices 0 and 1
       stacked west of the stash and 2 and 3 east of it, channels of 12 um,
       port registers, configuration and the clock divider in a strip along
       the north edge above the row

Slices 0 and 2 sit in the south half of the row and slices 1 and 3 in the north
half. Slice 0 is placed R0, slice 1 MX, slice 2 MY and slice 3 R180, so that
every slice's pin edge faces the stash across one channel and the two slices on
each side mirror each other about the channel between them. The slice's pins
lie in the 64 um of its east edge nearest that channel, which is the part that
faces the stash.

Partitions route signals on M1 to M6, with supply straps on M5 and M6 and
supply pins on M6. The top routes signals up to M7 and carries its grid on M8
and M9, joined to the partitions' M6 pins through M7. Signal pins of a
partition lie on M4 and M6 on east and west edges, and on M3 and M5 on the
stash's north edge, with supply straps kept out of the pin window. The top's
supplies are fed at bump sites on M9.


Outlines
^^^^^^^^

Utilization is the area of standard cells and macros over the core, measured on
the final database, where an SRAM counts with its LEF outline of 16.72 um by
84 um, 1,404.5 um2. The Liberty view gives 1,375.9 um2, so synthesis reports
understate each SRAM by 28.6 um2. The estimates below assume about 0.14 um2
per cell in the slice and 0.18 um2 in the stash, from a mix of SDFH flip-flops
(0.36 um2) and logic cells of 0.04 to 0.13 um2. Counting the registers of the
pipeline gives about 5,700 flip-flops in the stash and 1,900 in a slice, which
is why the stash's average is higher.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Slice
     - Stash
   * - SRAM area (LEF)
     - 4 x 1,404.5 = 5,618 um2
     - none
   * - standard cells (estimate)
     - 20,000 x 0.14 = 2,800 um2
     - 22,000 x 0.18 = 3,960 um2
   * - target utilization
     - 54%
     - 50%
   * - core area needed
     - 15,589 um2
     - 7,920 um2
   * - outline
     - 92 um high (84 um SRAM and 4 um above and below) by 168 um
     - 56 um by 140 um (1:2.5)
   * - utilization of the outline
     - 54.5%
     - 50.5%

These were the first estimates. The flow sizes each outline from the
synthesized netlist with the scan flip-flops in: the SRAMs plus the cell area
grown by a factor to the routed database, over the target utilization. The
factors come from trial runs through routing.

The slice's 1,344 um2 of cells, grown by 1.20, give a core of 146.448 um by
91.260 um and a die of 149.148 um by 92.160 um (13,745.5 um2), which came out at
54.17% on the final database (make measure, runs/2026-12-25-walk-restart).

The stash spans the partition row, so that at 24 entries it stays near 1:2.5:
its die is 191.784 um high, 2.112 um above the row's foot, with a core 189.000
um high. A trial on a core grown by 1.18 reached 48.00% at global routing, a
growth of 1.136, and at 12 entries the final database held 1% more than global
routing, so the factor is 1.15. With the loop's views the scan netlist holds
5,926 um2 of cells (build/mpt_stash/logs/1_floorplan.log of the build signed
off in runs/2026-12-25-make-signoff), which gives a core of 72.144 um by
189.000 um and a die of 76.464 um by 191.784 um (14,664.6 um2, 1:2.51); the
final database of that build is at 48.84% in the flow's report (cells over the
core, without taps). The run records of the stash's outline give the trials.
A soft placement blockage of 13 rows across the core, 22 um under its north
edge, keeps 253.2 um2 free for the later change, whose trial synthesis adds
141 um2 of cells.

The partition row is 149.148 + 11.844 + 76.464 + 11.952 + 149.148 = 398.556 um
wide and 92.160 + 11.688 + 92.160 = 196.008 um high, with the channels as
placed in the top's database (make measure in make signoff at 7a74283,
runs/2026-12-25-make-signoff). Each slice faces the stash along the 64 um of its
edge that holds its pins. A strip of 15 um along the north edge holds the port
registers under their pins, the configuration registers and the clock divider,
which brings the height to 214.380 um, and a 3:1 outline then needs 643.248 um.
The top's die is 643.248 um by 214.380 um (137,899.5 um2), with a band of about
122 um at each end of the partition row that belongs to the top alone. The
slice height and the partition areas are fixed by the SRAM and the
utilizations, so these bands are the only way to reach 3:1. The signed-off
design must be within one point of 54% in the slice and 50% in the stash, and
the later change within two.


Timing budgets
--------------

All figures are at SS, 0.63 V, 100 C. Flip-flop figures are read from the
ASAP7 RVT Liberty at moderate slew and light load, where an SDFH has about
100 ps of clock-to-output delay and about 40 ps of setup. The SRAM has only a
typical view, so its 218 ps clock-to-output delay, 50 ps setup and 50 ps hold
are derated by 10% to 240, 55 and 55 ps, and every figure that rests on them
is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Path
     - Derivation
     - Left for logic and wire
   * - read input to port register (top)
     - 1,667 - 1,085 input delay = 582, less 50 uncertainty, 30 port-register
       spread, 40 setup
     - 462 ps
   * - port register to read output (top)
     - 582, less 50 uncertainty, 30 spread, 100 clock-to-output
     - 402 ps
   * - write input to port register (top)
     - 1,667 - 750 = 917, less 50, 30, 40
     - 797 ps
   * - ready register to wrN_ready (top)
     - 917, less 50, 30, 100
     - 737 ps
   * - stash loop, edge 3 to edge 3
     - 1,667, less 50 uncertainty, 100 clock-to-output, 40 setup
     - 1,477 ps
   * - edge 4 to 4.5 (slice, clk_slot to clk_bank)
     - 833, less 80 uncertainty of the crossing (50 and 30 of balance), 100,
       40
     - 613 ps
   * - bank input register to SRAM (slice)
     - 833, less 25, 100, 55 SRAM setup, 35 early SRAM clock
     - 618 ps (estimate)
   * - SRAM to capture register (slice)
     - 833, less 25, 240 SRAM clock-to-output, 40 setup
     - 528 ps (estimate)
   * - edge 6.5 to 7 (slice, clk_bank to clk_slot)
     - 833, less 80, 100, 40
     - 613 ps
   * - register to register across a partition edge (clk_slot)
     - 1,667, less 50, 100, 40
     - 1,477 ps, of which the sender keeps 300 ps to its pin and the channel
       100 ps

Port budgets count from the mean clock arrival at the port registers, so the
clock insertion delay drops out and only the spread around the mean remains.
The table allows 30 ps for that spread. The port registers sit in the north
strip directly under their pins.

The stash loop is expected to be the longest path in the design. It runs from
the request registers through the index comparison against every entry, the
placement of two writes in order, the free-entry picker for up to two parks,
the age-matrix drain choice and the entry load enables. A hand count gives
about 30 levels of RVT logic at about 40 ps each, some 1,200 ps against the
1,477 ps above, and the figure will be replaced by that of the first synthesis.
The later same-slot forwarding adds two 12-bit comparisons of each read against
the slot's own writes beside the search, off the loop's critical path.

For the SRAM inputs, hold is the binding check. The SRAM's derated hold of 55 ps
plus 8 ps of hold uncertainty is 63 ps, while an SDFH's fastest clock-to-output
delay at FF is about 38 ps (36 ps with the early derate). Clocking each SRAM
30 to 40 ps ahead of its input registers meets the derated hold at every corner
without long buffer chains, and costs the 35 ps taken above on the SRAM's input
path.

At partition boundaries the sender keeps 300 ps from its clock to its pin, so
each partition output has an output delay of the period less 300 ps. A 12 um
channel adds up to 100 ps, so partition inputs driven across a channel have an
input delay of 400 ps. The stash's north inputs come from the top's port and
configuration registers over a bus of up to about 60 um and have 500 ps. The
same 400 ps apply to the slices' clk_bank inputs (slot_phase, rst_bank_n).
Every partition assumes a source latency of 200 ps for its clocks. Flat timing
with extracted parasitics across both levels confirms these budgets.


Power and other budgets
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Budget
   * - static IR drop
     - 0.8% inside each partition, 1.7% in the top's grid, 2.5% in total
   * - SLVT cells
     - at most 35% of the cells at each level, counted by the project's own
       script
   * - SRAM power
     - 6 mW per instance in the IR analysis, 96 mW for the sixteen
   * - utilization
     - 54% in the slice and 50% in the stash, on the final database
   * - channels between partitions
     - 12 um
   * - SRAM input hold
     - 50 ps at every corner, met by clock arrival at the SRAM

The IR-drop limit is shared between the levels because their drops add. A
cell in a slice sees the drop of the top's grid down to the slice's M6 pins and
then the slice's own drop, so 1.7% and 0.8% make up the 2.5% allowed in total.


Measured figures
^^^^^^^^^^^^^^^^

The sizes and budgets above are first estimates. The table gives the figures
of the first synthesis, placement and routing next to them, and those of the
frozen stash at 24 entries, with the run that made each.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Estimate
     - Measured
     - Run
   * - slice cells, synthesized and placed
     - 20,000
     - 8,970 and 8,741
     - 2026-12-21-slice-place
   * - slice standard-cell area, placed
     - 2,800 um2
     - 1,394 um2
     - 2026-12-21-slice-place
   * - stash cells at STASH_DEPTH 16, synthesized
     - 22,000
     - 28,076
     - 2026-12-21-stash-place
   * - stash cells at STASH_DEPTH 12, synthesized and placed
     - 22,000
     - 24,330 and 23,943
     - 2026-12-21-stash-place
   * - stash standard-cell area, placed
     - 3,960 um2
     - 3,766 um2
     - 2026-12-21-stash-place
   * - stash cells at STASH_DEPTH 24, synthesized and placed
     - 22,000
     - 38,899 and 38,306
     - 2026-12-25-make-signoff (sign-off, placement report)
   * - stash cells and utilization at STASH_DEPTH 24, routed
     - 50%
     - 44,785 cells, 49.29% with taps
     - 2026-12-25-walk-restart (make measure)
   * - top cells, synthesized, partitions as black boxes
     - 10,000
     - 2,315
     - 2026-12-21-top-place
   * - stash loop delay at SS
     - 1,200 ps
     - placed worst clk_slot slack +39.2 ps at 12 entries, and +35.2 ps on the
       loop at 24 entries, against 1,617 ps (estimate: ideal clocks); at 24
       entries after routing the loop misses by 104.2 ps (sign-off); with the
       loop's views the stash meets setup at +18.7 ps (sign-off)
     - 2026-12-21-stash-place, 2026-12-22-stash-loop, 2026-12-22-stash-outline,
       2026-12-25-make-signoff
   * - clk_slot delay behind clk_bank at the divider and mux, SS
     - about 140 ps
     - not measured until the top's clock tree is built
     -

The slice holds less than half of the estimated cells, because its four SRAMs
carry most of its area, and the top holds a quarter. Both outlines are sized
from these figures (slice 149.15 um by 92.16 um, top 643.25 um by 214.38 um),
as the floorplan section derives.

Verification
------------

The stash's ordering rules are model-checked at the smallest colliding sizes,
as described in the Meldorf-MPT models document, which also gives the runs,
their results and what the models leave out. The rules stated here gave no
counterexample there. Each variant that drops one of them fails, and its
scenario is kept as a directed case in the project's test inputs.

One self-checking top-level testbench, written from the interface document,
tests all levels in place. Its runs are workload (sustained uniform traffic,
printing the figure accesses_per_slot and giving the activity for power),
hotbank, collide, forward, init, ecc, bank_reset, slot_reset, config,
overwrite, cases (directed case files) and random. The kit's SRAM simulation
model ORs each write into the old word, so the project simulates its own
behavioural model of the SRAM with a plain overwrite, written from the
macro's views. Sign-off is the installed signoff command at each level. The
project's own scripts cover scan shift through every chain, a four-state reset
simulation, flat timing, utilization, channels, pin sides, SLVT share and
routing layers.


Same-slot forwarding ECO
------------------------

After first sign-off, a table read returns the data written to its index in its
own slot, as the interface document's same-slot forwarding variant defines. The
change is taken as an ECO in the stash partition alone, on the signed-off stash
database, with the outline, pins, slices, top, limits and read latency as signed
off.

In the patched RTL each read port's forwarding search (stash_forward) is left as
it is, and a same-slot stage of its own (stash_same_slot, instances u_same_rd0
and u_same_rd1) follows it. The stage compares the read index with the two
write request registers of the same slot. A match on port 1, then on port 0,
selects that write's data ahead of the entry data that the search found, and
any match sets the hit flag that the delay line carries to the merge at edge 8.
A port 0 write to the index of port 1 has already been cancelled at edge 2, so
at most one write matches. No register is added, the stash loop is not touched,
and the merge is unchanged, because a forwarded read already takes the stash's
data and clean flags. The RTL, bench and reference model changes are the patch
in eco/, which make applies to a copy of the repository.

Trial synthesis of the patched stash, with the signed-off stash's settings,
gives these figures (run 2026-12-22-eco-dry-run):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Signed off
     - Patched
     - Added
   * - cells
     - 24,279
     - 25,380
     - 1,101
   * - cell area
     - 3,332.77 um2
     - 3,448.43 um2
     - 115.66 um2

One forwarding search synthesized alone (RVT cells at the slow corner, 1,666
ps) grows from 1,218 cells and 106.01 um2 to 1,795 cells and 156.68 um2, so the
two read ports add about 1,150 cells and 101 um2 of their own, which agrees with
the whole stash. The floorplan keeps room for about 120 um2 of cells, 1.3% of
the stash's core, beside the forwarding and return merge logic.

The synthesis of the stash is flat and maps for delay, so the mapper chooses
cells afresh across the whole netlist. A first form of the patch, which put the
write compares and the data select inside stash_forward, left no net of the
routed forwarding select in the patched netlist: the cones of its changed
registers held 6,181 cells (750.20 um2), and the ECO's routing did not finish
(run 2026-12-23-eco-layout). The patch therefore leaves the forwarding search as
a module that the change does not touch, the ECO's synthesis keeps the two
same-slot stages as modules of their own through mapping, and the comparison
reuses the signed-off nets at the stages' inputs, which Yosys proves to carry
the same functions (ECO flow below).

ECO flow
^^^^^^^^

The ECO stage starts from the signed-off stash database and writes every step
to its own database under build/mpt_stash_eco.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Work
   * - changed signals
     - Yosys proves the signed-off and the patched RTL equal point by point, with
       registers and named wires matched by name, and lists the registers and
       clock gates that the unproven points reach through logic. A second proof,
       with the signed-off forwarding outputs renamed to the names that the
       patch gives them (flow/mpt_stash_eco/cuts.txt), lists the wires that are
       proved equal and that no unproven point reaches.
   * - synthesis
     - The patched RTL with the signed-off stash's settings, the two same-slot
       stages kept as modules through mapping; the netlist is then flattened,
       and the flat netlist is what sign-off's equivalence compares with.
   * - comparison
     - Each net of both synthesized netlists gets a structural signature: the
       gate's function (its cell without drive strength and threshold voltage)
       over its inputs' signatures, with like pins in sorted order; a buffer
       passes its input's signature on. Every input of those registers whose
       signature differs is a changed endpoint, and its cone is taken from the
       patched netlist back to registers, ports, nets that have a twin in the
       signed-off netlist, and nets that bear the name of a wire proved
       unchanged, whose signed-off net still stands in the database with its
       synthesized driver.
   * - patch (1_netlist)
     - The cone cells are created in the database, the changed endpoints move to
       them, and every gate left without a load is removed, back through its
       inputs.
   * - placement (2_place)
     - New cells start at the mean position of the cells they connect to, and
       global placement of the new cells alone (target density 0.60) then
       shortens their nets. Unchanged cells are locked through global
       placement, legalization and repair, and hold is repaired only where it
       fails.
   * - global routing (7_groute)
     - Incremental, on the nets of new, resized and moved cells. Every rewired
       net loses its wires, and a net that only lost pins keeps its old guide.
   * - detailed routing (7_route)
     - Every wire is removed, global routing runs again for every net with the
       clocks named, and all nets are routed again (ECO_ROUTE=all). The mode
       ECO_ROUTE=keep, which keeps the signed-off wires of the nets that the ECO
       left and routes the stripped nets inside the incremental guides, stopped
       with DRT-1231 on a pin of an untouched register in its third pass, as it
       had on the first form of the patch (run 2026-12-23-eco-patch).
   * - repair (8_slew, 8_drive, 8_eco), finish
     - The project's own repair on extracted parasitics, after which every
       wire is removed and every net is routed globally and in detail again, as
       in the routing stage (routing beside the kept wires stopped with DRT-1231
       on an untouched register and, run again with that register's nets
       stripped, had 9,640 violations left after five iterations; run
       2026-12-25-make-signoff), the stash's slew round in up to three passes
       (8_slew), then the ECO's drive round, which gives
       each data net still over 300 ps at SS a repeater half way along its wire
       (one far load) or beside its driver (several), and fails if a pin stays
       over the 320 ps limit (8_drive); then the ECO's setup round, which
       repairs setup on the routed database's own extraction, read as sign-off
       reads it, with every placed cell locked, and routes only the nets of new
       and resized cells again (8_eco; added after the ECO on the rebuilt stash
       left 34 endpoints at -40.9 ps after the drive round, run
       2026-12-24-rebuild). A routing of the slew, drive or setup round that
       stops with DRT-1231 is run again in a new session with every net of the
       cell named stripped as well (flow/mpt_stash_eco/retry.sh), and from the
       fourth attempt with every net's wires stripped. Then fill, extraction
       and GDS, and the timing views, each corner in a session of its own, on
       the ECO's databases.

The register names match between the two netlists, while gate and net names do
not, which is why the cones are matched by signature, by register name and by
the names of proved wires only.

ECO targets
^^^^^^^^^^^

The ECO is signed off with its own configuration, which includes the stash's
locked limits unchanged, keeps the signed-off ports, pins, pin order, outline
and clock tree, and compares the layout with the patched RTL's synthesis.

The targets below were set from the comparison and placement of the present
patch on the signed-off stash (run 2026-12-23-eco-patch), before the ECO's
routing and sign-off. The comparison found 244 changed endpoints: the 240 data
bits and, for each read port, the delay line's first hit flag and its first
clock gate's enable. Their cones hold 1,925 cells (179.67 um2): 1,226 in the
two same-slot stages, and 699 that rebuild the reduction of the forwarding
search's entry matches into its hit flag, which the signed-off mapping had
merged into the delay line's enable logic, so that no signed-off net carries it
alone. 124 signed-off cells were left without a load, the repair on placement
estimates added or resized 31 cells, and 3,120 nets of new, resized and moved
cells lost their wires. The patched stash synthesizes to 38,878 cells against
39,095 for the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Target
     - Bound
     - Basis
   * - cells added
     - at most 2,300
     - 1,956 cells after placement, with about 15% for the repair after routing
   * - cells removed
     - at most 300
     - 124 dead cells, with the repair's buffers on them
   * - nets rerouted
     - at most 4,000
     - the 3,120 nets that the ECO stripped, with a quarter for the nets that
       detailed routing moves beside them
   * - utilization
     - at most 52.0%
     - 50% within two points, as the floorplan allows the change

The nets-rerouted target counts the nets that the change needs. The routing
stage routes every net again, because routing beside the kept signed-off wires
stopped with DRT-1231 (ECO flow above), and sign-off counts every net whose
wires differ; the target is expected to be missed for that reason, and the miss
stays listed.

RTL freeze
----------

The RTL is frozen. All three levels were synthesized at full size, taken through routing to
GDS on the outlines below and run through sign-off, and the figures are entered in the run
table. The last changes each came from a report or a failing check. The last three came
after the freeze: the stash's depth, the stash loop's allow and the divider.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The zero flags of the four slice buses in the stash load behind their own lane gates.
     - Synthesis had merged them into one register that drove the pins of all four slices on
       both long edges, the stash's worst path after placement.
   * - The stash's park assertion starts after the first reset.
     - Sign-off's gate-level run from all ones fired it before reset had acted.
   * - The partitions' scan chain ends reach the top's scan outputs through gates opened by
       scan_en.
     - In the functional mode the slices' clk_bank chain ends had half a bank cycle to reach
       the pins and missed setup by up to 196 ps after the top's clock tree.
   * - The top's clock divider loads the inverse of the port register phase_a_q instead of
       the inverse of slot_phase itself, and the test mux takes the divider's inverted output.
     - Sign-off's port skew check counted the divider as a port register of clk_bank. It sits
       at the clock root to start clk_slot early, 197.6 ps ahead of the mean arrival of the
       top's clk_bank registers at SS against the 41.65 ps allowed. The divider now takes no
       port, and slot_phase reaches it one clk_bank cycle later through phase_a_q, which
       leaves clk_slot on the same edges because slot_phase toggles at every edge.
   * - STASH_DEPTH defaults to 24 instead of 12.
     - The routing records at 12 entries gave about 83,000 placed cells for the whole block
       against the required 112,000, because the slices and the top came out at about a half
       and a quarter of their estimates. The depth is the parameter that sizes the block, and
       24 is the largest that the requirements allow (size table above).
   * - The stash loop makes its choice as if allow were high, and allow gates only the claims,
       issues and drain where they leave the loop.
     - At 24 entries the placement report's worst paths all ran from the input cfg_bank_reset,
       500 ps into the slot, through allow at the head of the loop (-8.1 ps). The change
       gave +13.5 ps and is not visible at the ports (design review R18 and R19).
   * - Every entry registers its view of the next slot's requests (write index and bank
       matches, read claims on its bank, both writes in its slice) at the edge that loads the
       request registers; hits, outcome candidates and coalesce flags follow a slot ahead
       in the same way (rtl/stash_view.v).
     - The 24-entry loop met placement at +79.9 ps but read -113.1 ps on extracted
       parasitics at SS, 250 ps of it buffering one request register out to the 24 entries
       (run 2026-12-22-stash-loop-routed). With the views it meets setup after routing;
       the Murphi model follows the new schedule (design review R21 and R22).

Outlines at the freeze, the stash's at 24 entries:

=========  ==================  ==================
Level      Die (um)            Core (um)
=========  ==================  ==================
mpt_slice  149.148 x 92.160    146.448 x 91.260
mpt_stash  76.464 x 191.784    72.144 x 189.000
mpt_top    643.248 x 214.380   642.168 x 211.680
=========  ==================  ==================

From now on, an RTL change needs a reason from a report, a review or a failing test, and is
entered in the design review table. A change asked for after the freeze is made as an ECO on
the frozen databases.
