#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../.."

work=build/checks/xcheck
edits=()
netlists=()
while getopts "o:e:n:" option; do
  case $option in
    o) work=$OPTARG ;;
    e) edits+=("$OPTARG") ;;
    n) netlists+=("$OPTARG") ;;
    *) echo "usage: $0 [-o folder] [-e design_file=sed_script]... [-n netlist]..."; exit 2 ;;
  esac
done

fail() {
  echo "xcheck FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
rm -rf "$work/source" "$work/cells"
rm -f "$work/compile.log" "$work/simulation.log" "$work/xcheck.vvp"
mkdir -p "$work/source" "$work/cells"

# design sources
if [ ${#netlists[@]} -eq 0 ]; then
  mode=rtl
  files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of design.json"
  sources=()
  for file in $files; do
    [ -f "$file" ] || fail "missing $file"
    copy=$work/source/$(basename "$file")
    sed -f scripts/xcheck/icarus.sed "$file" > "$copy" || fail "cannot rewrite $file"
    sources+=("$copy")
  done
  rewritten=$(for file in $files; do diff "$file" "$work/source/$(basename "$file")"; done | grep -c '^>')
  echo "rtl: ${#sources[@]} files, $rewritten lines rewritten for Icarus"

  for edit in "${edits[@]}"; do
    file=${edit%%=*}
    script=${edit#*=}
    copy=$work/source/$(basename "$file")
    [ -f "$copy" ] && [ -f "$script" ] || fail "cannot apply $script to $file"
    cp "$copy" "$copy.before"
    sed -i -f "$script" "$copy" || fail "cannot apply $script to $file"
    cmp -s "$copy" "$copy.before" && fail "$script changed nothing in $file"
    rm "$copy.before"
    echo "edited $file with $script"
  done
  models=(sim/fakeram7_64x256.v sim/fakeram_32x46.v sim/asap7_cells.v)
else
  mode=netlist
  [ ${#edits[@]} -eq 0 ] || fail "edits apply to the rtl only"
  sources=()
  for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "missing $netlist"
    sources+=("$netlist")
  done

  # The kit models only the RVT cells. The LVT and SLVT cells have the same
  # functions and pins, so their models are renamed copies.
  kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
  [ -d "$kit" ] || fail "no cell models at $kit"
  for model in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
    name=$(basename "$model" .v)
    cp "$model" "$work/cells/$name.v"
    for flavour in L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$work/cells/${name}_$flavour.v"
    done
  done
  models=(sim/fakeram7_64x256.v sim/fakeram_32x46.v "$work"/cells/*.v)
  echo "netlist: ${netlists[*]}"
fi

for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing $model"
done

# compile
# Icarus drops the concurrent assertions and keeps the immediate ones.
iverilog -g2012 -gsupported-assertions -o "$work/xcheck.vvp" -s svx_xcheck_tb \
  "${sources[@]}" "${models[@]}" scripts/xcheck/svx_xcheck_tb.sv > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v -e 'sorry: constant selects' -e 'synthesized' -e 'ifnone' "$work/compile.log" | head -20
  fail "$mode does not compile (log in $work/compile.log)"
fi

# simulate
timeout 600 vvp -n "$work/xcheck.vvp" > "$work/simulation.log" 2>&1
status=$?
grep -v -e '\$finish called' -e '^ERROR' -e '^FATAL' -e '^       Time:' "$work/simulation.log"
errors=$(grep -c '^ERROR' "$work/simulation.log")
if [ "$errors" -gt 0 ]; then
  echo "$errors assertion failures, the first at $(grep -m 1 '^ERROR' "$work/simulation.log" | cut -d' ' -f2)"
fi
if [ $status -eq 124 ]; then
  fail "$mode simulation timed out"
fi
if [ $status -ne 0 ] || ! grep -qx 'XCHECK PASS' "$work/simulation.log" \
   || grep -q -e '^ERROR' -e '^FATAL' -e 'XCHECK FAIL' "$work/simulation.log"; then
  fail "$mode (log in $work/simulation.log)"
fi
echo "xcheck PASS: $mode"
