#!/bin/bash
# Release 1.2's mutation survivors, built by hand, against the benches

set -u
top=0
if [ "${1:-}" = "--top" ]; then
  top=1
  shift
fi
if [ $# -ne 1 ]; then
  echo "usage: $0 [--top] BUILD, from the repository root" >&2
  echo "  --top  also play the locked top-level runs into every copy" >&2
  exit 2
fi
mkdir -p "$1" || exit 1
build=$(cd "$1" && pwd)
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1
survivors="5 18 90 97 101"
runs="case=workload case=backpressure,seed=1 case=backpressure,seed=2 case=overflow case=core_reset case=apb_reset
      case=register_map case=table_commit case=dropped_frame case=lambda case=fade case=long_frame"

# Make release 1.1's copy, which also holds the locked bench and its cases
echo "mutants: release 1.1's copy"
if ! python3 eco/source.py --out "$build/release11" eco/*.patch > "$build/release11.log" 2>&1; then
  echo "mutants: FAIL sources, see $build/release11.log"
  exit 1
fi
release=$build/release11

# Play the twelve top-level runs into one copy and print how many passed
run_top() {
  local source=$1
  local folder=$2
  local files
  mkdir -p "$folder"
  files=$(sed "s#^#$source/#" sim/rtl.f)
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4 \
      --top-module naiad_rx_tb -o bench --Mdir "$folder/obj" -DNAIAD_CASES="$release/tests/cases" -I"$release/tb" \
      "$source"/sim/cells/*.v "$source"/sim/macros/*.v $files \
      "$release"/tb/{naiad_tb_pkg,apb_master,ready_pattern,soft_checker,snr_checker,port_checker,naiad_rx_tb}.sv \
      > "$folder/build.log" 2>&1; then
    echo "build failed, see $folder/build.log"
    return
  fi
  for run in $runs; do
    echo "$run"
  done | xargs -P 4 -I RUN sh -c '"$1/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 $(echo "$2" | sed "s/^/+/; s/,/ +/g") \
      +period_ns=1.25 > "$1/$2.log" 2>&1' sh "$folder" RUN
  echo "$(grep -l "^BENCH PASS" "$folder"/case=*.log | wc -l) of 12 runs pass"
}

# Run the transform unit bench, at two result_ready rates
run_transform() {
  local source=$1
  local folder=$2
  local result=0
  mkdir -p "$folder"
  sed "s#^#$source/#" "$source/tb/unit/transform/files.f" > "$folder/files.f"
  python3 "$source/tb/unit/transform/make_vectors.py" --out "$folder/vectors" > "$folder/vectors.log" 2>&1 || return 1
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module naiad_transform_tb -o bench \
    --Mdir "$folder/obj" -f "$folder/files.f" > "$folder/build.log" 2>&1 || return 1
  for ready in 75 100; do
    "$folder/obj/bench" +vectors="$folder/vectors" +ready=$ready > "$folder/ready_$ready.log" 2>&1
    if [ $? -eq 0 ] && grep -q "PASS" "$folder/ready_$ready.log"; then
      echo "transform unit bench at ready $ready%: PASS"
    else
      echo "transform unit bench at ready $ready%: FAIL, see $folder/ready_$ready.log"
      result=1
    fi
  done
  return $result
}

# Run the unit benches that bear on each survivor, on the unmutated copy first
for survivor in none $survivors; do
  folder=$build/survivor_$survivor
  echo "mutants: survivor $survivor"
  rm -rf "$folder/source"
  if ! python3 lp/source.py --out "$folder/source" --release "$release" eco/*.patch lp/rtl_lib.patch \
      $(ls lp/rtl_*.patch | grep -v rtl_lib) > "$folder.log" 2>&1; then
    echo "mutants: FAIL sources, see $folder.log"
    exit 1
  fi
  patch_option=
  if [ "$survivor" != none ]; then
    if ! (cd "$folder/source" && patch -p1 -F0 < "$root/lp/unit/mutants/survivor_$survivor.patch") >> "$folder.log" 2>&1; then
      echo "mutants: FAIL survivor_$survivor.patch does not apply, see $folder.log"
      exit 1
    fi
    patch_option="--patch lp/unit/mutants/survivor_$survivor.patch"
  fi

  if [ "$top" -eq 1 ]; then
    echo "top level: $(run_top "$folder/source" "$folder/top")"
  fi
  case $survivor in
    none|5)
      run_transform "$folder/source" "$folder/transform" ;;
  esac
  case $survivor in
    none|18|101)
      lp/unit/apb/run.sh "$folder/source" "$release" "$folder/apb" | grep -E "seed [0-9]+ (PASS|FAIL)" ;;
  esac
  case $survivor in
    none|90|97)
      lp/unit/rls/run_rls.sh $patch_option "$folder/rls" | grep -E "^(PASS|FAIL|rls gating)" ;;
  esac
done
