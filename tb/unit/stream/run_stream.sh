#!/bin/bash
# Stream front unit tests

set -u

build=${1:-${TMPDIR:-/tmp}/naiad_stream}
root=$(cd "$(dirname "$0")/../../.." && pwd)
runs_passed=0
runs_failed=0

mkdir -p "$build"
cd "$root" || exit 1

# Record one run's result from its closing line
check_run() {
  local name=$1
  local log=$2
  local line
  line=$(grep -E '^[a-z_]+: [0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
  if [ -n "$line" ] && echo "$line" | grep -q ' 0 failed'; then
    echo "PASS $name: $line"
    runs_passed=$((runs_passed + 1))
  else
    echo "FAIL $name: ${line:-no result}, see $log"
    runs_failed=$((runs_failed + 1))
  fi
}

# Build a bench
verilate() {
  local top=$1
  local list=$2
  local folder=$3
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    -f "$list" --Mdir "$folder" > "$folder.log" 2>&1
}

# Ingress and sample buffer
echo "Building the ingress bench"
if verilate ingress_tb tb/unit/stream/ingress.f "$build/ingress"; then
  "$build/ingress/Vingress_tb" +verilator+seed+1 > "$build/ingress_run.log" 2>&1
  check_run "ingress" "$build/ingress_run.log"
else
  echo "FAIL ingress: build, see $build/ingress.log"
  runs_failed=$((runs_failed + 1))
fi

# Stream front at each kernel count
for kernels in 12 16 20; do
  folder="$build/k$kernels"
  mkdir -p "$folder"
  echo "Writing vectors for $kernels kernels"
  if ! python3 tb/unit/stream/stream_vectors.py --kernels "$kernels" --out "$folder/vectors" \
      > "$folder/vectors.log" 2>&1; then
    echo "FAIL vectors $kernels: see $folder/vectors.log"
    runs_failed=$((runs_failed + 1))
    continue
  fi
  sed "s/localparam int KERNELS = [0-9]*;/localparam int KERNELS = $kernels;/" rtl/naiad_pkg.sv \
    > "$folder/naiad_pkg.sv"
  sed "s#^rtl/naiad_pkg.sv#$folder/naiad_pkg.sv#" tb/unit/stream/stream.f > "$folder/stream.f"
  echo "Building the stream bench for $kernels kernels"
  if ! verilate stream_tb "$folder/stream.f" "$folder/obj"; then
    echo "FAIL stream $kernels: build, see $folder/obj.log"
    runs_failed=$((runs_failed + 1))
    continue
  fi
  for case_name in frames random ties long; do
    "$folder/obj/Vstream_tb" +vectors="$folder/vectors/$case_name" > "$folder/$case_name.log" 2>&1
    check_run "stream $kernels $case_name" "$folder/$case_name.log"
  done
done

echo "stream units: $runs_passed passed, $runs_failed failed"
[ "$runs_failed" -eq 0 ]
