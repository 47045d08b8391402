Fourth route: the repaired RTL
==============================

Run ``fourth_route`` lays out the RTL with ECO 1 in place and with the repairs of release 1.2:
lost headers carried to the scheduler, the drain's shorter start and slot hand-back, and the
stream and AXI4-Lite ports held low from the assertion of their reset. The constraints time
``scan_en`` in the shift mode, and the flow's constraints give each lane's scan enable pins a
hold check. The flow ran from commit 528e4b6, whose RTL, constraints and flow settings are those
of the release, at 12 threads, and the timing ECO and sign-off ran at the release commit in the
same checkout.

.. image:: fourth_route.png
   :width: 480

A run of the RTL before the repairs (commit a366939, ECO 1 in place) went to the final report
at 8 threads beside it. Its routed database gave the first figures of the idle power ratio at
SS and of ``scan_en`` hold in the shift mode, and it was not signed off.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - run ``fourth_route``
     - run ``third_route``
   * - synthesis
     - 49,160 cells, 9,517 um\ :sup:`2`
     - 48,012 cells
   * - placed repair (core_clk worst, SLVT)
     - +21.7 ps, 24.0%, 51,792 cells
     - +20.0 ps, 22.6%, 50,766 cells
   * - tree and its repair
     - setup +25.2 ps, hold +10.0 ps, 5,337 hold buffers
     - +25.1 ps, hold +10.0 ps
   * - global route
     - overflow 0, setup +23.8 ps, hold +9.5 ps, 59,416 cells
     - overflow 0, +17.5 ps, +9.2 ps, 58,258 cells
   * - detailed route
     - 0 violations after 1 h 04 min, 24.7 GB
     - 0 violations
   * - final report (SS)
     - setup +14.1 ps
     - +29.3 ps

The worst setup path runs in pipe 2, from a forward select to a slot overflow register, as in
the earlier runs.

Timing ECO
----------

The first sign-off of the flow's result failed three checks:

.. code-block:: text

   FAIL  crossings    4 of 6 items passed
         lanes[3].u_receiver.dropped_count_q[15] (rx_clk3) to lanes[3].u_fifo.g_dropped_sync[15].u_sync.first_q (core_clk)
   FAIL  slack        47 of 48 items passed
         hold/shift/FF: -0.005025 ns, scan_en to lanes[3].u_fifo/g_write_sync[5].u_sync/data_out$_DFF_P_/SE; 3 of 30933 endpoints miss
   FAIL  clocks       38 of 40 items passed
         slew/func/TT: 73.808 ps (at most 60), u_cfg_reset/port_enable$_DFF_PN0_/CLK; 14 of 9821 pins over

* Synthesis merged the top bit of the Gray drop count with its binary twin, as it does for the
  FIFO pointers, so the binary count is now listed as a source of the synchronizer crossing.
* The shift mode times ``scan_en`` against each clock's own tree, which the flow's constraints
  repeat only in part. The timing ECO's functional pass saw a worst hold of +5.2 ps and passed
  the database on unchanged, while the shift mode read -5.0 ps at three core_clk synchronizer
  flops beside lane 3. A second ECO pass now times the shift constraints.

  Its first trial inserted one hold buffer on the scan enable tree and stopped in the design
  repair that follows (RSZ-0074, on a scheduler net). Without the design repair, the router
  stopped on a scan enable pin with no access point (``lanes[3].u_reader/g_prefetch[0].word_q[18]
  $_DFF_P_/SE``, DRT-1231), and it stopped there again when no net at all was left to route.
  The pass now gives the scan enable driver ahead of each miss the next slower threshold flavour
  of its footprint, swapped in the database once the incremental global route has ended (the
  resizer's ``replace_cell`` and the open incremental route both took the wires off the cells'
  nets), and skips the detailed router when no wire changes:

  .. code-block:: text

     [INFO FLW-0131] before repair: worst setup 1065.4 ps (0 endpoints under 0 ps), worst hold -5.0 ps (3 under 0 ps)
     [INFO FLW-0139] input339 takes BUFx5_ASAP7_75t_R for hold in the shift mode
     [INFO FLW-0131] repaired: worst setup 1053.3 ps (0 endpoints under 0 ps), worst hold 2.9 ps (0 under 0 ps)
     [INFO FLW-0133] 0 cells added, 8 resized, 0 removed, 0 nets to reroute

* The clock slew misses are at the cfg_clk reset synchronizer, 80 um from its leaf buffer at
  the north edge, and at bank 5's write-clock registers, 35 um from theirs. The ECO's leaf rule
  skipped both, since it takes any net with one of the tree builder's dummy loads for an inner
  net. A trial that left the dummy loads out and moved a register more than 60 um from its leaf
  buffer beside it moved 19 leaf buffers and both synchronizer flops, added 41 cells in the
  repair that followed and rerouted 113 nets, and then stopped on the same scan enable pin
  (DRT-1231). It is not in the flow, and the misses stay open.

Sign-off and project checks
---------------------------

``signoff run signoff/tile_compositor.toml --record`` on the database after the shift pass:

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  slack        48 of 48 items passed
   FAIL  clocks       38 of 40 items passed
         fail slew/func/TT: 73.808 ps (at most 60), u_cfg_reset/port_enable$_DFF_PN0_/CLK; 14 of 9821 pins over
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL tile_compositor (not signed off): 27 passed; failed: clocks

.. list-table::
   :header-rows: 1

   * - figure
     - run ``fourth_route``
     - run ``eco1`` (release 1.1)
   * - setup, SS, both modes
     - +14.1 ps
     - +29.3 ps
   * - hold, worst of all modes and corners
     - +2.9 ps (shift, FF)
     - +2.46 ps at FF, ``scan_en`` untimed
   * - static IR drop (estimate)
     - 2.15% VDD, 2.29% VSS
     - 2.42% VDD
   * - clock-pin slew at TT
     - 73.8 ps on 14 pins (miss)
     - 44.0 ps
   * - ``core_clk`` and ``cfg_clk`` insertion at SS
     - 366.9 ps (miss) and 322.8 ps
     - 338.7 ps and 298.1 ps
   * - skew of both, SS and FF
     - 68.6 ps, 70.6 ps
     - 68.5 ps, 65.3 ps
   * - lane capture spread, SS and FF
     - 3.3 ps, 2.7 ps, margins at least 93.7 ps
     - 1.6 ps, 1.6 ps
   * - SLVT share, utilization
     - 21.61%, 64.3%
     - 21.49%, 63.4%
   * - idle power ratio
     - 19.42% at SS (miss)
     - 13.31% at TT
   * - mutants, coverage
     - 100% and 95% in control (mutant 103 survives), 100% of lines and 98.9% of branches
     - 100%, 100%

The core reset synchronizer's two flops sit on a leaf of their own at the north edge, behind a
branch that drives nine leaves, and arrive 16.9 ps past the insertion limit; the rest of
``core_clk`` ends within it. Scan shift through every chain, the four-state reset check, the
floorplan and scan check and the floorplan IR check pass.
