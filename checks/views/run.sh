#!/usr/bin/env bash
# ==============================================================================
# run.sh  Read-back of the hand-off views
# ==============================================================================

set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
flow_home=${FLOW_HOME:-}
limit=${VIEWS_CHECK_TIMEOUT:-1200}
parallel=6

# Input checks match exactly. Clock-to-output differs by the wire resistance of
# the port net, which the model leaves out (1.4 ps at most in run full-2). A
# driving cell counted into the model moves the core_clk arcs by 15 to 25 ps at
# SS, a double-counted 4 fF port load moves pt_valid by 12 ps, and the other
# corner's delays move ri_ready by 290 ps, so 5 ps catches each of them.
tolerance=5
# A mode SDC view writes each reference arrival to 0.001 ps, so its slacks
# equal the sign-off SDC's to well within 0.1 ps; a wrong arrival, a budget
# counted from the clock pin or another corner's file moves them by tens.
sdc_tolerance=0.1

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
  [[ -s $TECH_LEF && -n ${LIBS_SS// } && -n ${LIBS_TT// } && -n ${LIBS_FF// } ]] || return 1
  # The clock gates' timing arcs without their enable condition, as the
  # sign-off command times them and as the views were written
  LIBS_SS=$("$repo/flow/icg_liberty.sh" "$out/liberty/SS" $LIBS_SS) &&
  LIBS_TT=$("$repo/flow/icg_liberty.sh" "$out/liberty/TT" $LIBS_TT) &&
  LIBS_FF=$("$repo/flow/icg_liberty.sh" "$out/liberty/FF" $LIBS_FF)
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
  local views=$1 out=$2 start=$SECONDS failed=0 corner mode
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
    echo "VIEWS FAIL  the platform's files could not be found under FLOW_HOME, or their clock gates not prepared (${flow_home:-unset})"
    return 1
  fi
  if [[ -z ${VIEWS_ODB:-} || ! -s ${VIEWS_ODB:-} ]]; then
    echo "VIEWS FAIL  no final database (VIEWS_ODB=${VIEWS_ODB:-unset}) to time the sign-off SDC on"
    return 1
  fi

  # Layout
  session "$out" gds timeout "$limit" klayout -b -r "$here/gds.py" \
    -rd gds="$views/dunedin_ime.gds" -rd lef="$views/dunedin_ime.lef"
  session "$out" lef VIEW_LEF="$views/dunedin_ime.lef" TECH_LEF="$TECH_LEF" VIEW_NETLIST="$netlist" \
    timeout "$limit" openroad -no_splash -exit -threads 1 "$here/lef.tcl"

  # Netlists
  sta_session "$out" netlist_physical physical.tcl VIEW_LIBS="$LIBS_TT" VIEW_NETLIST="$views/dunedin_ime_physical.v"

  # Parasitics, with the block's own timing of every port at SS and FF
  for corner in SS TT FF; do
    local libs=LIBS_$corner ports=""
    [[ $corner != TT ]] && ports=$out/block_$corner.ports
    sta_session "$out" spef_$corner block.tcl VIEW_LIBS="${!libs}" VIEW_NETLIST="$netlist" \
      VIEW_SPEF="$views/dunedin_ime_$corner.spef" VIEW_SDC="$repo/constraints/func.sdc" VIEW_PORTS="$ports"
  done

  # Models, the minimum view read for min
  for corner in SS FF; do
    sta_session "$out" liberty_$corner model.tcl VIEW_LIB="$views/dunedin_ime_func_$corner.lib" \
      VIEW_MIN_LIB="$views/dunedin_ime_func_${corner}_min.lib" \
      VIEW_NETLIST="$netlist" VIEW_SDC="$repo/constraints/func.sdc" VIEW_PORTS="$out/model_$corner.ports"
  done

  # Mode SDCs: each view read alone, and the block under the sign-off SDC of
  # constraints/ at the same corner, in OpenROAD with the final database as
  # the sign-off command reads it
  for mode in func shift; do
    for corner in SS TT FF; do
      local libs=LIBS_$corner
      sta_session "$out" sdc_${mode}_$corner mode.tcl VIEW_LIBS="${!libs}" VIEW_NETLIST="$netlist" \
        VIEW_SPEF="$views/dunedin_ime_$corner.spef" VIEW_SDC="$views/dunedin_ime_${mode}_$corner.sdc" \
        VIEW_PORTS="$out/view_${mode}_$corner.ports"
      mkdir -p "$out/signed_${mode}_$corner"
      session "$out" signed_${mode}_$corner VIEW_LIBS="${!libs}" VIEW_ODB="$VIEWS_ODB" \
        VIEW_SPEF="$views/dunedin_ime_$corner.spef" VIEW_SDC="$repo/constraints/$mode.sdc" \
        VIEW_PORTS="$out/signed_${mode}_$corner.ports" \
        timeout "$limit" openroad -no_splash -exit -threads 1 "$here/constrained.tcl"
    done
  done
  wait

  echo
  report "$out" gds || failed=1
  report "$out" lef || failed=1

  # The logical netlist stands if it linked, every cell with a Liberty view,
  # in each session that read it.
  local readers=(spef_SS spef_TT spef_FF sdc_func_SS sdc_func_TT sdc_func_FF sdc_shift_SS sdc_shift_TT sdc_shift_FF)
  local linked=() counts name
  for name in "${readers[@]}"; do
    grep -q '^LINKED [0-9]* cells, 0 without' "$out/$name.log" 2>/dev/null && linked+=("$name")
  done
  counts=$(for name in "${readers[@]}"; do cat "$out/$name.log" 2>/dev/null; done | sed -n 's/^LINKED \([0-9]*\) cells.*/\1/p' | sort -u)
  if (( ${#linked[@]} == ${#readers[@]} )) && [[ $(wc -l <<< "$counts") == 1 ]]; then
    printf 'VIEW %-18s PASS  %s cells linked at SS, TT and FF in %s sessions, each with a Liberty view\n' netlist "$counts" ${#readers[@]}
  else
    printf 'VIEW %-18s FAIL  linked cleanly only in %s, see %s\n' netlist "${linked[*]:-no session}" "$out"
    failed=1
  fi
  report "$out" netlist_physical || failed=1
  for corner in SS TT FF; do
    report "$out" spef_$corner || failed=1
  done

  # Models: every port bit within the tolerance of the block
  for corner in SS FF; do
    if ! report "$out" liberty_$corner > "$out/liberty_$corner.result"; then
      cat "$out/liberty_$corner.result"
      failed=1
    elif [[ ! -s $out/block_$corner.ports ]]; then
      printf 'VIEW %-18s FAIL  no block timing to compare with (spef_%s)\n' liberty_$corner $corner
      failed=1
    else
      compare liberty_$corner "$out/block_$corner.ports" "$out/model_$corner.ports" $tolerance model --spread || failed=1
    fi
  done

  # Mode SDCs: every port bit's slacks equal to the sign-off SDC's
  for mode in func shift; do
    for corner in SS TT FF; do
      local view=sdc_${mode}_$corner
      if ! report "$out" $view > "$out/$view.result"; then
        cat "$out/$view.result"
        failed=1
      elif ! report "$out" signed_${mode}_$corner > "$out/signed_${mode}_$corner.result"; then
        printf 'VIEW %-18s FAIL  the sign-off SDC could not be timed: %s\n' $view "$(cat "$out/signed_${mode}_$corner.result")"
        failed=1
      else
        compare $view "$out/signed_${mode}_$corner.ports" "$out/view_${mode}_$corner.ports" $sdc_tolerance view || failed=1
      fi
    done
  done

  echo
  for corner in SS FF; do
    [[ -s $out/liberty_$corner.compare ]] && { echo "model against block at $corner, worst slack difference by port group, ps"; cat "$out/liberty_$corner.compare"; echo; }
  done
  for mode in func shift; do
    for corner in SS TT FF; do
      [[ -s $out/sdc_${mode}_$corner.compare ]] && { echo "$mode SDC view against the sign-off SDC at $corner, ps"; tail -n 1 "$out/sdc_${mode}_$corner.compare"; }
    done
  done
  echo
  if (( failed )); then
    echo "VIEWS FAIL  ($((SECONDS - start)) s)"
    return 1
  fi
  echo "VIEWS PASS  ($((SECONDS - start)) s)"
  return 0
}

# One line for a view whose session passed: the port-by-port comparison.
compare() {
  local view=$1 block=$2 other=$3 within=$4 label=$5; shift 5
  python3 "$here/ports.py" "$block" "$other" --tolerance "$within" --label "$label" "$@" > "$out/$view.compare" 2>&1
  if (( $? == 0 )); then
    printf 'VIEW %-18s PASS  %s; %s\n' $view "$(sed -E "s/^VIEW +$view +PASS +//" "$out/$view.result")" \
      "$(sed -n 's/^COMPARE PASS  //p' "$out/$view.compare")"
    return 0
  fi
  printf 'VIEW %-18s FAIL  %s\n' $view \
    "$(sed -n 's/^COMPARE FAIL  //p' "$out/$view.compare" | grep . || tail -n 1 "$out/$view.compare")"
  return 1
}

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Six bad views beside the good ones: a truncated SS model, an abstract
# without the ri_valid pin, a truncated GDS, an FF model whose ri_valid setup
# is 30 ps off, an FF minimum view that is the FF model itself (each output's
# latest clock-to-output in place of its earliest), and a func SDC at SS that
# still sources the sign-off command's helper. The check must fail on exactly
# those, each for its own reason.
self_test() {
  local views=$1 out=$2 bad=$2/bad_views file
  rm -rf "$out"
  mkdir -p "$bad"
  for file in "$views"/*; do
    [[ -f $file ]] && ln -s "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" "$bad/"
  done
  for file in dunedin_ime_func_SS.lib dunedin_ime.lef dunedin_ime_func_FF.lib dunedin_ime_func_FF_min.lib \
              dunedin_ime.gds dunedin_ime_func_SS.sdc; do
    if [[ ! -s $views/$file ]]; then
      echo "SELF-TEST FAIL  $views/$file is missing, so no bad copy can be made"
      return 1
    fi
    rm -f "$bad/$file"
  done
  if ! grep -q '^source .*sdc\.tcl' "$repo/constraints/func.sdc"; then
    echo "SELF-TEST FAIL  constraints/func.sdc sources no helper, so no bad SDC view can be made from it"
    return 1
  fi
  head -c $(( $(stat -c %s "$views/dunedin_ime_func_SS.lib") / 2 )) "$views/dunedin_ime_func_SS.lib" > "$bad/dunedin_ime_func_SS.lib"
  head -c $(( $(stat -c %s "$views/dunedin_ime.gds") / 2 )) "$views/dunedin_ime.gds" > "$bad/dunedin_ime.gds"
  awk '/^  PIN ri_valid$/ { skip = 1 } !skip { print } /^  END ri_valid$/ { skip = 0 }' \
    "$views/dunedin_ime.lef" > "$bad/dunedin_ime.lef"
  cp "$views/dunedin_ime_func_FF.lib" "$bad/dunedin_ime_func_FF.lib"
  python3 "$here/arcs.py" shift "$bad/dunedin_ime_func_FF.lib" ri_valid 30 || return 1
  sed '1s/^library (dunedin_ime_func_FF) {/library (dunedin_ime_func_FF_min) {/' "$views/dunedin_ime_func_FF.lib" \
    > "$bad/dunedin_ime_func_FF_min.lib"
  cp "$repo/constraints/func.sdc" "$bad/dunedin_ime_func_SS.sdc"
  if cmp -s "$views/dunedin_ime.lef" "$bad/dunedin_ime.lef"; then
    echo "SELF-TEST FAIL  the abstract has no pin ri_valid to remove"
    return 1
  fi

  check "$bad" "$out/check" | tee "$out/check.log"
  local status=${PIPESTATUS[0]} missed=()
  grep -q '^VIEW liberty_SS  *FAIL' "$out/check.log" || missed+=("truncated SS model")
  grep -q '^VIEW lef  *FAIL.*ri_valid' "$out/check.log" || missed+=("LEF without ri_valid")
  grep '^VIEW gds  *FAIL' "$out/check.log" | grep -qv 'no result' || missed+=("truncated GDS")
  grep -q '^VIEW liberty_FF  *FAIL.*setup: [0-9]* beyond, worst ri_valid ' "$out/check.log" || missed+=("FF model 30 ps off")
  grep -q '^VIEW liberty_FF  *FAIL.*min: [0-9]* beyond' "$out/check.log" || missed+=("FF minimum view of the latest paths")
  grep -q '^VIEW sdc_func_SS  *FAIL.*sdc\.tcl, which cannot be found' "$out/check.log" || missed+=("SDC view sourcing the helper")
  local others
  others=$(grep '^VIEW .* FAIL' "$out/check.log" | grep -vE '^VIEW (liberty_SS|liberty_FF|lef|gds|sdc_func_SS) ')
  [[ -n $others ]] && missed+=("other views failed: $(awk '{print $2}' <<< "$others" | xargs)")
  if (( status == 0 )) || (( ${#missed[@]} )); then
    echo "SELF-TEST FAIL  the check exited with $status; not as expected: $(IFS=,; echo "${missed[*]}")"
    return 1
  fi
  echo "SELF-TEST PASS  the check failed on the truncated SS model, the LEF without ri_valid, the truncated GDS, the FF model 30 ps off, the FF minimum view of the latest paths and the SDC view that sources the helper, and on nothing else"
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
