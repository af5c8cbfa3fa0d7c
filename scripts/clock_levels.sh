#!/bin/bash
# usage: scripts/clock_levels.sh [-d SIGNOFF_DIR] [-o OUT_DIR] [-j THREADS] [-c "CORNERS"] [-s SDC]
set -u

signoff_dir=build/signoff
out=build/measure_work/clock_levels
threads=4
corners="slow fast"
sdc=
while getopts d:o:j:c:s: option; do
  case $option in
    d) signoff_dir=$OPTARG ;;
    o) out=$OPTARG ;;
    j) threads=$OPTARG ;;
    c) corners=$OPTARG ;;
    s) sdc=$OPTARG ;;
    *) echo "clock_levels: FAIL (bad option)"; exit 2 ;;
  esac
done
mkdir -p "$out"

# one sta session for each corner, in func mode
faults=()
for corner in $corners; do
  SIGNOFF_DIR=$signoff_dir CORNER=$corner MODE=func TOP_SDC=$sdc REPORT=$out/$corner.rpt \
    timeout 1800 sta -no_init -no_splash -threads "$threads" -exit "$(dirname "$0")/clock_levels.tcl" > "$out/$corner.log" 2>&1
  status=$?
  grep '^FIGURE' "$out/$corner.log" | cut -d' ' -f2-
  last=$(tail -n 1 "$out/$corner.log")
  if [ $status -ne 0 ] || [ "$last" != "clock_levels $corner: pass" ]; then
    case $last in
      "clock_levels $corner: FAIL"*)
        reason=${last#*FAIL (}
        faults+=("$corner ${reason%)}") ;;
      *) faults+=("$corner exit $status, see $out/$corner.log") ;;
    esac
  fi
done

echo "reports in $out"
if [ ${#faults[@]} -gt 0 ]; then
  reason=$(printf '%s; ' "${faults[@]}")
  echo "clock_levels: FAIL (${reason%; })"
  exit 1
fi
echo "clock_levels: pass"
