Runs
====

One row for each run that decided something, newest last. Setup slack is at the slow corner and hold at the fast
one; overflow is global route's; DRC counts the kit deck's markers (router markers in brackets). The records beside
this file give each run's failing paths or report lines, diagnosis and fix.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 9 9 9 10 10 15

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - throughput
     - model
     - cycle model
     - 
     - 
     - 
     - 
     - 
     - 1.54 to 1.60 dots a cycle at 4 rows (throughput.rst)
   * - sizing
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 10,135 and 53,734 cells (sizing.rst)
   * - splat_bank partial
     - splat_bank
     - routed, sign-off without bench
     - +0.105
     - 0
     - +0.052
     - 0
     - 1 (0)
     - 282,188 um2 cells, 1.44 mm2 die
   * - splat_bank_signoff_1
     - splat_bank
     - routed, whole sign-off, PASS
     - +0.060
     - 0
     - +0.070
     - 0
     - 0 (0)
     - 280,486 um2 cells, 1.44 mm2 die
   * - shimla_ref spine 600
     - shimla_ref
     - global route
     - -3.004
     - -1,968
     - +0.090
     - 409,850
     - 
     - die with 0.6 mm spine
   * - shimla_ref spine 900
     - shimla_ref
     - global route
     - -1.368
     - -453.6
     - +0.091
     - 21,233
     - 
     - 3103 x 2691 um die, 1,078,532 um2 cells
