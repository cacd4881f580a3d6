#!/bin/sh
# Scan shift simulation of a final netlist
# Usage: scripts/scan_shift_sim.sh LEVEL [OUT_DIR]
# NETLIST, SLICE_NETLIST and CHAIN_REPORT replace the netlists and the chain report of the build, to show the
# simulation failing on a bad netlist. SIM_JOBS sets the number of parallel runs at the top (1, 2, 4 or 8).
set -eu

level=${1:?usage: scripts/scan_shift_sim.sh LEVEL [OUT_DIR]}
build=${BUILD_ROOT:-build}
out=${2:-$build/$level/scan_sim}
netlist=${NETLIST:-$build/$level/final.v}
slice_netlist=${SLICE_NETLIST:-$build/pre_slice/final.v}
chain_report=${CHAIN_REPORT:-$build/$level/reports/chain_check.txt}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
time_limit=${SIM_TIME_LIMIT:-900}
jobs=${SIM_JOBS:-4}

fail() {
  echo "scan_shift_sim: FAIL $*"
  exit 1
}

# Check tools and inputs
case $level in
  pre_slice) netlists=$netlist; clocks="clk_core"; resets="rst_core_n"; runs=1 ;;
  pre_top) netlists="$netlist $slice_netlist"; clocks="clk_core clk_ring"; resets="rst_core_n rst_ring_n"
    runs=$jobs ;;
  *) fail "unknown level $level" ;;
esac
case $runs in
  1|2|4|8) ;;
  *) fail "SIM_JOBS must be 1, 2, 4 or 8" ;;
esac
for tool in iverilog vvp awk sed timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
models="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v"
for file in $netlists $chain_report models/fakeram7_128x64.sv models/fakeram7_256x32.sv $models; do
  [ -f "$file" ] || fail "$file missing"
done
rm -rf "$out"
mkdir -p "$out"

# Map the LVT and SLVT cells onto the RVT models, which are the only models in the kit and have the same
# function. Every scan flop goes into a wrapper that passes its output on through a non-blocking assignment, so
# the new value appears only after every flop clocked in the same step has sampled. With zero-delay cells, a
# flop whose clock passes more buffers than the clock of the flop before it would otherwise take the new data
# and shorten the chain.
echo "scan_shift_sim: preparing $netlists"
map_cells() {
  sed -E -e 's/\b(SDFHx[1-4])_ASAP7_75t_(R|L|SL)\b/scan_sim_\1/' -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$1"
}
map_cells "$netlist" > "$out/design.v"
if [ $level = pre_top ]; then
  map_cells "$slice_netlist" > "$out/slice.v"
fi
for drive in 1 2 3 4; do
  cat <<EOF
module scan_sim_SDFHx$drive (output reg QN, input D, SE, SI, CLK);
  wire flop_qn;
  SDFHx${drive}_ASAP7_75t_R flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  always @(flop_qn) QN <= flop_qn;
endmodule
EOF
done > "$out/scan_flops.v"

# Port declarations of a module, one a line
ports() {
  awk -v design=$1 '
    $1 == "module" && $2 ~ "^" design "( |\\(|$)" { inside = 1 }
    inside && ($1 == "input" || $1 == "output") { sub(/;$/, "", $NF); print }
    inside && $1 == "endmodule" { exit }' "$2"
}

# Read the inputs of the design's module
inputs=$(ports $level "$out/design.v" | awk '$1 == "input" { print $NF }')
[ -n "$inputs" ] || fail "no module $level in $netlist"
width=$(ports $level "$out/design.v" | awk '$1 == "input" && $NF == "scan_in" { split($2, range, /[\[:]/); print range[2] + 1 }')
[ -n "$width" ] || fail "no scan_in bus in $netlist"
for port in $clocks $resets test_mode scan_en; do
  echo "$inputs" | grep -qx "$port" || fail "no input $port in $netlist"
done

# Read chain lengths and parities
longest=$(awk -v chains=$width -v report="$chain_report" -v include="$out/chains.svh" '
  /^#/ || NF == 0 { next }
  NF != 5 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $3 !~ /^[01]$/ {
    print "scan_shift_sim: unparsed line in " report ": " $0 > "/dev/stderr"; bad = 1; next
  }
  $1 >= chains { print "scan_shift_sim: chain " $1 " in " report " has no scan_in bit" > "/dev/stderr"; bad = 1 }
  $5 != "ok" { print "scan_shift_sim: chain " $1 " is " $5 " in " report > "/dev/stderr"; bad = 1 }
  { length_of[$1] = $2; parity_of[$1] = $3; longest = $2 > longest ? $2 : longest }
  END {
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in length_of)) { print "scan_shift_sim: chain " chain " missing from " report > "/dev/stderr"; bad = 1 }
      printf "    length[%d] = %d;\n    parity[%d] = %d;\n", chain, length_of[chain], chain, parity_of[chain] > include
    }
    if (bad) exit 1
    print longest
  }' "$chain_report") || fail "chain report $chain_report not usable"
echo "scan_shift_sim: $width chains, longest $longest flops"

# Tie every other input low
connections=$(echo "$inputs" | awk -v held="$clocks $resets test_mode scan_en scan_in" '
  BEGIN { count = split(held, list, " "); for (i = 1; i <= count; i++) skip[list[i]] = 1 }
  !($1 in skip) { printf "    .%s('\''0),\n", $1 }')
clock_drivers=$(for clock in $clocks; do printf '    .%s(clk),\n' $clock; done)
reset_drivers=$(for reset in $resets; do printf '    .%s(1'"'"'b1),\n' $reset; done)

# Write the bench
cat > "$out/scan_shift_tb.sv" <<EOF
// Generated by scripts/scan_shift_sim.sh for $level

\`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = $width;
  localparam int LONGEST = $longest;
  localparam int PATTERN = LONGEST + 64;
  localparam int CYCLES = LONGEST + PATTERN;
  localparam int PROBE = 64;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [CHAINS-1:0] checked = \`CHECKED_CHAINS;
  int length [CHAINS];
  bit parity [CHAINS];
  logic [31:0] state [CHAINS];
  int failed = 0;

  always #5 clk = ~clk;

  $level dut (
$clock_drivers
$reset_drivers
$connections
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
\`include "chains.svh"

    // shift a different pseudo-random sequence into each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545f491 ^ (chain * 32'h9e3779b9);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        scan_in[chain] = state[chain][0];
      end
      sent[cycle] = scan_in;
      if (cycle % 100 == 0) begin
        \$display("cycle %0d of %0d", cycle, CYCLES);
        \$fflush();
      end
    end

    // compare each output with its input, one chain length later
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong, ones, unknown, found;
      bit found_parity;
      logic value;
      if (!checked[chain]) continue;
      wrong = 0;
      ones = 0;
      unknown = 0;
      found = -1;
      found_parity = 0;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        value = seen[bit_index + length[chain]][chain];
        if (value !== (sent[bit_index][chain] ^ parity[chain])) wrong++;
        if (value === 1'b1) ones++;
        if (value !== 1'b0 && value !== 1'b1) unknown++;
      end
      if (wrong == 0 && ones > 0 && ones < PATTERN) begin
        \$display("scan_shift_sim: chain %0d, %0d flops, parity %0d: PASS, %0d bits back, %0d ones",
                 chain, length[chain], parity[chain], PATTERN, ones);
        continue;
      end

      // look for the pattern at another delay or polarity
      for (int delay = 0; delay + PROBE <= CYCLES && found < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
          bit match;
          match = 1;
          for (int bit_index = 0; bit_index < PROBE && match; bit_index++) begin
            if (seen[bit_index + delay][chain] !== (sent[bit_index][chain] ^ polarity)) match = 0;
          end
          if (match) begin
            found = delay;
            found_parity = polarity;
          end
        end
      end
      failed++;
      if (found >= 0) begin
        \$display("scan_shift_sim: chain %0d, %0d flops, parity %0d: FAIL, %0d of %0d bits wrong, pattern back after %0d cycles with parity %0d",
                 chain, length[chain], parity[chain], wrong, PATTERN, found, found_parity);
      end else begin
        \$display("scan_shift_sim: chain %0d, %0d flops, parity %0d: FAIL, %0d of %0d bits wrong, %0d ones, %0d unknown, pattern never seen",
                 chain, length[chain], parity[chain], wrong, PATTERN, ones, unknown);
      end
    end
    \$display("SCAN SHIFT %s", failed ? "FAIL" : "PASS");
    \$finish;
  end

endmodule
EOF

# Stub of the slice, with every output low
if [ $level = pre_top ]; then
  {
    echo "module scan_sim_slice_stub ($(ports pre_slice "$out/slice.v" | awk '{ printf "%s%s", sep, $NF; sep = ", " }'));"
    ports pre_slice "$out/slice.v" | awk '{ print "  " $0 ";" } $1 == "output" { zero = zero "  assign " $NF " = '\''0;\n" }
      END { printf "%s", zero }'
    echo "endmodule"
  } > "$out/slice_stub.v"
fi

# Share the slices among the runs. Each run simulates the top with its own slices from the slice netlist and
# the others as stubs, and checks the chains of its slices, the first run also the top's own chains. The chains
# run apart in shift mode, so a stub changes no chain of the run, and the runs together simulate each slice once.
per_run=$((8 / runs))
slice_chains=$width
if [ $level = pre_top ]; then
  slice_chains=$(ports pre_slice "$out/slice.v" | awk '$1 == "input" && $NF == "scan_in" { split($2, range, /[\[:]/); print range[2] + 1 }')
fi
run=0
while [ $run -lt $runs ]; do
  mkdir -p "$out/run$run"
  mask=""
  chain=0
  while [ $chain -lt $width ]; do
    slice=$((chain / slice_chains))
    if [ $level = pre_slice ] || [ $((slice / per_run)) -eq $run ] || [ $chain -ge $((8 * slice_chains)) -a $run -eq 0 ]; then
      mask="1$mask"
    else
      mask="0$mask"
    fi
    chain=$((chain + 1))
  done
  echo "$width'b$mask" > "$out/run$run/checked"
  if [ $level = pre_top ]; then
    stubbed=$(awk -v run=$run -v per_run=$per_run 'BEGIN {
      for (slice = 0; slice < 8; slice++) if (int(slice / per_run) != run) printf "%s", slice }')
    cp "$out/design.v" "$out/run$run/design.v"
    if [ -n "$stubbed" ]; then
      sed -E -i "s/^( *)pre_slice( +\\\\?u_slice[$stubbed]\b)/\1scan_sim_slice_stub\2/" "$out/run$run/design.v"
      [ $(grep -c "scan_sim_slice_stub" "$out/run$run/design.v") -eq ${#stubbed} ] ||
        fail "slice instances u_slice[$stubbed] not found in $netlist"
    fi
  fi
  run=$((run + 1))
done

# Compile and shift every run, with the kit's models where they lie
for run in $(seq 0 $((runs - 1))); do
  (
    cd "$out/run$run"
    if [ $level = pre_top ]; then
      design="design.v ../slice.v ../slice_stub.v"
    else
      design="../design.v"
    fi
    iverilog -g2012 -I .. -DCHECKED_CHAINS="$(cat checked)" -s scan_shift_tb -o scan_shift.vvp \
      ../scan_shift_tb.sv ../scan_flops.v $design "$OLDPWD/models/fakeram7_128x64.sv" \
      "$OLDPWD/models/fakeram7_256x32.sv" $models > compile.log 2>&1 || { echo "compilation failed" > status; exit 0; }
    timeout "$time_limit" vvp -n scan_shift.vvp > scan_shift.log 2>&1 && echo 0 > status || echo "$?" > status
  ) &
  pids="${pids:-} $!"
done
echo "scan_shift_sim: $runs run(s) of $((longest * 2 + 64)) cycles started"

# Report progress until every run has ended
running=1
while [ $running -eq 1 ]; do
  sleep 10
  running=0
  for pid in $pids; do
    ! kill -0 $pid 2> /dev/null || running=1
  done
  progress=""
  for run in $(seq 0 $((runs - 1))); do
    last=$(grep "^cycle" "$out/run$run/scan_shift.log" 2> /dev/null | tail -n 1 || true)
    progress="$progress, run $run ${last:-compiling}"
  done
  if [ "$progress" != "${shown:-}" ]; then
    echo "scan_shift_sim: ${progress#, }"
    shown=$progress
  fi
done
wait

# Collect the results
failed=0
for run in $(seq 0 $((runs - 1))); do
  status=$(cat "$out/run$run/status" 2> /dev/null || echo "no status")
  grep "^scan_shift_sim:" "$out/run$run/scan_shift.log" 2> /dev/null || true
  if [ "$status" != 0 ]; then
    grep -v "sorry: ifnone" "$out/run$run/compile.log" | head -n 10
    echo "scan_shift_sim: run $run ended with $status, see $out/run$run"
    failed=1
  elif ! grep -q "^SCAN SHIFT PASS" "$out/run$run/scan_shift.log"; then
    failed=1
  fi
done
passed=$(cat "$out"/run*/scan_shift.log | awk '/^scan_shift_sim: chain [0-9]+,.*: PASS/ { sub(/,$/, "", $3); print $3 }' | sort -u | wc -l)
echo "scan_shift_sim: $passed of $width chains passed"
[ $failed -eq 0 ] && [ $passed -eq $width ] || fail "$level, see $out"
echo "scan_shift_sim: PASS"
