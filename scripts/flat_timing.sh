#!/usr/bin/env bash
# Flat timing of the top with the partition inside, slow and fast side by side
set -euo pipefail

if [ $# -lt 5 ] || [ $# -gt 6 ]; then
  echo "usage: scripts/flat_timing.sh WORK_FOLDER TOP.v TOP.spef PARTITION.v PARTITION.spef [TOP.sdc]" >&2
  exit 2
fi
work=$1
mkdir -p "$work"
export TOP_NETLIST=$2 TOP_SPEF=$3 PART_NETLIST=$4 PART_SPEF=$5
export FLAT_SDC=${6:-constraints/pcbf_top.func.sdc}

for corner in slow fast; do
  rm -f "$work/flat_timing_$corner.log"
  FLAT_CORNER=$corner timeout 1800 sta -no_splash -threads 1 -exit scripts/flat_timing.tcl \
    > "$work/flat_timing_$corner.log" 2>&1 &
done
wait

status=0
for corner in slow fast; do
  grep -e "worst slack" -e "parasitics" -e "unconstrained endpoints" -e "^flat_timing:" \
    "$work/flat_timing_$corner.log" || true
  if ! grep -q "^flat_timing:" "$work/flat_timing_$corner.log"; then
    tail -5 "$work/flat_timing_$corner.log"
    echo "flat_timing: FAIL at $corner, sta stopped before its verdict"
  fi
  grep -q "^flat_timing: PASS" "$work/flat_timing_$corner.log" || status=1
done
exit $status
