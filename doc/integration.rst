Integration notes
=================

The tile compositor is a flat ASAP7 block with twelve memory macros inside it. The aggregation
chip places four of them, each fed by the four lanes of one warp die and each sending tiles to
the storage neighbour on its own AXI4-Stream. This note lists what the chip level must provide
and what it can expect at the block's boundary. The ports themselves are specified in the
Interface note, and the block's function, clocks and resets in the specification.

Outline and pins
----------------

* Die 169.775 x 114.629 um, core 165.40 x 110.16 um with a 2.16 um margin. The outline is fixed.
* Lanes on the west edge, lane 0 at the north, each lane's pins within a quarter of the height and
  centred on its clock pin, on M4 at a mean pitch of 1.08 um (1.056 and 1.104 um in turn, on the
  track grid).
* ``core_clk``, ``cfg_clk``, ``core_rst_n`` and ``cfg_rst_n`` on the north edge near the middle,
  on M5, 2.16 um apart.
* AXI4-Stream on the east edge (M4, 0.96 um pitch), AXI4-Lite and the scan ports on the south edge
  (M5, 0.96 um pitch).
* Signals use M1 to M7. M8 and M9 carry only VDD and VSS.

Lane pin order
--------------

Each lane's pins run from north to south in this order, about 1.08 um apart, with the clock in the
middle so that the data routes to the capture flops are alike:

.. list-table::
   :header-rows: 1

   * - position from the north
     - pin
   * - 1
     - ``rx_rst_n<k>``
   * - 2 to 8
     - ``rx_data<k>[13]`` down to ``rx_data<k>[7]``
   * - 9
     - ``rx_clk<k>``
   * - 10 to 16
     - ``rx_data<k>[6]`` down to ``rx_data<k>[0]``
   * - 17
     - ``rx_ctl<k>``

The package and the warp die must deliver each bit valid from 170 ps before to 170 ps after every
edge of ``rx_clk<k>`` at these pins. The block's own clock-minus-data spread and its window
margins are in the lane capture report (``make lane_capture``).

Clocks
------

* ``core_clk`` (889 ps) and ``cfg_clk`` (1,778 ps) must come from one PLL, edge-aligned at 2:1,
  because paths between them are timed. Their trees inside the block are balanced to each other,
  so the chip should deliver both edges at the pins with the same latency.
* The four ``rx_clk<k>`` are asynchronous to the core and to each other. They need no relation
  at the chip level.
* Each lane's capture flops are clocked from the pin through one buffer (about 60 ps at SS), the
  rest of the lane domain through a tree. The lane data budgets count from the clock at the pin.
* Port budgets of the core and register ports count from the mean clock arrival at the block's
  registers (see ``constraints/func.sdc``). Insertion figures of the current layout are in the
  clock tree run record and in the README.

Resets
------

Every reset is asserted asynchronously and released synchronously inside the block, one
synchronizer per domain. The chip may assert and release each reset at any time, provided it is
held for the minimum length given in the Interface note. No port accepts a transfer while the
logic behind it is in reset.

Scan
----

Twelve chains, one per lane domain, one for ``cfg_clk`` and seven for ``core_clk``. The tester
drives all six clocks at 100 MHz with ``scan_en`` and ``scan_mode`` high. Scan flops have only an
inverted output, so each bit leaves a chain inverted once per flop. A lane chain of n flops
shows its first bit after n - 1 shift cycles, since its falling-edge flops come first; the other
chains take n cycles. ``scan_out`` stays low whenever ``scan_mode`` is low.

Power
-----

* One supply, VDD at 0.63 to 0.77 V, and VSS. The top straps are M9 (vertical) over M8
  (horizontal), 1.6 um wide, in pairs on a 25 um grid of 7 columns and 5 rows centred on the
  core. The chip's bumps are expected in a checkerboard over the strap crossings, each supply
  every 50 um along a row or column. The feed points used for the block's IR check are in
  ``signoff/tile_compositor.sources.toml``.
* The specification allows 2.5% of static drop per rail, to be shared between the block and the
  chip's own grid and bumps. The block's share is what its sign-off IR check measures from those
  feed points.
* The memories are counted at 2.0 mW (128x64) and 0.6 mW (32x46) each. Their models are typical
  only, so every power and timing figure that includes them is an estimate.

Hand-off views
--------------

``make signoff`` builds the GDS (``6_final.gds``), the final netlist (``6_final.v``), the
extracted parasitics (``6_final.spef``) and the database, and the constraints are
``constraints/func.sdc`` and ``constraints/shift.sdc``. The memories have no GDS and stay black
boxes in the block's GDS.

``make views`` writes an abstract LEF (``tile_compositor.lef``) and a Liberty timing model at SS
(``tile_compositor_slow.lib``) and at FF (``tile_compositor_fast.lib``) from the final database
and its extracted parasitics, in ``build/tile_compositor/views``. Each corner is written in a
session of its own. The models are written from the functional constraints with propagated
clocks, zero source latency and no input drivers, so the chip's own driving cells and clock
latency are added at the top. The memories' typical-only views make every arc through them an
estimate.
