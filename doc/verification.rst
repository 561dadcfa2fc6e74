Kura-EMT verification
=====================

The top-level testbench ``kura_emt_tb`` drives one ``kura_emt`` (instance ``dut``) through its ports only and checks
every output against a reference model written from the specification (Kura-EMT specification) and the interface
document (Kura-EMT interface). It overrides no parameter, reaches into no instance and writes no file. Upsets are
planted through ``kura_upset_pkg``, the hook of the macro models given in the interface document, section Fault
injection in simulation.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/kura_ref_pkg.sv``
     - Reference model: hash rows, check-bit code, table, stash, engine, error log, write-back windows, counters and
       aging bits
   * - ``tb/kura_tb_pkg.sv``
     - Bench class: drivers, monitors, checks and the runs
   * - ``tb/kura_tb_if.sv``
     - Interface that carries the ports between the module and the class
   * - ``tb/kura_emt_tb.sv``
     - Top module: clocks, ``dut`` and the calls into the bench class
   * - ``tb/kura_xcheck_tb.sv``, ``scripts/xcheck.sh``
     - Four-state check under Icarus Verilog

The bench lives in a class because Verilator inlines module tasks into one coroutine, which made the C++ of the first
version too large to compile in reasonable time.

Reference model
---------------

The model holds the 128-bit row of every place (way, bucket, slot) and decodes it with the code of the interface
document, section Entries and check bits, so that single upsets are corrected and double upsets make a place
uncorrectable exactly as the banks see it. The hash rows are typed from the section Hash rows. The engine follows the
specification, sections Insert and cuckoo moves and Delete, find and stash drain, step by step, including the victim
slot counter, the reserved stash entry and the drain after a delete. An insert or a delete first empties every
uncorrectable place of its key's buckets, lowest way and slot first, except the place that the insert itself writes,
and an age request reads and clears the bit of the place that holds its key (section Uncorrectable places in the key's
buckets and section Aging query). Every probe, entry read and entry write raises the
same error log event as in the bank, and every lookup raises the events of its four buckets, so the log, the three
counters and the aging bits follow from the same calls.

A request is executed in the model when its status word is transferred. The model then knows every state that the
table passes through at request boundaries. Where a test fixes the order of a request against scrub operations, the
status word is held instead, and the test applies the scrub read, the request and the write-back to the model in
their slot order. The model keeps each bank's write-back buffer and window mask for this: a scrub read loads the
corrected bucket and the mask of its correctable slots, a later entry write to that bucket clears its slot, and the
write-back writes the slots left and frees them in the log.

Checks
------

.. list-table::
   :header-rows: 1

   * - Output
     - Rule
   * - ``result_valid``
     - Checked in every cycle: high exactly 10 cycles after each sampled lookup, in lookup order, and never otherwise.
       Lookups sampled from the fifth cycle of a core reset on give no result. After a core reset the answered
       lookups start at most 4 cycles after ``rst_n`` rises and have no gap.
   * - ``result_tag``
     - The tag of the lookup.
   * - ``result_hit``, ``result_value``, ``result_error``
     - Equal to the model's outcome for the key. A lookup sampled while requests are outstanding may take the outcome
       of any state from the last completed request to the last accepted one. Keys that a request moves as victims or
       drains from the stash have the same outcome in all of those states, so they are checked exactly. Lookups in the
       reset sweep must miss with ``result_error`` clear.
   * - ``update_status``
     - Equal to the model's status word, one per request, in order. The word must not change while it waits for
       ``update_status_ready``. In ``+test=workload`` and ``+test=table`` a hit can land on either side of the
       engine's aging read, so the used bit of an age request is taken as read when a lookup of its key was sampled
       from two cycles before the request was accepted until its status. The key's bit is then treated as unknown
       until a lookup hits it with no age request of the key outstanding, or an age request finds it with no hit
       beside it.
   * - ``update_ready``
     - Low from the fifth cycle after ``rst_n`` falls until 512 cycles after it rises, and high at most 12 cycles
       later. Low whenever 65 requests are outstanding (64 in the queue and one in the engine), and high whenever
       fewer than 64 are, outside the sweep.
   * - ``cfg_ack``, ``cfg_rdata``
     - Four-phase rules at every ``cfg_clk`` edge, in a register port reset too: no rise without a request, no fall
       while the request is high, read data stable while the acknowledge is high. A rise fewer than three ``cfg_clk``
       edges after the request rose is the acknowledge of an earlier access and fails, and so does an acknowledge
       that is already high at the first edge that samples a new request. Low from the fourth edge of a register
       port reset, because the reset reaches the front end two edges after the pin. No rise from 30 core
       cycles after ``rst_n`` falls until 512 cycles after it rises, because an access made during a core reset or the
       sweep is acknowledged only after the sweep. The 30 cycles leave room for an acknowledge that was already
       crossing when the reset began.
   * - Registers
     - Every register is read back against the model. The error log is compared as a set of entries, because the
       specification leaves the allocation index open. Aging rows are read only when no lookup or request is in flight,
       except in the reads during a stream of hits in ``+test=aging`` and ``+test=reset_cfg``.

Runs
----

Each run is one ``+test=NAME`` entry. ``+seed=N`` changes the random stream and ``+watchdog_us=N`` the watchdog
(200 us of simulated time).

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Design review
   * - ``workload``
     - 10,000 cycles of lookups at 99 in 100 cycles with inserts, rewrites, deletes, finds, age requests, bad
       operations, cuckoo
       chains of two key families, stash drains, single upsets and the scrubber in the idle slots; then 2,000 cycles
       of back-to-back lookups. Prints ``FIGURE lookups_per_cycle``, ``FIGURE latency_cycles`` and ``FIGURE cycles``.
     - R3
   * - ``table``
     - One key through find, insert, rewrite, delete, age and every bad operation code, then 300 random inserts,
       deletes, finds and age requests on 80 keys with the status channel stalled, each status and lookup against the
       model.
     - R3
   * - ``chain``
     - Fills four buckets and runs eight chains of eight moves. During each chain the victims that the model
       predicts are looked up in 50 to 85 slots in 100, so the slots next to every move carry lookups of the moving
       keys. Then finds, rewrites and deletes stash keys, and deletes table keys while the drained keys are looked up.
     - R4, R5
   * - ``full``
     - Fills the buckets and the stash, expects table full with the table unchanged and no key lost, keeps the queue
       draining, then holds the status channel until 65 requests are outstanding and ``update_ready`` falls.
     - R6
   * - ``scrub``
     - Two neighbouring buckets ahead of the walk with one of them upset, in each order, with every slot idle, then
       16 inserts and deletes in the bucket of a soft entry at offsets of 0 to 45 cycles after the lookup that makes
       it soft, so that they meet the scrubber's revisit of the bucket. Last, one soft entry that holds an
       uncorrectable slot only, which the scrubber must revisit once for every step of its walk.
     - R1
   * - ``log``
     - A write-back that skips a slot rewritten after its scrub read, in every way, and a write in the slot right
       after the scrub read (both with slot plans). Two reads of one bucket in back-to-back slots in every way, first
       as they are and then with a second upset of the slot landing between their macro reads. All 16 log indexes
       allocated in turn by a lookup while the engine's last write still names the entry's bucket and slot, and then
       an insert into slot 0 of each entry's bucket index in way 1, 2 or 3, after which every entry must still be
       soft. Soft, an insert to another slot (still soft), replace after the write-back, hard on a second upset, a
       hard entry that survives a register write, replace by entry writes covering the mask, the uncorrectable flag,
       one read that finds one way's entry and takes the last free entry for another, a full log with the dropped
       count and no flag set by a dropped event, a freed entry reused, and the corrected and dropped counters
       saturated.
     - R1, R2, R12
   * - ``aging``
     - Bits in both halves of their rows, a row read during a stream of hits to one of its bits (the hit after the read
       is kept and the others are cleared) and a second read behind its pending clear, ``AGING_HIGH`` after another
       row's read, a whole row set and read twice, the bits of every place a chain writes just after a delete, and the
       bit a delete clears.
     - R5
   * - ``upset``
     - Single upsets on the parity, check, valid, key and result bits and in every way and slot, a rewrite that heals
       an entry, double upsets with ``result_error`` for every key that reads the bucket, a double upset planted before
       an insert in its first victim's place and in a place that the first victim's probe finds, each followed by a
       plain chain, then 20 inserts whose third victim and 6 whose first victim takes a double upset while the chain
       runs, and the reuse of an uncorrectable place.
     - R11
   * - ``reset_core``
     - ``rst_n`` alone in the middle of lookups and updates, twice, with a single and a double upset in the table and
       entries in all four ways. Lookups in every cycle across the reset, an update and a register access from the
       first cycle after it, and a register access held across the reset. The log and the counters read back empty
       after the sweep. Then eight resets of one cycle in the middle of a chain, each followed by an empty stash and
       an empty table.
     - R7
   * - ``reset_cfg``
     - Register port resets of one edge around a ``CONTROL`` write, 180 in all (see Register port resets of one edge).
       Then ``cfg_rst_n`` alone three times during lookups, finds and a register read, once while an ``AGING_LOW`` read
       waits behind the clear of the one before, and once while idle, each followed by an access whose request is
       sampled high from the first edge after it. Registers, log and counters keep their values, and the abandoned
       read clears nothing.
     -
   * - ``registers``
     - Every register, writes to every read-only and to ten unmapped addresses, ``CONTROL`` and the scrub walk, and
       all 128 aging rows.
     -
   * - ``restore``
     - An insert, a delete or a find of a key whose entry a second upset made uncorrectable while a write-back that
       restores it is pending, nine times at slot offsets that put the request's first probe before or after the
       write-back. The status, the log and the counters must fit a repeated probe, and after a delete the key is gone.
     - R13
   * - ``reset_handshake``
     - Eight keys in one aging row are hit in every cycle, each at least once before a first ``AGING_LOW`` read, so
       the clear of that read waits and a second read of the row waits behind it. ``cfg_rst_n`` pulses 1, 3, 40 and
       60 ``cfg_clk`` edges into the second read (up to about 300 core cycles), and a ``CONTROL`` write and reads of
       ``CONTROL`` and ``ID`` follow from the first edge after the reset while the hits go on. The write must take
       effect and the reads return current data, and after the hits stop the row still holds every hit since the first
       read. Then 40 resets of 1 to 3 edges with the hits stopping from about 18 cycles before to 22 cycles after the
       reset begins, so that the second read takes its row near the fall of its request, each followed from the first
       edge after the reset by a ``CONTROL`` write and read. Then 25 reads whose request falls within two core cycles
       either side of the edge that is to read their row, in five phase bins (see Request falling as the row is read).
       Then 16 ``ID`` reads cut by a reset of 1 or 2 edges at every edge of their handshake, each followed by a
       ``CONTROL`` read. Then a ``CONTROL`` write whose request is first sampled at each edge of register port resets
       of 1, 2, 3 and 10 edges and stays high until its ``cfg_ack``. The acknowledge must not rise before the reset
       ends, and the write must take effect. Then 12 core resets at 0 to 33 cycles after the rise of a ``CONTROL``
       write whose request stays high for 150 edges after ``cfg_ack``. A write acknowledged before the sweep ended
       must not be performed again (``CONTROL`` reads its reset value), and one acknowledged after it must have been
       performed once. Last, a write from the first cycle after a core reset.
     - R17
   * - ``stale_copy``
     - A key in slot 1 of its way 0 bucket, with slot 0 free, takes a double upset (a key bit and a result bit), and
       then an insert of the key with a new result or a delete of it. The key bit is flipped back through the upset
       hook, which finds a row only if the uncorrectable place was left in place, and a scrub pass follows. Lookups
       must return the new result only, and after a delete the key must be absent. Then two keys of one bucket both
       uncorrectable, and an insert of the first that writes its own place and empties the other. Last, all 16 log
       entries in use with one corrected slot each, an uncorrectable slot beside the first and one that the full log
       drops, and a delete of every key, with the log read after every fourth.
     - R18
   * - ``age``
     - A key in way 0 at the victim slot, moved to way 1 by the one-move chain of a key whose buckets are full, so
       that the inserted key takes its place. After hits on the moved key alone, age requests return used 1 for it,
       0 for the inserted key and 0 for the moved key again, and the ``AGING_LOW`` reads of both rows return neither
       bit again. An ``AGING_LOW`` read before an age request takes the bit, and an age request during hits returns 1
       and leaves the later hits for the next read. A key in the stash is found with used 1, and an absent and a
       deleted key are not found.
     - R19

R8 to R10 are covered by timing, power and clock-tree runs outside the testbench. A bench may have twelve runs at
most, so the last three cases go on inside earlier runs after those runs' own checks: ``+test=reset_core`` continues
with ``reset_handshake``, ``+test=restore`` with ``stale_copy`` and ``+test=aging`` with ``age``. Each can still be run
alone under its own name. The bench check of the sign-off run on commit 70cb22e took 26 s with its build (Verilator
at 0.833 ns, applied as 0.834 ns).

Slot plans
----------

Tests that need a request and the scrubber in a given order keep every slot busy with lookups of keys whose buckets
are clean and away from the bucket under test, and open idle slots one at a time. An idle slot goes to the first
waiting operation in the specification's order (sweep, write-back, engine, scrub read), so the engine's probe, the
scrub read of the walk's next bucket, the engine's write and the write-back can each be given their own slot. The
plans rest on two figures of the design as built: the engine's write can take slot 12 after its probe at the
earliest, and a write-back can go no earlier than eight slots after its scrub read. The test reads the cycle of the
request's status word and fails when the write missed its planned slot, so a change of the pipeline shows as a
failed plan and never as a silent pass.

Request falling as the row is read
----------------------------------

A waiting ``AGING_LOW`` read takes its row in the cycle after the clear of the read before it is written, and that
clear waits for the first cycle with no hit. The case in ``reset_handshake`` stops the hits so that the read takes its
row at a chosen core edge. The request to the core side falls at the second core edge after the ``cfg_clk`` edge that
samples ``cfg_req`` low, so that second edge is the last one at which the core side sees the request high. The bench
finds it from the edge times of both clocks and stops the hits 13 cycles before the edge at which the read is to take
its row. The 13 cycles (the last hit's update, the clear and the read) are a figure of the design as built.

Offsets of -2 to +2 cycles from that edge are each run once in five bins of the phase from the ``cfg_clk`` edge to the
next core edge, 25 reads in all, each cut by a register port reset of 1 to 3 edges. A read that takes its row at
offset -1 or earlier finds its request still high when the row arrives. It is performed, so its clear stands and
``AGING_HIGH`` takes the upper half of the row, although ``cfg_ack`` never rises. At offset 0 the request has fallen
when the row arrives (state ``AGING_WAIT`` of ``kura_registers``), and at +1 and +2 it falls before the row is read.
These reads are dropped, and the row and ``AGING_HIGH`` keep their values. Between the first read of the row and the
cut one only six of the eight keys are hit, so the first read's clear takes the bits of the other two. A read of
``AGING_HIGH`` and two reads of the row follow, and each must match the model, so every bit is returned by exactly one
read. A change of the 13-cycle figure shows as a failure at offset -1 or 0, never as a silent pass.

Register port resets of one edge
--------------------------------

``reset_cfg`` starts with register port resets that are sampled low at exactly one ``cfg_clk`` edge. Before each
reset, a ``CONTROL`` write of the value that ``CONTROL`` holds is sampled high at a number of edges (the cut), or no
access is in progress. The cut grows by one edge from reset to reset until the requester sees the write's ``cfg_ack``
before the reset, so each series meets the reset before the acknowledge, at the edge where the acknowledge rises and
after a completed handshake. Each series starts at an edge in one of four bins of the phase from the first edge of the
write to the next core edge.

Every series is run twice. In the first, ``cfg_req`` is low at the reset edge and the next request is raised right
after it, so that the first edge after the reset samples it. In the second, a write whose ``cfg_ack`` has not been seen
keeps ``cfg_req`` high at the reset edge and the next request is raised one edge later, as from a requester flop with a
synchronous reset from ``cfg_rst_n``. Neither waits for a ``cfg_ack`` that was high before or at the reset.

The next access is an ``ID`` read followed by a ``CONTROL`` write of the other value, a ``CONTROL`` write of the other
value alone, or an ``AGING_LOW`` read of a row that lookup hits have set. The ``ID`` read must return 0x4B454D54, each
write must read back, and the ``AGING_LOW`` read must return the row's bits once and leave it cleared. The run prints
how many resets met each case below for each of the three next accesses, and fails when a case other than the first is
never met with one of them. The counts do not change with the seed.

.. list-table::
   :header-rows: 1

   * - Case at the reset edge
     - ``cfg_req`` at the reset edge
     - Resets for each next access
   * - No access in progress
     - low
     - 4
   * - Write cut before its ``cfg_ack`` rose
     - low or high
     - 36
   * - ``cfg_ack`` rose at the last edge before the reset, unseen by the requester
     - low
     - 4
   * - ``cfg_ack`` seen at the last edge before the reset, so the handshake was complete
     - low
     - 8
   * - ``cfg_ack`` rose at the last edge before the reset, unseen by the requester
     - high
     - 4
   * - ``cfg_ack`` rose at the reset edge
     - high
     - 4

Upsets during a chain
---------------------

A planted upset lands on the first row that holds its key and is not written in the same edge, so an upset aimed at a
victim that is in the stash waits until the victim is written back into the table. The bench tries every landing
point, just before each bank operation of the insert or after it, on every copy of the model that still fits, and keeps
each copy that gives the status word and the victim's own lookup. The copies left are then narrowed by a lookup of every
key of the family and of the corrupted key, the three counters and the error log.

Some landing points cannot be told apart at the ports. An upset that lands before the probe of the second victim and
one that lands between that probe and the entry read of the third victim give the same status, table, counters and log
(the probe takes the uncorrectable place as free in the first case, step b takes it in the second), but the second one
advances the victim slot counter once more. Both copies are kept until a later status decides, and after the races a
plain chain followed by a find of every key of its family must leave one counter value. The run then requires that at
least one race is known to have ended in step b. States that differ only in which slot of a full bucket holds which key
of a family are left open, because no output shows that until one of those keys is deleted.

A double upset planted before the insert is always found by a probe, since every victim place lies in a bucket that the
item's own probe has just read. Such a place is taken as free and the insert makes no move over it, which the two
directed cases check with the exact status, table, log, counters and aging bits.

Ordering-model counterexamples
------------------------------

Each counterexample of the ordering models (Kura-EMT ordering models, section Properties) has a test.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Test
   * - Finding 1 (R12, a write-back frees only its written slots)
     - ``+test=log``: in each way, a single upset in slot 1, the insert's probe, the scrub read, the insert's write of
       slot 0 before the write-back, an upset of the new entry and its lookup, then the write-back. The entry must stay
       soft with slot 0 in its mask, and become replace only when the scrubber's revisit writes slot 0 back.
   * - Finding 2 (R13, a probe that meets an entry which a pending write-back restores is repeated)
     - ``+test=restore``, as in the runs table. Before the engine repeated such a probe, the insert gave the status
       inserted (code 0) where updated (code 1) was due, and after a delete of the key a lookup still found the old
       result.
   * - ``bad-window``
     - ``+test=log``: the insert's write in the slot right after the scrub read of its bucket, and the key found after
       the write-back; ``+test=scrub``: entry writes at offsets around a revisit
   * - ``bad-outstanding``
     - ``+test=scrub``: two neighbouring buckets with one upset and every slot idle, with a lookup of every key of both
       buckets after the write-back
   * - ``bad-stash-order``, ``bad-stash-early``, ``bad-stash-late``
     - ``+test=chain``: lookups of each victim and drained key in the slots around its move
   * - ``bad-probe-stash``
     - ``+test=chain``: inserts, finds and deletes of keys held in the stash
   * - ``bad-replace``
     - ``+test=log``: soft, an insert to another slot, still soft
   * - ``bad-reserve``
     - ``+test=full``: table full with the stash full, and the queue keeps draining

Reading of the specification
----------------------------

The bench takes these points as follows.

* The victim slot counter gives the slot of the current victim and then advances, also when the entry read finds the
  place uncorrectable or empty (step b), where no victim is taken and the moves field does not count it.
* The stash drain also runs after a delete that released a stash entry.
* A status word transferred at an edge covers every write that a lookup sampled at that edge can see.
* The error log allocates a free entry anywhere. Free entries are checked only for their state field.
* An entry read reads the whole bucket and reports the corrected and uncorrectable slots of all four slots, as the
  bank's event masks do for every read. Its own entry's state is reported apart (``event_entry_bad``).
* A scrub read that already waits for a slot when ``CONTROL`` bit 0 is cleared may still be issued. The tests clear
  the bit only with idle slots, or model that read.
* An insert that finds its key in a table entry or in the stash also empties the uncorrectable places of the key's
  buckets, since the rule names every insert. An insert that goes on to a chain has no such place, because an
  uncorrectable place counts as free.
* An age request that finds its key in the stash sets the stash bit of the status word as a find does.
* An ``AGING_LOW`` read whose request falls as the core side takes its row may leave the row cleared or not, unless
  ``cfg_ack`` rose for it, because whether the core side had found the request still high cannot be seen at the
  ports. Only the case of section Request falling as the row is read, which aims at exact core edges, requires one
  outcome.
* After a register port reset the requester may raise ``cfg_req`` for the next access in the cycle after the last
  edge that samples ``cfg_rst_n`` low, with no condition on ``cfg_ack`` (Kura-EMT interface, section Resets at the
  ports). The bench's requester raises it there whatever ``cfg_ack`` it saw before or at the reset, because its reset
  clears what it had seen. In ``reset_handshake`` it also raises ``cfg_req`` during a reset, and in ``reset_cfg`` it
  keeps ``cfg_req`` high at the edge of a one-edge reset, as a requester does whose flops reset synchronously from
  ``cfg_rst_n``.

Mutants and coverage
--------------------

Over the twelve runs, 28 of 30 drawn mutants and 17 of 20 control mutants are caught, and the RTL reaches 99.6% of its
lines (1,332 of 1,338) and 99.1% of its branches (434 of 438). These figures are from the sign-off run on commit
70cb22e. The mutants that survive are listed below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - Read enable of the update queue's high half held high
     - The read address stays on the request that the queue's output holds until the engine takes it, so the extra
       reads return the same word.
   * - Aging memory read on the falling edge
     - The read moves by half a cycle, which changes its data only when an update writes the same row in that cycle.
       No port can aim a hit at that cycle.
   * - ``operation_known`` held low in the status code
     - The status code of a known operation is written again before its status word is presented.
   * - Reset of the east strip's compare flags lost
     - The flags qualify only the results, answers and events of slots that the reset itself drops, so stale values
       reach no output.
   * - Reset of the aging memory's turn flag lost
     - The flag decides only which of a waiting ``AGING_LOW`` read and a waiting age request reads first. The order is
       free, since a bit goes to whichever reads it first, and no run makes both wait across a core reset.

Two mutants of ``kura_error_log`` that survived the earlier bench are caught by cases of ``+test=log``, and two faults
that the draw has not named are caught by later cases. The draw names neither the way nor the entry, so each case was
run against a copy of the RTL, kept outside ``rtl/``, in which the mutation is switched on for one way or one entry at
a time. Each case fails on its own on every such copy, and the run passes on the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Case
     - Outcome with the mutant
   * - Forwarding of entry 0 to a read in the next slot lost in one way
     - In every way, a key with a single upset is looked up in two back-to-back slots, and a second upset of the same
       slot is planted for the macro edge that reads the first lookup (L3 of its slot). The first read allocates entry
       0 with the corrected slot, and the second read finds the slot uncorrectable.
     - Entry 0 reads with the uncorrectable flag clear in the case of the mutated way, for each of the four ways.
   * - The occupied, entry-write and way terms of ``write_match`` inverted for one entry
     - Sixteen keys from an empty log, each inserted into slot 0 of an empty way 0 bucket, given a single upset and
       looked up before the next insert, so that entries 0 to 15 are allocated in turn while the engine's last write
       still names the entry's bucket and slot. Every entry must stay soft.
     - The mutated entry reads replace with an empty mask, for each of the 16 entries.
   * - ``write_match`` of one entry matching an entry write in any way
     - The same sixteen entries, then for each entry an insert that writes slot 0 of its bucket index in way 1, 2 or
       3. The key is the next member of a family whose buckets in the lower ways were filled first. Every entry must
       stay soft.
     - The mutated entry reads replace with an empty mask, for each of the 16 entries. The bench before this case
       passed on all 16 copies.
   * - An ``AGING_LOW`` read whose request has fallen in state ``AGING_WAIT`` still writes its clear
     - ``reset_handshake``, as in section Request falling as the row is read.
     - At offset 0 the row reads cleared and ``AGING_HIGH`` holds the cut read's upper half, in each of the five phase
       bins. The other offsets pass.

The engine holds the bucket and slot of its last entry read or write, and every later lookup and idle slot carries them
to the log with no entry write. The inverted match clears that slot from an entry of the same bucket. In the earlier
tests the slot cleared in this way was the one that the entry's own write had cleared a cycle before, or a slot outside
the entry's mask, so the log words did not change. With the earlier bench, ``+test=log`` and ``+test=restore`` failed
on the copy only with the mutant on entries 0, 14 and 15.

Four uncovered points remain. The ``default`` items of the state machines of ``kura_aging``, ``kura_scrubber`` and
``kura_engine`` cannot be reached, since the state registers are reset and hold only their named codes. No run makes an
age request wait for the aging memory's read port. The port is busy only while the clear of an ``AGING_LOW`` read waits
for a cycle without a pipeline update, and the probe of the age request takes an idle slot, whose L9 cycle has no
update, so the clear can be written in it.

The drop of a request in state ``AGING_WAIT`` of ``kura_registers`` is no longer uncovered, and the coverage of the
sign-off run on ad49c30 does not list it. A copy of the RTL that reports the branch shows it taken at offset 0 of the
case in every phase bin, five times in ``+test=reset_core``, and at no other offset. The 40 resets of
``reset_handshake`` before that case reach it once when ``+test=reset_handshake`` runs alone and never in
``+test=reset_core``, because their offset from the fall of the request also depends on the phase of the two clocks,
which they do not set.

The state ``AGING_WAIT`` is left for ``ACKNOWLEDGE`` in place of ``IDLE`` on a copy of the RTL that was run with
``reset_handshake`` and ``reset_core``, and both pass. The aging memory still cancels the clear, and the acknowledge
lasts one core cycle while the register port is in reset, where ``cfg_ack`` is held low and no new request is passed
while the synchronized acknowledge is high. An acknowledge raised for a dropped read therefore cannot be seen at the
ports.

The new writes of ``+test=log`` give each entry one other way only (way 1, 2 or 3 by entry), so a fault in the match of
one pair of ways is aimed at for some entries only.

Bank testbench
--------------

``kura_bank_tb`` drives one ``kura_bank`` (instance ``dut``) alone through its ports, with the timing of the interface
document, section Bank partition ports: an operation presented at edge t reaches the macros at edge t+1 and its outputs
are registered at edge t+5. Its reference model ``kura_bank_ref_pkg`` holds the 128-bit row of every place of one way,
decodes it with the code of the section Entries and check bits, and keeps the write-back buffer and window mask of the
section The write-back buffer and its hazard window. Upsets are planted through ``kura_upset_pkg`` and the model applies
each one to the row that the macro models search for, so every planted key must match exactly one row. The bench is a
class for the same reason as the top-level bench. It is the bench of the bank's design description, so the bank's sign-off
runs it for the bench, coverage, mutant and gate-level checks, and its run ``random`` gives the activity for power and
IR drop. The four runs take about 0.4 s with Verilator at 0.833 ns.

Every output is compared with the model in every cycle from the second edge of the first reset on.

.. list-table::
   :header-rows: 1

   * - Outputs
     - With a read result due
     - Otherwise, and during a core reset
   * - ``match_hit``, ``match_result``, ``match_free``, ``match_bad``
     - The compare's outcome, zero for entry and scrub reads
     - Zero
   * - ``match_slot``
     - The slot of the hit, zero for entry and scrub reads, not checked on a miss
     - Zero
   * - ``event_valid``, ``event_scrub``, ``event_pending``, ``event_bucket``, ``event_corrected``, ``event_bad``
     - The read's outcome, for every kind of read
     - Zero
   * - ``event_entry_bad``, ``event_entry_valid``
     - Entry reads only, ``event_entry_valid`` only when the entry is correctable
     - Zero
   * - ``event_entry_key``, ``event_entry_result``
     - Entry reads of a correctable entry only
     - Not checked

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``random``
     - 6,000 cycles on eight buckets in both macro halves: compares of stored and absent keys, entry reads, entry writes
       of valid, empty, invalid and corrupted codewords, clears, scrub reads with write-backs 6 to 18 edges later,
       entry writes into the open window, single and double upsets, and unused input fields random in every cycle.
   * - ``upsets``
     - Four valid entries in every bucket and one single upset per bucket, so that every bit of every slot is flipped
       once. Each bucket is compared, entry-read and scrubbed, with reads of the next bucket between the scrub read and
       its write-back, and every key is compared again after the write-backs.
   * - ``window``
     - A corrected, a clean and an uncorrectable slot written at offsets 1 to 11 after the scrub read (1 is the slot
       right after it), with the write-back at offset 6 or 10 and a write of the same slot of the next bucket. Then a
       second upset that heals the uncorrectable slot after the read, an upset of a clean slot after the read, clears of
       the bucket and of another bucket inside the window, a bucket with no corrected slot and one with four.
   * - ``reset``
     - Core resets of 1 to 8 cycles every 75 to 150 cycles of random traffic, resets between a scrub read and its
       write-back, and resets at every distance from reads in flight. The first operation after each reset is sampled
       at the edge after the one that samples ``rst_n`` high.

Every run starts with a clear of all 512 buckets, and each case ends with its bucket read back by compares of every
key, entry reads of every slot and a scrub read. The bench takes these points of the interface document as follows.

* No port says what ``match_*`` carries for an entry or scrub read, nor what the event fields carry when no read result
  is due. The bench expects zero in both cases, except for ``event_entry_key`` and ``event_entry_result``, which it does
  not check outside an entry read.
* For an uncorrectable entry only ``event_entry_bad`` is checked, because the entry read answers with the flag alone.
* ``event_pending`` follows the corrected slots of the scrub read, also when a clear has closed the window before the
  events leave.
* A write-back after the window was closed by a clear or a core reset writes nothing.
* ``write_bucket`` carries the window's bucket with every write-back.
* The model drops uncorrectable slots and closes an uncorrected window at the read itself. This cannot be told apart at
  the ports, because the write-back always follows the read's events.

With the bank testbench added, 29 of 30 drawn mutants and 17 of 20 control mutants of the bank are caught, against 25
and 11 with the top-level bench alone, and the bank's lines and branches stay fully covered.

.. list-table::
   :header-rows: 1

   * - Surviving mutant
     - Why no test catches it
   * - ``parity_error`` held high in the correction of one data bit of slot 0
     - The bit flips only in a row whose syndrome points at it with no parity error, which is uncorrectable. Such a row
       is dropped from the write-back and its entry read answers with the flag alone.
   * - ``event_entry_key`` and ``event_entry_result`` loaded by every read
     - Their value outside an entry read is not specified.
   * - Macro read enable held high while the bank is idle
     - The extra reads reach no output, because every output is qualified by the read operation that carried its data.

Four-state check
----------------

``scripts/xcheck.sh`` compiles the RTL with ``iverilog -g2012`` and runs ``kura_xcheck_tb`` from an all-X start: both
resets for 40 cycles, lookups in the sweep, 600 idle cycles and eight lookups. It fails when ``result_valid``,
``result_hit``, ``result_error``, ``update_ready``, ``update_status_valid`` or ``cfg_ack`` is unknown in any core
cycle from the 30th cycle of reset on, when a lookup gives no result, or when Icarus cannot compile the design. The
macro model is compiled without its upset counters, because Icarus cannot assign a package variable through its
scope. ``scripts/xcheck.sh tests/cases/xcheck_unreset_flop.sv`` runs the check on a stand-in whose ``cfg_ack`` comes
from a flop without reset, and must fail.

Not covered
-----------

* Scan shift and the ``shift`` mode are left to the scan simulation.
* Upsets outside the bank macros (stash, queue and aging memory) are not planted, since only the bank macro models
  have the hook.
* The counters after a scrub walk are checked only for a lower bound of the corrected count, because the number of
  scrub reads of a bucket depends on the slots that the lookups leave free. The revisit check of ``+test=scrub``
  counts the uncorrectable events of a walk exactly.
* Requests that meet an uncorrectable place while the scrubber is busy are sent only by ``+test=restore``, which
  models the repeated probe. No other run sends a request into a bucket with an uncorrectable place while scrubbing
  is on.
* The front end's wait for the synchronized acknowledge after a register port reset cannot be shown at the ports at
  these clock periods. The request to the core side falls at the edge that samples ``cfg_req`` low, and the front
  end passes the next request no earlier than the third edge that samples it high, by which time the core side's
  acknowledge has fallen and crossed back, even after a reset of one edge. A copy of the RTL without that wait passed
  all twelve runs, the one-edge resets of ``reset_cfg`` among them.
* The line-rate stretch of ``+test=workload`` completes about 15 requests, so it sends an age request only now and
  then. The 37 or so age requests of ``+test=table`` and the directed ones of ``+test=age`` carry the age checks.
* The used bit of an age request that a hit races is not checked (see Checks).
