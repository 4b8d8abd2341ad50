#!/bin/sh
# APB reset pulse bench on a copy of the sources

set -u
usage() {
  echo "usage: $0 SOURCE BUILD [--expect-fail] [--cases reset|lines], from the repository root" >&2
  echo "  SOURCE  a patched copy of the sources (rtl/, sim/)" >&2
  echo "  BUILD   folder for the file list and the build" >&2
  echo "  --expect-fail  pass only if the bench fails, as it must on a copy without the mend" >&2
  echo "  --cases        run one group alone: cuts by the reset (reset) or cuts with other idle-bus lines (lines)" >&2
  exit 2
}
[ $# -ge 2 ] || usage
source=$(cd "$1" && pwd) || exit 2
build=$2
shift 2
expect=pass
cases=all
while [ $# -gt 0 ]; do
  case "$1" in
    --expect-fail) expect=fail; shift ;;
    --cases)
      [ $# -ge 2 ] || usage
      case "$2" in reset|lines) cases=$2 ;; *) usage ;; esac
      shift 2 ;;
    *) echo "apb-reset: unknown option $1" >&2; usage ;;
  esac
done
here=$(cd "$(dirname "$0")" && pwd)
for file in "$source/sim/rtl.f" "$source/rtl/naiad_rx.sv"; do
  if [ ! -f "$file" ]; then
    echo "apb-reset: $file missing" >&2
    exit 1
  fi
done
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)

# List the sources with the cell and macro models
{
  sed -e "s#^#$source/#" "$source/sim/rtl.f"
  ls "$source"/sim/cells/*.v "$source"/sim/macros/*.v
  echo "$here/apb_reset_tb.sv"
} > "$build/files.f"

echo "apb-reset: building on $source, cases $cases"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module apb_reset_tb -o bench --Mdir "$build/obj" -f "$build/files.f" > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/bench" ]; then
  tail -20 "$build/build.log"
  echo "apb-reset: FAIL (build)"
  exit 1
fi
"$build/obj/bench" "+cases=$cases" > "$build/run_$cases.log" 2>&1
code=$?
grep "^ERROR" "$build/run_$cases.log" | head -5
line=$(grep -E "^(PASS|FAIL): " "$build/run_$cases.log" | tail -1)
if [ $code -eq 0 ] && [ "${line%%:*}" = "PASS" ]; then
  result=pass
elif [ "${line%%:*}" = "FAIL" ]; then
  result=fail
else
  echo "apb-reset: FAIL (no result, exit $code, log $build/run_$cases.log)"
  exit 1
fi
if [ $result = $expect ]; then
  echo "apb-reset: $line, as expected on this copy"
  exit 0
fi
echo "apb-reset: $line, where the bench must $expect on this copy (log $build/run_$cases.log)"
exit 1
