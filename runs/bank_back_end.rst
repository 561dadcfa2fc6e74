Bank back end and first sign-off run
====================================

The bank partition was taken from its scan-stitched placement through the clock tree, global and detailed routing,
fill and GDS, and then judged by a whole sign-off run (run bank-F, flow at commit 37e1637, RTL unchanged since
cd50e61).

Clock tree and hold
-------------------

The tree is estimated on M5 wires. The eight SRAM clock pins hang on tap buffers 44 to 76 ps ahead of the register
leaves at SS, which gives their 50 ps input hold with few buffers and leaves the read path that margin. The first tree
left 57 input hold misses at FF (-9.2 ps), because the flow timed the port paths from another register than the
sign-off command, which counts port budgets from the mean clock arrival. The flow now reads the SDC after the wires
exist, as the sign-off command does, and the misses went away with setup still met at SS. Hold is repaired at SS and FF
with ``scan_en`` free, so the shift paths are repaired too, with SLVT hold buffers.

At global route (the figures of the flow's own report):

.. code-block:: text

   corner     wns_ps     tns_ps  hold_ps  hold_under_10   hold_under_5
   slow         -4.1      -11.3     28.4              0              0
   fast         84.4        0.0     -1.4             96             40
   nets over 80 ps: 18
   cells 17194, area 2444.1 um2, clock buffers 399, hold buffers 2660 (8.0% of cell area)

Global routing had no overflow, and detailed routing on M2 to M6 ended with no violation.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-F
     - Limit
   * - Setup slack, func, SS
     - +3.0 ps
     - 0
   * - Hold slack, func, FF
     - +0.8 ps
     - 0
   * - Port register skew, SS
     - 49.7 ps
     - 41.65 ps (5% of the period)
   * - Static IR drop, VSS
     - 1.005%
     - 1.0%
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0
   * - Power (workload)
     - 78.9 mW, of which 66.9 mW in the SRAMs
     -
   * - Placed cells, cell area, utilization
     - 17,200, 2,444 um2, 54.7%
     -

Every other check passed, except the record check, which wants its first row in ``runs/signoff.csv``, and the mutants
(25 of 30, 11 of 20 control) before the bank-alone bench joined the configuration.

The port skew miss comes from the ``match_*`` registers on the north edge, which the tree reached up to 54 ps after the
mean. Commit 0996473 feeds their leaves from tap buffers on earlier tree nets, which brought the group to -1 to +32 ps
of the mean on the estimated tree. The IR drop misses by 0.005 points at a clock buffer in the centre of the bank. Neither
fix has been through a whole sign-off run yet.

Revision B margin: at global route 18 nets were over 80 ps and 96 hold endpoints under 10 ps of slack at FF, against
2% of 17,194 cells (344) that the engineering change may add or resize.

.. image:: kura_bank_final.png
   :width: 300

Second whole run (run bank-G)
-----------------------------

Commit 0996473 fed the match registers' leaves from earlier tree nets, and commits a4f3c55 and 066306a buffered long
nets at global route, added a second repair round after the hold buffers, and kept a 5 ps setup margin while hold was
repaired. A route-stage repair with incremental rerouting broke connectivity on many nets and was dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-F
     - bank-G
   * - Setup slack, SS
     - +3.0 ps
     - +4.9 ps
   * - Hold slack, SS / FF
     - - / +0.8 ps
     - +9.5 / +1.4 ps
   * - Port register skew
     - 49.7 ps
     - 21.7 ps
   * - Static IR drop, VSS
     - 1.005%
     - 1.013%
   * - Cells, cell area
     - 17,200, 2,444 um2
     - 17,163, 2,450 um2
   * - Hold buffers, SLVT
     - 8.0%, -
     - 8.2% of cell area, 18.1% of cells

Setup and hold pass in every mode and corner, and DRC, LVS and routing are clean. The run still fails the IR drop and
the record row. The SRAMs are clocked 44 to 57 ps ahead of the register leaves at SS on six macros, and 69 and 76 ps on
``g_ram[2]`` and ``g_ram[3]``, which tap the tree through long links. The input port windows keep only a few ps of both
setup and hold.

Revision B margin on the final database: 180 nets over 80 ps and 296 hold endpoints under 10 ps at FF (59 under 5 ps),
about 239 cells at one a fix against 343 (2% of cells).
