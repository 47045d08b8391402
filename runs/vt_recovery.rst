Leakage pass: the clock-repaired database of fourth_route
=========================================================

Run ``vt_recovery`` lowers the leakage of run ``clock_repair``'s database with the ECO's last
pass (``flow/eco_power.tcl``, commit b61e807) and signs the result off. The pass ran on
``eco_clock/6_final.odb`` with its extracted parasitics at 8 threads, and the flow's final
report and GDS steps followed as the variant ``eco_vt`` (``make eco_finish``). ``make eco`` runs
the pass after the shift pass. No cell moved and no wire changed, so the layout picture is that
of ``clock_repair``.

Cause
-----

Run ``clock_repair`` gave an idle power ratio of 19.36% at SS, 0.63 V, 100 C against 15%. At SS
and 100 C the kit's SLVT cells leak several times as much as LVT, and SLVT cells gave 81.6% of
the idle power. The flow leaves SLVT logic wherever the placed repair put it, since the tree
stage only holds the SLVT share under its 25% limit.

Fix
---

At SS an SLVT cell has about 22% more delay as LVT (24% at most) and about 6 times less leakage,
and an LVT cell about 30% more as RVT. Paths with 100 to 150 ps of setup slack carry at most
350 ps of SLVT cell delay, so a cell with 100 ps of slack keeps 10 ps even when every SLVT cell
of its worst path changes. Logic cells and data buffers with that slack at both corners take
LVT, and then those with 200 ps take RVT. Clock buffers, clock gates, registers and every cell
on a clock net stay. Cells on a path that ends under 10 ps of setup or under the hold margin,
or that gains a slew or capacitance violation, get their old flavour back:

.. code-block:: text

   [INFO FLW-0178] 10953 SL cells with at least 100 ps of setup slack take L
   [INFO FLW-0180] SL to L, round 1: 0 setup and 59 hold endpoints under their floors and 87 pins over new design rule limits, 188 cells restored
   [INFO FLW-0178] 13051 L cells with at least 200 ps of setup slack take R
   [INFO FLW-0180] L to R, round 1: 0 setup and 28 hold endpoints under their floors and 163 pins over new design rule limits, 179 cells restored
   [INFO FLW-0175] after: 2098 SLVT, 17837 LVT and 39666 RVT cells
   [INFO FLW-0174] after, slow corner: worst setup 10.06 ps, worst hold 8.21 ps
   [INFO FLW-0187] /var/cache/puteaux-tc/power2/6_final.odb and its netlist written in 215 s

Hold restores come from neighbours: a slower flavour has a smaller input capacitance, so it
speeds up the cell that drives it. A trial of the pass on the database of ``fourth_route`` had
measured 17.42% before this run.

Sign-off and project checks
---------------------------

``signoff run signoff/tile_compositor.toml -D results=.../eco_vt --record`` gave SIGNOFF PASS
with 28 checks passed. ``make own_checks SIGNED_VARIANT=eco_vt`` passed every check but the
power ratio:

.. code-block:: text

   POWER ratio idle/workload 17.37% at SS, 0.63 V, 100 C, limit 15%
   SLVT cells                                           4.7431   78.6%     1.1874      17.4829     0.8010

.. list-table::
   :header-rows: 1

   * - figure
     - run ``vt_recovery``
     - run ``clock_repair``
   * - setup, SS, both modes
     - +10.1 ps
     - +9.6 ps
   * - hold, worst of all modes and corners
     - +5.0 ps (FF)
     - +5.0 ps (FF)
   * - static IR drop (estimate)
     - 2.14% VDD, 2.28% VSS
     - 2.15% VDD, 2.28% VSS
   * - clock-pin slew at TT, ``core_clk`` and ``cfg_clk`` insertion at SS
     - 41.0 ps, 342.6 ps and 324.9 ps
     - the same
   * - SLVT share
     - 3.52%
     - 21.58%
   * - idle standard-cell power at SS (estimate)
     - 6.03 mW, 17.37% of 34.74 mW (miss)
     - 7.07 mW, 19.36% (miss)
   * - sign-off power at TT, workload (estimate)
     - 105.2 mW
     - 105.8 mW

SLVT cells still give 78.6% of the idle power, and 1,157 of the 2,098 left drive clock nets. Moving those to LVT would take ``core_clk`` past its 350 ps insertion limit, so the
ratio stays a miss in ``signoff/pending``.

``make handoff HANDOFF_RUN=vt_recovery`` at commit bdbd6c3 with a clean tree rebuilt the
hand-off folder (database SHA-256 ``85f19d3d...``), ``make macro_check`` passed on 271 pins,
``make model_check`` passed at SS and FF, and ``make top_check`` found every slack within 3 ps
of the flat top.

Not checked: ``make signoff`` in one piece from a clean clone.
