Meldorf-MPT interface
=====================

This document defines what is seen at the ports of mpt_top, the only level of
Meldorf-MPT that the surrounding pipeline connects to. The block is a table of
4,096 entries of 120 bits. In every slot of 1,667 ps it accepts two reads and
two writes. Reads always succeed at the port and return their data nine slots
later. Writes use a valid/ready handshake. A small register file, reached by
marked requests on port 0, holds the hash seed, starts initialization and
reports ECC events. The internal structure is described in the Meldorf-MPT
specification. Everything that a testbench needs to predict the ports is given
here.


Slot timing
-----------

The block receives one clock, clk_bank, at 1.2 GHz (833 ps). A slot is two
clk_bank cycles (1,667 ps, 600 MHz). The input slot_phase marks the slots. It
must be high during the first clk_bank cycle of every slot and low during the
second, and it must keep toggling from the first clk_bank edge onwards, also
while either reset is asserted, because the slot clock is divided from it and
has no reset of its own.

The block samples slot_phase at every rising edge of clk_bank. An edge that
samples slot_phase low is a slot edge, and the internal slot clock (clk_slot)
rises there. An edge that samples it high is a mid-slot edge. Inside the block
the divider takes the value sampled one edge earlier, which is the inverse
because slot_phase toggles at every edge, so the first slot edge after the
clock starts comes no earlier than the second clk_bank edge. Slot edges and
slots are numbered alike, so that slot n is the interval from slot edge n to
slot edge n+1. All data ports are timed on clk_slot,
so the surrounding pipeline times them on its own slot edges, which coincide
with the block's.

The following terms are used throughout:

* A request is presented in slot n when its inputs are driven during slot n.
  The block samples it at slot edge n+1.
* An output is in slot n when the block's output register loads it at slot
  edge n. It is valid from the output delay point of slot n until slot edge
  n+1, where the pipeline samples it.
* Every data output, ready included, changes only after a slot edge. None
  changes at a mid-slot edge, and none depends combinationally on an input.


Ports
-----

Input and output delays are given against the slot edge, as in the SDC of the
top. An input delay of 1,085 ps means that the input settles at most 1,085 ps
after the slot edge that starts the slot in which it is presented. An output
delay of 1,085 ps means that the output settles at most 1,667 - 1,085 = 582 ps
after the slot edge that starts its slot.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 16 43

   * - Port
     - Direction
     - Width
     - Clock
     - Budget
     - Meaning
   * - clk_bank
     - input
     - 1
     - own
     - 833 ps period
     - Bank clock. The slot clock is divided from it.
   * - slot_phase
     - input
     - 1
     - clk_bank
     - 417 ps input delay
     - High in the first clk_bank cycle of each slot.
   * - rst_bank_n
     - input
     - 1
     - clk_bank
     - 417 ps input delay
     - Synchronous reset of the bank domain, active low, taken at slot edges
       only.
   * - rst_slot_n
     - input
     - 1
     - clk_slot
     - 833 ps input delay
     - Synchronous reset of the slot domain, active low.
   * - rd0_valid, rd1_valid
     - input
     - 1 each
     - clk_slot
     - 1,085 ps input delay
     - A read is presented on the port.
   * - rd0_index, rd1_index
     - input
     - 12 each
     - clk_slot
     - 1,085 ps input delay
     - Table index of the read, or register address when rd0_cfg is high.
   * - rd0_cfg
     - input
     - 1
     - clk_slot
     - 1,085 ps input delay
     - Marks the read on port 0 as a register read.
   * - rd0_rvalid, rd1_rvalid
     - output
     - 1 each
     - clk_slot
     - 1,085 ps output delay
     - The read presented nine slots earlier was served.
   * - rd0_rdata, rd1_rdata
     - output
     - 120 each
     - clk_slot
     - 1,085 ps output delay
     - Data of the read.
   * - rd0_rerr, rd1_rerr
     - output
     - 1 each
     - clk_slot
     - 1,085 ps output delay
     - The data had an uncorrectable error.
   * - wr0_valid, wr1_valid
     - input
     - 1 each
     - clk_slot
     - 750 ps input delay
     - A write is presented on the port.
   * - wr0_index, wr1_index
     - input
     - 12 each
     - clk_slot
     - 750 ps input delay
     - Table index of the write, or register address when wr0_cfg is high.
   * - wr0_data, wr1_data
     - input
     - 120 each
     - clk_slot
     - 750 ps input delay
     - Data of the write. A register write uses bits 31 to 0.
   * - wr0_cfg
     - input
     - 1
     - clk_slot
     - 750 ps input delay
     - Marks the write on port 0 as a register write.
   * - wr0_ready, wr1_ready
     - output
     - 1 each
     - clk_slot
     - 750 ps output delay
     - The block accepts a write on the port in this slot. Both are always
       equal.
   * - test_mode
     - input
     - 1
     - none
     - constant per mode
     - Low in functional mode, high in shift mode.
   * - scan_en
     - input
     - 1
     - none
     - constant per mode
     - Low in functional mode, high in shift mode.
   * - scan_in
     - input
     - 12
     - clk_bank
     - 5 ns input delay in shift mode, 417 ps in functional mode
     - Serial input of scan chains 0 to 11.
   * - scan_out
     - output
     - 12
     - clk_bank
     - 5 ns output delay in shift mode, 417 ps in functional mode
     - Serial output of scan chains 0 to 11.

All data ports are placed on the north edge of the block.


Reads
-----

A read is presented on port N by driving rdN_valid high with the index. It is
always sampled, because a read port has no ready. A read presented in slot n is
answered in slot n+9, which is its fixed latency. This holds for every read: a
table read served from a bank or from the stash, a register read, and a read
that the block refuses. In slot n+9 the block drives:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Read presented in slot n
     - rdN_rvalid in slot n+9
     - rdN_rdata and rdN_rerr in slot n+9
   * - none (rdN_valid low)
     - low
     - not specified
   * - table read, served
     - high
     - the entry's value, and rerr as described under ECC
   * - register read (port 0 only), served
     - high
     - the register value in bits 31 to 0, zero in bits 119 to 32, rerr low
   * - read refused (initialization, resets)
     - low
     - not specified

A table read returns the value of the newest write to its index that was
accepted in an earlier slot. An index that has not been written since the last
completed initialization reads as zero. When rdN_rvalid is low, the testbench
must not check rdN_rdata or rdN_rerr.


Writes and ready
----------------

A write is transferred on port N exactly when wrN_valid and wrN_ready are both
high in the same slot. The block samples it at the slot edge that ends that
slot. A write presented while ready is low is not transferred and has no
effect, and the writer may keep it, change it or drop it. Ready never depends
on valid in the same slot, and there is no rule on how the writer holds valid.

A transferred table write is called accepted. An accepted write is never lost,
except through a reset as described below. It is visible to every read
presented in a later slot.

wr0_ready and wr1_ready are always equal. Ready is low in a slot for any of the
following reasons:

* the stash is full for that slot, as defined below
* an initialization is pending or running, from the slot after its command
  until it completes
* rst_slot_n and the automatic initialization that follows it
* rst_bank_n

Ready is a register output. Its value in slot n+1 is decided at the slot edge
that starts slot n+1.


Full
^^^^

A write that finds no free bank access parks in the stash, which has
STASH_DEPTH entries (24). The count of free entries (F) is held in the stash
after each stash update and lags the ports, so ready reserves an entry for
every table write that may still park before F reflects it. The stash is full
for slot n+1 exactly when::

    F(n) - A(n-2) - A(n-1) - A(n) < 2

where F(n) is the number of free entries after the stash update at the slot
edge that starts slot n, which covers the writes accepted in slot n-3 and
earlier and every drain chosen up to that edge, and A(m) is the number of
table writes (0, 1 or 2) accepted in slot m. The constant 2 reserves the two
writes that ready may grant in slot n+1 itself. A write on port 0 that is
superseded by port 1 (see below) still counts in A. Register writes do not.

A write never finds the stash without a free entry when it parks, and an
assertion in the stash checks this. When every accepted write parks (both
reads and both writes on one bank in every slot), an empty stash accepts
exactly STASH_DEPTH writes before ready falls (one fewer at an odd depth,
because the writes then arrive in pairs).

The reservation assumes that every write parks. Writes that take a bank access
or update an entry use none, so ready can be low while entries are still
free. Ready rises again in the first slot for which the condition no longer
holds, once the reserved writes have passed the stash or drains have freed
entries.


Registers
---------

The registers are reached on port 0. A register read is a read with rd0_cfg
high, and rd0_index is the address. A register write is a write with wr0_cfg
high, wr0_index is the address and wr0_data[31:0] the value. A register write
needs ready like any write. All twelve address bits are decoded. Unused
addresses read as zero and ignore writes. A register write takes effect for
every request presented in a later slot, and a register read in the slot of
the write returns the old value.

.. list-table::
   :header-rows: 1
   :widths: 9 12 9 9 61

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - SEED
     - RW
     - 0
     - [31:0] staged hash seed. Bits 8j+7 to 8j are the row mask of bank bit
       j. The table uses the staged seed from the next initialization on.
   * - 1
     - INIT
     - W
     - 0
     - Any write starts an initialization with the staged seed. Reads return
       zero.
   * - 2
     - STATUS
     - R
     - 1
     - [0] initialization pending or running. Bits 31 to 1 read zero.
   * - 3
     - ECC_CORR
     - RW
     - 0
     - [15:0] corrected table reads, saturating at 65,535. Any write clears it.
       Bits 31 to 16 read zero.
   * - 4
     - ECC_UERR
     - RW
     - 0
     - [15:0] table reads with an uncorrectable error, saturating at 65,535.
       Any write clears it. Bits 31 to 16 read zero.
   * - 5
     - INJECT
     - RW
     - 0
     - [15] flip bit B, [14] flip bit A, [13:7] position of bit B, [6:0]
       position of bit A. Applied to the next table write accepted on port 0,
       then cleared. Bits 31 to 16 read zero.

The reset column gives the value after rst_slot_n. STATUS reads one after the
reset because the reset starts an initialization.


Hash
^^^^

Each index i is mapped to a bank and a row. The row is i[11:4]. Bit j of the
bank, for j from 0 to 3, is i[j] XOR the parity of (SEED[8j+7:8j] AND
i[11:4]). With the reset seed of zero, the bank is i[3:0]. The map is
invertible for every seed. It matters at the ports only for which requests
share a bank, and therefore for when writes park and when ready falls.


Requests that meet
------------------

The table below gives the outcome wherever requests can meet on one index or
one resource. Requests on different indices do not interact, except through
bank accesses, stash entries and ready, which change timing but never data.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - rd0 and rd1 read one index in one slot
     - Both return the same value and the same rerr. Each counts in the ECC
       counts.
   * - A table read and a table write of one index in one slot, on any ports
     - The read returns the value from before the write. Reads presented in
       later slots return the write.
   * - wr0 and wr1 write one index in one slot (both table writes)
     - Both transfers complete. The value of wr1 is stored and the write on
       wr0 is discarded, together with any injection mark that it carried.
   * - All four ports on one index in one slot
     - Both reads return the value from before the slot. The value of wr1 is
       stored.
   * - A write of an index in slot n and a read of it in slot n+1
     - The read returns the write.
   * - A read of an index in slot n and a write of it in slot n+1
     - The read returns the value from before the write.
   * - Writes of one index in slots n and m, with m later than n
     - Reads presented after slot m return the write of slot m, whichever
       way either write travels (bank, stash, update of an entry, drain).
   * - A write whose index is held in a stash entry
     - The write replaces the entry's data and injection mark, and the entry
       is not drained in that slot.
   * - A write of an index in the slot after its stash entry was chosen for a
       drain
     - The new write is stored after the drained value, so it wins.
   * - A drain and new writes competing for one bank access or one slice's
       write lanes
     - The new writes win and the drain waits. Only timing and ready change.
   * - A read of an index held in the stash
     - The read returns the entry's data, with rerr low, and counts nothing.
   * - rd0_cfg read and rd1 table read with equal index values
     - Independent. The register and table address spaces are separate.
   * - wr0_cfg write and wr1 table write with equal index values
     - Independent, except that a table write in the slot of an INIT command
       is cleared by that initialization.
   * - Register read and register write of one address in one slot
     - The read returns the old value.
   * - Register write in slot n, register read in slot n+1 or later
     - The read returns the new value.
   * - SEED write
     - No effect on the table until the next initialization.

A drain waits as long as reads and new writes keep its bank or its slice busy
in every slot. A testbench that holds one bank busy with reads will see the
stash fill and ready stay low until the reads move elsewhere.


Initialization
--------------

An initialization loads the staged seed into the hash and writes zero, with
correct check bits, to all 4,096 entries. It is started by a register write to
INIT, and automatically at the end of rst_slot_n (see Resets). For a command
accepted in slot c:

* Ready is low in slots c+1 to c+515 and rises in slot c+516.
* Table reads presented in slots c+1 to c+515 are refused. Table reads
  presented in slot c or earlier are served with the table as it was before
  the command, and reads presented in slot c+516 or later see the initialized
  table.
* STATUS[0] reads one for register reads presented in slots c+1 to c+515 and
  zero from slot c+516. Register reads are served throughout.
* Every table write accepted in slot c or earlier is overwritten, so every
  index reads zero afterwards.
* Register writes cannot be made while it runs, because ready is low.
* ECC_CORR, ECC_UERR and INJECT keep their values. A pending injection applies
  to the first table write on port 0 after completion.

The walk writes eight entries per slot for 512 slots. A bank reset first
sampled at slot edge c+515 or earlier whose image ends in slot b later than c+2
(see rst_bank_n alone) restarts the walk from entry 0, and ready rises in slot
b+514 instead of c+516, and the read and STATUS rules above move with it. After
rst_slot_n, c is two slots before that reset's b.


ECC, injection and counts
-------------------------

Each entry is stored as a 128-bit codeword of a single-error correcting,
double-error detecting code, with the 120 data bits at positions 0 to 119 and
eight check bits at positions 120 to 127. A table read served from a bank is
checked, with these results:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Codeword read
     - rdN_rdata
     - rdN_rerr
     - Count
   * - no error
     - stored data
     - low
     - none
   * - one bit in error, at any position
     - corrected data
     - low
     - ECC_CORR + 1
   * - two bits in error
     - data bits as stored, uncorrected
     - high
     - ECC_UERR + 1

A read served from the stash carries the stash's flags, never those of the
bank word that it replaces, so it returns rerr low and counts nothing. Register
reads and refused reads count nothing. Each read port counts for itself, so one
slot can add two to a count. Both counts saturate at 65,535.

A count is updated at the slot edge that loads the read's result into the
output register. A register read of ECC_CORR or
ECC_UERR presented in slot r includes every table read presented in slot r-8 or
earlier. A write to either count presented in slot w clears it, keeping only
the table reads presented in slot w-7 and later. Both counts are cleared by
rst_slot_n and kept by rst_bank_n.

Error injection changes the codeword that one write stores. A register write to
INJECT arms it. The next table write accepted on port 0 in a later slot takes
the mark, and register reads of INJECT presented after the slot of that write
return zero. The stored codeword has bit A flipped when [14] is set and bit B
flipped when [15] is set. With both set and different positions, the entry
holds a double error. With both set and equal positions, the two flips cancel
and the entry holds no error. A position of 120 or above flips a check bit,
which leaves the data bits unchanged. Writing INJECT again before it is used
replaces the armed value, and writing zero disarms it. Port 1 never carries a
mark, and initialization writes never do.

The mark travels with its write. If the write parks, the entry holds the
data unflipped and the mark, reads forwarded from the entry return the data
with rerr low and count nothing, and the flips are applied when the entry
drains. A later write that updates the entry replaces both data and mark.
Once the entry is in its bank, every read of it reports the injected error
until the index is written again.


Resets
------

Both resets are synchronous and active low. rst_slot_n resets the slot domain:
the port registers, the configuration registers, the stash, the hash seed and
the counts. rst_bank_n resets the bank domain: the four bank slices, which
hold the banks, their request and return registers and ECC. Neither reset
clears the SRAM contents or stops the slot clock. At power-up both resets are
applied together and held for at least two slot edges, and the table reads zero
once the automatic initialization has completed. At power-up the outputs are
not specified before slot a (see rst_slot_n alone), and rdN_rvalid not in slot
a.


rst_slot_n alone
^^^^^^^^^^^^^^^^

Let a be the first slot edge that samples rst_slot_n low and b the first that
samples it high again, so that the reset lasts b-a slots.

* Ready is low from slot a until the automatic initialization completes, and
  rises in slot b+514. A write presented in slot a-1 with ready high is
  transferred and then lost with the rest of the table.
* Table and register reads presented in slots a-8 to b-1 are refused, except
  that for a reset of one slot (b = a+1) a table read presented in slot a-7 is
  served. Reads presented in slot a-9 or earlier are served normally.
* The bank slices complete the requests that they already hold.
* From slot b on, register reads are served and return the reset values given
  in the register table, except that after a reset of one slot ECC_CORR and
  ECC_UERR also count the table read of slot a-7. STATUS[0] reads one until
  slot b+513 and zero from slot b+514.
* Table reads presented in slots b to b+513 are refused, and reads presented
  in slot b+514 or later return zero for every index.
* The automatic initialization uses the reset seed of zero, because a table
  whose contents were hashed with another seed must never be read with the
  reset seed.


rst_bank_n alone
^^^^^^^^^^^^^^^^

The block takes rst_bank_n at slot edges only. Let a be the first slot edge
that samples it low and b the first slot edge that samples it high again. A
low value that is sampled only at mid-slot edges has no effect, so a bank
reset must be held across at least one slot edge. The block acts on the reset
in the slot domain during slots a+1 to b, which is called the slot-domain image
of the bank reset. The slot clock keeps running, and the stash keeps its
entries. While the image lasts, the stash starts no bank access, so every write
that reaches it parks or updates an entry, no entry drains, and every table
read that reaches it is refused. The stash's outputs to the slices are
registers that load one slot after this choice, so the slices receive no
request in slots a+2 to b+1. In slot a+1 they still receive the requests that
the stash chose in slot a, before the image began.

The slices' rst_bank_n ports are low from the mid-slot edge of slot a to the
mid-slot edge of slot b, and each slice registers its port once more. A bank
access or a later stage of a read that falls between the mid-slot edge of slot
a+1 and slot edge b+1, both included, is therefore suppressed. A request is on
the slice buses three slots after it was presented, with these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Slot on the slice buses
     - Presented in slot
     - Outcome in the slices
   * - a-2 and a-1
     - a-5 and a-4
     - Writes and drains are stored. Reads are refused, because their
       capture or check stage falls in the reset.
   * - a
     - a-3
     - Discarded.
   * - a+1
     - a-2
     - Discarded when b is a+2 or later. Carried out for a reset of one slot
       (b = a+1), whose suppression ends at slot edge a+2.
   * - a+2 to b+1
     - a-1 to b-2
     - None sent.
   * - b+2 and later
     - b-1 and later
     - Carried out.

At the block's ports the bank reset has these effects:

* Ready is low in slots a+1 to b, and follows its usual rules from slot b+1.
* Table reads presented in slots a-5 to b are refused. For a reset of one slot
  (b = a+1), reads presented in slots a-2 and a are the exception and are
  served. Reads presented in slot a-6 or earlier, or in slot b+1 or later, are
  served. Reads presented up to slot a-2 are refused in the slices, as given in
  the table above, and later ones by the stash or at the ports. A read answered
  with rvalid high always carries a correct value.
* Register reads are served throughout, and the counts and registers keep
  their values.
* A table write presented in slot a-3 that took a bank access at its stash
  update is lost, and so is one presented in slot a-2 when b is a+2 or later.
  The drain chosen at the stash update of the same writes is lost as well. A
  lost write or drain leaves the bank word as it was, so that later reads of
  the index return the older value until it is written again.
* Writes accepted in slots a-1 and a that reach the stash while the image
  lasts park or update entries, and are kept.
* If an initialization is running, its walk restarts from entry 0, within the
  window that Initialization gives.

A testbench that does not model the stash's allocation can accept, for each
index written since the last completed initialization, its newest value or any
earlier value written to it since then, or zero.


Both resets
^^^^^^^^^^^

When both resets overlap, each has its own effect. Once both have ended and
the automatic initialization of the slot reset has completed, every index
reads zero.


Same-slot forwarding variant
----------------------------

In the same-slot forwarding variant, a table read returns the value of the
newest table write to its index that was accepted in the slot in which the
read is presented or in an earlier slot. Within one slot a table write on port
1 supersedes a table write on port 0 to the same index, for the read as for
the table. Everything else is as described above. In particular every read is
answered nine slots after it is presented, the same reads are refused, ready
follows the same rules, and the stash's allocation is unchanged.

A read that is served from a write of its own slot is called forwarded from
that write. The outcome does not depend on where the write goes in the stash
loop: it may take a bank access, park in a free entry, update the entry that
holds its index, or be written in the slot after that entry was chosen for a
drain.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case in one slot, on one index
     - Outcome in the variant
   * - A table read and a table write, on any ports
     - The read returns the write. Reads presented in later slots return it
       too.
   * - A table read with table writes on both ports
     - The read returns the value of wr1. The write on wr0 is discarded as in
       the base design.
   * - All four ports
     - Both reads return the value of wr1, which is also the value stored.
   * - A table read and a table write of an index held in a stash entry
     - The read returns the write, not the entry's data. The write updates the
       entry.
   * - A register write on port 0 (wr0_cfg) and a table read on port 1 with an
       equal index value
     - Independent. A register write is not a table write and is never
       forwarded.
   * - A table write on port 1 and a register read on port 0 (rd0_cfg) with an
       equal index value
     - Independent. The register read returns the register value.
   * - A register write and a register read of one address
     - The read returns the old value, as in the base design.
   * - A register write to INIT on port 0, a table write on port 1 and a table
       read of its index
     - The read returns the write of port 1. The initialization then clears
       the table, so reads presented from slot c+516 on return zero.

A forwarded read carries the flags of the stash. It returns rerr low and
counts nothing in ECC_CORR or ECC_UERR, whatever the bank word of its index
holds. If the write carries an injection mark, the forwarded read returns the
data as written, without the flips. The mark is stored with the write as in the
base design, and reads presented in later slots report the injected error once
the codeword is in its bank. A register read of INJECT in the slot of the write
that takes the mark still returns the mark.

During an initialization, from slot c+1 until ready rises, ready is low and
table reads are refused, so no read is forwarded. A read that a reset refuses
is refused in the variant too, and a served read is forwarded exactly when a
table write to its index was accepted in its slot. This never returns a write
that a reset then loses. Around rst_slot_n, the write of slot a-1 is lost and
reads presented from slot a-8 on are refused. Around rst_bank_n, the writes
that can be lost are those of slots a-3 and a-2 (the latter for b of a+2 or
later), whose reads are refused, while for a reset of one slot the reads of
slots a-2 and a are served and their writes are kept.


Modes and scan
--------------

The block has two modes:

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk_bank at 833 ps, clk_slot divided from it
   * - shift
     - 1
     - 1
     - clk_bank at 10 ns, passed through as clk_slot

Every register is on one of twelve scan chains, and chain k runs from
scan_in[k] to scan_out[k]:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chains
     - Registers
   * - 0, 1
     - the top's own registers
   * - 2, 3
     - the stash partition (u_stash), its chains 0 and 1
   * - 4 + 2k, 5 + 2k
     - bank slice k (u_slicek), its chains 0 and 1, for k from 0 to 3

The chains are stitched after placement, so their order of registers is given
by the layout and not by this document. The SRAMs are not scanned.

test_mode changes only while rst_slot_n is asserted, and a return to the
functional mode is followed by both resets as at power-up.


Test mode with scan_en low
^^^^^^^^^^^^^^^^^^^^^^^^^^

With test_mode high and scan_en low, the clock mux passes clk_bank as clk_slot,
as in the shift mode, while every register takes its functional input. The slot
domain then takes a step at every clk_bank edge, while the slices still take
their access phases from slot_phase. Table reads and writes therefore have no
defined outcome, and neither have ECC_CORR and ECC_UERR once a table read has
been presented in this mode. Ready and register accesses follow their rules, the
timing of an initialization included, with each clk_bank cycle counted as a
slot, provided that rst_bank_n is high and slot_phase keeps toggling. The
toggling is needed because the bank reset reaches the slot domain through a
register that loads only at mid-slot edges. After rst_slot_n, ready rises in
cycle b+514, where b is the first clk_bank edge that samples rst_slot_n high.
Register reads of STATUS presented in cycles b to b+513 return one, and those
presented from cycle b+514 return zero. A register read presented in cycle n is
answered in cycle n+9, and a register write takes effect for register reads
presented in later cycles.
