#!/bin/sh
# Four-state reset check of pre_top in Icarus
# Usage: [DESIGN=rtl|pre_slice|pre_top] scripts/check_reset_x.sh [OUT_DIR] [CASE]
# DESIGN rtl simulates the RTL, pre_slice the top's RTL with the slice's final netlist, and pre_top the top's
# final netlist with the slice's. TOP_NETLIST and SLICE_NETLIST replace the netlists of the build. A CASE shows
# the check failing on a bad design: a patch (patch -p1) for a copy of rtl/, or a sed script for copies of the
# netlists.
set -eu

out=${1:-build/checks/reset_x}
case_file=${2:-}
design=${DESIGN:-rtl}
build=${BUILD_ROOT:-build}
top_netlist=${TOP_NETLIST:-$build/pre_top/final.v}
slice_netlist=${SLICE_NETLIST:-$build/pre_slice/final.v}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
time_limit=${SIM_TIME_LIMIT:-1800}

fail() {
  echo "check_reset_x: FAIL $*"
  exit 1
}

# Check tools and inputs
case $design in
  rtl) netlists="" ;;
  pre_slice) netlists=$slice_netlist ;;
  pre_top) netlists="$top_netlist $slice_netlist" ;;
  *) fail "DESIGN must be rtl, pre_slice or pre_top, not $design" ;;
esac
case $case_file in
  "") ;;
  *.patch) ;;
  *.sed) [ -n "$netlists" ] || fail "a sed case needs a netlist, and DESIGN is rtl" ;;
  *) fail "a case is a .patch or a .sed file: $case_file" ;;
esac
for tool in iverilog vvp yosys sed patch timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
models="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for file in $netlists $case_file $models models/fakeram7_128x64.sv models/fakeram7_256x32.sv; do
  [ -f "$file" ] || fail "$file missing"
done
rm -rf "$out"
mkdir -p "$out/rtl"
echo "check_reset_x: $design"

# Copy the RTL and apply a patch case
cp rtl/*.sv "$out/rtl/"
case $case_file in
  *.patch)
    echo "check_reset_x: applying $case_file"
    (cd "$out" && patch -s -p1 < "$OLDPWD/$case_file") || fail "$case_file does not apply"
    ;;
esac

# Convert the SystemVerilog to plain Verilog that Icarus reads; a slice netlist replaces the slice's RTL
design_files=""
if [ $design != pre_top ]; then
  echo "check_reset_x: converting RTL with Yosys"
  files=$(ls "$out/rtl/pre_pkg.sv" "$out/rtl/pre_slice_pkg.sv"; ls "$out"/rtl/*.sv | grep -v _pkg.sv)
  files=$(echo $files)
  seq_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  slice_rtl=""
  if [ $design = pre_slice ]; then
    slice_rtl="--blackboxed-module pre_slice"
  fi
  yosys -q -l "$out/yosys.log" -p "read_liberty -lib $seq_lib; read_slang $slice_rtl $files models/fakeram7_128x64.sv models/fakeram7_256x32.sv; hierarchy -top pre_top; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/pre_top_flat.v" ||
    fail "Yosys could not convert the RTL, see $out/yosys.log"
  design_files="$out/pre_top_flat.v"

  # Drop the default parameters that Yosys writes on the black-boxed slices, which the netlist lacks
  if [ $design = pre_slice ]; then
    sed -E -i -e '/^ *pre_slice #\($/,/^ *\) u_slice[0-9]+ \($/{' -e '/^ *pre_slice #\($/d' -e '/^ *\./d' \
      -e 's/^ *\) (u_slice[0-9]+) \($/  pre_slice \1 (/' -e '}' "$out/pre_top_flat.v"
  fi
fi

# Map the LVT and SLVT cells onto the RVT models, which are the only models in the kit and have the same
# function. Every scan flop passes its output on through a non-blocking assignment, because with zero-delay
# cells a flop whose clock passes more buffers than its driver's clock would otherwise take the new data.
if [ -n "$netlists" ]; then
  echo "check_reset_x: preparing $netlists"
  for netlist in $netlists; do
    copy="$out/$([ "$netlist" = "$slice_netlist" ] && echo slice || echo top)_netlist.v"
    sed -E -e 's/\b(SDFHx[1-4])_ASAP7_75t_(R|L|SL)\b/reset_x_\1/' -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
      "$netlist" > "$copy"
    design_files="$design_files $copy"
  done

  # The slice must be the netlist, once, in all eight places
  [ $(grep -c "^ *module pre_slice\b" $design_files | awk -F: '{ sum += $NF } END { print sum }') -eq 1 ] ||
    fail "module pre_slice is not defined exactly once in $design_files"
  [ $(grep -cE '^ *pre_slice +\\?u_slice[0-9]+ ' $design_files | awk -F: '{ sum += $NF } END { print sum }') -eq 8 ] ||
    fail "the top does not hold eight instances of the slice netlist"

  for drive in 1 2 3 4; do
    cat <<EOF
module reset_x_SDFHx$drive (output reg QN, input D, SE, SI, CLK);
  wire flop_qn;
  SDFHx${drive}_ASAP7_75t_R flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  always @(flop_qn) QN <= flop_qn;
endmodule
EOF
  done > "$out/reset_x_flops.v"
  design_files="$design_files $out/reset_x_flops.v models/fakeram7_128x64.sv models/fakeram7_256x32.sv"
fi

# Apply a sed case to the netlist copies; it must change one of them
case $case_file in
  *.sed)
    echo "check_reset_x: applying $case_file"
    changed=0
    for copy in $design_files; do
      case $copy in
        "$out"/*_netlist.v)
          sed -E -f "$case_file" "$copy" > "$copy.case"
          cmp -s "$copy" "$copy.case" || { changed=1; echo "check_reset_x: $case_file changes $copy"; }
          mv "$copy.case" "$copy"
          ;;
      esac
    done
    [ $changed -eq 1 ] || fail "$case_file changes none of $netlists"
    ;;
esac

# Simulate with unknown data inputs and registers; the kit's clock-gate model is used as installed
echo "check_reset_x: compiling with Icarus"
iverilog -g2012 -s reset_x_tb -o "$out/reset_x.vvp" scripts/reset_x_tb.v $design_files $models 2> "$out/iverilog.log" ||
  { grep -v "sorry: ifnone" "$out/iverilog.log" | head -n 20; fail "compilation failed, see $out/iverilog.log"; }
echo "check_reset_x: simulating with Icarus"
{ timeout "$time_limit" vvp -n "$out/reset_x.vvp" && echo 0 > "$out/status" || echo $? > "$out/status"; } | tee "$out/reset_x.log"
[ "$(cat "$out/status")" = 0 ] || fail "vvp ended with $(cat "$out/status")"

grep -q "^RESET X CHECK PASS" "$out/reset_x.log" || fail "$design, see $out/reset_x.log"
echo "check_reset_x: PASS ($design)"
