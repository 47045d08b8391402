// Behavioural model of the fakeregfile_128x64 macro with the pins of its LEF.

// Accesses of every instance, and the last instance that made one. No port of the block shows
// them, so benches read them here to judge macro activity.
package fakeregfile_128x64_activity;
  longint reads = 0;
  longint writes = 0;
  string  last_reader = "";
  string  last_writer = "";
endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // The import stays out of the header, which other tools read as a black box.
  import fakeregfile_128x64_activity::*;

  logic [63:0] memory [128];

  // A read and a write of one address at the same edge return the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // ACTIVITY
  always @(posedge rclk) begin
    if (ren_in) begin
      reads++;
      last_reader = $sformatf("%m");
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      writes++;
      last_writer = $sformatf("%m");
    end
  end

endmodule
