# ECO 1 on the signed-off database, judged under the block's own limits. The design and bench
# are the patched copy that make eco1_source writes, and the synthesized netlist is that of the
# patched RTL.
include = ["signoff/tile_compositor.limits.toml", "signoff/tile_compositor.sources.toml", "signoff/tile_compositor_common.toml"]
name = "tile_compositor_eco1"
design = "build/eco1/source/design.json"

[vars]
results = "build/tile_compositor/results/asap7/tile_compositor/eco1"
start = "build/tile_compositor/results/asap7/tile_compositor/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The ECO adds logic and registers, so the netlist and the logic change. Every start cell keeps
# its site, the ports, pins and outline stay, and the clock tree keeps its cells and places. Its
# sinks gain the 40 new registers, which hang on existing leaves.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_scheduler/lanes_q*", "u_drain/lanes_q*", "u_drain/u_packer/lanes_q*"]
reason = "ECO 1 adds the contributing-lane registers, which are new sinks of the gated clocks of the slot table, the drain front end and the packer; nothing else may change but cells added around start cells that stay in place"

# FROZEN FIGURES
# Synthesis of the patch adds 111 cells to the scheduler, the drain, the packer and the register
# block. The ECO builds the same logic by hand from registers, without the sharing that synthesis
# finds, and then buffers the new nets and repairs their hold, so three times that size bounds
# the cells added. An added cell changes about two nets, its output and one input, and the
# detailed router moves about as many neighbours again, so four nets for each of those cells
# bound the nets rerouted.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 333

[[goal]]
figure = "nets_rerouted"
max = 1332
