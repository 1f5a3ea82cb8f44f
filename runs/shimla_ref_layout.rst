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
