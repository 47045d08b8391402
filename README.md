# Tile compositor

The tile compositor merges the warped pixels of up to 30 microcameras of a multiscale gigapixel camera into normalized 16x16 tiles.
Pixels arrive from one warp die on four source-synchronous DDR lanes at 1.0 GHz, are weighted into eight tile slots held in 128x64 SRAM banks, and leave with their 8x8 and 4x4 levels as 64-beat packets on a 64-bit AXI4-Stream at 1.125 GHz.
Registers are on a 32-bit AXI4-Lite port at 562.5 MHz.
The block is one flat level (`tile_compositor`) in ASAP7, with about 53,000 cells, eight `fakeregfile_128x64` banks and four `fakeregfile_32x46` lane FIFOs.

![routed database of run sixth_route](runs/sixth_route.png)

## Status

Release 1.4 is a new layout of the RTL in which a lost header no longer waits behind a stored header of its tile while every slot is held, and the failed-ID list gives up an entry that still owes contributions only when every other entry owes, in the outline fixed at RTL freeze (commit ea2199d): die 169.775 x 114.629 um (19,461 um2), core 165.40 x 110.16 um.
Its database is the ECO's result of run `sixth_route` (`runs/sixth_route.rst`). The flow stages ran from commit e4acd69, whose RTL, constraints and flow settings are those of the release, and `make eco` followed in the same checkout at commit a5cb8f6, which adds the ECO's setup flavour swap and its clock power pass; its rail pass stopped there and ran again, with the clock power pass after it, at commit 0352d78, which mends it. The sign-off and the project's own checks ran at 0352d78, and the hand-off folder and its view checks at 3a7b979, with a clean tree.
`signoff run signoff/tile_compositor.toml --record` gave SIGNOFF PASS on the database of release 1.4, with 28 checks passed. **Release 1.4 is not signed off as a whole:** the floorplan check's utilization targets miss and stand in `signoff/pending`. The idle power ratio at SS, 14.71% of full load, now meets its 15% limit. Every other project check passes. CI passes at 04affa2 (from a clean clone with an empty HOME at 8 threads, 14.6 min), and prints the starting utilization as an open item. `make signoff` was not run again from a clean clone for this release.
The figures below come from run `sixth_route`.

| closed | open |
| --- | --- |
| a lost header is served ahead of a stored header of its tile while every slot is held, so its lane's queue no longer stops behind a header that waits for a slot; bench run `backpressure`, group "lost header behind a stored header of its tile", fails on the RTL of release 1.3 and passes | the floorplan check (`make floorplan_scan`, and in CI on the placed database): the RTL fills the outline fixed at RTL freeze to 55.4% starting utilization against 52%, and the routed database to 66.9% against the floorplan target of 65%; CI prints the starting utilization as OPEN, since `signoff/pending` lists it, and fails on any other failure of the check |
| the failed-ID list holds twelve entries and keeps those that still owe contributions; groups "failed tiles whose other contributions wait in a FIFO" (fails on release 1.3) and "lost headers with the failed-ID list full" (fails on the first version of the repair, whose waiting lost header stopped its lane) | a failure while all twelve entries but the one written last still owe contributions gives up the entry after the one written last, whose tile is then left to its time-out (group "more failed tiles than the failed-ID list holds"); short contributions stored in a row can need that many |
| reference traffic with six stalls of 4,000 to 15,000 cycles at the reset `TIMEOUT` (bench run `recovery`): no tile times out, and the drops of each stall end 360 to 720 cycles after it | a header lost while its lane's four-entry queue is full, which needs lost contributions shorter than four words in a row, is only counted, and its tile waits for its time-out; a lost header that overtakes an earlier contribution of its own tile in the same FIFO, or meets a stored header of its tile that waits for a slot on another lane, fails the tile (Specification, section Lost headers) |
| idle standard-cell power 14.71% of full load at SS, 0.63 V, 100 C (`make power_ratio`, estimate), from the ECO's new clock power pass, which moves clock buffers with insertion and slack to spare to LVT and RVT | `make model_check` measures flat timing as `make views` does, and neither it nor `make top_check` covers the reset and `scan_in` arcs |
| sign-off on the routed database: setup +6.6 ps at SS, hold +4.0 ps at FF, both modes, clock-pin slew 47.7 ps at TT, crossings, equivalence, DRC and LVS, static IR drop 2.08% VDD, 2.23% VSS | the slot protocol model leaves out the size of the failed-ID list and the pick order among lanes (Models, section Slot protocol) |
| project checks: lane capture, clock trees, scan shift through every chain, four-state reset, floorplan IR; `make model_check` (SS and FF), `make top_check` (every slack within 3 ps of the flat top) and `make macro_check` (271 pins) on the views of release 1.4 | |
| mutants 100%, 100% in control, coverage 99.8% of lines, 98.4% of branches (CI at 04affa2); the slot protocol model, unchanged, passes (24,475,279 states, 196 s, run at release 1.3) | |
| the hand-off folder of release 1.4 (`make handoff HANDOFF_RUN=sixth_route` at 3a7b979, manifest with a clean tree and the database's SHA-256 `e427e5a7...`) | |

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
| 1.3 | d7f419b | a new layout of the RTL with the lost-header queues, run `fifth_route` |
| 1.4 | 04affa2 | a new layout of the repaired pick and failed-ID list, run `sixth_route` |

ECO 1's patches (`eco/rtl.patch`, `eco/bench.patch`), its layout script `flow/eco1.tcl` with `flow/eco1.mk`, its sign-off configuration `signoff/tile_compositor_eco1.toml` and the scripts `scripts/eco_cells_image.tcl` and `scripts/ndr_spacing.tcl` run at commit 4a41779. The RTL and bench carry ECO 1 from 1.2 on, so these files stay in the tree outside the build and CI.

Release 1.4 changes, from 1.3:

- while every slot is held, a lost header is served before a stored header of its tile, which may have to wait for a slot, so the lost header fails a tile that holds no slot and the lane's queue moves on; while a slot is free the stored header still goes first (Interface, Tiles and slots);
- the failed-ID list holds twelve entries, takes the lowest free one, else the first entry after the one written last that owes no contributions, and gives up an entry that still owes contributions only when every entry but the one written last owes;
- the ECO swaps cells on paths that miss setup on the extracted wires to the fastest flavour of their footprint before its repair, and a second design repair that stops on a net without a full route (RSZ-0074) no longer ends the round;
- the ECO has a last pass that moves clock buffers whose sinks have insertion and slack to spare to LVT and RVT (`make eco_clock_power`, `flow/eco_clock_power.tcl`);
- the bench runs `backpressure` and `recovery` hold the new rules, with reference traffic with six stalls of 4,000 to 15,000 cycles;
- a new layout, in the same outline; `ID` stays 0x54430101.

Release 1.3 changes, from 1.2.2:

- every header that finds its lane FIFO full goes into a lost-header queue of four entries per lane, which the reader presents ahead of the FIFO, in place of the first and the latest of an overflow; the scheduler counts its arrival itself (Specification, section Lost headers);
- a stored header is served before a lost header of the same tile in one pick, and a lost header looked up as its slot times out still counts (Interface, Tiles and slots);
- a failed-ID entry of a lost header is released once its tile's other contributions have come late, a tile of one contribution is not entered, and a new failure takes a free entry first, else the one after the entry written last;
- the ECO has a last pass that moves clock buffers off the rails along the macros' row halos (`flow/eco_rails.tcl`);
- the bench runs `backpressure` and `recovery` hold the new rules, with three headers lost in one overflow and six stalls of reference traffic;
- a new layout, in the same outline; `ID` stays 0x54430101.

The ECO scripts of releases 1.2.1 and 1.2.2 are passes of `make eco` and run on the new layout too.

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

Release 1.4 figures come from run `sixth_route`, those of release 1.3 from run `fifth_route`, with the checks named. Figures that rest on the typical-only SRAM views are estimates.

| target | limit | release 1.4 | release 1.3 | check |
| --- | --- | --- | --- | --- |
| lane words accepted per core cycle, reference workload | at least 3.55 | 3.556 | 3.556 | bench `workload` |
| words dropped in that run | 0 | 0 | 0 | same |
| tile service at full output rate | under 72 cycles per tile | 64 | 64 | same |
| output stall ridden out, lanes in step, 257-word tiles | 48 cycles at any phase | no word lost at 24 phases | no word lost at 24 phases | bench `stall` |
| words dropped after each of six stalls of reference traffic | none once the backlog has drained | none from 720 cycles after each of six stalls of 4,000 to 15,000 cycles, and from 638 after six of 815 to 1,942 | none from 638 cycles after each stall | bench `recovery` |
| cells | about 48,000 (at most 96,000 planned) | 53,146 synthesized | 52,215 synthesized | synthesis; sign-off `size` |
| outline | 1.5:1 at 52% | core 165.40 x 110.16 um, **55.4% starting utilization (miss)** | core 165.40 x 110.16 um, **54.8% starting utilization (miss)** | `make floorplan_scan` |
| setup, extracted parasitics, SS with 5% OCV, both modes | not negative | +6.6 ps | +11.9 ps | sign-off `slack` |
| hold, extracted parasitics, SS, TT and FF, both modes | not negative | +4.0 ps at FF | +3.3 ps at FF | same |
| detailed routing violations | 0 | 0 | 0 | flow and ECO; sign-off `routing` |
| static IR drop | 2.5% per rail | 2.08% VDD, 2.23% VSS (estimate) | 2.11% VDD, 2.26% VSS (estimate) | sign-off `ir` |
| floorplan IR drop | 2.5% per rail | 1.17% VDD, 1.27% VSS | 1.17% VDD, 1.27% VSS | `make floorplan_ir` |
| clock slew | at most 60 ps | 47.7 ps at TT | 59.3 ps at TT | sign-off `clocks` |
| SLVT share of standard cells | at most 25% | 1.84% | 4.32% | `make clock_trees` |
| utilization of cells and macros, routed | under 65% (floorplan target) | **66.9% (miss)**, 67.5% with the tap cells | **65.8% (miss)**, 66.4% with the tap cells | `make floorplan_scan`, `make clock_trees` |
| lane capture spread (SS, FF) | at most 20 ps | 3.0 ps, 2.3 ps; window margins at least 93.8 ps | 4.0 ps, 2.5 ps; window margins at least 91.0 ps | `make lane_capture` |
| lane clock insertion | at most 350 ps | 256.4 ps at SS | 230.0 ps at SS | same |
| `core_clk` and `cfg_clk` insertion at SS | at most 350 ps | 343.1 ps and 339.0 ps | 340.9 ps and 300.4 ps | `make clock_trees` |
| `core_clk` and `cfg_clk` skew (SS, FF) | at most 80 ps | 51.2 ps, 51.4 ps | 66.3 ps, 59.0 ps | same |
| idle standard-cell power | at most 15% of full load at SS, 0.63 V, 100 C | 14.71% (estimate) | **19.09% (miss, estimate)** | `make power_ratio` |
| mutants caught | 85% of all, 70% in control | 100%, 100% in control | 100%, 100% in control | sign-off `mutants` |
| RTL coverage | 90% of lines and branches | 99.8% of lines, 98.4% of branches | 100% of lines, 98.7% of branches | sign-off `coverage` |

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
| `bash .ci/run` | the test command: lock, design, bench, mutants and coverage through `signoff`, beside the flow through global placement, then `signoff --early` on the placed database, the floorplan check, with a bad floorplan that it must reject, and the floorplan IR check. A failure of the floorplan check whose item `signoff/pending` lists as `floorplan_scan.ITEM` is printed as OPEN and passes, as the sign-off command treats its own pending rows; any other failure fails. From a clean clone of 04affa2 with an empty HOME at 8 threads, every step passed in 14.6 minutes, with the starting utilization open |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, each from the database of the stage before; placement ends with a timing repair, whose reports `make placed` prints |
| `make eco` | the clock and timing repair of the routed database with its extracted parasitics, written as the flow variant `eco`, which is the database that is signed off: a first pass that mends the clock trees (`flow/eco_clock.tcl`) and repairs timing, a timing-only round on its extracted result while that misses setup or hold (two at most), a pass under the shift constraints that gives each scan enable driver ahead of a hold miss a slower threshold flavour (`make eco_shift`), the leakage pass that moves slack-rich logic cells to slower flavours (`make eco_power`, `flow/eco_power.tcl`), the rail pass that moves clock buffers off the rails along the macros' row halos (`make eco_rails`, `flow/eco_rails.tcl`), and the clock power pass that moves clock buffers with insertion and slack to spare to LVT and RVT (`make eco_clock_power`, `flow/eco_clock_power.tcl`). Before its repair, each timing pass gives the cells on paths that miss setup on the extracted wires the fastest flavour of their footprint. A pass that the router stops on a pin without an access point (DRT-1231) runs again with that pin's net rerouted. Endpoints under zero slack start a timing pass, and `ECO_VARIANT` and `ECO_SETUP_TRIGGER` or `ECO_HOLD_TRIGGER` run a trial in a variant of its own. Changed nets are routed in place among the other wires, and a pass that changes no wire leaves the routing alone |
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
| `make signoff` | the whole flow, the ECO with all its passes, the sign-off and the project's own checks. For release 1.3, from a clean clone of d7f419b at 10 threads, it took 3 h 15 min: the flow 1 h 38 min, detailed routing 1 h 03 min and 23.2 GB of memory at most, the ECO with all its passes 64 min, the sign-off 10 min and the project's checks 23 min |
