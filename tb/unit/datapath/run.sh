#!/bin/bash
# Builds the data path testbench for both variants and runs every scenario
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit-datapath}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$out"

sources=(
  "$rtl/common/gisors_pkg.sv" "$rtl/common/sync_bit.sv" "$rtl/common/reset_sync.sv" "$rtl/common/async_fifo.sv"
  "$rtl/core/core_pkg.sv" "$rtl/core/link_input.sv" "$rtl/core/key_extract.sv" "$rtl/core/window_assembler.sv"
  "$rtl/core/bitonic_sort.sv" "$rtl/core/run_collapse.sv" "$rtl/core/pair_distributor.sv" "$rtl/core/bank_fifo.sv"
  "$rtl/core/link_path.sv" "$rtl/core/sort_domain.sv" "$root/tb/unit/datapath/datapath_tb.sv"
)

# REPLACE lists files that stand in for the sources of the same name, for
# example an RTL copy with a fault made for a check
for file in ${REPLACE:-}; do
  found=0
  for i in "${!sources[@]}"; do
    if [ "$(basename "${sources[$i]}")" = "$(basename "$file")" ]; then
      sources[i]=$file
      found=1
    fi
  done
  if [ ! -f "$file" ] || [ "$found" -eq 0 ]; then
    echo "FAIL datapath_replace_$(basename "$file") ($file is missing or replaces no source)"
    exit 1
  fi
  echo "note: $(basename "$file") taken from $file"
done

passed=0
failed=0
known=0

# A listed miss still prints FAIL and is counted apart. A listed check that
# passes fails the run, so the list never outlives its cause.
misses=$(grep -v -E '^(#|$)' "$root/tb/unit/datapath/known_misses.txt")
declare -A missed=()

for variant in 0 1; do
  if ! verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-UNUSEDPARAM -Wno-WIDTH --top-module datapath_tb \
       -GVARIANT=$variant --Mdir "$out/obj$variant" -o datapath_tb "${sources[@]}" \
       > "$out/build$variant.log" 2>&1; then
    echo "FAIL datapath_build_variant$variant (see $out/build$variant.log)"
    failed=$((failed + 1))
    continue
  fi
  for scenario in $(seq 0 19); do
    log="$out/variant$variant-scenario$scenario.log"
    timeout 60 "$out/obj$variant/datapath_tb" +scenario=$scenario +verilator+seed+$((scenario + 7)) > "$log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL|note)' "$log"
    p=$(grep -c '^PASS' "$log")
    f=0
    while read -r check; do
      if grep -qxF "$check" <<< "$misses"; then
        known=$((known + 1))
        missed[$check]=1
        echo "  known miss: $check"
      else
        f=$((f + 1))
      fi
    done < <(grep '^FAIL' "$log" | awk '{print $2}')
    if [ "$status" -ne 0 ] || [ "$p" -eq 0 ] || ! grep -q '^note: done' "$log"; then
      echo "FAIL datapath_run_variant${variant}_scenario$scenario (exit $status, $p checks reported)"
      f=$((f + 1))
    fi
    passed=$((passed + p))
    failed=$((failed + f))
  done
done

while read -r check; do
  if [ -n "$check" ] && [ -z "${missed[$check]:-}" ]; then
    echo "FAIL known miss no longer fails: $check (take it off tb/unit/datapath/known_misses.txt)"
    failed=$((failed + 1))
  fi
done <<< "$misses"

echo "$passed passed, $failed failed, $known known misses"
[ "$failed" -eq 0 ]
