#!/usr/bin/env bash
# Four-state reset simulation of the engine top in Icarus Verilog
set -euo pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--out DIR] [--netlist FILE]... [--fault removed-reset|unknown-reset]" >&2
  exit 2
}

out=build/reset_sim
netlists=()
fault=""
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out="$2"; shift 2 ;;
    --netlist) netlists+=("$2"); shift 2 ;;
    --fault) fault="$2"; shift 2 ;;
    *) usage ;;
  esac
done

for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "RESET SIM FAIL: $tool is not on PATH"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"

# Sources, RTL or netlists
rtl=(rtl/cse_pkg.sv rtl/cse_exp_table_pkg.sv rtl/cse_clock_gate.sv rtl/cse_point.sv rtl/cse_tile.sv
     rtl/cse_reset_sync.sv rtl/cse_axis_in.sv rtl/cse_config.sv rtl/cse_feeder.sv rtl/cse_particle_ram.sv
     rtl/cse_replay.sv rtl/cse_collector.sv rtl/cse_result_ram.sv rtl/cse_streamer.sv rtl/cse.sv)
models=(sim/fakeram_256x64.v sim/fakeram7_64x256.v sim/ICGx1_ASAP7_75t_R.v)
defines=()

if [ ${#netlists[@]} -gt 0 ]; then
  level=netlist
  for netlist in "${netlists[@]}"; do
    test -f "$netlist" || { echo "RESET SIM FAIL: netlist $netlist does not exist"; exit 1; }
  done
  cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
  test -d "$cells" || { echo "RESET SIM FAIL: no cell models in $cells"; exit 1; }

  # The kit's models are RVT only, and the LVT and SLVT cells have the same function, so each is
  # a renamed copy. The clock gate comes from sim/ like the SRAMs, so the kit's ICGx1 is cut out.
  mkdir -p "$out/cells"
  for flavour in R L SL; do
    for file in "$cells"/asap7sc7p5t_*_RVT_*.v; do
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" -e "/^module ICGx1_ASAP7_75t_R /,/^endmodule/d" \
        "$file" > "$out/cells/${flavour}_$(basename "$file")"
    done
  done
  sources=(rtl/cse_pkg.sv "${netlists[@]}" "${models[@]}" "$out"/cells/*.v)
else
  level=rtl
  sources=("${rtl[@]}" "${models[@]}")
fi

# Bad inputs, which must make the simulation fail
case "$fault" in
  "") ;;
  removed-reset)
    test "$level" = rtl || usage
    mkdir -p "$out/fault"
    cp "${rtl[@]}" "$out/fault/"
    grep -q "      m_axis_tvalid <= 1'b0;" "$out/fault/cse_streamer.sv" ||
      { echo "RESET SIM FAIL: the reset of m_axis_tvalid was not found in cse_streamer.sv"; exit 1; }
    sed -i "/      m_axis_tvalid <= 1'b0;/d" "$out/fault/cse_streamer.sv"
    sources=()
    for file in "${rtl[@]}"; do
      sources+=("$out/fault/$(basename "$file")")
    done
    sources+=("${models[@]}")
    ;;
  unknown-reset) defines+=(-DRESET_UNKNOWN) ;;
  *) usage ;;
esac

cat > "$out/cse_reset_tb.sv" << 'EOF'
`timescale 1ns / 1ps

module cse_reset_tb;

  import cse_pkg::SCAN_CHAINS;
  import cse_pkg::BEATS_PER_SET;

  // Shortest reset, rst_n low for two cycles
  localparam int LOW_CYCLES = 2;
  localparam int CHECK_FROM_EDGE = 3;
  localparam int WORDS = 8;
  localparam int RUN_EDGES = 800;
  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;
  logic rst_n;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  cse dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  int edges = 0;
  int unknowns = 0;
  int words_in = 0;
  int beats_out = 0;
  int sets_out = 0;

  // Every other input is driven from the start, and a one-particle set waits on s_axis throughout
  initial begin
`ifdef RESET_UNKNOWN
    rst_n = 1'bx;
`else
    rst_n = 1'b0;
`endif
    s_axis_tvalid = 1'b1;
    s_axis_tdata = {16'd1000, 16'h0100, 16'h0100, 16'h0100};
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b1;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  end

  always @(posedge clk) begin
    edges = edges + 1;
    if (edges > CHECK_FROM_EDGE && s_axis_tvalid && s_axis_tready === 1'b1) words_in = words_in + 1;
    if (edges > CHECK_FROM_EDGE && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beats_out = beats_out + 1;
      if (m_axis_tlast === 1'b1) sets_out = sets_out + 1;
    end
  end

  always @(negedge clk) begin
    if (edges == LOW_CYCLES) rst_n = 1'b1;
    if (words_in >= WORDS) s_axis_tvalid = 1'b0;

    // Control outputs are cleared at e3, the third edge from the first low sample
    if (edges >= CHECK_FROM_EDGE) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast)) begin
        unknowns = unknowns + 1;
        if (unknowns <= MAX_REPORTS)
          $display("after edge %0d: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b",
                   edges, s_axis_tready, m_axis_tvalid, m_axis_tlast);
      end
    end

    if (edges == RUN_EDGES) begin
      if (unknowns > 0) begin
        $display("RESET SIM FAIL: a control output was X or Z after %0d of the edges %0d to %0d",
                 unknowns, CHECK_FROM_EDGE, RUN_EDGES);
      end else if (words_in != WORDS || sets_out != WORDS || beats_out != WORDS * BEATS_PER_SET) begin
        $display("RESET SIM FAIL: outputs known, but %0d words in, %0d beats and %0d result sets out, wanted %0d, %0d and %0d",
                 words_in, beats_out, sets_out, WORDS, WORDS * BEATS_PER_SET, WORDS);
      end else begin
        $display("RESET SIM PASS: s_axis_tready, m_axis_tvalid and m_axis_tlast known after every edge from %0d to %0d (rst_n low for %0d), %0d words in, %0d result sets out",
                 CHECK_FROM_EDGE, RUN_EDGES, LOW_CYCLES, words_in, sets_out);
      end
      $finish;
    end
  end

endmodule
EOF

# Icarus warns about sensitivity to constant part selects in always_comb, which changes nothing here
echo "reset simulation of the $level${fault:+ with fault $fault}, in $out"
if ! iverilog -g2012 "${defines[@]}" -s cse_reset_tb -o "$out/cse_reset_tb.vvp" \
     "${sources[@]}" "$out/cse_reset_tb.sv" > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | head -n 20
  echo "RESET SIM FAIL: iverilog could not build the simulation (log $out/compile.log)"
  exit 1
fi

status=0
timeout 300 vvp -n "$out/cse_reset_tb.vvp" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
if [ $status -ne 0 ]; then
  echo "RESET SIM FAIL: vvp ended with status $status"
  exit 1
fi
result=$(grep -E '^RESET SIM (PASS|FAIL)' "$out/sim.log" | tail -n 1)
if [ -z "$result" ]; then
  echo "RESET SIM FAIL: the simulation printed no result"
  exit 1
fi
case "$result" in
  "RESET SIM PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
