Tile compositor specification
=============================

The tile compositor takes four source-synchronous camera lanes from one warp die and merges the warped pixels of up to 30 microcameras into 16x16 output tiles.
Every pixel is weighted into an accumulator.
When all contributors of a tile have arrived, the tile is normalized, reduced to 8x8 and 4x4, and sent as one packet on a 64-bit AXI4-Stream in completion order.
The block is one flat level in ASAP7, named ``tile_compositor``.
The camera's aggregation chip carries four of them, one for each warp die.

What the ports and registers show is given in the interface note (``interface.rst``).
This note covers the structure behind them, the sizes and margins, the floorplan and the clocking.

Data flow
---------

A lane word is captured on both edges of its ``rx_clk`` next to the west pins, framed, tagged with the tile ID of its contribution and written into the lane's FIFO macro.
The core reads each FIFO into a window of four words.
Each cycle the dispatcher gives the drain its two banks first and then picks up to ``PIPES`` pixels with distinct banks from the four windows.
Each picked pixel goes down an accumulate pipe, which reads the pixel's half word from its bank, adds the weighted intensity and the weight, and writes the half word back four cycles after the read.
When a tile completes, the drain reads it two words a cycle, the four normalizers divide, the reducer forms the 8x8 and 4x4 levels and the packer sends the packet.
The drain writes zero behind itself, so the slot is clean for the next tile.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
     - cell budget
   * - lane capture (x4)
     - ``lane_capture``
     - ``rx_clk<k>``
     - DDR capture and word assembly next to the pins
     - with the receiver
   * - lane receiver (x4)
     - ``lane_receiver``
     - ``rx_clk<k>``
     - framing, open bit, tile tag, close words, FIFO write, drop count
     - 6,000 for all lanes
   * - lane FIFO (x4)
     - ``lane_fifo``
     - both
     - FIFO macro, lost-header queue, Gray pointers, reset handshake
     - with the receiver
   * - lane reader (x4)
     - ``lane_reader``
     - ``core_clk``
     - credit reads, prefetch, four-word window, slot of the contribution
     - with the receiver
   * - tile-slot scheduler
     - ``tile_scheduler``
     - ``core_clk``
     - allocation, contributor counting, time-out, completion queue, failed-ID list
     - 4,500
   * - dispatcher and crossbar
     - ``dispatcher``, ``bank_crossbar``
     - ``core_clk``
     - drain banks first, pick of distinct banks, 4x8 crossbar both ways
     - 6,500
   * - accumulate pipe (x5)
     - ``accumulate_pipe``
     - ``core_clk``
     - multiply, bank read, forwarding, accumulate, write-back
     - 4,000 each
   * - accumulator bank (x8)
     - ``accumulator_bank``
     - ``core_clk``
     - port registers, clock gates, write history
     - 2,000 for all
   * - drain, normalizers, reducer
     - ``tile_drain``, ``normalizer``, ``pyramid_reducer``
     - ``core_clk``
     - tile read-out, division, 2x2 averaging, zero write
     - 8,500
   * - packer and stream output
     - ``packet_packer``
     - ``core_clk``
     - dense 12-bit packing, AXI4-Stream master
     - 2,000
   * - registers
     - ``register_block``, ``core_counters``
     - ``cfg_clk``, ``core_clk``
     - AXI4-Lite slave, configuration, counters, sticky errors
     - 3,000

The budget adds up to about 48,000 cells with ``PIPES`` = 4.
``PIPES`` was set from the first synthesis to come nearest 48,000 cells, which gave 45,395 cells with four pipes and 47,893 with five, so ``PIPES`` is 5. The count per unit is in the run records.
The lane rule of the interface (no word dropped at the full lane rate while a slot is free and the stream runs) holds with five pipes on the reference workload.
Four fall short: full tiles split into four contributions of 64 pixels on random addresses, one to each lane in turn, drop 26 to 76 words in 400 tiles with slots free and the stream running, where five drop none.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - count
     - macro
     - clocks
     - size (um)
   * - accumulator banks
     - 8
     - ``fakeregfile_128x64``
     - read and write on ``core_clk``, each through its own clock gate
     - 8.36 x 33.6
   * - lane FIFOs
     - 4
     - ``fakeregfile_32x46``
     - write on ``rx_clk<k>``, read on ``core_clk``
     - 6.08 x 16.8

Both are 1R1W macros with a bit mask and all pins on one long edge (M4).
The kit ships them with a typical Liberty only and a simulation model whose ports differ from the LEF, so we use our own behavioural models (``rtl/macros``) with the LEF's pins.
A read and a write of one address at the same edge return the old word, and the read data holds while the read enable is low.
Both are timed with the 10% derate for typical-only views, and every figure that rests on them is an estimate.
The macros have no GDS, so DRC and LVS treat them as black boxes.

Formats
-------

Lane FIFO word
~~~~~~~~~~~~~~

Idle words are never stored, so the fourth kind code is used for a close word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 45:44
     - kind: 00 close, 01 header, 10 pixel, 11 last pixel
   * - 43:28
     - tag, the tile ID of the contribution (a close carries the ID that it closes)
   * - 27:0
     - payload as received; for a close, [27:12] the tile ID of a header that follows, [11:9] its count, [8] a header follows, [2] reset, [1] lost words, [0] lost last

A close owed and a header arriving in the same ``rx_clk`` cycle are written as one combined word, because the FIFO takes one word a cycle and the lane cannot be stalled.
The reader performs the close and then the header.

Lost headers
~~~~~~~~~~~~

A header that finds the FIFO full is dropped with its contribution's words, and all of them are counted.
Its tile ID and count go into the lane's lost-header queue: four entries of flops beside the FIFO, with Gray pointers of their own through the same synchronizers, cleared by the same reset handshake.
The reader presents the oldest queued lost header ahead of the header at its FIFO head, which may be waiting for a slot, so the lost header reaches the scheduler while the FIFO is still blocked.
The scheduler answers a pick two cycles later, and the reader matches each answer to what it presented then, so the contribution at the FIFO head keeps its state.

The scheduler never opens a slot for a lost header.
When the tile holds an open slot, the lost header joins it, sets its lane's bit and counts as an arrival with lost words in the next cycle.
When the tile holds none, its ID goes into the failed-ID list with its count less one as the contributions still owed, so that those are dropped as late instead of opening a slot that waits for this one. The entry is released when the last of them has come. A tile of one contribution owes nothing and is not entered.
Since a lost header overtakes the FIFO, a tile whose earlier contribution still waits in the same FIFO holds no slot when its lost header arrives, and it fails. We accept that, because it happens only while the lane is dropping words, and holding lost headers in lane order would keep them behind a waiting header for as long as the stall lasts.

The same holds across lanes. When a lost header and a stored header of one tile meet in a pick, the stored header goes first only while a slot is free, since it can then open the slot that the lost one joins.
With every slot held, the stored header may wait for as long as the stall lasts, so the lost header goes first, and a tile that holds no slot fails while its stored contribution waits.
A lost header kept behind it would stop its lane's queue, which then fills, and every later lost header of the lane would be only counted.
Between two stored or two lost headers of one tile the lower lane goes first.

A lane's presentation pauses for one cycle after each answer, so the scheduler takes at most one lost header every four ``core_clk`` cycles (3.56 ns) from each lane, also with all four lanes losing headers at once.
A lost contribution of four words or more lasts at least 4 ns on the lane, so its queue never fills.
Shorter contributions in a row can fill it, and a header lost then is only counted.

Bank word and bank map
~~~~~~~~~~~~~~~~~~~~~~

A bank word holds two pixels. Each half holds the 22-bit weighted sum in bits [31:10] and the 10-bit weight sum in bits [9:0].
The pixel at {row[3:0], column[3:0]} of slot s lives in bank column[2:0] XOR row[2:0], word {s, row}, half column[3].
A row of a tile is one word in each of the eight banks, and so is a column, so both raster and column order keep all eight banks busy.
Every write is a masked half-word write, so the two pixels of a word never interfere.

Carries out of either sum are registered into a flag of the slot, so the one-cycle accumulate is untouched.

Accumulate pipeline
-------------------

Every pipe has the same latency, so a bank's read port at cycle t implies its write port at t + 4.
The dispatcher owns both ports of every bank and never gives one to two requesters in a cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - d
     - dispatch: pick pixels with distinct banks and register the picks and grants (the slot and bank are already resolved in the lane reader)
   * - d+1
     - the picked words are read from the windows through the registered picks, and the request crosses to the bank port register; the grant reaches the lane reader
   * - d+2
     - the macro samples the read address; first part of the multiply (three 8x4 partial products)
   * - d+3
     - read data returns; the bank merges the older writes of k = 2 to 4 into it, and it crosses to the pipe register; the partial products are added
   * - d+4
     - accumulate, with the older write of k = 1 bypassed from any pipe's result register
   * - d+5
     - write-back crosses to the bank port register
   * - d+6
     - the macro samples the masked half-word write; the bank keeps it in a one-entry history

A read sampled at t must see every older write to its half word that the macro samples at t or later.
A pixel dispatched at d reads at d+2, and an older pixel dispatched at d-k writes at d-k+6, so forwarding is needed for k = 1 to 4.
The bank merges k = 2 (the write crossing to its port), k = 3 (its port register) and k = 4 (its one-entry history) into the read data in d+3, youngest first.
The pipe adds k = 1 at d+4 from the result register of whichever pipe holds it, or zero for a drain write.
Only older writes are forwarded, and the youngest of them wins.
This is equivalent to a two-entry history searched at d+4, and needs only one 32-bit return path per pipe.

The pick alone fills cycle d at SS, so it only registers which window entry each pipe takes.
The window keeps a picked entry through d+1, and the pipes read its word there through the registered picks.
The word arrives late in d+1, so the multiply, which alone takes about 1,010 ps in RVT, is split over d+2 and d+3.
The dispatcher reports the slots of the pixels picked in d to the scheduler in d+2.
The drain's reads are not forwarded. A drain read comes at least 8 cycles after the slot's last dispatch, and 5 are enough for every write to have landed.
The lane priority of the pick moves on by one lane after every cycle in which a window shows a pixel.

Dispatch rules
~~~~~~~~~~~~~~

* A pixel may overtake an older pixel of its own lane in the window, because the sums commute.
* A header, a last pixel or a close word acts only as the oldest word of its lane, and the pixels behind it wait.
* At most one header is served a cycle, and each sees the slot table as updated by the header before it, so two lanes that open one tile together share a slot.
  The scheduler picks one lane (round robin, but among lanes that show the same tile in the order of section Lost headers) and registers it, then compares the tile ID against the 8 slots and the 12 remembered IDs in the next cycle, so a header is answered two cycles after it is picked.
* The window's entries stay in place and a six-bit age matrix keeps their order, because a compacting window did not fit the cycle at SS.
  One word a cycle refills the lowest free entry. The dispatcher gives priority by entry index, which is always correct, although an older pixel can then wait a few cycles.
* Each bank left free by the drain goes to the first pixel that asks for it, taking the lanes in priority order and each lane's entries by index.
  The first ``PIPES`` of these winners in the same order are picked, and pipe k takes the winner with k winners ahead of it.
  The lane reader computes an entry's bank as the word enters the window, so the pick starts from registered banks.
* The grant is registered in the dispatcher and reaches the lane reader in the cycle after the pick.
  The window still shows the picked entry in that cycle, the dispatcher masks it, and the reader frees it at the end of the cycle.
  A last pixel can therefore be picked no earlier than two cycles after the entries ahead of it.
  A lane flush ends the open contribution one cycle after the flush starts, so that a last pixel picked in the flush cycle still counts as its arrival.
* The drain's banks are taken before the pipes pick. At the lowest priority the drain would find both of its banks free in only about a fifth of the cycles at the full lane rate.

Slot states
-----------

A slot is dirty, clean, open, complete or draining.

* A core reset marks all eight slots dirty. The drain clears a dirty slot with all eight banks in parallel in 16 cycles. Counted from the release of ``core_rst_n``, the first slot is usable at most 26 cycles later and all eight at most 140 cycles later (23 and 136 in the bench), since the clear starts only after the reset's synchronizer and the drain's start.
* Only a clean slot is allocated. The first header of a tile opens it.
* A slot leaves the open state when its arrivals equal its expected count, or when its time-out expires. From then on words of its tile are dropped and counted.
* The slot joins the completion queue when it leaves the open state, so tiles leave in that order. Its drain starts only once no pixel has been dispatched to it for 5 cycles, so the drain's first request comes at least 11 cycles after the slot's last dispatch, where the pipeline model needs five.
* A header whose tile is still held by a slot that is complete or draining is dropped with its contribution, so the tile cannot open a second time behind its own drain.
* The drain takes slots from the queue in order. A slot is clean from the cycle after the drain's last request, before its zero writes have landed. A pixel of the next tile is picked at least three cycles after that request, and the forwarding of drain writes (Accumulate pipeline) gives it the zero.
* The drain reads row r in four requests. Request n takes bank pair k = n XOR r[2:1] (banks 2k and 2k+1), which gives columns 2n, 2n+1, 2n+8 and 2n+9 of the row, so the reducer's row buffer fills in column order and is never overwritten early at a tile boundary.
* The normalizer computes floor((A + floor(W/2)) / W) as q + [2r >= W], where q and r are the quotient and remainder of A / W, with one restoring step per stage (13 stages). The value saturates when A[21:12] >= W.
* The failed-ID list keeps twelve IDs of tiles that ended by time-out or mismatch, or lost a header with no slot, for ``LATE_WINDOW`` cycles, and late contributions to them are dropped. The entry expires so that a later exposure can use the ID again. An entry of a lost header also counts the contributions still owed and is released after the last of them (section Lost headers).
* A new failure takes a free entry. With none free it takes the first entry, from the one after the entry written last, that owes nothing, which is one of a time-out or a mismatch. An entry that still owes contributions is given up only when every entry but the one written last owes, and then the entry after the one written last goes, because the stored contribution of its tile then opens the tile again and leaves it to its time-out.
* A lost header that finds the list full of owing entries is not held back. Holding it would stop its lane, whose FIFO may hold the very contributions that release the entries, until ``LATE_WINDOW`` ends.
* Entries that owe contributions belong to tiles whose other contributions are still on the lanes, or stored behind a header that waits for a slot. At most eight tiles are in progress, and a reference contribution of 37 words or more leaves room for one stored header in a FIFO of 32 words, so twelve entries hold the tiles in progress and one stored tile per lane. Short contributions stored in a row, or stored headers that a lane reset discards, can need more entries. ``LATE_WINDOW`` must be longer than the greatest lateness of a contribution and shorter than the shortest reuse interval of a tile ID, which is about 4.2 ms of full-rate traffic for 65,536 IDs at one tile every 64 ns.

Throughput and margins
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - lane words
     - 3.556 per core cycle
     - 4 lanes x 1.0 words/ns / 1.125 cycles/ns
   * - lane FIFO read rate
     - 1 word per core cycle against 0.889 arriving
     - 12.5% margin, kept only because a picked entry is refilled in the cycle after the pick
   * - pipes
     - 5 pixels per cycle against 3.56
     - distinct banks per cycle, window of four words per lane
   * - bank ports
     - below 70% busy
     - pipes 3.56 of 8 each way, drain 2 of 8 for 64 of every 72 or more cycles
   * - tile service
     - 64 cycles per tile
     - 128 words at two words a cycle; a tile without overlap arrives every 72 cycles (256 pixels / 3.556)
   * - workload bound
     - 228 pixels per completed tile on average
     - 64 cycles per packet x 3.556 words per cycle
   * - read-modify-write
     - 4 cycles from bank address to write-back
     - at most 6 allowed

The link sends one 64-beat packet per 64 cycles whatever the tile's coverage, so a long run of sparse tiles (the edge of the camera field) fills the slots.
The workload bound holds over any run longer than the slot buffer, and the sustained bench run checks its workload against it.
Packets that queue leave one per 64 cycles. A packet that starts on an idle link has its header beat about 27 cycles after the tile's last word has reached the pins, and takes 80 cycles from its header beat to its last beat, because its data beats wait for the normalizer pipeline.

Reference workload
~~~~~~~~~~~~~~~~~~

The rate of 3.556 words per core cycle is stated for the reference workload, which ``scripts/make_cases.py`` writes for the sustained bench run.

* Each lane first sends three single-contributor full tiles, all four lanes in step.
* Then each tile has one to four cameras, drawn with these shares: one camera covering the whole tile 12%, one camera covering it up to an edge 2 to 7 pixels in 10%, two cameras split at a row or column with 2 to 8 pixels of overlap 22%, two cameras both covering the whole tile 8%, three cameras (one half, the other half split again) 18%, four quadrants 20%, and four cameras all covering the whole tile 10%. Cut positions lie between pixels 5 and 11, and feathers span 4, 6 or 8 pixels.
* Each camera sends its pixels in raster order (40%), column order (30%) or a random order (30%).
* Each contribution goes to one of the lanes with the fewest words queued, one lane per camera of a tile.
* The lanes never idle until the run ends.

The lane rule of the interface is stated for this workload. An order that puts the pixels of all four lanes into one bank at once (every other pixel at row 7i mod 16, column (5 floor(i/16) + i) mod 16, for instance) drops about half of the words with slots free and the stream running, and no rate is promised for it.

Back-pressure
~~~~~~~~~~~~~

When ``m_axis_tready`` is low, the drain stops, completed tiles wait in their slots and new headers find no free slot.
A waiting header is the oldest word of its window, so the window and the prefetch stage already hold the pixels behind it, and only the FIFO's free space, about 27 words or 30 cycles of lane traffic, absorbs the wait.
The worst phase is four lanes in step with single-contributor tiles of 257 words.
Four tiles complete together every 289 cycles, and their next headers take the four free slots.
The first drain starts 5 cycles after completion and its slot is clean about 73 cycles after completion. The other three follow 64 cycles apart, so the fourth slot is clean after about 265 cycles, some 24 cycles before the headers of the following burst.
A stall during those drains pushes all of them back, and the last lane's header then waits, which leaves about 24 + 30 cycles less the two-cycle lookup before its FIFO overflows.
The bench run ``stall`` checks 48 cycles at 24 phases of a tile. Run by hand with other lengths and phases, it lost no word with 48 cycles at every word of a tile or with 50 cycles at its 24 phases, and lost words at one phase with 51, so we state 48 cycles at any phase.
With the lanes' tile boundaries staggered by 64 words the other slots' slack adds to this. In the same run with the lanes staggered, no word was lost for stalls of 225 cycles at every seventh word of a tile, and 250 cycles lost words at every phase tried, so we state 200 cycles.

After a longer stall the slots and FIFOs drain at the tile service rate. Every lost header of a contribution of four words or more reaches the scheduler (section Lost headers) and ends its tile's wait, so the loss ends with the backlog, also when stalls repeat.
In the bench run ``recovery`` (reference traffic, a stall of 1,500 cycles, ``TIMEOUT`` at its reset value) no word is dropped from 1,000 cycles after the stall on.
Its second part sends reference traffic with six stalls of 815 to 1,942 cycles, 8,073 to 8,739 cycles apart. Each stall's drops end 309 to 638 cycles after it, no word is dropped between the stalls, and no tile times out.
Its third part sends reference traffic with six stalls of 4,000 to 15,000 cycles, 5,000 cycles apart, which lose headers at full FIFOs throughout. Each stall's drops end 360 to 720 cycles after it, no word is dropped between the stalls, and no tile times out.
A storage neighbour that needs more than 48 cycles must be told that words are then lost and flagged.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - tree
   * - ``core_clk``
     - 889 ps
     - chip PLL, north pin
     - main tree, root clock gates per unit
   * - ``cfg_clk``
     - 1778 ps
     - chip PLL, north pin beside ``core_clk``
     - balanced to ``core_clk``, since paths between the two are timed
   * - ``rx_clk<k>``
     - 1000 ps, both edges
     - warp die, west pin of lane k
     - a small tree for the capture flops and the FIFO write side
   * - all six in ``shift``
     - 10 ns
     - tester
     -

Lane capture
~~~~~~~~~~~~

Lane data is centre-aligned. At the pins every bit is valid from 170 ps before to 170 ps after each edge, so the constraints give input delays of 330 ps (max) and 170 ps (min) from the opposite edge, against the clock at its pin.
With a clock insertion L\ :sub:`c` and a data path L\ :sub:`d` to a capture flop, setup at SS leaves 500 - 330 - 30 = 140 ps less the flop's setup time plus L\ :sub:`c` - L\ :sub:`d`, and hold leaves 170 - 8 ps less the hold time minus L\ :sub:`c` - L\ :sub:`d`.
The capture flops of both edges therefore sit in a cluster between the lane's pins and its FIFO, placed by script with matched data routes.
They do not hang on the lane tree. One buffer per lane, placed beside the middle of the cluster, drives all 30 capture flops straight from the clock pin, so L\ :sub:`c` is one buffer and a few microns of wire, close to the data path's input buffer, and the same for every bit.
The rest of the lane domain is on the lane tree, whose first flops (the word assembly) therefore see the capture flops launch early and need some hold delay.
The spread of L\ :sub:`c` - L\ :sub:`d` over a lane's 15 capture paths must stay within 20 ps at SS and FF, and the lane insertion within 350 ps.

Crossings
~~~~~~~~~

* The lane crossing is the FIFO macro plus Gray pointers through two-flop synchronizers. Each pointer path is bounded by ``set_max_delay`` of one ``core_clk`` period with the clock latencies ignored.
* Drop counts cross as Gray counts through the same kind of synchronizer.
* Lost headers cross in a queue of four flop entries with Gray pointers. An entry is written at the lane edge that moves the write pointer, the core reads it only after that pointer has passed its synchronizer, and it is not written again until the read pointer has passed back, so it is stable whenever it is read. Its path to the core is bounded like the pointer paths.
* ``cfg_clk`` and ``core_clk`` are synchronous, so their paths are timed and need no synchronizer. A one-cycle ``cfg_clk`` pulse is seen by the core in two consecutive cycles, and every action it starts is idempotent.

Resets
~~~~~~

Every reset is asserted asynchronously and released through a two-flop synchronizer in its domain.
The synchronizer's output passes through two more flops without asynchronous reset, and only that result resets the domain, synchronously.
An assertion close to a clock edge then reaches every flop of the domain in the same cycle.
Flops use synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
The retimed reset reaches the domain up to three edges after the assertion, so the ports that must be quiet in reset (``m_axis_tvalid``, and ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid``) are ANDed with the synchronizer's second stage, which the assertion clears at once.
A handshake on those ports therefore also needs the gated signal, so no transfer is taken in those edges.
OpenSTA times no path through a flop's clear, so the assertion path to the ports is not timed. The bench checks them at every edge while each reset is asserted, and the release path from the second stage is timed as a register output.

A reset of one side of a lane FIFO never clears a pointer or count that the other side is still reading.
The reset side sends a request that stops the far reader or writer, the far side acknowledges, both pointers and the count base are cleared, and the far side resumes once the cleared value has passed its synchronizer.
A core reset makes the receiver clear its open bit as well, so the rest of a contribution that was cut by the reset is discarded up to the next header.
The minimum reset lengths in the interface note cover each domain's own synchronizer and pipeline and the other side's response, and the handshake finishes after the release, when the lane's ready bit rises.

.. list-table::
   :header-rows: 1

   * - handshake step
     - cycles
   * - synchronized lane reset to request
     - 1 ``rx_clk``
   * - request to stop
     - 2 to 3 ``core_clk``
   * - stop to the lane's hold (write pointer and drop count cleared)
     - 2 to 3 ``rx_clk``
   * - hold to acknowledge seen, stop falls and the read pointer clears
     - 2 to 3 ``core_clk``
   * - stop falls to hold falls (writes resume the next cycle)
     - 2 to 3 ``rx_clk``
   * - hold falls to lane ready
     - 2 to 3 ``core_clk``

A round trip started by a lane takes 5 to 7 ``rx_clk`` and 6 to 9 ``core_clk`` cycles, about 10 to 15 ns, and about 18 ns when every synchronizer takes its extra cycle.
A core reset must last 4 ``core_clk`` cycles, so that the stop has reached the lane's hold before the core acts on the acknowledge, and a lane reset 9 ``rx_clk`` cycles, so that the drop count clears inside the reset.
The interface states 16 cycles for both, which leaves a margin of four and almost two.

The lane keeps its request set while its reset is asserted, so the core repeats the round until the release has passed the lane's reset synchronizer, 5 ``rx_clk`` cycles at most.
The request is cleared only while the lane's hold is high after that, so a release that comes just after a round's hold has fallen needs one more round.
The rest of the first round (the core sees the acknowledge fall) and the new round up to the hold falling take at most 6 ``core_clk`` and 6 ``rx_clk`` cycles, and the lane's ready bit follows 3 ``core_clk`` cycles later.
So the lane takes words again at most 17 ``rx_clk`` cycles after ``rx_rst_n<k>`` is released and sets its ready bit at most 20 cycles after it. The bench saw the ready bit at most 16 cycles after the release, over reset lengths of 16 to 55 cycles.

Idle power
~~~~~~~~~~

With the lanes running and no valid words, only the capture and framing flops, the pointer synchronizers and the AXI4-Lite handshake run free.
Root clock gates stop the pipes, the drain, the normalizers, the packer, the dispatcher and crossbar registers, the reader windows, the bank port registers (from each bank's own enables), most of the scheduler and the counters.
Each enable comes straight from a flop one cycle ahead, because a gate near the root sees its clock earlier than the flops it feeds.
Gates of finer grain (reader window entries, scheduler slots, closed-ID entries and the reducer's row buffers) also take the ungated clock, with their unit's enable ANDed into their own.
No gate is fed by another gate's output, so every gated register sits behind exactly one gate and the tree has one gate level to balance.

At SS and 100 C an SLVT cell leaks about six times as much as its LVT twin, which leaks about six times as much as RVT. The ECO's leakage pass therefore gives every logic cell and data buffer with 100 ps of setup slack at both corners the LVT flavour, and then every one with 200 ps the RVT flavour, in the database, so that no wire changes. A cell goes back to its old flavour when a path through it or beside it ends under 10 ps of setup, under the hold margin, or over a slew or capacitance limit. Clock buffers, clock gates, registers and cells on clock nets keep their flavour in that pass.

The clock trees draw most of the idle power, and the flow builds them from SLVT buffers. The 350 ps insertion limit binds only on the latest branches (the lane FIFO read clocks at the west edge and the ungated leaves in the south-west), and hold at FF limits the rest. The ECO's last pass therefore gives each clock buffer, delay buffer and dummy load the LVT flavour and then the RVT flavour, always-running cells before gated ones and cells near the registers before those near the root, and gives back the old flavour to the cell nearest each miss until insertion is at most 345 ps, the ``core_clk`` and ``cfg_clk`` skew at most 75 ps at SS and FF, the clock-pin slew at most 60 ps at SS, and setup and hold at least 5 ps (or where an endpoint already was). Clock gates and the lane capture buffers keep their flavour. The 5 ps margin is the ECO's own, and it holds only because the pass changes no wire and runs last.

Modes
-----

* ``func``: all clocks at their periods, ``scan_en`` and ``scan_mode`` held at 0.
* ``shift``: all six clocks at 100 MHz and ``scan_mode`` at 1. ``scan_en`` switches between shift and capture, and its setup and hold are checked against each clock at the scan flops and clock gates of that clock's domain. Chains never mix domains: one chain per lane, one for ``cfg_clk`` and seven for ``core_clk``. Falling-edge flops come first in a lane chain. No chain ends on a synchronizer's first stage, and the reset synchronizers are left out.
  With all clocks rising at the start of each shift cycle, the falling-edge flops at the head of a lane chain take ``scan_in`` in the cycle it is applied, so a lane chain of n flops shows its first bit at ``scan_out`` after n - 1 cycles. Every other chain takes n cycles. Each scan flop has only an inverted output, so a bit arrives inverted once per flop.

Floorplan
---------

* The outline is a 1.5:1 rectangle (wide) at 52% utilization of cells and macros, fixed at RTL freeze from the synthesized area: 6,844 um\ :sup:`2` of cells and 2,656 um\ :sup:`2` of macros give a core of 165.40 x 110.16 um. With a 2.16 um margin the die is 169.775 x 114.629 um (19,461 um\ :sup:`2`).
* West strip: four lane groups, each about a quarter of the height, lane 0 at the north. Each holds the lane's pins centred on its clock pin, the capture cluster and the FIFO macro with its pin edge facing the cluster.
* Centre: the eight banks in two rows of four, pin edges facing each other across vertical channels. The pipes and the crossbar sit in the channels and between the rows, so the forwarding network stays local.
* West of the banks the scheduler and dispatcher, east of them the drain, normalizers, packer and stream registers, south the register block and the scan ports.
* Signals route on M1 to M7. M8 and M9 carry power.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, a macro grid of M5 over the memories' M4 pins, and an M7 to M9 mesh.
M7 strap pairs (0.544 um) stand every 2.7 um. M8 and M9 straps are 1.6 um wide, in VDD and VSS pairs on the 25 um bump grid, whose 5 rows and 7 columns are centred on the core.
Supply is fed at modelled bumps, each as points along the M9 strap under its pad, with VDD and VSS pads in a checkerboard over the strap crossings.
The macros draw 2.0 mW per bank and 0.6 mW per FIFO (18.4 mW together), about 2.8 W/mm\ :sup:`2` over the bank field.
The limit is 2.5% of the supply per rail.
Rows stop at the macros' row halo of 1.08 um, and the outer rail of the last row, which runs along the halo, is fed from its ends only. On run ``fifth_route`` such a rail under banks 5 and 6 dropped 18.1 mV against at most 8 mV on the rails below it, so clock buffers, the heaviest steady loads, are kept off it: the ECO's last pass sets each one in such a row two rows away from the macro, and it stays there where a site is free.
At the floorplan, ``make floorplan_ir`` solves the grid with these memory figures and the standard cells' power spread over the tap cells. In the camera's aggregation chip this block's drop adds to the chip's own, so the 2.5% is shared between the block and the chip, and the block's share is agreed with the chip level (Integration notes, section Power).

Clock trees
~~~~~~~~~~~

* ``core_clk`` and ``cfg_clk``: insertion at most 350 ps and skew at most 80 ps, balanced to each other. Clock wires are estimated on M5.
* Lane trees: insertion at most 350 ps. The capture flops have their own buffer from the clock pin (see Lane capture), and their spread stays within 20 ps.
* The macros' clock pins leave the clock nets while the trees are built. Each then joins the net of its own tree whose arrival at SS is nearest to 50 ps before the mean register arrival of its clock, so that the macros' 50 ps hold needs few buffers on their inputs. Where a clock gate drives macro pins only (the bank macros), the gate's own clock pin is hung instead, 35 ps earlier.
* Clock gates are sized up (ICGx3) before the trees are built, because each drives the root of its own subtree.
* The tree buffers are SLVT. They count against the 25% SLVT limit, so logic cells with the most slack are made LVT after the tree until the share is 24%, and the later repairs use no SLVT.
* The tree builder balances gated branches coarsely. After the tree, a ``core_clk`` or ``cfg_clk`` gate whose registers' mean arrival lies more than 15 ps from the clock's mean is moved to the tree net that makes up the difference (up to three rounds, since the new wire changes the arrival too). The lane FIFOs' read gates at the west edge are the main case.
* ``cfg_clk`` has the smaller tree, so buffers are added at its root until its mean register arrival is within 10 ps of ``core_clk``'s at SS.
* The trees are mended once more on the routed database, by the ECO, since some wires come out far longer than their estimates:

  * a leaf buffer more than 20 um from the centre of its loads is moved there (the tree builder's dummy loads, inverters that drive nothing, do not count as branches);
  * a leaf buffer more than 90 um from the buffer that drives it is moved towards that buffer until it lies 35 um from its loads;
  * registers more than 60 um from their leaf buffer get a copy of that buffer beside them, on the same parent net;
  * while the mean register arrivals of ``core_clk`` and ``cfg_clk`` differ by more than 10 ps at SS on the extracted wires, the balance buffer at the later clock's port is taken out.

  A timing repair follows on the same database, and it runs again on the extracted result until that meets setup and hold (two more rounds at most).

Contributing lanes
------------------

Beat 0 of every packet carries the lanes whose headers allocated or joined the tile's slot (bits 33:30, Interface, section Packets).

* Each slot keeps four lane bits (``lanes_q`` in the scheduler, on the slot table's gated clock).
* One cycle after a lookup, ``header_accepted`` and ``header_slot_q`` give the lanes that were served and their slot. Those lanes' bits are set in that slot.
* A clean slot holds no bits, so an allocation starts from none and a tile that opens again reports only the lanes of its new slot. A dropped header is never accepted, so it sets nothing. A header that waits for a free slot is accepted, and sets its bit, when it is served.
* A lost header (section Lost headers) that joins its tile's slot is accepted, so it sets its lane's bit as well.
* The drain takes the lane bits of ``drain_slot`` together with the flags, and the packer loads them with the rest of the header and ORs them onto bits 33:30 of beat 0.
