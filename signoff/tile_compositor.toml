include = "signoff/tile_compositor.limits.toml"
design = "design.json"

# cfg_clk is core_clk divided by two at the PLL, edge-aligned, and timed against it.
related_clocks = [["core_clk", "cfg_clk"]]

[vars]
results = "build/tile_compositor/results/asap7/tile_compositor/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# Both memories have a typical Liberty only, which stands for every corner with a 10% derate.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["rtl/macros/fakeregfile_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
modes = ["func"]
reason = "every reset is asserted asynchronously at its pin and released through the synchronizer of its own domain"

# The FIFO pointers travel in Gray code, the drop count too, and the lane reset handshake is
# level based. Each bit crosses through a two-flop synchronizer. Synthesis merges the top bit
# of each binary pointer with its Gray twin, so the binary registers appear as sources.
[[crossing]]
scheme = "synchroniser"
from = ["lanes[*].u_fifo.write_gray_q", "lanes[*].u_fifo.write_binary_q", "lanes[*].u_fifo.read_gray_q", "lanes[*].u_fifo.read_binary_q", "lanes[*].u_fifo.request_q", "lanes[*].u_fifo.hold_q", "lanes[*].u_fifo.stop_q", "lanes[*].u_receiver.dropped_gray"]
reason = "Gray pointers, the Gray drop count and the lane reset handshake, each bit through a two-flop synchronizer"

# POWER
[power]
workload = "test=workload"

# The bumps sit in a checkerboard on a 25 um grid over the crossings of the M8 and M9 strap
# pairs, so each supply has a bump every 50 um along a row or column. Each 16 um pad feeds its
# M9 strap at five points.
sources.VDD = [
  ["M9", 13.760, 5.760], ["M9", 13.760, 9.760], ["M9", 13.760, 13.760], ["M9", 13.760, 17.760], ["M9", 13.760, 21.760],
  ["M9", 13.760, 56.560], ["M9", 13.760, 60.560], ["M9", 13.760, 64.560], ["M9", 13.760, 68.560], ["M9", 13.760, 72.560],
  ["M9", 38.760, 31.560], ["M9", 38.760, 35.560], ["M9", 38.760, 39.560], ["M9", 38.760, 43.560], ["M9", 38.760, 47.560],
  ["M9", 38.760, 81.560], ["M9", 38.760, 85.560], ["M9", 38.760, 89.560], ["M9", 38.760, 93.560], ["M9", 38.760, 97.560],
  ["M9", 64.560, 5.760], ["M9", 64.560, 9.760], ["M9", 64.560, 13.760], ["M9", 64.560, 17.760], ["M9", 64.560, 21.760],
  ["M9", 64.560, 56.560], ["M9", 64.560, 60.560], ["M9", 64.560, 64.560], ["M9", 64.560, 68.560], ["M9", 64.560, 72.560],
  ["M9", 89.560, 31.560], ["M9", 89.560, 35.560], ["M9", 89.560, 39.560], ["M9", 89.560, 43.560], ["M9", 89.560, 47.560],
  ["M9", 89.560, 81.560], ["M9", 89.560, 85.560], ["M9", 89.560, 89.560], ["M9", 89.560, 93.560], ["M9", 89.560, 97.560],
  ["M9", 114.560, 5.760], ["M9", 114.560, 9.760], ["M9", 114.560, 13.760], ["M9", 114.560, 17.760], ["M9", 114.560, 21.760],
  ["M9", 114.560, 56.560], ["M9", 114.560, 60.560], ["M9", 114.560, 64.560], ["M9", 114.560, 68.560], ["M9", 114.560, 72.560],
  ["M9", 138.760, 31.560], ["M9", 138.760, 35.560], ["M9", 138.760, 39.560], ["M9", 138.760, 43.560], ["M9", 138.760, 47.560],
  ["M9", 138.760, 81.560], ["M9", 138.760, 85.560], ["M9", 138.760, 89.560], ["M9", 138.760, 93.560], ["M9", 138.760, 97.560],
  ["M9", 163.760, 5.760], ["M9", 163.760, 9.760], ["M9", 163.760, 13.760], ["M9", 163.760, 17.760], ["M9", 163.760, 21.760],
  ["M9", 163.760, 56.560], ["M9", 163.760, 60.560], ["M9", 163.760, 64.560], ["M9", 163.760, 68.560], ["M9", 163.760, 72.560],
]
sources.VSS = [
  ["M9", 12.160, 29.160], ["M9", 12.160, 33.160], ["M9", 12.160, 37.160], ["M9", 12.160, 41.160], ["M9", 12.160, 45.160],
  ["M9", 12.160, 79.160], ["M9", 12.160, 83.160], ["M9", 12.160, 87.160], ["M9", 12.160, 91.160], ["M9", 12.160, 95.160],
  ["M9", 37.160, 4.160], ["M9", 37.160, 8.160], ["M9", 37.160, 12.160], ["M9", 37.160, 16.160], ["M9", 37.160, 20.160],
  ["M9", 37.160, 54.160], ["M9", 37.160, 58.160], ["M9", 37.160, 62.160], ["M9", 37.160, 66.160], ["M9", 37.160, 70.160],
  ["M9", 62.160, 29.160], ["M9", 62.160, 33.160], ["M9", 62.160, 37.160], ["M9", 62.160, 41.160], ["M9", 62.160, 45.160],
  ["M9", 62.160, 79.160], ["M9", 62.160, 83.160], ["M9", 62.160, 87.160], ["M9", 62.160, 91.160], ["M9", 62.160, 95.160],
  ["M9", 87.160, 4.160], ["M9", 87.160, 8.160], ["M9", 87.160, 12.160], ["M9", 87.160, 16.160], ["M9", 87.160, 20.160],
  ["M9", 87.160, 54.160], ["M9", 87.160, 58.160], ["M9", 87.160, 62.160], ["M9", 87.160, 66.160], ["M9", 87.160, 70.160],
  ["M9", 112.160, 29.160], ["M9", 112.160, 33.160], ["M9", 112.160, 37.160], ["M9", 112.160, 41.160], ["M9", 112.160, 45.160],
  ["M9", 112.160, 79.160], ["M9", 112.160, 83.160], ["M9", 112.160, 87.160], ["M9", 112.160, 91.160], ["M9", 112.160, 95.160],
  ["M9", 137.160, 4.160], ["M9", 137.160, 8.160], ["M9", 137.160, 12.160], ["M9", 137.160, 16.160], ["M9", 137.160, 20.160],
  ["M9", 137.160, 54.160], ["M9", 137.160, 58.160], ["M9", 137.160, 62.160], ["M9", 137.160, 66.160], ["M9", 137.160, 70.160],
  ["M9", 162.160, 29.160], ["M9", 162.160, 33.160], ["M9", 162.160, 37.160], ["M9", 162.160, 41.160], ["M9", 162.160, 45.160],
  ["M9", 162.160, 79.160], ["M9", 162.160, 83.160], ["M9", 162.160, 87.160], ["M9", 162.160, 91.160], ["M9", 162.160, 95.160],
]
