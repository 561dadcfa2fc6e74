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
rising edge after that one, so ``result_valid`` is high for one cycle, ten cycles after ``lookup_valid``. Results
leave in lookup order and every sampled lookup gives exactly one result, except those that a core reset drops (see
Resets at the ports). There is no back-pressure on either side.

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
used). Because the bit is found by key, an age request reads the flow's bit wherever the engine has moved it. A move or
drain sets the bit at the new place, so a moved flow reads as used once.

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

When an update takes effect
---------------------------

The engine makes every table and stash change of a request in idle slots, so each change has a slot and is seen by the
lookups of later slots only (section Lookups and results). At the ports this gives three windows for the lookups of a
request's key:

* A lookup sampled at or before the edge that accepts the request sees none of its changes.
* A lookup sampled at or after the first edge at which ``update_status_valid`` is high for the request sees all of
  them, because the status word rises at edge n+1 when the request's last slot is a write in slot n, and at edge p+11
  when it is a probe in slot p (a request that writes nothing, or a chain that leaves its eighth victim in the stash).
  An age request that finds its key in the table reads its aging bit after the probe, so its word rises at edge p+13
  or later. A request with a bad operation code takes no slot.
* A lookup sampled in between sees each change or not, by the slot of the change. A key that the request inserts is
  found, and one that it deletes is missed, by every lookup in a later slot than the write. A key whose result is
  rewritten is found with the old result up to the slot of the write and with the new one after it. A key that the
  request moves or drains is found in every slot, with its one result.

The stash drain that follows a delete runs after the delete's status word, and it moves keys only. The aging bits
follow later than the table, because a set or clear made at L9 of slot n is written into the aging memory at edge
n+11 (section Register port).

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
     - * [0] sweep done
       * [1] engine busy: a request or a stash drain is in progress, or a status word waits
       * [5:2] stash entries in use, counting one that a chain has reserved. An entry that the engine frees leaves
         the count when its release write is issued, which can be several cycles before the write takes its slot
       * [12:6] update queue level (requests not yet taken by the engine)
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
       A write of any value frees the entry unless it is hard. A free entry reads as zero
   * - 0x1000 + 2r
     - AGING_LOW[r], r = 0 to 127
     - read
     - Bits 31:0 of aging row r. The read clears the whole row and keeps bits 63:32 for AGING_HIGH
   * - 0x1001 + 2r
     - AGING_HIGH[r]
     - read
     - Bits 63:32 of the row that the last AGING_LOW read returned, whatever r is

Bits that the table does not list read zero, and writes to them are ignored.

An aging bit is addressed by way w, bucket b and slot s as row {w, b[8:4]} and bit {b[3:0], s}. A hit on a table entry
sets its bit. A hit on a stash entry sets none. An AGING_LOW read is a read-and-clear in the core domain: it clears the
bits that it returned, except those set again by a hit or an entry write after the read. No hit is lost. The set of a
lookup hit, and the set or clear of an engine write, made in slot n is written into the aging memory at edge n+11, and a
read at that edge or earlier returns the row as it was before it. Because the engine moves entries on its own, the bit at a place
can belong to another flow by the time software acts on it. The age update request reads and clears the bit of a key
wherever it stands.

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

Lookups and maintenance share one pipeline, and every bank, stash and aging access carries the slot of the request
that made it. The tables below give the outcome wherever two requests can meet on one key, place, bucket or resource.
Where the order is free, either outcome is correct, and the table says so.

Lookups against updates
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lookup of a key in the same cycle as, or in a cycle next to, the acceptance of an update request of that key
     - The lookup sees the table without the request. The request's first change falls in a slot at least 16 cycles
       after the accepting edge (4 to the slot of its probe, and 12 more to its first write). Later lookups follow
       section When an update takes effect
   * - Lookup against an entry write to the same place
     - A lookup in an earlier slot sees the old entry, and one in a later slot the new one. The two never share a
       slot, because the engine writes only in idle slots
   * - Lookup against a rewrite of its key's result
     - The old result before the slot of the write, the new one from the next slot on. The key is never missed
   * - Lookup against a cuckoo move of its key
     - Always found. The victim goes to the stash in the slot that overwrites its place, and leaves it in the slot that
       writes it to its new place
   * - Lookup against a stash drain of its key
     - Always found. The stash entry is released in the slot of the bank write that takes the key
   * - Lookup against the write that empties an uncorrectable place in its bucket (an insert or delete cleaning its
       key's buckets)
     - The key of that place misses either way. ``result_error`` is set for lookups that read the bucket before the
       write, and clear after it unless another bucket that the lookup reads holds an uncorrectable entry
   * - Lookup against a scrub read or a write-back of its bucket
     - The same result in every slot, because a write-back writes only corrected copies of the entries. The exception
       is an entry that turns uncorrectable after the scrub read. The write-back restores it, so lookups miss it with
       ``result_error`` set before the write-back and find it after. A lookup that corrects an entry raises its own
       error event and writes nothing back
   * - Lookup against the reset sweep
     - Miss, with ``result_error`` clear (section Resets at the ports)

Updates against updates
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two updates of one key, or of any two keys
     - Executed one at a time in the order of acceptance. The engine takes a request only after the status word of
       the one before has been transferred and the stash drain after a delete is over, so the later request's probe
       sees every change of the earlier one
   * - Status word not taken (``update_status_ready`` low)
     - The engine waits and takes no further request, and the queue fills. Lookups and scrubbing go on
   * - Full update queue
     - ``update_ready`` is low while 64 requests wait in the queue, 65 outstanding with the one in the engine. A
       request presented then is not accepted and must be held. No request is lost or taken twice
   * - Lookups in every cycle
     - No slot is idle, so requests, drains and scrubbing wait, the queue fills and ``update_ready`` falls. Nothing is
       lost. At line rate about one slot in a hundred is idle
   * - Maintenance operations waiting for the same idle slot
     - The slot goes to the first of the reset sweep, the scrubber's write-back, the engine and the scrubber's read.
       The engine and the scrubber each have at most one operation waiting

Updates against scrubbing
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Entry write before a scrub read of the same bucket
     - The scrub read reads the written entry
   * - Entry write after a scrub read of the same bucket and before its write-back, in any slot from the one right
       after the read
     - The write stands. The write-back leaves the written slot out, and the error log takes the slot out of the
       write-back's slots too
   * - Entry write after the write-back of the same bucket
     - The write stands
   * - A request's first probe finds neither the key nor a stash entry of it, but an uncorrectable place in the key's
       buckets, while the scrubber has a scrub read or a write-back outstanding
     - The engine waits until the scrubber has neither, probes once more and goes on from the second probe. A key
       whose entry the write-back restores is therefore found (status updated, deleted or found). A lookup between the
       two probes may miss the key with ``result_error`` set and a later one find it
   * - Insert or delete whose key's buckets hold uncorrectable places
     - Every such place is emptied before the request's own write, lowest way and then lowest slot first, except the
       place that an insert writes itself. Each write clears the place's aging bit and takes its slot out of the error
       log entry of its bucket
   * - Entry write against a soft error log entry of its bucket
     - The slot leaves the entry's mask, and the entry becomes replace when the mask empties
   * - CONTROL bit 0 cleared while the scrubber works
     - No further scrub read is chosen. A scrub read that already waits for a slot is still issued, and the
       write-back of an issued read follows it, so a request that waits for the scrubber always goes on
   * - A scrub revisit of a soft log entry that a register write frees
     - A revisit already chosen still reads the bucket. The read is harmless

Aging
~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AGING_LOW read against a hit, or an engine write's set, of a bit of its row
     - A set written into the aging memory at the read's edge or later is not returned and stays for the next read. A
       set written before the read is returned and cleared. No set is lost
   * - AGING_LOW read against a delete's or cleaning write's clear of a bit of its row
     - The clear stands. The read returns the bit as it stood before any write of the read's edge
   * - AGING_LOW read behind the pending clear of an earlier AGING_LOW read
     - It waits. The earlier clear is written in the first cycle in which no pipeline update reaches the aging memory,
       so while lookups hit table entries in every cycle the later read and its acknowledge wait as long
   * - Age request against an AGING_LOW read of the same row
     - Each bit is returned by the first of the two reads and cleared by it. When both wait for the read port they take
       turns, so the order is free
   * - Age request against lookup hits of its key
     - Hits of lookups sampled at or before the request's acceptance are in the used bit, and hits of lookups sampled
       from the edge at which its status word rises are left for the next read. For hits in between the order is free
   * - Age request against a cuckoo move or drain of its key
     - Never meet, since the engine carries out one request at a time
   * - Lookup hit against an entry write or delete of the same place
     - The aging memory takes them in slot order. A hit in a slot before a delete's is cleared by it, and a hit in
       a later slot than an entry write sets the bit again

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Register write while the engine runs
     - Only CONTROL and LOG take writes, and neither changes a request in progress. CONTROL acts on the scrubber as
       above
   * - LOG[i] write against an error event for entry i
     - An event that is applied to the entry in the cycle of the free is not kept, though the counters count it, unless
       it is a corrected read of an entry in replace, which makes the entry hard, and the write then frees nothing. An
       event applied later finds no entry and allocates a free one, which may be entry i again. The register port is
       asynchronous, so which events fall on either side of the free is free
   * - LOG[i] write to a free or hard entry
     - Nothing changes
   * - Register read while the engine, the scrubber or the log changes
     - The value in the core cycle in which the core side starts the access. The read is not ordered against status
       words or results
   * - Register access against the engine's age read
     - An AGING_LOW read and the engine take turns on the aging memory's read port. Other registers do not wait

Stash
~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Insert of a key held in the stash
     - The stash entry takes the new result in the slot of the engine's write, with no bank write and no aging change.
       Status updated, stash bit set
   * - Delete of a key held in the stash
     - The stash entry is released in the slot of the delete's write. Status deleted, stash bit set, then the drain
   * - Find or age request of a key held in the stash
     - Status found with the stash entry's result and the stash bit set. An age request reports used 1 and reads no
       aging bit
   * - Lookup of a key held in the stash
     - Hit with the stash entry's result. No aging bit is set
   * - Insert that needs a cuckoo chain while every stash entry is in use
     - Ends at once with status table full, and the table and stash are unchanged
   * - Stash entries left by chains
     - Each chain reserves the lowest free stash entry before its first move. An entry left in the stash stays there
       until a drain moves it into the table. A drain runs only after a delete that removed a table or stash entry,
       before the next request is taken, in index order. Inserts never drain the stash

Resets at the ports
~~~~~~~~~~~~~~~~~~~

Edges are counted from e, the first rising edge of ``clk`` at which the core reset synchronizer samples ``rst_n`` low,
and from r, the first at which it samples ``rst_n`` high again. Because ``rst_n`` is asynchronous, e and r can each fall
one edge later than the pin suggests.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lookups when a core reset starts
     - The last result is the one registered at edge e+1. Lookups sampled from edge e-8 on give no result, whether in
       flight or sampled during the reset
   * - Lookups after a core reset
     - Lookups sampled from edge r+2 on are answered. Those sampled from r+2 to r+513 fall in the reset sweep and miss
       with ``result_error`` clear. From r+514 on the table is read
   * - Update requests and status words at a core reset
     - ``update_ready`` falls at edge e+1. Requests in the queue or in the engine, and a status word not yet taken, are
       discarded with no status. ``update_status_valid`` falls at edge e+2. A word taken at edge e+2 is the status of a
       completed request. ``update_ready`` rises again at edge r+515, after the sweep
   * - Register access during a core reset or the reset sweep
     - Held, and performed and acknowledged after the sweep ends. One whose ``cfg_ack`` had risen before the reset is
       not repeated. One that the core side had performed but whose acknowledge had not reached ``cfg_ack`` is
       performed again after the sweep, which leaves the registers as the requester wrote them
   * - Register access during a register port reset
     - Abandoned. The requester may raise ``cfg_req`` for the next access in the cycle after the last ``cfg_clk`` edge
       that samples ``cfg_rst_n`` low. A write that the core domain had performed stands, an AGING_LOW read that it had
       not acknowledged clears nothing, and the next access is performed once and answered by its own acknowledge
   * - Lookups and updates during a register port reset
     - Unchanged
