Ordering models
===============

The ordering rules of Kura-EMT are model-checked in Murphi with the rumur model checker. The rules are slot order at
L3, stash changes at L8, the hazard window of the write-back buffer, the scrubber's one outstanding read, the insert
and drain steps of the engine and the states of the error log. Two models hold them. The message model
(``model/kura_messages.m``) treats the engine, the stash, the banks, the scrubber and the error log as processes that
exchange messages. The cycle model (``model/kura_pipeline.m``) clocks one bank through the real pipeline, stage by
stage. Both follow the Kura-EMT specification and the Kura-EMT interface. They were written alongside the RTL, not
before it.

``make model`` at the top, or ``make -C model all``, generates, compiles and runs every check and fails if any check
finds an error or runs longer than 300 s. Build products and logs go to ``build/model``. Each verifier is generated
with ``--threads 4`` and compiled with ``cc -O2 -mcx16``. Fields that a state does not use are undefined, so that
idle records compare equal.

Message model
-------------

Every slot is a message appended to one stream in slot order, which stands for L0. The banks take the oldest message
that they have not yet taken, all banks together, which stands for L3. The merge then takes the oldest message that the
banks have taken. It compares and changes the stash, answers the engine or the scrubber, checks a lookup and sends one
event to the error log, which stands for L8 and L9. The error log applies its events in order. The stream holds at
most two messages and at most one lookup.

.. list-table::
   :header-rows: 1

   * - Process
     - Sends
     - Takes
   * - Engine
     - probe, entry read, entry write (with stash add, release or rewrite)
     - probe answers, entry read answers
   * - Scrubber
     - scrub read, write-back
     - scrub events (pending write-back per way), write-back passed
   * - Bank (one per way)
     - read answers, corrected and uncorrectable slots, pending write-back
     - every slot of the stream
   * - Stash and merge
     - answers, log events, lookup results
     - every slot, after the banks
   * - Error log
     -
     - read events, entry writes, write-backs
   * - Environment
     - insert and delete requests, lookups, upsets
     -

A message that its receiver does not expect in its present state stops the check with an error. These are an answer
that the engine is not waiting for or of the wrong kind, scrub events with no scrub read outstanding, a write-back
passing with none outstanding, a write-back that reaches a bank with no write-back pending, and a scrub read that
reaches a bank that still has one pending.

The engine follows the specification, section Insert and cuckoo moves, steps 1 to 4 and a to e, with the victim slot
counter, the reserved stash entry and its own copy of the stash. A delete that removes an entry is followed by the
drain of section Delete, find and stash drain. Every key hashes to the one bucket of each way, so that all keys collide
in every way. A reference table gives the present keys and their results. It changes when the engine write that
decides a request enters the stream, and each lookup carries the outcome that the reference gives in its slot. A key
whose only entry turned uncorrectable is marked as lost. A lookup may miss it only if the lookup itself read the
uncorrectable entry, or if the key was already lost in the lookup's slot.

The banks hold the physical state of each place. An upset raises a place from clean to single to double, and any write
clears it. To judge the error log, each place also records whether its present single upset has been reported by a
read. A way counts as rewritten when the last reported place is written again. A corrected read in a rewritten way may
make the log entry hard.

The model runs at two sizes, because one run of both at once did not finish within 15 minutes (77 million states).

.. list-table::
   :header-rows: 1

   * - Item
     - Moves size
     - Errors size
   * - Ways, buckets per way, slots per bucket
     - 2, 1, 2
     - 2, 1, 2
   * - Stash entries
     - 1
     - 1
   * - Keys (scalarset), results
     - 6, 2
     - 2, 2
   * - Longest chain (design: 8)
     - 2 moves
     - 2 moves
   * - Upsets in a run
     - 0, no scrubbing
     - 2, in way 0 only, scrubber on
   * - Reaches
     - table full, chains ending in the stash, drains
     - soft, replace and hard, uncorrectable entries, reused places

Six keys are one more than the four places and the stash entry together. Two upsets are the fewest that make a
legitimate hard entry.

Cycle model
-----------

The cycle model holds stages L0 to L10 of one bank, one rule per clock edge, and the bank macros, the write-back
buffer with its bucket index and slot mask, the stash and the scheduler. Each stage acts on the values of the edge
before. Where the window is changed by L3 and L5 at the same edge, the L3 change is applied last.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in the model
   * - L0
     - A lookup, or in an idle slot the write-back, the engine write or the scrub read, in that order
   * - L3
     - Lookup compare, entry write with the hazard check, scrub read (bucket registered, window opened), write-back
   * - L5
     - Scrub read: buffer loaded with the bucket read at L3, or the window closed when nothing was corrected
   * - L8
     - Stash compare, stash change, scrub events to the scrubber
   * - L9
     - Merge of bank and stash hits
   * - L10
     - Result checked against the reference in the lookup's slot

The engine is abstract. It issues any entry write that the engine could make, which covers an insert into a free
slot, an insert over a victim with the victim added to the stash, a rewrite or delete in place or in the stash, a
drain and a chain step from the stash. Each write is issued only after the one before has passed L8. The real engine
waits for a probe answer at L9 between two writes. The scrubber walks two buckets with one read outstanding. Any
place can be upset at any edge, but only single upsets are modelled.

The bank has two buckets of two slots and the stash one entry. Every key hashes to bucket 0, so bucket 1 meets only
scrub reads and write-backs. The model runs at two sizes. Every write-back checks that it writes exactly what the
place already holds, so a write-back that passes cannot change what a lookup sees, and the sizes can be split. A
joint run with two keys took 16.8 million states and 175 s, which leaves too little margin.

.. list-table::
   :header-rows: 1

   * - Item
     - Visibility size
     - Scrub size
   * - Keys, results
     - 3, 2
     - 1, 2
   * - Lookups
     - in any slot, one in flight
     - in any slot, one in flight
   * - Scrubber and upsets
     - off
     - on

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Where checked
     - Seen to fail in
   * - Ownership: a key is held in at most one usable place or stash entry at every slot boundary, and a lookup that
       hits twice sees one result
     - message model (invariant at an empty stream, lookup), cycle model (merge)
     - ``bad-reprobe``
   * - Data: a present key is found with its result, an absent key is not found, and a request on a present key
       reports updated or deleted
     - message model (invariant, lookups, status), cycle model (L10)
     - ``bad-stash-order``, ``bad-probe-stash``
   * - Slot order: a lookup sees every write of an earlier slot and none of a later one, in the bank and in the stash
     - cycle model (L10)
     - ``bad-stash-early``, ``bad-stash-late``
   * - Moved and drained keys are never missed (design review R4)
     - both models
     - ``bad-stash-early``, ``bad-stash-order``
   * - Log order: free to soft to replace to hard only, and hard only after every reported slot was rewritten and a
       slot was corrected again (R2)
     - message model (log)
     - ``bad-replace``, ``bad-write-back-log``
   * - A write-back never overwrites an entry written after its scrub read, even in the next slot (R1)
     - cycle model (L3)
     - ``bad-window``, ``bad-outstanding``
   * - One scrub read outstanding
     - cycle model (invariant), message model (bank)
     - ``bad-outstanding``
   * - Deadlock: the engine can always finish its request, and a full stash ends an insert with table full (R6)
     - message model (liveness, and rumur's deadlock check)
     - ``bad-reserve``

Each bad variant is the same model with one constant changed. Its make target is expected to fail.
``make -C model bad`` runs all ten and fails unless every one of them reports an error. The bad variants are searched
with one thread, breadth first, so that each gives its shortest counterexample and gives the same one every time. The
counterexamples below are those. Slot numbers count from the first slot of the run.

.. list-table::
   :header-rows: 1

   * - Target
     - Constant
     - Broken rule
     - Counterexample
   * - ``bad-probe-stash``
     - ``PROBE_COMPARES_STASH``
     - probes compare the stash
     - four inserts fill the table, a fifth ends its chain with key K in the stash, and an insert of K misses it
       and reports table full instead of updated
   * - ``bad-reserve``
     - ``RESERVE_STASH``
     - a stash entry is reserved before the first move
     - table and stash full as above, then an insert of a new key starts a chain and waits for a stash entry that
       only a later request could free
   * - ``bad-stash-order``
     - ``STASH_AT_MERGE``
     - stash changes at L8
     - in the fifth insert's chain, the step that writes key K from the stash over a victim changes the stash when it
       enters L0, so a lookup of K one slot earlier reads the bank before the write and the stash after it
   * - ``bad-replace``
     - ``REPLACE_BY_MASK``
     - replace only when the mask empties
     - the probe of an insert corrects slot 1 (soft), the insert writes slot 0 (replace), and the next lookup
       corrects slot 1 again (hard)
   * - ``bad-write-back-log``
     - ``WRITE_BACK_BY_MASK``
     - finding 1 below
     - see finding 1
   * - ``bad-reprobe``
     - ``REPROBE_AFTER_SCRUB``
     - finding 2 below
     - see finding 2
   * - ``bad-window``
     - ``WINDOW_AT_L3``
     - window opens at L3 of the scrub read
     - scrub read of bucket 0 (upset) in slot 0, insert into the same bucket in slot 1, and the write-back
       restores the empty entry over the insert
   * - ``bad-outstanding``
     - ``ONE_OUTSTANDING``
     - one scrub read outstanding
     - scrub read of bucket 0 (upset) in slot 1, a read of bucket 1 in slot 8, and the write-back in slot 9 writes
       bucket 0's entries into bucket 1
   * - ``bad-stash-early``
     - ``STASH_STAGE`` = 3
     - stash changes at L8
     - key K goes to the stash in slot 9 and is drained in slot 18, and a lookup of K in slot 14 reads the bank
       before the drain's write and the stash after its release
   * - ``bad-stash-late``
     - ``STASH_STAGE`` = 9
     - stash changes at L8
     - key K is overwritten as a victim in slot 10, and a lookup of K in slot 11 reads the bank after the write and
       the stash before the add

Results
-------

The figures below are from one ``make all`` on a 15-thread machine that was running other jobs at a load of about 8.
The whole run took 256 s. Generating and compiling the verifier takes about 45 s for each size of the message model
and about 12 s for each size of the cycle model, so the message model needs about 220 s and the cycle model about 30 s.

.. list-table::
   :header-rows: 1

   * - Check
     - States
     - Rules fired
     - Search (s)
   * - ``messages-moves``
     - 2,007,932
     - 5,779,937
     - 77, of which about 60 for the liveness property
   * - ``messages-errors``
     - 4,271,322
     - 13,429,072
     - 51
   * - ``pipeline-visibility``
     - 271,285
     - 340,768
     - 3
   * - ``pipeline-scrub``
     - 493,152
     - 1,574,936
     - 4

The ten bad variants take 11 minutes in all with one thread, most of it in ``bad-reserve``, which must search every
state before its liveness property fails.

Findings
--------

1. A write-back moves an entry to replace although it left a reported slot unwritten. An upset in slot 1 of a
   bucket is corrected by a scrub read, which logs soft with slot 1 and leaves a write-back pending. An insert then
   writes slot 0 of the same bucket, so the hazard window takes slot 0 out of the write-back. A new upset lands in
   the inserted entry, and a lookup corrects it, so the log mask gains slot 0. The write-back writes slot 1 only, yet
   the specification's rule (section Error log, row Write-back) moves the entry to replace and clears the mask. The
   next lookup corrects slot 0 again, and the entry becomes hard, though slot 0 was never rewritten. This is R2
   reached through the hazard window. The rule that the model checks instead is that a write-back removes from the
   log mask the slots that it wrote, and the entry moves to replace when the mask empties, as for entry writes. The
   specification has since taken this rule (section Error log). The model passes the written slots from the bank to
   the log, where the specification lets the log follow the window mask itself.

2. A write-back restores an entry that a later read found uncorrectable. Key K has a single upset, a scrub read of
   its bucket loads the corrected entry, and a write-back is pending. A second upset makes K's entry uncorrectable.
   An insert of K probes, finds no hit and a free place, and writes K there. The write-back has meanwhile restored
   K's old entry from its buffer, so K is held twice. If the insert changed the result, lookups may return either
   one, and a later delete removes only one copy. The hazard window covers entry writes but not reads. The fix that
   the model checks is that when the first probe of an insert or a delete finds no hit but an uncorrectable place
   while a scrub read or write-back is outstanding, the engine waits until the scrubber has neither, then probes
   again. The specification has since taken this rule for every request (section Delete, find and stash drain).
   Dropping the slot from the write-back mask when a later read finds it uncorrectable is not enough alone, because
   a read in either of the two slots before the write-back reaches L5 only after the write-back has passed L3. A
   lookup in the same case may still miss with ``result_error`` set and a later lookup find the restored entry. The
   model accepts that.

Decisions and limits
--------------------

* R1 as the design review states it (reads of buckets 10 and 11 in back-to-back slots) does not corrupt the table
  under the rule of the interface document that a read with nothing corrected closes the window. The first bucket's
  write-back is then lost instead. The corruption appears when a scrub read of the other bucket takes the slot just
  before the write-back. The one-outstanding rule excludes both. Neither model checks that every corrected bucket is
  written back in the end.
* Hard is decided per bucket, as the requirements state. Two transient upsets in different slots of one bucket, the
  second after the first was rewritten, give hard, and the models accept this although the slots are in different
  macros.
* An entry that was allocated by an uncorrectable error, then rewritten, goes hard on its first corrected error under
  the specification's table. Three upsets are needed to reach this, so it is not checked.
* The stash may change at L7 or at L8 without breaking slot order, because the compare at L8 reads the stash as it was
  before the edge. At L6 a lookup one slot earlier misses a drained key.
* In the message model the scrubber waits for its write-back to reach the merge, not only L3.
* Left out of both models: find and bad operations, the update queue, the status channel, the moves field, aging bits,
  the register port, resets and the reset sweep, clear operations, software writes to the log, a full log, the
  counters, and more than one bucket per way in the message model. Double upsets are modelled only in the message
  model.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Testbench run
   * - Finding 1
     - ``+test=log``: upset in slot 1, scrub read, insert to slot 0 before the write-back, upset in the new entry and a
       lookup, then the write-back. The entry must stay soft until slot 0 is rewritten and must never become hard.
   * - Finding 2
     - ``+test=restore``: single upset on key K, scrub read of its bucket, second upset on the same row, insert of K with
       a new result at offsets around the write-back. Status updated, and every later lookup of K returns the new
       result.
   * - ``bad-window``, ``bad-outstanding``
     - ``+test=scrub``: entry writes at every offset after a scrub read, and two neighbouring buckets with one upset,
       with a lookup of every key of both buckets after the write-back
   * - ``bad-stash-order``, ``bad-stash-early``, ``bad-stash-late``
     - ``+test=chain``: lookups of each victim and drained key in the slots around its move
   * - ``bad-probe-stash``
     - ``+test=chain``: inserts and deletes of keys held in the stash
   * - ``bad-replace``
     - ``+test=log``: soft, an insert to another slot, still soft
   * - ``bad-reserve``
     - ``+test=full``: table full with the stash full, and the queue keeps draining

The models predate the cases of design review rows R17 to R19. They do not model the register port, the writes with
which an insert or delete empties the uncorrectable places of its key's buckets, or the age request, so those rules
are checked by the testbench alone (``+test=reset_core``, ``+test=restore`` and ``+test=aging``).
