// Core side of one lane: FIFO prefetch, four-word dispatch window and slot resolution.
module lane_reader
  import tc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // LANE FIFO
  input  logic [5:0]        read_available,
  output logic              read_enable,
  input  logic [45:0]       read_word,
  input  logic              flush,
  input  logic              lost_available,
  input  logic [18:0]       lost_header,
  output logic              lost_read,

  // WINDOW
  output logic [3:0]        pixel_valid,
  output logic [3:0][2:0]   pixel_slot,
  output logic [3:0][7:0]   pixel_address,       // {row, column[3], bank}
  output logic [3:0][7:0]   pixel_weight,
  output logic [3:0][11:0]  pixel_intensity,
  output logic [3:0]        pixel_last,
  input  logic [3:0]        grant,               // entries picked in the previous cycle

  // SCHEDULER
  output logic              header_valid,
  output logic [15:0]       header_tile,
  output logic [2:0]        header_count,
  output logic              header_lost,
  input  logic              header_served,
  input  logic              header_accepted,
  input  logic [2:0]        header_slot,
  output logic              arrival_valid,
  output logic [2:0]        arrival_slot,
  output logic [2:0]        arrival_reason,
  input  logic [7:0]        slot_open,
  output logic              drop_word
);

  localparam int WIDTH = 30;                      // kind and payload, the tag is not kept
  localparam int PREFETCH = 3;
  localparam int CREDITS = WINDOW + PREFETCH;
  localparam logic [2:0] REASON_RESET = 3'b100;

  // CLOCK GATE
  logic enable_q;
  logic flush_q;
  logic flush_late_q;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable_q),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // STATE
  logic [WINDOW-1:0]               window_valid_q;
  logic [WINDOW-1:0]               present;            // valid and not picked in the previous cycle
  logic [WINDOW-1:0][WIDTH-1:0]    window_word;
  logic [WINDOW-1:0][2:0]          window_bank;
  logic [WINDOW-1:0][WINDOW-1:0]   older;              // [a][b]: entry a arrived before entry b
  logic [5:0]                      older_q;            // one bit per pair of entries
  logic                            header_half_q;      // the oldest word is a combined close already closed
  logic [PREFETCH-1:0][WIDTH-1:0]  prefetch_word;
  logic [PREFETCH-1:0]             prefetch_head_q;    // one-hot
  logic [PREFETCH-1:0]             prefetch_tail_q;    // one-hot
  logic [1:0]                      prefetch_count_q;
  logic                            read_pending_q;     // read data on the FIFO output this cycle
  logic                            joined_q;
  logic [2:0]                      slot_q;
  logic [WINDOW-1:0]               pixel_valid_q;
  logic                            header_valid_q;
  logic [15:0]                     header_tile_q;
  logic [2:0]                      header_count_q;
  logic                            header_lost_q;      // a lost header from the queue is presented
  logic [1:0]                      lost_pick_q;        // the presented header was lost, one and two cycles ago
  logic                            arrival_valid_q;
  logic [2:0]                      arrival_slot_q;
  logic [2:0]                      arrival_reason_q;
  logic                            drop_q;

  // The tag is implied by the order of words on the lane.
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] unused_tag;
  assign unused_tag = read_word[43:28];
  // verilator lint_on UNUSEDSIGNAL

  // AGE ORDER
  always_comb begin
    older = '0;
    for (int a = 0; a < WINDOW; a++) begin
      for (int b = a + 1; b < WINDOW; b++) begin
        older[a][b] = older_q[a * (2 * WINDOW - a - 1) / 2 + b - a - 1];
        older[b][a] = !older[a][b];
      end
    end
  end

  // WINDOW WORD KINDS
  // An entry picked in the previous cycle has already left, although its word stays until the refill.
  logic [WINDOW-1:0] oldest;
  logic [WINDOW-1:0] is_pixel;
  logic [WINDOW-1:0] is_last;
  logic [WINDOW-1:0] blocker;
  logic [WINDOW-1:0] last_word;

  assign present = window_valid_q & ~grant;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      logic ahead;
      ahead = 1'b0;
      for (int b = 0; b < WINDOW; b++) begin
        ahead = ahead || (present[b] && older[b][e]);
      end
      oldest[e] = present[e] && !ahead;
      last_word[e] = window_word[e][29:28] == KIND_LAST;
      is_pixel[e] = present[e] && window_word[e][29:28] == KIND_PIXEL;
      is_last[e] = present[e] && last_word[e];
      blocker[e] = present[e] && window_word[e][29:28] != KIND_PIXEL;
    end
  end

  // OLDEST WORD
  logic [WIDTH-1:0] head_word;
  logic [1:0]       head_kind;
  logic             head_close;
  logic             header_follows;
  logic             head_header;
  logic             head_drop;
  logic             head_leaves;
  logic [WINDOW-1:0] leave_early;

  always_comb begin
    head_word = '0;
    for (int e = 0; e < WINDOW; e++) begin
      if (oldest[e]) begin
        head_word = head_word | window_word[e];
      end
    end
  end

  assign head_kind = head_word[29:28];
  assign head_close = (|oldest) && head_kind == KIND_CLOSE && !header_half_q;
  assign header_follows = head_close && head_word[CLOSE_HEADER_FOLLOWS];
  assign head_header = (|oldest) && (head_kind == KIND_HEADER || (head_kind == KIND_CLOSE && header_half_q));
  assign head_drop = (|oldest) && head_kind[1] && !joined_q;
  assign head_leaves = (head_header && fifo_served) || (head_close && !header_follows) || head_drop;
  assign leave_early = oldest & {WINDOW{head_leaves}};

  // CONTRIBUTION
  logic       flushing;
  logic       flushed;
  logic       last_granted;
  logic [2:0] slot_next;
  logic       joined_live;
  logic       close_arrival;
  logic       reset_arrival;
  logic       fifo_served;
  logic       joined_next;

  // A header answer can arrive two cycles after the window was flushed. The contribution ends a
  // cycle after the flush starts, so that a last pixel picked in the flush cycle still counts.
  assign flushing = flush || flush_q || flush_late_q;
  assign flushed = flush_q || flush_late_q;
  assign last_granted = |(grant & last_word);
  // An answer belongs to the header presented two cycles before it. The scheduler counts a lost
  // header's arrival itself, so the contribution at the FIFO head does not see it.
  assign fifo_served = header_served && !lost_pick_q[1];
  assign lost_read = header_served && lost_pick_q[1];
  assign slot_next = (fifo_served && header_accepted) ? header_slot : slot_q;
  assign joined_live = (fifo_served ? header_accepted : joined_q) && slot_open[slot_next];
  assign close_arrival = head_close && joined_live;
  assign reset_arrival = flushed && joined_live && !head_close && !last_granted;
  assign joined_next = joined_live && !head_close && !last_granted && !flushed;

  // REFILL
  // One word a cycle moves from the prefetch stage into the lowest free entry.
  logic [WIDTH-1:0]  prefetch_oldest;
  logic [1:0]        incoming_kind;
  logic [WINDOW-1:0] free_next;
  logic [WINDOW-1:0] refill;
  logic              moved;

  always_comb begin
    prefetch_oldest = '0;
    for (int m = 0; m < PREFETCH; m++) begin
      if (prefetch_head_q[m]) begin
        prefetch_oldest = prefetch_oldest | prefetch_word[m];
      end
    end
  end

  assign incoming_kind = prefetch_oldest[29:28];
  assign free_next = ~window_valid_q | grant | leave_early;

  always_comb begin
    logic taken;
    taken = prefetch_count_q == '0;
    for (int e = 0; e < WINDOW; e++) begin
      refill[e] = free_next[e] && !taken;
      taken = taken || free_next[e];
    end
  end

  assign moved = prefetch_count_q != '0 && (|free_next);

  // ELIGIBILITY NEXT CYCLE
  // A pixel waits behind any older header, last pixel or close word. Entries picked in this cycle are
  // not known yet, so a last pixel waits until they have gone.
  logic [WINDOW-1:0] blocker_stays;
  logic [WINDOW-1:0] blocked_next;
  logic [WINDOW-1:0] alone_next;
  logic              incoming_blocked;
  logic              incoming_alone;
  logic [WINDOW-1:0] eligible_next;
  logic [WINDOW-1:0] valid_next;

  assign blocker_stays = blocker & ~leave_early;
  assign incoming_blocked = |blocker_stays;
  assign incoming_alone = &free_next;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      blocked_next[e] = 1'b0;
      alone_next[e] = 1'b1;
      for (int b = 0; b < WINDOW; b++) begin
        if (b != e) begin
          blocked_next[e] = blocked_next[e] || (older[b][e] && blocker_stays[b]);
          alone_next[e] = alone_next[e] && !(older[b][e] && !free_next[b]);
        end
      end
      if (refill[e]) begin
        eligible_next[e] = (incoming_kind == KIND_PIXEL && !incoming_blocked) || (incoming_kind == KIND_LAST && incoming_alone);
      end else begin
        eligible_next[e] = !free_next[e] && ((is_pixel[e] && !blocked_next[e]) || (is_last[e] && alone_next[e]));
      end
    end
  end

  assign valid_next = (window_valid_q & ~free_next) | refill;

  // NEXT HEADER
  // The header is presented a cycle after it becomes the oldest word, from terms known early. A
  // lost header goes first, ahead of a header that waits for a slot.
  logic header_next;
  logic lost_next;

  assign lost_next = lost_available && !header_served && !flush;
  assign header_next = (head_header || lost_next) && !header_served && !flush;

  // PREFETCH BOOKKEEPING
  logic                prefetch_write;
  logic [PREFETCH-1:0] tail_next;

  assign prefetch_write = read_pending_q && !flush;
  assign tail_next = prefetch_write ? {prefetch_tail_q[PREFETCH-2:0], prefetch_tail_q[PREFETCH-1]} : prefetch_tail_q;

  // READ ISSUE
  // The FIFO takes a read made in this cycle off read_available for the next, so the count is used as it stands.
  logic       words_unread;
  logic [2:0] held;

  assign held = 3'($countones(window_valid_q)) + {1'b0, prefetch_count_q} + {2'b00, read_pending_q};
  assign words_unread = read_available != '0;
  assign read_enable = enable_q && !reset && !flush && held != 3'(CREDITS) && words_unread;

  // REGISTERS
  always_ff @(posedge gated_clk) begin
    if (reset || flush) begin
      window_valid_q <= '0;
      header_half_q <= 1'b0;
      prefetch_head_q <= 3'b001;
      prefetch_tail_q <= 3'b001;
      prefetch_count_q <= '0;
      pixel_valid_q <= '0;
      header_valid_q <= 1'b0;
    end else begin
      window_valid_q <= valid_next;
      if (head_leaves) begin
        header_half_q <= 1'b0;
      end else if (header_follows) begin
        header_half_q <= 1'b1;
      end
      if (moved) begin
        prefetch_head_q <= {prefetch_head_q[PREFETCH-2:0], prefetch_head_q[PREFETCH-1]};
      end
      prefetch_tail_q <= tail_next;
      prefetch_count_q <= moved ? prefetch_count_q - {1'b0, !prefetch_write} : prefetch_count_q + {1'b0, prefetch_write};
      pixel_valid_q <= eligible_next & {WINDOW{joined_next}};
      header_valid_q <= header_next;
    end
  end

  // A refilled entry becomes the youngest.
  always_ff @(posedge gated_clk) begin
    for (int a = 0; a < WINDOW; a++) begin
      for (int b = a + 1; b < WINDOW; b++) begin
        if (refill[b]) begin
          older_q[a * (2 * WINDOW - a - 1) / 2 + b - a - 1] <= 1'b1;
        end else if (refill[a]) begin
          older_q[a * (2 * WINDOW - a - 1) / 2 + b - a - 1] <= 1'b0;
        end
      end
    end
    header_tile_q <= lost_next ? lost_header[18:3] : head_word[27:12];
    header_count_q <= lost_next ? lost_header[2:0] : head_word[11:9];
    header_lost_q <= lost_next;
    lost_pick_q <= {lost_pick_q[0], header_lost_q};
  end

  for (genvar e = 0; e < WINDOW; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word_q;
    logic [2:0]       bank_q;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(enable_q && refill[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= prefetch_oldest;
      bank_q <= prefetch_oldest[2:0] ^ prefetch_oldest[6:4];
    end

    assign window_word[e] = word_q;
    assign window_bank[e] = bank_q;
  end

  // Read data goes straight into the prefetch register picked a cycle ahead.
  logic [PREFETCH-1:0] capture_q;

  always_ff @(posedge gated_clk) begin
    if (reset || flush) begin
      capture_q <= '0;
    end else begin
      capture_q <= tail_next & {PREFETCH{read_enable}};
    end
  end

  for (genvar k = 0; k < PREFETCH; k++) begin : g_prefetch
    logic             capture_clk;
    logic [WIDTH-1:0] word_q;

    clock_gate u_capture_gate (
      .clk(clk),
      .enable(enable_q && capture_q[k]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word_q <= {read_word[45:44], read_word[27:0]};
    end

    assign prefetch_word[k] = word_q;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_pending_q <= 1'b0;
      joined_q <= 1'b0;
      slot_q <= '0;
      arrival_valid_q <= 1'b0;
      arrival_slot_q <= '0;
      arrival_reason_q <= '0;
      drop_q <= 1'b0;
    end else begin
      read_pending_q <= read_enable;
      joined_q <= joined_next;
      slot_q <= slot_next;
      arrival_valid_q <= close_arrival || last_granted || reset_arrival;
      arrival_slot_q <= slot_next;
      if (head_close) begin
        arrival_reason_q <= head_word[2:0];
      end else if (reset_arrival) begin
        arrival_reason_q <= REASON_RESET;
      end else begin
        arrival_reason_q <= 3'b000;
      end
      drop_q <= head_drop;
    end
  end

  // Free-running: the gate opens for flushes, new FIFO words and slots that close under a joined lane.
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_q <= 1'b0;
      flush_late_q <= 1'b0;
      enable_q <= 1'b1;
    end else begin
      flush_q <= flush;
      flush_late_q <= flush_q;
      enable_q <= flushing || held != '0 || read_available != '0 || lost_available || (joined_q && !slot_open[slot_q]);
    end
  end

  // OUTPUTS
  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      pixel_slot[e] = slot_q;
      pixel_intensity[e] = window_word[e][27:16];
      pixel_weight[e] = window_word[e][15:8];
      pixel_address[e] = {window_word[e][7:3], window_bank[e]};
      pixel_last[e] = window_word[e][28];
    end
  end

  assign pixel_valid = pixel_valid_q;
  assign header_valid = header_valid_q;
  assign header_tile = header_tile_q;
  assign header_count = header_count_q;
  assign header_lost = header_lost_q;
  assign arrival_valid = arrival_valid_q;
  assign arrival_slot = arrival_slot_q;
  assign arrival_reason = arrival_reason_q;
  assign drop_word = drop_q;

  // A picked entry keeps its word until its grant is seen, unless a flush has cleared the window.
  picked_entry_held : assert property (@(posedge clk) disable iff (reset) flush_q || (grant & ~window_valid_q) == '0);

endmodule
