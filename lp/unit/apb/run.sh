#!/bin/sh
# APB block unit benches on release 1.2's sources

set -u
if [ $# -ne 3 ]; then
  echo "usage: $0 PATCHED RELEASE BUILD, from the repository root" >&2
  echo "  PATCHED  release 1.2's patched copy of the sources (rtl/, sim/, tb/)" >&2
  echo "  RELEASE  release 1.1's copy (python3 eco/source.py --out RELEASE eco/*.patch)" >&2
  echo "  BUILD    folder for the file lists, the renamed release 1.1 copy and the builds" >&2
  exit 2
fi
patched=$(cd "$1" && pwd) || exit 2
release=$(cd "$2" && pwd) || exit 2
build=$3
here=$(cd "$(dirname "$0")" && pwd)
for file in "$patched/rtl/units/naiad_apb_registers.sv" "$patched/tb/unit/apb/files.f" \
            "$release/rtl/units/naiad_apb_registers.sv"; do
  if [ ! -f "$file" ]; then
    echo "apb: $file missing" >&2
    exit 1
  fi
done
mkdir -p "$build/reference" || exit 1
build=$(cd "$build" && pwd)
seeds="1 2 3"
status=0

# Point the locked bench's file list into the patched copy, with the clock gate that release 1.2 adds
echo "apb: locked unit bench on $patched"
{
  echo "$patched/rtl/lib/clock_gate.sv"
  echo "$patched/sim/cells/ICGx1_ASAP7_75t_R.v"
  sed -e "s#^#$patched/#" "$patched/tb/unit/apb/files.f"
} > "$build/unit.f"

# The bench's delays are in picoseconds
verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module tb_apb -o bench --Mdir "$build/unit" -f "$build/unit.f" > "$build/unit_build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/unit/bench" ]; then
  tail -20 "$build/unit_build.log"
  echo "apb: locked unit bench FAIL (build)"
  exit 1
fi
for seed in $seeds; do
  "$build/unit/bench" +verilator+seed+$seed > "$build/unit_$seed.log" 2>&1
  code=$?
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/unit_$seed.log" | tail -1)
  if [ $code -eq 0 ] && [ -n "$line" ] && [ "${line#* passed, }" = "0 failed" ]; then
    echo "apb: locked unit bench seed $seed PASS ($line)"
  else
    echo "apb: locked unit bench seed $seed FAIL (${line:-no result}, log $build/unit_$seed.log)"
    status=1
  fi
done

# Rename release 1.1's APB block, so that both copies can run side by side
echo "apb: release 1.1 copy from $release"
: > "$build/reference.f"
for file in naiad_apb_slave naiad_apb_registers naiad_apb; do
  sed -e 's/\bnaiad_apb/release11_naiad_apb/g' "$release/rtl/units/$file.sv" > "$build/reference/$file.sv" || exit 1
  echo "$build/reference/$file.sv" >> "$build/reference.f"
done
{
  for file in rtl/naiad_pkg.sv rtl/lib/sync_2ff.sv rtl/lib/reset_sync.sv rtl/lib/clock_gate.sv \
              sim/cells/INVx1_ASAP7_75t_R.v sim/cells/AO22x1_ASAP7_75t_R.v sim/cells/ICGx1_ASAP7_75t_R.v \
              rtl/units/naiad_apb_slave.sv rtl/units/naiad_apb_registers.sv rtl/units/naiad_apb.sv \
              tb/unit/apb/carrier_standin.sv; do
    echo "$patched/$file"
  done
  cat "$build/reference.f"
  echo "$here/apb_gating_tb.sv"
} > "$build/gating.f"

echo "apb: gating bench, building from $patched"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module apb_gating_tb -o bench --Mdir "$build/gating" -f "$build/gating.f" > "$build/gating_build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/gating/bench" ]; then
  tail -20 "$build/gating_build.log"
  echo "apb: gating bench FAIL (build)"
  exit 1
fi

# Run both blocks side by side on random traffic
for seed in $seeds; do
  "$build/gating/bench" +verilator+seed+$seed > "$build/gating_$seed.log" 2>&1
  code=$?
  grep "^ERROR" "$build/gating_$seed.log" | head -5
  line=$(grep -E "^(PASS|FAIL): " "$build/gating_$seed.log" | tail -1)
  if [ $code -eq 0 ] && [ "${line%%:*}" = "PASS" ]; then
    echo "apb: gating seed $seed PASS (${line#PASS: })"
  else
    echo "apb: gating seed $seed FAIL (${line:-no result}, log $build/gating_$seed.log)"
    status=1
  fi
done
exit $status
