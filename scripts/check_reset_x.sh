#!/bin/sh
# Four-state reset check of pre_top in Icarus
# Usage: scripts/check_reset_x.sh [OUT_DIR] [PATCH]
# A PATCH (patch -p1) is applied to a copy of rtl/ first, to show the check failing on a bad design.
set -eu

out=${1:-build/checks/reset_x}
patch_file=${2:-}
rm -rf "$out"
mkdir -p "$out/rtl"

# copy the RTL and apply the optional patch
cp rtl/*.sv "$out/rtl/"
if [ -n "$patch_file" ]; then
  echo "check_reset_x: applying $patch_file"
  (cd "$out" && patch -s -p1 < "$OLDPWD/$patch_file")
fi

# convert the SystemVerilog to plain Verilog that Icarus reads
echo "check_reset_x: converting RTL with Yosys"
files=$(ls "$out/rtl/pre_pkg.sv" "$out/rtl/pre_slice_pkg.sv"; ls "$out"/rtl/*.sv | grep -v _pkg.sv)
files=$(echo $files)
seq_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
yosys -q -l "$out/yosys.log" -p "read_liberty -lib $seq_lib; read_slang $files models/fakeram7_128x64.sv models/fakeram7_256x32.sv; hierarchy -top pre_top; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/pre_top_flat.v"

# simulate with unknown data inputs; the kit's clock-gate model is used as installed
echo "check_reset_x: simulating with Icarus"
iverilog -g2012 -o "$out/reset_x.vvp" scripts/reset_x_tb.v "$out/pre_top_flat.v" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" 2> "$out/iverilog.log"
vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.log"

grep -q "RESET X CHECK PASS" "$out/reset_x.log"
