#!/usr/bin/env bash
# Builds the testbench with Verilator and runs the sign-off's twelve runs, or the runs named on the
# command line (a test alone, or two joined by a comma as one run), printing each run's last line and time.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
build="${BENCH_BUILD:-build/bench}"
mkdir -p "$build"

rtl=(rtl/common/scmp_pkg.sv)
for file in rtl/common/*.sv; do
  if [ "$file" != rtl/common/scmp_pkg.sv ]; then
    rtl+=("$file")
  fi
done
rtl+=(rtl/channel/*.sv rtl/top/*.sv)

bench=(tb/scmp_tb_pkg.sv tb/scmp_noc_model.sv tb/scmp_axi_checker.sv tb/scmp_compositor_driver.sv
       tb/scmp_ring_master.sv tb/scmp_display_checker.sv tb/scmp_fault_monitor.sv tb/scmp_vector_check.sv
       tb/scmp_tb_tasks.sv tb/scmp_tb_runs_stream.sv tb/scmp_tb_runs_reset.sv tb/scmp_tb_runs_check.sv
       tb/scmp_tb_runs_memory.sv tb/scmp_tb.sv)

# the sign-off tool brings its own models of the kit cells and SRAM macros
models=(tests/sim/kit_cells.sv tests/sim/sram_models.sv)

runs=(workload capacity config_lock,core_reset fault_hold,pixel_reset ring_ready,ring_reset handover
      frame_cut,frame_rows regions counters,ecc disable standby late_read,underflow)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
  --top-module scmp_tb -Mdir "$build/obj" -o scmp_tb \
  "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "build failed"
  exit 1
}

status=0
total=0
for run in "${runs[@]}"; do
  plusargs=("+test=${run%%,*}")
  if [ "$run" != "${run%%,*}" ]; then
    plusargs+=("+then=${run#*,}")
  fi
  log="$build/${run/,/_then_}.log"
  start=$(date +%s.%N)
  "$build/obj/scmp_tb" "${plusargs[@]}" +period_ns=0.888 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v "^- " "$log" | tail -1 || true)
  printf '%-24s %6.2f s  %s\n' "$run" "$seconds" "$last"
  if [ "$last" != "BENCH PASS" ]; then
    status=1
  fi
done
printf '%-24s %6.2f s\n' "total" "$total"
exit $status
