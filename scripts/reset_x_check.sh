#!/usr/bin/env bash
set -euo pipefail

root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
out=${RESET_X_OUT:-$root/build/reset_x_check}

fail() {
  echo "RESET_X FAIL: $*" >&2
  exit 1
}

# TOOLS AND SOURCES
for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

[ -f "$root/design.json" ] || fail "missing design.json"
listing=$(python3 - "$root/design.json" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
print(design["top"])
for name in design["files"]:
    print("file " + name)
for name in design["macros"]:
    print("macro rtl/macros/" + name + ".sv")
PYTHON
) || fail "design.json has no top, files or macros"

sources=()
top=""
while read -r kind path; do
  if [ -z "$top" ]; then
    top=$kind
    continue
  fi
  [ -f "$root/$path" ] || fail "missing $path"
  sources+=("$root/$path")
done <<< "$listing"

[ "$top" = "tile_compositor" ] || fail "the bench is written for tile_compositor, not $top"
[ ${#sources[@]} -gt 0 ] || fail "design.json lists no files"
[ -f "$root/tb/icg_model.sv" ] || fail "missing tb/icg_model.sv"
sources+=("$root/tb/icg_model.sv")

mkdir -p "$out"

# BENCH
# Every input is driven to a known value and every reset is asserted from time 0
# with the clocks running. The control outputs are then sampled at each edge of
# their clock from SETTLE_NS on, through the release and one register write and read.
cat > "$out/reset_x_tb.sv" <<'EOF'
`timescale 1ps/100fs
module reset_x_tb;

  localparam real CORE_HALF_PS = 444.5;
  localparam real RX_HALF_PS = 500.0;
  localparam int SETTLE_NS = 30;
  localparam int RESET_NS = 120;
  localparam int RUN_NS = 1500;

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic [3:0] rx_clk = '0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic [3:0] rx_rst_n = '0;

  // CLOCKS
  // cfg_clk is edge-aligned with core_clk at 2:1; the lane clocks have their own phases.
  int half_count = 0;
  initial forever begin
    #(CORE_HALF_PS);
    half_count++;
    core_clk = ~core_clk;
    if (half_count % 2 == 1) cfg_clk = ~cfg_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(130.0 + 240.0 * lane);
      forever #(RX_HALF_PS) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // INPUTS
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 0;
  logic        s_axil_bready = 1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 0;
  logic        s_axil_rready = 1;
  logic        m_axis_tready = 1;

  // OUTPUTS
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic [11:0] scan_out;

  tile_compositor dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .rx_clk0(rx_clk[0]),
    .rx_data0(14'd0),
    .rx_ctl0(1'b0),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_clk1(rx_clk[1]),
    .rx_data1(14'd0),
    .rx_ctl1(1'b0),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_clk2(rx_clk[2]),
    .rx_data2(14'd0),
    .rx_ctl2(1'b0),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_clk3(rx_clk[3]),
    .rx_data3(14'd0),
    .rx_ctl3(1'b0),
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
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  // CHECKS
  // A value is known when it XORs with itself to 0, which rejects both x and z.
  logic checking = 0;
  int   samples = 0;
  int   failures = 0;

  task automatic sample(input string name, input logic value);
    samples++;
    if ((value ^ value) !== 1'b0) begin
      failures++;
      if (failures <= 20) $display("RESET_X UNKNOWN %s = %b at %0t ps", name, value, $time);
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      sample("m_axis_tvalid", m_axis_tvalid);
      sample("m_axis_tlast", m_axis_tlast);
    end
  end

  always @(posedge cfg_clk) begin
    if (checking) begin
      sample("s_axil_awready", s_axil_awready);
      sample("s_axil_wready", s_axil_wready);
      sample("s_axil_arready", s_axil_arready);
      sample("s_axil_bvalid", s_axil_bvalid);
      sample("s_axil_rvalid", s_axil_rvalid);
    end
  end

  // SEQUENCE
  initial begin
    #(SETTLE_NS * 1000);
    checking = 1;
    #((RESET_NS - SETTLE_NS) * 1000);
    core_rst_n = 1;
    cfg_rst_n = 1;
    rx_rst_n = '1;

    // One write and one read once the port is ready; a port that never becomes
    // ready is reported, but only unknown values fail the check.
    @(posedge cfg_clk);
    #10;
    s_axil_awaddr = 12'h00C;
    s_axil_awvalid = 1;
    s_axil_wdata = 32'h0000_1000;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    s_axil_araddr = 12'h000;
    s_axil_arvalid = 1;
    repeat (40) begin
      @(posedge cfg_clk);
      if (s_axil_awready === 1'b1) s_axil_awvalid <= 0;
      if (s_axil_wready === 1'b1) s_axil_wvalid <= 0;
      if (s_axil_arready === 1'b1) s_axil_arvalid <= 0;
    end
    if (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid) begin
      $display("RESET_X NOTE register port took no transfer in 40 cfg_clk cycles");
    end
    s_axil_awvalid <= 0;
    s_axil_wvalid <= 0;
    s_axil_arvalid <= 0;

    #(RUN_NS * 1000);
    $display("RESET_X SAMPLES %0d", samples);
    if (failures == 0) $display("RESET_X PASS");
    else $display("RESET_X FAILURES %0d", failures);
    $finish;
  end

endmodule
EOF

# BUILD
if ! iverilog -g2012 -gsupported-assertions -o "$out/reset_x_tb.vvp" -s reset_x_tb "${sources[@]}" "$out/reset_x_tb.sv" > "$out/compile.log" 2>&1; then
  grep -v ": sorry: constant selects" "$out/compile.log" | head -40 >&2
  fail "the design does not build (log in $out/compile.log)"
fi

# RUN
if ! timeout 600 vvp -n "$out/reset_x_tb.vvp" > "$out/simulation.log" 2>&1; then
  tail -20 "$out/simulation.log" >&2
  fail "the simulation did not finish (log in $out/simulation.log)"
fi

grep "^RESET_X" "$out/simulation.log" || true
grep -q "^RESET_X SAMPLES [1-9]" "$out/simulation.log" || fail "no samples taken"
grep -q "^RESET_X UNKNOWN" "$out/simulation.log" && fail "control outputs unknown after reset"
grep -q "^RESET_X PASS$" "$out/simulation.log" || fail "no verdict in $out/simulation.log"
echo "reset X check passed"
