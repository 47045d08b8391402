// One accumulate pipe: multiply, bank read, forwarding of the youngest older write, accumulate, write-back.
module accumulate_pipe
  import tc_pkg::*;
#(
  parameter int PIPES = 4
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // DISPATCH, STAGE D+1
  input  logic                                   dispatch_valid,
  input  logic [BANKS-1:0]                       dispatch_bank,
  input  logic [6:0]                             dispatch_word,    // {slot, row}
  input  logic                                   dispatch_half,
  input  logic [7:0]                             dispatch_weight,
  input  logic [11:0]                            dispatch_intensity,

  // READ RETURN, STAGE D+3
  output logic [BANKS-1:0]                       read_bank,
  input  logic [HALF_WIDTH-1:0]                  read_data,

  // WRITES ONE DISPATCH AHEAD
  input  logic [PIPES-1:0][BANKS-1:0]            older_bank,       // stage d+4 of every pipe
  input  logic [PIPES-1:0][6:0]                  older_word,
  input  logic [PIPES-1:0]                       older_half,
  input  logic [BANKS-1:0]                       drain_older_banks,
  input  logic [6:0]                             drain_older_word,
  input  logic [PIPES-1:0][HALF_WIDTH-1:0]       forward_data,     // stage d+5 of every pipe

  // ACCUMULATE TAGS, STAGE D+4
  output logic [BANKS-1:0]                       accumulate_bank,
  output logic [6:0]                             accumulate_word,
  output logic                                   accumulate_half,

  // WRITE-BACK, STAGE D+5
  output logic [BANKS-1:0]                       result_bank,
  output logic [6:0]                             result_word,
  output logic                                   result_half,
  output logic [HALF_WIDTH-1:0]                  result_data,
  output logic [SLOTS-1:0]                       overflow_slots
);

  logic                                          gated_clk;
  logic                                          busy;

  logic                                          product_valid_q;
  logic [13:0]                                   product_low_q;    // weight x intensity[5:0]
  logic [13:0]                                   product_high_q;   // weight x intensity[11:6]
  logic [7:0]                                    product_weight_q;
  logic [BANKS-1:0]                              product_bank_q;
  logic [6:0]                                    product_word_q;
  logic                                          product_half_q;

  logic                                          read_valid_q;
  logic [19:0]                                   read_product_q;
  logic [7:0]                                    read_weight_q;
  logic [6:0]                                    read_word_q;
  logic                                          read_half_q;
  logic [PIPES-1:0]                              forward_hit;
  logic                                          zero_hit;

  logic                                          accumulate_valid_q;
  logic [19:0]                                   accumulate_product_q;
  logic [7:0]                                    accumulate_weight_q;
  logic [SLOTS-1:0]                              accumulate_slot_q;  // one-hot
  logic [HALF_WIDTH-1:0]                         operand_q;
  logic [PIPES-1:0]                              forward_select_q;
  logic                                          keep_read_q;
  logic [HALF_WIDTH-1:0]                         operand;
  logic [SUM_WIDTH:0]                            sum;
  logic [WEIGHT_SUM_WIDTH:0]                     weight_sum;

  logic                                          result_valid_q;

  // ROOT CLOCK GATE
  assign busy = reset | dispatch_valid | product_valid_q | read_valid_q | accumulate_valid_q | result_valid_q;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // D+1 PARTIAL PRODUCTS
  // The product is first needed at d+4, so the multiply is split over d+1 and d+2 to keep each
  // half well inside the cycle at SS.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      product_valid_q <= 1'b0;
      product_bank_q <= '0;
    end else begin
      product_valid_q <= dispatch_valid;
      product_bank_q <= dispatch_bank;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_low_q <= dispatch_weight * dispatch_intensity[5:0];
    product_high_q <= dispatch_weight * dispatch_intensity[11:6];
    product_weight_q <= dispatch_weight;
    product_word_q <= dispatch_word;
    product_half_q <= dispatch_half;
  end

  // D+2 PRODUCT AND BANK ADDRESS
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      read_bank <= '0;
    end else begin
      read_valid_q <= product_valid_q;
      read_bank <= product_bank_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_product_q <= {product_high_q, 6'b0} + 20'(product_low_q);
    read_weight_q <= product_weight_q;
    read_word_q <= product_word_q;
    read_half_q <= product_half_q;
  end

  // D+3 HIT AGAINST THE WRITE ONE DISPATCH AHEAD
  // The bank has already merged the older writes that it holds or receives into read_data. Only the
  // write dispatched one cycle earlier is still in an accumulate stage, in this or another pipe.
  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      forward_hit[pipe] = (|(older_bank[pipe] & read_bank)) && older_word[pipe] == read_word_q && older_half[pipe] == read_half_q;
    end
    zero_hit = (|(drain_older_banks & read_bank)) && drain_older_word == read_word_q;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      accumulate_valid_q <= 1'b0;
      accumulate_bank <= '0;
      forward_select_q <= '0;
      keep_read_q <= 1'b0;
    end else begin
      accumulate_valid_q <= read_valid_q;
      accumulate_bank <= read_bank;
      forward_select_q <= forward_hit;
      keep_read_q <= !(|forward_hit) && !zero_hit;
    end
  end

  always_ff @(posedge gated_clk) begin
    operand_q <= read_data;
    accumulate_product_q <= read_product_q;
    accumulate_weight_q <= read_weight_q;
    accumulate_slot_q <= SLOTS'(1) << read_word_q[6:4];
    accumulate_word <= read_word_q;
    accumulate_half <= read_half_q;
  end

  // D+4 ACCUMULATE
  // A drain zero write one dispatch ahead clears every select, so the operand is zero.
  always_comb begin
    operand = operand_q & {HALF_WIDTH{keep_read_q}};
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      operand = operand | (forward_data[pipe] & {HALF_WIDTH{forward_select_q[pipe]}});
    end
  end

  assign sum = {1'b0, operand[HALF_WIDTH-1:WEIGHT_SUM_WIDTH]} + (SUM_WIDTH + 1)'(accumulate_product_q);
  assign weight_sum = {1'b0, operand[WEIGHT_SUM_WIDTH-1:0]} + (WEIGHT_SUM_WIDTH + 1)'(accumulate_weight_q);

  // D+5 WRITE-BACK
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      result_valid_q <= 1'b0;
      result_bank <= '0;
      overflow_slots <= '0;
    end else begin
      result_valid_q <= accumulate_valid_q;
      result_bank <= accumulate_bank;
      overflow_slots <= accumulate_slot_q & {SLOTS{accumulate_valid_q & (sum[SUM_WIDTH] | weight_sum[WEIGHT_SUM_WIDTH])}};
    end
  end

  always_ff @(posedge gated_clk) begin
    result_data <= {sum[SUM_WIDTH-1:0], weight_sum[WEIGHT_SUM_WIDTH-1:0]};
    result_word <= accumulate_word;
    result_half <= accumulate_half;
  end

endmodule
