#!/usr/bin/env bash
# Builds and checks the handover and signature-table models with rumur.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/murphi"
threads=4
limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: FAIL, $tool is missing (rumur comes from the apt package rumur)"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

# build name source [threads]: generate the C checker and compile it
build() {
  local name=$1 source=$2 count=${3:-$threads}
  rumur --threads "$count" --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1 \
    && cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1
}

# check name: run a checker under the time limit, output in $out/name.log
check() {
  local name=$1
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
}

# Each rule variant must fail, and with the property that it was written for.
# Variants run on one thread, since on four the search order varies and a variant
# can now and then hit another property first (COUNT_FROM_ISSUE did).
declare -A expected=(
  [handover:ALTERNATE_WHEN_NONE_SHOWN]='older frame shown after a newer one'
  [handover:COUNT_FROM_ISSUE]='a READY or SHOWN buffer holds one whole frame with its CRCs'
  [handover:FREE_ON_ERROR_RESPONSE]='nothing is in flight to a FREE, READY or SHOWN buffer'
  [handover:DRAIN_IGNORES_CRC]='nothing is in flight to a FREE, READY or SHOWN buffer'
  [handover:DRAIN_IGNORES_READS]='the re-fetch reads only the SHOWN buffer'
  [handover:TAKE_IGNORES_READS]='read response out of raster order'
  [handover:RESTART_COMPLETE]='frame accepted into a COMPLETE or SHOWN buffer'
  [handover:OVERWRITE_READY]='READY frame overwritten before it was shown'
  [rmw_pipeline:OVERLAP_STORES]='reference read waited longer than its bound'
  [rmw_pipeline:DONE_AT_ACCEPT]='store done is raised only after its write cycle'
  [rmw_pipeline:MERGE_FROM_HOLD]='CRC lost or overwritten by a stale merge'
)

status=0
for model in handover rmw_pipeline; do
  source="$here/$model.m"
  start=$(date +%s)
  if ! build "$model" "$source"; then
    echo "$model: FAIL, does not compile (see $out/$model.rumur.log and $model.cc.log)"
    status=1
    continue
  fi
  check "$model"
  code=$?
  seconds=$(( $(date +%s) - start ))
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$model.log" | tr -s ' \t' ' ' | sed -e 's/^ //' -e 's/\.$//')
  if [ "$code" -ne 0 ] || ! grep -q 'No error found' "$out/$model.log" || [ -z "$summary" ]; then
    reason=$(grep -m1 -A2 'error trace for the error' "$out/$model.log" | sed -n 3p | tr -s ' \t' ' ' | sed 's/^ //')
    [ -z "$reason" ] && reason=$(grep -m1 'not hit' "$out/$model.log" | tr -s ' \t' ' ' | sed 's/^ //')
    [ "$code" -eq 124 ] && reason="time-out after $limit s"
    echo "$model: FAIL, ${reason:-exit code $code} (see $out/$model.log)"
    status=1
    continue
  fi

  # rule variants
  variants=0
  missed=""
  for key in "${!expected[@]}"; do
    [ "${key%%:*}" = "$model" ] || continue
    constant=${key#*:}
    variant="${model}_$constant"
    sed "s/^  $constant : false;\$/  $constant : true;/" "$source" > "$out/$variant.m"
    if ! grep -q "^  $constant : true;\$" "$out/$variant.m" || ! build "$variant" "$out/$variant.m" 1; then
      missed="$missed $constant(not built)"
      continue
    fi
    check "$variant"
    code=$?
    if [ "$code" -ne 0 ] && [ "$code" -ne 124 ] && grep -qF "${expected[$key]}" "$out/$variant.log"; then
      variants=$((variants + 1))
    else
      missed="$missed $constant"
    fi
  done

  if [ -n "$missed" ]; then
    echo "$model: FAIL, rule variants that did not fail as expected:$missed"
    status=1
  else
    echo "$model: PASS, $summary (wall ${seconds} s, $threads threads), $variants rule variants fail as expected"
  fi
done
exit $status
