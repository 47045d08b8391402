// Dispatcher, accumulate pipes, crossbar and accumulator banks.
module pixel_accumulator
  import tc_pkg::*;
#(
  parameter int PIPES = 4
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // LANE WINDOWS
  input  logic [LANES-1:0][WINDOW-1:0]           pixel_valid,
  input  logic [LANES-1:0][WINDOW-1:0][2:0]      pixel_slot,
  input  logic [LANES-1:0][WINDOW-1:0][7:0]      pixel_address,
  input  logic [LANES-1:0][WINDOW-1:0][7:0]      pixel_weight,
  input  logic [LANES-1:0][WINDOW-1:0][11:0]     pixel_intensity,
  output logic [LANES-1:0][WINDOW-1:0]           grant,

  // SCHEDULER
  output logic [SLOTS-1:0]                       dispatch_slots,
  output logic [SLOTS-1:0]                       overflow_slots,

  // DRAIN
  input  logic                                   drain_request,
  input  logic [BANKS-1:0]                       drain_banks,
  input  logic [6:0]                             drain_word,
  input  logic                                   drain_read,
  output logic [BANKS-1:0][BANK_WIDTH-1:0]       drain_data,
  output logic [BANKS-1:0]                       drain_data_valid
);

  logic [PIPES-1:0]                              dispatch_valid;
  logic [PIPES-1:0][BANKS-1:0]                   dispatch_bank;
  logic [PIPES-1:0][6:0]                         dispatch_word;
  logic [PIPES-1:0]                              dispatch_half;
  logic [PIPES-1:0][7:0]                         dispatch_weight;
  logic [PIPES-1:0][11:0]                        dispatch_intensity;
  logic                                          drain_dispatch_valid;
  logic [BANKS-1:0]                              drain_dispatch_banks;
  logic [6:0]                                    drain_dispatch_word;
  logic                                          drain_dispatch_read;

  logic [PIPES-1:0][BANKS-1:0]                   read_bank;
  logic [PIPES-1:0][HALF_WIDTH-1:0]              read_data;
  logic [PIPES-1:0][BANKS-1:0]                   accumulate_bank;
  logic [PIPES-1:0][6:0]                         accumulate_word;
  logic [PIPES-1:0]                              accumulate_half;
  logic [PIPES-1:0][BANKS-1:0]                   result_bank;
  logic [PIPES-1:0][6:0]                         result_word;
  logic [PIPES-1:0]                              result_half;
  logic [PIPES-1:0][HALF_WIDTH-1:0]              result_data;
  logic [PIPES-1:0][SLOTS-1:0]                   pipe_overflow_slots;
  logic [BANKS-1:0]                              drain_older_banks;
  logic [6:0]                                    drain_older_word;

  logic [BANKS-1:0]                              bank_read_request;
  logic [BANKS-1:0][6:0]                         bank_read_word;
  logic [BANKS-1:0]                              bank_read_half;
  logic [BANKS-1:0]                              bank_read_drain;
  logic [BANKS-1:0][HALF_WIDTH-1:0]              bank_read_data;
  logic [BANKS-1:0]                              bank_write_request;
  logic [BANKS-1:0][6:0]                         bank_write_word;
  logic [BANKS-1:0][1:0]                         bank_write_mask;
  logic [BANKS-1:0][HALF_WIDTH-1:0]              bank_write_data;

  // DISPATCH
  dispatcher #(
    .PIPES(PIPES)
  ) u_dispatcher (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .pixel_valid(pixel_valid),
    .pixel_slot(pixel_slot),
    .pixel_address(pixel_address),
    .pixel_weight(pixel_weight),
    .pixel_intensity(pixel_intensity),
    .grant(grant),
    .drain_request(drain_request),
    .drain_banks(drain_banks),
    .drain_word(drain_word),
    .drain_read(drain_read),
    .dispatch_valid(dispatch_valid),
    .dispatch_bank(dispatch_bank),
    .dispatch_word(dispatch_word),
    .dispatch_half(dispatch_half),
    .dispatch_weight(dispatch_weight),
    .dispatch_intensity(dispatch_intensity),
    .dispatch_slots(dispatch_slots),
    .drain_dispatch_valid(drain_dispatch_valid),
    .drain_dispatch_banks(drain_dispatch_banks),
    .drain_dispatch_word(drain_dispatch_word),
    .drain_dispatch_read(drain_dispatch_read)
  );

  // PIPES
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    accumulate_pipe #(
      .PIPES(PIPES)
    ) u_pipe (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .dispatch_valid(dispatch_valid[pipe]),
      .dispatch_bank(dispatch_bank[pipe]),
      .dispatch_word(dispatch_word[pipe]),
      .dispatch_half(dispatch_half[pipe]),
      .dispatch_weight(dispatch_weight[pipe]),
      .dispatch_intensity(dispatch_intensity[pipe]),
      .read_bank(read_bank[pipe]),
      .read_data(read_data[pipe]),
      .older_bank(accumulate_bank),
      .older_word(accumulate_word),
      .older_half(accumulate_half),
      .drain_older_banks(drain_older_banks),
      .drain_older_word(drain_older_word),
      .forward_data(result_data),
      .accumulate_bank(accumulate_bank[pipe]),
      .accumulate_word(accumulate_word[pipe]),
      .accumulate_half(accumulate_half[pipe]),
      .result_bank(result_bank[pipe]),
      .result_word(result_word[pipe]),
      .result_half(result_half[pipe]),
      .result_data(result_data[pipe]),
      .overflow_slots(pipe_overflow_slots[pipe])
    );
  end

  always_comb begin
    overflow_slots = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      overflow_slots = overflow_slots | pipe_overflow_slots[pipe];
    end
  end

  // CROSSBAR
  bank_crossbar #(
    .PIPES(PIPES)
  ) u_crossbar (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request_bank(dispatch_bank),
    .request_word(dispatch_word),
    .request_half(dispatch_half),
    .drain_request_valid(drain_dispatch_valid),
    .drain_request_banks(drain_dispatch_banks),
    .drain_request_word(drain_dispatch_word),
    .drain_request_read(drain_dispatch_read),
    .return_bank(read_bank),
    .return_data(read_data),
    .drain_older_banks(drain_older_banks),
    .drain_older_word(drain_older_word),
    .result_bank(result_bank),
    .result_word(result_word),
    .result_half(result_half),
    .result_data(result_data),
    .bank_read_request(bank_read_request),
    .bank_read_word(bank_read_word),
    .bank_read_half(bank_read_half),
    .bank_read_drain(bank_read_drain),
    .bank_read_data(bank_read_data),
    .bank_write_request(bank_write_request),
    .bank_write_word(bank_write_word),
    .bank_write_mask(bank_write_mask),
    .bank_write_data(bank_write_data)
  );

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    accumulator_bank u_bank (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .read_request(bank_read_request[bank]),
      .read_word(bank_read_word[bank]),
      .read_half(bank_read_half[bank]),
      .read_drain(bank_read_drain[bank]),
      .read_data(bank_read_data[bank]),
      .drain_data(drain_data[bank]),
      .drain_data_valid(drain_data_valid[bank]),
      .write_request(bank_write_request[bank]),
      .write_word(bank_write_word[bank]),
      .write_mask(bank_write_mask[bank]),
      .write_data(bank_write_data[bank])
    );
  end

endmodule
