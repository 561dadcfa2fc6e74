Bank placement
==============

The bank partition was taken through synthesis, floorplan, power grid and placement at 833 ps several times while its
RTL settled. Every run had scan flops, the inferred clock gates, the derates and the uncertainty in.

Scan enable slew (run bank-A)
-----------------------------

The first placement met setup at +6.1 ps but left 2,539 maximum-slew violations, all on the scan enable net, which
reached 42.9 ns of transition at 2,511 SE pins. The functional SDC holds ``scan_en`` low by case analysis, and
``repair_design`` does not buffer a net whose value is constant under case analysis. The placement stage now lifts the
case analysis on ``scan_en`` while ``repair_design`` runs and restores it afterwards. Run bank-B had no slew,
capacitance or fanout violation.

Correction depth (runs bank-B to bank-E)
----------------------------------------

In bank-B the L5 stage, syndrome and correction of each slot in one cycle, was the worst internal path, 5.3 ps after
placement. The XNOR2 cells take 50 to 65 ps each at SS, about twice the planned figure. The first levels of each slot's
syndrome moved into L4, behind the SRAM read, which has time to spare there, and each slot got its own copy of the
half-select flop, because synthesis had merged one copy into a flop that drove all 512 multiplexers.

.. list-table::
   :header-rows: 1

   * - Path
     - bank-B
     - bank-E
   * - L5 correction
     - +5.3 ps
     - +129 ps
   * - L4 partial syndrome
     - -
     - +122 ps
   * - L3 macro inputs
     - -
     - +151 ps
   * - L6 compare
     - -
     - +203 ps

Run bank-D tried to drop the repairs made during timing-driven global placement (``-keep_resize_below_overflow 0``)
and lost 52 ps (-30.3 ps, TNS -199 ps), so the repairs stay.

Result (run bank-E)
-------------------

.. code-block:: text

   worst slack max 22.0
   tns max 0.0
   Design area 13403 um^2 53% utilization.
   SLVT 1.9% of 13219 cells, limit 32%

The core is 111.0 x 226.8 um and the die 115.3 x 231.1 um. Synthesis gives 10,111 cells with 2,723 flops and 3 clock
gates; placement holds 2,723 SDFH scan flops, 3,973 buffers, 1,068 inverters, 5,445 other logic cells and 3,372 taps.
The worst paths are the operation inputs (``read_op`` and ``write_op`` to their L2 registers, +22.0 to +40.8 ps),
because those registers drive the macro enables and the write-row select of all eight macros and are pulled away from
the pins. The worst internal path is ``write_op_l2`` to the macros' write data (+97.7 ps, 13 cells, 10 of them
buffers). Per-slot registered copies of the operation would relieve both.

Not run at this stage: global routing (no overflow figure), clock tree, hold, IR drop. The macro clock offset of 40 to
60 ps is not modelled before the clock tree.

.. image:: kura_bank_place.png
   :width: 300
