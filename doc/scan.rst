Scan chains
===========

Every flop of Kura-EMT is a scan flop on a chain of its own clock domain. Synthesis maps flops to ``DFFHQNx*``, the
floorplan stage replaces each with its scan twin ``SDFHx*``, and the scan stage ``flow/scan.tcl`` stitches the chains
on the placed database of each level. The stage reads ``build/LEVEL/4_place.odb`` and writes ``4_scan.odb``, the
stitched netlist ``4_scan.v`` and the chain report ``reports/scan_chains.rpt`` (chain, domain, length, SI wire and
the first and last flop). It is run by ``make bank-scan`` and ``make top-scan``.

Chains
------

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Scan bits
     - Chains
     - Flops
     - Length
   * - ``kura_bank``
     - ``core_clk``
     - 0 to 3
     - 4
     - 2,723
     - 680 to 681
   * - ``kura_emt``
     - ``core_clk``
     - 0 to 7
     - 8
     - 6,039
     - 754 to 756
   * - ``kura_emt``
     - ``cfg_clk``
     - 8
     - 1
     - 60
     - 60

Bits 9 + 4w to 12 + 4w of the top's ``scan_in`` and ``scan_out`` are wired in the RTL to bits 0 to 3 of bank
``u_bank<w>``, so the top has 25 chains in all. Within a domain the lengths differ by at most two, because the two
stages of a synchronizer count as one unit when the flops are shared out.

The plan allows about 800 flops a chain (``scan_chain_max``, 800 where the settings give none). The number of chains
is fixed by the scan ports, so the stage does not stop on a longer chain but lists it in the report, and the
floorplan and scan target check judges it (``make check-scan`` on the stitched databases of both levels). There a
top chain that enters a bank is followed to the bank's matching ``scan_out`` pin and on to a top port, and its length
is the bank's own check. The top once had seven core_clk chains of 814 to 816 flops, 2% over 800, so an eighth chain
and a 25th scan port were added.

Connections
-----------

The first flop of chain i takes its ``SI`` from ``scan_in[i]`` and every later flop from the ``QN`` of the flop before
it. The last flop drives ``scan_out[i]``, which the RTL ties low, and the tie cell is removed. Each scan port gets a
``BUFx2`` placed at its pin (``scan_in_buffer_<i>``, ``scan_out_buffer_<i>``), as the placement stage gives the other
ports.

``SE`` of every scan flop is already on the ``scan_en`` tree of the earlier stages, and the scan stage stops on any
flop whose ``SE`` does not lead back through buffers to ``scan_en``. Synthesis ties ``SE`` of each
``ICGx1_ASAP7_75t_R`` low. The stage removes that tie and connects ``SE`` to the scan enable net of one of the flops
that the gate clocks, so that every gate passes the clock in shift.

``SDFH`` has only the inverting output ``QN``, so every stage inverts. After clock edge t the ``scan_out`` of a chain of
L flops carries the bit that ``scan_in`` presented at edge t - L + 1, inverted when L is odd.

Order
-----

The flops of a domain are sorted by x and cut into one column per chain with equal counts. A chain runs north through
the west half of its column and back south through the east half, so that both of its ends lie on the south edge
with the scan pins. Within a half column the flops follow a serpentine over horizontal bands. With ρ flops per um2
and bands of height h, a band crossing costs 1/(ρh) of wire per flop and the mean climb within a band is h/3, so the
band height is sqrt(3/ρ). In the bank a half column holds about 340 flops over 14 x 229 um, which gives bands of
about 5 um and a mean SI wire of 2.3 um.

In the top (``scan_order_by_gate`` in its settings), a half column is stitched one clock group at a time: the flops
behind one clock gate, or the ungated flops of one branch of the top's clock tree (``flow/kura_emt/clock_groups.tcl``,
shared with the clock tree stage). The groups follow each other by their mean height, each as a serpentine with bands
from its own density, and the direction turns at each group. Stitched by location alone, the top's chains went back
and forth between gates whose leaves lie tens of picoseconds apart at FF, and about four in five of the top's hold
buffers ended on scan inputs (run top-H). Stitched by group, the nine chains change group 169 times in all, the SI
wire grew from 18,124 to 19,292 um, and the hold buffers after the clock tree fell from 8.7% to 4.3% of the cell area
(run top-I). The bank keeps the stitch by location.

The first stage of each ``kura_sync`` (the flop named ``first``) is followed in its chain by its own second stage
(``q``) of the same domain. Its output therefore feeds only the second stage, and no chain ends on it.

The longest SI wire in the bank is 90 um, where a column passes over an SRAM pair. Most of the top's flops lie in
the south strip. A column that also holds flops of the north trunk crosses the bank row, and each chain has at most
eight SI wires over 50 um, the longest 289 um. They run north-south, the
direction of the top's M7 over the banks.

Timing
------

Shift runs both clocks at 10 ns with ``scan_en`` high (``constraints/LEVEL.shift.sdc``). The scan stage does not
repair timing. ``QN`` to ``SI`` paths are short, and their hold is repaired with the rest after clock tree synthesis.
The ``SI`` checks stay timed in the functional constraints too, because holding ``scan_en`` low does not disable them.
In the placed bank with ideal clocks at the slow corner, the least hold slack on an ``SI`` pin is 27 ps. The stage
moves only the port buffers (at most 2.2 um in legalization) and adds the SI wiring, which raises the HPWL of either
level by about 1%.

Shift simulation
----------------

``scripts/scan_shift.sh`` simulates a netlist in Verilator with ``tb/kura_scan_shift_tb.sv``: the final netlist of
each level by default, with its clock tree and hold buffers, or the stitched netlist of the scan stage with
``SHIFT_STAGE=4_scan``. Cell models are built by Yosys from the slow Liberty of the three threshold voltages, except the
clock gate, whose latch model is in the testbench. The SRAMs use their models in ``sim/``. The top is simulated with
the bank's netlist of the same stage in all four banks, so its run covers all 25 chains.

Both clocks run at 10 ns and ``scan_en`` is held high. Each chain is first filled with zeros for as many cycles as the
longest chain has flops, then shifts a 96-bit pattern (a single one, seven zeros, 16 alternating bits and 72 bits of
a 16-bit LFSR seeded by the chain number). Chain i starts its pattern 3i cycles after chain 0, so two swapped chains
of equal length do not pass. From edge L on, every ``scan_out`` bit is compared with the rule above, and the run
measures the cycle at which the single one arrives.

A run fails when any bit differs, when the one arrives after any other number of cycles than the chain length in the
report, when the netlist or a chain report is missing, or when a report lacks a chain.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Chains
     - Result
     - Build and run
   * - ``make bank-scan-shift``
     - ``build/kura_bank/6_final.v`` (run bank-L)
     - 4
     - pass, 1,470 cycles
     - 43 s and under 1 s
   * - ``make top-scan-shift SHIFT_STAGE=4_scan``
     - ``build/kura_emt/4_scan.v`` and the bank's (run top-H)
     - 25
     - pass, 1,683 cycles
     - 135 s and under 1 s
   * - ``make top-scan-shift``
     - ``build/kura_emt/6_final.v`` and the bank's
     - 25
     - see the top's back end record
     -
   * - ``make bank-scan-shift-bad``
     - bank netlist with one flop bypassed
     - 4
     - rejected as expected (chain 1, 680 cycles for 681 flops)
     - 44 s

The bad input of ``bank-scan-shift-bad`` is made by ``tests/cases/scan_bypassed_flop.tcl``. It connects the ``SI`` of
the 101st flop of chain 1 to the net that feeds the 100th, so that chain 1 is one flop short and its output has the
wrong polarity. The target passes only when the simulation fails.

The simulation checks shift only. Capture, test coverage and the timing of shift are not checked here.
