Sixth route: no tile waits for its time-out after a lost header
===============================================================

Run ``sixth_route`` lays out the RTL in which a lost header no longer waits behind a stored header
of its tile and the failed-ID list keeps the entries that still owe contributions.

Cause
-----

Reference traffic with six stalls of 4,000 to 15,000 cycles still left tiles to their time-out on
release 1.3, for two causes of the same kind:

* The header pick deferred a lost header whenever another lane presented a stored header of the
  same tile, also when every slot was held and the stored header could not be served. The lost
  header then waited for the whole stall, the lane presented nothing else from its queue, and the
  queue filled, so later lost headers of the lane were only counted and their tiles timed out.
* With all eight entries valid, the failed-ID list gave up the entry after the one written last
  whatever it still owed. A tile pushed out while its other contribution was stored in a FIFO was
  opened again by that contribution and left by time-out.

The new bench groups show both on the RTL of release 1.3:

.. code-block:: text

   FAIL lost header behind a stored header, phase 0 tile A: tile 04f4 beat 0 is 00000001010a04f4, expected 00000003021204f4
   FAIL lost header behind a stored header, phase 0 tile A leaves at once: tile 04f4 began to leave 5190 cycles after the stream ran again
   FAIL failed tiles whose contributions wait failed tile 0: tile 4c3b left 1 times, expected never
   FAIL failed tiles whose contributions wait LATE: register 0x04c reads 0x00000008, expected 0x0000000a

Fix
---

A stored header now goes before a lost header of its tile only while a slot is free, when it can
open the slot that the lost one joins. With every slot held the lost header goes first, and a tile
that holds no slot fails at once, so its stored contribution is dropped as late. The list has twelve
entries. A new failure takes the lowest free entry, else the first entry after the one written last
that owes nothing, and only when every other entry owes does it give up the entry after the one
written last. The entry written last is never given up.

A first version of the repair held a lost header that needed an entry while all twelve owed
contributions. A review of the change by working cases through it showed that its lane then stopped
until ``LATE_WINDOW`` ended when the owed contributions were stored in the same FIFO, with every slot
free (design review, L3). The wait was removed before this run's synthesis, and the bench group
"lost headers with the failed-ID list full" fails on that version:

.. code-block:: text

   FAIL lost headers with the failed-ID list full tile A leaves: tile 8373 has not left 2000 cycles after the stream ran again
   FAIL lost headers with the failed-ID list full words of the new tiles dropped: got 0xa4, expected 0x0

Flow
----

The flow ran from commit e4acd69 at 10 threads, and ``make eco`` at 12 threads in the same
checkout at commit a5cb8f6, its last two passes at 0352d78.

.. list-table::
   :header-rows: 1

   * - stage
     - run ``sixth_route``
     - run ``fifth_route``
   * - synthesis
     - 53,146 cells, 9,976 um\ :sup:`2`
     - 52,405 cells, 9,856 um\ :sup:`2`
   * - starting utilization of the outline fixed at RTL freeze
     - 55.4% (miss)
     - 54.8% (miss)
   * - placed repair (core_clk worst, SLVT share)
     - +15.8 ps, 21.9%, 56,185 cells
     - +21.7 ps, 22.0%, 55,156 cells
   * - global route
     - overflow 0, setup -3.9 ps, hold +9.9 ps
     - overflow 0, setup +22.5 ps, hold +9.7 ps
   * - detailed route
     - 0 violations after 53 min, 23.2 GB
     - 0 violations after 1 h 03 min, 24.0 GB
   * - final report (SS)
     - setup -7.7 ps
     - setup +11.6 ps

The flow took 1 h 29 min. The list's four more entries add 610 cells and 98 um\ :sup:`2` to the
scheduler, which takes the starting utilization from 54.8% to 55.4%.

ECO
---

The routed database missed setup by 7.7 ps on eight scheduler endpoints, all behind the lookup of
the failed-ID list, which now compares the tile ID with twelve entries:

.. code-block:: text

   u_scheduler/u_closed_id_list/_2323_/Y (XOR2x2_ASAP7_75t_R)       48.3  520.7
   u_scheduler/_4941_/Y (AND5x1_ASAP7_75t_SL)                        76.0  854.3
   u_scheduler/slot_busy[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)              1103.9
                             -6.9   slack (VIOLATED)
   [INFO FLW-0149] u_scheduler/_4941_ keeps AND5x1_ASAP7_75t_SL, since AND5x2_ASAP7_75t_R would overlap u_scheduler/_4938_
   [INFO FLW-0131] repaired: worst setup 10.9 ps (0 endpoints under 0 ps), worst hold 5.1 ps (0 under 0 ps)
   [INFO FLW-0131] after: worst setup -6.9 ps (8 endpoints under 0 ps), worst hold -13.7 ps (25 under 0 ps)
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_scheduler/_6224_/Y' and net 'u_scheduler/_3312_' at grid (80655, 18525): found route to 1 pins, expected 2

The repair times these paths on its estimates, which put them 14 ps better than the extraction,
and the frozen placement let it upsize nothing on them, so the first pass ended where it began.
The second round then stopped in its second design repair (RSZ-0074). The ECO now swaps every
cell on a path that misses setup on the extracted wires to the fastest flavour of its footprint
before the repair, makes the parasitics again, and goes on when the second design repair stops.
Two starts of ``make eco`` stopped on faults of that change (STA-2201 on a port of a clock path,
EST-0104 on the edits after the estimate), and were mended before the start recorded here. Its
passes ran in order:

.. code-block:: text

   [INFO FLW-0131] before repair: worst setup -7.7 ps (8 endpoints under 0 ps), worst hold -9.3 ps (6 under 0 ps)
   [INFO FLW-0146] u_scheduler/u_closed_id_list/_2323_ takes XOR2x2_ASAP7_75t_SL for setup
   [INFO FLW-0133] 39 cells added, 84 resized, 0 removed, 106 nets to reroute
   [INFO FLW-0131] after: worst setup 15.8 ps (0 endpoints under 0 ps), worst hold -18.8 ps (36 under 0 ps)
   [WARNING FLW-0147] the design repair after the timing repair stopped: RSZ-0074
   [INFO FLW-0131] after: worst setup 15.8 ps (0 endpoints under 0 ps), worst hold 3.9 ps (0 under 0 ps)
   [INFO FLW-0175] after: 2666 SLVT, 17133 LVT and 44691 RVT cells
   [INFO FLW-0131] after: worst setup 15.1 ps (0 endpoints under 0 ps), worst hold 3.0 ps (0 under 0 ps)
   [INFO FLW-0206] after: 66 SLVT, 539 LVT and 1262 RVT clock buffers
   [INFO FLW-0205] after, slow corner: insertion 343.1 ps, core_clk and cfg_clk skew 51.2 ps
   [INFO FLW-0204] after, slow corner: worst setup 6.63 ps, worst hold 5.68 ps

* The first pass swapped 83 cells and registers of the scheduler to SLVT and mended the clock
  trees; the second round repaired the hold misses of the reroute with 61 buffers, where its
  second design repair stopped on RSZ-0074 and the round went on. The shift pass changed nothing.
* The leakage pass moved 17,041 logic cells to slower flavours.
* The rail pass moved clock buffers off the rails along the macros' row halos, and the placer put
  every one back on its site. The pass then skipped the router, and the moved buffers' nets were
  left without wires (FLW-0136); the pass now routes them again, and ran once more on the
  leakage pass's result.
* The clock power pass, new in this release, moved 1,481 of the 1,547 SLVT clock cells to LVT or
  RVT, and 188 LVT ones to RVT. It was
  tried first on the database of release 1.3, where it took the idle power ratio from 19.09% to
  14.86% with every timing, clock, IR and DRC check of sign-off passing.

The ECO took about 1 h 25 min at 12 threads in all. After the rail pass was mended, its last two
passes ran by ``make eco_rails`` and ``make eco_clock_power`` on the leakage pass's result, in the
order in which ``make eco`` runs them. The whole ECO was not run again from the routed database
with the mended rail pass, and ``make signoff`` was not run from a clean clone for this release.

Sign-off
--------

``signoff run signoff/tile_compositor.toml --record`` at 0352d78 gave SIGNOFF PASS with 28 checks,
and the project's checks ran on the same database (SHA-256 ``e427e5a7...``):

.. code-block:: text

   SIGNOFF PASS tile_compositor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   POWER ratio idle/workload 14.71% at SS, 0.63 V, 100 C, limit 15%
   FAIL placed_utilization: placed utilization is 66.9%, over 65%
   FAIL starting_utilization: starting utilization is 55.4%, not 52%

.. list-table::
   :header-rows: 1

   * - figure
     - run ``sixth_route``
     - run ``fifth_route`` (release 1.3)
   * - setup, SS, both modes
     - +6.6 ps
     - +11.9 ps
   * - hold, worst of all modes and corners
     - +4.0 ps (FF)
     - +3.3 ps (FF)
   * - static IR drop (estimate)
     - 2.08% VDD, 2.23% VSS
     - 2.11% VDD, 2.26% VSS
   * - clock-pin slew at TT
     - 47.7 ps
     - 59.3 ps
   * - ``core_clk`` and ``cfg_clk`` insertion at SS, skew at SS and FF
     - 343.1 ps and 339.0 ps, 51.2 ps and 51.4 ps
     - 340.9 ps and 300.4 ps, 66.3 ps and 59.0 ps
   * - lane capture spread at SS and FF, least window margin, lane insertion at SS
     - 3.0 ps and 2.3 ps, 93.8 ps, 256.4 ps
     - 4.0 ps and 2.5 ps, 91.0 ps, 230.0 ps
   * - SLVT share, utilization of cells and macros with the tap cells
     - 1.84%, 67.5%
     - 4.32%, 66.4%
   * - idle standard-cell power at SS (estimate)
     - 4.10 mW, 14.71% of 27.88 mW
     - 6.56 mW, 19.09% of 34.34 mW (miss)
   * - sign-off power at TT, workload (estimate)
     - 100.8 mW
     - 104.8 mW

Lane capture, clock trees, scan shift through every chain, the four-state reset and the floorplan
IR check pass. The utilization misses stand in ``signoff/pending``: the twelve-entry list adds to
the cells that release 1.3 already had beyond the outline's 52%. Setup at SS is +6.6 ps, since the clock power pass holds setup only to 5 ps, and ``cfg_clk``
insertion rose from 300.4 to 339.0 ps with the clock buffers' slower flavours, 11 ps under its
limit.

``make handoff HANDOFF_RUN=sixth_route`` at commit 3a7b979 with a clean tree rebuilt the hand-off
folder (database SHA-256 ``e427e5a7...``), ``make macro_check`` passed on 271 pins, ``make
model_check`` passed at SS and FF, and ``make top_check`` found every slack within 3 ps of the flat
top.

``.ci/run`` from a clean clone of bceba20 with an empty HOME at 4 threads passed every step in
14.8 min, with mutants 100% (100% in control) and coverage 99.8% of lines and 98.4% of branches.
At the release commit 04affa2, from a clean clone with an empty HOME at 8 threads, every step
passed again in 14.6 min with the same figures, and the floorplan check printed the starting
utilization as open.

Not run for this release: ``make signoff`` from a clean clone, the whole ECO again from the routed
database with the mended rail pass, and the slot protocol model, whose file did not change.

