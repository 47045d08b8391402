Third routed database
=====================

Run ``third_route`` is the flow of commit fe25567 at 12 threads, run stage by stage in one checkout
(``make floorplan``, ``place``, ``cts``, ``route``, ``finish``, ``eco``), then the whole sign-off run
and the project's own checks. It is the first run with the data net rules, the design repair after
every timing repair and the 10 ps hold margin. It is also the first on a new machine, so its run
times do not compare one to one with those of run ``second_route``. The sign-off run gave
SIGNOFF PASS.

``make signoff NUM_CORES=12`` then ran in one piece from a clean clone of commit 014a60a, whose
flow files are those of the staged run, in 2 h 9 min and 24.5 GB at most. It gave SIGNOFF PASS
and every project check passed, with the same figures as the staged run: setup +29.3 ps, hold
+2.45 ps, 349,732 um of wire after detailed routing, ``core_clk`` insertion 338.7 ps, idle power
13.33%. Its databases match the staged run's stage by stage up to the tree stage; from global
routing on the files differ in their bytes but not in any figure that we compared.

.. image:: third_route.png
   :width: 480

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2 minutes
     - 48,024 cells
   * - floorplan and grid
     - 1 minute
     - floorplan IR check 1.17% (VDD), 1.27% (VSS), feed points unchanged
   * - placement and its repair
     - 9 minutes
     - 1,585 slew and 525 fanout violations against the data net rules, mended with 4,634 buffers;
       setup +20.0 ps at SS (ideal clocks), 50,766 cells
   * - clock tree and its repair
     - 11 minutes
     - 3,699 hold buffers, setup +25.1 ps after the repair
   * - global routing and its repair
     - 8 minutes
     - no overflow (M2 at 44.2%, M7 at 1.5%), 458 hold buffers, setup +17.5 ps, hold +9.2 ps
   * - detailed routing
     - 54 minutes
     - 23,515 violations after the first iteration, none after the eighth
   * - fill, final report, GDS
     - 4 minutes
     - setup +29.3 ps
   * - ECO
     - 6 minutes
     - no endpoint fails, so the database is passed on unchanged
   * - sign-off run
     - 12 minutes
     - SIGNOFF PASS
   * - own checks
     - 34 minutes
     - all pass

Setup
-----

Run ``second_route`` lost 38 ps of setup between the global route's estimate and the extracted
wires. Its worst path had two INVx1 cells driving 8 and 9 loads at up to 165 ps and a BUFx6f
driving 64 loads. The flow's constraints now hold data nets to 120 ps of transition and a fanout
of 16, so that ``repair_design`` builds trees for such drivers before ``repair_timing`` sizes the
paths. Placement's design repair found 1,585 slew and 525 fanout violations and mended them with
4,634 buffers. The repairs after the tree and after global routing aim 25 ps above zero.

``make rc_correlation`` extracted the final database and fitted the resistance and capacitance per
micron of each layer to the 57,317 signal nets. On the detailed routes the platform's values are
right for capacitance within 1 to 19% but give M2 1.55 times and M3 1.16 times the extracted
resistance:

::

   layer    nets   share  R platform    R fitted  ratio  R rms%  C platform    C fitted  ratio  C rms%
   M2      54414   21.6%  4.6231e-02  2.9760e-02  0.644     0.3  1.8454e-01  1.8199e-01  0.986    28.2
   M3      53969   35.2%  3.6325e-02  3.1289e-02  0.861     0.3  1.5396e-01  1.6747e-01  1.088    28.5
   M4      19814   23.5%  2.0308e-02  1.7996e-02  0.886     0.2  1.8943e-01  2.0121e-01  1.062    20.3

On the worst 100 endpoints the global route's estimate is now pessimistic, by 16.4 ps on average.
The fitted values correlate no better with the extraction, either fitted on the detailed lengths
(0.38 against 0.40) or on the global route's lengths (0.32), because the global routes are longer
than the detailed ones and the fit cannot tell length from resistance. The flow therefore keeps
the platform's values.

.. list-table::
   :header-rows: 1

   * - worst 100 endpoints at SS
     - estimate minus extraction, mean
     - largest
     - correlation
   * - platform values
     - -16.4 ps
     - +21.0 ps
     - 0.40
   * - fitted on detailed lengths
     - -19.0 ps
     - +16.7 ps
     - 0.38
   * - fitted on global-route lengths
     - -13.1 ps
     - +24.8 ps
     - 0.32

The worst setup path at sign-off now runs from the dispatcher's pick register to bank 6's read
clock gate enable, at +29.3 ps. The forwarding path of run ``second_route`` no longer limits, so
the bank read data register per pair of pipes was not needed and the RTL is unchanged.

Hold
----

Hold at FF missed by 0.5 ps at sign-off in run ``second_route`` with an 8 ps margin. A first tree
stage at 15 ps added 6,265 hold buffers, about 450 for each picosecond, mostly on scan inputs, so
the margin is 10 ps in both modes, which the flow's constraints time together. Hold at FF is
+2.45 ps at sign-off, on the scan input of ``u_accumulator/g_bank[2].u_bank/write_data_q[26]``.

The hop of run ``second_route`` from a pipe register to the scheduler's ``slot_busy[7]`` was a
link between neighbours in the placement order, not a stray one. In this run the chain links are
2.5 um long on average and every ``slot_busy`` link is under 6.3 um. The longest are the links
between a lane's falling-edge and rising-edge flops (99.8 and 71.2 um) and a few at the ends of
the 10 um columns.

Signal slew
-----------

Run ``second_route`` left 5 pins over the Liberty limit of 320 ps, because the repair after global
routing sized for timing last. ``repair_design`` now runs after the last timing repair of
placement, of the tree stage, of global routing (``flow/routed_repair.tcl``) and of the ECO. At
sign-off no pin is over, and the worst data pin is well under the data net rule. The worst pin at
SS is a clock pin, ``clkbuf_0_lanes[1].u_fifo/read_clk/A`` at 151 ps, since lane 1's FIFO read
gate drives both that buffer and the FIFO's ``rclk``, 33 um away. The clock slew at TT is 43.9 ps
against 60 ps.

``core_clk`` insertion
----------------------

``core_clk`` insertion at SS is 338.7 ps (343.7 ps in run ``second_route``), not the 320 ps aimed
at. We read the tree of the first tree stage of this run with placement parasitics:

* The root buffer stands at the centre of the die (80, 56 um), 58 um from the north pin, and
  reaches it at 37.5 ps, the port's driving cell included.
* The west half hangs from ``clkbuf_1_0_0_core_clk`` behind two of the tree builder's delay
  buffers (``delaybuf_28`` and ``delaybuf_27``, 26 and 29 ps), which pad it to the east half's
  depth, then a leaf buffer, a clock gate and two levels of the gated tree.
* The latest registers are the lane readers and the lane FIFOs' read pointers at the west edge
  (327 to 342 ps), the earliest are pipe and normalizer registers near the banks (279 ps).
* Taking ``delaybuf_28`` out would take 26 ps from the whole west half, but the west half also
  holds registers within about 11 ps of the earliest, so the skew of both clocks would rise to 74 ps.
* The tree builder's ``-delay_buffer_derate 0`` and sink clusters of 40 (diameter 60 or 100 um)
  changed neither the number of delay buffers (43 to 48) nor the latest arrival (313 to 314 ps,
  midway between early and late) on the same placement.

The insertion stays under its 350 ps limit with 11.3 ps to spare. Bringing it to 320 ps needs a
different tree structure, for instance the clock gates of the west edge fed from a trunk of their
own, which this run does not try.

Detailed routing
----------------

The first iteration left 23,515 violations (24,390 in run ``second_route``), almost all on M2:

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0   1409      0    228      0    145
   Metal Spacing       61      0    597      0   1214      0    355
   Recheck             18      0   3561      0   2213      0    486
   Short                0      1   2041     75    507     17    376
   eolKeepOut           0      0   7746      0    834      0    708

They are end-of-line and short violations of M2 next to cell pins, the pin access of a layer at
44.2% of its capacity after global routing. The route converged in eight iterations and 54
minutes, against nine and 1 h 55 min in run ``second_route`` on the machine before. The report
of the first iteration is not written by the flow, so where on the die these violations lie was
not read; a lower M2 share in global routing or cell padding in the pipe and crossbar channels
are the candidates for the next run.

ECO
---

On this database the ECO found no endpoint failing and passed it on unchanged:

::

   [INFO FLW-0131] before repair: worst setup 29.3 ps (0 endpoints failing), worst hold 2.4 ps (0 failing)
   [INFO FLW-0132] no endpoint fails, so the database is passed on unchanged

This is the stage's path with nothing to repair.

For its path with a real repair we ran the trial ``make eco ECO_VARIANT=eco_trial
ECO_HOLD_TRIGGER=5 NUM_CORES=6`` on the same database, so that the four endpoints under 5 ps of
hold started a repair:

::

   [INFO FLW-0131] before repair: worst setup 29.3 ps (0 endpoints under 5 ps), worst hold 2.4 ps (4 under 5 ps)
   [INFO RSZ-0034] Found 23 slew violations.
   [INFO FLW-0131] repaired: worst setup 29.3 ps (0 endpoints under 5 ps), worst hold 5.3 ps (0 under 5 ps)
   [INFO FLW-0133] 26 cells added, 10 resized, 0 removed, 81 nets to reroute
   [INFO DRT-0199]   Number of violations = 1516.
   [INFO DRT-0199]   Number of violations = 821.
   [INFO FLW-0139] routing pass 1: 821 violations
   [INFO FLW-0141] 621 nets in the violations routed again from their guides

Each router iteration took about 17 minutes at 6 threads over the whole die. Of the 821
violations, 777 were metal spacing on M1 and M2, and their sources were clock nets (755 times)
and the supply rails (638 times), on nets that the ECO had not changed, with no leaf buffer moved.
So the ECO's routing session judges the tree's existing wiring against the rails differently from
the flow's route stage, which left it with no violation. We stopped the trial in its second pass,
1 h 0 min into the stage, to keep memory for the clean-clone run, so the stage's path with a real
repair is still not proven. The clock nets named in the markers that we read (``delaynet_0_rx_clk3``,
``lanes[0].u_reader/g_prefetch[1].capture_clk``) carry the tree's non-default rules, which 276 of
the 1,234 clock nets have (128 rules in the database). The next step is to compare the ECO's
routing settings with those of the flow's route stage on these nets, the non-default rules first.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``second_route``
     - ``third_route``
   * - cells after global routing
     - 52,909
     - 58,258
   * - setup at SS after global routing
     - +15.2 ps
     - +17.5 ps
   * - setup at SS, sign-off
     - -22.9 ps (19 endpoints)
     - +29.3 ps
   * - hold at FF, sign-off
     - -0.5 ps
     - +2.45 ps
   * - pins over the Liberty slew limit
     - 5
     - 0
   * - static IR drop (sign-off)
     - 2.36%
     - 2.41%
   * - clock slew at TT
     - 39.1 ps
     - 43.9 ps
   * - ``core_clk`` insertion at SS
     - 343.7 ps
     - 338.7 ps
   * - skew of both core clocks at SS
     - 56.8 ps
     - 68.4 ps
   * - utilization
     - 60.9%
     - 63.3%
   * - SLVT share
     - 21.97%
     - 21.58%
   * - idle power, share of full load (estimate)
     - 13.65%
     - 13.33%
   * - sign-off power at TT (estimate)
     - 103.6 mW
     - 104.1 mW
   * - standard cell area
     - 8,350 um2
     - 8,764 um2

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - lane capture spread, worst lane and edge
     - 1.6 ps
     - 1.6 ps
   * - lane capture window margin, least
     - 93.5 ps
     - 123.7 ps
   * - lane clock insertion, worst lane
     - 228.9 ps
     - 132.5 ps
   * - ``core_clk`` insertion
     - 338.7 ps
     - 241.6 ps
   * - ``cfg_clk`` insertion
     - 298.0 ps
     - 192.2 ps
   * - skew of both clocks' registers
     - 68.4 ps
     - 65.2 ps

The scan shift through the 12 chains (9,579 flops), the four-state reset check and the floorplan
IR check passed.

What was not run
----------------

* The staged run was repeated by one ``make signoff`` in a clean clone (above), whose sign-off
  run had no lock to compare, since the clone lies outside the project's folder; the staged run's
  sign-off passed the lock check.
* The static IR drop rose to 2.41% with the larger cell count, 0.09 points under its limit.
* The clock tree's ``core_clk`` insertion was not brought to 320 ps.
* The ECO's path with a real repair did not finish (trial ``eco_trial`` above).
