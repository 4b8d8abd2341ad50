#!/bin/sh
# Register file read hold under a gated read clock

set -u
if [ $# -ne 2 ]; then
  echo "usage: $0 SOURCE BUILD, from the repository root (SOURCE: a patched copy with rtl/ and sim/)" >&2
  exit 2
fi
source=$(cd "$1" && pwd) || exit 2
build=$2
mkdir -p "$build" || exit 1

# Build with the wrapper and the register file model of the copy
echo "macro gating: building from $source"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module macro_gating_tb --Mdir "$build/obj" -o bench \
    "$source/sim/cells/ICGx1_ASAP7_75t_R.v" "$source/sim/macros/fakeregfile_128x64.v" "$source/sim/macros/fakeregfile_64x64.v" \
    "$source/rtl/lib/clock_gate.sv" "$source/rtl/lib/sram_1r1w.sv" lp/unit/macro/macro_gating_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "macro gating: FAIL, the bench does not build"
  exit 1
fi

# Run, and pass only on the bench's own closing line
"$build/obj/bench" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"
if [ $status -ne 0 ] || grep -q "^FAIL" "$build/run.log" || ! grep -q "^PASS: " "$build/run.log"; then
  echo "macro gating: FAIL"
  exit 1
fi
echo "macro gating: PASS"
