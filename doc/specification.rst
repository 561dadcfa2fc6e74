Kura-EMT specification
======================

Kura-EMT is the exact-match flow table of one port group: a four-way cuckoo hash table of 8,192 entries that answers
one lookup per cycle at 1.2 GHz with a fixed latency of 10 cycles, and corrects single-bit SRAM errors inline. The
design has two levels. The bank partition ``kura_bank`` holds one way and is placed four times (``u_bank0`` to
``u_bank3``). The top ``kura_emt`` holds the hashes, the stash, the insert and cuckoo-move engine, the scrubber, the
error log, the aging memory, the update queue, the register port and the reset sweep. The ports, formats and registers
are given in the interface document (Kura-EMT interface); this document gives the behaviour behind them.

Table organization
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Ways, one per bank
     - 4
   * - Buckets per way
     - 512
   * - Entries per bucket (``ENTRIES_PER_BUCKET``)
     - 4
   * - Entries
     - 8,192, and 8 more in the stash
   * - Bank macros
     - 8 ``fakeram_256x128`` (single port), 2 per slot
   * - Top macros
     - 1 ``fakeregfile_128x64`` (aging), 2 ``fakeregfile_64x64`` (update queue)

A key is held in at most one place, a table entry or a stash entry, except during a cuckoo move, when both places hold
the same result for a few slots.

Slots and the lookup pipeline
-----------------------------

Every SRAM access is carried by a slot of one pipeline. The slot that is sampled at edge n is slot n, and its stage Lk
registers are loaded at edge n+k. A lookup occupies its slot. A slot sampled with ``lookup_valid`` low is idle, and the
scheduler fills it with one maintenance operation. Each stage sits in one part of the floorplan.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Place
     - Work
   * - L0
     - n
     - west strip
     - Lookup input registers. An idle slot takes a maintenance operation.
   * - L1
     - n+1
     - west strip
     - Four hashes give the bucket index of each way. Key, tag and operation registered.
   * - L2
     - n+2
     - banks, trunk middle, east strip
     - Transport on the north trunk into the bank input registers, and of the key into the east strip.
   * - L3
     - n+3
     - banks
     - Address, enable and write data registered by the macros. Writes take effect. Hazard check.
   * - L4
     - n+4
     - banks
     - Macro read data, 2:1 select per slot, raw bucket and the first levels of each slot's syndrome registered.
   * - L5
     - n+5
     - banks
     - Syndrome completed, correction of the four entries.
   * - L6
     - n+6
     - banks
     - Four 104-bit compares, free and bad masks, error flags.
   * - L7
     - n+7
     - banks
     - Slot select, bank result and event registers.
   * - L8
     - n+8
     - east strip, south strip
     - Transport of the bank results. Stash compare against the key held in the east strip. Stash changes.
       Bank events reach the error log.
   * - L9
     - n+9
     - east strip
     - Merge of bank and stash results. Probe answers leave for the engine. Aging update issued.
   * - L10
     - n+10
     - east strip
     - Result output registers.

All accesses to one bank happen in slot order at L3, and all stash changes in slot order at L8, so the lookup of slot n
sees every write of an earlier slot and none of a later one, in the banks and in the stash alike. The key of a slot
reaches the east strip at L2 on its own transport stage and is held there until L8, so the stash compare is local.

Maintenance operations
----------------------

.. list-table::
   :header-rows: 1

   * - Operation
     - Source
     - Bank activity
     - Answer
   * - probe
     - engine
     - compare in all four banks
     - per-way hit, slot and result, free and bad masks, bucket indexes, stash hit and index
   * - entry read
     - engine
     - entry read of one slot of one bank
     - the corrected entry, or its uncorrectable flag
   * - entry write
     - engine
     - entry write of one slot of one bank, or none
     - none; may add, release or rewrite a stash entry at L8
   * - scrub read
     - scrubber
     - scrub read of one bucket index in all four banks
     - the four banks' events
   * - write-back
     - scrubber
     - write-back in every bank with a pending write-back
     - none
   * - clear
     - reset sweep
     - clear of one bucket index in all four banks
     - none

An idle slot goes to the first of these that has an operation waiting: the reset sweep, the scrubber's write-back, the
engine, the scrubber's read. The engine and the scrubber each have at most one operation waiting for a slot.

Insert and cuckoo moves
-----------------------

The engine takes one request at a time from the update queue. Free places are those whose entry is not valid or is
uncorrectable. Where the engine chooses among free places it takes the lowest way, then the lowest slot. The engine
keeps a victim slot counter, zero after reset, that advances by one (modulo ``ENTRIES_PER_BUCKET``) each time it
chooses a victim.

An insert of key K with result R:

#. Probe K. If a table entry holds K, rewrite its result in place (status updated). If a stash entry holds K, rewrite
   the stash entry's result (status updated, stash bit set).
#. Otherwise, if one of K's four buckets has a free place, write K there (status inserted, 0 moves).
#. Otherwise, if every stash entry is in use, stop with the status table full and the table unchanged.
#. Otherwise reserve the lowest free stash entry and start a chain with K as the item to place and way 0 as the victim
   way. Each step of the chain:

   a. Take the victim place: the victim way, the item's bucket in that way, and the slot of the victim slot counter.
      Read that entry.
   b. If the entry read is uncorrectable or not valid, write the item there, releasing the reserved stash entry if the
      item is in it, and stop (status inserted).
   c. Otherwise write the item there and, in the same slot, place the victim in the reserved stash entry. The victim is
      now the item, and the next victim way is the way after this one (modulo 4).
   d. Probe the item. If one of its buckets has a free place, write it there, releasing the stash entry in the same
      slot, and stop (status inserted).
   e. After the eighth victim, stop with the item left in the stash entry (status inserted, stash bit set).

The victim slot counter advances at every step (a), also when the entry read turns out free or uncorrectable. The eighth victim is probed like the others, so it is written to a free place if its buckets have one, and only otherwise stays in the stash. If the first victim place turns out free or uncorrectable, the reserved stash entry is never used. The status of an insert reports the number of victims taken. Because a victim enters the stash in the slot that
overwrites its place, and leaves it in the slot that writes it elsewhere, every key stays visible to lookups. A victim
whose entry is uncorrectable is never moved: its place is reused and its content is lost, as it is for a lookup.

Delete, find and stash drain
----------------------------

A delete probes the key. A table entry that holds it is overwritten with the empty entry and its aging bit is cleared.
A stash entry that holds it is released. The status is deleted, or not found. A find probes the key and reports found,
with the stored result, or not found.

After a delete that removed an entry, and before the next request, the engine tries to drain the stash: for each stash
entry in use, in index order, it probes the entry's key, and if one of its buckets has a free place it writes the key
there and releases the stash entry in the same slot. The engine keeps its own copy of the stash's keys and results for
this.

A delete's status is presented once its write has been granted, and the drain follows it. The next request is taken only after the status has been accepted and the drain is over. The status of a request that writes nothing (a find, a table full, a not found) is presented after its probe answer.

A scrub write-back can restore an entry that a later read found uncorrectable. So when the first probe of a request finds no hit but an uncorrectable place while the scrubber has a scrub read or a write-back outstanding, the engine waits until the scrubber has neither and probes again, and the request goes on from the second probe. Without this, an insert of a key whose entry is restored would write a second copy of it.

Uncorrectable places in the key's buckets
-----------------------------------------

An uncorrectable entry can hold a stale copy of the request's key, and a marginal cell that later reads correctly, or a
single upset that a scrub then corrects, would bring the copy back beside the current one. So an insert or a delete,
after its last probe of the key (the second one where the engine re-probes), overwrites every uncorrectable place of
the key's four buckets with the empty entry, lowest way first and then lowest slot, before its own writes. An insert
skips the place that it writes itself in its step 2. These writes clear the places' aging bits like a delete, and
each removes its slot from the error log's mask like any entry write. A find and the probes of a cuckoo chain or a
stash drain write nothing of this kind. The status word follows the last write as usual, so a not found delete that
cleared a place is presented after that write.

Aging query
-----------

An age request probes the key. If a table entry holds it, the engine reads that place's aging bit through the aging
memory's read port and clears it, keeping a set that a hit makes after the read, and reports the bit read in the
status word. A stash entry has no aging bit and is reported as recently used. The status is found, with the stored
result, or not found. Because the engine carries out requests one at a time, no cuckoo move or drain falls between the
probe and the read, so the bit belongs to the key even after the engine has moved it. A bit is returned by exactly one
of an age request and an AGING_LOW read, whichever reads it first, and is cleared by that one.

Every entry write of the engine also sets the aging bit of the place that it writes, and a delete clears the bit of
the place that it empties, at L9 of the write's slot. Stash entries have no aging bits. The status word of a request is
presented once the slot of its last write has been taken, so a lookup sampled after the status sees the outcome.

Scrubber
--------

While scrubbing is enabled (CONTROL bit 0) and the reset sweep is done, the scrubber reads one bucket index in all four
ways in an idle slot and waits for the four banks' events. If any bank reports a pending write-back, the scrubber
issues one write-back, which writes every such bank in one slot. Only when the write-back has passed L3, or when there
was none, does it issue the next scrub read. Scrub reads alternate between the walk, which visits bucket indexes 0 to
511 in turn, and a revisit of the next error log entry in the soft state (round robin over the log's indexes), as long
as one exists.

The bank's hazard window (see the interface document, The write-back buffer and its hazard window) keeps a write-back
from overwriting an entry written after its scrub read.

Error log
---------

The log has 16 entries, each keyed by way and bucket, with a state, an uncorrectable flag and a slot mask. Its states
follow Covering All the Bases: Coverage-driven Formal Verification Sign-off of Pipelined Error Detection Filter
(DVCon 2023), section III.A. Every read event and every write reaches the log at L8 of its slot, so the log sees them
in access order. Events of one slot are applied together, and new entries are allocated in way order.

.. list-table::
   :header-rows: 1

   * - Event for (way, bucket)
     - No entry
     - Soft
     - Replace
     - Hard
   * - Read with corrected slots C
     - allocate soft, mask C
     - mask gains C
     - hard, mask gains C
     - mask gains C
   * - Read with uncorrectable slots U only
     - allocate soft, mask U, flag set
     - mask gains U, flag set
     - mask gains U, flag set
     - mask gains U, flag set
   * - Entry write of slot s
     - none
     - s leaves the mask; replace when the mask empties
     - s leaves the mask
     - s leaves the mask
   * - Write-back writing slots W
     - none
     - W leaves the mask; replace when the mask empties
     - W leaves the mask
     - W leaves the mask

A read with both corrected and uncorrectable slots acts as both rows. The slots W that a write-back writes are the bank's window mask, which the log follows itself from the events it sees in order: all slots less the uncorrectable slots of the way's scrub read, less every slot that an entry write to the same way and bucket took after that scrub read. A write-back that skips a slot rewritten and corrupted again in the meantime therefore leaves that slot in the mask, and the entry stays soft. An event that finds no entry and no free entry is
dropped and counted. The corrected and uncorrectable counters count read events with such slots, one per bank. A
register write to a log entry frees it unless it is hard, and only a core reset frees a hard entry.

Aging memory
------------

The aging memory holds one hit bit per table entry in a ``fakeregfile_128x64``. Its write port takes, in order of
priority, the reset sweep's zero rows, the pipeline's update at L9 (a lookup's hit, or an engine write's set or clear,
at most one a slot) with a one-hot bit mask, and the register port's clear. An AGING_LOW read, or an age request, reads the row through the
read port, and the clear that follows is written in the first cycle with no other write. It clears only the bits that
the read returned (one bit for an age request), less those that a pipeline update has set since the read. AGING_HIGH
holds bits 63:32 of the last AGING_LOW read that was performed; an age request and a dropped AGING_LOW read leave it
as it was. The read
port serves one read at a time, and the register port's read and the engine's wait for each other in turn.

Update queue
------------

The queue holds 64 requests in two ``fakeregfile_64x64``, the low and high 64 bits of each word. It accepts a request
in every cycle where it has room, and the engine reads the oldest one when it is free.

Register port crossing
----------------------

The ``cfg_clk`` front end registers ``cfg_req`` and, when it rises, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. The
registered request crosses to ``clk`` through a two-flop synchronizer. The core side performs the access, loads its read
data register, and raises its acknowledge, which crosses back through a two-flop synchronizer. The front end then loads
``cfg_rdata`` from the held read data and raises ``cfg_ack``. The falling edges follow the same path. The address, data
and read data cross as held data, qualified by the synchronized request or acknowledge. A third synchronizer brings
the core side's ready flag to the front end. The flag is a register that is low in a core reset and rises once the
reset sweep is done.

The front end passes a request to the core side once ``cfg_req`` has been sampled high at three ``cfg_clk`` edges in a
row, and only while the synchronized acknowledge is low and the synchronized ready flag is high. The request to the
core side falls at the first edge that samples ``cfg_req`` low. ``cfg_ack`` rises only while ``cfg_req`` is high, and
falls at the first edge that samples ``cfg_req`` low. The core side starts an access only after it has seen the
request low since the reset sweep ended, and drops an access whose request falls before the acknowledge rises. An
AGING_LOW read that is dropped after its row was read writes no clear, so the row keeps its bits. Once the core side
has found the request still high when the row arrives, the read is performed and its clear stands, even if the request
falls before the acknowledge.

Resets
------

``rst_n`` and ``cfg_rst_n`` are each synchronized in their own domain by two flops, and every flop uses a synchronous
reset. Each bank takes its reset as a registered input from the top.

A core reset alone clears every core register: the pipeline, the queue, the stash, the engine, the scrubber, the log,
the counters and CONTROL. Lookups in flight are lost, and lookups sampled during the reset give no result. The SRAMs
are not cleared by reset. When the reset ends, the sweep takes every slot for 512 cycles, writes the empty entry to
every row of every bank macro and zero to every aging row, and lookups in that time return a miss without reading the
macros, so they raise no error events. ``update_ready`` stays low until the sweep is done. The register port domain
is not reset, and its handshake ends as follows. The core side's acknowledge and ready flag fall. While the front end
sees the ready flag low it holds its request to the core low. An access whose ``cfg_ack`` has not risen waits, and is
passed again and performed once the ready flag rises, against the reset register values. An access whose ``cfg_ack``
has risen is complete, and ``cfg_ack`` stays high until ``cfg_req`` falls, so the access is not repeated. An access
that the core side performed but whose acknowledge had not reached the front end before the reset is therefore
performed again after the sweep. Every register write sets a value that the reset has just cleared, and the swept
aging memory reads zero, so the repeat leaves the registers as the requester wrote them.

A register port reset alone clears the front end: ``cfg_ack`` and the request to the core fall, and an access in
progress is abandoned. The reset reaches the front end through its synchronizer, two edges after the pin, and in those
two edges the front end works on. The request to the core side and ``cfg_ack`` fall at the first edge that samples
``cfg_req`` low, and ``cfg_ack`` rises only while ``cfg_req`` is high. The edge before a new request is first sampled
samples ``cfg_req`` low, so ``cfg_ack`` is low when the next access starts, whether ``cfg_req`` was high or low at the
reset. A request raised as the reset ends is sampled at most twice before the reset reaches the front end, so it is
not passed until the reset has passed, and is then passed once. The core side sees the request fall and drops the
access, or lowers its acknowledge if it had raised it. A write that the core side had already performed stands. An
AGING_LOW read that it had not acknowledged clears nothing. The front end passes the next request only once the
synchronized acknowledge is low, so the acknowledge of the abandoned access is never taken for it. The request stays
low for at least three ``cfg_clk`` cycles before it rises again, longer than the core side's synchronizer, so the core
side always sees it fall. Lookups, updates and every other register value go on unchanged.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Reaches
   * - ``core_clk``
     - ``clk``
     - 833 ps
     - everything but the register port front end
   * - ``cfg_clk``
     - ``cfg_clk``
     - 4 ns
     - register port front end

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en`` is high. Every flop is on a
scan chain of one clock domain, at most about 800 flops long.

Physical targets
----------------

The targets below hold at every level of the hierarchy. Each is checked by the sign-off command where it measures it,
and otherwise by the project's own checks (Target checks).

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Setup
     - SS, 0.63 V, 100 C, 833 ps, 25 ps uncertainty, 5% OCV (10% on typical-only SRAM views)
   * - Hold
     - SS and FF, 5 ps uncertainty (10 ps in Revision B)
   * - Maximum transition
     - 120 ps on signal nets (80 ps in Revision B), 60 ps on clock nets
   * - SLVT cells
     - at most 32% of cells at each level
   * - Hold buffers
     - under 10% of cell area at each level
   * - Static IR drop
     - 1.0% in the bank and 2.0% in the top, at most 3% per rail together, with 5 mW per ``fakeram_256x128`` and
       3 mW per register file
   * - Bank utilization
     - 52% at the floorplan (cells, taps and macros over the core area)
   * - Channels between banks
     - at most 12 um
   * - Routing layers
     - M1 to M6 in the bank, supply pins on M6; M1 to M7 at the top, which crosses the banks only on M7
   * - Scan chains
     - one clock domain per chain, at most about 800 flops

Revision B margin
-----------------

Revision B is an engineering change on the routed databases of Revision A that may add or resize 2% of the cells and
move 1%. Revision A is therefore repaired as if Revision B's limits applied, where this costs little. Transitions are
repaired with a 33% margin on the 120 ps limit, which is 80 ps. Hold is repaired with 10 ps of margin at both corners,
and hold buffers may take up to 20% of the cell area in that repair before it stops. Routing then loses part of both
margins, so the change must still fix what routing took back. After routing, the bank of run bank-G had 180 nets over 80
ps and 296 hold endpoints under 10 ps of slack at FF (59 of them under 5 ps). Since one buffer or one resize usually
mends a net, and one hold buffer an endpoint group that shares a driver, about 239 cell changes cover them, against the
343 (2% of 17,163 cells) that the change may make. The top uses the same margins. Run top-K lost 25 ps of hold at FF
from its global route stage to its extracted wires; a margin of 20 ps in that stage (run top-N) doubled the hold buffers
and slowed the detailed route (12,021 violations after four iterations, against top-K's 1,066), so the top keeps 10 ps
there and a threshold voltage swap stage on the routed database repairs part of the rest without new wires or cells (on
top-K's routed database, -15.3 ps to +0.9 ps with 612 swaps). Run top-P, routed by the flow with these margins, lost 39
ps of hold at FF from its global route stage (+10.0 ps) to its extracted wires (-29.1 ps), mostly on paths between clock
branches that the routed wires moved apart, and its swap stage left -16.9 ps. Its counts come from its own first routed
run. Run top-I, routed before any engineering change stage, had 1,016 nets over 80 ps and 909 hold endpoints under 10 ps
at FF (656 of them under 5 ps), against 918 changes (2% of 45,898 cells): that is more than Revision B may make, because
those counts came mostly from a clock tree whose long branch stages were about twice as slow on the routed wires as in
the clock tree stage's estimate. Revision A must therefore close those misses itself before Revision B's budget can be
judged; an engineering change stage on the routed top that set the branch delays again and repaired to the same margins
with a full reroute (run top-J) brought the nets over 80 ps to 522 but made setup worse, and is not part of the flow.
Run top-P's final database still has 1,058 nets over 80 ps and 705 hold endpoints under 10 ps at FF (439 under 5 ps),
against 894 changes (2% of 44,717 cells), so the top's Revision B budget is not met by these margins yet.

The top's Revision A flow therefore aims to leave Revision B at most half of its budget, about 450 changes. Its design
repair works to 72 ps (a 40% margin on 120 ps) in place of 80 ps, so that the nets keep some room for the detailed
route's detours, and its threshold voltage swap stage repairs transitions over 80 ps and hold endpoints under 8 ps
at FF and TT, where it had stopped at 120 and 3 ps. The clock nets above the leaves get double spacing, and the clock
balance and the global route stage time the wires with layer figures fitted to top-P's extraction, so that the
branches stay where they were balanced and the hold margin of the global route stage survives routing. At the end of
run top-R's global route stage, 33 nets were over 80 ps and no hold endpoint was under 10 ps at FF, with hold buffers
at 4.9% of the cell area. Run top-AA's final database, routed with these settings, has 140 nets over 80 ps and
68 hold endpoints under 10 ps at FF (none under 5 ps), against 902 changes (2% of 45,136 cells).

Main sizes
----------

A bank holds 8 x 1,404 um2 = 11,236 um2 of SRAM. With about 2,100 um2 of cells and taps at placement, 52% utilization
gives a core of 111.0 x 226.8 um, and the die of the bank is 115.3 x 231.1 um. Four banks in a row with three channels
of 10.4 um, a west and an east strip of 25.9 um, a north trunk of 17.3 um and a south strip of 38.9 um give a top die
of 548.6 x 291.6 um, about 1.9:1. The strip widths and the bank placement are derived in Timing constraints and top
floorplan.

The IR-drop limit is shared out because the drops of the two levels add: the bank's grid carries its own macros and
cells from its M6 pins, while the top carries the current of every level from its M7 straps, so the top takes the
larger share. The top is fed at points standing for the chip grid above its M7 straps, one every 20 um along each
strap (Integration notes).
