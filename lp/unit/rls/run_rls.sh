#!/bin/bash
# RLS bank gating unit tests

set -u

below_unit_gate=0
fault_patch=
while [ $# -gt 0 ]; do
  case "$1" in
    --below-unit-gate) below_unit_gate=1; shift ;;
    --patch) fault_patch=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    *) break ;;
  esac
done
build=${1:-${TMPDIR:-/tmp}/naiad_lp_rls}
root=$(cd "$(dirname "$0")/../../.." && pwd)
runs_passed=0
runs_failed=0

mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root" || exit 1

# Record one run's result from its exit status and closing line
check_run() {
  local name=$1
  local log=$2
  local status=$3
  local line
  line=$(grep -E '^(PASS|FAIL): ' "$log" | tail -1)
  line=${line:-FAIL: no result}
  if [ "$status" -eq 0 ] && [ "${line%%:*}" = "PASS" ]; then
    echo "PASS $name: ${line#PASS: }"
    runs_passed=$((runs_passed + 1))
  else
    echo "FAIL $name: ${line#*: } (exit status $status), see $log"
    runs_failed=$((runs_failed + 1))
  fi
}

# Make release 1.1's sources and release 1.2's, the register file patch first
patches=$(for patch in ${LP_PATCHES:-lp/rtl_*.patch}; do [ "$patch" = lp/rtl_lib.patch ] || echo "$patch"; done)
echo "Making release 1.1's and release 1.2's sources"
if ! python3 eco/source.py --out "$build/release11" eco/*.patch > "$build/release11.log" 2>&1 \
    || ! python3 eco/source.py --out "$build/release12" eco/*.patch lp/rtl_lib.patch $patches \
      > "$build/release12.log" 2>&1; then
  echo "FAIL sources: see $build/release11.log and $build/release12.log"
  exit 1
fi

# Hang the send banks' gates below the unit gate, as a copy that the bench must fail
if [ "$below_unit_gate" -eq 1 ]; then
  echo "Moving the send_word and weight_data gates below the unit gate"
  if ! python3 - "$build/release12/rtl/units/naiad_rls.sv" <<'EOF'
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
for gate in ("u_send_word_gate", "u_weight_data_gate"):
    fed_from_clk = f"  clock_gate {gate} (\n    .clk      (clk),"
    if text.count(fed_from_clk) != 1:
        sys.exit(f"{gate} is not fed from clk in {path}")
    text = text.replace(fed_from_clk, f"  clock_gate {gate} (\n    .clk      (datapath_clk),")
with open(path, "w") as handle:
    handle.write(text)
EOF
  then
    echo "FAIL faulty copy: the gates were not found"
    exit 1
  fi
fi

# Apply a change to release 1.2's copy, such as a hand-built mutant
if [ -n "$fault_patch" ]; then
  echo "Applying $fault_patch to release 1.2's copy"
  if ! (cd "$build/release12" && patch -p1 -F0 < "$fault_patch") > "$build/fault.log" 2>&1; then
    echo "FAIL faulty copy: $fault_patch does not apply, see $build/fault.log"
    exit 1
  fi
fi

# Rename release 1.1's engine so that both run side by side
units=(lib/sram_1r1w units/naiad_reciprocal units/naiad_rls_mac units/naiad_rls_terms units/naiad_rls_copy units/naiad_rls)
for unit in "${units[@]}"; do
  cat "$build/release11/rtl/$unit.sv"
done | sed -E 's/\b(sram_1r1w|naiad_reciprocal|naiad_rls|naiad_rls_mac|naiad_rls_terms|naiad_rls_copy)\b/release11_\1/g' \
  > "$build/release11_rls.sv"
cp lp/unit/rls/rls_gating_tb.sv "$build/"

# Run the four unit cases at each kernel count
for kernels in 12 16 20; do
  folder="$build/k$kernels"
  mkdir -p "$folder"
  echo "Writing vectors for $kernels kernels"
  if ! python3 tb/unit/rls/make_vectors.py --kernels "$kernels" --out "$folder/vectors" > "$folder/vectors.log" 2>&1; then
    echo "FAIL vectors $kernels: see $folder/vectors.log"
    runs_failed=$((runs_failed + 1))
    continue
  fi
  echo "Building the bench for $kernels kernels"
  if ! (cd "$build" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rls_gating_tb \
      -GKERNELS="$kernels" -f "$root/lp/unit/rls/files.f" --Mdir "$folder/obj") > "$folder/obj.log" 2>&1; then
    echo "FAIL bench $kernels: build, see $folder/obj.log"
    runs_failed=$((runs_failed + 1))
    continue
  fi
  for case_name in random channel stress control; do
    "$folder/obj/Vrls_gating_tb" +vectors="$folder/vectors/${case_name}_k$kernels.txt" > "$folder/$case_name.log" 2>&1
    check_run "rls $kernels $case_name" "$folder/$case_name.log" $?
  done
done

echo "rls gating units: $runs_passed passed, $runs_failed failed"
[ "$runs_failed" -eq 0 ]
