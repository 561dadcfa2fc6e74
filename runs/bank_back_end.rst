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

Third whole run (run bank-H)
----------------------------

The bank was rebuilt from commit f255c86 and judged by a whole sign-off run at commit 96a8c99, which adds only top-level
files, bench changes and a report line of the clock tree repair.

The reports of bank-G are not on this machine, so its drop was traced with OpenROAD's own static analysis (typical corner, default activity, 5 mW per SRAM,
each net fed over its M6 straps) on the clock tree database of a first build with the old grid. It gave 7.20 mV
(1.03%) on VSS at ``clkbuf_5_15__f_clk_regs``, the buffer named by bank-G. That buffer is not over the central channel.
It stands at the west end of the south-east slot channel (x 78.9, y 71.3), where the tree builder puts the trunk
buffers of slots 1 and 3. The rails of both east slot channels run from x 78.35 to 94.28, and the regular VSS straps at
x 78.36 and 94.56 lie on the row end and beyond it, so most VSS rails there get a via stack only at 83.76 and 89.16.
That leaves 5.4 and 5.1 um of M1 and M2 rail without a tap, against at most 3.5 um in the west channels. Because the M6
straps are the feed, a wider M5 or M6 strap over the centre would not have shortened these rails.

One M5 pair was added inside each end of the east slot channels (VSS at x 79.5 and 93.2, VDD 0.19 um east of each),
full height, as ``channel_straps`` in the bank settings. The M6 straps and the pins are unchanged. On the same database
the added pairs took the drop to 2.16 mV. Shifting the whole M5 pattern by 0.7 um did about as well at placement, but
it moves every strap over the SRAM supply bars, so the added pairs were kept.

.. code-block:: text

   drop/VDD  0.46686 % (at most 1), 3.27 mV at clkbuf_2_3_0_clk_regs (16.632, 118.53)
   drop/VSS  0.33071 % (at most 1), 2.31 mV at clkbuf_2_3_0_clk_regs (16.632, 118.26)
   fail hold/func/FF: -0.004519 ns (at least 0), write_op[0] to write_op_l2[0]$_SDFF_PN0_/D; 21 of 6553 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-G
     - bank-H
   * - Static IR drop, worst net
     - 1.013% (VSS)
     - 0.467% (VDD), VSS 0.331%
   * - VSS drop at ``clkbuf_5_15__f_clk_regs``
     - 1.013%
     - 0.29% (2.04 mV)
   * - Setup slack, SS
     - +4.9 ps
     - +3.4 ps
   * - Hold slack, SS / FF
     - +9.5 / +1.4 ps
     - -1.7 / -4.5 ps
   * - Port register skew
     - 21.7 ps
     - 30.3 ps
   * - Cells, cell area
     - 17,163, 2,450 um2
     - 17,185, 2,456 um2
   * - Hold buffers
     - 8.2% of cell area
     - 8.3% of cell area
   * - Power (workload)
     - -
     - 78.7 mW, of which 66.9 mW in the SRAMs

The IR drop now passes with its worst point at the west end of the central row gap, and DRC, LVS, routing, the benches
and the mutants pass. Hold fails in both modes at every corner, on 21 endpoints at FF. The worst is the input port
``write_op[0]`` into ``write_op_l2[0]``, whose register sits on a leaf 55 ps after the port's reference register, and
the others shown are register copies in slots 1 and 2 (``write_back_row`` to ``entry_l5``, -3.2 to -3.6 ps). Apart
from the grid, nothing that the bank's flow reads has changed since bank-G, so the hold loss follows from the new
straps moving global routing. Its repair already ended at -1.5 ps at FF, and detailed routing took that to -3.8 ps in
the flow's own timing. The miss stands in the pending list. Mending it needs another full build, which did not fit in
this run, so the hold margin was not raised either. The top's flat timing will see this block's hold several ps worse
still. No record row was written, because the run failed.

The early views for the top came from the scan-stitched placement of the first build, which had the old grid. The hand-off
views now come from the final database of this run.

Revision B margin on the final database (the flow's own report): 167 nets over 80 ps and 343 hold endpoints under
10 ps at FF, of which 112 are under 5 ps, and one endpoint under 5 ps at SS. Counted as for bank-G, one change per net
and one per endpoint under 5 ps, that is about 279 cells against 343 (2% of 17,185 cells), before the change also
mends the 21 endpoints that miss today.
