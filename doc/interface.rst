Interface
=========

The tile compositor has six clocks, four camera lanes, one AXI4-Stream master, one AXI4-Lite slave and the scan ports.
This note gives what can be seen at those ports, with enough detail to verify the block from the outside.
Times are given in cycles of the named clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 1.125 GHz
   * - ``cfg_clk``
     - 1
     - in
     -
     - register clock, 562.5 MHz, edge-aligned with ``core_clk`` at 2:1
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - 1
     - in
     - async
     - register reset, active low
   * - ``rx_clk<k>``
     - 1
     - in
     -
     - lane k clock from the warp die, 1.0 GHz, both edges used
   * - ``rx_data<k>``
     - 14
     - in
     - ``rx_clk<k>``, both edges
     - lane k data
   * - ``rx_ctl<k>``
     - 1
     - in
     - ``rx_clk<k>``, both edges
     - lane k framing
   * - ``rx_rst_n<k>``
     - 1
     - in
     - async
     - lane k reset, active low
   * - ``m_axis_tdata``
     - 64
     - out
     - ``core_clk``
     - packet beat
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``core_clk``
     - beat valid
   * - ``m_axis_tready``
     - 1
     - in
     - ``core_clk``
     - beat accepted
   * - ``m_axis_tlast``
     - 1
     - out
     - ``core_clk``
     - last beat of a packet
   * - ``s_axil_awaddr``
     - 12
     - in
     - ``cfg_clk``
     - write address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 1
     - in, out
     - ``cfg_clk``
     - write address handshake
   * - ``s_axil_wdata``
     - 32
     - in
     - ``cfg_clk``
     - write data
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``cfg_clk``
     - write byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 1
     - in, out
     - ``cfg_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - 2
     - out
     - ``cfg_clk``
     - write response
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 1
     - out, in
     - ``cfg_clk``
     - write response handshake
   * - ``s_axil_araddr``
     - 12
     - in
     - ``cfg_clk``
     - read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 1
     - in, out
     - ``cfg_clk``
     - read address handshake
   * - ``s_axil_rdata``
     - 32
     - out
     - ``cfg_clk``
     - read data
   * - ``s_axil_rresp``
     - 2
     - out
     - ``cfg_clk``
     - read response
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 1
     - out, in
     - ``cfg_clk``
     - read data handshake
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - 1
     - in
     -
     - scan test mode, 0 in functional mode
   * - ``scan_in``
     - 12
     - in
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - 12
     - out
     - per chain
     - scan chain outputs, low while ``scan_mode`` is 0

Scan chain 0 to 3 belong to ``rx_clk0`` to ``rx_clk3``, chain 4 to ``cfg_clk`` and chains 5 to 11 to ``core_clk``.
In functional mode ``scan_en`` and ``scan_mode`` are held low, ``scan_in`` is ignored and ``scan_out`` is low.

Lane words
----------

Each lane carries one 30-bit word per ``rx_clk`` cycle.
The rising edge carries the first half and the falling edge that follows carries the second half.
Each half is the 14 bits of ``rx_data`` and one bit of ``rx_ctl``.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - kind
     - {``rx_ctl`` at the rising edge, ``rx_ctl`` at the falling edge}
   * - payload[27:14]
     - ``rx_data`` at the rising edge
   * - payload[13:0]
     - ``rx_data`` at the falling edge

.. list-table::
   :header-rows: 1

   * - kind
     - word
     - payload
   * - 00
     - idle
     - ignored
   * - 01
     - header
     - tile ID [27:12], expected contributor count [11:9], reserved [8:0]
   * - 10
     - pixel
     - intensity [27:16], feather weight [15:8], in-tile address [7:0]
   * - 11
     - last pixel of a contribution
     - as a pixel

The in-tile address is {row[3:0], column[3:0]}.
A contribution is one header, then pixels, then one last pixel, all on one lane.
Idle words may stand anywhere.
A header with an expected count of 0 or more than 4 is malformed.

Lane rules
~~~~~~~~~~

* The receiver keeps an open bit. A header sets it and a last pixel clears it.
* A pixel or last pixel that arrives while the bit is clear is dropped and counted.
* A header that arrives while the bit is set ends the open contribution as lost-last, and opens the new one.
* When a word of an open contribution cannot be stored, because the lane FIFO is full, the word is dropped and counted, and the rest of the contribution up to its last pixel is discarded and counted. The contribution ends as lost-words.
* A lane reset, or a core reset, ends the open contribution as reset, and the receiver discards words until the next header.
* A header that cannot be stored, because the lane FIFO is full, is dropped and counted with its contribution, and the contribution ends as lost-words. The lane passes every such header to the scheduler ahead of the words waiting in its FIFO, however many one overflow loses. Such a header opens no slot. It joins its tile's open slot as an arrival, and a tile that holds no slot is remembered as failed (Tiles and slots), even when an earlier contribution of it still waits in the same lane FIFO.
* The lane holds up to four lost headers on their way to the scheduler, which takes one every four ``core_clk`` cycles, so every lost header is passed on while the lane's lost contributions are four words or longer. A header lost while four are held is only counted, and its tile waits for its time-out.
* A contribution that ends in any of these ways still counts as one arrival of its tile, and the tile's packet carries the reason as a flag.

The lane FIFO holds 32 words and the core reads it at up to one word per ``core_clk`` cycle, against 0.889 arriving.
Words are never dropped at the full lane rate unless the core has no free slot for a new tile or the stream output is held off.
This holds for the reference workload (Specification, section Reference workload). Other traffic at the full lane rate, such as random orders of scattered pixel sets, can lose words, which are counted and flagged. No rate is promised for orders whose pixels pile onto one bank across the lanes.

Tiles and slots
---------------

A tile is 16x16 pixels. Every pixel adds weight x intensity to a 22-bit sum and its weight to a 10-bit sum.
A tile waits in one of 8 slots until its arrivals (contributions ended, normally or not) equal its expected count.
It is then normalized and sent, and its slot is cleared for reuse.
At most 8 tiles may be in progress, from a tile's first header until its last contribution ends. With more, every lane's oldest word can be a header that waits for a slot that only the contributions queued behind those headers could free.

* The first header of a tile allocates a free slot and sets the expected count. A header whose tile is already in a slot that is still open joins it.
* A joining header with a different expected count sets the mismatch flag. The expected count stays that of the first header.
* A header that finds no free slot waits, and its lane waits behind it. Words that then overflow the lane FIFO are dropped.
* The order in which waiting headers of different tiles on different lanes are served as slots free is free. Under overload one lane can be served far less often than the others.
* A malformed header is dropped and counted in ``MALFORMED``, and the pixels of its contribution are dropped and counted.
* A slot times out ``TIMEOUT`` cycles of ``core_clk`` after its allocation, unless it completed before. The tile is then sent with the time-out flag, with the arrivals it has.
* Once a slot is no longer open, words of its tile are dropped and counted, and so are the contributions whose headers arrive while the slot is complete or draining.
* Every header of a tile must carry the tile's true contributor count. A tile whose first header gives too low a count leaves early with a clean packet, and a contribution that arrives after its slot has been cleared opens the tile again.
* A tile that ends by time-out or mismatch is remembered as failed too. A failed tile ID is remembered for ``LATE_WINDOW`` cycles of ``core_clk``. A header of such a tile within that time is treated as malformed but counted in ``LATE`` instead, and sets ``ERRORS`` bit 7, not bit 0, so no tile leaves twice. After that time the ID may open a new tile.
* Two lanes that present headers of one tile in the same cycle share one slot. While a slot is free, a stored header is served before a lost one, since only it can open the slot. While none is free, the lost header is served first, because the stored one may have to wait for a slot. Between two stored or two lost headers the lane with the lower number is served first. The slot state of the cycle in which the headers are presented decides, so a slot that is freed in that cycle does not count.
* A lost header looked up in the cycle in which its tile's slot times out still counts as an arrival with lost words.
* Tiles are sent in the order in which they complete. Tiles that complete in the same cycle are sent in the order of their slot numbers.
* The same pixel address may be sent by several contributions, and its sums then add. The order in which the lanes' pixels are added is free, since the sums commute.
* Lanes whose pixels need the same bank share it in turn, since the lane priority rotates. No rate is promised for a stream that sends every pixel to one bank.
* A tile remembered because of a lost header is released before ``LATE_WINDOW`` ends once its other contributions (its count less one) have come late, lost headers among them. A lost header of a tile of one contribution leaves nothing to remember.
* Twelve failed tile IDs are remembered at a time, and the lowest free entry is always used first. With twelve remembered, a failure pushes out the first ID, counted from the one after the ID written last, that owes no contributions. Only when every ID but the one written last still owes contributions is the ID after the one written last pushed out, whatever it owes. The ID written last is never pushed out. Late contributions of a tile pushed out open it again.
* A dropped contribution counts its pixels in ``CORE_DROPPED<k>``, not its header, which is counted in ``MALFORMED`` or ``LATE`` where it is one of those. Words that a lane or core reset discards from the lane FIFO are not counted.

Normalization and the pyramid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each pixel with weighted sum A and weight sum W, the full-resolution value is

* 0 when W is 0 (a pixel that no camera covered);
* else min(4095, floor((A + floor(W / 2)) / W)).

The 8x8 level is formed from the full-resolution values, and the 4x4 level from the 8x8 values, each as

  L[i][j] = floor((v[2i][2j] + v[2i][2j+1] + v[2i+1][2j] + v[2i+1][2j+1] + 2) / 4).

A carry out of either sum of any pixel sets the overflow flag of the tile. The wrapped sum is used as it is.

Packets
-------

Each tile leaves as one packet of 64 beats, with ``m_axis_tlast`` on the last.
Beat 0 is the header.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - tile ID
   * - 18:16
     - expected contributor count
   * - 21:19
     - arrivals when the tile completed or timed out
   * - 23:22
     - 0
   * - 24
     - time-out
   * - 25
     - lost words (a contribution ended as lost-words)
   * - 26
     - reset (a contribution ended by a lane or core reset)
   * - 27
     - sum overflow
   * - 28
     - contributor mismatch
   * - 29
     - lost last (a contribution ended by a header while open)
   * - 33:30
     - contributing lanes (0 in release 1.0)
   * - 63:34
     - 0

Bit 30+k of the header is set when a header from lane k allocated the tile's slot or joined it.
The bits are cleared when the slot is allocated, so a tile that opens again reports only the lanes of its new slot.
A header that is dropped (malformed, late, or of a tile whose slot is complete or draining) sets no bit.
A header that waits for a free slot sets its bit when it is served, and a header lost at a full FIFO that joins its tile's slot sets its bit too.
A contribution that ends early (lost words, lost last or reset) keeps the bit that its header set.
The storage neighbour can read the field to find a camera that has stopped sending.

Beats 1 to 63 carry 336 values of 12 bits, packed densely from bit 0 of beat 1: value n occupies bits 12n to 12n+11 of the 4032-bit payload, and payload bit p is bit p mod 64 of beat 1 + floor(p / 64).
The values come in groups of four full-resolution rows, g = 0 to 3:

#. full row 4g, columns 0 to 15;
#. full row 4g+1;
#. 8x8 row 2g, columns 0 to 7;
#. full row 4g+2;
#. full row 4g+3;
#. 8x8 row 2g+1;
#. 4x4 row g, columns 0 to 3.

``m_axis_tvalid`` may fall between beats of one packet. A beat is held, with ``m_axis_tvalid`` high, until ``m_axis_tready`` takes it.

Back-pressure
~~~~~~~~~~~~~

With all four lanes at the full rate and tiles of 257 words or more, the block rides out ``m_axis_tready`` held low for up to 48 consecutive ``core_clk`` cycles without dropping a word, for any phase of the lanes.
With the lanes' tile boundaries evenly staggered (64 words apart) it rides out 200 cycles at any phase.
Longer stalls fill the slots and the lane FIFOs, and the words that overflow are dropped, counted, and flagged on their tile's packet.

Over any run of more than eight tiles, the block keeps up only if tiles carry at least 228 pixels on average, since each packet takes 64 beats.

Registers
---------

The registers are 32 bits wide at 4-byte aligned addresses. ``wstrb`` selects bytes of a write.
A read of an unmapped address returns 0 with ``SLVERR``, and a write to one is ignored with ``SLVERR``.
A write to a read-only register is ignored with ``OKAY``.
The port takes one read and one write at a time. When a read and a write of one address are accepted in the same ``cfg_clk`` cycle, the read returns the value before the write. A read accepted in a later cycle than the address and data of a write returns the written value.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - R
     - 0x54430101
     - block identifier and version: 0x54430101 since release 1.1, 0x54430100 in release 1.0
   * - 0x004
     - ``CONTROL``
     - W
     - 0
     - [0] clear the counters other than ``LANE_DROPPED<k>`` (reads 0)
   * - 0x008
     - ``STATUS``
     - R
     - 0
     - [7:0] slot not free, [8] core ready, [15:12] lane k ready, [16] packet in progress
   * - 0x00C
     - ``TIMEOUT``
     - RW
     - 0x010000
     - [23:0] slot time-out in ``core_clk`` cycles; 0 for none, for test only: a tile that misses a contribution then holds its slot until a core reset
   * - 0x010
     - ``LATE_WINDOW``
     - RW
     - 0x040000
     - [23:0] how long a failed tile ID is remembered, in ``core_clk`` cycles
   * - 0x014
     - ``ERRORS``
     - RW1C
     - 0
     - sticky: [0] malformed header, [1] time-out, [2] lost words, [3] reset, [4] sum overflow, [5] mismatch, [6] lost last, [7] late contribution, [8] word dropped in a lane, [9] word dropped in the core
   * - 0x020 + 4k
     - ``LANE_DROPPED<k>``
     - R
     - 0
     - [15:0] words of lane k dropped at the receiver
   * - 0x030 + 4k
     - ``CORE_DROPPED<k>``
     - R
     - 0
     - [31:0] words of lane k dropped in the core
   * - 0x040
     - ``TILES_SENT``
     - R
     - 0
     - [31:0] packets sent
   * - 0x044
     - ``TILES_FLAGGED``
     - R
     - 0
     - [31:0] packets sent with any flag
   * - 0x048
     - ``MALFORMED``
     - R
     - 0
     - [31:0] malformed headers
   * - 0x04C
     - ``LATE``
     - R
     - 0
     - [31:0] headers of remembered failed tiles

Counters wrap. ``LANE_DROPPED<k>`` is cleared by a reset of lane k or of the core, which clear the lane FIFO's pointers and count base, and not by ``CONTROL``.
Address bits [1:0] are ignored and reserved bits read 0.
``STATUS`` follows its sources one or two ``core_clk`` cycles late.
An error in the same cycle as a write of 1 to its ``ERRORS`` bit leaves the bit set.
``ERRORS`` bit 8 is set when a ``LANE_DROPPED<k>`` value changes to a value other than 0.
``ERRORS`` bits 1 to 6 are set from a tile's flags when the tile's drain starts, not when the event happens in its slot, so a tile that waits behind others has not yet set them.
The port accepts a read or write at most every third ``cfg_clk`` cycle, since ready stays low until the response has been taken.
``TIMEOUT`` and ``LATE_WINDOW`` take effect for slots allocated, and IDs remembered, after the write.
A clear of the counters and a count in the same cycle leave the counter at 0.

Resets
------

Every reset is asserted asynchronously and released through a synchronizer in its own domain. All clocks must run while any reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - the other domains see
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - slots (all marked for clearing), pipes, drain, stream output, core counters and errors, the read side of every lane FIFO, and ``LANE_DROPPED<k>`` through the handshake
     - each lane's open contribution ends and the receiver discards words until the next header; the registers read 0 from core counters
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - ``TIMEOUT``, ``LATE_WINDOW`` and the AXI4-Lite port
     - the core uses the reset values of ``TIMEOUT`` and ``LATE_WINDOW`` from then on
   * - ``rx_rst_n<k>``
     - 16 ``rx_clk<k>`` cycles
     - lane k's capture, framing and the write side of its FIFO, and ``LANE_DROPPED<k>``
     - the core ends lane k's contribution as reset and discards the words still in its FIFO, including a header that waits for a slot, which opens no tile

* After ``core_rst_n`` is released the core clears the 8 slots and sets ``STATUS`` core ready at most 140 ``core_clk`` cycles later. The first slot is usable at most 26 cycles after the release.
* After ``rx_rst_n<k>`` is released, lane k takes words again at most 17 ``rx_clk<k>`` cycles later and sets its ready bit at most 20 cycles later. After a core reset each lane sets its ready bit once the FIFO pointers of both sides are cleared, about 8 ``core_clk`` cycles after the release.
* Words that arrive on a lane while its reset is asserted, or while the handshake after a reset of either side is in progress, are dropped. Whether they count in ``LANE_DROPPED<k>`` is free. The pixels that the receiver then discards up to the next header count there. A word taken before the core is ready waits in the FIFO.
* The minimum lengths cover the other side's response as well: a core reset must last until the lane side has stopped writing (4 ``core_clk`` cycles), and a lane reset until the drop count is cleared (9 ``rx_clk`` cycles).
* From the first edge after ``core_rst_n`` is asserted until it is released, ``m_axis_tvalid`` is low. From the first edge after ``cfg_rst_n`` is asserted, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low, and no response is pending after the reset.
* The resets are independent, and may be asserted alone or together in any order.
* A register access in the first ``cfg_clk`` cycle after ``cfg_rst_n`` is released is accepted as usual.
