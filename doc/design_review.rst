Shimla-REF design review
========================

The plan was reviewed twice by readers who had only the requirements and the plan, and who worked concrete cases
through it. R1 to R9 come from the first review and S1 to S3 from the second. T1 and T2 come from the review of a
later change to the architecture, the grant register at the crossbar's centre, by a reader who had the requirements,
the plan and the change. Every finding below held for the plan,
and the fix column gives what the plan or the specification settled. The status gives the result of the run or test
that covers the finding, with its figure and the run's name, or says "open" and why. The runs are recorded in runs/.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With one round-robin arbiter a port, lanes on the same beat meet on the same ports and the page reaches only
       about 1.25 dots a cycle, 1.19 to 1.23 on its worst line
     - high
     - Order tag on every request and oldest-dot-first grants with round-robin ties
     - Cycle model at zero, typical and extreme misdirection with retire clears. Testbench workload run and a second
       run at zero misdirection, each at least 1,250 dots a kilocycle
     - Passes. The cycle model gives 1.56 to 1.60 dots a cycle in the steady state and at least 1.536 over the worst
       line at zero, typical and extreme misdirection (runs/throughput.rst). The ``workload`` run gives 1,740 dots a
       kilocycle and ``zero_misdirection`` 1,569 over lines 8 and 9 of a 13-line page, each exactly the register
       model's figure for its page and held to it within 1%, both passing in the whole sign-offs top_full27 and
       part_full19 (runs/bench_runs.rst, Register model). Seeds 1 to 41 give 1,615 to 1,746. Note that our model
       does not reproduce the failing case, since plain round-robin gives 1.55 to 1.76 over the worst line
   * - R2
     - A one-entry slot with a registered ready passes a request every second cycle, so a lane peaks at half a dot a
       cycle
     - high
     - Two-entry slots whose registered ready means one entry free after this edge, with no added stage when empty
     - Testbench run with only one lane's nozzles firing, which must take a beat every two cycles
     - Passes. The first form of the check counted a window that held row clears and failed at 491 beats a kilocycle,
       because a clear takes its bank port ahead of the lane. The specification now gives the peak for cycles without a
       clear and at least 480 over a whole page. The one-lane page of the ``workload`` run passes with 500 over its 11
       lines without a clear and 491 over its 16-line page (top_full11). The model's peak rate was not run
   * - R3
     - ``presetn`` falls after the core has seen a write request, and the core carries it out later, with reset
       address or data
     - high
     - ``presetn`` also resets the core end of the handshake, the core captures address and data when it first sees
       the request, and the minimum reset length covers both domains
     - Testbench run asserting ``presetn`` in each ``pclk`` and ``clk`` cycle of a write and of a read, then checking
       every register and table word
     - Passes. The ``workload`` run asserts ``presetn`` at every offset, 0.9 clk periods apart, of a write to LINES,
       a nozzle word and a profile word and of a read, and each target holds its old or its new value (top_full11).
       The sentinel words are read after each kind's cases, not after every case, and no table word is read back
       after each case
   * - R4
     - The first access after ``presetn`` rises reaches a slave still in its synchronized reset and hangs or is lost
     - medium
     - ``apb_pready`` is low while the slave is in reset, and a transfer starts on ``apb_psel`` with or without
       ``apb_penable``
     - Testbench run with a write and a read in the first ``pclk`` cycle after each reset ends
     - Passes. The ``workload`` run reads in the first ``pclk`` cycle after ``presetn`` rises and starts transfers
       with ``apb_penable`` high at ``apb_psel``, and its core reset part and the ``reset_both`` run write and read
       right after their resets (top_full11). The later sweep of ``rst_n`` across a STATUS read found a read answered 0 without
       ``apb_pslverr``. The APB fix that followed cleared the pending rows, and the whole bench passes after it in
       the sign-offs part_full7 and top_full8 (runs/splat_bank_signoff_4.txt, runs/shimla_ref_signoff_5.txt)
   * - R5
     - A new page starts while the old page's last rows retire, and its line 0 writes into a row still held
     - high
     - START stays pending and ``dot_ready`` low until the old page's last row has been cleared
     - Testbench run of back-to-back pages with START right after the last beat, and with ``ref_ready`` held low
       across the boundary
     - Passes. The backpressure part of the ``workload`` run starts pages of 4 and 3 lines right after the last beat,
       holds ``ref_ready`` low for 300 to 500 cycles across the boundaries, long enough to keep the 16-word output
       FIFO full for hundreds of cycles, and ends with pages of 1 and 2 lines (top_full11)
   * - R6
     - With pins in the inner half of each partition edge the top crowds the spine's centre to about 80% and leaves
       450 um plain strips at its ends, and a slot-to-centre path grows to 2.2 mm
     - high
     - Pins spread along the whole edge, slots beside their pins, arbiters and output registers at the centre, spine
       width set at global route, cross-spine paths budgeted for 1.5 mm
     - Top placement and global route with the congestion map, the channel-width check, placed timing of the grant
       loop and the centre-to-bank path
     - Passes. The partition pins are spread over the whole edge and the channel check passes with no plain strip.
       At a 0.9 mm spine the detailed route ended at 21,705 violations around the channel (run 11), so the spine is
       1.2 mm. With the grant register at the centre (T1, T2) the slot to centre and grant loop paths meet setup in
       the whole sign-off, +0.047 ns at worst (top_full14, run 31; +0.063 ns on run 27), and the centre to bank path
       has about 0.3 ns of slack in the flow. Global route leaves 101 tracks over on edges that all have free tracks,
       and the detailed route is clean (runs/shimla_ref_layout.rst, rounds six and eight)
   * - R7
     - Partition latency is partly wire, the top's padding is gates, and they scale differently, so hold from the
       output registers to the bank port registers fails at the fast corner on about 670 inputs
     - high
     - Padding in the common trunk, balance checked at both corners, minimum delays in the partition port budgets
     - Flat timing with extracted parasitics at both corners, insertion delay and skew at both corners
     - Partly closed. Flat timing on both levels' extracted parasitics (make flat on run 31) gives hold slack of
       0.461 ns from the output registers to the bank port registers at the fast corner (1.291 ns at the slow one),
       and 0.065 ns worst hold over both levels, so the 670 hold misses of the case do not occur. Flat setup passes
       with 0.034 ns. Insertion delay is 4.775 ns slow and 2.023 ns fast, with skew 0.680 and 0.251 ns over every flop
       and SRAM clock pin of both levels. On run 34 the same check gives 0.061 ns worst hold, 0.436 ns on the worst
       top-to-partition hold path at the fast corner, 0.034 ns setup, and 4.780 and 2.041 ns of insertion delay with
       0.628 and 0.254 ns of skew. The partition port budgets hold in all four placements at both corners,
       since the top's flow times the partitions by budget views (runs/splat_bank_budgets.rst). Open: the delay that
       balances the top's flops to the partitions still sits in the top flops' own subtree. The common trunk that
       run 27 added lies ahead of every branch and delays both sides alike
   * - R8
     - An early clock on the macros spends half the 0.7 ns skew limit while the read path has 0.3 ns of slack without
       it, and the macro hold figures were too low
     - medium
     - Macros clocked with their registers, delay cells on macro inputs
     - Routed timing of the macro read and input paths at both corners and the skew check
     - Partly covered. The partition's sign-off passes setup at 0.099 ns slow and hold at 0.064 ns fast with extracted
       parasitics, macro paths included (part_full11, SIGNOFF PASS). Its SRAM clock pins still arrive ahead of the
       registers' mean, which the plan does not intend: the flat clock check's earliest pin is an SRAM clock pin
       (4.095 ns against the latest sink's 4.775 ns), and the skew over both levels is 0.680 ns slow and 0.251 ns
       fast, within the 0.7 ns limit (make flat on run 31). On run 34 the earliest pin is again an SRAM clock pin,
       at 4.152 ns against 4.780 ns, and the skew is 0.628 ns slow and 0.254 ns fast
   * - R9
     - An update two cycles behind another to the same word reads at the edge of the older write, where the macro's
       read data is undefined
     - low
     - The bank port keeps the two previous sums and forwards the newer match
     - Testbench runs with updates to one word one, two and three cycles apart and at saturation
     - Passes. The same-word pages of the ``sparse_extreme`` run send dots one cycle apart that hit one word in
       patterns of hits and misses over five dots (top_full11). No record gives a count of saturated words for it
   * - S1
     - The stream ports are timed from our own mean clock arrival while the neighbours are balanced to 5.1 ns. A legal
       tree at 4.0 ns loses 1.1 ns on the dot input that sign-off does not see, and the outputs' hold is wrong
     - high
     - Stream ports timed against external clocks at the neighbours' 5.1 ns latency (and its fast-corner equivalent
       for hold), our tree aimed close to 5.1 ns, the check repeated in flat timing
     - Constraints of both streams, flat timing with the measured trees
     - Closed on run 34. The constraints count both streams' budgets from the mean clock arrival at our registers,
       which is the locked rule, so the fix is in the tree, the RTL and the repair. Twenty buffers between ``clk``
       and the tree's root add about 2.0 ns ahead of every branch (run 27). The flat check times both streams from a
       neighbour clock 5.1 ns after ``clk`` at the slow corner for setup and hold, and at the fast corner from 5.1 ns
       scaled by our own tree's fast-to-slow ratio (2.177 ns on run 33). Run 31 missed setup on the inputs by 0.364 ns
       on 50 endpoints behind ``ref_ready`` and ``dot_valid``. The RTL freeze was lifted for an output stage that
       takes ``ref_ready`` off the output FIFO's control and a credit count that ``dot_valid`` only selects
       (ecebecd), and the flow's setup repair times the stream inputs from the neighbours' clock (3b5193a). On run 34
       flat timing gives +0.356 ns on the inputs and +0.816 ns on the outputs, and hold +1.506 and +0.738 ns slow,
       +0.629 and +0.181 ns fast (make flat-neighbour, runs/shimla_ref_layout.rst, round nine). The fast-corner
       figure for the neighbours is our assumption, and the integration notes say so
   * - S2
     - The page ended by an APB command after the dots, so lanes could not drop rows beyond the last row, and those
       rows leaked into the next page. A beat sent before the command took effect became a line of the old page
     - high
     - LINES is written before START, lanes drop rows beyond ``ceil(P/2) - 1``, ``dot_ready`` falls after the page's
       last beat and stays low until the next page starts
     - Model case tests/cases/model (6 lines and 3 rows, whose last lines reach rows 3 to 5, all dropped). Testbench runs of
       back-to-back pages with odd and even P
     - Passes. The model case matches the word and bank path, and the model page and the backpressure part of the
       ``workload`` run (pages of 4 and 3 lines back to back, then of 1 and 2 lines) pass (top_full11)
   * - S3
     - ``presetn`` asserted asynchronously into the core changes the write strobe and captured address and data inside
       the setup window of registers and macros that ``presetn`` must not disturb
     - high
     - ``presetn`` enters the core through a synchronizer that also asserts synchronously. The captured strobe,
       address and data are reset by ``rst_n`` only, and the APB hold registers are not reset. A transfer caught by
       ``presetn`` completes wholly or has no effect
     - Testbench run asserting ``presetn`` in each ``clk`` cycle of a write, checking that the target holds the old or
       the new value. The clock-domain crossing check of the synchronizer
     - Passes. The ``presetn`` cases of the ``workload`` run pass as in R3, and the top's crossing check finds the ``presetn`` synchronizer and
       passes all 13 items in the whole sign-off top_full8 (runs/shimla_ref_signoff_5.txt)
   * - T1
     - The slot's age class was formed by continuous assignments that call a function reading the age reference
       from the module. An event-driven simulator re-evaluates such an assignment only when its arguments change,
       so in Icarus a request loaded after the reference moved took a stale class for a cycle, and the crossbar's
       grant order then differed from synthesis
     - medium
     - The reference is passed to the function as an argument
     - Icarus bench tests/unit/slot_age_tb.sv, with a copy of the slot in the old form that must fail
       (make check-slot-age)
     - Passes, and the old form fails it (make check-slot-age at 9661239). The fix changes no logic: the bench,
       the unit benches and the whole sign-offs part_full6 and top_full7 give the same figures as before it
   * - T2
     - The README's latency row still gave 6 cycles after the grant register made it 7
     - low
     - The row gives 7 cycles and the commit of the latency check
     - make check-latency
     - Passes, 7 cycles at all 16 ports

The review of the grant register also ran the old and the new crossbar side by side on random traffic with clears
and asynchronous resets (five seeds, about 60,000 cycles each), traced retire's final-row rule and return timing
with the kit's memory models, and ran a bounded model check of the old slot against the new one, 24 cycles from
reset. Each bank operation of the new design equals the old one a cycle later. The bounded check is not a proof
beyond its depth.
