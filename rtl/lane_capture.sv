// Double-data-rate capture of one lane and assembly of its 30-bit words.
module lane_capture (
  input  logic        rx_clk,
  input  logic [13:0] rx_data,
  input  logic        rx_ctl,
  output logic [1:0]  word_kind,
  output logic [27:0] word_payload,
  output logic        word_valid
);

  logic [13:0] rise_data_q;
  logic        rise_ctl_q;
  logic [13:0] fall_data_q;
  logic        fall_ctl_q;
  logic [1:0]  word_kind_q;
  logic [27:0] word_payload_q;
  logic        word_valid_q;   // not idle, the receiver's clock gate enable

  // CAPTURE
  always_ff @(posedge rx_clk) begin
    rise_data_q <= rx_data;
    rise_ctl_q <= rx_ctl;
  end

  always_ff @(negedge rx_clk) begin
    fall_data_q <= rx_data;
    fall_ctl_q <= rx_ctl;
  end

  // ASSEMBLY
  // The falling half has half a cycle to reach these flops, so they stay beside the capture flops.
  always_ff @(posedge rx_clk) begin
    word_kind_q <= {rise_ctl_q, fall_ctl_q};
    word_payload_q <= {rise_data_q, fall_data_q};
    word_valid_q <= rise_ctl_q | fall_ctl_q;
  end

  assign word_kind = word_kind_q;
  assign word_payload = word_payload_q;
  assign word_valid = word_valid_q;

endmodule
