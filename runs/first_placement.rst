First synthesis and placement
=============================

This run took the integrated RTL through hierarchical synthesis at the slow corner, the
floorplan, the power grid, the scan flop swap, global placement with the chains stitched, and
once through detailed placement. The flow stops after global placement for now, so there is no
clock tree, routing or sign-off figure yet.

Cells per unit
--------------

Synthesis gave 45,395 cells and the 12 macros with four pipes, against the plan's 48,000.
The counts come from ``synth_units.txt``, which the synthesis step writes.

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells
     - budget
   * - lane receivers, FIFOs and readers
     - 4
     - 8,991
     - 6,000
   * - scheduler
     - 1
     - 4,514
     - 4,500
   * - dispatcher and crossbar
     - 1
     - 5,981
     - 6,500
   * - accumulate pipes
     - 4
     - 5,400
     - 16,000
   * - bank wrappers
     - 8
     - 3,584
     - 2,000
   * - drain, normalizers and reducer
     - 1
     - 12,720
     - 8,500
   * - packer and stream output
     - 1
     - 1,217
     - 2,000
   * - registers and counters
     - 1
     - 2,919
     - 3,000

The pipes are a third of their budget and the normalizers most of the excess.
The floorplan step sized the core from these cells and the macros at 52% (162.43 x 108.27 um).
The plan's estimate was 156 x 104 um.

Threshold voltages
------------------

ABC maps for delay and takes SLVT wherever it may, so about a third of the cells are SLVT,
over the 25% bar. Leaving SLVT out costs 81 to 83 ps at placement. The first voltage in the
list also gives the flops, and LVT flops gained 57 to 59 ps over RVT ones.

.. list-table::
   :header-rows: 1

   * - voltages, first gives the flops
     - SLVT
     - WNS at global placement
     - TNS
   * - RVT LVT SLVT
     - 31.0%
     - -238.6 ps
     - -98.6 ns
   * - RVT LVT
     - 0%
     - -321.5 ps
     - -144.3 ns
   * - LVT RVT SLVT
     - 32.2%
     - -181.3 ps
     - -36.5 ns
   * - LVT RVT
     - 0%
     - -262.4 ps
     - -222.1 ns

We keep LVT RVT SLVT. With five pipes (47,861 cells, core 165.56 x 110.16 um) that order
reached -168.4 ps and -65.4 ns at global placement, with 30.8% SLVT. The SLVT share has to come down by recovery on paths with slack once
the tree is built, and the figure is still open.

The worst path before repair runs from a lane reader's ``pixel_valid`` through the dispatcher's
pick back into another reader's window (1,059 ps against 820 ps required). The flop drove
24.8 fF with a 393 ps slew there, which the repair after placement improves
(-166.8 ps after detailed placement), but the loop through the dispatcher stays the longest.

Faults found by the placed checks
---------------------------------

The checks after global placement found three faults in the flow, now fixed:

- ``check_setup: Warning: There are 5730 unconstrained endpoints``, all ``SE`` pins. The flow
  constraints had cut every path from ``scan_en``. They now time it and cut only ``scan_mode``.
- ``supply pin u_accumulator/u_dispatcher/place4354/VDD is not on VDD`` and thousands like it.
  The buffers that placement and repair add were left off the supply nets. Each of those steps
  now ends with ``global_connect``.
- ``scan_in[3]`` to the first, falling-edge flop of the lane 3 chain missed setup by 54 ps in the
  functional constraints, since a 45% input budget leaves 50 ps of a half cycle. Scan enable is
  low in that mode, so the functional constraints now check only hold from ``scan_in``.

Early sign-off on the placed database passed ``sdc``, ``constrained``, ``exceptions`` and the tap
rule. The crossings check, run on the placed netlist, passed its four items.

Not checked
-----------

Clock tree, routing, IR drop, power and every corner's slack after extraction. The bump
coordinates in the sign-off configuration were taken from this outline, so they move with it.
