#!/usr/bin/env bash
# ==============================================================================
# run.sh  Read-back of the hand-off views
# ==============================================================================

set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
flow_home=${FLOW_HOME:-}
limit=${VIEWS_CHECK_TIMEOUT:-1200}
parallel=3

# Input checks match exactly. Clock-to-output differs by the wire resistance of
# the port net, which the model leaves out (1.4 ps at most in run full-2). A
# driving cell counted into the model moves the core_clk arcs by 15 to 25 ps at
# SS, a double-counted 4 fF port load moves pt_valid by 12 ps, and the other
# corner's delays move ri_ready by 290 ps, so 5 ps catches each of them.
tolerance=5

usage() {
  echo "usage: run.sh VIEWS_DIR [OUTDIR]"
  echo "       run.sh --self-test VIEWS_DIR [OUTDIR]"
  exit 2
}

# ------------------------------------------------------------------------------
# Platform files, as the flow sees them
# ------------------------------------------------------------------------------

platform() {
  local out=$1 text
  text=$(make -s -C "$flow_home" DESIGN_CONFIG="$repo/flow/config.mk" WORK_HOME="$out/orfs" \
           print-TECH_LEF print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES \
           print-ADDITIONAL_LIBS 2>&1) || { echo "$text"; return 1; }
  TECH_LEF=$(sed -n 's/^TECH_LEF: //p' <<< "$text")
  LIBS_SS="$(sed -n 's/^WC_NLDM_LIB_FILES: //p' <<< "$text") $(sed -n 's/^ADDITIONAL_LIBS: //p' <<< "$text")"
  LIBS_TT="$(sed -n 's/^TC_NLDM_LIB_FILES: //p' <<< "$text") $(sed -n 's/^ADDITIONAL_LIBS: //p' <<< "$text")"
  LIBS_FF="$(sed -n 's/^BC_NLDM_LIB_FILES: //p' <<< "$text") $(sed -n 's/^ADDITIONAL_LIBS: //p' <<< "$text")"
  [[ -s $TECH_LEF && -n ${LIBS_SS// } && -n ${LIBS_TT// } && -n ${LIBS_FF// } ]]
}

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

session() {
  local out=$1 name=$2; shift 2
  while (( $(jobs -rp | wc -l) >= parallel )); do wait -n; done
  ( env VIEW_NAME="$name" VIEW_SCRATCH="$out/$name" "$@" > "$out/$name.log" 2>&1
    echo $? > "$out/$name.status" ) &
}

sta_session() {
  local out=$1 name=$2 script=$3; shift 3
  mkdir -p "$out/$name"
  session "$out" "$name" "$@" timeout "$limit" sta -no_splash -exit "$here/$script"
}

# One line for a view from its session: the session's own RESULT line if it
# ended cleanly, else the reason it did not.
report() {
  local out=$1 view=$2 name=${3:-$2} status line
  status=$(cat "$out/$name.status" 2>/dev/null)
  line=$(grep -m1 "^RESULT $name " "$out/$name.log" 2>/dev/null | sed -E "s/^RESULT $name +//")
  if [[ $status == 0 && $line == PASS* ]]; then
    printf 'VIEW %-18s %s\n' "$view" "$line"
    return 0
  fi
  if [[ -z $line ]]; then
    line="FAIL  session ended with status ${status:-none} and no result, see $out/$name.log"
    [[ $status == 124 ]] && line="FAIL  timed out after $limit s"
  fi
  printf 'VIEW %-18s %s\n' "$view" "$line"
  return 1
}

check() {
  local views=$1 out=$2 start=$SECONDS failed=0 corner
  local netlist=$views/dunedin_ime.v
  rm -rf "$out"
  mkdir -p "$out"
  echo "views $views"

  for tool in sta openroad klayout python3; do
    if ! command -v $tool > /dev/null; then
      echo "VIEWS FAIL  $tool is not installed"
      return 1
    fi
  done
  if [[ -z $flow_home ]] || ! platform "$out"; then
    echo "VIEWS FAIL  the platform's files could not be found under FLOW_HOME (${flow_home:-unset})"
    return 1
  fi

  # Layout
  session "$out" gds timeout "$limit" klayout -b -r "$here/gds.py" \
    -rd gds="$views/dunedin_ime.gds" -rd lef="$views/dunedin_ime.lef"
  session "$out" lef VIEW_LEF="$views/dunedin_ime.lef" TECH_LEF="$TECH_LEF" VIEW_NETLIST="$netlist" \
    timeout "$limit" openroad -no_splash -exit -threads 1 "$here/lef.tcl"

  # Netlists and modes
  sta_session "$out" netlist_physical physical.tcl VIEW_LIBS="$LIBS_TT" VIEW_NETLIST="$views/dunedin_ime_physical.v"
  for mode in func shift; do
    sta_session "$out" sdc_$mode mode.tcl VIEW_LIBS="$LIBS_TT" VIEW_NETLIST="$netlist" \
      VIEW_SDC="$views/dunedin_ime_$mode.sdc"
  done

  # Parasitics, with the block's own arcs at SS and FF
  for corner in SS TT FF; do
    local libs=LIBS_$corner arcs=""
    [[ $corner != TT ]] && arcs=$out/block_$corner.arcs
    sta_session "$out" spef_$corner block.tcl VIEW_LIBS="${!libs}" VIEW_NETLIST="$netlist" \
      VIEW_SPEF="$views/dunedin_ime_$corner.spef" VIEW_SDC="$repo/constraints/func.sdc" VIEW_ARCS="$arcs"
  done

  # Models
  for corner in SS FF; do
    sta_session "$out" liberty_$corner model.tcl VIEW_LIB="$views/dunedin_ime_func_$corner.lib" \
      VIEW_NETLIST="$netlist" VIEW_SDC="$repo/constraints/func.sdc" VIEW_ARCS="$out/model_$corner.arcs"
  done
  wait

  echo
  report "$out" gds || failed=1
  report "$out" lef || failed=1

  # The logical netlist stands if it linked, every cell with a Liberty view,
  # in each session that read it.
  local linked=() counts
  for name in spef_SS spef_TT spef_FF sdc_func sdc_shift; do
    grep -q '^LINKED [0-9]* cells, 0 without' "$out/$name.log" 2>/dev/null && linked+=("$name")
  done
  counts=$(cat "$out"/{spef_SS,spef_TT,spef_FF,sdc_func,sdc_shift}.log 2>/dev/null | sed -n 's/^LINKED \([0-9]*\) cells.*/\1/p' | sort -u)
  if (( ${#linked[@]} == 5 )) && [[ $(wc -l <<< "$counts") == 1 ]]; then
    printf 'VIEW %-18s PASS  %s cells linked at SS, TT and FF, each with a Liberty view\n' netlist "$counts"
  else
    printf 'VIEW %-18s FAIL  linked cleanly only in %s, see %s\n' netlist "${linked[*]:-no session}" "$out"
    failed=1
  fi
  report "$out" netlist_physical || failed=1
  for corner in SS TT FF; do
    report "$out" spef_$corner || failed=1
  done
  for corner in SS FF; do
    if ! report "$out" liberty_$corner > "$out/liberty_$corner.result"; then
      cat "$out/liberty_$corner.result"
      failed=1
    elif [[ ! -s $out/block_$corner.arcs ]]; then
      printf 'VIEW %-18s FAIL  no block timing to compare with (spef_%s)\n' liberty_$corner $corner
      failed=1
    else
      python3 "$here/arcs.py" compare "$out/block_$corner.arcs" "$out/model_$corner.arcs" \
        --tolerance $tolerance > "$out/liberty_$corner.compare" 2>&1
      if (( $? == 0 )); then
        printf 'VIEW %-18s PASS  %s\n' liberty_$corner "$(sed -n 's/^COMPARE PASS  //p' "$out/liberty_$corner.compare")"
      else
        printf 'VIEW %-18s FAIL  %s\n' liberty_$corner \
          "$(sed -n 's/^COMPARE FAIL  //p' "$out/liberty_$corner.compare" | grep . || tail -n 1 "$out/liberty_$corner.compare")"
        failed=1
      fi
    fi
  done
  for mode in func shift; do
    report "$out" sdc_$mode || failed=1
  done

  echo
  for corner in SS FF; do
    [[ -s $out/liberty_$corner.compare ]] && { echo "arcs at $corner, slack in ps"; cat "$out/liberty_$corner.compare"; echo; }
  done
  if (( failed )); then
    echo "VIEWS FAIL  ($((SECONDS - start)) s)"
    return 1
  fi
  echo "VIEWS PASS  ($((SECONDS - start)) s)"
  return 0
}

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Three bad views beside the good ones: a truncated SS model, an abstract
# without the ri_valid pin and an FF model whose ri_valid setup is 30 ps off.
# The check must fail on exactly those three.
self_test() {
  local views=$1 out=$2 bad=$2/bad_views file
  rm -rf "$out"
  mkdir -p "$bad"
  for file in "$views"/*; do
    [[ -f $file ]] && ln -s "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" "$bad/"
  done
  for file in dunedin_ime_func_SS.lib dunedin_ime.lef dunedin_ime_func_FF.lib dunedin_ime.gds; do
    if [[ ! -s $views/$file ]]; then
      echo "SELF-TEST FAIL  $views/$file is missing, so no bad copy can be made"
      return 1
    fi
    rm -f "$bad/$file"
  done
  head -c $(( $(stat -c %s "$views/dunedin_ime_func_SS.lib") / 2 )) "$views/dunedin_ime_func_SS.lib" > "$bad/dunedin_ime_func_SS.lib"
  head -c $(( $(stat -c %s "$views/dunedin_ime.gds") / 2 )) "$views/dunedin_ime.gds" > "$bad/dunedin_ime.gds"
  awk '/^  PIN ri_valid$/ { skip = 1 } !skip { print } /^  END ri_valid$/ { skip = 0 }' \
    "$views/dunedin_ime.lef" > "$bad/dunedin_ime.lef"
  cp "$views/dunedin_ime_func_FF.lib" "$bad/dunedin_ime_func_FF.lib"
  python3 "$here/arcs.py" shift "$bad/dunedin_ime_func_FF.lib" ri_valid 30 || return 1
  if cmp -s "$views/dunedin_ime.lef" "$bad/dunedin_ime.lef"; then
    echo "SELF-TEST FAIL  the abstract has no pin ri_valid to remove"
    return 1
  fi

  check "$bad" "$out/check" | tee "$out/check.log"
  local status=${PIPESTATUS[0]} missed=()
  grep -q '^VIEW liberty_SS  *FAIL' "$out/check.log" || missed+=("truncated SS model")
  grep -q '^VIEW lef  *FAIL.*ri_valid' "$out/check.log" || missed+=("LEF without ri_valid")
  grep '^VIEW gds  *FAIL' "$out/check.log" | grep -qv 'no result' || missed+=("truncated GDS")
  grep -q '^VIEW liberty_FF  *FAIL.*ri_valid setup' "$out/check.log" || missed+=("FF model 30 ps off")
  local others
  others=$(grep '^VIEW .* FAIL' "$out/check.log" | grep -vE '^VIEW (liberty_SS|liberty_FF|lef|gds) ')
  [[ -n $others ]] && missed+=("other views failed: $(awk '{print $2}' <<< "$others" | xargs)")
  if (( status == 0 )) || (( ${#missed[@]} )); then
    echo "SELF-TEST FAIL  the check exited with $status; not as expected: $(IFS=,; echo "${missed[*]}")"
    return 1
  fi
  echo "SELF-TEST PASS  the check failed on the truncated SS model, the LEF without ri_valid, the FF model 30 ps off and the truncated GDS, and on nothing else"
  return 0
}

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

mode=check
if [[ ${1:-} == --self-test ]]; then
  mode=self_test
  shift
fi
(( $# >= 1 && $# <= 2 )) || usage
views=$(cd "$1" 2>/dev/null && pwd) || { echo "VIEWS FAIL  $1 is not a folder"; exit 1; }
out=${2:-$repo/build/checks/views}
mkdir -p "$out" && out=$(cd "$out" && pwd)
$mode "$views" "$out"
