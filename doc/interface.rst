Kura-EMT interface
==================

Kura-EMT answers one exact-match lookup per core clock cycle and keeps its table up to date through an update link and a
register port. This document gives every port, format and register of the top ``kura_emt`` and of the bank partition
``kura_bank``, and the outcome wherever two requests can meet on one address or resource. All parameters are in the
package ``kura_pkg``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - south
     - Core clock, 833 ps
   * - ``rst_n``
     - in
     - 1
     - 
     - south
     - Core reset, active low, synchronized inside
   * - ``cfg_clk``
     - in
     - 1
     - 
     - south
     - Register port clock, 4 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - 
     - south
     - Register port reset, active low, synchronized inside
   * - ``lookup_valid``
     - in
     - 1
     - ``clk``
     - west
     - A lookup is presented
   * - ``lookup_key``
     - in
     - 104
     - ``clk``
     - west
     - Five-tuple key
   * - ``lookup_tag``
     - in
     - 8
     - ``clk``
     - west
     - Returned unchanged with the result
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - east
     - A result is presented
   * - ``result_hit``
     - out
     - 1
     - ``clk``
     - east
     - The key was found
   * - ``result_value``
     - out
     - 15
     - ``clk``
     - east
     - Stored result of the key, zero on a miss
   * - ``result_error``
     - out
     - 1
     - ``clk``
     - east
     - An entry read for this lookup held an uncorrectable error
   * - ``result_tag``
     - out
     - 8
     - ``clk``
     - east
     - Tag of the lookup
   * - ``update_valid``
     - in
     - 1
     - ``clk``
     - south
     - An update request is presented
   * - ``update_data``
     - in
     - 128
     - ``clk``
     - south
     - Update request word
   * - ``update_ready``
     - out
     - 1
     - ``clk``
     - south
     - The update queue accepts a request
   * - ``update_status_valid``
     - out
     - 1
     - ``clk``
     - south
     - A status word is presented
   * - ``update_status``
     - out
     - 32
     - ``clk``
     - south
     - Status word
   * - ``update_status_ready``
     - in
     - 1
     - ``clk``
     - south
     - The receiver takes the status word
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - south
     - Register request, four-phase
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - south
     - Write when set, read when clear
   * - ``cfg_addr``
     - in
     - 16
     - ``cfg_clk``
     - south
     - Register word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - south
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - south
     - Register acknowledge, four-phase
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - south
     - Read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - Scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 25
     - 
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 25
     - 
     - south
     - Scan chain outputs

Scan chain bits 0 to 7 belong to the top's core clock domain, bit 8 to the register port domain, and bits 9 + 4w to
12 + 4w to bank ``u_bank<w>``. In functional mode ``scan_en`` and ``scan_in`` are held low.

Lookups and results
-------------------

A lookup is sampled at a rising edge of ``clk`` with ``lookup_valid`` high. Its result is registered at the tenth
rising edge after that one, so ``result_valid`` is high for one cycle, ten cycles after ``lookup_valid``. Results leave
in lookup order and every sampled lookup gives exactly one result, except lookups sampled while the core domain is in
reset, which are dropped. There is no back-pressure on either side.

``result_hit`` is set when the key is held by a valid, correctable entry in its bucket of any way or in the stash.
``result_value`` then carries that entry's result. ``result_error`` is set when any of the entries read for the lookup
held an uncorrectable error, whether or not the lookup hit, because such an entry counts as a miss. During the reset
sweep every lookup returns a miss with ``result_error`` clear.

The lookup that is sampled in slot n sees every table change made by an update operation whose slot precedes n, and
none made in a later slot. A key that is being moved by the cuckoo engine, drained from the stash or rewritten with a
new result is found in every slot with either its old or its new result, never missed. A key that is being inserted or
deleted is found in slots after the write and missed before it.

Update requests
---------------

An update request is one 128-bit word, accepted at a rising edge of ``clk`` where ``update_valid`` and ``update_ready``
are both high. ``update_ready`` is low while the core domain is in reset, during the reset sweep, and while the update
queue holds 64 requests.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:125
     - operation
     - 1 insert, 2 delete, 3 find, 4 age; other codes are answered with the status bad operation
   * - 124:119
     - identifier
     - Returned in the status word
   * - 118:104
     - result
     - Result to store (insert only)
   * - 103:0
     - key
     - Five-tuple key

Requests are executed one at a time in the order of acceptance, and each gives exactly one status word. An insert of a
key that is already present rewrites its result in place (status updated). A delete removes the key's entry and clears
its aging bit. A find leaves the table as it is and reports the stored result. An age request reports the stored
result like a find, together with the aging bit of the key's place, which it clears (a key in the stash is reported as
used). Because the bit is found by key, it stays with the flow when the engine moves the entry.

Update status
-------------

A status word is transferred at a rising edge where ``update_status_valid`` and ``update_status_ready`` are both high.
While the word is not taken the engine waits, and the update queue fills.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:26
     - identifier
     - Identifier of the request
   * - 25:23
     - code
     - 0 inserted, 1 updated, 2 deleted, 3 not found, 4 found, 5 table full, 6 bad operation
   * - 22:8
     - result
     - Found: the stored result. Inserted and updated: the request's result. Otherwise zero
   * - 7:4
     - moves
     - Inserted: number of cuckoo moves (0 to 8). Otherwise zero
   * - 3
     - stash
     - Inserted: the chain ended with an entry left in the stash. Found, updated, deleted: the key was in the stash.
       Otherwise zero
   * - 2
     - used
     - Age, found: the aging bit that the request read and cleared, or one for a key in the stash. Otherwise zero
   * - 1:0
     - reserved
     - Zero

Register port
-------------

The register port is a four-phase handshake in the ``cfg_clk`` domain. The requester raises ``cfg_req`` with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds them until ``cfg_ack`` rises. It then lowers
``cfg_req`` and waits for ``cfg_ack`` to fall before the next request. ``cfg_rdata`` is valid from the rise of
``cfg_ack`` after a read until ``cfg_req`` falls. Every register is in the core domain, so the request crosses into
``clk`` through a two-flop synchronizer and the acknowledge crosses back the same way. An access is acknowledged only
while the core domain is out of reset and the reset sweep is done, so a request made during either waits and completes
afterwards. Reads of unmapped addresses return zero and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ID
     - read
     - 0x4B454D54
   * - 0x0001
     - STATUS
     - read
     - [0] sweep done, [1] engine busy, [5:2] stash entries in use, [12:6] update queue level
   * - 0x0002
     - CONTROL
     - read, write
     - [0] scrub enable, reset value 1
   * - 0x0003
     - SCRUB_POSITION
     - read
     - [8:0] next bucket index of the scrub walk
   * - 0x0004
     - CORRECTED_COUNT
     - read
     - [15:0] corrected error events, saturating
   * - 0x0005
     - UNCORRECTABLE_COUNT
     - read
     - [15:0] uncorrectable error events, saturating
   * - 0x0006
     - DROPPED_COUNT
     - read
     - [15:0] error events dropped by a full error log, saturating
   * - 0x0100 + i
     - LOG[i], i = 0 to 15
     - read, write
     - [1:0] state (0 free, 1 soft, 2 replace, 3 hard), [2] uncorrectable, [4:3] way, [13:5] bucket, [17:14] slot mask.
       A write of any value frees the entry unless it is hard
   * - 0x1000 + 2r
     - AGING_LOW[r], r = 0 to 127
     - read
     - Bits 31:0 of aging row r. The read clears the whole row and keeps bits 63:32 for AGING_HIGH
   * - 0x1001 + 2r
     - AGING_HIGH[r]
     - read
     - Bits 63:32 of the row that the last AGING_LOW read returned, whatever r is

An aging bit is addressed by way w, bucket b and slot s as row {w, b[8:4]} and bit {b[3:0], s}. A hit on a table
entry sets its bit. A hit on a stash entry sets none. An AGING_LOW read is a read-and-clear in the core domain: it
clears the bits that it returned, except those set again by a hit or an entry write after the read. No hit is lost.
Because the engine moves entries on its own, the bit at a place can belong to another flow by the time software acts
on it. The age update request reads and clears the bit of a key wherever it stands.

Entries and check bits
----------------------

An entry fills one 128-bit SRAM row.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127
     - Overall parity
   * - 126:120
     - Hamming check bits c6 to c0
   * - 119
     - Valid
   * - 118:15
     - Key
   * - 14:0
     - Result

The 120 data bits (119:0) and the seven check bits form a Hamming code of length 127. Data bit i sits at the code
position p(i), the (i+1)-th number from 1 upwards that is not a power of two, and check bit cj sits at position 2^j.
cj is the exclusive OR of the data bits whose position has bit j set. The overall parity bit makes the exclusive OR of
all 128 bits zero. On a read, the syndrome is the exclusive OR of the stored and the recomputed check bits, and the
parity error is the exclusive OR of all 128 bits.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Parity error
     - Outcome
   * - 0
     - 0
     - Clean
   * - any
     - 1
     - Single error at the syndrome's position (0 is the parity bit itself), corrected
   * - not 0
     - 0
     - Double error, uncorrectable

The all-zero row is a codeword with its valid bit clear, so it is the empty entry.

Hashes
------

The bucket index of key k in way w has nine bits. Bit b is the parity of ``k & ROW[w][b]``, with the rows of the table in
the section Hash rows below.

.. include:: hash_matrix.rst

Bank partition ports
--------------------

``kura_bank`` holds one way. Every port is registered inside the bank, and every output comes from a register. A read
or write operation presented at the bank's inputs at edge t is applied to the macros at edge t+1, and a read's outputs
are registered at edge t+5. The bank's ``rst_n`` must come from the top's synchronized reset through exactly one
register: the bank leaves reset one edge after it samples ``rst_n`` high, and the top's first slot after reset reaches
the bank one edge after that.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - Registered core reset from the top, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - south
     - Scan
   * - ``read_op``
     - in
     - 2
     - north
     - 0 none, 1 compare (lookup or probe), 2 entry read, 3 scrub read
   * - ``read_bucket``
     - in
     - 9
     - north
     - Bucket index
   * - ``read_slot``
     - in
     - 2
     - north
     - Slot of an entry read
   * - ``read_key``
     - in
     - 104
     - north
     - Key of a compare
   * - ``match_hit``
     - out
     - 1
     - north
     - A valid, correctable entry holds the key
   * - ``match_slot``
     - out
     - 2
     - north
     - Slot of the hit
   * - ``match_result``
     - out
     - 15
     - north
     - Result of the hit, zero otherwise
   * - ``match_free``
     - out
     - 4
     - north
     - Slots whose entry is correctable and not valid
   * - ``match_bad``
     - out
     - 4
     - north
     - Slots whose entry is uncorrectable
   * - ``write_op``
     - in
     - 2
     - south
     - 0 none, 1 entry write, 2 write-back, 3 clear
   * - ``write_bucket``
     - in
     - 9
     - south
     - Bucket index
   * - ``write_slot``
     - in
     - 2
     - south
     - Slot of an entry write
   * - ``write_codeword``
     - in
     - 128
     - south
     - Row to write, check bits included
   * - ``event_valid``
     - out
     - 1
     - south
     - A read operation's outcome
   * - ``event_scrub``
     - out
     - 1
     - south
     - The read was a scrub read
   * - ``event_pending``
     - out
     - 1
     - south
     - A scrub read corrected at least one slot, so a write-back is pending
   * - ``event_bucket``
     - out
     - 9
     - south
     - Bucket index of the read
   * - ``event_corrected``
     - out
     - 4
     - south
     - Slots with a corrected single error
   * - ``event_bad``
     - out
     - 4
     - south
     - Slots with an uncorrectable error
   * - ``event_entry_valid``
     - out
     - 1
     - south
     - Entry read: the valid bit of the corrected entry
   * - ``event_entry_key``
     - out
     - 104
     - south
     - Entry read: its key
   * - ``event_entry_result``
     - out
     - 15
     - south
     - Entry read: its result
   * - ``event_entry_bad``
     - out
     - 1
     - south
     - Entry read: the entry is uncorrectable

When no compare result is due, every ``match_*`` output is zero, and ``match_slot`` is zero on a miss; of two slots that hold the key, the lower is reported. When no read result is due, ``event_valid`` is low and the other event outputs are zero, except ``event_entry_key`` and ``event_entry_result``, which keep the values of the last entry read. For an uncorrectable entry read only ``event_entry_bad`` is defined. A write-back with the window closed writes nothing, and a write-back uses the window's bucket, whatever ``write_bucket`` holds.

A bank presents either a read or a write in one cycle, never both. Slot s of bucket b is held in macro 2s for b below
256 and in macro 2s+1 otherwise, at row b[7:0]. A clear writes the all-zero row to every slot of its bucket. A
write-back writes, from the bank's write-back buffer, the slots that are still in its mask.

The write-back buffer and its hazard window
-------------------------------------------

A scrub read opens the window at the edge where it reaches the macros. The bank keeps the read's bucket index and sets
its slot mask to all slots. An entry write that reaches the macros at that edge or any later one, to the same bucket,
clears its slot's bit at that edge. When the read's corrected data are ready, the buffer is loaded with the corrected
bucket, and slots that are uncorrectable are dropped from the mask. If no slot was corrected, the window closes and
``event_pending`` stays low. A write-back writes the slots still in the mask and closes the window. A clear closes it
too. The top issues at most one scrub read to a bank until the previous one's events have returned and its write-back,
if any, has reached the macros.

Fault injection in simulation
-----------------------------

The testbench plants upsets through the package ``kura_upset_pkg``, which the bank macro models read. With ``pending``
set to n, at each of the models' clock edges the first stored row whose valid bit is set and whose key field equals
``key``, and that is not written at the same edge, has ``mask`` XORed into it, and ``pending`` falls by one; ``applied`` counts the upsets made. A mask with one bit
set gives a single error and one with two bits gives a double error. The models of the register files have no upsets.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lookup against an entry write to the same entry
     - Slot order: a lookup in an earlier slot sees the old entry, one in a later slot the new one
   * - Lookup against a cuckoo move of its key
     - Always found. The victim goes to the stash in the slot that overwrites its place, and leaves it in the slot that
       writes it to its new place
   * - Lookup against a stash drain of its key
     - Always found. The stash entry is released in the slot of the bank write that takes the key
   * - Entry write against a scrub read of the same bucket
     - The write stands. The write-back that follows leaves the written slot out, even when the write comes in the slot
       right after the read
   * - Entry write against a write-back of the same bucket
     - Slot order: the later of the two stands for the slots that both write
   * - Aging hit against an AGING_LOW read of its row
     - A hit after the read is kept for the next read; a hit before it is returned and cleared
   * - Aging hit against an entry write or delete of the same entry
     - Slot order at the aging memory
   * - Two updates to one key
     - Executed in the order of acceptance, one at a time
   * - Register access during a core reset or the reset sweep
     - Held, and performed and acknowledged after the sweep ends. One whose ``cfg_ack`` had risen before the reset is
       not repeated
   * - Register access during a register port reset
     - Abandoned. A write that the core domain had performed stands, an AGING_LOW read that it had not acknowledged
       clears nothing, and the next access is answered by its own acknowledge
   * - Age request against a cuckoo move or drain of its key
     - Never meet, since the engine carries out one request at a time
   * - Age request against an AGING_LOW read of the same row
     - Each bit is returned by the first of the two reads and cleared by it
   * - Update request during a core reset or the reset sweep
     - Not accepted, since ``update_ready`` is low
   * - Lookup during a core reset
     - Dropped, no result
   * - Lookup during the reset sweep
     - Miss, with ``result_error`` clear
