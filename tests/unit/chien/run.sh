#!/bin/sh
# Chien unit testbench at every accepted CHIEN_PAR
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit_chien}
rtl=${RTL_DIR:-$root/rtl}
seed=${SEED:-1}
jobs=${JOBS:-160}

for par in ${PARS:-8 9 10 11 12}; do
  mkdir -p "$out/par$par"
  verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique --top-module tb_chien \
    -Mdir "$out/par$par" -GCHIEN_PAR="$par" -GJOBS="$jobs" \
    "$rtl/bch_pkg.sv" \
    "$root/tests/models/ICGx1_ASAP7_75t_R.sv" \
    "$rtl/clock_gate.sv" \
    "$rtl/chien_slot.sv" \
    "$rtl/chien_loader.sv" \
    "$rtl/chien_roots.sv" \
    "$rtl/chien.sv" \
    "$root/tests/unit/chien/chien_ref.sv" \
    "$root/tests/unit/chien/tb_chien.sv" > "$out/par$par/build.log" 2>&1 \
    || { tail -20 "$out/par$par/build.log"; echo "FAIL par $par: build"; exit 1; }
  "$out/par$par/Vtb_chien" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$out/par$par/sim.log" 2>&1 || true
  grep -E '^(par|ERROR|PASS|FAIL|%)' "$out/par$par/sim.log" | head -30
  grep -q "^PASS par $par\$" "$out/par$par/sim.log" || { echo "FAIL par $par"; exit 1; }
done
echo "PASS chien unit"
