Flat timing
===========

Flat timing (``scripts/flat_timing.tcl``) reads the top's netlist with the four bank netlists under it and times
both modes at SS and FF in a session each. On final data it reads each level's routed netlist and extracted
parasitics from the sign-off runs. The top has no routed database yet, so it has run only on placement data
(``make flat-timing-place``), at commit f6e1a0a: the bank's placement of the bank-K build and the top's placement of
the run after the fence fix (cafbd38). That run counts no wires and takes ideal clocks, so its figures are estimates
and judge nothing at sign-off.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +40.7 ps
     - +13.2 ps
   * - func, FF
     - +238.0 ps
     - -15.0 ps (TNS -13,656 ps)
   * - shift, SS
     - +170.6 ps
     - +13.2 ps
   * - shift, FF
     - +498.2 ps
     - -15.0 ps

The hold misses at FF are the register files' 50 ps input hold on placed netlists, before the clock tree stage adds
the hold buffers (worst: ``push_data[123]`` into the update queue's high register file). Flat timing on final data,
which issue 3 asks for, has not run.
