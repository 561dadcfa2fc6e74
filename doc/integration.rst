Integration notes
=================

Kura-EMT is handed to chip integration as one hard block, ``kura_emt``, placed once per port group. It contains its
four ``kura_bank`` partitions, so the chip sees only the top's ports, supply straps and views. Every figure below is
either a setting of the flow, a constraint, a locked limit or a measured result. Measured results name their run, and
those of the top are from run top-AA, the delivered top (Register port reset of one edge, section The change stage on
the routed top (run top-AA)). The top's whole sign-off run on top-AA ends ``SIGNOFF PASS``. The design is not signed
off as a whole, because two of the project's own checks miss on top-AA, two clock path pins in each of its banks stand
over the clock transition limit, and the top's Revision B is not built from it (sections Revisions and What was not
checked).

A later top, run top-AD, is built on the bank of run bank-Q and passes its whole sign-off run and the project's clock
path transition check at every corner in both modes (Clock path transition in the top, sections Swap, change and final
stages (run top-AD) and Whole sign-off run of the top); the README's target table gives its figures. These notes have
not been brought up to it and still describe top-AA.

Outline
-------

The block is a rectangle of 548.64 x 291.60 um (159,983 um2), long side east-west. The core lies 2.16 um inside each
edge. The die follows from the bank's abstract (115.344 x 231.12 um) and the strips around the row of banks, as
derived in Timing constraints and top floorplan, section Top floorplan, and it is within the locked goal of
163,000 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Die
     - 548.64 x 291.60 um
     - top floorplan settings, run top-AA (``die_area_um2`` 159,983)
   * - Core
     - 544.32 x 287.28 um
     - run top-AA (``core_area_um2`` 156,372)
   * - Bank die, four in a row in R0
     - 115.344 x 231.12 um
     - run bank-L (``die_area_um2`` 26,658.3)
   * - Routing layers
     - M1 to M7, signals on M2 to M7 and clocks on M4 to M7
     - top settings and the locked limits
   * - Supply pins
     - M7
     - top settings and the locked limits

The block uses no layer above M7. Whether the chip may route over the block on M8 and M9, and what blockage the
chip's abstract must carry there, is not given.

Pins
----

Each group of pins is spread evenly over its stretch of one edge, in name order, on the tracks of the edge's pin
layer. A pin is 0.192 um deep from the die edge and 0.024 um wide. Positions are measured from the die's lower left
corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Stretch
   * - ``lookup_valid``, ``lookup_tag``, ``lookup_key``
     - west
     - M4
     - y 156.60 to 289.44 um, from the middle of the bank row to the top of the core
   * - ``result_valid``, ``result_hit``, ``result_error``, ``result_tag``, ``result_value``
     - east
     - M4
     - y 156.60 to 289.44 um
   * - ``clk``
     - south
     - M5
     - x 274.33 um, the middle of the edge, under the channel between ``u_bank1`` and ``u_bank2``
   * - ``update_*``
     - south
     - M5
     - x 54.86 to 272.32 um
   * - ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``cfg_*``
     - south
     - M5
     - x 276.32 to 411.48 um
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - x 411.48 to 521.21 um

The north edge has no pins. The ports, their widths and their functions are given in Kura-EMT interface, section
Top-level ports.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, ``func``
     - Period, ``shift``
     - Reaches
   * - ``core_clk``
     - ``clk``
     - 833 ps
     - 10,000 ps
     - every register but the register port front end, and the four banks
   * - ``cfg_clk``
     - ``cfg_clk``
     - 4,000 ps
     - 10,000 ps
     - the register port front end and scan chain 8

``clk`` and ``cfg_clk`` are asynchronous to each other, and the block crosses between them through its own
synchronizers. Both have 25 ps of setup and 5 ps of hold uncertainty (10 ps in Revision B), 5% derates on cells and
nets, and a transition limit of 60 ps on the clock network. The block is timed with ``BUFx4_ASAP7_75t_R`` driving each
clock pin.

The core clock enters at the middle of the south edge and runs on a trunk up the middle channel to a hub at the die
centre, from which branches feed every register group, the register files and the four bank clock pins. Each bank has
its own tree under its ``clk`` pin, and the top's branches are balanced to the banks' insertion delay (Timing
constraints and top floorplan, and Top scan, clock tree and global route, section Clock tree), so the top's
registers arrive about as late as the banks' own.

.. list-table::
   :header-rows: 1

   * - Insertion delay
     - SS
     - FF
     - Source
   * - Mean clock arrival at the top's 316 ``core_clk`` port registers, from ``clk``
     - 541.1 ps
     - 379.3 ps
     - run top-AA, sign-off clocks check
   * - Mean clock arrival at the top's 54 ``cfg_clk`` port registers, from ``cfg_clk``
     - 115.7 ps
     - 73.8 ps
     - run top-AA, sign-off clocks check
   * - Mean clock arrival at the top's and the banks' 2,001 port registers, from ``clk``
     - 573.4 ps
     - 384.9 ps
     - run top-AA, the project's port skew script
   * - Bank's own latency to its port registers, from its ``clk`` pin
     - 331.7 ps
     - not given
     - run bank-L, port register latency of the bank's views

Port budgets count from the clock, not from the pin. The sign-off command's ``at_mean_arrival`` takes, at every corner,
the top register of the port's clock whose arrival is nearest the mean arrival over the top's own registers of that
clock, and every input and output delay counts from that register's clock. The banks are hardened blocks and are left
out of that mean. Before the clock tree is built the budgets count from the clock edge at the pin. The chip therefore
sees a port budget as starting at the clock pin arrival plus the block's insertion delay, and its own registers at the
other end of each port path must be balanced to that point.

Port budgets
------------

The external delay is the chip's share of the period, counted as above. The block keeps the rest, less 25 ps of setup
uncertainty, for its path between the pin and the port register. The sign-off clocks check allows the port registers
to lie within 5% of the period (41.65 ps) of the mean at every corner, and that spread comes out of the block's
share.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - External delay, ``func``
     - Block's share, ``func``
     - External delay, ``shift``
   * - Lookup
     - ``lookup_*`` in
     - ``core_clk``
     - 330 ps
     - 478 ps
     - 3,000 ps
   * - Result
     - ``result_*`` out
     - ``core_clk``
     - 375 ps
     - 433 ps
     - 3,000 ps
   * - Update request and status
     - ``update_*`` in and out
     - ``core_clk``
     - 415 ps
     - 393 ps
     - 3,000 ps
   * - Register port
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` in, ``cfg_ack``, ``cfg_rdata`` out
     - ``cfg_clk``
     - 2,000 ps
     - 1,975 ps
     - 3,000 ps
   * - Scan chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - 200 ps
     - no traffic
     - 3,000 ps
   * - Other scan chains
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 200 ps
     - no traffic
     - 3,000 ps

The minimum delay of every port is 0 ps. The block's hold checks therefore assume that the chip's inputs change no
earlier than the reference register's clock edge, so the chip's shortest path to each input must be at least as long
as its launching register's clock is early against that edge, and the hold of the chip's registers behind the outputs
is the chip's own. Every input is timed as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded by 4 fF. A
weaker driver or a larger load is not covered. ``scan_en`` is held by case analysis in both modes, low in ``func`` and
high in ``shift``, so it has no budget, and it must be settled before the clocks that follow a change of mode. The
budgets and their exceptions are derived in Timing constraints and top floorplan, sections Port budgets of the top and
Exceptions.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Active
     - Domain
     - Path inside the block
   * - ``rst_n``
     - low
     - ``core_clk``, every core register and the four banks
     - two-flop synchronizer, then one register beside each bank
   * - ``cfg_rst_n``
     - low
     - ``cfg_clk``, the register port front end
     - two-flop synchronizer

Both reset pins are asynchronous. The path from each pin to the first stage of its synchronizer is bounded to 833 ps
and has no hold check, so the chip needs to meet no setup or hold at these pins. The block's flops are reset
synchronously, because no ASAP7 scan flop has an asynchronous reset, so the clock of a domain must run while its reset
is asserted. No minimum reset width is given. The testbench applies core resets from one cycle and register port
resets from one ``cfg_clk`` edge, and each domain may be reset alone.

A core reset does not clear the SRAMs. After it ends, the block writes the empty entry to every row of every bank and
zero to the aging memory, which takes 512 core cycles. Lookups in that time return a miss, ``update_ready`` is low,
and register accesses wait. Results stop and ``update_ready`` falls within two ``clk`` edges of the first edge that
samples ``rst_n`` low, and lookups are taken again from the second edge after the first that samples it high. The
exact edges, and what a reset of one domain does to traffic in flight, are given in Kura-EMT interface, section
Resets at the ports, and in Kura-EMT specification, section Resets.

Power
-----

The block has two supplies, ``VDD`` and ``VSS``. Its supply pins are pairs of M7 straps, 0.544 um wide with 0.544 um
between them, at a pitch of 5.4 um (offset 2.0 um), which run north-south over the whole die. The top's M7 straps are
joined to the M6 straps of the strips and to the banks' M6 supply pins with V6 arrays at a cut pitch of 0.34 x 0.08 um.
Run top-AA's IR check fed each rail at its 101 M7 pin shapes.

The static IR-drop limit of the requirements is 3% per rail for the whole block. It is shared between the levels,
because their drops add. The top takes 2.0% from its M7 straps down, and each bank 1.0% from its M6 pins down
(locked limits of both levels). The block's IR analysis feeds each M7 strap at points standing for the chip grid
above it, one every 20 um along the strap (Kura-EMT specification, section Main sizes). The chip grid must be at
least that dense over the block for the split to hold. The drop of the chip's own grid down to the M7 straps is not
part of the 3%, and the chip's budget for it is not given.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Limit
     - Run
   * - Static IR drop, top
     - 1.215%
     - 1.119%
     - 2.0%
     - top-AA, whole sign-off run
   * - Static IR drop, bank
     - 0.460%
     - 0.356%
     - 1.0%
     - bank-L, whole sign-off run
   * - Static IR drop, both levels (worst rail of each summed)
     - 1.68%
     - 1.68%
     - 3%
     - targets check on top-AA and bank-P (bank 0.47%, top 1.21%)
   * - Power at the sustained workload, top
     - 386.1 mW
     -
     - none set
     - top-AA, whole sign-off run
   * - Power at the bank's random workload, one bank
     - 82.2 mW
     -
     - none set
     - bank-L, whole sign-off run

Scan
----

The block has 25 scan chains, each in one clock domain. Shift runs at 100 MHz with ``scan_en`` high and both clocks at
10 ns. Every scan flop has only an inverting output, so after clock edge t the ``scan_out`` of a chain of L flops
carries the bit that ``scan_in`` presented at edge t - L + 1, inverted when L is odd.

.. list-table::
   :header-rows: 1

   * - Scan bits
     - Clock
     - Chains
     - Flops a chain
     - Where
   * - 0 to 7
     - ``core_clk``
     - 8
     - 754 to 756
     - top
   * - 8
     - ``cfg_clk``
     - 1
     - 60
     - top, register port front end
   * - 9 + 4w to 12 + 4w
     - ``core_clk``
     - 4 in each bank
     - 680 to 681
     - bank ``u_bank<w>``, chains 0 to 3

Chain lengths are those of the scan stage report of run top-Z, whose scan stage run top-AA keeps, and of top-AA's
floorplan and scan check for the top, and of Scan chains, section Chains, for the bank. The bank chains run
from the top's scan pins to the bank's scan ports and back with no top flop on them. Chain order and the shift
simulation are described in Scan chains.

Revisions
---------

Revision A is the design as ``make`` builds it. Revision B raises the hold uncertainty of every clock to 10 ps and
lowers the signal transition limit to 80 ps. The clock limit stays at 60 ps, setup stays as in Revision A, and every
other target holds. Revision B is an engineering change script on Revision A's final database, with macros, ports, pin
shapes and order, the outline, the clock tree and every flop kept, and the netlist equivalent to the unchanged RTL.
Both revisions ship.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Signal transition limit
     - 120 ps
     - 80 ps
   * - Constraints
     - each mode's own file
     - each mode's own file, then the Revision B file, which sets only the two figures above
   * - Ports, pins, outline, port budgets, supply straps
     - as above
     - unchanged
   * - Bank
     - run bank-L, signed off
     - run bank-revB-4, signed off, 259 cells added or resized of 346 allowed and 7 moved of 173
   * - Top
     - run top-AA, whole sign-off run ``SIGNOFF PASS``
     - not built from top-AA; run top-revB-1, from the earlier top-Z, ended with setup -72.3 ps at SS and had no
       sign-off run

For the chip, Revision B changes the netlist, the layout inside the outline and the parasitics, and the SDC adds the
Revision B file. The abstract and the port budgets stay. The figures of Revision B for the whole block are not given,
since the top's Revision B is not built from the delivered top. The bank's change is described in Revision B
engineering change.

Views
-----

``make`` builds each level from a clean checkout into ``build/<level>/``.

.. list-table::
   :header-rows: 1

   * - View
     - ``kura_emt``
     - ``kura_bank``
   * - GDS
     - final layout with the routed bank merged in, SRAMs as empty cells
     - final layout, SRAMs as empty cells
   * - LEF
     - not built
     - abstract with pins, supply straps and obstructions
   * - Liberty
     - not built
     - SS, TT and FF models, each from a session with that corner alone, without the clock port's driving cell
   * - Netlist
     - final Verilog netlist, scan chains stitched, banks as instances
     - final Verilog netlist, scan chains stitched
   * - SPEF
     - SS, TT and FF
     - SS, TT and FF
   * - SDC
     - the final stage's SDC, and the committed files of each mode
     - the final stage's SDC, and the committed files of each mode
   * - DEF
     - final
     - final

The kit's ``fakeram_256x128``, ``fakeregfile_128x64`` and ``fakeregfile_64x64`` have no layout, so the GDS holds
them as empty cells and must be completed with the memories' layout before it can be manufactured. A LEF abstract and
Liberty models of the top, which the chip needs, are not built yet.

Estimates
---------

The kit gives its SRAMs and register files a typical timing view only. The block times them at every corner with
that view, derated by 10% early and late in place of the cells' 5%. The following therefore rest on typical-only
memory timing and are estimates:

* every setup and hold figure of either level at SS, TT and FF, and the flat timing of the top with its banks
* the bank's SS and FF Liberty models, which come from that timing
* hold at the memories' inputs, where the planned clock offset of the macros is set against the typical view's 50 ps
  input hold
* power and IR drop, where each ``fakeram_256x128`` is counted at 5 mW and each register file at 3 mW, as the
  requirements set, rather than from a power model

The extracted parasitics, the layout checks and the scan shift simulation do not depend on the memory models.

What was not checked
--------------------

* The project's own checks that miss on run top-AA: the port skew script reads 49.4 ps at SS against 41.65 ps (22.9 ps
  at FF), and the flat timing of the top with its banks misses setup by 23.8 ps at SS and hold by 1.2 ps at FF in both
  modes.
* The four banks in run top-AA are run bank-P's. Two clock path pins of each, ``macro_clock_buffer_3/A`` and
  ``clkbuf_leaf_109_clk_regs/A``, stand at 70.9 and 67.7 ps at SS and over the 60 ps clock limit at every corner, which
  the sign-off command here does not flag. The bank's present flow (run bank-Q, Clock path transition in the bank)
  meets the limit, and the top has not been rebuilt on it.
* DRC of the top ran on the 330 of 1,650 windows that the sign-off command samples.
* The top's Revision B is not built from the delivered top (section Revisions), and the top's LEF abstract and
  Liberty models do not exist.
* The chip-level timing of the block's ports against a chip clock tree, and the chip's grid above the M7 straps, are
  not checked. The block's figures assume the drivers, loads and feed points above.
* Current density in the grid is not judged, and the IR drop is static only.
* Scan capture and test coverage are not checked. The shift simulation checks shift alone, on run top-AA's final
  netlist with bank-P's in every bank.
* The memories' layout, timing across corners and power are the kit's placeholders.
