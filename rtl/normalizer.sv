// Rounded quotient of a weighted sum by its weight sum, saturated to 12 bits, thirteen cycles deep.
module normalizer
  import tc_pkg::*;
(
  input  logic                        clk,
  input  logic [SUM_WIDTH-1:0]        sum,
  input  logic [WEIGHT_SUM_WIDTH-1:0] weight,
  output logic [11:0]                 value
);

  localparam int STEPS = 12;         // one quotient bit a stage

  // With A = qW + r, floor((A + floor(W/2)) / W) is q, plus 1 when 2r >= W, so no adder stands in
  // front of the divider. A quotient of 4096 or more shows as a high part of A not below W.
  // The quotient register starts with the low bits of A and shifts the quotient bits in behind them.
  logic [STEPS-1:0][9:0]              remainder;
  logic [STEPS-1:0][11:0]             quotient;
  logic [STEPS-1:0][9:0]              divisor;
  logic [STEPS:1][9:0]                remainder_q;
  logic [STEPS:1][11:0]               quotient_q;
  logic [STEPS:1][9:0]                divisor_q;
  logic [STEPS:1]                     saturate_q;
  logic [STEPS:1]                     empty_q;

  assign remainder[0] = sum[21:12];
  assign quotient[0] = sum[11:0];
  assign divisor[0] = weight;

  always_ff @(posedge clk) begin
    saturate_q[1] <= sum[21:12] >= weight;
    empty_q[1] <= weight == '0;
    for (int stage = 2; stage <= STEPS; stage++) begin
      saturate_q[stage] <= saturate_q[stage-1];
      empty_q[stage] <= empty_q[stage-1];
    end
  end

  // QUOTIENT STAGES
  // Restoring division step. The remainder stays below the divisor, so the trial fits 11 bits. The
  // comparison is kept apart from the subtraction, which maps to a faster select.
  for (genvar stage = 1; stage <= STEPS; stage++) begin : g_step
    logic [10:0] trial;
    logic [9:0]  difference;
    logic        fits;

    assign trial = {remainder[stage-1], quotient[stage-1][11]};
    assign difference = trial[9:0] - divisor[stage-1];
    assign fits = trial >= {1'b0, divisor[stage-1]};

    always_ff @(posedge clk) begin
      remainder_q[stage] <= fits ? difference : trial[9:0];
      quotient_q[stage] <= {quotient[stage-1][10:0], fits};
      divisor_q[stage] <= divisor[stage-1];
    end

    if (stage < STEPS) begin : g_next
      assign remainder[stage] = remainder_q[stage];
      assign quotient[stage] = quotient_q[stage];
      assign divisor[stage] = divisor_q[stage];
    end
  end

  // VALUE
  logic                               round_up;
  logic [12:0]                        rounded;

  assign round_up = {remainder_q[STEPS], 1'b0} >= {1'b0, divisor_q[STEPS]};
  assign rounded = {1'b0, quotient_q[STEPS]} + 13'(round_up);

  // A zero weight sum saturates the division, so it is forced to 0 here.
  always_ff @(posedge clk) begin
    if (empty_q[STEPS]) begin
      value <= '0;
    end else if (saturate_q[STEPS] || rounded[12]) begin
      value <= '1;
    end else begin
      value <= rounded[11:0];
    end
  end

endmodule
