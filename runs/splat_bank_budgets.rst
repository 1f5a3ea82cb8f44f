Partition port budgets from the top's placements
================================================

The partition's constraints gave every port a minimum delay of 0 and a maximum delay per interface group. We measured
the top-side delay of every partition pin in the top's four placements, derived one set of minimum delays that holds
in all of them, wrote it into both modes' constraints, rebuilt the partition with it and ran the partition's whole
sign-off. The derivation and the final table are in the plan (partition port budgets).

Measurement
-----------

``flow/splat_bank/port_budgets.sh`` runs the router in one session a corner and mode on a top database, with the
partition's timing views and the top's own constraints of that mode. A session on the partition's routed database
first gives the partition's mean register arrival (1.2956 ns slow, 0.5575 ns fast), which is the zero of the
partition's budgets. For each instance and each port group the session reports the shortest and longest top-side
delay, expressed as the external delay that it makes in the partition's frame, and the count of pins outside the
group's budgets::

    TOP_DB=... PARTITION_DB=... PARTITION_VIEWS=... OUT=... flow/splat_bank/port_budgets.sh

Each run took 7 to 11 s for its six sessions, on four threads. The top databases were copies taken before the top was
rebuilt, all over the partition layout of commit 9ecac9e, whose routed database and views were copied with them.

.. list-table::
   :header-rows: 1

   * - run
     - top database
     - top setup slack after repair
   * - budgets 1
     - global route of commit 75c3337 (grant loop change, since taken back), 0.9 mm spine
     - -2.308 ns
   * - budgets 2
     - global route built from commit 7e2f974 with placement changes in progress, 0.9 mm spine
     - -0.553 ns
   * - budgets 3
     - global route of commit b366aa6, 1.2 mm spine, balanced reset and scan enable trees
     - +0.076 ns

Every group must match pins on every instance, each pattern on its own. Two bad inputs show that the measurement
stops there::

    INSTANCES="u_part0 u_part5" flow/splat_bank/port_budgets.sh      (on budgets 3's database)
    Error: port_budgets.tcl, 164 group bank_inputs: bank_valid* matches no pin of u_part5
    slow func: exit 1 (2 s), log ...
    PORT BUDGETS FAIL

    a copy of port_budgets.tcl with bank_addr* misspelt as bank_adr*, in one session at the fast corner
    Error: port_budgets_misspelt.tcl, 164 group bank_inputs: bank_adr* matches no pin of u_part0
    session exit 1

A group whose pins all exist but carry no timed path fails as well. ``ret_valid`` and the 32 tied ``req_data`` bits
have no path at the top and are counted as untimed.

Figures
-------

Shortest delay at the fast corner and longest at the slow corner, functional mode, in ns. The shift mode gives the
same shortest delays within 1 ps, and the slow corner never gives a shorter one.

.. list-table:: Budgets 3, per placement
   :header-rows: 1

   * - group
     - ``u_part0`` (SW, R0)
     - ``u_part1`` (NW, MX)
     - ``u_part2`` (SE, MY)
     - ``u_part3`` (NE, R180)
   * - bank operations
     - 0.130 / 2.354
     - 0.098 / 2.131
     - 0.074 / 2.773
     - 0.113 / 2.034
   * - retire read data
     - 0.148 / 1.625
     - 0.052 / 0.538
     - 0.141 / 1.767
     - 0.064 / 0.592
   * - request paths
     - 0.018 / 4.551
     - 0.025 / 4.781
     - 0.056 / 4.587
     - 0.034 / 4.858
   * - request ready
     - 0.124 / 0.771
     - 0.148 / 0.929
     - 0.089 / 0.753
     - 0.139 / 0.885
   * - dot stream
     - 0.408 / 1.798
     - 0.697 / 2.775
     - 0.460 / 1.851
     - 0.743 / 2.280
   * - dot ready
     - 0.473 / 3.936
     - 0.543 / 3.947
     - 0.564 / 3.922
     - 0.645 / 4.162
   * - configuration bus
     - 0.194 / 3.601
     - 0.413 / 4.256
     - 0.116 / 3.505
     - 0.383 / 4.230
   * - configuration read data
     - 0.040 / 0.571
     - 0.502 / 2.647
     - 0.085 / 0.575
     - 0.454 / 2.659
   * - row progress
     - 0.754 / 4.259
     - 0.356 / 2.691
     - 0.823 / 4.017
     - 0.410 / 3.067
   * - scan inputs
     - 0.165 / 3.060
     - 0.746 / 4.728
     - 0.131 / 2.858
     - 0.696 / 4.387
   * - scan outputs
     - 0.033 / 0.583
     - 0.015 / 0.748
     - 0.089 / 0.652
     - 0.033 / 0.673

.. list-table:: Worst of four in each run, shortest at fast / longest at slow (ns)
   :header-rows: 1

   * - group
     - budgets 1
     - budgets 2
     - budgets 3
     - min budget
   * - bank operations
     - 0.055 / 5.613
     - 0.065 / 2.211
     - 0.074 / 2.773
     - -0.05
   * - retire read data
     - 0.056 / 5.460
     - 0.049 / 2.482
     - 0.052 / 1.767
     - -0.10
   * - request paths
     - 0.041 / 5.613
     - 0.029 / 5.233
     - 0.018 / 4.858
     - -0.10
   * - request ready
     - 0.097 / 1.111
     - 0.073 / 1.113
     - 0.089 / 0.929
     - -0.05
   * - dot stream
     - 0.210 / 4.132
     - 0.182 / 3.148
     - 0.408 / 2.775
     - 0.05
   * - dot ready
     - 0.304 / 4.908
     - 0.343 / 4.260
     - 0.473 / 4.162
     - 0.20
   * - configuration bus
     - 0.106 / 4.365
     - 0.104 / 4.047
     - 0.116 / 4.256
     - 0.0
   * - configuration read data
     - 0.093 / 3.650
     - 0.096 / 4.103
     - 0.040 / 2.659
     - -0.10
   * - row progress
     - 0.209 / 5.055
     - 0.142 / 4.890
     - 0.356 / 4.259
     - 0.0
   * - scan inputs
     - 0.181 / 4.427
     - 0.184 / 4.633
     - 0.131 / 4.728
     - 0.0
   * - scan outputs
     - 0.079 / 0.985
     - -0.012 / 0.746
     - 0.015 / 0.748
     - -0.15

Each minimum is the shortest of the three runs less 0.10 ns, rounded down to 0.05 ns. With them in the script's table,
all three runs find no pin under its minimum. Every run still ends PORT BUDGETS FAIL, on maximum delays alone (20, 15
and 13 group misses over the four sessions). The plan lists the misses of budgets 3 and their causes. The single long
nets of budgets 1 are gone in the later layouts. There ``bank_data[41]`` of ``u_part0`` waited 4.4 ns in a
``sg13g2_buf_2`` behind 1.5 pF of detoured wire, and ``ret_data[17]`` 4.0 ns in another.

A first set derived from budgets 1 alone (``ret_*`` and ``cfg_r*`` at -0.05, ``dot_*`` inputs and ``lane_lines`` at
0.10, ``scan_in`` at 0.05, ``scan_out`` at -0.05) held on budgets 2 and 3 as well, but ``scan_out`` kept only 0.038 ns
of its margin on budgets 2, so we took the set from all three runs.

Rebuild
-------

Every output of the partition's flow lies under ``$(BUILD)/splat_bank`` (netlist, stage databases, keys, logs,
reports, final views, GDS and abstract), so ``BUILD`` moves the whole build. We ran it with synthesis and the router
held to four threads::

    make BUILD=build/h2/b splat_bank                 57 s, first set 63 s

The flow is deterministic: the same command with the committed constraints of commit b366aa6 gave a synthesized
netlist and a final DEF identical to those of build/splat_bank, whose whole sign-off passed
(build/signoff/splat_bank.head). That run is the before column below, but for its power, which we measured again with
the current bench.

Sign-off
--------

The whole sign-off read a copy of signoff/splat_bank.toml whose [files] point at the new build, with four jobs::

    signoff run build/h2/splat_bank.toml -j 4 --out build/h2/signoff          1,047 s, first set 1,099 s

It ended SIGNOFF FAIL on slack and record, with 27 checks passed::

    FAIL  slack        37 of 39 items passed, 164 s
            fail setup/func/slow_1p08V_125C: -0.063489 ns (at least 0), u_cfg.profile_word[75]$_DFF_P_/Q to
                u_lane.u_weight.scaled_weights[89]$_DFF_P_/D; 1 of 5778 endpoints miss, by 0.06349 ns in all
            fail output_setup/func/slow_1p08V_125C: -0.030316 ns (at least 0), u_cfg.profile_word[18]$_DFF_P_/Q to
                cfg_rdata[18]; 1 of 485 endpoints miss, by 0.03032 ns in all
    PASS  sdc          22 of 22 items passed, 260 s
    FAIL  record       18 of 22 items passed, 0 s
            fail bench_cycles: 1.3307e+05, recorded as 1.2453e+05 (within 2.49e+03)
            fail bench_window_end_ns: 7.9908e+05, recorded as 7.4417e+05 (within 1.49e+04)
            fail bench_window_start_ns: 6.8505e+05, recorded as 6.2976e+05 (within 1.26e+04)
            fail power_mw: 10.977, recorded as 11.608 (within 0.232)
    SIGNOFF FAIL splat_bank (not signed off): 27 passed; failed: slack, record; not applicable: frozen, rebuilt,
        levels, goals, faults

The build of the first set passed every check but record (28 passed), with the same four record lines.

.. list-table::
   :header-rows: 1

   * - figure
     - minimum delays 0 (before)
     - first set
     - final set
   * - setup slack, slow corner
     - +0.023 ns
     - +0.064 ns
     - -0.063 ns
   * - output setup slack, slow corner
     - +0.075 ns
     - +0.140 ns
     - -0.030 ns
   * - hold slack, fast corner
     - +0.030 ns
     - +0.056 ns
     - +0.040 ns
   * - its path
     - write data to a profile macro
     - ``bank_addr[17]`` to its input register
     - ``bank_data[2]`` to its input register
   * - output hold slack, fast corner
     - +0.131 ns
     - +0.144 ns
     - +0.152 ns
   * - hold slack, slow corner
     - +0.174 ns
     - +0.255 ns
     - +0.165 ns
   * - placed cells
     - 15,162
     - 15,349
     - 15,358
   * - cell area
     - 278,772 um2
     - 283,005 um2
     - 282,199 um2
   * - DRC markers, LVS, routing
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - IR drop, VDD
     - 0.035%
     - 0.034%
     - 0.024%
   * - power, workload
     - 11.09 mW
     - 10.97 mW
     - 10.98 mW

Hold is met in both modes at every corner, and the shift mode gives the same hold figures as the functional one. The
worst hold path is now a ``bank_`` input, where the minimum of -0.05 ns binds. Mutants (27 of 30, 18 of 20 in control
logic), coverage (lines 99.7%, branches 98.1%), the bench, gate simulation, equivalence, DRC and LVS pass.

Setup misses
~~~~~~~~~~~~

Neither failing path is held by a new budget. The first runs from a profile table register through the weight scaling
and touches no port. The second runs from a profile table register to ``cfg_rdata``, whose minimum moved from 0 to
-0.10 ns, but it carries no hold buffer (the register, two NAND gates and the output buffer), and its maximum delay
stays 4.0 ns. On both, a small register drives a long net at the slow corner with maximum RC (``profile_word[75]``
drives 171 fF with a 1.08 ns slew, ``profile_word[18]`` 149 fF). The flow repairs setup to zero margin on nominal
parasitics, and sign-off times the slow corner with 12% more capacitance. The same code gave +0.023, +0.064 and -0.063
ns under three sets of minimum delays, so the partition's setup closure sits inside the spread that any change of its
constraints causes. A setup margin in the flow's repair, or a repair pass on this database, is the fix. Neither is in
this change.

Record misses
~~~~~~~~~~~~~

The recorded row of runs/signoff.csv predates later changes of the bench and of the top's RTL, inside which the
partition is simulated, and they moved the workload's cycle count and power. The same four lines fail on the unchanged
layout of build/splat_bank with these constraints
(``--only bench,power,record``, 114 s: bench_cycles 1.3307e+05, power 11.091 mW), so they do not come from the
budgets. The row needs a new ``--record`` run once the partition passes again.

Left unchecked
--------------

- The top's wires are global-route estimates with the platform's nominal layer RC, not extraction at minimum and
  maximum RC. The margin covers this, not a measurement.
- Budgets 2 is a database of uncommitted work, and budgets 1 of a crossbar since taken back.
- The top was measured with the partition views of commit 9ecac9e, not with those of the rebuilt partition. The
  top-side delays depend on the partition only through its pin loads and its clock pin.
- The partition's mean arrival is measured in the functional mode and used for both modes.
- No top has been rebuilt on the new partition, and flat timing has not been run with it.
- The maximum delays do not hold on any of the three layouts (the plan lists why), so the set holds in all four
  placements for hold only.

Sign-off after the route margin
-------------------------------

The route stage's repair on the router's own extraction now keeps 0.12 ns of setup in hand (commit 230e036), which
covers the 12% higher wire capacitance of sign-off's slow corner. The rebuilt partition then read +0.073 ns in the
router, and sign-off +0.020 ns setup and +0.040 ns hold. The first whole run (part_full2) failed only on the stale
recorded row, which a ``--only bench,power --record`` run renewed (commit d8e934a), and the next whole run
passed.

::

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS splat_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The figures are setup +0.020 ns at the slow corner, hold +0.040 ns at the fast one, 10.977 mW, IR drop 0.024%, 9,748
cells after layout and 10,128 synthesized (build/signoff/part_full3, on commit 230e036 with the budgets of 2caf18a).

Budgets 4: the top of run 20
----------------------------

We measured again on the global route of run 20 (the grant register, the placement slew limit and the slots' head
registers, commit aa616b7), with the partition of commit ba33c2b and its own views. The partition's mean arrival
is now 1.2325 ns slow and 0.5288 ns fast. Every minimum budget holds in all four placements, at both corners and in
both modes. The maximum budgets still do not, as before.

.. list-table:: Longest top-side delay against the maximum budget, slow corner, functional mode (ns)
   :header-rows: 1

   * - group
     - longest
     - where
     - budget
   * - request outputs
     - 4.788
     - u_part3
     - 1.5
   * - dot_ready
     - 5.026
     - u_part1
     - 2.5
   * - dot inputs
     - 3.393
     - u_part1
     - 2.5
   * - configuration inputs
     - 4.249
     - u_part1
     - 2.5
   * - configuration outputs
     - 4.382
     - u_part1
     - 4.0
   * - row progress
     - 4.860
     - u_part0
     - 4.0
   * - scan inputs (shift mode)
     - 12.508
     - u_part1
     - 10.0

Raising these budgets to the measured figures would leave the partition short on its own paths: in part_full6 the
dot input paths have 0.30 ns and the configuration line count 0.38 ns of setup slack, against the 0.9 and 1.7 ns
that the budgets would take. The top is timed with the partition's views, so the paths themselves are judged and
met (top_full6, flat timing +0.007 ns); what stays open is one set of maximum budgets that holds everywhere.

Budgets 5 and 6: the trunk, and a top that moves
------------------------------------------------

Run 27 put a trunk of twenty buffers ahead of the whole clock tree (runs/shimla_ref_layout.rst, round six). The
measurement took each clock end early or late, whichever was worse, over the whole path, so the trunk's early-late
spread came in twice. On run 27 four minimum budgets then read as missed (``bank_`` inputs -0.102 ns against -0.05,
``req_ready`` -0.071, the configuration inputs -0.071 and ``scan_in`` -0.030, all at the fast corner), although the
flat timing of both levels meets hold with 0.068 ns.

The measurement now credits the clock path that every launch and capture pair shares. It follows the clock from
``clk`` through single-load buffers to the first cell that branches (``clkbuf_2_0_0_clk`` on run 27) and adds the
early-late spread there back, 0.236 ns at the slow corner and 0.103 ns at the fast one. Where the two clock paths share
more than this, the rest is still not credited. The script also writes each pin's figures
(``*_pins.csv``) and measures the configuration inputs in two groups, control with the line count and address with
data, because their tightest pins differ.

On run 27 with the committed budgets (build/port_budgets7) every minimum now holds, and the maxima miss on six groups:

.. list-table:: Run 27, worst of four placements (ns), with the trunk credited
   :header-rows: 1

   * - group
     - shortest, fast
     - min budget
     - longest, slow
     - max budget
   * - bank operations
     - 0.001
     - -0.05
     - 1.997
     - 4.0
   * - retire read data
     - 0.267
     - -0.10
     - 1.599
     - 4.0
   * - request paths
     - 0.171
     - -0.10
     - 4.349
     - 1.5
   * - request ready
     - 0.032
     - -0.05
     - 0.895
     - 1.5
   * - dot stream
     - 0.248
     - 0.05
     - 2.099
     - 2.5
   * - dot ready
     - 0.615
     - 0.20
     - 4.378
     - 2.5
   * - configuration control
     - 0.080
     - 0.0
     - 2.995
     - 2.5
   * - configuration address and data
     - 0.032
     - 0.0
     - 3.630
     - 2.5
   * - configuration read data
     - 0.223
     - -0.10
     - 3.289
     - 4.0
   * - row progress
     - 0.539
     - 0.0
     - 4.187
     - 4.0
   * - scan inputs
     - 0.073
     - 0.0
     - 4.128, shift 12.128
     - 4.0, shift 10.0
   * - scan outputs
     - 0.187
     - -0.15
     - 1.284
     - 4.0

A set from run 27
~~~~~~~~~~~~~~~~~

We then derived a set that holds on run 27 (budgets 5): each maximum that run 27 exceeds became its longest
top-side delay plus 0.20 ns, rounded up to 0.05 ns (request paths 4.55, ``dot_ready`` 4.6, configuration control 3.2,
address and data 3.85, row progress 4.4, ``scan_in`` 4.35 and 12.35 in shift), and the minima went down where the
shortest delay less 0.10 ns fell below them (``bank_``, ``req_ready`` and address and data to -0.10,
configuration control and ``scan_in`` to -0.05). Against the partition layout of run 27 only the line count's low
bits fell short (``cfg_lines[1]`` with 0.441 ns at 2.5 ns, so -0.26 ns at 3.2), and the flow's repair was left to
find that.

The partition rebuilt with it met every budget and passed its whole sign-off, better than before:

::

   SIGNOFF PASS splat_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   setup_slack_ns=0.099142 hold_slack_ns=0.063637 synth_cells=10071 power_mw=38.635       (part_full10)

Its synthesis came out 848 um2 smaller, so its outline lost two sites of width (1,090.56 um). The top rebuilt on it
(run 28) routed clean and ended its repair at +0.028 ns setup and +0.063 ns hold in the flow, against +0.054 and
+0.068 ns on run 27, with 552 tracks over on 524 global route edges against 171 on 139. Measured on run 28
(budgets 6), every minimum of the new set still holds, but seven maxima miss at the slow corner, by up to 1.3 ns,
on groups whose budgets had not changed as well as on the new ones:

.. list-table:: Longest top-side delay at the slow corner, worst of four (ns)
   :header-rows: 1

   * - group
     - run 27
     - run 28
     - budgets 5
   * - bank operations
     - 1.997
     - 2.911
     - 4.0
   * - request paths
     - 4.349
     - 4.789
     - 4.55
   * - dot stream
     - 2.099
     - 3.425
     - 2.5
   * - dot ready
     - 4.378
     - 4.174
     - 4.6
   * - configuration control
     - 2.995
     - 3.776
     - 3.2
   * - configuration address and data
     - 3.630
     - 4.348
     - 3.85
   * - configuration read data
     - 3.289
     - 4.445
     - 4.0
   * - row progress
     - 4.187
     - 4.860
     - 4.4
   * - scan inputs
     - 4.128
     - 4.649
     - 4.35

The cause is in the top's flow, not in the partition. The top was placed, repaired and signed off with the
partition's real timing views, so a path across the partition edge was judged whole, and nothing held the top's share
of it to the budget. The top's side of each such path moved freely within the whole path's slack, and the placement
of the spine swings from one run to the next. A set taken from one top layout therefore did not hold on the next,
whatever margin it carried, which budgets 1 to 6 all showed.

Budget views in the top's flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow now times the partitions by budget views (``flow/splat_bank/budget_views.py``, run by the partition's
make after its timing views). Each is the partition's timing view of one corner with the clock arcs of every
budgeted pin replaced by constants from the partition's constraints and its mean clock arrival at that corner
(1.3805 ns slow, 0.5997 ns fast on part_full11's layout):

* input setup: period - 0.2 - mean - maximum, so the top's data must reach the pin within the maximum budget;
* input hold: mean + minimum - 0.05, so it must not arrive before the minimum;
* output clock-to-pin, late: (mean + period - 0.2 - maximum) / 1.05, and early: (mean - minimum) / 0.95, so the top
  gets exactly its budget after the late derate and no more than its minimum allows after the early one.

Loads, transitions and the clock pin's own arcs are kept. The final stage and sign-off read the real views. Each
corner's real view is written in a session with that corner alone, because with several corners loaded the fast
view takes the slow corner's clock-to-output and hides hold misses at the top. In the views of part_full12's layout
the clock-to-output of ``cfg_rvalid`` at the smallest load is 0.808 ns fast, 1.195 ns typical and 1.881 ns slow. The
generator stops on a budget line that it cannot read, and on a pin with only one bound; both were seen on copies of
the constraints with ``-add_delay`` appended to a line and with the ``lane_lines`` maximum taken out.

Run 29 is the top built this way on part_full10's partition. Every budget holds, at both corners and in both modes
(build/port_budgets8, and the same figures on run 31 in build/port_budgets9):

::

   PORT BUDGETS PASS slow func
   PORT BUDGETS PASS slow shift
   PORT BUDGETS PASS fast func
   PORT BUDGETS PASS fast shift

The global route ended with 101 tracks over on 98 edges, against 171 on 139 for run 27, and +0.063 ns of setup on
the budget views. Runs 30 and 31 keep run 29's placement, and their global route differs only by the diodes of the
antenna repair, and they mend two faults that run 29's sign-off showed (runs/shimla_ref_layout.rst, round eight): an antenna ratio at a
partition input and a crossbar path 0.043 ns short of setup. Run 31's whole sign-off is top_full14.

.. list-table:: Longest top-side delay at the slow corner, worst of four placements (ns)
   :header-rows: 1

   * - group
     - run 27
     - run 28
     - runs 29 to 31
     - budget
   * - bank operations
     - 1.997
     - 2.911
     - 3.481
     - 4.0
   * - request paths
     - 4.349
     - 4.789
     - 4.013
     - 4.55
   * - dot stream
     - 2.099
     - 3.425
     - 2.228
     - 2.5
   * - dot ready
     - 4.378
     - 4.174
     - 2.228READY
     - 4.6
   * - configuration control
     - 2.995
     - 3.776
     - 2.822
     - 3.2
   * - configuration address and data
     - 3.630
     - 4.348
     - 3.647
     - 3.85
   * - configuration read data
     - 3.289
     - 4.445
     - 3.519
     - 4.0
   * - row progress
     - 4.187
     - 4.860
     - 3.981
     - 4.4
   * - scan inputs
     - 4.128
     - 4.649
     - 3.842
     - 4.35

Left unchecked: the budgets are measured on the global route, before the detailed route and the ECO stage, whose
repairs work on the same budget views; the measurement does not run on the routed database.

Run 34
------

The top changed for the stream ports' register stages (runs/shimla_ref_layout.rst, round nine) on the same partition
(part_full13 judged its GDS again with the new top RTL in its testbench: SIGNOFF PASS). Every group holds its budget
on run 34's global route, at both corners and in both modes (flow/splat_bank/port_budgets.sh, ``PORT BUDGETS PASS``
four times).
