Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone, by working concrete cases through it.
A second set of cases came later from another reading of the plan and the requirements.
Each row gives the failing case, its severity, the fix now in the design, and the bench run, model or layout run that covers it.
Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four lanes at full rate with one contributor per tile. The drain at lowest priority finds both of its banks free in about 21% of cycles, a tile drains in about 230 cycles, the slots fill and a FIFO overflows about 616 cycles in.
     - serious
     - The drain takes its two banks before the pipes pick, and the window grows to four words.
     - ``workload`` (no dropped word, drain cycles per tile)
   * - R2
     - A camera rolled by 90 degrees sends tiles column by column. With bank = column[2:0] both words of a window sit in one bank, and the rate falls to 3.30 pixels per cycle with 6.7% of words dropped.
     - serious
     - Bank = column[2:0] XOR row[2:0], word {slot, row}, half column[3].
     - ``hazards`` (column-order cameras at full rate), ``workload``
   * - R3
     - O dispatched at 10, Y to the same half at 14. Y's read at 16 returns the old data because O's write has left the pipeline, so Y overwrites O's pixel.
     - serious
     - Every older write that the read cannot see is forwarded: the bank merges the write crossing to its port, its port register and a one-entry history into the read data, and the pipe adds the write of the cycle before from the pipes' result registers. Only older writes are forwarded, the youngest winning.
     - ``hazards`` (one address from all lanes back to back), pipeline model
   * - R4
     - Headers of one tile on lanes 0 and 1 in the same cycle both miss, the tile gets two slots, neither completes and it leaves as two partial packets.
     - serious
     - One header served a cycle, each against the table as updated by the one before.
     - ``hazards`` (two headers of one tile in one cycle), slot protocol model
   * - R5
     - Half-covered tiles complete every 36 cycles against one packet every 64, and the first word is dropped about 330 cycles in.
     - moderate
     - The specification states the workload bound of 228 pixels per tile, and the workload generator checks it.
     - ``workload`` (its generator rejects a workload under the bound)
   * - R6
     - A core reset in mid-tile leaves old sums in the banks, so the next tile in that slot starts from them with clean flags.
     - serious
     - Core reset marks every slot dirty, and the drain clears a dirty slot before it can be allocated.
     - ``resets`` (core reset in mid-traffic, then exact packets)
   * - R7
     - A header corrupted into a pixel code makes 256 pixels join the previous tile, whose last pixel then completes it without the other lane.
     - serious
     - The receiver's open bit. Pixels while it is clear are dropped and counted, and a header while it is set first closes the old tile.
     - ``errors`` (lost header, lost last), slot protocol model
   * - R8
     - With the output held off for 400 cycles, about 150 pixels in mid-contribution are dropped and the tile still completes with clean flags.
     - serious
     - After a dropped word the receiver discards the rest of the contribution and writes a close word with the lost-words reason.
     - ``backpressure`` (long stall), ``errors``
   * - R9
     - A slot times out while lane 1 still sends. Its pixels read behind the drain and leak into the next tile in that slot. A late header reopens the tile.
     - serious
     - A slot takes no words once it leaves the open state, its drain waits for writes in flight, and the IDs of failed tiles are remembered.
     - ``timeout``, slot protocol model
   * - R10
     - A lane reset clears the write pointer of an empty FIFO at 17 (Gray 011001). The core's synchronizer can resolve 010000 and see 14 stale words.
     - serious
     - A request and acknowledge handshake stops the far side before both pointers and the count base are cleared.
     - ``resets`` (each lane reset alone, swept over the cycles of the handshake), slot protocol model
   * - R11
     - Five cameras at weight 255 and intensity 4095 wrap both sums silently.
     - moderate
     - Carries are registered into a per-slot overflow flag, and counts above 4 are malformed.
     - ``errors`` (overflowing sums)
   * - R12
     - The pick of four distinct banks and the 8x12 multiply in one cycle take about 1,140 ps at SS.
     - serious
     - The pick only registers which window entry each pipe takes, the multiply moves to d+2 and d+3, and the tag-to-slot and bank lookups move into the lane reader.
     - placed timing at SS and the tree stage (Placed timing after repair, Clock trees of the first full pass)
   * - R13
     - A two-word window loaded behind a registered FIFO read sustains 3.46 pixels per cycle and drops 2.7% of words.
     - serious
     - Credit reads into a prefetch stage, so the window refills in the cycle after a dispatch, and a window of four words.
     - ``workload`` (3.556 lane words per core cycle, no dropped word)
   * - R14
     - Ungated readers, dispatcher, bank ports and register block leave no margin under the 15% idle limit.
     - moderate
     - Those registers are gated too. Only capture, framing, pointer synchronizers and the AXI4-Lite handshake run free.
     - ``make power_ratio``, the ``idle`` and ``workload`` runs on the final netlist with extracted parasitics (run ``third_route``: 13.33% at TT)
   * - R15
     - Point feeds at 2.2 W/mm\ :sup:`2` read about 3.7% of drop, and 4.7% over the banks.
     - moderate
     - Bumps as points along the M9 strap under each pad, pad rows and columns centred on the core, 1.6 um M8 and M9 straps everywhere, M7 pairs every 2.7 um, and an IR check at the floorplan.
     - ``make floorplan_ir`` (1.17% and 1.27% at the floorplan, ``runs/power_grid.rst``) and sign-off's IR check on the routed database (run ``third_route``: 2.41%)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Tile 0x0123 times out in one exposure and its ID is remembered with no end, so its complete contributions in every later exposure are dropped.
     - serious
     - Each remembered ID expires after ``LATE_WINDOW`` cycles, which the specification bounds from both sides.
     - ``timeout`` (reuse of a timed-out ID after the window)
   * - S2
     - A core reset alone while lane 0 pauses in mid-contribution. The receiver keeps its open bit, and the rest of the old contribution completes a new tile without a flag.
     - serious
     - The core's FIFO-clear request also clears the receiver's open bit, so it discards words until the next header.
     - ``resets`` (core reset with a lane paused)
   * - S3
     - An asynchronously asserted reset reaches some synchronous-reset flops before an edge and others after it, and a pixel is stored with half a tag.
     - serious
     - Each reset synchronizer's output passes through two more flops without asynchronous reset before it resets the domain.
     - ``resets`` (assertion swept over successive cycles), reset synchronizer structure
   * - S4
     - The last pixel of T1 is dropped at a full FIFO and the header of T2 follows. The close of T1 and the header of T2 need the same FIFO write cycle.
     - serious
     - A combined close-and-header word carries the closed ID as its tag and the new header in its payload.
     - ``errors`` (overflow followed at once by a header)
   * - S5
     - Lanes in step with tiles of 257 words lose words after about 73 cycles of output stall, not the 250 first stated. Counted with the window and prefetch stage already full behind a waiting header and with the drain's start-up, 42 to 48 cycles lose words at phases between the four that a test tried.
     - moderate
     - The specification states 48 cycles at any phase and 200 for evenly staggered lanes. The drain starts after 5 quiet cycles, and a slot is clean from the cycle after the drain's last request, the zero writes still in flight reaching the next tile through the forwarding of drain writes.
     - ``stall`` (48 cycles with the lanes in step at 24 phases of a tile), ``backpressure``, pipeline model (drain zero write as a bypass source)

Cases after release
-------------------

These cases were found on the released design and are repaired in it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Reference traffic with one output stall of 700 to 2,000 cycles. Headers that find a full FIFO are dropped unseen, tiles with their other contributions accepted hold slots until the time-out, every FIFO overflows behind headers that wait for a slot, and the block goes on dropping nearly every word after the stall.
     - serious
     - A lost header reaches the scheduler and ends its contribution with lost words, every one through the lane's lost-header queue (case P3). It joins its tile's open slot, opens none, and marks a tile that holds no slot as failed.
     - ``recovery`` (1,500-cycle stall at the reset ``TIMEOUT``, no word dropped after the catch-up)
   * - P3
     - One overflow on lane 0 loses the headers of three tiles whose first contributions came on lane 1. The receiver passes on only the first and the latest, so the middle tile leaves by its time-out with one arrival of two. Under reference traffic with six stalls of 700 to 2,000 cycles such tiles pile up in the slots, and words are dropped thousands of cycles after a stall.
     - serious
     - Every lost header goes into a four-entry lost-header queue that the reader presents ahead of its FIFO (Specification, section Lost headers). A failed-ID entry of a lost header is released once the tile's other contributions have come, so the list keeps only tiles that can still send words.
     - ``backpressure`` (three lost headers of one overflow on every lane, and then the case above on every lane), ``recovery`` (after its own stall, the reference workload with six stalls, no word dropped once each backlog has drained); ``+test=lost_headers`` and ``+test=repeated_stalls`` run those second parts alone
   * - P2
     - A packet held on the stream, or an AXI4-Lite response held, when its reset is asserted. The retimed reset reaches the output registers three edges after the assertion, so ``m_axis_tvalid`` and the AXI4-Lite valids and readies stay high for three edges.
     - moderate
     - Those ports are ANDed with the reset synchronizer's second stage, which the assertion clears at once.
     - ``reset_outputs`` (each case, the ports checked at every edge while the reset is asserted)

Review of the lost-header queue
-------------------------------

The queue changes the order in which the scheduler sees a lane's headers, so it was reviewed in the same way, from the requirements, the plan and the change. These cases were found on the RTL before its layout, and the layout has the repairs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - A lost header is looked up in the cycle in which its tile's slot times out. It is accepted as a join, so its lane bit is set, but its arrival comes a cycle later, when the slot is closed, and is thrown away. The packet shows the lane without an arrival or the lost-words flag.
     - moderate
     - A lost join that reaches a slot that has just timed out is still counted, with the lost-words flag.
     - ``timeout``, group "lost header at a time-out" (the time-out moved a cycle at a time across the lost header's lookup)
   * - Q2
     - A lost header on lane 0 and a stored header of the same tile on lane 1 meet in one pick while the tile holds no slot. The lower lane goes first, the lost header fails the tile, and the stored header is then dropped as late, so a tile that could have left is lost.
     - moderate
     - Within a group of one tile a stored header is served before a lost one.
     - ``errors``, group "lost and stored header in one pick" (seven leads, the lost header on either lane)
   * - Q3
     - Eight failures fill the failed-ID list, a late header releases one entry and a new failure fills it. The pointer to the entry given up next still points there, so a later failure can push out the ID just written, whose late contribution then opens its tile again.
     - low
     - The pointer follows the entry written last, and a free entry is used first.
     - ``timeout``, group "replacement in the failed-ID list" (fifteen failures into the twelve entries, which IDs stay remembered read with late headers after the twelfth and fourteenth failures and at the end; the entry freed by the owed contributions is taken, and the ID written last is kept)

Review of the lost-header repair
--------------------------------

Reference traffic with stalls of 4,000 to 15,000 cycles still left tiles to their time-out after the queue, for the two causes in rows L1 and L2. The repair was reviewed in the same way as the queue, from the requirements, the plan and the change, and that found rows L3 to L5 on the RTL before its layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Every slot is held and tile A is open. Lane 0 presents the stored header of tile T, which waits for a slot, while lane 3 loses the headers of T, of three single tiles and of A. The pick defers T's lost header behind T's stored one for as long as the stall lasts, lane 3's queue stops and fills, and A's lost header is only counted, so A leaves by time-out with one arrival of two.
     - serious
     - A stored header goes before a lost one of its tile only while a slot is free. With none free the lost header goes first and T fails, so its stored contribution is dropped as late.
     - ``backpressure``, group "lost header behind a stored header of its tile" (four phases); ``recovery``, group "long stalls"
   * - L2
     - Ten tiles of two contributions lose their lane 0 headers while their other contributions are stored on lanes 1 and 2 behind headers that wait for a slot. The ninth and tenth failures push two IDs that still owe contributions out of the list of eight, and their stored contributions open them again and leave them to their time-out.
     - serious
     - The list has twelve entries and gives up an entry that owes nothing first. An entry that still owes contributions goes only when every other entry owes.
     - ``backpressure``, groups "failed tiles whose other contributions wait in a FIFO" and "more failed tiles than the failed-ID list holds" (fourteen tiles, the documented limit)
   * - L3
     - A first version held a lost header that needed an entry while all twelve entries owed contributions, and its lane presented it again ahead of its FIFO. When the owed contributions are stored in that same FIFO, nothing can release an entry, and the lane stops until ``LATE_WINDOW`` ends, with every slot free.
     - serious
     - A lost header is answered at once, and a full list gives up an entry as in row L2.
     - ``backpressure``, group "lost headers with the failed-ID list full"
   * - L4
     - In the same version, a lane reset discards stored contributions that entries still owe, and those entries then stay owing until ``LATE_WINDOW`` ends, so later lost headers wait.
     - moderate
     - As L3. Stranded entries are given up when every other entry owes.
     - none beyond L3's group, since no lost header waits
   * - L5
     - The pick samples whether a slot is free one cycle before the lookup. A slot freed in the pick cycle is not seen, so a lost header goes first and fails a tile whose stored header could have opened that slot.
     - low
     - Kept, and stated in the interface: the slot state of the pick cycle decides. Using the lookup cycle's state would put the lookup's comparators in front of the pick.
     - none

