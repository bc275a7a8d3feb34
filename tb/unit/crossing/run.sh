#!/bin/bash
# Builds and runs the clock-crossing reset testbench, with the plain and the random synchronizer
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit-crossing}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$out"

sources=(
  "$rtl/common/gisors_pkg.sv" "$rtl/common/reset_sync.sv" "$rtl/common/async_fifo.sv"
  "$rtl/common/cdc_handshake.sv" "$rtl/core/bank_fifo.sv" "$rtl/shell/link_fifo.sv"
  "$root/sim/ecp5/DP16KD.v" "$root/tb/unit/crossing/crossing_tb.sv"
)

passed=0
failed=0
known=0

# A listed miss still prints FAIL and is counted apart. A listed check that
# passes fails the run, so the list never outlives its cause.
misses=$(grep -v -E '^(#|$)' "$root/tb/unit/crossing/known_misses.txt")
declare -A missed=()

build() {
  name=$1; sync=$2
  rm -f "$out/$name/crossing_tb"
  if ! timeout 600 verilator --binary --timing -j "${JOBS:-2}" --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module crossing_tb --Mdir "$out/$name" -o crossing_tb "$sync" "${sources[@]}" \
       > "$out/$name.build.log" 2>&1; then
    echo "FAIL crossing_build_$name (see $out/$name.build.log)"
    failed=$((failed + 1))
  fi
}

# One run is a crossing, its write and read clock periods in ps, a seed and
# the synchronizer build. The random synchronizer reaches only the crossings
# built on sync_bit.
run() {
  name=$1; crossing=$2; write_ps=$3; read_ps=$4; seed=$5
  log="$out/$name.$crossing.$write_ps-$read_ps.$seed.log"
  if [ ! -x "$out/$name/crossing_tb" ]; then
    echo "FAIL $name $crossing: no binary"
    failed=$((failed + 1))
    return
  fi
  timeout 600 "$out/$name/crossing_tb" +crossing="$crossing" +write_ps="$write_ps" +read_ps="$read_ps" \
    +verilator+seed+"$seed" > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|note)' "$log" | sed -E "s/^(PASS|FAIL|note) /\1 [$name $write_ps-$read_ps seed $seed] /"
  p=$(grep -c '^PASS' "$log")
  f=0
  while read -r line; do
    check=$(echo "$line" | sed -E 's/^FAIL ([^:]*):.*/\1/')
    if grep -qxF "$check" <<< "$misses"; then
      known=$((known + 1))
      missed[$check]=1
      echo "  known miss: $check"
    else
      f=$((f + 1))
    fi
  done < <(grep '^FAIL' "$log")
  [ "$f" -ne 0 ] && echo "  details in $log"
  if [ "$status" -ne 0 ] || [ "$p" -eq 0 ] || ! grep -q '^[0-9]* passed, [0-9]* failed$' "$log"; then
    echo "FAIL $name $crossing $write_ps-$read_ps seed $seed: run ended without its summary (exit $status, see $log)"
    f=$((f + 1))
  fi
  passed=$((passed + p))
  failed=$((failed + f))
}

build plain "$rtl/common/sync_bit.sv"
build random "$root/tb/unit/link/sync_bit_random.sv"

# rx to ctrl and ctrl to tx for the small FIFOs, sort to bin for the bank
# FIFOs, ctrl to sort and bin to ctrl for the handshakes, link to sort
run plain fifo 8000 20000 1
run plain fifo 20000 8000 2
run plain bank_count 8000 10667 3
run plain bank_sum 8000 10667 4
run plain handshake 20000 8000 5
run plain handshake 10667 20000 6
run plain link 6667 8000 7
run random handshake 20000 8000 8
run random handshake 10667 20000 9
run random link 6667 8000 10

while read -r check; do
  if [ -z "${missed[$check]:-}" ]; then
    echo "FAIL known miss no longer fails: $check (take it off tb/unit/crossing/known_misses.txt)"
    failed=$((failed + 1))
  fi
done <<< "$misses"

echo "$passed passed, $failed failed, $known known misses"
[ "$failed" -eq 0 ]
