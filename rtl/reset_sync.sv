// Reset synchronizer with asynchronous assertion and a synchronous, retimed output.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset,
  output logic port_enable        // low from the assertion until the release is synchronized
);

  logic first_q;
  logic second_q;
  logic retime_q;
  logic reset_q;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // The domain's flops take their reset through two plain flops, so an assertion
  // close to a clock edge reaches all of them in the same cycle.
  always_ff @(posedge clk) begin
    retime_q <= !second_q;
    reset_q <= retime_q;
  end

  assign reset = reset_q;

  // Ports that must be quiet during reset are gated with the cleared stage, because the retimed
  // reset reaches their registers up to three edges after the assertion.
  assign port_enable = second_q;

endmodule
