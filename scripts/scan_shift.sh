#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Shift simulation through every scan chain
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/alcor_smp/6_final.v}
chains=${2:-build/alcor_smp/scan_chains.txt}
work=${SCAN_SHIFT_DIR:-build/alcor_smp/scan_shift}
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}

fail() {
    echo "$1"
    echo "SCAN SHIFT FAIL"
    exit 1
}
trap 'echo "SCAN SHIFT FAIL"' ERR

for file in "$netlist" "$chains" rtl/macros/fakeregfile_128x64.v rtl/macros/fakeram7_256x34.v; do
    [ -f "$file" ] || fail "missing $file"
done
for tool in yosys verilator; do
    command -v $tool > /dev/null || fail "missing $tool"
done
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# The header of the chain file has one line per chain: index, clock, flops.
lengths=$(awk '/^#/ { next } /^$/ { exit } { print $3 }' "$chains")
count=$(echo "$lengths" | wc -l)
[ "$count" -eq 16 ] || fail "$chains describes $count chains, not 16"
echo "$lengths" | grep -qvE '^[0-9]+$' && fail "unreadable chain length in $chains"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Yosys skips the clock gates, whose Liberty has only a statetable, so a
# model is written here for each gate master of the netlist.
# The leakage-recovery ECO and the second-pass check ECO hold RVT cells too.
libraries=""
for vt in LVT SLVT RVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libraries="$libraries read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_$group;"
    done
done
yosys -q -l "$work/cells.log" -p "$libraries write_verilog -noattr $work/cells.v"

gates=$(grep -oE '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u)
[ -n "$gates" ] || fail "no clock gate in $netlist"
: > "$work/clock_gate.v"
for gate in $gates; do
    cat >> "$work/clock_gate.v" <<EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Each SDFH stage has only QN, so a chain of L flops delivers the bit it took
# L cycles earlier, inverted when L is odd.
{
    echo "module scan_shift_tb;"
    echo "  localparam int LENGTH [16] = '{$(echo $lengths | tr ' ' ',')};"
    cat <<'EOF'
  localparam int LONGEST = 2048;
  localparam int CYCLES  = 2 * LONGEST;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic        sent [16][CYCLES];
  int          checked [16];
  int          wrong [16];
  logic [31:0] state [16];
  int          failed = 0;

  alcor_smp dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .apb_pclk    (clk),
    .apb_presetn (1'b1),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Shift at 100 MHz: data changes on the falling edge, the chain ends are
  // read just before the next one.
  always #5 clk = ~clk;

  initial begin
    foreach (LENGTH[c]) begin
      if (LENGTH[c] < 1 || LENGTH[c] > LONGEST) begin
        $display("chain %0d: length %0d out of range", c, LENGTH[c]);
        $fatal(1, "SCAN SHIFT FAIL");
      end
      state[c] = 32'h1234_5678 ^ (c * 32'h9E37_79B9);
    end
    for (int t = 0; t < CYCLES; t++) begin
      foreach (state[c]) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        sent[c][t] = state[c][0];
        scan_in[c] = state[c][0];
      end
      @(posedge clk);
      #4;
      foreach (LENGTH[c]) begin
        if (t >= LENGTH[c] - 1) begin
          checked[c]++;
          if (scan_out[c] !== (sent[c][t - LENGTH[c] + 1] ^ LENGTH[c][0])) begin
            wrong[c]++;
          end
        end
      end
      @(negedge clk);
    end
    foreach (LENGTH[c]) begin
      $display("chain %2d  length %4d  bits checked %5d  wrong %5d", c, LENGTH[c], checked[c], wrong[c]);
      if (wrong[c] != 0 || checked[c] < LONGEST) failed++;
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d chains", failed);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
EOF
} > "$work/scan_shift_tb.sv"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

verilator --binary --timing --timescale 1ns/1ps -j 4 -O1 --top-module scan_shift_tb -Mdir "$work/obj" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-LATCH -Wno-MULTIDRIVEN \
    "$work/scan_shift_tb.sv" "$work/clock_gate.v" "$work/cells.v" \
    rtl/macros/fakeregfile_128x64.v rtl/macros/fakeram7_256x34.v "$netlist" \
    > "$work/build.log" 2>&1 || { tail -n 30 "$work/build.log"; fail "verilator build failed"; }

"$work/obj/Vscan_shift_tb" | tee "$work/run.log"
grep -q '^SCAN SHIFT PASS' "$work/run.log" || fail "no pass line in $work/run.log"
