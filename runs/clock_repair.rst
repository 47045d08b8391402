Clock repair: the routed database of fourth_route
=================================================

Run ``clock_repair`` mends the clock trees of run ``fourth_route`` on its routed database and
signs the result off. The flow's database is unchanged (``base/6_final.odb`` of
``fourth_route``), and the ECO of commit 6205e62 ran on it as the variant ``eco_clock`` at 12
threads (``make eco ECO_VARIANT=eco_clock``). ``make signoff`` builds the same ECO as the variant
``eco``.

.. image:: clock_repair.png
   :width: 480

Cause
-----

Sign-off of ``fourth_route`` failed the clock-pin slew (73.8 ps at TT on 14 pins), and
``make clock_trees`` failed ``core_clk`` insertion (366.9 ps at SS). A probe of the extracted
tree at SS found four causes.

* The cfg_clk reset synchronizer's two flops sit beside the reset pin at the north edge, 80 um
  from their leaf buffer, whose six other loads lie near the south edge. They had the slew miss
  of 73.8 ps.
* Bank 5's write-clock leaf buffer was 35 um from its 12 registers (62 to 63 ps). The ECO's
  leaf rule skipped it, since a dummy load of the tree builder (an inverter that drives
  nothing) made the net look like an inner one.
* The core reset synchronizer's leaf buffer sat beside its two flops, but 113 um from the
  level-1 buffer that drives it and eight other leaves. That wire alone cost 62 ps, and the
  flops arrived at 366.9 ps.
* About 45 registers besides lay between 350 and 356 ps, mostly on the reducer's gated leaves.
  The tree stage had balanced the mean arrivals of ``core_clk`` and ``cfg_clk`` on placement
  estimates with one buffer at ``core_clk``'s port, and on the routed wires ``core_clk`` came
  13.2 ps later than ``cfg_clk``.

Fix
---

``flow/eco_clock.tcl`` runs first in the ECO's first pass, and the balance step follows once
the extracted parasitics and the constraints are read (Specification, Clock trees):

.. code-block:: text

   [INFO FLW-0137] clkbuf_3_2__f_u_accumulator\/g_bank\[5\].u_bank\/write_clk moved 35.1 um to the centre of its 12 loads
   [INFO FLW-0138] clkbuf_leaf_6_core_clk_regs, 112.4 um from clkbuf_1_1_0_core_clk_regs, moved to 35 um from its loads
   [INFO FLW-0141] clkbuf_3_1__f_cfg_clk_regs_far takes 2 registers 60 um or more from clkbuf_3_1__f_cfg_clk_regs
   [INFO FLW-0142] core_clk mean arrival +13.2 ps from cfg_clk's at the slow corner
   [INFO FLW-0143] core_clk_balance_buffer_516272 taken out of core_clk
   [INFO FLW-0142] core_clk mean arrival +1.0 ps from cfg_clk's at the slow corner

Nineteen leaf buffers moved in all, by 20.7 to 35.1 um. A first version moved the core reset
leaf to the middle of its 113 um path, and a what-if on estimated wires gave 59 ps of slew at
its flops, so it stops 35 um from them. The same what-if first used 60 um as the reach of that
rule, which moved ten leaves 60 to 73 um from their parents for little gain, so the reach is
90 um. Taking the balance buffer out lowered ``core_clk``'s estimated insertion from 353.4 to
340.6 ps. A flavour swap of that buffer to SLVT would have left 347.2 ps.

Runs
----

* The first attempt of the first pass stopped in the resizer on the parasitics of the removed
  buffer's net (EST-0104). The parasitics are now made again after the removal.
* The next attempt stopped in detailed routing on the scan enable pin that had stopped the
  trials of ``fourth_route``:

  .. code-block:: text

     [ERROR DRT-1231] Pin lanes\[3\].u_reader/g_prefetch\[0\].word_q\[18\]$_DFF_P_/SE does not have access point

  The pass now runs again with that pin's net (``net15790``) rerouted as well. Then it added 34
  cells (26 slew buffers, 7 hold buffers and the new leaf buffer), took one out, rerouted 106
  nets with no violation, and the router's detailed route took 11 min 36 s and 24.9 GB.
* The extracted result met setup (+9.7 ps) but missed hold under the flow's constraints by
  up to 10.9 ps at 7 scan inputs (``u_drain/drain_ready``, ``drain_banks[6]`` and bank 1's and
  bank 5's history registers), where the estimate of the moved clock wires had shown +5.1 ps. A
  second round without the clock repair, on the extracted wires, found 28 endpoints under the
  5 ps hold margin, added 31 hold buffers and one slew buffer, rerouted 65 nets and met both
  (+9.6 ps, +5.0 ps). The ECO now adds such a round whenever a result misses.
* The shift pass found no miss and passed the database on unchanged.

The two rounds and the shift pass ran as separate make targets (``eco_round`` with
``ECO_ROUND=2``, then ``eco_shift``), with the access pin carried over by hand; ``make eco``
now runs them in that order by itself and keeps the pin list over the passes.

Sign-off and project checks
---------------------------

``signoff run signoff/tile_compositor.toml -D results=.../eco_clock --record``: the first run
failed only on the pending row of the clock slew, which nothing failed under any more. With
the row taken out:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  clocks       41 of 41 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS tile_compositor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run ``clock_repair``
     - run ``fourth_route``
   * - setup, SS, both modes
     - +9.6 ps
     - +14.1 ps
   * - hold, worst of all modes and corners
     - +5.0 ps (FF)
     - +2.9 ps (shift, FF)
   * - static IR drop (estimate)
     - 2.15% VDD, 2.28% VSS
     - 2.15% VDD, 2.29% VSS
   * - clock-pin slew at TT
     - 41.0 ps
     - 73.8 ps on 14 pins (miss)
   * - ``core_clk`` and ``cfg_clk`` insertion at SS
     - 342.6 ps and 324.9 ps
     - 366.9 ps (miss) and 322.8 ps
   * - skew of both, SS and FF
     - 55.4 ps, 49.3 ps
     - 68.6 ps, 70.6 ps
   * - lane capture spread, SS and FF; lane insertion at SS
     - 3.3 ps, 2.7 ps, margins at least 93.7 ps; 247.4 ps
     - the same
   * - SLVT share, utilization
     - 21.58%, 64.4%
     - 21.61%, 64.3%
   * - idle power ratio at SS, 0.63 V, 100 C
     - 19.36% (miss, estimate)
     - 19.42% (miss)
   * - cells placed
     - 59,601
     - 59,536

``make own_checks SIGNED_VARIANT=eco_clock``: floorplan IR, floorplan and scan, lane capture,
clock trees, scan shift (12 chains, 9,797 scan flops) and four-state reset passed, and the idle
power ratio failed at 19.36% (idle 7.07 mW, SLVT cells 81.6% of it).

``make handoff HANDOFF_RUN=clock_repair`` at commit 55a740a with a clean tree rebuilt the
hand-off folder (database SHA-256 ``34ce8f41...``), and ``make macro_check`` passed on 271 pins.
``make model_check`` passed at SS and FF, and ``make top_check`` found every slack within 3 ps
of the flat top.

Not checked: ``make signoff`` in one piece from a clean clone.
