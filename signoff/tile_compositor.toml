include = ["signoff/tile_compositor.limits.toml", "signoff/tile_compositor.sources.toml", "signoff/tile_compositor_common.toml"]
design = "design.json"

# The ECO variant holds only the repaired layout, so the synthesized netlist comes from the flow.
[vars]
results = "build/tile_compositor/results/asap7/tile_compositor/eco"
synthesized = "build/tile_compositor/results/asap7/tile_compositor/base"

[files]
synth = "$synthesized/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
