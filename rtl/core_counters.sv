// Event counters, sticky error bits and the status sample on core_clk.
module core_counters (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // EVENTS
  input  logic             packet_sent,
  input  logic             packet_flagged,
  input  logic             event_malformed,
  input  logic             event_late,
  input  logic [5:0]       event_flags,         // time-out, lost words, reset, overflow, mismatch, lost last
  input  logic [3:0]       drop_word,
  input  logic [3:0][15:0] lane_dropped,

  // STATUS SOURCES
  input  logic [7:0]       slot_busy,
  input  logic             core_ready,
  input  logic [3:0]       lane_ready,
  input  logic             packet_in_progress,

  // CLEARS FROM CFG_CLK
  input  logic             counter_clear,
  input  logic [9:0]       error_clear,

  // REGISTER VALUES
  output logic [16:0]      status,
  output logic [9:0]       errors,
  output logic [3:0][31:0] core_dropped,
  output logic [31:0]      tiles_sent,
  output logic [31:0]      tiles_flagged,
  output logic [31:0]      malformed,
  output logic [31:0]      late
);

  logic             sent_q;
  logic             flagged_q;
  logic             malformed_q;
  logic             late_q;
  logic [5:0]       flags_q;
  logic [3:0]       drop_q;
  logic             counter_clear_seen_q;
  logic [9:0]       error_clear_seen_q;
  logic             enable_q;
  logic [16:0]      status_q;
  logic [9:0]       errors_q;
  logic [3:0][15:0] lane_dropped_seen_q;
  logic [3:0][31:0] core_dropped_q;
  logic [31:0]      tiles_sent_q;
  logic [31:0]      tiles_flagged_q;
  logic [31:0]      malformed_count_q;
  logic [31:0]      late_count_q;

  // STATUS SAMPLE
  logic [16:0] status_sample;
  logic        status_change;

  assign status_sample = {packet_in_progress, lane_ready, 3'b000, core_ready, slot_busy};
  assign status_change = status_sample != status_q;

  // LANE DROP DETECTION
  // A lane reset returns its count to 0, which is not a drop.
  logic       lane_change;
  logic [3:0] lane_drop;

  assign lane_change = lane_dropped != lane_dropped_seen_q;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_drop[lane] = lane_dropped[lane] != lane_dropped_seen_q[lane] && lane_dropped[lane] != 16'd0;
    end
  end

  // EVENT REGISTERS
  logic event_any;

  assign event_any = packet_sent || packet_flagged || event_malformed || event_late || (|event_flags) || (|drop_word);

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_q <= 1'b0;
      flagged_q <= 1'b0;
      malformed_q <= 1'b0;
      late_q <= 1'b0;
      flags_q <= '0;
      drop_q <= '0;
    end else begin
      sent_q <= packet_sent;
      flagged_q <= packet_flagged;
      malformed_q <= event_malformed;
      late_q <= event_late;
      flags_q <= event_flags;
      drop_q <= drop_word;
    end
    enable_q <= reset || event_any || status_change || lane_change;
  end

  // CLEARS
  // A cfg_clk pulse spans two core_clk cycles and acts only in the first, so an event
  // in the second is kept. The clears open the gate straight from their cfg_clk flops.
  logic       counter_clear_now;
  logic [9:0] error_clear_now;

  always_ff @(posedge clk) begin
    counter_clear_seen_q <= counter_clear;
    error_clear_seen_q <= error_clear;
  end

  assign counter_clear_now = counter_clear && !counter_clear_seen_q;
  assign error_clear_now = error_clear & ~error_clear_seen_q;

  // ROOT CLOCK GATE
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = enable_q || counter_clear || (|error_clear);

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // STICKY ERRORS
  // An event in the cycle of a clear of its bit leaves the bit set.
  logic [9:0] error_set;

  assign error_set = {|drop_q, |lane_drop, late_q, flags_q, malformed_q};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      status_q <= '0;
      errors_q <= '0;
    end else begin
      status_q <= status_sample;
      errors_q <= (errors_q & ~error_clear_now) | error_set;
    end
    lane_dropped_seen_q <= lane_dropped;
  end

  // COUNTERS
  // A clear wins over a count in the same cycle.
  always_ff @(posedge gated_clk) begin
    if (reset || counter_clear_now) begin
      core_dropped_q <= '0;
      tiles_sent_q <= '0;
      tiles_flagged_q <= '0;
      malformed_count_q <= '0;
      late_count_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        core_dropped_q[lane] <= core_dropped_q[lane] + 32'(drop_q[lane]);
      end
      tiles_sent_q <= tiles_sent_q + 32'(sent_q);
      tiles_flagged_q <= tiles_flagged_q + 32'(flagged_q);
      malformed_count_q <= malformed_count_q + 32'(malformed_q);
      late_count_q <= late_count_q + 32'(late_q);
    end
  end

  // OUTPUTS
  assign status = status_q;
  assign errors = errors_q;
  assign core_dropped = core_dropped_q;
  assign tiles_sent = tiles_sent_q;
  assign tiles_flagged = tiles_flagged_q;
  assign malformed = malformed_count_q;
  assign late = late_count_q;

endmodule
