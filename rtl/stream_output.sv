// Registered AXI4-Stream master of the packet output, with one skid beat behind the output register.
module stream_output
  import tc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 port_enable,

  // BEATS FROM THE PACKER
  input  logic                 beat_valid,
  input  logic [63:0]          beat_data,
  input  logic                 beat_last,
  output logic                 space_next,        // a beat can be taken at the end of the next cycle
  output logic                 busy_next,         // the next cycle needs a clock edge

  // AXI4-STREAM
  output logic [63:0]          m_axis_tdata,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,
  output logic                 m_axis_tlast,

  // EVENTS
  output logic                 packet_sent,
  output logic                 packet_flagged
);

  logic                        valid_q;
  logic                        skid_valid_q;
  logic [63:0]                 skid_data_q;
  logic                        skid_last_q;
  logic                        handshake;
  logic                        load;
  logic [1:0]                  held;
  logic [1:0]                  held_next;

  assign m_axis_tvalid = valid_q && port_enable;
  assign handshake = m_axis_tvalid && m_axis_tready;
  assign load = !valid_q || handshake;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      valid_q <= skid_valid_q || beat_valid;
      if (skid_valid_q) begin
        m_axis_tdata <= skid_data_q;
        m_axis_tlast <= skid_last_q;
      end else if (beat_valid) begin
        m_axis_tdata <= beat_data;
        m_axis_tlast <= beat_last;
      end
    end
  end

  // SKID BEAT
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid_q <= 1'b0;
    end else if (load) begin
      skid_valid_q <= skid_valid_q && beat_valid;
    end else if (beat_valid) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && (skid_valid_q || !load)) begin
      skid_data_q <= beat_data;
      skid_last_q <= beat_last;
    end
  end

  // A beat is offered only when the output register or the skid is free.
  always_ff @(posedge clk) begin
    if (!reset && beat_valid) begin
      assert (!(valid_q && skid_valid_q));
    end
  end

  // OCCUPANCY
  assign held = 2'(valid_q) + 2'(skid_valid_q);
  assign held_next = held + 2'(beat_valid) - 2'(handshake);
  assign space_next = held_next <= 2'd1;

  // PACKET EVENTS
  logic                        header_next_q;
  logic                        flagged_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_next_q <= 1'b1;
      flagged_q <= 1'b0;
      packet_sent <= 1'b0;
      packet_flagged <= 1'b0;
    end else begin
      packet_sent <= handshake && m_axis_tlast;
      packet_flagged <= handshake && m_axis_tlast && flagged_q;
      if (handshake) begin
        header_next_q <= m_axis_tlast;
        if (header_next_q) begin
          flagged_q <= |m_axis_tdata[FLAG_LOST_LAST:FLAG_TIMEOUT];
        end
      end
    end
  end

  assign busy_next = held_next != '0 || (handshake && m_axis_tlast);

endmodule
