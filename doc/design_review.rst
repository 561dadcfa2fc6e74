Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and
the plan. The table keeps each fault that they could show with a failing case, its severity, the fix now in the
specification, and the test or run that covers it. Slot n enters L0 at edge n, so its macro access (L3) is at edge n+3
and its stash change (L8) at edge n+8. Runs named ``+test=NAME`` are runs of the top-level testbench; the Murphi models
are described in Ordering model.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Scrub reads of buckets 10 and 11 in slots 200 and 201, bucket 10 upset: the second read reopens the single
       write-back window, and bucket 10's corrected entries are written into bucket 11.
     - breaks function
     - The scrubber keeps one scrub read outstanding, and issues the next only after the previous one's events have
       returned and its write-back, if any, has passed L3.
     - ``+test=scrub`` (upsets in neighbouring buckets of the walk, every entry checked after the write-back); the
       pipeline model with the one-outstanding rule removed (``make -C model bad-outstanding``)
   * - R2
     - A lookup corrects slot 1 of (way 0, bucket 37), logged soft; an insert writes slot 3 and moves the entry to
       replace; the next correction of slot 1 reports hard though slot 1 was never rewritten.
     - breaks function
     - Each log entry keeps the mask of corrected slots. Only a write-back, or entry writes covering every slot of
       the mask, moves it to replace.
     - ``+test=log`` (soft, replace only after the write-back, hard on a second upset, read through the LOG
       registers); the message model
   * - R3
     - A probe's per-way hit, slot and free mask leave the bank at L7 toward the east strip, but the engine in the
       south strip has no input from there, so no insert, rewrite, delete or move can choose a place.
     - breaks function
     - The probe answer leaves the merge at L9 on a registered path down the east strip to the engine.
     - ``+test=table`` and ``+test=workload`` (inserts, rewrites, deletes and finds, each status word checked
       against the reference model)
   * - R4
     - A key drained from the stash by a write in slot 700 is released before edge 708, so a lookup in slot 699 reads
       the bank before the write and the stash after the release, and misses. An insert that probes only the banks
       writes a second copy of a stash key.
     - breaks function
     - Stash entries are added and released at L8 of the slot that carries the matching table write, and probes
       compare the stash and return its match.
     - ``+test=chain`` (lookups of every moved and drained key in every slot around the moves, which must hit with
       the right result); the pipeline model
   * - R5
     - Software reads aging row 44, the flow at bit 35 hits ten cycles later, and the separate clear erases the hit.
       A move leaves the victim's set bit at its old place, so the new key inherits it.
     - breaks function
     - An AGING_LOW read is a read-and-clear in the core domain that keeps hits since the read. Every engine entry
       write sets the bit of its place, and a delete clears it at its slot's L9.
     - ``+test=aging`` (hits between a row read and its clear, and a move, checked against the model's aging bits)
   * - R6
     - Eight victims fill the stash, then an insert runs eight moves and its last victim has nowhere to go: dropping
       it loses an acknowledged flow, and waiting deadlocks the engine.
     - breaks function
     - The engine reserves a free stash entry before the first move. With none free the insert ends at once with the
       status table full and the table unchanged.
     - ``+test=full`` (fills one set of buckets and the stash, expects table full, no lost key and a queue that keeps
       draining); the message model
   * - R7
     - Lookups during the reset sweep read uninitialized rows, about half of which decode as corrected errors, and fill
       the error log with soft entries that never leave.
     - breaks function
     - The sweep takes every slot for 512 cycles, and lookups in that time return a miss without reading the macros.
     - ``+test=reset_core`` (lookups in the first cycles after reset, the log read back empty after the sweep); gate
       level runs of every test from random starts
   * - R8
     - From the L1 registers in the west strip to the stash is about 520 um; wire, an eight-way fan-out, the XOR and
       a 104-input AND tree in one cycle leave -80 to -240 ps at SS.
     - blocks sign-off
     - The key reaches the east strip at L2 on its own transport stage and is held there until L8, so the compare is
       local.
     - Placed timing at SS of the top, with the stash compare paths listed in the run record
   * - R9
     - The macros draw 1.5 W/mm2 in a bank; fed over its M6 pins the bank uses little of 2.0%, while the top carries
       all the current from its sources, for which 1.0% is too little.
     - blocks sign-off
     - The split is 1.0% in the bank and 2.0% in the top. The top is fed at points standing for the chip grid above
       its M7 straps, stated in the integration notes.
     - ``signoff run`` ir at each level, and the project's own sum of the two drops
   * - R10
     - With the clock entering at one point of the south edge, the west and east port registers are about 510 um of
       clock route farther than the south ones, and drift 65 ps apart at FF against 42 ps allowed.
     - blocks sign-off
     - The clock enters at the middle of the south edge, runs a trunk to the die centre and feeds the register groups
       and bank clock pins through branches of equal wire length on M7.
     - Port skew after clock tree synthesis at SS and FF, from the project's own script and the sign-off clocks check.
       On the routed top (run top-P) the check fails: 57.3 ps at SS at one of 317 port registers in the sign-off run,
       69.1 ps at SS and 33.3 ps at FF from the own script, because the clock branches moved apart from the end of
       global route to the extracted wires (gated branches up to 44 ps early at FF); the top's settings now balance
       the branches to the banks' port register latency (331.7 ps at SS, run bank-L) in place of their views' clock
       tree path (310.0 ps), not yet judged by a run
   * - R11
     - An entry read with an uncorrectable error is chosen as a cuckoo victim and rewritten elsewhere with a fresh,
       valid codeword, so a corrupted key becomes a live entry.
     - breaks function
     - An entry read with an uncorrectable error is never moved, and an insert may reuse its place.
     - ``+test=upset`` (double upsets timed to land on a chain's victim between its probe and its entry read, at least
       one of them ending in step b; a double upset planted before the insert is found by the insert's own probe
       instead, and is checked too)

Faults found in later work
--------------------------

The same table, for the faults that the design work itself found in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - Slot 1 of a bucket is corrected by a scrub read (soft, write-back pending); an insert writes slot 0, which the
       hazard window takes out of the write-back; a new upset in slot 0 is corrected by a lookup; the write-back
       writes slot 1 only, yet moves the entry to replace, and the next correction of slot 0 makes it hard though
       slot 0 was never rewritten.
     - breaks function
     - A write-back frees only the log slots that it wrote, and the entry moves to replace when its mask empties. The
       log follows the bank's window from the events that it sees in order.
     - Message model (``make -C model bad-write-back-log`` shows the old rule failing); ``+test=log``
   * - R13
     - Key K has a single upset and a scrub read buffers its corrected entry; a second upset makes K uncorrectable; an
       insert of K finds no hit and writes K elsewhere, and the pending write-back restores the old K, so K is held
       twice.
     - breaks function
     - When the first probe of a request meets an uncorrectable place while a scrub read or write-back is
       outstanding, the engine waits for the scrubber and probes again.
     - Message model (``make -C model bad-reprobe``); ``+test=restore`` (insert, delete and find meeting an entry that
       a pending write-back restores)
   * - R14
     - The plan puts syndrome and correction of each slot in L5. XNOR2 cells take 50 to 65 ps at SS, so the 64-input
       syndrome trees and the correction left 5 ps after placement, with no room for the clock tree.
     - costs margin
     - The first syndrome levels move into L4, behind the SRAM read. Latency and ports are unchanged.
     - Run bank-E (+129 ps on the correction path)
   * - R15
     - Seven core clock chains would hold the top's 6,039 core flops (run top-P, scan stage of top-N) at 862 to 863
       each, above the plan's about 800.
     - costs margin
     - An eighth core_clk chain and a 25th scan port pair. The top's core chains hold 754 to 756 flops.
     - Scan stage report (runs top-E and top-P) and the floorplan and scan check (``make check-scan``, passed on run
       top-P)
   * - R16
     - The plan estimates 16,000 cells at the top; run top-P's final top has 44,717 (30,189 at the placement of run
       top-A), because the stash and the engine's copy of it, the error log and the transport registers are larger
       than planned.
     - costs margin
     - No change of function. The placed total (114,073 over both levels in run top-P, 44,717 of them in the top) is
       reported against the plan's 112,000.
     - Target check, total of placed cells (``targets-final`` on run top-P)

Faults from a second review of the plan
---------------------------------------

A second reading of the requirements and the plan gave three more cases. The design as it stood already ended most of
the first one correctly, and the table says which part needed a change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - The plan leaves open what a reset of one domain does to the register handshake. A register port reset while an
       AGING_LOW read waits behind a clear lets the core finish the old read after a new write has started, and the
       front end takes its acknowledge for the write. A core reset after a write was acknowledged, with the request
       still high, makes the core perform the write again after the sweep.
     - breaks function
     - The front end passes a request only while the synchronized acknowledge is low and a synchronized core ready
       flag is high, holds its request low while the flag is low, and lowers ``cfg_ack`` at the first edge that samples
       ``cfg_req`` low. The core starts an access only after seeing the request low since its reset, drops an access
       whose request falls, and a dropped AGING_LOW read clears nothing. The first part (the front end waiting for the acknowledge, and
       the core dropping a fallen request) was in the design already. A register port reset reaches the front end two
       ``cfg_clk`` edges after the pin, so the front end raises ``cfg_ack`` only while ``cfg_req`` is high and passes a
       request only once ``cfg_req`` has been sampled high at three edges in a row. A reset of one edge then neither
       acknowledges the abandoned access nor passes the next request twice, and a ``cfg_ack`` that was high at the
       reset is low before the next request is sampled.
     - ``+test=reset_core`` (its ``reset_handshake`` part), ``+test=reset_cfg`` (its one-edge resets)
   * - R18
     - K sits in way 0 with a double error and misses. An insert of K writes it to another free place. A marginal cell
       later reads correctly, a scrub corrects the row, and K is held twice with two results. A delete of the
       unreadable K leaves the stale copy to return the same way.
     - breaks function
     - An insert or a delete overwrites every uncorrectable place of the key's four buckets with the empty entry
       before its own write.
     - ``+test=restore`` (its ``stale_copy`` part)
   * - R19
     - Aging bits are read by place, but the engine moves entries on its own, so software that maps a place to the
       key it last wrote there can take an active flow for an idle one and delete it.
     - breaks function
     - An age update request reads and clears the hit bit of a key wherever it stands, and reports a key in the stash
       as used.
     - ``+test=aging`` (its ``age`` part)
