Integration notes
=================

Kura-EMT is handed to chip integration as one hard block, ``kura_emt``, placed once per port group. It contains its
four ``kura_bank`` partitions, so the chip sees only the top's ports, views and supply straps.

Views
-----

``make`` builds the hand-off views of each level from a clean checkout into ``build/<level>/``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Final layout with fill, streamed with the platform's layer map; the SRAM macros stay as instances
   * - LEF
     - Abstract with the signal pins on their edges, the supply straps and full obstructions
   * - Liberty
     - Timing models at SS, TT and FF, each written in a session with that corner alone, without the clock port's
       driving cell
   * - Netlist
     - Final Verilog netlist with the scan chains stitched
   * - SPEF
     - Parasitics of the final layout at each corner
   * - SDC
     - The constraints of each mode, ``func`` and ``shift``

Pins and clocks
---------------

Lookups enter on the north part of the west edge and results leave on the north part of the east edge. The update
link, the register port, the clocks, the resets and the scan ports are on the south edge, with ``clk`` at its middle.
Port budgets and drivers are given in Timing constraints and top floorplan. ``clk`` and ``cfg_clk`` are asynchronous
to each other. Both resets are synchronized inside the block and may be asserted and released at any time.

Power
-----

The top's supply pins are its M7 straps. The block's own IR-drop analysis feeds each strap at points standing for the
chip grid above it, one every 20 um along the strap, and the chip grid must be at least that dense over the block for
the block's 2.0% share of the static drop to hold. The banks' own share is 1.0%.

Scan
----

The block has 25 scan chains: bits 0 to 7 in the core clock domain of the top, bit 8 in the register port domain, and
bits 9 to 24 in the four banks, four each. Every scan flop has an inverting output, so a chain inverts the shifted
value at every flop. Chain lengths and order are given in Scan chains. Shift runs at 100 MHz with ``scan_en`` high.

Revisions
---------

Revision A is the design as built by ``make``. Revision B is an engineering change on the routed databases of both
levels that raises the hold uncertainty to 10 ps and lowers the signal transition limit to 80 ps, with macros, ports,
the clock tree and every flop left in place. Both revisions ship, with the same ports and views. The bank's change is
described in Revision B engineering change, and ``make bank-revb-final`` builds its database in
``build/kura_bank_revb``.
