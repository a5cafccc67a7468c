=========================
Anoa-CAR interface
=========================

Anoa-CAR filters the luma of a 3840-pixel-wide picture in four vertical
stripes of 960 pixels. Pixels arrive on the west port, side information from
the video decoder on the north port, and filtered pixels leave on the east
port. Software configures the block through an AXI4-Lite slave. This document
gives everything that is visible at the ports and registers of ``car_top`` and
of the tile partition ``car_tile``, in enough detail to build a testbench and a
reference model from it. Times are in cycles of ``clk`` unless stated.

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by two, rising edges on every other rising
       edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``pix_in_valid``, ``pix_in_ready``
     - in, out
     - 1, 1
     - ``clk``
     - pixel input handshake
   * - ``pix_in_data``
     - in
     - 40
     - ``clk``
     - four 10-bit pixels
   * - ``pix_in_stripe``
     - in
     - 2
     - ``clk``
     - stripe tag, 0 is the west stripe
   * - ``pix_in_sof``, ``pix_in_eol``
     - in
     - 1, 1
     - ``clk``
     - first beat of a picture, last beat of a line
   * - ``pix_out_valid``, ``pix_out_ready``
     - out, in
     - 1, 1
     - ``clk``
     - pixel output handshake
   * - ``pix_out_data``
     - out
     - 40
     - ``clk``
     - four filtered 10-bit pixels
   * - ``pix_out_stripe``
     - out
     - 2
     - ``clk``
     - stripe tag
   * - ``pix_out_sof``, ``pix_out_eol``
     - out
     - 1, 1
     - ``clk``
     - first beat of a picture, last beat of a line
   * - ``side_valid``, ``side_ready``
     - in, out
     - 1, 1
     - ``clk``
     - side record handshake
   * - ``side_data``
     - in
     - 64
     - ``clk``
     - side record
   * - ``axi_awaddr``, ``axi_awvalid``, ``axi_awready``
     - in, in, out
     - 12, 1, 1
     - ``axi_clk``
     - write address channel
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wvalid``, ``axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``axi_clk``
     - write data channel
   * - ``axi_bresp``, ``axi_bvalid``, ``axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``axi_clk``
     - write response channel
   * - ``axi_araddr``, ``axi_arvalid``, ``axi_arready``
     - in, in, out
     - 12, 1, 1
     - ``axi_clk``
     - read address channel
   * - ``axi_rdata``, ``axi_rresp``, ``axi_rvalid``, ``axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``axi_clk``
     - read data channel
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - ``clk``, ``axi_clk``
     - scan chains; chains 0 to 15 pass through the tiles, 16 to 18 are the
       top's core-clock chains and 19 its AXI-clock chain

All handshakes at the top's pins are ordinary valid/ready: a transfer takes
place on a rising edge at which both are high, the sender holds valid and its
data until that edge, and a receiver may hold ready low for as long as it
needs. Every output of ``car_top`` comes from a register.

Pixel input
===========

Beat format
-----------

A beat carries four horizontally adjacent 10-bit luma samples. Pixel ``k``
(``k`` = 0 to 3) is ``pix_in_data[10k+9:10k]``, and pixel 0 is the westmost.

Each stripe line is sent as 242 beats, 968 pixels in all: 4 halo pixels, the
960 pixels of the stripe, and 4 more halo pixels. Input pixel index ``i``
(0 to 967) therefore stands for stripe column ``x = i - 4``. Halo pixels are
the neighbouring stripe's pixels, and at the picture's west and east edges the
frame fetch repeats the edge pixel. The tiles read only ``i`` = 2 to 965.

``pix_in_eol`` is high on beat 241 of every line and low elsewhere.
``pix_in_sof`` is high on beat 0 of line 0 of every picture and low elsewhere.

Stripe order
------------

The frame fetch sends the four stripes interleaved in bursts of 1 to 8 beats of
one stripe. Bursts visit stripes 0, 1, 2, 3 in turn and start again at 0, and
line ``r`` of all four stripes is sent before line ``r+1`` of any. A burst never
crosses the end of a line. The beats of one stripe arrive in raster order.
Any other order is outside this specification: it can stall the shared input
port behind one busy tile, and the distributor's assertion flags it in
simulation.

Flow control
------------

``pix_in_ready`` is registered. It is high when every stripe's input FIFO has
room for at least two more beats, ``CTRL.ENABLE`` is 1 and the core is not in
reset. A beat whose stripe FIFO is full never occurs, because of that rule.

Framing checks
--------------

The distributor counts beats and lines per stripe against the picture height.
A beat whose ``pix_in_sof`` or ``pix_in_eol`` differs from the count sets
``STATUS.FRAME_ERR``. The beat is forwarded unchanged and the counts are not
resynchronized. Recovery is by software (see `Resets and restart`_).

Pixel output
============

Each tile returns 240 beats a line, four filtered pixels of its stripe a beat,
pixel 0 the westmost (stripe column ``x`` = 4b to 4b+3 in beat ``b``).
``pix_out_stripe`` names the stripe, ``pix_out_eol`` is high on beat 239 of
every line and ``pix_out_sof`` on beat 0 of line 0 of every picture.

Within one stripe, beats leave in raster order. Between stripes the order is
free: the merger forwards whole beats round-robin over the tiles that have a
beat ready. A test must compare each stripe's stream on its own.

A picture of height ``H`` gives exactly ``H`` output lines a stripe. The last
output line of a picture leaves without any input of the next picture, once
the picture's last block has been placed. A picture whose last record was
dropped is completed by the next picture's first record.

Side information
================

Record format
-------------

The decoder's metadata writer sends one 64-bit record a coding block, in
coding-tree order: CTUs of 64x64 pixels in raster order, and inside a CTU the
usual recursive quadrant order (Z order) of 32x32, 16x16 and 8x8 blocks.
Positions and sizes are in units of 8x8 blocks.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - ``BX``
     - block column of the block's west edge, 0 to 479
   * - 17:9
     - ``BY``
     - block row of the block's north edge
   * - 19:18
     - ``SIZE``
     - side of the block: 0 is 8, 1 is 16, 2 is 32, 3 is 64 pixels
   * - 25:20
     - ``QP``
     - quantization parameter, 0 to 63
   * - 27:26
     - ``MODE``
     - 0 intra, 1 inter, 2 skip, 3 inter
   * - 39:28
     - ``MVX``
     - horizontal motion vector, signed, quarter pixels
   * - 51:40
     - ``MVY``
     - vertical motion vector, signed, quarter pixels
   * - 63:52
     - reserved
     - ignored

A block of ``N = 2^SIZE`` block units covers entries ``BX`` to ``BX+N-1`` and
``BY`` to ``BY+N-1``.

Map entries
-----------

The parameter map holds one 32-bit entry for each 8x8 block. Byte ``o`` of an
entry conditions output channel ``o`` of layer 2: bits ``8o+7:8o+4`` are the
unsigned scale ``SC`` (8 means one), and bits ``8o+3:8o`` the signed bias
``MB``. The neutral entry ``0x80808080`` leaves the features as they are.

An entry's value comes from the lookup table ``LUT[index]``, where

* ``index[4:3]`` is the QP class ``QP[5:4]``,
* ``index[2]`` is 1 when the entry lies on the block's border (its column is
  ``BX`` or ``BX+N-1``, or its row ``BY`` or ``BY+N-1``); every entry of an
  8x8 block is on the border,
* ``index[1:0]`` is the motion class: 0 for ``MODE`` = 0, and otherwise, with
  ``M = max(|MVX|, |MVY|)``, 1 for ``M`` = 0, 2 for ``M`` below 64 and 3 from
  64 up.

Placement and dropped records
-----------------------------

The picture has ``R = ceil(HEIGHT/8)`` block rows and 480 block columns.
The generator keeps the expected position ``E``, the coding-order index of the
next block it expects, which is 0 after a core reset. The coding-order index
of block (``bx``, ``by``) is ``((by div 8) * 60 + bx div 8) * 64 + z``, where
``z`` interleaves the bits of ``bx mod 8`` (even bits) and ``by mod 8`` (odd
bits).

A record is *dropped* when any of these holds:

* ``BX`` is 480 or more, or ``BY`` is ``R`` or more (it starts outside the
  picture);
* ``BX`` or ``BY`` is not a multiple of ``N`` (no coding-tree position);
* its index is below ``E`` (it breaks coding-tree order), unless it is at
  (0, 0).

A dropped record changes no entry, adds one to ``DROPPED`` and sets
``STATUS.REC_DROP``. Any other record is placed: its entries take their lookup
values, and ``E`` moves to the index just after its last block. Entries
between the old ``E`` and the record are left uncovered.

A record at (0, 0) while ``E`` is not 0 starts a new picture. The generator
first completes the old picture: every entry that no record covered, in the
current CTU row and in every CTU row still to come of the old picture, is
written with the neutral value from ``NEUTRAL``, each row waiting for a free
slot as usual. Then the record is placed as the first of the new picture.

A dropped record costs only its own entries. A record damaged into block
(0, 0) starts a new picture, and the map then runs one picture behind the
pixels until a core reset.

The map is written a quadrant (32x32 pixels, 4x4 entries) at a time, four
words. A quadrant is closed, and written whole, when a record is placed beyond
it, when the CTU row's last block is placed (block column 479 and block row
``min(8r+7, R-1)`` of CTU row ``r``), or when an old picture is completed as
above. Every entry of a closed quadrant that no record covered takes the
neutral value. When the picture's last block (479, ``R-1``) is placed, the
last CTU row is closed and ``E`` returns to 0.

Slots
-----

The banks hold two CTU rows, slot 0 and slot 1. The generator writes CTU rows
into slots 0, 1, 0, 1 and so on, counting every CTU row it writes since the
core reset, across pictures too. Each tile reads its CTU rows from slots in the
same sequence. A slot is, for each stripe, *free*, *written* or *complete*:

* the generator gathers the records of a new CTU row's first quadrant,
  writes the row only into a free slot, and takes no further record while
  it waits for it, so ``side_ready`` stays low once the holding register at
  the pins is full;
* the slot is complete for stripe ``s`` once every quadrant of CTUs ``15s`` to
  ``15s+14`` of that row has been written;
* a tile's map read is held in the top's port register until its slot is
  complete for the tile's stripe and the tile has not yet finished that row;
* the slot becomes free when all four tiles have signalled that they finished
  the row (``stat_row_done``, after output line 63 of the CTU row or the
  picture's last line, whichever comes first).

Flow control
------------

``side_ready`` is registered. The top keeps one record ahead of the generator
in a holding register at the pins, which loads ``side_data`` in every cycle in
which ``side_ready`` is high. ``side_ready`` falls on the edge that takes a
record and rises again on the edge at which the generator takes that record
from the holding register. It is therefore low for at least one cycle after
every record, and stays low while the holding register is full and not being
emptied, that is while the generator is still placing the previous record or
waits for a free slot. It is also low while the core is in reset and while
``CTRL.ENABLE`` is 0. A record taken before ``ENABLE`` falls is still placed.

AXI4-Lite slave
===============

The slave runs on ``axi_clk`` and decodes a 12-bit byte address; bits 1:0 are
ignored. It holds at most one write (address and data, taken in either order)
and one read, and carries out one access at a time. When both are held, the
write is carried out first, and an access starts only once the previous
response of its kind has been taken. An access is answered within 8
``axi_clk`` cycles once the response channel is ready and the access carried
out ahead of it, if any, has been answered. For example, with ``axi_bready``
and ``axi_rready`` high, a read taken on the same edge as a write is answered
9 cycles after its address handshake and the write 4 cycles after its
handshakes, and a read taken while the previous read's response is owed is
answered 6 cycles after that response is taken.

A write with any ``axi_wstrb`` bit low, at any address, changes nothing and is
answered with SLVERR. Otherwise a read or write of an address that the map
below does not list is answered with OKAY; a read returns 0 and a write
changes nothing. Read-only fields ignore writes. A read taken before a write's
last handshake may return the old or the new value; one taken on or after it
returns the new value.

While the core is in reset, no new access is accepted, and every access that
the slave holds is answered with SLVERR once any response ahead of it has been
taken, and changes nothing. This holds however long the response ahead is
owed, also when it is taken after the core has left reset. A response that the
slave raised before it saw the reset completes as raised.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: accept pixels and side records
   * - 0x004
     - ``STATUS``
     - RW1C, RO
     - 0
     - [0] ``REC_DROP`` a record was dropped (write 1 to clear); [1]
       ``FRAME_ERR`` an input beat broke the framing (write 1 to clear);
       [7:4] ``TILE_ERR`` the tiles' ``stat_error`` (read only)
   * - 0x008
     - ``HEIGHT``
     - RW
     - 2160
     - [11:0] picture height in lines, 6 to 2160; also written to every tile
   * - 0x00C
     - ``NEUTRAL``
     - RW
     - 0x80808080
     - the entry written where no record covers a block
   * - 0x010
     - ``DROPPED``
     - RO
     - 0
     - [15:0] dropped records, saturating at 65535
   * - 0x014
     - ``REVISION``
     - RO
     - 0x01060106
     - [31:24] base-layer major release, [23:16] base-layer minor release,
       [15:8] metal major release, [7:0] metal minor release (from release
       1.1; see `Revision register`_)
   * - 0x100 + 4n
     - ``LUT[n]``
     - RW
     - 0x80808080
     - map entry for lookup index ``n``, 0 to 31
   * - 0x200 + 4n
     - ``TILE_CFG[n]``
     - RW
     - see below
     - writes go to word ``n`` of every tile, reads return tile 0's word
   * - 0x400 + 0x100t + 4n
     - ``TILE_RD[t][n]``
     - RO
     - see below
     - word ``n`` of tile ``t``, ``t`` = 0 to 3

Bits that hold no field read as 0, apart from the sign extension of the tile
biases, and writes to them are ignored.

Word 0x3A of the tiles is the picture height: a write to ``TILE_CFG[0x3A]``
also writes ``HEIGHT``, and a write to ``HEIGHT`` also writes that word.

Revision register
-----------------

``REVISION`` tells software which release of the block it runs on.

=======  ==========  ==========================================
Release  REVISION    Layers
=======  ==========  ==========================================
1.0      none        0x014 is an unmapped address and reads 0
1.1      0x01000101  base layers of 1.0, metal layers of 1.1
1.2      0x01020102  base layers of 1.2, metal layers of 1.2
1.3      0x01030103  base layers of 1.3, metal layers of 1.3
1.4      0x01040104  base layers of 1.4, metal layers of 1.4
1.5      0x01050105  base layers of 1.5, metal layers of 1.5
1.6      0x01060106  base layers of 1.6, metal layers of 1.6
=======  ==========  ==========================================

Releases 1.2 (a smaller die), 1.3 (the 1.1 GHz grade) and 1.4 (clock
gating for power and area) have new base layers, and the register is added
to them by the same metal change as in 1.1, so both fields read the
release. Release 1.5 adds the output clamp (``SHIFT.CLAMP``) to the tiles.
It was planned as a metal-only change on the base layers of 1.4, which timing
did not allow, so 1.5 has base layers of its own. In release 1.6, an access
that the slave holds across a core reset is answered with SLVERR (see
`AXI4-Lite slave`_). The top has new base layers for it, and the tiles are
those of 1.5. A write to ``REVISION`` is answered with OKAY and changes
nothing. Each bit is driven by a tie cell, so that a later metal-only release
changes the metal fields by rewiring alone. The read timing is that of every other
local register.

Tile configuration words
------------------------

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Reset
     - Fields
   * - 0x00 to 0x2D
     - ``WEIGHT``
     - 0
     - byte ``b`` of word ``n`` is weight ``4n+b``, signed 8 bits
   * - 0x30 to 0x33
     - ``BIAS1[c]``
     - 0
     - [23:0] signed bias of layer-1 channel ``c``
   * - 0x34 to 0x37
     - ``BIAS2[o]``
     - 0
     - [23:0] signed bias of layer-2 channel ``o``
   * - 0x38
     - ``BIAS3``
     - 0
     - [23:0] signed bias of layer 3
   * - 0x39
     - ``SHIFT``
     - 0
     - [3:0] ``S1``, [7:4] ``S2``, [11:8] ``S3``, [12] ``CLAMP`` limits
       every output pixel to video range (from release 1.5)
   * - 0x3A
     - ``HEIGHT``
     - 2160
     - [11:0] picture height
   * - 0x3B
     - ``TSTATUS``
     - 0
     - read only: [0] ``stat_error``, [27:16] output lines that the tile
       has finished in the current picture, 0 again once it finishes the
       last line. The count can be one line ahead of the pins.

Biases read back sign-extended to 32 bits. ``SHIFT`` reads back bits 12 to 0
as written. Other words read as 0. Before release 1.5,
``SHIFT`` bit 12 is not stored and reads 0. Weight
index ``j`` is ordered as follows:

.. list-table::
   :header-rows: 1

   * - Weights
     - Index
   * - layer 1, ``W1[c][k]``
     - ``9c + k``, 0 to 35
   * - layer 2, ``W2[o][i][k]``
     - ``36 + 36o + 9i + k``, 36 to 179
   * - layer 3, ``W3[c]``
     - ``180 + c``, 180 to 183

``k = 3dy + dx`` is the tap, ``dy`` and ``dx`` from 0 to 2, with ``dy`` = 0
the row above and ``dx`` = 0 the column to the west.

Weights, biases, shifts and ``CLAMP`` may be written at any time, also while
a picture streams. A write is in effect in every tile by the edge that completes its
write response. Output line ``y`` of a stripe is filtered entirely with the new
values when the first beat of input line ``y`` of that stripe is taken after
that edge, and entirely with the old values when its last beat left before the
write's address or data handshake. Lines in between may have either values or
a mixture of both. When a whole set is written, the first handshake and the
last response bound this window. ``HEIGHT``, ``NEUTRAL`` and the ``LUT`` are
written only while ``CTRL.ENABLE`` is 0 after a core reset.

Read timing
-----------

A read takes its value at a fixed point. When the slave holds no other access
and owes no response, a read whose address handshake completes at rising edge
``n`` of ``clk`` (an edge of ``axi_clk``) returns ``CTRL``, ``STATUS``,
``HEIGHT``, ``NEUTRAL``, ``DROPPED`` or a ``LUT`` entry as it stands after edge
``n+4``. Otherwise a read returns a value that the register held between its
address handshake and its response. The flags and the counter that the
hardware sets follow their events at the pins by the number of edges in the
table.

.. list-table::
   :header-rows: 1

   * - Event, handshake at edge ``e``
     - Register change
     - In effect after edge
   * - an input beat that breaks the framing
     - ``STATUS.FRAME_ERR`` set
     - ``e+2``
   * - a side record that is dropped
     - ``STATUS.REC_DROP`` set and ``DROPPED`` counted
     - ``e+3``, or two edges after ``side_ready`` rises again when the record
       waited in the holding register

For example, a read whose address is taken at edge ``n`` sees the framing error
of a beat taken at edge ``n+2``, but not that of a beat taken at edge ``n+3``.

Filter
======

All arithmetic is exact in two's complement. ``>>>`` is an arithmetic shift
right (a division rounded towards minus infinity), ``clamp(v, a, b)`` limits
``v`` to the range ``a`` to ``b``, and accumulators are 24 bits wide: every sum
is taken modulo ``2^24`` and read as signed.

For stripe ``s``, row ``y`` (0 to ``H-1``) and input pixel ``L[y][i]``, rows
outside the picture repeat the nearest edge row: ``Lc(y) = L[clamp(y, 0,
H-1)]``.

Layer 1, for channel ``c`` and feature position ``q`` = 0 to 961 (stripe column
``q-1``)::

    A1 = BIAS1[c] + sum over dy, dx of W1[c][3dy+dx] * (Lc(y-1+dy)[q+2+dx] - 512)
    F1[c][y][q] = clamp(A1 >>> S1, 0, 127)

The luma operand is luma minus 512, so that it fits a signed 10-bit operand.
A filter designed for unsigned luma with bias ``b`` is programmed with
``BIAS1[c] = b + 512 * sum over k of W1[c][k]``.

Layer 2, for channel ``o`` and stripe column ``x`` = 0 to 959, with feature
rows outside the picture repeating the edge row
(``Fc(y) = F1[.][clamp(y, 0, H-1)]``)::

    A2 = BIAS2[o] + sum over i, dy, dx of W2[o][i][3dy+dx] * Fc(y-1+dy)[i][x+dx]
    T  = clamp(A2 >>> S2, -128, 127)
    F2[o] = clamp(((T * SC[o]) >>> 3) + MB[o], 0, 127)

``SC`` and ``MB`` come from the map entry of the block that holds the pixel:
block row ``y div 8``, block column ``(960s + x) div 8``.

Layer 3 and output::

    A3  = BIAS3 + sum over c of W3[c] * F2[c]
    P   = clamp(L[y][x+4] + (A3 >>> S3), 0, 1023)
    OUT = clamp(P, 64, 940)    when CLAMP is 1
    OUT = P                    when CLAMP is 0

With ``CLAMP`` at 1 every output pixel lies in the video range of 10-bit
luma, 64 to 940, as the display scaler's line store takes it: 63 is sent as
64, 941 as 940, and 64 to 940 pass unchanged. ``CLAMP`` is 0 after a core
reset, so outputs are those of release 1.4 until software sets it.

Every operand of a product is at most 10 bits signed on one side and 8 bits
signed on the other, which is what one multiplier column takes.

Map crossbar and banks
======================

The map lives in eight single-port banks of 256 words of 128 bits. Map word
``w`` holds the four entries of block columns ``4(w mod 120)`` to ``+3`` of one
block row, entry ``e`` in bits ``32e+31:32e``, and lies in bank ``w mod 8`` at
row ``w div 8``. With slot ``S``, block row ``b`` of the CTU row (0 to 7) and
word column ``u`` (0 to 119)::

    w = 960S + 120b + u

A tile addresses words of its own stripe with ``u`` from 0 to 29; the crossbar
adds ``30t`` for tile ``t``, so that four tiles at the same column use four
different banks.

Each bank serves one access a cycle. The four tile ports and the generator are
arbitrated round-robin for each bank. A map read takes exactly 7 cycles
without contention, from the edge at which the tile's request register
launches it to the edge at which the tile's response register captures the
word, and one more cycle for each cycle it loses in arbitration. A read and a
generator write of the same word in the same cycle do not occur, because a
tile reads only complete slots and the generator writes only free ones.

Tile partition
==============

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; synchronous reset from the top, active low
   * - ``pix_in_valid``, ``pix_in_ready``
     - in, out
     - 1, 1
     - pixel input, ready latency two
   * - ``pix_in_data``, ``pix_in_sof``, ``pix_in_eol``
     - in
     - 40, 1, 1
     - as at the top, without the tag
   * - ``pix_out_valid``, ``pix_out_ready``
     - out, in
     - 1, 1
     - pixel output, ready latency two
   * - ``pix_out_data``, ``pix_out_sof``, ``pix_out_eol``
     - out
     - 40, 1, 1
     - as at the top, without the tag
   * - ``map_req_valid``, ``map_req_addr``
     - out
     - 1, 11
     - map read request, a one-cycle pulse, and the word address
   * - ``map_rsp_valid``, ``map_rsp_data``
     - in
     - 1, 128
     - map read response, a one-cycle pulse, and the word
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 6, 32
     - configuration write strobe, word address and data
   * - ``cfg_rdata``
     - out
     - 32
     - the word at ``cfg_addr``, two cycles after ``cfg_addr`` reaches the
       tile's pins
   * - ``stat_row_done``
     - out
     - 1
     - one-cycle pulse after output line 63 of a CTU row or the picture's
       last line
   * - ``stat_error``
     - out
     - 1
     - a framing or flow-control error was seen since reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan

Every tile input goes straight to a register and every tile output comes
straight from one.

Ready latency two
-----------------

Because both ends register every signal, the pixel ports between the top and a
tile use ready with a latency of two. The sender may drive valid high in cycle
``t`` only if ready was high in cycle ``t-2``, and every beat with valid high
is taken. The receiver drives ready high only if it can take every beat that
this rule still allows, so it keeps two spare entries. Each receiver (the
tile's input and the merger's input from each tile) bypasses its spare entries
when they are empty. A beat arriving at a full receiver is an error, sets
``stat_error`` in a tile and fires an assertion in simulation.

Map port
--------

A tile has at most one map read outstanding and issues the next only after the
response has arrived. Its address is ``960S + 120b + u`` with ``u`` from 0 to
29 for its own stripe.

``map_rsp_data`` changes only at an edge after which ``map_rsp_valid`` is high,
and holds the last word otherwise, so the return buses stay quiet between
responses. The one exception is the edge at which a core reset takes effect in
the top (the third rising edge of ``clk`` after ``rst_n`` falls), where a word
in flight may still be loaded without ``map_rsp_valid``.

Resets and restart
==================

Each clock domain has its own reset. Each reset pin is synchronized to its
clock by two flip-flops, so the logic sees it assert and release on a clock
edge: a domain's logic enters reset at the third rising edge of its clock after
its pin falls, and leaves it at the third rising edge after the pin rises. The
AXI domain registers the core's reset once more before using it. No handshake
completes on a port while the logic behind it is in reset. In terms of the
pins:

* on the pixel and side ports, no handshake completes from the fourth rising
  edge of ``clk`` after ``rst_n`` falls until the fourth rising edge after it
  rises;
* on the AXI ports, no handshake completes from the fourth rising edge of
  ``axi_clk`` after ``axi_rst_n`` falls until the fourth rising edge after it
  rises;
* under a core reset alone, no AXI address or write-data handshake completes
  from the fourth rising edge of ``axi_clk`` after ``rst_n`` falls until the
  fourth rising edge of ``axi_clk`` after it rises, because the AXI readies
  stay low; a response that the slave has already raised completes as raised,
  and every access that it holds is answered with SLVERR;
* a transfer that completes before that, on the edge at which the logic enters
  reset, is discarded with the rest of the traffic in flight;
* a sender that holds valid high from the moment the pin rises is served
  normally, the first handshake completing within eight edges; on the AXI
  ports after a core reset alone, this needs ``rst_n`` low across at least
  three rising edges of ``axi_clk``, which six rising edges of ``clk`` always
  contain, and after a shorter core reset an AXI access presented as
  ``rst_n`` rises can be taken before the slave has seen the reset, and is
  answered with SLVERR.

A core reset alone clears the pipelines, the FIFOs, the map state (``E``,
slots, counters), every register of the map above including ``CTRL``, and the
weights. The AXI slave keeps running: it answers every access it holds with
SLVERR once any response ahead of it has been taken, and accepts no new one
until the core has left reset. Accesses after that behave normally from the
first one. A write whose address or data alone was taken before the core
entered reset is carried out normally once its other half is taken after the
reset.

An AXI reset alone clears the AXI slave and drops any response it owes. The
core keeps filtering with its configuration, and a write that the slave had
accepted either happens whole or not at all.

After a core reset, ``CTRL.ENABLE`` is 0, which holds ``pix_in_ready`` and
``side_ready`` low. Software restores the configuration, makes the frame fetch
and the decoder restart at the same picture, and then sets ``ENABLE``. The
same sequence recovers from a framing error.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Four tiles and the generator on one bank in one cycle
     - round-robin per bank; a losing request waits in its register and keeps
       its place
   * - A tile read and a generator write of one word
     - cannot happen (slots)
   * - A tile read of a slot that is not complete for its stripe
     - held in the top's port register until complete
   * - A new CTU row whose slot is not free
     - the generator gathers the row's first quadrant and then takes no
       record until the slot is free, so ``side_ready`` stays low once the
       holding register is full
   * - AXI write and AXI read held together
     - the write is carried out first
   * - AXI write address before or after its data
     - either order; the write is carried out once both are held
   * - AXI write to ``HEIGHT`` and ``TILE_CFG[0x3A]``
     - the same register; the later write wins
   * - AXI access while the core is in reset
     - SLVERR once any response ahead of it has been taken, no change
   * - Beats of different stripes at the output
     - order free, round-robin; raster order within a stripe
   * - Pixel beat at a full tile or merger input
     - cannot happen with ready latency two; flagged as an error
   * - Core reset during an AXI read or write
     - a response already raised completes as raised; every access held or
       in flight is answered with SLVERR, no hang
   * - AXI reset during a write to the core
     - the write happens whole or not at all
