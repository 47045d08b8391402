// Picks up to PIPES window pixels a cycle on distinct banks left free by the drain.
module dispatcher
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
  input  logic [LANES-1:0][WINDOW-1:0][7:0]      pixel_address,    // {row, column}
  input  logic [LANES-1:0][WINDOW-1:0][7:0]      pixel_weight,
  input  logic [LANES-1:0][WINDOW-1:0][11:0]     pixel_intensity,
  output logic [LANES-1:0][WINDOW-1:0]           grant,

  // DRAIN REQUEST
  input  logic                                   drain_request,
  input  logic [BANKS-1:0]                       drain_banks,
  input  logic [6:0]                             drain_word,
  input  logic                                   drain_read,

  // PIPE DISPATCH, STAGE D+1
  output logic [PIPES-1:0]                       dispatch_valid,
  output logic [PIPES-1:0][BANKS-1:0]            dispatch_bank,    // one-hot, zero when idle
  output logic [PIPES-1:0][6:0]                  dispatch_word,    // {slot, row}
  output logic [PIPES-1:0]                       dispatch_half,
  output logic [PIPES-1:0][7:0]                  dispatch_weight,
  output logic [PIPES-1:0][11:0]                 dispatch_intensity,
  output logic [SLOTS-1:0]                       dispatch_slots,

  // DRAIN DISPATCH, STAGE D+1
  output logic                                   drain_dispatch_valid,
  output logic [BANKS-1:0]                       drain_dispatch_banks,
  output logic [6:0]                             drain_dispatch_word,
  output logic                                   drain_dispatch_read
);

  localparam int CANDIDATES = LANES * WINDOW;       // lane * WINDOW + entry

  logic                                          gated_clk;
  logic                                          busy;
  logic [LANES-1:0]                              ahead_q [LANES];  // [lane][other]: other ranks ahead of lane
  logic [BANKS-1:0]                              drain_hold;
  logic [CANDIDATES-1:0][BANKS-1:0]              request;
  logic [CANDIDATES-1:0]                         winner;
  logic [CANDIDATES-1:0][PIPES:0]                rank_at_least;
  logic [CANDIDATES-1:0]                         granted;
  logic [CANDIDATES-1:0][SLOTS-1:0]              granted_slot;
  logic [CANDIDATES-1:0][6:0]                    candidate_word;
  logic [CANDIDATES-1:0]                         candidate_half;
  logic [CANDIDATES-1:0][7:0]                    candidate_weight;
  logic [CANDIDATES-1:0][11:0]                   candidate_intensity;
  logic [LANES-1:0][BANKS-1:0]                   lane_banks;
  logic [PIPES-1:0]                              pick_valid;
  logic [PIPES-1:0][BANKS-1:0]                   pick_bank;
  logic [PIPES-1:0][6:0]                         pick_word;
  logic [PIPES-1:0]                              pick_half;
  logic [PIPES-1:0][7:0]                         pick_weight;
  logic [PIPES-1:0][11:0]                        pick_intensity;
  logic [SLOTS-1:0]                              pick_slots;

  // ROOT CLOCK GATE
  assign busy = reset | (|pixel_valid) | drain_request | (|dispatch_valid) | drain_dispatch_valid;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // RANK THRESHOLDS
  // Bit k of the result is set when at least k banks are claimed. Each half is counted on its own
  // and the halves are combined in two levels, which is shallower than an adder tree.
  function automatic logic [PIPES:0] at_least(logic [BANKS-1:0] banks);
    logic [4:0] low;
    logic [4:0] high;
    logic [PIPES:0] result;
    low = nibble_at_least(banks[3:0]);
    high = nibble_at_least(banks[7:4]);
    result = '0;
    for (int count = 0; count <= PIPES; count++) begin
      for (int part = 0; part <= 4; part++) begin
        if (count - part >= 0 && count - part <= 4) begin
          result[count] = result[count] | (low[part] & high[count-part]);
        end
      end
    end
    return result;
  endfunction

  function automatic logic [4:0] nibble_at_least(logic [3:0] bits);
    logic [4:0] result;
    result[0] = 1'b1;
    result[1] = |bits;
    result[2] = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3]) | (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]);
    result[3] = (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3]) | (bits[0] & bits[2] & bits[3]) | (bits[1] & bits[2] & bits[3]);
    result[4] = &bits;
    return result;
  endfunction

  // BANK REQUESTS
  assign drain_hold = drain_request ? drain_banks : '0;

  // BANKS CLAIMED AHEAD OF EACH ENTRY
  // An entry wins its bank when no entry ranked ahead of it asks for the same bank. The number of
  // banks asked for ahead of it is then the number of winners ahead of it, which gives its pipe.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BANKS-1:0]                            older [WINDOW+1];
    logic [BANKS-1:0]                            ahead;

    assign older[0] = '0;

    always_comb begin
      ahead = '0;
      for (int other = 0; other < LANES; other++) begin
        ahead = ahead | (lane_banks[other] & {BANKS{ahead_q[lane][other]}});
      end
    end

    for (genvar entry = 0; entry < WINDOW; entry++) begin : g_entry
      localparam int CANDIDATE = lane * WINDOW + entry;
      logic [2:0]                                bank;
      logic [BANKS-1:0]                          claimed;

      assign bank = pixel_address[lane][entry][2:0] ^ pixel_address[lane][entry][6:4];
      assign request[CANDIDATE] = (BANKS'(pixel_valid[lane][entry]) << bank) & ~drain_hold;
      assign older[entry+1] = older[entry] | request[CANDIDATE];
      assign claimed = ahead | older[entry];
      assign winner[CANDIDATE] = |(request[CANDIDATE] & ~claimed);
      assign rank_at_least[CANDIDATE] = at_least(claimed);
      assign granted[CANDIDATE] = winner[CANDIDATE] & ~rank_at_least[CANDIDATE][PIPES];
      assign granted_slot[CANDIDATE] = SLOTS'(granted[CANDIDATE]) << pixel_slot[lane][entry];
      assign candidate_word[CANDIDATE] = {pixel_slot[lane][entry], pixel_address[lane][entry][7:4]};
      assign candidate_half[CANDIDATE] = pixel_address[lane][entry][3];
      assign candidate_weight[CANDIDATE] = pixel_weight[lane][entry];
      assign candidate_intensity[CANDIDATE] = pixel_intensity[lane][entry];
    end

    assign lane_banks[lane] = older[WINDOW];
  end

  assign grant = granted;

  // PIPE SELECT
  // Pipe k takes the winner with exactly k winners ahead of it.
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pick
    logic [CANDIDATES-1:0]                       select;
    logic [BANKS-1:0]                            bank;
    logic [6:0]                                  word;
    logic                                        half;
    logic [7:0]                                  weight;
    logic [11:0]                                 intensity;

    for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
      assign select[candidate] = winner[candidate] & rank_at_least[candidate][pipe] & ~rank_at_least[candidate][pipe+1];
    end

    always_comb begin
      bank = '0;
      word = '0;
      half = 1'b0;
      weight = '0;
      intensity = '0;
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        bank = bank | (request[candidate] & {BANKS{select[candidate]}});
        word = word | (candidate_word[candidate] & {7{select[candidate]}});
        half = half | (candidate_half[candidate] & select[candidate]);
        weight = weight | (candidate_weight[candidate] & {8{select[candidate]}});
        intensity = intensity | (candidate_intensity[candidate] & {12{select[candidate]}});
      end
    end

    assign pick_valid[pipe] = |select;
    assign pick_bank[pipe] = bank;
    assign pick_word[pipe] = word;
    assign pick_half[pipe] = half;
    assign pick_weight[pipe] = weight;
    assign pick_intensity[pipe] = intensity;
  end

  always_comb begin
    pick_slots = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      pick_slots = pick_slots | granted_slot[candidate];
    end
  end

  // DISPATCH REGISTERS
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      dispatch_valid <= '0;
      dispatch_bank <= '0;
      dispatch_slots <= '0;
      drain_dispatch_valid <= 1'b0;
      drain_dispatch_banks <= '0;
      drain_dispatch_read <= 1'b0;
    end else begin
      dispatch_valid <= pick_valid;
      dispatch_bank <= pick_bank;
      dispatch_slots <= pick_slots;
      drain_dispatch_valid <= drain_request;
      drain_dispatch_banks <= drain_hold;
      drain_dispatch_read <= drain_request & drain_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    dispatch_word <= pick_word;
    dispatch_half <= pick_half;
    dispatch_weight <= pick_weight;
    dispatch_intensity <= pick_intensity;
    drain_dispatch_word <= drain_word;
  end

  // LANE PRIORITY
  // The lane ranked first moves on by one after every cycle with a grant.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          ahead_q[lane][other] <= other < lane;
        end
      end
    end else if (|grant) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          ahead_q[lane][other] <= ahead_q[(lane + LANES - 1) % LANES][(other + LANES - 1) % LANES];
        end
      end
    end
  end

endmodule
