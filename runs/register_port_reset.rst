Register port reset of one edge
===============================

A register port reset reaches the front end through the two-flop reset synchronizer, two ``cfg_clk`` edges after the
pin. Until 2790278 the front end worked normally in those two edges. With a reset of one edge that meant two faults,
both in ``kura_register_port``:

* An access abandoned before its ``cfg_ack`` rose could still be acknowledged. The term that raises ``cfg_ack`` read
  the internal request and the synchronized acknowledge only, and the core side's acknowledge of the abandoned write
  arrived in those two edges. The requester took that ``cfg_ack`` as the answer to its next access (an ``ID`` read
  returned 0x00000001 or 0x00000000).
* A request raised in the first cycle after the release was passed at once, cut by the late reset one edge later, and
  passed again. An ``AGING_LOW`` read was performed twice, so the second read found the row cleared and returned zero.

The bench had not seen either. It applied its ``cfg_ack`` rules only from the fifth edge after ``cfg_rst_n`` was seen
low, and its requester waited for ``cfg_ack`` to be low before every request, which the interface does not ask of a
requester.

Fix
---

``cfg_ack`` now rises only while ``cfg_req`` is high, and a request is passed only once ``cfg_req`` has been sampled high
at three edges in a row (``request_seen``). The request still falls at the first edge that samples ``cfg_req`` low. The
requester holds ``cfg_req`` low at the edges that sample ``cfg_rst_n`` low, as the interface now states, so nothing is
acknowledged in the two late edges, and a request raised as the reset ends reaches its third sample only after the
reset has acted. Every register access takes two ``cfg_clk`` cycles more. The synchronizer's first stage still feeds
only its second, as the crossing check asks.

Tests
-----

The bench applies the four-phase rules at every ``cfg_clk`` edge, and its requester follows the handshake only.
``+test=reset_cfg`` gained 72 one-edge resets: a ``CONTROL`` write cut at every edge of its handshake, and once with no
access in progress, in four phase bins, each followed from the first edge after the release by an ``ID`` read, a
``CONTROL`` write or an ``AGING_LOW`` read of a row that lookup hits have set.

Sign-off bench (``signoff run signoff/kura_emt.toml --only bench``) on the register port before and after the fix,
with the bench of 70cb22e:

.. list-table::
   :header-rows: 1

   * - Register port
     - Bench
     - First failures
   * - 08c39f8 (before)
     - FAIL, 14 of 16 items
     - ``reset_cfg``: "cfg_ack rose without a request", "ID read after a one-edge register port reset (cut 3, bin 0)
       returned 0x00000001, expected 0x4b454d54", "AGING_LOW read after a one-edge register port reset (cut 0, bin 0)
       returned 0x00000000, expected 0x00100110". ``reset_core`` (its ``reset_handshake`` part): "cfg_ack fell while
       cfg_req was high"
   * - 2790278 (after)
     - PASS, 16 of 16 items
     - none; all twelve runs also passed on seeds 1 to 4

Bench, coverage and mutants on 70cb22e: PASS, lines 1,332 of 1,338, branches 434 of 438, 28 of 30 mutants and 17 of 20
control mutants caught (the survivors listed in the verification plan). Resets of two to four edges and twelve phase
bins were run once on scratch copies of the bench and passed. They are not in the committed test.

Not shown
---------

* A second performance of the ``CONTROL`` write cannot be seen at the ports, because it writes the same value. The test
  catches a write that is lost or one that lands after the next access.
* The front end's wait for the synchronized acknowledge still cannot be shown at the ports: a copy of the RTL without
  it passed all twelve runs.

The top laid out again (run top-X)
----------------------------------

The register port sits in the top, so the top was built again from its RTL at 2790278 with the flow as at 2920a94,
by ``make top-final`` from an empty build folder on a replaced machine, on the views of the bank's run bank-P. The
bank's RTL and flow did not change. Bank-P and bank-revB-8 rebuilt both revisions of the bank from an empty build
folder, and their whole sign-off runs passed with every figure as bank-O's and bank-revB-6's (``SIGNOFF PASS``, 29 and
30 checks). The bank's two scan shift steps first failed in a by-hand run of the bank's lane, because the make
command line that ran the lane was passed down to Verilator's own make, which then built nothing. Both passed when
run again with ``make bank-scan-shift`` and ``make bank-revb-scan-shift``.

.. code-block:: text

   stage                        wall time   result
   bank, RTL to hand-off views     36 min   router 0 violations
   top synthesis to scan            15 min   24,697 cells after synthesis
   clock tree and its repair         9 min   setup -3.7 ps SS, hold +0.9 ps FF, 3,805 hold buffers
   clock balance, 3 rounds          66 min   branches -6.1..+19.4 ps (SS), -15.7..+4.8 ps (FF) off the banks' target
   global route stage               64 min   setup +5.0 ps SS, hold +9.8 ps FF, overflow 0,
                                             46,913 cells, 4,612 hold buffers (5.2% of cell area),
                                             38 nets over 80 ps, 13 slew violations, clock pins at most 49.1 ps

Top-S, the same flow before the register port change, ended its global route stage with setup +5.0 ps, hold +6.8
ps, 46,361 cells and 4,025 hold buffers. The clock balance and the global route stage each route the whole top
globally, and they ran on one thread about as long as on the slower earlier machine (46 and 67 minutes), while the
multi-threaded stages ran two to three times faster.

Top-X's detailed route was first started by make as one stage (12 threads) and stopped in its second iteration, when
it was clear that it could not end in the session. It was then started again from the global route database as the
first part of a two-part route (``flow/route.tcl`` with ``ROUTE_PART=first`` and ``route_part_iterations`` set to 4 in
a by-hand session), so that its wires are kept in ``6_2_route_1.odb`` for a second part. Iteration 0 gave 28,108
violations both times.

.. code-block:: text

   iteration   violations   wall time   in the engine's corner tile (x 100-150, y 0-50 um)
   0               28,108      20.5 min   -
   1                9,280      28.6 min   4,946 (53%); x 300-350: 1,444, x 250-300: 1,298
   2                8,847      19.2 min   -
   3                2,726      19.1 min   2,404 (88%); x 250-300: 151, x 300-350: 147
   4                1,891      13.8 min   1,853 (98%); x 300-350: 29, x 250-300: 8

(Counts by tile from ``scripts/drc_summary.py`` on the router's reports of iterations 1 and 3.) In the engine's
corner, 3,803 of iteration 1's 4,946 violations lie between y = 25 and 35 um. The two tiles under the third bank are
not dense by area. ``scripts/box_cells.tcl`` on the global route database gives 42.9% cell area and 18.1 pins per
um2 for x 300-350, y 0-40 um, and 24.6% and 10.3 for x 250-300, against 68.8% and 24.5 in the engine's corner. Of the
6,915 cells at x 300-350, 3,430 are the error log's and about 2,100 are buffers of the placement and wire-length
repairs (names place* and wire*), most of them on nets that the error log drives. Those tiles cleared by iteration 4;
the engine's corner did not. The first part took 1 hour 41 minutes and wrote ``6_2_route_1.odb`` with no antenna
violation; the second part has not run. The top's sign-off run, its own checks and its Revision B did not run on
top-X, so the top's figures and pending rows stay run top-P's.
