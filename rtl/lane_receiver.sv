// Lane receiver: word framing, contribution tracking and the write side of the lane FIFO.
module lane_receiver
  import tc_pkg::*;
(
  input  logic                  rx_clk,
  input  logic                  reset,
  input  logic [13:0]           rx_data,
  input  logic                  rx_ctl,
  input  logic                  scan_en,
  output logic                  write_enable,
  output logic [FIFO_WIDTH-1:0] write_word,
  input  logic                  write_full,
  input  logic                  discard,
  input  logic                  dropped_clear,
  output logic [15:0]           dropped_gray,
  output logic                  lost_write,
  output logic [18:0]           lost_header,
  input  logic                  lost_full
);

  localparam logic [2:0] REASON_LOST_LAST = 3'(1 << CLOSE_LOST_LAST);
  localparam logic [2:0] REASON_LOST_WORDS = 3'(1 << CLOSE_LOST_WORDS);

  logic [1:0]  word_kind;
  logic [27:0] word_payload;
  logic        word_valid;

  logic        open_q;                // a contribution is open
  logic        pending_q;             // a close word is owed to the FIFO
  logic        write_enable_q;
  logic [15:0] tag_q;
  logic [15:0] pending_tag_q;
  logic [2:0]  pending_reason_q;
  logic [FIFO_WIDTH-1:0] write_word_q;
  logic [15:0] dropped_count_q;
  logic [15:0] dropped_gray_q;

  logic        is_header;
  logic        is_pixel;
  logic        space;
  logic        write_header;
  logic        write_pixel;
  logic        write_close;
  logic        lose_header;
  logic        owe_close;
  logic        drop;
  logic        close_first;
  logic [15:0] close_tag;
  logic [2:0]  close_reason;
  logic [27:0] close_payload;
  logic [FIFO_WIDTH-1:0] word_next;
  logic [15:0] dropped_plus_one;
  logic [15:0] dropped_gray_plus_one;
  logic        gate_enable;
  logic        gated_clk;

  // CAPTURE
  lane_capture u_capture (
    .rx_clk(rx_clk),
    .rx_data(rx_data),
    .rx_ctl(rx_ctl),
    .word_kind(word_kind),
    .word_payload(word_payload),
    .word_valid(word_valid)
  );

  // FRAMING DECISIONS
  assign is_header = word_kind == KIND_HEADER;
  assign is_pixel = word_kind[1];
  assign space = !write_full && !discard;
  assign write_header = is_header && space;
  assign write_pixel = is_pixel && open_q && space;
  assign write_close = pending_q && space && !is_header;
  assign lose_header = is_header && !write_header && !discard && !reset;
  assign owe_close = open_q && (is_header || is_pixel) && write_full && !discard;
  assign drop = (is_header || is_pixel) && !write_header && !write_pixel && !reset;

  // FRAMING STATE
  always_ff @(posedge rx_clk) begin
    if (reset || discard) begin
      open_q <= 1'b0;
    end else if (write_header) begin
      open_q <= 1'b1;
    end else if ((is_header || is_pixel) && !(write_pixel && word_kind == KIND_PIXEL)) begin
      open_q <= 1'b0;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (reset || discard) begin
      pending_q <= 1'b0;
    end else if (owe_close) begin
      pending_q <= 1'b1;
    end else if (space) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (reset) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_header || write_pixel || write_close;
    end
  end

  // LOST HEADERS
  // A header that finds no room goes to the lost-header queue, which the core reads ahead of the
  // FIFO. With the queue full as well, the header is only counted.
  assign lost_write = lose_header && !lost_full;
  assign lost_header = word_payload[27:9];

  // WORD TO THE FIFO
  // A header that follows an open contribution or an owed close goes out in the same word as that close.
  assign close_first = pending_q || (open_q && is_header);
  assign close_tag = pending_q ? pending_tag_q : tag_q;
  assign close_reason = pending_q ? pending_reason_q : REASON_LOST_LAST;
  assign close_payload = {is_header ? word_payload[27:9] : 19'd0, is_header, 5'd0, close_reason};

  always_comb begin
    if (close_first) begin
      word_next = {KIND_CLOSE, close_tag, close_payload};
    end else if (is_header) begin
      word_next = {KIND_HEADER, word_payload[27:12], word_payload};
    end else begin
      word_next = {word_kind, tag_q, word_payload};
    end
  end

  // DROP COUNT
  // Both next values come from flops, so the late drop decision only selects.
  assign dropped_plus_one = dropped_count_q + 16'd1;
  assign dropped_gray_plus_one = dropped_plus_one ^ (dropped_plus_one >> 1);

  // GATED REGISTERS
  // Every load below happens with a word in the assembly register, an owed close or a count clear.
  assign gate_enable = word_valid || pending_q || dropped_clear;

  clock_gate u_clock_gate (
    .clk(rx_clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    write_word_q <= word_next;
  end

  always_ff @(posedge gated_clk) begin
    if (dropped_clear) begin
      dropped_count_q <= 16'(drop);
      dropped_gray_q <= 16'(drop);
    end else if (drop) begin
      dropped_count_q <= dropped_plus_one;
      dropped_gray_q <= dropped_gray_plus_one;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_header) begin
      tag_q <= word_payload[27:12];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (owe_close) begin
      pending_tag_q <= tag_q;
      pending_reason_q <= is_header ? REASON_LOST_LAST : REASON_LOST_WORDS;
    end
  end

  assign write_enable = write_enable_q;
  assign write_word = write_word_q;
  assign dropped_gray = dropped_gray_q;

  // CHECKS
  assert property (@(posedge rx_clk) !(pending_q && open_q));
  assert property (@(posedge rx_clk) $past(dropped_clear) || $countones(dropped_gray_q ^ $past(dropped_gray_q)) <= 1);

endmodule
