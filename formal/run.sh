#!/bin/bash
# Runs SymbiYosys proof tasks and fails unless each one passes
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${BUILD_DIR:-$root/build/formal}
tasks=${*:-count_prove sum_prove count_cover sum_cover
  head_count_prove head_sum_prove head_count_cover head_sum_cover
  lane_count_prove lane_sum_prove lane_count_cover lane_sum_cover
  skid_count_prove skid_sum_prove skid_count_cover skid_sum_cover}
mkdir -p "$out"

# sby runs inside formal, so a relative BUILD_DIR is made absolute first
out=$(cd "$out" && pwd)

for tool in sby yosys-smtbmc z3; do
  command -v "$tool" > /dev/null || { echo "FAIL formal: $tool is not installed"; exit 1; }
done

passed=0
failed=0
for task in $tasks; do
  case $task in
    head_*) proof=link_head.sby ;;
    lane_*) proof=lane_queue.sby ;;
    skid_*) proof=assembler_head.sby ;;
    *)      proof=bank_forward.sby ;;
  esac

  log="$out/$task.log"
  # sby reads the [files] paths from the directory it runs in
  # lane_sum_prove took 1,443 s with the write assertion, close to the old limit of 1,800
  (cd "$root/formal" && timeout "${FORMAL_TIMEOUT:-3600}" sby -f -d "$out/$task" "$proof" "$task") > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$log"; then
    echo "PASS formal_$task ($(grep -o 'Elapsed clock time.*' "$log" | tail -n 1))"
    passed=$((passed + 1))
  else
    echo "FAIL formal_$task (exit $status, see $log)"
    grep -E "summary: .*(FAIL|failed assertion|returned)" "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
