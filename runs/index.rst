Runs
====

Each row is a run that decided something. Figures are at the SS corner (0.63 V, 100 C) with 5% derates, 10% on the
typical-only SRAM views and 25 ps setup uncertainty, at 833 ps. Placement figures use placement parasitics, and the SRAM
figures rest on the kit's typical-only fakeram views, so they are estimates. A dash means the stage did not produce the
figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - bank-A
     - kura_bank
     - bf94219
     - placement
     - +6.1
     - 0
     - -
     - -
     - -
     - 9,551 (synthesis)
     - -
     - Bank placement
   * - bank-B
     - kura_bank
     - ae8801f
     - placement
     - +6.7
     - 0
     - -
     - -
     - -
     - 13,182
     - -
     - Bank placement
   * - bank-C
     - kura_bank
     - 4c8fd7d
     - placement
     - +25.2
     - 0
     - -
     - -
     - -
     - 13,132
     - -
     - Bank placement
   * - bank-D
     - kura_bank
     - 4c8fd7d, trial flow option
     - placement
     - -30.3
     - -199.2
     - -
     - -
     - -
     - 14,439
     - -
     - Bank placement
   * - bank-E
     - kura_bank
     - cd50e61
     - placement
     - +22.0
     - 0
     - -
     - -
     - -
     - 13,219
     - 13,403
     - Bank placement
   * - bank-F
     - kura_bank
     - 37e1637
     - GDS, sign-off run
     - +3.0
     - 0
     - +0.8 (FF)
     - 0
     - 0
     - 17,200
     - 2,444 (cells)
     - Bank back end and first sign-off run
   * - top-A
     - kura_emt
     - 3d48146
     - placement
     - -151.1
     - -2,361.5
     - -
     - -
     - -
     - 30,189
     - 112,334 (with macros)
     - Top placement
   * - top-B
     - kura_emt
     - d9def9c
     - placement
     - -9.1
     - -33.3
     - -
     - -
     - -
     - 34,238
     - 112,766 (with macros)
     - Top placement
   * - top-C
     - kura_emt
     - 38607eb
     - placement
     - -1.6
     - -5.4
     - +15.8 (ideal clocks)
     - -
     - -
     - 34,282
     - -
     - Top placement
   * - bank-G
     - kura_bank
     - 066306a
     - GDS, sign-off run
     - +4.9
     - 0
     - +1.4 (FF)
     - 0
     - 0
     - 17,163
     - 2,450 (cells)
     - Bank back end and first sign-off run
   * - bank-H
     - kura_bank
     - f255c86
     - GDS, sign-off run
     - +3.4
     - 0
     - -4.5 (FF)
     - 0
     - 0
     - 17,185
     - 2,456 (cells)
     - Bank back end and first sign-off run
   * - bank-I
     - kura_bank
     - af8070e, on bank-H's routing
     - ECO hold repair, detailed route crashed
     - +3.0 (before ECO route)
     - 0
     - +4.7 (FF, before ECO route)
     - -
     - 562,804 (first pass, then crash)
     - 17,409
     - 2,472 (cells)
     - Bank back end and first sign-off run
   * - bank-J
     - kura_bank
     - eb1cf14, on bank-H's routing
     - ECO with full reroute, GDS, sign-off run
     - -0.4
     - -0.4
     - +4.7 (FF)
     - 0
     - 0
     - 17,472
     - 2,476 (cells)
     - Bank back end and first sign-off run
   * - top-D
     - kura_emt
     - 0559cf8, bank views of its clock-tree database
     - global route, stopped
     - -5.4 (clock tree)
     - -
     - +9.9 (FF, clock tree)
     - 11,476
     - -
     - 45,831
     - 6,242 (cells)
     - Top scan, clock tree and global route
   * - top-E
     - kura_emt
     - 53abd67
     - global route
     - -1.3 (clock tree)
     - -1.3
     - +10.0 (FF, clock tree)
     - 0
     - -
     - 45,253
     - 6,206 (cells)
     - Top scan, clock tree and global route
   * - bank-K
     - kura_bank
     - fdef9d5, on bank-J's ECO routing
     - threshold voltage swap, GDS, sign-off run
     - +1.8
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 17,472
     - 2,476 (cells)
     - Bank back end and first sign-off run
   * - bank-L
     - kura_bank
     - 2c60336
     - sign-off, SIGNOFF PASS
     - +1.75
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 17,339
     - 2,467 (cells)
     - Bank back end and first sign-off run
   * - top-F
     - kura_emt
     - cafbd38, synthesis of top-E
     - global route, stopped in hold repair
     - -18.5 (global route, first timing repair; -258.1 before)
     - -26.3
     - +10.0 (FF, clock tree)
     - 0
     - -
     - 45,819 (clock tree)
     - 6,257 (cells, clock tree)
     - Top scan, clock tree and global route
   * - top-G
     - kura_emt
     - 15be9ea, clock tree of top-F
     - global route; detailed route cut off
     - -51.2 (global route, end of stage)
     - -219.4
     - +9.6 (FF, global route)
     - 0
     - -
     - 49,365 (global route)
     - -
     - Top scan, clock tree and global route
   * - top-H
     - kura_emt
     - b76f75b, from synthesis on bank-L's views
     - global route; detailed route stopped, not converging (18,336 violations after its third iteration)
     - -51.0 (global route, end of stage)
     - -167.5
     - +9.8 (FF, global route)
     - 0
     - -
     - 50,531 (global route)
     - 6,775 (cells, global route)
     - Top scan, clock tree and global route
   * - top-I
     - kura_emt
     - dd60921 (scan, clock cells) and e5fbff7 (final stage), from top-H's placement
     - routed with 0 violations, final, GDS; whole sign-off run SIGNOFF FAIL (21 checks passed)
     - -72.8 (final, extracted)
     - -2090.4
     - -33.5 (FF, final)
     - 0
     - 0 (detailed route); sign-off drc passed
     - 45,898 (final)
     - 6,431 (cells, final)
     - Top scan, clock tree and global route
   * - top-J
     - kura_emt
     - 6af81b5, ECO stage on top-I's routed database
     - ECO rerouted with 0 violations; stage report only, not taken to final; ECO disabled afterwards
     - -167.3 (ECO stage, extracted)
     - -7002.3
     - -25.4 (FF, ECO stage)
     - 0
     - 0 (detailed route)
     - 47,259
     - 6,534 (cells)
     - Top scan, clock tree and global route
   * - top-K
     - kura_emt
     - eaf295a, from top-I's synthesis; floorplan, grid and placement again
     - routed with 0 violations, final, GDS; sign-off run of every check but drc: IR drop passes, slack, clocks and electrical open
     - -258.8 (final, extracted; -271.2 at global route)
     - -4894.3
     - -15.3 (FF, final)
     - 0
     - 0 (detailed route); drc not run
     - 46,171 (final)
     - 6,484 (cells, final)
     - Top scan, clock tree and global route
   * - top-L
     - kura_emt
     - a001152, from top-I's synthesis
     - global route; detailed route stopped at the session's end (714 violations after 10 iterations)
     - -101.6 (global route)
     - -1872.1
     - +12.8 (FF, global route)
     - 0
     - -
     - 49,163 (global route)
     - 6,689 (cells, global route)
     - Top scan, clock tree and global route
   * - top-M
     - kura_emt
     - 02db4b7 with the channel blockages of 5bcb716, from top-I's synthesis, 4 threads
     - global route
     - -84.6 (global route; +2.2 at placement)
     - -411.1
     - +18.3 (FF, global route)
     - 0
     - -
     - 48,224 (global route)
     - 6,427 (cells, global route)
     - Top scan, clock tree and global route
   * - top-N
     - kura_emt
     - 361ce8d, from top-I's synthesis
     - detailed route stopped after 4 iterations (12,021 violations)
     - +5.2 (global route)
     - 0.0
     - +16.5 (FF, global route)
     - 0
     - -
     - 48,207 (global route)
     - 6,424 (cells, global route)
     - Run top-N: main's flow from the floorplan
   * - top-O
     - kura_emt
     - 2d4403a with route_hold_margin 10, from top-N's clock balance database, global route at 4 threads
     - detailed route at 8 threads stopped after 6 iterations (716 violations)
     - +5.0 (global route)
     - 0.0
     - +10.0 (FF, global route)
     - 0
     - -
     - 44,717 (global route)
     - 6,166 (cells, global route)
     - Run top-O: hold to 10 ps at global route
   * - top-P
     - kura_emt
     - 6a8ef3a detailed route from top-O's global route database (8 threads), swap stage at 8af083f, sign-off run at
       55e4b4a
     - whole sign-off run, SIGNOFF OPEN (hold, transition, port skew on the pending list)
     - +2.5
     - 0.0
     - -16.9 (FF)
     - 0
     - 0 (330 of 1,650 windows)
     - 44,717
     - 6,166 (cells)
     - Run top-P: main's flow routed to GDS
   * - top-P change trial
     - kura_emt
     - bc9f12d, on top-P's swap stage database
     - incremental detailed route stopped after 2 iterations (758 violations)
     - +2.5 (before routing)
     - 0.0
     - +2.0 (FF, before routing)
     - -
     - 758 (router)
     - 44,883
     - -
     - Engineering change on the routed top
   * - bank top-path trial
     - kura_bank
     - 84e1b73 with the top's change settings (SPEF kept, routes in their own sessions), on the clean rebuild's bank
     - repair stage routed, 0 violations (not extracted)
     - +1.6 (change stage, extracted)
     - 0
     - +0.4 (FF, change stage, extracted)
     - -
     - 0 (router)
     - 17,497
     - -
     - Engineering change on the routed top
   * - top-Q
     - kura_emt
     - 97522e5 from top-P's scan database (clock tree, balance and global route stages, 8 threads)
     - detailed route stopped in its second iteration: 45,509 violations after the first, 7,246 of them rect-only
       violations of the clock rule's double width on M4 to M7
     - +5.0 (global route)
     - 0.0
     - +9.9 (FF, global route)
     - 0
     - 45,509 (router)
     - 46,316
     - 6,368.7 (cells)
     - Causes of top-P's misses
   * - top-R
     - kura_emt
     - e331090 from top-Q's clock tree database (balance and global route stages by hand, 8 threads; detailed
       route of cc173cd at 12 threads)
     - detailed route ended by the machine's replacement after its fourteenth iteration, at 59 violations; after
       the sixth all 815 lay in one 35 x 10 um box of the south strip at 92% cell density
     - +4.2 (global route)
     - 0.0
     - +10.0 (FF, global route)
     - 0
     - 59 (router, iteration 14)
     - 46,609
     - -
     - Run top-R
   * - bank-revB-1
     - kura_bank
     - uncommitted, before f11d931
     - Revision B swap stage
     - +2.3
     - 0
     - +1.6 (FF)
     - -
     - 0 (router)
     - 17,462
     - 2,478.5 (cells)
     - Bank Revision B
   * - bank-revB-2
     - kura_bank
     - uncommitted, before f11d931
     - Revision B swap stage
     - +2.1
     - 0
     - +0.9 (FF)
     - -
     - 0 (router)
     - 17,517
     - 2,482.8 (cells)
     - Bank Revision B
   * - bank-revB-3
     - kura_bank
     - f11d931
     - Revision B whole sign-off run, SIGNOFF PASS; 405 cells added and resized against 346
     - +2.3
     - 0
     - +0.64 (FF)
     - -
     - 0
     - 17,617
     - 2,490.4 (cells)
     - Bank Revision B
   * - bank-revB-4
     - kura_bank
     - affc272
     - Revision B whole sign-off run, SIGNOFF PASS; 259 cells added and resized
     - +2.2
     - 0
     - +1.41 (FF)
     - -
     - 0
     - 17,473
     - 2,479.4 (cells)
     - Bank Revision B
   * - bank-M
     - kura_bank
     - 950c7ce, make bank-handoff from an empty build folder (29 minutes)
     - final stage; its clock tree differs from bank-L's (stage ordered by database handle)
     - +1.7
     - 0
     - +5.1 (FF)
     - 0
     - 0 (router)
     - 17,465
     - 2,475.9 (cells)
     - Rebuilds by make, and the clock tree stage's order
   * - bank-revB-5
     - kura_bank
     - 950c7ce, make bank-revb-final on bank-M (27 minutes)
     - Revision B final stage; 107 cells added and 137 resized (limit 349), 6 moved
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Rebuilds by make, and the clock tree stage's order
   * - bank-N
     - kura_bank
     - 9bf08f7, make bank-handoff from an empty build folder (33 minutes)
     - final stage, clock tree stage ordered by name
     - +1.9
     - 0
     - +1.2 (FF)
     - 0
     - 0 (router)
     - 17,377
     - 2,468.5 (cells)
     - Rebuilds by make, and the clock tree stage's order
   * - bank-O
     - kura_bank
     - 2920a94, make signoff from an empty build folder (75 minutes to the final stage)
     - whole sign-off run, SIGNOFF PASS
     - +2.6
     - 0
     - +1.2 (FF)
     - 0
     - 0 (router)
     - 17,377
     - 2,468.5 (cells)
     - Clean rebuild
   * - bank-revB-6
     - kura_bank
     - 2920a94, make signoff (bank lane, 65 minutes to the final stage)
     - whole sign-off run, SIGNOFF PASS; 126 cells added, 145 resized, 3 moved
     - +1.5
     - 0
     - +0.9
     - 0
     - 0 (router)
     - 17,503
     - 2,479.6 (cells)
     - Clean rebuild
   * - bank-revB-7
     - kura_bank
     - 87009c2, make bank-revb-final on bank-O's final database (53 minutes)
     - final stage; databases, DEF and netlist byte-identical to bank-revB-6's, GDS and SPEF differing only in their
       dates; sign-off run not repeated
     - +1.5 (as bank-revB-6)
     - 0
     - +0.9 (as bank-revB-6)
     - 0
     - -
     - 17,503
     - 2,479.6 (cells)
     - Clean rebuild
   * - top-S
     - kura_emt
     - 2920a94, make signoff (top lane)
     - global route; the detailed route was stopped in its first iteration to end the session with no run in flight,
       then resumed by make top-final in the next session and stopped after its first iteration (26,374 violations,
       47 minutes at 12 threads), since at that pace it would take most of ten hours; started a third time from its
       global route in a scratch session and stopped in its third iteration: 26,374 and 8,225 violations after 39.8
       and 57.1 minutes, 70% of the second count in two 50 um tiles (the engine's corner, and x 300 to 350 um under
       the third bank)
     - +5.0 (global route)
     - 0.0
     - +6.8 (FF, global route)
     - 0
     - -
     - 46,361
     - 6,376.0 (cells)
     - Clean rebuild
   * - top-T
     - kura_emt
     - 2920a94 with one site of cell padding (branch pad, not merged), from top-S's synthesis; 3 threads, global route
       at 12
     - global route stage stopped in its second repair round; hold repair left -5.7 ps at FF (RSZ-0064) after the
       balance left two branches 26 and 32 ps late
     - +5.1 (first repair round)
     - -
     - -5.7 (FF, first repair round)
     - 0
     - -
     - -
     - -
     - Clean rebuild
   * - top-U
     - kura_emt
     - 87009c2 with cts_hold_repair 0 (branch hold-after-balance, not merged), from top-S's clock tree database; clock
       repair at 3 threads, balance and global route at 8
     - global route; hold repaired only there (1,181 endpoints, RSZ-0064 at -25.8 ps in the first round), 3,556 hold
       buffers, 1,106 of them in the engine's corner, densest 10 um bin 91.0% (top-S 94.0%); detailed route stopped
       at 40% of its first iteration (9,165 violations)
     - +5.0 (global route)
     - 0.0
     - +2.0 (FF, global route)
     - 0
     - -
     - 45,882
     - 6,338.4 (cells)
     - Clean rebuild
   * - top-V
     - kura_emt
     - top-U's change and the update ports east of the update queue (branch update-pins-east, not merged), from
       top-S's synthesis; 3 threads
     - global route; the update link's hold buffers left the engine's corner but the engine's own rose from 519 to 998
       there, densest bin 95.8%; not routed
     - +5.0 (global route)
     - 0.0
     - +8.6 (FF, global route)
     - 0
     - -
     - 46,464
     - 6,378.6 (cells)
     - Clean rebuild
   * - bank-split
     - kura_bank
     - 6772da7's flow in scratch scripts, on bank-O's global route database; 6 and 3 threads
     - detailed route in two parts (flow/route.tcl's route_part_iterations, 0d4ab8d): the second part kept the first
       part's wires (555 violations to 520) and converged to 0, but took 301 CPU minutes in all against the one-stage
       route's 181; no level sets it
     - -
     - -
     - -
     - -
     - 0 (second part)
     - -
     - -
     - Clean rebuild
   * - top-W
     - kura_emt
     - 6772da7 with clock_shared_gates (branch clock-share, not merged), from top-S's scan database; 3 and 4 threads
     - global route; a group's free registers' branch on the stages of its gates' branch: hold buffers 3,292 (top-S
       4,025; between free and gated registers 184 against 838), densest bin 90.0% (94.0%), balance left branches
       -25.5 to +24.7 ps off the banks' target (top-S -14.9 to +15.6); not routed
     - +5.2 (global route)
     - 0.0
     - +6.8 (FF, global route)
     - 0
     - -
     - 45,566
     - 6,310.9 (cells)
     - Clean rebuild
   * - top-W2
     - kura_emt
     - top-W's change and clock_shared_memories (branch clock-share-rf, not merged), from top-S's scan database; 2 and
       6 threads
     - global route; two register files' branches on the stages of south_1_gates as well: hold buffers 3,293 (top-W
       3,292), 1,014 in the engine's corner, a clock pin at 130.6 ps after the clock tree stage, setup -9.8 ps at the
       end of global route; not routed
     - -9.8 (global route)
     - -9.8
     - +6.9 (FF, global route)
     - 0
     - -
     - 45,452
     - 6,300.1 (cells)
     - Clean rebuild
   * - bank-P
     - kura_bank
     - stages by make bank-final from an empty build folder on a replaced machine (08c39f8; the bank's RTL and flow as
       at 2920a94, 36 minutes to the hand-off views), sign-off run at 611bb57
     - whole sign-off run, SIGNOFF PASS; every figure as bank-O's
     - +2.6
     - 0
     - +1.2 (FF)
     - 0
     - 0 (router)
     - 17,377
     - 2,468.5 (cells)
     - Register port reset of one edge
   * - bank-revB-8
     - kura_bank
     - 611bb57, make bank-revb-final on bank-P's final database (26 minutes)
     - whole sign-off run, SIGNOFF PASS; 126 cells added, 145 resized, 3 moved, as bank-revB-6
     - +1.5
     - 0
     - +0.9
     - 0
     - 0 (router)
     - 17,503
     - 2,479.6 (cells)
     - Register port reset of one edge
   * - top-X
     - kura_emt
     - RTL at 2790278 (the register port change), flow as at 2920a94; make top-final from an empty build folder on
       bank-P's views, then the detailed route's first part by hand
     - detailed route, first part (iterations 0 to 4, 12 threads, 1 hour 41 minutes): 28,108, 9,280, 8,847, 2,726
       and 1,891 violations, the last 98% in the engine's corner tile; second part (cc59dd1, after DRT-1231 on one
       pin): 2,715 after its three incremental iterations, 1,006 after iteration 16 and again after 17, stopped in
       iteration 18 after 4 hours 6 minutes (921 in x 115-135, y 25-35 um); sign-off run and own checks not run
     - +5.0 (global route)
     - 0.0
     - +9.8 (FF, global route)
     - 0
     - 1,006 (router)
     - 46,913
     - 6,422.2 (cells)
     - Register port reset of one edge
   * - top-Y
     - kura_emt
     - cc59dd1 with one site of padding on the SLVT buffers in every legalization from the clock tree repair on (not
       merged), from top-X's clock tree database
     - clock tree repair; engine band box x 118-127, y 27-35 um: 490 cells, 90.0%, 35.1 pins per um2 (top-X 494, 90.4%,
       35.2); stopped in the clock balance
     - -2.9 (clock tree)
     - -2.9
     - +1.2 (FF, clock tree)
     - -
     - -
     - 42,821
     - 5,960.1 (cells)
     - Register port reset of one edge
   * - top-Y2
     - kura_emt
     - cc59dd1 with place_density 0.50 (not merged), from top-X's synthesis
     - clock tree repair; the engine spread west to x = 90 um, the band x 125-145, y 30-35 um still 94 to 99% cell area;
       setup -87.1 ps after placement (top-X +3.5)
     - -47.5 (clock tree)
     - -67.8
     - +2.7 (FF, clock tree)
     - -
     - -
     - 42,918
     - 5,965.0 (cells)
     - Register port reset of one edge
   * - top-Y3
     - kura_emt
     - cc59dd1 with global placement to an overflow of 0.03 (not merged), from top-X's synthesis
     - placement: setup -95.2 ps, TNS -15,473 ps; the clock tree repair started from -260.1 ps and was stopped
     - -95.2 (placement)
     - -15,473
     - -
     - -
     - -
     - -
     - -
     - Register port reset of one edge
   * - top-Y4
     - kura_emt
     - cc59dd1 with the south strip's first column boundary at the update queue's west edge (x = 154.2 um instead of
       138.2; not merged), scan and clock tree stages again from top-X's placement
     - clock tree repair; hold buffers 3,683 (top-X 3,805), 429 in the engine band (473), band box x 118-127, y 27-35 um
       still 35.1 pins per um2
     - -3.7 (clock tree)
     - -4.3
     - +1.5 (FF, clock tree)
     - -
     - -
     - 42,671
     - 5,948.2 (cells)
     - Register port reset of one edge
   * - top-Y5
     - kura_emt
     - cc59dd1 with a blockage of 40% maximum density over the engine band (x 102-152, y 27-39 um) before the fenced
       global placement (not merged), from top-X's synthesis
     - floorplan: the fenced global placement stopped with GPL-0304 (diverged at the initial iteration), with the
       density given as 40 and as 0.4
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Register port reset of one edge
   * - top-Z
     - kura_emt
     - RTL at d5f60fc, flow 068d286 (floorplan to placement by make at d5f60fc's flow, which they share; scan and
       clock tree stages by hand with make's commands, then make); bank-P's views
     - whole sign-off run ``SIGNOFF FAIL``, 26 checks passed: setup -0.5 ps at SS on one endpoint, one clock pin at
       61.1 ps at TT, three pins over 120 ps; detailed route 42 violations after its first part and 0 after its second
     - -0.5 (sign-off)
     - -0.5
     - +7.9 (FF, sign-off)
     - 0
     - 0 (router); DRC clean
     - 45,136
     - 6,278.4 (cells)
     - Register port reset of one edge
   * - top-Z2
     - kura_emt
     - 068d286 with ``-routability_driven`` in the global placement after the fences (not merged), from top-Z's
       power grid, 6 threads
     - clock tree repair; engine band box 387 cells, 78.7%, 28.5 pins per um2 (top-Z 434, 83.3%, 31.6), 132 hold
       buffers in the band (78)
     - -1.9 (clock tree)
     - -3.5
     - +4.2 (FF, clock tree)
     - -
     - -
     - 41,786
     - 5,882.4 (cells)
     - Register port reset of one edge
   * - top-Z3
     - kura_emt
     - top-Z2 with ``-routability_driven`` in the fenced placement too (not merged), from top-Z's synthesis, 6 threads
     - clock tree repair; engine band box 26.0 pins per um2, 14 hold buffers in the band, but ``u_east.probe_answer``
       spread over the east strip's height and its paths to ``u_engine.answer`` missed setup
     - -13.0 (clock tree)
     - -82.4
     - +4.7 (FF, clock tree)
     - -
     - -
     - 41,321
     - 5,830.0 (cells)
     - Register port reset of one edge
   * - top-Z4
     - kura_emt
     - top-Z2 at 8 threads (not merged), from top-Z's power grid
     - clock tree repair with top-Z2's figures; the clock balance stopped with GRT-0116 (global routing finished with
       congestion)
     - -1.9 (clock tree)
     - -3.5
     - +4.2 (FF, clock tree)
     - -
     - -
     - 41,786
     - 5,882.4 (cells)
     - Register port reset of one edge
   * - top-revB-1
     - kura_emt_revb
     - 06805d4 (Revision B stages as at 84e1b73) on top-Z's final database, with bank-revB-8's views
     - final stage: setup -72.3 ps at SS on a net that the change buffered five times (``u_south._1387_/C2``); hold
       +2.3 ps at FF with 10 ps of uncertainty; 8 nets over 80 ps; 184 cells added, 117 resized, 1 moved (902 allowed);
       routes of 50 and 57 minutes (8 threads), both to 0 violations; no sign-off run
     - -72.3 (stage report)
     - -112.3
     - +2.3 (FF, stage report)
     - -
     - 0 (router)
     - 45,320
     - 6,293.0 (cells)
     - Register port reset of one edge
   * - top-AA
     - kura_emt
     - top-Z's routed database, with the change stage (``6_5_eco``) and the second swap stage (``6_6_swap``) of af0a6df
     - whole sign-off run ``SIGNOFF PASS``, 29 checks, with ``--record``; change stage route 211, 12, 9, 0 violations
       (46 minutes); own checks: port skew 49.4 ps at SS and flat timing -23.8 ps setup, -1.2 ps hold, open
     - +4.3 (stage report)
     - 0
     - +8.0 (FF, stage report)
     - -
     - 0 (router)
     - 45,138
     - 6,278.6 (cells)
     - Register port reset of one edge
   * - bank-P2
     - kura_bank
     - 4421353, make bank-final from an empty build folder on a replaced machine (34 minutes, 8 threads)
     - final stage, 17,377 cells as bank-P; own clock path check fails: ``macro_clock_buffer_3/A`` 70.90 ps and
       ``clkbuf_leaf_109_clk_regs/A`` 67.68 ps at SS, over 60 ps at every corner in both modes; the sign-off command's
       electrical check passes on it
     - -
     - -
     - -
     - -
     - -
     - 17,377
     - 2,468.5 (cells)
     - Clock path transition in the bank
   * - bank-Q
     - kura_bank
     - c26febf (clock links cut by repeaters), make bank-final from the clock tree stage on, on bank-P2's scan
       database (8 threads)
     - whole sign-off run ``SIGNOFF PASS``, 28 checks, with ``--record``; own clock path check passes (worst 51.93 ps
       at SS); port skew script 26.7 ps at SS
     - +1.2
     - 0
     - +7.0 (FF)
     - 0
     - 0 (router)
     - 17,485
     - 2,481.2 (cells)
     - Clock path transition in the bank
   * - bank-revB-9
     - kura_bank
     - c26febf, make bank-revb-final on bank-Q's final database (29 minutes)
     - whole sign-off run ``SIGNOFF PASS``, 29 checks, with ``--record``; 104 cells added, 126 resized, 4 moved; own
       clock path check passes (worst 52.53 ps at SS, other pins 79.88 ps)
     - +1.3
     - 0
     - +2.7 (FF)
     - 0
     - 0 (router)
     - 17,589
     - 2,490.5 (cells)
     - Clock path transition in the bank
   * - top-AB
     - kura_emt
     - bb9dcaa, make from synthesis to the clock tree repair stage on a replaced machine, with the bank rebuilt from an
       empty build folder (17,485 cells, as bank-Q)
     - clock tree repair stage; own clock path check on placement wires: 64 clock path pins over 50 ps at SS, worst
       ``clkbuf_0_cfg_clk/A`` 93.55 ps and ``clock_south_0_0/A`` 64.28 ps; its clock balance stage, run apart, 121 pins
       over 50 ps on global-route wires
     - -8.6 (clock tree)
     - -14.1
     - +3.8 (FF, clock tree)
     - -
     - -
     - 41,888
     - 5,888.9 (cells)
     - Clock path transition in the top
   * - top-AC
     - kura_emt
     - 7f9420b (clock driver repair with repeaters and a second sizing on global routes), top-AB's stages to the clock
       tree stage, then make at 8 threads (detailed route 12)
     - detailed route, 0 violations (second part), and its extraction; own clock path check on them: 4 pins over 60
       ps at SS (worst ``u_maintenance.u_engine._8507_/CLK`` 60.89 ps) and 4 at FF (61.46 ps), none at TT; clock path
       pins over 50 ps: none on the clock tree repair stage's placement wires, 34 on the clock balance stage's
       global-route wires, 21 routed at SS
     - -16.2 (global route, one endpoint)
     - -16.2
     - +9.8 (FF, global route)
     - 0
     - 0 (router)
     - 45,327
     - 6,287.3 (cells)
     - Clock path transition in the top
   * - top-AD
     - kura_emt
     - 8456fe2 (the change stage twins clock drivers), top-AC's routed database and extraction, then make top-final
       at 8 threads (the change stage's route 12)
     - final stage; whole sign-off run ``SIGNOFF PASS``, 29 checks, with ``--record``; own clock path check passes in
       both modes at SS, TT and FF (worst clock path pin 56.36, 47.79, 47.49 ps); change stage: two twins for 9 clock
       path pins over 58 ps, its route 576 to 0 violations in 41 minutes; own port skew 43.1 ps at SS (open), flat
       timing -15.3 ps setup SS and -5.7 ps hold FF (open); target check, scan shift of 25 chains pass
     - +5.4 (sign-off)
     - 0
     - +2.0 (FF, sign-off)
     - 0
     - 0 (router; sign-off DRC passes)
     - 45,337
     - 6,288.6 (cells)
     - Clock path transition in the top
