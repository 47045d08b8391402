// Lane FIFO crossing from the lane clock to the core clock, with its reset handshake.
module lane_fifo
  import tc_pkg::*;
(
  input  logic                  rx_clk,
  input  logic                  rx_reset,
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // LANE SIDE
  input  logic                  write_enable,
  input  logic [FIFO_WIDTH-1:0] write_word,
  output logic                  write_full,
  output logic                  discard,
  output logic                  dropped_clear,
  input  logic [15:0]           dropped_gray,
  input  logic                  lost_write,
  input  logic [18:0]           lost_header,      // tile ID and count
  output logic                  lost_full,

  // CORE SIDE
  output logic [5:0]            read_available,
  input  logic                  read_enable,
  output logic [FIFO_WIDTH-1:0] read_word,
  output logic                  flush,
  output logic                  lane_ready,
  output logic [15:0]           lane_dropped,
  output logic                  lost_available,
  output logic [18:0]           lost_read_header,
  input  logic                  lost_read
);

  localparam int LOST_DEPTH = 4;

  // Lane side
  logic        stop_sync;
  logic        hold_q;                // writes stopped, pointer and count cleared, also the acknowledge
  logic        request_q;             // lane reset waits for a handshake
  logic [5:0]  read_gray_sync;
  logic [5:0]  write_binary_q;
  logic [5:0]  write_gray_q;
  logic [5:0]  write_binary_next;
  logic [5:0]  write_gray_next;
  logic [5:0]  full_pattern;
  logic        write_clk;
  logic [2:0]  lost_read_gray_sync;
  logic [2:0]  lost_write_binary_q;
  logic [2:0]  lost_write_gray_q;
  logic [2:0]  lost_write_binary_next;
  logic        lost_clk;
  logic [LOST_DEPTH-1:0][18:0] lost_entry_q;

  // Core side
  logic        request_sync;
  logic        acknowledge_sync;
  logic [5:0]  write_gray_sync;
  logic [15:0] dropped_gray_sync;
  logic        stop_q;                // handshake: lane must stop and clear
  logic        ready_q;               // handshake done, reads allowed
  logic        enable_q;
  logic [5:0]  read_binary_q;
  logic [5:0]  read_gray_q;
  logic [5:0]  read_binary_next;
  logic [5:0]  available_q;
  logic [15:0] lane_dropped_q;
  logic [5:0]  write_sync_binary;
  logic [5:0]  fill_level;
  logic [15:0] dropped_sync_binary;
  logic        read_accept;
  logic        read_clear;
  logic        dropped_changed;
  logic        read_clk;
  logic [2:0]  lost_write_gray_sync;
  logic [2:0]  lost_read_binary_q;
  logic [2:0]  lost_read_binary_next;
  logic [2:0]  lost_read_gray_q;
  logic        lost_accept;

  // SYNCHRONIZERS INTO THE LANE DOMAIN
  sync_bit u_stop_sync (
    .clk(rx_clk),
    .data_in(stop_q),
    .data_out(stop_sync)
  );

  for (genvar i = 0; i < 6; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk(rx_clk),
      .data_in(read_gray_q[i]),
      .data_out(read_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : g_lost_read_sync
    sync_bit u_sync (
      .clk(rx_clk),
      .data_in(lost_read_gray_q[i]),
      .data_out(lost_read_gray_sync[i])
    );
  end

  // LANE HANDSHAKE
  // The write pointer and the drop count are cleared only while the core is stopped, so no
  // synchronizer on the core side ever sees more than one bit change.
  always_ff @(posedge rx_clk) begin
    hold_q <= stop_sync;
  end

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      request_q <= 1'b1;
    end else if (hold_q) begin
      request_q <= 1'b0;
    end
  end

  // Writes resume a cycle after the stop falls, so the cleared read pointer, which changes at the
  // same core edge, has passed its synchronizer first.
  assign discard = request_q || stop_sync || hold_q;
  assign dropped_clear = (stop_sync && !hold_q) || (hold_q && rx_reset);

  // WRITE POINTER
  assign write_binary_next = write_binary_q + 6'd1;
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  assign full_pattern = {~read_gray_sync[5:4], read_gray_sync[3:0]};
  assign write_full = (write_gray_q == full_pattern) || (write_enable && write_gray_next == full_pattern);

  clock_gate u_write_gate (
    .clk(rx_clk),
    .enable(write_enable || stop_sync),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (stop_sync) begin
      write_binary_q <= 6'd0;
      write_gray_q <= 6'd0;
    end else if (write_enable) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_gray_next;
    end
  end

  // LOST HEADER QUEUE
  // Headers lost at a full FIFO cross on a path of their own, so that the core sees them while the
  // FIFO is still blocked. The queue is cleared with the FIFO.
  assign lost_write_binary_next = lost_write_binary_q + 3'd1;
  assign lost_full = lost_write_gray_q == {~lost_read_gray_sync[2:1], lost_read_gray_sync[0]};

  clock_gate u_lost_gate (
    .clk(rx_clk),
    .enable(lost_write || stop_sync),
    .test_enable(scan_en),
    .gated_clk(lost_clk)
  );

  always_ff @(posedge lost_clk) begin
    if (stop_sync) begin
      lost_write_binary_q <= 3'd0;
      lost_write_gray_q <= 3'd0;
    end else if (lost_write) begin
      lost_write_binary_q <= lost_write_binary_next;
      lost_write_gray_q <= lost_write_binary_next ^ (lost_write_binary_next >> 1);
    end
  end

  always_ff @(posedge lost_clk) begin
    for (int e = 0; e < LOST_DEPTH; e++) begin
      if (lost_write && !stop_sync && lost_write_binary_q[1:0] == 2'(e)) begin
        lost_entry_q[e] <= lost_header;
      end
    end
  end

  // MEMORY
  mem_lane_fifo u_memory (
    .write_clk(write_clk),
    .write_enable(write_enable),
    .write_address(write_binary_q[4:0]),
    .write_data(write_word),
    .read_clk(read_clk),
    .read_enable(read_accept),
    .read_address(read_binary_q[4:0]),
    .read_data(read_word)
  );

  // SYNCHRONIZERS INTO THE CORE DOMAIN
  sync_bit u_request_sync (
    .clk(core_clk),
    .data_in(request_q),
    .data_out(request_sync)
  );

  sync_bit u_acknowledge_sync (
    .clk(core_clk),
    .data_in(hold_q),
    .data_out(acknowledge_sync)
  );

  for (genvar i = 0; i < 6; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk(core_clk),
      .data_in(write_gray_q[i]),
      .data_out(write_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_dropped_sync
    sync_bit u_sync (
      .clk(core_clk),
      .data_in(dropped_gray[i]),
      .data_out(dropped_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : g_lost_write_sync
    sync_bit u_sync (
      .clk(core_clk),
      .data_in(lost_write_gray_q[i]),
      .data_out(lost_write_gray_sync[i])
    );
  end

  // CORE HANDSHAKE
  // States: running (ready_q), stopping (stop_q) and releasing (neither). A core reset forces the
  // stop and ignores the acknowledge until it ends, so an acknowledge left over from an earlier
  // handshake has flushed out by then.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stop_q <= 1'b1;
      ready_q <= 1'b0;
    end else if (ready_q) begin
      stop_q <= request_sync;
      ready_q <= !request_sync;
    end else if (stop_q) begin
      stop_q <= !acknowledge_sync;
    end else if (!acknowledge_sync) begin
      stop_q <= request_sync;
      ready_q <= !request_sync;
    end
  end

  assign read_clear = stop_q && acknowledge_sync && !core_reset;
  assign read_accept = read_enable && ready_q;

  // GRAY TO BINARY
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_sync_binary[i] = ^(write_gray_sync >> i);
    end
    for (int i = 0; i < 16; i++) begin
      dropped_sync_binary[i] = ^(dropped_gray_sync >> i);
    end
  end

  // CORE CLOCK GATE
  // Open while the FIFO holds words as seen from here, while the count moves and during a
  // handshake. A non-zero fill level implies a word seen a cycle earlier, so reads always find
  // the gate open.
  assign dropped_changed = dropped_gray_sync != (lane_dropped_q ^ (lane_dropped_q >> 1));

  always_ff @(posedge core_clk) begin
    enable_q <= !ready_q || write_gray_sync != read_gray_q || lost_write_gray_sync != lost_read_gray_q || dropped_changed;
  end

  clock_gate u_read_gate (
    .clk(core_clk),
    .enable(enable_q),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  // READ POINTER AND FILL LEVEL
  assign read_binary_next = read_binary_q + 6'd1;
  assign fill_level = write_sync_binary - read_binary_q;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary_q <= 6'd0;
      read_gray_q <= 6'd0;
    end else if (read_accept) begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // LOST HEADER READ SIDE
  assign lost_available = ready_q && lost_write_gray_sync != lost_read_gray_q;
  assign lost_accept = lost_read && lost_available;
  assign lost_read_binary_next = lost_read_binary_q + 3'd1;
  assign lost_read_header = lost_entry_q[lost_read_binary_q[1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      lost_read_binary_q <= 3'd0;
      lost_read_gray_q <= 3'd0;
    end else if (lost_accept) begin
      lost_read_binary_q <= lost_read_binary_next;
      lost_read_gray_q <= lost_read_binary_next ^ (lost_read_binary_next >> 1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (ready_q) begin
      available_q <= read_accept ? fill_level - 6'd1 : fill_level;
      lane_dropped_q <= dropped_sync_binary;
    end else begin
      available_q <= 6'd0;
      lane_dropped_q <= 16'd0;
    end
  end

  assign read_available = available_q;
  assign flush = !ready_q;
  assign lane_ready = ready_q;
  assign lane_dropped = lane_dropped_q;

  // CHECKS
  assert property (@(posedge rx_clk) $past(stop_sync) || $countones(write_gray_q ^ $past(write_gray_q)) <= 1);
  assert property (@(posedge core_clk) $past(read_clear) || $countones(read_gray_q ^ $past(read_gray_q)) <= 1);
  assert property (@(posedge rx_clk) $past(dropped_clear) || $countones(dropped_gray ^ $past(dropped_gray)) <= 1);
  assert property (@(posedge rx_clk) !(write_enable && !stop_sync && write_gray_q == full_pattern));
  assert property (@(posedge core_clk) !(read_accept && available_q == 6'd0));
  assert property (@(posedge rx_clk) !(lost_write && lost_full));
  assert property (@(posedge rx_clk) $past(stop_sync) || $countones(lost_write_gray_q ^ $past(lost_write_gray_q)) <= 1);
  assert property (@(posedge core_clk) $past(read_clear) || $countones(lost_read_gray_q ^ $past(lost_read_gray_q)) <= 1);

  // Clears happen only while the far side is stopped. These compare the two domains and hold
  // only when the resets meet their minimum lengths.
  assert property (@(posedge rx_clk) !(stop_sync && !hold_q && ready_q));
  assert property (@(posedge core_clk) !read_clear || hold_q);

endmodule
