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
requester holds ``cfg_req`` low at the edges that sample ``cfg_rst_n`` low, as the interface then stated, so nothing is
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

A cfg_ack that is high at the reset edge
---------------------------------------

The change at 2790278 stopped ``cfg_ack`` from rising in the two edges before the reset reaches the front end, but
not a ``cfg_ack`` that was already high at the reset edge from staying high. It fell only once ``cfg_req``, the
internal request and the synchronized acknowledge were all low, which takes longer than the reset's two edges. The
next access raised in the cycle after a one-edge reset then took it as its own acknowledge: when ``cfg_ack`` rose at
the last edge before the reset, when the reset followed a completed handshake, and when ``cfg_req`` was still high at
the reset edge, as from a requester flop with a synchronous reset from ``cfg_rst_n``. An ``ID`` read returned
0x00000001 or 0x00000000, and a ``CONTROL`` write was acknowledged and never performed. The interface had asked the
requester to hold ``cfg_req`` low at every edge that samples ``cfg_rst_n`` low, which such a requester cannot do.

Since d5f60fc ``cfg_ack`` falls at the first edge that samples ``cfg_req`` low. The edge before a new request is
first sampled samples ``cfg_req`` low, so ``cfg_ack`` is low when the next access starts, and a new request still
waits in the front end until the synchronized acknowledge of the last one has fallen. The requester rule was removed
from the interface (4821a03).

The bench's requester now clears what it has seen at its own reset and raises the next request from the first edge
after the reset, whatever ``cfg_ack`` it saw before or at the reset (42ece27). Every one-edge series runs with
``cfg_req`` low at the reset edge and again with it held high there (6cd1a3e), 180 resets in all, and the monitor
fails on a ``cfg_ack`` that is already high at the first edge that samples a new request. ``reset_handshake`` again
raises a ``CONTROL`` write inside register port resets of 1, 2, 3 and 10 edges.

.. list-table::
   :header-rows: 1

   * - Register port
     - Bench of 517785d
   * - 2790278 (before)
     - ``reset_cfg`` fails (stopped at 20 errors in its first phase bin): "ID read after a one-edge register port
       reset (cut 6, cfg_req low at it, bin 0, cfg_ack rose at the last edge before the reset, cfg_req low at the
       reset) returned 0x00000001, expected 0x4b454d54", "CONTROL written by the CONTROL write ... (cut 7, reset after
       a completed handshake) (0x0002) read 0x00000000, expected 0x00000001", "cfg_ack was already high at the first
       edge that sampled cfg_req high". With the error limit raised in a scratch copy of the bench, all 60 resets
       with ``cfg_ack`` high at or before the reset edge failed and no other. ``reset_core`` fails with 15 errors in
       its short-reset reads
   * - d5f60fc (after)
     - all twelve runs pass; ``reset_cfg`` and ``reset_core`` also on seeds 1 to 13. Sign-off lock, design, bench,
       coverage and mutants on 068d286 (CI): PASS, lines 99.6%, branches 99.1%, mutants 93.3%, control mutants 85.0%

The restored ``reset_handshake`` case passes on both, since neither front end acknowledges inside a reset. A scratch
copy of the RTL without the front end's reset made it fail ("cfg_ack rose in a register port reset of 10 edges for a
request raised at its edge 1"). While the bench was changed, a race in ``reset_handshake`` came to light: its first
``AGING_LOW`` read took its expected value after 30 cycles of random hits, and a key hit only while the read was
crossing set a bit that the model did not have (seeds 4 and 13 failed on the earlier bench). Each key is now hit once
before the read. A different failure of the earlier bench on seed 8 (``AGING_HIGH`` after a read cut at offset 1 read
0x01010100, expected 0x01010101) did not come back with the new bench, and its cause was not traced.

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
violation.

The second part of the detailed route
-------------------------------------

The second part (``ROUTE_PART=second``, 12 threads) was started on ``6_2_route_1.odb`` in the next session, on the same
machine and checkout. Six minutes into its first iteration the router stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_maintenance.u_engine.copy_result\[1\]\[9\]$_DFFE_PP_/D does not have access point

The pin's net (``engine_op[15]``) had a wire from the first part. The engineering change trial on top-P's database met
the same stop on another ``copy_result`` register (``runs/top_engineering_change.rst``), so the route session now
removes the wire of each net that the router names in DRT-1231 and starts the router again, as the change stages' route
does (cc59dd1, which also sets ``route_part_iterations`` to 4 in the top's settings, so that both parts run from
committed files). The second part was started again with that change. Its first attempt stopped at the same pin, and the
second passed that point. The top's stages before it, and the bank's stages from its route on, which read the same
script, were marked current with ``make -t``, because the change does not alter what they hold.

.. code-block:: text

   iteration   violations   wall time (min)   CPU time (min)
   0                2,715              14.9              163   incremental
   1                2,707              15.8              173   incremental
   2                2,701               4.5               13   incremental
   3                2,563              10.8               29
   4                2,308               8.5               20
   5                2,069               8.5               18
   6                2,025               8.4               17
   7                1,861               7.5               14
   8                1,767               9.1               15
   9                1,767              16.0               19
   10               1,654              14.6               18
   11               1,523              15.4               19
   12               1,350              16.1               18
   13               1,222              21.6              25
   14               1,110              20.0              23
   15               1,029              16.7              19
   16               1,006              13.8              14
   17               1,006              12.2              28

The three incremental iterations kept the first part's wires and its violations, and the later ones removed about a
tenth of the violations an iteration until iteration 15, then 23 in iteration 16 and none in iteration 17. From
iteration 3 on the router used one to three of its twelve threads, since the work lay in one small area, and an
iteration took 7 to 22 minutes. The second part was stopped in iteration 18, 4 hours 6 minutes after it was started
again, so that the session could end with no run in flight. It writes its database only at its end, so its wires are
lost; the first part's ``6_2_route_1.odb`` stays on this machine. After iteration 17, 921 of the 1,006 violations lay in
x 115-135, y 25-35 um and 975 in the engine's 50 um tile.

The engine's corner
-------------------

After iteration 7, 1,769 of the 1,861 violations lay in x 115-135, y 25-35 um, and 765 in the one 5 um bin x 120-125, y
30-35. They are end-of-line keep-outs, shorts and spacing on M2 to M4 (``scripts/drc_summary.py`` and a 5 um binning of
the same report). That area is the top row of the engine's region, just below the halo of ``u_bank0`` (``kura_bank`` at
y 41.04 um). Cell area and pins in the box x 118-127, y 27-35 um at each stage (``scripts/box_cells.tcl``):

.. code-block:: text

   stage                 cells   cell area   pins per um2   hold buffers
   scan (placement)        336       71.5%          26.3              -
   clock tree              347       74.8%          26.9              -
   clock tree repair       494       90.4%          35.2             83
   clock balance           494       90.4%          35.2             83
   global route            524       94.2%          37.0            129

The box x 136-145, y 27-35 um had 97.8% cell area but 30.4 pins per um2 at global route, and no violation, so the pin
density, not the area, sets the hot spot apart. The whole band x 105-150, y 25-35 um holds 2,987 cells at global route:
1,507 of the engine and its encoder, 611 hold buffers, 424 repair buffers, 194 of ``u_front`` and 157 of ``u_south``.
633 of the 1,267 sink pins of the ``engine_op`` bus stand in it, and most of that bus's drivers stand in the engine's
corner too. A 5 um map of cell area after the clock tree repair shows the band at 93 to 99%, while the engine's region
west of x = 100 um, under ``u_bank0``, stays at 21% or less.

Three trials were run in worktrees of their own on the same RTL and the bank views of bank-P, judged at the clock tree
stage, and not merged:

* top-Y: one site of padding on each side of the SLVT buffers (the hold buffers' masters) in every legalization from
  the clock tree repair on, from top-X's clock tree database. The box held 490 cells, 90.0% and 35.1 pins per um2
  after the clock tree repair (top-X 494, 90.4% and 35.2), setup -2.9 ps at SS and hold +1.2 ps at FF. The legalizer
  kept the padded buffers in the same rows, so the band did not thin. Stopped in the clock balance.
* top-Y2: placement density 0.50 instead of 0.60, from synthesis. The engine spread west to x = 90 um, but the band
  x 125-145, y 30-35 um stayed at 94 to 99% after the clock tree repair, and setup fell to -87.1 ps after placement
  (top-X +3.5) and -47.5 ps at SS after the clock tree repair (top-X -3.7).
* top-Y3: global placement run to an overflow of 0.03 instead of 0.10 (fenced and final placements), from synthesis.
  Setup fell to -95.2 ps after placement (TNS -15,473 ps), and the clock tree repair started from -260.1 ps. Stopped
  there.

None of them clears the band. The band's hold buffers were then traced on top-X's global route database (placement
parasitics, FF corner alone), each by the shortest path through it:

.. code-block:: text

   hold buffers   from                                      to
            203   u_maintenance.u_engine.item_codeword      u_south.write_codeword
            161   u_maintenance.u_engine.item_key           u_maintenance.u_engine.item_codeword
             99   u_bank0/event_entry_key                   u_south.entry_answer
             85   u_south.entry_answer                      u_maintenance.u_engine.victim_key
             21   u_bank0/event_entry_result                u_south.entry_answer
             42   others, 14 pairs

Five pairs of register groups hold 569 of the 611. Four of them cross between the engine, the south strip and
``u_bank0``, and one lies within the engine (its key to its codeword, through the encoder). The hold repair raised the
hot box from 26.9 to 35.2 pins per um2, and neither the padding nor the lower density moved those buffers out of the
band, since they sit on nets between registers that stand in it.

The shortest path of each of the first four pairs (same session, ``report_checks -format full_clock_expanded``) runs
between two of the south strip's four clock branches, which share only the trunk and the hub (68 ps at FF) and then run
about 300 ps apart, so the 5% derate on the stages that they do not share outweighs the 10.7 ps of common path credit:

.. code-block:: text

   pair                                   launching branch            capturing branch              hold slack
   engine item_codeword to write_codeword south_0                     south_1_gates                 -4.6 ps
   engine item_key to item_codeword       south_0_gates (engine gate) south_1                       +15.1 ps
   u_bank0 events to entry_answer         bank                        south_1                       +26.7 ps
   entry_answer to engine victim_key      south_0                     south_0_gates (engine gate)   +3.0 ps

The engine's registers hang on three of those branches, although they stand together in its corner: the south strip's
columns split at a quarter of the core's width (x = 138.2 um), inside the engine's cells (x 100 to 155 um).

A fourth trial, top-Y4, moved the boundary between the south strip's first two columns to the west edge of the update
queue's register files (x = 154.2 um), so that all of the engine's free registers share one branch, and ran the scan,
clock tree and clock tree repair stages again from top-X's placement. After the clock tree repair the top had 3,683 hold
buffers (top-X 3,805), setup -3.7 ps at SS and hold +1.5 ps at FF (top-X -3.7 and +0.9), and the band 2,714 cells with
429 hold buffers (top-X 2,749 and 473). The hot box stayed at 35.1 pins per um2 (35.2) and 90.3% cell area, so the
column boundary is a small part of the band's load. It was not merged. A fifth, a placement blockage of 40% maximum
density over the band's 50 by 12 um (``dbBlockage`` with ``setMaxDensity``, given as 40 and as 0.4) before the fenced
global placement, stopped that placement with GPL-0304 (diverged at the initial iteration) both times, so it could not
be judged.

What remains in the band is the engine's own logic at 68 to 88% cell area after placement, the ``engine_op`` sinks (717
of 1,327 pins after top-Y4's clock tree repair) and some 430 to 470 hold buffers between the engine's free and gated
registers and to the south strip. The next step is on both sides: the engine's free and gated registers on shared
stages, as top-W did for every group (buffers between free and gated registers 838 to 184), and room for the
``engine_op`` sinks in the first, fenced placement, judged by the band's pins per um2 after the clock tree repair.

The top's sign-off run, its own checks and its Revision B did not run on top-X, so the top's figures and pending rows
stay run top-P's.
The engine's corner on shared clock stages (run top-Z)
------------------------------------------------------

The top was built again with the register port of d5f60fc. Its floorplan, power grid and placement were run by make
(flow as at d5f60fc, 8 threads). Two changes to the clock tree followed, traced from top-X's band (068d286,
``flow/kura_emt/clock_tree.tcl`` and ``flow/kura_emt/clock_groups.tcl``, set in the top's settings):

* ``clock_shared_gates``: each group's free registers hang from the stages of the same group's gates branch. The free
  branch keeps one last stage of its own, placed beside the gates' last stage and driven from the same net, and the
  balance's chain in front of its tap makes up the clock gate and the gated tree. The derate between a group's free
  and gated registers then falls on that stage and the two chains, not on two branches that share only the trunk and
  the hub. Trial top-W had built the same tree.
* ``south_column_edges``: the south strip's first column ends at x = 166 um, east of the update queue's register
  files, instead of at a quarter of the core (138.2 um). The engine (x 102 to 152 um), the bank write codeword
  registers (x 124 to 163 um) and most of the answer registers beside it are then in one group, so the band's pairs
  between the engine and the south strip run within south_0 and south_0_gates. South_1 has no gated registers left.

The scan, clock tree and clock tree repair stages were run by hand in a worktree of that change (ab01976, merged
unchanged as 068d286) with the commands that make gives (8 threads) on the placement that make had written. The clock balance, global route and detailed route were
then run by make. The band box is x 118-127, y 27-35 um and the band x 105-150, y 25-35 um, as above
(``scripts/box_cells.tcl``):

.. code-block:: text

                                          top-X (RTL 2790278)     top-Z (RTL d5f60fc)
   clock tree repair
     setup SS, hold FF (ps)                    -3.7, +0.9           -1.7, +6.1
     hold endpoints repaired                        1,367                  756
     hold buffers                                   3,805                2,687
       in the band                                    473                   78
     band box: cells, area, pins per um2    494, 90.4%, 35.2     434, 83.3%, 31.6
     band: pins per um2                              31.4                 27.9
   clock balance, branches against the
   banks' target (ps)                     SS -6.1..+19.4      SS -4.3..+17.8
                                          FF -15.7..+4.8      FF -17.2..+9.9
   global route stage
     setup SS, hold FF (ps)                    +5.0, +9.8           +5.2, +9.6
     overflow                                           0                    0
     cells, hold buffers                     46,913, 4,612        45,136, 2,859
     band box pins per um2                           37.0                 32.9
     nets over 80 ps, slew violations              38, 13                31, 4
     clock pin slew at most (ps)                     49.1                 73.3
   wall time, clock balance and global route     66 + 64 min          21 + 33 min

The balance settled within the range of top-X, unlike top-W's, whose branches ended up to 25 ps off. The clock pin
slew at the end of the global route stage rose from 49.1 to 73.3 ps on global-route wires. Which pin that is was not
found: on placement wires the worst register clock pin is at 38.2 ps (the register files' ``rclk``).

The detailed route's first part (12 threads) took 1 hour 14 minutes against top-X's 1 hour 41:

.. code-block:: text

   iteration   violations   wall time (min)   engine's corner tile    under the third bank (x 300-350)
                                              (x 100-150, y 0-50)
   0               23,198         14.0         -                       -
   1                6,257         20.2         1,351                   2,401
   2                5,593         12.2         -                       -
   3                  394          8.7           116                     192
   4                   42          4.7            13                      18
   top-X, 4         1,891         13.8         1,853                      29

(Tiles from ``scripts/drc_summary.py`` on the router's reports.) The engine's corner no longer holds the route's tail.

Two placement trials were run beside it on the same synthesis and the same clock tree settings, judged after the clock
tree repair, and not merged:

* top-Z2: ``-routability_driven`` added to the global placement after the fences (the global placement inflates cells
  where its own estimate of the routes is congested; it ended with GPL-0089, "could not reach target", at a weighted
  congestion of 1.12). Band box 387 cells, 78.7%, 28.5 pins per um2; band 27.4 pins per um2 with 132 hold buffers;
  setup -1.9 ps at SS and hold +4.2 ps at FF. It was run at 6 threads and again at 8 (top-Z4) with the same figures.
  Top-Z4's clock balance then stopped with GRT-0116 (global routing finished with congestion); where the congestion
  stood was not looked at.
* top-Z3: ``-routability_driven`` also in the fenced placement. Band box 26.0 pins per um2 and band 23.6 with 14 hold
  buffers, but setup -13.0 ps at SS (TNS -82.4 ps) after the clock tree repair, on ``u_east.probe_answer`` to
  ``u_maintenance.u_engine.answer``: the fenced placement spread the east strip's ``probe_answer`` registers over its
  whole height (y 40 to 287 um, against 40 to 133 um), which lengthened their paths to the engine.

Top-Z's route converged in its first part to where top-X's never came, so neither trial was taken further.

After the route, ``make top-final`` ran extraction, the threshold voltage swap stage (77 hold swaps, 421 cells to SLVT
for setup, 282 drivers for slew; setup at SS from -48.4 to -0.5 ps and hold at FF from -4.6 to +8.0 ps on the
extracted wires) and the final stage. The whole sign-off run (``make signoff-top``, 8 jobs, 41 minutes) ended:

.. code-block:: text

   FAIL  slack        35 of 38 items passed
         fail setup/func/SS: -0.000537 ns (at least 0), u_bank3/event_entry_key[32] to u_south.entry_answer[47]$_DFF_P_/D
   FAIL  clocks       14 of 19 items passed
         fail slew/func/TT: 61.096 ps (at most 60), u_south.write_op[7]$_SDFF_PN0_/CLK; 1 of 6099 pins over
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 3 pins over; worst place33842/A 0.1555 ns (at most 0.12)
   FAIL  record       17 of 18 items passed
         fail hold_slack_ns: 0.007905, recorded as -0.016889 (within 0.0167)
   SIGNOFF FAIL kura_emt (not signed off): 26 passed; failed: slack, clocks, record; open: electrical

The rows of top-P's hold and port skew misses failed as "nothing fails under the pending row", since hold (+7.9 ps at
FF) and port skew (32.4 ps) now pass, and were removed, as was the shift mode's hold row, which had no figure of its
own. The setup miss is a path of some 350 um from the fourth bank's event outputs to the south strip's answer
registers beside the engine, through 14 SLVT repair buffers, an ``AO222x2`` (SLVT), an ``AO21x1`` (RVT) and a hold
buffer. Why the swap stage left the ``AO21x1`` at RVT was not traced. The own checks on the same database: target check,
scan check and the shift simulation of 25 chains pass; port skew 49.4 ps at SS (the result registers 49.4 ps before
the mean) against 41.65 ps, 22.9 ps at FF; flat timing setup -23.8 ps at SS (``u_front.read_key[79]`` to the fourth
bank's ``key_l2``) and hold -1.3 ps at FF. ``signoff/pending`` lists each of these with its figure. The top's Revision
B was not run.

The routed top (``build/kura_emt/reports/6_final.png``, scaled to 1,000 pixels by ImageMagick):

.. image:: kura_emt_final_Z.png
   :width: 700

The change stage on the routed top (run top-AA)
-----------------------------------------------

Top-Z's four misses were each on a handful of cells, so they were mended on its routed database by a scripted stage
in place of a new layout (9e195bd and bca9d79). ``flow/route_eco.tcl`` (``6_5_eco``) starts from the swap stage's
database and the detailed route's SPEF, which still holds because a threshold voltage swap keeps every wire. It uses
the procedures of the Revision B stages with Revision A's limits (``flow/kura_emt/final_eco.tcl``), and its steps are:

#. ``repair_timing -setup -sequence vt_swap`` with a 3 ps guard. It moved ``u_south._1335_``, the RVT ``AO21x1`` on
   the -0.5 ps path, to SLVT (setup at SS +3.8 ps).
#. ``repair_design`` on the nets over 120 ps only, every other net held. It put one buffer on each of the 155.5 and
   132.7 ps nets. The third net (``net33999``, a ``BUFx3`` driving 43 um, 121.1 ps) was left at its old figure, so a
   step that follows gives the driver of a net still over the limit the next larger buffer that brings it to 117 ps
   (``place34000``, ``BUFx3`` to ``BUFx4f``, 108.7 ps). Seven setup swaps followed the buffers.
#. A flop whose clock pin exceeds 58 ps at TT moves next to its leaf buffer. ``u_south.write_op[7]`` stood 19 um from
   ``clkbuf_leaf_61_clock_south_2_tap``, whose other six loads lie within 5 um of it, and its leaf wire ran down to the
   die's edge (y = 1.1 um) and back on M2, with about 2.7 kOhm to the pin. It moved from (397.1, 38.1) to (376.5, 33.8).
#. Only the added, widened and moved cells are legalized, the incremental global route gives the touched nets their
   guides, and the detailed route runs in a session of its own (``flow/route_eco_route.tcl``).

A first version swapped cells before starting the incremental global route, and the session crashed in the global
router's callback (``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``). The global router is now started before
the first edit.

.. code-block:: text

   change stage (12 min, 8 threads)
     routed: setup SS -0.5 ps, hold SS 24.0, TT 14.8, FF 8.0 ps, nets over 120 ps: 3
     after the edits: setup SS 3.8 ps, hold SS 24.0, TT 14.8, FF 8.0 ps, nets over 120 ps: 0
     cells added 2, resized 7, moved 2, removed 0 of 45136
   detailed route of 25 nets without wires (8 threads)
     violations by iteration 211, 12, 9, 0 (46 minutes)

The first final stage, straight from the routed change, read setup -6.8 ps at SS on the moved flop's data input
(``u_maintenance.u_scrubber.state[4]`` to ``u_south.write_op[7]``): its clock now arrives 18 ps earlier, and its data
wire from the old place is longer. The change stage had timed both without wires and does not check a flop's setup
before it moves it. The flow therefore extracts the change stage's wires and runs the swap stage again on them
(``6_6_swap``, 6 cells to SLVT for setup and 1 driver for slew, 3 minutes) before the final stage:

.. code-block:: text

                               top-Z final     top-AA first final    top-AA final (after 6_6_swap)
   setup SS (ps)                    -0.5              -6.8                  +4.3
   hold FF, TT (ps)            +8.0, +14.8        +8.0, +14.8           +8.0, +14.8
   nets over 120 ps, 80 ps          3, 141           0, 141                0, 140
   clock pin slew at most (ps)      66.7 (swap)       45.0                  45.0
   cells, SLVT share           45,136, 18.7%          45,138              45,138, 18.8%

(The flow's stage reports on extracted wires, clock pin slew the worst over SS, FF and TT. Top-Z's final report was
overwritten by top-AA's, so its clock pin figure is its swap stage's, on the same wires.)

The first whole sign-off run on that database (``make signoff-top RECORD=1``, 7 jobs) passed slack, clocks and
electrical, and failed grid and IR: 2,808 supply pins of 1,404 clock cells were on no net. The top's supply pins are
tied only by the final stage's ``global_connect``, which skips a dont_touch cell, and the change stage had left the
flags that ``freeze_design`` puts on the clock cells. The stage now clears them before it writes its database
(af0a6df), and make ran it, its route and the stages after it again: the same route (211, 12, 9, 0 violations) and
the same figures, with every supply pin on its net. The figures that this failing run wrote to ``runs/signoff.csv``
were not kept.

The second whole sign-off run on the rebuilt database (``make signoff-top RECORD=1``, 8 jobs, 45 minutes):

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kura_emt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +4.3 ps at SS (+21.2 ps in the shift mode), hold +7.9 ps at FF, +14.4 ps at TT and +23.0 ps at SS, the clock
pins at most 37.6 ps at TT, port skew 32.4 ps, IR drop 1.215% and power 386.1 mW. ``signoff/pending`` no longer
holds a row of the sign-off command for this level. The own checks on the same database: the target check, the scan
check and the shift simulation of 25 chains over 1,683 cycles pass; the own port skew script still reads 49.4 ps at SS
(22.9 ps at FF), and flat timing -23.8 ps of setup at SS (``u_front.read_key[79]`` to the fourth bank's ``key_l2``) and
-1.2 ps of hold at FF in both modes (the third bank's ``event_corrected[3]`` to ``u_south.bank_events[47]``), against
top-Z's -23.8 and -1.3 ps.

The routed top (run top-AA, ``build/kura_emt/reports/6_final.png``, scaled to 1,000 pixels by ImageMagick):

.. image:: kura_emt_final_AA.png
   :width: 700

Revision B of the top on top-Z (run top-revB-1)
-----------------------------------------------

The top's Revision B stages ran for the first time to the end, from top-Z's final database with the bank's Revision B
views (bank-revB-8), beside the change stage above and before it had landed (``make top-revb-final``, 8 threads,
2 hours 10 minutes with the bank's three timing views):

.. code-block:: text

   change stage     Revision A: setup SS -0.8 ps, hold FF 3.0 ps (10 ps uncertainty), nets over 80 ps: 141
                    after the slew repair and setup swaps: setup SS 2.3 ps, nets over 80 ps: 9
                    route: 3,564, 290, 249, 40, 2, 1, 1, 0 violations (50 minutes)
   repair stage     on the extracted wires: setup SS -76.8 ps, nets over 80 ps: 48
                    12 slew swaps, 40 buffers on 31 nets, 75 setup swaps: setup SS -5.5 ps, nets over 80 ps: 5
                    route: 2,137, 183, 98, 16, 13, 13, 0 violations (57 minutes)
   swap stage       setup SS -72.3 ps, hold FF +2.3 ps, TT +9.7 ps, nets over 80 ps: 8
   final            cells added 184, resized 117, moved 1 of 45,136 (902 and 451 allowed)

The setup miss is top-Z's 132.7 ps net into ``u_south._1387_/C2``: the change stage split it with five buffers
(``BUFx2`` to ``BUFx4``), which the stage had timed without wires, and the final stage's worst path runs through
their routed wires. Whether the repair stage's -76.8 ps came from the same path was not read. Top-AA
splits that net once for the 120 ps limit, so Revision B on top-AA starts from a different net. Its sign-off run was
not started, since Revision A was changing under it. A second start on top-AA's first final database was stopped in
its change stage when that database was found to lack the clock cells' supply connections.
