Throughput of the planned arbitration
=====================================

We ran the cycle model of the crossbar on a full-coverage page to check the 1.25 dots a cycle that the requirements ask
for and to choose the lane FIFO depth.

The model follows dot_in (input register, registered ready, one FIFO a lane), the lanes (one dot a cycle at
``ROWS_PER_CYCLE = 4``, two cycles a dot at 2 and 3), the request registers, the two-entry slots with registered ready,
the oldest-dot-first arbiters with round-robin ties, one output register a port, retire clears at the output stage with
priority (one a cycle, 512 a row), the final-row rule and the row interlock. Every one of the 4,096 nozzles fires on
every line with a random size of 1 to 3. The lane's pipeline ahead of the request registers is not modelled, since it
stalls as one piece and only adds latency. ``ref_ready`` is held at 1.

The page is shortened to 256 print lines (128 rows) to keep the run near three minutes. The steady-state mean and the
worst line are taken over lines 8 to 247, which leaves out the first and last rows' transients. The worst line is the
line with the most cycles between the first beats of it and its successor. The misdirection is fixed per nozzle, as on
a real head, so every line repeats nearly the same pattern and a longer page would not change the figures.

Command, from the repository root, on 4 threads::

    python3 model/throughput.py --lines 256 --threads 4

It took 3 minutes 3 seconds. The table is from the run after the grant register went into the crossbar, which puts
one more cycle between a retire clear's issue and its macro write. Against the run before it, every rate is the same
to three places and every page takes one cycle more.

.. list-table:: Dots a cycle, seed 1, 256 print lines
   :header-rows: 1

   * - ROWS_PER_CYCLE
     - FIFO beats
     - misdirection
     - steady mean
     - worst line
     - whole page
     - cycles
   * - 2
     - 4
     - zero
     - 1.309
     - 1.286
     - 1.309
     - 801,269
   * - 2
     - 4
     - typical
     - 1.110
     - 1.059
     - 1.112
     - 943,188
   * - 2
     - 4
     - extreme
     - 1.078
     - 1.064
     - 1.083
     - 968,346
   * - 2
     - 8
     - zero
     - 1.309
     - 1.286
     - 1.309
     - 801,269
   * - 2
     - 8
     - typical
     - 1.110
     - 1.060
     - 1.112
     - 943,188
   * - 2
     - 8
     - extreme
     - 1.078
     - 1.065
     - 1.083
     - 968,346
   * - 3
     - 4
     - zero
     - 1.328
     - 1.323
     - 1.330
     - 788,687
   * - 3
     - 4
     - typical
     - 1.176
     - 1.152
     - 1.181
     - 887,788
   * - 3
     - 4
     - extreme
     - 1.170
     - 1.162
     - 1.177
     - 890,858
   * - 3
     - 8
     - zero
     - 1.328
     - 1.323
     - 1.330
     - 788,687
   * - 3
     - 8
     - typical
     - 1.176
     - 1.152
     - 1.181
     - 887,788
   * - 3
     - 8
     - extreme
     - 1.170
     - 1.162
     - 1.177
     - 890,858
   * - 4
     - 4
     - zero
     - 1.568
     - 1.536
     - 1.564
     - 670,302
   * - 4
     - 4
     - typical
     - 1.596
     - 1.560
     - 1.592
     - 658,484
   * - 4
     - 4
     - extreme
     - 1.562
     - 1.541
     - 1.565
     - 670,001
   * - 4
     - 8
     - zero
     - 1.568
     - 1.536
     - 1.564
     - 670,302
   * - 4
     - 8
     - typical
     - 1.596
     - 1.560
     - 1.592
     - 658,484
   * - 4
     - 8
     - extreme
     - 1.562
     - 1.540
     - 1.565
     - 670,001

Typical misdirection has a gaussian ``dx`` and ``dy`` of sigma 2 eighths, rounded and clipped to -16 to 15. Extreme
misdirection is uniform over -16 to 15.

At ``ROWS_PER_CYCLE = 4`` every case holds at least 1.54 dots a cycle over its worst line, 23% above the 1.25
required. At 2 and 3 the block falls below 1.25 with misdirection, as expected, since a lane then needs two cycles a
dot and both the rate and the press speed scale with the parameter.

A lane FIFO of 8 beats gains nothing over 4, so we take 4 beats, the smallest that the plan allows.

Plain round-robin grants
------------------------

The plan chose oldest-dot-first grants because a review model with plain round-robin grants gave only about 1.25. Our
model does not reproduce that. With the same slots and plain round-robin grants it gives more, not less, at zero
misdirection::

    python3 model/throughput.py --lines 256 --threads 3 --rows-per-cycle 4 --fifo-depth 4 --round-robin-only

.. list-table:: Dots a cycle at ROWS_PER_CYCLE = 4, FIFO 4 beats
   :header-rows: 1

   * - misdirection
     - oldest first, mean
     - oldest first, worst line
     - round-robin, mean
     - round-robin, worst line
   * - zero
     - 1.568
     - 1.536
     - 1.852
     - 1.764
   * - typical
     - 1.596
     - 1.560
     - 1.651
     - 1.553
   * - extreme
     - 1.562
     - 1.541
     - 1.603
     - 1.545

At zero misdirection the four lanes work on the same beat and meet on the same four ports. Oldest-first grants keep the
lanes in step, so they keep meeting, while round-robin lets them drift apart by the FIFO depth and spread over the
ports. Both choices meet the requirement. The difference matters for the grant loop's timing, where a plain
round-robin is cheaper than an oldest-first selection. We keep the planned arbitration and record this as an open
point. The model's lane drift is bounded by the FIFO depth in both cases, so the 7-bit order tag cannot wrap.

What was not run
----------------

* A page with ``ref_ready`` held low at times. Retire then falls behind and the row interlock can stall the dot port.
* The peak rate with only one lane's nozzles firing, which the testbench measures.
* Other seeds. The figures rest on one misdirection pattern per kind.

Bench seeds against the model
-----------------------------

The bench holds its full pages to within 3% of the model's steady mean, and the committed seed passes (1,622 dots a
kilocycle at typical misdirection, 1,562 at zero). With other seeds of the workload run the RTL renders faster than
the model predicts: ``+seed=2`` gave 1,684 and ``+seed=4`` gave 1,683 dots a kilocycle, 5.5% above the model's 1,596,
so the 3% band fails there. The zero-misdirection run stayed within the band for seeds 2 to 4. The model therefore
under-predicts the RTL on some misdirection patterns, and the band holds for the committed seed only. Both figures
stay far above the 1,250 that the requirements ask. The cause in the model has not been found.

It was found later: this model breaks ties round-robin over the slots, where the RTL does so over the lanes, and it
lacks the spare entries and the lanes' pipeline, which decide which of two line times a page settles in. The
register model (``model/register_model.py``) gives the RTL's figure exactly on seeds 1 to 41, and the bench now holds
its full pages within 1% of it (bench_runs.rst, Register model). This model's figures stand for the plan's choices
above.
