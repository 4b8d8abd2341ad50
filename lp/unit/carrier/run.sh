#!/bin/sh
# Carrier stage bank gates against release 1.1

set -u
if [ $# -ne 3 ]; then
  echo "usage: $0 PATCHED RELEASE BUILD, from the repository root" >&2
  echo "  PATCHED  release 1.2's patched copy of the sources (rtl/, sim/)" >&2
  echo "  RELEASE  release 1.1's copy (python3 eco/source.py --out RELEASE eco/*.patch)" >&2
  echo "  BUILD    folder for the renamed release 1.1 copy, the vectors and the build" >&2
  exit 2
fi
patched=$(cd "$1" && pwd) || exit 2
release=$(cd "$2" && pwd) || exit 2
build=$3
here=$(dirname "$0")
for file in "$patched/rtl/units/naiad_carrier.sv" "$release/rtl/units/naiad_carrier.sv" tb/unit/carrier/make_vectors.py; do
  if [ ! -f "$file" ]; then
    echo "carrier gating: $file missing" >&2
    exit 1
  fi
done
mkdir -p "$build/reference" || exit 1
build=$(cd "$build" && pwd)

# Rename release 1.1's carrier modules, so that both copies can run side by side
echo "carrier gating: release 1.1 copy from $release"
: > "$build/reference.f"
for file in lib/sram_1r1w.sv units/naiad_reciprocal.sv units/naiad_carrier_estimate.sv \
            units/naiad_carrier_equalizer.sv units/naiad_carrier_fifo.sv units/naiad_carrier_report.sv \
            units/naiad_carrier.sv; do
  target="$build/reference/$(basename "$file")"
  sed -e 's/\bnaiad_carrier/reference_carrier/g' -e 's/\bnaiad_reciprocal\b/reference_reciprocal/g' \
      -e 's/\bsram_1r1w\b/reference_sram_1r1w/g' "$release/rtl/$file" > "$target" || exit 1
  echo "$target" >> "$build/reference.f"
done

# Lead the file list into the patched copy; the bench itself stays in the repository
sed -e "s#^rtl/#$patched/rtl/#" -e "s#^sim/#$patched/sim/#" "$here/files.f" > "$build/files.f"
cat "$build/reference.f" >> "$build/files.f"

echo "carrier gating: building from $patched"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module carrier_gating_tb -o bench --Mdir "$build/obj" -f "$build/files.f" > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/bench" ]; then
  tail -20 "$build/build.log"
  echo "carrier gating: FAIL (build)"
  exit 1
fi

# Play both unit scenarios into the two copies
status=0
for scenario in basic stall; do
  python3 tb/unit/carrier/make_vectors.py "$build/vectors_$scenario" --scenario "$scenario" --seed 1 || exit 1
  "$build/obj/bench" +vectors="$build/vectors_$scenario" > "$build/run_$scenario.log" 2>&1
  code=$?
  grep "^carrier_gating_tb: [0-9i]\|^ERROR" "$build/run_$scenario.log" | head -30
  if [ $code -eq 0 ] && grep -q "^PASS$" "$build/run_$scenario.log"; then
    echo "carrier gating: $scenario PASS"
  else
    echo "carrier gating: $scenario FAIL (log $build/run_$scenario.log)"
    status=1
  fi
done
exit $status
