#!/usr/bin/env bash
# Four-state reset check of pcbf_top: Yosys flattens the RTL, Icarus simulates it
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: scripts/check_reset_xprop.sh WORK_FOLDER RTL_FILE..." >&2
  exit 2
fi
work=$1
shift
mkdir -p "$work"
rm -f "$work"/sim*.log
models=$FLOW_HOME/platforms/asap7/verilog

# The platform's fakeram ORs each write into the old word, and Icarus can't read its specify block.
# Take run-time copies that write plainly and have no timing.
for ram in fakeram_256x64 fakeram_256x128; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/endspecify/d' "$models/$ram.v" > "$work/$ram.v"
  grep -q "<= wd_in;" "$work/$ram.v"
done
macros=("$work/fakeram_256x64.v" "$work/fakeram_256x128.v" models/fakeregfile_64x64.sv)

blackboxes="--blackboxed-module fakeram_256x64 --blackboxed-module fakeram_256x128"
blackboxes+=" --blackboxed-module fakeregfile_64x64 --blackboxed-module ICGx2_ASAP7_75t_L"

# Two starts. From unknowns, an X that reaches a control output shows. From ones, the RTL's own
# assertions also see defined values before the reset acts, so one that judges that cycle fails.
TMPDIR=/tmp timeout 1200 yosys -q -l "$work/yosys.log" -p "
  read_slang $* ${macros[*]} scripts/xprop_icg.v --top pcbf_top $blackboxes
  hierarchy -top pcbf_top
  proc
  flatten
  opt_clean
  write_verilog -noattr $work/pcbf_top_unknown.v
  setundef -one -init
  opt_clean
  write_verilog -noattr $work/pcbf_top_ones.v"

result=0
for start in unknown ones; do
  timeout 600 iverilog -g2012 -o "$work/sim_$start" -s reset_xprop_tb \
    scripts/reset_xprop_tb.v "$work/pcbf_top_$start.v" "${macros[@]}" scripts/xprop_icg.v
  timeout 600 vvp -n "$work/sim_$start" > "$work/sim_$start.log"
  echo "reset_xprop: start from $start"
  cat "$work/sim_$start.log"

  # Icarus names a failed assertion by its line in the flattened netlist.
  failed=$(grep -c "^ERROR: .*pcbf_top_$start.v:" "$work/sim_$start.log" || true)
  if [ "$failed" -gt 0 ]; then
    echo "reset_xprop: FAIL, $failed failed assertions of the RTL from a start of $start"
    result=1
  fi
  grep -q "^reset_xprop: PASS" "$work/sim_$start.log" || result=1
done
exit $result
