#!/bin/sh
# Unit test of async_fifo with delayed synchronizer inputs. Usage: run.sh [build folder]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${1:-$repo/build/unit_fifo}
rtl=${RTL_DIR:-$repo/rtl}
mkdir -p "$build"
cd "$build"

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
[ -f "$rtl/async_fifo.sv" ] || { echo "FAIL no $rtl/async_fifo.sv"; exit 1; }

# build
# The bench's own sync_2ff takes the place of the RTL one, so rtl/sync_2ff.sv is not read.
iverilog -g2012 -o tb_fifo.vvp -s tb_fifo "$rtl/async_fifo.sv" "$here/sync_2ff.sv" \
  "$here/tb_fifo.sv" > build.log 2>&1 || { tail -20 build.log; echo "FAIL bench build"; exit 1; }

# delay sets
# Each line is a set name and its plusargs. rearm and closed take the same delay, since each
# carries the closure to the channel in its version of async_fifo.
status=0
while read -r name args; do
  log=run_$name.log
  rc=0
  # shellcheck disable=SC2086
  timeout 100 vvp -n tb_fifo.vvp +set=$name $args > "$log" 2>&1 || rc=$?
  summary=$(grep '^set ' "$log" || true)
  if [ -z "$summary" ]; then
    echo "FAIL set $name ended without its summary, exit code $rc ($build/$log)"
    status=1
    continue
  fi
  echo "$summary"

  # an assertion in the RTL or a simulator error fails the set as well
  if [ $rc -ne 0 ] || ! grep -q '^PASS [1-9]' "$log" || grep -q -E '^ERROR|VVP ERROR' "$log"; then
    grep -E '^ERROR|VVP ERROR|^FAIL' "$log" | head -3
    status=1
  fi
done <<SETS
zero
stop_ack_1100_stop_request_200 +delay_stop_ack=1100 +delay_stop_request=200
stop_ack_1100_stop_request_400 +delay_stop_ack=1100 +delay_stop_request=400
stop_ack_900_stop_request_400 +delay_stop_ack=900 +delay_stop_request=400
ratio_3_stop_request_200 +ch_period=3330 +delay_stop_request=200
closure_late +delay_rearm=1100 +delay_closed=1100 +delay_stop_request=1100 +delay_stop_ack=1100
core_reset_late +delay_core_rst=1100 +delay_stop_ack=1100
pointer_bits_skewed +delay_write_1=1100 +delay_write_3=600 +delay_read_0=1100 +delay_read_2=500 +delay_down_ack=1100 +delay_channel_down=1100
unsettled_ratio_3 +ch_period=3330 +unsettled=400
unsettled_stop_ack_1100 +unsettled=600 +delay_stop_ack=1100
SETS

if [ $status -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
