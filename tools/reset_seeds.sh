#!/bin/bash
# Reset tests from random start states in Poppy
set -euo pipefail
cd "$(dirname "$0")/.."

# Take the RTL from another folder when one is given, to check a changed copy
rtl_dir=${1:-rtl}
seeds=${RESET_SEEDS:-48}

# Start at another seed to split the seeds over runs side by side
first=${RESET_FIRST_SEED:-1}
last=$((first + seeds - 1))
work=${RESET_WORK:-build/reset_seeds}
results=$work/results.tsv
mkdir -p "$work"

# Collect the design, the bench, the start probe and the kit models
files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("designs/elbe_trk.json"))["files"]))' "$rtl_dir")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"

# Run each reset test from each seed's random start of the design's registers.
# The design's own assertions are dropped, because a random start breaks the
# lanes' invariants at the first clock edge, before the reset has acted. The
# testbench's checks judge every run.
jobs=${RESET_JOBS:-4}
threads=${RESET_THREADS:-3}
run_case() {
  local seed=$1 test=$2 status=0
  poppy sim -nospecify --threads "$threads" $files tb/elbe_trk_tb.sv tests/reset/reset_start_probe.sv $models \
    --top elbe_trk_tb --top reset_start_probe +test=$test \
    --two-state=random:$seed --two-state-module elbe_trk --two-state-no-assert > "$work/${test}_$seed.log" 2>&1 || status=$?
  echo "$status" > "$work/${test}_$seed.status"
  echo "seed $seed $test: finished"
}

# Run the cases side by side, a few at a time
rm -f "$work"/*.status
for seed in $(seq "$first" "$last"); do
  for test in reset_chip reset_spi reset_sample reset_min; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    run_case "$seed" "$test" &
  done
done
wait

# Judge every run
echo -e "seed\ttest\tsynchronizer_start\tresult" > "$results"
failed=0
low=0
for seed in $(seq "$first" "$last"); do
  for test in reset_chip reset_spi reset_sample reset_min; do
    log=$work/${test}_$seed.log
    status=$(cat "$work/${test}_$seed.status" 2>/dev/null || echo missing)
    start=$(sed -n 's/^PROBE core reset synchronizer starts \([01][01]\)$/\1/p' "$log")
    if [ -z "$start" ]; then
      echo "reset seeds: FAIL, no start state in $log"
      exit 1
    fi
    if [ "$status" = 0 ] && [ "$(tail -1 "$log")" = "BENCH PASS" ]; then
      result=pass
    else
      result=fail
      failed=$((failed + 1))
    fi
    if [ "$test" = reset_chip ] && [ "${start:1:1}" = 0 ]; then
      low=$((low + 1))
    fi
    echo -e "$seed\t$test\t$start\t$result" >> "$results"
    echo "seed $seed $test: synchronizer starts $start, $result"
  done
done

# A set of seeds without a low synchronizer output misses the case it is for
echo "reset seeds: $seeds seeds ($first to $last), $low with the core reset synchronizer output starting low, $failed runs failed"
if [ "$low" -eq 0 ]; then
  echo "reset seeds: FAIL, no seed starts the synchronizer output low"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "reset seeds: FAIL (table in $results)"
  exit 1
fi
echo "reset seeds: pass (table in $results)"
