# A timing ECO on the routed database of the flow, judged under the block's own limits. Run it
# through make eco_signoff, which names the ECO's variant in results.
include = ["signoff/tile_compositor.toml"]
name = "tile_compositor_eco"

# The ECO may add buffers, resize cells, move and add clock leaf buffers, take a balance buffer
# out of a clock root and route the changed nets again. The ports, the logic, the pins and the
# outline stay as routed.
[frozen]
start = "$synthesized/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "a clock and timing repair after routing changes buffers, sizes, clock buffer places and wires only"
