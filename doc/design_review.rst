Shimla-REF design review
========================

The plan was reviewed twice by readers who had only the requirements and the plan, and who worked concrete cases
through it. R1 to R9 come from the first review and S1 to S3 from the second. Every finding below held for the plan and
has been fixed in it or in the specification. The status names the run or test that covers the finding, or says
"planned" where it has not run yet.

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
     - model run in runs/throughput.rst (at least 1.54 at every misdirection), testbench runs planned
   * - R2
     - A one-entry slot with a registered ready passes a request every second cycle, so a lane peaks at half a dot a
       cycle
     - high
     - Two-entry slots whose registered ready means one entry free after this edge, with no added stage when empty
     - Testbench run with only one lane's nozzles firing, which must take a beat every two cycles
     - The first form of the check asked for 500 beats per 1,000 cycles over a window that held row clears, and
       failed at 491. Lines without a clear took exactly 1,024 cycles, while a line in which a row was retired took
       1,097, because the clear takes its bank port ahead of the lane and row ``r`` is cleared while the lane's dots
       reach row ``r + 4`` in the same macro. The specification now gives the peak rate for cycles without a clear and
       at least 480 over a whole page. The ``one_lane`` run passes with 500 over its 11 lines without a clear and 491
       over its 16-line page
   * - R3
     - ``presetn`` falls after the core has seen a write request, and the core carries it out later, with reset
       address or data
     - high
     - ``presetn`` also resets the core end of the handshake, the core captures address and data when it first sees
       the request, and the minimum reset length covers both domains
     - Testbench run asserting ``presetn`` in each ``pclk`` and ``clk`` cycle of a write and of a read, then checking
       every register and table word
     - planned
   * - R4
     - The first access after ``presetn`` rises reaches a slave still in its synchronized reset and hangs or is lost
     - medium
     - ``apb_pready`` is low while the slave is in reset, and a transfer starts on ``apb_psel`` with or without
       ``apb_penable``
     - Testbench run with a write and a read in the first ``pclk`` cycle after each reset ends
     - planned
   * - R5
     - A new page starts while the old page's last rows retire, and its line 0 writes into a row still held
     - high
     - START stays pending and ``dot_ready`` low until the old page's last row has been cleared
     - Testbench run of back-to-back pages with START right after the last beat, and with ``ref_ready`` held low
       across the boundary
     - planned
   * - R6
     - With pins in the inner half of each partition edge the top crowds the spine's centre to about 80% and leaves
       450 um plain strips at its ends, and a slot-to-centre path grows to 2.2 mm
     - high
     - Pins spread along the whole edge, slots beside their pins, arbiters and output registers at the centre, spine
       width set at global route, cross-spine paths budgeted for 1.5 mm
     - Top placement and global route with the congestion map, the channel-width check, placed timing of the grant
       loop and the centre-to-bank path
     - planned
   * - R7
     - Partition latency is partly wire, the top's padding is gates, and they scale differently, so hold from the
       output registers to the bank port registers fails at the fast corner on about 670 inputs
     - high
     - Padding in the common trunk, balance checked at both corners, minimum delays in the partition port budgets
     - Flat timing with extracted parasitics at both corners, insertion delay and skew at both corners
     - planned
   * - R8
     - An early clock on the macros spends half the 0.7 ns skew limit while the read path has 0.3 ns of slack without
       it, and the macro hold figures were too low
     - medium
     - Macros clocked with their registers, delay cells on macro inputs
     - Routed timing of the macro read and input paths at both corners and the skew check
     - planned
   * - R9
     - An update two cycles behind another to the same word reads at the edge of the older write, where the macro's
       read data is undefined
     - low
     - The bank port keeps the two previous sums and forwards the newer match
     - Testbench runs with updates to one word one, two and three cycles apart and at saturation
     - planned
   * - S1
     - The stream ports are timed from our own mean clock arrival while the neighbours are balanced to 5.1 ns. A legal
       tree at 4.0 ns loses 1.1 ns on the dot input that sign-off does not see, and the outputs' hold is wrong
     - high
     - Stream ports timed against external clocks at the neighbours' 5.1 ns latency (and its fast-corner equivalent
       for hold), our tree aimed close to 5.1 ns, the check repeated in flat timing
     - Constraints of both streams, flat timing with the measured trees
     - planned
   * - S2
     - The page ended by an APB command after the dots, so lanes could not drop rows beyond the last row, and those
       rows leaked into the next page. A beat sent before the command took effect became a line of the old page
     - high
     - LINES is written before START, lanes drop rows beyond ``ceil(P/2) - 1``, ``dot_ready`` falls after the page's
       last beat and stays low until the next page starts
     - Model case tests/cases/model (6 lines and 3 rows, whose last lines reach rows 3 to 5, all dropped). Testbench runs of
       back-to-back pages with odd and even P
     - model case generated and checked against the word and bank path, testbench runs planned
   * - S3
     - ``presetn`` asserted asynchronously into the core changes the write strobe and captured address and data inside
       the setup window of registers and macros that ``presetn`` must not disturb
     - high
     - ``presetn`` enters the core through a synchronizer that also asserts synchronously. The captured strobe,
       address and data are reset by ``rst_n`` only, and the APB hold registers are not reset. A transfer caught by
       ``presetn`` completes wholly or has no effect
     - Testbench run asserting ``presetn`` in each ``clk`` cycle of a write, checking that the target holds the old or
       the new value. The clock-domain crossing check of the synchronizer
     - planned
