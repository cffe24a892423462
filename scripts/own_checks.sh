#!/usr/bin/env bash
# The project's own checks of what sign-off does not measure, on the final
# databases of both levels; prints one line a check and a closing count. Each
# check's -broken twin runs it on a bad input and passes only when it fails.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/checks

for target in check-scan-flush-channel check-scan-flush-top check-scan-flush-broken \
  check-four-state check-four-state-broken \
  check-flat-timing check-flat-timing-broken check-clock-tree check-clock-tree-broken \
  check-lane-window check-lane-window-broken \
  check-standby-power check-standby-power-broken check-slvt-share check-slvt-share-broken \
  channel-check-floorplan channel-check-floorplan-broken top-check-floorplan top-check-floorplan-broken; do
  log=build/checks/$target.log
  start=$SECONDS
  if make --no-print-directory "$target" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $target ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "FAIL  $target ($((SECONDS - start)) s), last lines of $log:"
    tail -n 12 "$log" | sed 's/^/      /'
  fi
done

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
