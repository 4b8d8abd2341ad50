#!/usr/bin/env bash
# Locked unit benches on a patched copy
set -uo pipefail

source_dir=${1:?patched copy of the sources}
build=${2:?build folder}
threads=${THREADS:-1}
runs_passed=0
runs_failed=0

# Hold the vector writers' numerical library to the same thread count
export OMP_NUM_THREADS=$threads OPENBLAS_NUM_THREADS=$threads MKL_NUM_THREADS=$threads

mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)
source_dir=$(cd "$source_dir" && pwd) || exit 1
cd "$source_dir" || exit 1

# Stop before any run when the simulator or a bench file is missing
if ! command -v poppy > /dev/null 2>&1; then
  echo "lp-unit-locked: FAIL, the simulator (poppy) is not installed"
  exit 1
fi
for file in tb/unit/rls/files.f tb/unit/rls/rls_tb.sv tb/unit/rls/make_vectors.py \
            tb/unit/stream/ingress.f tb/unit/stream/ingress_tb.sv tb/unit/stream/stream.f \
            tb/unit/stream/stream_tb.sv tb/unit/stream/stream_vectors.py \
            rtl/naiad_pkg.sv rtl/lib/clock_gate.sv sim/cells/ICGx1_ASAP7_75t_R.v; do
  if [ ! -f "$file" ]; then
    echo "lp-unit-locked: FAIL, $source_dir/$file is missing"
    exit 1
  fi
done

# Simulate one run and judge it by its exit status and the bench's closing line
simulate() {
  local name=$1
  local pass_pattern=$2
  local log=$3
  shift 3
  local status
  local line
  poppy sim --seed 1 --threads "$threads" --build-threads "$threads" "$@" > "$log" 2>&1
  status=$?
  line=$(grep -E '^(PASS: |FAIL: |[a-z_]+_tb: [0-9]+ passed, [0-9]+ failed)' "$log" | tail -1)
  if [ "$status" -eq 0 ] && echo "$line" | grep -Eq "$pass_pattern"; then
    echo "lp-unit-locked: PASS $name: $line"
    runs_passed=$((runs_passed + 1))
  else
    echo "lp-unit-locked: FAIL $name: ${line:-no result} (exit status $status), see $log"
    grep -E '^(ERROR|FAIL|FATAL|Error|error)' "$log" | head -3 | sed 's/^/  /'
    runs_failed=$((runs_failed + 1))
  fi
}

rls_pass='^PASS: [1-9][0-9]* weight sets checked, .*, 0 errors$'
count_pass='^[a-z_]+_tb: [1-9][0-9]* passed, 0 failed$'

# RLS engine: four cases at each kernel count
for kernels in 12 16 20; do
  folder="$build/rls/k$kernels"
  mkdir -p "$folder"
  echo "lp-unit-locked: RLS vectors for $kernels kernels"
  if ! python3 tb/unit/rls/make_vectors.py --kernels "$kernels" --out "$folder/vectors" > "$folder/vectors.log" 2>&1; then
    echo "lp-unit-locked: FAIL rls $kernels: vectors, see $folder/vectors.log"
    runs_failed=$((runs_failed + 1))
    continue
  fi
  for case_name in random channel stress control; do
    simulate "rls $kernels $case_name" "$rls_pass" "$folder/$case_name.log" \
      -f tb/unit/rls/files.f --top rls_tb -GKERNELS="$kernels" +vectors="$folder/vectors/${case_name}_k$kernels.txt"
  done
done

# Ingress and sample buffer. Release 1.2 puts clock gates into the register file wrapper and the
# ingress, which the locked list predates, so a copy of it gets the gate wrapper and its cell model
mkdir -p "$build/ingress"
{
  echo rtl/lib/clock_gate.sv
  echo sim/cells/ICGx1_ASAP7_75t_R.v
  cat tb/unit/stream/ingress.f
} > "$build/ingress/ingress.f"
echo "lp-unit-locked: ingress bench"
simulate "ingress" "$count_pass" "$build/ingress/run.log" -f "$build/ingress/ingress.f" --top ingress_tb

# Stream front: four cases at each kernel count, with the package's KERNELS set as the bench's own script does
for kernels in 12 16 20; do
  folder="$build/stream/k$kernels"
  mkdir -p "$folder"
  echo "lp-unit-locked: stream vectors for $kernels kernels"
  if ! python3 tb/unit/stream/stream_vectors.py --kernels "$kernels" --out "$folder/vectors" > "$folder/vectors.log" 2>&1; then
    echo "lp-unit-locked: FAIL stream $kernels: vectors, see $folder/vectors.log"
    runs_failed=$((runs_failed + 1))
    continue
  fi
  sed "s/localparam int KERNELS = [0-9]*;/localparam int KERNELS = $kernels;/" rtl/naiad_pkg.sv > "$folder/naiad_pkg.sv"
  sed "s#^rtl/naiad_pkg.sv#$folder/naiad_pkg.sv#" tb/unit/stream/stream.f > "$folder/stream.f"
  for case_name in frames random ties long; do
    simulate "stream $kernels $case_name" "$count_pass" "$folder/$case_name.log" \
      -f "$folder/stream.f" --top stream_tb +vectors="$folder/vectors/$case_name"
  done
done

# Twelve RLS runs, one ingress run and twelve stream runs
expected=25
if [ "$runs_failed" -eq 0 ] && [ "$runs_passed" -eq "$expected" ]; then
  echo "lp-unit-locked: PASS, $runs_passed of $expected runs on $source_dir"
  exit 0
fi
echo "lp-unit-locked: FAIL, $runs_passed passed and $runs_failed failed of $expected runs on $source_dir"
exit 1
