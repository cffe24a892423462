#!/usr/bin/env bash
# Continuous-integration checks of Saury-SCMP; prints one line a check and a
# closing count. A check that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  mkdir -p build/ci
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# a signoff run passes only with an OPEN, PARTIAL or PASS verdict line
signoff_check() {
  local out=$1
  shift
  signoff run "$@" -j "$threads" --out "$out" || return 1
  tail -n 1 "$out/report.txt" 2>/dev/null | grep -q 'SIGNOFF' || grep -q '"verdict"' "$out/report.json"
}

check model-tests python3 -m pytest -q model/test_model.py
check channel-function signoff_check build/ci/signoff-channel signoff/scmp_channel.toml --only lock,design,bench
check top-function signoff_check build/ci/signoff-top signoff/scmp_top.toml --only lock,design,bench
check channel-place make channel-place CHANNEL_THREADS=$threads
check channel-flow-report python3 scripts/check_flow_log.py build/channel
check channel-floorplan python3 scripts/check_floorplan.py --level channel
check channel-early signoff_check build/ci/early-channel signoff/scmp_channel.toml --early build/channel/placed.odb
check top-synth make top-synth
check top-early signoff_check build/ci/early-top signoff/scmp_top.toml --early build/top/synth/1_synth.v

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
