#!/usr/bin/env bash
# ==============================================================================
# run.sh  Clock-gating rule check of the RTL
# ==============================================================================

set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

usage="usage: checks/gating/run.sh [OUTDIR]
       checks/gating/run.sh --self-test [OUTDIR]"

self_test=0
out=$root/build/gating
while [[ $# -gt 0 ]]; do
  case $1 in
    --self-test) self_test=1; shift ;;
    -h|--help)   echo "$usage"; exit 0 ;;
    -*)          echo "$usage"; exit 2 ;;
    *)           out=$1; shift ;;
  esac
done
mkdir -p "$out" || { echo "GATING CHECK FAIL  cannot create $out"; exit 1; }
out=$(cd "$out" && pwd)
cd "$root"

period=0.943
jobs=${JOBS:-4}
run_limit=${GATING_RUN_TIMEOUT:-300}
build_limit=${GATING_BUILD_TIMEOUT:-900}
started=$(date +%s)

runs=(
  "+test=workload"
  "+test=reads"
  "+test=writes"
  "+test=errors"
  "+test=deadline"
  "+test=buffered_read"
  "+test=core_reset"
  "+test=cfg_reset"
  "+test=resets"
  "+test=registers"
  "+test=slot_release"
  "+test=slot_events"
  "+test=random +seed=1"
  "+test=random +seed=2"
)

finish() {
  local status=$1 label=$2
  shift 2
  echo "$label $( ((status == 0)) && echo PASS || echo FAIL)  $*, $(( $(date +%s) - started )) s"
  exit "$status"
}

for tool in verilator awk timeout; do
  command -v "$tool" > /dev/null || finish 1 "GATING CHECK" "$tool not found"
done
for file in tb/dunedin_ime_tb.sv tb/aes128_ref_pkg.sv rtl/ime_clock_gate.sv "$here/gating_monitor.sv"; do
  [[ -s $file ]] || finish 1 "GATING CHECK" "$file missing"
done

# ------------------------------------------------------------------------------
# Clock-gate cells
# ------------------------------------------------------------------------------

# Behavioural stand-ins for the kit's ICG cells, the same as the testbench uses.
cells=$out/icg_cells.sv
: > "$cells"
for size in x1 x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC; do
  for flavour in R L SL; do
    cat >> "$cells" <<EOF
module ICG${size}_ASAP7_75t_${flavour} (output GCLK, input ENA, input SE, input CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
  done
done

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

# build DIR RTL_DIR
build() {
  local dir=$1 rtl=$2 begin=$(date +%s)
  mkdir -p "$dir"
  rm -rf "$dir/obj"
  timeout "$build_limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module dunedin_ime_tb -Mdir "$dir/obj" -j "$jobs" \
    "$rtl"/*.sv "$rtl"/macros/*.sv "$cells" tb/aes128_ref_pkg.sv tb/dunedin_ime_tb.sv \
    "$here/gating_monitor.sv" > "$dir/build.log" 2>&1 && [[ -x $dir/obj/Vdunedin_ime_tb ]] || return 1
  echo "built $dir in $(( $(date +%s) - begin )) s"
}

# Judged cycles whose closing edge is inside the workload's idle window
window_cycles() {
  awk -v period="$period" '
    /^FIGURE idle_start_ns/ { start = $3 }
    /^FIGURE idle_end_ns/   { stop = $3 }
    /^GATING SPAN/          { first[++spans] = $3; last[spans] = $4 }
    END {
      if (stop == "") { print -1; exit }
      for (s = 1; s <= spans; s++) {
        low  = first[s] > start ? first[s] : start
        high = last[s] < stop ? last[s] : stop
        if (high < low) continue
        from = int((low - first[s]) / period + 0.999)
        to   = int((high - first[s]) / period + 0.001)
        count += to - from + 1
      }
      print count + 0
    }' "$1"
}

# check DIR, runs every test and prints one line for each
check() {
  local dir=$1 args name log begin rc seconds bench gating window verdict
  local failed=0 judged=0
  for args in "${runs[@]}"; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log=$dir/${name//[=,]/_}.log
    begin=$(date +%s.%N)
    timeout "$run_limit" "$dir/obj/Vdunedin_ime_tb" $args +period_ns=$period > "$log" 2>&1
    rc=$?
    seconds=$(awk -v begin="$begin" -v now="$(date +%s.%N)" 'BEGIN { printf "%.2f", now - begin }')

    bench=$(grep -v '^- ' "$log" | grep -m1 "^BENCH \|%Error" || echo "no bench verdict")
    gating=$(grep -m1 "^GATING PASS\|^GATING FAIL" "$log" || echo "no gating verdict")
    verdict=pass
    if [[ $rc -ne 0 ]]; then
      verdict="FAIL  exit $rc, $bench"
    elif [[ $bench != "BENCH PASS" ]]; then
      verdict="FAIL  $bench"
    elif [[ $gating != "GATING PASS"* ]]; then
      verdict="FAIL  $gating"
    fi

    window=""
    if [[ $name == test=workload ]]; then
      window=$(window_cycles "$log")
      if [[ $window -le 0 && $verdict == pass ]]; then
        verdict="FAIL  no judged cycle in the idle window"
      fi
      window=", $window in the idle window"
    fi
    judged=$(sed -n 's/^GATING [A-Z]* test=[^:]*: \([0-9]*\) cycles judged.*/\1/p' "$log")
    printf "%-20s %6s s  %-44s %s\n" "$name" "$seconds" "${judged:-0} cycles judged$window" "$verdict"
    grep "^GATING VIOLATION" "$log" | head -2 | sed 's/^/    /'
    [[ $verdict == pass ]] || failed=$((failed + 1))
  done
  echo "$(( ${#runs[@]} - failed )) of ${#runs[@]} runs passed"
  return "$failed"
}

# ------------------------------------------------------------------------------
# Self-test against RTL copies with a gate held open
# ------------------------------------------------------------------------------

if [[ $self_test -eq 1 ]]; then
  caught=0

  # mutate NAME FILE GATE SED_EXPRESSION, builds and checks one edited copy
  mutate() {
    local name=$1 target=$2 gate=$3 expression=$4
    local dir=$out/self_test/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"
    sed "$expression" "rtl/$target" > "$dir/rtl/$target"
    echo "$name: $target"
    if cmp -s "rtl/$target" "$dir/rtl/$target"; then
      echo "FAIL  $name: the edit left $target unchanged"
      return
    fi
    diff "rtl/$target" "$dir/rtl/$target" | sed -n 's/^> */    /p'
    if ! build "$dir" "$dir/rtl"; then
      echo "FAIL  $name: build failed, see $dir/build.log"
      return
    fi
    if check "$dir"; then
      echo "FAIL  $name: the check passed with $gate held open"
    elif grep -q "^GATING VIOLATION .*: $gate " "$dir"/*.log; then
      echo "pass  $name: the check failed on $gate as required"
      caught=$((caught + 1))
    else
      echo "FAIL  $name: the check failed, but not on $gate"
    fi
  }

  mutate buffer_waiting ime_write_buffer.sv u_buffer_gate \
    "s/waiting_q <= (lines_next != 7'd0) &/waiting_q <= 1'b1 \&/"
  mutate slot_enable dunedin_ime.sv u_slot_gate \
    "s/| return_release | core_reset)/| return_release | core_reset | 1'b1)/"

  [[ $caught -eq 2 ]]
  finish $? "GATING SELF-TEST" "$caught of 2 mutants caught"
fi

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

build "$out/rtl" rtl || finish 1 "GATING CHECK" "build failed, see $out/rtl/build.log"
check "$out/rtl"
failed=$?
finish "$failed" "GATING CHECK" "$(( ${#runs[@]} - failed )) of ${#runs[@]} runs passed"
