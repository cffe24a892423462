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

# a signoff run passes only on exit 0 with a PASS, OPEN or PARTIAL verdict line
signoff_check() {
  local out=$1
  shift
  signoff run "$@" -j "$threads" --out "$out" | tee "$out.verdict"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$out.verdict" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

check model-tests python3 -m pytest -q model/test_model.py
check channel-function signoff_check build/ci/signoff-channel signoff/scmp_channel.toml --only lock,design,bench
check top-function signoff_check build/ci/signoff-top signoff/scmp_top.toml --only lock,design,bench
check channel-coverage signoff_check build/ci/coverage-channel signoff/scmp_channel.toml --only coverage
check top-coverage signoff_check build/ci/coverage-top signoff/scmp_top.toml --only coverage
check channel-mutants signoff_check build/ci/mutants-channel signoff/scmp_channel.toml --only mutants
check top-mutants signoff_check build/ci/mutants-top signoff/scmp_top.toml --only mutants
check channel-place make channel-place CHANNEL_THREADS=$threads
check channel-supplies-macros env CHECK_ODB=build/channel/placed.odb openroad -exit -no_splash -threads 2 scripts/check_placed.tcl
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
