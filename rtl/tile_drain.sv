// Tile drain: reads a finished slot two banks a cycle, clears it behind itself and sends its packet.
module tile_drain
  import tc_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             port_enable,
  input  logic                             scan_en,

  // SCHEDULER
  input  logic                             drain_start,
  input  logic [2:0]                       drain_slot,
  input  logic                             drain_clear_only,
  input  logic [15:0]                      drain_tile,
  input  logic [2:0]                       drain_expected,
  input  logic [2:0]                       drain_arrived,
  input  logic [5:0]                       drain_flags,
  input  logic [3:0]                       drain_lanes,
  output logic                             drain_ready,
  output logic                             drain_done,
  output logic [2:0]                       drain_done_slot,

  // BANK REQUESTS AND READ DATA
  output logic                             drain_request,
  output logic [BANKS-1:0]                 drain_banks,
  output logic [6:0]                       drain_word,
  output logic                             drain_read,
  input  logic [BANKS-1:0][BANK_WIDTH-1:0] drain_data,
  input  logic [BANKS-1:0]                 drain_data_valid,

  // AXI4-STREAM
  output logic [63:0]                      m_axis_tdata,
  output logic                             m_axis_tvalid,
  input  logic                             m_axis_tready,
  output logic                             m_axis_tlast,

  // EVENTS AND STATUS
  output logic                             packet_sent,
  output logic                             packet_flagged,
  output logic                             packet_in_progress
);

  localparam int READ_LATENCY = 3;         // request in cycle d, read data in d+3
  localparam int NORMALIZER_LATENCY = 13;
  localparam int RETURN_DEPTH = 5;         // read data held until the back end takes it

  logic                                    front_clk;
  logic                                    back_clk;
  logic                                    stream_clk;
  logic                                    front_enable_q;
  logic                                    back_enable_q;
  logic                                    stream_enable_q;
  logic                                    space_next;
  logic                                    stream_busy_next;
  logic                                    back_enable_next;
  logic                                    credit;
  logic                                    beat_valid;
  logic [63:0]                             beat_data;
  logic                                    beat_last;

  // ROOT CLOCK GATES
  // The front opens straight from the scheduler's start register, so the start fields can be taken
  // in the cycle they are offered.
  clock_gate u_front_gate (
    .clk(clk),
    .enable(front_enable_q | drain_start),
    .test_enable(scan_en),
    .gated_clk(front_clk)
  );

  clock_gate u_back_gate (
    .clk(clk),
    .enable(back_enable_q),
    .test_enable(scan_en),
    .gated_clk(back_clk)
  );

  clock_gate u_stream_gate (
    .clk(clk),
    .enable(stream_enable_q),
    .test_enable(scan_en),
    .gated_clk(stream_clk)
  );

  // REQUEST SEQUENCE
  // A tile row takes four requests. Request n of row r reads bank pair n ^ r[2:1], which holds
  // columns 2n and 2n+1 of both halves, so each row arrives in column-pair order.
  logic                                    busy_q;            // requests left
  logic                                    clear_q;
  logic [2:0]                              slot_q;
  logic [3:0]                              row_q;
  logic [1:0]                              pair_q;
  logic [15:0]                             tile_q;
  logic [2:0]                              expected_q;
  logic [2:0]                              arrived_q;
  logic [5:0]                              flags_q;
  logic [3:0]                              lanes_q;
  logic                                    ready_q;
  logic                                    held_q;            // last request of the previous tile still to go
  logic [2:0]                              held_slot_q;
  logic [BANKS-1:0]                        held_banks_q;
  logic                                    transfer;
  logic                                    hold;
  logic                                    issue;
  logic                                    issue_held;
  logic                                    final_request;
  logic [1:0]                              bank_pair;
  logic [BANKS-1:0]                        request_banks;
  logic                                    busy_next;
  logic                                    clear_next;
  logic [3:0]                              row_next;
  logic [1:0]                              pair_next;
  logic                                    held_next;
  logic                                    ready_next;

  // The next start is taken in the cycle of the last request. Should that request find no credit,
  // it is held and goes out before the first request of the new tile.
  assign transfer = drain_start && ready_q;
  assign issue = busy_q && !held_q && (clear_q || credit);
  assign issue_held = held_q && credit;
  assign hold = transfer && busy_q && !issue;
  assign final_request = row_q == 4'd15 && (clear_q || pair_q == 2'd3);
  assign bank_pair = pair_q ^ row_q[2:1];
  assign request_banks = clear_q ? '1 : BANKS'(2'b11) << {bank_pair, 1'b0};

  always_comb begin
    busy_next = busy_q;
    clear_next = clear_q;
    row_next = row_q;
    pair_next = pair_q;
    if (transfer) begin
      busy_next = 1'b1;
      clear_next = drain_clear_only;
      row_next = '0;
      pair_next = '0;
    end else if (issue) begin
      busy_next = !final_request;
      if (clear_q || pair_q == 2'd3) begin
        row_next = row_q + 4'd1;
      end
      if (!clear_q) begin
        pair_next = pair_q + 2'd1;
      end
    end
  end

  assign held_next = hold || (held_q && !issue_held);
  assign ready_next = !held_next && (!busy_next || (row_next == 4'd15 && (clear_next || pair_next == 2'd3)));

  always_ff @(posedge front_clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      clear_q <= 1'b0;
      row_q <= '0;
      pair_q <= '0;
      ready_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      busy_q <= busy_next;
      clear_q <= clear_next;
      row_q <= row_next;
      pair_q <= pair_next;
      ready_q <= ready_next;
      held_q <= held_next;
    end
  end

  always_ff @(posedge front_clk) begin
    if (transfer) begin
      slot_q <= drain_slot;
    end
    if (transfer && !drain_clear_only) begin
      tile_q <= drain_tile;
      expected_q <= drain_expected;
      arrived_q <= drain_arrived;
      flags_q <= drain_flags;
      lanes_q <= drain_lanes;
    end
    if (hold) begin
      held_slot_q <= slot_q;
      held_banks_q <= request_banks;
    end
  end

  // BANK REQUEST REGISTERS
  logic                                    request_q;
  logic [BANKS-1:0]                        banks_q;
  logic [6:0]                              word_q;
  logic                                    read_q;
  logic                                    first_q;

  always_ff @(posedge front_clk) begin
    if (reset) begin
      request_q <= 1'b0;
      banks_q <= '0;
      word_q <= '0;
      read_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      request_q <= issue || issue_held;
      if (issue_held) begin
        banks_q <= held_banks_q;
        word_q <= {held_slot_q, 4'd15};
        read_q <= 1'b1;
        first_q <= 1'b0;
      end else if (issue) begin
        banks_q <= request_banks;
        word_q <= {slot_q, row_q};
        read_q <= !clear_q;
        first_q <= row_q == '0 && pair_q == '0;
      end
    end
  end

  assign drain_request = request_q;
  assign drain_banks = banks_q;
  assign drain_word = word_q;
  assign drain_read = read_q;

  // READS IN FLIGHT
  // One-hot bank pair of each read until its data returns.
  logic [3:0]                              select_issued;
  logic [READ_LATENCY:1][3:0]              select_q;
  logic [READ_LATENCY:1]                   first_tag_q;

  assign select_issued = (request_q && read_q) ? {banks_q[6], banks_q[4], banks_q[2], banks_q[0]} : '0;

  always_ff @(posedge front_clk) begin
    if (reset) begin
      select_q <= '0;
      first_tag_q <= '0;
    end else begin
      select_q <= {select_q[READ_LATENCY-1:1], select_issued};
      first_tag_q <= {first_tag_q[READ_LATENCY-1:1], first_q};
    end
  end

  // SLOT CLEAN
  // The slot is clean from the cycle after its last bank request, before the zero writes have landed.
  // A pixel of the next tile is picked at least three cycles after that request, so the writes still
  // in flight reach its read through the forwarding of drain writes.
  logic                                    done_q;
  logic [2:0]                              done_slot_q;
  logic                                    last_issued;

  assign last_issued = (issue && final_request) || issue_held;

  always_ff @(posedge front_clk) begin
    if (reset) begin
      done_q <= 1'b0;
    end else begin
      done_q <= last_issued;
    end
  end

  always_ff @(posedge front_clk) begin
    if (issue_held) begin
      done_slot_q <= held_slot_q;
    end else if (issue && final_request) begin
      done_slot_q <= slot_q;
    end
  end

  assign drain_ready = ready_q;
  assign drain_done = done_q;
  assign drain_done_slot = done_slot_q;

  // READ RETURN BUFFER
  // Read data is written into the buffer as it returns and leaves it when the back end ticks. A read
  // is issued only while the buffer can hold it and every read before it, even if the back end stops.
  // Each entry has its own clock gate, enabled from a register set one cycle ahead of the write.
  logic [3:0][31:0]                        returned;
  logic [RETURN_DEPTH-1:0]                 return_clk;
  logic [RETURN_DEPTH-1:0]                 return_write_q;
  logic [RETURN_DEPTH-1:0][3:0][31:0]      return_data;
  logic [RETURN_DEPTH-1:0]                 return_first;
  logic [RETURN_DEPTH-1:0]                 write_select_q;    // one-hot write and read positions
  logic [RETURN_DEPTH-1:0]                 write_select_next;
  logic [RETURN_DEPTH-1:0]                 read_select_q;
  logic [2:0]                              stored_q;
  logic                                    arrive;
  logic                                    arrive_next;
  logic                                    consume;
  logic [2:0]                              stored_after;
  logic [1:0]                              in_flight;
  logic [3:0][31:0]                        head;
  logic                                    head_first;

  always_comb begin
    returned = '0;
    for (int pair = 0; pair < 4; pair++) begin
      returned[0] = returned[0] | ({32{select_q[READ_LATENCY][pair]}} & drain_data[2*pair][31:0]);
      returned[1] = returned[1] | ({32{select_q[READ_LATENCY][pair]}} & drain_data[2*pair+1][31:0]);
      returned[2] = returned[2] | ({32{select_q[READ_LATENCY][pair]}} & drain_data[2*pair][63:32]);
      returned[3] = returned[3] | ({32{select_q[READ_LATENCY][pair]}} & drain_data[2*pair+1][63:32]);
    end
  end

  assign arrive = select_q[READ_LATENCY] != '0;
  assign arrive_next = select_q[READ_LATENCY-1] != '0;
  assign consume = back_enable_q && stored_q != '0;
  assign stored_after = stored_q + 3'(arrive) - 3'(consume);
  assign in_flight = 2'(select_q[2] != '0) + 2'(select_q[1] != '0) + 2'(request_q && read_q);
  assign credit = 4'(stored_after) + 4'(in_flight) < 4'(RETURN_DEPTH);

  // The count sees both the front and the back end, so it runs on the free clock.
  always_ff @(posedge clk) begin
    if (reset) begin
      stored_q <= '0;
    end else begin
      stored_q <= stored_after;
    end
  end

  assign write_select_next = arrive ? {write_select_q[RETURN_DEPTH-2:0], write_select_q[RETURN_DEPTH-1]} : write_select_q;

  always_ff @(posedge front_clk) begin
    if (reset) begin
      write_select_q <= RETURN_DEPTH'(1);
      return_write_q <= '0;
    end else begin
      write_select_q <= write_select_next;
      return_write_q <= arrive_next ? write_select_next : '0;
    end
  end

  for (genvar entry = 0; entry < RETURN_DEPTH; entry++) begin : g_return
    logic [3:0][31:0]                      data_q;
    logic                                  starts_tile_q;

    clock_gate u_return_gate (
      .clk(clk),
      .enable(return_write_q[entry]),
      .test_enable(scan_en),
      .gated_clk(return_clk[entry])
    );

    always_ff @(posedge return_clk[entry]) begin
      data_q <= returned;
      starts_tile_q <= first_tag_q[READ_LATENCY];
    end

    assign return_data[entry] = data_q;
    assign return_first[entry] = starts_tile_q;
  end

  always_ff @(posedge back_clk) begin
    if (reset) begin
      read_select_q <= RETURN_DEPTH'(1);
    end else if (consume) begin
      read_select_q <= {read_select_q[RETURN_DEPTH-2:0], read_select_q[RETURN_DEPTH-1]};
    end
  end

  always_comb begin
    head = '0;
    head_first = 1'b0;
    for (int entry = 0; entry < RETURN_DEPTH; entry++) begin
      head = head | ({128{read_select_q[entry]}} & return_data[entry]);
      head_first = head_first | (read_select_q[entry] & return_first[entry]);
    end
  end

  // NORMALIZERS
  logic [3:0][11:0]                        values;
  logic [NORMALIZER_LATENCY-1:0]           normalize_valid_q;

  always_ff @(posedge back_clk) begin
    if (reset) begin
      normalize_valid_q <= '0;
    end else begin
      normalize_valid_q <= {normalize_valid_q[NORMALIZER_LATENCY-2:0], stored_q != '0};
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    normalizer u_normalizer (
      .clk(back_clk),
      .sum(head[lane][HALF_WIDTH-1:WEIGHT_SUM_WIDTH]),
      .weight(head[lane][WEIGHT_SUM_WIDTH-1:0]),
      .value(values[lane])
    );
  end

  // REDUCER AND PACKER
  logic [1:0][47:0]                        quad;
  logic [1:0]                              quad_ready;
  logic [1:0]                              quad_take;

  pyramid_reducer u_reducer (
    .clk(back_clk),
    .root_clk(clk),
    .root_enable(back_enable_q),
    .reset(reset),
    .scan_en(scan_en),
    .value_valid(normalize_valid_q[NORMALIZER_LATENCY-1]),
    .value_valid_next(normalize_valid_q[NORMALIZER_LATENCY-2]),
    .values(values),
    .quad(quad),
    .quad_ready(quad_ready),
    .quad_take(quad_take)
  );

  packet_packer u_packer (
    .clk(back_clk),
    .reset(reset),
    .advance(back_enable_q),
    .header_load(consume && head_first),
    .header_tile(tile_q),
    .header_expected(expected_q),
    .header_arrived(arrived_q),
    .header_flags(flags_q),
    .header_lanes(lanes_q),
    .quad(quad),
    .quad_ready(quad_ready),
    .quad_take(quad_take),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last)
  );

  // STREAM OUTPUT
  stream_output u_stream (
    .clk(stream_clk),
    .reset(reset),
    .port_enable(port_enable),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .space_next(space_next),
    .busy_next(stream_busy_next),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .packet_sent(packet_sent),
    .packet_flagged(packet_flagged)
  );

  // GATE ENABLES AND TILE COUNTS
  // Each enable is registered from the state its unit will hold in the next cycle. A tile counts for
  // the back end until its last beat is written, and for the status until that beat is taken.
  logic [1:0]                              back_tiles_q;
  logic [1:0]                              open_tiles_q;
  logic [1:0]                              back_tiles_next;
  logic [1:0]                              open_tiles_next;
  logic                                    tile_started;
  logic                                    front_busy_next;

  assign tile_started = transfer && !drain_clear_only;
  assign back_tiles_next = back_tiles_q + 2'(tile_started) - 2'(beat_valid && beat_last);
  assign open_tiles_next = open_tiles_q + 2'(tile_started) - 2'(packet_sent);
  assign front_busy_next = busy_next || held_next || issue || issue_held || select_issued != '0
                           || select_q[READ_LATENCY-1:1] != '0 || last_issued || !ready_next;
  assign back_enable_next = space_next && (back_tiles_q != '0 || tile_started);

  always_ff @(posedge clk) begin
    if (reset) begin
      front_enable_q <= 1'b1;
      back_enable_q <= 1'b1;
      stream_enable_q <= 1'b1;
      back_tiles_q <= '0;
      open_tiles_q <= '0;
      packet_in_progress <= 1'b0;
    end else begin
      front_enable_q <= front_busy_next;
      back_enable_q <= back_enable_next;
      stream_enable_q <= stream_busy_next || back_enable_next;
      back_tiles_q <= back_tiles_next;
      open_tiles_q <= open_tiles_next;
      packet_in_progress <= open_tiles_next != '0;
    end
  end

  // CHECKS
  // Read data must find room in the buffer and the banks returning the pair that was asked for.
  always_ff @(posedge clk) begin
    if (!reset && arrive) begin
      assert (stored_q != 3'(RETURN_DEPTH) || consume);
      for (int pair = 0; pair < 4; pair++) begin
        if (select_q[READ_LATENCY][pair]) begin
          assert (drain_data_valid[2*pair] && drain_data_valid[2*pair+1]);
        end
      end
    end
  end

endmodule
