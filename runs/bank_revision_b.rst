Bank Revision B
===============

Revision B of ``kura_bank`` was made by the engineering change script on Revision A's final database (run bank-L,
flow at 2c60336) in three runs, bank-revB-1 to bank-revB-3, and judged by a whole sign-off run of
``signoff/kura_bank_revb.toml``. The RTL is unchanged.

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

Open points
-----------

The limits were read as 2% of the cells added and 2% resized, each on its own, as the configuration's goals hold
them. Added and resized together come to 405 cells, more than 2% (346). The margin estimate in the specification
(Revision B margin) counts the changes together, so under that reading Revision B is over its budget. Most of the
added cells are the 155 buffers that hold the nets of flops, macros and ports to 70.4 ps. Run bank-revB-2 spent 55 on
them with a 6% margin (178 added, 127 resized) and left one net at 83.6 ps.

The sign-off configuration takes the 10 ps hold uncertainty and the 80 ps limit from ``constraints/revision_b.sdc``
alone. Its locked limits ask for 5 ps and 120 ps, and an entry of its own cannot tighten ``max_slew_ns``, which the
included file already sets, so a mode that left the file out would still pass.

Not checked
-----------

The top has no Revision B yet, so the banks' Revision B views have not been timed in the top, and flat timing of the
two levels together was not run. The bank's Revision B views (Liberty, LEF) and hand-off copies were not written.
The project's own checks were run by hand on Revision B's final database and netlist and passed: the target check
(``scripts/check_targets.tcl`` with ``TARGET_DB``, SLVT 18.3% and hold buffers 8.74%), the port skew script with the
final SPEF (23.1 ps at SS and 19.7 ps at FF against 41.7 ps, Revision A 22.5 and 19.1 ps), and the scan shift
simulation with Revision A's chain report (4 chains of 681 flops over 1,470 cycles). No make target runs them on
Revision B yet, and the four-state simulation, which reads the unchanged RTL, was not repeated. The make rules were checked with ``make -n`` only, with Revision A's final stage marked old (``-o``), and the
stages were run by hand with the commands that the rules print. Runs bank-revB-1 and bank-revB-2 used earlier
versions of the change script that were not committed; bank-revB-1 lacked the second repair of frozen drivers and
bank-revB-2 had it with a 6% margin.
