# cfg_clk is core_clk divided by two at the PLL, edge-aligned, and timed against it.
related_clocks = [["core_clk", "cfg_clk"]]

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "registers are word aligned, so address bits [1:0] are ignored, and no writable field lies above bit 23, so the top data byte and its strobe are never used"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port answers OKAY or SLVERR only, whose codes both have bit 0 low"

# LANE CAPTURE
[[timing.offset]]
name = ["lanes*/u_capture/rise_*", "lanes*/u_capture/fall_*"]
reason = "the capture flops take the lane clock straight from its pin through one buffer of their own, ahead of the lane tree, so that the clock and the centre-aligned data reach them alike"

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
# of a binary pointer or of the binary drop count with its Gray twin, so some binary registers
# appear as sources.
[[crossing]]
scheme = "synchroniser"
from = ["lanes[*].u_fifo.write_gray_q", "lanes[*].u_fifo.write_binary_q", "lanes[*].u_fifo.read_gray_q", "lanes[*].u_fifo.read_binary_q", "lanes[*].u_fifo.lost_write_gray_q", "lanes[*].u_fifo.lost_write_binary_q", "lanes[*].u_fifo.lost_read_gray_q", "lanes[*].u_fifo.request_q", "lanes[*].u_fifo.hold_q", "lanes[*].u_fifo.stop_q", "lanes[*].u_receiver.dropped_gray", "lanes[*].u_receiver.dropped_count_q"]
reason = "Gray pointers of the lane FIFO and of the lost-header queue, the Gray drop count and the lane reset handshake, each bit through a two-flop synchronizer"

# A lost-header entry is written at the lane edge that moves its write pointer, read by the core
# only after that pointer has passed its synchronizer, and not written again until the read
# pointer has passed back, so it holds still while it is read.
[[crossing]]
scheme = "qualified"
from = ["lanes[*].u_fifo.lost_entry_q"]
reason = "lost-header queue entries, read in the core domain only behind the synchronized write pointer"

# POWER
[power]
workload = "test=workload"
