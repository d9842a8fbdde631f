#!/bin/sh
# Unit tests of the ingest stage and the word buffer: the synthesis check and the bench at
# several clock ratios. Usage: run.sh [build folder]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${1:-$repo/build/unit_ingest}
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$build"
cd "$build"

# lint
rtl=${RTL_DIR:-$repo/rtl}
sources="ingest ch_framer async_fifo core_parser cfg_regs wbuf_writer reset_sync sync_2ff
  clock_gate wbuf sram_256x64 sram_256x32 sram_128x64 sram_64x28"
files=$(for name in $sources; do echo "$rtl/$name.sv"; done)
for top in ingest wbuf sram_256x64 sram_256x32 sram_128x64 sram_64x28; do
  # the reserved bits of a register write are not stored
  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module $top $files "$rtl"/macros/*.sv \
    "$repo/tests/models/ICGx1_ASAP7_75t_R.sv" > lint_$top.log 2>&1 \
    || { head -20 lint_$top.log; echo "FAIL lint of $top"; exit 1; }
done

# synthesis
for macro in fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_64x28; do
  cp "$lib/$macro.lib" .
done
cp "$lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib" seq.lib
zcat "$lib/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz" > simple.lib
zcat "$lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz" > invbuf.lib
zcat "$lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz" > ao.lib
zcat "$lib/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz" > oa.lib
if [ "${SKIP_SYNTH:-0}" = 0 ]; then
yosys -c "$here/synth.tcl" > synth.log 2>&1 || { tail -20 synth.log; echo "FAIL synthesis"; exit 1; }
grep -H "Chip area" stat_*.txt
fi

# bench
verilator --binary --timing --assert --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-ZERODLY \
  -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND --top-module tb_ingest -Mdir obj_tb -o tb_ingest \
  "$rtl/ingest.sv" "$rtl/ch_framer.sv" "$rtl/async_fifo.sv" "$rtl/core_parser.sv" \
  "$rtl/cfg_regs.sv" "$rtl/wbuf_writer.sv" "$rtl/reset_sync.sv" "$rtl/sync_2ff.sv" \
  "$rtl/clock_gate.sv" "$rtl/wbuf.sv" "$rtl/sram_256x64.sv" "$rtl/macros/fakeram_256x64.sv" \
  "$repo/tests/models/ICGx1_ASAP7_75t_R.sv" "$here/tb_ingest.sv" > build.log 2>&1 \
  || { tail -20 build.log; echo "FAIL bench build"; exit 1; }

status=0
# nominal 2:1 at two phases, a faster channel, and slower ones
for run in "2222 377 1" "2222 1000 2" "2100 500 3" "2223 900 5" "2600 700 4" "4000 1300 6"; do
  set -- $run
  log=run_$1_$3.log
  if ./obj_tb/tb_ingest +ch_period=$1 +ch_phase=$2 +seed=$3 > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "PASS channel period $1 ps, phase $2 ps, seed $3"
  else
    echo "FAIL channel period $1 ps, phase $2 ps, seed $3 ($build/$log)"
    status=1
  fi
done
exit $status
