Top-level layout, round two
===========================

These notes follow the top (``shimla_ref``) from placement to global route after the first round, which ended with
a spine of 900 um, a die of 3,103 x 2,691 um, placed slack of +0.33 ns, -1.37 ns after global route and 21,233
overflowed gcell edges, worst at the north edge of the centre. Every run below uses the 900 um spine, the slow corner
for setup and the fast corner for hold, with estimated parasitics. The top's cell area is the design area less the
four partitions (5,759,820 um2). Overflow is the global router's total against its derated tracks.

Runs
----

.. list-table:: Runs of the top, spine 900 um
   :header-rows: 1

   * - run
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - router DRC
     - top cell area (um2)
   * - 0, first round (commit 8c58613)
     - global route
     - -1.368
     - -453.6
     - +0.090
     - 21,233
     - not run
     - 1,101,537
   * - 1, pins spread, byte slices fenced with their selects
     - global route
     - -1.169
     - -231.2
     - +0.092
     - 80,969
     - not run
     - 1,056,625
   * - 2, arbiter logic free beside the centre, slices at 0.6
     - global route
     - -1.848
     - -418.2
     - +0.091
     - 101,353
     - not run
     - 1,055,522
   * - 3, slices at 0.35, routability-driven placement
     - global route
     - -2.162
     - -745.2
     - +0.090
     - 101,487
     - not run
     - 1,079,630
   * - 4, slices as columns, halves by bank
     - global route
     - -2.408
     - -1,435.4
     - +0.090
     - 275,202
     - not run
     - 1,066,562
   * - 5, register bands only, selects free
     - global route
     - -0.995
     - -121.1
     - +0.093
     - 2,500
     - not run
     - 1,121,611
   * - 6, clock tree and repair at global route
     - global route after repair
     - -0.862
     - -144.0
     - +0.050
     - 16,737
     - not run
     - 1,137,573
   * - 7, clear registers and reset at the centre
     - global route after repair
     - -1.698
     - -821.3
     - +0.054
     - 27,643
     - 4,881 (trial)
     - 1,118,429
   * - 10, run 6's scripts again
     - global route after repair
     - -0.602
     - -255.8
     - +0.058
     - 29,993
     - not run
     - 1,122,843
   * - 8, free rows for all the arbiter logic
     - global route after repair
     - -1.856
     - -1,225.1
     - +0.060
     - 60,072
     - not run
     - 1,065,586

Partition pins
--------------

The partition placed its 768 pins from the inner corner down to 317 um at a pitch of 1.26 um, because the pitch was
rounded down to whole tracks twice. The request paths filled 473 to 1,049 um of the 1,319 um edge, so the slots stood
only along the spine's middle and its outer 300 to 430 um at each end held no logic. The bank and retire pins now stay
packed at the inner corner (1,052 to 1,306 um), the stream, configuration and row progress pins at the outer end (15
to 167 um), and each request path takes an equal share of the rest at a pitch of 1.68 um (185 to 1,049 um). The
partition still meets its setup and hold after routing (+0.045 ns and +0.054 ns). The slots of each partition now
share the spine from the crossbar to the spine's end in equal boxes in the order of their pins, and the channel check
passes with no plain strip in the spine.

Crossbar output stage
---------------------

Synthesis flattens the top, so only registers keep their names. The select cells of each output register were found
as the cells that serve its registers alone, and 3,400 synthesis buffers are now removed before placement, so that
repair buffers the long nets on real distances.

- Runs 1 to 3 fenced each byte slice (the data bits 8k to 8k+7 of all 16 ports with their selects) in its own band
  across the spine, two to the north and two to the south. The bands packed about 9,000 select pins into 65 to 130 um
  of height, and every grant (512 nets) and every slot's data for the farther slices crossed them vertically.
  Metal2, Metal4 and TopMetal1 overflowed inside the outer slices, at 80,969 to 101,487 edges. A lower density (run 3)
  only made the bands taller and the wires longer.
- Run 4 stood the slices side by side as columns, with halves for the north and south banks, to carry the grants on
  the horizontal layers. It was worse (275,202), because each column still took every slot's byte through its own
  width.
- Run 5 fences only each slice's 128 registers, in a thin band across the spine, and keeps free rows on both sides
  of each band for its selects, which the placer then puts around their registers. The selects are no longer packed
  at a fence's density. Overflow fell to 2,500 and the worst slack to -0.995 ns, against 21,233 and -1.368 ns in run 0.
  This is the arrangement that we keep. The arbiters' decode and grant logic (about 21,000 cells, 210,000 um2) belongs
  to no slice and fills free rows beside the centre fence.

The worst path of run 5 started at the retire unit's clear register for port 7 (-0.995 ns), because retire stood in
the spine's middle beyond the slices and its clears mask every arbiter's grants. Run 7 moved the clear registers and
the core reset synchronizer into the centre fence, and gave scan enable its port buffer before the clock gates were
fixed. Its placement came out 1.3 ns worse than run 6's (-1.124 against +0.197 ns), mostly on slot to centre paths
whose grant logic the placer spread further, the reset recovery paths grew to -1.70 ns and scan enable still missed by
1.09 ns. The flow is deterministic (run 9 repeated run 7 to the last figure and picture), so the loss is the change's.
Run 10 returns to run 6's scripts. It did not repeat run 6's placement (-0.376 against +0.197 ns), which we have not
explained, and after repair at global route it is the best run (-0.602 ns), with 29,993 overflowed edges against the
derated tracks and no edge short of free tracks. The pictures in runs/ are from run 10.

Run 8 gave the free rows beside the centre fence room for all of the arbiters' logic instead of half of it. The
slices and retire moved 150 to 200 um further out, the wires with them, and overflow rose to 60,072 with the worst
slack at -1.856 ns, so the flow keeps run 7's rows.

Clock tree
----------

The tree builder takes each partition's internal latency from its timing view (0.94 to 1.27 ns at the slow corner)
and balances the top's flops against it. In run 7 at the slow corner, with estimated wires, the partition clock pins
see about 0.90 to 0.99 ns and the top's flops up to 2.29 ns. The partition's registers therefore lie at about 1.9 to
2.3 ns, within the 2.8 ns to a partition pin and the 5.1 ns in all. The skew over the top's flops and the partition
pins with their internal latency was 0.62 ns in run 6, against 0.7 ns. The balance is not where the plan puts it: the
partition pins branch off two buffers below the root, and the top's flops take their extra delay in nine further
levels of their own subtree, not in one delay in a trunk common to them. The fast corner's balance and flat timing
were not checked.

Power grid
----------

The top's TopMetal2 straps are 4 um wide at a pitch of 50.4 um, so TM2.bR never applies, and the flow measures it on
the built grid at every run (108 lines, no pair closer than 5 um). The measure also runs on a planted pair that it must
catch. With the straps made 8 um wide and 3 um apart in a scratch copy of the power stage, it found 106 pairs and
stopped the flow.

Timing at global route
----------------------

.. list-table:: Worst paths by class after repair at global route
   :header-rows: 1

   * - class
     - run 10 (ns)
     - run 7 (ns)
     - example
   * - slot to centre
     - -0.602
     - -1.198
     - slot 30 head select to port 0 data bit 30
   * - grant loop
     - -0.518
     - -0.852
     - slot 10 head select to slot 29 head select
   * - centre to bank port
     - +2.892
     - +2.661
     - port 6 data bit 27 to ``u_part1/bank_data[91]``
   * - arbiter pointer to output
     - within the above
     - -1.042
     - port 7 pointer to port 7 data bit 1
   * - core reset recovery
     - -0.411
     - -1.698
     - reset synchronizer to slot 25 registers
   * - reset bound to the partitions
     - met
     - -0.680
     - ``rst_n`` to ``u_part1``
   * - scan enable (flow only)
     - -0.433
     - -1.087
     - ``scan_en`` to APB read data registers

The slot to centre and grant loop paths carry about 25 levels of logic between a slot's head select and its grant
(head decode, candidate and age classes by lane, the blocked classes, the round-robin order and the grant), about
4.5 ns before the select. The plan gave the whole oldest-first selection 2.2 ns. The reset and scan enable nets reach
about 6,600 registers from one driver and were not given a buffer tree of their own, and repair does not mend the
recovery paths.

Detailed route trial
--------------------

We routed run 7 in detail once, to try the route stage, although global route still overflowed. The router fell
from 299,434 violations after its first pass to 4,881 (2,879 shorts, 1,934 metal spacing, mostly on Metal5, Metal2
and Metal3) and then stopped, reporting that the layout does not close. 4,783 of the 4,881 markers lie within 400 um
of the channel, in the arbiters' free rows and the first slice bands, where the global route map is red as well.
Antenna repair was skipped by the router for that reason (323 nets over the ratio), and extraction refused the
shorted layout, so the route stage fails and the final stage has not run. The trial (on run 7) confirms the global route: the
centre must get more room before any detailed route is worth its 15 minutes.

Not done
--------

- The spine stays at 900 um. Global route never ran without overflow, so no narrower spine was tried, and the die
  stays 3,103 x 2,691 um.
- No flat timing, no extracted timing of the top, no fast-corner clock balance and no sign-off run.
- Antenna diodes beside the partitions' inputs, which the partition's abstract does not show, were not added.

Round three: reset and scan enable trees, spine 1,200 um
--------------------------------------------------------

The grant loop change of commit 75c3337 shortened the loop in synthesis (22 against 26 cells) but added 4,600 cells,
mostly buffer trees that carry each slot's grant from the centre to every next-state register of the slot. Global
route then left 80,753 tracks over, with 19,925 gcell edges short of tracks, and -2.308 ns after repair. We returned
the slot and arbiter to their earlier form (commit 7e2f974), which repeats run 10 to the last figure (run 11).

Run 11's worst paths after repair at global route came from three classes of about equal weight.

::

   u_core_reset.stages[1] -> u_xbar.g_slot[25].u_slot.head_select[0]   recovery  -0.411
   u_xbar.g_slot[30].u_slot.head_select[1] -> g_port[0] bank_data[30]  setup     -0.602
   u_xbar.g_slot[10].u_slot.head_select[0] -> g_slot[29] head_select   setup     -0.518

The reset path ran through 45 slew buffers in a chain from the synchronizer's test-mode mux to its last register,
and scan enable reached its 6,724 registers through 1,208 buffers and inverter pairs. Repair buffers a net of
thousands of loads that way and does not mend it later. A new placement step (flow/common/fanout_tree.tcl) strips
those buffers and rebuilds each net as a tree by recursive bisection of its loads' places, at most eight loads a
buffer, and keeps the tree from later repair. The core reset (780 reset pins, since the other registers carry no
reset) takes three levels and scan enable four.

We routed run 11 in detail to see where global route's overflow would land. The router ended its first route at
27,121 violations and stopped, because the count fell too little from its peak, and 21,705 remained after the
antenna round. 97% of the markers lay in the 400 um band around the channel (y 1,200 to 1,600 um), mostly shorts and
spacing on Metal2 (9,291), Metal3 (4,613) and Metal5 (4,262). Extraction then refused the shorted layout. The band
holds the stacked output slices, through which all 512 grants and every slot's data run up and down, so the vertical
layers ran out there first (Metal4 at 70% and TopMetal1 at 81% of their derated tracks over the whole die).

Run 13 widened the spine from 900 to 1,200 um. Global route left 72 tracks over on 71 gcell edges, none short of
tracks, and the detailed route ended with no violation and no antenna fault. The die grows from 3,103 x 2,691 um to
3,403 x 2,691 um.

Runs 12 and 13 carried a fault of the new tree step: no tree buffer's output was connected, so the reset and scan
enable reached no register and their paths were not timed. Their slack figures (+0.076 ns at global route and
+0.034 ns routed in run 13) are void, and we keep only their overflow and routing results. The first whole sign-off
of the top, on run 13 (build/signoff/top_full1, stopped after the layout checks), found it.

::

   fail undriven: 1076 undriven nets and pins ...: tree_reset0_0_0.A, tree_reset0_0_1.A, ...
   error run: the workload test=workload fails on the final netlist: BENCH FAIL 80253.7 ns: READY never rose
   fail gds/cells: 6 cells differ between the GDS and the database: u_part1 (splat_bank) is not at (555.84, 2024.19)
   fail nets: 8 nets break an antenna rule: net108028 on Metal3 at u_part1/bank_data[124] (ratio 379.63, at most 200.00)
   fail drivers: 8 nets with drivers that can fight ...: scan_out[0], scan_out[1], ...
   fail unlisted/func: 118 crossings with no [[crossing]] entry

Run 14 carries the fixes, each in a commit of its own: the tree buffers drive their nets, the GDS merge places the
mirrored partitions from their DEF places, the scan stitch renames the partition chain's net that kept the port's
name, every partition input gets a diode beside its pin (996), and the flow times scan enable from the mean clock
arrival, as sign-off times the shift mode's scan ports, instead of reading 2,090 hold misses against the ideal edge.
The crossings are listed in the top's sign-off configuration.

With the trees real, the detailed route came out 0.3 to 0.5 ns slower than global route's estimate on the slot to
centre paths, because of the detours around the channel, and the cells on those paths were sized for the estimate.
In run 14's first build a 1.6 ns slew on an a22oi_1 driving 0.126 pF across the centre cost 1.3 ns alone. A new
stage after the route (flow/shimla_ref/eco.tcl) repairs on the global route of the routed layout, routes again and
reads the slack on the new extraction, up to three rounds. It took that build from -0.723 to -0.171 ns, and the
landing build of run 14 from -0.039 to -0.037 ns. Setting the repair's price of area lower in that stage changed
nothing (-0.168 ns), so that setting was not kept.

.. list-table:: Round three, slow corner setup and fast corner hold
   :header-rows: 1

   * - run
     - spine (um)
     - placed WNS (ns)
     - clock tree WNS (ns)
     - global route WNS before / after repair (ns)
     - routed WNS (ns)
     - hold (ns)
     - overflow (tracks)
     - router violations
   * - 11, slot and arbiter returned
     - 900
     - -0.376
     - -0.210
     - -0.930 / -0.602
     - not extracted
     - +0.058
     - 29,993
     - 27,121, then 21,705
   * - 12, trees (outputs open)
     - 900
     - void
     - void
     - void
     - not run
     - void
     - 31,797
     - not run
   * - 13, spine 1,200 um (trees open)
     - 1,200
     - void
     - void
     - void
     - void
     - void
     - 72
     - 0, antenna 0
   * - 14, fixes and routed repair
     - 1,200
     - -1.347
     - -1.129
     - -1.313 / -0.248
     - -0.039, after repair rounds -0.037
     - +0.067
     - 131
     - 0, antenna 0

Placed slack moves far between runs that change little. Run 14's first build placed at -0.555 ns and its landing
build, which differs only in the flow's scan enable constraints, at -1.347 ns, with the slot to centre paths at
-4.2 ns before repair. Placement repair then gives up early, since it judges a miss of over 10% out of reach. The
repair at global route brings both builds to about -0.25 ns. The placed figure is therefore no longer within the 5%
that the trial netlist met (+0.157 ns at 75c3337), and the crossbar's placement is the cause.

The repair reports crosstalk on the reset tree: 15 nets ahead of reset pins, among them the tree's top net
``tree_reset0_2_0_net``, could move by up to 0.79 of the supply when their neighbours switch. Sign-off does not
judge crosstalk, and no spacing or shielding rule has been put on the tree yet.

Round four: timing the layout as sign-off does
----------------------------------------------

The first whole sign-off of run 14 (build/signoff/top_full2) read -0.541 ns of setup where the flow read -0.037 ns,
with 800 endpoints missing. Two differences in the wires explain it, and each is now in the top's flow.

- Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one (the ``*C_UNIT`` of
  its SPEF per corner). The flow read nominal wires. Run 15 gives the estimates and each corner's copy of the
  extraction the same scale. The flow then read -0.028 ns, and sign-off -0.606 ns on that layout.
- Sign-off extracts with the kit's resistance of one cut, 20 ohm for Via1 to Via4, and the platform's settings give
  2 ohm. On the worst path of run 15 in sign-off, a buffer_4 driving a 407 fF net across the spine took 1.56 ns. Run
  16 sets the kit's cut resistances in the top's estimates and extraction.

.. list-table:: Flow against sign-off, slow corner setup on the same layout (ns)
   :header-rows: 1

   * - run
     - flow after routed repair
     - sign-off
     - difference
   * - 14, nominal wires
     - -0.037
     - -0.541
     - 0.50
   * - 15, capacitance scaled
     - -0.028
     - -0.606
     - 0.58
   * - 16, and the kit's cuts
     - -0.850
     - -0.829
     - -0.02

Run 16 is the first whose flow predicts sign-off, and its repair now works on the true wires. It does not meet the
period: global route leaves -0.753 ns after repair (203 tracks over, none short of tracks), the detailed route -1.066
ns, and three rounds of routed repair end at -0.850 ns with hold +0.052 ns, no router violation and no antenna fault.
The misses are the crossbar's slot to centre paths (-0.850 ns) and grant loop (-0.747 ns), each about 22 levels of
logic with nets of up to 0.5 pF across the centre of the spine. We have three well-founded attempts at this target
behind us (the grant loop change of round two, the wider spine and trees of round three, and the routed repair with
true wires here). What is left is in the RTL, the grant loop and the stacked output selects, and RTL freeze has been
declared, so the miss stays listed with its figure.

.. list-table:: Round four
   :header-rows: 1

   * - run
     - placed WNS (ns)
     - clock tree WNS (ns)
     - global route WNS after repair (ns)
     - routed WNS, after repair (ns)
     - hold (ns)
     - overflow (tracks)
     - router violations
   * - 15, capacitance scaled
     - -0.755
     - -0.944
     - -0.451
     - -0.241, -0.028
     - +0.058
     - 181
     - 0, antenna 0
   * - 16, and the kit's cuts
     - -1.285
     - -0.992
     - -0.753
     - -1.066, -0.850
     - +0.052
     - 203
     - 0, antenna 0

Flat timing of run 16 across both levels with each level's extraction reads -0.850 ns setup at the slow corner and
+0.046 ns hold at the fast one. The clock reaches every flop and SRAM clock pin of both levels within 2.736 ns at the
slow corner and 1.161 ns at the fast one, with skew 0.545 and 0.231 ns. The partition's own parasitics there keep the
platform's cut resistance, so its paths read a little fast.

Round five: a grant register at the centre
------------------------------------------

Run 16 missed on two crossbar paths, and both ran through the grant. The worst (-1.285 ns placed, -0.829 ns in
sign-off) went from a slot's head select through the arbiter into the 32-to-1 select of the granted word and on to
the output register. The second was the grant loop itself, from a slot's head through the arbiter and back into the
slot's pop (-1.029 ns placed).

.. code-block:: text

   run 16, placed
   u_xbar.g_slot[16].u_slot.head_select[1]   0.335   clock to Q
   ...arbiter, grant at the port                5.390
   u_xbar.g_port[15].u_output.bank_data[5]   7.159   data arrival, slack -1.285

The plan keeps the seventh cycle of the latency limit for a station between the centre and the banks. We lifted the
RTL freeze and spent that cycle on a grant register (b45ae92). The slots still pop in the cycle of their grant. The
grants are also registered at the centre, and in the next cycle the output stage takes the word from the slot entry
that was read last. That entry is not written again before then. Retire clears follow one cycle later, the latency is
now 7 cycles and a row leaves 23 cycles after the beat that makes it final. The bench gives the same throughput as
before, cycle for cycle, and so does the cycle model.

Run 17 took the select off the critical path and left the grant loop at -0.066 ns placed. Its routed repair
ended at +0.019 ns, but the whole sign-off (top_full5) found two misses. Setup was -0.082 ns on 22 endpoints from
the grant register to the output register, where the flow read +0.019 ns. Recovery in shift mode was -0.335 ns from
``rst_n`` to the new grant registers. The reset tree's root, a mux2_2 behind the test-mode bypass, drove 341 fF at
1.04 ns of slew, and its first buffers were small. The constraints set no slew limit, so no repair had touched it.

.. code-block:: text

   top_full5, recovery, shift mode, slow corner
   _053756_/X (sg13g2_mux2_2)          341.0 fF   slew 1.036   3.382
   tree_reset0_2_1/X (sg13g2_buf_8)    258.3 fF   slew 0.233   4.390
   tree_reset0_0_104/X (sg13g2_buf_2)  205.9 fF   slew 0.657   5.768
   u_xbar.g_port[5].u_arbiter.granted[24]/RESET_B           5.894   slack -0.335

The same fault stood on the output stage's inputs, where an inv_2 drove 266 fF across the spine. The placement
repair now holds its own session to 0.5 ns of slew and repairs every end that misses rather than the worst alone
(ba33c2b). In a copy of run 17 with that change alone (17a), placement read -0.060 ns and sign-off's slack check
passed, +0.010 ns setup with shift recovery met. The same change in the partition lifted its routed slack from
+0.073 to +0.101 ns.

Run 18 took the new partition, and the crossbar placed differently: the grant loop read -0.335 ns placed and the
routed repair ended at -0.047 ns. Placement of the crossbar still swings by about 0.3 ns between runs whose inputs
differ a little, so we shortened the loop itself. Each slot now keeps its head's port and age class in registers of
their own, formed with and without a pop and chosen by the grant (73c3f2a). That took the head select's fanout of 24
and the entry select, about 0.8 ns at placement, out of the loop. Run 19 met timing at every stage but the plain
detailed route, which the routed repair mends.

.. list-table:: Round five
   :header-rows: 1

   * - run
     - placed WNS (ns)
     - clock tree WNS (ns)
     - global route WNS after repair (ns)
     - routed WNS, after repair (ns)
     - hold (ns)
     - overflow (tracks)
     - router violations
   * - 17, grant register
     - -0.332
     - -0.345
     - +0.065
     - -0.346, +0.019
     - +0.086
     - 446
     - 0, antenna 0
   * - 17a, and the placement slew limit
     - -0.060
     - -0.228
     - +0.205
     - -0.247, +0.039
     - +0.057
     - not kept
     - 0, antenna 0
   * - 18, and the new partition
     - -0.335
     - -0.623
     - +0.066
     - -0.294, -0.047
     - +0.055
     - 351
     - 0, antenna 0
   * - 19, and the head registers
     - +0.024
     - +0.069
     - +0.219
     - -0.292, +0.037
     - +0.055
     - 310
     - 0, antenna 0

The overflow from run 17 on is the figure after the global route's own repair, which the stage check read from an
earlier report before. The top's cells take 1,294,467 um2 in run 19 against 1,314,282 um2 in 17a.

Run 20 took the slot's class function with the reference as an argument (aa616b7, review finding T1). The logic is
the same, and the flow gave the same figures at every stage and the same final DEF as run 19.

The router still warns that switching neighbours could move the core reset tree's root net and up to 14 other nets
ahead of reset pins by about 0.78 of the supply. In a copy of run 20 (21), every net feeding a tree buffer, 39 in
all, was routed at twice the layers' spacing. The warning stayed (the root at 0.77 of the supply, 10 nets after the
routed repair), with setup +0.042 ns, so the change was not kept. The root is driven by the test-mode bypass mux, a
mux2_2, and a stronger driver there is the next step. Sign-off does not judge crosstalk.

A second trial (run 22, on a copy of the build) put a buf_16 beside the bypass mux at the root of the core reset tree,
so that the strong buffer drove the tree's five top buffers across the die and the mux one short wire. At placement
the router gave the same warning for the new root net, 0.75 to 0.77 of the supply, so the figure follows the share of
the net's capacitance that couples to its neighbours and not the strength of its driver. Placed setup in that run was
-0.178 ns against +0.024 ns in run 20, a swing of the crossbar's placement. The change was not kept and the run was
stopped after clock tree synthesis. Repeaters that cut the root net into shorter pieces, or wider spacing along the
spine alone, are what remains to try.

Run 23 (a copy of run 20's inputs) gave both global routes a fixed 100 rounds (``-congestion_iterations 100``),
because run 20's first route had stopped at round 26 of 50 while each round still took about 40 tracks off the
overflow. It stopped at the same round with the same 313 tracks on 249 edges, and after repair at 310 on 252: the
router ends its rounds once no edge is short of real tracks, and the edges left over the adjusted capacity
all still had tracks free.
More rounds cannot clear this figure; only less demand around the crossbar can. The run was stopped at detailed
routing and the change was not kept.

Round six: a common clock trunk
-------------------------------

The raster front end and the comparator are balanced to 5.1 ns, and our tree reached 2.7 ns at its latest sink, so
the stream ports were timed against a clock 2.4 ns earlier than the neighbours' (design review S1). Run 24 put 20
sg13g2_buf_8 between ``clk`` and the root buffer, placed along the line from the pin to the root, after clock tree
synthesis. Each stage takes about 0.10 ns at the slow corner and 0.045 ns at the fast one.

.. code-block:: text

   clk (in)                    0.018
   clock_trunk_0/X ...         0.130
   clock_trunk_19/X            2.052
   clkbuf_0_clk/X              2.178
   clock reconvergence pessimism   0.245   (on a ref_data path, flat timing)

The trunk is common to launch and capture of every register path, and the reconvergence credit returns its
derates, so the crossbar's paths were unchanged. The ports lose about 0.2 ns, because their budgets hang on a
reference register and take no such credit: in sign-off's timing of run 24 (top_t9) the dot input read +0.283 ns
against +0.492 ns in top_full8, and ``ref_data`` +0.131 against +0.277. The registers' mean arrival rose from 2.349
to 4.188 ns at the slow corner, with the clocks check passing 16 of 16 items.

Run 24 showed four faults, each fixed before run 27.

* The chain's cells and nets had the same names, which a netlist cannot hold. Sign-off's netlist checks stopped
  and its extraction left the 17 trunk nets unannotated. The cells are now ``clock_trunk_buffer_N``.
* The port budgets take the register nearest the mean clock arrival as the constraints are read, and every stage
  read them before it had any wire. After the tree that register was chosen from wireless arrivals. The clock
  tree, global route, route, routed repair and final stages now read the constraints again over their wires, and
  the flat check reads them after both levels' parasitics (-0.150 ns became -0.132 ns there on run 24's layout).
* Three Metal3 spacing errors stayed on the south edge, at (1122.4, 0.3) and (2280.6, 0.3) um, between scan pins on
  neighbouring Metal4 tracks whose wires dropped to Metal3 inside the pins. Run 19 had routed the same pins clean.
* The scan enable tree hangs on the ``scan_en`` port, and the tree builder had taken the port buffer away, so the
  port's own wire ran 1.9 mm to the tree's two top buffers. Its TopMetal1 part read an antenna ratio of 1,334 against
  200, and the router's repair could not mend it.

Run 25 placed the pins two tracks apart in the floorplan. That changed the global placement: the grant loop read
-0.452 ns placed against +0.024 ns, outside the 5% of the period, so the run was stopped in detailed routing and the
change dropped. Run 26 kept the pins, and after each detailed route it took the nets of the remaining violation
markers up whole and routed them again. The router put scan_in[7] and scan_out[5] back exactly as before, with the
same error, so that step was dropped as well.

Run 27 keeps Metal3 out of a 1.2 um strip over the south pins, so that those wires leave the pins on Metal4, and
puts a buf_16 beside the ``scan_en`` pin to drive the tree. The detailed route reached no violation at its first
iteration and took 133 s against 1,484 s in run 24, which had spent its rounds on the three errors.

.. list-table:: Round six
   :header-rows: 1

   * - run
     - placed WNS (ns)
     - clock tree WNS (ns)
     - global route WNS after repair (ns)
     - routed WNS, after repair (ns)
     - hold (ns)
     - overflow (tracks on edges)
     - router violations
   * - 24, trunk
     - +0.024
     - -0.266
     - +0.209
     - -0.311, +0.007
     - +0.072
     - 362 on 308
     - 3, antenna 1
   * - 25, and pins two tracks apart
     - -0.452
     - -0.646
     - +0.060
     - stopped
     - 
     - 312 on 273
     - 
   * - 26, pins as before, budgets over wires, rerouting
     - +0.024
     - -0.289
     - +0.245
     - stopped
     - 
     - 407 on 350
     - 1, antenna 1
   * - 27, Metal3 pin strip, scan enable buffer
     - +0.229
     - -0.217
     - +0.246
     - -0.255, +0.054
     - +0.068
     - 171 on 139
     - 0, antenna 0

Run 27's global placement is run 20's, since the new buffer comes after it. The placed figure still rose from
+0.024 to +0.229 ns on the grant loop, because the timing repair after the buffer took another course: the worst
placed path of runs 19 to 26 was a grant loop path too (slot 19's age class to slot 29's).
Flat timing of run 27 on both
levels' extraction gives +0.054 ns setup at the slow corner and +0.068 ns hold at the fast one. The latest of
18,140 clock pins arrives at 4.701 ns slow and 1.993 ns fast, with skews of 0.580 and 0.247 ns (make flat).

Round seven: the stream inputs against the neighbours' clock
------------------------------------------------------------

``make flat-neighbour`` times the stream ports from a clock that reaches the raster front end and the comparator
5.1 ns after ``clk``. On run 27, 50 endpoints miss, all behind ``ref_ready`` and all in the retire unit. The check
now also counts them (``FIGURE flat_neighbour_inputs_violating_endpoints_slow 50``). The dot inputs meet.

.. list-table:: Run 27, stream inputs from the 5.1 ns neighbour clock, slow corner
   :header-rows: 1

   * - endpoints
     - count
     - worst (ns)
     - best (ns)
   * - output FIFO clock gates (GATE)
     - 15
     - -0.373
     - -0.115
   * - FIFO head register (``out_data``)
     - 25
     - -0.201
     - -0.000
   * - FIFO fill and write pointer
     - 7
     - -0.226
     - -0.106
   * - outstanding-word count and read pointer
     - 3
     - -0.168
     - -0.013

``ref_ready`` enters at the east end of the channel and runs 1.7 mm west and 0.55 mm north to the retire fence above
the crossbar, through three repeaters (0.44 ns). Nine cells of FIFO control follow (pop, head free, bypass, store
write, word enable), 1.06 ns. The FIFO's clock gates take their clock 0.85 to 1.2 ns before their own words, since
each word's 32 registers spread over about 600 um of the fence and each gate reaches them through three buffer
levels::

    ICG u_retire.u_fifo.g_word[5]  CLK 3.682 ns   GCLK 3.957 ns   (slow, top session on run 27)
      clkbuf_0__002142_ (fanout 1) 3.962  clkbuf_2_0__f__002142_ (fanout 5) 4.176  five leaves 4.358 to 4.367
      word registers 4.523 to 4.550 ns

We tried to close the miss in the flow. In a scratch session on run 27's clock tree database, the stream inputs'
maximum budgets were raised by the neighbours' lead over the constraints' reference register (5.1 ns less its
4.622 ns arrival, 0.478 ns), and the stage's setup repair ran with its usual margin of 0.05 ns:

.. list-table:: Neighbour budgets in the flow, clock tree stage of run 27, placement wires
   :header-rows: 1

   * - 
     - ``ref_ready`` endpoints below 0
     - worst (ns)
   * - before repair
     - 64 of 91
     - -0.679, ``u_retire.outstanding[4]``
   * - after repair
     - 64 of 91
     - -0.679

The repair resized 28,000 cells and buffered the spine, found no state better than the one it started from and
restored it. The miss comes from the distance and the depth of one cycle of logic from the pin, together with the
gates' early clock, and sizing cannot take 0.4 ns out of it. It closes with a register stage on ``ref_ready`` near
the east pins, which is an RTL change after the freeze, so the miss stays in ``signoff/pending``.

Round eight: budget views, gates at the partition pins and the ECO's margin
---------------------------------------------------------------------------

The partition's port budgets did not hold on the top, because the top's flow timed the partitions by their real
views and left its own side of each crossing path free (runs/splat_bank_budgets.rst). Run 29 timed them by budget
views instead, on the partition of part_full10 (budgets 5). Every budget then held on its global route, and the
overflow fell from 171 to 101 tracks. Its final stage read +0.014 ns of setup on the real views, but sign-off showed
two faults.

Antenna at a partition input. Sign-off failed one net::

    fail nets: 1 nets break an antenna rule: net70615 on Metal3 at u_part3/req_ready[5] (ratio 208.34, at most 200.00)

The partition's abstract gives each input's gate area with the layer at which the partition's own wiring reaches the
gate (``ANTENNAGATEAREA 0.1092 LAYER Metal5`` for this pin). The new partition reaches 125 of its 251 gates on Metal4
and 59 on Metal5, where run 27's reached 215 on Metal3. The router's check counts no gate below that layer and found
no violation, while sign-off counts the gate on Metal3 as well. A check of run 29's final layout with a copy of the
abstract whose gate areas carry no layer found 39 nets over the limit, among them net70615. The top's flow now reads
such a copy (``build/shimla_ref/splat_bank_gates.lef``), so its antenna repair works to the stricter count. Run 30's
global route found 137 violations and placed diodes on them. Three nets into ``bank_data`` pins stay over the
router's count (329 to 483 against 200), nearly all from the partition's own Metal3 (up to 52 um2 against a 0.109 um2
gate, which it reaches on Metal4 or Metal5), and the repair finds no row for a diode beside those pins. Sign-off's
antenna check passes all three, and ``signoff/pending`` lists them under ``shimla_ref-eco-antenna``.

Setup in sign-off. Run 29 missed by 0.043 ns on 9 crossbar endpoints, and run 30 by 0.030 ns on 4, while the flow's
last stage read +0.014 and +0.038 ns on the same layouts, so sign-off's extraction reads these paths up to 0.07 ns
slower. Run 29's worst path had a ``nand4_1`` driving 101 fF at 1.81 ns of slew into the output stage, and its
routed top had 565 pins over 1.0 ns of slew (235 behind the repair's remapped gates, 50 behind slew buffers, 40
behind rebuffers). The placement stage limits slew to 0.5 ns, but the routed detours come after it. The ECO stage now
repairs the design to a 1.0 ns slew limit in each round and runs its rounds until setup holds with 0.12 ns:

.. list-table:: ECO stage on the same routed layout (setup at the slow corner, ns)
   :header-rows: 1

   * - 
     - run 30 (margin 0.05, rounds until 0)
     - run 31 (1.0 ns slew, margin 0.12)
   * - before the ECO
     - -0.194
     - -0.194
   * - round 1
     - +0.045
     - +0.106
   * - round 2
     - +0.036
     - +0.094
   * - round 3
     - +0.038
     - +0.121
   * - sign-off (top_b30_check, top_b31_check)
     - -0.030, 4 endpoints
     - +0.047
   * - flat timing (make flat)
     - +0.034
     - +0.034

Run 31 keeps run 29's placement and clock tree. Flat timing on both levels' extraction gives +0.034 ns of setup and
+0.065 ns of hold, 4.775 ns of insertion delay and 0.680 ns of skew at the slow corner (2.023 and 0.251 ns at the fast
one), against 4.701 and 0.580 ns on run 27. The skew is 20 ps inside its limit. The stream inputs still miss against
the neighbours' clock by 0.364 ns on 50 endpoints (round seven). The whole sign-off of run 31 is top_full14.

Not run: the whole sign-off of run 29 was stopped once run 30 was under way, after its routing, IR and timing checks
and before its mutants and DRC. A run of the kit's extra DRC rules on run 27's GDS was stopped unfinished when run 29
replaced it. The first whole sign-off of run 31 (top_full14) passed its first 25 checks, slack and antenna among
them, and then ran out of memory: a run of the extra DRC rules on run 31's GDS (four KLayout decks of 6 to 14 GB
each) and the strict antenna check ran beside it, and the kernel ended the sign-off while its DRC and LVS ran, and
one deck of the extra rules too. Both were stopped, and the whole sign-off ran again alone (top_full15). The extra
rules then ran on run 31's GDS with two decks at a time and no sign-off beside them (top_drc_extra32, now make
shimla_ref-drc-extra). They passed in 9,240 s: 862 rules, no marker, and the GDS holds every shape and cell of the
database. The partitions stand in as black boxes, which part_full12 judged with the same rules, and density was
not checked (runs/shimla_ref_signoff_12.txt).

top_full15 passed setup (+0.047 ns), hold (+0.063 ns), antenna, IR, coverage, equivalence and gate simulation, and
caught the same 24 of 30 mutants. It failed four checks for one cause::

    FAIL  drc     fail rule/metal1_pin_Offgrid: 12288 of '3.1 metal1_pin_Offgrid ...' at (3367.81, 2587.28) in shimla_ref
    ERROR lvs     inside/splat_bank error nothing shows that this macro is clean
    FAIL  levels  fail splat_bank: no run of its own has judged this GDS
    FAIL  record  fail power_mw: 68.974, recorded as 223.63; fail cell_area_um2: 1.3257e+06, recorded as 1.3714e+06

The build folder was moved between part_full11 and the top's rebuild. The stage keys hold the files' paths, so the
partition was built again, identical but for the dates in its GDS, and no partition run had judged that file. DRC
then looked inside the partition, at its SRAMs' pins, LVS could not take it as clean, and power left the four
partitions out. The cell area is a real change of run 31 (3.3% fewer top cells than run 27) and needs a new
record. A partition sign-off of the current GDS (part_full12) gave SIGNOFF PASS, and the four checks run again on
run 31 (top_check31) passed DRC, LVS and levels, with power at 223.51 mW against the recorded 223.63. The record
failed on the cell area alone, which a ``--only placement,record --record`` run then wrote to runs/signoff.csv
(1.3257e6 um2).

Round nine: register stages on the stream ports (runs 32 to 34)
----------------------------------------------------------------

Round seven left the stream inputs 0.364 ns short against the neighbours' 5.1 ns clock on 50 endpoints of run 31.
Of those, 46 lay behind ``ref_ready``, which reached the output FIFO's pointers, head register and 15 clock gates
through nine cells, and 4 behind ``dot_valid``, which fed an adder in the dot input's credit count. The RTL freeze
was lifted for this fault (ecebecd):

- The retire unit sends the reference stream through a new output stage (``skid_buffer``). The stage holds a spare
  word, so the FIFO follows its registered ready and ``ref_ready`` only loads the output register. A row's first
  word now leaves at the 24th edge after the beat that makes it final, one later than before, and the specification
  and the testbench's expected latency changed with it. Throughput is unchanged (1,622 and 1,569 dots a kilocycle).
- ``dot_valid`` selects between the credit count's two outcomes, which are formed from registers, as it already did
  for ``dot_ready``.

The flow's setup repair at the clock tree and global route now times the stream inputs from the neighbours' clock
(their budgets raised by 5.1 ns less the mean arrival, 0.66 to 0.80 ns), and the constraints are read again after
each repair, so the reports and sign-off keep the locked budgets (3b5193a).

Run 32 met the neighbours' clock on every stream path, but flat timing missed by 8 ps on an output:

.. code-block:: text

    u_retire.u_output.out_data[26]/CLK  4.641
    .../Q                               5.130   sdfrbpq_2
    rebuffer31295/X                     5.734   buf_1, 101 fF
    output132/X                         6.208   buf_1
    load_slew82613/X                    6.656   buf_2
    load_slew82614/X                    7.373   buf_1, 110 fF, 0.70 ns slew
    ref_data[26]                        7.417   required 7.409 (flat), 7.451 (final stage)

The output budget hangs on the register nearest the mean arrival, and each session picks its own. The flat check's
stood 0.042 ns earlier than the final stage's, which read +0.035 ns, and the ECO stage before it, on the partition's
budget views, had left the path above its 0.12 ns margin. Its whole sign-off (top_full17) also failed the electrical
check on one pin (621.7 fF against 600 at the slow corner) and the record (wire length 5.7% over run 31's).

Run 33 repairs the stream outputs 0.15 ns tighter than their budgets, and the ECO rounds work to those budgets too.
It passed flat timing, but sign-off's electrical check, run alone on it, found one pin over the slew limit::

    u_core_regs.read_data[3][17]$_DFF_P_/D    2.507400    2.520220   -0.012820 (VIOLATED)

The net runs 2.1 mm from ``u_part3/cfg_rdata[17]`` down the spine to the register block with no repeater (0.72 pF).
The partition's pin drives it straight, and the ECO's design repair, at 1.0 ns on global route wires, found no net
over in its last round. Run 34 buffers every net longer than 1 mm in each ECO round and always runs the first round
(25 long wires).

.. list-table:: Stream ports and timing, slow corner unless marked (ns)
   :header-rows: 1

   * - 
     - run 31
     - run 32
     - run 33
     - run 34
   * - flow, final stage, setup / hold
     - +0.121 / +0.063
     - +0.108 / +0.069
     - +0.120 / +0.061
     - +0.119 / +0.061
   * - flat setup / fast hold
     - +0.034 / +0.065
     - -0.008 / +0.069
     - +0.034 / +0.061
     - +0.034 / +0.061
   * - neighbours' clock, inputs setup
     - -0.364 (50 endpoints)
     - +0.103
     - +0.356
     - +0.356
   * - neighbours' clock, outputs setup
     - +0.865
     - +0.734
     - +0.815
     - +0.816
   * - neighbours' clock, inputs / outputs hold
     - not judged
     - +1.513 / +0.775
     - +1.475 / +0.738
     - +1.506 / +0.738
   * - neighbours' clock, fast, inputs / outputs hold
     - not judged
     - +0.602 / +0.216
     - +0.628 / +0.181
     - +0.629 / +0.181
   * - insertion delay, skew (flat)
     - 4.775, 0.680
     - 4.772, 0.620
     - 4.781, 0.628
     - 4.780, 0.628
   * - global route overflow (tracks, edges)
     - 101, 98
     - 522, 483
     - 433, 401
     - 433, 401
   * - sign-off electrical
     - pass
     - 1 pin over capacitance
     - 1 pin over slew
     - pass

The flat check now also judges hold against the neighbours (a4c2ef1). At the fast corner the specification gives
no figure, so their latency is taken as 5.1 ns scaled by our own tree's fast-to-slow ratio, 2.177 ns on run 33. The
global route overflows more than run 31's on edges that all have free tracks, and the detailed route ends with no
violation. Runs 33 and 34 were built in a folder of their own beside run 32's whole sign-off, and run 34 was then
built again in place from the same files.

Run 34's whole sign-off (top_full18, runs/shimla_ref_signoff_15.txt) gives SIGNOFF OPEN on the mutant score alone,
with 29 checks passed and the record written anew for the new cell area and wire length. Setup holds with 0.071 ns
and hold with 0.061 ns, and power is 224.87 mW. The same six mutants survive, and the control survivors are again
107 and 109. Run 32's whole sign-off (top_full17, runs/shimla_ref_signoff_14.txt) had failed the electrical check and
the record as above. On run 34's GDS the strict antenna check finds no violation (4,614 s) and the kit's extra DRC
rules pass with no marker (862 rules, 10,094 s, runs/shimla_ref_signoff_16.txt).

Floorplan check of the top
--------------------------

The partition's floorplan check holds its pin edge, macro orientations and chains, but on the top CI ran only the
channel check, which measures the plain channel and the spine. A dot stream pin region moved to the east edge, or
u_part1 placed in R0, ran through the flow and every CI step. ``flow/shimla_ref/check_floorplan.tcl`` now reads the
placed top (``make shimla_ref-check``, a CI step). It holds every signal pin to its group's edge and layers and each
partition, found by its master, to its quadrant and orientation, and a wrong copy inside the script, one dot pin
moved to the east edge and u_part1 turned to R0, must fail. On run 34's placement, rebuilt from 33bd4b3::

    signal pins: 18 west, 34 east, 109 south
    check_pins         pass
    check_partitions   pass
    wrong copy: 1 pin and 1 partition failures found
    TOP FLOORPLAN CHECK PASSED

The two cases above, each placed in a clone of its own from a changed floorplan script, fail it:

.. list-table::
   :header-rows: 1

   * - floorplan change
     - check on the placed top
   * - ``dot_*`` pins constrained to the right edge
     - FAILED, 18 failures (every dot pin not on the west edge)
   * - u_part1 placed in R0
     - FAILED, 1 failure (u_part1 in R0, not MX)

APB clock latency
-----------------

The interface had counted the APB delays from ``pclk`` at the pin, while the constraints and sign-off count them
from the mean arrival at the APB registers (``at_mean_arrival``), and no record gave that latency. We read it on
run 34's layout, rebuilt from 33bd4b3 (the top's three timing views equal run 34's hand-off manifest, checksum for
checksum), in sign-off's own timing (``signoff run signoff/shimla_ref.toml --only clocks``, folder top_clocks). Its
constraints as read hang every APB input and output delay on ``u_apb_slave.hold_wdata[11]$_DFF_P_/CLK``, and its
paths from ``apb_psel`` give that pin's arrival::

    slow, setup:  0.8749 ^ u_apb_slave.hold_wdata[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    slow, hold:   0.7916 ^ u_apb_slave.hold_wdata[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    fast, setup:  0.3807 ^ u_apb_slave.hold_wdata[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    fast, hold:   0.3445 ^ u_apb_slave.hold_wdata[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)

Without the 5% derate, late on setup paths and early on hold paths, both give 0.83 ns at the slow corner and 0.36 ns
at the fast one. A session of the flow's own on the final database and extraction, one corner loaded at a time, gave
a mean over the ``apb_clk`` registers of 0.839 and 0.363 ns, and latencies of 0.79 to 0.88 ns and 0.34 to 0.39 ns.
The interface and the integration notes give 0.83 and 0.36 ns. Input hold and output setup against the ``pclk`` pin
itself are not checked by any run.
