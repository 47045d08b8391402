Integration notes
=================

The tile compositor is a flat ASAP7 block with twelve memory macros inside it. The aggregation
chip places four of them, each fed by the four lanes of one warp die and each sending tiles to
the storage neighbour on its own AXI4-Stream. This note lists what the chip level must provide
and what it can expect at the block's boundary, for the database of run ``sixth_route``
(release 1.4). The ports themselves are specified in the Interface note, and the block's
function, clocks and resets in the specification. The sign-off command passes release 1.4,
but its cells fill the outline fixed at RTL freeze beyond the floorplan's utilization targets
(run record of ``sixth_route``). The outline, pins and supply feed points are those of release
1.2.2. A chip that integrates release 1.4 must load the views of the release 1.4 hand-off folder,
whose manifest names its commit and database.

Outline and pins
----------------

The die is 169.775 x 114.629 um, the core 165.40 x 110.16 um with a 2.16 um margin, and the
outline is fixed. Signals use M1 to M7. M8 and M9 carry only VDD and VSS.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - pitch
     - order
   * - west
     - the four lane groups, lane 0 at the north, each within a quarter of the core height and
       centred on its clock pin
     - M4
     - 1.056 and 1.104 um in turn, on the track grid
     - see Lane pin order
   * - north
     - ``cfg_rst_n``, ``cfg_clk``, ``core_clk`` and ``core_rst_n``, centred on the edge
     - M5
     - 2.16 um
     - west to east as listed
   * - east
     - AXI4-Stream, centred on the edge
     - M4
     - 0.96 um
     - north to south ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, then
       ``m_axis_tdata[63]`` down to ``m_axis_tdata[0]``
   * - south
     - scan ports from 6 um east of the south-west corner, AXI4-Lite centred 10 um east of the middle
     - M5
     - 0.96 um
     - west to east ``scan_en``, ``scan_mode``, then ``scan_in[n]`` and ``scan_out[n]`` for
       chains 0 to 11, and the AXI4-Lite ports in order of name and bit (``s_axil_araddr[0]``
       to ``s_axil_wvalid``)

Lane pin order
--------------

Each lane's pins run from north to south in this order, with the clock in the middle so that the
data routes to the capture flops are alike:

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

The coordinates of the lane pins are in ``lane_pins.csv`` in the hand-off folder, written from the
final database by ``scripts/lane_pins.tcl`` during ``make handoff``. The table gives each pin's
lane, bit, layer, centre (``x_um``, ``y_um``) and edge, by lane and from north to south. The script fails if a lane pin has more or less than one placed shape, lies on no edge or
on two, or if a lane has other than 17 pins.

Clocks
------

* ``core_clk`` (889 ps) and ``cfg_clk`` (1,778 ps) must come from one PLL, edge-aligned at 2:1,
  because the paths between them are timed and have no synchronizer. Their trees inside the block
  are balanced to each other, so the chip should deliver both at the pins with the same latency.
* The four ``rx_clk<k>`` (1,000 ps, both edges used) come from the warp die. They are
  asynchronous to the core and to each other and need no relation at the chip level.
* Each lane's capture flops are clocked from the pin through one buffer (about 60 ps at SS), the
  rest of the lane domain through a tree. The lane budgets count from the clock at the pin.
* The budgets of all other ports count from the mean clock arrival at the block's registers (see
  Port budgets). The insertion figures of run ``sixth_route`` are in its run record.

Resets
------

Every reset is asserted asynchronously and released through a synchronizer in its own domain.
The chip may assert and release each reset at any time, alone or together with the others in any
order, provided it is held for the minimum length below. All clocks must run while any reset is
asserted. The lengths and effects are those of the Interface note, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - clears
     - the ports meanwhile
   * - ``core_rst_n``
     - ``core_clk``
     - 16 cycles
     - slots, pipes, drain, stream output, core counters and errors, the read side of every lane
       FIFO, and ``LANE_DROPPED<k>`` through the reset handshake
     - ``m_axis_tvalid`` is low from the first edge after the assertion. Lane words are dropped
       until the handshake ends, and each receiver then discards words up to the next header.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 8 cycles
     - ``TIMEOUT``, ``LATE_WINDOW`` and the AXI4-Lite port
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and
       ``s_axil_rvalid`` are low from the first edge after the assertion, and no response is
       pending after the reset.
   * - ``rx_rst_n<k>``
     - ``rx_clk<k>``
     - 16 cycles
     - lane k's capture, framing and the write side of its FIFO, and ``LANE_DROPPED<k>``
     - Words on lane k are dropped. The core ends lane k's open contribution as reset and
       discards the words still in its FIFO, a header that waits for a slot among them.

After ``core_rst_n`` is released the core clears its 8 slots and sets the core ready bit of
``STATUS`` at most 140 ``core_clk`` cycles later. After ``rx_rst_n<k>`` is released, lane k takes
words again at most 17 ``rx_clk<k>`` cycles later, which is the bound the warp die can use, since
it cannot read ``STATUS``. The lane's ready bit follows at most 20 cycles after the release.

Port budgets
------------

A max budget is the time the path outside the block may take, from the launching edge to the pin
for an input and from the pin to the capturing edge for an output. ``constraints/func.sdc`` gives
the lane budgets against the lane clock at its pin. All other budgets are given against the mean
arrival of their clock at the block's registers, not against the clock pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - counted from
     - budget
   * - ``rx_data<k>``, ``rx_ctl<k>``
     - ``rx_clk<k>``, both edges
     - the clock at its pin
     - every bit valid from 170 ps before to 170 ps after each edge (input delay 330 ps max and
       170 ps min from the edge before)
   * - ``m_axis_tready`` in, ``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast`` out
     - ``core_clk``
     - the mean register arrival
     - 400 ps max, 0 min
   * - AXI4-Lite inputs and outputs
     - ``cfg_clk``
     - the mean register arrival
     - 980 ps max, 0 min
   * - ``core_rst_n``, ``cfg_rst_n``, ``rx_rst_n<k>``
     - each reset's own clock
     - the mean register arrival
     - 45% of the period max, 0 min

In run ``sixth_route`` the least lane window margin inside the block is 93.8 ps at SS and
123.8 ps at FF, and the clock-minus-data spread of the worst lane and edge is 3.0 ps at SS and
2.3 ps at FF. The capture reports of both corners are in the hand-off folder.

The storage neighbour must keep its stalls within the limit of the Interface note, section
Back-pressure: "With all four lanes at the full rate and tiles of 257 words or more, the block
rides out ``m_axis_tready`` held low for up to 48 consecutive ``core_clk`` cycles without dropping
a word, for any phase of the lanes." Longer stalls drop words, which are counted and flagged on
their tiles' packets, and the losses end with the backlog of the stall.

Scan
----

Twelve chains, one per lane domain, one for ``cfg_clk`` and seven for ``core_clk``. The tester
drives all six clocks at 100 MHz with ``scan_mode`` high, and ``scan_en`` high while the chains
shift and low for each capture. ``scan_en`` reaches the scan flops and clock gates of every
domain, so the shift constraints give it the port budget against each of the six clocks, and the
chip must meet all six at once. Scan flops have only an inverted output, so each bit leaves a
chain inverted once per flop. A lane chain of n flops shows its first bit after n - 1 shift
cycles, since its falling-edge flops come first. The other chains take n cycles. ``scan_out``
stays low whenever ``scan_mode`` is low.

Power
-----

The block has one supply, VDD at 0.63 to 0.77 V, and VSS. The top straps are M9 (vertical) over
M8 (horizontal), 1.6 um wide, in pairs on a 25 um grid of 7 columns and 5 rows centred on the
core. The chip's bumps are expected in a checkerboard over the strap crossings, each supply every
50 um along a row or column.

The feed points that the block's IR checks assume are in ``signoff/tile_compositor.sources.toml``,
written from the floorplan's grid by ``make power_sources``. They are 82 points on the VDD straps
and 76 on the VSS straps, all on M9. Each pad feeds its net's M9 strap at five points 4 um apart,
fewer where the strap ends under the pad.

IR drop
~~~~~~~

The specification limits the static drop to 2.5% of the supply per rail. The block's drop adds to
that of the chip's own grid and bumps, so the 2.5% is shared between the two levels.

.. list-table::
   :header-rows: 1

   * - check
     - power counted
     - VDD
     - VSS
   * - sign-off IR check, routed database of run ``sixth_route``
     - each memory's own Liberty power plus its budget of 2.0 mW (128x64) or 0.6 mW (32x46),
       68.6 mW of memories in all
     - 2.08%
     - 2.23%
   * - floorplan IR check (``make floorplan_ir``)
     - the specification's memory figures (18.4 mW) and 35 mW of standard cells spread over the
       tap cells
     - 1.17%
     - 1.27%

Both figures are estimates. The sign-off check overstates the drop, because it counts 68.6 mW of
memories where the specification counts 18.4 mW. Taken at the sign-off check's figure the block
uses most of the 2.5%, with 0.27 points left on VSS. The chip must therefore either feed the
block as the feed points assume and budget its own grid's drop against the floorplan check's
figure, or agree the block's share of the 2.5%. No chip-level budget is set in this note.

Power figures
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - run ``sixth_route``
     - source
   * - sign-off power at TT, workload run (estimate)
     - 100.8 mW
     - sign-off run, memories counted as in the sign-off IR check
   * - idle standard-cell power, share of full load at SS, 0.63 V, 100 C (estimate)
     - 14.71%, against a limit of 15%
     - ``make power_ratio``

Typical-only memory views
-------------------------

The two memory macros have a typical view only, so every figure that rests on them is an
estimate:

* every timing arc through a memory, in the flat timing and in the Liberty models. The
  constraints derate the memories' cell delays by 10% either way, twice the cells' derate.
* the memories' power, and with it the sign-off power figure.
* the IR figures.

Hand-off views
--------------

``make handoff HANDOFF_RUN=NAME`` (for the signed-off database, ``HANDOFF_RUN=rebuild_1_0_1``) writes
the hand-off folder ``build/tile_compositor/handoff/`` from the final database. It fails if an input
is missing or older than the database. It then writes the LEF and the four Liberty models
(``make views``, each corner in a session of its own, in ``build/tile_compositor/views``), runs
``make macro_check`` and writes or copies the files below. ``MANIFEST.txt`` names the run, the
commit and the database with its checksum, and lists the size and SHA-256 of every file.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tile_compositor.gds``
     - the layout with fill. The memories have no GDS and stay black boxes.
   * - ``tile_compositor.lef``
     - the abstract, with the signal pins on their layers, VDD and VSS as pins on their seven M9
       straps each, and obstructions over the die on M1 to M9
   * - ``tile_compositor_slow_early.lib``, ``tile_compositor_slow_late.lib``,
       ``tile_compositor_fast_early.lib``, ``tile_compositor_fast_late.lib``
     - the Liberty timing models, an early and a late one at SS and at FF, each library named as
       its file and with VDD and VSS as supply pins (see Liberty models)
   * - ``tile_compositor.v``
     - the netlist without supply pins, tap and fill cells left out
   * - ``tile_compositor_pg.v``
     - the netlist with supply pins, every cell of the layout
   * - ``tile_compositor_SS.spef``, ``tile_compositor_TT.spef``, ``tile_compositor_FF.spef``
     - the sign-off parasitics of each corner. One set of RC rules serves every corner on ASAP7,
       so the three files are equal.
   * - ``tile_compositor_func.sdc``, ``tile_compositor_shift.sdc``
     - one SDC per mode, written by the timing tool on the built tree
   * - ``lane_pins.csv``
     - the lane pin table (see Lane pin order)
   * - ``capture_slow.txt``, ``capture_fast.txt``, ``capture_report-slow.log``,
       ``capture_report-fast.log``
     - the lane capture reports at SS and FF
   * - ``power_ratio_breakdown.txt``, ``power_ratio_idle_power.log``,
       ``power_ratio_workload_power.log``
     - the power ratio reports

In the two SDC files each budget that counts from the mean arrival is given against the clock pin
of the register nearest that mean (``-reference_pin``). They keep the block's boundary settings, a
BUFx4 driver on every input and 10 fF on every output, and contain no sourced file and no path of
the build machine.

Liberty models
~~~~~~~~~~~~~~

The models are written from the functional constraints with propagated clocks, zero source
latency, no input drivers and unloaded outputs, so the chip adds its own driving cells, loads and
clock latency at the top. OpenSTA's ``write_timing_model`` gives each output arc one
clock-to-output delay, the late one, and leaves the derates out. ``make views`` therefore keeps
the arcs of its model and replaces every figure with flat timing of the same session, under the
derates of the functional constraints:

* each setup and hold value from the worst path to the registers of its clock edge, as a table
  over the transition at the data pin (0 to 160 ps),
* each clock-to-output delay and output transition as a table over the load outside the block
  (0 to 64 fF), early in the early model and late in the late one. The index adds the pin
  capacitance of the model, which a top adds to its own load.

The early and the late model of a corner have the same arcs and the same setup and hold values,
and differ in their clock-to-output tables. A top reads the late model of each corner for max
and the early one for min analysis. OpenSTA then takes setup checks and late delays from the late
model and hold checks and early delays from the early one:

.. code-block:: tcl

   define_corners slow fast
   read_liberty -corner slow -max tile_compositor_slow_late.lib
   read_liberty -corner slow -min tile_compositor_slow_early.lib
   read_liberty -corner fast -max tile_compositor_fast_late.lib
   read_liberty -corner fast -min tile_compositor_fast_early.lib

The models carry the block's OCV, 5% on its cells and wires and 10% on the memories. The top must
not derate the block again. OpenSTA applies a top's ``set_timing_derate -cell_delay`` to the
arcs of a model as to any cell, so a top that derates its cells sets the block's instances back
to 1.0:

.. code-block:: tcl

   set blocks [get_cells -hierarchical -filter "ref_name == tile_compositor" *]
   set_timing_derate -early -cell_delay 1.0 $blocks
   set_timing_derate -late -cell_delay 1.0 $blocks

The top's own wires to the block's pins stay derated as the top's. A top that reads one model of
a corner for both analyses times hold with the late delays, which in ``make top_check_bad`` made
hold at the storage neighbour 65 ps better than flat timing at SS and 41 ps at FF.

Checks
~~~~~~

* ``make model_check`` times the early and the late model of SS and of FF, each corner in a
  session of its own, as a top that loads them as above sees them, and compares them with the
  flat database under its derates: setup and hold of the lane windows at both edges of each lane
  clock, of ``m_axis_tready`` and of the AXI4-Lite inputs, and the early and late delays of the
  stream and AXI4-Lite outputs at 10 fF. Every figure must agree within 3 ps. The check fails if
  the two models of a corner have different arcs. ``make model_check_bad`` cuts a setup arc of
  lane 2 out of the late model at SS, and ``make model_check_early_bad`` puts the late model of
  FF in place of the early one. Both must fail.
* ``make macro_check`` reads the LEF and the four Liberty models into OpenROAD as a macro and
  compares them pin for pin. ``make macro_check_bad`` removes ``rx_ctl3`` from the LEF and must
  fail.
* ``make top_check`` times a small top in OpenROAD at SS and FF, once with the LEF and the models
  loaded as above and once with the final netlist and its extracted wires. The storage neighbour
  has a ``core_clk`` register on every stream output and one driving ``m_axis_tready``, the
  AXI4-Lite master a ``cfg_clk`` register on every port of the interface, and each lane a register
  on its clock driving every lane pin. The top's clocks come from its ports with no insertion.
  The setup and hold slack of every register must agree within 3 ps. ``make top_check_bad`` puts
  the late models in place of the early ones and must fail.

OpenROAD's ``read_spef -path`` needs a hierarchical link, which left the wires of the block's
ports without parasitics, so the flat top reads the block's SPEF rewritten for the top
(``scripts/top_spef.py``).

The models have known limits:

* They take an ideal edge at the clock pins. A chip clock with a slow edge at a pin changes the
  delay of the first stage of the tree behind it, which no arc follows.
* Their setup and hold tables follow the transition at the pin, not the top's driver and wire.
  In ``make top_check`` hold from the top's registers into the block came out up to 2.0 ps better
  with the models than flat at SS, and 0.9 ps at FF.
* Between the loads and transitions of a table the figures are interpolated linearly, and beyond
  64 fF and 160 ps they are extrapolated.
* The clock tree path figures of the clock pins are nominal, as ``write_timing_model`` gives them.
  OpenSTA does not add them to any arc.
* They cover the functional mode, with ``scan_en`` and ``scan_mode`` held low.
* ``make model_check`` measures flat timing as ``make views`` does, so it checks the written text
  and the pairing of the models rather than the measurement. ``make top_check`` is the
  independent comparison. Neither covers the arcs of the resets and of ``scan_in``.
