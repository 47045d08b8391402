// Slot table: header lookup and allocation, arrivals, time-outs, completion order and drain starts.
module tile_scheduler
  import tc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // HEADERS
  input  logic [LANES-1:0]       header_valid,
  input  logic [LANES-1:0][15:0] header_tile,
  input  logic [LANES-1:0][2:0]  header_count,
  input  logic [LANES-1:0]       header_lost,
  output logic [LANES-1:0]       header_served,
  output logic [LANES-1:0]       header_accepted,
  output logic [LANES-1:0][2:0]  header_slot,

  // ARRIVALS AND DISPATCH
  input  logic [LANES-1:0]       arrival_valid,
  input  logic [LANES-1:0][2:0]  arrival_slot,
  input  logic [LANES-1:0][2:0]  arrival_reason,
  input  logic [SLOTS-1:0]       dispatch_slots,
  input  logic [SLOTS-1:0]       overflow_slots,
  output logic [SLOTS-1:0]       slot_open,
  output logic [SLOTS-1:0]       slot_busy,

  // DRAIN
  output logic                   drain_start,
  output logic [2:0]             drain_slot,
  output logic                   drain_clear_only,
  output logic [15:0]            drain_tile,
  output logic [2:0]             drain_expected,
  output logic [2:0]             drain_arrived,
  output logic [5:0]             drain_flags,
  output logic [LANES-1:0]       drain_lanes,
  input  logic                   drain_ready,
  input  logic                   drain_done,
  input  logic [2:0]             drain_done_slot,

  // CONFIGURATION AND EVENTS
  input  logic [23:0]            timeout,
  input  logic [23:0]            late_window,
  output logic                   event_malformed,
  output logic                   event_late,
  output logic [5:0]             event_flags,
  output logic                   core_ready
);

  // Flag positions, in packet order
  localparam int TIMED_OUT = 0;
  localparam int LOST_WORDS = 1;
  localparam int LANE_RESET = 2;
  localparam int OVERFLOW = 3;
  localparam int MISMATCH = 4;
  localparam int LOST_LAST = 5;

  localparam int QUIET_CYCLES = 5;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  function automatic int pair_index(int older, int younger);
    return older * SLOTS - older * (older + 1) / 2 + younger - older - 1;
  endfunction

  function automatic logic [2:0] encode(logic [SLOTS-1:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (one_hot[s]) begin
        index = index | 3'(s);
      end
    end
    return index;
  endfunction

  function automatic logic [SLOTS-1:0] lowest(logic [SLOTS-1:0] request);
    logic [SLOTS-1:0] pick;
    logic             found;
    pick = '0;
    found = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      pick[s] = request[s] && !found;
      found = found || request[s];
    end
    return pick;
  endfunction

  // CLOCK GATE
  logic enable_q;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable_q),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // SLOT TABLE
  logic [SLOTS-1:0]        dirty_q;
  logic [SLOTS-1:0]        open_q;
  logic [SLOTS-1:0]        closed_q;          // complete or timed out, waiting for its drain
  logic [SLOTS-1:0]        draining_q;
  logic [SLOTS-1:0]        remember_q;        // failed tile ID not yet in the closed-ID list
  logic [SLOTS-1:0]        armed;
  logic [SLOTS-1:0][15:0]  tile;
  logic [SLOTS-1:0][2:0]   expected;
  logic [SLOTS-1:0][2:0]   arrived_q;
  logic [SLOTS-1:0][5:0]   flags_q;
  logic [SLOTS-1:0][23:0]  deadline;
  logic [SLOTS-1:0][3:0]   quiet_q;           // cycles without a dispatch, up to 5
  logic [PAIRS-1:0]        order_q;           // lower slot of a pair closed first
  logic [23:0]             now_q;

  logic [SLOTS-1:0] clean;
  logic [SLOTS-1:0] free_slot;
  logic [SLOTS-1:0] expire;
  logic [23:0]      open_deadline;
  logic [23:0]      expiry_deadline;

  assign clean = ~(dirty_q | open_q | closed_q | draining_q);
  assign free_slot = lowest(clean);

  time_sum u_open_deadline (
    .clk(gated_clk),
    .now(now_q),
    .interval(timeout),
    .sum(open_deadline)
  );

  time_sum u_expiry_deadline (
    .clk(gated_clk),
    .now(now_q),
    .interval(late_window),
    .sum(expiry_deadline)
  );

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      expire[s] = deadline[s] == now_q;
    end
  end

  // HEADER PICK
  // Round robin among lanes, except that of several lanes with one tile the lowest goes first. While
  // a slot is free, a lost header goes after a stored one of its tile, which can open the slot that it
  // joins. With none free in the pick cycle the lost header goes first, since the stored one may wait
  // for a slot for as long as the stall lasts and the lane's lost-header queue would stop behind it.
  logic [LANES-1:0]            header_served_q;
  logic                        pick_valid_q;
  logic [LANES-1:0]            pick_lane_q;
  logic [15:0]                 pick_tile_q;
  logic [2:0]                  pick_count_q;
  logic                        pick_malformed_q;
  logic [1:0]                  round_robin_q;
  logic [LANES-1:0]            candidate;
  logic                        any_candidate;
  logic                        any_free;
  logic [LANES-1:0][LANES-1:0] same_tile;
  logic [LANES-1:0]            winner;
  logic [1:0]                  winner_index;
  logic [LANES-1:0]            serve;
  logic [15:0]                 serve_tile;
  logic [2:0]                  serve_count;
  logic                        serve_lost;
  logic                        pick_lost_q;

  // A lane is not picked again while its header is looked up or answered.
  assign candidate = header_valid & ~header_served_q & ~(pick_lane_q & {LANES{pick_valid_q}});
  assign any_candidate = |candidate;
  assign any_free = |clean;

  always_comb begin
    same_tile = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        same_tile[i][j] = header_tile[i] == header_tile[j];
        same_tile[j][i] = same_tile[i][j];
      end
    end
  end

  always_comb begin
    logic found;
    found = 1'b0;
    winner = '0;
    winner_index = round_robin_q;
    for (int offset = 0; offset < LANES; offset++) begin
      logic [1:0] lane;
      lane = round_robin_q + 2'(offset);
      if (candidate[lane] && !found) begin
        winner[lane] = 1'b1;
        winner_index = lane;
      end
      found = found || candidate[lane];
    end
  end

  always_comb begin
    serve_tile = '0;
    serve_count = '0;
    serve_lost = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      logic in_group;
      logic lower_in_group;
      in_group = winner[j];
      lower_in_group = 1'b0;
      for (int w = 0; w < LANES; w++) begin
        in_group = in_group || (winner[w] && same_tile[j][w]);
      end
      for (int i = 0; i < LANES; i++) begin
        if (i != j) begin
          lower_in_group = lower_in_group || (candidate[i] && same_tile[i][j] && (header_lost[j] != header_lost[i] ? header_lost[j] == any_free : i < j));
        end
      end
      serve[j] = candidate[j] && in_group && !lower_in_group;
      if (serve[j]) begin
        serve_tile = serve_tile | header_tile[j];
        serve_count = serve_count | header_count[j];
        serve_lost = serve_lost | header_lost[j];
      end
    end
  end

  logic pick_clk;

  clock_gate u_pick_gate (
    .clk(clk),
    .enable(enable_q && any_candidate),
    .test_enable(scan_en),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_lane_q <= serve;
    pick_tile_q <= serve_tile;
    pick_count_q <= serve_count;
    pick_lost_q <= serve_lost;
    pick_malformed_q <= serve_count == 3'd0 || serve_count > 3'(MAX_CONTRIBUTORS);
  end

  // HEADER LOOKUP
  logic [SLOTS-1:0] join_hit;
  logic [SLOTS-1:0] failed_hit;
  logic [SLOTS-1:0] gone_hit;          // tile still held by a slot that is no longer open
  logic             list_hit;
  logic [2:0]       join_expected;
  logic             late;
  logic             reject_malformed;
  logic             reject_late;
  logic             reject_gone;
  logic             accept_join;
  logic             accept_new;
  logic             orphan;
  logic             orphan_q;
  logic [15:0]      orphan_tile_q;
  logic [2:0]       orphan_remaining_q;
  logic [SLOTS-1:0] lost_join_q;       // a lost header joined the slot in the previous cycle
  logic             served;
  logic [SLOTS-1:0] allocate;
  logic [SLOTS-1:0] mismatch_set;

  always_comb begin
    join_expected = '0;
    for (int s = 0; s < SLOTS; s++) begin
      join_hit[s] = open_q[s] && pick_tile_q == tile[s];
      failed_hit[s] = remember_q[s] && pick_tile_q == tile[s];
      gone_hit[s] = (closed_q[s] || (draining_q[s] && !dirty_q[s])) && pick_tile_q == tile[s];
      if (join_hit[s]) begin
        join_expected = join_expected | expected[s];
      end
    end
  end

  assign late = (|failed_hit) || list_hit || (orphan_q && pick_tile_q == orphan_tile_q);
  assign reject_malformed = pick_valid_q && pick_malformed_q;
  assign reject_late = pick_valid_q && !pick_malformed_q && late;

  // A contribution behind the one that completed its tile must not open the tile again.
  assign reject_gone = pick_valid_q && !pick_malformed_q && !late && (|gone_hit);
  assign accept_join = pick_valid_q && !pick_malformed_q && !late && !(|gone_hit) && (|join_hit);
  assign accept_new = pick_valid_q && !pick_lost_q && !pick_malformed_q && !late && !(|gone_hit) && !(|join_hit) && (|clean);

  // A lost header opens no slot. When its tile holds none, the tile ID is remembered as failed, so
  // that the tile's other contributions are dropped as late rather than wait for this one. A tile
  // of one contribution has nothing left to drop and is not remembered.
  assign orphan = pick_valid_q && pick_lost_q && !pick_malformed_q && !late && !(|gone_hit) && !(|join_hit);
  assign served = reject_malformed || reject_late || reject_gone || accept_join || accept_new || orphan;
  assign allocate = {SLOTS{accept_new}} & free_slot;
  assign mismatch_set = {SLOTS{accept_join && pick_count_q != join_expected}} & join_hit;

  // ARRIVALS AND TIME-OUTS
  logic [SLOTS-1:0]      complete;
  logic [SLOTS-1:0]      timed_out;
  logic [SLOTS-1:0]      leave;
  logic [SLOTS-1:0][2:0] arrived_next;
  logic [SLOTS-1:0][2:0] reasons;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [3:0] total;
      total = {1'b0, arrived_q[s]};
      reasons[s] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (arrival_valid[lane] && arrival_slot[lane] == 3'(s)) begin
          total = total + 4'd1;
          reasons[s] = reasons[s] | arrival_reason[lane];
        end
      end
      if (lost_join_q[s]) begin
        total = total + 4'd1;
        reasons[s][CLOSE_LOST_WORDS] = 1'b1;
      end
      complete[s] = open_q[s] && total >= {1'b0, expected[s]};
      arrived_next[s] = complete[s] ? expected[s] : total[2:0];
      timed_out[s] = open_q[s] && armed[s] && expire[s] && !complete[s];
      leave[s] = complete[s] || timed_out[s];
    end
  end

  // CLOSED-ID LIST
  logic [SLOTS-1:0] mismatched;
  logic [SLOTS-1:0] remember_set;
  logic [SLOTS-1:0] insert_slot;
  logic [15:0]      insert_tile;
  logic [2:0]       insert_remaining;
  logic             orphan_hit;
  logic             list_live;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      mismatched[s] = flags_q[s][MISMATCH] || mismatch_set[s];
    end
  end

  // A late window of 0 remembers nothing.
  assign remember_set = leave & (timed_out | mismatched) & {SLOTS{late_window != '0}};
  assign insert_slot = orphan_q ? '0 : lowest(remember_q);

  // A tile failed by a lost header is released once its other contributions have come late, and
  // one that timed out or mismatched is kept for the whole window (0).
  assign orphan_hit = orphan_q && pick_valid_q && !pick_malformed_q && pick_tile_q == orphan_tile_q;

  always_comb begin
    insert_tile = '0;
    insert_remaining = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (insert_slot[s]) begin
        insert_tile = insert_tile | tile[s];
      end
    end
    if (orphan_q) begin
      insert_tile = orphan_tile_q;
      insert_remaining = orphan_remaining_q - 3'(orphan_hit);
    end
  end

  closed_id_list u_closed_id_list (
    .clk(gated_clk),
    .root_clk(clk),
    .root_enable(enable_q),
    .reset(reset),
    .scan_en(scan_en),
    .now(now_q),
    .insert(((orphan_q && insert_remaining != '0) || (|insert_slot)) && late_window != '0),
    .insert_tile(insert_tile),
    .insert_expiry(expiry_deadline),
    .insert_remaining(insert_remaining),
    .lookup_tile(pick_tile_q),
    .lookup_hit(list_hit),
    .consume(reject_late && !(|failed_hit)),
    .live(list_live)
  );

  // COMPLETION ORDER
  logic [SLOTS-1:0] head;
  logic [SLOTS-1:0] ready;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic behind;
      behind = 1'b0;
      for (int r = 0; r < SLOTS; r++) begin
        if (r < s) begin
          behind = behind || (closed_q[r] && order_q[pair_index(r, s)]);
        end else if (r > s) begin
          behind = behind || (closed_q[r] && !order_q[pair_index(s, r)]);
        end
      end
      head[s] = closed_q[s] && !behind;
    end
  end

  // A tile is drained only after its last dispatch has had time to write back.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ready[s] = head[s] && !remember_q[s] && quiet_q[s] == 4'(QUIET_CYCLES);
    end
  end

  // DRAIN START
  logic             drain_start_q;
  logic [2:0]       drain_slot_q;
  logic             drain_clear_only_q;
  logic [15:0]      drain_tile_q;
  logic [2:0]       drain_expected_q;
  logic [2:0]       drain_arrived_q;
  logic [5:0]       drain_flags_q;
  logic             transfer;
  logic [SLOTS-1:0] clear_pick;
  logic             clear_offer;
  logic [SLOTS-1:0] offer;
  logic             offer_valid;
  logic [SLOTS-1:0] started;
  logic [SLOTS-1:0] finished;

  // Dirty slots are cleared before any tile is sent.
  assign transfer = drain_start_q && drain_ready;
  assign clear_pick = lowest(dirty_q & ~draining_q);
  assign clear_offer = |clear_pick;
  assign offer = clear_offer ? clear_pick : ready;
  assign offer_valid = !drain_start_q && (|offer);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      started[s] = transfer && drain_slot_q == 3'(s);
      finished[s] = drain_done && draining_q[s] && drain_done_slot == 3'(s);
    end
  end

  logic offer_clk;

  clock_gate u_offer_gate (
    .clk(clk),
    .enable(enable_q && offer_valid),
    .test_enable(scan_en),
    .gated_clk(offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    drain_slot_q <= encode(offer);
    drain_clear_only_q <= clear_offer;
    drain_tile_q <= '0;
    drain_expected_q <= '0;
    drain_arrived_q <= '0;
    drain_flags_q <= '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (ready[s] && !clear_offer) begin
        drain_tile_q <= tile[s];
        drain_expected_q <= expected[s];
        drain_arrived_q <= arrived_q[s];
        drain_flags_q <= flags_q[s];
      end
    end
  end

  // SLOT REGISTERS
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      dirty_q <= '1;
      open_q <= '0;
      closed_q <= '0;
      draining_q <= '0;
      remember_q <= '0;
      arrived_q <= '0;
      flags_q <= '0;
      quiet_q <= '0;
      order_q <= '0;
      now_q <= '0;
    end else begin
      now_q <= now_q + 24'd1;
      for (int s = 0; s < SLOTS; s++) begin
        dirty_q[s] <= dirty_q[s] && !finished[s];
        open_q[s] <= allocate[s] || (open_q[s] && !leave[s]);
        closed_q[s] <= leave[s] || (closed_q[s] && !started[s]);
        draining_q[s] <= started[s] || (draining_q[s] && !finished[s]);
        remember_q[s] <= remember_set[s] || (remember_q[s] && !insert_slot[s]);
        if (allocate[s]) begin
          arrived_q[s] <= '0;
          flags_q[s] <= '0;
        end else begin
          if (open_q[s]) begin
            arrived_q[s] <= arrived_next[s];
            flags_q[s][LOST_WORDS] <= flags_q[s][LOST_WORDS] || reasons[s][CLOSE_LOST_WORDS];
            flags_q[s][LANE_RESET] <= flags_q[s][LANE_RESET] || reasons[s][CLOSE_RESET];
            flags_q[s][LOST_LAST] <= flags_q[s][LOST_LAST] || reasons[s][CLOSE_LOST_LAST];
          end
          // A lost header looked up as its slot timed out still counts.
          if (closed_q[s] && flags_q[s][TIMED_OUT] && lost_join_q[s]) begin
            arrived_q[s] <= arrived_q[s] + 3'd1;
            flags_q[s][LOST_WORDS] <= 1'b1;
          end
          flags_q[s][TIMED_OUT] <= flags_q[s][TIMED_OUT] || timed_out[s];
          flags_q[s][MISMATCH] <= flags_q[s][MISMATCH] || mismatch_set[s];
          flags_q[s][OVERFLOW] <= flags_q[s][OVERFLOW] || ((open_q[s] || closed_q[s]) && overflow_slots[s]);
        end
        if (dispatch_slots[s] || leave[s]) begin
          quiet_q[s] <= '0;
        end else if (quiet_q[s] != 4'(QUIET_CYCLES)) begin
          quiet_q[s] <= quiet_q[s] + 4'd1;
        end
      end
      for (int a = 0; a < SLOTS; a++) begin
        for (int b = a + 1; b < SLOTS; b++) begin
          if (leave[a]) begin
            order_q[pair_index(a, b)] <= leave[b];
          end else if (leave[b]) begin
            order_q[pair_index(a, b)] <= 1'b1;
          end
        end
      end
    end
  end

  // Fields written once per tile sit behind their own gates. The free slot is written during every
  // lookup, whatever its outcome, because its fields mean nothing until it is allocated.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(enable_q && pick_valid_q && free_slot[s]),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    logic [15:0] tile_q;
    logic [2:0]  expected_q;
    logic [23:0] deadline_q;
    logic        armed_q;

    always_ff @(posedge slot_clk) begin
      tile_q <= pick_tile_q;
      expected_q <= pick_count_q;
      deadline_q <= open_deadline;
      armed_q <= timeout != '0;
    end

    assign tile[s] = tile_q;
    assign expected[s] = expected_q;
    assign deadline[s] = deadline_q;
    assign armed[s] = armed_q;
  end

  // RESPONSES AND EVENTS
  logic [LANES-1:0] header_accepted_q;
  logic [2:0]       header_slot_q;
  logic [SLOTS-1:0][LANES-1:0] lanes_q;   // lanes whose headers allocated or joined the slot
  logic             event_malformed_q;
  logic             event_late_q;
  logic [5:0]       event_flags_q;
  logic [SLOTS-1:0] slot_busy_q;
  logic             core_ready_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pick_valid_q <= 1'b0;
      round_robin_q <= '0;
      header_served_q <= '0;
      header_accepted_q <= '0;
      header_slot_q <= '0;
      event_malformed_q <= 1'b0;
      event_late_q <= 1'b0;
      orphan_q <= 1'b0;
      lost_join_q <= '0;
      event_flags_q <= '0;
      drain_start_q <= 1'b0;
      slot_busy_q <= '0;
      core_ready_q <= 1'b0;
    end else begin
      pick_valid_q <= any_candidate;
      if (any_candidate) begin
        round_robin_q <= winner_index + 2'd1;
      end
      header_served_q <= pick_lane_q & {LANES{served}};
      header_accepted_q <= pick_lane_q & {LANES{accept_join || accept_new}};
      header_slot_q <= encode(accept_join ? join_hit : free_slot);
      event_malformed_q <= reject_malformed;
      event_late_q <= reject_late;
      orphan_q <= orphan && late_window != '0 && pick_count_q != 3'd1;
      lost_join_q <= join_hit & {SLOTS{accept_join && pick_lost_q}};
      event_flags_q <= (transfer && !drain_clear_only_q) ? drain_flags_q : '0;
      drain_start_q <= drain_start_q ? !transfer : offer_valid;
      slot_busy_q <= (~clean & ~finished) | allocate;
      core_ready_q <= core_ready_q || !(|dirty_q);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (orphan) begin
      orphan_tile_q <= pick_tile_q;
      orphan_remaining_q <= pick_count_q - 3'd1;
    end
  end

  // CONTRIBUTING LANES
  // An accepted header sets its lane's bit in the cycle after its lookup, when the slot is no longer
  // clean. A clean slot holds no bits, so an allocation starts from none.
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (clean[s]) begin
        lanes_q[s] <= '0;
      end else if (header_slot_q == 3'(s)) begin
        lanes_q[s] <= lanes_q[s] | header_accepted_q;
      end
    end
  end

  // The gate stays open while any slot is in use or any failed ID is remembered, and opens for a new header.
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= (|(~clean)) || list_live || (|header_valid) || orphan_q;
    end
  end

  // OUTPUTS
  assign header_served = header_served_q;
  assign header_accepted = header_accepted_q;
  assign header_slot = {LANES{header_slot_q}};
  assign slot_open = open_q;
  assign slot_busy = slot_busy_q;
  assign drain_start = drain_start_q;
  assign drain_slot = drain_slot_q;
  assign drain_clear_only = drain_clear_only_q;
  assign drain_tile = drain_tile_q;
  assign drain_expected = drain_expected_q;
  assign drain_arrived = drain_arrived_q;
  assign drain_flags = drain_flags_q;
  assign drain_lanes = lanes_q[drain_slot_q];
  assign event_malformed = event_malformed_q;
  assign event_late = event_late_q;
  assign event_flags = event_flags_q;
  assign core_ready = core_ready_q;

endmodule
