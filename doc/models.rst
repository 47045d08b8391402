Protocol models
===============

Two Murphi models check the rules of the slot protocol and of the accumulate pipeline, at the smallest sizes at which requests collide.
They were written from the specification and the interface note, before the RTL.
``make model`` translates both with Rumur (Debian package ``rumur``), compiles the verifiers with ``gcc -O2 -mcx16`` and runs them with four threads, outside CI.
The target fails when Rumur, gcc or ``timeout`` is missing, when a verifier reports an error or an unreached cover, and when a run takes more than five minutes.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
   * - ``model/slot_protocol.m``
     - 24,475,279
     - 134,990,141
     - 196 s
   * - ``model/accumulate_pipeline.m``
     - 195,445
     - 1,530,744
     - 21 s

The figures were measured with four threads on the build machine, and the run times vary with its load.
Each model has a few constants named after plan rules. They stay at their given values, and a changed value only replays the case that the rule prevents (see the last section).

Slot protocol
-------------

The model has two lanes, two slots and two tile IDs.
Each lane is a camera, a receiver with its open bit, tag and owed close word, a lane FIFO of one word, a lost-header queue of one entry, and a lane reader whose contribution is idle, active on a slot, or rejected.
The reader serves its lost-header queue ahead of every word in its FIFO.
The scheduler keeps each slot as dirty, clearing, clean, open, complete or draining, with its expected and arrived counts, a flag, the mismatch bit, the registered open bit as the readers see it, and whether its allocation has reached the slot table.
There is one drain, a completion queue, the failed-ID list with the number of late headers that still release each entry, and the slot time-out.
Every rule is one event, and events interleave freely, so the model covers every order between the lanes and the core, not only those that the clocks allow.

Each tile ID goes through exposures of one or two contributions, and a contribution is a header and its last pixel.
The cameras may lose a header or a last pixel, send a malformed header (count 0) or a count one too high, and reset a lane or the core.
At most one such fault happens between two points at which every lane and slot is idle.
A full FIFO needs no fault. With one word of FIFO, any delay of the reader drops words, so drops, owed close words, combined close-and-header words and lost headers are common.

A header that finds the FIFO full goes into the lost-header queue as its tile ID and count.
One entry is enough, because the reader may serve the entry at any moment, so every order of lost headers and FIFO words that a deeper queue allows is reached.
A deeper queue only delays the point at which it fills.
The queue does fill in the model, since contributions are two words long and the reader has no rate, and a header lost while it is full is dropped unnamed.

The model has two start states, one for each mode, and one run explores both.
The timed mode has the faults above, and its time-out and late window may act at any moment.
The untimed mode has no faults, its time-out and late window act only for a tile that lost a header to a full queue, and its cameras stop only between exposures.

The model checks:

* Ownership. No two slots hold one tile, and an active contribution points at an open or complete slot that holds its tile.
* Data. A pixel is dispatched only to a slot that still takes words and only to the tile its camera meant (a ghost tile ID travels with every word). A tile that leaves without a flag has every contribution of its exposure and no stray pixel.
* Order. A tile leaves at most once per exposure, and the completion queue holds only complete slots.
* Messages. The reader must expect every FIFO word it reads, a header only between contributions and a last pixel or close word only inside one, with the same tag. Any other word is an error.
* Release. When its last late header releases a failed ID, every contribution of the exposure has started and no header of the tile waits in a FIFO or a lost-header queue.
* Deadlock. The cameras may stop at any point, and from there every state must lead to one in which every lane, slot and the drain are idle and every failed tile ID has been released. A state with no way on is an error. In the untimed mode this shows that a header lost at a full FIFO never leaves its tile waiting for the time-out, or its failed ID waiting for the end of the late window, unless a header of that tile met a full lost-header queue.
* Covers. Each of these must be reached:

  - a combined close-and-header word, and a close owed while a header arrives
  - a lost header that overtakes a header waiting for a slot, and one that fails a tile whose own header waits behind it in the FIFO
  - a lost header that joins its tile, one that completes its tile, one that marks its tile failed, and one of a tile of count 1 that leaves no entry
  - a lost header dropped at a full queue
  - a header that joins an allocation still being written, and a late header
  - a core reset that cuts a contribution in the receiver
  - a failed ID released by its last late header, and one released at the end of the late window

It leaves out:

* The four-word window, pixel overtaking and plain pixels. A plain pixel takes the paths of a last pixel without the arrival.
* FIFOs deeper than one word, more than two lanes, slots or tile IDs, and counts above 3.
* Exposures of more than two contributions. The untimed mode alone with exposures of up to three contributions passes (12.8 million states in 102 s), and with the release count of a lost header set one lower it finds an early release, but it does not fit in the time limit beside the timed mode.
* Faults that overlap, such as a lane reset during the handshake of a core reset. A lost last pixel followed directly by a lost header is never generated, because no framing can see it.
* Faults and lost headers together in the untimed mode, which is therefore a check of overflow alone.
* Time. The time-out and the end of the late window happen at any moment in the timed mode, except that the late window ends only once no header of its tile is still on its way, and a tile ID starts a new exposure only after its old tile has left and its ID has been released. These are the two bounds on ``LATE_WINDOW`` in the specification.
* The rate of the lost-header queue, and any delay between the queue and the FIFO, so a FIFO word written after a lost header is never read ahead of it. A run in which the reader serves the queue and the FIFO in any order also passes (38.3 million states in 321 s), so neither such a delay nor another order breaks a check.
* What the queue's priority gains. The gain is time, which the model does not see, and with two slots and two tile IDs a header that waits for a slot never needs a lost header behind it to free one.
* Writes in flight. A drain starts only after the readers see its slot closed, and the quiet period before the drain is left to the pipeline model.
* The pointer handshake of a reset, which is one step on each side, the Gray pointers and their synchronizers.
* The individual flags and counters and the stream output.
* The size of the failed-ID list, since the model's list holds every ID. Which ID a full list gives up is therefore not modelled.
* The order in which the scheduler picks among lanes. A stored and a lost header of one tile on two lanes are served in either order, so the rule that serves the stored one first only while a slot is free is one of the orders checked.

The first version, with two FIFO words, a plain pixel in each contribution and faults at any time, did not finish in ten minutes (more than 49 million states).
The one-word FIFO, the contributions without plain pixels and the rule of one fault between idle points cut it to the size above.
The untimed mode takes fewer than a million of the states.

Decisions that the specification must state:

* A header that finds the lane FIFO full is dropped with its contribution, and its tile ID and count go into the lane's lost-header queue. The reader presents the queue to the scheduler ahead of every word in the FIFO, a header that waits for a slot included.
* A lost header opens no slot. It joins its tile's open slot as an arrival with lost words and can complete the tile. A lost header of a tile that holds no slot marks the tile failed, with its count less one as the late headers still to come, and a lost header of count 1 leaves no entry.
* A lost header can overtake an earlier header of its own tile in the same FIFO, for instance one that waits for a slot. The tile then fails, the earlier contribution is dropped as late, and no packet is sent, where the tile could otherwise have left with the lost-words flag.
* A header lost while the lost-header queue is full is only counted, and its tile waits for its time-out.
* A failed ID of a lost header is released by the tile's late headers, lost headers included, once their number reaches the count less one, or else at the end of the late window.
* A tile that timed out or ended by mismatch is released only by the late window. After a time-out, contributions that had joined the slot but not ended are owed too, and their headers never come again, so counting late headers could not release such an ID.
* After a dropped word the receiver writes the close word in the first cycle with FIFO room and drops the rest of the contribution like words outside one. A header that arrives while a close is owed goes out as the combined word if there is room. Otherwise it goes into the lost-header queue with the close still owed, and reaches the scheduler before the close.
* A malformed header, and a header of a failed tile, open the receiver like any header. The scheduler rejects them and the reader drops the contribution up to its last pixel or close word.
* The lookup matches a tile in any slot that is not free. A header whose tile sits in a complete or draining slot is dropped with its contribution, and so is a lost header.
* The lane reader keeps the slot of its contribution from the header on. In the first cycle in which that slot shows closed, the reader marks the contribution rejected and drops the rest of it (case M2).
* The readers see a slot close one cycle late. A pixel dispatched in that cycle still belongs to the tile, the drain waits for it, and an arrival in that cycle is dropped.
* A slot enters the completion queue in the cycle in which it leaves the open state, and the drain waits at the head of the queue for the slot's quiet period. Queueing at the end of the quiet period instead can send a tile that timed out one cycle before another tile completed after it.
* On a lane reset the lane reader closes its own contribution when the flush reaches it, after the words that it read before the flush. The flush empties the lost-header queue with the FIFO, and the receiver writes nothing for the reset.
* The handshake of a core reset clears the receiver's open bit and any owed close word (review finding S2), and empties the lost-header queue with the FIFO.
* A core reset clears the failed-ID list, so a contribution that comes late across a core reset can open its tile again. A tile leaves at most once between core resets.
* Every header of a tile must carry the tile's real count. The block flags a mismatch only for a header that joins an open slot, so a first header with too low a count lets the tile leave early without a flag (case M1).
* With ``TIMEOUT`` at 0, nothing frees a slot whose tile has lost a contribution (case M3). The value is for test only.

Accumulate pipeline
-------------------

The model runs the pipeline cycle by cycle, one rule per ``core_clk`` edge, with two pipes, two banks of two words and two halves per word.
Each pipe has its multiply, address, read data, accumulate and result registers (d+1 to d+5), and the drain has a request register for each of the same stages.
Each bank has its read and write port registers, the macro with its output register, and the two-entry write history.
A read and a write of one word at one edge return the old data.
Each cycle the dispatcher may issue the drain to one bank and up to two pixels to other banks, one per pipe, and any pixel to any pipe.

The hit vector is formed at d+3 against the older requests as they are then placed: the pipes' accumulate registers and the drain's d+4 register (one dispatch older), the result registers and the drain's d+5 register (two), the bank's write port register (three) and its first history entry (four).
At d+4 the bypass takes the named write from where it has moved: the result registers or the drain's d+5 register, the port register, and the two history entries.
The sums are kept modulo 2, and each pixel adds 1 to its half, so the multiply is not modelled.
A ghost copy of every half follows the sequential order of the dispatches, and every pixel carries the value that its half must reach.

The model checks:

* Data. Every accumulate gives the value of the sequential order, a drain read returns the word as the sequential order left it before the drain, and whenever the pipes are empty every word equals its reference.
* Order. The bypass takes the youngest older write of the pixel's half. Only the four older dispatch cycles are searched, so a younger write cannot be taken, and an older one that is not the youngest loses an increment, which the data check sees. Each bypass asserts that the named register holds a write of that half.
* Ownership. No read port, write port or read data return is given to two requesters in one cycle.
* Covers. A bypass from each of the result register, the drain's d+5 register, the port register (also with a drain's zero write) and both history entries, and a read and a write of one word at one edge, must each be reached.

It leaves out:

* More than three requests in stages d+1 to d+6 at once, so a pixel whose four older dispatch cycles all hit is not covered. Any two older writes with the pixel are.
* More banks, words and pipes, and a drain on two banks in one cycle, because nothing couples two banks but the ports.
* The clear-only drain request (a drain without its read), the overflow carries and the multiply.
* The dispatcher's own choice, since every legal pick is explored.
* The quiet period before the drain, which the model replaces by its minimum. A drain request to a word is issued only when no pixel to that word was dispatched in the last four cycles.

A half with nothing in flight behaves alike at any value, so the model sets it and its reference to zero, which keeps the values of idle words out of the state count.
The first version, with no bound on the load and no reset of idle values, did not finish in five minutes (more than 25 million states for one bank of two words, and more than 35 million for two banks of one word).

Decisions that the specification must state:

* The drain's zero write is a bypass source in its d+5 register as well, since it has no pipe result register. Without it a pixel one dispatch behind the drain on the same word misses the zero (case M4).
* The drain's read has no bypass. The first drain request to a word must come at least five dispatch cycles after the last pixel dispatched to it. The slot's quiet period of five cycles, with the report of the dispatches and the drain's start, puts it at least 11 cycles after. With four the drain reads the word without the last pixel.
* A pixel may follow the drain's zero write to its word at any distance, so a slot can be handed to its next tile before the zero writes have landed.
* The history shifts every cycle, and holds no write in a cycle without one, so its entries are exactly one and two cycles old.
* A pixel writes only its own half, and its bypass uses only that half of a write. A drain's zero write hits both halves.

Cases found
-----------

Each case is a bench case. M1 to M3 come from the slot protocol model and M4 from the pipeline model.

**M1, a first header with too low a count.**
Tile T has two contributions, on lanes 0 and 1.

#. Lane 0 sends the header of T with count 1, and T is allocated slot s expecting 1.
#. Lane 0 sends its last pixel. T completes with one arrival and no flag.
#. T is drained and leaves as a clean packet without lane 1's part.
#. Lane 1 sends the header of T with count 2. While s is complete or draining, the contribution is dropped and counted. After s is released, it opens T again, and T times out and leaves a second time.

The plan's rules give no flag in step 3. The bench checks the behaviour that the specification chooses.

**M2, a contribution that follows its slot into the next tile.**

#. Lane 0 sends the header of T (count 2), and T is allocated slot s. Its last pixel is still to come.
#. Slot s times out, T is drained, and s is released.
#. Lane 1 sends the header of U, and U is allocated slot s.
#. Lane 0 sends the last pixel of T. A reader that kept s for its contribution adds the pixel to U and counts an arrival of U.

With the reader's rejection, the pixel is dropped and counted, U holds only its own pixels, and T's packet carries the time-out flag.

**M3, a slot held with no time-out.**
``TIMEOUT`` is 0.

#. Lane 0 sends the header of T (count 2). It waits in the FIFO while the slots are still being cleared.
#. Lane 0 sends the last pixel. The FIFO is full, so the pixel is dropped and a close word is owed.
#. The header of T allocates slot s, the close word follows, and T has one of its two arrivals.
#. The camera of T's second contribution loses its header. No further word of T comes, and slot s stays open until a reset.

**M4, a pixel one dispatch behind the drain.**
This case needs a pixel to a word that is being drained, which the slot rules exclude, so it is a case for the pipeline alone.

#. Cycle 0: a pixel adds to half h of word w in bank b, which then holds 1.
#. Cycle 5: the drain requests w of bank b. It reads at cycle 7 and writes zero at cycle 11.
#. Cycle 6: a pixel to half h of w is dispatched to bank b. It reads at cycle 8, before the zero is written.
#. Cycle 10: at its accumulate the drain's zero write is in the drain's d+5 register, which is not among the result registers, the port registers or the history, so the pixel adds to the 1 it read.
#. Cycle 12: the pixel writes 2, where the sequential order gives 1.

Plan rules replayed
~~~~~~~~~~~~~~~~~~~

With one plan rule changed, each model finds the failure that the rule prevents.

.. list-table::
   :header-rows: 1

   * - rule changed
     - failure found
   * - one history entry per bank
     - pixels at cycles 0 and 4 to one half: the second misses the first write (review finding R3)
   * - header lookup blind to allocations still being written
     - two lanes present headers of one tile and it gets two slots (R4)
   * - core reset leaves the receiver's open bit
     - the last pixel of a contribution cut by a core reset reaches a reader with no contribution (S2)
   * - lost headers reach no scheduler
     - in the untimed mode, a tile whose second header was lost at a full FIFO holds its slot until a time-out
   * - reader keeps its slot after the slot closes
     - case M2
   * - ``TIMEOUT`` of 0
     - case M3
   * - drain request four cycles after a pixel to its word
     - the drain reads the word without that pixel
