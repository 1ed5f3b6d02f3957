#!/usr/bin/env bash
# ==============================================================================
# icg_liberty.sh  Run-time copies of the kit's Liberty with the clock gates timed
# ==============================================================================
# usage: icg_liberty.sh FOLDER LIB...   prints the library list to read, one line
#
# The kit's clock gates (ICGx*) give the timing arc CLK -> GCLK the condition
# when "(ENA) + (!ENA * SE)". OpenSTA then passes no clock through a gate whose
# enable or test enable is held at 1 by case analysis, so in shift mode
# (scan_en held high) every gated register loses its clock, the mean register
# arrival moves, and the SDC helper picks another reference register than the
# sign-off command, which times those registers. A copy of each sequential
# library without that condition on its combinational arcs, written outside
# the repository, restores the arc; power and pulse-width groups keep theirs, and
# no other line changes. Other libraries are listed as they are. A sequential
# library in which the condition is not found fails the script.

set -euo pipefail
folder=$1; shift
mkdir -p "$folder"
condition='when : "(ENA) + (!ENA * SE)";'
list=()
for lib in "$@"; do
  name=$(basename "$lib" .gz)
  if [[ $name != *_SEQ_* || $name == *SRAM* ]]; then
    list+=("$lib")
    continue
  fi
  copy=$folder/$name
  if [[ $lib == *.gz ]]; then zcat "$lib" > "$copy.tmp"; else cat "$lib" > "$copy.tmp"; fi
  # Inside a combinational timing group, up to its first table
  awk -v condition="$condition" '
    /^[ \t]*timing \(\) \{/ { inside = 1; combinational = 0 }
    /^[ \t]*timing_type : combinational/ { combinational = 1 }
    /^[ \t]*(cell_|rise_|fall_)/ { inside = 0 }
    inside && combinational && index($0, condition) { removed++; next }
    { print }
    END { print removed + 0 > "/dev/stderr" }' "$copy.tmp" > "$copy" 2> "$copy.count"
  count=$(cat "$copy.count")
  rm -f "$copy.tmp" "$copy.count"
  if (( count == 0 )); then
    echo "icg_liberty: $lib has no clock-gate condition to remove" >&2
    exit 1
  fi
  echo "icg_liberty: $name, $count clock-gate timing arcs without their condition" >&2
  list+=("$copy")
done
echo "${list[*]}"
