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
``clk``. Every input is sampled and every output is launched at a rising edge of its own clock. ``pclk`` may stop,
low, while no transfer is under way. The renderer does not use it.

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
equivalent for hold. APB delays (8 ns) count from the mean ``pclk`` arrival at our APB registers, 0.83 ns after the
``pclk`` pin at the slow corner and 0.36 ns at the fast one (run 34). Sign-off adds its 5% derate to these, late for
setup and early for hold.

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

A transfer that is refused ends with ``apb_pslverr`` at 1, read data 0, and no effect on any register or table,
except that a table write cut by ``rst_n`` may have written its word (see Resets). The refused transfers are listed
below. Every other transfer ends without error.

* Any access while READY is 0 (core in reset or clearing its banks).
* A table access, read or write, or a LINES write, unless the renderer is stopped.
* START while RUNNING, while START is pending, or with LINES at 0. START while only RETIRING is not an error and is
  held as pending.
* An address outside the map (0x0014 to 0x3FFF, 0x6000 to 0x7FFF and 0x9000 to 0xFFFF).
* A write to ID, STATUS or PAGES.

APB transfers
-------------

A transfer's first ``pclk`` edge is the first at which ``apb_psel`` is 1, whether or not ``apb_penable`` is already 1
there. The slave hands the transfer to the core through a request and acknowledge handshake. It holds ``apb_pready``
at 0 for at most 16 ``pclk`` cycles while the core acts, then raises it for one cycle with the response. The master
holds address, data and direction until then, as APB requires.

While the core is not READY the slave raises ``apb_pready`` with ``apb_pslverr`` at the transfer's second ``pclk``
edge. A transfer that follows the previous one at once (``apb_psel`` held at 1) is answered at its third edge when the
previous one was refused in this way, and within the 16-cycle bound otherwise. This is because the slave takes a new
transfer only when it is idle, which is one edge after a refused transfer ends, or after a transfer that went to the
core once the acknowledge has fallen again. The first transfer after ``presetn`` rises waits longer (see Resets).

A transfer that is waiting for the core when READY falls ends with ``apb_pslverr``. The slave takes the core's answer
one ``pclk`` edge after it sees the acknowledge, and only if READY is still 1 there. So a core reset that falls up to
one ``pclk`` period after the core's answer ends the transfer with ``apb_pslverr``, and a later one leaves the core's
own answer. A table write reaches its macro two ``clk`` cycles after the core answers, so a write that ends without
error has always been carried out. A write that ends with ``apb_pslverr`` because ``rst_n`` fell after the core took
it may still have written its 64-bit macro word, which ``rst_n`` keeps.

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
     - table contents, except the 64-bit macro word being written at the edge where ``rst_n`` falls (both halves of a
       nozzle word, or profile parts 0 and 1, or 2 and 3, whose four partition copies may then differ). The APB
       slave keeps running and refuses every access until READY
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

After ``rst_n`` rises, the core clears all 16 ports' 256 words and then raises READY. READY rises at most 270 ``clk``
cycles (1.75 us) after ``rst_n`` rises. ``dot_ready`` and ``ref_valid`` stay 0 until then.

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
       answer (or no response when ``presetn`` falls as well). Registers are reset. The 64-bit macro word being
       written at the edge where ``rst_n`` falls is undefined (both halves of a nozzle word, or profile parts 0 and 1,
       or 2 and 3, whose four partition copies may then differ), and a refused table write may have taken effect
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

A row is sent a fixed time after the beat that makes it final. Take a beat without drops that ends line 2r+7, or
the page's last line, when the beat comes at least 48 cycles after the previous beat and every earlier reference word
has moved. Then ``ref_valid`` is first 1, with the first word of the row r that this beat makes final, at the 24th
rising ``clk`` edge after the edge that takes the beat. This holds when no further beat is taken before then, and also
when beats of line 2r+8 follow at once, however many drops they carry: their requests never delay the decision on
row r.

The rule holds on a loaded block as well, wherever the requests of line 2r+8 use other bank ports than those of the
earlier lines that still wait: two pages that differ only in the drops of line 2r+8, fed alike, cycle for cycle, each
from a core reset at the same phase of ``pclk`` against ``clk``, send row r at the same cycle. The time itself is then
not fixed, since it depends on how long the earlier requests wait, and a core reset does not fix the phase at which
START reaches the core. Where requests of both lines meet at one bank port, the later line's request can be granted
first once both have waited long enough for their age classes to saturate (oldest-first grants fall back to
round-robin within a class), which delays the earlier request and so the row. No time is fixed for that case.

A lane takes at most one dot a cycle, so the block sustains at most one beat every two cycles (four dots a cycle), and
its 16 bank ports, with up to eight words a dot, bound it near two dots a cycle. A single lane whose nozzles all fire
reaches its peak of one dot a cycle (a beat every two cycles) in every cycle in which no row is being cleared. A row's
clear takes its bank ports ahead of the lanes, so the lane loses about 73 cycles for each row retired and must still
take at least 480 beats per 1,000 cycles from the page's first beat to its last.

A full-coverage page fires every nozzle in every print line, at any sizes 1 to 3 and with any nozzle table. With
``ref_ready`` held at 1 the block must sustain 1.25 dots a cycle on such a page over every camera row's two print
lines, and over the page from its first beat to its last.

The block's time on a full-coverage page with both streams held at 1 is given, line by line and to the cycle, by the
register model (``model/register_model.py``), which follows the dot input, lane pipelines, request paths, slots,
arbiters and retire unit register by register, without the data. The block settles in one of two line times some 10%
apart, and the nozzle table and the phase of the row clears decide which. With typical misdirection these are about
2,280 and 2,540 cycles. Typical misdirection draws each nozzle's ``dx`` and ``dy`` from a normal distribution with a
standard deviation of 2 eighths, rounded and clipped to -16 to 15, and its gain uniformly from 24 to 40.
