#!/usr/bin/env bash
# ============================================================================
# run.sh                       Build the testbench once and run every test
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/tb
jobs=${JOBS:-8}
period=0.943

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

# ----------------------------------------------------------------------------
# Clock-gate cells
# ----------------------------------------------------------------------------

# The kit ships only RVT models, written with a UDP latch. A behavioural
# stand-in for every ICG name and threshold flavour is generated instead.
mkdir -p "$out"
cells="$out/icg_cells.sv"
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

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

rtl=$(ls rtl/*.sv rtl/macros/*.sv)
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module dunedin_ime_tb -Mdir "$out/obj" -j "$jobs" \
  $rtl "$cells" tb/aes128_ref_pkg.sv tb/dunedin_ime_tb.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

passed=0
failed=0
total_start=$(date +%s.%N)
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$out/${name//[=,]/_}.log"
  run_start=$(date +%s.%N)
  "$out/obj/Vdunedin_ime_tb" $args +period_ns=$period > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [[ "$last" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    verdict="pass"
    passed=$((passed + 1))
  else
    verdict="FAIL  $(grep -m1 "BENCH FAIL\|%Error" "$log" || echo "$last")"
    failed=$((failed + 1))
  fi
  printf "%-26s %6.2f s  %s\n" "$name" "$seconds" "$verdict"
done
printf "all runs %.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
