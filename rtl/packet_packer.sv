// Packet beats: the header, then quads of 12-bit values packed densely into 64-bit beats.
module packet_packer
  import tc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 advance,           // the gated clock of this unit ticks at the end of this cycle

  // HEADER OF THE NEXT PACKET
  input  logic                 header_load,
  input  logic [15:0]          header_tile,
  input  logic [2:0]           header_expected,
  input  logic [2:0]           header_arrived,
  input  logic [5:0]           header_flags,
  input  logic [3:0]           header_lanes,

  // QUADS IN PACKET ORDER
  input  logic [1:0][47:0]     quad,
  input  logic [1:0]           quad_ready,
  output logic [1:0]           quad_take,

  // BEATS
  output logic                 beat_valid,
  output logic [63:0]          beat_data,
  output logic                 beat_last
);

  logic [5:0]                  beat_number_q;     // 0 for the header
  logic [1:0]                  fill_q;            // residue in units of 16 bits
  logic [47:0]                 residue_q;
  logic                        emit;
  logic [1:0]                  fill_next;
  logic [47:0]                 residue_next;

  // HEADER
  logic                        header_valid_q;
  logic [15:0]                 tile_q;
  logic [2:0]                  expected_q;
  logic [2:0]                  arrived_q;
  logic [5:0]                  flags_q;
  logic [3:0]                  lanes_q;
  logic [63:0]                 header_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid_q <= 1'b0;
    end else if (header_load) begin
      header_valid_q <= 1'b1;
    end else if (emit && beat_number_q == '0) begin
      header_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_load) begin
      tile_q <= header_tile;
      expected_q <= header_expected;
      arrived_q <= header_arrived;
      flags_q <= header_flags;
      lanes_q <= header_lanes;
    end
  end

  assign header_beat = {30'd0, lanes_q, flags_q, 2'b00, arrived_q, expected_q, tile_q};

  // The next header is loaded long after the previous one has left.
  always_ff @(posedge clk) begin
    if (!reset && header_load) begin
      assert (!header_valid_q);
    end
  end

  // BEAT ASSEMBLY
  // The residue holds the 0, 16, 32 or 48 bits left over from the last quad. With no residue a beat
  // needs two quads, otherwise one.
  always_comb begin
    quad_take = '0;
    emit = 1'b0;
    beat_data = header_beat;
    fill_next = fill_q;
    residue_next = residue_q;
    if (beat_number_q == '0) begin
      emit = header_valid_q;
    end else begin
      case (fill_q)
        2'd0: begin
          quad_take[0] = quad_ready[0];
          quad_take[1] = quad_ready[0] && quad_ready[1];
          emit = quad_take[1];
          beat_data = {quad[1][15:0], quad[0]};
          if (quad_take[1]) begin
            fill_next = 2'd2;
            residue_next = {16'd0, quad[1][47:16]};
          end else if (quad_take[0]) begin
            fill_next = 2'd3;
            residue_next = quad[0];
          end
        end
        2'd1: begin
          quad_take[0] = quad_ready[0];
          emit = quad_ready[0];
          beat_data = {quad[0], residue_q[15:0]};
          if (emit) begin
            fill_next = 2'd0;
          end
        end
        2'd2: begin
          quad_take[0] = quad_ready[0];
          emit = quad_ready[0];
          beat_data = {quad[0][31:0], residue_q[31:0]};
          if (emit) begin
            fill_next = 2'd1;
            residue_next = {32'd0, quad[0][47:32]};
          end
        end
        default: begin
          quad_take[0] = quad_ready[0];
          emit = quad_ready[0];
          beat_data = {quad[0][15:0], residue_q};
          if (emit) begin
            fill_next = 2'd2;
            residue_next = {16'd0, quad[0][47:16]};
          end
        end
      endcase
    end
  end

  assign beat_valid = advance && !reset && emit;
  assign beat_last = beat_number_q == 6'(PACKET_BEATS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_number_q <= '0;
      fill_q <= '0;
    end else begin
      fill_q <= fill_next;
      if (emit) begin
        beat_number_q <= beat_number_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    residue_q <= residue_next;
  end

endmodule
