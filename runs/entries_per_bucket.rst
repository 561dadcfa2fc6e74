Entries per bucket
==================

The plan allowed four or three entries per bucket, to be settled at the first synthesis by the count that comes nearest
24,000 cells per bank and 112,000 placed cells in all.

The bank at four entries per bucket synthesized to 10,111 cells (2,723 flops, 3 clock gates, 8 ``fakeram_256x128``)
and placed with 13,219 cells including 3,372 taps (run bank-E, commit cd50e61). Three entries per bucket would remove
a quarter of the slot datapaths and two macros, so the bank would come further below the estimate. Four entries per
bucket is nearer the estimate, so ``ENTRIES_PER_BUCKET`` stays at 4, with 8,192 entries and 35 SRAMs.

The design is smaller than the plan's estimate. No logic is added to reach a size, so the total of placed cells is
reported against the estimate and not held to it.
