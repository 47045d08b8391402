// Tile IDs of failed tiles, each held until its expiry time or until its owed contributions have come.
module closed_id_list (
  input  logic        clk,
  input  logic        root_clk,       // ungated, for the entry gates
  input  logic        root_enable,    // the gate enable of clk
  input  logic        reset,
  input  logic        scan_en,

  input  logic [23:0] now,
  input  logic        insert,
  input  logic [15:0] insert_tile,
  input  logic [23:0] insert_expiry,
  input  logic [2:0]  insert_remaining,   // contributions still owed, 0 for unknown

  input  logic [15:0] lookup_tile,
  output logic        lookup_hit,
  input  logic        consume,            // the looked-up header is dropped as late
  output logic        live
);

  localparam int ENTRIES = 12;

  logic [ENTRIES-1:0]        valid_q;
  logic [ENTRIES-1:0][2:0]   remaining_q;
  logic [ENTRIES-1:0][15:0]  tile;
  logic [ENTRIES-1:0][23:0]  expiry;
  logic [ENTRIES-1:0]        next_q;         // one-hot, after the entry written last
  logic [ENTRIES-1:0]        last_written;
  logic [ENTRIES-1:0]        hit;
  logic [ENTRIES-1:0]        free_entry;
  logic [ENTRIES-1:0]        spare;          // valid, owes no contribution, not written last
  logic [ENTRIES-1:0]        spare_ahead;
  logic [ENTRIES-1:0]        target;

  function automatic logic [ENTRIES-1:0] lowest(logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] pick;
    logic               found;
    pick = '0;
    found = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick[e] = request[e] && !found;
      found = found || request[e];
    end
    return pick;
  endfunction

  // LOOKUP
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      hit[e] = valid_q[e] && tile[e] == lookup_tile;
    end
  end

  assign lookup_hit = |hit;

  // TARGET ENTRY
  // A free entry is used first. A full list gives up the first entry from the one after the entry
  // written last that owes no contribution, since the late contribution of a tile that still owes
  // one would open the tile again and leave it to its time-out. Only with every other entry owing
  // is the entry after the one written last given up whatever it owes.
  assign last_written = {next_q[0], next_q[ENTRIES-1:1]};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      spare[e] = valid_q[e] && remaining_q[e] == '0 && !last_written[e];
    end
    spare_ahead = spare & ~(next_q - 1'b1);
    free_entry = lowest(~valid_q);
    if (|free_entry) begin
      target = free_entry;
    end else if (|spare_ahead) begin
      target = lowest(spare_ahead);
    end else if (|spare) begin
      target = lowest(spare);
    end else begin
      target = next_q;
    end
  end

  // INSERTION, RELEASE AND EXPIRY
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      next_q <= ENTRIES'(1);
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (insert && target[e]) begin
          valid_q[e] <= 1'b1;
          remaining_q[e] <= insert_remaining;
        end else if (expiry[e] == now) begin
          valid_q[e] <= 1'b0;
        end else if (consume && hit[e] && remaining_q[e] != '0) begin
          valid_q[e] <= remaining_q[e] != 3'd1;
          remaining_q[e] <= remaining_q[e] - 3'd1;
        end
      end
      if (insert) begin
        next_q <= {target[ENTRIES-2:0], target[ENTRIES-1]};
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk(root_clk),
      .enable(root_enable && insert && target[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [15:0] tile_q;
    logic [23:0] expiry_q;

    always_ff @(posedge entry_clk) begin
      tile_q <= insert_tile;
      expiry_q <= insert_expiry;
    end

    assign tile[e] = tile_q;
    assign expiry[e] = expiry_q;
  end

  assign live = |valid_q;

endmodule
