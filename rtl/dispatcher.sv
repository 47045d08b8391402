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
  input  logic [LANES-1:0][WINDOW-1:0][7:0]      pixel_address,    // {row, column[3], bank}
  input  logic [LANES-1:0][WINDOW-1:0][7:0]      pixel_weight,
  input  logic [LANES-1:0][WINDOW-1:0][11:0]     pixel_intensity,
  output logic [LANES-1:0][WINDOW-1:0]           grant,            // entries picked in the previous cycle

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
  output logic [SLOTS-1:0]                       dispatch_slots,   // stage d+2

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
  logic [CANDIDATES-1:0]                         grant_q;
  logic [PIPES-1:0][CANDIDATES-1:0]              pick_q;           // one-hot per pipe
  logic [BANKS-1:0]                              drain_hold;
  logic [CANDIDATES-1:0]                         live;
  logic [CANDIDATES-1:0][BANKS-1:0]              request;
  logic [CANDIDATES-1:0]                         winner;
  logic [CANDIDATES-1:0][PIPES:0]                rank_at_least;
  logic [CANDIDATES-1:0]                         granted;
  logic [PIPES-1:0][CANDIDATES-1:0]              pick;
  logic [LANES-1:0][BANKS-1:0]                   lane_banks;
  logic [BANKS-1:0]                              all_banks;
  logic [PIPES-1:0]                              pipe_busy;

  // ROOT CLOCK GATE
  assign busy = reset | (|pixel_valid) | (|grant_q) | drain_request | (|dispatch_valid) | (|dispatch_slots) | drain_dispatch_valid;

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

  // BANKS CLAIMED AHEAD OF EACH ENTRY
  // An entry wins its bank when no entry ranked ahead of it asks for the same bank and the drain
  // leaves it free. The number of free banks asked for ahead of it is then the number of winners
  // ahead of it, which gives its pipe. An entry picked in the previous cycle is still shown by its
  // window, so it is masked here.
  assign drain_hold = drain_request ? drain_banks : '0;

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
      logic [BANKS-1:0]                          claimed;

      assign live[CANDIDATE] = pixel_valid[lane][entry] & ~grant_q[CANDIDATE];
      assign request[CANDIDATE] = BANKS'(live[CANDIDATE]) << pixel_address[lane][entry][2:0];
      assign older[entry+1] = older[entry] | request[CANDIDATE];
      assign claimed = (ahead | older[entry]) & ~drain_hold;
      assign winner[CANDIDATE] = |(request[CANDIDATE] & ~claimed & ~drain_hold);
      assign rank_at_least[CANDIDATE] = at_least(claimed);
      assign granted[CANDIDATE] = winner[CANDIDATE] & ~rank_at_least[CANDIDATE][PIPES];
    end

    assign lane_banks[lane] = older[WINDOW];
  end

  // PIPE SELECT
  // Pipe k takes the winner with exactly k winners ahead of it. Every bank asked for has one winner,
  // so pipe k is busy when at least k + 1 free banks are asked for.
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pick
    for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
      assign pick[pipe][candidate] = winner[candidate] & rank_at_least[candidate][pipe] & ~rank_at_least[candidate][pipe+1];
    end
  end

  always_comb begin
    all_banks = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      all_banks = all_banks | lane_banks[lane];
    end
  end

  assign pipe_busy = PIPES'(at_least(all_banks & ~drain_hold) >> 1);

  // PICK REGISTERS
  // The window keeps a picked entry until its grant has reached the reader, so the pipes read the
  // picked words in the next cycle through these registers.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      grant_q <= '0;
      dispatch_valid <= '0;
      drain_dispatch_valid <= 1'b0;
      drain_dispatch_banks <= '0;
      drain_dispatch_read <= 1'b0;
    end else begin
      grant_q <= granted;
      dispatch_valid <= pipe_busy;
      drain_dispatch_valid <= drain_request;
      drain_dispatch_banks <= drain_hold;
      drain_dispatch_read <= drain_request & drain_read;
    end
  end

  // The picks only steer data, which dispatch_valid qualifies, so they need no reset.
  always_ff @(posedge gated_clk) begin
    pick_q <= pick;
    drain_dispatch_word <= drain_word;
  end

  assign grant = grant_q;

  // D+1 PICKED WORDS
  logic [SLOTS-1:0]                              slots;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_dispatch
    logic [2:0]                                  slot;
    logic [7:0]                                  address;
    logic [7:0]                                  weight;
    logic [11:0]                                 intensity;

    always_comb begin
      slot = '0;
      address = '0;
      weight = '0;
      intensity = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int entry = 0; entry < WINDOW; entry++) begin
          slot = slot | (pixel_slot[lane][entry] & {3{pick_q[pipe][lane*WINDOW+entry]}});
          address = address | (pixel_address[lane][entry] & {8{pick_q[pipe][lane*WINDOW+entry]}});
          weight = weight | (pixel_weight[lane][entry] & {8{pick_q[pipe][lane*WINDOW+entry]}});
          intensity = intensity | (pixel_intensity[lane][entry] & {12{pick_q[pipe][lane*WINDOW+entry]}});
        end
      end
    end

    assign dispatch_bank[pipe] = BANKS'(dispatch_valid[pipe]) << address[2:0];
    assign dispatch_word[pipe] = {slot, address[7:4]};
    assign dispatch_half[pipe] = address[3];
    assign dispatch_weight[pipe] = weight;
    assign dispatch_intensity[pipe] = intensity;

    pick_single : assert property (@(posedge clk) disable iff (reset) dispatch_valid[pipe] |-> $onehot(pick_q[pipe]));
  end

  always_comb begin
    slots = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      slots = slots | (SLOTS'(dispatch_valid[pipe]) << dispatch_word[pipe][6:4]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      dispatch_slots <= '0;
    end else begin
      dispatch_slots <= slots;
    end
  end

  // LANE PRIORITY
  // The lane ranked first moves on by one after every cycle in which a window shows a pixel.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          ahead_q[lane][other] <= other < lane;
        end
      end
    end else if (|pixel_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          ahead_q[lane][other] <= ahead_q[(lane + LANES - 1) % LANES][(other + LANES - 1) % LANES];
        end
      end
    end
  end

endmodule
