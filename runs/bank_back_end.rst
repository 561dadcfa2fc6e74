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
