#!/bin/sh
# Smoke test of bch_decoder on the case files: full input rate, or GAP idle channel cycles
# between groups, STALL percent of cycles without out_ready, and PASS_THROUGH=1 to write
# DECODE_CTRL first and expect the data as received
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit_top}
par=${CHIEN_PAR:-10}
dir=${CASE_DIR:-$root/tests/cases}
cases=${CASES:-clean workload nested single24 uncorrectable burst parity nottried beyond overload}
stall=${STALL:-0}
gap=${GAP:-0}
passthrough=${PASS_THROUGH:-0}

mkdir -p "$out"
sources="$root/rtl/bch_pkg.sv $(ls "$root"/rtl/*.sv | grep -v '/bch_pkg.sv$') $root/rtl/macros/*.sv"
sources="$sources $root/tests/models/*.sv $root/tests/unit/top/tb_top.sv"

# shellcheck disable=SC2086
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ps/1ps --top-module tb_top \
  -Mdir "$out/obj" -GCHIEN_PAR="$par" -o Vtb_top $sources > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "FAIL build"; exit 1; }

status=0
for name in $cases; do
  hex="$dir/$name.hex"
  [ -f "$hex" ] || { echo "FAIL $name: no $hex"; status=1; continue; }
  lines=$(wc -l < "$hex")
  groups=$((lines / 4166))
  [ $((groups * 4166)) -eq "$lines" ] || { echo "FAIL $name: $lines lines"; status=1; continue; }
  "$out/obj/Vtb_top" +case="$hex" +groups="$groups" +stall="$stall" +gap="$gap" +passthrough="$passthrough" > "$out/$name.log" 2>&1 || true
  grep -E '^(group|ack|worst|mean|ERROR|PASS|FAIL)' "$out/$name.log" | head -40
  grep -q "^PASS " "$out/$name.log" || { echo "FAIL $name"; status=1; }
done
exit $status
