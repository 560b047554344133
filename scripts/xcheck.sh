#!/usr/bin/env bash
# Four-state check of the RTL after reset
#
# Usage: scripts/xcheck.sh [RTL_DIR]
# RTL_DIR replaces rtl/ in the file list of design.json, so that a modified
# copy of the design can be checked.

set -euo pipefail

cd "$(dirname "$0")/.."
rtl_dir="${1:-rtl}"
out=build/xcheck
mkdir -p "$out"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
files=$(echo "$files" | sed "s#rtl/#$rtl_dir/#g")

echo "xcheck: converting the RTL from $rtl_dir with Yosys"
yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
  read_verilog -lib tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v
  read_verilog -lib tb/ICGx2_ASAP7_75t_L.v
  read_slang $files --top alf_est
  hierarchy -top alf_est
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/alf_est_rtl.v
"

echo "xcheck: compiling with Icarus Verilog"
iverilog -g2012 -o "$out/xcheck.vvp" -s alf_est_xcheck_tb \
  tb/alf_est_xcheck_tb.sv "$out/alf_est_rtl.v" tb/models/*.v tb/ICGx2_ASAP7_75t_L.v

echo "xcheck: simulating"
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"

if grep -q "xcheck: PASS" "$out/xcheck.log"; then
  exit 0
fi
echo "xcheck: FAIL"
exit 1
