Bank Revision B
===============

Revision B of ``kura_bank`` was made by the engineering change script on Revision A's final database (run bank-L,
flow at 2c60336) in four runs, bank-revB-1 to bank-revB-4, and judged by whole sign-off runs of
``signoff/kura_bank_revb.toml``. The RTL is unchanged. Run bank-revB-3 met every timing target but changed 405 cells
against 346. Run bank-revB-4, below under Cell count, is the current Revision B.

Cause
-----

Read with ``constraints/revision_b.sdc`` after its own SDC, Revision A's final database misses both new limits. The
change script's first report line:

.. code-block:: text

   Revision A: setup SS 1.5 ps, hold SS 17.0, TT 6.5, FF -0.4 ps, nets over 80 ps: 173

Of the 173 nets over 80 ps, 39 are driven by flops, which must keep their masters, and 85 by LVT buffers. Two hold
endpoints at FF are under 0 (both scan inputs), and 17 are under 2 ps.

Fix
---

Threshold voltage swaps took 92 nets under 78 ps, and 18 more on the hold paths of 17 endpoints raised their hold,
without a new cell. The resizer then buffered the 81 nets left (120 buffers, 14 resized drivers), and three SLVT hold
buffers took hold at FF to +1.4 ps on the estimated wires. The detailed router reached 0 violations after five
iterations. It kept Revision A's wires on untouched nets (in run bank-revB-2, 18,132 of 18,372 were identical), which
the script allows by reading Revision A's SPEF and extracting nothing in its own session.

Run bank-revB-1 had no extra margin on nets driven by flops. Its reroute took three such nets to 83.7, 80.6 and
80.3 ps, which the swap stage on the extracted wires could not mend:

.. code-block:: text

   over the slew limit: _00414_ 83.7 ps, driver g_slot\[1\].u_slot.entry_l5\[71\]$_DFF_P_ SDFHx2_ASAP7_75t_R kept

Run bank-revB-2 repaired nets of flops, macros and ports to 6% under the limit (39 nets, 55 buffers). Net ``_00414_``
still came out at 83.6 ps: it stood at 74.8 ps on Revision A's wires, and the router, clearing its own violations
nearby, raised its wire capacitance from 5.05 to 6.12 fF. Run bank-revB-3 (f11d931) uses 12% (70.4 ps): 103 nets got
155 buffers, and after the reroute no net is over 80 ps. The swap stage then moved 8 drivers to SLVT for slew and
found no hold endpoint under 0.5 ps.

.. code-block:: text

   cells added 278, resized 127, moved 6, removed 0 of 17339 (limits 346, 346, 173, 0)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A, own SDC (bank-L sign-off)
     - Revision A, Revision B SDC (flow report)
     - bank-revB-3 (flow report)
     - bank-revB-3 (sign-off)
     - Limit
   * - Setup slack, SS
     - +1.75 ps
     - +1.5 ps
     - +2.1 ps
     - +2.3 ps
     - 0
   * - Hold slack, FF
     - +4.6 ps
     - -0.4 ps
     - +0.6 ps
     - +0.64 ps
     - 0
   * - Hold slack, TT
     - +11.5 ps
     - +6.5 ps
     - +7.1 ps
     - +7.1 ps
     - 0
   * - Nets over 80 ps
     - 173
     - 173
     - 0
     - 0 (worst 79.85 ps)
     - 0
   * - Cells, cell area
     - 17,339, 2,467.0 um2
     - 
     - 17,617, 2,490.4 um2
     - 17,617, 2,490.4 um2
     - 
   * - SLVT share, hold buffers (own target check)
     - 18.2%, 8.81%
     - 
     - 18.3%, 8.74%
     - 
     - 32%, 10%
   * - Cells added, resized, moved
     - 
     - 
     - 278, 127, 6
     - 278, 127, 6
     - 346, 346, 173

The slack figures of bank-revB-3 in the flow report carry the 10 ps hold uncertainty and the 80 ps limit. Every
timing figure rests on the kit's typical-only SRAM views.

Sign-off
--------

The first whole run passed 29 checks and failed one:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kura_bank_revb: run once with --record, and commit it
   SIGNOFF FAIL kura_bank_revb (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every other check passed, ``frozen`` (ports, pins, pin order, outline, clock tree, logic: 0 changes) and ``goals``
among them. The sign-off command counted 547 nets rerouted. Hold at FF has 0.64 ps left, on a scan input
(``g_slot[0].u_slot.entry_l5[69]``), and the worst slew at SS is 79.85 ps (``place8632/A``), so the margins of
Revision B are thin. IR drop is 0.459% on VDD against 1.0%, port register skew 21.6 ps against 41.65 ps, DRC 0,
and power on the workload 82.2 mW.

A run with ``--record`` (``build/signoff/kura_bank_revb_record``) then passed and wrote the configuration's row of
``runs/signoff.csv``, and the whole run repeated after it ended:

.. code-block:: text

   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS kura_bank_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Cell count
----------

The requirements allow 2% of the cells to be added or resized, counted together, which is 346 of Revision A's 17,339.
Run bank-revB-3 added 278 and resized 127, 405 in all, and the change's own count fails on it:

.. code-block:: text

   cells added 278 and resized 127: 405 (at most 346)

Each step of the change stage now prints what it added and resized, and which Revision A nets its buffers went on.
Replayed with bank-revB-3's settings up to the legalizer (commit 5972610), the steps read:

.. code-block:: text

   cells by step, slew swaps: 0 added, 92 resized
   cells by step, hold swaps: 0 added, 13 resized
   cells by step, repair_design: 122 added, 14 resized; on 81 nets (40 with one, 41 with two, 0 with more),
     1 of them at or under 80 ps before, 0 buffered by an earlier step
   cells by step, frozen-driver repair: 155 added, 0 resized; on 103 nets (51 with one, 52 with two, 0 with more),
     103 of them at or under 80 ps before, 0 buffered by an earlier step
   cells by step, setup swaps: 0 added, 0 resized
   cells by step, hold buffers: 3 added, 0 resized; on 3 nets (3 with one, 0 with two, 0 with more)

The repair of nets driven by flops, macros and ports to 70.4 ps was the cause. It buffered 103 nets, none of them over
the limit, and it added more than half of the change's cells. No net was buffered by two steps. In bank-revB-1, which
had no such margin, the reroute took three of these nets over the limit (83.7, 80.6 and 80.3 ps), so the margin
bought only those three. The first ``repair_design`` added 122 buffers here against 120 in bank-revB-3 (82 nets by its
own count, 81 by the stage's). One of its nets was under 80 ps by the stage's measure before the repair (the net of
``place7117/Y`` at 77.7 ps, which got two buffers). Neither difference was traced further.

Fix
~~~

The margin was removed, and a repair stage after extraction (``6_3_repair``) works only on the nets that the reroute
took over 80 ps. It swaps their drivers where it can and buffers the rest to 70.4 ps, then routes them once more.
Run bank-revB-4 (commit affc272) found 14 nets over the limit after the change stage's reroute:

.. code-block:: text

   change stage, extracted: setup SS 2.3 ps, hold SS 16.5, TT 7.6, FF 1.6 ps, nets over 80 ps: 14
   slew swaps: 7
   cells by step, repair_design after the reroute: 9 added, 0 resized; on 7 nets (5 with one, 2 with two,
     0 with more), 0 of them at or under 80 ps before, 0 buffered by an earlier step
   after the repair: setup SS 2.3 ps, hold SS 16.5, TT 7.6, FF 1.6 ps, nets over 80 ps: 0

Six of the seven buffered nets are driven by flops (``_00414_`` at 85.0 ps among them) and one by an LVT buffer whose
SLVT twin would leave the net at 79.8 ps, above the 78 ps target of a swap. The detailed router of the repair stage
reached 0 violations in its third iteration. The swap stage then moved one buffer to SLVT (``net9384``, 80.0 to
69.8 ps) and found no hold endpoint under 0.5 ps. The final count:

.. code-block:: text

   cells added 134 and resized 125: 259 (at most 346)
   cells moved: 7 (at most 173)

.. list-table:: Cells by step
   :header-rows: 1

   * - Step
     - bank-revB-3
     - bank-revB-4
   * - Slew swaps (nets fixed)
     - 92 resized (92)
     - 92 resized (92)
   * - Hold swaps
     - 13 resized (18 swaps)
     - 13 resized (18 swaps)
   * - ``repair_design`` (nets fixed)
     - 120 added, 14 resized (81)
     - 122 added, 14 resized (81)
   * - Repair of flop, macro and port nets to 70.4 ps
     - 155 added (103 nets, none over 80 ps)
     - 
   * - Setup swaps, hold buffers
     - 0, 3 added
     - 0, 3 added
   * - Repair after the reroute (nets fixed)
     - 
     - 9 added, 7 resized (14)
   * - Swap stage, drivers moved for slew
     - 8 resized
     - 1 resized
   * - Cells added and resized against Revision A
     - 278 + 127 = 405
     - 134 + 125 = 259

A cell swapped in two steps counts once against Revision A, so the resized column does not add up.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-revB-3 (sign-off)
     - bank-revB-4 (flow report)
     - bank-revB-4 (sign-off)
     - Limit
   * - Setup slack, SS
     - +2.3 ps
     - +2.3 ps
     - +2.2 ps
     - 0
   * - Hold slack, FF, TT, SS
     - +0.64, +7.1, +16.4 ps
     - +1.5, +7.8, +16.4 ps
     - +1.41, +7.7, +16.5 ps
     - 0
   * - Worst transition, signal pins
     - 79.85 ps
     - under 80 ps
     - 79.98 ps (``_10314_/B``, SS)
     - 80 ps
   * - Clock pin slew, TT
     - 20.9 ps
     - 
     - 20.9 ps
     - 60 ps
   * - Port register skew, SS
     - 21.6 ps
     - 
     - 21.1 ps
     - 41.65 ps
   * - Static IR drop, VDD
     - 0.459%
     - 
     - 0.459%
     - 1.0%
   * - Cells added and resized, moved
     - 405, 6
     - 259, 7
     - 259 (134 + 125), 7
     - 346, 173
   * - Nets rerouted
     - 547
     - 
     - 315
     - 
   * - Cells, cell area
     - 17,617, 2,490.4 um2
     - 17,473, 2,479.4 um2
     - 17,473, 2,479.4 um2
     - 
   * - SLVT share, hold buffers
     - 18.3%, 8.74%
     - 18.5%, 8.8%
     - 
     - 32%, under 10%

The worst transition at SS has 0.02 ps left, and hold at FF 1.41 ps (``rst_n`` to ``reset_n_l2``). Both margins are as
thin as in bank-revB-3. Every timing figure rests on the kit's typical-only SRAM views.

Sign-off
~~~~~~~~

The sign-off configuration now holds ``cells_added`` plus ``cells_resized`` to 346 in one goal (commit 09c3a9b). The
first whole run of bank-revB-4 (``build/signoff/kura_bank_revb_4``) passed 29 checks, ``frozen`` and ``goals`` among
them, and failed only the record, which had no row for the new figure:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       13 of 14 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): cells_changed
   SIGNOFF FAIL kura_bank_revb (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

A run with ``--record`` (``build/signoff/kura_bank_revb_4_record``) wrote the configuration's new row of
``runs/signoff.csv`` and passed, and the whole run that followed (``build/signoff/kura_bank_revb_4_whole``) passed
every check:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS kura_bank_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Open points
-----------

The sign-off configuration takes the 10 ps hold uncertainty and the 80 ps limit from ``constraints/revision_b.sdc``
alone. Its locked limits ask for 5 ps and 120 ps, and an entry of its own cannot tighten ``max_slew_ns``, which the
included file already sets, so a mode that left the file out would still pass.

Not checked
-----------

The top has no Revision B yet, so the banks' Revision B views have not been timed in the top, and flat timing of the
two levels together was not run. The bank's Revision B views (Liberty, LEF) and hand-off copies were not written.
The project's own checks were run by hand on bank-revB-4's final database and netlist and passed: the target check
(``scripts/check_targets.tcl`` with ``TARGET_DB``, SLVT 18.5% and hold buffers 8.78%), the port skew script with the
final SPEF (22.7 ps at SS and 19.3 ps at FF against 41.7 ps, Revision A 22.5 and 19.1 ps), and the scan shift
simulation with Revision A's chain report (4 chains of 681 flops over 1,470 cycles). No make target runs them on
Revision B yet, and the four-state simulation, which reads the unchanged RTL, was not repeated. The make rules were
checked with ``make -n`` only, with Revision A's final stage marked old (``-o``), and the stages were run by hand with
the commands that the rules print. Runs bank-revB-1 and bank-revB-2 used earlier versions of the change script that
were not committed. Bank-revB-1 lacked the second repair of frozen drivers, and bank-revB-2 had it with a 6% margin.
The repair stage after the reroute has run once, on bank-revB-4, where it buffered seven nets. Its branch that writes
the database unchanged when no net is over the limit has not run.

The change stage calls ``estimate_parasitics -global_routing`` before its repairs and then reads Revision A's SPEF
again. On the top, the same sequence made the repairs time every net on global-route estimates (hold at FF read
-19.1 ps on 351 endpoints in place of -16.9 ps on 58), as recorded under Engineering change on the routed top. Whether
the bank's repairs also worked on estimates was not checked. The sign-off figures above come from extracted wires, so
this bears on how many cells the repairs added, not on the result's timing.
