#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?netlist}
chains=${2:?chain file}
work=${3:?work folder}
kit_models=${ASAP7_VERILOG:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}
threads=${THREADS:-4}

mkdir -p "$work"
cd "$root" || exit 1
for input in "$netlist" "$chains"; do
  if [ ! -f "$input" ]; then
    echo "scan_shift: FAIL $input is missing"
    exit 1
  fi
done

# Report the spare flops, which no chain holds until a metal-only fix uses them
spares=$(grep -cE '^\s*SDFH\S+\s+\\?spare_\S*flop\b' "$netlist" || true)
echo "scan_shift: ${spares} spare flops named spare_* left out by name, since they are in no chain and their SE is tied low"

# Write the cell models for every threshold voltage
python3 scripts/sim_cells.py "$kit_models" "$work/cells.v" --own sim/cells/*.v || exit 1

# Pass each chain's length and port inverter to the bench
plusargs=()
while read -r word index word_clock clock word_length length word_inverter inverter; do
  plusargs+=("+chain${index}_length=$length" "+chain${index}_inverter=$inverter")
  echo "scan_shift: chain $index on $clock, $length flops, inverter at the port $inverter"
done < <(grep '^chain ' "$chains")
if [ ${#plusargs[@]} -ne 16 ]; then
  echo "scan_shift: FAIL $chains describes $((${#plusargs[@]} / 2)) chains, not 8"
  exit 1
fi

# Four-state simulation without cell timing
cat > "$work/files.f" <<LIST
$work/cells.v
$(printf '%s\n' sim/cells/*.v sim/macros/*.v)
$netlist
tb/checks/scan_shift_tb.sv
LIST
echo "scan_shift: simulating $netlist"
poppy sim -f "$work/files.f" --top scan_shift_tb --seed 1 --threads "$threads" -nospecify --timescale 1ns/1ps \
  "${plusargs[@]}" > "$work/scan_shift.log" 2>&1
status=$?
grep -E '^scan_shift: (chain [0-9]+ (length|output)|[0-9]+ chains,)' "$work/scan_shift.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/scan_shift.log"; then
  grep -E "^(ERROR|Error|error|SCAN SHIFT)" "$work/scan_shift.log" | head -5
  echo "scan_shift: FAIL, see $work/scan_shift.log"
  exit 1
fi
echo "scan_shift: PASS"
