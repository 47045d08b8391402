# Tile compositor

The tile compositor merges the warped pixels of up to 30 microcameras of a multiscale gigapixel camera into normalized 16x16 tiles.
Pixels arrive from one warp die on four source-synchronous DDR lanes at 1.0 GHz, are weighted into eight tile slots held in 128x64 SRAM banks, and leave with their 8x8 and 4x4 levels as 64-beat packets on a 64-bit AXI4-Stream at 1.125 GHz.
Registers are on a 32-bit AXI4-Lite port at 562.5 MHz.
The block is one flat level (`tile_compositor`) in ASAP7, with about 49,000 cells, eight `fakeregfile_128x64` banks and four `fakeregfile_32x46` lane FIFOs.

![routed database of runs clock_repair and vt_recovery](runs/clock_repair.png)

## Status

Release 1.2.2 is release 1.2's layout of the repaired RTL with its clock trees mended on the routed database and its slack-rich logic cells moved to slower threshold flavours, in the outline fixed at RTL freeze (commit ea2199d): die 169.775 x 114.629 um (19,461 um2), core 165.40 x 110.16 um.
The RTL carries ECO 1 in place and the repairs listed under Release. Its database is the ECO's result of runs `clock_repair` (`runs/clock_repair.rst`) and `vt_recovery` (`runs/vt_recovery.rst`) on the routed database of run `fourth_route` (`runs/fourth_route.rst`).
`signoff run signoff/tile_compositor.toml --record` gave SIGNOFF PASS on the database of release 1.2.2, with 28 checks passed. **Release 1.2.2 is not signed off as a whole:** the idle power ratio at SS misses its target and stands in `signoff/pending`, and `make signoff` has not run in one piece from a clean clone of the release commit. Every other project check passes.
The flow stages ran from commit 528e4b6, whose RTL, constraints and flow settings are those of the release. The clock repair, its sign-off and own checks ran in the same checkout with the ECO files of commit 6205e62 and the pending list of commit 55a740a copied in. The leakage pass ran with the script of commit b61e807 on that result, and its final report, sign-off and own checks in that checkout at 55a740a. The hand-off folder of release 1.2.2 and its view checks were built there at bdbd6c3 with a clean tree. The ECO's second round and its shift pass ran as separate make targets, which `make eco` now runs in order by itself.
The figures below come from run `vt_recovery`, and from run `clock_repair` where the leakage pass changed nothing (clock figures, lane capture).

| closed | open |
| --- | --- |
| the repairs, each with a bench run that fails on the RTL of release 1.1 and passes now: `stall` (48-cycle stalls at 24 phases with the lanes in step), `recovery` (no word dropped after the catch-up of a 1,500-cycle stall), `reset_outputs` (stream and AXI4-Lite ports low at every edge of their reset) | idle standard-cell power 17.37% of full load at SS, 0.63 V, 100 C against 15% (`make power_ratio`, estimate), down from 19.36% with the leakage pass; SLVT cells still carry 78.6% of it, and 1,157 of the 2,098 left drive clock nets |
| sign-off on the routed database: setup +10.1 ps at SS, hold +5.0 ps at FF, both modes, clock-pin slew 41.0 ps at TT, crossings, equivalence, DRC and LVS, static IR drop 2.14% VDD, 2.28% VSS; `scan_en` timed against every clock in the shift mode | mutant 103 (the lane receiver's gate enable stuck at 1) survives: it changes only power, and the bench sees nothing inside the design |
| the ECO's clock repair: 19 leaf buffers moved to their loads, the core reset leaf moved off the end of a 113 um wire, the cfg_clk reset synchronizer given a leaf buffer of its own, and the `core_clk` balance buffer taken out, so `core_clk` insertion at SS went from 366.9 to 342.6 ps and the slew from 73.8 to 41.0 ps | only the first and the latest header lost in one overflow reach the scheduler; a tile that lost another one in the same overflow and has an accepted contribution waits for its time-out |
| project checks: lane capture, clock trees, scan shift through every chain, four-state reset, floorplan and scan, floorplan IR; `make model_check` (SS and FF) and `make top_check` (every slack within 3 ps of the flat top) on the views of release 1.2.2 | `make model_check` measures flat timing as `make views` does, and neither it nor `make top_check` covers the reset and `scan_in` arcs |
| mutants 100%, 95% in control, coverage 100% of lines, 98.9% of branches; CI in 13.3 minutes at 8 threads with an empty HOME from a clean clone of a047056, on an otherwise idle machine | `make signoff` from a clean clone of the release commit |
| the hand-off folder of release 1.2.2 (`make handoff HANDOFF_RUN=vt_recovery` at bdbd6c3, manifest with a clean tree and the database's SHA-256 `85f19d3d...`), its shift SDC carrying `scan_en`'s budgets; `make macro_check` passed (271 pins) | |

## Release

Releases are named by commit; the repository carries no tag. Each is rebuilt from its own commit with `make signoff`.

| release | commit | database |
| --- | --- | --- |
| 1.0 | 014a60a | flow and timing ECO, run `third_route` |
| 1.0.1 | 37153eb | the same, with early and late timing views |
| 1.0.2 | 83f753c | the same database, rebuilt in run `rebuild_1_0_2` |
| 1.1 | 4a41779 | ECO 1 (`flow/eco1.tcl`) on the database of 1.0.2, run `eco1` |
| 1.2 | beb5fe8 | a new layout of the repaired RTL, run `fourth_route` |
| 1.2.1 | d2eff33 | the layout of 1.2 with its clock trees mended by the ECO, run `clock_repair` |
| 1.2.2 | e1dd170 | the database of 1.2.1 after the ECO's leakage pass, run `vt_recovery` |

ECO 1's patches (`eco/rtl.patch`, `eco/bench.patch`), its layout script `flow/eco1.tcl` with `flow/eco1.mk`, its sign-off configuration `signoff/tile_compositor_eco1.toml` and the scripts `scripts/eco_cells_image.tcl` and `scripts/ndr_spacing.tcl` run at commit 4a41779. The RTL and bench carry ECO 1 from 1.2 on, so these files stay in the tree outside the build and CI.

Release 1.2.2 changes, from 1.2.1, only the threshold flavours of 17,046 logic cells: the ECO's last pass moves logic cells with setup slack to spare to slower flavours (Specification, Idle power), which took the idle power ratio at SS from 19.36% to 17.37%.

Release 1.2.1 changes, from 1.2, only the layout: the ECO mends the clock trees on the routed database before its timing repair (Specification, Clock trees), reroutes the net of a pin that the router found without an access point, and repeats the timing repair on its extracted result while that misses setup or hold. The RTL, the constraints and the flow stages up to routing are those of 1.2.

Release 1.2 changes, from 1.1:

- a header that finds its lane FIFO full reaches the scheduler as a lost header that ends its contribution with lost words; the first and the latest of an overflow are kept, a lost header opens no slot, and a tile that holds none is remembered as failed (Interface, Lane rules);
- the drain starts 5 cycles after a slot's last dispatch and hands the slot back in the cycle after its last request, so the 48-cycle stall holds at every phase (Specification, Back-pressure);
- `m_axis_tvalid` and the AXI4-Lite valids and readies are low from the first edge after their reset is asserted;
- `scan_en` is timed in the shift mode against every clock, in sign-off and in the hand-off constraints, and the flow repairs hold at each lane's scan enable pins;
- the idle power ratio is measured at SS, 0.63 V, 100 C;
- the timing ECO has a pass under the shift constraints;
- `ID` stays 0x54430101.

## Targets

Release 1.2.2 figures come from run `vt_recovery` (from `clock_repair` where the pass changed nothing), those of release 1.2 from run `fourth_route`, with the checks named. Figures that rest on the typical-only SRAM views are estimates.

| target | limit | release 1.2.2 | release 1.2 | check |
| --- | --- | --- | --- | --- |
| lane words accepted per core cycle, reference workload | at least 3.55 | 3.556 | 3.556 | bench `workload` |
| words dropped in that run | 0 | 0 | 0 | same |
| tile service at full output rate | under 72 cycles per tile | 64 | 64 | same |
| output stall ridden out, lanes in step, 257-word tiles | 48 cycles at any phase | no word lost at 24 phases | the same | bench `stall` |
| cells | about 48,000 (at most 96,000 planned) | 49,160 synthesized | 49,160 synthesized | synthesis; sign-off `size` |
| outline | 1.5:1 at 52% | core 165.40 x 110.16 um | same | `one_gate_level` floorplan at 1588710 |
| setup, extracted parasitics, SS with 5% OCV, both modes | not negative | +10.1 ps | +14.1 ps | sign-off `slack` |
| hold, extracted parasitics, SS, TT and FF, both modes | not negative | +5.0 ps at FF | +2.9 ps (shift at FF) | same |
| detailed routing violations | 0 | 0 | 0 | flow and ECO; sign-off `routing` |
| static IR drop | 2.5% per rail | 2.14% VDD, 2.28% VSS (estimate) | 2.15% VDD, 2.29% VSS (estimate) | sign-off `ir` |
| floorplan IR drop | 2.5% per rail | 1.17% VDD, 1.27% VSS | same | `make floorplan_ir` |
| clock slew | at most 60 ps | 41.0 ps at TT | **73.8 ps at TT (miss)** | sign-off `clocks` |
| SLVT share of standard cells | at most 25% | 3.52% | 21.61% | `make clock_trees` |
| utilization of cells and macros | | 64.4% | 64.3% | same |
| lane capture spread (SS, FF) | at most 20 ps | 3.3 ps, 2.7 ps; window margins at least 93.7 ps | the same | `make lane_capture` |
| lane clock insertion | at most 350 ps | 247.4 ps at SS | 247.4 ps at SS | same |
| `core_clk` and `cfg_clk` insertion at SS | at most 350 ps | 342.6 ps and 324.9 ps | **366.9 ps and 322.8 ps (miss)** | `make clock_trees` |
| `core_clk` and `cfg_clk` skew (SS, FF) | at most 80 ps | 55.4 ps, 49.3 ps | 68.6 ps, 70.6 ps | same |
| idle standard-cell power | at most 15% of full load at SS, 0.63 V, 100 C | **17.37% (miss, estimate)** | **19.42% (miss, estimate)** | `make power_ratio` |
| mutants caught | 85% of all, 70% in control | 100%, 95% in control | the same | sign-off `mutants` |
| RTL coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | the same | sign-off `coverage` |

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds behavioural models of the two SRAM macros with their LEF pins |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model of the packets, and the Murphi models with `model.mk` |
| `scripts/` | the workload generator, the floorplan check, the supply feed points, the wire model correlation, the hand-off writers, and the project's own checks: IR drop at the floorplan, lane capture and clock tree reports, idle power ratio, scan shift and four-state reset simulations, the Liberty model and macro read checks |
| `tests/cases/` | generated bench inputs (each file names its generator) |
| `eco/` | ECO 1 as patches (`rtl.patch`, `bench.patch`), kept with its layout files for release 1.1 (see Release); the RTL and bench already carry it |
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
| `bash .ci/run` | the test command: lock, design, bench, mutants and coverage through `signoff`, beside the flow through global placement, then `signoff --early` on the placed database, the floorplan check, with a bad floorplan that it must reject, and the floorplan IR check. It took 13.3 minutes at 8 threads with an empty HOME from a clean clone of a047056 on an otherwise idle machine |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, each from the database of the stage before; placement ends with a timing repair, whose reports `make placed` prints |
| `make eco` | the clock and timing repair of the routed database with its extracted parasitics, written as the flow variant `eco`, which is the database that is signed off: a first pass that mends the clock trees (`flow/eco_clock.tcl`) and repairs timing, a timing-only round on its extracted result while that misses setup or hold (two at most), a pass under the shift constraints that gives each scan enable driver ahead of a hold miss a slower threshold flavour (`make eco_shift`), and the leakage pass that moves slack-rich logic cells to slower flavours (`make eco_power`, `flow/eco_power.tcl`). A pass that the router stops on a pin without an access point (DRT-1231) runs again with that pin's net rerouted. Endpoints under zero slack start a timing pass, and `ECO_VARIANT` and `ECO_SETUP_TRIGGER` or `ECO_HOLD_TRIGGER` run a trial in a variant of its own. Changed nets are routed in place among the other wires, and a pass that changes no wire leaves the routing alone |
| `make eco_signoff ECO_VARIANT=NAME` | the sign-off of an ECO's database under `signoff/tile_compositor_eco.toml`: the block's limits with a frozen table of what the ECO may change, in `build/signoff/tile_compositor_NAME` |
| `make rc_correlation` | the per-layer wire resistance and capacitance fitted to the extraction of the routed database, and the worst 100 endpoints on the global route's estimate against the extracted wires |
| `make views` | the abstract LEF and an early and a late Liberty timing model at SS and FF of the signed-off database, with its derates, each corner in a session of its own |
| `make handoff HANDOFF_RUN=NAME` | the hand-off folder `build/tile_compositor/handoff`: GDS, LEF, the four Liberty models, the netlist with and without supply pins, the sign-off SPEF of each corner, one SDC per mode written by the timing tool, the lane pin table, the capture and power reports and a manifest |
| `make model_check`, `make macro_check` | the early and late Liberty models against the flat database with its derates at SS and FF (setup, hold and clock-to-output of the lane, stream and AXI4-Lite ports within 3 ps), and the LEF and Liberty read into OpenROAD as a macro; `model_check_bad`, `model_check_early_bad` and `macro_check_bad` must fail |
| `make top_check` | a small top in OpenROAD with registers on the stream, AXI4-Lite and lane ports, timed with the views and with the flat block; slacks within 3 ps, and `top_check_bad` must fail |
| `make floorplan_ir` | the static IR drop of the floorplan's grid from the committed feed points, with each memory at its budget (2.0 and 0.6 mW) and 35 mW of standard cells spread over the tap cells |
| `make lane_capture`, `make clock_trees`, `make power_ratio`, `make scan_shift`, `make reset_x_check`, `make floorplan_scan` | the project's own checks, on the signed-off results of the variant `SIGNED_VARIANT` (default `eco`); `make power_ratio` measures at SS, 0.63 V, 100 C |
| `make power_sources` | writes the supply feed points of the IR check from the floorplan's grid |
| `make model` | the Murphi models, outside CI |
| `make signoff` | the whole flow, the ECO with all its passes, the sign-off and the project's own checks. In run `fourth_route` the flow took 2 h at 12 threads, detailed routing 1 h 04 min and 24.7 GB of memory at most; in run `clock_repair` the ECO took about 1 h (each detailed route of a pass 11 to 13 min, 24.9 GB) and the sign-off 9 min |
