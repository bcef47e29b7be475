Jamunwood-PTR interface specification
=====================================

Jamunwood-PTR takes depth-sorted Gaussian splats for one 16x16-pixel bin at a
time and returns the bin as 256 RGBA8888 pixels. The block is ``ptr_top``, which
holds the stream interfaces, the staging memories, the splat setup and a 4x4
array of ``ptr_tile`` partitions. Tile ``t = 4*row + col`` owns the 4x4 pixels
of the bin at x ``4*col .. 4*col+3`` and y ``4*row .. 4*row+3``. Row 0 is the
north row and column 0 the west column.

This document states what is seen at the ports and registers of release 2.4.
Release 2.3 differs in one rule: a node 0 read that enters from the wait, or
that is taken under the hold before two samples of that hold exist, takes the
counters at the ring edge at which it enters, without waiting for their
samples (section Write hold). Release 2.2 differs
further at three rules of the ports: a splat past the 256th of its
bin can wait behind kept splats with ``splat_tready`` low, ``splat_tready`` and
``pixel_tvalid`` fall a cycle after the core reset takes effect, and a node 0
access under the hold is not held back by a core reset. Releases 1.1, 2.0 and
2.1 also differ in one row of the resolve rule (section Resolve and pixel
format), and 2.0 and 2.1 add only clock gates that change no value (section
Clock gates). Release 1.0 differs further in the zero-weight row of the depth
window table. Every rule here is exact: the reference model and the testbench
implement it bit for bit. Sizes and field positions are also
in ``rtl/ptr_pkg.sv``.

Ports of ptr_top
----------------

All budgets count from the mean clock arrival at the port registers. Every
input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads 10 fF.

======================  ====  =====  ========  =================================
port                    dir   width  clock     budget and note
======================  ====  =====  ========  =================================
``clk``                 in    1                core clock, 1.0 GHz
``rst_n``               in    1                core reset, active low
``splat_tdata``         in    128    clk       input 400 ps
``splat_tvalid``        in    1      clk       input 400 ps
``splat_tlast``         in    1      clk       input 400 ps
``splat_tready``        out   1      clk       output 400 ps
``pixel_tdata``         out   256    clk       output 500 ps
``pixel_tvalid``        out   1      clk       output 500 ps
``pixel_tlast``         out   1      clk       output 500 ps
``pixel_tready``        in    1      clk       input 500 ps
``isp_bus_in``          in    520    clk       input 550 ps, north edge
``isp_bus_out``         out   520    clk       output 500 ps, south edge
``ring_clk``            in    1                register ring clock, 50 MHz
``ring_rst_n``          in    1                ring reset, active low
``ring_in_valid``       in    1      ring_clk  input 8 ns
``ring_in_data``        in    32     ring_clk  input 8 ns
``ring_in_ready``       out   1      ring_clk  output 8 ns
``ring_out_valid``      out   1      ring_clk  output 8 ns
``ring_out_data``       out   32     ring_clk  output 8 ns
``scan_en``             in    1                scan shift enable, 0 in functional mode
``scan_in``             in    84               scan chain inputs
``scan_out``            out   84               scan chain outputs
======================  ====  =====  ========  =================================

``clk`` and ``ring_clk`` are asynchronous to each other. Both resets may be
asserted and released at any time. The block passes each through a two-register
synchronizer on its own clock, so a reset takes effect, and ends, 2 to 3 cycles
of its clock after the pin changes. A reset must be held low for at least 4
cycles of its clock.

Splat stream
------------

The splat stream is AXI4-Stream without TKEEP or TID. A beat is transferred in
a cycle where ``splat_tvalid`` and ``splat_tready`` are both high. A bin is one
header beat followed by its splats, one a beat, and ``splat_tlast`` is high on
the last beat of the bin. An empty bin is a header beat with ``splat_tlast``
high.

Header beat:

==========  ======================================================
bits        field
==========  ======================================================
7:0         bin x (unsigned), the bin origin is at x = 16 * bin x
15:8        bin y (unsigned), the bin origin is at y = 16 * bin y
127:16      ignored
==========  ======================================================

Splat beat:

==========  ========  ==========================================================
bits        name      format
==========  ========  ==========================================================
15:0        CX        center x, signed, 4 fraction bits, screen pixels
31:16       CY        center y, signed, 4 fraction bits
47:32       DEPTH     depth at the center, unsigned
57:48       DZDX      depth slope along x, signed, depth units a pixel
67:58       DZDY      depth slope along y, signed, depth units a pixel
79:68       A         conic x*x term, unsigned, 8 fraction bits
91:80       B         conic x*y term, signed, 8 fraction bits
103:92      C         conic y*y term, unsigned, 8 fraction bits
111:104     R         red
119:112     G         green
127:120     BL        blue
==========  ========  ==========================================================

Splats are blended in stream order. The first 256 splats of a bin are kept.
Every later splat of the same bin is accepted (``splat_tready`` does not fall
for it), discarded, and counted in the drop counter. Culled splats count among
the 256 kept, because culling happens after staging.

Splat setup
-----------

All quantities below are integers in the units stated, and ``>>`` is an
arithmetic shift to the right (rounding toward minus infinity). Rounding half
up at position ``n`` is ``(x + 2^(n-1)) >> n``.

The offset of the center of the bin's first pixel from the splat center, in
sixteenths of a pixel::

    DX0 = 256 * binx + 8 - CX
    DY0 = 256 * biny + 8 - CY

Before culling, DX0 and DY0 range over -32759 .. 98056, so they need 18 bits
signed. A splat with DX0 or DY0 outside -1024 .. 1023 is culled: it contributes nothing
and is not sent to the tiles. This keeps every splat whose center lies within
48 pixels of the bin.

The terms at the bin origin, with the products rounded half up::

    Q0  = (A*DX0*DX0 + 2*B*DX0*DY0 + C*DY0*DY0 + 128) >> 8     (units 2^-8)
    UX0 = (2*(A*DX0 + B*DY0) + 8) >> 4                         (units 2^-8)
    UY0 = (2*(B*DX0 + C*DY0) + 8) >> 4                         (units 2^-8)
    Z0  = DEPTH + ((DZDX*DX0 + DZDY*DY0 + 8) >> 4)             (depth units)

Q0 lies in -2^24 .. 2^26, UX0 and UY0 in -2^20 .. 2^20 and Z0 in
-65536 .. 131071, so none of them is clamped.

Pixel terms
-----------

For the pixel at bin position ``(px, py)``, with ``px`` and ``py`` in 0 .. 15,
the ellipse value in units of 2^-8 is the exact integer::

    q = Q0 + px*UX0 + py*UY0 + px*px*A + 2*px*py*B + py*py*C

The pixel is covered when ``q < 4096`` (an ellipse value below 16). Its falloff
index is ``k = 0`` when ``q < 0`` and ``k = q >> 8`` otherwise, so ``k`` is in
0 .. 15. A pixel that is not covered is left as it is.

For a covered pixel:

- weight ``w = CURVE[k]``, from the falloff curve registers (8 bits each)
- depth ``z = Z0 + px*DZDX + py*DZDY``, clamped to 0 .. 65535
- weighted colors ``wr = (w*R + 8) >> 4``, ``wg = (w*G + 8) >> 4``,
  ``wb = (w*BL + 8) >> 4``, each in 0 .. 4064

Pixel state and the depth window
--------------------------------

Each pixel of the bin has a state: a valid bit, the front depth ``zf`` (16
bits), the weight sum ``W`` (12 bits) and the color sums ``SR``, ``SG`` and
``SB`` (16 bits each). At the start of every bin all 256 states are invalid.
Each covered pixel updates its state in stream order, with the depth window
``DW`` (16 bits, a register):

=====================================  ==========  ===================================================
condition, tested in this order        action      new state
=====================================  ==========  ===================================================
``w = 0``                              none        unchanged, valid or invalid
state invalid                          reset       valid, ``zf = z``, ``W = w``, ``S* = w*``
``z + DW < zf``                        reset       as above
``z > zf + DW``                        reject      unchanged
otherwise                              accumulate  ``zf = min(zf, z)``, ``W = min(W + w, 4095)``,
                                                   ``S* = min(S* + w*, 65535)`` for each color
=====================================  ==========  ===================================================

The sums ``z + DW`` and ``zf + DW`` are taken without overflow (17 bits). A
covered pixel with ``w = 0`` still takes its evaluator slot, so the issue order
and the throughput below do not depend on the weights. A valid state therefore
always has ``W >= 1``.

Release 1.0 had no ``w = 0`` row: a zero weight went down the rest of the
table like any other. Where a curve ends at 0, as the saturation case programs
``CURVE[15] = 0``, the transparent rim of a near splat then acted on the pixels
behind it:

=====================================  ==================================================================
zero-weight hit in release 1.0         outcome, and what a later non-zero splat sees
=====================================  ==================================================================
state invalid, or ``z + DW < zf``      reset to valid with ``zf = z``, ``W = 0`` and zero sums, so the
                                       color already there was erased, and a later splat more than
                                       ``DW`` behind ``z`` was rejected
``z > zf + DW``                        reject, state unchanged, as in 1.1
within the window                      accumulate, so ``zf = min(zf, z)`` moved forward although nothing
                                       was added, and a later splat more than ``DW`` behind the new
                                       ``zf`` was rejected
=====================================  ==================================================================

A valid state with ``W = 0`` and an invalid state both resolve to the empty
pixel, and ``zf`` is not seen at the ports, so the difference between the two
releases shows only through a non-zero splat that follows.

Resolve and pixel format
------------------------

At the end of a bin each state becomes one RGBA8888 pixel:

- an invalid state, and a valid state with ``W <= 7``, give the empty pixel,
  0x00000000
- any other state gives ``A = min((W + 8) >> 4, 255)`` and, for each color,
  ``ch = min(floor((32*S + W) / (2*W)), 255)``, which is ``16*S/W`` rounded to
  nearest with halves rounded up

A state with ``W <= 7`` is fully transparent (``A = 0``), so every transparent
pixel reaches the compositor as one code. ``W = 8`` is the first weight that
leaves with its colors (``A = 1``). Up to release 2.1 only an invalid state and
a valid state with ``W = 0`` gave the empty pixel, and ``W = 0`` occurs only in
release 1.0:

==================  ===================================  ===================================
valid state         release 2.1 (and 1.1, 2.0)           release 2.2 and later
==================  ===================================  ===================================
``W = 1 .. 7``      ``A = 0`` with its colors ``ch``     0x00000000
``W = 8``           ``A = 1`` with its colors            the same
``W >= 9``          as the rule above                    the same
==================  ===================================  ===================================

For example, a state with ``W = 1`` and ``SR = 1``, ``SG = 2``, ``SB = 0``
leaves as 0x00002010 in release 2.1 and as 0x00000000 in release 2.2.

The pixel word is ``{A, BL, G, R}``: R in bits 7:0, G in 15:8, blue in 23:16
and A in 31:24.

Pixel stream
------------

The pixel stream is AXI4-Stream without TKEEP or TID. Each bin gives exactly 32
beats, in the order that the bins arrived, and ``pixel_tlast`` is high on beat
31. Empty bins and bins whose splats were all culled give 32 beats of empty
pixels. ``pixel_tvalid`` never falls while a beat waits for ``pixel_tready``,
and the beat does not change until it is taken.

Beat ``b = 2*p + h`` holds pixel ``p`` of tiles ``8*h .. 8*h+7``: lane ``l``
(bits ``32*l+31 .. 32*l``) is pixel ``p`` of tile ``8*h + l``. Pixel ``p`` of a
tile is the one at ``x = 4*col + p % 4`` and ``y = 4*row + p / 4`` in the bin.
So beat 0 holds the first pixel of tiles 0 to 7 (rows 0 and 1) and beat 1 the
first pixel of tiles 8 to 15.

Throughput
----------

Within a tile, a splat that covers ``k`` of the tile's 16 pixels takes
``ceil(k/E)`` cycles and at least one, where E is the number of evaluators
(``EVALUATORS``, 3). A bin-end marker takes one cycle. With the input offered
without gaps and ``pixel_tready`` held high, the interval between the
``pixel_tlast`` beats of consecutive bins is at most ``ceil(16/E)*N + D + 40``
cycles for a bin of N kept and D dropped splats, and every stage of the pipeline works on the
next bin while the current one drains, so back-to-back empty bins run at the
drain rate of 32 cycles a bin.

Pass-through bus
----------------

``isp_bus_in[130*c + i]`` enters column ``c`` at tile row 0 and leaves as
``isp_bus_out[130*c + i]`` after one register in each of the four tiles of the
column. Every bit has a latency of exactly 4 ``clk`` cycles. The bus has no
reset, is never stopped by a clock gate and is not affected by either reset or
by the hold.

Register ring
-------------

The ring runs on ``ring_clk`` from the top's node (node 0) through tile 0 to
tile 15 (nodes 1 to 16) and back to the top. The master offers one 32-bit word
a cycle on ``ring_in_valid`` and ``ring_in_data``; a word is taken in a cycle
where ``ring_in_valid`` and ``ring_in_ready`` are both high. Every taken word
returns exactly once on ``ring_out_valid`` and ``ring_out_data``, in the order
taken, unless a ring reset clears it first. A word returns 35 ring cycles after
it enters the ring, which is the cycle in which it is taken, or for a word that
the top node keeps (Write hold), the cycle in which the node lets it in. A word may be
withdrawn or changed until it is taken. The master must send a word with bits
30 and 24 low.

============  ==========  ==========================================================
bits          field       meaning
============  ==========  ==========================================================
31            write       1 for a write, 0 for a read
30            refused     set by the top when the write hold was not granted; no node acts on the word
29:25         node        0 for the top, 1 + t for tile t, 31 for all tiles
24            done        set by each node that acted on the word
23:16         register    register address in the node
15:0          data        write data, or the read data on return
============  ==========  ==========================================================

A node acts on a word addressed to it: it applies a write or puts the register
value, zero-extended to 16 bits, into the data field of a read, and sets done.
A write to a read-only register sets done, changes nothing and returns its data
unchanged. A write to node 31 is
applied by every tile. A read of node 31 is answered by tile 0, and the other
tiles pass it on unchanged. A word for an unimplemented register address still
sets done; its read returns 0 and its write changes nothing. A word for a node
number that does not exist returns with done low.

Registers
~~~~~~~~~

======  ==========  ======  ====  =============================================
node    address     reset   kind  content
======  ==========  ======  ====  =============================================
0       0x00        E       R     data[2:0] = EVALUATORS (3)
0       0x01        0       R     drop counter, saturates at 65535
0       0x02        0       R     bin counter, headers taken, wraps at 65536
tile    0x00-0x0F   see     RW    falloff curve ``CURVE[k]`` in data[7:0]
tile    0x10        256     RW    depth window ``DW`` in data[15:0]
tile    0x11        t       R     tile index ``4*row + col`` in data[3:0]
======  ==========  ======  ====  =============================================

The curve resets to ``CURVE[k] = 255 - 16*k`` (255, 239, ..., 15). The tile
registers belong to the ring domain and are reset by ``ring_rst_n`` alone. The
top's counters belong to the core domain and are reset by ``rst_n`` alone.

Write hold
~~~~~~~~~~

The core reads the configuration registers as static values, so the ring may
change them only while the core is held idle. Every write (to any node) and
every access to node 0 takes the hold, and no other word does.

1. When such a word is taken and no hold is granted, the top node keeps the word
   and asks the core to hold. ``ring_in_ready`` is low from the edge at which
   the word is kept until the edge at which it enters the ring.
2. The core stops taking bins at the next bin boundary: a bin whose header has
   been taken is taken to its last beat, and then ``splat_tready`` stays low.
   Once every bin taken has left on the pixel stream, the core is idle and
   grants the hold.
3. On the grant the kept word enters the ring and ``ring_in_ready`` rises at
   that edge. A write enters at the first ring edge of the synchronized grant,
   and a node 0 read once the counter samples are ready (below). While the
   hold is granted, every word taken enters the ring at the edge at which it is
   taken, except a node 0 read taken while the samples are not ready, which is
   kept as in step 1 until they are. Once the synchronized grant has fallen
   under the hold (a core reset), the next word that takes the hold is kept as
   in step 1 until the core grants again.
4. The top node counts the words that entered under the hold and are still in
   the ring. When the count reaches zero and no word is kept, it withdraws the
   request, and ``ring_in_ready`` stays low until the core has seen the
   withdrawal and removed its grant. It rises at the third ring edge after the
   withdrawal at the earliest, and only at an edge at which the synchronized
   grant is low. The core then takes bins again.
5. If the kept word has not entered 1024 ring cycles after it was kept, it
   enters the ring with the refused bit set, the request is withdrawn, and
   ``ring_in_ready`` stays low as in step 4. A refused word returns with
   refused set, done low and its data unchanged.

The top node sees the core's grant through a two-flop synchronizer on
``ring_clk``. The synchronized grant shows a change of the grant two or three
ring edges after it, and a low grant shorter than a ring cycle may not show at
all. A grant of the top node is a run of consecutive ring edges at which the
synchronized grant is high.

Counters read under the hold are static, because the core is idle, but a core
reset under the hold clears them at a ``clk`` edge that the ring side cannot
see in time. The top node therefore samples both counters at every ring edge
of a grant. The samples are ready at an edge when the samples of the two edges
before it belong to the current grant and agree. A node 0 read enters the ring
only at an edge at which the samples are ready, and returns the newer sample,
which is the count or 0. A kept node 0 read therefore enters at the third ring
edge of the grant, or later if a clear falls under the grant. While the
synchronized grant stays high, it then enters at the third ring edge after the
clear at the latest. Once the synchronized grant has fallen, it enters at the
third ring edge of the core's next grant. No read takes the counters at an edge
that their clear can meet.

Resets
------

Core reset alone (``rst_n`` low):

- clears the staging memories' pointers, the setup and broadcast pipelines, the
  tile queues, the evaluators, every pixel state, both snapshot banks, the
  pixel staging pointers, the output stage and the top's counters, which read 0
  from the third ``clk`` edge counted from the first at which ``rst_n`` is low
- keeps every configuration register and every ring word in flight
- drives ``splat_tready`` and ``pixel_tvalid`` low from the cycle in which the
  reset takes effect, which follows the second ``clk`` edge at which ``rst_n``
  is low, so no beat is transferred at an edge at which the core is in reset.
  Both stay low while in reset and for 4 cycles after the reset has ended past
  the synchronizer, so that the tiles and the hold synchronizers have left
  reset and refilled. ``splat_tready`` then rises (6 or 7 cycles after
  ``rst_n`` rises) unless a hold request is pending, in which case the core
  grants the hold at once and stays held. A beat taken before the reset takes
  effect is lost with the bin it belongs to.
- loses every bin in flight: its remaining beats are not sent

Ring reset alone (``ring_rst_n`` low):

- returns every configuration register to its reset value and clears every ring
  word in flight
- withdraws a hold request, so a held core takes bins again
- drives ``ring_in_ready`` low from at most 3 ring cycles after ``ring_rst_n``
  falls until after the reset has ended; every tile node leaves reset no
  later than the top node, so a word taken in the first cycle of
  ``ring_in_ready`` high is never lost in a node still in reset
- for a bin in flight, keeps its framing and its 32 beats, but its pixel values
  are undefined because the configuration changed under it

Requests that meet
------------------

==============================================  =============================================================
case                                            outcome
==============================================  =============================================================
ring write or node 0 access, core busy          waits at the top node for the hold, refused after 1024 ring cycles
ring word in flight when the hold is withdrawn  never: the hold is withdrawn only when none remains
core reset while the hold is granted            the core leaves reset held, and stays held until the request is withdrawn
counter read under the hold, core reset         returns the count or 0, as sampled at the ring edge before it entered; once the synchronized grant has fallen (within 3 ring cycles after the counters' clear, if the reset lasts that long), a word that needs the hold waits as a write does, and a node 0 read then also waits for two agreeing samples
staging memory read and write in one cycle      the setup read goes first; a kept splat's write waits while setup reads that memory (``splat_tready`` may fall), a splat past the 256th never waits
pixel memory read and write in one cycle        the drain write goes first; the output read waits a cycle
next bin-end marker, both snapshot banks full   the marker waits in the tile until a drain frees a bank
next drain, its pixel memory slot not yet read  the drain does not start until the slot has been read out
two evaluator updates of one pixel, one cycle   never: a cycle's pixels all belong to one splat, and are distinct
updates of one pixel in consecutive cycles      the second sees the first's result
ring word reaching a node in reset              never, by the reset order above
==============================================  =============================================================

Tile ports
----------

``ptr_tile`` is one partition placed 16 times without parameter overrides. Its
position comes from the straps ``tile_row`` and ``tile_col``. Every port but the
clocks and straps is registered inside the tile next to its pin.

==================  ====  =====  ========  ====================================================
port                dir   width  clock     use
==================  ====  =====  ========  ====================================================
``clk``             in    1                core clock
``ring_clk``        in    1                ring clock
``rst_n``           in    1      clk       core reset, already synchronized
``ring_rst_n``      in    1      ring_clk  ring reset, already synchronized
``tile_row``        in    2                row strap
``tile_col``        in    2                column strap
``bcast_valid``     in    1      clk       broadcast word present
``bcast_end``       in    1      clk       the word is a bin-end marker
``bcast_data``      in    167    clk       broadcast word
``bcast_credit``    out   1      clk       one pulse for each word that leaves the queue
``snap_done``       out   1      clk       one pulse for each bin written into a snapshot bank
``drain_start``     in    1      clk       starts the drain of the oldest full bank
``drain_valid``     out   1      clk       drain data present
``drain_data``      out   16     clk       half a pixel
``ring_in_valid``   in    1      ring_clk  ring word from the previous node
``ring_in_data``    in    32     ring_clk
``ring_out_valid``  out   1      ring_clk  ring word to the next node
``ring_out_data``   out   32     ring_clk
``scan_en``         in    1                scan shift enable
``scan_in``         in    5                chains 0 to 3 on clk, chain 4 on ring_clk
``scan_out``        out   5
``isp_bus_in``      in    130    clk       north edge
``isp_bus_out``     out   130    clk       south edge, same x offsets as the north pins
==================  ====  =====  ========  ====================================================

Broadcast word (``bcast_data``), the terms at the bin origin:

==========  ========  ====================
bits        field     format
==========  ========  ====================
26:0        Q0        signed, units 2^-8
47:27       UX0       signed, units 2^-8
68:48       UY0       signed, units 2^-8
80:69       A         as in the splat
92:81       B         as in the splat
104:93      C         as in the splat
122:105     Z0        signed depth
132:123     DZDX      as in the splat
142:133     DZDY      as in the splat
150:143     R
158:151     G
166:159     BL
==========  ========  ====================

Tile protocol:

- The top sends a word in a cycle with ``bcast_valid`` high, and a bin-end
  marker as a word with ``bcast_end`` high (its data are ignored). A bin is its
  splats that were not culled, then one marker.
- The tile queue holds 6 words. The top keeps a credit count for each tile,
  starting at 6, and sends only while every tile has a credit. The tile returns
  ``bcast_credit`` for one cycle for each word that leaves its queue.
- The tile has two snapshot banks. When a marker reaches the pixel state, the
  tile copies every state into a free bank, clears all valid bits in the same
  cycle, and pulses ``snap_done``. A marker waits while both banks are full.
- The top pulses ``drain_start`` only when every tile has a full bank that is not
  yet drained, at least 32 cycles after the previous pulse, and when the pixel
  memory slot of that bin has been read out. Each tile then drains its oldest
  full bank: ``drain_valid`` is high for 32 consecutive cycles, starting 6
  cycles after the pulse at the tile's pins (``DRAIN_LATENCY``), the same in
  every tile. In drain cycle
  ``2*p`` ``drain_data`` is bits 15:0 of pixel ``p``, and in cycle ``2*p + 1``
  bits 31:16. The bank is free after its last drain cycle. A pulse exactly 32
  cycles after the previous one makes the two drains contiguous.
- The tile resets its pin registers from a registered copy of ``rst_n`` and its
  ring node from a registered copy of ``ring_rst_n``. It ignores ``bcast_valid``
  and ``drain_start`` in the cycle in which its ``rst_n`` rises, and
  ``ring_in_valid`` in the cycle in which its ``ring_rst_n`` rises, and takes
  them from the next cycle. From the second cycle after either reset falls, its
  valid and pulse outputs on that clock (``bcast_credit``, ``snap_done`` and
  ``drain_valid``, or ``ring_out_valid``) are low until new traffic.
- Drained bin ``n`` (counted from the core reset) goes to pixel memory ``n % 2``
  at addresses ``32*((n/2) % 2) + b`` for beat ``b``. The output reads a bin only
  after its last write.

Clock gates
-----------

Release 2.0 adds clock gates in front of the register banks that hold, 27 in
each tile and 18 in the top, beside the tile gate and the three evaluator gates
of each tile. They change nothing at the ports or in the register map. A gate
opens at least in every cycle in which one of its registers loads, and every
register behind a gate keeps its own load enable, so every register holds the
same value as in 1.1 in every cycle. Every gate is also open while the core is
in reset and while ``scan_en`` is high. No gate stops the pass-through bus or
a register on ``ring_clk``.

Scan
----

Full scan with synchronous resets. Every tile has four chains on ``clk``
(``scan_in[3:0]``) and one on ``ring_clk`` (``scan_in[4]``). At the top,
``scan_in[5*t + c]`` and ``scan_out[5*t + c]`` are chain ``c`` of tile ``t``,
and bits 80 to 83 are the top's own chains (80 to 82 on ``clk``, 83 on
``ring_clk``). No chain holds more than 2,000 flops or mixes clocks. The scan
flops have only an inverted output, so every chain inverts at each flop. In
shift mode both clocks run at 100 MHz with ``scan_en`` high, and every clock
gate is open. Until the chains are stitched the scan outputs are driven low.
