Clock path transition in the top
================================

A run of the electrical rules on a clean checkout of bb9dcaa found pins of ``kura_emt`` over the 60 ps transition
limit that the constraints set on clock paths (``set_max_transition -clock_path 60``, Kura-EMT requirements, section
Targets): at SS five in each mode, the worst ``clock_south_0_0/A`` at 65.28 ps and
``clkbuf_leaf_26_clock_south_1_tap/A`` at 63.65 ps, and three at TT and FF. Neither pin is a flop clock pin:
``clock_south_0_0`` is the stage buffer of the south strip's first clock column, and ``clkbuf_leaf_26`` a leaf buffer
of the second column's tree. The sign-off command's clocks check reads flop clock pins at TT and its electrical check
holds every pin to the design's 120 ps, so neither shows them (README, Known issues).

The project's own check ``scripts/clock_slew.tcl`` now runs on the top as well (``make clock-slew-top``, Target checks,
section Clock path transition), on the final database in both modes at SS, TT and FF with the extracted wires.

Runs
----

All runs on this machine at 8 threads, on the bank rebuilt from an empty build folder at bb9dcaa (``make bank-final``,
37 minutes; 17,485 cells and 2,481.2 um2, as bank-Q).

* top-AB: bb9dcaa from synthesis to the clock tree repair stage (``5_cts``). Its clock tree is the one that the
  issue's run routed; the stages after it were not run here.
* top-AC: the flow of 7f9420b, the same stages up to the clock tree stage (``5_1_cts``, whose inputs did not change;
  marked current with ``make -t``), then the clock tree repair stage and the later stages.

Cause
-----

The own check on top-AB's clock tree repair stage, with the wires estimated from placement
(``SLEW_PARASITICS=placement``, func mode, SS), and the geometry of the nets read from its database:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Pin
     - Estimated
     - Net
   * - ``clock_south_0_0/A``
     - 64.28 ps
     - ``clock_south_0_gates_5``, ``BUFx16f``, two loads: the gates branch's last stage 56 um away and
       ``clock_south_0_0`` 98 um away. The free branch's stage is built on the gates stage's place; legalization put it
       41 um west, at (97.1, 21.1) um against (138.6, 20.5) um.
   * - ``clkbuf_leaf_42_clock_south_0_tap/A``, ``_43``
     - 60.5, 60.4 ps
     - ``clknet_2_1_0_clock_south_0_tap``, ``BUFx16f``, 11 loads, these two 87 and 89 um away
   * - ``clock_east_north_0/A``, ``clock_south_2_0/A``
     - 54.5, 52.9 ps
     - shared gates stage nets as the first row, 85 and 84 um to the far load
   * - ``clkbuf_leaf_26_clock_south_1_tap/A``
     - 48.4 ps
     - ``clknet_1_0__leaf_clock_south_1_tap``, ``BUFx12f``, 13 loads over 39 by 35 um; 63.65 ps extracted in the issue's
       run, so on this net the placement estimate is 24% low
   * - ``clkbuf_0_cfg_clk/A``, ``delaybuf_0_/A``
     - 93.6, 87.0 ps
     - the ``cfg_clk`` port net, driven by the constraints' driving cell (``BUFx4``), to loads 27 and 77 um from the pin

In all, 133 clock path pins were over 45 ps and 64 over 50 ps on these estimates. The clock tree repair stage had
sized clock drivers to 50 ps (``clock_driver_slew``) but could not help the first three rows, whose drivers were
already the largest buffer, and it did not reach the limit where it could: ``replace_cell`` drops the wires of the
cell's nets from the timing until they are estimated again, so each driver stopped after one size step
(``clkbuf_0_u_maintenance.u_engine._3469_/A`` read 28.2 ps after its buffer was resized and 69.6 ps once the wires
were estimated again), and the net in front of a resized driver was never read again. It looked at nets driven by
cells only, so the port net was left as it was.

Change
------

0d12e98 and 7f9420b (``flow/clock_drivers.tcl``, ``flow/cts_repair.tcl``, ``flow/balance.tcl``,
``flow/kura_emt/settings.tcl``):

* Each resize is followed by an estimate of the wires, the driver's own output pin counts, the nets are taken in name
  order, and passes repeat until one changes nothing.
* Where the largest driver still leaves loads over the limit, and on a clock net driven by an input port, a repeater
  (``clock_driver_repeater``, ``BUFx12f`` SLVT) takes those loads, at their centroid, or halfway to it where the
  centroid is more than 50 um (``clock_wire_length``) from the driver. At the centroid, a first trial put the repeater
  for ``clkbuf_leaf_42`` and ``_43`` beside them, 82 um from its driver, at 62.6 ps.
* The clock tree repair stage makes the level's moves before routing (``route_prepare.tcl``: leaf buffers to their
  registers' centroid, which top-AB did only in the global route stage) before it sizes the drivers.
* The clock balance stage sizes the drivers again on its second round's global routes, before the third round
  measures the branches, and writes the clock path input pins over 50 ps on its last routes to
  ``reports/6_0_balance_clock_slew.rpt``.

Top-AC's clock tree repair stage resized 40 drivers and added 8 repeaters: on the ``cfg_clk`` port net, on
``clock_south_0_gates_5``, ``clock_south_2_gates_5``, ``clock_east_north_gates_5``,
``clknet_2_1_0_clock_south_0_tap``, ``clknet_1_1__leaf_clock_south_1_tap`` and on the first nets of two gated trees
(``clknet_0_u_maintenance.u_engine._3469_``, ``clknet_0_u_south._782_``). The own check on its placement wires: worst
clock path pin 49.78 ps at SS (``clkbuf_4_5_0_u_maintenance.u_engine._3469_/A``; top-AB 93.55 ps, or 79.18 ps without
the ``cfg_clk`` pins), 43.79 ps at FF; 66 clock path pins over 45 ps at SS (top-AB 133) and none over 50 ps (top-AB
64). These are estimates, read before routing.

Clock balance stage
-------------------

The clock balance stage of top-AC (``6_0_balance``, 7f9420b) resized 17 more drivers on its second round's routes and
wrote ``reports/6_0_balance_clock_slew.rpt``: 34 clock path input pins over 50 ps at SS on its last global routes, 10
of them over 60 ps, the worst three flop clock pins (``u_maintenance.u_error_log._11815_/CLK`` 78.7 ps,
``_11810_/CLK`` 76.8 ps, ``u_maintenance.u_registers._1210_/CLK`` 70.2 ps) and the worst other pins
``clock_east_south_3/A`` 64.7 ps, ``clock_south_0_gates_5/A`` 63.7 ps, ``clock_repeater_3/A`` 63.3 ps and leaf buffer
inputs of ``south_1`` at 61.5 to 62.5 ps. After its third round the branches stand -7.3 to +8.8 ps at SS and -15.4 to
+5.5 ps at FF from the banks' target.

For comparison, top-AB's clock tree repair stage was put through bb9dcaa's clock balance stage in a build folder of
its own, and its database routed once more in a session of its own, the way the stage routes, to read the same
figures (a probe, not a stage of the flow): 121 clock path input pins over 50 ps, 56 over 60 ps, the worst
``clkbuf_0_cfg_clk/A`` at 109.2 ps, ``clock_south_2_0/A`` 88.3 ps and ``clock_south_0_0/A`` 76.7 ps; branches -19.2
to +8.8 ps at SS and -29.2 to +4.0 ps at FF. Against the issue's extracted figures for the same clock tree, these
global-route figures are not a close forecast: ``clock_south_0_0/A`` reads 76.7 ps here and 65.28 ps extracted,
``clkbuf_leaf_26_clock_south_1_tap/A`` 59.0 ps here and 63.65 ps extracted, and ``clock_south_2_0/A``, 88.3 ps here,
was under 65.28 ps extracted. Top-AC's ``clkbuf_leaf_26_clock_south_1_tap/A`` reads 54.2 ps.

Global route stage
------------------

Top-AC's global route stage against top-Z's (068d286 with the register port of d5f60fc, whose routed database top-AA
mended; runs/register_port_reset.rst):

.. code-block:: text

                                           top-Z            top-AC
   setup SS, hold FF (ps)                  +5.2, +9.6       -16.2 (one endpoint), +9.8
   overflow                                0                0
   cells, hold buffers                     45,136, 2,859    45,327, 3,223
   nets over 80 ps, slew violations        31, 4            33, 7
   flop clock pin slew at most (ps)        73.3             49.3

The one setup miss is the input path from ``update_status_ready`` to ``u_maintenance.u_engine.status_valid``, on which
the input buffer's wire reaches the engine at 130 ps. It is a signal path; the flow repairs such misses after the
detailed route, in the swap and change stages (top-Z's swap stage took setup from -48.4 to -0.5 ps), which have not run
on top-AC. The detailed route was started on this database.

Detailed route
--------------

The first part of top-AC's detailed route (12 threads, 1 hour 34 minutes of routing, 1 hour 44 minutes in all):

.. code-block:: text

   iteration   violations   wall time (min)
   0               23,417      23.4
   1                6,011      33.4
   2                4,916      19.8
   3                  251      12.0
   4                   13       5.5

Top-Z's first part ended at 42 violations in 1 hour 14 minutes. The second part (12 threads, 46 minutes) went 14, 1,
1, 0, and the flow's extraction of the routed database (``build/kura_emt/6_2_route.spef``, the swap stage's input)
followed.

Own check on the routed database
--------------------------------

``scripts/clock_slew.tcl`` on ``6_2_route.odb`` with that extraction (``SLEW_DB``, ``SLEW_SPEF``), both modes at SS, TT
and FF, six sessions. This is the database before the swap, change and final stages, not the final one that
``make clock-slew-top`` reads:

.. code-block:: text

   mode, corner   clock path pins over 60 ps   worst clock path pin                           signal pins over 120 ps
   func  SS       4                            60.89 ps  u_maintenance.u_engine._8507_/CLK   10
   func  TT       0                            58.77 ps  u_maintenance.u_engine._8507_/CLK    3
   func  FF       4                            61.46 ps  u_maintenance.u_engine._8507_/CLK    3
   shift          as func at each corner

The clock path pins over 60 ps at SS (``build/checks/clock_slew_route/kura_emt_route_func_slow.rpt``)::

   clock           60.89      60.00  u_maintenance.u_engine._8507_/CLK
   clock           60.72      60.00  u_maintenance.u_engine._8499_/CLK
   clock           60.49      60.00  u_maintenance.u_engine._8495_/CLK
   clock           60.46      60.00  clock_repeater_3/A

and at FF ``_8507_/CLK`` 61.46, ``_8499_/CLK`` 61.23, ``_8495_/CLK`` 60.93 and ``_8503_/CLK`` 60.13 ps. The three
``u_engine`` pins are clock gate inputs on one leaf net of the south strip's first gated branch
(``clknet_1_0__leaf_clock_south_0_gates_tap``); ``clock_repeater_3`` is the repeater that the clock tree repair stage put
on ``clknet_1_1__leaf_clock_south_1_tap``, which read 63.3 ps on the balance stage's routes. With the limit set to 50 ps
for reading only, 21 clock path pins stand over 50 ps at SS; the issue's two named pins, ``clock_south_0_0/A`` and
``clkbuf_leaf_26_clock_south_1_tap/A``, are not among them. Against the issue's run (five pins over 60 ps at SS, worst
65.28 ps) the routed top-AC has four, worst 60.89 ps, so the issue's items are not yet met. The signal pins over 120
ps are the change stage's to repair (``final_eco_slew_limit``), as on top-Z; its clock rule moves flops whose clock pin
is over 58 ps at TT beside their leaf buffer and does not reach clock gates or buffer inputs.

Swap, change and final stages (run top-AD)
------------------------------------------

Run top-AD is top-AC's routed database and extraction taken through the remaining stages with the flow of 8456fe2,
at 8 threads (the change stage's route at 12): the swap stage (``6_4_swap``, unchanged since top-AC), the change stage
(``6_5_eco``, ``flow/route_eco.tcl``), its route and extraction, the second swap stage (``6_6_swap``), the final
stage, the GDS and the picture.

8456fe2 changes the change stage's clock rule. Every clock path pin is read at its worst corner of SS, TT and FF, the
own check's corners, not at TT alone, and the rule no longer stops at flop clock pins: a clock gate, clock buffer or
macro clock input over the clock pin limit (``final_eco_clock_slew_limit``, 58 ps) gets a twin of its net's driver,
the same cell on the same input net placed beside it, which takes the loads over the limit (or the farther half where
all are over). A flop clock pin over the limit is still moved beside its leaf buffer.

Why a twin: the four clock gate inputs over 60 ps at SS or FF on top-AC's routed database hang on
``clknet_1_0__leaf_clock_south_0_gates_tap``, a ``BUFx16f`` at (137, 17) um driving 13 clock gates (``ICGx2``,
2.2 fF clock pin each) in a row 10 um long at y = 7 to 9 um and one more at (137, 29) um. The extracted net carried
5.55 fF of wire and 38 resistors, two of them 165 and 230 ohm, so the far gates saw 58 to 61.5 ps while the driver's
output read 33.9 ps at SS. The driver is the largest buffer, so sizing could do nothing; a repeater in series would
have made those gates later by a buffer's delay, and moving the gates would have moved the wire onto their outputs.
A twin on the same input net adds no stage in front of the loads.
``clock_repeater_3/A`` (60.46 ps) is the same case: ``clknet_1_1__leaf_clock_south_1_tap``, a ``BUFx16f`` with 14
loads spread over 56 um.

.. code-block:: text

   stage                     what it did                                             setup SS   hold FF   (ps)
   swap (6_4_swap)           170 hold swaps, 379 cells to SLVT, 303 drivers to        +5.2       +2.5
                             SLVT for transition
   change (6_5_eco)          9 clock path pins over 58 ps on two nets: two twins
                             (clock_twin_0: 6 of 14 loads; clock_twin_1: 3 of 14);
                             no flop moved; 8 buffers on the 7 nets over 120 ps and
                             12 threshold voltage swaps; 10 cells added, 12 resized,
                             none moved
   change stage's route      64 nets without wires; 576, 24, 10, 0 violations
                             (12 threads, 41 minutes)
   second swap (6_6_swap)    37 hold swaps, 7 cells to SLVT, 3 drivers for slew       +5.4       +2.0
   final                     45,337 cells, 6,288.6 um2; no transition, capacitance    +5.4       +2.0
                             or fanout violation; flop clock pins at most 47.9 ps

The setup and hold figures are the stage reports' (``reports/6_4_swap_summary.rpt``, ``reports/6_final_summary.rpt``);
the change stage's own figure after its edits is not given, since it times the new nets without wires.

Own clock path check on the final database
------------------------------------------

``make clock-slew-top`` on top-AD's final database with its extraction, six sessions: every one passes.

.. code-block:: text

   mode, corner   clock path pins over 60 ps   worst clock path pin                       worst other pin (120 ps)
   func  SS       0                            56.36 ps  clock_memory_16_delay_12/Y       119.96 ps  place29875/A
   func  TT       0                            47.79 ps  clock_memory_16_7/A              112.14 ps
   func  FF       0                            47.49 ps  clock_memory_16_7/A              116.64 ps
   shift          as func at each corner

The script's own lines for func mode at SS (``build/checks/clock_slew/kura_emt_func_slow.log``)::

   clock_slew: kura_emt, func mode, slow corner, build/kura_emt/6_final.odb, build/kura_emt/6_final_slow.spef, ...
   clock_slew: limits 60 ps on clock paths, 120 ps elsewhere
   pins checked: 138048, on clock paths: 8704
   worst clock path pin: 56.36 ps at clock_memory_16_delay_12/Y
   worst signal path pin: 119.96 ps at place29875/A
   pins over their limit: 0, listed in build/checks/clock_slew/kura_emt_func_slow.rpt
   clock_slew: passed

The same script on the change stage's routed database and extraction (``6_5_eco``, func mode, SS and FF) gave the
same worst pins and figures at both corners.

The pins named in the issue and on top-AC's routed database, read from the final database with the final extraction
(SS / TT / FF, ps):

.. code-block:: text

   pin                                         top-AC routed        top-AD final
   clock_south_0_0/A                           under 50 at SS       31.26 / 28.80 / 28.50
   clkbuf_leaf_26_clock_south_1_tap/A          under 50 at SS       43.67 / 38.75 / 37.57
   u_maintenance.u_engine._8507_/CLK           60.89 / 58.77 / 61.46  29.49 / 27.24 / 27.63   (clock_twin_0)
   u_maintenance.u_engine._8499_/CLK           60.72 / 58.57 / 61.23  29.33 / 27.06 / 27.42   (clock_twin_0)
   u_maintenance.u_engine._8495_/CLK           60.49 / 58.30 / 60.93  28.82 / 26.43 / 26.71   (clock_twin_0)
   u_maintenance.u_engine._8503_/CLK           59.89 / 57.58 / 60.13  28.34 / 25.84 / 26.03   (clock_twin_0)
   clock_repeater_3/A                          60.46 / 57.82 / 58.80  32.62 / 30.80 / 30.94   (clock_twin_1)

Clock arrival at SS (``arrival_max_rise``, top-AC's routed database against top-AD's final one): the five moved gates
read here arrive 9.5 to 10.1 ps earlier (``_8507_/CLK`` 506.5 to 496.5 ps), and the seven of the net's 14 gates read
here span 495.8 to 499.0 ps where they spanned 497.2 to 506.5 ps; the three loads moved to ``clock_twin_1`` arrive
7.1 to 8.8 ps earlier (``clock_repeater_3/A`` 581.6 to 573.4 ps), and of the loads left behind ``clkbuf_leaf_19``
4.9 ps earlier and ``clkbuf_leaf_21`` 1.6 ps later. The second swap stage and the sign-off run timed these arrivals
(below).

The gates left on the first net read at most 33.9 ps at SS and the leaf buffers left on the second 33.9 ps. In the
final extraction the first net carries 8 loads on 4.59 fF of wire (its 230 ohm resistor is still there) and
``clock_twin_0_net`` 6 loads on 3.47 fF; each driver's output now reads 24.2 and 20.0 ps at SS.

Whole sign-off run of the top
-----------------------------

``make signoff-top RECORD=1`` on top-AD ends ``SIGNOFF PASS`` with 29 checks, and ``--record`` wrote its row of
``runs/signoff.csv``. A first run failed its power, IR drop and levels checks only because the bank's sign-off report
was missing from the build folder; ``make signoff-bank`` on bank-Q (``SIGNOFF PASS``, 29 checks, against the bank's
recorded row) and the top's run again ended::

   PASS  electrical   13 of 13 items passed, 927 s
   PASS  slack        36 of 36 items passed, 933 s
   PASS  clocks       16 of 16 items passed, 1318 s
   SIGNOFF PASS kura_emt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with these figures (``build/signoff/kura_emt/report.json``):

.. code-block:: text

   setup SS, func / shift            +5.4 ps / +35.3 ps
   hold FF, TT, SS                   +2.0 ps, +15.1 ps, +23.5 ps (both modes)
   flop clock pins at TT             43.7 ps at most, 0 of 6,099 over 60 ps
   port register skew (sign-off)     25.9 ps
   static IR drop                    1.215% VDD, 1.119% VSS
   power (workload)                  386.3 mW
   cells, wire                       6,288.6 um2 of cells, 695,865 um of wire

The sign-off command's electrical check passed 13 of 13 items; it holds every pin to 120 ps and its clocks check reads
flop clock pins at TT, so the own check above is the one that shows the clock path items closed.

Other own checks on top-AD
--------------------------

Run on top-AD's final databases for the README's figures, with nothing changed for them (``make targets-final``,
``make port-skew-final``, ``make flat-timing``, ``make top-scan-shift``):

.. code-block:: text

   target check (both levels)   passes: SLVT 19.1%, hold buffers 3.74%, channels 10.37 um, 115,277 placed cells
                                (45,337 in the top, 4 x 17,485), 35 SRAMs, IR drop 1.66% per rail over both levels
   port skew, own script        bank passes (26.7 ps SS, 18.3 ps FF); top fails at SS: 43.1 ps from the mean of
                                578.6 ps against 41.65 ps (lookup port registers earliest, 535.5 ps; top-AA 49.4 ps);
                                24.6 ps at FF passes
   flat timing                  func SS setup -15.3 ps (u_south.write_bucket[5] to u_bank3's write_bucket_l2[5];
                                top-AA -23.8 ps); hold -5.7 ps at FF in both modes (u_bank2's event_bucket[0] to
                                u_south.bank_events[48]; top-AA -1.2 ps); shift setup and SS hold pass
   scan shift, final netlists   passes: 25 chains over 1,683 cycles

The port skew and flat timing misses are interface paths and port registers between the banks and the top, which
the change of this record does not touch; they stay open in ``signoff/pending`` with top-AD's figures.

Not done
--------

* The own port skew script and flat timing still miss on top-AD (above); nothing was changed for them here.
* The clock balance stage only resizes on global routes; it adds no repeater there. The repeater's place (the loads'
  centroid, or halfway when the centroid is more than 50 um from the driver) and the 50 ps sizing limit were chosen
  from top-AB's nets, not fitted.
* The change stage's twin is placed at its driver's place and legalized near it (the ten cells that the stage
  legalized on top-AD moved 2.4 um at most). Where the far loads stand much farther off than on these two nets, a twin
  beside the driver leaves their long wire as it is. The rule was judged on these two nets only.
* The top's Revision B has not been built on top-AD.
