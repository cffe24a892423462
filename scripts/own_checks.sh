#!/usr/bin/env bash
# The project's own checks of what sign-off does not measure, on the final
# databases of both levels; prints one line a check and a closing count. Each
# check's -broken twin runs it on a bad input and passes only when it fails.
# With --lanes the checks run in three lanes side by side, each on its own
# cores: timing on core 10, scan and floorplans on core 11, power on 12-14.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/checks

timing_lane="check-flat-timing check-flat-timing-broken check-clock-tree check-clock-tree-broken \
  check-lane-window check-lane-window-broken"
scan_lane="check-scan-flush-channel check-scan-flush-top check-scan-flush-broken \
  check-four-state check-four-state-broken \
  channel-check-floorplan channel-check-floorplan-broken top-check-floorplan top-check-floorplan-broken"
power_lane="check-standby-power check-standby-power-broken check-slvt-share check-slvt-share-broken"

# one lane: make settings, then targets; one result line a target
run_lane() {
  local settings=$1
  shift
  for target in "$@"; do
    local log=build/checks/$target.log
    local start=$SECONDS
    if make --no-print-directory $settings "$target" >"$log" 2>&1; then
      echo "pass  $target ($((SECONDS - start)) s)"
    else
      echo "FAIL  $target ($((SECONDS - start)) s), last lines of $log:"
      tail -n 12 "$log" | sed 's/^/      /'
    fi
  done
}

if [ "${1:-}" = "--lanes" ]; then
  run_lane "TIMING_CPU=10" $timing_lane > build/checks/lane_timing.txt &
  run_lane "SCAN_CHECKS_CPUS=11 TOP_THREADS=12 TOP_CPUS=0-11" $scan_lane > build/checks/lane_scan.txt &
  run_lane "POWER_CPUS=12-14" $power_lane > build/checks/lane_power.txt &
  wait
  cat build/checks/lane_timing.txt build/checks/lane_scan.txt build/checks/lane_power.txt > build/checks/results.txt
else
  run_lane "TOP_THREADS=12 TOP_CPUS=0-11" $timing_lane $scan_lane $power_lane | tee build/checks/results.txt
fi
[ "${1:-}" = "--lanes" ] && cat build/checks/results.txt

passed=$(grep -c '^pass' build/checks/results.txt)
failed=$(grep -c '^FAIL' build/checks/results.txt)
expected=$(echo $timing_lane $scan_lane $power_lane | wc -w)
echo
if [ "$failed" -ne 0 ]; then
  echo "failed: $(grep '^FAIL' build/checks/results.txt | awk '{print $2}' | tr '\n' ' ')"
fi
echo "own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
