#!/bin/sh
# GDS of a routed level
#
# Usage: flow/gds.sh LEVEL OUT_DIR LEF... -- GDS...

set -eu
level=$1
out=$2
shift 2
lefs=""
while [ "$1" != "--" ]; do
  lefs="$lefs $1"
  shift
done
shift
gds_files="$*"
platform=$FLOW_HOME/platforms/asap7

# Write a KLayout technology whose LEF paths count from the DEF's folder, where KLayout looks for them
mkdir -p "$out/objects"
echo "gds: technology for $level"
${PYTHON_EXE:-python3} "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$out/objects/klayout.lyt" --lef-files $lefs --reference-dir "$out"

# Merge the cells' layouts into the routed DEF. The kit's SRAM abstracts have no layout, so they stay empty.
echo "gds: merging $level"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$level" -rd in_def="$out/final.def" \
  -rd in_files="$gds_files" -rd seal_file="" -rd out_file="$out/final.gds" \
  -rd tech_file="$out/objects/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
echo "gds: wrote $out/final.gds"
