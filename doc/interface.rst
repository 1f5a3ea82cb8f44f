Shimla-REF interface
====================

Shimla-REF renders the image that the inspection camera should see of one 4,096-nozzle head module. It takes the
drop sizes of every print line on the dot stream, places a 4x4 footprint of area weights for every drop into a rolling
window of eight camera rows, and sends every finished row to the comparator on the reference stream. Tables and page
control are written over APB. This document gives what is seen at the block's ports and registers, fully enough to
verify from. The plan (doc/plan.rst) holds the structure, the partition ports and the budgets.

Clocks and ports
----------------

The core runs on ``clk`` at 155 MHz (6.451 ns). The APB slave runs on ``pclk`` at 50 MHz (20 ns), asynchronous to
``clk``. Every input is sampled and every output is launched at a rising edge of its own clock.

.. list-table:: Top-level ports of ``shimla_ref``
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 155 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously, released through synchronizers in the core domain
   * - ``pclk``
     - in
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - async
     - APB reset, active low, asserted asynchronously in the pclk domain and synchronously in the core domain
   * - ``dot_valid``
     - in
     - clk
     - a dot beat is offered
   * - ``dot_data[15:0]``
     - in
     - clk
     - drop sizes of eight nozzles, two bits each
   * - ``dot_ready``
     - out
     - clk
     - registered, the block takes a beat at this edge if ``dot_valid`` is also 1
   * - ``ref_valid``
     - out
     - clk
     - a reference word is offered
   * - ``ref_data[31:0]``
     - out
     - clk
     - four 8-bit pixels of one row
   * - ``ref_ready``
     - in
     - clk
     - the comparator takes the word at this edge if ``ref_valid`` is also 1
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB control
   * - ``apb_paddr[15:0]``
     - in
     - pclk
     - byte address, bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - pclk
     - read data, 0 for a write or an error
   * - ``apb_pready``
     - out
     - pclk
     - end of the transfer, low while the slave is in reset
   * - ``apb_pslverr``
     - out
     - pclk
     - error, valid in the cycle in which ``apb_pready`` is 1
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     -
     - bypasses every reset synchronizer, 0 in functional mode
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     -
     - nine scan chains, chains 0 to 7 in the core domain, chain 8 in the pclk domain

Both streams follow the usual valid and ready rule. A word moves at a rising ``clk`` edge at which valid and ready
are both 1. The block never waits for ``ref_ready`` before it raises ``ref_valid``, and once ``ref_valid`` is 1 it holds
``ref_valid`` and ``ref_data`` until the word has moved. The block does not require the same of the dot source, and
``dot_data`` is only looked at in a cycle with ``dot_valid`` at 1.

The stream ports are timed against the neighbours' clocks. The raster front end and the comparator are balanced to
5.1 ns of insertion delay, so the external delays of the dot stream (2.9 ns) and the reference stream (3.2 ns) count
from a clock that reaches the neighbours 5.1 ns after our ``clk`` pin at the slow corner, and from its fast-corner
equivalent for hold. APB delays (8 ns) count from ``pclk`` at our pin.

Geometry
--------

All positions are in eighths of a camera pixel. Nozzles are 1,200 npi and camera pixels 600 dpi, so the nozzle pitch
is four eighths. Print lines are 1,200 per inch, which gives two print lines per camera row.

* Nozzle ``n`` runs from 0 to 4095 and print line ``L`` from 0 to P-1, where P is the LINES register (1 to 65,535).
* The nozzle entry of ``n`` holds ``dx`` in bits 4:0, ``dy`` in bits 9:5 (both two's complement, -16 to 15) and
  ``gain`` in bits 15:10 (32 is unity, 0 is a dead nozzle).
* The drop lands at ``X = 4n + dx`` and ``Y = 4L + dy``. Both can be negative. The phases are ``px = X mod 8`` and
  ``py = Y mod 8``, taken as non-negative (``X & 7``).
* A drop of size ``s`` (1 to 3) uses profile entry ``e = (s-1)*64 + py*8 + px`` (0 to 191). The entry holds 16 weights
  of 8 bits. Weight ``w[i][j]`` of footprint row ``i`` and column ``j`` (both 0 to 3) is entry bits
  ``8*(4i+j)+7 : 8*(4i+j)``.
* The scaled weight is ``min(255, (w*gain + 16) >> 5)``.
* Footprint row ``i`` lands on camera row ``floor(Y/8) - 1 + i`` and column ``j`` on camera column
  ``floor(X/8) - 1 + j``. Division rounds toward minus infinity throughout.
* A page has ``R = ceil(P/2)`` camera rows, 0 to R-1, of 2,048 columns. A footprint row outside 0 to R-1 and a column
  outside 0 to 2047 are dropped.
* A drop of size 0 and a drop of a dead nozzle add nothing.
* Every camera pixel holds the saturating sum, at 255, of the scaled weights that land on it. Every addend is
  non-negative, so the pixel is ``min(255, total)`` whatever the order of the additions.

The block splits each footprint row into 4-pixel words. With ``c0 = floor(X/8) - 1``, the row's first column lies in
group ``g = floor(c0/4)`` at pixel ``o = c0 mod 4``. Word ``g`` takes weight ``j`` at pixel ``o + j`` for ``j < 4 - o``,
and word ``g + 1`` takes weight ``j`` at pixel ``j - (4 - o)`` for ``j >= 4 - o``. When ``o`` is 0 only word ``g`` is
sent. A word whose group lies outside 0 to 511 is not sent. Pixel ``p`` of every word (request, bank or reference
word) is column ``4g + p`` in bits ``8p+7 : 8p``.

Bank mapping
------------

The window holds eight camera rows in sixteen 256x32 two-port macros, four in each partition. Row ``r`` and group
``g`` are kept as follows.

.. list-table:: Bank mapping
   :header-rows: 1

   * - field
     - value
   * - bank (partition)
     - ``g mod 4``
   * - macro in the bank
     - ``r mod 4``
   * - word address
     - ``{(r div 4) mod 2, g div 4}``, 8 bits
   * - bank port
     - ``4*bank + macro``, 0 to 15

The four rows of one footprint land in four different macros and the two words of one row in two adjacent banks, so
one drop never meets itself on a port. Row ``r`` and row ``r + 8`` share every word.

Dot stream
----------

A print line is 512 beats. Beat ``b`` (0 to 511) carries the drop size of nozzle ``8b + j`` in ``dot_data[2j+1:2j]``
for ``j`` from 0 to 7. A page is exactly ``P*512`` beats, line after line, with no gap or marker between lines.

Lane ``N`` (partition ``u_partN``) takes the nozzles with ``n mod 4 = N``. In beat ``b`` it takes nozzle ``8b + N`` (half
0) before nozzle ``8b + N + 4`` (half 1). Both nozzles share nozzle table word ``b div 2``, entries ``2(b mod 2)`` and
``2(b mod 2) + 1``.

Reference stream
----------------

For each page the block sends ``R*512`` words, rows 0 to R-1 in order and in each row groups 0 to 511 in order. A word
holds the four pixels of group ``g`` as above, each the saturating sum of every weight that the page's drops put on it.
A pixel on which no drop lands is 0. Nothing else is sent, so the next page's first word follows the last word of a
page directly.

Pages
-----

The page's print-line count P is written to LINES while the renderer is stopped, then START is written to CTRL. From
that START the block takes exactly ``P*512`` beats.

* Lines are counted from 0 at START. Drops of every line land in rows 0 to R-1 or are dropped, so the rows beyond R-1
  (which the last lines touch when ``dy`` is positive or the footprint reaches down) are never written. They cannot leak
  into the next page.
* ``dot_ready`` falls after the page's last beat and stays low until the next page starts. A beat that the front end
  offers early stays waiting and is line 0 of the next page.
* After the last beat the block finishes the page without further dots. Each row is retired once no drop can still
  reach it. The last row is retired once every request of the page has been written.
* The renderer is stopped once the page's last row has been cleared in the banks. Its last words may still wait for
  ``ref_ready`` in the output FIFO, and the stream keeps its order across the page boundary.
* A START written while the page is retiring (RUNNING 0, RETIRING 1) is held as pending. It takes effect when the last
  row of the running page has been cleared. The pending page uses the same LINES, because LINES cannot be written until
  the renderer is stopped.
* Within a page ``dot_ready`` is held low by a full lane FIFO and by row progress. Line ``L`` may begin only when rows
  0 to ``ceil(L/2) - 5`` have been cleared, because line ``L`` can reach row ``ceil(L/2) + 3``, which shares its words
  with row ``ceil(L/2) - 5``. On a full page this does not stall, because two lines take about 6,600 cycles at 1.25 dots
  a cycle and the retire of a row about 520.

Registers
---------

Registers are 32 bits wide at byte addresses. ``apb_paddr[1:0]`` is ignored. Bits not named read 0 and are ignored on
a write.

.. list-table:: Register map
   :header-rows: 1
   :widths: 16 14 10 60

   * - address
     - name
     - access
     - meaning
   * - 0x0000
     - ID
     - RO
     - 0x5348_0001
   * - 0x0004
     - CTRL
     - RW
     - write bit 0 = 1 is START, write bit 0 = 0 does nothing. Bit 0 reads as START pending
   * - 0x0008
     - STATUS
     - RO
     - bit 0 READY, bit 1 RUNNING (the page's beats are being taken), bit 2 RETIRING (every beat taken, rows
       draining), bit 3 START_PENDING
   * - 0x000C
     - LINES
     - RW
     - bits 15:0 hold P, the print lines of a page. Reset 0
   * - 0x0010
     - PAGES
     - RO
     - bits 15:0 count the pages finished since the core reset, wrapping at 65,536
   * - 0x4000 to 0x5FFF
     - NOZZLE
     - RW
     - nozzle tables, see below
   * - 0x8000 to 0x8FFF
     - PROFILE
     - RW
     - profile table, see below

The renderer is stopped when RUNNING, RETIRING and START_PENDING are all 0. READY is 1 once the core is out of
reset and its banks are cleared. PAGES counts a page when its last row has been cleared in the banks. A testbench can
rely on the count once the page's last reference word has moved.

For the tables, ``o`` is the address less the table's base.

* Nozzle table of partition ``o[12:11]``, word ``o[10:3]``, bits 63:32 when ``o[2]`` is 1 and bits 31:0 when it is 0.
  Nozzle ``n`` lies in partition ``n mod 4``, word ``n div 16``, entry ``(n div 4) mod 4`` at bits ``16e+15 : 16e``.
* Profile entry ``o[11:4]`` (0 to 255, of which 0 to 191 are used). ``o[3:2]`` selects entry bits 31:0, 63:32, 95:64
  or 127:96. A write goes to all four partitions. A read returns partition 0's copy.

Errors
------

A transfer that is refused ends with ``apb_pslverr`` at 1, read data 0, and no effect on any register or table. The
refused transfers are listed below. Every other transfer ends without error.

* Any access while READY is 0 (core in reset or clearing its banks).
* A table access, read or write, or a LINES write, unless the renderer is stopped.
* START while RUNNING, while START is pending, or with LINES at 0. START while only RETIRING is not an error and is
  held as pending.
* An address outside the map (0x0014 to 0x3FFF, 0x6000 to 0x7FFF and 0x9000 to 0xFFFF).
* A write to ID, STATUS or PAGES.

APB transfers
-------------

The slave starts a transfer when it sees ``apb_psel`` at 1, whether or not ``apb_penable`` is already 1, and hands it
to the core through a request and acknowledge handshake. It holds ``apb_pready`` at 0 for a few ``pclk`` cycles
while the core acts, then raises it for one cycle with the response. The master holds address,
data and direction until then, as APB requires. While the core is not READY the slave answers at once with
``apb_pslverr``. A transfer that is waiting for the core when READY falls ends with ``apb_pslverr``.
The slave takes the core's answer one ``pclk`` edge after it sees the acknowledge, and only if READY is still 1
there. So a core reset that falls up to one ``pclk`` period after the core's answer ends the transfer with
``apb_pslverr``, and a later one leaves the core's own answer. A table write reaches its macro two ``clk`` cycles
after the core answers, so a write that ends without error has always been carried out. A write that ends with
``apb_pslverr`` because ``rst_n`` fell after the core took it may still have written its table word, which ``rst_n``
keeps.

Resets
------

Each reset is asserted asynchronously in its own domain and released through a two-stage synchronizer there.
``presetn`` also reaches the core through a two-stage synchronizer that asserts and releases synchronously to
``clk``, and that copy resets the core end of the handshake. ``test_mode`` bypasses every synchronizer.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - reset
     - kept
   * - ``rst_n``
     - renderer stopped, LINES 0, PAGES 0, no START pending, window cleared (16 ports x 256 words) after release,
       ``dot_ready`` and ``ref_valid`` 0 until READY. Dots and reference words in flight are lost, and ``ref_valid``
       may fall without a transfer. A waiting APB transfer ends with ``apb_pslverr``.
     - table contents, except a word being written at the edge where ``rst_n`` falls. The APB slave keeps running and
       refuses every access until READY
   * - ``presetn``
     - APB slave and the core end of the handshake. ``apb_pready`` is 0 while the slave is in reset. The transfer
       under way either completes wholly or has no effect. The master gets no response for it
     - the renderer keeps running with its registers, tables, page and streams
   * - both
     - both of the above
     - table contents as above

A transfer is never carried out with an address, data or direction that the master did not give. The core captures
address, data and direction in the cycle in which it first sees the request, and those capture registers and the write
strobe are reset by ``rst_n`` only. A ``presetn`` assertion that reaches the core end after the capture cannot stop or
alter the write, and one that reaches it before the capture stops the request before any register sees it.

After either reset is released, the first transfer (even with its setup phase in the first ``pclk`` cycle after
``presetn`` rises) is served normally. It waits with ``apb_pready`` at 0 until the slave and the core end are out of
reset, then ends with ``apb_pslverr`` if the core is not READY.

After ``rst_n`` rises, the core clears all 16 ports' 256 words, which takes about 260 cycles (1.7 us), then raises
READY. ``dot_ready`` and ``ref_valid`` stay 0 until then.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must stay low for at least 100 ns. That is 5 ``pclk`` periods or 15.5 ``clk`` periods. It must stay low
until the other end of the handshake has been reset and the other domain has seen it through its two stages, so that
neither end of the handshake leaves reset holding a request or an acknowledge of the old transfer. The longest such
chain is the ``presetn`` path through both domains.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - step
     - time
   * - ``presetn`` reaches the core's two-stage synchronizer (up to one ``clk`` period to the first edge, two stages)
     - 3 x 6.451 = 19.4 ns
   * - core end of the handshake drops its acknowledge register
     - 6.5 ns
   * - the acknowledge crosses into ``pclk`` (up to one ``pclk`` period to the first edge, two stages)
     - 3 x 20 = 60.0 ns
   * - total
     - 85.9 ns

The ``rst_n`` chain is shorter (the core end resets at once and READY crosses into ``pclk`` in at most 60 ns). We
require 100 ns, which leaves 14 ns, more than two ``clk`` periods, for the synchronizers' first stages to settle.

Where requests meet
-------------------

.. list-table:: Requests on one address or resource
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Several lanes' requests for one bank port in one cycle
     - The port takes the oldest dot first by its order tag (beat number since START, then half), in eight age
       classes. Ties go round-robin over the lanes, starting after the lane last granted at that port, and to the
       lower request path within a lane. The pixel sums do not depend on the order, so the order is free for the
       result, but the block's throughput does (see below)
   * - Back-to-back updates of one word, one, two or three cycles apart
     - Each update sees every earlier one. The bank port forwards the two previous sums
   * - An update and a saturating word
     - The pixel stays at 255
   * - A retire clear and updates on one port in one cycle
     - The clear goes first, and the port grants no update in that cycle
   * - A retire clear and an update of the same word
     - Cannot meet. A row is cleared only when it is final, so no update of it is still in flight behind the clear.
       Updates one or two cycles ahead of the clear are forwarded to it, so it returns their sum
   * - A new page and the last rows of the old one
     - START stays pending until the old page's last row has been cleared, and ``dot_ready`` stays 0 until then. The
       new page starts with a clear window
   * - Line ``L`` and row ``ceil(L/2) - 5`` still in the window
     - ``dot_ready`` is held at line ``L``'s first beat until the row has been cleared
   * - An APB table access or LINES write while rendering
     - ``apb_pslverr``, no effect
   * - An APB access while the core is in reset or clearing
     - ``apb_pslverr``, no effect
   * - ``presetn`` during a transfer
     - The transfer completes wholly or has no effect. It is never carried out with other address or data
   * - ``rst_n`` during a transfer
     - ``apb_pslverr`` if ``rst_n`` falls before one ``pclk`` period after the core's answer, else the core's
       answer (or no response when ``presetn`` falls as well). Registers are reset. A table word being written at
       the edge where ``rst_n`` falls is undefined, and a refused table write may have taken effect
   * - A profile write
     - Goes to all four partitions in the same cycle. Reads come from partition 0

Latency and throughput
----------------------

Without contention a request takes 7 cycles from the lane's request register to the macro write in the farthest bank,
the limit.

.. list-table:: Lane to bank latency
   :header-rows: 1

   * - edge
     - stage
   * - C0
     - lane request register (partition)
   * - C1
     - crossbar input slot (top)
   * - C2
     - grant register (top, die centre)
   * - C3
     - crossbar output register (top, die centre)
   * - C4
     - bank port input register (partition)
   * - C5
     - macro samples the read address
   * - C6
     - read data register
   * - C7
     - macro samples the write

A row is sent a fixed time after the beat that makes it final. We take the block as idle when no beat has been taken
for 48 cycles and every earlier reference word has moved. If such a block takes a beat without drops that ends line
2r+7, or the page's last line, then ``ref_valid`` is first 1, with the first word of the row r that this beat makes
final, at the 24th rising ``clk`` edge after the edge that takes the beat. This holds when no further beat is taken
before then, and also when beats of line 2r+8 follow at once, however many drops they carry: their requests never
delay the decision on row r. The figure was measured in the testbench's ``sparse_extreme`` run, which checks it at rows
0, 1 and 2 of an 11-line page; after the beat that makes row 1 final, line 10 follows with every nozzle firing in its
first 32 beats.

The rule holds on a loaded block as well, wherever the requests of line 2r+8 use other bank ports than those of the
earlier lines that still wait: two pages that differ only in the drops of line 2r+8, fed alike from the same state
(each after a core reset), send row r at the same cycle. The time itself is then not fixed, since it depends on how
long the earlier requests wait. The state matters: two identical loaded pages run one after the other sent row 1 at 49
and 50 cycles, and at 49 both when each followed a core reset. The cause was not isolated; the arbiters' round-robin
pointers and slot pointers, which a page end leaves where they are, are candidates. Nor does a reset fix the phase:
START reaches the core a varying number of cycles after the reset, as the two clocks drift, and the crossbar moves its
age reference every second cycle. The design sent row 1 at equal times with first beats 342 and 343 cycles after the
reset; the bench now ends each twin page by a core reset once row 1 has moved, and its pages then all start 343 cycles
after their reset. No bound on that phase is stated (runs/bench_runs.rst, Probe: pages from one state). Where requests
of both lines meet at one bank port, the later line's request can be granted first once both have waited long enough
for their age classes to saturate (oldest-first grants fall back to round-robin within a class), which delays the
earlier request and so the row; no time is fixed for that case. The ``sparse_extreme`` run checks the rule on row 1 of
two pairs of further 11-line pages, each page after a core reset and ended by one once row 1 has moved:

* Line 9 ends with 16 beats whose drops all fall in banks 0 and 1, and line 10 follows at once, its first 64 beats
  firing every nozzle whose drops fall in banks 2 and 3 in one page and no nozzle in the other.
* Line 9 ends with 32 beats whose drops fall in banks 2 and 3 on camera row 5. Lane 1 fires every such nozzle with
  footprints on rows 2 to 5, and the other lanes fire 30% of theirs with footprints on row 5 alone, so lane 1's
  requests of line 9 are the last to leave. Line 10 follows at once in banks 0 and 1 in one page, lane 1's footprints
  on rows 4 and 5 and the other lanes' on row 5, so that lane 1's requests of line 10 queue on row 5 while its last
  requests of line 9 still wait, and no nozzle fires in the other page.

A lane takes at most one dot a cycle, so the block sustains at most one beat every two cycles (four dots a cycle), and
its 16 bank ports, with up to eight words a dot, bound it near two dots a cycle. A single lane whose nozzles all fire
reaches its peak of one dot a cycle (a beat every two cycles) in every cycle in which no row is being cleared. A row's
clear takes its bank ports ahead of the lanes, so the lane loses about 73 cycles for each row retired and must still
take at least 480 beats per 1,000 cycles over a whole page.

The block must sustain 1.25 dots a cycle on a full-coverage page with ``ref_ready`` held at 1. The plan's cycle model
gives at least 1.54 dots a cycle over the worst print line at ``ROWS_PER_CYCLE = 4`` with zero, typical and extreme
misdirection (runs/throughput.rst). The block's own time on a page is given by the register model
(``model/register_model.py``), which follows the dot input, lane pipelines, request paths, slots, arbiters and
retire unit register by register, without the data. On a full-coverage page the block settles in one of two line
times some 10% apart, about 2,280 and 2,540 cycles at typical misdirection, and the nozzle table and the phase of the
row clears decide which. The block must take exactly the model's time: the testbench holds the figure of each of its
two full pages to within 1% of the model's figure for that page (1,740 dots per 1,000 cycles on the workload page at
seed 1, 1,569 on the zero-misdirection page), and the model gives exactly the RTL's figure on the workload pages of
seeds 1 to 41 (runs/bench_runs.rst, Register model).
