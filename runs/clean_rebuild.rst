Clean rebuild
=============

``make signoff RECORD=1`` was started from a fresh clone of 2920a94 with an empty build folder, on a machine of 15
cores (Intel Xeon at 2.00 GHz, one thread per core), at 18:07 UTC. The stages ran at their pinned thread counts (the
bank and the top at 8, the top's detailed route at 12) and the bank's sign-off runs at 4 jobs. The bank (run bank-O),
its Revision B (run bank-revB-6) and every check of the bank's lane passed. The top (run top-S) reached its detailed
route, which was stopped before it ended so that the session could land with no run in flight.

Bank lane
---------

.. code-block:: text

   step                   verdict   wall time (s)
   bank-final             PASS        4,482
   bank-handoff           PASS           96
   signoff-bank           PASS        1,191     SIGNOFF PASS kura_bank: 28 passed
   bank-revb-final        PASS        3,877     cells added 126, resized 145, moved 3 of 17,377
   signoff-bank-revb      PASS        1,219     SIGNOFF PASS kura_bank_revb: 29 passed
   port-skew-bank-revb    PASS           64     worst 20.6 ps from the mean, limit 41.7 ps
   bank-revb-scan-shift   PASS           50
   bank-scan-shift        PASS           48
   xcheck                 PASS            1

Bank-O's final stage gave the same figures as run bank-N (setup +1.9 ps at SS, hold +1.2 ps at FF, 17,377 cells of
2,468.5 um2, 8.9% hold buffers), so the bank's flow repeated from an empty build folder on another machine.

Stage wall times
----------------

Minutes of each stage, from the log times. The top's stages ran beside the bank's lane until 21:11.

.. code-block:: text

   stage               bank-O   bank-M (950c7ce)   top-S
   synthesis             0.3          0.2             1.2
   floorplan             0.3          0.1             2.5
   power grid            0.7          0.3             2.9
   placement             2.6          1.1            20.8
   scan                  0.1          0.1             1.7
   clock tree            1.1          0.4             3.0
   clock repair          1.6          0.6            14.6
   balance                -            -             45.9
   global route          6.6          2.2            66.7
   detailed route       28.9         10.3            stopped
   hold ECO             29.8         11.2             -
   swap, final, GDS      2.5          1.9             -

   bank-revB-6: change stage 32.7, extraction 0.5, repair stage 28.1, extraction 0.3, swap 1.1, final 1.5,
   GDS 0.2, change count 0.3 (bank-revB-5 on the earlier machine: 27 minutes in all)

Bank-M ran the same flow on the same design at the same thread count on an earlier machine, and its stages took a
third to two fifths of the time. The estimate of about five hours for the clean rebuild came from the earlier
machines' stage times. On this one, the critical path up to the top's detailed route was already 3 hours 56 minutes
(bank 76 minutes, top from synthesis to the end of global route 2 hours 40 minutes), and top-P's detailed route
alone took 3 hours 5 minutes at 8 threads on the earlier machine. The clean rebuild therefore does not fit in five
hours on this machine as the flow stands. The largest items are the top's detailed route, its global route stage (one
full global route, 3,001 repair buffers and two rounds of repair and reroute), its balance stage (three rounds, each a
full global route), and the bank's two full routes (detailed route and the hold ECO's reroute).

Top global route
----------------

.. code-block:: text

   corner     wns_ps     tns_ps  hold_ps  hold_under_10   hold_under_5
   slow          5.0        0.0     17.0              0              0
   fast        149.8        0.0      6.8              4              0
   nets over 80 ps: 35
   clock pin slew at most 47.5 ps
   slew violations 12, capacitance 0, fanout 0
   cells 46361, area 6376.0 um2, clock buffers 713, hold buffers 4025 (4.6% of cell area)

Global routing ended with no overflow on any layer (13.5% of the resources used). The balance's three rounds changed
16, 6 and 3 branches.

Stop
----

The top's detailed route started at 22:03 at 12 threads. Its first iteration alone would have taken about 40 minutes
at this machine's pace (an estimate from top-R's 15 minutes on the earlier machine and the bank's stage ratios), so
it could not end, nor could the steps after it, within the session. It was stopped at 22:09 and its cores were given
to the global route stage of the padding trial below. These steps of ``make signoff`` were therefore not run: the
top's detailed route and every later top stage, ``signoff-top``, ``targets-final``, ``targets-bank-revb``,
``check-scan``, ``port-skew-final``, ``flat-timing``, ``top-scan-shift`` and the top's Revision B with its checks.
Their open items keep run top-P's figures in ``signoff/pending``.

Trial: cell padding (run top-T)
-------------------------------

Top-R's detailed route spent its later iterations in one 35 x 10 um box at the engine's north-east corner, packed to
92% cell area. Top-S's clock tree stage shows the same corner forming before any routing. Counted in 10 um bins of
cell area (a scratch count on each database, not part of the flow), three bins there exceed 85% after the clock
repair, and the engine's own cells fill 40 to 66% of each:

.. code-block:: text

   bin (x, y um)   top-S placement   top-S clock repair   top-T placement   top-T clock repair
   140, 30              76.9%              91.5%               73.5%              78.6%
   130, 20              71.3%              90.3%               67.7%              78.4%
   130, 30              73.1%              85.6%               68.7%              74.1%
   120, 30              69.4%              84.9%             under 61.1%          69.9%
   110, 20              61.7%              70.0%               68.6%              79.6%
   bins over 85%           0                  3                   0                  0

The engine's registers are fixed in the floorplan stage inside the engine's area (``flow/kura_emt/fences.tcl``), and
the timing-driven placement then packs its logic toward the queue and the banks. The clock repair's hold buffers and
resized cells raise the corner from about 77% to 92%. Top-T keeps one free site on each side of every cell.
``cell_padding 1`` in the top's settings gives ``global_placement`` ``-pad_left 1 -pad_right 1`` and sets
``set_placement_padding -global`` in every stage's session, since the padding lives in the placer and not in the
database. The first try stopped in the placement stage:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (394).
   [ERROR DPL-0033] detailed placement checks failed.

The 394 cells were fixed registers. The floorplan stage legalizes them with six free sites on their right for the
placement repair's resizing in place, and with that room used up the padding of their neighbours failed. The
registers now get the padding on their left and six sites more on their right. Top-T ran from the floorplan at 3
threads beside top-S, from top-S's synthesis and the bank's views:

.. code-block:: text

                          top-S              top-T
   placement WNS (SS)     +0.4 ps            -10.2 ps
   clock repair WNS (SS)  -1.5 ps            -2.0 ps
   clock repair hold FF   +0.6 ps            +2.1 ps (43 under 10 ps; top-S 216)
   nets over 80 ps        23                 103
   clock pin slew         62.3 ps            79.6 ps
   slew violations        11                 54
   cells, hold buffers    43,031, 3,834      42,525, 3,631

After the balance's third round the branches on global-route wires stood within -10.8 to +31.8 ps of the target at
SS (``east_south`` +31.8 ps, ``south_1`` +25.7 ps), where top-S's stood within -2.6 to +15.6 ps.

Top-T's global route stage ran at 12 threads once top-S's detailed route had been stopped. Its first global route
took 10.5 minutes (top-S: 7.5 minutes at 8 threads), and its first design repair found more to do:

.. code-block:: text

                                   top-S                     top-T
   slew violations, long wires     1,676, 465                1,959, 534
   repair buffers                  3,001 in 1,588 nets       3,310 in 1,747 nets
   setup endpoints after it        455                       508

The setup repair after it ended at +5.1 ps (top-S: +5.0 ps). The hold repair then started from -30.7 ps at its
worst corner on 315 endpoints (top-S: -5.0 ps on 191) and stopped at -5.7 ps after 15 buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 315 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -30.688 | -874.993 | u_south.entry_answer[118]$_DFF_P_/D
    final |       0 |      15 |            0 |    +0.0% |  -5.665 |  -5.665 | u_south.entry_answer[118]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst endpoints are ``u_south.entry_answer`` registers, and the balance had left ``south_1`` 25.7 ps and
``east_south`` 31.8 ps late at SS, against at most 15.6 ps in top-S, so the hold misses most likely come from that
spread rather than from the padding itself. This was not traced further. The stage was stopped at 23:25, in its
second round of repair, to end the session with no run in flight, so top-T has no global route database and was not
routed.

The change was not merged, since the trial has not been routed, its slews and setup after placement and the clock
tree are worse than top-S's, and its global route stage missed hold. It is, on top of 2920a94:

.. code-block:: text

   flow/kura_emt/settings.tcl   set cell_padding 1                     (beside place_density)
   flow/setup.tcl               set_placement_padding -global -left $cell_padding -right $cell_padding
                                                                      (after set_thread_count, when it is set)
   flow/place.tcl               global_placement -timing_driven -density $place_density \
                                  -pad_left $cell_padding -pad_right $cell_padding
   flow/kura_emt/fences.tcl     set_placement_padding -masters $register_masters \
                                  -left $cell_padding -right [expr {6 + $cell_padding}]
                                before the registers' detailed_placement, and -left and -right $cell_padding after it

The density peak is therefore still open, with two causes seen and neither fixed: the engine's logic fills its own
area to 60 to 66% before any repair, and the clock repair's hold buffers land in the same corner. Giving the engine a
larger area, or fewer hold buffers at the corner, has not been tried.

Top-S's detailed route, resumed
-------------------------------

The next session found the same machine and the clean run's build folder in place, with top-S's global route
database. Its detailed route was started again at 23:58 UTC by ``make top-final`` in the same clone, brought to
87009c2 (whose changes since 2920a94 touch Revision B's scripts and the documents, not the top's Revision A stages),
at the pinned 12 threads. Its first iteration took 47 minutes, beside the scratch timing sessions and the first trial
below (3 to 4 threads), and ended at 26,374 violations:

.. code-block:: text

   iteration 0     violations    minutes   threads   machine
   top-P           24,779         13.8        8       earlier
   top-R           27,807         15.2       12       earlier
   top-S           26,374         47         12       this one

At that pace top-P's 33 iterations (3 hours 5 minutes on the earlier machine) would take most of ten hours here,
more than a session, so the route was stopped at 00:45, after its first iteration, and its cores went to the trials
below. Top-S therefore has no routed database either; the top's sign-off run and the checks that read the routed top
were not run again.

The engine corner's hold buffers
--------------------------------

``flow/kura_emt/density_bins.tcl`` counts cell area in 10 um bins of the die and follows every hold buffer inside a
box to the cell that drives its chain and the pin that the chain reaches. On top-S's global route database, with the
box round the engine's north-east corner (x 100 to 150 um, y 0 to 40 um):

.. code-block:: text

   densest 10 um bins (cell area, of it engine and hold buffers, % of the bin)
     x 130 y  20    94.0%   engine  66.9%   hold  14.1%
     x 140 y  30    91.3%   engine  52.1%   hold   3.5%
     x 120 y  20    86.1%   engine  65.2%   hold   7.7%
     x 130 y  30    85.5%   engine  44.6%   hold   2.6%
   bins over 85%: 4
   hold buffers: 4025, in the box 100 0 150 40: 1299
       410  u_maintenance.u_engine -> u_maintenance.u_engine logic
       253  port update_data -> input buffer
       148  input buffer -> u_maintenance.u_update_queue D
        95  u_maintenance.u_engine -> u_south D
        76  u_bank0 -> u_south logic
        72  u_maintenance.u_engine -> u_maintenance.u_engine SI
        37  u_maintenance.u_engine -> u_maintenance.u_engine D

A third of the top's hold buffers stand in that 2,000 um2 box: 519 on the engine's own paths and 401 on the update
link from its ports to the update queue's registers. The engine's fence reaches from the west edge of the core to the
update queue, but its logic fills only its east end, x 100 to 150 um, where the queue and the banks pull it; west of
x 100 um the south strip holds under 15% of cell area.

Most of these buffers come from the clock tree stage. Its repair (``flow/cts_repair.tcl``) reported 1,939 inserted
hold buffers (RSZ-0032) and left 3,834 cells named ``hold*`` (why the two counts differ was not traced); the
global route stage added 191 more. The tree stage
repairs hold against the branch delays that the tree builder set on placement wires, before the balance stage
(``flow/balance.tcl``) sets every branch's delay chain again on global-route wires. On the tree stage's own database
(5_1_cts, placement wires, a scratch timing session) two engine registers on its gated and free branches had the
capture's late clock arrival 70 ps after the launch's early one at FF (for how much of such a gap is skew, see
section Where the top's hold buffers come from, below):

.. code-block:: text

   u_maintenance.u_engine.request_result[1] -> status_result[1], FF, hold
     launch clock  367.0 ps   (south_1_gates chain, clock gate, two clock buffers)
     capture clock 436.9 ps   (south_1 chain, three clock buffers, the leaf BUFx8 37.5 ps)
     slack          -8.3 ps

and 1,647 endpoints had less than 15 ps of hold slack (the 10 ps margin and the 5 ps uncertainty), 326 of them on the
east strip's stash, 222 inside the engine and 128 on the update link. After the balance's third round top-S's
branches stood within -14.9 to +15.6 ps of the banks' latency at both corners. The hold buffers placed against the
tree stage's skew stay where they were put, in the engine's corner. Trial top-U below asked whether the balanced tree
still needs them: it does, for the most part.

The update link's hold buffers have a cause of their own. The update ports' minimum input delay is 0 ps from the
register nearest the mean clock arrival of the top's registers (``at_mean_arrival``; Timing constraints and top
floorplan, section Port budgets of the top), and the late clock arrival of the update queue's input registers at
FF stands well after that register's early one (most of it derate, not skew: section Where the top's hold buffers
come from, below). On top-U's balance database (below; placement wires, a scratch timing session at FF):

.. code-block:: text

   update_data[35] -> u_maintenance.u_update_queue.push_data[35], FF, hold
     reference register u_east.u_stash.entry_key[5][83]/CLK   370.4 ps   (east_north_gates, clock gate)
     port, input410 (BUFx2), D                                 383.2 ps
     capture clock push_data[35]/CLK                           431.5 ps   (south_0; leaf clkbuf_leaf_16 45.0 ps
                                                                           with the wire from its driver)
     uncertainty 5.0, library hold 5.6                         442.1 ps required
     slack                                                     -58.9 ps

So each of the 128 data inputs needs about 60 ps of delay, six to eight hold buffers, wherever the queue's input
registers stand; top-S put 401 of them in the engine's corner because the ports under it (x 54.9 to 272.3 um) lie
west of the queue. The global route stage of top-U found the same path at -77.0 ps on global-route wires. Moving the
ports moves the buffers but not their number; clocking the port registers no later than the budgets' reference
register removes them. The latter is the port register balance of the top's closure issue (class 3), and has not
been tried.

Trials: hold only after the balance (top-U), and the update ports moved (top-V)
-------------------------------------------------------------------------------

Both trials start from top-S's databases and change only what is named; neither is merged (branches
hold-after-balance and update-pins-east, which stay on this machine only):

* Top-U, from top-S's clock tree database: ``cts_hold_repair 0`` in the top's settings, which skips the two
  ``repair_hold`` calls of the clock tree stage's repair, so that hold is repaired only in the global route stage, on
  the balanced branches. Clock repair at 3 threads, balance and global route at the top's 8 threads.
* Top-V, from top-S's synthesis: top-U's change, and the ``update_*`` ports placed from 1 um east of the update
  queue's east register file to the middle of the south edge (x 185.4 to 272.1 um, against 54.9 to 272.3 um), so that
  their input hold buffers leave the engine's corner. Every stage at 3 threads.

.. code-block:: text

                                        top-S          top-U          top-V
   clock repair stage
     setup SS (ps)                      -1.5           -1.5           -13.0
     hold FF, SS (ps)               +0.6, +24.4    -73.2, -80.5    -66.2, -92.3  (no hold repair yet)
     clock pin slew (ps)                62.3           62.3            83.4
   global route stage
     hold endpoints at its first
       hold repair                       191          1,181          1,314
     its hold buffers (RSZ-0032)         188            209 (stopped  2,413
                                                        at -25.8 ps,
                                                        RSZ-0064)
     second hold repair                    3 (3)        217 (403)       20 (21)
   end of global route
     setup SS (ps)                      +5.0           +5.0            +5.0
     hold FF (ps)                       +6.8           +2.0            +8.6
     endpoints under 10 ps at FF           4             45               2
     nets over 80 ps                      35             29              19
     slew violations                      12              7               8
     cells                            46,361         45,882          46,464
     hold buffers (cells hold*)        4,025          3,556           4,094
     of them in the engine's corner    1,299          1,106           1,424
       engine to engine                  519            352             998
       update link                       401            411               0
     densest 10 um bin                 94.0%          91.0%           95.8%
     bins over 85%                         4              4               5
   stage minutes
     clock repair                       14.6      7.2 (3 threads)   6.3 (3 threads)
     balance                            45.9           70.8            29.9 (3 threads)
     global route                       66.7          106.7           120.0 (3 threads)

Top-U's first hold repair in its global route stage (``6_1_grt.log``):

.. code-block:: text

   [INFO RSZ-0046] Found 1181 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -77.006 | -15671.186 | u_maintenance.u_update_queue.push_data[35]$_DFF_P_/D
       final |       0 |     209 |            0 |    +0.2% | -25.839 | -1032.052 | u_maintenance.u_update_queue.push_data[35]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 209 hold buffers.

(The engine-to-engine counts add the chains that end at the engine's logic, D and SI pins; the update link's those
from the ports to the input buffers and from the input buffers to the queue's registers. Stage minutes are wall
times beside the other runs of the session and are not comparable between trials.)

The balanced tree needs nearly as many hold buffers as the tree stage put in: top-U's global route stage found 1,181
endpoints under the margin, against the tree stage's 1,211 in top-S, and could not reach the margin on the update link
in its first round (-25.8 ps, RSZ-0064; why the repair stopped there was not traced). It ended 8 ps short of the 10 ps
margin at FF, with 45 endpoints under it, and its corner came down only from 94.0% to 91.0%. Moving the update ports
emptied the corner of the update link's buffers, but top-V's engine then took 998 hold buffers there against 519, and
the peak rose to 95.8%; its global route stage found more to repair (1,314 endpoints, 2,413 buffers). Top-U's global
route stage took 107 minutes against top-S's 67 at the same 8 threads, though beside other runs. Neither change lowers
the corner, so neither was merged.

Top-U's detailed route (12 threads) was started from its global route and stopped at 03:58 at 40% of its first
iteration, with 9,165 violations (top-S at the same point: 8,848), to give the cores to the repeat of the bank's
Revision B below. No trial was routed.

What this leaves: the corner's hold buffers serve the engine's own short paths and the update link's port budget, and
repairing them later or elsewhere does not reduce them. The causes still to be worked are the update link's capture
registers, whose late clock arrival at FF stands about 60 ps after the early one of the budgets' reference register,
and the skew inside the engine's
branches (gated and free registers on separate branches, and leaf buffers of up to 45 ps with their wires), whose
short paths take most of the engine's buffers.

Revision B of the bank, repeated on main's scripts
--------------------------------------------------

Main's Revision B scripts changed after 2920a94 for the top's Revision B (84e1b73: ``begin_edits``, ``route_session``
and the kept SPEF, which the bank does not set). ``make bank-revb-final`` was run again in the clean run's clone,
brought to 87009c2, on bank-O's final database (the bank's other stages were current), at the bank's pinned 8
threads, from 03:57 to 04:50 UTC. Against bank-revB-6 (the clean run's, 2920a94):

.. code-block:: text

   6_3_eco.odb, 6_3_repair.odb, 6_4_swap.odb, 6_final.odb, 6_final.def, 6_final.v    byte-identical
   6_final.gds                               differs only in 128 six-byte date fields (one date record a structure)
   6_final_slow.spef                         differs only in its *DATE line
   change count                              cells added 126, resized 145, moved 3, removed 0 of 17377

So the bank's Revision B path gives the same design on main's scripts, and its stages repeat at their pinned thread
count. Its sign-off run was not repeated; bank-revB-6's stands for the same database.

The detailed route in two stages
--------------------------------

On this machine the top's detailed route is longer than a session, and a session that stops ends the route with
nothing written. ``flow/route.tcl`` can now route in two stages, each writing its database (a level that sets
``route_part_iterations``; no level sets it). Whether a second ``detailed_route`` on a routed database keeps the wires
was tried on the bank's global route database from the clean run (bank-O's flow), in a scratch folder:

.. code-block:: text

   bank, global route database of bank-O    iterations   violations after each            CPU minutes   threads
   one stage (bank-O's own route)           0 to 4       3,229  555  403  9  0                   181          8
   first part                               0, 1         3,229  555                              142          6
   second part, on the first part's wires   0 to 6       520  520  520  16  2  2  0              159          3

The second part kept the wires: its first iteration ended at 520 violations, not at the 3,229 of a route from nothing,
and it converged. The router turns its three opening iterations from full rip-up into incremental ones on a design
that has wires, and those still visit every tile of the die in the first iteration and every tile with a violation in
the next two: the first two took 120 CPU minutes and left the 555 violations at 520, about as long as the first part's
two full iterations (142). The split route took 301 CPU minutes against the one-stage route's 181. On the top, whose
first iteration alone takes about 7.5 CPU hours, that would add about 15 CPU hours, some 75 minutes at 12 threads. The
split is therefore left for a level to set where a route has to span a session; it does not shorten the route.

Where the top's hold buffers come from
--------------------------------------

A scratch timing session on top-S's global route database (placement wire estimates, FF, the functional mode's
constraints) took the worst hold path through each of the 4,025 hold buffers, its start and end, and the clock branch
of each end's register, the tap net that the register's clock hangs from (the session's script is not part of the
flow):

.. code-block:: text

   worst hold path through the buffer                               hold buffers
   from an input port                                                      1,749
     update_data to u_update_queue.push_data                                1,040
     lookup_key, lookup_tag and lookup_valid to u_front's first registers     694
   between the free and the gated branch of one group                        838
   between a register file's branch and a register's                         564
   between the branches of two groups                                        548
   between a bank's branch and a register's                                  208
   inside one branch                                                          87
   not classified (names the session's reader did not split)                  31

Inside a branch the registers are clocked close together: on the same database every core_clk register's early
arrival at FF lies between 353.3 and 389.4 ps, and the widest branch (south_0) spans 30.4 ps. What the paths between
branches pay is the 5% derate of the timing constraints on clock paths that they do not share. Each branch of the
top's tree runs from the hub on stages of its own, so two branches share only the trunk and the hub:

.. code-block:: text

   u_east.stash_result[0][117] (east_north) -> u_east.u_stash.entry_result[3][12] (east_north_gates), FF, hold
     launch clock, early                    375.3 ps
     capture clock, late                    418.0 ps
     clock uncertainty                        5.0
     clock reconvergence pessimism          -10.8      (the trunk and hub: 79.7 ps late against 68.9 early)
     library hold                             3.4
     slack                                  +23.6      with one hold buffer of 10.7 ps on the path

After the common path credit, 31.9 of the 42.7 ps between the two clocks remain, about what 5% early and 5% late on
two unshared paths of some 320 ps each give; the skew between the two registers is a few picoseconds. The record above
read the update link's capture register at 431.5 ps against the reference register's 370.4 ps and called it clocked
about 60 ps after the reference; that set a late arrival against an early one. Their early arrivals at FF are 377.2
and 370.4 ps, and the rest is the derate on the capture register's clock path: an input delay taken from a reference
pin gets no common path credit (the report's clock reconvergence pessimism is 0.0 there). So the port classes follow
from the port budgets' minimum input delay of 0 from the reference register under the 5% derate, and the classes
between branches from a tree whose branches share nothing below the hub. Trials top-W and top-W2 below share the
stages of branches that talk to each other.

Top-S's detailed route, first two iterations again
--------------------------------------------------

Top-S's detailed route was started once more from its global route database (12 threads, beside the bank trial above
and then trial top-W, at 3 threads each; ``detailed_route`` with the flow's settings in a scratch session that writes
nothing into the flow's folder), to see where the violations stand after the full rip-up iterations. It was stopped in
its third iteration to give its cores to the trials below, so it wrote no database:

.. code-block:: text

   iteration   violations   minutes   CPU hours
   0             26,374       39.8       7.2      (the same count as the first time, 47 minutes beside other runs)
   1              8,225       57.1      10.3      (top-P: 8,805; top-R: 8,866)

After the second iteration (the router's report of that iteration, in 50 um tiles of the die):

.. code-block:: text

   tile (um)                  violations   what stands there (top-S's global route database)
   x 100-150, y 0-50               3,350   the engine's corner: 66.9% cell area in x 100-150, y 0-40,
                                           the engine 902.8 um2 of it and hold buffers 94.7
   x 300-350, y 0-50               2,420   under the third bank's south edge: 43.7% cell area, 7,248
                                           cells, the error log 507.4 um2 of 873.1
   x 250-300, y 0-50                 768
   x 150-200, y 0-50                 367
   x 350-400, y 0-50                 349
   elsewhere                         971
   all                             8,225   M2 2,574, M4 2,484, M3 2,229, M5 325, V3 320

In the engine's corner the violations gather at y 25 to 35 um, the strip's top rows under the bank row, where
top-R's later iterations stood. Two tiles of 50 um, 3% of the die, hold 70% of the violations after the second
iteration. The second tile is not dense by cell area; what crowds it (the error log's many small cells, or the
bank's south pins above it) was not traced.

Trials: shared branch stages (top-W, top-W2)
--------------------------------------------

Top-W builds each group's free registers' branch on the stages of the same group's gates branch
(``clock_shared_gates 1``, ``flow/kura_emt/clock_tree.tcl``): the free branch keeps a last stage of its own beside the
gates' last one, driven from the same net, and the balance's delay chain in front of its tap makes up the clock gate
and the gated tree. Four groups have both branches (south_0, south_1, south_2, east_north); their free branches share
the first six of the gates' seven stages. Top-W2 adds ``clock_shared_memories 1``: a register file's branch shares the
stages of the gates branch whose end lies within a stage of its clock pins (memory_13 and memory_14 on south_1_gates,
32.8 and 19.6 um away; memory_17's nearest, south_2_gates, ends 88.1 um away, so it keeps its own path). Both start
from top-S's scan database and run the clock tree, clock repair, balance and global route stages by hand with the
commands that make gives, at 3 to 6 threads beside the other runs (branches clock-share and clock-share-rf, worktrees
on this machine only; the top's stages are pinned at 8 threads, so these databases are not the ones make would write).

.. code-block:: text

                                             top-S         top-W        top-W2
   clock repair stage
     hold endpoints at its repair            1,211           808           857
     hold buffers (cells hold*)              3,834         3,078         3,056
     setup SS, hold FF (ps)             -1.5, +0.6    -2.0, +3.6    -2.3, +3.2
     clock pin slew (ps)                      62.3          62.3         130.6
   balance after its third round, branches
   against the banks' target (ps)
     SS                                -2.6..+15.6  -12.0..+24.7   -5.7..+26.1
     FF                                -14.9..+6.8   -25.5..+1.4   -14.0..+9.9
   end of global route
     setup SS (ps)                            +5.0          +5.2          -9.8
     hold FF (ps)                             +6.8          +6.8          +6.9
     endpoints under 10 ps at FF                 4             8            11
     nets over 80 ps                            35            28            33
     slew violations                            12             3             6
     clock pin slew (ps)                      47.5          45.6          44.9
     overflow                                    0             0             0
     cells                                  46,361        45,566        45,452
     hold buffers (cells hold*)              4,025         3,292         3,293
       from an input port                    1,749         1,781             -
       free and gated, one group               838           184             -
       register file and register              564           524             -
       two groups                              548           471             -
       bank and register                       208           211             -
       one branch                               87            90             -
     in the engine's corner                  1,299           954         1,014
     densest 10 um bin                       94.0%         90.0%         90.8%
     bins over 85%                               4             3             2

(The classes of hold buffers come from the scratch session of the previous section, run on top-S's and top-W's global
route databases, 31 buffers of each not classified; it was not run on top-W2's. Top-W2's setup miss is one path,
u_front.read_key[51] to u_bank0.)

Sharing the stages took the hold buffers between a group's free and gated registers from 838 to 184, and the top's
hold buffers from 4,025 to 3,292 (-18%), with setup and hold at the end of global route as in top-S. The engine's
corner kept 954 hold buffers against 1,299, its engine-to-engine chains 236 against 519, and its densest bin came down
from 94.0% to 90.0%; the update link's 416 (top-S: 401) stay, since the port classes do not depend on the tree.

The balance came out worse, and its rounds did not settle. Its last change of a chain by one buffer (about 14.7 ps
at SS and 8.7 ps at FF) moved the two worst branches by two to three times that: south_1_gates from +21.4 to -12.0 ps
at SS on one buffer fewer, and south_2 from -0.2 to +24.7 ps on one more (``reports/6_0_balance.rpt``). The balance
sets each branch as if the others stood still and routes the whole block again in each round; with two branches on
one net below the shared stages, a change to one moves the other. Why the steps came out that large was not traced.
Top-S's branches ended within -14.9 to +15.6 ps; top-W's within -25.5 to +24.7 ps, on branches that feed paths
between groups and port registers, whose limit on skew is 41.65 ps.

Top-W2 gained nothing over top-W: 3,293 hold buffers against 3,292, 60 more of them in the engine's corner, a setup
miss of -9.8 ps at SS at the end of global route, and a clock pin at 130.6 ps after the clock tree stage (which pin
was not looked up; the register files' last stages, which drive their clock pins from the gates' end, are the only
change from top-W), which the global route stage's clock driver sizing brought back to 44.9 ps. memory_17, which kept
its own path, ended 26.1 ps late at SS. Neither trial is merged: top-W lowers the hold buffers and the corner at
global route, but its balance is about 10 ps further off than top-S's, and neither has been routed, which on this
machine takes longer than the rest of the session.

What this leaves for the top's closure: the detailed route's long tail sits in two tiles, the engine's corner and the
tile under the third bank; the hold buffers between branches follow from branches that share nothing below the hub,
and sharing stages removes most of those between a group's free and gated registers, at the price of a balance that
does not settle; the 1,749 port buffers follow from the port budget under the derate and are not touched by the tree.
The next step is a balance that sets the branches of a shared pair together, then a route of that global route
database; clocking the input ports' registers ahead of the reference register within the port skew limit remains
untried.
