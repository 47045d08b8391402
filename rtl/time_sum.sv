// Current time plus a configured interval, added in two halves over two cycles.
module time_sum (
  input  logic        clk,
  input  logic [23:0] now,
  input  logic [23:0] interval,
  output logic [23:0] sum
);

  // The low half is taken one cycle early with a carry in of one, so the sum holds for the
  // current cycle as long as now advances with every edge of clk.
  logic [12:0] low_q;
  logic [11:0] now_high_q;
  logic [11:0] interval_high_q;

  always_ff @(posedge clk) begin
    low_q <= {1'b0, now[11:0]} + {1'b0, interval[11:0]} + 13'd1;
    now_high_q <= now[23:12];
    interval_high_q <= interval[23:12];
  end

  assign sum = {now_high_q + interval_high_q + {11'b0, low_q[12]}, low_q[11:0]};

endmodule
