Top placement
=============

The top was synthesized with the four banks as hardened blocks (their early views from the scan-stitched bank),
floorplanned at 548.6 x 291.6 um with the banks in a row, and placed (run top-A, synthesized from the working tree at commit 3d48146, with
the south strip's changes of that hour not yet committed).

.. code-block:: text

   worst slack max -151.1
   tns max -2361.5
   Design area 112334 um^2 72% utilization.
   SLVT 6.8% of 30189 cells, limit 32%

The channels between the banks are 10.4 um, and the placed total is 83,065 cells with 35 SRAMs (the target check at
commit 6878d68).

Worst paths
-----------

Every path worse than -50 ps runs from the lookup key input registers (``u_front.lookup_key_l0``) to the bucket
index registers of L1 (``u_front.read_bucket``): the key register drives about 18 hash rows, so placement puts a
buffer tree on each key bit, then the mask of the unused key, six levels of XNOR2 at 50 to 65 ps each at SS, and the
operation select. The stage holds about 330 ps of XOR tree alone, and the fan-out buffering and the wire from the pins
take the rest.

Later trials (in scratch folders, none committed as a flow change) found two more causes. With ``lookup_valid``
zeroing the key registers, the ``lookup_valid`` pin drove 208 loads and its input path reached -194 ps; commit d93cc30
masks the engine's key at the hash input instead, so the pin loads only the key input registers. Fences of the strips
scattered the engine's control logic along the south strip, which put 250 to 360 ps of repeated wire inside one
engine stage (-359 ps), so fences as tried are not the answer.

Open: the hash stage has to be split, with a registered partial hash in the west strip and the last XOR level moved
into a later stage, or its rows rebalanced so that each key bit drives fewer XOR trees. A split keeps the latency at
10 only if the last level fits the budget of the L1 to L2 transport. 

Fenced first placement (run top-B)
----------------------------------

The cause of top-A's scattered paths was that a flat synthesis loses the module names, so nothing tied the strip,
trunk and engine registers to their places. Synthesis now keeps the modules and flattens them after, so every cell
carries its module's name, and the floorplan stage runs a fenced first placement that fixes the west and east strip,
trunk, bank-result, bank-reset and engine registers where the floorplan puts them; the final placement then runs
unfenced around them (commit d9def9c).

.. code-block:: text

   worst slack max -9.1
   tns max -33.3
   Design area 112766 um^2 72% utilization.
   SLVT 3.1% of 34238 cells, limit 32%

The three paths left under zero all started at ``u_sweep.sweep_active``, which fed the error log across the die
through twelve gates; commit 79cc3b2 gives the west strip's scheduler its own kept copy of the flag. The next paths are
in the error log's state update at +7 ps. The top is within the 5% bound (-42 ps) at placement.

.. image:: kura_emt_place.png
   :width: 600

The placed top of run top-B: the four banks in a row with channels of 10.4 um, the two update queue register files
face to face and the aging register file in the south strip. At this scale the standard cells do not show.

From a fresh build (run top-C)
------------------------------

With a kept copy of ``sweep_active`` for the scheduler (79cc3b2) and ``sweep_done`` from a flop of its own beside the
register port and the error log (38607eb), ``make top-synth top-floorplan top-pdn top-place`` was run from an empty
build with the bank views written from the routed bank. It took 18 min 52 s (synthesis 38 s, floorplan 96 s, grid
150 s, placement 843 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-C
   * - Worst setup slack, SS
     - -1.6 ps
   * - Total negative slack
     - -5.4 ps
   * - Hold slack at placement (ideal clocks)
     - +15.8 ps
   * - Placed cells
     - 34,282 (24,102 at synthesis)
   * - SLVT share
     - 3.1%
   * - Utilization at floorplan
     - 71.4% of a 544.3 x 287.3 um core

Two identical runs before it gave -4.3 and -9.2 ps, so the figure varies by about 5 ps between runs. The worst path is
the core reset fanning out from its synchronizer to the east strip's reset flops. The stash compare (design review R8)
has +77.1 ps, from the key held in the east strip through the compare and the result select, with no long wire on it.
The transport stages have +108 to +278 ps.

Not yet resolved at this stage: 75 pins over the 120 ps transition limit (worst 190 ps), left by the last
legalization after the last slew repair, and transport wires estimated at the platform's average RC rather than on
M5 to M7.
