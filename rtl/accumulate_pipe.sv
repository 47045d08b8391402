// One accumulate pipe: multiply, bank read, forwarding of the youngest older write, accumulate, write-back.
module accumulate_pipe
  import tc_pkg::*;
#(
  parameter int PIPES = 4
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // PICKED WORD, STAGE D+1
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

  logic                                          picked_valid_q;
  logic [7:0]                                    picked_weight_q;
  logic [11:0]                                   picked_intensity_q;
  logic [BANKS-1:0]                              picked_bank_q;
  logic [6:0]                                    picked_word_q;
  logic                                          picked_half_q;

  logic                                          read_valid_q;
  logic [2:0][11:0]                              product_q;        // weight x intensity[4k+3:4k]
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
  assign busy = reset | dispatch_valid | picked_valid_q | read_valid_q | accumulate_valid_q | result_valid_q;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // D+1 PICKED WORD
  // The picked word arrives late in d+1 from the windows, so it is only registered here.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      picked_valid_q <= 1'b0;
      picked_bank_q <= '0;
    end else begin
      picked_valid_q <= dispatch_valid;
      picked_bank_q <= dispatch_bank;
    end
  end

  always_ff @(posedge gated_clk) begin
    picked_weight_q <= dispatch_weight;
    picked_intensity_q <= dispatch_intensity;
    picked_word_q <= dispatch_word;
    picked_half_q <= dispatch_half;
  end

  // D+2 PARTIAL PRODUCTS AND BANK ADDRESS
  // The product is first needed at d+4, so the multiply is split over d+2 and d+3 to keep each
  // part well inside the cycle at SS.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      read_bank <= '0;
    end else begin
      read_valid_q <= picked_valid_q;
      read_bank <= picked_bank_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 3; part++) begin
      product_q[part] <= picked_weight_q * picked_intensity_q[4*part+:4];
    end
    read_weight_q <= picked_weight_q;
    read_word_q <= picked_word_q;
    read_half_q <= picked_half_q;
  end

  // D+3 PRODUCT AND HIT AGAINST THE WRITE ONE DISPATCH AHEAD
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
    accumulate_product_q <= 20'(product_q[0]) + {4'b0, product_q[1], 4'b0} + {product_q[2], 8'b0};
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
