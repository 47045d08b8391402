// AXI4-Lite register port and configuration registers on cfg_clk.
module register_block (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_enable,
  input  logic             scan_en,

  // AXI4-LITE
  // Address bits 1:0, data bits 31:24 and strobe 3 reach no register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  /* verilator lint_on UNUSEDSIGNAL */

  // CONFIGURATION AND CLEARS
  output logic [23:0]      timeout,
  output logic [23:0]      late_window,
  output logic             counter_clear,
  output logic [9:0]       error_clear,

  // CORE VALUES
  input  logic [16:0]      status,
  input  logic [9:0]       errors,
  input  logic [3:0][15:0] lane_dropped,
  input  logic [3:0][31:0] core_dropped,
  input  logic [31:0]      tiles_sent,
  input  logic [31:0]      tiles_flagged,
  input  logic [31:0]      malformed,
  input  logic [31:0]      late
);

  import tc_pkg::*;

  // WORD ADDRESSES
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CONTROL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_TIMEOUT = 10'd3;
  localparam logic [9:0] WORD_LATE_WINDOW = 10'd4;
  localparam logic [9:0] WORD_ERRORS = 10'd5;
  localparam logic [9:0] WORD_LANE_DROPPED = 10'd8;
  localparam logic [9:0] WORD_CORE_DROPPED = 10'd12;
  localparam logic [9:0] WORD_TILES_SENT = 10'd16;
  localparam logic [9:0] WORD_TILES_FLAGGED = 10'd17;
  localparam logic [9:0] WORD_MALFORMED = 10'd18;
  localparam logic [9:0] WORD_LATE = 10'd19;

  localparam logic [23:0] TIMEOUT_RESET = 24'h01_0000;
  localparam logic [23:0] LATE_WINDOW_RESET = 24'h04_0000;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic        write_address_ready_q;
  logic        write_data_ready_q;
  logic        write_address_held_q;
  logic        write_data_held_q;
  logic [9:0]  write_word_q;
  logic [23:0] write_data_q;                 // no register has writable bits above 23
  logic [2:0]  write_strobe_q;
  logic        write_response_valid_q;
  logic [1:0]  write_response_q;
  logic        read_address_ready_q;
  logic        read_held_q;
  logic [9:0]  read_word_q;
  logic        read_valid_q;
  logic [1:0]  read_response_q;
  logic [31:0] read_data_q;
  logic        counter_clear_q;
  logic [9:0]  error_clear_q;
  logic        enable_q;
  logic [23:0] timeout_q;
  logic [23:0] late_window_q;

  // WRITE HANDSHAKE
  // A write takes effect in the cycle after both its address and its data are held.
  logic write_address_take;
  logic write_data_take;
  logic write_go;
  logic write_address_held_next;
  logic write_data_held_next;
  logic write_response_valid_next;

  assign write_address_take = s_axil_awvalid && s_axil_awready;
  assign write_data_take = s_axil_wvalid && s_axil_wready;
  assign write_go = write_address_held_q && write_data_held_q;
  assign write_address_held_next = write_address_take || (write_address_held_q && !write_go);
  assign write_data_held_next = write_data_take || (write_data_held_q && !write_go);
  assign write_response_valid_next = write_go || (write_response_valid_q && !s_axil_bready);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address_ready_q <= 1'b0;
      write_data_ready_q <= 1'b0;
      write_address_held_q <= 1'b0;
      write_data_held_q <= 1'b0;
      write_response_valid_q <= 1'b0;
    end else begin
      write_address_ready_q <= !write_address_held_next && !write_response_valid_next;
      write_data_ready_q <= !write_data_held_next && !write_response_valid_next;
      write_address_held_q <= write_address_held_next;
      write_data_held_q <= write_data_held_next;
      write_response_valid_q <= write_response_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_address_take) begin
      write_word_q <= s_axil_awaddr[11:2];
    end
    if (write_data_take) begin
      write_data_q <= s_axil_wdata[23:0];
      write_strobe_q <= s_axil_wstrb[2:0];
    end
  end

  // WRITE DECODE
  logic write_mapped;

  always_comb begin
    case (write_word_q)
      WORD_ID,
      WORD_CONTROL,
      WORD_STATUS,
      WORD_TIMEOUT,
      WORD_LATE_WINDOW,
      WORD_ERRORS: write_mapped = 1'b1;
      default: write_mapped = write_word_q >= WORD_LANE_DROPPED && write_word_q <= WORD_LATE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      write_response_q <= write_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  // CLEAR PULSES
  // Each clear is high for exactly one cfg_clk cycle, and writes are at least three
  // cycles apart, so the core can take the first of the two core cycles as the clear.
  logic [9:0] write_bits;

  assign write_bits[7:0] = write_data_q[7:0] & {8{write_strobe_q[0]}};
  assign write_bits[9:8] = write_data_q[9:8] & {2{write_strobe_q[1]}};

  always_ff @(posedge clk) begin
    if (!reset && write_go && write_word_q == WORD_CONTROL) begin
      counter_clear_q <= write_bits[0];
    end else begin
      counter_clear_q <= 1'b0;
    end
    if (!reset && write_go && write_word_q == WORD_ERRORS) begin
      error_clear_q <= write_bits[9:0];
    end else begin
      error_clear_q <= '0;
    end
  end

  // READ HANDSHAKE
  // The address is held for one cycle and the data registered from it in the next.
  logic read_address_take;
  logic read_valid_next;

  assign read_address_take = s_axil_arvalid && s_axil_arready;
  assign read_valid_next = read_held_q || (read_valid_q && !s_axil_rready);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_address_ready_q <= 1'b0;
      read_held_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      read_address_ready_q <= !read_address_take && !read_valid_next;
      read_held_q <= read_address_take;
      read_valid_q <= read_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_address_take) begin
      read_word_q <= s_axil_araddr[11:2];
    end
  end

  // READ DECODE
  logic [31:0] read_value;
  logic        read_mapped;
  logic [1:0]  read_lane;

  assign read_lane = read_word_q[1:0];

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_word_q)
      WORD_ID: read_value = BLOCK_ID;
      WORD_CONTROL: read_value = '0;
      WORD_STATUS: read_value = {15'b0, status};
      WORD_TIMEOUT: read_value = {8'b0, timeout_q};
      WORD_LATE_WINDOW: read_value = {8'b0, late_window_q};
      WORD_ERRORS: read_value = {22'b0, errors};
      WORD_LANE_DROPPED,
      WORD_LANE_DROPPED + 10'd1,
      WORD_LANE_DROPPED + 10'd2,
      WORD_LANE_DROPPED + 10'd3: read_value = {16'b0, lane_dropped[read_lane]};
      WORD_CORE_DROPPED,
      WORD_CORE_DROPPED + 10'd1,
      WORD_CORE_DROPPED + 10'd2,
      WORD_CORE_DROPPED + 10'd3: read_value = core_dropped[read_lane];
      WORD_TILES_SENT: read_value = tiles_sent;
      WORD_TILES_FLAGGED: read_value = tiles_flagged;
      WORD_MALFORMED: read_value = malformed;
      WORD_LATE: read_value = late;
      default: read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_held_q) begin
      read_response_q <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  // ROOT CLOCK GATE
  // Opens for the cycle in which a held write or read is carried out, and during reset.
  logic gated_clk;

  always_ff @(posedge clk) begin
    enable_q <= reset || read_address_take || (write_address_held_next && write_data_held_next);
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable_q),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // REGISTER FILE
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      timeout_q <= TIMEOUT_RESET;
      late_window_q <= LATE_WINDOW_RESET;
    end else if (write_go) begin
      for (int byte_index = 0; byte_index < 3; byte_index++) begin
        if (write_strobe_q[byte_index] && write_word_q == WORD_TIMEOUT) begin
          timeout_q[8*byte_index +: 8] <= write_data_q[8*byte_index +: 8];
        end
        if (write_strobe_q[byte_index] && write_word_q == WORD_LATE_WINDOW) begin
          late_window_q[8*byte_index +: 8] <= write_data_q[8*byte_index +: 8];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_held_q) begin
      read_data_q <= read_value;
    end
  end

  // OUTPUTS
  // Handshakes stay quiet from the assertion of the reset, ahead of the retimed reset
  assign s_axil_awready = write_address_ready_q && port_enable;
  assign s_axil_wready = write_data_ready_q && port_enable;
  assign s_axil_bvalid = write_response_valid_q && port_enable;
  assign s_axil_bresp = write_response_q;
  assign s_axil_arready = read_address_ready_q && port_enable;
  assign s_axil_rvalid = read_valid_q && port_enable;
  assign s_axil_rresp = read_response_q;
  assign s_axil_rdata = read_data_q;
  assign timeout = timeout_q;
  assign late_window = late_window_q;
  assign counter_clear = counter_clear_q;
  assign error_clear = error_clear_q;

endmodule
