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
