#!/bin/bash
# usage: scripts/flat_timing.sh [-d SIGNOFF_DIR] [-o OUT_DIR] [-j THREADS] [-c "CORNERS"] [-m "MODES"] [-s MODE=SDC]
set -u

signoff_dir=build/signoff
out=build/measure_work/flat_timing
threads=4
corners="slow fast"
modes="func shift"
declare -A top_sdc
while getopts d:o:j:c:m:s: option; do
  case $option in
    d) signoff_dir=$OPTARG ;;
    o) out=$OPTARG ;;
    j) threads=$OPTARG ;;
    c) corners=$OPTARG ;;
    m) modes=$OPTARG ;;
    s) top_sdc[${OPTARG%%=*}]=${OPTARG#*=} ;;
    *) echo "flat_timing: FAIL (bad option)"; exit 2 ;;
  esac
done
mkdir -p "$out"

# one sta session for each corner and mode
faults=()
for corner in $corners; do
  for mode in $modes; do
    session=$corner.$mode
    SIGNOFF_DIR=$signoff_dir CORNER=$corner MODE=$mode TOP_SDC=${top_sdc[$mode]:-} REPORT=$out/$session.rpt \
      timeout 1800 sta -no_init -no_splash -threads "$threads" -exit "$(dirname "$0")/flat_timing.tcl" > "$out/$session.log" 2>&1
    status=$?
    grep '^FIGURE' "$out/$session.log" | cut -d' ' -f2-
    last=$(tail -n 1 "$out/$session.log")
    if [ $status -ne 0 ] || [ "$last" != "flat_timing $corner $mode: pass" ]; then
      case $last in
        "flat_timing $corner $mode: FAIL"*)
          reason=${last#*FAIL (}
          faults+=("$corner $mode ${reason%)}") ;;
        *) faults+=("$corner $mode exit $status, see $out/$session.log") ;;
      esac
    fi
  done
done

echo "reports in $out"
if [ ${#faults[@]} -gt 0 ]; then
  reason=$(printf '%s; ' "${faults[@]}")
  echo "flat_timing: FAIL (${reason%; })"
  exit 1
fi
echo "flat_timing: pass"
