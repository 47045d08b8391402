# Tile compositor

The tile compositor merges the warped pixels of up to 30 microcameras of a multiscale gigapixel camera into normalized 16x16 tiles.
Pixels arrive from one warp die on four source-synchronous DDR lanes at 1.0 GHz, are weighted into eight tile slots held in 128x64 SRAM banks, and leave with their 8x8 and 4x4 levels as 64-beat packets on a 64-bit AXI4-Stream at 1.125 GHz.
Registers are on a 32-bit AXI4-Lite port at 562.5 MHz.
The block is one flat level (`tile_compositor`) in ASAP7, with about 48,000 cells, eight `fakeregfile_128x64` banks and four `fakeregfile_32x46` lane FIFOs.

![placed layout](runs/placed.png)

## Status

The RTL and its testbench are complete at full size (`PIPES` = 5), and the design is placed on its floorplan with setup met at the slow corner after a placement repair (ideal clocks).
It is not signed off. Clock trees, routing, GDS and the whole sign-off run have not been done yet, so those checks stand in `signoff/pending`, and the RTL is not frozen.
The figures below come from commits a339c3c to 1ca8f95, as each row says.

| closed | open |
| --- | --- |
| every bench run passes on the RTL, including the sustained workload at the full lane rate | clock trees, hold, routing, GDS, every layout and deck check |
| mutant and coverage bars met on the RTL | power, idle ratio, IR drop and the lane capture report |
| Murphi models of the slot protocol and the accumulate pipeline pass (`make model`) | scan shift simulation through the chains |
| floorplan, pins, macros, power grid and scan chains placed by script; placed setup met with 24% SLVT | the four-state reset simulation, which Icarus cannot build from the RTL yet (`signoff/pending`) |

## Targets

Figures come from the runs named in `runs/runs.csv` at the commit given there. Figures that rest on the typical-only SRAM views are estimates.

| target | limit | measured | run |
| --- | --- | --- | --- |
| lane words accepted per core cycle, reference workload | at least 3.55 | 3.556 | bench `workload` at a339c3c |
| words dropped in that run | 0 | 0 | bench `workload` at a339c3c |
| tile service at full output rate | under 72 cycles per tile | 64 | bench `workload` at a339c3c |
| cells | about 48,000 (at most 96,000) | 47,166 with `PIPES` = 5 | `reader_loop` synthesis at 1ca8f95 |
| core outline | 1.5:1 at 52% | 164.81 x 109.89 um (die 169.17 x 114.22 um) | `reader_loop` at 1ca8f95 |
| `core_clk` setup, placed, SS with 5% OCV | no worse than -45 ps | +16.1 ps after placement repair (-87.5 ps before) | `reader_loop` at 1ca8f95 |
| `cfg_clk` and `rx_clk<k>` setup, placed | no worse than 5% of the period | +28.9 ps and +82.5 ps | `reader_loop` at 1ca8f95 |
| SLVT share of instances | at most 25% | 24.0% (SLVT cells over all standard cells but taps) | `reader_loop` at 1ca8f95 |
| mutants caught | 85% of all, 70% in control | 30 of 30, 19 of 20 | `signoff --only mutants` at a339c3c |
| RTL coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | `signoff --only coverage` at a339c3c |
| lane capture spread and insertion | 20 ps, 350 ps | not measured: no clock tree yet | |
| `core_clk` and `cfg_clk` insertion and skew | 350 ps, 80 ps | not measured: no clock tree yet | |
| hold at SS and FF | not negative | not measured: ideal clocks only (-12.5 ps before any tree or hold repair) | |
| idle standard-cell power | at most 15% of full load | not measured | |
| static IR drop | 2.5% per rail | not measured | |

Setup figures at placement use ideal clocks and placement parasitics. Every figure that rests on the SRAM macros' typical-only views is an estimate.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds behavioural models of the two SRAM macros with their LEF pins |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model of the packets, and the Murphi models with `model.mk` |
| `scripts/` | the workload generator, the floorplan check and the four-state reset check |
| `tests/cases/` | generated bench inputs (each file names its generator) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | the OpenROAD-flow-scripts configuration and the hook scripts, by stage |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and models |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the tools installed beside it: Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Icarus Verilog and KLayout.
`make model` also needs rumur (Debian package) and gcc.

## Use

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: lock, design, bench, mutants and coverage through `signoff`, the flow through global placement, `signoff --early` on the placed database and the floorplan check, with a bad floorplan that it must reject. It took 27 minutes at 8 threads from a clean clone of a339c3c, over the 20 minutes aimed at, of which the flow is 19 |
| `make synth`, `make floorplan`, `make place`, `make placed` | the flow stages, each from the database of the stage before; `placed` is the timing repair on the detailed placement |
| `make model` | the Murphi models, outside CI |
| `make signoff` | the whole flow and the whole sign-off run |
