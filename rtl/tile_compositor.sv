// Tile compositor: four camera lanes merged into normalized 16x16 tiles on an AXI4-Stream.
module tile_compositor #(
  parameter int PIPES = 5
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


  import tc_pkg::*;

  // RESETS
  logic core_reset;
  logic core_port_enable;
  logic cfg_reset;
  logic cfg_port_enable;
  logic [LANES-1:0] rx_reset;
  logic [LANES-1:0] rx_clk;
  logic [LANES-1:0] rx_rst_n;
  logic [LANES-1:0][13:0] rx_data;
  logic [LANES-1:0] rx_ctl;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign rx_ctl = {rx_ctl3, rx_ctl2, rx_ctl1, rx_ctl0};

  reset_sync u_core_reset (
    .clk(core_clk),
    .reset_n(core_rst_n),
    .reset(core_reset),
    .port_enable(core_port_enable)
  );

  reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .reset_n(cfg_rst_n),
    .reset(cfg_reset),
    .port_enable(cfg_port_enable)
  );

  // LANES
  logic [LANES-1:0] read_enable;
  logic [LANES-1:0][5:0] read_available;
  logic [LANES-1:0][FIFO_WIDTH-1:0] read_word;
  logic [LANES-1:0] flush;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0][15:0] lane_dropped;

  logic [LANES-1:0][WINDOW-1:0] pixel_valid;
  logic [LANES-1:0][WINDOW-1:0][2:0] pixel_slot;
  logic [LANES-1:0][WINDOW-1:0][7:0] pixel_address;
  logic [LANES-1:0][WINDOW-1:0][7:0] pixel_weight;
  logic [LANES-1:0][WINDOW-1:0][11:0] pixel_intensity;
  logic [LANES-1:0][WINDOW-1:0] pixel_last;
  logic [LANES-1:0][WINDOW-1:0] grant;

  logic [LANES-1:0] header_valid;
  logic [LANES-1:0][15:0] header_tile;
  logic [LANES-1:0][2:0] header_count;
  logic [LANES-1:0] header_lost;
  logic [LANES-1:0] header_served;
  logic [LANES-1:0] header_accepted;
  logic [LANES-1:0][2:0] header_slot;
  logic [LANES-1:0] arrival_valid;
  logic [LANES-1:0][2:0] arrival_slot;
  logic [LANES-1:0][2:0] arrival_reason;
  logic [LANES-1:0] drop_word;
  logic [SLOTS-1:0] slot_open;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic write_enable;
    logic [FIFO_WIDTH-1:0] write_word;
    logic write_full;
    logic discard;
    logic dropped_clear;
    logic [15:0] dropped_gray;
    logic lost_write;
    logic [18:0] lost_header;
    logic lost_full;
    logic lost_available;
    logic [18:0] lost_read_header;
    logic lost_read;

    reset_sync u_reset (
      .clk(rx_clk[lane]),
      .reset_n(rx_rst_n[lane]),
      .reset(rx_reset[lane]),
      .port_enable()
    );

    lane_receiver u_receiver (
      .rx_clk(rx_clk[lane]),
      .reset(rx_reset[lane]),
      .rx_data(rx_data[lane]),
      .rx_ctl(rx_ctl[lane]),
      .scan_en(scan_en),
      .write_enable(write_enable),
      .write_word(write_word),
      .write_full(write_full),
      .discard(discard),
      .dropped_clear(dropped_clear),
      .dropped_gray(dropped_gray),
      .lost_write(lost_write),
      .lost_header(lost_header),
      .lost_full(lost_full)
    );

    lane_fifo u_fifo (
      .rx_clk(rx_clk[lane]),
      .rx_reset(rx_reset[lane]),
      .core_clk(core_clk),
      .core_reset(core_reset),
      .scan_en(scan_en),
      .write_enable(write_enable),
      .write_word(write_word),
      .write_full(write_full),
      .discard(discard),
      .dropped_clear(dropped_clear),
      .dropped_gray(dropped_gray),
      .read_available(read_available[lane]),
      .read_enable(read_enable[lane]),
      .read_word(read_word[lane]),
      .flush(flush[lane]),
      .lane_ready(lane_ready[lane]),
      .lane_dropped(lane_dropped[lane]),
      .lost_write(lost_write),
      .lost_header(lost_header),
      .lost_full(lost_full),
      .lost_available(lost_available),
      .lost_read_header(lost_read_header),
      .lost_read(lost_read)
    );

    lane_reader #(
      .LANE(lane)
    ) u_reader (
      .clk(core_clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .read_available(read_available[lane]),
      .read_enable(read_enable[lane]),
      .read_word(read_word[lane]),
      .flush(flush[lane]),
      .lost_available(lost_available),
      .lost_header(lost_read_header),
      .lost_read(lost_read),
      .pixel_valid(pixel_valid[lane]),
      .pixel_slot(pixel_slot[lane]),
      .pixel_address(pixel_address[lane]),
      .pixel_weight(pixel_weight[lane]),
      .pixel_intensity(pixel_intensity[lane]),
      .pixel_last(pixel_last[lane]),
      .grant(grant[lane]),
      .header_valid(header_valid[lane]),
      .header_tile(header_tile[lane]),
      .header_count(header_count[lane]),
      .header_lost(header_lost[lane]),
      .header_served(header_served[lane]),
      .header_accepted(header_accepted[lane]),
      .header_slot(header_slot[lane]),
      .arrival_valid(arrival_valid[lane]),
      .arrival_slot(arrival_slot[lane]),
      .arrival_reason(arrival_reason[lane]),
      .slot_open(slot_open),
      .drop_word(drop_word[lane])
    );
  end

  // SCHEDULER
  logic [SLOTS-1:0] dispatch_slots;
  logic [SLOTS-1:0] overflow_slots;
  logic [SLOTS-1:0] slot_busy;
  logic drain_start;
  logic [2:0] drain_slot;
  logic drain_clear_only;
  logic [15:0] drain_tile;
  logic [2:0] drain_expected;
  logic [2:0] drain_arrived;
  logic [5:0] drain_flags;
  logic [3:0] drain_lanes;
  logic drain_ready;
  logic drain_done;
  logic [2:0] drain_done_slot;
  logic [23:0] timeout;
  logic [23:0] late_window;
  logic event_malformed;
  logic event_late;
  logic [5:0] event_flags;
  logic core_ready;

  tile_scheduler u_scheduler (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .header_valid(header_valid),
    .header_tile(header_tile),
    .header_count(header_count),
    .header_lost(header_lost),
    .header_served(header_served),
    .header_accepted(header_accepted),
    .header_slot(header_slot),
    .arrival_valid(arrival_valid),
    .arrival_slot(arrival_slot),
    .arrival_reason(arrival_reason),
    .dispatch_slots(dispatch_slots),
    .overflow_slots(overflow_slots),
    .slot_open(slot_open),
    .slot_busy(slot_busy),
    .drain_start(drain_start),
    .drain_slot(drain_slot),
    .drain_clear_only(drain_clear_only),
    .drain_tile(drain_tile),
    .drain_expected(drain_expected),
    .drain_arrived(drain_arrived),
    .drain_flags(drain_flags),
    .drain_lanes(drain_lanes),
    .drain_ready(drain_ready),
    .drain_done(drain_done),
    .drain_done_slot(drain_done_slot),
    .timeout(timeout),
    .late_window(late_window),
    .event_malformed(event_malformed),
    .event_late(event_late),
    .event_flags(event_flags),
    .core_ready(core_ready)
  );

  // DISPATCHER, PIPES AND BANKS
  logic drain_request;
  logic [BANKS-1:0] drain_banks;
  logic [6:0] drain_word;
  logic drain_read;
  logic [BANKS-1:0][BANK_WIDTH-1:0] drain_data;
  logic [BANKS-1:0] drain_data_valid;

  pixel_accumulator #(
    .PIPES(PIPES)
  ) u_accumulator (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .pixel_valid(pixel_valid),
    .pixel_slot(pixel_slot),
    .pixel_address(pixel_address),
    .pixel_weight(pixel_weight),
    .pixel_intensity(pixel_intensity),
    .grant(grant),
    .dispatch_slots(dispatch_slots),
    .overflow_slots(overflow_slots),
    .drain_request(drain_request),
    .drain_banks(drain_banks),
    .drain_word(drain_word),
    .drain_read(drain_read),
    .drain_data(drain_data),
    .drain_data_valid(drain_data_valid)
  );

  // DRAIN AND STREAM OUTPUT
  logic packet_sent;
  logic packet_flagged;
  logic packet_in_progress;

  tile_drain u_drain (
    .clk(core_clk),
    .reset(core_reset),
    .port_enable(core_port_enable),
    .scan_en(scan_en),
    .drain_start(drain_start),
    .drain_slot(drain_slot),
    .drain_clear_only(drain_clear_only),
    .drain_tile(drain_tile),
    .drain_expected(drain_expected),
    .drain_arrived(drain_arrived),
    .drain_flags(drain_flags),
    .drain_lanes(drain_lanes),
    .drain_ready(drain_ready),
    .drain_done(drain_done),
    .drain_done_slot(drain_done_slot),
    .drain_request(drain_request),
    .drain_banks(drain_banks),
    .drain_word(drain_word),
    .drain_read(drain_read),
    .drain_data(drain_data),
    .drain_data_valid(drain_data_valid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .packet_sent(packet_sent),
    .packet_flagged(packet_flagged),
    .packet_in_progress(packet_in_progress)
  );

  // REGISTERS
  logic counter_clear;
  logic [9:0] error_clear;
  logic [16:0] status;
  logic [9:0] errors;
  logic [3:0][31:0] core_dropped;
  logic [31:0] tiles_sent;
  logic [31:0] tiles_flagged;
  logic [31:0] malformed;
  logic [31:0] late;

  core_counters u_counters (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .packet_sent(packet_sent),
    .packet_flagged(packet_flagged),
    .event_malformed(event_malformed),
    .event_late(event_late),
    .event_flags(event_flags),
    .drop_word(drop_word),
    .lane_dropped(lane_dropped),
    .slot_busy(slot_busy),
    .core_ready(core_ready),
    .lane_ready(lane_ready),
    .packet_in_progress(packet_in_progress),
    .counter_clear(counter_clear),
    .error_clear(error_clear),
    .status(status),
    .errors(errors),
    .core_dropped(core_dropped),
    .tiles_sent(tiles_sent),
    .tiles_flagged(tiles_flagged),
    .malformed(malformed),
    .late(late)
  );

  register_block u_registers (
    .clk(cfg_clk),
    .reset(cfg_reset),
    .port_enable(cfg_port_enable),
    .scan_en(scan_en),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .timeout(timeout),
    .late_window(late_window),
    .counter_clear(counter_clear),
    .error_clear(error_clear),
    .status(status),
    .errors(errors),
    .lane_dropped(lane_dropped),
    .core_dropped(core_dropped),
    .tiles_sent(tiles_sent),
    .tiles_flagged(tiles_flagged),
    .malformed(malformed),
    .late(late)
  );

  // SCAN
  // Chains are stitched in the layout; until then the outputs stay low.
  assign scan_out = '0;

endmodule
