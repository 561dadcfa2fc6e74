Function checks
===============

The sign-off command's function checks were run on the RTL of both levels with the top-level testbench, which has
twelve runs. Figures are from the command's reports.

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Commit
     - Result
   * - bench
     - kura_emt
     - a164ee5
     - 12 of 12 runs pass in 11.8 s of simulation; lookups per cycle 1.0, latency 10 cycles
   * - coverage
     - kura_emt
     - a164ee5
     - 99.6% of lines (1,236 of 1,241), 99.3% of branches (404 of 407)
   * - mutants
     - kura_emt
     - a164ee5
     - 27 of 30 caught (3 proved equivalent), 18 of 20 control mutants caught
   * - bench
     - kura_emt
     - bce164d
     - 12 of 12 runs pass after the changes for R17 to R19, whose cases go on inside ``reset_core``, ``restore`` and
       ``aging``; lookups per cycle 1.0, latency 10 cycles
   * - coverage
     - kura_emt
     - bce164d
     - 99.5% of lines (1,329 of 1,336), 98.9% of branches (433 of 438)
   * - mutants
     - kura_emt
     - bce164d
     - 26 of 30 caught (3 proved equivalent), 17 of 20 control mutants caught
   * - bench, coverage, mutants
     - kura_bank
     - bbba9fb
     - the bank-alone bench as the design description's bench: 4 of 4 runs pass, 100% coverage, 29 of 30 and 17 of
       20 control mutants caught
   * - coverage
     - kura_bank
     - d4d0964
     - 100% of lines (194) and branches (75)
   * - mutants
     - kura_bank
     - d4d0964
     - top bench alone: 25 of 30 and 11 of 20 control mutants caught, against bars of 26 and 14
   * - mutants
     - kura_bank
     - 354ce93
     - with the bank-alone bench: 29 of 30 and 17 of 20 control mutants caught

The first draw of the top's mutants left survivors in the aging memory, the error log's allocation, the scrubber's
revisit rate and the reset of the banks. Each got a test (a full aging row read twice, back-to-back allocation, a full
log, the revisit rate, entries in all four ways swept by a core reset), which brought the draw to the figures above.
The survivors that remain, and why no test reaches them, are listed in the verification plan.

The bank's mutants that survive change outputs that the top never observes in the cycles concerned, such as
``event_valid`` held high when no read result is due, or ``event_entry_key`` changing on reads other than entry reads.
The top-level bench cannot see them, so a bench of the bank alone (``kura_bank_tb``) now checks every output of the
bank in every cycle against its own model. It first ran as an extra bench of the bank's configuration, which does not
count at a release: with the top-level bench alone the bank's mutants stood at 25 of 30 and 11 of 20 control
(``--only mutants`` on a copy of the configuration without the extra bench, commit bce164d). The bank's design
description now names ``kura_bank_tb`` as its bench, with the run ``random`` as the power workload, and the
bank's function checks give 29 of 30 and 17 of 20 control, 100% coverage (``--only design,bench,coverage,mutants``).

Two bench faults were found and fixed on the way, with the check shown to fail on the fault that it guards: the
upset run picked the first of two landing points of a racing upset that give the same table, which put the model's
victim slot counter out of step (it now keeps every model state that fits), and the first register port reset lasted
one ``cfg_clk`` edge, too short for the reset synchronizer, which failed the netlist runs from random starts.
