#!/bin/bash
# Builds and runs the readout and framer testbench for both variants, then compares the payloads with the model
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit-readout}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$out"

passed=0
failed=0
for variant in 0 1; do
  log="$out/variant$variant.log"
  observed="$out/observed$variant.txt"
  rm -f "$observed"
  if ! timeout 300 verilator --binary --timing -j 2 -Wno-fatal -Wno-UNUSEDPARAM --top-module readout_tb \
       -GVARIANT=$variant -GOBSERVED="\"$observed\"" --Mdir "$out/obj$variant" -o readout_tb \
       "$rtl/common/gisors_pkg.sv" "$rtl/common/sync_bit.sv" "$rtl/common/reset_sync.sv" \
       "$rtl/common/async_fifo.sv" "$rtl/common/cdc_handshake.sv" "$rtl/core/readout.sv" "$rtl/core/result_framer.sv" \
       "$root/tb/unit/readout/readout_tb.sv" > "$out/build$variant.log" 2>&1; then
    echo "FAIL readout_build_variant$variant (see $out/build$variant.log)"
    failed=$((failed + 1))
    continue
  fi
  timeout 120 "$out/obj$variant/readout_tb" > "$log" 2>&1
  status=$?
  timeout 60 python3 "$root/tb/unit/readout/compare.py" "$observed" >> "$log" 2>&1
  compare=$?
  grep -E '^(PASS|FAIL)' "$log" | sed "s/^/[variant $variant] /"
  p=$(grep -c '^PASS' "$log")
  f=$(grep -c '^FAIL' "$log")
  if [ "$status" -ne 0 ] || [ "$p" -eq 0 ] || ! grep -q ' passed, .* failed$' "$log"; then
    echo "FAIL readout_run_variant$variant (exit $status, $p checks reported)"
    f=$((f + 1))
  fi
  if [ "$compare" -ne 0 ] && [ "$(grep -c '^FAIL' <(timeout 60 python3 "$root/tb/unit/readout/compare.py" "$observed"))" -eq 0 ]; then
    echo "FAIL readout_compare_variant$variant (exit $compare)"
    f=$((f + 1))
  fi
  passed=$((passed + p))
  failed=$((failed + f))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
