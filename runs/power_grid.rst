Power grid for the IR limit
===========================

The sign-off IR check of run ``first_route`` read 5.89% on VDD and 5.11% on VSS, against 2.5%,
worst at the lane 0 FIFO in the north-west corner. Binned over 10 um squares, the drop was about
15 mV over most of the core and 20 to 41 mV along the west edge, where the four lane FIFOs stand:

::

   Worstcase IR drop: 4.12e-02 V
   Percentage drop  : 5.89 %

Two things made it worse than the plan's estimate.

* The check feeds each memory its own power from the typical Liberty (3.5 mW per bank and
  5.5 mW per FIFO, with the workload's activity) and adds the locked figures of 2.0 and 0.6 mW on
  top. It so drew 68.6 mW in memories and 103.6 mW in all, about 5.3 W/mm\ :sup:`2`, where the
  requirements count 18.4 mW of memories. The sign-off check therefore counts more memory
  power than the requirements do, and passing it is the stricter result. The floorplan IR check
  below keeps the requirements' figures.
* A FIFO is 6.08 x 16.8 um. With M7 pairs every 10.8 um its current came up through one M7 strap a
  rail. The pad rows started 10 um above the core's bottom edge, so the top 22 um of the core had
  no pad row above it.

Floorplan IR check
------------------

``make floorplan_ir`` (``scripts/floorplan_ir.tcl``) solves the floorplan's grid with the
committed feed points. Each memory draws its requirement budget, and 35 mW of standard cells
(their share of the sign-off power of run ``first_route``) is spread over the 3,665 tap cells,
which are the only cells on the rails at that stage. We solved each candidate grid twice: with
the requirements' memory power, which is the check's own case, and with the sign-off check's
(5.5 mW per bank, 6.1 mW per FIFO) to see how far the routed check would be off. On the grid of
run ``first_route`` the second case read 7.19%, against the 5.89% that sign-off found with the
real cell placement, so it is pessimistic by about a fifth.

.. list-table::
   :header-rows: 1

   * - grid
     - requirements' memory power, VDD / VSS
     - sign-off's memory power, VDD / VSS
   * - run ``first_route``: pads from 10 um, M8 and M9 0.8 um (1.6 um over the banks), M7 every 10.8 um
     - 2.95% / 2.59%
     - 7.19% / 6.17%
   * - M8 and M9 1.6 um everywhere
     - 2.62% / 2.44%
     - 6.37% / 5.80%
   * - pad rows and columns centred on the core (5 rows, 7 columns)
     - 1.93% / 2.06%
     - 4.88% / 5.11%
   * - centred, 1.6 um everywhere
     - 1.66% / 1.70%
     - 4.28% / 4.25%
   * - centred, 1.6 um, M7 every 5.4 um
     - 1.32% / 1.42%
     - 3.01% / 3.32%
   * - centred, 1.6 um, M7 every 2.7 um (chosen)
     - 1.17% / 1.27%
     - 2.41% / 2.57%

M7 straps of 1.088 um read 3.75% in the second case but break the deck's largest M7 width of
640 nm, and M8 and M9 straps are at most 2.0 um wide. A separate grid over the FIFOs with finer
M6 and M7 left the FIFOs' supply pins unconnected and was dropped.

The chosen grid passes the floorplan check with half the limit to spare. In the sign-off case the
FIFOs still read 2.41% and 2.57%, worst at lanes 1 and 2. M7 pairs every 2.7 um cover 40% of
M7, which carried 2,980 um of signal wire in run ``first_route``.

The check fails on the grid of run ``first_route`` (2.95%, above) and stops on a feed point that
lies on no strap, as with the new feed points on the old grid:

::

   Error: floorplan_ir.tcl, 146 VDD feed point ["M9", 10.261, 3.640] lies on no M9 strap

Not checked yet
---------------

The routing and DRC of the denser M7 and the sign-off IR figure on the new grid come with the
next routed run.
