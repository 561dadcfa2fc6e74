Clock path transition in the bank
=================================

A run of the electrical rules on a clean checkout of 4421353 found two pins of ``kura_bank`` over the 60 ps transition
limit that the constraints set on clock paths (``set_max_transition -clock_path 60``, Kura-EMT requirements, section
Targets), in both modes at SS, TT and FF, and the same two in the bank's Revision B. Neither is a flop clock pin:
``macro_clock_buffer_3/A`` is the input of the buffer before SRAM 3's clock pin, and ``clkbuf_leaf_109_clk_regs/A`` the
input of a register leaf buffer. The bank's whole sign-off run had passed: its clock check reads the slew of flop
clock pins at TT, and its electrical check, as run here, holds every pin to the design's 120 ps (80 ps in Revision B)
and reported no pin over on the same database.

The project's own check ``scripts/clock_slew.tcl`` (``make clock-slew-bank``, ``make clock-slew-bank-revb``; Target
checks, section Clock path transition) now reads every pin of the bank's clock network, and every other pin, at each
mode and corner on the extracted wires.

The miss
--------

Run bank-P2: ``make bank-final`` from an empty build folder on this machine (4421353, the bank's RTL and flow as at
bank-P; 34 minutes 33 seconds at 8 threads). It has bank-P's 17,377 cells and stage figures. The own check on its
final database, both modes alike:

.. list-table::
   :header-rows: 1

   * - Pin
     - SS
     - TT
     - FF
   * - ``macro_clock_buffer_3/A``
     - 70.90 ps
     - 67.03 ps
     - 65.44 ps
   * - ``clkbuf_leaf_109_clk_regs/A``
     - 67.68 ps
     - 64.75 ps
     - 63.72 ps

These are the figures of the report, to the rounding of its nanoseconds. The sign-off command's electrical check on
the same database (``--only electrical``) passed 13 of 13 items, worst pin ``place8330/A`` at 116.8 ps at SS against
120 ps.

Cause
-----

Both pins end a clock link of the bank's clock tree stage (``flow/cts.tcl``). Each SRAM's clock pin hangs on a tree
net through two buffers, a tap at the tree pin and a buffer at the SRAM, and the result registers' leaf buffers are
fed from a tap on the tree net that puts them nearest the mean arrival. The tap choice allowed a link of up to 150 um
to a macro and set no bound for a leaf. In bank-P2 the link to SRAM 3 ran 124 um (tap at 54.9, 115.6 um, buffer at
93.4, 201.4 um) and the link to ``clkbuf_leaf_109_clk_regs`` 146 um (84.5, 85.1 to 88.7, 227.6 um), each one wire
driven by a ``BUFx12f``. With the kit's M5 at 19.3 ohm and 0.172 fF per um, a 124 um wire alone has an RC product of
about 51 ps. The slew at its end changes little from SS to FF (70.9 to 65.4 ps), so the wire sets it and a larger
driver would not bring it under 60 ps. At the clock tree repair stage the placement estimate already gave these
pins 75.8 and 99.3 ps, and three more link ends over 60 ps (``clkbuf_leaf_110_clk_regs/A`` 90.5,
``clkbuf_leaf_108_clk_regs/A`` 70.6, ``macro_clock_buffer_2/A`` 62.6 ps), which the routed wires brought under the
limit.

Change
------

c26febf cuts every macro and port clock link longer than 80 um (``clock_link_length``) into equal parts with
``BUFx12f`` repeaters on the straight line between its ends, each part a net of its own, held with the links' other
buffers as FIRM placements. The tap choice counts each repeater as 10 ps at SS and 5 ps at FF; these two figures
were estimated from the wire and buffer delays, not fitted. Nothing else in the flow changed.

Runs bank-Q and bank-revB-9 (``make bank-final`` at 8 threads from the clock tree stage on, on bank-P2's scan
database, then ``make bank-revb-final``; c26febf). ``make bank-final`` on a clean clone of e6deadd into an empty build
folder (8 threads, 37 minutes) wrote the same final DEF and netlist as bank-Q, byte for byte, and SPEF that differs
only in its date line.

* Clock tree stage: four macro links and all five port links got one repeater each. At the clock tree repair stage
  the worst clock path pin on placement estimates is 58.8 ps (``clkbuf_2_0_0__07621_/A``, a gated branch input that
  was 58.8 ps in bank-P2 as well and is at most 51.9 ps on bank-Q's extracted wires); the worst link end is
  ``port_clock_link_4_repeater_1/A`` at 52.5 ps.
* The SRAMs are clocked ahead of the register leaves by 59.6 to 65.7 ps at SS on SRAMs 0 to 3, against the plan's 50
  ps and bank-P2's 48.0 to 76.2 ps, and by 46.7 to 51.2 ps on SRAMs 4 to 7 (clock tree repair stage report). The
  repeater's delay was counted high, so the four repeated links run early.
* Own clock path check on bank-Q's final database, both modes alike, no pin over its limit: worst clock path pin 51.93
  ps at SS (``clkbuf_leaf_5_clk_regs/A``), 45.89 ps at TT, 44.64 ps at FF; worst other pin 116.14 ps at SS
  (``place8959/A``).
* Whole sign-off run of bank-Q (``make signoff-bank RECORD=1``, which wrote the bank's row of ``runs/signoff.csv``):
  ``SIGNOFF PASS``, 28 checks. Setup +1.2 ps at SS (bank-P +2.6 ps), hold +7.0 ps at FF (bank-P +1.2 ps), +14.1 ps at
  TT, +22.9 ps at SS; port register skew 24.5 ps at SS; flop clock pins at most 21.5 ps at TT; IR drop 0.450% on VDD
  and 0.363% on VSS; power 82.19 mW; 17,485 cells, 2,481.2 um2.
* Own checks on bank-Q: port skew script on the final database and extracted wires 26.7 ps at SS and 18.3 ps at FF
  (limit 41.7 ps, mean 332.8 ps at SS); target check SLVT 18.8%, hold buffers 9.21% of cell area (under 10%),
  utilization 52.00%; scan shift simulation of the final netlist, 4 chains over 1,470 cycles, pass; ``make
  checks-bad-bank``, every case fails as it must, ``clock_slew_weak_driver`` with leaf inputs at 95.9 ps.

* Revision B on bank-Q's final database (run bank-revB-9, ``make bank-revb-final``, 29 minutes at 8 threads): 104
  cells added, 126 resized (230 against the sign-off goal of 346; the stage's own limit, 2% of bank-Q's 17,485
  cells, is 349), 4 moved. Whole sign-off run (``make signoff-bank-revb
  RECORD=1``, which wrote the row ``kura_bank_revb`` of ``runs/signoff.csv``): ``SIGNOFF PASS``, 29 checks, the frozen
  check among them. Setup +1.3 ps at SS, hold with 10 ps of uncertainty +2.7 ps at FF, +8.9 ps at TT, +19.4 ps at SS;
  worst pin 79.88 ps at SS against 80 ps; port register skew 24.7 ps at SS; IR drop 0.450% on VDD and 0.365% on VSS.
* Own checks on bank-revB-9: clock path check with the 80 ps limit on other pins, both modes alike, no pin over: worst
  clock path pin 52.53 ps at SS, 46.40 ps at TT, 44.64 ps at FF; port skew script 26.8 ps at SS and 18.4 ps at FF;
  SLVT 19.2% and hold buffers 9.18% of cell area; scan shift simulation of the final netlist, 4 chains, pass. The
  target check's total of cells and SRAMs with four Revision B banks fails on the missing
  ``build/kura_emt/6_final.odb``: the top was not built on this machine.

Not done
--------

* The top was not rebuilt on bank-Q. The delivered top, run top-AA, was built and signed off with bank-P's views and
  GDS, so its sign-off run and its own checks stand for the top with bank-P. The bank's clock latency to its port
  registers, which the top's views read, moved from bank-P's to bank-Q's (own script's mean 332.8 ps at SS), and the
  top's timing with bank-Q's views has not been run.
* ``clock_slew.tcl`` covers the bank only. The top's clock path pins other than flop clock pins were not read by it;
  the top's change stage holds flop clock pins at 58 ps at TT, and the top's whole sign-off run has the same electrical
  check as the bank's.
