ECO with a real repair
======================

These runs test the ECO stage on the signed-off database with raised triggers, so that it has
real work to do. The database is run ``rebuild_1_0_1``: ``make signoff NUM_CORES=12`` of the
frozen flow on a new machine, in 2 h 8 min, which gave SIGNOFF PASS and every own check with the
figures of run ``third_route`` (setup +29.3 ps, hold +2.45 ps, idle power 13.33%).
``signoff run --release`` passed on it. On that database 5 endpoints lie under 45 ps of setup slack
and 70 under 8 ps of hold slack, so every trial ran

``make eco ECO_VARIANT=eco_trial3 ECO_SETUP_TRIGGER=45 ECO_HOLD_TRIGGER=8 NUM_CORES=12``

with the margins raised to the triggers. The first two trials routed the changed nets in a scratch
session and did not reach a clean routing. The third, ``eco_trial3``, routes them in place among the
database's own wires and passed its own sign-off. The path with nothing to repair was run again
after that change (``make eco ECO_VARIANT=eco_unchanged``) and passed the routed database on with
the same SHA-256 (``26c3e89f...``).

.. image:: eco_trial3.png
   :width: 480

The picture shows the routed database of trial ``eco_trial3``.

Hand-off of release 1.0.1
-------------------------

``make handoff HANDOFF_RUN=rebuild_1_0_1`` rebuilt the hand-off folder from the signed-off
database with the new models in 16 min at 4 threads. Its manifest begins:

.. code-block:: text

   tile_compositor hand-off, run rebuild_1_0_1
   commit 37153eb047e8da18a725d569250d74e86e7a0d56 (clean)
   database build/tile_compositor/results/asap7/tile_compositor/eco/6_final.odb sha256 26c3e89fad0e3d8ea4c636049392124e2ff3b558cc10220379ffdc179e3a595a

The macro check passed (``PASS the LEF and the 4 Liberty models of tile_compositor agree on 271
signal pins``). On the same database, with the views of commit 18b5825, ``make model_check`` passed
at SS (worst -0.13 ps on the AXI4-Lite outputs) and at FF (worst -0.05 ps), and
``make model_check_bad``, ``make model_check_early_bad`` and ``make top_check_bad`` failed as they
must. ``make top_check`` gave these worst slacks in ps at the small top's registers, with the
models and with the flat block:

.. list-table::
   :header-rows: 1

   * - corner
     - registers
     - setup, models / flat
     - hold, models / flat
   * - SS
     - storage neighbour, capture (66)
     - 445.50 / 445.50
     - 318.38 / 318.24
   * - SS
     - AXI4-Lite master, capture (39)
     - 1294.53 / 1294.53
     - 322.89 / 322.95
   * - SS
     - ``m_axis_tready`` launch (1)
     - 705.20 / 705.54
     - -89.08 / -91.07
   * - FF
     - storage neighbour, capture
     - 600.01 / 600.02
     - 206.23 / 206.24
   * - FF
     - AXI4-Lite master, capture
     - 1496.09 / 1496.17
     - 197.70 / 197.71

The negative hold slacks of the launch row come from the test top, whose registers drive the
block's pins with no delay. The largest difference, 2.0 ps, is on that row. With the late models
read for hold as well (``make top_check_bad``), hold at the storage neighbour came out 65.4 ps
better than flat timing at SS and 40.7 ps at FF, which the early models remove.

Hand-off of release 1.0.2
-------------------------

``make handoff HANDOFF_RUN=rebuild_1_0_1 NUM_CORES=12`` rebuilt the folder at commit 83f753c in
about 20 minutes. The database is the same, and the macro check passed again:

.. code-block:: text

   tile_compositor hand-off, run rebuild_1_0_1
   commit 83f753cd04d4bd64b3b6c4b95370503f4aaebbda (clean)
   database build/tile_compositor/results/asap7/tile_compositor/eco/6_final.odb sha256 26c3e89fad0e3d8ea4c636049392124e2ff3b558cc10220379ffdc179e3a595a
   PASS the LEF and the 4 Liberty models of tile_compositor agree on 271 signal pins

Run rebuild_1_0_2
-----------------

``make signoff NUM_CORES=12`` ran in one piece from a clean clone of commit 83f753c, with the lock
beside it, in 2 h 22 min. The router's violations fell as in run ``rebuild_1_0_1`` (23,515,
4,473, 3,651 and so on). Sign-off compared the recorded figures and found them equal, the ECO
stage found no endpoint under zero, and every project check passed (core_clk insertion 338.7 ps,
SLVT 21.58%, idle power 13.33%, 12 scan chains flushed, four-state reset clean):

.. code-block:: text

   [INFO FLW-0132] no endpoint is under the thresholds, so the database is passed on unchanged
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tile_compositor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/tile_compositor.toml --release`` also gave SIGNOFF PASS on that database.

Routing session
---------------

The earlier trial of run ``third_route`` stopped with 821 violations on nets that it had not
changed. We compared what its routing session gave the router with what the route stage gives it:

.. list-table::
   :header-rows: 1

   * - setting
     - route stage
     - earlier ECO
   * - start
     - ``5_1_grt.odb``, guides and no wires
     - ``6_final.odb``, every net routed
   * - layers
     - M2 to M7, clocks M4 to M7 (``flow/route.tcl``)
     - the same file
   * - non-default rules
     - the tree's rules in the database, on wires that the router draws
     - the same rules, on wires read back from the database
   * - via and pin access options
     - none set
     - none set
   * - ``detailed_route``
     - ``-droute_end_iter 64``, one call
     - ``-droute_end_iter 1`` a pass, which runs iterations 0 and 1, up to 4 passes, with every net
       of a marker ripped up between passes
   * - hook scripts
     - ``flow/route.tcl`` before and ``flow/routed_repair.tcl`` after global routing
     - ``flow/route.tcl``, own repair

We first took the iteration schedule for the difference that counts. The route stage needed 8
iterations to clear its 23,515 violations, and after its second iteration it still had 4,473, so
a pass of two iterations could not converge, and ripping up every net of its markers only moved
the violations. Each iteration also walked the whole die, about 17 minutes at 6 threads. The
runs of section Routing in place later showed that the non-default rules on wires read back
from the database are the cause of the violations at the tree's nets.

The next version of the ECO routed only the changed nets. It wrote a DEF, and a scratch
session read it, turned every other routed net into a special net with its shapes as special
wires, and routed with the route stage's settings for 10 iterations a pass. The new wires were
copied back into the database. Where a violation was left, every net of its marker, held ones
too, was routed again in the next pass, six passes at most. In the second trial the router's
checker also ran on the database in boxes around the routed nets, since on the whole die it took
more than the machine's 47 GB (killed by the kernel at 47.8 GB).

Trial eco_trial
---------------

The repair added 86 cells and resized 16, with 215 nets to route. The router's checker had not
yet been added.

.. list-table::
   :header-rows: 1

   * - pass
     - nets
     - violations after each iteration
     - time
   * - 1
     - 215
     - 694, 132, 100, 35, 32, 32, 17, 17, 17, 16
     - 552 s
   * - 2
     - 22
     - 177, 49, 43, 15, 12, 12, 2, 2, 1, 1, 1
     - 275 s
   * - 3
     - 2
     - 34, 15, 2, 0
     - 80 s

The scratch session took 25.5 GB at 6 threads. ``make eco_signoff ECO_VARIANT=eco_trial`` then gave
SIGNOFF FAIL:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed
         fail placement: 4 changes: u_accumulator.g_pipe[2].u_pipe._2015_ (was 106.704 62.91 MX, is 106.65 62.91 MX), ...
   FAIL  routing      5 of 7 items passed
         fail rules/Corner_Spacing/M2: 24 ...
         fail rules/Corner_Spacing/M3: 46 ...
   FAIL  drc          3 of 5 items passed
         fail rule/M2.S.6: 7 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
         fail rule/M3.S.6: 8 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Every other check passed, timing among them. The four moved cells were resized cells that
legalization moved off their sites. The corner spacing markers lie between new wires and held
ones, which the scratch router did not report.

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off database
     - eco_trial
   * - setup at SS
     - +29.3 ps
     - +47.6 ps
   * - hold at FF
     - +2.45 ps
     - +8.0 ps
   * - signal wire length
     - 347,883 um
     - 347,520 um
   * - cells added, resized, removed
     -
     - 86, 16, 0

Trial eco_trial2
----------------

Two fixes followed. A resized cell now keeps its site, and one whose new size would overlap a
start cell keeps its old size (four did). The router's checker runs after each pass in boxes 1 um
around the routed nets. The repair added 86 cells and resized 12, with 203 nets to route.

.. list-table::
   :header-rows: 1

   * - pass
     - nets
     - scratch violations
     - checker markers (boxes)
     - time
   * - 1
     - 203
     - 15
     - 72 (21)
     - 730 s
   * - 2
     - 110
     - 6
     - 72 (10)
     - 510 s
   * - 3
     - 113
     - 0
     - 72 (9)
     - 476 s
   * - 4
     - 110
     - 1
     - 72 (10)
     - 505 s
   * - 5
     - 111
     - 0
     - 72 (10)
     - 444 s
   * - 6
     - 110
     - 0
     - 72 (10)
     - 460 s

The stage stopped with ``[ERROR FLW-0135] routing violations left after 6 passes`` after 55 min,
at 27.3 GB. The same 72 markers came back in every pass, although both nets of each were routed
again each time.

Two faults lay behind this. The checker, called again in the same session, keeps the design that
it read at its first call, so from pass 2 on it reported the wiring of pass 1. In a new session
from the DEF of pass 6, the boxes around that pass's 110 nets held 58 markers at them, none of
them among the 72 by their nets, and all of them corner spacing.
And the scratch router does not report corner spacing against special wires: it reported no
corner spacing marker in any pass of either trial. Routing the neighbours of each marker again
only moves the fault to their own neighbours. The checker also gave single-net end-of-line and
minimum-width markers in a 6 um box on the ``eco_trial`` database with the router's 0.57 um gcell
grid (10, 5 and 4 in three boxes), and none with a 5.7 um grid, where the 4 corner spacing markers
that sign-off also reports remained.

Routing in place
----------------

We then ran the router in place on the ``eco_trial`` database, with every net regular. With the
database as written, its first iteration ended with 834 violations and the second with the same
834, in 12 min 35 s and 11 min 5 s at 12 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 834.
   Viol/Layer          M1     M2     M3     M4     M5
   Metal Spacing      259    509     18     38     10

They are of the kind of the earliest trial's 777, M1 and M2 spacing at the tree's nets. In a
smaller run on a window of the die, those we read lay between a tree net and a rail (for example
``VSS`` and ``clknet_0_u_accumulator/g_bank[1].u_bank/write_clk`` on M2). The route stage's router
had drawn those wires itself under the tree's non-default rules (double spacing) and left them
clean, but read back from the database they break the rules. With the non-default rules taken off
every net, the first iteration ended with no violation in 3 min 46 s, and the checker (5.7 um
grid) found none of the corner spacing markers that it had found in four boxes before.

So the ECO now routes in place. It takes the non-default rules off the nets that keep their
wires, runs the router with the route stage's settings, and puts the rules back. The changed nets
are routed under their own rules. The scratch session, its copy of the wires and the checker in
boxes are gone.

Trial eco_trial3
----------------

The trial ran the ECO of commit 83f753c, in which two comments were reworded after the run. The
repair added 86 cells and resized 12 (4 kept their old size), with 203 nets to route. The stage
took 17 min 17 s at 12 threads, of which 3 min 23 s pin access and 8 min 21 s routing, at
23.5 GB at most.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time
     - wire length
   * - 0
     - 916
     - 4 min 2 s
     - 348,183 um
   * - 1
     - 51
     - 3 min 42 s
     - 348,125 um
   * - 2
     - 43
     - 16 s
     - 348,119 um
   * - 3
     - 0
     - 19 s
     - 348,119 um

Besides the 201 nets that the edit changed, the router routed 323 neighbouring nets again (from
the two DEFs). ``make eco_signoff ECO_VARIANT=eco_trial3`` gave SIGNOFF PASS in about 11 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 236 s
   PASS  routing      6 of 6 items passed, 514 s
   PASS  drc          3 of 3 items passed, 525 s
   SIGNOFF PASS tile_compositor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off database
     - eco_trial3
   * - setup at SS
     - +29.3 ps
     - +40.1 ps
   * - hold at FF
     - +2.45 ps
     - +6.53 ps
   * - signal wire length
     - 347,883 um
     - 348,120 um
   * - cell area
     - 8,763.95 um2
     - 8,771.14 um2
   * - cells added, resized, removed
     -
     - 86, 12, 0

Setup came out under the trial's 45 ps trigger, at 36.9 ps in the stage's own extraction and
40.1 ps at sign-off, since the repair's margin covered only its estimate of the new wires. The
trigger is raised only to give the trial work, and the limit is zero.

The stage's stop on routing violations was seen to fail once. The same trial with the router cut
to its first two iterations (``DETAILED_ROUTE_END_ITERATION=1``, variant ``eco_bad_iterations``, 3
threads) gave the same 916 and 51 violations and ended with
``[ERROR FLW-0135] 51 routing violations left``, and ``make eco`` failed.

What failed or was not run
--------------------------

* The first two iterations walk the whole die, about 4 minutes each at 12 threads, so the router
  does not work on the changed region alone.
* The router routes neighbours again (323 nets in this trial), and a neighbour of the tree's
  nets is then routed without their non-default spacing. Sign-off's frozen table does not cover
  routing, and its timing passed.
* Our own checks (lane capture, power ratio, scan shift, four-state reset) were not run on the
  trial's database. They stand on the signed-off database, which the ECO leaves unchanged when no
  endpoint is under zero.
