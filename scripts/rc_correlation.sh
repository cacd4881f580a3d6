#!/bin/sh
# Global-route estimate against extraction, both levels
# Usage: scripts/rc_correlation.sh SOURCE_BUILD [OUT_DIR]
# SOURCE_BUILD holds a run's pre_slice and pre_top folders with 6_1_groute.odb, 6_2_route.odb and
# objects/6_2_route.spef. They are only read. PATH_COUNT sets the number of worst routed paths timed pin for pin.
set -e

source_build=${1:?usage: scripts/rc_correlation.sh SOURCE_BUILD [OUT_DIR]}
out=${2:-build/rc}
threads=${THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Run one OpenROAD session of the correlation script
session() {
  level=$1 stage=$2 label=$3 layer_rc=$4
  echo "rc_correlation.sh: $level $label"
  if ! LEVEL=$level STAGE=$stage LABEL=$label LAYER_RC=$layer_rc OUT_DIR=$out/$level BUILD_ROOT=$source_build \
    THREADS=$threads openroad -exit -no_init -threads "$threads" -log "$out/$level/$label.log" \
    scripts/rc_correlation.tcl > /dev/null 2>&1 || grep -q "rc_correlation: FAIL" "$out/$level/$label.log"; then
    echo "rc_correlation.sh: FAIL $level $label, see $out/$level/$label.log"
    tail -3 "$out/$level/$label.log"
    exit 1
  fi
}

for level in pre_slice pre_top; do
  mkdir -p "$out/$level"

  # Time the routed level, then its worst paths on the kit's and on the flow's estimate
  session $level route route ""
  python3 scripts/rc_correlation.py force "$out/$level" --estimate kit
  session $level groute kit kit
  session $level groute flow flow

  python3 scripts/rc_correlation.py report "$out/$level" --estimate kit --source "$source_build" > /dev/null
  python3 scripts/rc_correlation.py compare "$out/$level" kit flow
done

# Fit the upper layers over both levels; the result must match the flow's values
python3 scripts/rc_correlation.py fit "$out/pre_slice" "$out/pre_top" --source "$source_build" \
  --layers M4 M5 M6 --min-length 5000 --out "$out/layer_rc.tcl"
echo "rc_correlation.sh: done, reports in $out/*/report_kit.txt"
