#!/usr/bin/env bash
# The specification's targets that sign-off does not measure, one line each
#
# Usage: scripts/targets/run_all.sh [OUT]   (default build/targets)
# The inputs are the final databases unless PARTITION_DB, PARTITION_SPEF or TOP_DB name others,
# the sign-off reports in build/signoff unless PARTITION_REPORT or TOP_REPORT do, and the flat
# timing summaries in build/flat unless FLAT_DIR does.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/targets}
partition_db=${PARTITION_DB:-build/dmx_lane_pair/final.odb}
partition_spef=${PARTITION_SPEF:-build/dmx_lane_pair/final.spef}
top_db=${TOP_DB:-build/apalis_dmx/final.odb}
mkdir -p "$out"
status=0

run() {
  local name=$1
  shift
  python3 "$@" >"$out/$name.log" 2>&1
  local result=$?
  # A script that stops before its verdict has judged nothing.
  if ! grep -q '^TARGET ' "$out/$name.log"; then
    echo "TARGET $name crashed - FAIL"
    result=1
  fi
  grep '^TARGET ' "$out/$name.log"
  [ "$result" = 0 ] || status=1
}

run slvt_share scripts/targets/slvt_share.py --partition "$partition_db" --top "$top_db" --out "$out/slvt"
run utilization scripts/targets/utilization.py --database "$partition_db" --out "$out/utilization"
run scan_balance scripts/targets/scan_balance.py
run port_clock scripts/targets/port_clock.py --database "$partition_db" --parasitics "$partition_spef" \
  --out "$out/port_clock" --report "$out/port_clock.json"
run macro_clock scripts/targets/macro_clock.py --database "$partition_db" --parasitics "$partition_spef" \
  --out "$out/macro_clock"
run ir_split scripts/targets/ir_split.py --partition "${PARTITION_REPORT:-build/signoff/dmx_lane_pair/report.json}" \
  --top "${TOP_REPORT:-build/signoff/apalis_dmx/report.json}"
run read_latency scripts/targets/read_latency.py --out "$out/latency"
run nested_macro_drc scripts/targets/nested_macro_drc.py --rule M4.W.3 \
  --violations build/signoff/apalis_dmx/drc/violations.txt --top build/apalis_dmx/final.def \
  --partition build/dmx_lane_pair/final.def --partition-lef build/dmx_lane_pair/dmx_lane_pair.lef \
  --sram-lef "${FLOW_HOME:-}/platforms/asap7/lef/fakeram_256x64.lef" --out "$out/nested_macro_drc"

# flat timing, judged on the summaries that scripts/flat_timing.sh wrote
flat_dir=${FLAT_DIR:-build/flat}
if bash scripts/flat_timing.sh --judge "$flat_dir" >"$out/flat_timing.log" 2>&1; then
  echo "TARGET flat_timing slack>=0 slack>=0 PASS"
else
  echo "TARGET flat_timing $(grep -c FAIL "$out/flat_timing.log")_misses slack>=0 FAIL"
  grep FAIL "$out/flat_timing.log"
  status=1
fi

echo "details in $out/*.log"
exit $status
