Shimla-REF plan
===============

Shimla-REF is the drop-placement reference renderer of the inkjet inspection chip. It serves one head module of 4,096
nozzles at 1,200 npi and renders, at 600 dpi, the image that the camera should see, so that the comparator can flag
misdirected and missing drops. It runs at 155 MHz on IHP SG13G2 and is built as four identical splat-and-bank
partitions (``splat_bank``) around a top level (``shimla_ref``) that holds the crossbar, the retire unit, the dot input
and the APB block. What is seen at the block's ports and registers is specified in doc/interface.rst. This document
holds the structure, the sizes and the budgets, with the arithmetic behind them.

Rate
----

Camera pixels are 600 dpi and print lines 1,200 per inch, so two print lines make one camera row. At 60 m/min the
press moves 1,000 mm/s, which is 1,000 / 25.4 x 1,200 = 47,244 print lines a second. Each line has 4,096 dots, so a
full page asks for 193.5 million dots a second, or 193.5 / 155 = 1.248 dots a cycle. We design for 1.25.

Units and pipeline
------------------

Partition ``splat_bank`` (four instances, ``u_part0`` to ``u_part3``) holds lane N and bank N, with N the partition
index.

* The lane takes the two nozzles of lane N from each beat (nozzles 8b+N and 8b+N+4), reads their shared nozzle table
  word once a beat, forms position and phase, reads the profile entry (both profile macros at one address), scales
  ``ROWS_PER_CYCLE`` footprint rows of four weights a cycle by the gain, aligns each row to a pair of 4-pixel words and
  loads them into ``2*ROWS_PER_CYCLE`` request registers at the partition edge. At ``ROWS_PER_CYCLE = 4`` a lane takes
  one dot a cycle. At 3 a dot takes two cycles (three rows, then one) and at 2 also two cycles. A lane moves to the
  next dot only when every request register that the dot needs can be loaded at the same edge.
* Four bank ports, one per accumulation macro. Each runs updates and clears on a 256x32 two-port macro, reading on
  port A and writing on port B. The read data goes straight into a register beside the macro pins. The
  forward-and-saturate loop compares the address with those of the two previous operations, takes the newer matching
  sum or else the read data, adds four 8-bit pixels with saturation and registers the sum, all in one cycle. Two sums
  are kept because the operation two cycles back writes at the edge at which the current one reads, and the macro's
  read data for that case is not relied upon.
* The configuration port reads and writes the tables from the configuration bus, only while the renderer is stopped.

Top ``shimla_ref``:

* ``dot_in`` holds an input register at the dot port and one FIFO a lane, so that lanes can drift apart by a few beats.
  ``dot_ready`` is registered. The FIFO depth is 8 beats (see Throughput). ``dot_valid`` feeds only the input
  register, the credit count, ``dot_ready`` and the page position, and in each of them it selects between two
  outcomes that are formed from registers.
* The crossbar has 32 input slots, one per request path, each beside its source partition's pins. A slot holds two
  requests and presents a registered ready that means at least one entry will be free after this edge. An empty slot
  hands its request to the arbiter in the cycle after it arrived, so it adds no stage. At the die centre one arbiter a
  bank port grants the oldest dot first by the request's order tag, breaking ties round-robin, and the grant returns to
  the slots in the same cycle, so that a slot pops in the cycle of its grant. The grants are also registered at the
  centre, and in the next cycle a 32-to-1 select a port takes the granted word from its slot into one of 16 output
  registers. A popped entry is written again one cycle after its pop at the earliest, so it still holds the word then.
  A retire clear keeps the arbiter off its port in the cycle it arrives and takes the output register one cycle
  later, ahead of any grant.
* ``retire`` tracks row progress, decides when a row is final, issues its 512 clears through the output stage, collects
  the read data from the four partitions and sends it on the reference stream through an output FIFO and an output
  register stage. The stage keeps a spare word, so that the FIFO sees a registered ready and ``ref_ready`` only loads
  the output register. It adds one cycle to a row's latency.
* ``apb`` is the APB slave in the ``pclk`` domain, a four-phase request and acknowledge handshake with held address and
  data, and the register block and configuration bus in the core domain.

A row ``r`` is final once every lane has passed print line ``min(2r+8, P)`` out of its request registers and no slot
still holds a request of an earlier line. The lanes and the retire unit can then never meet on a word, because every
update of the row is in the output stage or beyond when its clear enters, and the bank port forwards those updates
into the clear. Line ``L`` is held at the dot port until rows 0 to ``ceil(L/2) - 5`` have been cleared, which is what
lets row ``r + 8`` reuse the words of row ``r``. With four beats of lane drift these two rules cannot wait on each
other.

Without contention a request takes 7 cycles from the lane's request register (C0) to the macro write (C7), the limit.
The seventh cycle holds the grant register. With the 32-to-1 select in the grant's cycle, the top's placed slack was
-1.29 ns on that select (run 16, runs/shimla_ref_layout.rst), and the grant loop does not allow a station of its own.

Memories
--------

.. list-table:: Macros
   :header-rows: 1

   * - use
     - macro
     - a partition
     - clock pins
     - size (um)
   * - nozzle table
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - 1
     - 784.48 x 118.78
   * - profile table, low and high
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - 2
     - 784.48 x 118.78
   * - accumulation bank
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - 8
     - 702.83 x 136.97

That is 28 macros and 44 clock pins on the die. Every macro sits behind a wrapper (``sram_1p_256x64``,
``sram_2p_256x32``) with the BIST inputs tied off and ``A_DLY`` and ``B_DLY`` tied to 1. Table writes use the macro's
bit mask, so a 32-bit half word is written without a read. The profile table is the same in every partition and is
written by broadcast.

Levels, clocks, resets and modes
--------------------------------

.. list-table:: Levels and clocks
   :header-rows: 1

   * - item
     - value
   * - top level
     - ``shimla_ref``
   * - partition level
     - ``splat_bank``, instances ``u_part0`` (SW, R0), ``u_part1`` (NW, MX), ``u_part2`` (SE, MY), ``u_part3`` (NE, R180)
   * - core clock
     - ``core_clk`` on ``clk``, 6.451 ns
   * - APB clock
     - ``apb_clk`` on ``pclk``, 20 ns, asynchronous to ``core_clk``
   * - shift clocks
     - both clocks at 40 ns from the tester
   * - modes
     - ``func`` (``test_mode`` and ``scan_en`` at 0) and ``shift`` (both at 1)

* Every reset is asserted asynchronously and released through a two-stage synchronizer (``reset_sync``) in its own
  domain, one in each partition and one in each top domain. ``presetn`` also enters the core through a two-stage
  synchronizer that asserts and releases synchronously, and that copy resets the core end of the handshake. The core's
  capture registers for address, data and write strobe are reset by ``rst_n`` only, and the APB side's hold registers
  are not reset, so a ``presetn`` that arrives in the middle of a write cannot change what the core writes.
  ``test_mode`` bypasses every synchronizer.
* The minimum reset length is 100 ns, derived in doc/interface.rst from the ``presetn`` chain through both domains
  (85.9 ns).
* Full scan with muxed scan flops. Each partition has two chains. The top has nine: chains 0 to 7 each carry one
  partition chain (``u_partN.scan_in[j]`` is ``scan_in[2N+j]``) and a share of the top's core flops, and chain 8 holds
  the APB domain. No chain mixes clocks or ends on a synchronizer's first stage. The RTL ties a partition's
  ``scan_out`` to 0 and the flow stitches the chains.
* Clock gates (``clock_gate`` around ``sg13g2_slgcp_1``) sit on register groups with a common enable. ``scan_en``
  opens them in shift.

Cell count
----------

The requirements estimate about 24,000 cells a partition and 32,000 at the top. That stays our estimate and our
size target, and ``ROWS_PER_CYCLE`` is set within 2 to 4 at the first synthesis to come nearest. The cell limits in
the sign-off configuration (48,000 for ``splat_bank`` and 64,000 for ``shimla_ref``) are twice these estimates. They are
the ceilings that the sign-off checks, not the size that we plan for.

Partition area
--------------

The macro areas come from the kit's LEF files.

* One 256x64 single-port macro is 784.48 x 118.78 = 93,181 um2, and three of them are 279,543 um2.
* One 256x32 two-port macro is 702.83 x 136.97 = 96,267 um2, and four of them are 385,068 um2.
* The seven macros take 664,611 um2.
* 24,000 cells of about 18 um2 take 432,000 um2.

At 62% utilization the partition needs (432,000 + 664,611) / 0.62 = 1,768,727 um2, about 1.77 mm2. We take
1.22 x 1.45 mm (1.769 mm2), with the long edge as the pin edge.

The macros stand in one column against the partition's outer edge. Their heights add to 3 x 118.78 + 4 x 136.97 =
904.2 um, which leaves 546 um of the 1.45 mm edge for three logic channels between macro pairs, the halos and the
lane's table end. The column is at most 784.5 um wide, so the lane and the bank port logic have a band of about
1,220 - 785 - 20 (halo) = 415 um along the pin edge.

The partition has 766 signal pins at ``ROWS_PER_CYCLE = 4`` (249 inputs, 517 outputs, see the table below). Spread
along the 1.45 mm pin edge they take one pin every 1.9 um. The horizontal pin layers Metal3 and Metal5 both have a
0.48 um track pitch, which gives about 8 tracks a pin.

The partition flow sizes the core from the synthesized cell area and the macros at 62% utilization, with the height
to width of 1.45 to 1.2 from above. The first synthesis gave 10,135 cells (196,304 um2, runs/sizing.rst), far fewer
than the 24,000 estimated, so the outline came out smaller than the estimate.

.. list-table:: Partition outline, estimate and measured
   :header-rows: 1

   * - item
     - estimate
     - measured
     - run
   * - die
     - 1.22 x 1.45 mm (1.769 mm2)
     - 1091.52 x 1319.22 um (1.440 mm2)
     - partition flow, floorplan stage (runs/splat_bank_signoff_1.rst)
   * - core
     - 
     - 1071.36 x 1296.54 um (1.389 mm2)
     - partition flow, floorplan stage
   * - utilization at the floorplan
     - 62%
     - 62% (860,912 um2 of cells and macros)
     - partition flow, floorplan stage
   * - utilization after placement and repair
     - 
     - 68.0%
     - splat_bank_signoff_1
   * - pin pitch on the east edge
     - 1.9 um
     - 1.68 um, from 185 to 1,049 um of the 1,319 um edge
     - pin spread (runs/shimla_ref_layout.rst)

The bank and retire pins are packed at the inner corner (1,052 to 1,306 um) and the stream, configuration and row
progress pins at the outer end (15 to 167 um). With the pins spread the partition still signs off (SIGNOFF PASS in
splat_bank_signoff_1, run from a clean checkout of 51118c5).

Die outline
-----------

The partitions stand in the four quadrants with their pin edges facing a vertical spine. The spine carries the
crossbar slots along its length, the arbiters and output registers at the centre and APB at its south end. We start
with a spine of 0.45 mm and set its final width at global route. The horizontal channel between north and south
partitions is a plain channel of 40 um.

* Width is 2 x 1.22 + 0.45 = 2.89 mm.
* Height is 2 x 1.45 + 0.04 = 2.94 mm.

The die is therefore about 2.89 x 2.94 mm, near-square. The top's 32,000 cells of about 18 um2 take 0.576 mm2, which
is 44% of the spine's 0.45 x 2.94 = 1.32 mm2, so the spine has room for the crossbar's wiring and repeaters at its
centre.

The estimate did not hold. The top synthesized to 53,734 cells, about 48,000 of them in the crossbar
(runs/sizing.rst), and the 32 request paths that converge on the centre need far more tracks than the estimate
allowed. We never ran a 0.45 mm spine. The first top layout started at 0.6 mm, where global route left 409,850
overflowed tracks (runs/README.rst, spine 600). Trials at 0.8 and 1.0 mm left about 71,000 and 13,000 with other
Metal2 and Metal3 capacity adjustments, so they are not directly comparable, and 0.9 mm left 21,233 (run 0 of
runs/shimla_ref_layout.rst). At 0.9 mm the detailed route still ended at 21,705 violations around the channel (run 11),
where the stacked output slices carry every grant and every slot's data up and down the spine. At 1.2 mm global route
leaves 72 to 131 tracks over, none short of tracks, and the detailed route ends clean (runs 13 and 14). We took
1.2 mm. The channel is the row multiple just under 40 um, ten rows of 3.78 um.

.. list-table:: Outlines, estimate and measured
   :header-rows: 1

   * - item
     - estimate
     - measured
     - run
   * - partition die
     - near 1.2 x 1.45 mm
     - 1,091.52 x 1,319.22 um, and 1,090.56 um wide from part_full10 on
     - partition floorplan at 62% utilization (splat_bank_budgets, part_full12)
   * - partition core
     -
     - 1,071.36 x 1,296.54 um
     - same
   * - spine width
     - 0.45 mm
     - 1.2 mm
     - run 14 (runs/shimla_ref_layout.rst)
   * - channel
     - 40 um
     - 37.8 um
     - top floorplan stage
   * - top die
     - 2.89 x 2.94 mm
     - 3,403.20 x 2,691.36 um, 26% wider than tall, and 3,401.28 um wide from run 28 on
     - run 14, run 31
   * - top core
     -
     - 3,383.04 x 2,676.24 um
     - run 14
   * - top cells
     - 32,000
     - 53,057 synthesized, 1,129,551 um2 placed in run 13
     - runs/sizing.rst and run 13

Floorplan and clocking
----------------------

A partition in R0 has its pins on the east edge and its macros in a column on the west edge, in R0 and MX only,
because the macros' signal pins are on Metal2 along one long edge and their Metal4 supply pins must be crossed by
horizontal Metal5 straps. Macros face each other in pairs across logic channels that hold the read data registers and
the bank port logic. The bank pairs lie nearest the partition's inner corner, the tables further away. The lane runs
in a band along the pin edge, from the tables toward the inner corner. Pins spread along the whole edge beside the
slots that they feed, and the ``bank_`` inputs lie nearest the inner corner. Every orientation at the top puts the
inner corner at the die centre.

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5 and TopMetal1. The top routes signals up
to TopMetal1 and adds TopMetal2 for power. The IR-drop limit of 3% is shared as 2.0% in a partition and 1.0% at the
top, since the drops of the two levels add.

Crossbar output stage
~~~~~~~~~~~~~~~~~~~~~

The crossbar's output stage is cut into byte slices along the spine (runs/shimla_ref_layout.rst). Slice k holds the
registers of data bits 8k to 8k+7 of all 16 bank ports, so that each slot's data byte k runs to slice k alone, and an
address slice holds the bank addresses, valid and clear bits. Only each slice's registers are fenced, in a thin band
across the spine, with free rows on both sides in which the placer puts the selects around their registers. Slices 0
and 1 and the address slice stand north of the centre and slices 2 and 3 south. The arbiters' pointers stand in a
fence across the channel, and their decode and grant logic (about 21,000 cells) belongs to no slice and fills free
rows beside that fence. Each partition's slots share the spine's length from the slices to the spine's end, in the
order of its pins.

Fencing the selects with their registers packed about 9,000 select pins into bands 65 to 130 um high, and standing
the slices side by side as columns made every slot's byte cross each column. Both were worse.

.. list-table:: Output stage arrangements at a 0.9 mm spine, global route
   :header-rows: 1

   * - run
     - arrangement
     - overflow
     - WNS (ns)
   * - 0
     - first round, no slices
     - 21,233
     - -1.368
   * - 1
     - byte slices fenced with their selects
     - 80,969
     - -1.169
   * - 4
     - slices as columns, halves by bank
     - 275,202
     - -2.408
   * - 5
     - register bands only, selects free
     - 2,500
     - -0.995
   * - 10
     - as run 5, with the clock tree and repair
     - 29,993
     - -0.602

From run 6 on the overflow includes the clock tree's wire, and the slack is taken after repair at global route. A
detailed route trial on run 7 stopped at 4,881 markers, most of them within 400 um of the channel.

Clock distribution
~~~~~~~~~~~~~~~~~~

The clock enters on the south edge. The top's tree runs up the spine to the four partition clock pins and to its own
flops, with the delay that balances its own flops to the partitions' internal latency placed in the common trunk,
ahead of the branch point, so that on-chip variation does not act on it twice. ``pclk`` and the scan pins also enter
at the foot of the spine.

Budgets
-------

Macro read path
~~~~~~~~~~~~~~~

The read data register sits at the macro pins with nothing between them. The figures are from the kit's Liberty
files at the slow corner (1.08 V, 125 C), read at a clock slew of 0.19 ns and a load of 10 fF.

.. list-table:: Macro read path at the slow corner
   :header-rows: 1

   * - item
     - 256x32 two-port (ns)
     - 256x64 single-port (ns)
   * - clock to read data (worse of rise and fall)
     - 5.345
     - 5.240
   * - with the 5% derate
     - 5.612
     - 5.502
   * - scan flop setup (``sg13g2_sdfrbpq_1``, fast data slew)
     - 0.34
     - 0.34
   * - setup uncertainty
     - 0.20
     - 0.20
   * - total
     - 6.152
     - 6.042
   * - slack against 6.451
     - 0.30
     - 0.41

The margin is thin and depends on the macro clock slew and the read data load. At the table's largest slew and load
(0.595 ns, 64 fF) the two-port macro needs 5.567 ns, or 5.845 ns with the derate, and the slack falls to 0.07 ns. The
clock tree therefore keeps the slew at every macro clock pin below 0.2 ns, and each read data pin drives only its
register. We plan no early clock on the macros, because it would spend the skew limit, which counts all 44 macro
clock pins. The macro inputs need 0.97 to 1.09 ns of hold at the slow corner and 0.40 to 0.48 ns at the fast one, so
their inputs get delay cells.

Crossbar paths
~~~~~~~~~~~~~~

Each crossbar path that crosses the spine is budgeted for 1.5 mm of wire. With the kit's average signal wire
(2.07 ohm/um and 0.173 fF/um) and ``sg13g2_buf_4`` repeaters every 600 um at the slow corner, a segment costs
about 0.33 ns in the buffer (104 fF of wire plus the next input) and 0.5 x 1,242 ohm x 104 fF = 0.065 ns in the wire,
so 1.5 mm costs about 1.0 ns.

.. list-table:: Grant loop (slot head to slot state, one cycle)
   :header-rows: 1

   * - step
     - ns
   * - slot register clock to output
     - 0.45
   * - 1.5 mm to the centre
     - 1.00
   * - port decode
     - 0.30
   * - oldest-first selection among 32 heads, round-robin tie break
     - 2.20
   * - 1.5 mm back to the slot
     - 1.00
   * - slot pop and ready logic
     - 0.40
   * - scan flop setup
     - 0.34
   * - sum
     - 5.69
   * - with the 5% derate and 0.2 ns uncertainty
     - 6.17
   * - slack against 6.451
     - 0.28

The selection budget of 2.2 ns does not allow a tree of 7-bit wrapping comparisons over 32 heads in the loop (five
levels of about 0.7 ns). The order information has to be reduced before the loop, for example to a small age class
that each slot computes when its head changes.

.. list-table:: Request data, slot to output register
   :header-rows: 1

   * - step
     - ns
   * - slot register clock to output, 1.5 mm to the centre, decode and selection (as above)
     - 3.95
   * - one-hot 32-to-1 select
     - 0.80
   * - scan flop setup
     - 0.34
   * - with the 5% derate and 0.2 ns uncertainty
     - 5.54
   * - slack against 6.451
     - 0.91

The centre-to-bank path (C2 to C3) takes the output register's clock to output (0.45 ns) and 1.5 mm (1.0 ns), which
is 1.5 ns with the derate, well inside the 4.0 ns input budget of the ``bank_`` pins. The request path from the lane
register (C0) to the slot (C1) is register to register beside the partition edge.

Clock tree
~~~~~~~~~~

The insertion delay is at most 5.1 ns from the block's clock pin to every flop and macro clock pin, across both levels,
with a skew of at most 0.7 ns.

* Inside a partition at most 2.3 ns, from its clock pin to its flops and macros.
* From ``clk`` to a partition clock pin at most 5.1 ns less the partition's own latency. The partition takes
  1.55 ns at its latest pin, so the top may spend up to 3.55 ns.
* The top's own flops are balanced to the partitions' sinks within the 0.7 ns skew.
* A common trunk ahead of every branch brings the latest sink close to 5.1 ns, for the neighbours' sake (below).

A partition's internal latency holds more wire than the top's padding does, and wire and gates scale differently
between corners (about 0.65 against 0.44 from slow to fast), so the balance is checked at both corners in flat timing.

As built, the top's flops take their extra delay in nine further levels of their own subtree, and the partition
clock pins branch off two buffers below the root, so the delay that balances them is not in a common trunk
(runs/shimla_ref_layout.rst, run 7).

The raster front end and the comparator are balanced to 5.1 ns as well. The second review asked that the stream
ports be timed against external clocks that arrive 5.1 ns after the clock pin, with our tree aimed close to that
figure (design review, S1). If our tree arrived at 4.0 ns, a dot input that the front end launches at 5.1 ns would
reach our pin at 8.0 ns and be captured at 4.0 + 6.451 = 10.45 ns, leaving 2.45 ns where a check from our own arrival
counts 3.55 ns. The constraints still count both streams' budgets from the mean clock arrival at our registers,
which is the locked rule, so we aim the tree instead.

A chain of 20 sg13g2_buf_8 between ``clk`` and the tree's root (``clock_trunk_buffer_0`` to ``_19``) adds about 2.0
ns at the slow corner and 0.9 ns at the fast one to every sink. It is common to launch and capture of every register
path, so its derates return as reconvergence pessimism and those paths keep their slack. Port paths take no such
credit, because their budgets hang on a reference register, and pay about 0.2 ns. With the chain the latest sink
arrives at 4.701 ns (flat) and the registers' mean at 4.266 ns (sign-off, top_full9) at the slow corner, so the
streams are timed from a clock about 0.83 ns earlier than the neighbours', against 2.75 ns before. A longer chain
would reach the 5.1 ns limit at the latest sink first. The flat check times both streams once more from a neighbour
clock 5.1 ns after ``clk`` at the slow corner, and from that figure scaled by our own tree at the fast one, for
setup and hold. ``ref_ready`` and ``dot_valid`` reach little logic (see the units above), and the flow's setup
repair times the stream inputs from the neighbours' clock, so on run 34 the inputs meet with 0.356 ns and the
outputs with 0.816 ns.

Measured clock figures
~~~~~~~~~~~~~~~~~~~~~~

The partition figures come from its whole sign-off after the pin spread, with extracted parasitics and the 5%
derates. The flat figures come from the flat clock check (make flat) on run 27's final layout, with both levels'
extracted parasitics and the late derate. That check counts 18,140 clock pins, 44 of them SRAM clock pins.

.. list-table:: Clock latency and skew
   :header-rows: 1

   * - figure
     - slow (ns)
     - fast (ns)
     - limit (ns)
     - run
   * - partition register arrival
     - 1.282 to 1.477
     - 0.536 to 0.625
     - 
     - splat_bank_signoff_1
   * - partition latest clock pin, SRAMs included
     - 1.55
     - 
     - 2.3
     - splat_bank_signoff_1
   * - partition clock pin spread, SRAMs included
     - 0.47
     - 0.19
     - 
     - splat_bank_signoff_1
   * - flat insertion delay, latest pin
     - 4.701
     - 1.993
     - 5.1
     - flat clock check on run 27
   * - flat earliest pin, an SRAM clock pin
     - 4.121
     - 1.745
     - 
     - flat clock check on run 27
   * - flat skew
     - 0.580
     - 0.247
     - 0.7
     - flat clock check on run 27

The SRAM clock pins arrive about 0.2 ns ahead of the partition registers' mean, which the plan does not intend, and
the earliest pin of the flat check is an SRAM clock pin at both corners. The flat check passes at both corners, and
flat timing of the same session passes with +0.054 ns setup at the slow corner and +0.068 ns hold at the fast one.

Partition ports
~~~~~~~~~~~~~~~

The widths are those of ``rtl/splat_bank.sv`` at ``ROWS_PER_CYCLE = 4`` (8 request paths).

.. list-table:: Partition ports of ``splat_bank``
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, released by the partition's own synchronizer
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - two scan chains
   * - ``dot_valid``, ``dot_ready``
     - in, out
     - 1, 1
     - lane's share of a beat offered and taken
   * - ``dot_size``
     - in
     - 4
     - bits 1:0 nozzle 8b+N (half 0), bits 3:2 nozzle 8b+N+4 (half 1)
   * - ``req_valid``
     - out
     - 8
     - request path k holds a request
   * - ``req_port``
     - out
     - 32
     - bank port 0 to 15, 4 bits a path
   * - ``req_addr``
     - out
     - 64
     - word address, 8 bits a path
   * - ``req_data``
     - out
     - 256
     - four scaled weights aligned to their pixels, 32 bits a path
   * - ``req_tag``
     - out
     - 56
     - dot order, beat number since START mod 64 and half, 7 bits a path
   * - ``req_line``
     - out
     - 16
     - print line mod 4, 2 bits a path
   * - ``req_ready``
     - in
     - 8
     - slot register, at least one entry free after this edge
   * - ``bank_valid``, ``bank_clear``
     - in
     - 4, 4
     - operation on macro m, clear (read, return, write 0) or update (saturating add)
   * - ``bank_addr``
     - in
     - 32
     - word address, 8 bits a macro
   * - ``bank_data``
     - in
     - 128
     - update data, 32 bits a macro
   * - ``ret_valid``, ``ret_data``
     - out
     - 1, 32
     - word before a clear, after forwarding, three cycles after the operation is sampled
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1, 1
     - one-cycle table access and its direction
   * - ``cfg_table``
     - in
     - 2
     - 0 nozzle, 1 profile low (rows 0 and 1), 2 profile high (rows 2 and 3)
   * - ``cfg_addr``, ``cfg_upper``
     - in
     - 8, 1
     - macro word and half (0 bits 31:0, 1 bits 63:32)
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - read data, two cycles after the access
   * - ``cfg_start``
     - in
     - 1
     - one-cycle pulse at page start, clears the lane's counters
   * - ``cfg_lines``
     - in
     - 16
     - P, stable while a page runs
   * - ``lane_lines``
     - out
     - 16
     - print lines of the page whose requests have all left the request registers
   * - ``lane_index``
     - in
     - 2
     - N of ``u_partN``, tied at the top, so that the four copies stay one hardened block

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the partition's own registers, so the partition's constraints give
the outside clock a source latency equal to the partition's internal insertion delay. The budgets are derived from
the top's four placements, because hold across the partition edge at the fast corner follows from the balance of the
two trees and the longest top-side delays from the spine's layout. One set serves all four instances and both modes.

We measure the top-side delay of every pin of each group on the top's placed and globally routed database, with the
partition's timing views, in one session a corner and mode (``flow/splat_bank/port_budgets.sh``).

* For an input, it is the data's arrival at the partition pin, launched at the top's register with that register's
  clock latency.
* For an output, it is the delay from the partition pin to the top's capturing register, with that register's clock
  latency and its setup or hold time, read as the required time at the pin.

Each figure is then expressed as the external delay that it makes in the partition's frame, whose zero is the
clock's arrival at the partition's clock pin plus the partition's mean register arrival (1.3805 ns at the slow corner
and 0.5997 ns at the fast one on part_full11's layout). The top's clock uncertainty is taken out, because the
partition's constraints add their own. The partition's clock pin is taken early or late, whichever makes the figure
worse, and the early-late spread of the clock path that every pair shares, the top's trunk up to the tree's first
branch, is credited back (0.236 ns slow, 0.103 ns fast on run 27). A pair whose clock paths share more than the
trunk keeps the rest of that pessimism.

The set in the constraints (budgets 5) comes from run 27, the first top with the common clock trunk. Each minimum is
the group's shortest top-side delay over the four placements, both corners and both modes, less 0.10 ns, rounded
down to a multiple of 0.05 ns, or the earlier figure from budgets 1 to 3 where that is lower. Every shortest delay
falls at the fast corner. Each maximum that run 27 exceeded is its longest top-side delay at the slow corner plus
0.20 ns, rounded up to 0.05 ns. The others keep the first set, planned before any layout. The configuration inputs
have two groups, because the line count's compare inside the partition cannot take the address's budget.

.. list-table:: Partition port budgets, and the top-side delays of run 27 and run 31 (ns)
   :header-rows: 1
   :widths: 20 22 10 7 14 14 13

   * - group
     - ports
     - max
     - min
     - shortest, fast, run 27
     - longest, slow, run 27
     - longest, slow, run 31
   * - bank operations
     - ``bank_*`` in
     - 4.0
     - -0.10
     - 0.001
     - 1.997
     - 3.481
   * - retire read data
     - ``ret_*`` out
     - 4.0
     - -0.10
     - 0.267
     - 1.599
     - 2.012
   * - request paths
     - ``req_*`` out
     - 4.55
     - -0.10
     - 0.171
     - 4.349
     - 4.013
   * - request ready
     - ``req_ready`` in
     - 1.5
     - -0.10
     - 0.032
     - 0.895
     - 1.015
   * - dot stream
     - ``dot_valid``, ``dot_size`` in
     - 2.5
     - 0.05
     - 0.248
     - 2.099
     - 2.228
   * - dot ready
     - ``dot_ready`` out
     - 4.6
     - 0.20
     - 0.615
     - 4.378
     - 3.800
   * - configuration control
     - ``cfg_valid``, ``cfg_write``, ``cfg_table``, ``cfg_start``, ``cfg_lines`` in
     - 3.2
     - -0.05
     - 0.080
     - 2.995
     - 2.822
   * - configuration address and data
     - ``cfg_addr``, ``cfg_upper``, ``cfg_wdata`` in
     - 3.85
     - -0.10
     - 0.032
     - 3.630
     - 3.647
   * - configuration read data
     - ``cfg_rvalid``, ``cfg_rdata`` out
     - 4.0
     - -0.10
     - 0.223
     - 3.289
     - 3.519
   * - row progress
     - ``lane_lines`` out
     - 4.4
     - 0.0
     - 0.539
     - 4.187
     - 3.981
   * - scan inputs
     - ``scan_in`` in
     - 4.35, shift 12.35
     - -0.05
     - 0.073
     - 4.128, shift 12.128
     - 3.842
   * - scan outputs
     - ``scan_out`` out
     - 4.0, shift 10.0
     - -0.15
     - 0.187
     - 1.284
     - 2.090

In shift every functional port keeps a maximum of 4.0 ns, or its functional maximum where that is longer.
``lane_index`` is tied by the top and keeps a minimum of 0. ``rst_n`` enters the partition's reset synchronizer and is
not timed as data. ``test_mode`` and ``scan_en`` are constant in functional mode and timed at 40 ns in shift.

The request paths take 4.55 ns because ``req_valid`` and ``req_tag`` feed the slot's age and grant logic in the cycle in
which they arrive when the slot is empty, and the partition's own path to these pins fits in the rest. The
configuration bus changes only while the renderer is stopped, but it is timed as a one-cycle path. The scan inputs
carry the top's own ``scan_in`` budget and about 2.7 ns of wire.

A set taken from one top layout does not hold on the next by itself, since the top's side of a crossing path moves
freely within the whole path's slack. The top's flow therefore times the partitions by budget views: the partition's
timing view with the clock arcs of every budgeted pin set from these budgets and the partition's mean clock arrival
(``flow/splat_bank/budget_views.py``). Its repair then holds the top's side to the budget, while its final stage and
sign-off read the real views. On run 31 every budget holds at both corners and in both modes
(``flow/splat_bank/port_budgets.sh`` on its global route), and the partition built with them passes its whole
sign-off (part_full11). The records are in runs/splat_bank_budgets.rst.

Throughput
----------

The cycle model (``model/throughput.py``) follows the slots, arbiters, output registers, retire clears, row interlock,
final-row rule and lane FIFOs as planned. On a full-coverage page at ``ROWS_PER_CYCLE = 4`` it gives 1.56 to 1.60 dots
a cycle in the steady state and at least 1.54 over the worst print line, against the 1.25 required. The lane FIFO
depth makes no difference between 4 and 8 beats. The RTL has 8 (``LANE_DEPTH``), which this section gave as 4 until
commit 95d5c48. The full table and the command are in
runs/throughput.rst.

That model sizes the plan and is not the RTL's timing. It breaks ties round-robin over the 32 slots, holds one
request a path and loads a dot straight from the lane FIFO, where the RTL breaks ties round-robin over the lanes,
keeps a spare entry behind each request register and has seven pipeline stages between the FIFO and the paths. On
typical tables the RTL ran 1.4% to 9.6% faster than it. The register model (``model/register_model.py``) follows the
RTL's control path register by register, and gives the RTL's line times to the cycle, so the testbench's throughput
checks are held to it (runs/bench_runs.rst, Register model). It covers full-coverage pages with ``dot_valid`` and
``ref_ready`` held at 1.

Model usage
-----------

The models are plain Python 3 with NumPy and need no build step.

* ``model/render.py`` holds the bit-exact page model. ``render(nozzle_words, profile_entries, lines, dots)`` returns
  the reference stream of one page.
* ``python3 model/gen_case.py`` regenerates the testbench case in tests/cases/model byte for byte (seed 5, 6 print
  lines, 12 dead nozzles, nozzles 0 to 511 firing, 192 profile entries). It also runs the page through the word
  alignment and bank mapping, one saturating word update at a time, and stops if that disagrees with the pixel
  model.
* ``python3 model/throughput.py --lines 256 --threads 4`` prints the throughput table.
* ``python3 model/register_model.py LOG`` runs the register model on the page that the testbench printed with
  ``+print_nozzles`` or ``+tables_only`` and prints its line times and figure. ``make check-model`` holds the
  testbench's expected figures to it, and ``make check-model-seeds`` runs the workload page of seeds 1 to 41 in RTL
  against it.

The case files are in ``$readmemh`` format, each with one comment line at the top.

.. list-table:: Model case files
   :header-rows: 1

   * - file
     - lines
     - content
   * - nozzle.hex
     - 1,024 of 16 hex digits
     - partition 0 words 0 to 255, then partitions 1, 2 and 3
   * - profile.hex
     - 192 to 256 of 32 hex digits
     - profile entries from 0, bits 127:0
   * - lines.hex
     - 1 of 4 hex digits
     - P
   * - dots.hex
     - P x 512 of 4 hex digits
     - the page's beats in order
   * - expected.hex
     - ceil(P/2) x 512 of 8 hex digits
     - the reference stream in order

Status
------

RTL freeze was first declared at commit 7e2f974. The top's sign-off then showed the crossbar missing setup by
0.829 ns, a fault that only the RTL could mend, so the freeze was lifted for the grant register (b45ae92) and the
slots' head registers (73c3f2a). It was declared again at aa616b7, after the change that review finding T1 asked
for. From there on, the RTL changes only for a fault that a test or a sign-off check shows, and the landing check
runs coverage with the mutants. The flat check against the neighbours' clock showed such a fault on run 31, and the
freeze was lifted once more for the reference stream's output stage and the dot credits (ecebecd), which moved a
row's latency from 23 to 24 cycles. At freeze, coverage is 99.9% of lines and 99.1% of branches at the top and 99.7% and
98.1% in the partition (build/signoff/top_full6 and part_full5).

The partition signs off with its derived port budgets (runs/splat_bank_budgets.rst). The top routes clean at a
1.2 mm spine, and its whole sign-off passes every check but the mutant score, 24 of 30 against 26, which stands in
signoff/pending (runs/shimla_ref_signoff_1.rst). Flat timing across both levels meets the targets.

After the freeze the bench gained one check, at 015338e: row 1 of the ``sparse_extreme`` page keeps its 23-cycle
latency while line 10 follows at once with every nozzle firing. The whole sign-offs on it (part_full7, top_full8)
gave the same figures and the same six surviving mutants at the top.

The top's flow then gained the common clock trunk, port budgets read over each stage's wires, a Metal3 blockage over
the south pins and a buffer at the ``scan_en`` pin (runs/shimla_ref_layout.rst, round six). The RTL is unchanged.
The whole sign-off on run 27 (top_full9) passes every check but the mutants, with the same six survivors, and the
figures record, which held run 20's area, power and wire length until it was written anew from that run. A second
whole sign-off (top_full10) then gave the same figures and SIGNOFF OPEN on the mutants alone.

The testbench was then regrouped into five runs that share their table loads (runs/bench_runs.rst). Its checks are
those of the eleven runs before, and it simulates 3,723 us against 5,679. The one-lane page moved ahead of the
model's page after the partition's mutant 22 survived on the model vectors' profile, and the partition then passes
its whole sign-off again (part_full9) with the same mutant score as before. Power is now taken over the workload's
full-coverage window instead of the whole run: 38.4 mW a partition and 223.6 mW for the top (part_full9 SIGNOFF
PASS, top_full12 SIGNOFF OPEN on the mutants alone). A copy of the kit's antenna deck that credits a diode only from
the layer that joins it finds no violation in the top's GDS (runs/shimla_ref_antenna.rst).

After the stream ports' register stages the bench gained a second check, at 16aaf76: two loaded pages that differ
only in line 10's drops, on other bank ports than line 9's, send row 1 at the same cycle. It catches one of the six
survivors, and the top's score is 25 of 30 against 26 (top_full19; runs/bench_runs.rst, Loaded-row pages). The
partition passes its whole sign-off on the same bench (part_full14).

At ceb811c the bench gained a second pair of such pages, in which lane 1 carries the last requests of line 9 while
its requests of line 10 queue on another port, and both pairs now start each page from a core reset. The pair catches
the spare-entry compare of a lane's request path, the top's score is 26 of 30, and both levels give SIGNOFF PASS on
run 34's layouts (top_full21 and part_full15; runs/bench_runs.rst, Lane tail pages). Since a051ba0 each twin page
also ends by a core reset once row 1 has moved, so that the pages of a pair start at one phase; both levels pass
again on that bench (top_full22 and part_full16).
