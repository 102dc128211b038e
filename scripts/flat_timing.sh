#!/usr/bin/env bash
# Flat timing of the assembled design in sta, every mode at SS and FF
#
# Reads build/dmx_lane_pair and build/apalis_dmx (final.v and final.spef of each) and writes the
# summaries and worst paths to build/flat. Fails when a run fails, prints no summary, or ends with
# negative setup or hold slack in any mode and corner. With --judge DIR it only judges the
# summaries already in DIR.
set -uo pipefail
cd "$(dirname "$0")/.."

modes="func mbist shift"
corners="slow fast"

# Verdict on the summaries: worst setup and hold slack must both be read and not negative
judge() {
  local dir=$1
  local verdict=0
  for mode in $modes; do
    for corner in $corners; do
      local summary="$dir/${mode}_$corner.summary.txt"
      if [ ! -s "$summary" ]; then
        echo "flat: $mode $corner FAIL (no summary $summary)"
        verdict=1
        continue
      fi
      for delay in max min; do
        local slack
        slack=$(awk -v delay="$delay" '$1 == "worst" && $2 == "slack" && $3 == delay && NF == 4 {print $4}' "$summary")
        if ! [[ "$slack" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
          echo "flat: $mode $corner FAIL (no worst $delay slack read in $summary)"
          verdict=1
        elif [[ "$slack" == -* ]]; then
          echo "flat: $mode $corner FAIL ($delay slack $slack ps)"
          verdict=1
        fi
      done
    done
  done
  if [ "$verdict" = 0 ]; then
    echo "flat: PASS, no negative setup or hold slack in $dir"
  fi
  return $verdict
}

if [ "${1:-}" = "--judge" ]; then
  judge "${2:?usage: flat_timing.sh --judge DIR}"
  exit $?
fi

out=${FLAT_OUT:-build/flat}
mkdir -p "$out"
status=0
for file in build/dmx_lane_pair/final.v build/dmx_lane_pair/final.spef build/apalis_dmx/final.v build/apalis_dmx/final.spef; do
  if [ ! -s "$file" ]; then
    echo "flat: missing $file"
    exit 1
  fi
done

# FLAT_JOBS sessions run side by side (6 by default), each about 5 GB.
jobs_at_once=${FLAT_JOBS:-6}
for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_at_once" ]; do
      wait -n || status=1
    done
    FLAT_MODE=$mode FLAT_CORNER=$corner PARTITION_DIR=build/dmx_lane_pair TOP_DIR=build/apalis_dmx FLAT_OUT=$out \
      sta -no_init -exit -threads 2 flow/flat/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1 &
  done
done
while [ "$(jobs -rp | wc -l)" -gt 0 ]; do
  wait -n || status=1
done

for mode in $modes; do
  for corner in $corners; do
    line=$(grep "^flat:" "$out/${mode}_$corner.log")
    if [ -z "$line" ]; then
      echo "flat: $mode $corner did not finish (see $out/${mode}_$corner.log)"
      status=1
    else
      echo "$line"
    fi
  done
done
judge "$out" || status=1
exit $status
