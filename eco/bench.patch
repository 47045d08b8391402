--- a/model/tile_model.py
+++ b/model/tile_model.py
@@ -15,6 +15,7 @@
 FLAG_OVERFLOW = 27
 FLAG_MISMATCH = 28
 FLAG_LOST_LAST = 29
+LANES_SHIFT = 30
 
 SUM_WIDTH = 22
 WEIGHT_SUM_WIDTH = 10
@@ -91,6 +92,7 @@
         self.expected = expected
         self.arrivals = 0
         self.flags = set()
+        self.lanes = 0
         self.weighted = [0] * 256
         self.weights = [0] * 256
         self.pixels = 0
@@ -107,19 +109,20 @@
     def packet(self):
         full = [[normalize(self.weighted[16 * row + column], self.weights[16 * row + column])
                  for column in range(16)] for row in range(16)]
-        header = self.tile_id | (self.expected << 16) | (self.arrivals << 19)
+        header = self.tile_id | (self.expected << 16) | (self.arrivals << 19) | (self.lanes << LANES_SHIFT)
         for flag in self.flags:
             header |= 1 << flag
-        return Packet(self.tile_id, self.expected, self.arrivals, sorted(self.flags),
+        return Packet(self.tile_id, self.expected, self.arrivals, sorted(self.flags), self.lanes,
                       band_values(full), pack_beats(header, band_values(full)), self.pixels)
 
 
 class Packet:
-    def __init__(self, tile_id, expected, arrivals, flags, values, beats, pixels):
+    def __init__(self, tile_id, expected, arrivals, flags, lanes, values, beats, pixels):
         self.tile_id = tile_id
         self.expected = expected
         self.arrivals = arrivals
         self.flags = flags
+        self.lanes = lanes
         self.values = values
         self.beats = beats
         self.pixels = pixels
@@ -156,7 +159,7 @@
             self.failed = (self.failed + [tile.tile_id])[-REMEMBERED_FAILURES:]
         self.packets.append(tile.packet())
 
-    def header(self, tile_id, count):
+    def header(self, lane_number, tile_id, count):
         if count == 0 or count > MAX_CONTRIBUTORS:
             self.malformed += 1
             return None
@@ -169,6 +172,7 @@
             self.open_tiles[tile_id] = tile
         elif count != tile.expected:
             tile.flags.add(FLAG_MISMATCH)
+        tile.lanes |= 1 << lane_number
         return tile
 
     def word(self, lane_number, word):
@@ -186,7 +190,7 @@
             if lane.open:
                 self.arrive(lane.tile, FLAG_LOST_LAST)
             lane.open = True
-            lane.tile = self.header((word >> 12) & 0xFFFF, (word >> 9) & 0x7)
+            lane.tile = self.header(lane_number, (word >> 12) & 0xFFFF, (word >> 9) & 0x7)
             return
         tile = lane.tile if lane.open else None
         if tile is None or self.open_tiles.get(tile.tile_id) is not tile:
@@ -228,7 +232,11 @@
 
 # COMMAND LINE
 def read_lanes(path):
-    """Lane words from a case file: the row count, then rows {lane 3, lane 2, lane 1, lane 0} of 30 bits each."""
+    """Lane words from a case file: the row count, then rows {lane 3, lane 2, lane 1, lane 0} of 30 bits each.
+
+    A row may carry a lane reset mask above the words, bit 120 + k for lane k, which stands for LANE_RESET
+    in that lane's list.
+    """
     entries = []
     with open(path) as handle:
         for line in handle:
@@ -237,7 +245,8 @@
                 entries.append(int(text, 16))
     if not entries or entries[0] != len(entries) - 1:
         raise ValueError(f"{path}: row count does not match the rows")
-    return [[(row >> (30 * lane)) & 0x3FFF_FFFF for row in entries[1:]] for lane in range(4)]
+    return [[LANE_RESET if (row >> (120 + lane)) & 1 else (row >> (30 * lane)) & 0x3FFF_FFFF for row in entries[1:]]
+            for lane in range(4)]
 
 
 def main():
@@ -249,7 +258,8 @@
     compositor = run(lanes, arguments.time_out)
     for packet in compositor.packets:
         flags = ",".join(str(flag) for flag in packet.flags) or "-"
-        print(f"tile {packet.tile_id:04x} expected {packet.expected} arrivals {packet.arrivals} flags {flags}")
+        print(f"tile {packet.tile_id:04x} expected {packet.expected} arrivals {packet.arrivals} flags {flags} "
+              f"lanes {packet.lanes:04b}")
     print(f"packets {len(compositor.packets)} malformed {compositor.malformed} late {compositor.late} "
           f"dropped {sum(lane.dropped for lane in compositor.lanes)}")
     return 0
--- a/scripts/make_cases.py
+++ b/scripts/make_cases.py
@@ -186,6 +186,97 @@
     return lanes
 
 
+# CONTRIBUTORS CASE
+# Short scenes of the contributing lanes, apart by enough idle rows for the tiles before to leave and
+# their slots to clear. Tile IDs lie outside the bench's own series, which steps by 0x0101 from 0x1000.
+CONTRIBUTORS_BASE = 0xC500
+CONTRIBUTORS_GAP = 400
+
+
+class Schedule:
+    def __init__(self):
+        self.lanes = [[], [], [], []]
+
+    def send(self, lane, words, delay=0):
+        self.lanes[lane] += [tile_model.idle_word()] * delay + words
+
+    def gap(self, rows=CONTRIBUTORS_GAP):
+        length = max(len(words) for words in self.lanes) + rows
+        for words in self.lanes:
+            words += [tile_model.idle_word()] * (length - len(words))
+
+    def reset(self, lane):
+        self.gap(0)
+        for number, words in enumerate(self.lanes):
+            words.append(tile_model.LANE_RESET if number == lane else tile_model.idle_word())
+
+
+def short_contribution(tile_id, count, pixels, rng, ended=True):
+    words = [tile_model.header_word(tile_id, count)]
+    for index, address in enumerate(rng.sample(range(256), pixels)):
+        words.append(tile_model.pixel_word(rng.randint(1, 4095), rng.randint(1, 255), address,
+                                           last=ended and index == pixels - 1))
+    return words
+
+
+def build_contributors(rng):
+    schedule = Schedule()
+    joined, paired, reopened, failed, open_tile, shared, lone, cut, after = (
+        CONTRIBUTORS_BASE + index for index in range(1, 10))
+
+    # Joins: three lanes in turn, then two headers in one row
+    schedule.send(0, short_contribution(joined, 3, 60, rng))
+    schedule.send(1, short_contribution(joined, 3, 40, rng), delay=5)
+    schedule.send(3, short_contribution(joined, 3, 50, rng), delay=12)
+    schedule.gap()
+    schedule.send(1, short_contribution(paired, 2, 30, rng))
+    schedule.send(2, short_contribution(paired, 2, 30, rng))
+    schedule.gap()
+
+    # Tile opened again after a first header with too low a count
+    schedule.send(2, short_contribution(reopened, 1, 30, rng))
+    schedule.gap()
+    schedule.send(1, short_contribution(reopened, 2, 20, rng))
+    schedule.send(3, short_contribution(reopened, 2, 25, rng), delay=4)
+    schedule.gap()
+
+    # Late header of a mismatched tile while another tile is open
+    schedule.send(0, short_contribution(failed, 2, 20, rng))
+    schedule.send(1, short_contribution(failed, 3, 20, rng), delay=6)
+    schedule.gap()
+    schedule.send(3, short_contribution(open_tile, 2, 30, rng))
+    schedule.send(2, short_contribution(failed, 2, 15, rng), delay=8)
+    schedule.send(0, short_contribution(open_tile, 2, 30, rng), delay=20)
+    schedule.gap()
+
+    # Malformed headers, one of them of an open tile
+    schedule.send(0, short_contribution(shared, 2, 40, rng))
+    schedule.send(1, short_contribution(shared, 0, 10, rng), delay=5)
+    schedule.send(2, short_contribution(lone, 5, 10, rng), delay=8)
+    schedule.send(3, short_contribution(shared, 2, 20, rng), delay=20)
+    schedule.gap()
+
+    # Lane reset inside a contribution, then a new tile on that lane
+    schedule.send(1, short_contribution(cut, 2, 40, rng))
+    schedule.send(3, short_contribution(cut, 2, 25, rng, ended=False), delay=3)
+    schedule.reset(3)
+    schedule.send(3, short_contribution(after, 1, 12, rng), delay=20)
+    schedule.gap()
+
+    wanted = {joined: [0b1011], paired: [0b0110], reopened: [0b0100, 0b1010], failed: [0b0011],
+              open_tile: [0b1001], shared: [0b1001], cut: [0b1010], after: [0b1000]}
+    return schedule.lanes, wanted
+
+
+def check_contributors(compositor, wanted):
+    lanes = {}
+    for packet in compositor.packets:
+        lanes.setdefault(packet.tile_id, []).append(packet.lanes)
+    if lanes != wanted or compositor.open_tiles or compositor.malformed != 2 or compositor.late != 1:
+        raise SystemExit(f"make_cases: the contributors case gives lanes {lanes}, {compositor.malformed} malformed "
+                         f"and {compositor.late} late headers")
+
+
 # CHECKS
 def check_bound(packets):
     pixels = [packet.pixels for packet in packets]
@@ -267,22 +358,30 @@
 
 
 # FILES
+# A lane reset is bit 120 + k of its row, and widens the rows by a digit.
 def write_lanes(path, lanes):
     rows = len(lanes[0])
+    digits = 31 if any(tile_model.LANE_RESET in words for words in lanes) else 30
     with open(path, "w") as handle:
         handle.write(HEADER + "\n")
-        handle.write(f"{rows:030x}\n")
+        handle.write(f"{rows:0{digits}x}\n")
         for position in range(rows):
             row = 0
             for lane in range(4):
-                row |= lanes[lane][position] << (30 * lane)
-            handle.write(f"{row:030x}\n")
+                if lanes[lane][position] == tile_model.LANE_RESET:
+                    row |= 1 << (120 + lane)
+                else:
+                    row |= lanes[lane][position] << (30 * lane)
+            handle.write(f"{row:0{digits}x}\n")
 
 
-def write_packets(path, packets):
+# The packet count, then the counters word {dropped words, late, malformed} when given, then the beats.
+def write_packets(path, packets, counters=None):
     with open(path, "w") as handle:
         handle.write(HEADER + "\n")
         handle.write(f"{len(packets):016x}\n")
+        if counters is not None:
+            handle.write(f"{counters:016x}\n")
         for packet in packets:
             for beat in packet.beats:
                 handle.write(f"{beat:016x}\n")
@@ -303,6 +402,8 @@
         raise SystemExit("make_cases: the workload drops words")
     if any(packet.flags or packet.arrivals != packet.expected for packet in packets):
         raise SystemExit("make_cases: a workload packet is flagged")
+    if any(bin(packet.lanes).count("1") != packet.expected for packet in packets):
+        raise SystemExit("make_cases: a workload packet's lanes differ from its contributors")
     average, start, size = check_bound(packets)
     backlog, busy, queued = check_occupancy(lanes)
 
@@ -310,6 +411,14 @@
     write_lanes(os.path.join(arguments.out, "workload_lanes.hex"), lanes)
     write_packets(os.path.join(arguments.out, "workload_packets.hex"), packets)
 
+    scenes, wanted = build_contributors(random.Random(SEED + 1))
+    directed = tile_model.run(scenes)
+    check_contributors(directed, wanted)
+    dropped = sum(lane.dropped for lane in directed.lanes)
+    write_lanes(os.path.join(arguments.out, "contributors_lanes.hex"), scenes)
+    write_packets(os.path.join(arguments.out, "contributors_packets.hex"), directed.packets,
+                  (dropped << 32) | (directed.late << 16) | directed.malformed)
+
     words = sum(1 for words in lanes for word in words if tile_model.word_kind(word))
     contributors = [0] * 5
     for packet in packets:
@@ -318,6 +427,8 @@
           f"contributors 1..4: {contributors[1:]}")
     print(f"workload bound: worst {average:.1f} pixels per tile over {size} tiles from tile {start}")
     print(f"occupancy: at most {busy} slots, lane backlog {backlog} words, {queued} packets queued at the output")
+    print(f"contributors: {len(scenes[0])} rows, {len(directed.packets)} tiles, {directed.malformed} malformed "
+          f"and {directed.late} late headers, {dropped} dropped words")
     return 0
 
 
--- a/tb/tile_compositor_tb.sv
+++ b/tb/tile_compositor_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [11:0] REG_MALFORMED = 12'h048;
   localparam logic [11:0] REG_LATE = 12'h04C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5443_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5443_0101;
   localparam logic [31:0] TIMEOUT_RESET = 32'h0001_0000;
   localparam logic [31:0] LATE_WINDOW_RESET = 32'h0004_0000;
   localparam logic [31:0] STATUS_READY = 32'h0000_F100;
@@ -67,6 +67,9 @@
   localparam int LANE_BUFFER = 16384;
   localparam int WORKLOAD_ROWS = 16384;
   localparam int WORKLOAD_BEATS = 32768;
+  localparam int SCENE_ROWS = 8192;
+  localparam int SCENE_BEATS = 2048;
+  localparam string CASES = "build/eco1/source/tests/cases";
 
   // CLOCKS AND PINS
   logic        core_clk = 1'b0;
@@ -355,6 +358,7 @@
   int          record_expected [RECORDS];
   int          record_arrivals [RECORDS];
   logic [5:0]  record_flags [RECORDS];
+  logic [3:0]  record_lanes [RECORDS];
   int          record_words [RECORDS];
   logic [21:0] record_sum [RECORDS][256];
   logic [9:0]  record_weight [RECORDS][256];
@@ -373,6 +377,7 @@
     record_expected[record] = expected;
     record_arrivals[record] = 0;
     record_flags[record] = '0;
+    record_lanes[record] = '0;
     record_words[record] = 0;
     for (int address = 0; address < 256; address++) begin
       record_sum[record][address] = '0;
@@ -478,6 +483,7 @@
       if (feed_command != FEED_PIXEL) begin
         lane_push(feed_lane, header_word(record_tile[feed_record], feed_count));
         record_words[feed_record]++;
+        record_lanes[feed_record][feed_lane] = 1'b1;
       end
       for (int index = 0; index < pixels; index++) begin
         int intensity;
@@ -614,7 +620,7 @@
         end
       end
     end
-    expected_beats[0] = {34'd0, record_flags[record], 2'b00, 3'(record_arrivals[record]),
+    expected_beats[0] = {30'd0, record_lanes[record], record_flags[record], 2'b00, 3'(record_arrivals[record]),
                          3'(record_expected[record]), 16'(record_tile[record])};
     for (int beat = 1; beat < 64; beat++) begin
       expected_beats[beat] = '0;
@@ -678,6 +684,9 @@
             packet_start_time[packet_count] = $realtime;
           end
           packet_beats[packet_count][packet_beat] = m_axis_tdata;
+          if (packet_beat == 0 && (m_axis_tdata[63:34] != '0 || m_axis_tdata[33:30] == '0)) begin
+            fail("packet lanes", $sformatf("header %016h needs a contributing lane and zeros above it", m_axis_tdata));
+          end
           last_beat_cycle = core_cycle;
           if (m_axis_tlast != (packet_beat == 63)) begin
             fail("stream tlast", $sformatf("m_axis_tlast is %0b on beat %0d", m_axis_tlast, packet_beat));
@@ -788,9 +797,11 @@
           end else begin
             header = packet_beats[index][0];
             if (header[18:16] != 3'(record_expected[check_record]) || header[21:19] != 3'(check_arrivals)
-                || header[29:24] != check_flags || header[63:30] != '0 || header[23:22] != '0) begin
-              fail(check_name, $sformatf("tile %04h header %016h, expected count %0d, arrivals %0d, flags %06b",
-                                         tile, header, record_expected[check_record], check_arrivals, check_flags));
+                || header[29:24] != check_flags || header[33:30] != record_lanes[check_record]
+                || header[63:34] != '0 || header[23:22] != '0) begin
+              fail(check_name, $sformatf("tile %04h header %016h, expected count %0d, arrivals %0d, flags %06b, lanes %04b",
+                                         tile, header, record_expected[check_record], check_arrivals, check_flags,
+                                         record_lanes[check_record]));
             end
           end
         end
@@ -813,9 +824,10 @@
             fail(check_name, $sformatf("tile %04h left %0d times", tile, count));
           end else if (count == 1 && header[29:24] != '0) begin
             if ((header[29:24] & ~check_flags) != '0 || (check_arrivals > 0 && header[21:19] != 3'(check_arrivals))
-                || header[18:16] != 3'(record_expected[check_record])) begin
-              fail(check_name, $sformatf("tile %04h header %016h, allowed flags %06b, arrivals %0d", tile, header,
-                                         check_flags, check_arrivals));
+                || header[18:16] != 3'(record_expected[check_record]) || header[33:30] != record_lanes[check_record]
+                || header[63:34] != '0) begin
+              fail(check_name, $sformatf("tile %04h header %016h, allowed flags %06b, arrivals %0d, lanes %04b", tile,
+                                         header, check_flags, check_arrivals, record_lanes[check_record]));
             end
           end else if (count == 1) begin
             for (int beat = 0; beat < 64; beat++) begin
@@ -1301,8 +1313,8 @@
 
     workload_rows[0] = '0;
     workload_beats[0] = '0;
-    $readmemh("tests/cases/workload_lanes.hex", workload_rows);
-    $readmemh("tests/cases/workload_packets.hex", workload_beats);
+    $readmemh({CASES, "/workload_lanes.hex"}, workload_rows);
+    $readmemh({CASES, "/workload_packets.hex"}, workload_beats);
     rows = int'(workload_rows[0]);
     tiles = int'(workload_beats[0]);
     if (rows <= 0 || rows >= WORKLOAD_ROWS || tiles <= 0 || 64 * tiles >= WORKLOAD_BEATS || tiles > RECORDS) begin
@@ -1324,6 +1336,7 @@
           end
           lane_tile[lane] = tile_record[word[27:12]];
           record_words[lane_tile[lane]]++;
+          record_lanes[lane_tile[lane]][lane] = 1'b1;
         end else if (word[29:28] != KIND_IDLE && lane_tile[lane] >= 0) begin
           accumulate(lane_tile[lane], int'(word[27:16]), int'(word[15:8]), int'(word[7:0]));
           record_words[lane_tile[lane]]++;
@@ -2437,6 +2450,8 @@
     int          next;
     int          mismatch;
     int          late;
+    int          open_tile;
+    int          bad_count;
     int          overflow;
     int          weight_only;
     int          fifth;
@@ -2492,13 +2507,26 @@
     record_flags[mismatch][FLAG_MISMATCH] = 1'b1;
     wait_quiet(150);
     check_exact("contributor mismatch", mismatch);
+
+    // The late header, and a malformed header of an open tile, come while that tile is open, and
+    // neither may add its lane to it.
+    open_tile = new_tile(2);
+    push_contribution(0, open_tile, 2, 60, ORDER_RANDOM, 1'b1);
     late = new_record(record_tile[mismatch], 2);
+    lane_idle(2, 10);
     push_contribution(2, late, 2, 30, ORDER_RANDOM, 1'b1);
+    bad_count = new_record(record_tile[open_tile], 6);
+    lane_idle(1, 15);
+    push_contribution(1, bad_count, 6, 10, ORDER_RANDOM, 1'b1);
+    lane_idle(3, 45);
+    push_contribution(3, open_tile, 2, 40, ORDER_COLUMN, 1'b1);
     wait_quiet(150);
     check_register("mismatch LATE", REG_LATE, 32'h1);
+    check_register("malformed header of an open tile", REG_MALFORMED, 32'd4);
     if (packets_of(record_tile[mismatch]) != 1) begin
       fail("mismatch remembered", "the mismatched tile left again");
     end
+    check_exact("tile open under dropped headers", open_tile);
     group_done("contributor mismatch");
 
     lost_header_behind_open_tile();
@@ -2580,6 +2608,8 @@
     write_register(REG_TIMEOUT, TIMEOUT_RESET);
     group_done("fifth contributor");
 
+    headers_of_finished_tile();
+
     // FIFO overflow just before the next header: search for the length at which the next header first gets in.
     low = 40;
     high = 160;
@@ -2614,6 +2644,160 @@
     end
     check_packet_counters("error counters");
     group_done("FIFO overflow and next header");
+
+    run_scenes();
+  endtask
+
+  // A tile completes behind another packet. A header of it comes while it waits for the drain, and
+  // another once its first beats have left. Both are dropped, and neither adds its lane.
+  task automatic headers_of_finished_tile();
+    int     front;
+    int     done;
+    int     waiting;
+    int     draining;
+    int     first_packet;
+    longint dropped_before [2];
+    longint dropped_after;
+
+    for (int lane = 1; lane < 3; lane++) begin
+      read_lane_dropped(lane, dropped_before[lane - 1]);
+    end
+    set_ready(1'b0);
+    front = new_tile(1);
+    push_contribution(3, front, 1, 20, ORDER_RANDOM, 1'b1);
+    wait_lanes_sent();
+    repeat (40) @(posedge core_clk);
+    first_packet = packet_count;
+    done = new_tile(1);
+    push_contribution(0, done, 1, 30, ORDER_RANDOM, 1'b1);
+    wait_lanes_sent();
+    repeat (40) @(posedge core_clk);
+    waiting = new_record(record_tile[done], 1);
+    push_contribution(1, waiting, 1, 10, ORDER_RASTER, 1'b1);
+    wait_lanes_sent();
+    repeat (40) @(posedge core_clk);
+
+    set_ready(1'b1);
+    while (packet_count < first_packet + 1 || packet_beat < 4) begin
+      @(posedge core_clk);
+    end
+    set_ready(1'b0);
+    draining = new_record(record_tile[done], 1);
+    push_contribution(2, draining, 1, 10, ORDER_COLUMN, 1'b1);
+    wait_lanes_sent();
+    repeat (40) @(posedge core_clk);
+    set_ready(1'b1);
+    wait_quiet(150);
+
+    check_exact("packet ahead of a finished tile", front);
+    check_exact("finished tile keeps its lanes", done);
+    for (int lane = 1; lane < 3; lane++) begin
+      read_lane_dropped(lane, dropped_after);
+      expect_equal($sformatf("header of a finished tile on lane %0d dropped words", lane),
+                   dropped_after - dropped_before[lane - 1], 10);
+    end
+    check_packet_counters("finished tile counters");
+    group_done("headers of a finished tile");
+  endtask
+
+  // CONTRIBUTORS SCENES
+  // Lane words from the case files against the model's packets and counters. Before a lane reset,
+  // every word ahead of it must have reached the core, since the reset discards what its FIFO holds.
+  logic [123:0] scene_rows [SCENE_ROWS];
+  logic [63:0]  scene_beats [SCENE_BEATS];
+
+  task automatic run_scenes();
+    int          rows;
+    int          tiles;
+    int          first_packet;
+    int          tile_id;
+    int          occurrence;
+    int          index;
+    logic [63:0] counters;
+    logic [31:0] malformed_before;
+    logic [31:0] late_before;
+    logic [31:0] data;
+    longint      dropped_before;
+    longint      dropped_after;
+
+    scene_rows[0] = '0;
+    scene_beats[0] = '0;
+    $readmemh({CASES, "/contributors_lanes.hex"}, scene_rows);
+    $readmemh({CASES, "/contributors_packets.hex"}, scene_beats);
+    rows = int'(scene_rows[0]);
+    tiles = int'(scene_beats[0]);
+    counters = scene_beats[1];
+    if (rows <= 0 || rows >= SCENE_ROWS || tiles <= 0 || 2 + 64 * tiles > SCENE_BEATS) begin
+      abort_run("contributors cases", $sformatf("case files give %0d rows and %0d packets", rows, tiles));
+    end
+
+    read_register(REG_MALFORMED, malformed_before);
+    read_register(REG_LATE, late_before);
+    dropped_before = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      read_register(REG_CORE_DROPPED + 12'(4 * lane), data);
+      dropped_before += data;
+    end
+    first_packet = packet_count;
+
+    for (int row = 1; row <= rows; row++) begin
+      if (scene_rows[row][123:120] != '0) begin
+        wait_lanes_sent();
+        repeat (60) @(posedge core_clk);
+        for (int lane = 0; lane < 4; lane++) begin
+          if (scene_rows[row][120 + lane]) begin
+            pulse_lane_reset(lane, LANE_RESET_CYCLES);
+          end
+        end
+        wait_ready("contributors lane reset");
+      end
+      for (int lane = 0; lane < 4; lane++) begin
+        lane_push(lane, scene_rows[row][120 + lane] ? 30'd0 : scene_rows[row][30 * lane +: 30]);
+      end
+    end
+    wait_quiet(150);
+
+    // Packets against the model, by tile and occurrence
+    for (int tile = 0; tile < tiles; tile++) begin
+      tile_id = int'(scene_beats[2 + 64 * tile][15:0]);
+      occurrence = 0;
+      for (int earlier = 0; earlier < tile; earlier++) begin
+        occurrence += int'(scene_beats[2 + 64 * earlier][15:0]) == tile_id;
+      end
+      index = -1;
+      for (int packet = first_packet; packet < packet_count && index < 0; packet++) begin
+        if (int'(packet_beats[packet][0][15:0]) == tile_id) begin
+          if (occurrence == 0) begin
+            index = packet;
+          end
+          occurrence--;
+        end
+      end
+      if (index < 0) begin
+        fail("contributors packet", $sformatf("model packet %0d, tile %04h, never left", tile, tile_id));
+        continue;
+      end
+      for (int beat = 0; beat < 64; beat++) begin
+        if (packet_beats[index][beat] !== scene_beats[2 + 64 * tile + beat]) begin
+          fail("contributors packet", $sformatf("tile %04h beat %0d is %016h, expected %016h", tile_id, beat,
+                                                packet_beats[index][beat], scene_beats[2 + 64 * tile + beat]));
+          break;
+        end
+      end
+    end
+    expect_equal("contributors packet count", packet_count - first_packet, tiles);
+
+    // Counters against the model
+    check_register("contributors MALFORMED", REG_MALFORMED, malformed_before + 32'(counters[15:0]));
+    check_register("contributors LATE", REG_LATE, late_before + 32'(counters[31:16]));
+    dropped_after = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      read_register(REG_CORE_DROPPED + 12'(4 * lane), data);
+      dropped_after += data;
+    end
+    expect_equal("contributors dropped words", dropped_after - dropped_before, longint'(counters[63:32]));
+    check_packet_counters("contributors counters");
+    group_done("contributors scenes");
   endtask
 
   // BATCHES
