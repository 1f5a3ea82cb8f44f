Testbench in five runs
======================

The testbench's eleven runs took 53 s in Verilator together (top_full10's build, one after another on one core),
against 40 s for all runs. Wall time follows simulated time at about 107 us a second whatever the activity, because
the design's evaluation dominates, and most of the simulated time went into table loads. An APB transfer takes about
200 ns at the specification's 20 ns ``pclk``, so a full nozzle table costs about 420 us and a full profile table
about 160 us, and three runs loaded both.

Change
------

The parts that can share loaded tables now run inside one run, and both clocks keep the specification's periods:

- ``workload`` loads the typical tables once. After its full-coverage page (whose window and figures are unchanged)
  come the one-lane page, the model vectors' profile and page, the backpressure pages, the ``presetn`` cases and the
  core reset part. ``presetn`` in mid-traffic now falls in lines 15 to 17 of the workload page, after the window.
- ``sparse_extreme`` takes the same-word pages on its own profile.
- ``zero_misdirection`` runs 13 lines and measures lines 8 and 9, one with a row retired and one without, since
  without misdirection every line runs alike.
- The model case is a 6-line page on nozzles 0 to 511 with 192 profile entries, so its page needs 256 nozzle writes.
  Its generator had used 64 where the interface gives 128 for the row half of the bank address in its word model,
  which a page of three rows never showed.
- Full readbacks became readbacks at word or entry 0 and every power of two, in every partition, half and quarter,
  and the bench fails if two addresses one bit apart hold the same data.
- The ``ref_ready`` holds across page boundaries are 300 to 500 cycles instead of 1,000 to 2,500, which still keeps
  the 16-word output FIFO full for hundreds of cycles. The 18-line page releases the stream once row progress has
  held the dots back for 256 cycles, and fails if it never does.
- The ``presetn`` sweep reads its sentinel words after each kind's cases instead of after each case.

.. list-table:: Simulated time (us)
   :header-rows: 1

   * - run
     - before
     - after
   * - workload (with model, one_lane, ref_backpressure_pages, reset_core, reset_apb)
     - 860 + 1,146 + 279 + 627 + 432 + 454
     - 2,099
   * - zero_misdirection
     - 703
     - 653
   * - sparse_extreme (with same_word)
     - 351 + 383
     - 577
   * - tables
     - 309
     - 259
   * - reset_both
     - 135
     - 135
   * - all
     - 5,679
     - 3,723

That is 35 s at 107 us a second. The host's speed changed over the day: an hour later the old bench ran at 89 us a
second, and there the new one took 42 s. On the idle host after the last change, one run after another, the five
runs of top_full12's build took 35.7 s and the eleven of top_full10's build 51.8 s. The sign-off's own note, taken
while its other checks share the host, read 48 to 58 s.

A later session's host was slower. With the reference stream's output stage (ecebecd) the five runs took 53.5 s one
after another on the idle host (the workload page 31.0 s), and 47.0 s at f43e231 beside three KLayout threads (the
workload page 26.4 s), about 70 to 79 us a second. That is over the 40 s target, and ``signoff/pending`` lists it
under bench-time. The output stage adds about 70 registers to some 8,000 at the top, which cannot account for it.
A profile of the zero-misdirection page (perf, 60 s) puts 57% of the samples in the simulator's own evaluation
loops (33% in the active region, 14% in the non-blocking region, 10% in trigger evaluation) and no function of the
testbench above 2%, so a faster bench would need fewer simulated cycles, not cheaper checks. The workload run's
page starts at 566 us of its 2,099 us, after reset, the window clear (1.7 us) and the table loads over APB at the
specification's 50 MHz.

Mutants
-------

The top's verdicts are unchanged: 24 of 30 and 18 of 20, the same survivors (bench_mut2 on an intermediate form,
top_full11, and top_full12 on the final one). The partition's sign-off part_full8 caught 26 of 30 against 27 in part_full7. Its mutant 22, line tag
bit 1 of the weight stage held at 0, had slowed one lane's page to 466 beats a kilocycle, under the bound of 480. In
part_full8 the one-lane page ran on the model vectors' profile, whose many zero weights leave the lane idle enough to
hide the loss. The page now runs first after the workload page, on the typical tables, and the mutant fails it again
with 466. The partition's sign-off part_full9 on that bench catches 27 of 30 and 18 of 20 again, with the survivors
of part_full7, and gives SIGNOFF PASS.

The top's two survivors in control logic (107 and 109 in top_full15 and top_mut_p40) change nothing that a
reachable state shows, so no test was added for them:

* 107 holds a slot's head flag at 1 (``xbar_slot.sv`` line 48). The flag is read only with a grant, and an arbiter
  grants only a slot whose head offers a port, which is when the flag is 1 anyway.
* 109 raises ``dot_ready`` at page start whatever the credits (``dot_in.sv`` line 158). A page starts at START or
  when a pending START takes effect, which happens only once the last row of the running page has been cleared.
  By then every lane has popped every beat of that page and all eight credits have come back.

Power
-----

The sign-off takes power from the workload run's activity. Neither configuration named a window, so the figure was
the mean over the whole run, table loads included, and it moved with the run's contents (partition 11.109 mW before,
10.426 mW in part_full8, top 89.98 and 85.96 mW). Both configurations now take the window that the run prints, the
steady state of the full-coverage page, 685,046 to 799,085 ns: 38.419 mW for a partition (part_power1 and
part_full9) and 223.63 mW for the top, whose figure adds each partition's own (top_full12).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - verdict
   * - part_full8
     - d8f27c9
     - FAIL on the figures record alone (power over the whole run, 10.426 against 11.109 mW); mutants 26 of 30
   * - top_full11
     - d8f27c9
     - FAIL on the figures record (85.96 against 89.98 mW) and OPEN on mutants, 24 of 30
   * - part_full9
     - 433f9b2, power over the window
     - SIGNOFF PASS, mutants 27 of 30 and 18 of 20
   * - top_full12
     - 433f9b2, power over the window
     - SIGNOFF OPEN on mutants alone, 24 of 30 and 18 of 20; setup +0.063 ns, hold +0.068 ns as before

Excerpts are in splat_bank_signoff_5.txt and 6.txt and shimla_ref_signoff_8.txt and 9.txt.

Loaded-row pages
----------------

The top's survivor 30, bit 1 of one slot entry's line tag held at 0 (``xbar_slot.sv`` line 135), makes a request of
line 2r+8 in that entry look like one of line 2r+6 for odd r, so the retire unit waits for it before it decides row
r. The interface says that line 2r+8 never delays row r, but the bench had checked that only from an idle block,
where the row is decided before line 2r+8's first requests reach the slots. At 16aaf76 the ``sparse_extreme`` run
gains two 11-line pages that check the rule on a loaded block (doc/interface.rst, Latency and throughput):

- every nozzle of 0 to 511 and 3,584 to 4,095 points four lines up (dy of -16) and is steered by its dx into word
  groups whose bank is 0 (with the second word in bank 1), or else 2 (second word in bank 3), or neither;
- line 9 ends with 16 beats in which every nozzle of the first kind fires at size 3, so that its requests still
  wait in the crossbar when line 10 begins;
- line 10 follows at once; in one page its first 64 beats fire every nozzle of the second kind, in the other they
  carry no drop. Everything else, the dot source at 100% and ``ref_ready`` held at 1, is the same.

The two lines meet on no bank port, so the design sends row 1 at the same cycle in both pages, 56 cycles after the
beat that ends line 9. Before the pages went in, a simulation of top_full18's mutated netlist on the changed bench
showed mutant 30 failing them, 56 against 58 cycles, while the design and mutant 9 passed; top_full19 below confirms
it. A first version of the pages let the dot source pause after line 9, as it does after the final beat of a row
measured from an idle block, so line 10 never reached the crossbar before the decision and mutant 30 passed; the
pages now mark row 1 so that line 10 follows at once.

The whole sign-offs on this bench, part_full14 and top_full19 (run 34's layouts), give:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - mutants, all
     - mutants, control
   * - splat_bank (part_full14)
     - SIGNOFF PASS
     - 27 of 30, survivors 0, 18, 23 as before
     - 18 of 20, survivors 109, 111
   * - shimla_ref (top_full19)
     - SIGNOFF OPEN on the mutants alone
     - 25 of 30 against 26, survivors 5, 7, 8, 9, 14
     - 18 of 20, survivors 107, 109

Survivor 9, the spare-entry compare of lane 1's path 2, was the other target. It holds lane 1's line count back only
while that path's spare entry is full when the lane's last request of the line leaves its paths. About 300 variants
of the pages in simulation (line 9's tail in chosen banks, camera rows and lanes, and line 10 in other banks, with
single or double words) never met that: a lane issues a dot only when every path that the dot needs has room, so its
paths fill and drain together unless one path's bank port is busier, and the other lanes' requests that would make
it busier hold those lanes back as well, within the dot port's eight beats of lane drift. signoff/pending keeps the
reasons for the five survivors.

Bench time on this session's host, each run one after another from the sign-off's build (runs/README.rst):

.. list-table::
   :header-rows: 1

   * - build
     - reset_both
     - sparse_extreme
     - tables
     - workload
     - zero_misdirection
     - all
   * - top_full18 (0c52025), idle host
     - 1.2 s
     - 5.0 s
     - 2.2 s
     - 18.5 to 19.3 s
     - 5.8 to 6.0 s
     - 32.8 and 33.7 s
   * - top_full19 (16aaf76), beside a one-core check
     - 1.2 s
     - 7.6 to 7.7 s
     - 2.3 s
     - 19.2 to 19.5 s
     - 5.8 to 6.1 s
     - 36.5 s twice

The pages add 277 us of simulated time, 3,723 to 4,000 us in all. On the previous session's host the bench ran at
70 to 79 us a second, where it would take about 57 s; the 40 s target therefore holds on this host and not on that
one (signoff/pending, bench-time).

Lane tail pages
---------------

Survivor 9 of the top's draw, the spare-entry compare of lane 1's path 2 held at 1 (``lane_path.sv`` line 105),
holds lane 1's line count back while that path's spare entry is full. It moves row r only if the path's spare holds
requests of line 2r+8 when the lane's last request of line 2r+7 leaves its paths, and stays full until every slot has
let line 2r+7 go. The loaded-row pages never met that (see above). This time the search ran on a copy of the bench
and the RTL outside the repository: the mutant as a run-time switch in lane 1's path 2, probes on the lane's paths,
the crossbar's slots and the retire unit, and a page generator with knobs for each lane's camera rows, bank classes,
firing rates and first and last firing beats in lines 9 and 10. Of 2,544 random variants, 18 had the spare full at
that moment, and in none did it stay full long enough: in the best, it emptied one cycle too early. A first local
search (26 rounds of 14 variants) made no progress, partly because a fault in the copy's generator let its defaults
override some knobs. The probes then pointed to a page where lane 1 alone carries the last of line 9 (the other lanes
fire line 9 sparsely on row 5, lane 1 fully on rows 2 to 5) and the other lanes already queue line 10 on lane 1's row
5 port; a second local search from that page found, in its 14th round of 14 variants, one where the mutant sends row 1
a cycle late. At ceb811c that page pair joins the ``sparse_extreme`` run (doc/interface.rst, Latency and throughput):

- line 9 ends with 32 beats in banks 2 and 3 on camera row 5: lane 1 fires every such nozzle with footprints on
  rows 2 to 5 (dy -8), lanes 0, 2 and 3 fire 30% of theirs with footprints on row 5 alone (dy 12), all at size 1;
- line 10 follows at once; in one page its first 61 beats fire at size 3 in banks 0 and 1, lane 1 on rows 4 and 5
  (dy 0, two words), the others on row 5 (dy 8; lane 0 one word in bank 0 or 1 from beat 3, lane 2 two words, lane 3
  one word in bank 0); the other page carries no drop there;
- the nozzle table's dx values and the drops come from fixed seeds of the bench's own generator.

The design sends row 1 40 cycles after the beat that ends line 9 in both pages; the mutant sends it at 41 in the page
whose line 10 fires.

Probe: pages from one state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same copy of the bench showed that the two pages of a pair need not start from one state. With another set of
knobs, two identical pages without line 10's drops, run one after the other, sent row 1 49 and 50 cycles after line
9; with a core reset before each, both sent it at 49, and so did the pair that differs in line 10. The cause was not
isolated: the arbiters' round-robin pointers and the slots' pointers keep their values from one page to the next and
are candidates, as is the phase below. Both pairs of the ``sparse_extreme`` run now start each page after a core
reset, and the interface states the rule for pages fed alike from the same state. The first pair's figures do not
move: 56 against 56 for the design, 56 against 65 for mutant 30 (58 before the resets).

A reset does not fix the phase, though. START crosses from the APB clock, so a page's first beat is taken a varying
number of cycles after the reset's release, and the crossbar moves its age reference every second cycle. On
ceb811c's bench the design's pages started 343 and 342 cycles after the reset (first pair) and 343 and 344 (lane tail
pairs), and sent row 1 at equal times. Mutant 1 of top_full21's draw, the same-lane tie between two heads inverted
(``xbar.sv`` line 85), failed both pairs with first beats 343 and 338 cycles after the reset (68 against 67, 41
against 40). A trial that ended each twin page by a core reset once row 1 had moved gave every page 343 cycles
(mutated netlist with no mutant on); there mutant 1 sent row 1 at 68 and 68, 41 and 41, and passed the run. So that
catch rested on the two pages starting at different phases, a difference that the design does not show on these
pages. Mutant 1 also fails the workload run, which the sign-off had not reached for it: 1,668 dots a kilocycle
against the model's 1,596, and a wrong reference word (page 2, row 0, group 1: cf97ffff for d297ffff); it passes
zero_misdirection, tables and reset_both.

The trial is kept at a051ba0: each twin page now ends by a core reset once row 1's words have moved, so the pages
of a pair start at one phase on this bench (the phase is not enforced; it comes out equal here), and the rest of
each page, line 10 and rows 2 to 5, is no longer streamed. That saves about 57 us of simulated time (sparse_extreme
1,083 us against 1,140). The whole sign-offs on this bench:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - mutants, all
     - mutants, control
   * - splat_bank (part_full16, a051ba0)
     - SIGNOFF PASS
     - 27 of 30, survivors 0, 18, 23 as before
     - 18 of 20, survivors 109, 111
   * - shimla_ref (top_full22, a051ba0)
     - SIGNOFF PASS
     - 26 of 30, survivors 5, 7, 8, 14; mutant 1 caught by the workload run, 9 and 30 by sparse_extreme
     - 18 of 20, survivors 107, 109

Bench time from top_full22's build, one run after another on this session's idle host: 38.6 and 38.8 s
(sparse_extreme 9.7 to 9.8 s, workload 19.5 s). Whether the design's row time can depend on the starting phase on
other pages was not searched.

Sign-off
~~~~~~~~

On the mutated netlist of top_full19's draw, before the pages went in, the changed bench passed the design and failed
mutant 9 (40 against 41) and mutant 30 (first pair, 56 against 65). The whole sign-offs on this bench (run 34's
layouts) give:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - mutants, all
     - mutants, control
   * - splat_bank (part_full15, ceb811c)
     - SIGNOFF PASS
     - 27 of 30, survivors 0, 18, 23 as before
     - 18 of 20, survivors 109, 111
   * - shimla_ref (top_full20, ceb811c)
     - SIGNOFF FAIL on the pending row alone: nothing failed under shimla_ref:mutants:all
     - 26 of 30 (86.7% against 85), survivors 5, 7, 8, 14
     - 18 of 20, survivors 107, 109
   * - shimla_ref (top_full21, b376229, the row removed)
     - SIGNOFF PASS
     - 26 of 30, survivors 5, 7, 8, 14
     - 18 of 20, survivors 107, 109

The four survivors at the top stay without a test, for these reasons (they stood in ``signoff/pending`` until
b376229):

- 5, the bank port's input_valid without reset (``bank_port.sv`` line 26): it differs only while the partition is in
  reset, and the top's output registers hold op_valid at 0 through the same reset and for 8 cycles after it.
- 7, pop_read held at 0 in a slot's head select after a pop (``xbar_slot.sv`` line 68): a pop that moves the read
  pointer to entry 1 has just emptied entry 0, and entry 0 is loaded in that cycle only when the slot was empty or
  full, when no pop or no push can happen, so no reachable state shows it.
- 8, the nozzle table read enable (``lane_fetch.sv`` line 106): its extra reads land on or after the edge that
  captures the word a dot needs, and no register takes them; an APB write meets them only as a write-through on the
  macro's output, which no register takes either.
- 14, path 6's line-tag bit 1 ignored in lane 1's pending lines (``lane_requests.sv`` line 125): lane 1 may count a
  line while its request still waits in that path, but the request waits there only behind a full slot, whose older
  entries hold the retire unit back until the request itself is in the slot; the gap would need a slot to hold a
  request of line 2r+4 after every lane has passed line 2r+7, which row r-1's decision rules out.

The proofs that would set them aside time out on this design at the 20 s of CPU that each proof gets.

Bench time, each run one after another from top_full21's build on this session's idle host: reset_both 1.2 s,
sparse_extreme 10.1 s, tables 2.2 to 2.3 s, workload 18.9 to 20.0 s and zero_misdirection 5.8 s, 38.4 and 39.5 s in
all against 40 s. The lane tail pages and the resets add about 2.5 s to sparse_extreme (7.6 s at top_full19) and
about 285 us of simulated time. On the previous session's slower host (70 to 79 us a second) the five runs would take
about 61 s (signoff/pending, bench-time).

Probe: other seeds of the workload page
---------------------------------------

The testbench takes ``+seed=N`` (default 1, the only seed that the sign-off runs). The five runs of top_full19's
build were run with seeds 2 to 11 (``+test=NAME +seed=N``, one after another per seed, 12 at a time). Every run
passed but the workload run, which failed for 9 of the 10 seeds on one check alone: its full-coverage page at
typical misdirection ran more than 3% faster than the cycle model's 1,596 dots a kilocycle. The zero-misdirection
page gave 1,569 for every seed. Seeds 12 to 41, run the same way, gave the same picture: every run but the workload
passed at every seed, and the workload failed the 3% check alone in 29 of 30, at 1,620 to 1,745 dots a kilocycle. No
seed from 2 to 41 failed a data, protocol, reset or table check.

To tell the page from the model, the typical nozzle table that each seed draws was written out by a copy of the
bench (a testbench may not write files, so this copy is not committed) and given to the cycle model
(model/throughput.py, 64 lines, ``ROWS_PER_CYCLE = 4``, 8-beat FIFOs) in place of its own draw:

.. list-table:: Dots a kilocycle at typical misdirection, same nozzle table
   :header-rows: 1

   * - seed
     - cycle model
     - RTL (window, lines 8 to 14)
     - RTL over model
   * - 1
     - 1,590
     - 1,622
     - +2.0%
   * - 2
     - 1,595
     - 1,684
     - +5.6%
   * - 3
     - 1,591
     - 1,613
     - +1.4%
   * - 4
     - 1,592
     - 1,683
     - +5.7%
   * - 5
     - 1,593
     - 1,668
     - +4.7%
   * - 6
     - 1,591
     - 1,736
     - +9.1%
   * - 7
     - 1,585
     - 1,737
     - +9.6%
   * - 8
     - 1,587
     - 1,729
     - +8.9%
   * - 9
     - 1,580
     - 1,682
     - +6.5%
   * - 10
     - 1,586
     - 1,734
     - +9.3%
   * - 11
     - 1,590
     - 1,738
     - +9.3%

The model's own draws give 1,578 to 1,602 over seeds 1 to 12 and 1,568 at zero misdirection for every seed. So the
model and the RTL agree at zero misdirection, and at typical misdirection the RTL is 1.4% to 9.6% faster than the
model on the same table, by an amount that the table decides and the model does not show. The bench's two-sided
check against 1,596 holds only because its seed-1 table sits at +2.0%. The RTL still exceeds the 1,250 floor on
every table, and no seed failed a data or protocol check. The cause, a difference between the RTL's arbitration
and the model's, was not found this session, so the rule that the block performs as the model does (within 3%) is
met on the bench's page and not in general. signoff/pending lists it under bench-model.

One difference was found. The model holds one request register a path and loads a lane's next dot only when every
register that the dot needs is empty, while the RTL's ``lane_path`` keeps a spare entry behind its request register
and loads when each path held at most one request at the last edge. A copy of the model with that second entry (not
committed) gives 1,654, 1,675, 1,670 and 1,674 on the tables of seeds 1, 3, 7 and 10, against the RTL's 1,622,
1,613, 1,737 and 1,734, and still 1,568 at zero misdirection. The missing entry thus accounts for most of the mean
gap, about 5% of the 6.6% by which the RTL leads over seeds 1 to 11, but not for the RTL's spread from table to
table, which the model's age handling (exact tags, where the RTL has eight saturating age classes) or the lanes'
pipeline ahead of the request registers may explain. The committed model and its figures are unchanged.

The RTL's line times, which the workload run prints, show where the spread comes from. Lines 4 to 7, before any row
retires, settle at one time each, and lines 8 to 12, with a row retired every second line, settle at another, but
the two differ from table to table in either direction: 2,281 then about 2,560 cycles a line with seed 1, 2,544 then
about 2,570 with seed 3, and 2,534 then about 2,340 with seed 7. The model settles at about 2,580 for every table.
So the RTL falls into steady states a few percent apart that the model does not reproduce. They do not depend on the
page's history: with ``dot_valid`` offered in 60%, 80% or 95% of cycles until line 4 and in every cycle after it (a
copy of the bench, not committed), lines 8 to 12 took exactly the same cycles as before at seeds 1, 3 and 7. Each
table thus fixes one steady state in the RTL. A copy of the model with the RTL's eight saturating age classes on top
of the spare entry gave the same figures as with the spare entry alone. Lines 13 to 17, whose footprints start to
fall below the page's last row, run faster than lines 8 to 12 with seeds 1 and 3 but not with seed 7, and the window
takes in lines 13 and 14.

The gap follows the vertical misdirection. With the same copy of the bench, each seed's typical table was run with
its dy set to 0 and, separately, with its dx set to 0, and the cycle model was given the same tables:

.. list-table:: Dots a kilocycle, one axis of the typical tables
   :header-rows: 1

   * - seed
     - dx only, RTL
     - dx only, model
     - dy only, RTL
     - dy only, model
   * - 1
     - 1,574
     - 1,571
     - 1,711
     - 1,585
   * - 3
     - 1,572
     - 1,639
     - 1,714
     - 1,589
   * - 7
     - 1,578
     - 1,570
     - 1,712
     - 1,588

With horizontal misdirection alone the two agree at seeds 1 and 7 (seed 3's model figure stands apart), and with
vertical misdirection alone the RTL is a steady 8% faster than the model at every seed. The trial copy with the
spare entry gives 1,578, 1,577 and 1,581 with dx alone, within 0.4% of the RTL, but 1,633, 1,624 and 1,630 with dy
alone, still about 5% short. The model's handling of footprints whose rows differ from dot to dot is therefore where
to look next.

The cause was found in a later session (Register model, below).

Register model
--------------

We traced the RTL's grants, slot heads and lane advances over 40,000 cycles of seed 1's dy-only page in an
instrumented copy of the bench (not committed). Every port granted a head of the oldest age class present, in every
cycle, and the lanes moved in step in the RTL and in the model alike, at most four dots apart. The RTL's lines 4 to 7
took 2,318, 2,301, 2,302 and 2,301 cycles, the trial model with the spare entry 2,457 to 2,499.

The difference was the tie break. Dots of one beat carry the same order tag in all four lanes, so ties are the common
case. The plan's model rotates its pointer over the 32 slots and sets it after the slot last granted, so the granted
lane's later paths come first again. The RTL rotates over the lanes, starting after the lane last granted at the port,
and takes the lower path within a lane. With lane round-robin in the trial copy, lines 4 to 7 took 2,317, 2,301, 2,302
and 2,301 cycles.

That copy then matched the RTL within 0.2% on 6 of the 11 seed tables and missed by up to 6.9% on the others. The
misses all began at line 8, where row 0 retires. On seed 3's table lines 1 to 7 agreed within three cycles, but the
copy started row 0's clears 47 cycles after line 8's first beat and the RTL 62 cycles after it, because the copy loads
dots from the lane FIFO straight into the request paths, and the RTL passes them through seven stages. Line 8 then
took 2,385 cycles in the copy and 2,592 in the RTL. On a full-coverage page the block settles in one of two line
times, about 2,280 and 2,540 cycles at typical misdirection, and the phase of the row clears against the lanes' work
selects which. The plan's model never showed the faster one.

``model/register_model.py`` follows the RTL's control path register by register, without data: the dot input's
credits, interlock and lane FIFOs, the lanes' seven stages, request paths with their spare entries, advance and line
counts, the slots with their registered ready and head, the arbiters and age reference, and the retire unit's
final-row registers and clears. It takes the page that the bench prints and gives the bench's window figure. Over
the workload pages of seeds 1 to 41 (``make check-model-seeds`` at b875338, four runs at a time, 4 minutes 26 s beside
a sign-off) it gives exactly the RTL's figure at every seed, and the time of each of lines 1 to 17 to the cycle. The
figures lie between 1,615 and 1,746, and every one of the 41 runs passed. The same sweep at 348c450, whose tables
the simulator drew in the other order (below), gave the same result on those tables. On the zero-misdirection page
the model's lines take 2,558 and 2,666 cycles as the RTL's do.

.. list-table:: Workload window, dots a kilocycle, register model and RTL equal at every seed
   :header-rows: 1

   * - seed
     - figure
     - seed
     - figure
     - seed
     - figure
     - seed
     - figure
   * - 1
     - 1,740
     - 12
     - 1,675
     - 23
     - 1,726
     - 34
     - 1,676
   * - 2
     - 1,729
     - 13
     - 1,684
     - 24
     - 1,735
     - 35
     - 1,734
   * - 3
     - 1,678
     - 14
     - 1,730
     - 25
     - 1,734
     - 36
     - 1,727
   * - 4
     - 1,727
     - 15
     - 1,732
     - 26
     - 1,706
     - 37
     - 1,746
   * - 5
     - 1,724
     - 16
     - 1,678
     - 27
     - 1,619
     - 38
     - 1,726
   * - 6
     - 1,695
     - 17
     - 1,615
     - 28
     - 1,726
     - 39
     - 1,732
   * - 7
     - 1,734
     - 18
     - 1,680
     - 29
     - 1,735
     - 40
     - 1,728
   * - 8
     - 1,732
     - 19
     - 1,628
     - 30
     - 1,671
     - 41
     - 1,729
   * - 9
     - 1,710
     - 20
     - 1,676
     - 31
     - 1,676
     -  
     -  
   * - 10
     - 1,689
     - 21
     - 1,740
     - 32
     - 1,686
     -  
     -  
   * - 11
     - 1,675
     - 22
     - 1,740
     - 33
     - 1,667
     -  
     -  

The bench changed with it (97f49f0, 6d78c6a and b875338):

- The workload page's tables take a generator of their own, seeded by the run's seed alone. The shared generator
  also draws in every cycle, so its state at the page depends on everything that ran before it, reset timing
  included, and the page's figure depends on its table.
- Even so, the seed-1 table differed between Verilator, which the sign-off builds the bench with, and the project's
  simulator: 1,740 and 1,734 dots a kilocycle, each exactly the register model's figure on its own table. The order
  in which a call's arguments are evaluated is left to the simulator, and ``entry(gauss, gauss, range)`` drew the
  gain first in Verilator and last in the other. Entries are now drawn gain, dy, dx in separate statements, the
  order that Verilator always used, so its five runs gave the same logs line for line, and both simulators draw the
  same tables. A Python copy of the generator gave both tables from the seed, one order each.
- Both full pages are held within 1% of the register model's figure for them, 1,740 on the workload page at seed 1
  and 1,569 on the zero-misdirection page. They were held within 3% of the plan model's means, 1,596 and 1,568. The
  seed-1 page is new, so its figure moved from 1,622 to 1,740, and the power window with it.
- ``+print_nozzles`` prints a page as the model takes it, ``+tables_only`` ends the run there, and ``+model_figure``
  sets the workload's expected figure for another seed.
- The table print first used two nested loops of 64 passes. Verilator unrolled them into 4,096 format calls, the
  bench's main C++ file grew from 1.9 to 6.8 MB, and gcc was still compiling it after 51 minutes in both sign-offs
  started at 348c450 (top_full23 and part_full17, stopped). One loop of 4,096 passes is not unrolled. The next pair,
  top_full24 and part_full18, failed to build the bench, because a comment that begins with the word 'verilator' is
  read as a pragma. Started again under the same names at 6d78c6a, they were stopped once top_full24's bench showed
  the Verilator table's 1,740.

CI runs ``make check-model``: the bench prints both pages, and the model must give exactly the figures that the bench
expects. A copy of the workload log that expects one more fails it. The model covers full-coverage pages with
``dot_valid`` and ``ref_ready`` held at 1. Sparse pages, stalls on either stream and page boundaries are not modelled,
so it says nothing on the twin pages' start phase (Probe: pages from one state).

Both levels pass their whole sign-off on b875338's bench, run beside each other with ``--record``, which writes the
figures to runs/signoff.csv and leaves the record check not applicable:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - workload figure, window
     - power in the window
     - mutants
   * - part_full19
     - SIGNOFF PASS, 28 passed
     - 1,740, 686,142 to 792,400 ns
     - 43.449 mW (38.419 before)
     - 27 of 30, survivors 0, 18 and 23 as before
   * - top_full25
     - SIGNOFF PASS, 30 passed
     - 1,740, the same window
     - 227.24 mW (224.87 before), 246.49 mW in top_full26
     - 26 of 30, survivors 5, 7, 8 and 14 as before

The power moves with the new page, whose window is 7% shorter for the same dots. The top counts each partition with
its own run's power, and top_full25, run beside part_full19, took 38.64 mW from an earlier run. top_full26, run
after it on the same design and testbench, took part_full19's 43.45 mW, gave 246.49 mW and failed the record check on
power alone, with every other check passed. The figure was written again with ``--only power --record``, and
top_full27 then gave SIGNOFF PASS with 31 checks passed, the record included, and the same mutants
(shimla_ref_signoff_22.txt). The 1% band caught none of the
four survivors at the top. The runs took 43 and 44 s in all, each level beside the other's sign-off. Excerpts are in
splat_bank_signoff_12.txt and shimla_ref_signoff_20.txt.

Where the bench checks the interface's figures
----------------------------------------------

The interface states its latency and throughput rules without the runs that check them (doc/interface.rst, Latency
and throughput). These are the checks on the bench of b875338:

- Row latency from an idle block: the ``sparse_extreme`` run expects the row's first word at the 24th edge after the
  beat that makes it final, at rows 0, 1 and 2 of an 11-line page. After the beat that makes row 1 final, line 10
  follows with every nozzle firing in its first 32 beats.
- Row latency on a loaded block: the same run's two pairs of 11-line pages (Loaded-row pages and Lane tail pages,
  above), each page from a core reset and ended by one once row 1 has moved. The pages of a pair start at one phase
  on this bench, 343 cycles after their reset, but the bench does not enforce that phase (Probe: pages from one state).
- Throughput: the workload run's full-coverage page and the ``zero_misdirection`` page are each held within 1% of the
  register model's figure for that page, 1,740 and 1,569 dots a kilocycle, and ``make check-model`` holds those
  expected figures to the model's.

Probe: the edge of a refusal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface said that, while the core is not READY, the slave answers at the first ``pclk`` edge after the one at
which it sees ``apb_psel``. Read at the ports, that is the transfer's second edge. A transfer that follows a refused
one at once, with ``apb_psel`` held at 1, is answered at its third edge instead. The slave ends a transfer by going
from RESPOND to RELEASE, and returns to IDLE one edge later once the acknowledge is 0. Only IDLE takes a new
transfer, so the held ``apb_psel`` is taken at the new transfer's second edge and answered at its third. After a
transfer that went to the core, RELEASE lasts until the acknowledge has crossed back. The extra edge breaks no APB
rule and stays within the 16-cycle bound, so the RTL is unchanged and the interface now states both cases (APB
transfers).

To confirm the figures, a monitor bound into the testbench of ddebc4b, kept outside the repository, counted the edge
at which each transfer ended in the five runs (seed 1). It took the ports' values at the falling ``pclk`` edge, which
are those that the next rising edge samples. A transfer counts as refused at its start when it ends with
``apb_pslverr`` and the slave never raised its request.

.. list-table::
   :header-rows: 1

   * - transfer
     - transfers
     - answered at edge
   * - refused at its start, after an idle ``pclk`` cycle
     - 52
     - 2
   * - refused at its start, straight after a transfer refused at its start
     - 1,591
     - 3
   * - refused at its start, begun while the slave's synchronizers settle after ``presetn``
     - 5
     - 6
   * - served, straight after a transfer refused at its start
     - 57
     - 7 or 8
   * - every other transfer
     - 10,654
     - 4 to 11

No run refused a transfer at its start straight after a served transfer, so the RELEASE wait after the core's
acknowledge is not counted for that case. The testbench itself checks each transfer's response and fails one that
lasts over 2,000 cycles. It checks neither the answer edge nor the 16-cycle bound, which stands in the README's open
items.

Bench time on a new host
------------------------

At 1081ea8 the session's host was new, and both levels were rebuilt and signed off there (part_full20, top_full28).
Neither sign-off's bench check noted a total over 40 s. From top_full28's build, one run after another on the idle
host, each run's binary started by hand outside the repository:

.. list-table::
   :header-rows: 1

   * - pass
     - reset_both
     - sparse_extreme
     - tables
     - workload
     - zero_misdirection
     - all
   * - first
     - 0.6 s
     - 6.1 s
     - 1.5 s
     - 11.2 s
     - 2.8 s
     - 22.3 s
   * - second
     - 0.5 s
     - 5.1 s
     - 1.4 s
     - 9.1 s
     - 3.7 s
     - 19.9 s

That is about twice the speed of the previous session's host (37.2 and 38.4 s at b875338) on the same testbench. The
workload run printed 1,740 dots a kilocycle and BENCH PASS. The 40 s target still depends on the host (signoff/pending,
bench-time).
