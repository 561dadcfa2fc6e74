Top scan, clock tree and global route
=====================================

The top was taken twice from synthesis through scan and the clock tree. Run top-D used the RTL of commit 0559cf8
with the bank's early views, and views written from the bank's clock-tree database for its clock tree, and served to
bring up the clock tree and route scripts. Run top-E used the RTL of
53abd67 (register handshake, engine cleaning writes and the age operation), the bank's early views through
placement, and its final views, written from the routed bank at 08:20, from the clock tree on. Both runs used 8
threads up to the clock tree and read the RTL from a copy taken at their commit.

Scan
----

With nine top chains in the RTL (4df5aff), the scan stage counts the top's own chains from the scan ports and gives
the last one to ``cfg_clk``. The stitched top of run top-E:

.. code-block:: text

   chain domain    length   wire_um longest_um
   0     core_clk     754    2657.3      102.7
   ...
   7     core_clk     755    1615.7       70.4
   8     cfg_clk       58     146.2       23.8

The eight core chains hold 754 to 756 flops, under the limit of 800 (design review R15). The shift simulation passed
on all 25 chains over 1,683 cycles, on the netlists of both runs with the bank's stitched netlist in every bank (194 s
to build). It takes the chain count from the width of the netlist's scan ports, and it rejected a top chain report
with chain 3 left out ("the chain reports give 23 of 25 chains"). The floorplan and scan check passes every chain
length but fails its chain count ("9 chains for 25 scan inputs"), because it counts the 16 scan inputs that go into
the banks as unstitched chains.

The sign-off command's early run passes lock, sdc, constrained and exceptions with the top's constraints on the
synthesized netlist of run top-E, and the tap rule as well on its stitched placement. The register port's ready
synchronizer needed a crossing bound of its own (commit 1d45d5d), like the acknowledge.

Clock tree
----------

The clock tree follows design review R10. A trunk of three ``BUFx12f`` runs from the ``clk`` pin up the middle channel
to a ``BUFx16f`` hub at the die centre. From the hub, every register group (four columns of the north trunk, four of
the south strip, and the two halves of each side strip), the clock gates of each group, each register file and each
bank clock pin get a branch of their own. Group branches have eight stages and about 464 um of wire each, folding back
on their own path where the group is nearer. The stock tree builder then builds a tree below each group tap, and every
branch is brought to the latest register or bank branch by a chain of buffers in front of its tap. The register files
are aimed 50 ps early and come 27 to 40 ps early at SS.

Four faults of the first version were found on a trial on the floorplan-stage placement and on run top-D:

- ``repair_clock_nets`` cut every branch stage in two with a ``BUFx3``, which doubled the branch delay. It is no longer
  run on the top.
- The hub drove 22 branch inputs spread 90 um up and down the channel, and its net took 200 ps. Every branch now starts
  with a buffer at the hub.
- Gated registers sit a clock gate and a second tree below their tap, and those of the engine arrived up to 275 ps
  after the register mean. The gates of each group now have their own branch, two stages shorter.
- Two bank reset flops shared a leaf with registers 155 um away, and their clock slew reached 162 ps. The north trunk
  is now split into four columns.

.. image:: kura_emt_cts.png
   :width: 600

The clock-tree database of run top-E (drawn by ``flow/kura_emt/clock_image.tcl``): the hub at the die centre with the
trunk below it in the middle channel, the branch and delay buffers in green along the north trunk, the strips and the
row under the banks, and the trees that the tree builder added below the taps in yellow.

Placement repair resizes the fixed registers in place, and a held delay buffer beside ``bank_rst_n[3]`` then overlapped
it and stopped the repair stage of run top-E (DPL-0033). The clock buffers are now left movable.

The banks' own trees are about half of the top's insertion delay. The bank's final views give 261 to 378 ps of clock
tree path at SS and 163 to 240 ps at FF, and the top takes the middle of that range (320 and 201 ps). Views written
from the bank's clock-tree database gave 388 and 264 ps, so only the final views will do. The middle of the range is
still 18 ps (SS) and 12 ps (FF) short of the bank's port registers, which the port skew check puts at 337.6 and 213.1 ps
on the routed bank, because the range starts at the SRAM clock pins, which are clocked early. The chains gain less from FF than the banks' trees, so the top's branches are set 8 to 27 ps late at SS
and 14 to 36 ps early at FF against the banks. Run top-E after the clock tree:

.. code-block:: text

   round 3: target 665.0 ps slow, 400.6 ps fast, hub 138.3 and 74.5 ps
     branch             stages  delay  sinks   slow_ps   fast_ps
     east_north              8      8    748     +14.1     -22.0
     south_0_gates           6     10   1086     +26.6     -36.4
     bank_19                 5      0      1      -1.6      -1.3

.. code-block:: text

   corner     wns_ps     tns_ps  hold_ps  hold_under_10   hold_under_5
   slow         -1.3       -1.3     11.2              0              0
   fast        161.6        0.0     10.0              0              0
   clock pin slew at most 49.7 ps
   cells 45253, area 6205.8 um2, clock buffers 714, hold buffers 6351 (7.5% of cell area)

The project's port skew check on this database misses at both corners (``scripts/port_skew.tcl``, placement
wires):

.. code-block:: text

   group    registers   earliest     latest      worst
   lookup         113      738.9      752.9      +20.0
   result          26      726.5      754.9      +22.0
   update         162      717.8      768.8      +35.9
   bank          1700      696.1      775.9      +43.0
   FAIL: mean 732.9 ps, worst 43.0 ps from the mean, limit 41.7 ps (5% of 833 ps)

At FF the worst is 46.3 ps (update). The bank group includes each bank's own range of port registers, and the bank
pins differ by 31 ps, since ``u_bank1`` and ``u_bank2`` have the shorter branches. The check estimates clock wires
with the platform's average RC and not the M5 figure that the flow uses, and its mean arrivals are 68 ps (SS) and
99 ps (FF) later than the flow's targets.

Global route
------------

The first global route of run top-D ended with 11,476 overflow, 9,474 of it on M2, and was stopped after 27 of 100
extra iterations. The overflow lay inside the banks. Long-wire repair had placed buffers along straight lines between
the trunk middle and the east strip, legalization had dropped them into the bank channels, and 49 nets from one
channel to the next had to cross a bank east-west, where only M7 north-south is free. The route stage now moves such
buffers into the north trunk or the south strip before routing and after each repair (70 on run top-E). A trial route of
run top-E's clock-tree database then ended with 1,956 overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1050684        291188           27.71%             3 /  0 / 300
   M4             1521793        359321           23.61%             7 /  0 / 974
   M6             1083801        168401           15.54%             5 /  0 / 649
   Total          8126650       1422600           17.51%            17 /  5 / 1956

Nine tenths of what remains lies in the south strip at x 150 to 200 um and 350 to 400 um, around the pins of the
update queue halves, which face each other across 13.24 um, and of the aging memory. The full stage with the stock
adjustments (0.5 on M2, 0.2 above) still had overflow after 38 of 100 extra iterations and was stopped. With 0.3 on M2,
0.2 on M3, 0.1 on M5 and 0.05 on M4, M6 and M7 (commit cdba6b5) the global route of run top-E ended with none after 15:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1471341        324122           22.03%             0 /  0 /  0
   M4             1855772        325877           17.56%             0 /  0 /  0
   M7             1207458          7247            0.60%             0 /  0 /  0
   Total          9406211       1305341           13.88%             0 /  0 /  0

The banks are crossed on M7 alone, because their abstracts block M1 to M6. The smaller adjustments leave the detailed
router less room around the register file pins, where the demand was highest.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-D
     - top-E
   * - RTL
     - 0559cf8
     - 53abd67
   * - Bank views at the clock tree
     - bank clock-tree database
     - final
   * - Placed worst setup, SS
     - -110.3 ps
     - -81.7 ps
   * - Worst setup after the clock tree, SS
     - -5.4 ps
     - -1.3 ps
   * - Worst hold after the clock tree, SS / FF
     - +10.9 / +9.9 ps
     - +11.2 / +10.0 ps
   * - Clock pin slew
     - 161.9 ps
     - 49.7 ps
   * - Hold buffers
     - 8.2% of cell area
     - 7.5% of cell area
   * - Global route overflow
     - 11,476, stopped
     - 0 (1,956 with the stock adjustments)

The placed worst path of top-D was the register port's new ready flag, which entered ``cfg_clk`` unbounded; commit
1d45d5d gives it the crossing bound. The placed worst path of top-E (``u_front.read_op[7]`` into ``u_bank3``) is timed
against the early view, whose clock tree path is wrong before the bank has a tree; after the clock tree no path into a
bank is among the ten worst.

Global route of run top-E
-------------------------

Run top-E's global route stage was stopped in its first timing repair. Its ``repair_design`` on the routed wires
took 25 minutes (1,404 slew violations, 1,149 long wires, 2,901 buffers), and the timing repair then started from
-315.6 ps at SS on 680 endpoints, against -1.3 ps on placement wires after the clock tree. The worst endpoint is
``u_east.bank_free[3]``, loaded from ``u_bank0/match_free[3]`` on the bank's north edge. The floorplan stage fixed the
``bank_free`` registers at y = 37.8 um in the south strip, at the x that it computes for the bank results in the north
trunk, so the path runs about 240 um around the banks, which placement wires do not see (+16.7 ps there).

Not checked on run top-E: the clock tree on routed wires, hold after routing, and the clock slew and port skew at
sign-off. The top's insertion delay of 665 ps at SS, set by the banks' own 320 to 340 ps, costs about 5% of each
divergent clock path in derate, and gave 6,351 hold buffers after the clock tree.

Bank results in the trunk (run top-F)
-------------------------------------

Every bank result register of run top-E stood in the top row of the south strip, not only ``bank_free``. A trace from
each bank output pin through up to four gates on run top-E's floorplan database found all 26 registers of every bank
(``u_east.bank_hit``, ``bank_slot``, ``bank_result``, ``bank_free`` and ``bank_bad``) fixed at y = 37.5 to 38.6 um,
below the bank row. The register tracing was not at fault, since it had caught all 104. The fence stage takes them
out of the east strip's group and moves them into the trunk after the first placement, but they joined no group of
their own, and the south strip's group then took them with every other ungrouped cell. Legalization put them back
inside that fence, at the nearest row to their place in the trunk. The fence stage now leaves them out of the south
strip's group (commit cafbd38), and the bank event and write registers stay in the south strip as intended.

Before the fences are removed, the stage now checks every group's registers against the group's fence, every bank's
results against the trunk east of its match pins, and every register within two gates of a match pin against the bank
result list, and it stops on any miss. On the grouping of run top-E it stops with all 104 outside:

.. code-block:: text

   south_strip       1710 registers     0 outside
   u_bank0_results     26 registers    26 outside
     u_east.bank_slot\[0\]$_DFF_P_ at 314.66 38.61
   ...
   match_loads          0 registers not among the bank results
   Error: floorplan.tcl, 119 104 registers outside their area

On run top-F every group passes:

.. code-block:: text

   west_strip         271 registers     0 outside
   west_trunk_end     182 registers     0 outside
   east_strip        2161 registers     0 outside
   trunk_middle       177 registers     0 outside
   engine            1642 registers     0 outside
   south_strip       1606 registers     0 outside
   u_bank0_results     26 registers     0 outside
   match_loads          0 registers not among the bank results

The bank results now stand at y = 274.3 to 276.8 um, one halo above the bank row, at x = 313 to 322 um (``u_bank0``),
376 to 385, 439 to 448 and 501 to 510 um (``u_bank3``).

.. image:: kura_emt_place_results.png
   :width: 600

The placed top of run top-F (drawn by ``flow/kura_emt/results_image.tcl``): the bank result registers in green in the
trunk over ``u_bank2`` and ``u_bank3``, and the key registers of the delay line in yellow at the trunk middle and in
the east strip.

Run top-F was built by make in ``build/kura_emt`` from the floorplan stage on, with the fence fix, 8 threads, the bank
views written at 10:46 and the synthesized netlist of run top-E (the RTL and the synthesis script are unchanged since
53abd67). Floorplan to the end of the clock tree repair took 53 minutes, and global routing ended with no overflow
after 12 extra iterations.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1471436        319956           21.74%             0 /  0 /  0
   M4             1855772        322586           17.38%             0 /  0 /  0
   Total          9406306       1298338           13.80%             0 /  0 /  0

``repair_design`` on the routed wires found 1,105 slew violations and 907 long wires and inserted 2,322 buffers
(run top-E: 1,404, 1,149 and 2,901). The timing repair then started from -258.1 ps at SS on 589 endpoints (run
top-E: -315.6 ps on 680) and ended its first round at -18.5 ps on 3 endpoints, mostly by sizing and threshold voltage
swaps:

.. code-block:: text

   Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -258.054 |   -82217.6 |   -23682.9 |    589
    final |     549 |    1160 |       34 |      2 |    22 |    -0.0% |  -18.503 |   -67635.4 |      -26.3 |      3
   [INFO RSZ-0046] Found 827 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -27.048 | -3003.423 | u_south.bank_events[76]$_DFF_P_/D

The worst endpoint left is ``u_maintenance.u_engine.answer[122]``. The engine's ``answer`` bits are loaded from
``u_east.probe_answer`` in the east strip, about 430 um away. A separate timing run on the same global route before
``repair_design`` read -157.9 ps on 401 endpoints (TNS -10,430 ps), led by ``u_maintenance.u_engine.answer[118]`` and ``u_east.bucket[0][119]``, whose
paths have +10.2 and +106.0 ps on placement wires. Both run through logic and buffers that the unfenced placement
left in the bank channels, on the straight line between their registers, from where the net to the next channel
crosses a bank east-west. The path into ``u_east.bucket[0][119]`` runs from the trunk middle down the middle channel
to ``u_east._2437_`` at (275.1, 176.8) um and then east through the next two channels at y = 175 and 161 um. A trial
on the clock-tree database that moved every movable cell outside the clock tree from the bank row into the trunk or
the south strip (1,511 cells) and routed again read -153.7 ps on 357 endpoints (TNS -9,295 ps) before repair, so the
cells in the channels are a small part of the gap between placement and routed wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-E
     - top-F
   * - Bank result registers
     - south strip, y = 37.8 um
     - north trunk, y = 274.3 to 276.8 um
   * - Placed worst setup, SS
     - -81.7 ps
     - -25.1 ps
   * - Worst setup after the clock tree, SS
     - -1.3 ps
     - -2.4 ps
   * - Worst hold after the clock tree, SS / FF
     - +11.2 / +10.0 ps
     - +10.1 / +10.0 ps
   * - Clock pin slew after the clock tree, SS
     - 49.7 ps
     - 82.2 ps
   * - Hold buffers
     - 7.5% of cell area
     - 7.8% of cell area
   * - Global route overflow
     - 0 after 15 extra iterations
     - 0 after 12
   * - Worst setup at global route, SS, before timing repair
     - -315.6 ps on 680 endpoints
     - -258.1 ps on 589 endpoints
   * - Worst setup at global route, SS, after the first timing repair
     - -
     - -18.5 ps on 3 endpoints

The placed worst path of run top-F is ``u_east.bank_hit[0]`` into ``u_east.aging_update[8]``, about 200 um from the
trunk to the east strip and five gates of the merge, which the clock tree stage repairs.

Run top-G: clock leaves and the global route stage to its end
--------------------------------------------------------------

Run top-G started from run top-F's clock-tree database with commit 15be9ea, whose route preparation moves every clock
buffer that stands more than 15 um from the centroid of its loads to that centroid before global routing. On top-F's
clock-tree database it moved 12 buffers (the worst by 54.9 um), and the worst register clock pin slew at SS on
placement wires fell from 81.9 ps, with 21 pins over the 60 ps limit, to 52.0 ps with none over.

The global route stage then ran to its end in 84 minutes at 8 threads, with no overflow. The first timing repair
took the worst setup at SS from -252.8 ps to -15.6 ps, hold repair took the worst hold from -38.3 ps on 726 endpoints
to +10 ps, and the second round went from -91.9 ps to -22.0 ps. The stage's own summary on global-route wires:

.. code-block:: text

   worst setup at SS      -51.2 ps, TNS -219.4 ps
   worst hold at FF        +9.6 ps (5 endpoints under 10 ps)
   nets over 80 ps         230
   clock pin slew at SS    60.6 ps
   slew violations         71
   cells 49,365, clock buffers 714, hold buffers 8.6% of cell area

The worst path, ``u_front.read_key[35]`` into ``u_bank3/read_key[35]`` at -43.6 ps, crosses the die through about 17
buffers, and the bank view's setup time at its pin is 183 ps. Of the 71 slew violations, the worst were a tie net
(one ``TIELOx1`` in ``u_engine`` driving 7 pins up to 140 um apart, 399 ps), the outputs of ``ICGx1`` clock gates
into their first branch buffer (60 to 125 ps), one ``BUFx12f`` driving 18 leaf buffers (139.8 ps), a few trunk
segments (60 to 84 ps) and one long-wire buffer input (286 ps). Commit e255a90 gives each tie load a tie cell of its
own and moves clock gates and clock buffers up a size where their loads see more than 90 ps at SS, at the start of the
global route stage's repair.

Detailed routing of run top-G started at 15:12 (10,253 violations at 40% of its first iteration after 12 minutes)
and ended when its machine was replaced, with the build folder. It left no routed database.

Run top-H: the whole top from an empty build folder
----------------------------------------------------

With the build folder gone, the top was built again by make from synthesis on the replaced machine, at 8 threads,
on the views of run bank-L (synthesis read the bank's early views, which give the same ports; the floorplan and every
later stage read the final ones). Synthesis gave 24,694 cells, the floorplan a core of 544.3 x 287.3 um at 71.5%
utilization, and scan the same nine top chains as before (754 to 756 flops on core_clk, 58 on cfg_clk). The stitched
netlist shifts all 25 chains over 1,683 cycles, and the floorplan and scan check passes on both levels. Floorplan to
the end of the clock tree stage took 33 minutes.

The clock tree stage now ends with the tie and clock-driver repair (commits e255a90 and b76f75b): 152 tie cells,
one for each tie load, and 20 clock gates or buffers moved up a size. Made at first inside the global route stage,
the edits stopped its design repair twice with EST-0104 (inconsistent parasitics), about five minutes in, before and
after global routing, which cost about 45 minutes. At the end of the clock tree stage:

.. code-block:: text

   corner     wns_ps     tns_ps  hold_ps  hold_under_10   hold_under_5
   slow          0.0        0.0      8.9              5              0
   fast        162.8        0.0      1.6            100             23
   clock pin slew at most 83.8 ps
   slew violations 105
   cells 46933, area 6353.3 um2, clock buffers 734, hold buffers 7580 (8.7% of cell area)

The tie repair leaves buffers behind: in the global route stage the resizer warns of 11 ``place*`` buffers (``BUFx2``,
inserted by the placement stage's repair) whose outputs drive nothing, most likely those that buffered the shared tie
nets before each load got its own tie cell. They were not removed in this run. The resized clock drivers moved the
gated branches' arrivals, which left 100 hold endpoints under 10 ps at FF for the global route stage to repair. The
global route stage (about 78 minutes) moved 14 clock leaf buffers to the centroids of their loads and 88 buffers off
the bank row, routed with no overflow, and repaired on global-route wires:

.. code-block:: text

   repair_design      961 long wires, 2,458 buffers in 1,481 nets, 225 resized
   first setup round  -243.7 ps on 443 endpoints to -12.1 ps on 2
   hold               708 endpoints to +10.0 ps, 243 hold buffers
   end of stage:
   corner     wns_ps     tns_ps  hold_ps  hold_under_10   hold_under_5
   slow        -51.0     -167.5     13.3              0              0
   fast        164.1        0.0      9.8              2              0
   nets over 80 ps: 153
   clock pin slew at most 87.2 ps
   slew violations 48, capacitance 0, fanout 0
   cells 50531, area 6774.6 um2, clock buffers 734, hold buffers 8803 (9.5% of cell area)

Against run top-G at the same point, the slew violations fell from 71 to 48 and the nets over 80 ps from 230 to 153;
setup is the same (-51.0 against -51.2 ps), and the clock pin slew rose from 60.6 to 87.2 ps. The worst setup paths are ``u_south.write_slot[1]`` into ``u_bank3`` (-51.0 ps) and
the engine's ``answer`` bits from ``u_east.probe_answer`` (-43.9 ps and less). A separate global route of the stage's
database (not the stage's own routes) shows slew violations on the inputs of long-wire buffers (``wire*``,
``place*``, up to 205 ps) and on gate inputs of ``u_east`` and ``u_south`` (up to 219 ps). Detailed routing
started from this database with setup 51 ps short, because the detailed router took 20 to 45 ps back on earlier runs
and the time box left no room for another global route round.

Detailed routing of run top-H does not converge
-----------------------------------------------

The detailed router (``make top-final``, 64 iterations allowed, 8 threads) started at 19:27 and took about 30 minutes
an iteration. Its violation count went from 32,984 after the first iteration to 17,736 after the second, and was
18,336 after the third, when the run was stopped as not converging. Every layer from M2 to M7 has shorts, spacing and
end-of-line misses; the table after the second iteration:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    599      0    485      0     66      0     43      0
   EOL                  0    532      0    502      0    533      0    154      0     56      0     10
   Metal Spacing       23    360      0   1333      0    556      0    179      0     69      0     11
   Recheck              3    121      0     78      0      8      0      0      0      0      0      0
   Short                0   1319     83    979     37   1147     36    293     10    168      8     18
   eolKeepOut           0   2199      0   1621      0   2993      0    816      0    258      0     30

With no routed database, the top has no final database, GDS or whole sign-off run from this run. Global routing reports 14% use of the routing resources over the die,
but that average includes the banks, over which only M7 is free. The placement density of the global route database
(``flow/kura_emt/density_image.tcl``, 5 um bins) shows where the cells are packed:

.. image:: kura_emt_grt_density.png
   :width: 700

Counted in 10 um bins, seven bins hold more than 85% cell area, six of them in the south strip at x = 100 to 150 um
and y = 0 to 30 um, with 92 to 96%. That area holds 5,015 cells of ``u_maintenance.u_engine`` and 4,282 hold buffers.
About four in five hold buffers of the top end at a scan input (``SI``): following each buffer chain to its first
cell that is not a hold buffer, 3,480 of 4,268 reach an ``SI`` pin, 1,610 of them those of the engine's
``copy_key`` registers. On the clock tree stage's first database (before any repair, placement wires, FF), 1,428
``SI`` pins and 1,221 other endpoints have less than 10 ps of hold slack. The worst ``copy_key`` case:

.. code-block:: text

   launch  clkbuf_0_clock_south_0_gates_tap  277.9   ICG u_engine._8498_  317.3   copy_result[4][14] CLK  345.1
   capture clkbuf_0_clock_south_1_gates_tap  338.7   ICG u_engine._8493_  387.5   copy_key[7][99]   CLK  435.4
   hold slack -58.8 ps at FF

The chain runs from a register behind one clock gate to a register behind another gate on the other gate tap, and
the two gate taps of the south strip already differ by 61 ps at FF before their gates. The scan stage stitches by
location, so such hops are many in the engine, and each needs several hold buffers. Two causes are therefore found,
neither yet mended: the south strip's two gate taps are not balanced, and the scan order ignores the clock gate of
each flop. The engine's own packing (the fences of ``flow/kura_emt/fences.tcl``) is the third thing to look at.

Run top-I: scan by clock group, SLVT clock cells, and the first routed top
--------------------------------------------------------------------------

Run top-I started from run top-H's synthesis, floorplan and placement databases, since the changed settings are read
only from the scan stage on, with commit dd60921, at 8 threads. Three changes from the Open list of top-H went in:

* The scan stage stitches each half column one clock group at a time (``scan_order_by_gate``): the registers behind
  one clock gate, or the free registers of one branch of the top's clock tree (``flow/kura_emt/clock_groups.tcl``,
  which the clock tree stage now shares). The nine chains keep their lengths (754 to 756 flops, and 58), change group
  169 times over 62 groups in all, and have 19,292 um of ``SI`` wire against 18,124 um stitched by location. The
  bank's stitch is byte for byte unchanged (run again in a separate folder).
* The top's clock buffers are SLVT, and the clock tree stage moves the 50 clock gates from RVT to SLVT. With LVT
  buffers and RVT gates, the registers' insertion delay grew 1.8 times from FF to SS and the banks' 1.66 times, so no
  count of balancing buffers suited both corners. The branch report's last round now reads +0.7 to +15.2 ps at SS and
  -3.8 to -19.8 ps at FF from the banks' target (604.7 and 380.5 ps), against +0.7 to +31.0 and -16.5 to -38.7 ps in
  top-H (655.0 and 395.3 ps).
* The tie repair removes buffers and tie cells that it leaves driving nothing: 222 cells, the 144 old tie cells whose
  loads all went to the 152 new ones, the 11 placement buffers named in top-H's record, and 67 more buffers whose
  outputs reached no pin (which stage had inserted them was not traced).

The gate taps of the south strip were not balanced separately: with few chain hops between clock groups left, their
difference no longer sets the hold buffer count. At the end of the clock tree stage:

.. code-block:: text

   corner     wns_ps     tns_ps  hold_ps  hold_under_10   hold_under_5
   slow         -0.4       -0.6     16.0              0              0
   fast        159.1        0.0      9.3              8              0
   cells 42784, area 6049.8 um2, clock buffers 726, hold buffers 3596 (4.3% of cell area)

The hold buffers fell from 7,580 (8.7% of cell area) to 3,596 (4.3%), and the cells from 46,933 to 42,784. The
global route stage took about 30 minutes. Its first setup round ended at +5.3 ps, its second at +5.0 ps, and the
stage's last incremental route then took the slack back to -40.8 ps:

.. code-block:: text

   corner     wns_ps     tns_ps  hold_ps  hold_under_10   hold_under_5
   slow        -40.8     -193.7     18.3              0              0
   fast        180.1        0.0      9.7              1              0
   nets over 80 ps: 179
   slew violations 52, capacitance 0, fanout 0
   cells 45898, area 6431.0 um2, clock buffers 726, hold buffers 4392 (5.0% of cell area)

The worst path, ``u_east.probe_answer[91]`` into the engine's ``answer[91]``, ends on a net of 181.6 ps slew from a
long-wire buffer at (197.9, 38.6) um to an inverter of ``u_east`` at (145.6, 67.0) um in the channel between the
first two banks. Counted in 10 um bins, five bins hold more than 85% cell area (at most 92.2%, all in the engine's
corner of the south strip), against seven of 92 to 96% in top-H.

Detailed routing converged: 19,118 violations after the first iteration (top-H: 32,984), 5,241 after the second
(17,736), 4,703, 328, 105, 23, 13, then 3 for four iterations, and 0 after the eleventh, in 77 minutes. No antenna
violation. This is the first routed top.

The first final stage read back its own SPEF with 1,001 warnings of STA-1652 (``pin clock_trunk_2:16 not found``) and
timed the top's clock nets without their wires, which put every register 130 ps before the banks. The clock tree
stage gives each stage buffer and its output net one name, and sta reads an inner node ``clock_trunk_2:16`` of such a
net as a pin of the instance. The final and ECO stages now rename those 378 nets (suffix ``_net``) before extraction
(``flow/net_names.tcl``, commit e5fbff7). Run again, the final stage reads no STA-1652 and reports:

.. code-block:: text

   corner     wns_ps     tns_ps  hold_ps  hold_under_10   hold_under_5
   slow        -72.8    -2090.4      3.9              8              2
   fast        183.4        0.0    -33.5            909            656
   nets over 80 ps: 1016
   clock pin slew at most 97.8 ps
   slew violations 68, capacitance 0, fanout 0
   cells 45898, area 6431.0 um2, clock buffers 726, hold buffers 4392 (5.0% of cell area)

The worst setup paths run from the engine's ``op_kind[1]`` into ``u_front.engine_key`` (-72.8 ps) and from
``u_bank3`` into ``u_south.entry_answer`` (-52.3 ps); the worst hold, ``u_error_log.window_mask`` into
``applied_written`` (-33.5 ps at FF). All of them come from the clock: on the extracted wires the register branches
arrive between 599 and 679 ps at SS, where the banks' registers arrive at 605 to 643 ps. The long branch stages came
out about twice as slow as the clock tree stage's estimate: ``clock_south_1_1`` is 102 um routed for a 70 um stage,
with 20.0 fF (0.196 fF/um, against 0.172 fF/um in the estimate on M5) and 1,826 ohm; ``clock_south_1_2`` has
0.25 fF/um. The trunk, with short stages, matches its estimate (0.195 fF/um over 48.9 um).

The routed top of run top-I (``build/kura_emt/reports/6_final.png`` of ``flow/final_image.tcl``, scaled to 1,000 pixels
by ImageMagick, ``convert -resize 1000x -colors 256``):

.. image:: kura_emt_final.png
   :width: 700

Whole sign-off run of top-I
---------------------------

``signoff run signoff/kura_emt.toml -j 6 --out build/signoff/kura_emt`` on top-I's final database and GDS (both modes,
flow at e5fbff7, configuration as then committed) ran from 00:05 to 01:13 and ended ``SIGNOFF FAIL`` with 21 checks
passed. DRC alone took 3,847 s (330 of the die's 1,650 windows). Its lines:

.. code-block:: text

   PASS  lock, design, size, equiv, bench, coverage, placement, rtl, lvs, mutants, grid, parasitics, corners, macros,
         constrained, exceptions, sdc, routing, drc, levels, goals
   FAIL  structure    4 of 6: update_status[1:0] constant, cfg_wdata[31:1] unread, neither listed under [[allow]]
   FAIL  crossings    1 of 2: 2446 crossings with no [[crossing]] entry
   FAIL  gatesim      13 of 24: every test of the final netlist that looks up a key
   ERROR power, ir    the workload test fails on the final netlist
   FAIL  electrical   slew: 68 pins over at SS, worst place32344/A 428.5 ps (at most 120)
   FAIL  slack        setup func SS -72.8 ps (106 endpoints); hold func FF -33.5 ps (475), TT -17.8 ps (27);
                      setup shift SS -12.0 ps (8)
   FAIL  clocks       port skew func SS 46.6 ps (at most 41.65, 107 of 317 port registers);
                      clock slew TT 94.2 ps (at most 60) at u_maintenance.u_aging.arrived[13]/CLK
   OPEN  record       no row for kura_emt in runs/signoff.csv

The structure and crossing items were listings that the top's configuration lacked: the status word's bits 1:0 are
reserved, no register reads ``cfg_wdata[31:1]``, and the register port's synchronizers, the two reset synchronizers and
the held data qualified by them are the crossings of the plan (Timing constraints and top floorplan, Exceptions). With
the entries of commit 6af81b5, ``--only crossings`` passes 7 of 7 items.

The gate simulation failed where the equivalence checks (``equiv`` and ``rtl``) passed. A probe in a copy of the
tool's flattened netlist showed ``u_front.lookup_key_l0[102]`` never loading, and its input
``u_front._1567_ = lookup_key[102] & lookup_valid`` reading 0 while both inputs read 1. The model that Verilator 5.046
generated computes that assignment only in its settle function at start-up. The bench writes the design's inputs
through a virtual interface from class code, and this Verilator re-evaluates no continuous assignment, and no event
control, that reads such a member (Verilator issues 4780 and 6175). The synthesized netlist passed only because its
input logic sat inside the flops' next-state expressions. The bench now copies the inputs from the interface at the
falling edge of their clock (commit 6af81b5); the tool's own build command, run by hand on top-I's flattened final
netlist, then passed the table, workload, registers and reset_cfg tests. No sign-off run has yet judged the bench
change.

Own checks on top-I:

.. code-block:: text

   flat timing, func SS   setup -74.7 ps, TNS -2033.9 ps; hold +3.9 ps
   flat timing, func FF   setup +178.0 ps; hold -33.5 ps, TNS -6132.3 ps
   targets                SLVT 19.2% of 45,898 cells; hold buffers 4.98% of cell area; channels 10.37 um;
                          115,254 placed cells (45,898 + 4 x 17,339), 103% of 112,000; 35 SRAMs;
                          IR sum: could not be checked (no IR figure from the failed power run)
   port skew (own)        59.3 ps at SS, 46.3 ps at FF from the port register mean (at most 41.7)
   floorplan and scan     passed on both levels
   scan shift             the final netlist, with bank-L's in every bank, shifts all 25 chains over 1,683 cycles
                          (after the shift bench got models of the SLVT and larger clock gates; it had only
                          ICGx1_ASAP7_75t_R, so the build stopped on ICGx1_ASAP7_75t_SL)

Flat timing first stopped on missing ``slow.spef`` and ``fast.spef``: the sign-off command names its extracted
parasitics ``SS.spef`` and ``FF.spef``. It then counted 1,346 unannotated drivers, all of them without a load (the
tree builder's ``clkload*`` cells, ``cfg_wdata[31:1]``, two dangling wire buffers in each bank); those are now counted
apart (commit d5bb459), and the bad case still fails on 91,911 unannotated drivers with loads.

Engineering change stage on the routed top
------------------------------------------

The setup, hold and port-skew misses all follow from the clock branches' arrivals on routed wires, and the slew
misses from nets that the detailed router lengthened. The top's settings now enable the ECO stage (commit 718a388):
each branch's delay chain is set again from the extracted arrivals (``flow/kura_emt/clock_balance.tcl``), then
``repair_design``, setup repair with a 2 ps guard, and hold repair to 10 ps, then a full reroute. On top-I's database
the balance took the branches from -22.1..+84.7 ps to -16.3..+16.2 ps of the banks' mean (617.2 ps SS, 391.8 ps FF),
with the new delay nets timed without wires. The repair then inserted 1,020 buffers in 920 nets for 969 slew
violations and 134 long wires, repaired 162 setup endpoints, and added 373 hold buffers for 289 hold endpoints; 1,629
cells were added or resized. Its first try stopped on 18 widened registers left overlapping (DPL-0033): the clock tree
stage leaves 4,502 of the top's 6,097 registers FIRM, which the legalizer does not move. Changed FIRM cells are now
released for the legalization (33 in this run).

Run top-J is that stage on top-I's routed database (flow at 6af81b5, 8 threads). Its full reroute converged like the
first route (18,920 violations after the first iteration, 5,226, 4,516, 412, then 60, 37, 30, 30, 10 and 0), in about
two hours with the repair before it. Its own report on the extracted wires:

.. code-block:: text

   corner     wns_ps     tns_ps  hold_ps  hold_under_10   hold_under_5
   slow       -167.3    -7002.3    -26.9             24             22
   fast        160.7        0.0    -25.4            865            605
   typical      74.0        0.0    -19.4            195             61
   nets over 80 ps: 522
   clock pin slew at most 84.9 ps
   slew violations 55, capacitance 0, fanout 0
   cells 47259, area 6533.5 um2, clock buffers 726, hold buffers 4765 (5.3% of cell area)

Setup got worse, from -72.8 to -167.3 ps. The worst paths run from ``u_east.probe_answer`` to the engine's ``answer``
bits and inside ``u_east.bucket``. On the worst one, long-wire buffers that the stage's ``repair_design`` added
(``wire47979``, a ``BUFx2``) drive 22.7 fF at 101 ps of slew after the reroute: the repair sized them for the estimated
wires of the new nets, and the full reroute then detoured them. Hold at FF (-25.4 ps, 865 endpoints under 10 ps) did
not improve either. The nets over 80 ps fell from 1,016 to 522 and the clock pin slew from 97.8 to 84.9 ps. The top's
settings no longer enable the stage, so the top builds from the detailed route as in top-I,
whose figures stand; the ECO's database was not taken to a final stage or a sign-off run.

Open
----

* The top is routed (run top-I) and has had one whole sign-off run, which failed: setup -72.8 ps at SS, hold -33.5 ps
  at FF, 68 pins over the transition limit, port skew 46.6 ps at SS, one clock pin at 94.2 ps. With the mended bench
  and listings, gate simulation, power, crossings and structure pass in an ``--only`` run, and IR drop fails (3.12% and
  3.21% against 2%). The mended bench and configuration have not had a whole run on a routed top.
* The misses follow from the clock branches' arrivals on routed wires (599 to 679 ps at SS against the banks' 605 to
  643 ps) and from long east-to-engine paths: ``u_east.probe_answer`` to the engine's ``answer`` bits crosses about
  400 um of the south strip through a chain of long-wire buffers. An engineering change stage that rebuffers and
  fully reroutes made setup worse (run top-J); the next try should balance the branches on global-route wires inside
  the global route stage, where the repair that follows still sees them, and bring the engine's answer registers
  and the probe answer registers closer in placement (the fences of ``flow/kura_emt/fences.tcl``).
* IR drop: the top's grid drops 3.12% on VDD, worst at the update queue's register file in the south strip, with the
  supplies taken as ideal at the 51 M7 pin shapes. The grid has not been reworked.
* No stage repairs clock-net slew on extracted wires (``u_maintenance.u_aging.arrived[13]/CLK``, 94.2 ps at TT).
