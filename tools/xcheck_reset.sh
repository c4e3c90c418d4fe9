#!/bin/bash
# Four-state reset check in Poppy
set -euo pipefail
cd "$(dirname "$0")/.."

# Take the RTL from another folder when one is given, to check a changed copy
rtl_dir=${1:-rtl}
work=build/xcheck
log=$work/xcheck.log
mkdir -p "$work"

# Collect the design, the bench and the kit models
files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("designs/elbe_trk.json"))["files"]))' "$rtl_dir")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"

# Run from unknown registers and SRAM words. A missing pass line fails too.
echo "xcheck: four-state reset of elbe_trk from $rtl_dir"
status=0
poppy sim -nospecify --threads 4 $files tb/elbe_trk_xcheck_tb.sv $models --top elbe_trk_xcheck_tb \
  > "$log" 2>&1 || status=$?
grep "xcheck\|unknown\|load_valid\|XCHECK\|FATAL\|rror" "$log" || true
if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS$" "$log"; then
  echo "xcheck: FAIL (exit $status, log in $log)"
  exit 1
fi
echo "xcheck: pass"
