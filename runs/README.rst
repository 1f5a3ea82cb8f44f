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
   * - splat_bank pin spread
     - splat_bank
     - routed, whole sign-off, PASS at 51118c5
     - +0.023
     - 0
     - +0.030
     - 0
     - 0 (0)
     - 278,770 um2 cells, 1.44 mm2 die
   * - shimla_ref run 5 (slices)
     - shimla_ref
     - global route
     - -0.995
     - -121.1
     - +0.093
     - 2,500
     - 
     - 1,121,611 um2 cells, 0.9 mm spine
   * - shimla_ref run 7 (route trial)
     - shimla_ref
     - detailed route, not closed
     - -1.698
     - -821.3
     - +0.054
     - 27,643
     - 4,881 router markers
     - 1,118,429 um2 cells
   * - shimla_ref run 10
     - shimla_ref
     - global route with repair
     - -0.602
     - -255.8
     - +0.058
     - 29,993
     - 
     - 1,122,843 um2 cells, 3103 x 2691 um die
   * - shimla_ref run 11 (route trial)
     - shimla_ref
     - detailed route, not closed
     - -0.602
     - -255.8
     - +0.058
     - 29,993
     - (21,705)
     - 1,122,843 um2 cells, 0.9 mm spine
   * - shimla_ref run 14
     - shimla_ref
     - routed, routed repair, final GDS
     - -0.037
     - -0.037
     - +0.067
     - 131
     - (0)
     - 3403 x 2691 um die, 1.2 mm spine
   * - shimla_ref run 16
     - shimla_ref
     - routed, routed repair, final GDS, whole sign-off
     - -0.829 (sign-off)
     - see shimla_ref_signoff_1
     - +0.052
     - 203
     - 0 (0)
     - 3403 x 2691 um die, 1.2 mm spine
   * - splat_bank part_full3
     - splat_bank
     - routed, whole sign-off, PASS
     - +0.020
     - 0
     - +0.040
     - 0
     - 0 (0)
     - 9,748 cells, 1.44 mm2 die
   * - shimla_ref run 17
     - shimla_ref
     - routed, routed repair, final GDS, whole sign-off
     - -0.082 (sign-off), -0.335 shift recovery
     - see shimla_ref_signoff_1
     - +0.086
     - 446
     - (0)
     - grant register, 7-cycle latency
   * - splat_bank part_full5
     - splat_bank
     - routed, whole sign-off, PASS
     - +0.014
     - 0
     - +0.058
     - 0
     - 0 (0)
     - 286,374 um2 cells, 1.44 mm2 die
   * - shimla_ref run 19
     - shimla_ref
     - routed, routed repair, final GDS, whole sign-off, OPEN on mutants
     - +0.041 (sign-off)
     - 0
     - +0.067
     - 310
     - 0 (0)
     - 1,294,470 um2 top cells, 3403 x 2691 um die
   * - shimla_ref run 27
     - shimla_ref
     - routed, routed repair, final GDS, whole sign-off OPEN on mutants (top_full10)
     - +0.063 (sign-off)
     - 0
     - +0.068
     - 171
     - 0 (0)
     - 1,371,434 um2 top cells, 3403 x 2691 um die
   * - splat_bank part_full10
     - splat_bank
     - routed, whole sign-off, PASS, on port budgets 5
     - +0.099
     - 0
     - +0.064
     - 0
     - 0 (0)
     - 291,210 um2 cells, 1,090.56 x 1,319.22 um die
   * - shimla_ref run 28
     - shimla_ref
     - routed, routed repair, final GDS, on part_full10's partition with its real views in the flow
     - +0.028 (flow)
     - 0
     - +0.063 (flow)
     - 552
     - (0)
     - top-side delays up to 1.3 ns longer than on run 27 (splat_bank_budgets.rst, budgets 6)
   * - shimla_ref run 29
     - shimla_ref
     - routed, routed repair, final GDS, budget views in the flow, sign-off FAIL (slack, antenna)
     - -0.043 (sign-off)
     - -0.198
     - +0.063
     - 101
     - (0)
     - every port budget holds; one antenna ratio at a partition input (shimla_ref_layout.rst, round eight)
   * - splat_bank part_full11
     - splat_bank
     - routed, whole sign-off, PASS (part_full10's layout again)
     - +0.099
     - 0
     - +0.064
     - 0
     - 0 (0)
     - 291,210 um2 cells, 1,090.56 x 1,319.22 um die
   * - splat_bank part_full12
     - splat_bank
     - routed, whole sign-off, PASS on the GDS that run 31 reads
     - +0.099
     - 0
     - +0.064
     - 0
     - 0 (0)
     - the layout of part_full11, its GDS written again
   * - shimla_ref run 30
     - shimla_ref
     - routed, ECO, final GDS, the abstract's gates on every layer
     - -0.030 (sign-off)
     - -0.045
     - +0.063
     - 101
     - (0)
     - antenna passes in sign-off; 3 nets stay over the router's stricter count
   * - shimla_ref run 31
     - shimla_ref
     - routed, ECO with slew limit and 0.12 ns margin, final GDS, whole sign-off OPEN on mutants alone in one run after part_full12 (top_full16; top_full15 and top_check31 before)
     - +0.047 (sign-off)
     - 0
     - +0.063
     - 101
     - 0 (0)
     - 1,325,693 um2 top cells, 3401 x 2691 um die (the partition is 0.96 um narrower from part_full10 on)
   * - splat_bank part_full13
     - splat_bank
     - routed, whole sign-off, PASS with the top's register stages in its testbench
     - +0.099
     - 0
     - +0.064
     - 0
     - 0 (0)
     - the layout of part_full12
   * - shimla_ref run 32
     - shimla_ref
     - routed, ECO, final GDS, whole sign-off FAIL on one pin's capacitance and the record (top_full17)
     - +0.054 (sign-off), -0.008 (flat)
     - 
     - +0.071
     - 522
     - 0 (0)
     - first run with the stream ports' register stages; 1,330,000 um2 top cells
   * - shimla_ref run 33
     - shimla_ref
     - routed, ECO, final GDS, sign-off's electrical check alone
     - +0.120 (flow), +0.034 (flat)
     - 0
     - +0.061
     - 433
     - (0)
     - one pin over the slew limit (2.520 ns against 2.507)
   * - shimla_ref run 34
     - shimla_ref
     - routed, ECO that also buffers nets over 1 mm, final GDS, whole sign-off OPEN on mutants alone, record written (top_full18)
     - +0.071 (sign-off), +0.034 (flat)
     - 0
     - +0.061
     - 433
     - 0 (0)
     - 1,313,700 um2 top cells; the stream ports meet the neighbours' clock in flat timing
   * - splat_bank part_full14
     - splat_bank
     - whole sign-off on the testbench with the loaded-row pages (16aaf76), PASS
     - +0.099
     - 0
     - +0.064
     - 0
     - 0 (0)
     - the layout of part_full12; mutants 27 of 30 as before
   * - shimla_ref run 34, top_full19
     - shimla_ref
     - whole sign-off on the testbench with the loaded-row pages (16aaf76), OPEN on mutants alone, 25 of 30
     - +0.071 (sign-off)
     - 0
     - +0.061
     - 433
     - 0 (0)
     - run 34's layout; mutant 30 now caught (bench_runs.rst, Loaded-row pages)
   * - splat_bank part_full15
     - splat_bank
     - whole sign-off on the testbench with the lane tail pages and reset twin pages (ceb811c), PASS
     - +0.099
     - 0
     - +0.064
     - 0
     - 0 (0)
     - the layout of part_full12; mutants 27 of 30 as before
   * - shimla_ref run 34, top_full20
     - shimla_ref
     - whole sign-off on the same testbench (ceb811c), FAIL on the pending row alone: nothing failed under it
     - +0.071 (sign-off)
     - 0
     - +0.061
     - 433
     - 0 (0)
     - run 34's layout; mutants 26 of 30, mutant 9 now caught (bench_runs.rst, Lane tail pages)
   * - shimla_ref run 34, top_full21
     - shimla_ref
     - whole sign-off with the mutant row gone from signoff/pending (b376229), PASS
     - +0.071 (sign-off)
     - 0
     - +0.061
     - 433
     - 0 (0)
     - run 34's layout; mutants 26 of 30 and 18 of 20; the design's first SIGNOFF PASS at the top
   * - splat_bank part_full16
     - splat_bank
     - whole sign-off on the testbench whose twin pages end once row 1 has moved (a051ba0), PASS
     - +0.099
     - 0
     - +0.064
     - 0
     - 0 (0)
     - the layout of part_full12; mutants 27 of 30 as before
   * - shimla_ref run 34, top_full22
     - shimla_ref
     - whole sign-off on the same testbench (a051ba0), PASS
     - +0.071 (sign-off)
     - 0
     - +0.061
     - 433
     - 0 (0)
     - run 34's layout; mutants 26 of 30 and 18 of 20; mutant 1 now caught by the workload run
   * - top_full23, part_full17, top_full24, part_full18
     - both
     - whole sign-offs on the testbench held to the register model (348c450, then 6d78c6a), stopped
     -
     -
     -
     -
     -
     - the bench's table print was unrolled and gcc still compiled it after 51 minutes; then a comment read as a
       pragma; then the Verilator table's 1,740 showed that the simulators drew different tables (bench_runs.rst)
   * - splat_bank part_full19
     - splat_bank
     - whole sign-off on the testbench held to the register model (b875338), with --record, PASS
     - +0.099
     - 0
     - +0.064
     - 0
     - 0 (0)
     - the layout of part_full12; mutants 27 of 30 as before; workload 1,740, power 43.449 mW in the new window
   * - shimla_ref run 34, top_full25
     - shimla_ref
     - whole sign-off on the same testbench (b875338), with --record, PASS
     - +0.071 (sign-off)
     - 0
     - +0.061
     - 433
     - 0 (0)
     - run 34's layout; mutants 26 of 30 and 18 of 20; workload 1,740, power 227.24 mW with the partitions' power
       of an older run
   * - shimla_ref run 34, top_full26
     - shimla_ref
     - whole sign-off, same design and testbench (50be347), FAIL on the record of power alone
     - +0.071 (sign-off)
     - 0
     - +0.061
     - 433
     - 0 (0)
     - power 246.49 mW with part_full19's 43.45 mW a partition; written again with --only power --record (top_power26)
   * - shimla_ref run 34, top_full27
     - shimla_ref
     - whole sign-off with the power recorded again (93b23bc), PASS, the record check included
     - +0.071 (sign-off)
     - 0
     - +0.061
     - 433
     - 0 (0)
     - run 34's layout; mutants 26 of 30 and 18 of 20; workload 1,740, power 246.49 mW
   * - splat_bank part_full20
     - splat_bank
     - whole sign-off on a new host, the partition rebuilt from committed files (1081ea8), PASS, the record included
     - +0.099
     - 0
     - +0.064
     - 0
     - 0 (0)
     - the same views, checksum for checksum; mutants 27 of 30 and 18 of 20; figures equal to part_full19's
   * - shimla_ref run 34, top_full28
     - shimla_ref
     - whole sign-off on the same host, run 34 rebuilt from committed files (1081ea8), PASS, the record included
     - +0.071 (sign-off)
     - 0
     - +0.061
     - 433
     - 0 (0)
     - the same views, checksum for checksum; mutants 26 of 30 and 18 of 20; figures equal to top_full27's
   * - splat_bank part_full21
     - splat_bank
     - whole sign-off on the GDS merged without its build time (b68d073), PASS, the record included
     - +0.099
     - 0
     - +0.064
     - 0
     - 0 (0)
     - same layout and views; mutants 27 of 30 and 18 of 20; figures equal to part_full20's
   * - shimla_ref run 34, top_full29
     - shimla_ref
     - whole sign-off on the GDS merged without its build time (b68d073), PASS, the record included
     - +0.071 (sign-off)
     - 0
     - +0.061
     - 433
     - 0 (0)
     - same layout and views; mutants 26 of 30 and 18 of 20; figures equal to top_full28's

The top's runs 0 to 27 are in shimla_ref_layout.rst and the partition's sign-off runs in splat_bank_signoff_1.rst.
The testbench's regrouping into five runs and the sign-offs on it are in bench_runs.rst, and the strict antenna
check of the top's GDS in shimla_ref_antenna.rst. The kit's extra DRC rules on run 31's GDS (top_drc_extra32) are in
shimla_ref_signoff_12.txt, the whole sign-off top_full16 in shimla_ref_signoff_13.txt, and the hand-off manifest of
run 31 in handoff_run31.txt. Runs 32 to 34, with the stream ports' register stages, are round nine of
shimla_ref_layout.rst; their whole sign-offs top_full17 and top_full18 are in shimla_ref_signoff_14.txt and
shimla_ref_signoff_15.txt, the kit's extra DRC rules on run 34's GDS in shimla_ref_signoff_16.txt, and the hand-off
manifest of run 34 in handoff_run34.txt. The whole sign-offs on the testbench with the loaded-row pages, part_full14
and top_full19, are in splat_bank_signoff_9.txt and shimla_ref_signoff_17.txt, the hand-off manifest that names them
(same layouts and views, checksum for checksum) in handoff_run34_b.txt, and ``make signoff`` run as one command at
0c52025 in signoff_make_0c52025.txt. The whole sign-offs on the testbench with the lane tail pages, part_full15 and
top_full21, are in splat_bank_signoff_10.txt and shimla_ref_signoff_18.txt, and the hand-off manifest that names them
in handoff_run34_c.txt; those on the final testbench (a051ba0), part_full16 and top_full22, in
splat_bank_signoff_11.txt and shimla_ref_signoff_19.txt, and the hand-off manifest that names them in
handoff_run34_d.txt. The whole sign-offs on the testbench held to the register model, part_full19 and top_full25,
are in splat_bank_signoff_12.txt and shimla_ref_signoff_20.txt, and the hand-off manifest that names them in
handoff_run34_e.txt. top_full26, which failed the record of power alone, is in shimla_ref_signoff_21.txt, and
top_full27, the top's pass with every figure compared, in shimla_ref_signoff_22.txt with its hand-off manifest in
handoff_run34_f.txt. part_full20 and top_full28, both levels rebuilt and signed off on a new host, are in
splat_bank_signoff_13.txt and shimla_ref_signoff_23.txt, and the hand-off manifest that names them in
handoff_run34_g.txt. part_full21 and top_full29, on the GDS that the merge now writes without its build time, are in
splat_bank_signoff_14.txt and shimla_ref_signoff_24.txt, and their hand-off manifest in handoff_run34_h.txt.
The top's overflow from run 6 on includes the clock tree's wire and counts against derated track capacity.
