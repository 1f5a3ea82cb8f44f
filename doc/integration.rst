Shimla-REF integration notes
============================

Shimla-REF goes into the chip as one hard block, ``shimla_ref``, of 3,401.28 x 2,691.36 um. Its GDS holds the four
``splat_bank`` partitions and all 28 SRAMs, so the chip places one macro and sees none of the partitions. Port and
register behaviour is given in doc/interface.rst.

Both levels give SIGNOFF PASS on run 34's layouts: the partition in part_full21 and the top in top_full29 on the
testbench held to the register model, each rebuilt from committed files on a new host with the same views, checksum
for checksum, as part_full19 and top_full27 before. Their hand-off manifest is runs/handoff_run34_h.txt, and a
rebuild from the same commit gives the same GDS checksums. The README and ``signoff/pending`` hold the figures and the items still open. The kit's extra DRC rules, which the top's sign-off leaves out, pass on run 34's GDS in a run of their
own (862 rules, no marker).

Views
-----

``make handoff`` collects the views into ``build/handoff/`` after both levels are built, with a ``MANIFEST`` that
gives the commit, the sha256 of every file, the verdict of each level's sign-off run and whether that run judged
the same GDS, and the state of the budget measurement and of flat timing. Run ``make -k flat`` and
``flow/splat_bank/port_budgets.sh`` first, as ``make signoff`` does. Nothing in the folder is committed.

.. list-table:: Hand-off views of the top
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``shimla_ref.gds``
     - merged layout: the top's cells and wiring, the partitions with their SRAMs
   * - ``shimla_ref.lef``
     - abstract: pins, and obstruction over the whole block on Metal1 to TopMetal2
   * - ``shimla_ref_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views in functional mode at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each written in a session with
       that corner alone
   * - ``shimla_ref.v``, ``shimla_ref_power.v``
     - netlist without filler cells, and the same with supply pins
   * - ``shimla_ref.spef``
     - extracted parasitics of the top at nominal wire capacitance
   * - ``shimla_ref.sdc``, ``shimla_ref_shift.sdc``
     - the block's constraints in functional and shift mode
   * - ``shimla_ref.def``
     - the routed layout as the router wrote it

The same set for the partition (``splat_bank/``), the partition's port budgets and their measurement on the top
(``budgets/``) and the flat timing reports of both levels (``flat/``) come along for reference.

Some points about the views:

* The abstract's antenna gate areas are given without a layer, so that the chip's router counts the gate on every
  layer. The written abstract names the layer at which the top's own wiring reaches the gate, and a router then
  checks lower layers against no gate at all. The flow reads the partition's abstract the same way.
* The timing views count the block's clock tree into every arc, so clock-to-output includes about 4.8 ns of insertion
  delay at the slow corner. They were written without the constraints' driving cell on the inputs.
* The writer leaves out path exceptions with ``-through`` or ``-to``, so the views can be slightly tighter than the
  block's own timing.
* The views hold no shift-mode arcs. Shift runs at 25 MHz from the tester.
* The flow and sign-off scale the top's wire capacitance by 1.12 at the slow corner and 0.88 at the fast one. The
  SPEF is the unscaled extraction.
* The constraints take the mean clock arrival at the block's registers from the ``at_mean_arrival`` procedure of the
  sign-off installation. A chip flow that times the block by its views does not read them.

Pins and placement
------------------

Every signal pin sits on the die edge: the dot stream on the west edge, the reference stream on the east edge, and
APB, both clocks, both resets and the scan pins on the south edge. The inputs and outputs on a stream edge are on
Metal3 and Metal5, and those on the south edge on Metal2 and Metal4. The neighbours should stand at those edges. The
dot and reference streams run at 155 MHz with 2.9 ns and 3.2 ns of external delay, and a long route between the
block and its neighbour eats into those budgets.

The block uses every layer up to TopMetal2, so the chip routes nothing across it. The block's TopMetal2 straps are
4 um wide. A chip strap over 5 um wide must keep 5 um from them where the two run side by side for over 50 um (the
kit's TM2.bR).

Power
-----

``VDD`` and ``VSS`` are horizontal TopMetal2 straps, 4 um wide, at a pitch of 50.4 um for each net, with the two nets
alternating 25.2 um apart. They run across the block and end 10.08 um inside its east and west edges, where the chip
joins them with its own TopMetal2.

The specification allows 3% of static IR drop on each rail. We share it as 2.0% inside a partition and 1.0% in the
top, which leaves nothing for the chip's own grid. Measured drops are 0.032% in the partition (part_full19) and
0.183% in the top (top_full26), both fed at the block's own pins, so the chip's grid ahead of the straps was not part
of either figure. Power in the workload window of the full-coverage page is 246.49 mW (top_full26, run 34), each
partition counted with the 43.45 mW of its own run (part_full19).

Clocks and resets
-----------------

.. list-table:: Clock and reset pins
   :header-rows: 1
   :widths: 16 84

   * - pin
     - requirement
   * - ``clk``
     - 155 MHz (6.451 ns). Insertion delay to every flop and SRAM clock pin is 4.780 ns at the slow corner and 2.041 ns
       at the fast one, with 0.628 ns and 0.254 ns of skew (run 34, flat timing of both levels)
   * - ``pclk``
     - 50 MHz (20 ns), asynchronous to ``clk``. The APB delays (8 ns) count from the mean arrival at the APB registers,
       0.83 ns after the pin at the slow corner and 0.36 ns at the fast one (run 34), before sign-off's 5% derate
   * - ``rst_n``, ``presetn``
     - active low, asserted asynchronously, at least 100 ns long (5 ``pclk`` or 15.5 ``clk`` periods); each is
       released through synchronizers inside the block

The raster front end and the comparator must be clocked 5.1 ns after the block's ``clk`` pin at the slow corner.
The stream budgets count from that clock. Against it the inputs meet setup with 0.356 ns and the outputs with 0.816
ns, and hold with 1.506 and 0.738 ns (make flat-neighbour, run 34). For the fast corner we assumed the neighbours'
latency to be 5.1 ns scaled by our own tree's fast-to-slow ratio, 2.18 ns, and there hold leaves 0.629 ns on the
inputs and 0.181 ns on the outputs. A neighbour whose fast-corner clock comes later than that by more than 0.18 ns
breaks hold on ``ref_data``, and one that comes earlier eats into the input hold margin.

After ``rst_n`` rises the block clears its window, and READY rises at most 270 ``clk`` cycles (1.75 us) later.
``dot_ready`` stays 0 until then. The reset table in doc/interface.rst gives what each reset alone does.

Test
----

The block has full scan with nine chains. ``scan_in[8:0]`` and ``scan_out[8:0]`` are their ends, chains 0 to 7 in the
``clk`` domain and chain 8 in the ``pclk`` domain. ``scan_en`` selects shift and opens every clock gate, and
``test_mode`` bypasses every reset synchronizer. Both must be 0 in functional mode. In shift both clocks run at 40 ns
from the tester. The chains' order and lengths come from the router's stitch of each build, and ``make
scan-shimla_ref`` flushes a pattern through every chain of the built netlist. The SRAMs' built-in test ports are
tied off.

Open items
----------

* The IR figures were fed at the block's pins, not at the chip's bumps or pads.
