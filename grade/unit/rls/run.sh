#!/bin/bash
# RLS update cycles of the 900 MHz grade

set -u
trial_patches=()
while [ $# -gt 0 ]; do
  case "$1" in
    --patch) trial_patches+=("$(cd "$(dirname "$2")" && pwd)/$(basename "$2")"); shift 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 2 ]; then
  echo "usage: $0 [--patch FILE]... SOURCE BUILD, from the repository root" >&2
  echo "  SOURCE  the grade's patched copy of the sources (make grade-source)" >&2
  echo "  BUILD   folder for the vectors and the benches" >&2
  echo "  --patch a change applied to a copy of SOURCE first, such as an added stage" >&2
  exit 2
fi
source=$(cd "$1" && pwd) || exit 2
mkdir -p "$2" || exit 1
build=$(cd "$2" && pwd)
jobs=${THREADS:-2}
failed=0

# Apply trial changes to a copy of the sources
if [ ${#trial_patches[@]} -gt 0 ]; then
  rm -rf "$build/source"
  cp -a "$source" "$build/source" || exit 1
  source="$build/source"
  for trial in "${trial_patches[@]}"; do
    echo "rls cycles: applying $trial"
    if ! (cd "$source" && patch -p1 -F0 < "$trial") > "$build/patch.log" 2>&1; then
      echo "FAIL rls cycles: $trial does not apply, see $build/patch.log"
      exit 1
    fi
  done
fi

# Read the built kernel count
built=$(sed -n 's/^ *localparam int KERNELS = \([0-9][0-9]*\);.*/\1/p' "$source/rtl/naiad_pkg.sv")
if [ -z "$built" ]; then
  echo "FAIL rls cycles: no KERNELS in $source/rtl/naiad_pkg.sv"
  exit 1
fi
counts=$(printf '%s\n' 12 16 20 "$built" | sort -n | uniq)
echo "rls cycles: built KERNELS $built, running at $(echo $counts)"

# Drive and sample the unit on the falling edge. From release 1.2 on, its banks sit on gates fed from clk,
# and a bench that drives on the rising edge races them in the simulator
marker="// Expected weight sets in order"
bench="$build/rls_tb.sv"
sed "\\#^  $marker#,\$ s/@(posedge clk)/@(negedge clk)/g" "$source/tb/unit/rls/rls_tb.sv" > "$bench"
if ! grep -q "^  $marker" "$bench" || ! grep -q "@(negedge clk)" "$bench" \
    || sed -n "\\#^  $marker#,\$p" "$bench" | grep -q "@(posedge clk)"; then
  echo "FAIL rls cycles: the bench's drive could not be moved to the falling edge"
  exit 1
fi

# Run the four unit cases at each count
for kernels in $counts; do
  folder="$build/k$kernels"
  mkdir -p "$folder"
  echo "rls cycles: $kernels kernels"
  if ! python3 "$source/tb/unit/rls/make_vectors.py" --kernels "$kernels" --out "$folder/vectors" \
      > "$folder/vectors.log" 2>&1; then
    echo "FAIL rls cycles $kernels: vectors, see $folder/vectors.log"
    failed=$((failed + 1))
    continue
  fi
  sed -e "s#^rtl/#$source/rtl/#" -e "s#^sim/#$source/sim/#" -e "s#^tb/unit/rls/rls_tb.sv#$bench#" \
    "$source/tb/unit/rls/files.f" > "$folder/files.f"
  if ! (cd "$folder" && verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module rls_tb \
      -GKERNELS="$kernels" -f "$folder/files.f" --Mdir "$folder/obj") > "$folder/obj.log" 2>&1; then
    echo "FAIL rls cycles $kernels: build, see $folder/obj.log"
    failed=$((failed + 1))
    continue
  fi
  update=0
  interval=0
  for case_name in random channel stress control; do
    log="$folder/$case_name.log"
    "$folder/obj/Vrls_tb" +vectors="$folder/vectors/${case_name}_k$kernels.txt" > "$log" 2>&1
    status=$?
    result=$(grep -E '^(PASS|FAIL): ' "$log" | tail -1)
    measure=$(sed -n "s/^MEASURE kernels $kernels update_cycles \([0-9][0-9]*\) interval_cycles \([0-9][0-9]*\) .*/\1 \2/p" "$log")
    if [ "$status" -ne 0 ] || [ "${result%%:*}" != "PASS" ] || [ "$(echo "$measure" | wc -w)" -ne 2 ]; then
      echo "FAIL rls cycles $kernels $case_name: ${result:-no result}, ${measure:-no cycle figures} (exit status $status), see $log"
      failed=$((failed + 1))
      continue
    fi
    read -r case_update case_interval <<< "$measure"
    [ "$case_update" -gt "$update" ] && update=$case_update
    [ "$case_interval" -gt "$interval" ] && interval=$case_interval
  done
  echo "rls cycles: kernels $kernels update $update interval $interval"

  # Hold the update and the interval to a quarter pair at 16 kernels and at the built count
  if { [ "$kernels" -eq 16 ] || [ "$kernels" -eq "$built" ]; } && { [ "$update" -gt 272 ] || [ "$interval" -gt 272 ]; }; then
    echo "FAIL rls cycles $kernels: update $update or interval $interval above 272"
    failed=$((failed + 1))
  fi
done

echo "rls cycles: $failed failed"
[ "$failed" -eq 0 ]
