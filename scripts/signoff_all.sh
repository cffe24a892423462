#!/usr/bin/env bash
# Whole sign-off from the committed files: the partition's flow and views, then
# the partition's sign-off beside the top's flow, then the top's sign-off beside
# the own checks. Fifteen cores: the flows take 0-10 and 0-11, the partition's
# sign-off 12-14, the top's sign-off 0-9 and the own checks' lanes 10-14.
# Prints the wall time of each stage and a closing line; fails when any part fails.
set -u
cd "$(dirname "$0")/.."

SIGNOFF=${SIGNOFF:-signoff}
SIGNOFF_ARGS=${SIGNOFF_ARGS:-}
times=build/signoff_all/wall_times.txt
mkdir -p build/signoff_all build/checks
: > "$times"
started=$SECONDS

stamp() {
  printf '%-28s %6d s  %s\n' "$1" "$2" "$3" | tee -a "$times"
}

stage() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/signoff_all/$name.log" 2>&1; then
    stamp "$name" $((SECONDS - start)) pass
  else
    stamp "$name" $((SECONDS - start)) FAIL
    tail -n 20 "build/signoff_all/$name.log" | sed 's/^/      /'
  fi
}

# a sign-off run passes only on SIGNOFF PASS
signoff_level() {
  local config=$1 cpus=$2 jobs=$3
  local verdict=build/signoff_all/$(basename "$config" .toml).verdict
  taskset -c "$cpus" "$SIGNOFF" run "$config" -j "$jobs" $SIGNOFF_ARGS | tee "$verdict"
  tail -n 1 "$verdict" | grep -q '^SIGNOFF PASS'
}

# partition
stage channel-flow make --no-print-directory channel-abstract CHANNEL_THREADS=11 CHANNEL_CPUS=0-10

# partition sign-off beside the top's flow, which needs only the partition's views
stage channel-signoff signoff_level signoff/scmp_channel.toml 12-14 3 &
channel_signoff=$!
stage top-flow make --no-print-directory top-final TOP_THREADS=12 TOP_CPUS=0-11
wait $channel_signoff || true

# top sign-off beside the own checks, in three lanes; without the top's final
# database neither can run, and each is written down as failed and not run (the
# first run went on to both after its top flow had stopped, and the sign-off's
# benches took cores that a restarted top flow was using)
if grep -q '^top-flow .* pass$' "$times"; then
  stage top-signoff signoff_level signoff/scmp_top.toml 0-9 10 &
  top_signoff=$!
  stage own-checks bash scripts/own_checks.sh --lanes
  wait $top_signoff || true
else
  stamp top-signoff 0 "FAIL (not run: the top's flow failed)"
  stamp own-checks 0 "FAIL (not run: the top's flow failed)"
fi

# every stage, in the background or not, leaves its verdict in the times file
if grep -q FAIL "$times"; then
  stamp total $((SECONDS - started)) FAIL
  exit 1
fi
stamp total $((SECONDS - started)) pass
