// Crossbar between the pipes, the drain and the eight bank ports, with the drain's write delay line.
module bank_crossbar
  import tc_pkg::*;
#(
  parameter int PIPES = 4
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // READ REQUESTS, D+1
  input  logic [PIPES-1:0][BANKS-1:0]            request_bank,
  input  logic [PIPES-1:0][6:0]                  request_word,
  input  logic [PIPES-1:0]                       request_half,
  input  logic                                   drain_request_valid,
  input  logic [BANKS-1:0]                       drain_request_banks,
  input  logic [6:0]                             drain_request_word,
  input  logic                                   drain_request_read,

  // READ RETURN, D+3
  input  logic [PIPES-1:0][BANKS-1:0]            return_bank,
  output logic [PIPES-1:0][HALF_WIDTH-1:0]       return_data,

  // DRAIN ZERO WRITE IN ITS ACCUMULATE CYCLE, D+4
  output logic [BANKS-1:0]                       drain_older_banks,
  output logic [6:0]                             drain_older_word,

  // WRITE-BACK, D+5
  input  logic [PIPES-1:0][BANKS-1:0]            result_bank,
  input  logic [PIPES-1:0][6:0]                  result_word,
  input  logic [PIPES-1:0]                       result_half,
  input  logic [PIPES-1:0][HALF_WIDTH-1:0]       result_data,

  // BANK PORTS
  output logic [BANKS-1:0]                       bank_read_request,
  output logic [BANKS-1:0][6:0]                  bank_read_word,
  output logic [BANKS-1:0]                       bank_read_half,
  output logic [BANKS-1:0]                       bank_read_drain,
  input  logic [BANKS-1:0][HALF_WIDTH-1:0]       bank_read_data,
  output logic [BANKS-1:0]                       bank_write_request,
  output logic [BANKS-1:0][6:0]                  bank_write_word,
  output logic [BANKS-1:0][1:0]                  bank_write_mask,
  output logic [BANKS-1:0][HALF_WIDTH-1:0]       bank_write_data
);

  localparam int DRAIN_STAGES = 4;

  logic                                          gated_clk;
  logic                                          busy;
  logic [DRAIN_STAGES-1:0]                       drain_valid_q;    // stages d+2 to d+5
  logic [DRAIN_STAGES-1:0][BANKS-1:0]            drain_banks_q;
  logic [DRAIN_STAGES-1:0][6:0]                  drain_word_q;
  logic [BANKS-1:0]                              drain_write_banks;
  logic [6:0]                                    drain_write_word;

  // DRAIN DELAY LINE
  assign busy = reset | drain_request_valid | (|drain_valid_q);

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      drain_valid_q <= '0;
      drain_banks_q <= '0;
    end else begin
      drain_valid_q <= {drain_valid_q[DRAIN_STAGES-2:0], drain_request_valid};
      drain_banks_q <= {drain_banks_q[DRAIN_STAGES-2:0], drain_request_banks};
    end
  end

  always_ff @(posedge gated_clk) begin
    drain_word_q <= {drain_word_q[DRAIN_STAGES-2:0], drain_request_word};
  end

  assign drain_older_banks = drain_banks_q[DRAIN_STAGES-2];
  assign drain_older_word = drain_word_q[DRAIN_STAGES-2];
  assign drain_write_banks = drain_banks_q[DRAIN_STAGES-1];
  assign drain_write_word = drain_word_q[DRAIN_STAGES-1];

  // BANK PORTS
  // Every bank takes the AND-OR of its requesters, one pipe or the drain per port and cycle.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [PIPES:0]                              readers;
    logic [6:0]                                  read_words [PIPES+1];
    logic [PIPES:0]                              read_halves;
    logic [PIPES:0]                              writers;
    logic [6:0]                                  write_words [PIPES+1];
    logic [1:0]                                  write_masks [PIPES+1];
    logic [HALF_WIDTH-1:0]                       write_values [PIPES+1];
    logic [6:0]                                  read_word;
    logic [6:0]                                  write_word;
    logic [1:0]                                  write_mask;
    logic [HALF_WIDTH-1:0]                       write_value;

    for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
      assign readers[pipe] = request_bank[pipe][bank];
      assign read_words[pipe] = request_word[pipe] & {7{readers[pipe]}};
      assign read_halves[pipe] = request_half[pipe] & readers[pipe];
      assign writers[pipe] = result_bank[pipe][bank];
      assign write_words[pipe] = result_word[pipe] & {7{writers[pipe]}};
      assign write_masks[pipe] = {result_half[pipe], ~result_half[pipe]} & {2{writers[pipe]}};
      assign write_values[pipe] = result_data[pipe] & {HALF_WIDTH{writers[pipe]}};
    end

    // A drain write clears both halves, so its data stays zero.
    assign readers[PIPES] = drain_request_banks[bank];
    assign read_words[PIPES] = drain_request_word & {7{readers[PIPES]}};
    assign read_halves[PIPES] = 1'b0;
    assign writers[PIPES] = drain_write_banks[bank];
    assign write_words[PIPES] = drain_write_word & {7{writers[PIPES]}};
    assign write_masks[PIPES] = {2{writers[PIPES]}};
    assign write_values[PIPES] = '0;

    always_comb begin
      read_word = '0;
      write_word = '0;
      write_mask = '0;
      write_value = '0;
      for (int requester = 0; requester <= PIPES; requester++) begin
        read_word = read_word | read_words[requester];
        write_word = write_word | write_words[requester];
        write_mask = write_mask | write_masks[requester];
        write_value = write_value | write_values[requester];
      end
    end

    assign bank_read_drain[bank] = readers[PIPES] & drain_request_read;
    assign bank_read_request[bank] = (|readers[PIPES-1:0]) | bank_read_drain[bank];
    assign bank_read_word[bank] = read_word;
    assign bank_read_half[bank] = |read_halves;
    assign bank_write_request[bank] = |writers;
    assign bank_write_word[bank] = write_word;
    assign bank_write_mask[bank] = write_mask;
    assign bank_write_data[bank] = write_value;

    // ONE REQUESTER PER PORT
    read_port_single : assert property (@(posedge clk) disable iff (reset) (readers & (readers - 1'b1)) == '0);
    write_port_single : assert property (@(posedge clk) disable iff (reset) (writers & (writers - 1'b1)) == '0);
  end

  // READ DATA TO THE PIPES
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_return
    logic [HALF_WIDTH-1:0]                       sources [BANKS];
    logic [HALF_WIDTH-1:0]                       data;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign sources[bank] = bank_read_data[bank] & {HALF_WIDTH{return_bank[pipe][bank]}};
    end

    always_comb begin
      data = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        data = data | sources[bank];
      end
    end

    assign return_data[pipe] = data;
  end

endmodule
