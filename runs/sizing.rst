First synthesis and the sizing parameter
========================================

The requirements size the block by ``ROWS_PER_CYCLE``, the footprint rows that a lane weights each cycle (planned 4,
accepted 2 to 4), and estimate about 24,000 cells a partition and 32,000 at the top. We counted cells at the first
synthesis of each level with the parameter at 4, at the slow corner, with the partition as a black box at the top.

.. list-table:: Synthesized cells at ``ROWS_PER_CYCLE = 4``
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - estimate
     - run
   * - splat_bank
     - 10,135
     - 2,554
     - 196,304 (plus 664,608 of macros)
     - 24,000
     - ``make synth``, commit 8c320b9
   * - shimla_ref
     - 53,734
     - 6,562
     - 771,395
     - 32,000
     - ``make shimla_ref-synth``, commit 594fd19

The parameter stays at 4. The cycle model (runs/throughput.rst) gives 1.11 dots a cycle at 2 and 1.18 at 3 with
typical misdirection, both under the 1.25 that the press needs, so the only accepted value that keeps up is 4. At 4
the partition is well under its estimate and the top well over it.

- The partition's lane, tables and bank ports need fewer cells than the estimate assumed. Its area is set by the
  seven macros (664,608 um2 against 196,304 um2 of cells).
- At the top, the crossbar takes about 48,000 of the 53,700 cells. Its 16 selects of 32 requests of about 40 bits
  take about 18,000 and the 32 two-entry slots most of the rest.

Neither level was padded or cut to come nearer its estimate. The sign-off's size check holds each level to 1.5 times
the specification's planned cells (48,000 and 64,000), so both pass it (9,748 mapped cells of 48,000 in the
partition's first sign-off run). Note that these two planned figures are twice the requirements' estimates of 24,000
and 32,000.
