// Tile compositor: four camera lanes merged into normalized 16x16 tiles on an AXI4-Stream.
module tile_compositor #(
  parameter int PIPES = 4
) (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  // LANES
  input  logic        rx_clk0,
  input  logic [13:0] rx_data0,
  input  logic        rx_ctl0,
  input  logic        rx_rst_n0,
  input  logic        rx_clk1,
  input  logic [13:0] rx_data1,
  input  logic        rx_ctl1,
  input  logic        rx_rst_n1,
  input  logic        rx_clk2,
  input  logic [13:0] rx_data2,
  input  logic        rx_ctl2,
  input  logic        rx_rst_n2,
  input  logic        rx_clk3,
  input  logic [13:0] rx_data3,
  input  logic        rx_ctl3,
  input  logic        rx_rst_n3,

  // AXI4-STREAM OUTPUT
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  // AXI4-LITE REGISTERS
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // Chains are stitched in the layout; until then the outputs stay low.
  assign scan_out = '0;

endmodule
