# Tile compositor

The tile compositor merges the warped pixels of up to 30 microcameras of a multiscale gigapixel camera into normalized 16x16 tiles.
Pixels arrive from one warp die on four source-synchronous DDR lanes at 1.0 GHz, are weighted into eight tile slots held in 128x64 SRAM banks, and leave with their 8x8 and 4x4 levels as 64-beat packets on a 64-bit AXI4-Stream at 1.125 GHz.
Registers are on a 32-bit AXI4-Lite port at 562.5 MHz.
The block is one flat level (`tile_compositor`) in ASAP7, with about 48,000 cells, eight `fakeregfile_128x64` banks and four `fakeregfile_32x46` lane FIFOs.

![routed database](runs/third_route.png)

## Status

The RTL is frozen at commit ea2199d. From then on an RTL change needs a reason from a report, a review or a failing test, given in its commit.
The outline is fixed with it: die 169.775 x 114.629 um (19,461 um2), core 165.40 x 110.16 um.

The design is signed off.
`make signoff NUM_CORES=12` ran in one piece from a clean clone of commit 014a60a in 2 h 9 min, from the RTL to the GDS with the ECO stage, and gave SIGNOFF PASS with nothing in `signoff/pending`; every project check passed on its database (`runs/third_route.rst`).
On a new machine it ran again in 2 h 8 min in one checkout of commit 7050af3, whose flow files through `finish` are those of 014a60a (run `rebuild_1_0_1`, `runs/eco_trial.rst`). Its own checks ran with the report fix of 10c76e7, and its ECO stage with the ECO changes then in progress, which took the path with nothing to repair. It gave SIGNOFF PASS with the same figures, every project check passed, and `signoff run --release` passed on its database.
The ECO stage found no failing endpoint and passed the routed database on unchanged, with the same SHA-256.
The ECO stage with a real repair passed its own sign-off in trial `eco_trial3`, with the ECO of commit 83f753c (`runs/eco_trial.rst`).
`make signoff NUM_CORES=12` then ran in one piece from a clean clone of 83f753c, with the lock beside it, in 2 h 22 min (run `rebuild_1_0_2`): SIGNOFF PASS with the recorded figures compared and equal, every project check passed, and the ECO stage passed the routed database on unchanged. `signoff run --release` then passed on that database.
Figures come from run `third_route` unless the targets table names another run. The status below holds for commit 83f753c.

| closed | open |
| --- | --- |
| every sign-off check, in one `make signoff` from a clean clone of 014a60a and again in run `rebuild_1_0_1`: setup +29.3 ps at SS and hold +2.45 ps at FF in both modes, no pin over the Liberty slew limit, static IR drop 2.41%, clock slew 43.9 ps at TT, DRC, LVS, routing, bench, gatesim, coverage, mutants, equivalence, crossings and the rest; `signoff run --release` | the ECO's router walks the whole die in its first two iterations (about 4 minutes each at 12 threads) and routes some neighbours of the changed nets again (323 in trial `eco_trial3`). These and the changed nets may pass the tree's nets at the default spacing rather than the tree's double spacing |
| lane capture, `core_clk` and `cfg_clk` insertion and skew, idle power ratio, SLVT share, scan shift, four-state reset and floorplan IR, on the signed-off database | `core_clk` insertion is 338.7 ps at SS, 11.3 ps under its limit; a tree structure that brings it to about 320 ps is not yet designed |
| the ECO stage's path with nothing to repair, run again in run `rebuild_1_0_1` and after the change to routing in place (variant `eco_unchanged`, the same SHA-256) | static IR drop at sign-off is 0.09 points under its limit |
| the ECO stage with a real repair: trial `eco_trial3` (86 cells added, 12 resized, 203 nets) routed in place to no violation in four router iterations, 17 minutes for the whole stage at 12 threads, and `make eco_signoff` gave SIGNOFF PASS (setup +40.1 ps, hold +6.53 ps) | the project's own checks were not run on a trial's database |
| CI in 11.9 minutes at 8 threads from a clean clone of 6f618dd (16.2 at 2 threads from one of fe25567, beside a detailed route) | mutant 108 (a bank's write port clock gate enable) survives: it changes only the macro's idle writes, which the bench cannot see from the ports, and sign-off's set-aside analysis stopped at 8 time frames |
| hand-off views of the signed-off database (`make handoff HANDOFF_RUN=rebuild_1_0_1`): GDS, LEF, an early and a late Liberty model at SS and at FF with the block's OCV, both netlists, SPEF and SDC, lane pin table, capture and power reports | `make model_check` measures flat timing as `make views` does, so `make top_check` is the independent comparison; neither covers the reset and `scan_in` arcs |
| `make model_check` at SS and FF, early and late (worst 0.13 ps, 3 ps allowed), `make top_check` of a small top with the models against flat timing (worst 2.0 ps), `make macro_check`; their bad-input cases fail | `make views` takes about 17 minutes at 2 threads |
| the lane capture report prints cleanly (OpenROAD's standard output had repeated pieces of long writes) | |
| Murphi models of the slot protocol and the accumulate pipeline pass (`make model`) | |

## Release

Release 1.0 is commit 014a60a. `make signoff` rebuilt it from a clean clone with SIGNOFF PASS, and `signoff run --release` passed on the same flow's database. The repository carries no tag, so releases are named by commit.

Release 1.0.1 is commit 37153eb. Its signed-off database is the same as that of 1.0: the RTL and the flow's files through `finish` are unchanged, and `make signoff` rebuilt it with the same figures (run `rebuild_1_0_1`). It changes, from 1.0:

- hand-off views: an early and a late Liberty model at each corner, with the block's OCV, and the rule for loading them in the integration notes, section Hand-off views;
- checks of the views: `make model_check` at both corners, early and late, with a second bad-input case, and `make top_check`;
- the ECO stage: the changed nets are routed in a scratch session of their own, resized cells keep their sites, and the ECO has its own sign-off configuration (`make eco_signoff`). Its path with a real repair is not yet clean;
- the own reports print a line at a time, so the lane capture report is written cleanly.

Its hand-off folder (`make handoff HANDOFF_RUN=rebuild_1_0_1`) holds the views of the table in the integration notes, section Hand-off views. Its manifest names commit 37153eb with a clean tree.

Release 1.0.2 is commit 83f753c. Its signed-off database and hand-off views are those of 1.0.1. It changes the ECO stage only: the changed nets are routed in place among the database's own wires, with the tree's non-default rules taken off the nets that keep their wires, and its path with a real repair passed its own sign-off in trial `eco_trial3`. The hand-off folder was rebuilt at that commit (`make handoff HANDOFF_RUN=rebuild_1_0_1`), and its manifest names commit 83f753c with a clean tree. The items in the open column above stay open in it.

## Targets

Figures come from run `third_route` (flow of fe25567, sign-off at 014a60a) and the checks named. Figures that rest on the typical-only SRAM views are estimates.

| target | limit | measured | check |
| --- | --- | --- | --- |
| lane words accepted per core cycle, reference workload | at least 3.55 | 3.556 | bench `workload` |
| words dropped in that run | 0 | 0 | same |
| tile service at full output rate | under 72 cycles per tile | 64 | same |
| cells | about 48,000 (at most 96,000 planned) | 48,024 synthesized; 44,632 cells without buffers and ties at sign-off | synthesis; sign-off `size` |
| outline | 1.5:1 at 52% | core 165.40 x 110.16 um at 52.1% | `one_gate_level` floorplan at 1588710 |
| setup, extracted parasitics, SS with 5% OCV, both modes | not negative | +29.3 ps | sign-off `slack` |
| hold, extracted parasitics, SS, TT and FF, both modes | not negative | +2.45 ps at FF | same |
| signal slew | Liberty limit (320 ps) | 151 ps worst, on a clock buffer input at SS | sign-off `electrical` |
| global routing overflow, detailed routing violations | 0 | 0 and 0 | flow; sign-off `routing` |
| static IR drop | 2.5% per rail | 2.41% VDD, 2.37% VSS (estimate); 1.17% and 1.27% at the floorplan | sign-off `ir`; `make floorplan_ir` |
| clock slew | at most 60 ps | 43.9 ps at TT | sign-off `clocks` |
| SLVT share of standard cells | at most 25% | 21.58% | `make clock_trees` |
| utilization of cells and macros | | 63.3% | same |
| lane capture spread (SS, FF) | at most 20 ps | 1.6 ps, 1.6 ps; window margins at least 93.5 ps | `make lane_capture` |
| lane clock insertion | at most 350 ps | 228.9 ps at SS | same |
| `core_clk` and `cfg_clk` insertion at SS | at most 350 ps | 338.7 ps and 298.0 ps | `make clock_trees` |
| `core_clk` and `cfg_clk` skew (SS, FF) | at most 80 ps | 68.4 ps, 65.2 ps | same |
| idle standard-cell power | at most 15% of full load | 13.33% (estimate) | `make power_ratio` |
| mutants caught | 85% of all, 70% in control | 100%, 95% in control | sign-off `mutants` |
| RTL coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | sign-off `coverage` |

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds behavioural models of the two SRAM macros with their LEF pins |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model of the packets, and the Murphi models with `model.mk` |
| `scripts/` | the workload generator, the floorplan check, the supply feed points, the wire model correlation, the hand-off writers, and the project's own checks: IR drop at the floorplan, lane capture and clock tree reports, idle power ratio, scan shift and four-state reset simulations, the Liberty model and macro read checks |
| `tests/cases/` | generated bench inputs (each file names its generator) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | the OpenROAD-flow-scripts configuration and the hook scripts, by stage |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and models |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the tools installed beside it: Yosys with read_slang, OpenROAD (with its `sta`) and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Icarus Verilog, KLayout and Python 3.
`make model` also needs rumur (Debian package) and gcc.

## Use

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: lock, design, bench, mutants and coverage through `signoff`, beside the flow through global placement, then `signoff --early` on the placed database, the floorplan check, with a bad floorplan that it must reject, and the floorplan IR check. It took 11.9 minutes at 8 threads with an empty HOME from a clean clone of 6f618dd (9.7 for the flow and the function checks side by side, 2.2 for the rest), and 16.2 minutes at 2 threads from one of fe25567 with a detailed route beside it |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, each from the database of the stage before; placement ends with a timing repair, whose reports `make placed` prints |
| `make eco` | the timing repair of the routed database with its extracted parasitics, written as the flow variant `eco`, which is the database that is signed off; endpoints under zero slack start it, and `ECO_VARIANT` and `ECO_SETUP_TRIGGER` or `ECO_HOLD_TRIGGER` run a trial in a variant of its own. The changed nets are routed in place among the other wires, with the tree's non-default rules taken off the nets that keep their wires meanwhile |
| `make eco_signoff ECO_VARIANT=NAME` | the sign-off of an ECO's database under `signoff/tile_compositor_eco.toml`: the block's limits with a frozen table of what the ECO may change, in `build/signoff/tile_compositor_NAME` |
| `make rc_correlation` | the per-layer wire resistance and capacitance fitted to the extraction of the routed database, and the worst 100 endpoints on the global route's estimate against the extracted wires |
| `make views` | the abstract LEF and an early and a late Liberty timing model at SS and FF of the signed-off database, with its derates, each corner in a session of its own |
| `make handoff HANDOFF_RUN=NAME` | the hand-off folder `build/tile_compositor/handoff`: GDS, LEF, the four Liberty models, the netlist with and without supply pins, the sign-off SPEF of each corner, one SDC per mode written by the timing tool, the lane pin table, the capture and power reports and a manifest |
| `make model_check`, `make macro_check` | the early and late Liberty models against the flat database with its derates at SS and FF (setup, hold and clock-to-output of the lane, stream and AXI4-Lite ports within 3 ps), and the LEF and Liberty read into OpenROAD as a macro; `model_check_bad`, `model_check_early_bad` and `macro_check_bad` must fail |
| `make top_check` | a small top in OpenROAD with registers on the stream, AXI4-Lite and lane ports, timed with the views and with the flat block; slacks within 3 ps, and `top_check_bad` must fail |
| `make floorplan_ir` | the static IR drop of the floorplan's grid from the committed feed points, with each memory at its budget (2.0 and 0.6 mW) and 35 mW of standard cells spread over the tap cells |
| `make lane_capture`, `make clock_trees`, `make power_ratio`, `make scan_shift`, `make reset_x_check` | the project's own checks, on the signed-off results |
| `make power_sources` | writes the supply feed points of the IR check from the floorplan's grid |
| `make model` | the Murphi models, outside CI |
| `make signoff` | the whole flow, the ECO stage, the whole sign-off run and the project's own checks. It ran in one piece from a clean clone of 014a60a at 12 threads in 2 h 9 min, with detailed routing about 50 minutes and 24.5 GB of memory at most |
