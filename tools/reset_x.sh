#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kind=${1:?rtl or netlist}
source_file=${2:?RTL file list or netlist}
work=${3:?work folder}
kit_models=${ASAP7_VERILOG:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}
threads=${THREADS:-4}

mkdir -p "$work"
cd "$root" || exit 1
if [ ! -f "$source_file" ]; then
  echo "reset_x: FAIL $source_file is missing"
  exit 1
fi

# List the design: the RTL as its file list gives it, or the netlist with the cell models
case $kind in
  rtl)
    sed -e '/^\s*$/d' "$source_file" > "$work/design.f"
    ;;
  netlist)
    python3 scripts/sim_cells.py "$kit_models" "$work/cells.v" --own sim/cells/*.v || exit 1
    printf '%s\n' "$work/cells.v" "$source_file" > "$work/design.f"
    ;;
  *)
    echo "reset_x: FAIL unknown kind $kind"
    exit 1
    ;;
esac
{
  cat "$work/design.f"
  printf '%s\n' sim/cells/*.v sim/macros/*.v tb/checks/reset_x_tb.sv
} > "$work/files.f"

# Four-state simulation, without cell timing
echo "reset_x: simulating the $kind from $source_file"
poppy sim -f "$work/files.f" --top reset_x_tb --seed 1 --threads "$threads" -nospecify --timescale 1ns/1ps \
  > "$work/reset_x.log" 2>&1
grep -E '^reset_x: ' "$work/reset_x.log"
verdict=$(grep -E '^RESET X (PASS|FAIL)' "$work/reset_x.log" | tail -1)

# Count assertions that fail once the resets are released; earlier ones see a reset that is still unknown
release_ps=$(sed -n 's/^reset_x: resets released at \([0-9]*\) ps$/\1/p' "$work/reset_x.log")
early=$(awk -v release="${release_ps:-0}" '/ProcAssertFail/ {getline; if ($2 + 0 < release) n++} END {print n + 0}' "$work/reset_x.log")
late=$(awk -v release="${release_ps:-0}" '/ProcAssertFail/ {text = $0; getline; if ($2 + 0 >= release) {n++; print text > "/dev/stderr"}} END {print n + 0}' "$work/reset_x.log")
echo "reset_x: $early assertions failed before the release, with the reset still unknown, $late after it"
if [ "$verdict" != "RESET X PASS" ] || [ "$late" -ne 0 ]; then
  echo "reset_x: FAIL ($kind), see $work/reset_x.log"
  exit 1
fi
echo "reset_x: PASS ($kind)"
