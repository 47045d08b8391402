// One accumulator bank: macro, port registers, macro clock gates and the write history.
module accumulator_bank
  import tc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // READ PORT, REQUEST IN D+1
  input  logic                                   read_request,
  input  logic [6:0]                             read_word,
  input  logic                                   read_half,
  input  logic                                   read_drain,

  // READ DATA, D+3
  output logic [HALF_WIDTH-1:0]                  read_data,        // the reader's half with older writes merged
  output logic [BANK_WIDTH-1:0]                  drain_data,       // macro output, not registered
  output logic                                   drain_data_valid,

  // WRITE PORT, REQUEST IN D+5
  input  logic                                   write_request,
  input  logic [6:0]                             write_word,
  input  logic [1:0]                             write_mask,       // one bit per half
  input  logic [HALF_WIDTH-1:0]                  write_data
);

  logic                                          read_clk;
  logic                                          write_clk;
  logic                                          macro_read_clk;
  logic                                          macro_write_clk;
  logic                                          read_busy;
  logic                                          write_busy;

  logic                                          read_valid_q;
  logic [6:0]                                    read_word_q;
  logic                                          read_half_q;
  logic                                          read_drain_q;
  logic                                          sampled_valid_q;
  logic [6:0]                                    sampled_word_q;
  logic                                          sampled_half_q;

  logic                                          write_valid_q;
  logic [6:0]                                    write_word_q;
  logic [1:0]                                    write_mask_q;
  logic [HALF_WIDTH-1:0]                         write_data_q;
  logic                                          history_valid_q;
  logic [6:0]                                    history_word_q;
  logic [1:0]                                    history_mask_q;
  logic [HALF_WIDTH-1:0]                         history_data_q;

  logic [BANK_WIDTH-1:0]                         macro_data;
  logic [HALF_WIDTH-1:0]                         macro_half;
  logic                                          incoming_hit;
  logic                                          port_hit;
  logic                                          history_hit;

  // CLOCK GATES
  assign read_busy = reset | read_request | read_valid_q | sampled_valid_q;
  assign write_busy = reset | write_request | write_valid_q | history_valid_q;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_busy),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_busy),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  clock_gate u_macro_read_gate (
    .clk(clk),
    .enable(read_valid_q),
    .test_enable(scan_en),
    .gated_clk(macro_read_clk)
  );

  clock_gate u_macro_write_gate (
    .clk(clk),
    .enable(write_valid_q),
    .test_enable(scan_en),
    .gated_clk(macro_write_clk)
  );

  // READ PORT REGISTER
  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      read_drain_q <= 1'b0;
      sampled_valid_q <= 1'b0;
      drain_data_valid <= 1'b0;
    end else begin
      read_valid_q <= read_request;
      read_drain_q <= read_drain;
      sampled_valid_q <= read_valid_q;
      drain_data_valid <= read_valid_q & read_drain_q;
    end
  end

  always_ff @(posedge read_clk) begin
    read_word_q <= read_word;
    read_half_q <= read_half;
    sampled_word_q <= read_word_q;
    sampled_half_q <= read_half_q;
  end

  // WRITE PORT REGISTER AND HISTORY
  always_ff @(posedge write_clk) begin
    if (reset) begin
      write_valid_q <= 1'b0;
      history_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_request;
      history_valid_q <= write_valid_q;
    end
  end

  always_ff @(posedge write_clk) begin
    write_word_q <= write_word;
    write_mask_q <= write_mask;
    write_data_q <= write_data;
    history_word_q <= write_word_q;
    history_mask_q <= write_mask_q;
    history_data_q <= write_data_q;
  end

  // MACRO
  mem_acc_bank u_memory (
    .read_clk(macro_read_clk),
    .read_enable(read_valid_q),
    .read_address(read_word_q),
    .read_data(macro_data),
    .write_clk(macro_write_clk),
    .write_enable(write_valid_q),
    .write_address(write_word_q),
    .write_data({write_data_q, write_data_q}),
    .write_mask({{HALF_WIDTH{write_mask_q[1]}}, {HALF_WIDTH{write_mask_q[0]}}})
  );

  assign drain_data = macro_data;

  // FORWARDING
  // The macro returns the old word when a write lands at the edge of the read or later. Those
  // writes are the one now crossing to the write port, the write port register and the first
  // history entry, youngest first. The write one dispatch younger is merged in the pipe.
  assign incoming_hit = write_request && write_word == sampled_word_q && write_mask[sampled_half_q];
  assign port_hit = write_valid_q && write_word_q == sampled_word_q && write_mask_q[sampled_half_q];
  assign history_hit = history_valid_q && history_word_q == sampled_word_q && history_mask_q[sampled_half_q];

  assign macro_half = sampled_half_q ? macro_data[BANK_WIDTH-1:HALF_WIDTH] : macro_data[HALF_WIDTH-1:0];

  always_comb begin
    if (incoming_hit) begin
      read_data = write_data;
    end else if (port_hit) begin
      read_data = write_data_q;
    end else if (history_hit) begin
      read_data = history_data_q;
    end else begin
      read_data = macro_half;
    end
  end

endmodule
