#!/usr/bin/env bash
# ==============================================================================
# run.sh  Scan chain flush of a gate-level netlist
# ==============================================================================

set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
macros=("$repo"/rtl/macros/*.sv)
compile_limit=${SCAN_COMPILE_TIMEOUT:-900}
shift_limit=${SCAN_SHIFT_TIMEOUT:-1800}
parallel=2

usage() {
  echo "usage: run.sh NETLIST [OUTDIR]"
  echo "       run.sh --self-test NETLIST [OUTDIR]"
  echo "       run.sh --reference CHAINS_JSON NETLIST [OUTDIR]"
  exit 2
}

# ------------------------------------------------------------------------------
# One netlist
# ------------------------------------------------------------------------------

check() {
  local netlist=$1 out=$2 reference=${3:-}
  local start=$SECONDS reasons=() status
  mkdir -p "$out"
  rm -f "$out"/{chains.rpt,chains.json,cells.v,scan_shift_tb.v,stimulus.mem,sim.vvp,compile.log,shift.log}
  echo "netlist $netlist"

  if [[ ! -s $netlist ]]; then
    echo "SCAN CHECK FAIL  netlist $netlist is missing or empty"
    return 1
  fi
  for model in "${macros[@]}"; do
    if [[ ! -s $model ]]; then
      echo "SCAN CHECK FAIL  macro model $model is missing"
      return 1
    fi
  done

  # Trace
  python3 "$here/scan_trace.py" "$netlist" "$out" --macros "${macros[@]}" \
    ${reference:+--reference "$reference"} 2>&1 | tee "$out/trace.log"
  status=${PIPESTATUS[0]}
  if (( status == 1 )); then
    reasons+=("chain trace")
  elif (( status != 0 )) || [[ ! -s $out/scan_shift_tb.v ]]; then
    echo "SCAN CHECK FAIL  netlist could not be traced (status $status)"
    return 1
  fi

  # Build
  timeout "$compile_limit" iverilog -g2012 -s scan_shift_tb -o "$out/sim.vvp" \
    "$out/cells.v" "${macros[@]}" "$out/scan_shift_tb.v" "$netlist" > "$out/compile.log" 2>&1
  status=$?
  if (( status != 0 )) || grep -qiE 'error|warning|sorry' "$out/compile.log"; then
    grep -iE 'error|warning|sorry' "$out/compile.log" | head -10
    (( status == 124 )) && echo "iverilog timed out after $compile_limit s"
    echo "SCAN CHECK FAIL  testbench did not build (status $status), see $out/compile.log"
    return 1
  fi

  # Shift
  (cd "$out" && timeout "$shift_limit" vvp -n sim.vvp > shift.log 2>&1)
  status=$?
  grep -vE '^\s*$|\$finish called' "$out/shift.log"
  if (( status == 124 )); then
    reasons+=("shift timed out after $shift_limit s")
  elif (( status != 0 )); then
    reasons+=("simulator status $status")
  elif grep -qE 'SCAN SHIFT FAIL|ERROR|WARNING|Error|Warning' "$out/shift.log" \
       || ! grep -q '^SCAN SHIFT PASS' "$out/shift.log"; then
    reasons+=("shift")
  fi

  if (( ${#reasons[@]} )); then
    echo "SCAN CHECK FAIL  $(IFS=,; echo "${reasons[*]}" | sed 's/,/, /g')  ($((SECONDS - start)) s)"
    return 1
  fi
  echo "SCAN CHECK PASS  $((SECONDS - start)) s"
}

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# The intact netlist and a detour copy must pass, and every broken copy must
# fail on its own chain, in the trace and in the shift. Broken copies are
# simulated against the chains of the intact netlist, so that the shift does
# not lean on the trace.

trace_row() {
  awk -v k="$2" '$1 == k && NF == 9 && $6 ~ /_clk$/ {print $4, $5; exit}' "$1"
}

shift_row_fails() {
  grep -qE "^ +$2 +[0-9]+ +[0-9]+ +[0-9]+ +[0-9]+ +[0-9]+ +[0-9-]+ +FAIL" "$1"
}

self_test() {
  local netlist=$1 out=$2 start=$SECONDS failed=0
  local cases=("intact - pass" "detour 4 pass" "tie-si 3 fail" "skip 5 fail" "tie-se 6 fail")
  mkdir -p "$out/reference"
  if ! python3 "$here/scan_trace.py" "$netlist" "$out/reference" --macros "${macros[@]}" \
       > "$out/reference/trace.log" 2>&1; then
    tail -5 "$out/reference/trace.log"
    echo "SELF-TEST FAIL  $netlist does not trace cleanly"
    return 1
  fi
  local reference=$out/reference/chains.json

  for entry in "${cases[@]}"; do
    read -r edit chain expect <<< "$entry"
    mkdir -p "$out/$edit"
    rm -f "$out/$edit"/{check.log,edit.log,edited.v}
    local copy=$netlist
    if [[ $edit != intact ]]; then
      copy=$out/$edit/edited.v
      python3 "$here/edit_chain.py" "$netlist" "$reference" "$copy" --chain "$chain" --edit "$edit" \
        > "$out/$edit/edit.log" 2>&1 || { cat "$out/$edit/edit.log"; echo "SELF-TEST FAIL  no $edit copy"; return 1; }
    fi
    if [[ $expect == fail ]]; then
      "$0" --reference "$reference" "$copy" "$out/$edit" > "$out/$edit/check.log" 2>&1 &
    else
      "$0" "$copy" "$out/$edit" > "$out/$edit/check.log" 2>&1 &
    fi
    while (( $(jobs -rp | wc -l) >= parallel )); do
      wait -n
    done
  done
  wait

  for entry in "${cases[@]}"; do
    read -r edit chain expect <<< "$entry"
    local log=$out/$edit/check.log verdict=pass
    echo
    echo "---- $edit"
    [[ -s $out/$edit/edit.log ]] && cat "$out/$edit/edit.log"
    if [[ $expect == pass ]]; then
      grep -q '^SCAN CHECK PASS' "$log" || verdict="FAIL, the check refused it"
      if [[ $edit == detour ]]; then
        read -r inverters parity <<< "$(trace_row "$out/reference/trace.log" "$chain")"
        read -r new_inverters new_parity <<< "$(trace_row "$log" "$chain")"
        echo "chain $chain inverters $inverters -> ${new_inverters:-?}, parity $parity -> ${new_parity:-?}"
        if [[ ${new_inverters:-} != $((inverters + 1)) || ${new_parity:-} == "$parity" ]]; then
          verdict="FAIL, the added inverter was not counted"
        fi
      fi
    else
      grep -E "^ERROR chain $chain:" "$log" | head -3
      grep -E "^chain $chain cycle" "$log" | head -2
      grep -E "^ +$chain +[0-9-]+ " "$log" | tail -1
      grep -q '^SCAN CHECK FAIL' "$log" || verdict="FAIL, the check passed it"
      grep -qE "^ERROR chain $chain:" "$log" || verdict="FAIL, the trace does not name chain $chain"
      shift_row_fails "$log" "$chain" || verdict="FAIL, the shift does not fail chain $chain"
      for other in 0 1 2 3 4 5 6 7; do
        if (( other != chain )) && shift_row_fails "$log" "$other"; then
          verdict="FAIL, the shift fails chain $other too"
        fi
      done
    fi
    tail -1 "$log"
    echo "self-test $edit: $verdict"
    [[ $verdict == pass ]] || failed=$((failed + 1))
  done

  echo
  if (( failed )); then
    echo "SELF-TEST FAIL  $failed of ${#cases[@]} cases  ($((SECONDS - start)) s)"
    return 1
  fi
  echo "SELF-TEST PASS  ${#cases[@]} cases  ($((SECONDS - start)) s)"
}

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

mode=check
reference=
while [[ ${1:-} == --* ]]; do
  case $1 in
    --self-test) mode=self_test; shift ;;
    --reference) reference=${2:-}; shift 2 ;;
    *) usage ;;
  esac
done
(( $# >= 1 && $# <= 2 )) || usage
netlist=$(realpath -m "$1")
stem=$(basename "$netlist" .v)

if [[ $mode == self_test ]]; then
  self_test "$netlist" "$(realpath -m "${2:-$repo/build/scan/self_test_$stem}")"
else
  check "$netlist" "$(realpath -m "${2:-$repo/build/scan/$stem}")" "$reference"
fi
