Top-level whole sign-off
========================

We ran ``signoff run signoff/shimla_ref.toml`` whole three times on the routed top, each time after the partition's
whole run. The partition signs off (runs/splat_bank_budgets.rst, build/signoff/part_full3). The excerpts of the
second and third top runs are beside this file (shimla_ref_signoff_1.txt and shimla_ref_signoff_2.txt).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - failed checks
   * - top_full1
     - run 13, commit 6a170bd
     - stopped after the layout checks
     - structure, antenna, crossings, lvs, power and ir (workload failed on the netlist)
   * - top_full2
     - run 14, commit b879834
     - SIGNOFF FAIL
     - slack (-0.541 ns), levels (the partition's last run then failed on its record), record (no row yet);
       mutants open
   * - top_full4
     - run 16, commit a07abb3, with ``--record``
     - SIGNOFF FAIL
     - slack (-0.829 ns); mutants open

The first run found the faults listed in runs/shimla_ref_layout.rst (round three): the fanout trees' open outputs,
the partitions' places in the merged GDS, eight antenna nets into the partitions, the scan output net names, the
unlisted crossings and the unread APB address bits. Each was fixed in the flow or listed in the configuration with
its reason. A third run (top_full3, on run 15) was stopped after its slack check read -0.606 ns, when the flow's
wires were found to differ from sign-off's (round four).

Last run
--------

Every check of top_full4 passes but slack, and mutants, which stands in signoff/pending. Among them are DRC (the
kit's main rules on the merged GDS), LVS against the database, equivalence, crossings (13 entries), gate-level
simulation of every bench run on the final netlist, power and static IR drop. Its figures are now the recorded row of
runs/signoff.csv.

.. list-table:: Figures of top_full4
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - -0.829 ns, 897 of 14,085 endpoints
   * - hold slack, fast corner
     - +0.055 ns
   * - power, typical corner, workload
     - 79.0 mW
   * - static IR drop
     - 0.099%
   * - synthesized cells, cells after layout
     - 52,962 and 49,645
   * - cell area (top cells)
     - 1,189,541 um2
   * - die
     - 9,159,236 um2
   * - mutants caught
     - 25 of 30 (83.3%), pending

::

   FAIL  slack        44 of 45 items passed, 409 s
           fail setup/func/slow_1p08V_125C: -0.82941 ns (at least 0), u_xbar.g_slot[22].u_slot.head_select[0]$_DFF_PP0_/Q
           to u_xbar.g_port[10].u_output.bank_data[11]$_DFF_P_/D; 897 of 14085 endpoints miss, by 444.7 ns in all
   PASS  drc          3 of 3 items passed, 1244 s
   SIGNOFF FAIL shimla_ref (not signed off): 28 passed; failed: slack; open: mutants

The slack miss is now listed too, so a repeat of this run reads SIGNOFF OPEN. The top's DRC ran without the kit's
extra rules, as its configuration says, and its IR drop is fed over the top's TopMetal2 pins, not at bumps, so it
shows little. The top is not signed off.
