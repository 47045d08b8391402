--- a/rtl/packet_packer.sv
+++ b/rtl/packet_packer.sv
@@ -12,6 +12,7 @@
   input  logic [2:0]           header_expected,
   input  logic [2:0]           header_arrived,
   input  logic [5:0]           header_flags,
+  input  logic [3:0]           header_lanes,
 
   // QUADS IN PACKET ORDER
   input  logic [1:0][47:0]     quad,
@@ -37,6 +38,7 @@
   logic [2:0]                  expected_q;
   logic [2:0]                  arrived_q;
   logic [5:0]                  flags_q;
+  logic [3:0]                  lanes_q;
   logic [63:0]                 header_beat;
 
   always_ff @(posedge clk) begin
@@ -55,10 +57,11 @@
       expected_q <= header_expected;
       arrived_q <= header_arrived;
       flags_q <= header_flags;
+      lanes_q <= header_lanes;
     end
   end
 
-  assign header_beat = {34'd0, flags_q, 2'b00, arrived_q, expected_q, tile_q};
+  assign header_beat = {30'd0, lanes_q, flags_q, 2'b00, arrived_q, expected_q, tile_q};
 
   // The next header is loaded long after the previous one has left.
   always_ff @(posedge clk) begin
--- a/rtl/tc_pkg.sv
+++ b/rtl/tc_pkg.sv
@@ -43,6 +43,6 @@
   localparam int PACKET_BEATS = 64;
   localparam int MAX_CONTRIBUTORS = 4;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5443_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h5443_0101;
 
 endpackage
--- a/rtl/tile_compositor.sv
+++ b/rtl/tile_compositor.sv
@@ -205,6 +205,7 @@
   logic [2:0] drain_expected;
   logic [2:0] drain_arrived;
   logic [5:0] drain_flags;
+  logic [3:0] drain_lanes;
   logic drain_ready;
   logic drain_done;
   logic [2:0] drain_done_slot;
@@ -239,6 +240,7 @@
     .drain_expected(drain_expected),
     .drain_arrived(drain_arrived),
     .drain_flags(drain_flags),
+    .drain_lanes(drain_lanes),
     .drain_ready(drain_ready),
     .drain_done(drain_done),
     .drain_done_slot(drain_done_slot),
@@ -296,6 +298,7 @@
     .drain_expected(drain_expected),
     .drain_arrived(drain_arrived),
     .drain_flags(drain_flags),
+    .drain_lanes(drain_lanes),
     .drain_ready(drain_ready),
     .drain_done(drain_done),
     .drain_done_slot(drain_done_slot),
--- a/rtl/tile_drain.sv
+++ b/rtl/tile_drain.sv
@@ -14,6 +14,7 @@
   input  logic [2:0]                       drain_expected,
   input  logic [2:0]                       drain_arrived,
   input  logic [5:0]                       drain_flags,
+  input  logic [3:0]                       drain_lanes,
   output logic                             drain_ready,
   output logic                             drain_done,
   output logic [2:0]                       drain_done_slot,
@@ -93,6 +94,7 @@
   logic [2:0]                              expected_q;
   logic [2:0]                              arrived_q;
   logic [5:0]                              flags_q;
+  logic [3:0]                              lanes_q;
   logic                                    ready_q;
   logic                                    held_q;            // last request of the previous tile still to go
   logic [2:0]                              held_slot_q;
@@ -172,6 +174,7 @@
       expected_q <= drain_expected;
       arrived_q <= drain_arrived;
       flags_q <= drain_flags;
+      lanes_q <= drain_lanes;
     end
     if (hold) begin
       held_slot_q <= slot_q;
@@ -419,6 +422,7 @@
     .header_expected(expected_q),
     .header_arrived(arrived_q),
     .header_flags(flags_q),
+    .header_lanes(lanes_q),
     .quad(quad),
     .quad_ready(quad_ready),
     .quad_take(quad_take),
--- a/rtl/tile_scheduler.sv
+++ b/rtl/tile_scheduler.sv
@@ -31,6 +31,7 @@
   output logic [2:0]             drain_expected,
   output logic [2:0]             drain_arrived,
   output logic [5:0]             drain_flags,
+  output logic [LANES-1:0]       drain_lanes,
   input  logic                   drain_ready,
   input  logic                   drain_done,
   input  logic [2:0]             drain_done_slot,
@@ -498,6 +499,7 @@
   // RESPONSES AND EVENTS
   logic [LANES-1:0] header_accepted_q;
   logic [2:0]       header_slot_q;
+  logic [SLOTS-1:0][LANES-1:0] lanes_q;   // lanes whose headers allocated or joined the slot
   logic             event_malformed_q;
   logic             event_late_q;
   logic [5:0]       event_flags_q;
@@ -534,6 +536,19 @@
     end
   end
 
+  // CONTRIBUTING LANES
+  // An accepted header sets its lane's bit in the cycle after its lookup, when the slot is no longer
+  // clean. A clean slot holds no bits, so an allocation starts from none.
+  always_ff @(posedge gated_clk) begin
+    for (int s = 0; s < SLOTS; s++) begin
+      if (clean[s]) begin
+        lanes_q[s] <= '0;
+      end else if (header_slot_q == 3'(s)) begin
+        lanes_q[s] <= lanes_q[s] | header_accepted_q;
+      end
+    end
+  end
+
   // The gate stays open while any slot is in use or any failed ID is remembered, and opens for a new header.
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -556,6 +571,7 @@
   assign drain_expected = drain_expected_q;
   assign drain_arrived = drain_arrived_q;
   assign drain_flags = drain_flags_q;
+  assign drain_lanes = lanes_q[drain_slot_q];
   assign event_malformed = event_malformed_q;
   assign event_late = event_late_q;
   assign event_flags = event_flags_q;
