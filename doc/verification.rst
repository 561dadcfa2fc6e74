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
     - Reference model: hash rows, check-bit code, table, stash, engine, error log, counters and aging bits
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
slot counter, the reserved stash entry and the drain after a delete. Every probe, entry read and entry write raises the
same error log event as in the bank, and every lookup raises the events of its four buckets, so the log, the three
counters and the aging bits follow from the same calls.

A request is executed in the model when its status word is transferred. The model then knows every state that the
table passes through at request boundaries.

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
       ``update_status_ready``.
   * - ``update_ready``
     - Low from 4 cycles into a core reset until 512 cycles after ``rst_n`` rises, and high at most 12 cycles later.
       Low whenever 65 requests are outstanding (64 in the queue and one in the engine), and high whenever fewer than
       64 are, outside the sweep.
   * - ``cfg_ack``, ``cfg_rdata``
     - Four-phase rules: no rise without a request, no fall while the request is high, read data stable while the
       acknowledge is high. Low in a register port reset. An access made during a core reset or the sweep is
       acknowledged after the sweep.
   * - Registers
     - Every register is read back against the model. The error log is compared as a set of entries, because the
       specification leaves the allocation index open. Aging rows are read only when no lookup or request is in flight,
       except in the hit-between-read-and-clear case of ``+test=aging``.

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
     - 10,000 cycles of lookups at 99 in 100 cycles with inserts, rewrites, deletes, finds, bad operations, cuckoo
       chains of two key families, stash drains, single upsets and the scrubber in the idle slots; then 2,000 cycles
       of back-to-back lookups. Prints ``FIGURE lookups_per_cycle``, ``FIGURE latency_cycles`` and ``FIGURE cycles``.
     - R3
   * - ``table``
     - One key through find, insert, rewrite, delete and every bad operation code, then 300 random requests on 80 keys
       with the status channel stalled, each status and lookup against the model.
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
       it soft, so that they meet the scrubber's revisit of the bucket.
     - R1
   * - ``log``
     - Soft, an insert to another slot (still soft), replace after the write-back, hard on a second upset, a hard
       entry that survives a register write, replace by entry writes covering the mask, the uncorrectable flag, a
       full log and the dropped count, and a freed entry reused.
     - R2
   * - ``aging``
     - Bits in both halves of their rows, a row read during a stream of hits to one of its bits (the hit after the read
       is kept and the others are cleared), ``AGING_HIGH`` after another row's read, the bits of every place a chain
       writes and the bit a delete clears.
     - R5
   * - ``upset``
     - Single upsets on the parity, check, valid, key and result bits, a rewrite that heals an entry, double upsets
       with ``result_error`` for every key that reads the bucket, a double upset planted before an insert in its first
       victim's place and in a place that the first victim's probe finds, each followed by a plain chain, then twenty
       inserts whose third victim takes a double upset while the chain runs, and the reuse of an uncorrectable place.
     - R11
   * - ``reset_core``
     - ``rst_n`` alone in the middle of lookups and updates, twice, with a single and a double upset in the table.
       Lookups in every cycle across the reset, an update and a register access from the first cycle after it, and a
       register access held across the reset. The log and the counters read back empty after the sweep.
     - R7
   * - ``reset_cfg``
     - ``cfg_rst_n`` alone three times during lookups, finds and a register read, and once while idle, each followed by
       an access in the first cycle after it. Registers, log and counters keep their values.
     -
   * - ``registers``
     - Every register, writes to every read-only and to ten unmapped addresses, ``CONTROL`` and the scrub walk, and
       all 128 aging rows.
     -

R8 to R10 are covered by timing, power and clock-tree runs outside the testbench. The run time is 0.1 to 1.6 s a run
with Verilator at 0.833 ns.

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
advances the victim slot counter once more. Both copies are kept until a later status decides, and after the twenty
races a plain chain followed by a find of every key of its family must leave one counter value. The run then requires
that at least one race is known to have ended in step b. States that differ only in which slot of a full bucket holds
which key of a family are left open, because no output shows that until one of those keys is deleted.

A double upset planted before the insert is always found by a probe, since every victim place lies in a bucket that the
item's own probe has just read. Such a place is taken as free and the insert makes no move over it, which the two
directed cases check with the exact status, table, log, counters and aging bits.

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
* The moment at which the hazard window of a bank is hit is not visible at the ports, so ``+test=scrub`` sweeps the
  offsets instead of aiming at a given slot.
* Upsets outside the bank macros (stash, queue and aging memory) are not planted, since only the bank macro models
  have the hook.
* The counters after a scrub walk are checked only for a lower bound of the corrected count, because the number of
  scrub reads of a bucket depends on the slots that the lookups leave free.
