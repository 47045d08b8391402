# Tile compositor

The tile compositor merges the warped pixels of up to 30 microcameras of a multiscale gigapixel camera into normalized 16x16 tiles.
Pixels arrive from one warp die on four source-synchronous DDR lanes at 1.0 GHz, are weighted into eight tile slots held in 128x64 SRAM banks, and leave with their 8x8 and 4x4 levels as 64-beat packets on a 64-bit AXI4-Stream at 1.125 GHz.
Registers are on a 32-bit AXI4-Lite port at 562.5 MHz.
The block is one flat level (`tile_compositor`) in ASAP7, with about 48,000 cells, eight `fakeregfile_128x64` banks and four `fakeregfile_32x46` lane FIFOs.

![routed database of ECO 1, added cells highlighted](runs/eco1.png)

## Status

The RTL is frozen at commit ea2199d, and so is the outline: die 169.775 x 114.629 um (19,461 um2), core 165.40 x 110.16 um.
After the hand-off of release 1.0 the block is maintained by ECOs. The frozen RTL and flow files stay as they are, so `make` still rebuilds the database of release 1.0.2, and a functional change lives in `eco/` as patches that make applies to a copy.

Release 1.1 is ECO 1: the contributing lanes in bits 33:30 of the packet header and `ID` 0x54430101 (Interface, sections Packets and Registers).
Its database is built by `flow/eco1.tcl` on the signed-off database of release 1.0.2 (run `eco1`, `runs/eco1.rst`).
`signoff run signoff/tile_compositor_eco1.toml` gave SIGNOFF PASS on it, with 29 checks passed, among them equivalence against the resynthesized patched RTL, the frozen table and the bench, mutants and coverage of the patched copy. Every project check passed on it, and the hand-off views built from it passed `make model_check`, `make top_check` and `make macro_check`.
Release 1.1 is commit 4a41779. `make signoff NUM_CORES=12` of that commit ran in 64 min in the checkout of run `rebuild_1_0_2`, whose base stages it found up to date (run `release_1_1`): SIGNOFF PASS with 30 checks, the recorded figures compared and equal, and every own check passed. `signoff run --release` then passed on its database.
The status below holds for commit 4a41779, and the figures come from run `eco1` unless a row names another run; run `release_1_1` gave the same.

| closed | open |
| --- | --- |
| ECO 1 on the signed-off database: 232 cells added (196 for the logic, 40 of them scan flops, and 36 repair buffers), none resized, moved or removed, 788 nets rerouted, 17 min 44 s at 12 threads for the stage and 5 min for its report and GDS | `make signoff` builds the base flow from scratch; the release run of 1.1 reused the base stages of run `rebuild_1_0_2` in the same checkout, whose frozen files are those of the release (see Release), so no single run from a clean clone has yet built the base and ECO 1 together |
| ECO 1 sign-off under its own configuration: setup +29.3 ps at SS, hold +2.46 ps at FF in both modes, static IR drop 2.42%, frozen goals (no start cell moved or removed, cells added at most 333, nets rerouted at most 1,332), equivalence with the resynthesized patched RTL | the timing ECO's open items stand for ECO 1 too: its router walks the whole die in its first iterations, and while the tree's non-default rules are off, changed wires may pass clock wires at the default spacing. In ECO 1, 24 changed wire segments on 19 nets lie within the rule's spacing of a clock wire (`make eco1_spacing`) |
| every project check on ECO 1's database: lane capture, clock trees, idle power ratio from the patched bench (13.31%), scan shift through every chain (two core chains are 10 and 6 flops longer), four-state reset, floorplan and scan check, floorplan IR | mutant 93 of seed 4 (`packet_packer` line 55, `header_load` stuck at 1 for `lanes_q`) survives; the bench finds no input that shows it, since the drain loads a new header only after 63 requests. The same line survives for `expected_q` and `flags_q` in other draws. The default draw placed no mutant in the new logic, and seed 2's mutant in the slot lane register is caught |
| mutant 108 is killed by the idle run's check that no bank macro is clocked with its enable high for 2000 ns after a tile; mutants 30 of 30 and 20 of 20 in the base and in the patched copy | the idle check catches mutant 108 because each bank sees an odd number of lone writes in the idle tile; it watches only the bank macros, not the lane FIFOs, and not the first idle window |
| the hand-off folder of release 1.1 (`make handoff HANDOFF_RUN=release_1_1` at 4a41779, manifest with a clean tree and the ECO database's SHA-256 `820776b5...`); on its views `make macro_check` (271 pins), `make model_check` at SS and FF, early and late (worst 0.13 ps), and `make top_check` (within 3.0 ps) passed; the bad-input cases failed on the views of run `eco1` | `core_clk` insertion is 338.7 ps at SS, 11.3 ps under its limit, and static IR drop at sign-off is 0.08 points under its limit, as in release 1.0.2 |
| CI with the patched bench in 18.5 minutes at 8 threads from a clean clone of 5aae137, beside a sign-off run | `make model_check` measures flat timing as `make views` does, so `make top_check` is the independent comparison; neither covers the reset and `scan_in` arcs |

## Release

Releases are named by commit; the repository carries no tag.

Release 1.0 is commit 014a60a, release 1.0.1 is 37153eb and release 1.0.2 is 83f753c. Their signed-off database is the flow variant `eco`: the timing ECO's result, which passed the routed database on unchanged.
Release 1.0.2 is rebuilt from its own commit with `make signoff`. At later commits the same database is the variant `eco`, built by `make eco` from the frozen files, and `make signoff_base` runs the base sign-off and the own checks on it.

Release 1.1 is commit 4a41779, ECO 1. Its signed-off database is the flow variant `eco1`, and `make signoff` builds the base, the timing ECO and ECO 1, signs off ECO 1 under `signoff/tile_compositor_eco1.toml` and runs every project check on it. The base is not signed off in that run. It changes, from 1.0.2:

- the contributing lanes in bits 33:30 of beat 0 and `ID` 0x54430101, as `eco/rtl.patch`, with the bench, model and case generator change in `eco/bench.patch`;
- the layout script `flow/eco1.tcl` and its sign-off configuration with a frozen table;
- the bench's idle check of the bank macros, which kills mutant 108;
- the floorplan and scan check now reads routed databases, and the scan check allows a core chain 1% over an even share.

The hand-off folder of release 1.1 was built from ECO 1's database with `make handoff HANDOFF_RUN=release_1_1` in the checkout of the release run, and its manifest names commit 4a41779 with a clean tree.

## Targets

Release 1.1 figures come from run `eco1`, those of release 1.0.2 from run `rebuild_1_0_2`, with the checks named. Figures that rest on the typical-only SRAM views are estimates.

| target | limit | release 1.1 | release 1.0.2 | check |
| --- | --- | --- | --- | --- |
| lane words accepted per core cycle, reference workload | at least 3.55 | 3.556 | 3.556 | bench `workload` |
| words dropped in that run | 0 | 0 | 0 | same |
| tile service at full output rate | under 72 cycles per tile | 64 | 64 | same |
| cells | about 48,000 (at most 96,000 planned) | 47,974 synthesized; 44,604 without buffers and ties | 48,012 and 44,632 | synthesis; sign-off `size` |
| outline | 1.5:1 at 52% | core 165.40 x 110.16 um | same | `one_gate_level` floorplan at 1588710 |
| setup, extracted parasitics, SS with 5% OCV, both modes | not negative | +29.3 ps | +29.3 ps | sign-off `slack` |
| hold, extracted parasitics, SS, TT and FF, both modes | not negative | +2.46 ps at FF | +2.45 ps at FF | same |
| signal slew | Liberty limit (320 ps) | passes | 151 ps worst, on a clock buffer input at SS | sign-off `electrical` |
| detailed routing violations | 0 | 0 | 0 | flow; sign-off `routing` |
| static IR drop | 2.5% per rail | 2.42% VDD (estimate) | 2.41% VDD, 2.37% VSS (estimate) | sign-off `ir` |
| floorplan IR drop | 2.5% per rail | 1.17% VDD, 1.27% VSS | same | `make floorplan_ir` |
| clock slew | at most 60 ps | 44.0 ps at TT | 43.9 ps at TT | sign-off `clocks` |
| SLVT share of standard cells | at most 25% | 21.49% | 21.58% | `make clock_trees` |
| utilization of cells and macros | | 63.4% | 63.3% | same |
| lane capture spread (SS, FF) | at most 20 ps | 1.6 ps, 1.6 ps; window margins at least 93.5 ps | same | `make lane_capture` |
| lane clock insertion | at most 350 ps | 228.9 ps at SS | same | same |
| `core_clk` and `cfg_clk` insertion at SS | at most 350 ps | 338.7 ps and 298.1 ps | 338.7 ps and 298.0 ps | `make clock_trees` |
| `core_clk` and `cfg_clk` skew (SS, FF) | at most 80 ps | 68.5 ps, 65.3 ps | 68.4 ps, 65.2 ps | same |
| idle standard-cell power | at most 15% of full load | 13.31% (estimate) | 13.33% (estimate) | `make power_ratio` |
| mutants caught | 85% of all, 70% in control | 100%, 100% in control | 100%, 95% in control | sign-off `mutants` |
| RTL coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | 100%, 98.9% | sign-off `coverage` |

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds behavioural models of the two SRAM macros with their LEF pins |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model of the packets, and the Murphi models with `model.mk` |
| `scripts/` | the workload generator, the floorplan check, the supply feed points, the wire model correlation, the hand-off writers, and the project's own checks: IR drop at the floorplan, lane capture and clock tree reports, idle power ratio, scan shift and four-state reset simulations, the Liberty model and macro read checks |
| `tests/cases/` | generated bench inputs (each file names its generator) |
| `eco/` | the functional ECOs as patches: `rtl.patch` to the RTL, `bench.patch` to the bench, the reference model and the case generator, applied in name order to a copy under `build/eco1/source` |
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
| `bash .ci/run` | the test command: lock, design, bench, mutants and coverage through `signoff`, beside the flow through global placement, then the patched copy of `eco/` with its design and bench checks, `signoff --early` on the placed database, the floorplan check, with a bad floorplan that it must reject, and the floorplan IR check. It took 18.5 minutes at 8 threads with an empty HOME from a clean clone of 5aae137 beside a sign-off run and other checks (15.1 for the flow and the function checks side by side), and 11.9 minutes on an idle machine from one of 6f618dd, before the ECO steps |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, each from the database of the stage before; placement ends with a timing repair, whose reports `make placed` prints |
| `make eco` | the timing repair of the routed database with its extracted parasitics, written as the flow variant `eco`, which is the database that is signed off; endpoints under zero slack start it, and `ECO_VARIANT` and `ECO_SETUP_TRIGGER` or `ECO_HOLD_TRIGGER` run a trial in a variant of its own. The changed nets are routed in place among the other wires, with the tree's non-default rules taken off the nets that keep their wires meanwhile |
| `make eco_signoff ECO_VARIANT=NAME` | the sign-off of an ECO's database under `signoff/tile_compositor_eco.toml`: the block's limits with a frozen table of what the ECO may change, in `build/signoff/tile_compositor_NAME` |
| `make eco1_source`, `make eco1_synth` | the patched copy of the sources, with its case files written by the patched generator, and its synthesis by the flow's own synthesis as the variant `eco1`; a patch that does not apply stops the target |
| `make eco1` | ECO 1 on the timing ECO's database (`flow/eco1.tcl`): the new logic built from registers, placed in free sites near its connections, clocked from its neighbours' gated clock, stitched into the core chains, repaired and routed in place, then the final report and GDS of the variant `eco1` |
| `make eco1_signoff` | the sign-off of ECO 1 under `signoff/tile_compositor_eco1.toml` |
| `make eco1_picture IMAGE_OUT=FILE`, `make eco1_spacing` | the ECO database's picture with the added cells highlighted, and the changed wires within the non-default spacing of a clock wire |
| `make rc_correlation` | the per-layer wire resistance and capacitance fitted to the extraction of the routed database, and the worst 100 endpoints on the global route's estimate against the extracted wires |
| `make views` | the abstract LEF and an early and a late Liberty timing model at SS and FF of the signed-off database, with its derates, each corner in a session of its own |
| `make handoff HANDOFF_RUN=NAME` | the hand-off folder `build/tile_compositor/handoff`: GDS, LEF, the four Liberty models, the netlist with and without supply pins, the sign-off SPEF of each corner, one SDC per mode written by the timing tool, the lane pin table, the capture and power reports and a manifest |
| `make model_check`, `make macro_check` | the early and late Liberty models against the flat database with its derates at SS and FF (setup, hold and clock-to-output of the lane, stream and AXI4-Lite ports within 3 ps), and the LEF and Liberty read into OpenROAD as a macro; `model_check_bad`, `model_check_early_bad` and `macro_check_bad` must fail |
| `make top_check` | a small top in OpenROAD with registers on the stream, AXI4-Lite and lane ports, timed with the views and with the flat block; slacks within 3 ps, and `top_check_bad` must fail |
| `make floorplan_ir` | the static IR drop of the floorplan's grid from the committed feed points, with each memory at its budget (2.0 and 0.6 mW) and 35 mW of standard cells spread over the tap cells |
| `make lane_capture`, `make clock_trees`, `make power_ratio`, `make scan_shift`, `make reset_x_check`, `make floorplan_scan` | the project's own checks, on the signed-off results of the variant `SIGNED_VARIANT` (default `eco1`; `eco` for release 1.0.2) |
| `make power_sources` | writes the supply feed points of the IR check from the floorplan's grid |
| `make model` | the Murphi models, outside CI |
| `make signoff` | the whole flow, the timing ECO, ECO 1, the sign-off of ECO 1 and the project's own checks on it. The flow and sign-off of release 1.0.2 ran in one piece from a clean clone of 83f753c at 12 threads in 2 h 22 min, with detailed routing about 50 minutes and 24.5 GB of memory at most |
| `make signoff_base` | the flow, the timing ECO, the base sign-off and the own checks on the timing ECO's database, as `make signoff` did up to release 1.0.2 |
