#!/usr/bin/env bash
# Whole-design lint
set -uo pipefail

cd "$(dirname "$0")/.."

top=naiad_rx
file_list=sim/rtl.f
models=(sim/macros/*.v sim/cells/*.v)
log_dir=${LINT_DIR:-$(mktemp -d)}
log=$log_dir/lint.log

# Check that the file list names every RTL source and only existing ones
status=0
while read -r file; do
  if ! grep -qx "$file" "$file_list"; then
    echo "lint: $file is not in $file_list"
    status=1
  fi
done < <(find rtl -name '*.sv' | sort)
while read -r file; do
  if [ -n "$file" ] && [ ! -f "$file" ]; then
    echo "lint: $file_list names $file, which does not exist"
    status=1
  fi
done < "$file_list"

# Lint the top with the macro and cell models
echo "lint: $top from $file_list and ${#models[@]} models"
verilator --lint-only -Wall -Wno-fatal --top-module "$top" \
  -f "$file_list" "${models[@]}" > "$log" 2>&1
verilator_status=$?
cat "$log"

# Count the messages by file
echo "lint: messages by file"
grep -E '^%(Warning|Error)' "$log" \
  | sed -E 's/^%(Warning|Error)[^:]*: ([^:]+):.*/\1 \2/' \
  | sort | uniq -c | sort -rn

errors=$(grep -c '^%Error' "$log" || true)
warnings=$(grep -c '^%Warning' "$log" || true)
echo "lint: $errors errors, $warnings warnings"

if [ "$verilator_status" -ne 0 ] || [ "$errors" -ne 0 ]; then
  status=1
fi
if [ "$status" -ne 0 ]; then
  echo "lint: FAIL"
else
  echo "lint: PASS"
fi
exit "$status"
