Revision B engineering change
=============================

Revision B of the bank partition ``kura_bank`` is Revision A's routed and signed-off bank with a raised hold
uncertainty and a lower transition limit. It is made by a script on Revision A's final database, not by a new run of
the flow, so that both revisions share their placement, clock tree and ports, and Revision A stays as ``make`` builds
it. The RTL is unchanged, and so no patch lies in ``eco/``. Both revisions ship.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Revision A
     - Revision B
   * - Setup uncertainty
     - 25 ps
     - 25 ps
   * - Hold uncertainty, every clock and mode
     - 5 ps
     - 10 ps
   * - Maximum transition, signal nets
     - 120 ps
     - 80 ps
   * - Maximum transition, clock nets
     - 60 ps
     - 60 ps
   * - Cells added and resized together, of Revision A's 17,339
     - 
     - at most 346 (2%)
   * - Cells moved
     - 
     - at most 173 (1%)

A cell that is added counts once, and so does a cell of Revision A whose master changed, whether to another threshold
voltage or another size. Every other target of Physical targets holds for Revision B as well. Macros, ports, the clock
tree and every flop stay where Revision A placed them, and the netlist must stay equivalent to the RTL.

Constraints
-----------

``constraints/revision_b.sdc`` holds only the two changes. It is read after the mode's own file
(``kura_bank.func.sdc`` or ``kura_bank.shift.sdc``), and sets the hold uncertainty of every clock to 10 ps and the
transition limit of the design to 80 ps. The clock paths keep the 60 ps limit of the mode's file, because the lower of
the two limits binds. The flow's stages read one SDC file, so ``build/kura_bank_revb/func.sdc`` is made by ``make``
and sources the two files in the order that sign-off reads them.

Stages
------

The change runs in ``build/kura_bank_revb`` with ``LEVEL=kura_bank_revb``, whose settings
(``flow/kura_bank_revb/settings.tcl``) are the bank's with the change's own values added. ``REVB_START`` names
Revision A's final stage and defaults to ``build/kura_bank/6_final``.

.. list-table::
   :header-rows: 1

   * - Output
     - Script
     - Work
   * - ``6_3_eco.odb``
     - ``flow/revision_b.tcl``
     - Swaps, buffers and resizing on Revision A's final database and SPEF, legalization of the changed cells, routing
   * - ``6_3_eco.spef``
     - ``flow/extract.tcl``
     - Parasitics of the new wires, in a session of their own
   * - ``6_3_repair.odb``
     - ``flow/revision_b_repair.tcl``
     - Swaps or buffers on the nets that the reroute took over the limit, legalization, routing of those nets
   * - ``6_3_repair.spef``
     - ``flow/extract.tcl``
     - Parasitics after the repair
   * - ``6_4_swap.odb``
     - ``flow/vt_swap.tcl``
     - Threshold voltage swaps on the extracted wires for hold, setup and transition, with no change to placement or
       wires
   * - ``6_final.*``
     - ``flow/final.tcl``
     - Fill, database, DEF, netlist, SPEF of each corner, SDC
   * - ``6_final.gds``
     - KLayout ``def2stream.py``
     - GDS by the same recipe as Revision A's
   * - ``reports/6_final_changes.rpt``
     - ``flow/revision_b_check.tcl``
     - Cells added, resized, moved and removed against Revision A, held to the limits (the build fails when they are
       over)

``make bank-revb-final`` builds them all, and ``make signoff-bank-revb`` runs the sign-off command on them with
``signoff/kura_bank_revb.toml``.

Change script
-------------

The script reads Revision A's final database, removes the fill, and times it on Revision A's final SPEF, which holds
for every net until a repair changes it. Macros, flops and every cell on a clock net are LOCKED, the port pins are
LOCKED, and the clock nets and the cells on them are dont_touch. Sequential masters are added to the dont_use list,
so that no repair can resize a flop. Flops and macros are not dont_touch, because the resizer could then put no buffer
before their pins.

The repairs prefer a threshold voltage swap, which keeps the footprint, the pins and the wires, to a new cell, in this
order:

#. Slew swaps. The driver of each net over 80 ps at any corner moves to a faster threshold voltage (RVT to LVT, then
   SLVT; LVT to SLVT). A swap is kept if the net falls to 78 ps, the driver's input nets stay under the limit, and the
   setup slack through the driver keeps 1.5 ps or its value before.
#. Hold swaps. Each endpoint under 2 ps of hold slack at SS, TT or FF, with ``scan_en`` free so that the shift paths
   count, takes the cells of its path from the launch end to the next slower threshold voltage, while its hold
   improves, the setup slack through the cell keeps 1.5 ps, and the cell's output net stays at 78 ps or less.
#. ``repair_design`` buffers or resizes what the swaps left over 80 ps, to the limit itself.
#. ``repair_timing -setup -sequence vt_swap`` restores setup to 1.5 ps where the buffers took it.
#. ``repair_timing -hold`` adds SLVT hold buffers to 2 ps where the swaps were not enough.

The swaps come before the first repair command, because from ``estimate_parasitics`` on the estimator follows every
edit, and a repair stops with EST-0104 if a cell changed outside a repair command. Revision A's SPEF is read again
over the estimates, since it still holds after a swap. Each step prints the cells that it added and resized and the
Revision A nets that its buffers went on (``cells by step`` in the stage log).

Only the added and widened cells are legalized. Every other cell is LOCKED for ``detailed_placement`` and gets its
status back afterwards, and the global router follows the legalizer so that the nets of moved cells are routed again.
The repairs and the legalizer leave the touched nets without wires, and the detailed router connects them between the
wires that stay. Because the script reads a SPEF and does not extract, the routing is incremental, unlike Revision A's
engineering change stage, whose extraction in the same session re-encoded every wire.

Repair after the reroute
------------------------

The detailed router also reroutes a few untouched neighbours to clear its own violations, so a net can come out
slower than its estimate (run bank-revB-2: 18,132 of Revision A's 18,372 routed nets kept identical wires, and one
flop's net went from 74.8 to 83.6 ps). A net whose driver can change is mended by a swap, but a net driven by a flop,
a macro or a port cannot be. A margin under the limit on every such net before routing would cover this, but it
buffers about a hundred nets that are under the limit and that the router leaves alone (run bank-revB-3: 155 buffers
at 12%, more than half the change's added cells).

The repair stage therefore works on the extracted wires of the change stage and touches only the nets over 80 ps. The
driver of each is swapped as in the change stage, with the hold slack through it kept at 2 ps or where it was, since
no hold repair follows. A net whose driver is frozen or cannot be swapped is buffered by ``repair_design`` to 12% under
the limit (70.4 ps), with every other net held back by dont_touch, because its new wires are routed once more. The
changed cells are legalized and their nets routed as in the change stage. When no net is over the limit, the stage
writes its database unchanged.

Sign-off
--------

``signoff/kura_bank_revb.toml`` includes the bank's locked limits and has the bank's design, bench and macros. Its
modes read ``constraints/revision_b.sdc`` after each mode's own SDC. Its ``[frozen]`` table compares the final
database with Revision A's (``build/kura_bank/6_final.odb``) and keeps the ports, the pin shapes and order, the
outline, the clock tree and the logic. A goal holds the sum of ``cells_added`` and ``cells_resized`` to 346, and one
holds ``cells_moved`` to 173.

Revision B of the top
---------------------

Revision B of ``kura_emt`` is the same change on Revision A's final top, in ``build/kura_emt_revb`` with
``LEVEL=kura_emt_revb``. ``REVB_TOP_START`` names Revision A's final stage of the top and defaults to
``build/kura_emt/6_final``. The four banks are the bank's Revision B, read through ``build/kura_bank_revb/views``,
which ``make`` writes from the bank's final stage by the hand-off's rules. The stages run the bank's scripts, and
``flow/kura_emt_revb/settings.tcl`` selects three differences:

* The change and repair stages time every untouched net on the SPEF alone (``revision_b_keep_spef``). In place of the
  estimator they start the incremental global route before the first edit, because on the top the repairs timed
  every net on global-route estimates once the estimator was on (Engineering change on the routed top, section
  Estimator). The new nets are timed without wires until extraction.
* Each detailed route runs in a session of its own (``flow/route_eco_route.tcl``, ``revision_b_route_session``) from
  the stage's ``_placed`` database, so that it can be run again alone. It removes the wire of any net that the router
  names in DRT-1231 and starts the router again, and it keeps the router's violations at every iteration. When no net
  lacks wires, it writes the database unchanged.
* The swap stage keeps the masters of the flops and swaps for hold to 0.5 ps, as the bank's does, in place of the
  top's 8 ps.

At both levels the global router takes the level's layer adjustments before the repairs, as the global route stage
does, and only the added and widened cells are legalized, with no padding.

.. list-table::
   :header-rows: 1

   * - Output
     - Script
   * - ``6_3_eco_placed.odb``
     - ``flow/revision_b.tcl``
   * - ``6_3_eco.odb``, ``6_3_eco.spef``
     - ``flow/route_eco_route.tcl``, ``flow/extract.tcl``
   * - ``6_3_repair_placed.odb``
     - ``flow/revision_b_repair.tcl``
   * - ``6_3_repair.odb``, ``6_3_repair.spef``
     - ``flow/route_eco_route.tcl``, ``flow/extract.tcl``
   * - ``6_4_swap.odb``
     - ``flow/vt_swap.tcl``
   * - ``6_final.*``, ``6_final.gds``
     - ``flow/final.tcl``, KLayout ``def2stream.py`` with the bank's Revision B GDS
   * - ``reports/6_final_changes.rpt``
     - ``flow/revision_b_check.tcl``

``make top-revb-final`` builds them all, and ``make signoff-top-revb`` runs the sign-off command on them with
``signoff/kura_emt_revb.toml``. That configuration includes the top's locked limits, reads
``constraints/revision_b.sdc`` after each mode's own file, takes the bank's Revision B views, GDS and sign-off report
(``build/signoff/kura_bank_revb/report.json``), and has a ``[frozen]`` table against ``build/kura_emt/6_final.odb``
that keeps the ports, the pin shapes and order, the outline, the clock tree and the logic. Its goals hold cells added
and resized to 894 and cells moved to 447, which are 2% and 1% of run top-P's 44,717 top cells. They must be replaced
by 2% and 1% of the count of the final top that the change starts from, which the first line of
``reports/6_final_changes.rpt`` gives. The change's own count takes its figure from the start database and needs no
edit. ``make signoff`` builds and judges the top's Revision B after both lanes, ahead of its own checks.

Own checks
----------

The project's own checks run on Revision B through ``make``, as described in Target checks, section Revision B.
``make targets-bank-revb``, ``make port-skew-bank-revb`` and ``make bank-revb-scan-shift`` read the bank's final
stage. ``make targets-top-revb`` (the top's targets and the summed IR drop) and ``make flat-timing-revb`` (both
levels flat, with 10 ps of hold uncertainty) read a Revision B of the top and the sign-off runs of both Revision B
levels, and fail on their missing files until the top's Revision B has been built and judged. ``make signoff`` runs
all five after the sign-off runs of both Revision B levels.

Hand-off
--------

Both revisions ship, so ``make handoff`` writes one folder for each level that has a flow: ``build/handoff/kura_bank``,
``build/handoff/kura_bank_revb`` and ``build/handoff/kura_emt``, and ``build/handoff/kura_emt_revb`` once
``flow/kura_emt_revb/settings.tcl`` exists. The bank keeps its cell name ``kura_bank`` in both revisions, so the
folder tells them apart.

.. list-table::
   :header-rows: 1

   * - File
     - Source
   * - ``DESIGN.gds``
     - ``6_final.gds``
   * - ``DESIGN.lef``
     - ``write_abstract_lef`` in the slow corner's session of ``flow/views.tcl``
   * - ``DESIGN_slow.lib``, ``DESIGN_typical.lib``, ``DESIGN_fast.lib``
     - ``flow/views.tcl``, one session for each corner, on the final database and that corner's SPEF
   * - ``DESIGN.v``
     - ``6_final.v``
   * - ``DESIGN_slow.spef``, ``DESIGN_typical.spef``, ``DESIGN_fast.spef``
     - ``6_final_CORNER.spef``
   * - ``DESIGN.func.sdc``
     - ``6_final.sdc``, written by the final stage
   * - ``DESIGN.shift.sdc``
     - the shift constraints, written from a session that reads them as the final stage reads the functional ones

Revision A's bank takes its Liberty and LEF from ``make bank-views``. The other levels write theirs into
``build/LEVEL/views``. A Revision B level reads ``constraints/revision_b.sdc`` after each mode's own file, through
``build/LEVEL/func.sdc`` and ``build/LEVEL/shift.sdc``. The top's constraints set the driving cell of the clock ports
in every case, so the top's Liberty counts that cell's delay into each arc, which the bank's views leave out.

The target first checks that every level has its final database, and fails with ``FAIL: LEVEL cannot be handed off,
build/LEVEL/6_final.odb is missing`` when one has not, so that a hand-off never starts the flow. On copies of the
build folders of runs bank-L, bank-revB-4 and top-P, ``make handoff`` wrote the three folders, with the views of
Revision B and of the top written anew and Revision A's bank views taken as they stood.

Results
-------

Run bank-revB-4 (affc272), judged by the sign-off command with ``signoff/kura_bank_revb.toml``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
     - Limit
   * - Setup slack, SS
     - +2.2 ps
     - 0
   * - Hold slack, FF, TT, SS
     - +1.41, +7.7, +16.5 ps
     - 0
   * - Worst transition, signal pins, SS
     - 79.98 ps
     - 80 ps
   * - Clock pin slew of the flops, TT
     - 20.9 ps
     - 60 ps
   * - Port register skew, SS
     - 21.1 ps
     - 41.65 ps
   * - Static IR drop, VDD
     - 0.459%
     - 1.0%
   * - Cells added and resized, moved
     - 259 (134 added, 125 resized), 7
     - 346, 173
   * - Cells, cell area
     - 17,473, 2,479.4 um2
     -
   * - SLVT share, hold buffers
     - 18.5%, 8.8% of cell area
     - 32%, under 10%

The hold and transition figures leave little margin. Every timing figure rests on the kit's typical-only SRAM views.

The own checks of the bank's Revision B were run with the make targets above on copies of the build folders of runs
bank-revB-4 and top-P, and pass: SLVT 18.5% and hold buffers 8.78%, 114,609 cells and 35 SRAMs with four Revision B
banks under the top's Revision A, port register skew 22.7 ps at SS and 19.3 ps at FF, and four chains that shift over
1,470 cycles. The Revision B checks of the top were run only as far as their missing inputs.

The clock pin figure above is the sign-off run's, which reads the flops' clock pins only. The project's clock path
check (``make clock-slew-bank-revb``; Target checks, section Clock path transition) reads every pin of the clock
network at SS, TT and FF in both modes. Revision B keeps Revision A's clock tree, so a clock link end over 60 ps in
Revision A stays over in Revision B. Since c26febf the bank's clock tree stage cuts long clock links with repeaters,
and on run bank-revB-9 (Revision B of bank-Q) the check passes with its worst clock path pin at 52.53 ps at SS,
46.40 ps at TT and 44.64 ps at FF, and its worst other pin at 79.88 ps at SS; the whole sign-off run of bank-revB-9
passes with 104 cells added, 126 resized and 4 moved (``runs/clock_path_transition.rst``).
