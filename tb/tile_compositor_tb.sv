`timescale 1ns/1ps

module tile_compositor_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_LATE_WINDOW = 12'h010;
  localparam logic [11:0] REG_ERRORS = 12'h014;
  localparam logic [11:0] REG_LANE_DROPPED = 12'h020;
  localparam logic [11:0] REG_CORE_DROPPED = 12'h030;
  localparam logic [11:0] REG_TILES_SENT = 12'h040;
  localparam logic [11:0] REG_TILES_FLAGGED = 12'h044;
  localparam logic [11:0] REG_MALFORMED = 12'h048;
  localparam logic [11:0] REG_LATE = 12'h04C;

  localparam logic [31:0] ID_VALUE = 32'h5443_0101;
  localparam logic [31:0] TIMEOUT_RESET = 32'h0001_0000;
  localparam logic [31:0] LATE_WINDOW_RESET = 32'h0004_0000;
  localparam logic [31:0] STATUS_READY = 32'h0000_F100;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ERRORS bits
  localparam int ERROR_MALFORMED = 0;
  localparam int ERROR_TIMEOUT = 1;
  localparam int ERROR_LOST_WORDS = 2;
  localparam int ERROR_RESET = 3;
  localparam int ERROR_OVERFLOW = 4;
  localparam int ERROR_MISMATCH = 5;
  localparam int ERROR_LOST_LAST = 6;
  localparam int ERROR_LATE = 7;
  localparam int ERROR_LANE_DROP = 8;
  localparam int ERROR_CORE_DROP = 9;

  // Packet flags, from bit 24 of the header beat
  localparam int FLAG_TIMEOUT = 0;
  localparam int FLAG_LOST_WORDS = 1;
  localparam int FLAG_RESET = 2;
  localparam int FLAG_OVERFLOW = 3;
  localparam int FLAG_MISMATCH = 4;
  localparam int FLAG_LOST_LAST = 5;

  // Lane word kinds
  localparam logic [1:0] KIND_IDLE = 2'b00;
  localparam logic [1:0] KIND_HEADER = 2'b01;
  localparam logic [1:0] KIND_PIXEL = 2'b10;
  localparam logic [1:0] KIND_LAST = 2'b11;

  // Pixel orders
  localparam int ORDER_RASTER = 0;
  localparam int ORDER_COLUMN = 1;
  localparam int ORDER_RANDOM = 2;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int LANE_RESET_CYCLES = 16;

  // A reset held from time 0 acts at its first clock edge, since its clear sees no falling edge.
  localparam int POWER_UP_EDGES = 1;

  localparam int FAILED_ENTRIES = 12;        // failed tile IDs remembered at a time
  localparam int RECORDS = 2048;
  localparam int PACKETS = 2048;
  localparam int LANE_BUFFER = 131072;
  localparam int WORKLOAD_ROWS = 131072;
  localparam int WORKLOAD_BEATS = 65536;
  localparam int SCENE_ROWS = 8192;
  localparam int SCENE_BEATS = 2048;
  localparam string CASES = "tests/cases";

  // CLOCKS AND PINS
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [3:0]  rx_clk = '0;
  logic [13:0] rx_data [4];
  logic [3:0]  rx_ctl = '0;
  logic [3:0]  rx_rst_n = '0;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;

  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  logic [11:0] scan_out;

  tile_compositor dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .rx_clk0(rx_clk[0]),
    .rx_data0(rx_data[0]),
    .rx_ctl0(rx_ctl[0]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_clk1(rx_clk[1]),
    .rx_data1(rx_data[1]),
    .rx_ctl1(rx_ctl[1]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_clk2(rx_clk[2]),
    .rx_data2(rx_data[2]),
    .rx_ctl2(rx_ctl[2]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_clk3(rx_clk[3]),
    .rx_data3(rx_data[3]),
    .rx_ctl3(rx_ctl[3]),
    .rx_rst_n3(rx_rst_n[3]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(12'h000),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int    failures = 0;
  int    seed = 1;
  real   core_period_ns = 0.889;
  int    core_high_ps = 444;
  int    core_low_ps = 445;
  longint core_cycle = 0;
  longint cfg_cycle = 0;

  // Lane clocks: a small frequency offset each, spread around 1.0 GHz, and their own phases.
  int lane_period_ps [4] = '{996, 998, 1002, 1004};
  int lane_phase_ps [4] = '{130, 610, 370, 850};

  // REPORTING
  task automatic fail(input string check, input string detail);
    failures++;
    $display("FAIL %s: %s (at %0.1f ns)", check, detail, $realtime);
  endtask

  // Closes a group of checks with a PASS line when none of them failed.
  int group_failures = 0;

  task automatic group_done(input string group);
    if (failures == group_failures) begin
      $display("PASS %s", group);
    end
    group_failures = failures;
  endtask

  task automatic expect_equal(input string check, input longint got, input longint want);
    if (got != want) begin
      fail(check, $sformatf("got 0x%0h, expected 0x%0h", got, want));
    end
  endtask

  task automatic finish_run();
    $display("run %s ended at %0.2f us", test_name, $realtime / 1000.0);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic abort_run(input string check, input string detail);
    fail(check, detail);
    finish_run();
  endtask

  // CLOCK GENERATION
  // cfg_clk toggles in the same statement group as the core_clk rising edge, so both rise together.
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    core_high_ps = int'(core_period_ns * 1000.0) / 2;
    core_low_ps = int'(core_period_ns * 1000.0) - core_high_ps;
    #(0.5);
    forever begin
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(core_high_ps / 1000.0);
      core_clk = 1'b0;
      #(core_low_ps / 1000.0);
    end
  end

  // The stall run puts every lane at 1.0 GHz with one phase, so that the lanes stay in step.
  function automatic bit lanes_in_phase();
    string name;
    return $value$plusargs("test=%s", name) != 0 && name == "stall";
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : lane_clock
    initial begin
      if (lanes_in_phase()) begin
        lane_period_ps[lane] = 1000;
        lane_phase_ps[lane] = 130;
      end
      #(lane_phase_ps[lane] / 1000.0);
      forever begin
        rx_clk[lane] = 1'b1;
        #((lane_period_ps[lane] / 2) / 1000.0);
        rx_clk[lane] = 1'b0;
        #((lane_period_ps[lane] - lane_period_ps[lane] / 2) / 1000.0);
      end
    end
  end

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_cycle = cfg_cycle + 1;
  end

  // LANE DRIVERS
  // Each lane sends the words queued for it, one per rx_clk cycle, and idle words when none is queued.
  // Data changes a quarter period after each edge, so it is centred on the edge that samples it.
  logic [29:0] lane_buffer [4][LANE_BUFFER];
  int          lane_write [4] = '{0, 0, 0, 0};
  int          lane_read [4] = '{0, 0, 0, 0};
  logic [29:0] lane_word [4] = '{30'd0, 30'd0, 30'd0, 30'd0};
  int          lane_sent [4] = '{0, 0, 0, 0};
  int          lane_current_tile [4] = '{-1, -1, -1, -1};
  realtime     lane_first_time [4];
  realtime     lane_last_time [4];
  int          lane_gaps [4] = '{0, 0, 0, 0};
  int          lane_idles [4] = '{0, 0, 0, 0};
  realtime     tile_done_time [65536];
  bit          track_lanes = 1'b0;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_driver
    initial begin
      rx_data[lane] = '0;
    end

    always @(negedge rx_clk[lane]) begin
      logic [29:0] word;
      #((lane_period_ps[lane] / 4) / 1000.0);
      word = '0;
      if (lane_read[lane] != lane_write[lane]) begin
        word = lane_buffer[lane][lane_read[lane] % LANE_BUFFER];
        lane_read[lane] = lane_read[lane] + 1;
      end
      lane_word[lane] = word;
      rx_ctl[lane] = word[29];
      rx_data[lane] = word[27:14];
      if (word[29:28] != KIND_IDLE) begin
        lane_sent[lane] = lane_sent[lane] + 1;
        if (track_lanes) begin
          if (lane_sent[lane] == 1) begin
            lane_first_time[lane] = $realtime;
          end
          lane_last_time[lane] = $realtime;
        end
        if (word[29:28] == KIND_HEADER) begin
          lane_current_tile[lane] = int'(word[27:12]);
        end
        if (word[29:28] == KIND_LAST && lane_current_tile[lane] >= 0) begin
          tile_done_time[lane_current_tile[lane]] = $realtime;
        end
      end else if (track_lanes && lane_sent[lane] > 0) begin
        lane_idles[lane] = lane_idles[lane] + 1;
      end
      if (word[29:28] != KIND_IDLE && track_lanes) begin
        lane_gaps[lane] = lane_gaps[lane] + lane_idles[lane];
        lane_idles[lane] = 0;
      end
    end

    always @(posedge rx_clk[lane]) begin
      #((lane_period_ps[lane] / 4) / 1000.0);
      rx_ctl[lane] = lane_word[lane][28];
      rx_data[lane] = lane_word[lane][13:0];
    end
  end

  task automatic lane_push(input int lane, input logic [29:0] word);
    if (lane_write[lane] - lane_read[lane] >= LANE_BUFFER) begin
      abort_run("lane buffer", "too many words queued");
    end
    lane_buffer[lane][lane_write[lane] % LANE_BUFFER] = word;
    lane_write[lane] = lane_write[lane] + 1;
  endtask

  task automatic lane_idle(input int lane, input int words);
    for (int index = 0; index < words; index++) begin
      lane_push(lane, '0);
    end
  endtask

  function automatic logic [29:0] header_word(input int tile, input int count);
    return {KIND_HEADER, 16'(tile), 3'(count), 9'd0};
  endfunction

  function automatic logic [29:0] pixel_word(input int intensity, input int weight, input int address, input bit last);
    return {last ? KIND_LAST : KIND_PIXEL, 12'(intensity), 8'(weight), 8'(address)};
  endfunction

  // Waits until every queued word has left the pins.
  task automatic wait_lanes_sent();
    int waited;
    waited = 0;
    while (lane_read[0] != lane_write[0] || lane_read[1] != lane_write[1]
           || lane_read[2] != lane_write[2] || lane_read[3] != lane_write[3]) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200000) begin
        abort_run("lane drain", "queued words never left the lanes");
      end
    end
    repeat (4) @(posedge core_clk);
  endtask

  // Waits until lane k has sent the word at queue position index.
  task automatic wait_lane_position(input int lane, input int position);
    while (lane_read[lane] <= position) begin
      @(posedge rx_clk[lane]);
    end
  endtask

  // SCOREBOARD
  // Expected tiles, built from the words the bench sends, with the sums of the specification.
  int          record_count = 0;
  int          record_tile [RECORDS];
  int          record_expected [RECORDS];
  int          record_arrivals [RECORDS];
  logic [5:0]  record_flags [RECORDS];
  logic [3:0]  record_lanes [RECORDS];
  int          record_words [RECORDS];
  logic [21:0] record_sum [RECORDS][256];
  logic [9:0]  record_weight [RECORDS][256];
  int          next_tile = 16'h1000;

  function automatic int new_record(input int tile, input int expected);
    int record;
    record = record_count;
    if (record >= RECORDS) begin
      $display("FAIL scoreboard: too many tiles");
      $display("BENCH FAIL");
      $finish;
    end
    record_count++;
    record_tile[record] = tile;
    record_expected[record] = expected;
    record_arrivals[record] = 0;
    record_flags[record] = '0;
    record_lanes[record] = '0;
    record_words[record] = 0;
    for (int address = 0; address < 256; address++) begin
      record_sum[record][address] = '0;
      record_weight[record][address] = '0;
    end
    return record;
  endfunction

  function automatic int new_tile(input int expected);
    int tile;
    tile = next_tile;
    next_tile = (next_tile + 16'h0101) & 16'hFFFF;
    return new_record(tile, expected);
  endfunction

  function automatic void accumulate(input int record, input int intensity, input int weight, input int address);
    logic [22:0] sum;
    logic [10:0] total;
    sum = {1'b0, record_sum[record][address]} + 23'(intensity * weight);
    total = {1'b0, record_weight[record][address]} + 11'(weight);
    if (sum[22] || total[10]) begin
      record_flags[record][FLAG_OVERFLOW] = 1'b1;
    end
    record_sum[record][address] = sum[21:0];
    record_weight[record][address] = total[9:0];
  endfunction

  // Pixel orders for a contribution: the first `pixels` addresses of the order are covered.
  int order_address [256];

  function automatic void make_order(input int order);
    for (int index = 0; index < 256; index++) begin
      if (order == ORDER_COLUMN) begin
        order_address[index] = ((index % 16) << 4) | (index / 16);
      end else begin
        order_address[index] = index;
      end
    end
    if (order == ORDER_RANDOM) begin
      for (int index = 255; index > 0; index--) begin
        int other;
        int swap;
        other = $urandom_range(index, 0);
        swap = order_address[index];
        order_address[index] = order_address[other];
        order_address[other] = swap;
      end
    end
  endfunction

  function automatic int random_weight();
    int choice;
    choice = $urandom_range(99, 0);
    if (choice < 3) begin
      return 0;
    end
    if (choice < 10) begin
      return 255;
    end
    return $urandom_range(255, 1);
  endfunction

  function automatic int random_intensity();
    int choice;
    choice = $urandom_range(99, 0);
    if (choice < 3) begin
      return 0;
    end
    if (choice < 6) begin
      return 4095;
    end
    return $urandom_range(4095, 0);
  endfunction

  // One process queues words and adds them to the records; the tasks below post a request to it.
  // Each request takes 1 ps, so that long series of requests stay within the simulator's limit of
  // iterations in one time step.
  localparam int FEED_HEADER = 0;
  localparam int FEED_PIXEL = 1;
  localparam int FEED_CONTRIBUTION = 2;

  int feed_command = 0;
  int feed_lane = 0;
  int feed_record = 0;
  int feed_count = 0;
  int feed_pixels = 0;
  int feed_order = 0;
  int feed_intensity = 0;
  int feed_weight = 0;
  int feed_address = 0;
  bit feed_last = 1'b0;
  bit feed_counted = 1'b0;
  bit feed_go = 1'b0;

  initial begin
    forever begin
      int pixels;
      wait (feed_go);
      pixels = feed_command == FEED_CONTRIBUTION ? feed_pixels : feed_command == FEED_PIXEL ? 1 : 0;
      if (feed_command == FEED_CONTRIBUTION) begin
        make_order(feed_order);
      end
      if (feed_command != FEED_PIXEL) begin
        lane_push(feed_lane, header_word(record_tile[feed_record], feed_count));
        record_words[feed_record]++;
        record_lanes[feed_record][feed_lane] = 1'b1;
      end
      for (int index = 0; index < pixels; index++) begin
        int intensity;
        int weight;
        int address;
        bit last;
        if (feed_command == FEED_CONTRIBUTION) begin
          intensity = random_intensity();
          weight = random_weight();
          address = order_address[index];
          last = feed_last && index == pixels - 1;
        end else begin
          intensity = feed_intensity;
          weight = feed_weight;
          address = feed_address;
          last = feed_last;
        end
        lane_push(feed_lane, pixel_word(intensity, weight, address, last));
        if (feed_record >= 0) begin
          record_words[feed_record]++;
          if (feed_counted) begin
            accumulate(feed_record, intensity, weight, address);
            if (last) begin
              record_arrivals[feed_record]++;
            end
          end
        end
      end
      feed_go = 1'b0;
    end
  end

  task automatic push_header(input int lane, input int record, input int count);
    feed_command = FEED_HEADER;
    feed_lane = lane;
    feed_record = record;
    feed_count = count;
    feed_go = 1'b1;
    wait (!feed_go);
    #(0.001);
  endtask

  // One pixel word on a lane, added to the record when `counted` is set.
  task automatic push_pixel(input int lane, input int record, input int intensity, input int weight,
                            input int address, input bit last, input bit counted);
    feed_command = FEED_PIXEL;
    feed_lane = lane;
    feed_record = record;
    feed_intensity = intensity;
    feed_weight = weight;
    feed_address = address;
    feed_last = last;
    feed_counted = counted;
    feed_go = 1'b1;
    wait (!feed_go);
    #(0.001);
  endtask

  // A whole contribution: header, pixels in the given order, and a last pixel when `ended` is set.
  task automatic push_contribution(input int lane, input int record, input int count, input int pixels,
                                   input int order, input bit ended);
    feed_command = FEED_CONTRIBUTION;
    feed_lane = lane;
    feed_record = record;
    feed_count = count;
    feed_pixels = pixels;
    feed_order = order;
    feed_last = ended;
    feed_counted = 1'b1;
    feed_go = 1'b1;
    wait (!feed_go);
    #(0.001);
  endtask

  // EXPECTED PACKETS
  logic [63:0] expected_beats [64];
  int          value_full [16][16];
  int          value_eight [8][8];
  int          value_four [4][4];
  int          band_values [336];

  function automatic int normalize(input int sum, input int weight);
    int value;
    if (weight == 0) begin
      return 0;
    end
    value = (sum + weight / 2) / weight;
    return value > 4095 ? 4095 : value;
  endfunction

  // Loop bounds are variables, so that Verilator keeps these loops as loops.
  int side_full = 16;
  int side_eight = 8;
  int side_four = 4;

  function automatic void build_packet(input int record);
    int position;
    for (int row = 0; row < side_full; row++) begin
      for (int column = 0; column < side_full; column++) begin
        value_full[row][column] = normalize(int'(record_sum[record][16 * row + column]),
                                            int'(record_weight[record][16 * row + column]));
      end
    end
    for (int row = 0; row < side_eight; row++) begin
      for (int column = 0; column < side_eight; column++) begin
        value_eight[row][column] = (value_full[2 * row][2 * column] + value_full[2 * row][2 * column + 1]
                                    + value_full[2 * row + 1][2 * column] + value_full[2 * row + 1][2 * column + 1] + 2) / 4;
      end
    end
    for (int row = 0; row < side_four; row++) begin
      for (int column = 0; column < side_four; column++) begin
        value_four[row][column] = (value_eight[2 * row][2 * column] + value_eight[2 * row][2 * column + 1]
                                   + value_eight[2 * row + 1][2 * column] + value_eight[2 * row + 1][2 * column + 1] + 2) / 4;
      end
    end

    // Band order: two full rows, their 8x8 row, two more, their 8x8 row, then the 4x4 row.
    position = 0;
    for (int group = 0; group < side_four; group++) begin
      for (int band = 0; band < 7; band++) begin
        int width;
        width = band == 6 ? 4 : (band == 2 || band == 5) ? 8 : 16;
        for (int column = 0; column < width; column++) begin
          case (band)
            0: band_values[position] = value_full[4 * group][column];
            1: band_values[position] = value_full[4 * group + 1][column];
            2: band_values[position] = value_eight[2 * group][column];
            3: band_values[position] = value_full[4 * group + 2][column];
            4: band_values[position] = value_full[4 * group + 3][column];
            5: band_values[position] = value_eight[2 * group + 1][column];
            default: band_values[position] = value_four[group][column];
          endcase
          position++;
        end
      end
    end
    expected_beats[0] = {30'd0, record_lanes[record], record_flags[record], 2'b00, 3'(record_arrivals[record]),
                         3'(record_expected[record]), 16'(record_tile[record])};
    for (int beat = 1; beat < 64; beat++) begin
      expected_beats[beat] = '0;
    end
    for (int bit_index = 0; bit_index < 4032; bit_index++) begin
      expected_beats[1 + bit_index / 64][bit_index % 64] = band_values[bit_index / 12][bit_index % 12];
    end
  endfunction

  // PACKET MONITOR
  logic [63:0] packet_beats [PACKETS][64];
  longint      packet_start_cycle [PACKETS];
  longint      packet_end_cycle [PACKETS];
  realtime     packet_start_time [PACKETS];
  int          packet_count = 0;
  int          packet_beat = 0;
  int          packets_cut = 0;
  int          sent_since_clear = 0;
  int          flagged_since_clear = 0;
  bit          monitor_on = 1'b0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [63:0] last_data = '0;
  logic        last_last = 1'b0;
  longint      last_beat_cycle = 0;
  longint      held_beat_cycles = 0;
  int          core_reset_edges = 0;
  bit          powering_up = 1'b1;

  always @(posedge core_clk) begin
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (monitor_on) begin
      if (!core_rst_n) begin
        if (m_axis_tvalid && !(powering_up && core_reset_edges <= POWER_UP_EDGES)) begin
          fail("stream in reset", "m_axis_tvalid high while core_rst_n is asserted");
        end
        if (packet_beat != 0) begin
          packets_cut = packets_cut + 1;
          packet_beat = 0;
        end
        last_valid = 1'b0;
      end else begin
        if (last_valid && !last_ready) begin
          if (!m_axis_tvalid) begin
            fail("stream hold", "m_axis_tvalid fell before m_axis_tready took the beat");
          end else if (m_axis_tdata !== last_data || m_axis_tlast !== last_last) begin
            fail("stream hold", "beat changed before m_axis_tready took it");
          end
        end
        if ($isunknown(m_axis_tvalid)) begin
          fail("stream unknown", "m_axis_tvalid is unknown after reset");
        end
        if (m_axis_tvalid && !m_axis_tready) begin
          held_beat_cycles = held_beat_cycles + 1;
        end
        if (m_axis_tvalid && m_axis_tready) begin
          if (packet_count >= PACKETS) begin
            abort_run("packet store", "too many packets");
          end
          if (packet_beat == 0) begin
            packet_start_cycle[packet_count] = core_cycle;
            packet_start_time[packet_count] = $realtime;
          end
          packet_beats[packet_count][packet_beat] = m_axis_tdata;
          if (packet_beat == 0 && (m_axis_tdata[63:34] != '0 || m_axis_tdata[33:30] == '0)) begin
            fail("packet lanes", $sformatf("header %016h needs a contributing lane and zeros above it", m_axis_tdata));
          end
          last_beat_cycle = core_cycle;
          if (m_axis_tlast != (packet_beat == 63)) begin
            fail("stream tlast", $sformatf("m_axis_tlast is %0b on beat %0d", m_axis_tlast, packet_beat));
          end
          if (packet_beat == 63 || m_axis_tlast) begin
            packet_end_cycle[packet_count] = core_cycle;
            sent_since_clear = sent_since_clear + 1;
            if (packet_beats[packet_count][0][29:24] != '0) begin
              flagged_since_clear = flagged_since_clear + 1;
            end
            packet_count = packet_count + 1;
            packet_beat = 0;
          end else begin
            packet_beat = packet_beat + 1;
          end
        end
        last_valid = m_axis_tvalid;
        last_ready = m_axis_tready;
        last_data = m_axis_tdata;
        last_last = m_axis_tlast;
      end
    end
  end

  // Packets of a tile from packet `first` on
  function automatic int packets_of(input int tile, input int first = 0);
    int count;
    count = 0;
    for (int index = first; index < packet_count; index++) begin
      if (int'(packet_beats[index][0][15:0]) == tile) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int find_packet(input int tile, input int occurrence, input int first = 0);
    int seen;
    seen = 0;
    for (int index = first; index < packet_count; index++) begin
      if (int'(packet_beats[index][0][15:0]) == tile) begin
        if (seen == occurrence) begin
          return index;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  // PACKET CHECKS
  // One process compares packets with records; the tasks below post a request to it.
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_HEADER = 1;
  localparam int CHECK_ABSENT = 2;
  localparam int CHECK_NOT_CLEAN = 3;
  localparam int CHECK_LOOSE = 4;
  localparam int CHECK_QUERY = 5;
  localparam int CHECK_BUILD = 6;

  int         check_kind = 0;
  string      check_name = "";
  int         check_record = 0;
  int         check_occurrence = 0;
  int         check_total = 1;
  int         check_arrivals = 0;
  logic [5:0] check_flags = '0;
  bit         check_result = 1'b0;
  bit         check_go = 1'b0;

  initial begin
    forever begin
      int tile;
      int count;
      int index;
      logic [63:0] header;
      wait (check_go);
      tile = record_tile[check_record];
      count = packets_of(tile);
      index = find_packet(tile, check_occurrence);
      check_result = 1'b1;
      if (check_kind != CHECK_HEADER && check_kind != CHECK_ABSENT && check_kind != CHECK_NOT_CLEAN) begin
        build_packet(check_record);
      end
      case (check_kind)
        CHECK_BUILD: begin
        end
        CHECK_EXACT, CHECK_QUERY: begin
          if (count != check_total || index < 0) begin
            check_result = 1'b0;
            if (check_kind == CHECK_EXACT) begin
              fail(check_name, $sformatf("tile %04h left %0d times, expected %0d", tile, count, check_total));
            end
          end else begin
            for (int beat = 0; beat < 64 && check_result; beat++) begin
              if (packet_beats[index][beat] !== expected_beats[beat]) begin
                check_result = 1'b0;
                if (check_kind == CHECK_EXACT) begin
                  fail(check_name, $sformatf("tile %04h beat %0d is %016h, expected %016h", tile, beat,
                                             packet_beats[index][beat], expected_beats[beat]));
                end
              end
            end
          end
        end
        CHECK_HEADER: begin
          if (count != 1) begin
            fail(check_name, $sformatf("tile %04h left %0d times, expected once", tile, count));
          end else begin
            header = packet_beats[index][0];
            if (header[18:16] != 3'(record_expected[check_record]) || header[21:19] != 3'(check_arrivals)
                || header[29:24] != check_flags || header[33:30] != record_lanes[check_record]
                || header[63:34] != '0 || header[23:22] != '0) begin
              fail(check_name, $sformatf("tile %04h header %016h, expected count %0d, arrivals %0d, flags %06b, lanes %04b",
                                         tile, header, record_expected[check_record], check_arrivals, check_flags,
                                         record_lanes[check_record]));
            end
          end
        end
        CHECK_ABSENT: begin
          if (count != 0) begin
            fail(check_name, $sformatf("tile %04h left %0d times, expected never", tile, count));
          end
        end
        CHECK_NOT_CLEAN: begin
          if (count > 1) begin
            fail(check_name, $sformatf("tile %04h left %0d times", tile, count));
          end else if (count == 1 && packet_beats[index][0][29:24] == '0) begin
            fail(check_name, $sformatf("tile %04h left clean", tile));
          end
        end
        default: begin
          // A clean packet must equal the record. A flagged one may carry only the allowed flags.
          header = count == 1 ? packet_beats[index][0] : '0;
          if (count > 1) begin
            fail(check_name, $sformatf("tile %04h left %0d times", tile, count));
          end else if (count == 1 && header[29:24] != '0) begin
            if ((header[29:24] & ~check_flags) != '0 || (check_arrivals > 0 && header[21:19] != 3'(check_arrivals))
                || header[18:16] != 3'(record_expected[check_record]) || header[33:30] != record_lanes[check_record]
                || header[63:34] != '0) begin
              fail(check_name, $sformatf("tile %04h header %016h, allowed flags %06b, arrivals %0d, lanes %04b", tile,
                                         header, check_flags, check_arrivals, record_lanes[check_record]));
            end
          end else if (count == 1) begin
            for (int beat = 0; beat < 64; beat++) begin
              if (packet_beats[index][beat] !== expected_beats[beat]) begin
                fail(check_name, $sformatf("tile %04h left clean with beat %0d %016h, expected %016h", tile, beat,
                                           packet_beats[index][beat], expected_beats[beat]));
                break;
              end
            end
          end
        end
      endcase
      check_go = 1'b0;
    end
  end

  task automatic post_check(input int kind, input string check, input int record, input int occurrence,
                            input int total, input int arrivals, input logic [5:0] flags);
    check_kind = kind;
    check_name = check;
    check_record = record;
    check_occurrence = occurrence;
    check_total = total;
    check_arrivals = arrivals;
    check_flags = flags;
    check_go = 1'b1;
    wait (!check_go);
    #(0.001);
  endtask

  // Packet equal to the record, sent exactly once.
  task automatic check_exact(input string check, input int record);
    post_check(CHECK_EXACT, check, record, 0, 1, 0, '0);
  endtask

  // The given occurrence of the tile equals the record, and the tile left `total` times.
  task automatic check_exact_at(input string check, input int record, input int occurrence, input int total);
    post_check(CHECK_EXACT, check, record, occurrence, total, 0, '0);
  endtask

  // Header of the tile's single packet: expected count, arrivals and flags; values not compared.
  task automatic check_header(input string check, input int record, input int arrivals, input logic [5:0] flags);
    post_check(CHECK_HEADER, check, record, 0, 1, arrivals, flags);
  endtask

  task automatic check_absent(input string check, input int record);
    post_check(CHECK_ABSENT, check, record, 0, 0, 0, '0);
  endtask

  // The tile is either absent or flagged, never clean.
  task automatic check_not_clean(input string check, input int record);
    post_check(CHECK_NOT_CLEAN, check, record, 0, 0, 0, '0);
  endtask

  task automatic check_clean_exact_or_flagged(input string check, input int record);
    post_check(CHECK_LOOSE, check, record, 0, 0, 0, 6'h3F);
  endtask

  // Clean and exact, or flagged with allowed flags only and the given arrivals, or absent.
  task automatic check_loose(input string check, input int record, input int arrivals, input logic [5:0] allowed);
    post_check(CHECK_LOOSE, check, record, 0, 0, arrivals, allowed);
  endtask

  task automatic clean_and_exact(input int record, output bit result);
    post_check(CHECK_QUERY, "", record, 0, 1, 0, '0);
    result = check_result && packet_beats[find_packet(record_tile[record], 0)][0][29:24] == '0;
  endtask

  // Waits until the lanes are empty and the stream has been quiet for `quiet` core cycles.
  task automatic wait_quiet(input int quiet);
    longint limit;
    longint sent;
    wait_lanes_sent();
    sent = core_cycle;
    limit = core_cycle + 400000;
    while (core_cycle - last_beat_cycle < quiet || core_cycle - sent < quiet || m_axis_tvalid === 1'b1) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        abort_run("quiet", "the stream never went quiet");
      end
    end
  endtask

  task automatic wait_packets(input int count, input int limit_cycles);
    longint limit;
    limit = core_cycle + limit_cycles;
    while (packet_count < count && core_cycle < limit) begin
      @(posedge core_clk);
    end
  endtask

  task automatic set_ready(input logic level);
    @(posedge core_clk);
    #(0.2);
    m_axis_tready = level;
  endtask

  // AXI4-LITE MASTER
  int          aw_count = 0;
  int          w_count = 0;
  int          b_count = 0;
  int          ar_count = 0;
  int          r_count = 0;
  longint      aw_cycle = 0;
  longint      w_cycle = 0;
  longint      ar_cycle = 0;
  logic [1:0]  b_response = '0;
  logic [1:0]  r_response = '0;
  logic [31:0] r_value = '0;
  int          cfg_reset_edges = 0;
  int          writes_open = 0;
  int          reads_open = 0;
  int          aw_open = 0;
  int          w_open = 0;
  bit          axil_monitor_on = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
    if (!cfg_rst_n) begin
      aw_open = 0;
      w_open = 0;
      writes_open = 0;
      reads_open = 0;
      if (axil_monitor_on && !(powering_up && cfg_reset_edges <= POWER_UP_EDGES)
          && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
        fail("register port in reset", "a ready or response is high while cfg_rst_n is asserted");
      end
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_count = aw_count + 1;
        aw_cycle = cfg_cycle;
        aw_open = aw_open + 1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_count = w_count + 1;
        w_cycle = cfg_cycle;
        w_open = w_open + 1;
      end
      if (aw_open > 0 && w_open > 0) begin
        aw_open = aw_open - 1;
        w_open = w_open - 1;
        writes_open = writes_open + 1;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        ar_count = ar_count + 1;
        ar_cycle = cfg_cycle;
        reads_open = reads_open + 1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        b_count = b_count + 1;
        b_response = s_axil_bresp;
        if (axil_monitor_on && writes_open == 0) begin
          fail("register response", "write response without an accepted write");
        end
        writes_open = writes_open > 0 ? writes_open - 1 : 0;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        r_count = r_count + 1;
        r_response = s_axil_rresp;
        r_value = s_axil_rdata;
        if (axil_monitor_on && reads_open == 0) begin
          fail("register response", "read response without an accepted read");
        end
        reads_open = reads_open > 0 ? reads_open - 1 : 0;
      end
    end
  end

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(0.2);
  endtask

  // Each channel pair has one process that runs the handshakes; the tasks below only post a request,
  // which keeps the code that Verilator inlines at every call small.
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  int          write_address_delay = 0;
  int          write_data_delay = 0;
  int          write_response_delay = 0;
  logic [1:0]  write_response = '0;
  bit          write_go = 1'b0;

  initial begin
    forever begin
      int aw_start;
      int w_start;
      int b_start;
      int step;
      wait (write_go);
      aw_start = aw_count;
      w_start = w_count;
      b_start = b_count;
      step = 0;
      cfg_step();
      while (b_count == b_start) begin
        if (step == write_address_delay && aw_count == aw_start) begin
          s_axil_awaddr = write_address;
          s_axil_awvalid = 1'b1;
        end
        if (step == write_data_delay && w_count == w_start) begin
          s_axil_wdata = write_data;
          s_axil_wstrb = write_strobe;
          s_axil_wvalid = 1'b1;
        end
        s_axil_bready = step >= write_response_delay;
        cfg_step();
        step++;
        if (aw_count != aw_start) begin
          s_axil_awvalid = 1'b0;
        end
        if (w_count != w_start) begin
          s_axil_wvalid = 1'b0;
        end
        if (step > 64) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          s_axil_bready = 1'b0;
          abort_run("register write", $sformatf("no response to a write of 0x%03h", write_address));
        end
      end
      s_axil_bready = 1'b0;
      write_response = b_response;
      write_go = 1'b0;
    end
  end

  // A write with its address and data offered `address_delay` and `data_delay` cycles after the start.
  task automatic axil_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input int address_delay, input int data_delay, input int response_delay,
                                  output logic [1:0] response);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    write_response_delay = response_delay;
    write_go = 1'b1;
    wait (!write_go);
    response = write_response;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    axil_write_timed(address, data, strobe, 0, 0, 0, response);
  endtask

  logic [11:0] read_address = '0;
  int          read_response_delay = 0;
  logic [31:0] read_data = '0;
  logic [1:0]  read_response = '0;
  bit          read_go = 1'b0;

  initial begin
    forever begin
      int ar_start;
      int r_start;
      int step;
      logic [31:0] held;
      bit held_valid;
      wait (read_go);
      ar_start = ar_count;
      r_start = r_count;
      step = 0;
      held_valid = 1'b0;
      held = '0;
      cfg_step();
      s_axil_araddr = read_address;
      s_axil_arvalid = 1'b1;
      s_axil_rready = read_response_delay == 0;
      while (r_count == r_start) begin
        cfg_step();
        step++;
        if (ar_count != ar_start) begin
          s_axil_arvalid = 1'b0;
        end
        if (s_axil_rvalid && !s_axil_rready) begin
          if (held_valid && held !== s_axil_rdata) begin
            fail("register read hold", "rdata changed before rready");
          end
          held = s_axil_rdata;
          held_valid = 1'b1;
        end
        s_axil_rready = step >= read_response_delay;
        if (step > 64) begin
          s_axil_arvalid = 1'b0;
          s_axil_rready = 1'b0;
          abort_run("register read", $sformatf("no response to a read of 0x%03h", read_address));
        end
      end
      s_axil_rready = 1'b0;
      read_data = r_value;
      read_response = r_response;
      read_go = 1'b0;
    end
  end

  task automatic axil_read_timed(input logic [11:0] address, input int response_delay,
                                 output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_response_delay = response_delay;
    read_go = 1'b1;
    wait (!read_go);
    data = read_data;
    response = read_response;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axil_read_timed(address, 0, data, response);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response != OKAY) begin
      fail("register response", $sformatf("read of 0x%03h answered %0b", address, response));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    if (response != OKAY) begin
      fail("register response", $sformatf("write of 0x%03h answered %0b", address, response));
    end
  endtask

  task automatic check_register(input string check, input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    read_register(address, data);
    if (data !== want) begin
      fail(check, $sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, want));
    end
  endtask

  // Dropped words of every lane, at the receiver and in the core.
  task automatic read_dropped(output longint total);
    logic [31:0] data;
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      read_register(REG_LANE_DROPPED + 12'(4 * lane), data);
      total += data;
      read_register(REG_CORE_DROPPED + 12'(4 * lane), data);
      total += data;
    end
  endtask

  task automatic read_lane_dropped(input int lane, output longint total);
    logic [31:0] data;
    read_register(REG_LANE_DROPPED + 12'(4 * lane), data);
    total = data;
    read_register(REG_CORE_DROPPED + 12'(4 * lane), data);
    total += data;
  endtask

  // The counters that count packets agree with the packets seen since the last clear.
  task automatic check_packet_counters(input string check);
    check_register({check, " TILES_SENT"}, REG_TILES_SENT, 32'(sent_since_clear));
    check_register({check, " TILES_FLAGGED"}, REG_TILES_FLAGGED, 32'(flagged_since_clear));
  endtask

  // Clears ERRORS and the counters that CONTROL clears, for a group that checks them whole. Call it only
  // while the stream is quiet, since the bench zeroes its own packet counts after the write is answered.
  task automatic clear_errors_and_counters(input string check);
    write_register(REG_ERRORS, 32'h3FF);
    write_register(REG_CONTROL, 32'h1);
    sent_since_clear = 0;
    flagged_since_clear = 0;
    check_register({check, " ERRORS cleared"}, REG_ERRORS, 32'h0);
    check_register({check, " LATE cleared"}, REG_LATE, 32'h0);
    check_packet_counters({check, " cleared"});
  endtask

  // RESETS
  task automatic wait_ready(input string check);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (status[8] !== 1'b1 || status[15:12] !== 4'hF) begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls > 400) begin
        abort_run(check, $sformatf("STATUS stays 0x%08h, core and lanes never ready", status));
      end
    end
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b1;
    sent_since_clear = 0;
    flagged_since_clear = 0;
  endtask

  task automatic pulse_cfg_reset(input int cycles);
    @(posedge cfg_clk);
    #(0.3);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #(0.3);
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_lane_reset(input int lane, input int cycles);
    @(posedge rx_clk[lane]);
    #(0.3);
    rx_rst_n[lane] = 1'b0;
    repeat (cycles) @(posedge rx_clk[lane]);
    #(0.3);
    rx_rst_n[lane] = 1'b1;
  endtask

  // All resets from time 0, each held a little past its minimum length.
  // Every reset from time 0, each released after its minimum length in its own clock.
  task automatic start_up();
    // Assertions inside the design wait until the resets have acted on a random start state.
    $assertoff;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_rst_n = '0;
    monitor_on = 1'b1;
    axil_monitor_on = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(0.3);
        core_rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        #(0.3);
        cfg_rst_n = 1'b1;
      end
      begin
        repeat (LANE_RESET_CYCLES) @(posedge rx_clk[0]);
        #(0.3);
        rx_rst_n[0] = 1'b1;
      end
      begin
        repeat (LANE_RESET_CYCLES) @(posedge rx_clk[1]);
        #(0.3);
        rx_rst_n[1] = 1'b1;
      end
      begin
        repeat (LANE_RESET_CYCLES) @(posedge rx_clk[2]);
        #(0.3);
        rx_rst_n[2] = 1'b1;
      end
      begin
        repeat (LANE_RESET_CYCLES) @(posedge rx_clk[3]);
        #(0.3);
        rx_rst_n[3] = 1'b1;
      end
    join
    powering_up = 1'b0;
    $asserton;
    wait_ready("start up");
  endtask

  // WATCHDOG
  // The recovery run sends three cases of reference traffic, about 150 us in all.
  initial begin
    real limit_us;
    string name;
    limit_us = 150.0;
    if ($value$plusargs("test=%s", name) != 0 && (name == "recovery" || name == "long_stalls")) begin
      limit_us = 300.0;
    end
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    abort_run("watchdog", $sformatf("run %s still going after %0.1f us", test_name, limit_us));
  end

  // WORKLOAD
  logic [119:0] workload_rows [WORKLOAD_ROWS];
  logic [63:0]  workload_beats [WORKLOAD_BEATS];

  int case_record [65536];

  // Lane rows and the model's packets of a case, with a record of every tile from the rows. The bench's
  // own sums must agree with the model's packets.
  task automatic load_case(input string name, output int rows, output int tiles);
    int record;
    int first;
    int lane_tile [4];

    workload_rows[0] = '0;
    workload_beats[0] = '0;
    $readmemh({CASES, "/", name, "_lanes.hex"}, workload_rows);
    $readmemh({CASES, "/", name, "_packets.hex"}, workload_beats);
    rows = int'(workload_rows[0]);
    tiles = int'(workload_beats[0]);
    if (rows <= 0 || rows >= WORKLOAD_ROWS || tiles <= 0 || 64 * tiles >= WORKLOAD_BEATS
        || record_count + tiles > RECORDS) begin
      abort_run({name, " cases"}, $sformatf("case files give %0d rows and %0d packets", rows, tiles));
    end

    first = record_count;
    for (int tile = 0; tile < 65536; tile++) begin
      case_record[tile] = -1;
    end
    lane_tile = '{-1, -1, -1, -1};
    for (int row = 1; row <= rows; row++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [29:0] word;
        word = workload_rows[row][30 * lane +: 30];
        if (word[29:28] == KIND_HEADER) begin
          if (case_record[word[27:12]] < 0) begin
            case_record[word[27:12]] = new_record(int'(word[27:12]), int'(word[11:9]));
          end
          lane_tile[lane] = case_record[word[27:12]];
          record_words[lane_tile[lane]]++;
          record_lanes[lane_tile[lane]][lane] = 1'b1;
        end else if (word[29:28] != KIND_IDLE && lane_tile[lane] >= 0) begin
          accumulate(lane_tile[lane], int'(word[27:16]), int'(word[15:8]), int'(word[7:0]));
          record_words[lane_tile[lane]]++;
          if (word[29:28] == KIND_LAST) begin
            record_arrivals[lane_tile[lane]]++;
          end
        end
      end
    end
    for (int tile = 0; tile < tiles; tile++) begin
      record = case_record[workload_beats[1 + 64 * tile][15:0]];
      if (record < 0) begin
        fail("model agreement", $sformatf("expected packet %0d has a tile the lanes never send", tile));
        continue;
      end
      post_check(CHECK_BUILD, "", record, 0, 0, 0, '0);
      for (int beat = 0; beat < 64; beat++) begin
        if (expected_beats[beat] !== workload_beats[1 + 64 * tile + beat]) begin
          fail("model agreement", $sformatf("tile %04h beat %0d: bench %016h, model %016h",
                                            record_tile[record], beat, expected_beats[beat],
                                            workload_beats[1 + 64 * tile + beat]));
          break;
        end
      end
    end
    if (record_count - first != tiles) begin
      fail("model agreement", $sformatf("lanes open %0d tiles, model sends %0d", record_count - first, tiles));
    end
  endtask

  task automatic run_workload();
    int rows;
    int tiles;
    longint dropped;
    longint missing;
    longint words;
    longint in_window;
    realtime window_start;
    realtime window_end;
    real rate;
    real drain;
    int saturated;
    longint spacing;

    load_case("workload", rows, tiles);

    // Full lane rate from all four lanes.
    track_lanes = 1'b1;
    lane_sent = '{0, 0, 0, 0};
    for (int row = 1; row <= rows; row++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_push(lane, workload_rows[row][30 * lane +: 30]);
      end
    end
    wait_lanes_sent();
    track_lanes = 1'b0;
    wait_packets(tiles, 20000);
    wait_quiet(300);

    // Packets against the model, each exactly once.
    missing = 0;
    for (int tile = 0; tile < tiles; tile++) begin
      int tile_id;
      int index;
      bit equal;
      tile_id = int'(workload_beats[1 + 64 * tile][15:0]);
      index = find_packet(tile_id, 0);
      equal = index >= 0 && packets_of(tile_id) == 1;
      for (int beat = 0; beat < 64 && equal; beat++) begin
        if (packet_beats[index][beat] !== workload_beats[1 + 64 * tile + beat]) begin
          fail("workload packet", $sformatf("tile %04h beat %0d is %016h, expected %016h", tile_id, beat,
                                            packet_beats[index][beat], workload_beats[1 + 64 * tile + beat]));
          equal = 1'b0;
        end
      end
      if (index < 0 || packets_of(tile_id) != 1) begin
        fail("workload packet", $sformatf("tile %04h left %0d times, expected once", tile_id, packets_of(tile_id)));
      end
      if (!equal && case_record[tile_id] >= 0) begin
        missing += record_words[case_record[tile_id]];
      end
    end
    if (packet_count != tiles) begin
      fail("workload packet count", $sformatf("%0d packets, expected %0d", packet_count, tiles));
    end
    if (packets_cut != 0) begin
      fail("workload packet count", "a packet was cut short");
    end

    read_dropped(dropped);
    check_packet_counters("workload counters");
    check_register("workload errors", REG_ERRORS, 32'h0);
    check_register("workload malformed", REG_MALFORMED, 32'h0);
    group_done("workload packets");

    // Lane words per core cycle while all four lanes are sending.
    window_start = lane_first_time[0];
    window_end = lane_last_time[0];
    for (int lane = 1; lane < 4; lane++) begin
      window_start = lane_first_time[lane] > window_start ? lane_first_time[lane] : window_start;
      window_end = lane_last_time[lane] < window_end ? lane_last_time[lane] : window_end;
    end
    in_window = 0;
    words = 0;
    for (int lane = 0; lane < 4; lane++) begin
      real period;
      words += lane_sent[lane];
      if (lane_gaps[lane] != 0) begin
        fail("workload lane rate", $sformatf("lane %0d had %0d idle cycles inside the traffic", lane, lane_gaps[lane]));
      end
      period = (lane_last_time[lane] - lane_first_time[lane]) / (lane_sent[lane] - 1);
      in_window += longint'((window_end - window_start) / period) + 1;
    end
    rate = (in_window - dropped - missing) / ((window_end - window_start) / core_period_ns);

    // Packet spacing where the next tile was complete at the lanes 40 cycles before the previous packet began.
    saturated = 0;
    spacing = 0;
    for (int index = 1; index < packet_count; index++) begin
      if (tile_done_time[packet_beats[index][0][15:0]] < packet_start_time[index - 1] - 40 * core_period_ns) begin
        saturated++;
        spacing += packet_start_cycle[index] - packet_start_cycle[index - 1];
      end
    end
    if (saturated > 0) begin
      drain = real'(spacing) / saturated;
      spacing = 0;
      for (int index = 1; index < packet_count; index++) begin
        if (tile_done_time[packet_beats[index][0][15:0]] < packet_start_time[index - 1] - 40 * core_period_ns
            && (spacing == 0 || packet_start_cycle[index] - packet_start_cycle[index - 1] < spacing)) begin
          spacing = packet_start_cycle[index] - packet_start_cycle[index - 1];
        end
      end
      $display("workload: packets queued behind another start %0.2f cycles apart on average, %0d at least", drain, spacing);
    end else begin
      drain = 0.0;
      for (int index = 1; index < packet_count; index++) begin
        if (index == 1 || packet_end_cycle[index] - packet_end_cycle[index - 1] < drain) begin
          drain = packet_end_cycle[index] - packet_end_cycle[index - 1];
        end
      end
    end
    $display("workload: %0d words, %0d tiles, %0d packets queued behind another", words, tiles, saturated);
    $display("FIGURE lane_words_per_core_cycle %0.3f", rate);
    $display("FIGURE dropped_words %0d", dropped + missing);
    $display("FIGURE drain_cycles_per_tile %0.2f", drain);
    $display("FIGURE workload_from_ns %0.1f", window_start);
    $display("FIGURE workload_to_ns %0.1f", window_end);
    $display("FIGURE cycles %0d", longint'((window_end - window_start) / core_period_ns));
    if (dropped + missing != 0) begin
      fail("workload dropped words", $sformatf("%0d words dropped or missing", dropped + missing));
    end
    if (saturated == 0) begin
      fail("workload drain", "no packet was queued behind another, so the drain rate is not measured");
    end else if (drain > 64.5) begin
      fail("workload drain", $sformatf("queued packets start %0.2f cycles apart, 64 expected", drain));
    end
    group_done("workload counters and drops");
  endtask

  // IDLE
  // The camera head idles between exposures with its lane clocks running and no valid words. The
  // first window, straight after start-up, is the one the idle power figure is taken over. The
  // second follows a tile: once it has left and the pipes have drained, the bank port registers
  // and macro clocks have stopped from each bank's own enables (Specification, section Idle
  // power), so no bank macro may be read or written. The macro model counts its accesses, since
  // no port shows them.
  localparam real IDLE_WINDOW_NS = 6000.0;
  localparam real IDLE_AFTER_TILE_NS = 2000.0;
  localparam int IDLE_SETTLE_CYCLES = 200;

  int lane_edges [4] = '{0, 0, 0, 0};

  for (genvar lane = 0; lane < 4; lane++) begin : lane_edge_count
    always @(posedge rx_clk[lane]) begin
      lane_edges[lane] = lane_edges[lane] + 1;
    end
  end

  task automatic idle_window(input string check, input real window_ns, input bit watch_banks);
    int     packets_before;
    int     sent_before [4];
    int     edges_before [4];
    int     edges_wanted;
    longint reads_before;
    longint writes_before;
    longint start_cycle;

    packets_before = packet_count;
    sent_before = lane_sent;
    edges_before = lane_edges;
    reads_before = fakeregfile_128x64_activity::reads;
    writes_before = fakeregfile_128x64_activity::writes;
    start_cycle = core_cycle;
    repeat (int'(window_ns / core_period_ns)) @(posedge core_clk);

    // Lanes running, nothing sent
    for (int lane = 0; lane < 4; lane++) begin
      edges_wanted = int'(0.99 * window_ns * 1000.0 / lane_period_ps[lane]);
      if (lane_edges[lane] - edges_before[lane] < edges_wanted) begin
        fail(check, $sformatf("rx_clk%0d rose %0d times in the window, at least %0d expected", lane,
                              lane_edges[lane] - edges_before[lane], edges_wanted));
      end
      if (lane_sent[lane] != sent_before[lane] || lane_read[lane] != lane_write[lane]) begin
        fail(check, $sformatf("lane %0d sent a valid word in the window", lane));
      end
    end
    if (packet_count != packets_before || last_beat_cycle >= start_cycle) begin
      fail(check, "a beat left while the lanes were idle");
    end

    // Bank macros quiet
    if (watch_banks && fakeregfile_128x64_activity::writes != writes_before) begin
      fail(check, $sformatf("%0d bank macro writes in the window, the last by %s",
                            fakeregfile_128x64_activity::writes - writes_before,
                            fakeregfile_128x64_activity::last_writer));
    end
    if (watch_banks && fakeregfile_128x64_activity::reads != reads_before) begin
      fail(check, $sformatf("%0d bank macro reads in the window, the last by %s",
                            fakeregfile_128x64_activity::reads - reads_before,
                            fakeregfile_128x64_activity::last_reader));
    end
  endtask

  task automatic run_idle();
    int      record;
    int      packets_before;
    longint  dropped;
    realtime idle_start;

    // Idle after start-up
    idle_start = $realtime;
    idle_window("idle after start-up", IDLE_WINDOW_NS, 1'b0);
    $display("FIGURE idle_from_ns %0.1f", idle_start);
    $display("FIGURE idle_to_ns %0.1f", $realtime);
    check_register("idle status", REG_STATUS, STATUS_READY);
    read_dropped(dropped);
    expect_equal("idle dropped words", dropped, 0);
    check_register("idle tiles", REG_TILES_SENT, 32'h0);
    group_done("idle after start-up");

    // Last tile of an exposure. Every bank takes lone writes only, an odd number of them: one pixel
    // of row 0, then the drain's sixteen clearing writes, paced by a slow reader that takes one beat
    // in eight cycles. A bank write port whose clock stopped a cycle early would be left writing by
    // every other lone write, and so by the last of an odd number.
    set_ready(1'b0);
    packets_before = packet_count;
    record = new_tile(1);
    push_header(0, record, 1);
    for (int column = 0; column < 8; column++) begin
      lane_idle(0, 6);
      push_pixel(0, record, random_intensity(), $urandom_range(255, 1), column, column == 7, 1'b1);
    end
    wait_lanes_sent();
    while (packet_count == packets_before) begin
      ready_pulse(1);
      repeat (7) @(posedge core_clk);
    end
    set_ready(1'b1);
    wait_quiet(IDLE_SETTLE_CYCLES);
    check_exact("idle last tile", record);

    // Idle after the exposure
    idle_window("idle after a tile", IDLE_AFTER_TILE_NS, 1'b1);
    check_register("idle status after a tile", REG_STATUS, STATUS_READY);
    read_dropped(dropped);
    expect_equal("idle dropped words after a tile", dropped, 0);
    check_packet_counters("idle counters");
    group_done("idle after a tile");
  endtask

  // REGISTERS
  task automatic check_response(input string check, input logic [1:0] got, input logic [1:0] want);
    if (got !== want) begin
      fail(check, $sformatf("response %02b, expected %02b", got, want));
    end
  endtask

  // A read and a write of one address offered with the read `offset` cycles after the write.
  task automatic read_during_write(input logic [11:0] address, input logic [31:0] old_value,
                                   input logic [31:0] new_value, input int offset, output bit same_cycle);
    logic [31:0] data;
    logic [1:0]  read_answer;
    logic [1:0]  write_answer;
    longint      write_cycle;
    fork
      begin
        repeat (offset < 0 ? -offset : 0) cfg_step();
        axil_write(address, new_value, 4'hF, write_answer);
      end
      begin
        repeat (offset > 0 ? offset : 0) cfg_step();
        axil_read(address, data, read_answer);
      end
    join
    check_response("read during write", read_answer, OKAY);
    check_response("write during read", write_answer, OKAY);
    write_cycle = aw_cycle > w_cycle ? aw_cycle : w_cycle;
    same_cycle = ar_cycle == write_cycle;
    if (ar_cycle <= write_cycle && data !== old_value) begin
      fail("read during write", $sformatf("read accepted %0d cycles before the write returned 0x%08h, expected 0x%08h",
                                          write_cycle - ar_cycle, data, old_value));
    end
    if (ar_cycle >= write_cycle + 2 && data !== new_value) begin
      fail("read during write", $sformatf("read accepted %0d cycles after the write returned 0x%08h, expected 0x%08h",
                                          ar_cycle - write_cycle, data, new_value));
    end
    write_register(address, old_value);
  endtask

  task automatic ready_pulse(input int cycles);
    set_ready(1'b1);
    repeat (cycles - 1) @(posedge core_clk);
    set_ready(1'b0);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0]  response;
    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h050, 12'h054, 12'h0FC, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] read_only [14] = '{REG_ID, REG_STATUS, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034,
                                    12'h038, 12'h03C, REG_TILES_SENT, REG_TILES_FLAGGED, REG_MALFORMED, REG_LATE};
    int          tile;
    int          lost;
    int          next;
    bit          same_cycle;
    int          same_cycles;

    // Reset values
    check_register("register reset ID", REG_ID, ID_VALUE);
    check_register("register reset CONTROL", REG_CONTROL, 32'h0);
    check_register("register reset STATUS", REG_STATUS, STATUS_READY);
    check_register("register reset TIMEOUT", REG_TIMEOUT, TIMEOUT_RESET);
    check_register("register reset LATE_WINDOW", REG_LATE_WINDOW, LATE_WINDOW_RESET);
    check_register("register reset ERRORS", REG_ERRORS, 32'h0);
    for (int index = 2; index < 14; index++) begin
      check_register("register reset counters", read_only[index], 32'h0);
    end
    group_done("register reset values");

    // Unmapped addresses
    for (int index = 0; index < 8; index++) begin
      axil_read(unmapped[index], data, response);
      check_response($sformatf("unmapped read 0x%03h", unmapped[index]), response, SLVERR);
      expect_equal($sformatf("unmapped read 0x%03h data", unmapped[index]), data, 0);
      axil_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, response);
      check_response($sformatf("unmapped write 0x%03h", unmapped[index]), response, SLVERR);
    end
    check_register("unmapped write ignored", REG_TIMEOUT, TIMEOUT_RESET);
    check_register("unmapped write ignored", REG_LATE_WINDOW, LATE_WINDOW_RESET);
    check_register("unmapped write ignored", REG_ERRORS, 32'h0);
    group_done("unmapped addresses");

    // Read-only registers ignore writes
    for (int index = 0; index < 14; index++) begin
      axil_write(read_only[index], 32'hFFFF_FFFF, 4'hF, response);
      check_response($sformatf("read-only write 0x%03h", read_only[index]), response, OKAY);
    end
    check_register("read-only ID", REG_ID, ID_VALUE);
    check_register("read-only STATUS", REG_STATUS, STATUS_READY);
    for (int index = 2; index < 14; index++) begin
      check_register("read-only counters", read_only[index], 32'h0);
    end
    write_register(REG_CONTROL, 32'h0);
    check_register("CONTROL reads 0", REG_CONTROL, 32'h0);
    group_done("read-only registers");

    // Byte strobes on both configuration registers
    write_register(REG_TIMEOUT, 32'h00A5_C3E1);
    check_register("TIMEOUT write", REG_TIMEOUT, 32'h00A5_C3E1);
    axil_write(REG_TIMEOUT, 32'hFFFF_FFFF, 4'b0000, response);
    check_register("TIMEOUT strobe none", REG_TIMEOUT, 32'h00A5_C3E1);
    axil_write(REG_TIMEOUT, 32'h1122_3344, 4'b0001, response);
    check_register("TIMEOUT strobe 0", REG_TIMEOUT, 32'h00A5_C344);
    axil_write(REG_TIMEOUT, 32'h1122_3344, 4'b0010, response);
    check_register("TIMEOUT strobe 1", REG_TIMEOUT, 32'h00A5_3344);
    axil_write(REG_TIMEOUT, 32'h1122_3344, 4'b0100, response);
    check_register("TIMEOUT strobe 2", REG_TIMEOUT, 32'h0022_3344);
    axil_write(REG_TIMEOUT, 32'hFFFF_FFFF, 4'b1000, response);
    check_register("TIMEOUT strobe 3", REG_TIMEOUT, 32'h0022_3344);
    write_register(REG_TIMEOUT, 32'hFFFF_FFFF);
    check_register("TIMEOUT width", REG_TIMEOUT, 32'h00FF_FFFF);
    write_register(REG_LATE_WINDOW, 32'h005A_3C1E);
    check_register("LATE_WINDOW write", REG_LATE_WINDOW, 32'h005A_3C1E);
    axil_write(REG_LATE_WINDOW, 32'hFFFF_FFFF, 4'b1010, response);
    check_register("LATE_WINDOW strobes 1 and 3", REG_LATE_WINDOW, 32'h005A_FF1E);
    axil_write(REG_LATE_WINDOW, 32'h0000_0000, 4'b0101, response);
    check_register("LATE_WINDOW strobes 0 and 2", REG_LATE_WINDOW, 32'h0000_FF00);
    write_register(REG_LATE_WINDOW, 32'hFFFF_FFFF);
    check_register("LATE_WINDOW width", REG_LATE_WINDOW, 32'h00FF_FFFF);
    group_done("byte strobes");

    // Address and data in either order, and responses held off
    axil_write_timed(REG_TIMEOUT, 32'h0000_0123, 4'hF, 3, 0, 0, response);
    check_response("write data first", response, OKAY);
    check_register("write data first", REG_TIMEOUT, 32'h0000_0123);
    axil_write_timed(REG_TIMEOUT, 32'h0000_0456, 4'hF, 0, 3, 0, response);
    check_response("write address first", response, OKAY);
    check_register("write address first", REG_TIMEOUT, 32'h0000_0456);
    axil_write_timed(REG_LATE_WINDOW, 32'h0000_0789, 4'hF, 0, 0, 4, response);
    check_response("write response held", response, OKAY);
    axil_read_timed(REG_LATE_WINDOW, 4, data, response);
    expect_equal("read response held", data, 32'h0000_0789);
    write_register(REG_TIMEOUT, TIMEOUT_RESET);
    write_register(REG_LATE_WINDOW, LATE_WINDOW_RESET);
    group_done("write channel order and held responses");

    // A read and a write of one address in one cycle
    same_cycles = 0;
    for (int offset = -2; offset <= 2; offset++) begin
      read_during_write(REG_TIMEOUT, TIMEOUT_RESET, 32'h0000_0777, offset, same_cycle);
      same_cycles += same_cycle;
      read_during_write(REG_LATE_WINDOW, LATE_WINDOW_RESET, 32'h0000_0999, offset, same_cycle);
      same_cycles += same_cycle;
    end
    $display("read during write: %0d of 10 pairs accepted in the same cycle", same_cycles);
    group_done("read and write of one address");

    // Errors, drops and their counters. Every lane loses the pixels of a lost header. A count of 1365
    // sets every bit up to bit 10 of the Gray count that crosses to the core, and one more word leaves
    // an even count, with bit 0 low, while ERRORS is cleared.
    lost = 1365;
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < lost; index++) begin
        lane_push(lane, pixel_word(100, 10, index, index == lost - 1));
      end
    end
    wait_quiet(20);
    for (int lane = 0; lane < 4; lane++) begin
      check_register("lost header LANE_DROPPED", REG_LANE_DROPPED + 12'(4 * lane), 32'(lost));
      lane_push(lane, pixel_word(100, 10, 0, 1'b1));
    end
    tile = new_tile(0);
    push_contribution(2, tile, 0, 7, ORDER_RASTER, 1'b1);
    wait_quiet(150);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != 2) begin
        check_register("lost header LANE_DROPPED", REG_LANE_DROPPED + 12'(4 * lane), 32'(lost + 1));
        check_register("lost header CORE_DROPPED", REG_CORE_DROPPED + 12'(4 * lane), 32'h0);
      end
    end
    begin
      longint total;
      read_lane_dropped(2, total);
      expect_equal("malformed dropped words", total, lost + 1 + 7);
    end
    check_register("malformed MALFORMED", REG_MALFORMED, 32'h1);
    read_register(REG_ERRORS, data);
    if (data[ERROR_MALFORMED] !== 1'b1 || data[ERROR_LANE_DROP] !== 1'b1 || data[7:1] !== '0 || data[31:10] !== '0) begin
      fail("ERRORS bits", $sformatf("ERRORS 0x%08h after a malformed header and a lost header", data));
    end
    write_register(REG_ERRORS, 32'h0);
    check_register("ERRORS write 0", REG_ERRORS, data);
    axil_write(REG_ERRORS, 32'hFFFF_FFFF, 4'b0000, response);
    check_register("ERRORS strobe none", REG_ERRORS, data);
    axil_write(REG_ERRORS, 32'h0000_0100, 4'b0001, response);
    check_register("ERRORS strobe 0 only", REG_ERRORS, data);
    axil_write(REG_ERRORS, 32'h0000_0001, 4'b0001, response);
    data[ERROR_MALFORMED] = 1'b0;
    check_register("ERRORS clear bit 0", REG_ERRORS, data);
    axil_write(REG_ERRORS, 32'h0000_0300, 4'b0010, response);
    check_register("ERRORS clear bits 8 and 9", REG_ERRORS, 32'h0);
    group_done("ERRORS and drop counters");

    // Packets and flagged packets
    tile = new_tile(1);
    push_contribution(0, tile, 1, 256, ORDER_RASTER, 1'b1);
    lost = new_tile(1);
    push_contribution(3, lost, 1, 30, ORDER_RANDOM, 1'b0);
    record_arrivals[lost] = 1;
    record_flags[lost][FLAG_LOST_LAST] = 1'b1;
    next = new_tile(1);
    push_contribution(3, next, 1, 40, ORDER_COLUMN, 1'b1);
    wait_quiet(150);
    check_exact("register run packet", tile);
    check_exact("lost last packet", lost);
    check_exact("after lost last packet", next);
    check_packet_counters("packet counters");
    check_register("ERRORS lost last", REG_ERRORS, 32'h1 << ERROR_LOST_LAST);
    group_done("packet counters");

    // Clear of all counters
    write_register(REG_CONTROL, 32'h1);
    sent_since_clear = 0;
    flagged_since_clear = 0;
    check_register("CONTROL reads 0", REG_CONTROL, 32'h0);
    for (int index = 6; index < 14; index++) begin
      check_register("CONTROL clears counters", read_only[index], 32'h0);
    end
    check_register("CONTROL keeps LANE_DROPPED", REG_LANE_DROPPED + 12'h4, 32'd1366);
    group_done("counter clear");

    // STATUS while a packet is held
    set_ready(1'b0);
    tile = new_tile(1);
    push_contribution(0, tile, 1, 20, ORDER_RASTER, 1'b1);
    wait_lanes_sent();
    while (m_axis_tvalid !== 1'b1) begin
      @(posedge core_clk);
    end
    ready_pulse(3);
    read_register(REG_STATUS, data);
    if (data[16] !== 1'b1 || data[7:0] == 8'h00 || data[8] !== 1'b1 || data[15:12] !== 4'hF) begin
      fail("STATUS busy", $sformatf("STATUS 0x%08h with a packet half sent", data));
    end
    set_ready(1'b1);
    wait_quiet(150);
    check_register("STATUS idle", REG_STATUS, STATUS_READY);
    check_exact("held packet", tile);
    check_packet_counters("packet counters after clear");
    group_done("STATUS");

    expired_ids();
    long_intervals();
  endtask

  // TIMEOUT and LATE_WINDOW with one high bit set each, for every bit from 12 to 23, and 300 in the low
  // bits. Long after 300 cycles, a tile that misses a contribution must still be open and a failed ID
  // must still be remembered.
  task automatic long_intervals();
    int          open_tile;
    int          failed;
    int          late;
    logic [31:0] late_before;

    for (int bit_index = 12; bit_index < 24; bit_index++) begin
      write_register(REG_TIMEOUT, 32'(1 << bit_index) + 32'd300);
      write_register(REG_LATE_WINDOW, 32'(1 << bit_index) + 32'd300);
      open_tile = new_tile(2);
      push_contribution(0, open_tile, 2, 4, ORDER_RASTER, 1'b1);
      failed = new_tile(2);
      push_contribution(1, failed, 2, 4, ORDER_RASTER, 1'b1);
      lane_idle(2, 8);
      push_contribution(2, failed, 3, 4, ORDER_COLUMN, 1'b1);
      record_flags[failed][FLAG_MISMATCH] = 1'b1;
      wait_quiet(30);
      read_register(REG_LATE, late_before);
      repeat (500) @(posedge core_clk);
      late = new_record(record_tile[failed], 2);
      push_contribution(3, late, 2, 4, ORDER_RANDOM, 1'b1);
      wait_quiet(30);
      check_register($sformatf("LATE_WINDOW bit %0d", bit_index), REG_LATE, late_before + 32'd1);
      if (packets_of(record_tile[open_tile]) != 0) begin
        fail($sformatf("TIMEOUT bit %0d", bit_index), "an open tile timed out after the low bits of TIMEOUT");
      end
      push_contribution(0, open_tile, 2, 4, ORDER_COLUMN, 1'b1);
      wait_quiet(30);
      check_exact("long intervals", open_tile);
      check_exact("long intervals", failed);
    end
    write_register(REG_TIMEOUT, TIMEOUT_RESET);
    write_register(REG_LATE_WINDOW, LATE_WINDOW_RESET);
    check_packet_counters("long interval counters");
    group_done("high bits of TIMEOUT and LATE_WINDOW");
  endtask

  // Sixteen tiles fail by mismatch with LATE_WINDOW at 200 cycles. After each failure from the eighth on,
  // the ID that failed seven failures earlier sits in the entry that the next failure overwrites. It has
  // expired, so a new contribution of it must open the tile again. Eight such IDs cover every entry.
  task automatic expired_ids();
    int          failed [16];
    int          again [16];
    logic [31:0] late_before;

    write_register(REG_LATE_WINDOW, 32'd200);
    read_register(REG_LATE, late_before);
    for (int step = 0; step < 16; step++) begin
      failed[step] = new_tile(2);
      push_contribution(0, failed[step], 2, 4, ORDER_RASTER, 1'b1);
      lane_idle(1, 8);
      push_contribution(1, failed[step], 3, 4, ORDER_COLUMN, 1'b1);
      record_flags[failed[step]][FLAG_MISMATCH] = 1'b1;
      wait_quiet(30);
      if (step >= 7) begin
        again[step - 7] = new_record(record_tile[failed[step - 7]], 1);
        push_contribution(2, again[step - 7], 1, 6, ORDER_RANDOM, 1'b1);
        wait_quiet(30);
      end
    end
    for (int step = 0; step < 16; step++) begin
      if (step < 9) begin
        check_exact_at("expired ID", failed[step], 0, 2);
        check_exact_at("expired ID opens its tile again", again[step], 1, 2);
      end else begin
        check_exact("expired ID", failed[step]);
      end
    end
    check_register("expired IDs LATE", REG_LATE, late_before);
    write_register(REG_LATE_WINDOW, LATE_WINDOW_RESET);
    check_packet_counters("expired ID counters");
    group_done("expired IDs in every entry");
  endtask

  // TIME-OUT
  task automatic run_timeout();
    int          first;
    int          late;
    int          reuse;
    int          disabled;
    int          earlier;
    int          later;
    int          index;
    longint      header_cycle;
    longint      timeout_cycle;
    longint      dropped_before;
    longint      dropped_after;
    logic [31:0] data;

    write_register(REG_TIMEOUT, 32'd1200);
    write_register(REG_LATE_WINDOW, 32'd5000);

    // A tile with one of its two contributions times out with the arrivals it has.
    first = new_tile(2);
    push_contribution(0, first, 2, 200, ORDER_RASTER, 1'b1);
    wait_lane_position(0, lane_write[0] - 200);
    header_cycle = core_cycle;
    repeat (60) @(posedge core_clk);
    write_register(REG_TIMEOUT, 32'd100000);
    wait_packets(packet_count + 1, 3000);
    record_flags[first][FLAG_TIMEOUT] = 1'b1;
    check_exact("time-out packet", first);
    index = find_packet(record_tile[first], 0);
    if (index >= 0) begin
      timeout_cycle = packet_start_cycle[index];
      if (timeout_cycle - header_cycle < 1200 || timeout_cycle - header_cycle > 1200 + 300) begin
        fail("time-out delay", $sformatf("packet began %0d cycles after the header, TIMEOUT is 1200",
                                         timeout_cycle - header_cycle));
      end
    end else begin
      timeout_cycle = core_cycle;
    end
    group_done("time-out");

    // A late contribution within LATE_WINDOW is dropped and counted.
    read_lane_dropped(1, dropped_before);
    late = new_record(record_tile[first], 2);
    push_contribution(1, late, 2, 50, ORDER_RANDOM, 1'b1);
    wait_quiet(150);
    check_register("late LATE", REG_LATE, 32'h1);
    check_register("late MALFORMED", REG_MALFORMED, 32'h0);
    read_lane_dropped(1, dropped_after);
    expect_equal("late dropped words", dropped_after - dropped_before, 50);
    if (packets_of(record_tile[first]) != 1) begin
      fail("late contribution", "the timed-out tile left again");
    end
    group_done("late contribution");

    // After LATE_WINDOW the same ID opens a new tile.
    while (core_cycle < timeout_cycle + 5000 + 200) begin
      @(posedge core_clk);
    end
    reuse = new_record(record_tile[first], 1);
    push_contribution(2, reuse, 1, 256, ORDER_COLUMN, 1'b1);
    wait_quiet(150);
    check_exact_at("reuse after LATE_WINDOW", reuse, 1, 2);
    check_register("reuse LATE", REG_LATE, 32'h1);
    group_done("reuse after LATE_WINDOW");

    // TIMEOUT 0 waits for ever.
    write_register(REG_TIMEOUT, 32'd0);
    disabled = new_tile(2);
    push_contribution(3, disabled, 2, 100, ORDER_RASTER, 1'b1);
    repeat (3000) @(posedge core_clk);
    if (packets_of(record_tile[disabled]) != 0) begin
      fail("TIMEOUT 0", "an incomplete tile left with the time-out disabled");
    end
    push_contribution(0, disabled, 2, 100, ORDER_RANDOM, 1'b1);
    wait_quiet(150);
    check_exact("TIMEOUT 0 completes", disabled);
    group_done("TIMEOUT 0");

    // A slot keeps the TIMEOUT of its allocation.
    write_register(REG_TIMEOUT, 32'd600);
    earlier = new_tile(3);
    push_contribution(1, earlier, 3, 64, ORDER_COLUMN, 1'b1);
    wait_lanes_sent();
    repeat (40) @(posedge core_clk);
    write_register(REG_TIMEOUT, 32'd100000);
    later = new_tile(2);
    push_contribution(2, later, 2, 64, ORDER_RASTER, 1'b1);
    repeat (1500) @(posedge core_clk);
    record_flags[earlier][FLAG_TIMEOUT] = 1'b1;
    check_exact("time-out taken at allocation", earlier);
    if (packets_of(record_tile[later]) != 0) begin
      fail("new TIMEOUT for new slots", "a tile allocated after TIMEOUT grew has timed out");
    end
    push_contribution(3, later, 2, 64, ORDER_RANDOM, 1'b1);
    wait_quiet(150);
    check_exact("new TIMEOUT for new slots", later);

    read_register(REG_ERRORS, data);
    if (data[ERROR_TIMEOUT] !== 1'b1 || data[ERROR_LATE] !== 1'b1) begin
      fail("ERRORS time-out and late", $sformatf("ERRORS 0x%08h", data));
    end
    check_packet_counters("time-out counters");
    group_done("TIMEOUT at allocation");

    timeout_low_count();
    timeout_slot_reuse();
    timeout_same_cycle();
    timeout_held_slot();
    lost_header_at_time_out();
    failed_id_replacement();
  endtask

  // A first header with too low a count lets its tile leave early and clean. A contribution that comes
  // while the slot is complete or draining is dropped, and one that comes after the slot is clean opens
  // the tile again, which then times out.
  task automatic timeout_low_count();
    int     early;
    int     behind;
    int     reopened;
    longint dropped_before;
    longint dropped_after;

    write_register(REG_TIMEOUT, 32'd900);
    set_ready(1'b0);
    early = new_tile(1);
    push_contribution(0, early, 1, 80, ORDER_RANDOM, 1'b1);
    wait_lanes_sent();
    repeat (40) @(posedge core_clk);
    read_lane_dropped(1, dropped_before);
    behind = new_record(record_tile[early], 2);
    push_contribution(1, behind, 2, 40, ORDER_RASTER, 1'b1);
    wait_lanes_sent();
    repeat (40) @(posedge core_clk);
    set_ready(1'b1);
    wait_quiet(150);
    check_exact("low count leaves early", early);
    read_lane_dropped(1, dropped_after);
    expect_equal("low count contribution behind the tile dropped", dropped_after - dropped_before, 40);

    reopened = new_record(record_tile[early], 2);
    push_contribution(1, reopened, 2, 60, ORDER_COLUMN, 1'b1);
    record_flags[reopened][FLAG_TIMEOUT] = 1'b1;
    wait_lanes_sent();
    wait_packets(packet_count + 1, 2000);
    wait_quiet(150);
    check_exact_at("low count tile opened again", reopened, 1, 2);
    check_packet_counters("low count counters");
    group_done("first header with too low a count");
  endtask

  // A slot times out while its lane is still sending, and the next tile is allocated the same slot.
  // The rest of the old contribution, last pixel included, must be dropped and counted, and must not
  // reach or complete the new tile. Every pixel of the old tile has its own address and nonzero values,
  // so the pixels that reached its packet can be counted from the packet.
  task automatic timeout_slot_reuse();
    int          stale;
    int          reuse;
    int          index;
    int          reached;
    longint      dropped_before;
    longint      dropped_after;
    logic [31:0] stale_status;
    logic [31:0] reuse_status;

    write_register(REG_TIMEOUT, 32'd600);
    read_lane_dropped(0, dropped_before);
    stale = new_tile(2);
    make_order(ORDER_RANDOM);
    push_header(0, stale, 2);
    for (int pixel = 0; pixel < 200; pixel++) begin
      lane_idle(0, 4);
      push_pixel(0, stale, $urandom_range(4095, 1), $urandom_range(255, 1), order_address[pixel], pixel == 199, 1'b0);
    end
    wait_lane_position(0, lane_write[0] - 960);
    repeat (60) @(posedge core_clk);
    write_register(REG_TIMEOUT, 32'd100000);
    read_register(REG_STATUS, stale_status);

    wait_packets(packet_count + 1, 3000);
    repeat (30) @(posedge core_clk);
    reuse = new_tile(2);
    push_contribution(1, reuse, 2, 100, ORDER_RANDOM, 1'b1);
    wait_lane_position(1, lane_write[1] - 90);
    repeat (20) @(posedge core_clk);
    read_register(REG_STATUS, reuse_status);
    if (lane_read[0] >= lane_write[0] - 100) begin
      fail("slot reuse set-up", "the old contribution ended before the new tile was allocated");
    end
    if ($countones(stale_status[7:0]) != 1 || reuse_status[7:0] != stale_status[7:0]) begin
      fail("slot reuse set-up", $sformatf("STATUS 0x%08h with the old tile, 0x%08h with the new one", stale_status,
                                          reuse_status));
    end
    wait_lane_position(0, lane_write[0] - 1);
    repeat (60) @(posedge core_clk);
    push_contribution(2, reuse, 2, 60, ORDER_COLUMN, 1'b1);
    wait_quiet(150);

    check_exact("new tile in a reused slot", reuse);
    check_header("old tile of a reused slot", stale, 0, 6'(1 << FLAG_TIMEOUT));
    index = find_packet(record_tile[stale], 0);
    reached = index >= 0 ? covered_pixels(index) : 0;
    read_lane_dropped(0, dropped_after);
    expect_equal("old contribution dropped words", dropped_after - dropped_before, 200 - reached);
    if (reached == 0 || reached >= 150) begin
      fail("slot reuse set-up", $sformatf("%0d of 200 pixels reached the timed-out tile", reached));
    end
    check_packet_counters("slot reuse counters");
    group_done("contribution behind a reused slot");
  endtask

  // Two tiles on one lane, 72 words apart, time out with the second TIMEOUT shorter by about their
  // distance in core cycles. The distance varies by a cycle with the lane's phase, so the second TIMEOUT
  // follows the order in which the two packets leave: one cycle longer when the second tile left first,
  // one shorter otherwise. The trials then alternate around the two tiles timing out in the same cycle,
  // and both IDs must always be remembered. Four open tiles hold the lowest slots meanwhile.
  task automatic timeout_same_cycle();
    int          holders [4];
    int          first;
    int          second;
    int          late;
    int          position;
    int          shorter;
    int          second_first;
    logic [31:0] data;

    write_register(REG_TIMEOUT, 32'd100000);
    for (int tile = 0; tile < 4; tile++) begin
      holders[tile] = new_tile(2);
      push_contribution(3, holders[tile], 2, 4, ORDER_RASTER, 1'b1);
    end
    wait_quiet(20);
    read_register(REG_STATUS, data);
    if ($countones(data[7:0]) != 4) begin
      fail("time-outs in one cycle set-up", $sformatf("STATUS 0x%08h with four tiles open", data));
    end

    shorter = 78;
    second_first = 0;
    for (int trial = 0; trial < 8; trial++) begin
      write_register(REG_TIMEOUT, 32'd200);
      first = new_tile(2);
      position = lane_write[0];
      push_contribution(0, first, 2, 70, ORDER_RANDOM, 1'b1);
      second = new_tile(2);
      push_contribution(0, second, 2, 20, ORDER_RANDOM, 1'b1);
      record_flags[first][FLAG_TIMEOUT] = 1'b1;
      record_flags[second][FLAG_TIMEOUT] = 1'b1;
      wait_lane_position(0, position);
      repeat (25) @(posedge core_clk);
      write_register(REG_TIMEOUT, 32'(200 - shorter));
      wait_packets(packet_count + 2, 1000);
      wait_quiet(20);
      check_exact("time-outs in one cycle", first);
      check_exact("time-outs in one cycle", second);
      if (find_packet(record_tile[second], 0) < find_packet(record_tile[first], 0)) begin
        second_first++;
        shorter--;
      end else begin
        shorter++;
      end

      read_register(REG_LATE, data);
      late = new_record(record_tile[first], 2);
      push_contribution(1, late, 2, 4, ORDER_RASTER, 1'b1);
      late = new_record(record_tile[second], 2);
      push_contribution(2, late, 2, 4, ORDER_RASTER, 1'b1);
      wait_quiet(40);
      check_register("time-outs in one cycle LATE", REG_LATE, data + 32'd2);
      if (packets_of(record_tile[first]) != 1 || packets_of(record_tile[second]) != 1) begin
        fail("time-outs in one cycle", "a timed-out tile left again");
      end
    end
    if (second_first == 0 || second_first == 8) begin
      fail("time-outs in one cycle set-up", "the trials never crossed the point where both tiles time out together");
    end

    write_register(REG_TIMEOUT, 32'd100000);
    for (int tile = 0; tile < 4; tile++) begin
      push_contribution(3, holders[tile], 2, 4, ORDER_COLUMN, 1'b1);
    end
    wait_quiet(150);
    for (int tile = 0; tile < 4; tile++) begin
      check_exact("time-outs in one cycle holders", holders[tile]);
    end
    check_packet_counters("time-outs in one cycle counters");
    group_done("time-outs in one cycle");
  endtask

  // With TIMEOUT at 0, a tile that lost its last pixel and its next header at a full FIFO holds its slot
  // until a core reset.
  task automatic timeout_held_slot();
    int          fill [8];
    int          held;
    logic [31:0] status;

    // The second contribution is never sent, and the first overflows its FIFO behind the waiting header
    write_register(REG_TIMEOUT, 32'd0);
    write_register(REG_ERRORS, 32'h3FF);
    hold_all_slots(fill);
    held = new_tile(2);
    push_contribution(0, held, 2, 60, ORDER_RASTER, 1'b1);
    wait_lanes_sent();
    repeat (20) @(posedge core_clk);
    set_ready(1'b1);
    wait_quiet(200);
    for (int slot = 0; slot < 8; slot++) begin
      check_exact("held slot fill", fill[slot]);
    end
    repeat (1000) @(posedge core_clk);
    check_absent("held slot", held);
    read_register(REG_STATUS, status);
    if ($countones(status[7:0]) != 1 || status[8] !== 1'b1 || status[16] !== 1'b0) begin
      fail("held slot STATUS", $sformatf("STATUS 0x%08h with one tile held open", status));
    end
    read_register(REG_ERRORS, status);
    if (status[ERROR_TIMEOUT] !== 1'b0 || status[ERROR_LANE_DROP] !== 1'b1) begin
      fail("held slot ERRORS", $sformatf("ERRORS 0x%08h with one tile held open", status));
    end
    check_packet_counters("held slot counters");

    pulse_core_reset(CORE_RESET_CYCLES);
    wait_ready("held slot reset");
    check_register("held slot freed by a core reset", REG_STATUS, STATUS_READY);
    check_register("held slot keeps TIMEOUT", REG_TIMEOUT, 32'h0);
    write_register(REG_TIMEOUT, TIMEOUT_RESET);
    wait_quiet(150);
    check_absent("held slot after a core reset", held);
    group_done("slot held with no time-out");
  endtask

  // LOST HEADER AT A TIME-OUT
  // Eight open tiles hold every slot, and before the trials of each slot the tile in that slot completes,
  // so it is the only free one. In every trial lane 1 opens a tile there, and lane 0 overflows behind a
  // header that waits for a slot and then loses a header of the open tile, which reaches the scheduler
  // close to the cycle in which the slot closes. Each slot's trials end once the lost header has met that
  // cycle, and the trials of the next slot start where they ended.
  //
  // In the time-out trials the open tile has a count of 2 and lane 1's contribution ends at once, so the
  // lost header would complete the tile. Looked up before the cycle in which the slot times out, it
  // completes the tile with lost words. Looked up in that cycle, it still counts as an arrival with lost
  // words, and the packet also carries the time-out flag. Looked up later, it comes late and sets no lane
  // bit. TIMEOUT moves one cycle down after a completion and one cycle up after a late header.
  //
  // In the completion trials the open tile has a count of 1, so that lane 1's last pixel completes it. The
  // packet must carry one arrival, its count, and the lost-words flag only when the lost header came
  // first. Lane 0's bit on a clean packet steers the trials but is not checked, because the slot rules
  // (Interface, section Tiles and slots) do not say whether a lost header looked up in the cycle in which
  // its tile completes has joined the tile. The last pixel moves one word earlier after the lost header
  // came first, and one word later after a clean packet without lane 0.
  localparam int RACE_TIMEOUT = 105;
  localparam int RACE_GAP = 40;               // idle words on lane 0 between the overflow and the lost header
  localparam int RACE_TRIALS = 30;            // time-out trials per slot, at most
  localparam int FINISH_TRIALS = 16;          // completion trials per slot, at most
  localparam int FINISH_DELAY = 88;           // idle words before lane 1's last pixel at the start

  // Where the lost header is looked up, against the cycle in which the slot closes
  localparam int OUTCOME_BEFORE = 0;
  localparam int OUTCOME_MET = 1;
  localparam int OUTCOME_AFTER = 2;

  // Header that waits for a slot, its overflow, and the lost header of the open tile
  task automatic push_race_overflow(input int waiting, input int open_tile, input int count);
    lane_idle(0, 8);
    push_header(0, waiting, 1);
    for (int pixel = 0; pixel < 48; pixel++) begin
      push_pixel(0, waiting, $urandom_range(4095, 1), $urandom_range(255, 1), pixel, pixel == 47, 1'b0);
    end
    lane_idle(0, RACE_GAP);
    push_header(0, open_tile, count);
    for (int pixel = 0; pixel < 3; pixel++) begin
      push_pixel(0, open_tile, 4095, 255, 255 - pixel, pixel == 2, 1'b0);
    end
  endtask

  task automatic lost_header_at_time_out();
    int          holders [8];
    int          refills [7];
    int          open_tile;
    int          waiting;
    int          timeout;
    int          delay;
    int          index;
    int          outcome;
    int          time_out_outcomes [8][3];
    int          completion_outcomes [8][3];
    string       trial_name;
    logic [63:0] header;
    logic [31:0] late_before;
    logic [31:0] late_after;
    logic [31:0] status;

    // Eight open tiles
    write_register(REG_TIMEOUT, 32'd100000);
    for (int slot = 0; slot < 8; slot++) begin
      holders[slot] = new_tile(2);
      push_contribution(3, holders[slot], 2, 4, ORDER_RASTER, 1'b1);
    end
    wait_quiet(20);
    read_register(REG_STATUS, status);
    if (status[7:0] !== 8'hFF) begin
      fail("lost header at a time-out set-up", $sformatf("STATUS 0x%08h with eight tiles open", status));
    end

    timeout = RACE_TIMEOUT;
    delay = FINISH_DELAY;
    for (int slot = 0; slot < 8; slot++) begin
      // Refill the slot tested last, and free the slot under test
      write_register(REG_TIMEOUT, 32'd100000);
      if (slot > 0) begin
        refills[slot - 1] = new_tile(2);
        push_contribution(3, refills[slot - 1], 2, 4, ORDER_RASTER, 1'b1);
      end
      push_contribution(3, holders[slot], 2, 4, ORDER_COLUMN, 1'b1);
      wait_packets(packet_count + 1, 1000);
      wait_quiet(20);
      check_exact("lost header at a time-out holders", holders[slot]);
      read_register(REG_STATUS, status);
      if (status[7:0] !== ~8'(1 << slot)) begin
        fail("lost header at a time-out set-up", $sformatf("STATUS 0x%08h with slot %0d free", status, slot));
      end

      // Time-out trials
      time_out_outcomes[slot] = '{0, 0, 0};
      for (int trial = 0; trial < RACE_TRIALS && time_out_outcomes[slot][OUTCOME_MET] == 0; trial++) begin
        write_register(REG_TIMEOUT, 32'(timeout));
        read_register(REG_LATE, late_before);

        // The pause moves the lanes' phases against the core, since the lost header's delay otherwise
        // repeats with the trials.
        repeat ($urandom_range(7, 0)) @(posedge core_clk);
        open_tile = new_tile(2);
        push_contribution(1, open_tile, 2, 4, ORDER_RANDOM, 1'b1);
        waiting = new_tile(1);
        push_race_overflow(waiting, open_tile, 2);
        wait_packets(packet_count + 2, 2000);
        wait_quiet(30);

        // A lost header that joined leaves LATE as it was.
        read_register(REG_LATE, late_after);
        index = find_packet(record_tile[open_tile], 0);
        header = index >= 0 ? packet_beats[index][0] : '0;
        if (late_after != late_before) begin
          outcome = OUTCOME_AFTER;
          record_lanes[open_tile][0] = 1'b0;
          record_flags[open_tile][FLAG_TIMEOUT] = 1'b1;
          expect_equal("lost header after a time-out LATE", late_after - late_before, 1);
        end else begin
          outcome = header[24 + FLAG_TIMEOUT] ? OUTCOME_MET : OUTCOME_BEFORE;
          record_arrivals[open_tile] = 2;
          record_flags[open_tile][FLAG_LOST_WORDS] = 1'b1;
          record_flags[open_tile][FLAG_TIMEOUT] = outcome == OUTCOME_MET;
        end
        time_out_outcomes[slot][outcome]++;
        trial_name = $sformatf("lost header at a time-out, slot %0d, TIMEOUT %0d", slot, timeout);
        check_exact(trial_name, open_tile);
        check_header({trial_name, ", waiting tile"}, waiting, 1, 6'(1 << FLAG_LOST_WORDS));
        timeout += outcome == OUTCOME_BEFORE ? -1 : outcome == OUTCOME_AFTER ? 1 : 0;
      end

      // Completion trials
      write_register(REG_TIMEOUT, 32'd100000);
      completion_outcomes[slot] = '{0, 0, 0};
      for (int trial = 0; trial < FINISH_TRIALS && completion_outcomes[slot][OUTCOME_MET] == 0; trial++) begin
        repeat ($urandom_range(7, 0)) @(posedge core_clk);
        open_tile = new_tile(1);
        push_header(1, open_tile, 1);
        for (int pixel = 0; pixel < 3; pixel++) begin
          push_pixel(1, open_tile, $urandom_range(4095, 1), $urandom_range(255, 1), pixel, 1'b0, 1'b1);
        end
        lane_idle(1, delay);
        push_pixel(1, open_tile, $urandom_range(4095, 1), $urandom_range(255, 1), 3, 1'b1, 1'b1);
        waiting = new_tile(1);
        push_race_overflow(waiting, open_tile, 1);
        wait_packets(packet_count + 2, 2000);
        wait_quiet(30);

        // Lane 1's pixels may have been dropped after a lost header that came first, so only the header
        // is compared then.
        trial_name = $sformatf("lost header at a completion, slot %0d, %0d words before the last pixel", slot, delay);
        index = find_packet(record_tile[open_tile], 0);
        header = index >= 0 ? packet_beats[index][0] : '0;
        if (header[24 + FLAG_LOST_WORDS]) begin
          outcome = OUTCOME_BEFORE;
          check_header(trial_name, open_tile, 1, 6'(1 << FLAG_LOST_WORDS));
        end else begin
          outcome = header[30] ? OUTCOME_MET : OUTCOME_AFTER;
          record_lanes[open_tile][0] = header[30];
          check_exact(trial_name, open_tile);
        end
        completion_outcomes[slot][outcome]++;
        check_header({trial_name, ", waiting tile"}, waiting, 1, 6'(1 << FLAG_LOST_WORDS));
        delay += outcome == OUTCOME_BEFORE ? -1 : outcome == OUTCOME_AFTER ? 1 : 0;
      end
    end

    for (int slot = 0; slot < 8; slot++) begin
      $display("lost header in slot %0d: before, at and after a time-out %0d %0d %0d, a completion %0d %0d %0d", slot,
               time_out_outcomes[slot][OUTCOME_BEFORE], time_out_outcomes[slot][OUTCOME_MET],
               time_out_outcomes[slot][OUTCOME_AFTER], completion_outcomes[slot][OUTCOME_BEFORE],
               completion_outcomes[slot][OUTCOME_MET], completion_outcomes[slot][OUTCOME_AFTER]);
      if (time_out_outcomes[slot][OUTCOME_MET] == 0) begin
        fail("lost header at a time-out set-up",
             $sformatf("the trials in slot %0d never met the cycle in which the slot times out", slot));
      end
      if (completion_outcomes[slot][OUTCOME_MET] == 0
          && (completion_outcomes[slot][OUTCOME_BEFORE] == 0 || completion_outcomes[slot][OUTCOME_AFTER] == 0)) begin
        fail("lost header at a completion set-up",
             $sformatf("the trials in slot %0d never crossed the cycle in which the tile completes", slot));
      end
    end

    // Refills complete
    write_register(REG_TIMEOUT, 32'd100000);
    for (int slot = 0; slot < 7; slot++) begin
      push_contribution(3, refills[slot], 2, 4, ORDER_COLUMN, 1'b1);
    end
    wait_quiet(150);
    for (int slot = 0; slot < 7; slot++) begin
      check_exact("lost header at a time-out refills", refills[slot]);
    end
    write_register(REG_TIMEOUT, TIMEOUT_RESET);
    check_packet_counters("lost header at a time-out counters");
    group_done("lost header at a time-out");
  endtask

  // REPLACEMENT IN THE FAILED-ID LIST
  // Fifteen tiles fail after a core reset has emptied the list, so the list fills in order. One of the
  // first twelve loses its header at a full FIFO while every slot is held, so that its entry owes the
  // tile's other contributions, and the others fail by mismatch. The twelve must all be remembered. The
  // thirteenth failure must give up the entry after the one written last, which is the first, or the
  // second when the first still owes a contribution. The owed contributions then release the lost
  // header's entry, the fourteenth failure must take that free entry and give up no ID, and the
  // fifteenth must give up one of the older IDs and keep the fourteenth, the ID written last. Late
  // contributions after the twelfth and the fourteenth failure, and of every ID at the end, show which
  // IDs are still remembered. One round loses the first header with a count of 2, so that the owing
  // entry is the one the thirteenth failure comes to first, and the other the eighth with a count of 3,
  // so that its entry must outlast the first owed contribution.
  task automatic fail_by_mismatch(input int record);
    push_contribution(0, record, 2, 6, ORDER_RASTER, 1'b1);
    lane_idle(1, 12);
    push_contribution(1, record, 3, 6, ORDER_COLUMN, 1'b1);
    record_flags[record][FLAG_MISMATCH] = 1'b1;
  endtask

  task automatic failed_id_replacement();
    failed_id_replacement_round(0, 2);
    failed_id_replacement_round(7, 3);
    group_done("replacement in the failed-ID list");
  endtask

  task automatic failed_id_replacement_round(input int lost, input int lost_count);
    int          failed [FAILED_ENTRIES + 3];
    int          probe [FAILED_ENTRIES + 3];
    int          again [FAILED_ENTRIES + 3];
    int          fill [8];
    int          waiting;
    int          owed;
    int          given_up;
    int          reopened;
    string       round;
    logic [31:0] late_before;

    round = $sformatf(", failure %0d lost with count %0d", lost + 1, lost_count);
    given_up = lost == 0 ? 1 : 0;
    wait_quiet(50);
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_ready({"failed-ID replacement reset", round});
    write_register(REG_LATE_WINDOW, 32'd100000);
    for (int index = 0; index < FAILED_ENTRIES + 3; index++) begin
      failed[index] = new_tile(index == lost ? lost_count : 2);
    end

    // Failures ahead of a lost header of a tile with no slot
    for (int index = 0; index < lost; index++) begin
      fail_by_mismatch(failed[index]);
    end
    wait_quiet(30);
    hold_all_slots(fill);
    waiting = new_tile(1);
    push_header(0, waiting, 1);
    for (int pixel = 0; pixel < 48; pixel++) begin
      push_pixel(0, waiting, $urandom_range(4095, 1), $urandom_range(255, 1), pixel, pixel == 47, 1'b0);
    end
    push_header(0, failed[lost], lost_count);
    for (int pixel = 0; pixel < 3; pixel++) begin
      push_pixel(0, failed[lost], 4095, 255, 255 - pixel, pixel == 2, 1'b0);
    end
    wait_lanes_sent();
    repeat (20) @(posedge core_clk);
    set_ready(1'b1);
    wait_quiet(100);
    for (int slot = 0; slot < 8; slot++) begin
      check_exact({"failed-ID replacement fill", round}, fill[slot]);
    end
    check_header({"failed-ID replacement waiting tile", round}, waiting, 1, 6'(1 << FLAG_LOST_WORDS));
    check_absent({"failed-ID replacement lost header", round}, failed[lost]);

    // More failures fill the list.
    for (int index = lost + 1; index < FAILED_ENTRIES; index++) begin
      fail_by_mismatch(failed[index]);
    end
    wait_quiet(100);

    // Every ID of the full list
    read_register(REG_LATE, late_before);
    for (int index = 0; index < FAILED_ENTRIES; index++) begin
      if (index != lost) begin
        probe[index] = new_record(record_tile[failed[index]], 1);
        push_contribution(2 + index % 2, probe[index], 1, 4, ORDER_RANDOM, 1'b1);
      end
    end
    wait_quiet(150);
    for (int index = 0; index < FAILED_ENTRIES; index++) begin
      if (index != lost && packets_of(record_tile[failed[index]]) != 1) begin
        fail({"failed ID pushed out of a list not yet full", round},
             $sformatf("tile %04h left %0d times", record_tile[failed[index]], packets_of(record_tile[failed[index]])));
      end
    end
    check_register({"failed-ID replacement full list LATE", round}, REG_LATE, late_before + 32'(FAILED_ENTRIES - 1));

    // The thirteenth failure gives up the first entry from the oldest on that owes nothing.
    fail_by_mismatch(failed[FAILED_ENTRIES]);
    wait_quiet(100);

    // The owed contributions release the lost header, and the fourteenth fails.
    read_register(REG_LATE, late_before);
    for (int contribution = 1; contribution < lost_count; contribution++) begin
      owed = new_record(record_tile[failed[lost]], lost_count);
      push_contribution(2, owed, lost_count, 4, ORDER_RASTER, 1'b1);
    end
    wait_quiet(30);
    check_register({"failed-ID replacement release LATE", round}, REG_LATE, late_before + 32'(lost_count - 1));
    fail_by_mismatch(failed[FAILED_ENTRIES + 1]);
    wait_quiet(100);

    // Older IDs while the fourteenth holds the free entry
    read_register(REG_LATE, late_before);
    for (int index = 0; index <= FAILED_ENTRIES; index++) begin
      if (index != lost && index != given_up) begin
        probe[index] = new_record(record_tile[failed[index]], 1);
        push_contribution(2 + index % 2, probe[index], 1, 4, ORDER_RANDOM, 1'b1);
      end
    end
    wait_quiet(150);
    for (int index = 0; index <= FAILED_ENTRIES; index++) begin
      if (index != lost && index != given_up && packets_of(record_tile[failed[index]]) != 1) begin
        fail({"failed ID pushed out while an entry was free", round},
             $sformatf("tile %04h left %0d times", record_tile[failed[index]], packets_of(record_tile[failed[index]])));
      end
    end
    check_register({"failed-ID replacement free entry LATE", round}, REG_LATE, late_before + 32'(FAILED_ENTRIES - 1));

    // The fifteenth fails.
    fail_by_mismatch(failed[FAILED_ENTRIES + 2]);
    wait_quiet(100);
    for (int index = 0; index < FAILED_ENTRIES + 3; index++) begin
      if (index != lost) begin
        check_exact({"failed-ID replacement mismatch", round}, failed[index]);
      end
    end

    // Late contributions of every ID
    read_register(REG_LATE, late_before);
    for (int index = 0; index < FAILED_ENTRIES + 3; index++) begin
      again[index] = new_record(record_tile[failed[index]], 1);
      push_contribution(2 + index % 2, again[index], 1, 4, ORDER_RANDOM, 1'b1);
    end
    wait_quiet(150);
    check_exact_at({"failed ID given up by the thirteenth failure", round}, again[given_up], 1, 2);
    check_exact({"released failed ID opens its tile again", round}, again[lost]);
    reopened = 0;
    for (int index = 0; index <= FAILED_ENTRIES; index++) begin
      if (index != lost && index != given_up && packets_of(record_tile[failed[index]]) > 1) begin
        reopened++;
        check_exact_at({"failed ID given up by the fifteenth failure", round}, again[index], 1, 2);
      end
    end
    if (reopened != 1) begin
      fail({"failed-ID replacement", round},
           $sformatf("the fifteenth failure gave up %0d of the %0d older IDs", reopened, FAILED_ENTRIES - 1));
    end
    for (int index = FAILED_ENTRIES + 1; index < FAILED_ENTRIES + 3; index++) begin
      if (packets_of(record_tile[failed[index]]) != 1) begin
        fail({index == FAILED_ENTRIES + 1 ? "failed ID written last" : "failed ID of the fifteenth failure", round},
             $sformatf("tile %04h left %0d times", record_tile[failed[index]], packets_of(record_tile[failed[index]])));
      end
    end
    check_register({"failed-ID replacement LATE", round}, REG_LATE, late_before + 32'(FAILED_ENTRIES));
    write_register(REG_LATE_WINDOW, LATE_WINDOW_RESET);
    check_packet_counters({"failed-ID replacement counters", round});
  endtask

  // ERRORS
  // Tries a FIFO overflow that ends a contribution just before the next header arrives.
  // Full-resolution values of a received packet that are not 0.
  function automatic int covered_pixels(input int index);
    int covered;
    int position;
    int payload_bit;
    logic [11:0] value;
    covered = 0;
    for (int group = 0; group < side_four; group++) begin
      for (int offset = 0; offset < 72; offset++) begin
        if (offset < 32 || offset >= 40) begin
          position = 84 * group + offset;
          for (int value_bit = 0; value_bit < 12; value_bit++) begin
            payload_bit = 12 * position + value_bit;
            value[value_bit] = packet_beats[index][1 + payload_bit / 64][payload_bit % 64];
          end
          covered += value != '0;
        end
      end
    end
    return covered;
  endfunction

  // Holds the stream off and fills every slot with a small complete tile from lanes 1 to 3.
  task automatic hold_all_slots(output int fill [8]);
    int          polls;
    logic [31:0] status;

    set_ready(1'b0);
    for (int slot = 0; slot < 8; slot++) begin
      fill[slot] = new_tile(1);
      push_contribution(1 + slot % 3, fill[slot], 1, 4, ORDER_RASTER, 1'b1);
    end
    status = '0;
    polls = 0;
    while (status[7:0] !== 8'hFF) begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls > 200) begin
        abort_run("slot fill", $sformatf("STATUS 0x%08h, the slots never all fill", status));
      end
    end
  endtask

  // Tries a FIFO overflow that ends a contribution just before the next header arrives. Every pixel of
  // both contributions has a nonzero weight and intensity, so the words that reached a packet can be
  // counted from its values, and every other word must be counted as dropped.
  task automatic overflow_probe(input int length, output bit next_present);
    int          fill [8];
    int          over;
    int          next;
    int          index;
    int          missing;
    longint      dropped_before;
    longint      dropped_after;

    hold_all_slots(fill);
    read_dropped(dropped_before);
    over = new_tile(1);
    next = new_tile(1);
    make_order(ORDER_RANDOM);
    push_header(0, over, 1);
    for (int pixel = 0; pixel < length; pixel++) begin
      push_pixel(0, over, $urandom_range(4095, 1), $urandom_range(255, 1), order_address[pixel], pixel == length - 1, 1'b1);
    end
    push_header(0, next, 1);
    for (int pixel = 0; pixel < 6; pixel++) begin
      push_pixel(0, next, $urandom_range(4095, 1), $urandom_range(255, 1), pixel, pixel == 5, 1'b1);
    end
    wait_lane_position(0, lane_write[0] - 8 - length);
    #(10.0);
    set_ready(1'b1);
    wait_quiet(200);

    for (int slot = 0; slot < 8; slot++) begin
      check_exact("overflow probe fill", fill[slot]);
    end
    check_header("overflow close", over, 1, 6'(1 << FLAG_LOST_WORDS));
    index = find_packet(record_tile[over], 0);
    missing = index >= 0 ? length - covered_pixels(index) : 0;
    index = find_packet(record_tile[next], 0);
    next_present = index >= 0;
    if (index >= 0 && packet_beats[index][0][29:24] == 6'(1 << FLAG_LOST_WORDS)) begin
      check_header("overflow next header", next, 1, 6'(1 << FLAG_LOST_WORDS));
      missing += 6 - covered_pixels(index);
    end else if (index >= 0) begin
      check_exact("overflow next header", next);
    end else begin
      missing += 7;
    end
    read_dropped(dropped_after);
    if (find_packet(record_tile[over], 0) >= 0 && dropped_after - dropped_before != missing) begin
      fail("overflow dropped words", $sformatf("%0d words counted as dropped, %0d missing from the packets",
                                               dropped_after - dropped_before, missing));
    end
    $display("overflow probe %0d words: %0d dropped, next tile %s", length, missing, next_present ? "sent" : "dropped");
  endtask

  // A contribution that lost its header follows a contribution of a tile that is still open. Its pixels
  // must be dropped and counted, and must neither join nor complete that tile.
  task automatic lost_header_behind_open_tile();
    int     open_tile;
    longint dropped_before;
    longint dropped_after;

    read_lane_dropped(0, dropped_before);
    open_tile = new_tile(2);
    push_contribution(0, open_tile, 2, 60, ORDER_RANDOM, 1'b1);
    for (int index = 0; index < 80; index++) begin
      lane_push(0, pixel_word(2000, 200, index, index == 79));
    end
    lane_idle(1, 200);
    push_contribution(1, open_tile, 2, 50, ORDER_COLUMN, 1'b1);
    wait_quiet(150);
    check_exact("lost header behind an open tile", open_tile);
    read_lane_dropped(0, dropped_after);
    expect_equal("lost header behind an open tile dropped words", dropped_after - dropped_before, 80);
    group_done("lost header behind an open tile");
  endtask

  // Every lane overflows its FIFO behind a header that waits for a slot, and then sends only idle words
  // while its close word is owed. Every pixel has its own address and nonzero values, so the pixels that
  // reached a packet can be counted from it, and every other pixel must be counted as dropped.
  task automatic overflow_then_idle();
    int     fill [8];
    int     over [4];
    int     index;
    int     reached;
    longint dropped_before [4];
    longint dropped_after;

    for (int lane = 0; lane < 4; lane++) begin
      read_lane_dropped(lane, dropped_before[lane]);
    end
    hold_all_slots(fill);
    for (int lane = 0; lane < 4; lane++) begin
      over[lane] = new_tile(1);
      make_order(ORDER_RANDOM);
      push_header(lane, over[lane], 1);
      for (int pixel = 0; pixel < 60; pixel++) begin
        push_pixel(lane, over[lane], $urandom_range(4095, 1), $urandom_range(255, 1), order_address[pixel], pixel == 59, 1'b1);
      end
      lane_idle(lane, 100);
    end
    wait_lanes_sent();
    repeat (20) @(posedge core_clk);
    set_ready(1'b1);
    wait_quiet(200);
    for (int slot = 0; slot < 8; slot++) begin
      check_exact("overflow then idle fill", fill[slot]);
    end
    for (int lane = 0; lane < 4; lane++) begin
      check_header("overflow then idle", over[lane], 1, 6'(1 << FLAG_LOST_WORDS));
      index = find_packet(record_tile[over[lane]], 0);
      reached = index >= 0 ? covered_pixels(index) : 0;
      read_lane_dropped(lane, dropped_after);
      expect_equal($sformatf("overflow then idle lane %0d dropped words", lane), dropped_after - dropped_before[lane],
                   60 - reached);
    end
  endtask

  // Thirteen tiles fail by mismatch, then a contribution of each comes late. The last twelve are
  // remembered and dropped as late; the first has left the list and opens its tile again.
  task automatic remembered_ids();
    int          failed [FAILED_ENTRIES + 1];
    int          again;
    logic [31:0] late_before;

    for (int tile = 0; tile <= FAILED_ENTRIES; tile++) begin
      failed[tile] = new_tile(2);
      push_contribution(0, failed[tile], 2, 6, ORDER_RASTER, 1'b1);
      lane_idle(1, 12);
      push_contribution(1, failed[tile], 3, 6, ORDER_COLUMN, 1'b1);
      record_flags[failed[tile]][FLAG_MISMATCH] = 1'b1;
    end
    wait_quiet(150);
    for (int tile = 0; tile <= FAILED_ENTRIES; tile++) begin
      check_exact("remembered IDs mismatch", failed[tile]);
    end
    read_register(REG_LATE, late_before);
    again = new_record(record_tile[failed[0]], 1);
    push_contribution(2, again, 1, 8, ORDER_RANDOM, 1'b1);
    for (int tile = 1; tile <= FAILED_ENTRIES; tile++) begin
      int late;
      late = new_record(record_tile[failed[tile]], 2);
      push_contribution(2, late, 2, 5, ORDER_RANDOM, 1'b1);
    end
    wait_quiet(150);
    check_exact_at("thirteenth failed ID forgotten", again, 1, 2);
    for (int tile = 1; tile <= FAILED_ENTRIES; tile++) begin
      if (packets_of(record_tile[failed[tile]]) != 1) begin
        fail("remembered IDs", $sformatf("failed tile %04h left %0d times", record_tile[failed[tile]],
                                         packets_of(record_tile[failed[tile]])));
      end
    end
    check_register("remembered IDs LATE", REG_LATE, late_before + 32'(FAILED_ENTRIES));
    group_done("last twelve failed IDs");
  endtask

  task automatic run_errors();
    int          malformed [3];
    int          counts [3] = '{0, 5, 7};
    int          lost;
    int          next;
    int          mismatch;
    int          late;
    int          open_tile;
    int          bad_count;
    int          overflow;
    int          weight_only;
    int          fifth;
    int          extra;
    int          low;
    int          high;
    int          middle;
    bit          present;
    longint      dropped_before [4];
    longint      dropped_after;
    logic [31:0] data;

    // Malformed headers
    for (int lane = 0; lane < 3; lane++) begin
      read_lane_dropped(lane, dropped_before[lane]);
      malformed[lane] = new_tile(counts[lane]);
      push_contribution(lane, malformed[lane], counts[lane], 20, ORDER_RANDOM, 1'b1);
    end

    // Pixels with no header
    read_lane_dropped(3, dropped_before[3]);
    for (int index = 0; index < 12; index++) begin
      lane_push(3, pixel_word(300, 20, index, index == 11));
    end
    wait_quiet(150);
    check_register("malformed MALFORMED", REG_MALFORMED, 32'd3);
    for (int lane = 0; lane < 3; lane++) begin
      check_absent("malformed header", malformed[lane]);
      read_lane_dropped(lane, dropped_after);
      expect_equal($sformatf("malformed count %0d dropped words", counts[lane]), dropped_after - dropped_before[lane], 20);
    end
    read_lane_dropped(3, dropped_after);
    expect_equal("lost header dropped words", dropped_after - dropped_before[3], 12);
    group_done("malformed headers and lost header");

    // Lost last: a header ends the open contribution.
    lost = new_tile(1);
    push_contribution(0, lost, 1, 40, ORDER_RANDOM, 1'b0);
    record_arrivals[lost] = 1;
    record_flags[lost][FLAG_LOST_LAST] = 1'b1;
    next = new_tile(1);
    push_contribution(0, next, 1, 256, ORDER_RASTER, 1'b1);
    wait_quiet(150);
    check_exact("lost last", lost);
    check_exact("header after lost last", next);
    group_done("lost last");

    // Contributor count mismatch, then a late header of the failed tile
    mismatch = new_tile(2);
    push_contribution(0, mismatch, 2, 100, ORDER_RASTER, 1'b1);
    lane_idle(1, 30);
    push_contribution(1, mismatch, 3, 100, ORDER_COLUMN, 1'b1);
    record_flags[mismatch][FLAG_MISMATCH] = 1'b1;
    wait_quiet(150);
    check_exact("contributor mismatch", mismatch);

    // The late header, and a malformed header of an open tile, come while that tile is open, and
    // neither may add its lane to it.
    open_tile = new_tile(2);
    push_contribution(0, open_tile, 2, 60, ORDER_RANDOM, 1'b1);
    late = new_record(record_tile[mismatch], 2);
    lane_idle(2, 10);
    push_contribution(2, late, 2, 30, ORDER_RANDOM, 1'b1);
    bad_count = new_record(record_tile[open_tile], 6);
    lane_idle(1, 15);
    push_contribution(1, bad_count, 6, 10, ORDER_RANDOM, 1'b1);
    lane_idle(3, 45);
    push_contribution(3, open_tile, 2, 40, ORDER_COLUMN, 1'b1);
    wait_quiet(150);
    check_register("mismatch LATE", REG_LATE, 32'h1);
    check_register("malformed header of an open tile", REG_MALFORMED, 32'd4);
    if (packets_of(record_tile[mismatch]) != 1) begin
      fail("mismatch remembered", "the mismatched tile left again");
    end
    check_exact("tile open under dropped headers", open_tile);
    group_done("contributor mismatch");

    lost_header_behind_open_tile();
    remembered_ids();

    // Sums that overflow: five times full weight at full intensity on one pixel.
    overflow = new_tile(4);
    for (int lane = 0; lane < 4; lane++) begin
      make_order(ORDER_RANDOM);
      push_header(lane, overflow, 4);
      for (int index = 0; index < 40; index++) begin
        push_pixel(lane, overflow, random_intensity(), random_weight(), order_address[index] == 8'h37 ? 8'h38 : order_address[index],
                   1'b0, 1'b1);
      end
      push_pixel(lane, overflow, 4095, 255, 8'h37, lane != 0, 1'b1);
      if (lane == 0) begin
        push_pixel(lane, overflow, 4095, 255, 8'h37, 1'b1, 1'b1);
      end
    end
    weight_only = new_tile(1);
    push_header(1, weight_only, 1);
    for (int index = 0; index < 5; index++) begin
      push_pixel(1, weight_only, 3, 255, 8'h42, index == 4, 1'b1);
    end
    wait_quiet(150);
    if (record_flags[overflow][FLAG_OVERFLOW] !== 1'b1 || record_flags[weight_only][FLAG_OVERFLOW] !== 1'b1) begin
      fail("overflow set-up", "the bench's sums did not overflow");
    end
    check_exact("sum overflow", overflow);
    check_exact("weight sum overflow", weight_only);

    // A weight sum that overflows in each of the eight slots, filled while the stream is held
    begin
      int every_slot [8];
      set_ready(1'b0);
      for (int slot = 0; slot < 8; slot++) begin
        every_slot[slot] = new_tile(1);
        push_header(slot % 4, every_slot[slot], 1);
        for (int index = 0; index < 5; index++) begin
          push_pixel(slot % 4, every_slot[slot], 3 + slot, 255, 16 * slot + 2, index == 4, 1'b1);
        end
      end
      wait_lanes_sent();
      repeat (40) @(posedge core_clk);
      set_ready(1'b1);
      wait_quiet(150);
      for (int slot = 0; slot < 8; slot++) begin
        if (record_flags[every_slot[slot]][FLAG_OVERFLOW] !== 1'b1) begin
          fail("overflow set-up", "the bench's weight sum did not overflow");
        end
        check_exact("weight sum overflow in every slot", every_slot[slot]);
      end
    end
    group_done("sum overflow");

    // A fifth contribution right behind the last pixel that completes a tile of four is dropped.
    write_register(REG_TIMEOUT, 32'd2000);
    set_ready(1'b0);
    extra = new_tile(4);
    for (int lane = 1; lane < 4; lane++) begin
      push_contribution(lane, extra, 4, 30, ORDER_RANDOM, 1'b1);
    end
    wait_lanes_sent();
    repeat (50) @(posedge core_clk);
    read_lane_dropped(0, dropped_before[0]);
    push_contribution(0, extra, 4, 30, ORDER_COLUMN, 1'b1);
    fifth = new_record(record_tile[extra], 4);
    push_contribution(0, fifth, 4, 30, ORDER_RASTER, 1'b1);
    wait_lanes_sent();
    repeat (200) @(posedge core_clk);
    set_ready(1'b1);
    wait_quiet(150);
    repeat (2500) @(posedge core_clk);
    check_exact("fifth contributor", extra);
    read_lane_dropped(0, dropped_after);
    if (dropped_after - dropped_before[0] < 30 || dropped_after - dropped_before[0] > 31) begin
      fail("fifth contributor dropped words", $sformatf("%0d words dropped, expected 30 or 31", dropped_after - dropped_before[0]));
    end
    write_register(REG_TIMEOUT, TIMEOUT_RESET);
    group_done("fifth contributor");

    headers_of_finished_tile();

    // FIFO overflow just before the next header: search for the length at which the next header first gets in.
    low = 40;
    high = 160;
    overflow_probe(low, present);
    if (present) begin
      fail("overflow next header", "the next header got in although the FIFO was full");
    end
    overflow_probe(high, present);
    if (!present) begin
      fail("overflow next header", "the next header was lost although the FIFO had drained");
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      overflow_probe(middle, present);
      if (present) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    overflow_probe(high, present);
    overflow_probe(high - 1, present);
    $display("overflow: the next header first gets in after a contribution of %0d pixels", high);
    overflow_then_idle();

    read_register(REG_ERRORS, data);
    if (data[ERROR_MALFORMED] !== 1'b1 || data[ERROR_LOST_WORDS] !== 1'b1 || data[ERROR_OVERFLOW] !== 1'b1
        || data[ERROR_MISMATCH] !== 1'b1 || data[ERROR_LOST_LAST] !== 1'b1 || data[ERROR_LATE] !== 1'b1
        || data[ERROR_LANE_DROP] !== 1'b1 || data[ERROR_CORE_DROP] !== 1'b1 || data[ERROR_TIMEOUT] !== 1'b0
        || data[ERROR_RESET] !== 1'b0) begin
      fail("ERRORS bits", $sformatf("ERRORS 0x%08h", data));
    end
    check_packet_counters("error counters");
    group_done("FIFO overflow and next header");

    run_scenes();
    lost_and_stored_headers();
  endtask

  // A tile completes behind another packet. A header of it comes while it waits for the drain, and
  // another once its first beats have left. Both are dropped, and neither adds its lane.
  task automatic headers_of_finished_tile();
    int     front;
    int     done;
    int     waiting;
    int     draining;
    int     first_packet;
    longint dropped_before [2];
    longint dropped_after;

    for (int lane = 1; lane < 3; lane++) begin
      read_lane_dropped(lane, dropped_before[lane - 1]);
    end
    set_ready(1'b0);
    front = new_tile(1);
    push_contribution(3, front, 1, 20, ORDER_RANDOM, 1'b1);
    wait_lanes_sent();
    repeat (40) @(posedge core_clk);
    first_packet = packet_count;
    done = new_tile(1);
    push_contribution(0, done, 1, 30, ORDER_RANDOM, 1'b1);
    wait_lanes_sent();
    repeat (40) @(posedge core_clk);
    waiting = new_record(record_tile[done], 1);
    push_contribution(1, waiting, 1, 10, ORDER_RASTER, 1'b1);
    wait_lanes_sent();
    repeat (40) @(posedge core_clk);

    set_ready(1'b1);
    while (packet_count < first_packet + 1 || packet_beat < 4) begin
      @(posedge core_clk);
    end
    set_ready(1'b0);
    draining = new_record(record_tile[done], 1);
    push_contribution(2, draining, 1, 10, ORDER_COLUMN, 1'b1);
    wait_lanes_sent();
    repeat (40) @(posedge core_clk);
    set_ready(1'b1);
    wait_quiet(150);

    check_exact("packet ahead of a finished tile", front);
    check_exact("finished tile keeps its lanes", done);
    for (int lane = 1; lane < 3; lane++) begin
      read_lane_dropped(lane, dropped_after);
      expect_equal($sformatf("header of a finished tile on lane %0d dropped words", lane),
                   dropped_after - dropped_before[lane - 1], 10);
    end
    check_packet_counters("finished tile counters");
    group_done("headers of a finished tile");
  endtask

  // LOST AND STORED HEADER IN ONE PICK
  // Seven open tiles and a complete one held by the stream fill the slots, so a header waits on the
  // losing lane and its FIFO overflows. That lane then loses headers of tiles of one contribution
  // while the other lane sends malformed headers with one pixel each. The scheduler takes a lost
  // header every four cycles and a malformed header with its pixel every five, so the losing lane
  // catches up and the two lanes then present a header in the same cycle, round after round. The last
  // round is a lost and a stored header of one tile, which finds the slot that the complete tile has
  // left meanwhile. The lost headers keep the waiting header from being presented, so only the stored
  // header can take that slot.
  localparam int PICK_ROUNDS = 16;
  localparam int PICK_FIRST_LEAD = 4;
  localparam int PICK_LAST_LEAD = 10;
  localparam int PICK_RELEASE = 4;           // words of the losing lane's rounds sent before the stream runs

  // The stored lane starts `lead` words ahead of the losing lane's first lost header. The result is set
  // when the tile left with both contributions.
  task automatic lost_and_stored_trial(input int lost_lane, input int stored_lane, input int lead, output bit opened);
    int          complete;
    int          waiting;
    int          pair;
    int          filler;
    int          malformed;
    int          position;
    string       check;
    logic [31:0] late_before;
    logic [31:0] late_after;
    logic [31:0] malformed_before;

    check = $sformatf("lost header on lane %0d and stored header in one pick, lead %0d", lost_lane, lead);
    read_register(REG_LATE, late_before);
    read_register(REG_MALFORMED, malformed_before);

    // Eighth slot and the waiting header
    set_ready(1'b0);
    complete = new_tile(1);
    push_contribution(2, complete, 1, 4, ORDER_RASTER, 1'b1);
    wait_lanes_sent();
    repeat (20) @(posedge core_clk);
    waiting = new_tile(1);
    push_header(lost_lane, waiting, 1);
    for (int pixel = 0; pixel < 48; pixel++) begin
      push_pixel(lost_lane, waiting, $urandom_range(4095, 1), $urandom_range(255, 1), pixel, pixel == 47, 1'b0);
    end

    // Rounds, then the pair. The lost fillers and the malformed headers send no packet, so each kind
    // keeps one tile ID.
    filler = new_tile(1);
    malformed = new_tile(0);
    lane_idle(stored_lane, 49 - lead);
    position = lane_write[lost_lane];
    for (int round = 0; round < PICK_ROUNDS; round++) begin
      lane_push(lost_lane, header_word(record_tile[filler], 1));
      for (int pixel = 0; pixel < 3; pixel++) begin
        lane_push(lost_lane, pixel_word(2000, 100, pixel, pixel == 2));
      end
      lane_push(stored_lane, header_word(record_tile[malformed], 0));
      lane_push(stored_lane, pixel_word(2000, 100, 0, 1'b1));
    end
    pair = new_tile(2);
    push_header(lost_lane, pair, 2);
    for (int pixel = 0; pixel < 3; pixel++) begin
      push_pixel(lost_lane, pair, 4095, 255, 255 - pixel, pixel == 2, 1'b0);
    end
    push_contribution(stored_lane, pair, 2, 6, ORDER_RANDOM, 1'b1);
    wait_lane_position(lost_lane, position + PICK_RELEASE);
    set_ready(1'b1);
    wait_quiet(100);

    // Either the pair left whole, or its tile failed and the stored header came late.
    read_register(REG_LATE, late_after);
    opened = packets_of(record_tile[pair]) != 0;
    if (opened) begin
      record_arrivals[pair] = 2;
      record_flags[pair][FLAG_LOST_WORDS] = 1'b1;
      check_exact(check, pair);
      expect_equal({check, " LATE"}, late_after - late_before, 0);
    end else begin
      expect_equal({check, " LATE"}, late_after - late_before, 1);
    end
    check_exact({check, " eighth slot"}, complete);
    check_header({check, " waiting tile"}, waiting, 1, 6'(1 << FLAG_LOST_WORDS));
    check_register({check, " MALFORMED"}, REG_MALFORMED, malformed_before + 32'(PICK_ROUNDS));
  endtask

  // Each lead is tried with the lost header on lane 1 and then on lane 0. With it on lane 1, a pick of
  // both headers serves the stored one first by lane order too, so the tile leaves exactly when the
  // stored header came no later than the lost one. With it on lane 0 the stored header must still go
  // first. The first lead at which the tile leaves with the lost header on lane 1 is not compared,
  // because the lanes' clocks differ a little and the two lanes can meet a lead apart.
  task automatic lost_and_stored_headers();
    int    holders [7];
    bit    opened_high [PICK_LAST_LEAD + 1];   // lost header on lane 1
    bit    opened_low [PICK_LAST_LEAD + 1];    // lost header on lane 0
    string outcomes;

    // Seven open tiles
    write_register(REG_TIMEOUT, 32'd100000);
    for (int tile = 0; tile < 7; tile++) begin
      holders[tile] = new_tile(2);
      push_contribution(3, holders[tile], 2, 4, ORDER_RASTER, 1'b1);
    end
    wait_quiet(20);

    // Trials by lead, lane 1 first
    outcomes = "";
    for (int trial = 0; trial < 2 * (PICK_LAST_LEAD - PICK_FIRST_LEAD + 1); trial++) begin
      int lead;
      bit opened;
      lead = PICK_FIRST_LEAD + trial / 2;
      lost_and_stored_trial(1 - trial % 2, trial % 2, lead, opened);
      if (trial % 2 == 0) begin
        opened_high[lead] = opened;
      end else begin
        string high;
        string low;
        opened_low[lead] = opened;
        high = opened_high[lead] ? "left" : "failed";
        low = opened ? "left" : "failed";
        outcomes = {outcomes, $sformatf("%s %0d %s/%s", lead == PICK_FIRST_LEAD ? ":" : ",", lead, high, low)};
      end
    end
    $display("lost and stored header in one pick, tile with the lost header on lane 1/lane 0 by lead%s", outcomes);
    if (opened_high[PICK_FIRST_LEAD] || !opened_high[PICK_LAST_LEAD]) begin
      fail("lost and stored header in one pick set-up", "the leads do not cross the point where both headers meet");
    end
    for (int lead = PICK_FIRST_LEAD + 1; lead <= PICK_LAST_LEAD; lead++) begin
      if (opened_high[lead - 1] && opened_high[lead] && !opened_low[lead]) begin
        fail("lost and stored header in one pick", $sformatf(
             "lead %0d: the tile failed with the lost header on lane 0 but left whole with it on lane 1", lead));
      end
    end

    // Open tiles complete
    for (int tile = 0; tile < 7; tile++) begin
      push_contribution(3, holders[tile], 2, 4, ORDER_COLUMN, 1'b1);
    end
    wait_quiet(150);
    for (int tile = 0; tile < 7; tile++) begin
      check_exact("lost and stored header in one pick holders", holders[tile]);
    end
    write_register(REG_TIMEOUT, TIMEOUT_RESET);
    check_packet_counters("lost and stored header in one pick counters");
    group_done("lost and stored header in one pick");
  endtask

  // CONTRIBUTORS SCENES
  // Lane words from the case files against the model's packets and counters. Before a lane reset,
  // every word ahead of it must have reached the core, since the reset discards what its FIFO holds.
  logic [123:0] scene_rows [SCENE_ROWS];
  logic [63:0]  scene_beats [SCENE_BEATS];

  task automatic run_scenes();
    int          rows;
    int          tiles;
    int          first_packet;
    int          tile_id;
    int          occurrence;
    int          index;
    logic [63:0] counters;
    logic [31:0] malformed_before;
    logic [31:0] late_before;
    logic [31:0] data;
    longint      dropped_before;
    longint      dropped_after;

    scene_rows[0] = '0;
    scene_beats[0] = '0;
    $readmemh({CASES, "/contributors_lanes.hex"}, scene_rows);
    $readmemh({CASES, "/contributors_packets.hex"}, scene_beats);
    rows = int'(scene_rows[0]);
    tiles = int'(scene_beats[0]);
    counters = scene_beats[1];
    if (rows <= 0 || rows >= SCENE_ROWS || tiles <= 0 || 2 + 64 * tiles > SCENE_BEATS) begin
      abort_run("contributors cases", $sformatf("case files give %0d rows and %0d packets", rows, tiles));
    end

    read_register(REG_MALFORMED, malformed_before);
    read_register(REG_LATE, late_before);
    dropped_before = 0;
    for (int lane = 0; lane < 4; lane++) begin
      read_register(REG_CORE_DROPPED + 12'(4 * lane), data);
      dropped_before += data;
    end
    first_packet = packet_count;

    for (int row = 1; row <= rows; row++) begin
      if (scene_rows[row][123:120] != '0) begin
        wait_lanes_sent();
        repeat (60) @(posedge core_clk);
        for (int lane = 0; lane < 4; lane++) begin
          if (scene_rows[row][120 + lane]) begin
            pulse_lane_reset(lane, LANE_RESET_CYCLES);
          end
        end
        wait_ready("contributors lane reset");
      end
      for (int lane = 0; lane < 4; lane++) begin
        lane_push(lane, scene_rows[row][120 + lane] ? 30'd0 : scene_rows[row][30 * lane +: 30]);
      end
    end
    wait_quiet(150);

    // Packets against the model, by tile and occurrence
    for (int tile = 0; tile < tiles; tile++) begin
      tile_id = int'(scene_beats[2 + 64 * tile][15:0]);
      occurrence = 0;
      for (int earlier = 0; earlier < tile; earlier++) begin
        occurrence += int'(scene_beats[2 + 64 * earlier][15:0]) == tile_id;
      end
      index = -1;
      for (int packet = first_packet; packet < packet_count && index < 0; packet++) begin
        if (int'(packet_beats[packet][0][15:0]) == tile_id) begin
          if (occurrence == 0) begin
            index = packet;
          end
          occurrence--;
        end
      end
      if (index < 0) begin
        fail("contributors packet", $sformatf("model packet %0d, tile %04h, never left", tile, tile_id));
        continue;
      end
      for (int beat = 0; beat < 64; beat++) begin
        if (packet_beats[index][beat] !== scene_beats[2 + 64 * tile + beat]) begin
          fail("contributors packet", $sformatf("tile %04h beat %0d is %016h, expected %016h", tile_id, beat,
                                                packet_beats[index][beat], scene_beats[2 + 64 * tile + beat]));
          break;
        end
      end
    end
    expect_equal("contributors packet count", packet_count - first_packet, tiles);

    // Counters against the model
    check_register("contributors MALFORMED", REG_MALFORMED, malformed_before + 32'(counters[15:0]));
    check_register("contributors LATE", REG_LATE, late_before + 32'(counters[31:16]));
    dropped_after = 0;
    for (int lane = 0; lane < 4; lane++) begin
      read_register(REG_CORE_DROPPED + 12'(4 * lane), data);
      dropped_after += data;
    end
    expect_equal("contributors dropped words", dropped_after - dropped_before, longint'(counters[63:32]));
    check_packet_counters("contributors counters");
    group_done("contributors scenes");
  endtask

  // BATCHES
  // Records of one step of a run, checked together once the stream is quiet.
  int batch [256];
  int batch_size = 0;

  task automatic batch_add(input int record);
    if (batch_size >= 256) begin
      abort_run("batch", "too many tiles in one step");
    end
    batch[batch_size] = record;
    batch_size++;
  endtask

  function automatic int random_order();
    return $urandom_range(2, 0);
  endfunction

  // One full single-contributor tile on each lane of the mask, added to the batch.
  task automatic push_round(input logic [3:0] lanes, input int pixels);
    int record;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        record = new_tile(1);
        push_contribution(lane, record, 1, pixels, random_order(), 1'b1);
        batch_add(record);
      end
    end
  endtask

  task automatic check_batch_exact(input string check);
    for (int index = 0; index < batch_size; index++) begin
      check_exact(check, batch[index]);
    end
  endtask

  task automatic check_batch_loose(input string check, input int arrivals, input logic [5:0] allowed);
    for (int index = 0; index < batch_size; index++) begin
      check_loose(check, batch[index], arrivals, allowed);
    end
  endtask

  // BACK-PRESSURE
  bit random_ready = 1'b0;

  initial begin
    forever begin
      @(posedge core_clk);
      #(0.2);
      if (random_ready) begin
        m_axis_tready = $urandom_range(1, 0) == 1;
      end
    end
  end

  task automatic stall(input int cycles);
    set_ready(1'b0);
    repeat (cycles) @(posedge core_clk);
    #(0.2);
    m_axis_tready = 1'b1;
  endtask

  task automatic run_backpressure();
    int          offsets [4] = '{5, 70, 140, 210};
    int          flagged;
    int          index;
    longint      dropped;
    realtime     start;
    logic [31:0] data;

    // Stalls of 48 cycles at several phases, four lanes in step with tiles of 257 words
    batch_size = 0;
    start = $realtime;
    for (int round = 0; round < 12; round++) begin
      push_round(4'hF, 256);
    end
    for (int stall_index = 0; stall_index < 4; stall_index++) begin
      while ($realtime < start + (3 * stall_index + 1) * 257.0 + offsets[stall_index]) begin
        @(posedge core_clk);
      end
      stall(48);
    end
    wait_quiet(150);
    check_batch_exact("48-cycle stalls");
    read_dropped(dropped);
    expect_equal("48-cycle stalls drop no word", dropped, 0);
    group_done("48-cycle stalls");

    // m_axis_tready at random while packets leave
    batch_size = 0;
    push_round(4'hF, 256);
    push_round(4'hF, 256);
    random_ready = 1'b1;
    wait_lanes_sent();
    wait_packets(packet_count + 8, 4000);
    random_ready = 1'b0;
    set_ready(1'b1);
    wait_quiet(150);
    check_batch_exact("random ready");
    read_dropped(dropped);
    expect_equal("random ready drops no word", dropped, 0);
    group_done("random ready");

    // A long stall overflows the FIFOs.
    batch_size = 0;
    start = $realtime;
    for (int round = 0; round < 6; round++) begin
      push_round(4'hF, 256);
    end
    while ($realtime < start + 300.0) begin
      @(posedge core_clk);
    end
    stall(1200);
    wait_quiet(150);
    check_batch_loose("long stall", 1, 6'(1 << FLAG_LOST_WORDS));
    flagged = 0;
    for (int record = 0; record < batch_size; record++) begin
      index = find_packet(record_tile[batch[record]], 0);
      if (index >= 0 && packet_beats[index][0][25] == 1'b1) begin
        flagged++;
      end
    end
    $display("long stall: %0d of %0d tiles flagged lost words", flagged, batch_size);
    if (flagged == 0) begin
      fail("long stall flags", "no packet carries the lost-words flag");
    end
    read_dropped(dropped);
    if (dropped == 0) begin
      fail("long stall drops", "no dropped word was counted");
    end
    read_register(REG_ERRORS, data);
    if (data[ERROR_LOST_WORDS] !== 1'b1 || data[ERROR_LANE_DROP] !== 1'b1) begin
      fail("long stall ERRORS", $sformatf("ERRORS 0x%08h", data));
    end
    group_done("long stall");

    // Back to normal after the stall
    batch_size = 0;
    push_round(4'hF, 256);
    wait_quiet(150);
    check_batch_exact("after the long stall");
    check_register("no slot held after the long stall", REG_STATUS, STATUS_READY);
    check_packet_counters("back-pressure counters");
    group_done("recovery after the long stall");

    completion_order();
    lost_headers();
  endtask

  // Seven tiles are opened in one order while the stream holds the packet of an eighth. The first one
  // opened completes first and waits for the drain, and the others complete in the reverse order, so
  // several complete tiles wait together. They must leave in the order in which they completed.
  task automatic completion_order();
    int front;
    int waiting [7];
    int order [7] = '{0, 6, 5, 4, 3, 2, 1};
    int previous;
    int index;

    set_ready(1'b0);
    front = new_tile(1);
    push_contribution(3, front, 1, 20, ORDER_RANDOM, 1'b1);
    wait_lanes_sent();
    repeat (40) @(posedge core_clk);
    for (int tile = 0; tile < 7; tile++) begin
      waiting[tile] = new_tile(2);
      push_contribution(0, waiting[tile], 2, 12, ORDER_RANDOM, 1'b1);
    end
    wait_lanes_sent();
    repeat (40) @(posedge core_clk);
    for (int step = 0; step < 7; step++) begin
      push_contribution(1, waiting[order[step]], 2, 12, ORDER_COLUMN, 1'b1);
      lane_idle(1, 20);
    end
    wait_lanes_sent();
    repeat (40) @(posedge core_clk);
    set_ready(1'b1);
    wait_quiet(150);

    check_exact("completion order", front);
    previous = front;
    for (int step = 0; step < 7; step++) begin
      check_exact("completion order", waiting[order[step]]);
      index = find_packet(record_tile[waiting[order[step]]], 0);
      if (index >= 0 && index <= find_packet(record_tile[previous], 0)) begin
        fail("completion order", $sformatf("tile %04h left before tile %04h, which completed first",
                                           record_tile[waiting[order[step]]], record_tile[previous]));
      end
      previous = waiting[order[step]];
    end
    check_packet_counters("completion order counters");
    group_done("completion order");
  endtask

  // LOST HEADERS OF ONE OVERFLOW
  // Three tiles of two contributions are open with one contribution in, and five complete tiles hold
  // the other slots while the stream is held off. On the lane under test a header then waits for a
  // slot, its pixels fill the FIFO behind it, and the second contributions of the three open tiles
  // come while the FIFO is full. Each lost header reaches the scheduler ahead of the waiting header and
  // joins its tile as the second arrival, with lost words and its lane's bit, so all three complete
  // before the stream runs again. The waiting tile's pixels have distinct addresses and nonzero values,
  // so those that reached its packet can be counted from it.
  // The short time-out turns a lost header that never reaches its tile into a flagged packet soon after.
  localparam int LOST_TIMEOUT = 600;
  localparam int LOST_FILL_PIXELS = 48;
  localparam int LOST_PIXELS = 3;

  // Waiting header and its overflow, so that the lane's FIFO is full behind it
  task automatic push_overflow(input int lane, input int record);
    push_header(lane, record, 1);
    for (int pixel = 0; pixel < LOST_FILL_PIXELS; pixel++) begin
      push_pixel(lane, record, $urandom_range(4095, 1), $urandom_range(255, 1), pixel, pixel == LOST_FILL_PIXELS - 1,
                 1'b1);
    end
  endtask

  // A contribution whose header finds the FIFO full, none of whose words reach the core
  task automatic push_lost(input int lane, input int record, input int count);
    push_header(lane, record, count);
    for (int pixel = 0; pixel < LOST_PIXELS; pixel++) begin
      push_pixel(lane, record, 4095, 255, 255 - pixel, pixel == LOST_PIXELS - 1, 1'b0);
    end
  endtask

  // Words of the waiting tile's overflow and of the lost contributions, all dropped at the receiver
  task automatic check_overflow_drops(input string check, input int lane, input int waiting, input int lost,
                                      input logic [31:0] lane_before);
    int          index;
    int          reached;
    logic [31:0] lane_after;
    check_header(check, waiting, 1, 6'(1 << FLAG_LOST_WORDS));
    index = find_packet(record_tile[waiting], 0);
    reached = index >= 0 ? covered_pixels(index) : 0;
    read_register(REG_LANE_DROPPED + 12'(4 * lane), lane_after);
    expect_equal({check, " LANE_DROPPED"}, 16'(lane_after - lane_before),
                 LOST_FILL_PIXELS - reached + lost * (1 + LOST_PIXELS));
  endtask

  task automatic wait_all_slots(input string check);
    int          polls;
    logic [31:0] status;
    status = '0;
    polls = 0;
    while (status[7:0] !== 8'hFF) begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls > 200) begin
        abort_run(check, $sformatf("STATUS 0x%08h, the slots never all fill", status));
      end
    end
  endtask

  task automatic lost_headers_on_lane(input int lane);
    int          opened [3];
    int          fill [5];
    int          waiting;
    int          first_packet;
    logic [31:0] lane_before;
    logic [31:0] core_before;
    logic [31:0] core_after;

    // Open tiles, then complete ones in the other slots
    set_ready(1'b0);
    first_packet = packet_count;
    for (int tile = 0; tile < 3; tile++) begin
      opened[tile] = new_tile(2);
      push_contribution((lane + 1) % 4, opened[tile], 2, 6, ORDER_RANDOM, 1'b1);
    end
    for (int slot = 0; slot < 5; slot++) begin
      fill[slot] = new_tile(1);
      push_contribution((lane + 2 + slot % 2) % 4, fill[slot], 1, 4, ORDER_RASTER, 1'b1);
    end
    wait_lanes_sent();
    wait_all_slots("lost headers slot fill");
    repeat (20) @(posedge core_clk);
    read_register(REG_LANE_DROPPED + 12'(4 * lane), lane_before);
    read_register(REG_CORE_DROPPED + 12'(4 * lane), core_before);

    // Overflow, then three lost headers
    waiting = new_tile(1);
    push_overflow(lane, waiting);
    for (int tile = 0; tile < 3; tile++) begin
      push_lost(lane, opened[tile], 2);
    end
    wait_lanes_sent();
    repeat (20) @(posedge core_clk);
    set_ready(1'b1);
    wait_packets(first_packet + 9, 3 * LOST_TIMEOUT);
    wait_quiet(100);

    // Every lost header is an arrival with lost words, and its header sets its lane.
    for (int slot = 0; slot < 5; slot++) begin
      check_exact($sformatf("lost headers on lane %0d fill", lane), fill[slot]);
    end
    for (int tile = 0; tile < 3; tile++) begin
      record_arrivals[opened[tile]] = 2;
      record_flags[opened[tile]][FLAG_LOST_WORDS] = 1'b1;
    end
    check_exact($sformatf("first lost header on lane %0d", lane), opened[0]);
    check_exact($sformatf("middle lost header on lane %0d", lane), opened[1]);
    check_exact($sformatf("latest lost header on lane %0d", lane), opened[2]);
    check_overflow_drops($sformatf("waiting header on lane %0d", lane), lane, waiting, 3, lane_before);
    read_register(REG_CORE_DROPPED + 12'(4 * lane), core_after);
    expect_equal($sformatf("lost headers on lane %0d CORE_DROPPED", lane), 32'(core_after - core_before), 0);
  endtask

  // LOST HEADERS OF TILES WITH NO SLOT
  // Every slot holds a complete tile while the stream is held off, and every lane overflows behind a
  // waiting header. Then each lane loses the header of a tile of two contributions and that of a tile of
  // one, neither of which holds a slot. The tile of two is remembered as failed, so its second
  // contribution is dropped as late and counted in LATE and CORE_DROPPED. That was its last one, so its
  // ID is released and a third header opens it again. The tile of one is not remembered, and a later
  // header of it opens a new tile. Each pass puts one more idle word between the two lost headers, so
  // that the second loss falls at another point of the lane's lost-header service.
  localparam int NO_SLOT_PASSES = 4;

  task automatic lost_headers_without_slot(input int pass);
    int          fill [8];
    int          waiting [4];
    int          failed [4];
    int          single [4];
    int          again;
    logic [31:0] late_before;
    logic [31:0] lane_before [4];
    logic [31:0] core_before [4];
    logic [31:0] core_after;

    // Overflow behind a waiting header on every lane, then two lost headers each
    hold_all_slots(fill);
    repeat (20) @(posedge core_clk);
    read_register(REG_LATE, late_before);
    for (int lane = 0; lane < 4; lane++) begin
      read_register(REG_LANE_DROPPED + 12'(4 * lane), lane_before[lane]);
      read_register(REG_CORE_DROPPED + 12'(4 * lane), core_before[lane]);
    end
    for (int lane = 0; lane < 4; lane++) begin
      waiting[lane] = new_tile(1);
      failed[lane] = new_tile(2);
      single[lane] = new_tile(1);
      push_overflow(lane, waiting[lane]);
      push_lost(lane, failed[lane], 2);
      lane_idle(lane, pass);
      push_lost(lane, single[lane], 1);
    end
    wait_lanes_sent();
    repeat (20) @(posedge core_clk);
    set_ready(1'b1);
    wait_quiet(100);

    // Packets and drops
    for (int slot = 0; slot < 8; slot++) begin
      check_exact($sformatf("no-slot headers pass %0d fill", pass), fill[slot]);
    end
    for (int lane = 0; lane < 4; lane++) begin
      check_overflow_drops($sformatf("no-slot headers pass %0d waiting header on lane %0d", pass, lane), lane,
                           waiting[lane], 2, lane_before[lane]);
      check_absent($sformatf("no-slot headers pass %0d two-contributor tile on lane %0d", pass, lane), failed[lane]);
      check_absent($sformatf("no-slot headers pass %0d single tile on lane %0d", pass, lane), single[lane]);
    end

    // The failed tile's second contribution is late; the single tile opens again.
    for (int lane = 0; lane < 4; lane++) begin
      again = new_record(record_tile[failed[lane]], 2);
      push_contribution(lane, again, 2, 4, ORDER_RASTER, 1'b1);
      single[lane] = new_record(record_tile[single[lane]], 1);
      push_contribution(lane, single[lane], 1, 4, ORDER_RASTER, 1'b1);
    end
    wait_quiet(100);
    for (int lane = 0; lane < 4; lane++) begin
      check_absent($sformatf("no-slot headers pass %0d late contribution on lane %0d", pass, lane), failed[lane]);
      check_exact($sformatf("no-slot headers pass %0d single tile again on lane %0d", pass, lane), single[lane]);
      read_register(REG_CORE_DROPPED + 12'(4 * lane), core_after);
      expect_equal($sformatf("no-slot headers pass %0d lane %0d CORE_DROPPED", pass, lane),
                   32'(core_after - core_before[lane]), 4);
    end
    check_register($sformatf("no-slot headers pass %0d LATE", pass), REG_LATE, late_before + 32'd4);

    // Released IDs open new tiles.
    for (int lane = 0; lane < 4; lane++) begin
      failed[lane] = new_record(record_tile[failed[lane]], 1);
      push_contribution(lane, failed[lane], 1, 4, ORDER_RASTER, 1'b1);
    end
    wait_quiet(100);
    for (int lane = 0; lane < 4; lane++) begin
      check_exact($sformatf("no-slot headers pass %0d released ID on lane %0d", pass, lane), failed[lane]);
    end
  endtask

  task automatic lost_headers();
    write_register(REG_TIMEOUT, 32'(LOST_TIMEOUT));
    for (int lane = 0; lane < 4; lane++) begin
      lost_headers_on_lane(lane);
    end
    write_register(REG_TIMEOUT, TIMEOUT_RESET);
    for (int pass = 0; pass < NO_SLOT_PASSES; pass++) begin
      lost_headers_without_slot(pass);
    end
    check_register("no slot held after lost headers", REG_STATUS, STATUS_READY);
    check_packet_counters("lost headers counters");
    group_done("lost headers");
  endtask

  // LOST HEADERS OF OPEN TILES
  // Eight tiles of two contributions hold every slot with their first contribution in, three from the
  // next lane and five from the two after it. The lane under test then sends, at the full rate, a header
  // of a new tile that waits for a slot and enough pixels to overflow its FIFO, followed by the second
  // contributions of the three tiles. Their headers are lost one after another, and each one reaches
  // the scheduler ahead of the waiting header and completes its tile at once, with lost words and both
  // lanes. The other five complete when their second contributions come, and the waiting tile then
  // takes a freed slot with the pixels that reached its FIFO, in lane order.
  localparam int JOIN_TIMEOUT = 6000;
  localparam int JOIN_PIXELS = 32;
  localparam int JOIN_WAITING_PIXELS = 112;
  localparam int JOIN_PAUSE_CYCLES = 100;
  localparam int JOIN_GAP_CYCLES = 50;

  // Each of the three packets must begin within this many cycles of its header's loss at the pins. At
  // most two packets of 64 cycles are ahead of it, and a packet on an idle link begins about 30 cycles
  // after its tile completes.
  localparam int JOIN_LEAVE_CYCLES = 300;

  task automatic lost_headers_joining(input int lane);
    int          joined [3];
    int          others [5];
    int          waiting;
    int          prefix;
    int          first_packet;
    int          index;
    int          previous;
    int          reached;
    int          position [3];
    int          intensity [JOIN_WAITING_PIXELS];
    int          weight [JOIN_WAITING_PIXELS];
    longint      lost_cycle [3];
    longint      latency;
    logic [31:0] lane_before;
    logic [31:0] lane_after;
    logic [31:0] core_before;
    logic [31:0] core_after;

    // First contributions, one slot each
    first_packet = packet_count;
    for (int tile = 0; tile < 3; tile++) begin
      joined[tile] = new_tile(2);
      push_contribution((lane + 1) % 4, joined[tile], 2, JOIN_PIXELS, ORDER_RASTER, 1'b1);
    end
    for (int tile = 0; tile < 5; tile++) begin
      others[tile] = new_tile(2);
      push_contribution((lane + 2 + tile % 2) % 4, others[tile], 2, JOIN_PIXELS, ORDER_RANDOM, 1'b1);
    end
    wait_lanes_sent();
    wait_all_slots($sformatf("lost headers joining on lane %0d set-up", lane));
    read_register(REG_LANE_DROPPED + 12'(4 * lane), lane_before);
    read_register(REG_CORE_DROPPED + 12'(4 * lane), core_before);
    repeat (JOIN_PAUSE_CYCLES) @(posedge core_clk);

    // Waiting header, its overflow and the three second contributions, with no idle word
    waiting = new_tile(1);
    push_header(lane, waiting, 1);
    for (int pixel = 0; pixel < JOIN_WAITING_PIXELS; pixel++) begin
      intensity[pixel] = $urandom_range(4095, 1);
      weight[pixel] = $urandom_range(255, 1);
      push_pixel(lane, waiting, intensity[pixel], weight[pixel], pixel, pixel == JOIN_WAITING_PIXELS - 1, 1'b0);
    end
    for (int tile = 0; tile < 3; tile++) begin
      position[tile] = lane_write[lane];
      push_header(lane, joined[tile], 2);
      for (int pixel = 0; pixel < JOIN_PIXELS; pixel++) begin
        push_pixel(lane, joined[tile], $urandom_range(4095, 1), $urandom_range(255, 1), JOIN_PIXELS + pixel,
                   pixel == JOIN_PIXELS - 1, 1'b0);
      end
    end
    for (int tile = 0; tile < 3; tile++) begin
      wait_lane_position(lane, position[tile]);
      lost_cycle[tile] = core_cycle;
    end
    wait_lane_position(lane, lane_write[lane] - 1);
    repeat (JOIN_GAP_CYCLES) @(posedge core_clk);

    // Second contributions of the other five
    for (int tile = 0; tile < 5; tile++) begin
      push_contribution((lane + 3 - tile % 2) % 4, others[tile], 2, JOIN_PIXELS, ORDER_RANDOM, 1'b1);
    end
    wait_packets(first_packet + 9, 2 * JOIN_TIMEOUT);
    wait_quiet(100);

    // Each lost header is the second arrival of its tile, with lost words, and sets its lane.
    previous = -1;
    for (int tile = 0; tile < 3; tile++) begin
      record_arrivals[joined[tile]] = 2;
      record_flags[joined[tile]][FLAG_LOST_WORDS] = 1'b1;
      check_exact($sformatf("lost header joins its tile on lane %0d", lane), joined[tile]);
      index = find_packet(record_tile[joined[tile]], 0);
      if (index >= 0) begin
        latency = packet_start_cycle[index] - lost_cycle[tile];
        if (latency > JOIN_LEAVE_CYCLES) begin
          fail($sformatf("lost header joins at once on lane %0d", lane),
               $sformatf("tile %04h began to leave %0d cycles after its header was lost", record_tile[joined[tile]],
                         latency));
        end
        if (index < previous) begin
          fail($sformatf("lost headers in order on lane %0d", lane),
               $sformatf("tile %04h left before the tile whose header was lost ahead of it",
                         record_tile[joined[tile]]));
        end
        previous = index;
      end
    end
    for (int tile = 0; tile < 5; tile++) begin
      check_exact($sformatf("tiles beside lost headers on lane %0d", lane), others[tile]);
    end

    // The waiting tile holds the pixels that reached the FIFO before it filled.
    index = find_packet(record_tile[waiting], 0);
    reached = index >= 0 ? covered_pixels(index) : 0;
    if (reached >= JOIN_WAITING_PIXELS) begin
      fail($sformatf("lost headers joining on lane %0d set-up", lane), "the waiting tile lost no pixel");
    end
    prefix = new_record(record_tile[waiting], 1);
    record_lanes[prefix][lane] = 1'b1;
    record_arrivals[prefix] = 1;
    record_flags[prefix][FLAG_LOST_WORDS] = 1'b1;
    for (int pixel = 0; pixel < reached; pixel++) begin
      accumulate(prefix, intensity[pixel], weight[pixel], pixel);
    end
    check_exact($sformatf("waiting header beside lost headers on lane %0d", lane), prefix);

    read_register(REG_LANE_DROPPED + 12'(4 * lane), lane_after);
    expect_equal($sformatf("lost headers joining on lane %0d LANE_DROPPED", lane), 16'(lane_after - lane_before),
                 JOIN_WAITING_PIXELS - reached + 3 * (1 + JOIN_PIXELS));
    read_register(REG_CORE_DROPPED + 12'(4 * lane), core_after);
    expect_equal($sformatf("lost headers joining on lane %0d CORE_DROPPED", lane), 32'(core_after - core_before), 0);
    check_register($sformatf("no slot held after lost headers on lane %0d", lane), REG_STATUS, STATUS_READY);
    group_done($sformatf("lost headers joining open tiles on lane %0d", lane));
  endtask

  task automatic run_lost_headers();
    logic [31:0] data;
    clear_errors_and_counters("lost headers");
    check_register("lost headers slots before the first lane", REG_STATUS, STATUS_READY);
    write_register(REG_TIMEOUT, 32'(JOIN_TIMEOUT));
    check_register("lost headers LATE_WINDOW", REG_LATE_WINDOW, LATE_WINDOW_RESET);
    for (int lane = 0; lane < 4; lane++) begin
      lost_headers_joining(lane);
    end
    read_register(REG_ERRORS, data);
    if (data[ERROR_TIMEOUT] !== 1'b0 || data[ERROR_LOST_WORDS] !== 1'b1 || data[ERROR_LANE_DROP] !== 1'b1) begin
      fail("lost headers ERRORS", $sformatf("ERRORS 0x%08h, expected lost words and lane drops without a time-out",
                                            data));
    end
    check_register("lost headers LATE", REG_LATE, 32'h0);
    check_packet_counters("lost headers counters");
    group_done("lost headers of open tiles");
  endtask

  // NUMBERED SINGLE TILES
  // A single tile whose pixels have raster addresses and nonzero values, none of which is added to its
  // record when it is sent. Only a prefix of the pixels reaches the packet when the FIFO overflows, and
  // its length can be read back from the packet.
  int numbered_intensity [4][256];
  int numbered_weight [4][256];

  task automatic push_numbered(input int lane, input int record, input int pixels, input int slot);
    push_header(lane, record, 1);
    for (int pixel = 0; pixel < pixels; pixel++) begin
      numbered_intensity[slot][pixel] = $urandom_range(4095, 1);
      numbered_weight[slot][pixel] = $urandom_range(255, 1);
      push_pixel(lane, record, numbered_intensity[slot][pixel], numbered_weight[slot][pixel], pixel,
                 pixel == pixels - 1, 1'b0);
    end
  endtask

  // The packet must hold the pixels that reached it, and the lost-words flag when some did not.
  task automatic check_numbered(input string check, input int record, input int pixels, input int slot,
                                output int reached);
    int index;
    index = find_packet(record_tile[record], 0);
    reached = index >= 0 ? covered_pixels(index) : 0;
    record_arrivals[record] = 1;
    record_flags[record][FLAG_LOST_WORDS] = reached < pixels;
    for (int pixel = 0; pixel < reached && pixel < pixels; pixel++) begin
      accumulate(record, numbered_intensity[slot][pixel], numbered_weight[slot][pixel], pixel);
    end
    check_exact(check, record);
  endtask

  // LOST HEADER BEHIND A STORED HEADER OF ITS TILE
  // Tile A is open with a contribution from lane 2, and seven complete tiles hold the other slots while
  // the stream is held off. Then, at the full rate, lane 0 sends the first contribution of tile T, lanes
  // 1 and 2 a single tile each and lane 3 a long single tile, and all four headers wait for a slot. Lane 3
  // overflows and goes on with the second contribution of T, three single tiles and the second
  // contribution of A, whose headers are all lost. With no slot free, T's lost header must be served
  // ahead of T's waiting header on lane 0, so T fails and its stored contribution comes late. Lane 3's
  // lost-header queue then moves on, and A's lost header completes A while the stream is still held.
  // The lanes of 64 pixels overflow as well, since a waiting header leaves room for fewer. Each trial
  // starts the lanes a few cycles later and lets the stream run again 100 cycles later than the last.
  localparam int BEHIND_TIMEOUT = 6000;
  localparam int BEHIND_PHASES = 4;
  localparam int BEHIND_HOLDERS = 7;
  localparam int BEHIND_PIXELS = 64;
  localparam int BEHIND_LONG_PIXELS = 128;
  localparam int BEHIND_GAP = 20;
  localparam int BEHIND_LOST = 3;

  // A is sent behind the seven complete tiles, so it begins to leave some 8 x 64 cycles after the stream
  // runs again. Its time-out would come about 4,500 cycles later than that.
  localparam int BEHIND_LEAVE_CYCLES = 1000;

  task automatic lost_header_behind_stored_trial(input int phase);
    int          held;
    int          holders [BEHIND_HOLDERS];
    int          twin;
    int          waiting [3];
    int          single [BEHIND_LOST];
    int          pixels [3];
    int          reached [3];
    int          first_packet;
    int          index;
    longint      ready_cycle;
    longint      limit;
    string       check;
    logic [31:0] late_before;
    logic [31:0] malformed_before;
    logic [31:0] lane_before [4];
    logic [31:0] core_before [4];
    logic [31:0] lane_after;
    logic [31:0] core_after;

    check = $sformatf("lost header behind a stored header, phase %0d", phase);
    pixels = '{BEHIND_PIXELS, BEHIND_PIXELS, BEHIND_LONG_PIXELS};
    wait_quiet(50);
    check_register({check, " slots before"}, REG_STATUS, STATUS_READY);
    read_register(REG_LATE, late_before);
    read_register(REG_MALFORMED, malformed_before);
    for (int lane = 0; lane < 4; lane++) begin
      read_register(REG_LANE_DROPPED + 12'(4 * lane), lane_before[lane]);
      read_register(REG_CORE_DROPPED + 12'(4 * lane), core_before[lane]);
    end
    first_packet = packet_count;

    // Tile A and the seven complete tiles
    held = new_tile(2);
    push_contribution(2, held, 2, BEHIND_PIXELS, ORDER_RASTER, 1'b1);
    set_ready(1'b0);
    for (int tile = 0; tile < BEHIND_HOLDERS; tile++) begin
      holders[tile] = new_tile(1);
      push_contribution(2 + tile % 2, holders[tile], 1, 16, ORDER_RASTER, 1'b1);
    end
    wait_all_slots({check, " slot fill"});
    repeat (100 + 7 * phase) @(posedge core_clk);

    // Waiting headers, then lane 3's lost headers
    twin = new_tile(2);
    push_contribution(0, twin, 2, BEHIND_PIXELS, ORDER_RASTER, 1'b1);
    for (int lane = 1; lane < 4; lane++) begin
      waiting[lane - 1] = new_tile(1);
      push_numbered(lane, waiting[lane - 1], pixels[lane - 1], lane - 1);
    end
    lane_idle(3, BEHIND_GAP);
    push_header(3, twin, 2);
    for (int pixel = 0; pixel < BEHIND_PIXELS; pixel++) begin
      push_pixel(3, twin, 4095, 255, 255 - pixel, pixel == BEHIND_PIXELS - 1, 1'b0);
    end
    for (int tile = 0; tile < BEHIND_LOST; tile++) begin
      single[tile] = new_tile(1);
      push_header(3, single[tile], 1);
      for (int pixel = 0; pixel < BEHIND_PIXELS; pixel++) begin
        push_pixel(3, single[tile], 2000, 100, pixel, pixel == BEHIND_PIXELS - 1, 1'b0);
      end
    end
    push_header(3, held, 2);
    for (int pixel = 0; pixel < BEHIND_PIXELS; pixel++) begin
      push_pixel(3, held, 4095, 255, 255 - pixel, pixel == BEHIND_PIXELS - 1, 1'b0);
    end
    record_arrivals[held] = 2;
    record_flags[held][FLAG_LOST_WORDS] = 1'b1;
    wait_lanes_sent();
    repeat (50 + 100 * phase) @(posedge core_clk);
    set_ready(1'b1);
    ready_cycle = core_cycle;

    // A must not need its time-out, but the wait covers it so that a late A is seen.
    limit = core_cycle + BEHIND_TIMEOUT + 1000;
    while (find_packet(record_tile[held], 0, first_packet) < 0 && core_cycle < limit) begin
      @(posedge core_clk);
    end
    wait_quiet(100);

    // Packets
    for (int tile = 0; tile < BEHIND_HOLDERS; tile++) begin
      check_exact({check, " complete tile"}, holders[tile]);
    end
    check_exact({check, " tile A"}, held);
    index = find_packet(record_tile[held], 0, first_packet);
    if (index >= 0) begin
      $display("%s: tile A began to leave %0d cycles after the stream ran again, as packet %0d of the trial", check,
               packet_start_cycle[index] - ready_cycle, index - first_packet);
      if (packet_start_cycle[index] - ready_cycle > BEHIND_LEAVE_CYCLES) begin
        fail({check, " tile A leaves at once"},
             $sformatf("tile %04h began to leave %0d cycles after the stream ran again", record_tile[held],
                       packet_start_cycle[index] - ready_cycle));
      end
      if (index != first_packet + BEHIND_HOLDERS) begin
        fail({check, " tile A in completion order"},
             $sformatf("tile %04h left as packet %0d, expected %0d right behind the complete tiles", record_tile[held],
                       index - first_packet, BEHIND_HOLDERS));
      end
    end
    check_absent({check, " tile T"}, twin);
    for (int tile = 0; tile < BEHIND_LOST; tile++) begin
      check_absent({check, " lost single tile"}, single[tile]);
    end
    for (int lane = 1; lane < 4; lane++) begin
      check_numbered($sformatf("%s waiting tile on lane %0d", check, lane), waiting[lane - 1], pixels[lane - 1],
                     lane - 1, reached[lane - 1]);
    end
    $display("%s: the waiting tiles on lanes 1 to 3 kept %0d, %0d and %0d pixels", check, reached[0], reached[1],
             reached[2]);
    if (reached[2] >= BEHIND_LONG_PIXELS) begin
      fail({check, " set-up"}, "lane 3 lost no pixel of its long tile");
    end

    // Counters: T's stored contribution is late, and every other word is counted where it was dropped.
    check_register({check, " LATE"}, REG_LATE, late_before + 32'd1);
    check_register({check, " MALFORMED"}, REG_MALFORMED, malformed_before);
    read_register(REG_LANE_DROPPED, lane_after);
    read_register(REG_CORE_DROPPED, core_after);
    expect_equal({check, " lane 0 dropped words"}, 16'(lane_after - lane_before[0]) + (core_after - core_before[0]),
                 BEHIND_PIXELS);
    for (int lane = 1; lane < 4; lane++) begin
      read_register(REG_LANE_DROPPED + 12'(4 * lane), lane_after);
      read_register(REG_CORE_DROPPED + 12'(4 * lane), core_after);
      expect_equal($sformatf("%s LANE_DROPPED%0d", check, lane), 16'(lane_after - lane_before[lane]),
                   pixels[lane - 1] - reached[lane - 1] + (lane == 3 ? (BEHIND_LOST + 2) * (1 + BEHIND_PIXELS) : 0));
      expect_equal($sformatf("%s CORE_DROPPED%0d", check, lane), core_after - core_before[lane], 0);
    end

    // T's entry is released, and the single tiles were never entered.
    twin = new_record(record_tile[twin], 1);
    push_contribution(0, twin, 1, 4, ORDER_RANDOM, 1'b1);
    for (int tile = 0; tile < BEHIND_LOST; tile++) begin
      single[tile] = new_record(record_tile[single[tile]], 1);
      push_contribution(1 + tile, single[tile], 1, 4, ORDER_RANDOM, 1'b1);
    end
    wait_quiet(100);
    check_exact({check, " tile T opens again"}, twin);
    for (int tile = 0; tile < BEHIND_LOST; tile++) begin
      check_exact({check, " lost single tile opens again"}, single[tile]);
    end
    check_register({check, " slots after"}, REG_STATUS, STATUS_READY);
  endtask

  task automatic lost_header_behind_stored();
    logic [31:0] data;
    write_register(REG_TIMEOUT, 32'(BEHIND_TIMEOUT));
    check_register("lost header behind a stored header LATE_WINDOW", REG_LATE_WINDOW, LATE_WINDOW_RESET);
    write_register(REG_ERRORS, 32'h3FF);
    for (int phase = 0; phase < BEHIND_PHASES; phase++) begin
      lost_header_behind_stored_trial(phase);
    end
    read_register(REG_ERRORS, data);
    if (data[ERROR_TIMEOUT] !== 1'b0) begin
      fail("lost header behind a stored header ERRORS", $sformatf("ERRORS 0x%08h has the time-out bit", data));
    end
    write_register(REG_TIMEOUT, TIMEOUT_RESET);
    check_packet_counters("lost header behind a stored header counters");
    group_done("lost header behind a stored header of its tile");
  endtask

  // FAILED-ID LIST
  // The bench's copy of the list's replacement rule (Interface, section Tiles and slots), for groups that
  // start from a core reset. A free entry is taken lowest first, so the list fills in entry order after
  // the reset. No entry expires within such a group, since LATE_WINDOW stays at its reset value.
  int list_tile [FAILED_ENTRIES];
  int list_owed [FAILED_ENTRIES];
  bit list_valid [FAILED_ENTRIES];
  int list_written = FAILED_ENTRIES - 1;

  function automatic void list_clear();
    for (int entry = 0; entry < FAILED_ENTRIES; entry++) begin
      list_valid[entry] = 1'b0;
    end
    list_written = FAILED_ENTRIES - 1;
  endfunction

  // Enters a failed tile and returns the tile ID that it pushes out, or -1.
  function automatic int list_enter(input int tile, input int owed);
    int entry;
    int pushed;
    entry = -1;
    for (int index = 0; index < FAILED_ENTRIES && entry < 0; index++) begin
      if (!list_valid[index]) begin
        entry = index;
      end
    end
    for (int step = 1; step < FAILED_ENTRIES && entry < 0; step++) begin
      if (list_owed[(list_written + step) % FAILED_ENTRIES] == 0) begin
        entry = (list_written + step) % FAILED_ENTRIES;
      end
    end
    if (entry < 0) begin
      entry = (list_written + 1) % FAILED_ENTRIES;
    end
    pushed = list_valid[entry] ? list_tile[entry] : -1;
    list_tile[entry] = tile;
    list_owed[entry] = owed;
    list_valid[entry] = 1'b1;
    list_written = entry;
    return pushed;
  endfunction

  // A header of the tile: returns whether it is late, and releases the entry after its last owed contribution.
  function automatic bit list_late(input int tile);
    for (int entry = 0; entry < FAILED_ENTRIES; entry++) begin
      if (list_valid[entry] && list_tile[entry] == tile) begin
        if (list_owed[entry] > 0) begin
          list_owed[entry]--;
          list_valid[entry] = list_owed[entry] != 0;
        end
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // FAILED TILES WHOSE OTHER CONTRIBUTIONS WAIT
  // After a core reset has emptied the failed-ID list, eight complete tiles hold every slot while the
  // stream is held off. Lane 0 then sends a long single tile, whose header waits and whose pixels fill
  // the FIFO, and each further lane a short single tile, whose header waits as well. Right behind the
  // long tile come tiles of two contributions of four words, one on lane 0 and the other on a further
  // lane in step with it, one tile after the other. Every lane 0 header is lost while its tile holds no
  // slot, so the tile fails and owes the contribution that waits behind the short tile on the other lane.
  // All lost headers are answered before the stream runs again, and up to twelve tiles are remembered
  // together, so their stored contributions are dropped as late. With more tiles, each further failure
  // finds every entry owing and pushes out the entry after the one written last. The stored contribution
  // of a tile pushed out then opens it, and it leaves by time-out with one arrival of two. The bench's
  // copy of the list says which tiles these are. Fourteen tiles exceed what the list is sized for, a limit
  // that the specification states (section Slot states).
  localparam int OWED_TIMEOUT = 6000;
  localparam int OWED_MAX = 16;
  localparam int OWED_LONG_PIXELS = 60;
  localparam int OWED_PIXELS = 3;

  task automatic owed_failures(input string check, input int tiles, input int lanes);
    int          fill [8];
    int          waiting [4];
    int          failed [OWED_MAX];
    int          probe [OWED_MAX];
    int          lane_of [OWED_MAX];
    bit          pushed [OWED_MAX];
    int          sent [4];
    int          late;
    int          late_on_lane [4];
    int          reopened;
    int          reached;
    int          given_up;
    string       outcomes;
    longint      limit;
    logic [31:0] status;
    logic [31:0] late_before;
    logic [31:0] malformed_before;
    logic [31:0] lane_before [4];
    logic [31:0] core_before [4];
    logic [31:0] lane_after;
    logic [31:0] core_after;
    logic [31:0] data;

    wait_quiet(50);
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_ready({check, " reset"});
    write_register(REG_TIMEOUT, 32'(OWED_TIMEOUT));
    check_register({check, " LATE_WINDOW"}, REG_LATE_WINDOW, LATE_WINDOW_RESET);
    read_register(REG_LATE, late_before);
    read_register(REG_MALFORMED, malformed_before);
    for (int lane = 0; lane < 4; lane++) begin
      read_register(REG_LANE_DROPPED + 12'(4 * lane), lane_before[lane]);
      read_register(REG_CORE_DROPPED + 12'(4 * lane), core_before[lane]);
    end

    // Every slot held
    set_ready(1'b0);
    for (int slot = 0; slot < 8; slot++) begin
      fill[slot] = new_tile(1);
      push_contribution(slot % 4, fill[slot], 1, 16, ORDER_RASTER, 1'b1);
    end
    wait_all_slots({check, " slot fill"});
    repeat (100) @(posedge core_clk);

    // Waiting headers, then the tiles in step
    waiting[0] = new_tile(1);
    push_numbered(0, waiting[0], OWED_LONG_PIXELS, 0);
    sent[0] = 1 + OWED_LONG_PIXELS;
    for (int lane = 1; lane <= lanes; lane++) begin
      waiting[lane] = new_tile(1);
      push_contribution(lane, waiting[lane], 1, OWED_PIXELS, ORDER_RANDOM, 1'b1);
      sent[lane] = 1 + OWED_PIXELS;
    end
    for (int tile = 0; tile < tiles; tile++) begin
      failed[tile] = new_tile(2);
      lane_of[tile] = lanes == 2 ? 1 + 2 * tile / tiles : 1 + tile % lanes;
      lane_idle(lane_of[tile], sent[0] - sent[lane_of[tile]]);
      push_contribution(lane_of[tile], failed[tile], 2, OWED_PIXELS, ORDER_RANDOM, 1'b1);
      sent[lane_of[tile]] = sent[0] + 1 + OWED_PIXELS;
      push_header(0, failed[tile], 2);
      for (int pixel = 0; pixel < OWED_PIXELS; pixel++) begin
        push_pixel(0, failed[tile], 4095, 255, 255 - pixel, pixel == OWED_PIXELS - 1, 1'b0);
      end
      sent[0] += 1 + OWED_PIXELS;
    end
    wait_lanes_sent();
    repeat (100) @(posedge core_clk);
    set_ready(1'b1);
    wait_quiet(150);

    // Expected list: the lost headers fail their tiles in lane 0's order, then the stored contributions come.
    list_clear();
    for (int tile = 0; tile < tiles; tile++) begin
      pushed[tile] = 1'b0;
    end
    for (int tile = 0; tile < tiles; tile++) begin
      given_up = list_enter(record_tile[failed[tile]], 1);
      for (int other = 0; other < tile; other++) begin
        pushed[other] |= record_tile[failed[other]] == given_up;
      end
    end
    late = 0;
    late_on_lane = '{0, 0, 0, 0};
    reopened = 0;
    outcomes = "";
    for (int tile = 0; tile < tiles; tile++) begin
      if (list_late(record_tile[failed[tile]])) begin
        late++;
        late_on_lane[lane_of[tile]]++;
      end else if (pushed[tile]) begin
        reopened++;
        outcomes = {outcomes, $sformatf(" %0d", tile)};
      end else begin
        fail({check, " set-up"}, $sformatf("tile %0d is neither remembered nor pushed out", tile));
      end
    end
    for (int tile = 0; tile < tiles; tile++) begin
      if (pushed[tile]) begin
        void'(list_enter(record_tile[failed[tile]], 0));
      end
    end
    $display("%s: %0d tiles pushed out of the list's %0d entries:%s", check, reopened, FAILED_ENTRIES, outcomes);

    // A tile pushed out holds its slot until its time-out, which the wait covers.
    limit = core_cycle + OWED_TIMEOUT + 1000;
    status = '1;
    while (status[7:0] != '0 && core_cycle < limit) begin
      read_register(REG_STATUS, status);
    end
    wait_quiet(100);

    // Packets
    for (int slot = 0; slot < 8; slot++) begin
      check_exact({check, " fill"}, fill[slot]);
    end
    for (int lane = 1; lane <= lanes; lane++) begin
      check_exact($sformatf("%s waiting tile on lane %0d", check, lane), waiting[lane]);
    end
    check_numbered({check, " waiting tile on lane 0"}, waiting[0], OWED_LONG_PIXELS, 0, reached);
    if (reached >= OWED_LONG_PIXELS) begin
      fail({check, " set-up"}, "lane 0 lost no pixel of its long tile");
    end
    for (int tile = 0; tile < tiles; tile++) begin
      if (pushed[tile]) begin
        record_flags[failed[tile]][FLAG_TIMEOUT] = 1'b1;
        record_lanes[failed[tile]] = 4'(1 << lane_of[tile]);
        check_exact($sformatf("%s tile %0d pushed out", check, tile), failed[tile]);
      end else begin
        check_absent($sformatf("%s failed tile %0d", check, tile), failed[tile]);
      end
    end

    // Every word once: lane 0 loses the long tile's overflow and every lost contribution, and the other
    // lanes drop the pixels of each late contribution.
    check_register({check, " LATE"}, REG_LATE, late_before + 32'(late));
    check_register({check, " MALFORMED"}, REG_MALFORMED, malformed_before);
    read_register(REG_LANE_DROPPED, lane_after);
    read_register(REG_CORE_DROPPED, core_after);
    expect_equal({check, " LANE_DROPPED0"}, 16'(lane_after - lane_before[0]),
                 OWED_LONG_PIXELS - reached + tiles * (1 + OWED_PIXELS));
    expect_equal({check, " CORE_DROPPED0"}, core_after - core_before[0], 0);
    for (int lane = 1; lane < 4; lane++) begin
      read_register(REG_LANE_DROPPED + 12'(4 * lane), lane_after);
      read_register(REG_CORE_DROPPED + 12'(4 * lane), core_after);
      expect_equal($sformatf("%s LANE_DROPPED%0d", check, lane), 16'(lane_after - lane_before[lane]), 0);
      expect_equal($sformatf("%s CORE_DROPPED%0d", check, lane), core_after - core_before[lane],
                   OWED_PIXELS * late_on_lane[lane]);
    end
    read_register(REG_ERRORS, data);
    if (data[ERROR_TIMEOUT] !== (reopened > 0)) begin
      fail({check, " ERRORS"}, $sformatf("ERRORS 0x%08h, expected the time-out bit only with a tile pushed out", data));
    end
    check_register({check, " slots after"}, REG_STATUS, STATUS_READY);

    // The owed contributions released every entry, and a tile pushed out is remembered for its time-out.
    read_register(REG_LATE, late_before);
    late = 0;
    for (int tile = 0; tile < tiles; tile++) begin
      probe[tile] = new_record(record_tile[failed[tile]], 1);
      push_contribution(1 + tile % 3, probe[tile], 1, 4, ORDER_RASTER, 1'b1);
    end
    wait_quiet(100);
    for (int tile = 0; tile < tiles; tile++) begin
      if (list_late(record_tile[failed[tile]])) begin
        late++;
        if (packets_of(record_tile[failed[tile]]) != int'(pushed[tile])) begin
          fail($sformatf("%s tile %0d remembered", check, tile),
               $sformatf("tile %04h left %0d times, expected %0d", record_tile[failed[tile]],
                         packets_of(record_tile[failed[tile]]), pushed[tile]));
        end
      end else begin
        check_exact_at($sformatf("%s tile %0d opens again", check, tile), probe[tile], pushed[tile], 1 + pushed[tile]);
      end
    end
    check_register({check, " LATE of the new tiles"}, REG_LATE, late_before + 32'(late));
    write_register(REG_TIMEOUT, TIMEOUT_RESET);
    check_packet_counters({check, " counters"});
  endtask

  // LOST HEADERS WITH THE FAILED-ID LIST FULL
  // After a core reset, eight single tiles hold every slot while the stream is held off. Lane 0 then
  // sends at the full rate a single tile A, whose header waits for a slot, the first contributions of
  // tiles T1 to T8 of two contributions, which are stored behind A until T8's overflows the FIFO, and the
  // second contributions of T1 to T8 and the first of T9 to T13, whose headers are all lost. Each lost
  // header fails its tile, so the thirteenth finds every entry owing. It must not be held back, because
  // the contributions that would release an entry are stored behind A in the same FIFO, and lane 0 would
  // then stop until LATE_WINDOW ends. The bench's copy of the list gives the tile pushed out, which its
  // stored contribution opens and which leaves by time-out, and the tiles whose stored contributions are
  // late. When the stream runs again, A must leave behind the held tiles, and the single tiles that lane 0
  // sends after it must leave as well, with no word dropped.
  localparam int FULL_TIMEOUT = 6000;
  localparam int FULL_TILES = 13;
  localparam int FULL_STORED = 8;
  localparam int FULL_PIXELS = 3;
  localparam int FULL_LONG_PIXELS = 30;
  localparam int FULL_PAUSE_CYCLES = 300;
  localparam int FULL_NEW_TILES = 4;
  localparam int FULL_NEW_PIXELS = 40;

  // A leaves about 600 cycles after the stream runs again, behind the eight held tiles.
  localparam int FULL_LEAVE_CYCLES = 2000;

  task automatic lost_headers_list_full();
    string       check;
    int          fill [8];
    int          single;
    int          failed [FULL_TILES];
    int          probe [FULL_TILES];
    bit          pushed [FULL_TILES];
    int          fresh [FULL_NEW_TILES];
    int          given_up;
    int          index;
    int          late;
    int          late_pixels;
    int          reopened;
    string       outcomes;
    longint      ready_cycle;
    longint      sent_cycle;
    longint      limit;
    longint      dropped_before;
    longint      dropped_after;
    logic [31:0] status;
    logic [31:0] late_before;
    logic [31:0] malformed_before;
    logic [31:0] lane_before [4];
    logic [31:0] core_before [4];
    logic [31:0] lane_after;
    logic [31:0] core_after;
    logic [31:0] errors;

    check = "lost headers with the failed-ID list full";
    wait_quiet(50);
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_ready({check, " reset"});
    write_register(REG_TIMEOUT, 32'(FULL_TIMEOUT));
    check_register({check, " LATE_WINDOW"}, REG_LATE_WINDOW, LATE_WINDOW_RESET);
    read_register(REG_LATE, late_before);
    read_register(REG_MALFORMED, malformed_before);
    for (int lane = 0; lane < 4; lane++) begin
      read_register(REG_LANE_DROPPED + 12'(4 * lane), lane_before[lane]);
      read_register(REG_CORE_DROPPED + 12'(4 * lane), core_before[lane]);
    end
    hold_all_slots(fill);
    repeat (20) @(posedge core_clk);

    // Tile A and the stored contributions, then the lost headers
    single = new_tile(1);
    push_contribution(0, single, 1, FULL_PIXELS, ORDER_RASTER, 1'b1);
    for (int tile = 0; tile < FULL_TILES; tile++) begin
      failed[tile] = new_tile(2);
    end
    for (int tile = 0; tile < FULL_STORED; tile++) begin
      push_contribution(0, failed[tile], 2, tile == FULL_STORED - 1 ? FULL_LONG_PIXELS : FULL_PIXELS, ORDER_RASTER,
                        1'b1);
    end
    for (int tile = 0; tile < FULL_TILES; tile++) begin
      push_lost(0, failed[tile], 2);
    end
    wait_lanes_sent();
    repeat (FULL_PAUSE_CYCLES) @(posedge core_clk);
    set_ready(1'b1);
    ready_cycle = core_cycle;

    // Expected list: every lost header is answered before a stored contribution comes.
    list_clear();
    for (int tile = 0; tile < FULL_TILES; tile++) begin
      pushed[tile] = 1'b0;
    end
    for (int tile = 0; tile < FULL_TILES; tile++) begin
      given_up = list_enter(record_tile[failed[tile]], 1);
      for (int other = 0; other < tile; other++) begin
        pushed[other] |= record_tile[failed[other]] == given_up;
      end
    end
    late = 0;
    late_pixels = 0;
    reopened = 0;
    outcomes = "";
    for (int tile = 0; tile < FULL_STORED; tile++) begin
      if (list_late(record_tile[failed[tile]])) begin
        late++;
        late_pixels += tile == FULL_STORED - 1 ? FULL_LONG_PIXELS : FULL_PIXELS;
      end else if (pushed[tile]) begin
        reopened++;
        outcomes = {outcomes, $sformatf(" T%0d", tile + 1)};
      end else begin
        fail({check, " set-up"}, $sformatf("T%0d is neither remembered nor pushed out", tile + 1));
      end
    end
    if (pushed[FULL_STORED - 1]) begin
      fail({check, " set-up"}, "the tile with the long contribution is pushed out");
    end
    for (int tile = 0; tile < FULL_STORED; tile++) begin
      if (pushed[tile]) begin
        void'(list_enter(record_tile[failed[tile]], 0));
      end
    end
    $display("%s: pushed out%s, %0d stored contributions late", check, outcomes, late);

    // A leaves behind the held tiles.
    limit = ready_cycle + FULL_LEAVE_CYCLES;
    while (find_packet(record_tile[single], 0) < 0 && core_cycle < limit) begin
      @(posedge core_clk);
    end
    index = find_packet(record_tile[single], 0);
    if (index < 0) begin
      fail({check, " tile A leaves"}, $sformatf("tile %04h has not left %0d cycles after the stream ran again",
                                                record_tile[single], FULL_LEAVE_CYCLES));
    end else begin
      $display("%s: tile A began to leave %0d cycles after the stream ran again", check,
               packet_start_cycle[index] - ready_cycle);
    end

    // New single tiles on lane 0
    repeat (100) @(posedge core_clk);
    read_lane_dropped(0, dropped_before);
    for (int tile = 0; tile < FULL_NEW_TILES; tile++) begin
      fresh[tile] = new_tile(1);
      push_contribution(0, fresh[tile], 1, FULL_NEW_PIXELS, ORDER_RANDOM, 1'b1);
    end
    wait_lanes_sent();
    sent_cycle = core_cycle;
    limit = sent_cycle + FULL_LEAVE_CYCLES;
    while (find_packet(record_tile[fresh[FULL_NEW_TILES - 1]], 0) < 0 && core_cycle < limit) begin
      @(posedge core_clk);
    end
    for (int tile = 0; tile < FULL_NEW_TILES; tile++) begin
      if (find_packet(record_tile[fresh[tile]], 0) < 0) begin
        fail({check, " new tile leaves"}, $sformatf("tile %04h has not left %0d cycles after its last word",
                                                    record_tile[fresh[tile]], FULL_LEAVE_CYCLES));
      end
    end
    read_lane_dropped(0, dropped_after);
    expect_equal({check, " words of the new tiles dropped"}, dropped_after - dropped_before, 0);

    // The tile pushed out holds its slot until its time-out.
    limit = ready_cycle + FULL_TIMEOUT + 2000;
    status = '1;
    while (status[7:0] != '0 && core_cycle < limit) begin
      read_register(REG_STATUS, status);
    end
    wait_quiet(100);

    // Packets
    for (int slot = 0; slot < 8; slot++) begin
      check_exact({check, " fill"}, fill[slot]);
    end
    check_exact({check, " tile A"}, single);
    for (int tile = 0; tile < FULL_NEW_TILES; tile++) begin
      check_exact({check, " new tile"}, fresh[tile]);
    end
    for (int tile = 0; tile < FULL_TILES; tile++) begin
      if (pushed[tile]) begin
        record_flags[failed[tile]][FLAG_TIMEOUT] = 1'b1;
        check_exact($sformatf("%s T%0d pushed out", check, tile + 1), failed[tile]);
      end else begin
        check_absent($sformatf("%s T%0d", check, tile + 1), failed[tile]);
      end
    end

    // Lane 0 drops every lost contribution, T8's overflow and the pixels of the late contributions. Which
    // of T8's pixels are stored is left to the FIFO, so lane 0 is judged by its sum.
    check_register({check, " LATE"}, REG_LATE, late_before + 32'(late));
    check_register({check, " MALFORMED"}, REG_MALFORMED, malformed_before);
    read_register(REG_LANE_DROPPED, lane_after);
    read_register(REG_CORE_DROPPED, core_after);
    expect_equal({check, " lane 0 dropped words"}, 16'(lane_after - lane_before[0]) + (core_after - core_before[0]),
                 FULL_TILES * (1 + LOST_PIXELS) + late_pixels);
    if (16'(lane_after - lane_before[0]) <= FULL_TILES * (1 + LOST_PIXELS)) begin
      fail({check, " set-up"}, "T8's first contribution did not overflow the FIFO");
    end
    for (int lane = 1; lane < 4; lane++) begin
      read_register(REG_LANE_DROPPED + 12'(4 * lane), lane_after);
      read_register(REG_CORE_DROPPED + 12'(4 * lane), core_after);
      expect_equal($sformatf("%s LANE_DROPPED%0d", check, lane), 16'(lane_after - lane_before[lane]), 0);
      expect_equal($sformatf("%s CORE_DROPPED%0d", check, lane), core_after - core_before[lane], 0);
    end
    errors = '0;
    errors[ERROR_TIMEOUT] = reopened > 0;
    errors[ERROR_LATE] = late > 0;
    errors[ERROR_LANE_DROP] = 1'b1;
    errors[ERROR_CORE_DROP] = late > 0;
    check_register({check, " ERRORS"}, REG_ERRORS, errors);
    check_register({check, " slots after"}, REG_STATUS, STATUS_READY);

    // A released entry lets its tile open again, and an owing or timed-out one drops it as late.
    read_register(REG_LATE, late_before);
    late = 0;
    for (int tile = 0; tile < FULL_TILES; tile++) begin
      probe[tile] = new_record(record_tile[failed[tile]], 1);
      push_contribution(1 + tile % 3, probe[tile], 1, 4, ORDER_RASTER, 1'b1);
    end
    wait_quiet(100);
    for (int tile = 0; tile < FULL_TILES; tile++) begin
      if (list_late(record_tile[failed[tile]])) begin
        late++;
        if (packets_of(record_tile[failed[tile]]) != int'(pushed[tile])) begin
          fail($sformatf("%s T%0d remembered", check, tile + 1),
               $sformatf("tile %04h left %0d times, expected %0d", record_tile[failed[tile]],
                         packets_of(record_tile[failed[tile]]), pushed[tile]));
        end
      end else begin
        check_exact_at($sformatf("%s T%0d opens again", check, tile + 1), probe[tile], pushed[tile], 1 + pushed[tile]);
      end
    end
    check_register({check, " LATE of the new tiles"}, REG_LATE, late_before + 32'(late));
    write_register(REG_TIMEOUT, TIMEOUT_RESET);
    check_packet_counters({check, " counters"});
    group_done(check);
  endtask

  task automatic run_failed_tiles();
    lost_header_behind_stored();
    owed_failures("failed tiles whose contributions wait", 10, 2);
    group_done("failed tiles whose other contributions wait in a FIFO");
    owed_failures("more failed tiles than the list holds", 14, 3);
    group_done("more failed tiles than the failed-ID list holds");
    lost_headers_list_full();
  endtask

  // STALLS WITH THE LANES IN STEP
  // Every lane at 1.0 GHz in phase sends single-contributor tiles of 257 words in raster order, so four
  // tiles complete together every 289 core cycles and their packets fill 256 of them. A 48-cycle stall
  // comes every other tile, since the 33 spare cycles of one tile do not work off its backlog, and the
  // stalls start at phases spread over a whole tile.
  localparam int STALL_TILES = 50;
  localparam int STALL_PHASES = 24;
  localparam int STALL_CYCLES = 48;
  localparam int TILE_WORDS = 257;

  task automatic run_stall();
    int          record;
    int          base;
    int          offset;
    longint      held_before;
    longint      dropped_before [4];
    longint      dropped_after;

    // Lanes in step
    batch_size = 0;
    @(posedge rx_clk[0]);
    base = lane_write[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_write[lane] != base || lane_read[lane] != lane_read[0]) begin
        abort_run("in-step stalls set-up", "the lanes do not start from one queue position");
      end
    end
    for (int tile = 0; tile < STALL_TILES; tile++) begin
      for (int lane = 0; lane < 4; lane++) begin
        record = new_tile(1);
        push_contribution(lane, record, 1, TILE_WORDS - 1, ORDER_RASTER, 1'b1);
        batch_add(record);
      end
    end
    wait_lane_position(0, base);
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_read[lane] != lane_read[0]) begin
        fail("in-step stalls set-up", $sformatf("lane %0d sends its first word apart from lane 0", lane));
      end
    end

    // One stall a phase
    for (int lane = 0; lane < 4; lane++) begin
      read_lane_dropped(lane, dropped_before[lane]);
    end
    for (int phase = 0; phase < STALL_PHASES; phase++) begin
      offset = TILE_WORDS * phase / STALL_PHASES;
      wait_lane_position(0, base + TILE_WORDS * (2 * phase + 2) + offset);
      held_before = held_beat_cycles;
      stall(STALL_CYCLES);
      repeat (300) @(posedge core_clk);
      if (held_beat_cycles == held_before) begin
        fail("in-step stalls set-up", $sformatf("the stall %0d words into a tile held no beat", offset));
      end
      for (int lane = 0; lane < 4; lane++) begin
        read_lane_dropped(lane, dropped_after);
        if (dropped_after != dropped_before[lane]) begin
          fail("in-step stall drops", $sformatf("a %0d-cycle stall %0d words into a tile drops %0d words of lane %0d",
                                                STALL_CYCLES, offset, dropped_after - dropped_before[lane], lane));
        end
        dropped_before[lane] = dropped_after;
      end
    end
    wait_quiet(150);

    check_batch_exact("in-step stalls");
    for (int lane = 0; lane < 4; lane++) begin
      check_register($sformatf("in-step stalls LANE_DROPPED%0d", lane), REG_LANE_DROPPED + 12'(4 * lane), 32'h0);
      check_register($sformatf("in-step stalls CORE_DROPPED%0d", lane), REG_CORE_DROPPED + 12'(4 * lane), 32'h0);
    end
    check_register("in-step stalls ERRORS", REG_ERRORS, 32'h0);
    check_packet_counters("in-step stall counters");
    group_done("48-cycle stalls with the lanes in step");
  endtask

  // RECOVERY AFTER A LONG STALL
  // Reference traffic at the full lane rate from abutting cameras, so that every tile carries 256 pixels
  // and the stream runs at 88% of its rate, with TIMEOUT at its reset value and one long stall. Words
  // may be lost during the stall and the catch-up after it, and then no more. The case generator checks
  // its case against the same stall and allowance.
  localparam int RECOVERY_STALL_START = 3000;
  localparam int RECOVERY_STALL_CYCLES = 1500;
  localparam int RECOVERY_TILES_CHECKED = 60;

  // Eight packets of 64 cycles and a full lane FIFO of 36 words, worked off at the read margin of 0.111
  // words a cycle, take about 840 cycles.
  localparam int RECOVERY_ALLOWANCE = 1000;

  // A tile that completes behind the seven other slots waits for their packets and then starts its own.
  localparam int RECOVERY_LATENCY = 8 * 64;

  task automatic run_recovery();
    int          rows;
    int          tiles;
    int          tile_id;
    int          index;
    int          boundary;
    int          checked;
    int          missing;
    int          slowest;
    int          latency;
    int          first_row [65536];
    int          base [4];
    longint      start_cycle;
    longint      dropped_catch_up;
    longint      dropped_end;

    load_case("recovery", rows, tiles);
    check_register("recovery TIMEOUT", REG_TIMEOUT, TIMEOUT_RESET);
    for (int row = 1; row <= rows; row++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [29:0] word;
        word = workload_rows[row][30 * lane +: 30];
        if (word[29:28] == KIND_HEADER && first_row[word[27:12]] == 0) begin
          first_row[word[27:12]] = row;
        end
      end
    end

    // Traffic with one stall
    for (int lane = 0; lane < 4; lane++) begin
      base[lane] = lane_write[lane];
    end
    for (int row = 1; row <= rows; row++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_push(lane, workload_rows[row][30 * lane +: 30]);
      end
    end
    start_cycle = core_cycle;
    while (core_cycle < start_cycle + RECOVERY_STALL_START) begin
      @(posedge core_clk);
    end
    stall(RECOVERY_STALL_CYCLES);
    repeat (RECOVERY_ALLOWANCE) @(posedge core_clk);
    boundary = 0;
    for (int lane = 0; lane < 4; lane++) begin
      boundary = lane_read[lane] - base[lane] > boundary ? lane_read[lane] - base[lane] : boundary;
    end
    read_dropped(dropped_catch_up);
    wait_quiet(300);
    read_dropped(dropped_end);
    $display("recovery: %0d words dropped in the stall and the catch-up, %0d after it", dropped_catch_up,
             dropped_end - dropped_catch_up);
    if (dropped_catch_up == 0) begin
      fail("recovery set-up", "the stall dropped no word");
    end
    if (dropped_end != dropped_catch_up) begin
      fail("recovery drops", $sformatf("%0d words dropped later than %0d cycles after a %0d-cycle stall",
                                       dropped_end - dropped_catch_up, RECOVERY_ALLOWANCE, RECOVERY_STALL_CYCLES));
    end

    // Tiles sent after the catch-up, against the model and on time
    checked = 0;
    missing = 0;
    slowest = 0;
    for (int tile = 0; tile < tiles; tile++) begin
      tile_id = int'(workload_beats[1 + 64 * tile][15:0]);
      if (first_row[tile_id] <= boundary) begin
        continue;
      end
      checked++;
      index = find_packet(tile_id, 0);
      if (index < 0) begin
        missing++;
        continue;
      end
      if (packets_of(tile_id) != 1) begin
        fail("recovery packet", $sformatf("tile %04h, sent after the catch-up, left %0d times", tile_id,
                                          packets_of(tile_id)));
        continue;
      end
      for (int beat = 0; beat < 64; beat++) begin
        if (packet_beats[index][beat] !== workload_beats[1 + 64 * tile + beat]) begin
          fail("recovery packet", $sformatf("tile %04h beat %0d is %016h, expected %016h", tile_id, beat,
                                            packet_beats[index][beat], workload_beats[1 + 64 * tile + beat]));
          break;
        end
      end
      latency = int'((packet_start_time[index] - tile_done_time[tile_id]) / core_period_ns);
      slowest = latency > slowest ? latency : slowest;
      if (latency > RECOVERY_LATENCY) begin
        fail("recovery packet rate", $sformatf("tile %04h began to leave %0d cycles after its last word", tile_id,
                                               latency));
      end
    end
    $display("recovery: %0d tiles sent after the catch-up, the slowest left %0d cycles after its last word", checked,
             slowest);
    if (missing != 0) begin
      fail("recovery packet rate", $sformatf("%0d of the %0d tiles sent after the catch-up never left", missing, checked));
    end
    if (checked < RECOVERY_TILES_CHECKED) begin
      fail("recovery set-up", $sformatf("only %0d tiles are sent after the catch-up", checked));
    end
    if (packets_cut != 0) begin
      fail("recovery packets", "a packet was cut short");
    end
    group_done("recovery after a long stall");
  endtask

  // REPEATED AND LONG STALLS
  // The reference workload at the full lane rate, with TIMEOUT at its reset value, and six stalls of the
  // stream. The repeated stalls case has stalls of 815 to 1,942 cycles with 8,000 to 12,000 cycles of
  // traffic between them, and the long stalls case stalls of 4,000 to 15,000 cycles with 5,000 between
  // them. Words may be lost during a stall and the allowance after it, and then none until the next
  // stall starts. The case file gives each stall's start and length, in core cycles from the first lane
  // word, and the allowance. After a stall the slots hold eight tiles still to be sent and every lane
  // waits for a slot behind a full FIFO, about twelve packets in all, which the stream works off in the
  // time it has to spare from the traffic. The generator derives the allowance from that and keeps the
  // case only if its stall model drops nothing after it. In a long stall most contributions lose their
  // headers, and every tile that holds no slot then takes an entry of the failed-ID list while its other
  // contributions are on the way, so the list must keep up without leaving a tile to its time-out. The
  // drop counters are read over and over while the traffic runs, so that each window is judged from
  // reads that lie wholly inside it. The recovery run sends both cases after its own traffic, so each
  // case has tile IDs of its own, and only packets and drops after its start are judged.
  localparam int STALLS_MAX = 8;
  localparam int DROP_READS = 8192;
  localparam int REPEATED_TILES_CHECKED = 200;
  localparam int LONG_TILES_CHECKED = 150;

  logic [31:0] stall_plan [2 + 2 * STALLS_MAX];
  longint      drop_read_start [DROP_READS];
  longint      drop_read_end [DROP_READS];
  longint      drop_read_total [DROP_READS];
  int          drop_reads = 0;
  bit          drop_watch = 1'b0;

  task automatic read_drops_once();
    longint start;
    longint total;
    start = core_cycle;
    read_dropped(total);
    if (drop_reads >= DROP_READS) begin
      abort_run("stall case reads", "too many reads of the drop counters");
    end
    drop_read_start[drop_reads] = start;
    drop_read_end[drop_reads] = core_cycle;
    drop_read_total[drop_reads] = total;
    drop_reads++;
  endtask

  task automatic watch_drops();
    while (drop_watch) begin
      read_drops_once();
    end
  endtask

  // Words dropped between the first read that starts at or after `from` and the last that ends at or
  // before `to`, with the cycles of the first and the last read that saw a new drop.
  task automatic drops_between(input longint from, input longint to, output longint dropped, output longint first,
                               output longint last);
    int low;
    int high;
    low = 0;
    while (low < drop_reads && drop_read_start[low] < from) begin
      low++;
    end
    high = drop_reads - 1;
    while (high >= 0 && drop_read_end[high] > to) begin
      high--;
    end
    dropped = 0;
    first = -1;
    last = -1;
    for (int index = low + 1; index <= high; index++) begin
      if (drop_read_total[index] != drop_read_total[index - 1]) begin
        first = first < 0 ? drop_read_end[index] : first;
        last = drop_read_end[index];
      end
    end
    if (low < high) begin
      dropped = drop_read_total[high] - drop_read_total[low];
    end
  endtask

  task automatic run_stall_case(input string name, input string label, input int tiles_checked);
    int          rows;
    int          tiles;
    int          stalls;
    int          allowance;
    int          first_packet;
    int          tile_id;
    int          index;
    int          window;
    int          checked;
    int          latency;
    int          slowest;
    int          first_row [65536];
    int          last_row [65536];
    int          base [4];
    int          lane_tile [4];
    int          boundary [STALLS_MAX + 1];
    int          limit [STALLS_MAX + 1];
    longint      limit_cycle [STALLS_MAX + 1];
    realtime     limit_time [STALLS_MAX + 1];
    longint      stall_start [STALLS_MAX];
    longint      stall_end [STALLS_MAX];
    longint      start_cycle;
    longint      dropped_before;
    longint      dropped;
    longint      first;
    longint      last;
    logic [63:0] header;
    logic [63:0] model_header;
    logic [31:0] data;

    load_case(name, rows, tiles);
    stall_plan[0] = '0;
    $readmemh({CASES, "/", name, "_stalls.hex"}, stall_plan);
    stalls = int'(stall_plan[0]);
    allowance = int'(stall_plan[1]);
    if (stalls <= 0 || stalls > STALLS_MAX || allowance <= 0) begin
      abort_run({label, " cases"}, $sformatf("case file gives %0d stalls and an allowance of %0d", stalls,
                                                   allowance));
    end
    check_register({label, " TIMEOUT"}, REG_TIMEOUT, TIMEOUT_RESET);
    check_register({label, " slots before the traffic"}, REG_STATUS, STATUS_READY);
    clear_errors_and_counters(label);
    lane_tile = '{0, 0, 0, 0};
    for (int row = 1; row <= rows; row++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [29:0] word;
        word = workload_rows[row][30 * lane +: 30];
        if (word[29:28] == KIND_HEADER) begin
          lane_tile[lane] = int'(word[27:12]);
          first_row[lane_tile[lane]] = first_row[lane_tile[lane]] == 0 ? row : first_row[lane_tile[lane]];
        end
        if (word[29:28] != KIND_IDLE) begin
          last_row[lane_tile[lane]] = row;
        end
      end
    end

    // Traffic with the stalls, and the drop counters read throughout
    first_packet = packet_count;
    drop_reads = 0;
    read_dropped(dropped_before);
    for (int lane = 0; lane < 4; lane++) begin
      base[lane] = lane_write[lane];
    end
    for (int row = 1; row <= rows; row++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_push(lane, workload_rows[row][30 * lane +: 30]);
      end
    end
    start_cycle = core_cycle;
    drop_watch = 1'b1;
    boundary[0] = 0;
    fork
      watch_drops();
      begin
        for (int number = 0; number < stalls; number++) begin
          stall_start[number] = start_cycle + stall_plan[2 + 2 * number];
          stall_end[number] = stall_start[number] + stall_plan[3 + 2 * number];
          while (core_cycle < stall_start[number]) begin
            @(posedge core_clk);
          end
          limit[number] = rows;
          for (int lane = 0; lane < 4; lane++) begin
            limit[number] = lane_read[lane] - base[lane] < limit[number] ? lane_read[lane] - base[lane] : limit[number];
          end
          limit_cycle[number] = core_cycle;
          limit_time[number] = $realtime;
          stall(stall_plan[3 + 2 * number]);
          while (core_cycle < stall_end[number] + allowance) begin
            @(posedge core_clk);
          end
          boundary[number + 1] = 0;
          for (int lane = 0; lane < 4; lane++) begin
            boundary[number + 1] = lane_read[lane] - base[lane] > boundary[number + 1] ? lane_read[lane] - base[lane]
                                                                                      : boundary[number + 1];
          end
        end
        wait_lanes_sent();
        wait_quiet(300);
        drop_watch = 1'b0;
      end
    join
    read_drops_once();
    limit[stalls] = rows;
    limit_cycle[stalls] = core_cycle;
    limit_time[stalls] = $realtime;

    // Drops in each window: none before the first stall, some in each stall and its allowance, and
    // none from the end of the allowance to the next stall
    drops_between(start_cycle, limit_cycle[0], dropped, first, last);
    if (drop_read_total[0] != dropped_before || dropped != 0) begin
      fail({label, " drops"}, $sformatf("%0d words dropped before the first stall",
                                              dropped + drop_read_total[0] - dropped_before));
    end
    for (int number = 0; number < stalls; number++) begin
      drops_between(stall_start[number], stall_end[number] + allowance, dropped, first, last);
      $display("%s: stall %0d of %0d cycles drops %0d words, the last seen %0d cycles after it ends", label,
               number, stall_end[number] - stall_start[number], dropped, last < 0 ? 0 : last - stall_end[number]);
      if (dropped == 0) begin
        fail({label, " set-up"}, $sformatf("stall %0d dropped no word", number));
      end
      drops_between(stall_end[number] + allowance, limit_cycle[number + 1], dropped, first, last);
      if (dropped != 0) begin
        fail({label, " drops"}, $sformatf("%0d words dropped from %0d to %0d cycles after stall %0d ended",
                                                dropped, first - stall_end[number], last - stall_end[number], number));
      end
    end

    // Packets: those of tiles sent wholly inside a window against the model and on time, the others
    // clean and equal to the model, flagged with lost words only, or absent
    checked = 0;
    slowest = 0;
    for (int tile = 0; tile < tiles; tile++) begin
      tile_id = int'(workload_beats[1 + 64 * tile][15:0]);
      model_header = workload_beats[1 + 64 * tile];
      index = find_packet(tile_id, 0, first_packet);
      window = -1;
      for (int gap = 0; gap <= stalls; gap++) begin
        if (first_row[tile_id] > boundary[gap] && last_row[tile_id] <= limit[gap]) begin
          window = gap;
        end
      end
      if (packets_of(tile_id, first_packet) > 1) begin
        fail({label, " packet"}, $sformatf("tile %04h left %0d times", tile_id,
                                                 packets_of(tile_id, first_packet)));
        continue;
      end
      if (index < 0) begin
        if (window >= 0) begin
          fail({label, " packet"}, $sformatf("tile %04h, sent between stalls, never left", tile_id));
        end
        continue;
      end
      header = packet_beats[index][0];
      if (header[24 + FLAG_TIMEOUT]) begin
        fail({label, " time-out"}, $sformatf("tile %04h left by time-out, header %016h", tile_id, header));
      end
      if (window >= 0 || header[29:24] == '0) begin
        for (int beat = 0; beat < 64; beat++) begin
          if (packet_beats[index][beat] !== workload_beats[1 + 64 * tile + beat]) begin
            fail({label, " packet"}, $sformatf("tile %04h beat %0d is %016h, expected %016h", tile_id, beat,
                                                     packet_beats[index][beat], workload_beats[1 + 64 * tile + beat]));
            break;
          end
        end
      end else if (header[29:24] != 6'(1 << FLAG_LOST_WORDS) || header[21:19] != model_header[18:16]
                   || header[18:0] != model_header[18:0] || header[33:30] != model_header[33:30]) begin
        fail({label, " packet"}, $sformatf("tile %04h header %016h, expected lost words, %0d arrivals, lanes %04b",
                                                 tile_id, header, model_header[18:16], model_header[33:30]));
      end
      // A stall holds back the tiles that complete shortly before it, so only those done well ahead of
      // the next stall are timed.
      if (window >= 0) begin
        checked++;
        latency = int'((packet_start_time[index] - tile_done_time[tile_id]) / core_period_ns);
        if (window == stalls || tile_done_time[tile_id] < limit_time[window] - RECOVERY_LATENCY * core_period_ns) begin
          slowest = latency > slowest ? latency : slowest;
          if (latency > RECOVERY_LATENCY) begin
            fail({label, " packet rate"}, $sformatf("tile %04h began to leave %0d cycles after its last word",
                                                          tile_id, latency));
          end
        end
      end
    end
    for (int packet = first_packet; packet < packet_count; packet++) begin
      if (case_record[packet_beats[packet][0][15:0]] < 0) begin
        fail({label, " packet"}, $sformatf("packet %0d has tile %04h, which the lanes never send", packet,
                                                 packet_beats[packet][0][15:0]));
      end
    end
    $display("%s: %0d tiles sent between the stalls, the slowest left %0d cycles after its last word", label,
             checked, slowest);
    if (checked < tiles_checked) begin
      fail({label, " set-up"}, $sformatf("only %0d tiles are sent between the stalls", checked));
    end
    if (packets_cut != 0) begin
      fail({label, " packets"}, "a packet was cut short");
    end

    // Every tile has ended, so no slot stays held.
    read_register(REG_ERRORS, data);
    if (data[ERROR_TIMEOUT] !== 1'b0) begin
      fail({label, " ERRORS"}, $sformatf("ERRORS 0x%08h has the time-out bit", data));
    end
    check_register({label, " slots after the traffic"}, REG_STATUS, STATUS_READY);
    check_packet_counters({label, " counters"});
    group_done(label);
  endtask

  task automatic run_repeated_stalls();
    run_stall_case("repeated_stalls", "repeated stalls", REPEATED_TILES_CHECKED);
  endtask

  task automatic run_long_stalls();
    run_stall_case("long_stalls", "long stalls", LONG_TILES_CHECKED);
  endtask

  // HAZARDS
  task automatic run_hazards();
    logic [3:0]  pairs [6] = '{4'b0011, 4'b1100, 4'b0110, 4'b1001, 4'b0101, 4'b1010};
    logic [7:0]  pool [8] = '{8'h00, 8'h08, 8'h11, 8'h19, 8'h22, 8'h2A, 8'h33, 8'h3B};
    logic [3:0]  used;
    int          record;
    int          count;
    longint      dropped;

    // Headers of one tile on several lanes at once
    batch_size = 0;
    for (int tile = 0; tile < 24; tile++) begin
      case (tile % 4)
        1: used = pairs[(tile / 4) % 6];
        2: used = 4'hF & ~(4'b0001 << ((tile / 4) % 4));
        default: used = 4'hF;
      endcase
      count = $countones(used);
      record = new_tile(count);
      batch_add(record);
      for (int lane = 0; lane < 4; lane++) begin
        if (used[lane]) begin
          lane_idle(lane, $urandom_range(1, 0));
          push_contribution(lane, record, count, $urandom_range(20, 8), ORDER_RANDOM, 1'b1);
        end
      end
      wait_lanes_sent();
      repeat (60) @(posedge core_clk);
    end
    wait_quiet(150);
    check_batch_exact("headers in one cycle");

    // The same, counting busy slots while the packet is held
    batch_size = 0;
    for (int tile = 0; tile < 8; tile++) begin
      logic [31:0] status;
      used = pairs[tile % 6] | (tile >= 6 ? 4'hF : 4'h0);
      count = $countones(used);
      record = new_tile(count);
      batch_add(record);
      set_ready(1'b0);
      for (int lane = 0; lane < 4; lane++) begin
        if (used[lane]) begin
          lane_idle(lane, $urandom_range(1, 0));
          push_contribution(lane, record, count, 6, ORDER_RASTER, 1'b1);
        end
      end
      wait_lanes_sent();
      repeat (60) @(posedge core_clk);
      read_register(REG_STATUS, status);
      if ($countones(status[7:0]) != 1) begin
        fail("one slot per tile", $sformatf("STATUS 0x%08h with one tile from %0d lanes", status, count));
      end
      set_ready(1'b1);
      wait_quiet(150);
    end
    check_batch_exact("one slot per tile");
    group_done("headers in one cycle");

    // Column-order cameras at full rate, alone and four on one tile
    batch_size = 0;
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        record = new_tile(1);
        push_contribution(lane, record, 1, 256, ORDER_COLUMN, 1'b1);
        batch_add(record);
      end
    end
    for (int tile = 0; tile < 2; tile++) begin
      record = new_tile(4);
      batch_add(record);
      for (int lane = 0; lane < 4; lane++) begin
        push_contribution(lane, record, 4, 256, ORDER_COLUMN, 1'b1);
      end
    end
    wait_quiet(150);
    check_batch_exact("column order");
    group_done("column order");

    // Words of one bank from all four lanes, repeated at every distance from 1 to 8. A bank takes one
    // word a cycle, so each burst is followed by idle words long enough for the lanes' FIFOs to drain.
    batch_size = 0;
    record = new_tile(4);
    batch_add(record);
    for (int lane = 0; lane < 4; lane++) begin
      push_header(lane, record, 4);
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        for (int distance = 1; distance <= 8; distance++) begin
          for (int index = 0; index < 2 * distance; index++) begin
            push_pixel(lane, record, $urandom_range(4095, 0), $urandom_range(3, 1), pool[(index % distance + lane) % 8],
                       repeat_index == 1 && distance == 8 && index == 15, 1'b1);
          end
          lane_idle(lane, 6 * distance + 4);
        end
      end
    end
    record = new_tile(1);
    batch_add(record);
    push_header(2, record, 1);
    for (int distance = 1; distance <= 8; distance++) begin
      for (int index = 0; index < 3 * distance; index++) begin
        push_pixel(2, record, $urandom_range(4095, 0), $urandom_range(9, 1), pool[(index % distance + distance) % 8],
                   distance == 8 && index == 23, 1'b1);
      end
    end
    wait_lanes_sent();
    record = new_tile(4);
    batch_add(record);
    for (int lane = 0; lane < 4; lane++) begin
      push_header(lane, record, 4);
      for (int index = 0; index < 20; index++) begin
        push_pixel(lane, record, $urandom_range(4095, 0), 12, 8'h5A, index == 19, 1'b1);
        lane_idle(lane, 1);
      end
    end
    wait_quiet(150);
    check_batch_exact("same word at every distance");
    read_dropped(dropped);
    expect_equal("hazards drop no word", dropped, 0);
    check_packet_counters("hazard counters");
    group_done("same word at every distance");

    shared_bank();
  endtask

  // Two lanes at the full rate send every pixel to bank 0, which takes one a cycle. The lanes must
  // share the bank, so both fall behind and lose words. A lane that held the bank alone would lose none.
  task automatic shared_bank();
    int     tiles [2];
    int     lanes [2] = '{0, 2};
    longint dropped_before [2];
    longint dropped_after;

    for (int index = 0; index < 2; index++) begin
      read_lane_dropped(lanes[index], dropped_before[index]);
    end
    for (int index = 0; index < 2; index++) begin
      tiles[index] = new_tile(1);
      push_header(lanes[index], tiles[index], 1);
      for (int pixel = 0; pixel < 200; pixel++) begin
        push_pixel(lanes[index], tiles[index], $urandom_range(4095, 1), $urandom_range(255, 1),
                   ((pixel % 16) << 4) | (pixel % 8) | ((pixel / 16) % 2) << 3, pixel == 199, 1'b0);
      end
    end
    wait_quiet(150);
    for (int index = 0; index < 2; index++) begin
      check_header("shared bank", tiles[index], 1, 6'(1 << FLAG_LOST_WORDS));
      read_lane_dropped(lanes[index], dropped_after);
      if (dropped_after == dropped_before[index]) begin
        fail("shared bank", $sformatf("lane %0d lost no word while sharing one bank", lanes[index]));
      end
    end
    check_packet_counters("shared bank counters");
    group_done("shared bank");
  endtask

  // RESETS
  task automatic run_resets();
    int          paused [2];
    int          reopened [2];
    int          inside_tile [4];
    int          first [4];
    int          reset_tile [4];
    int          sweep [64];
    int          checks [64];
    int          early [64];
    int          sweep_count;
    int          record;
    int          start;
    longint      dropped;
    logic [31:0] data;

    // Core reset alone, with lanes 0 and 1 paused inside a contribution. After the reset, lanes 2 and 3
    // open the same tiles again, and the paused lanes then send the rest of their contributions, which
    // must be discarded: the tiles time out with the new contributions alone.
    write_register(REG_TIMEOUT, 32'd2000);
    batch_size = 0;
    for (int round = 0; round < 3; round++) begin
      push_round(4'b1100, 256);
    end
    for (int lane = 0; lane < 2; lane++) begin
      paused[lane] = new_tile(2);
      push_contribution(lane, paused[lane], 2, 120, ORDER_RASTER, 1'b0);
    end
    wait_lane_position(0, lane_write[0] - 1);
    wait_lane_position(1, lane_write[1] - 1);
    repeat (60) @(posedge core_clk);
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_ready("core reset alone");
    check_register("core reset clears MALFORMED", REG_MALFORMED, 32'h0);
    check_register("core reset clears LATE", REG_LATE, 32'h0);
    check_register("core reset keeps TIMEOUT", REG_TIMEOUT, 32'd2000);
    wait_lanes_sent();
    start = batch_size;
    for (int lane = 0; lane < 2; lane++) begin
      reopened[lane] = new_record(record_tile[paused[lane]], 2);
      push_contribution(lane + 2, reopened[lane], 2, 256, ORDER_RANDOM, 1'b1);
      record_flags[reopened[lane]][FLAG_TIMEOUT] = 1'b1;
    end
    wait_lane_position(2, lane_write[2] - 200);
    wait_lane_position(3, lane_write[3] - 200);
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < 136; index++) begin
        push_pixel(lane, paused[lane], random_intensity(), random_weight(), 120 + index, index == 135, 1'b0);
      end
    end
    wait_quiet(150);
    repeat (2500) @(posedge core_clk);
    push_round(4'hF, 256);
    wait_quiet(150);
    for (int index = 0; index < start; index++) begin
      check_clean_exact_or_flagged("core reset in traffic", batch[index]);
    end
    for (int index = start; index < batch_size; index++) begin
      check_exact("after core reset", batch[index]);
    end
    check_exact("paused lane after core reset", reopened[0]);
    check_exact("paused lane after core reset", reopened[1]);
    check_packet_counters("core reset counters");
    write_register(REG_TIMEOUT, TIMEOUT_RESET);
    group_done("core reset alone");

    // Register reset alone, with accesses on both sides of it
    write_register(REG_TIMEOUT, 32'h3333);
    write_register(REG_LATE_WINDOW, 32'h4444);
    read_dropped(dropped);
    batch_size = 0;
    push_round(4'hF, 256);
    push_round(4'hF, 256);
    repeat (300) @(posedge core_clk);
    for (int access = 0; access < 2; access++) begin
      int r_start;
      int b_start;
      int waited;
      cfg_step();
      s_axil_araddr = REG_ID;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      s_axil_awaddr = REG_TIMEOUT;
      s_axil_wdata = 32'h5555;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      @(posedge cfg_clk);
      #(0.3);
      cfg_rst_n = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
      #(0.3);
      cfg_rst_n = 1'b1;

      // An access in the first cycle after the release
      r_start = r_count;
      b_start = b_count;
      if (access == 0) begin
        s_axil_araddr = REG_TIMEOUT;
        s_axil_arvalid = 1'b1;
      end else begin
        s_axil_awaddr = REG_LATE_WINDOW;
        s_axil_wdata = 32'h6666;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
      end
      waited = 0;
      while ((access == 0 ? r_count == r_start : b_count == b_start) && waited < 32) begin
        cfg_step();
        waited++;
        if (ar_count > 0 && ar_cycle == cfg_cycle - 1) begin
          s_axil_arvalid = 1'b0;
        end
        if (aw_cycle == cfg_cycle - 1) begin
          s_axil_awvalid = 1'b0;
        end
        if (w_cycle == cfg_cycle - 1) begin
          s_axil_wvalid = 1'b0;
        end
      end
      s_axil_arvalid = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      if (waited >= 32) begin
        fail("access after register reset", "an access offered in the first cycle after cfg_rst_n got no response");
      end else if (access == 0) begin
        expect_equal("read after register reset", r_value, TIMEOUT_RESET);
        check_response("read after register reset", r_response, OKAY);
      end else begin
        check_response("write after register reset", b_response, OKAY);
      end
      repeat (4) cfg_step();
      s_axil_rready = 1'b0;
      s_axil_bready = 1'b0;
    end
    check_register("register reset TIMEOUT", REG_TIMEOUT, TIMEOUT_RESET);
    check_register("write after register reset", REG_LATE_WINDOW, 32'h6666);
    write_register(REG_LATE_WINDOW, LATE_WINDOW_RESET);
    wait_quiet(150);
    check_batch_exact("traffic through a register reset");
    begin
      longint now;
      read_dropped(now);
      expect_equal("register reset drops no word", now - dropped, 0);
    end
    group_done("register reset alone");

    // Each lane reset alone, with a contribution inside it and a header right after it
    write_register(REG_TIMEOUT, 32'd3000);
    batch_size = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int partner;
      partner = (lane + 1) % 4;
      reset_tile[lane] = new_tile(2);
      push_contribution(partner, reset_tile[lane], 2, 256, ORDER_RANDOM, 1'b1);
      push_contribution(lane, reset_tile[lane], 2, 60, ORDER_RASTER, 1'b0);
      push_round(4'hF & ~(4'b0001 << lane) & ~(4'b0001 << partner), 256);
      wait_lane_position(lane, lane_write[lane] - 1);
      @(posedge rx_clk[lane]);
      #(0.3);
      rx_rst_n[lane] = 1'b0;
      lane_idle(lane, 3);
      inside_tile[lane] = new_tile(1);
      push_contribution(lane, inside_tile[lane], 1, 6, ORDER_RASTER, 1'b1);
      repeat (LANE_RESET_CYCLES) @(posedge rx_clk[lane]);
      #(0.3);
      rx_rst_n[lane] = 1'b1;
      first[lane] = new_tile(1);
      push_contribution(lane, first[lane], 1, 30, ORDER_RANDOM, 1'b1);
      wait_ready("lane reset alone");
      push_round(4'b0001 << lane, 256);
      wait_quiet(150);
    end
    repeat (3500) @(posedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      check_header("lane reset flag", reset_tile[lane], 2, 6'(1 << FLAG_RESET));
      check_absent("contribution inside a lane reset", inside_tile[lane]);
      check_loose("header in the first cycle after a lane reset", first[lane], 1, 6'b000000);
    end
    check_batch_exact("lane reset alone");
    write_register(REG_TIMEOUT, TIMEOUT_RESET);
    group_done("lane resets alone");

    // All resets together in traffic
    batch_size = 0;
    push_round(4'hF, 256);
    push_round(4'hF, 256);
    write_register(REG_LATE_WINDOW, 32'h1234);
    repeat (300) @(posedge core_clk);
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      pulse_cfg_reset(CFG_RESET_CYCLES);
      pulse_lane_reset(0, LANE_RESET_CYCLES);
      pulse_lane_reset(1, LANE_RESET_CYCLES);
      pulse_lane_reset(2, LANE_RESET_CYCLES);
      pulse_lane_reset(3, LANE_RESET_CYCLES);
    join
    wait_ready("all resets");
    check_register("all resets LATE_WINDOW", REG_LATE_WINDOW, LATE_WINDOW_RESET);
    start = batch_size;
    push_round(4'hF, 256);
    wait_quiet(150);
    for (int index = 0; index < start; index++) begin
      check_clean_exact_or_flagged("all resets in traffic", batch[index]);
    end
    for (int index = start; index < batch_size; index++) begin
      check_exact("after all resets", batch[index]);
    end
    check_packet_counters("all resets counters");
    group_done("all resets together");

    // Lane reset in each cycle of a word's way from the pins into the core
    sweep_count = 0;
    for (int step = 0; step < 16; step++) begin
      sweep[sweep_count] = new_tile(1);
      push_contribution(2, sweep[sweep_count], 1, 6, ORDER_RASTER, 1'b1);
      wait_lane_position(2, lane_write[2] - 8);
      repeat (step) @(posedge rx_clk[2]);
      pulse_lane_reset(2, LANE_RESET_CYCLES);
      wait_ready("lane reset sweep");
      checks[sweep_count] = new_tile(1);
      push_contribution(2, checks[sweep_count], 1, 40, ORDER_RANDOM, 1'b1);
      sweep_count++;
      wait_lanes_sent();
    end
    wait_quiet(150);
    for (int index = 0; index < sweep_count; index++) begin
      check_loose("lane reset sweep", sweep[index], 1, 6'(1 << FLAG_RESET));
      check_exact("after lane reset sweep", checks[index]);
    end
    group_done("lane reset sweep");

    // Core reset in each cycle of a tile's completion, drain and packet
    sweep_count = 0;
    for (int delay = 0; delay < 100; delay += delay < 24 ? 1 : 8) begin
      sweep[sweep_count] = new_tile(1);
      push_contribution(1, sweep[sweep_count], 1, 20, ORDER_RANDOM, 1'b1);
      wait_lane_position(1, lane_write[1] - 1);
      repeat (delay) @(posedge core_clk);
      pulse_core_reset(CORE_RESET_CYCLES);
      early[sweep_count] = new_tile(1);
      push_contribution(0, early[sweep_count], 1, 10, ORDER_RASTER, 1'b1);
      wait_ready("core reset sweep");
      checks[sweep_count] = new_tile(1);
      push_contribution(1, checks[sweep_count], 1, 30, ORDER_RASTER, 1'b1);
      wait_quiet(150);
      check_exact("after core reset sweep", checks[sweep_count]);
      check_loose("core reset sweep", sweep[sweep_count], 1, 6'b000000);
      check_loose("header in the first cycle after a core reset", early[sweep_count], 1, 6'b000000);
      sweep_count++;
    end
    $display("core reset sweep: %0d packets cut by a reset", packets_cut);
    group_done("core reset sweep");

    // Register reset in each cycle of a read
    for (int step = 0; step < 6; step++) begin
      int ar_start;
      ar_start = ar_count;
      cfg_step();
      s_axil_araddr = REG_TILES_SENT;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      repeat (step) begin
        cfg_step();
        if (ar_count != ar_start) begin
          s_axil_arvalid = 1'b0;
        end
      end
      @(posedge cfg_clk);
      #(0.3);
      cfg_rst_n = 1'b0;
      s_axil_arvalid = 1'b0;
      repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
      #(0.3);
      cfg_rst_n = 1'b1;
      repeat (10) cfg_step();
      s_axil_rready = 1'b0;
      check_register("read after a register reset sweep", REG_ID, ID_VALUE);
    end
    group_done("register reset sweep");
  endtask

  // OUTPUTS DURING RESET
  // Each reset falls between two edges of its clock and lasts its minimum length. The outputs that it
  // must hold low are sampled at every edge while it is asserted, as a receiving flop would take them.
  task automatic register_reset_outputs(input string check);
    string      names [5] = '{"s_axil_awready", "s_axil_wready", "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid"};
    string      edges [5] = '{"", "", "", "", ""};
    logic [4:0] seen;

    @(posedge cfg_clk);
    #(0.3);
    cfg_rst_n = 1'b0;
    for (int step = 1; step <= CFG_RESET_CYCLES; step++) begin
      @(posedge cfg_clk);
      seen = {s_axil_rvalid, s_axil_bvalid, s_axil_arready, s_axil_wready, s_axil_awready};
      for (int index = 0; index < 5; index++) begin
        if (seen[index] !== 1'b0) begin
          edges[index] = {edges[index], $sformatf(" %0d", step)};
        end
      end
    end
    #(0.3);
    cfg_rst_n = 1'b1;
    for (int index = 0; index < 5; index++) begin
      if (edges[index] != "") begin
        fail(check, $sformatf("%s high at cfg_clk edges%s of %0d after cfg_rst_n fell", names[index], edges[index],
                              CFG_RESET_CYCLES));
      end
    end
  endtask

  task automatic run_reset_outputs();
    int          record;
    int          next;
    int          waited;
    int          aw_start;
    int          w_start;
    int          ar_start;
    int          b_start;
    string       edges;

    // Core reset with a beat held
    set_ready(1'b0);
    record = new_tile(1);
    push_contribution(2, record, 1, 60, ORDER_RASTER, 1'b1);
    wait_lanes_sent();
    waited = 0;
    while ((packet_beat < 3 || m_axis_tvalid !== 1'b1) && waited < 400) begin
      if (m_axis_tvalid === 1'b1 && packet_beat < 3) begin
        ready_pulse(1);
      end else begin
        @(posedge core_clk);
      end
      waited++;
    end
    repeat (4) @(posedge core_clk);
    if (m_axis_tvalid !== 1'b1 || packet_beat != 3) begin
      abort_run("core reset outputs set-up", "no beat is held after the first three of a packet");
    end
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b0;
    edges = "";
    for (int step = 1; step <= CORE_RESET_CYCLES; step++) begin
      @(posedge core_clk);
      if (m_axis_tvalid !== 1'b0) begin
        edges = {edges, $sformatf(" %0d", step)};
      end
    end
    #(0.3);
    core_rst_n = 1'b1;
    sent_since_clear = 0;
    flagged_since_clear = 0;
    if (edges != "") begin
      fail("m_axis_tvalid in core reset", $sformatf("high at core_clk edges%s of %0d after core_rst_n fell", edges,
                                                    CORE_RESET_CYCLES));
    end
    wait_ready("core reset outputs");
    set_ready(1'b1);
    next = new_tile(1);
    push_contribution(2, next, 1, 256, ORDER_RASTER, 1'b1);
    wait_quiet(150);
    check_absent("tile held in a core reset", record);
    check_exact("tile after a core reset with a beat held", next);
    check_register("core reset outputs STATUS", REG_STATUS, STATUS_READY);
    check_packet_counters("core reset outputs counters");
    group_done("stream output during a core reset");

    // Register reset with a write response held
    write_register(REG_LATE_WINDOW, 32'h0000_5678);
    aw_start = aw_count;
    w_start = w_count;
    cfg_step();
    s_axil_awaddr = REG_TIMEOUT;
    s_axil_wdata = 32'h0000_2222;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b0;
    waited = 0;
    while ((s_axil_awvalid || s_axil_wvalid || s_axil_bvalid !== 1'b1) && waited < 32) begin
      cfg_step();
      waited++;
      if (aw_count != aw_start) begin
        s_axil_awvalid = 1'b0;
      end
      if (w_count != w_start) begin
        s_axil_wvalid = 1'b0;
      end
    end
    repeat (2) cfg_step();
    if (s_axil_bvalid !== 1'b1 || s_axil_awvalid || s_axil_wvalid) begin
      abort_run("register reset outputs set-up", "no write response is held");
    end
    register_reset_outputs("register port in a register reset with a write response held");
    b_start = b_count;
    s_axil_bready = 1'b1;
    check_register("register reset with a write response held TIMEOUT", REG_TIMEOUT, TIMEOUT_RESET);
    s_axil_bready = 1'b0;
    if (b_count != b_start) begin
      fail("register reset with a write response held", "the write response is still pending after cfg_rst_n");
    end
    check_register("register reset with a write response held LATE_WINDOW", REG_LATE_WINDOW, LATE_WINDOW_RESET);
    group_done("write response during a register reset");

    // Register reset with read data held
    ar_start = ar_count;
    cfg_step();
    s_axil_araddr = REG_ID;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    waited = 0;
    while ((s_axil_arvalid || s_axil_rvalid !== 1'b1) && waited < 32) begin
      cfg_step();
      waited++;
      if (ar_count != ar_start) begin
        s_axil_arvalid = 1'b0;
      end
    end
    repeat (2) cfg_step();
    if (s_axil_rvalid !== 1'b1 || s_axil_arvalid) begin
      abort_run("register reset outputs set-up", "no read data is held");
    end
    register_reset_outputs("register port in a register reset with read data held");
    check_register("register reset with read data held TIMEOUT", REG_TIMEOUT, TIMEOUT_RESET);
    write_register(REG_TIMEOUT, 32'h0000_3333);
    check_register("register reset with read data held, write after it", REG_TIMEOUT, 32'h0000_3333);
    write_register(REG_TIMEOUT, TIMEOUT_RESET);
    check_register("register reset with read data held ID", REG_ID, ID_VALUE);
    group_done("read data during a register reset");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d", test_name, seed);
    start_up();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "resets": run_resets();
      "backpressure": begin
        run_backpressure();
        run_lost_headers();
        run_failed_tiles();
      end
      "timeout": run_timeout();
      "errors": run_errors();
      "registers": run_registers();
      "hazards": run_hazards();
      "stall": run_stall();
      "recovery": begin
        run_recovery();
        run_repeated_stalls();
        run_long_stalls();
      end
      "reset_outputs": run_reset_outputs();
      "lost_headers": run_lost_headers();
      "failed_tiles": run_failed_tiles();
      "repeated_stalls": run_repeated_stalls();
      "long_stalls": run_long_stalls();
      default: abort_run("plusargs", $sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
