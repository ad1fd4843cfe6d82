#!/usr/bin/env bash
# Flat timing of the top with the partition inside, slow and fast side by side, and its comparison
# with the top's timing on the partitions' views.
#
# With TOP_ODB and PARTITION_VIEWS set, the top is first timed on the views as its sign-off times
# it (scripts/view_timing.tcl), which writes the port budgets' reference registers and the slack at
# each partition pin; flat timing then counts the budgets from the same registers, and
# scripts/view_vs_flat.py compares the two. Without them, WORK must hold reference_CORNER.tcl, and
# the comparison does not run, which fails the check.
set -euo pipefail

if [ $# -lt 5 ] || [ $# -gt 6 ]; then
  echo "usage: [TOP_ODB=6_final.odb PARTITION_VIEWS=FOLDER] scripts/flat_timing.sh WORK_FOLDER TOP.v TOP.spef PARTITION.v PARTITION.spef [TOP.sdc]" >&2
  exit 2
fi
work=$1
mkdir -p "$work"
export TOP_NETLIST=$2 TOP_SPEF=$3 PART_NETLIST=$4 PART_SPEF=$5
export FLAT_SDC=${6:-constraints/pcbf_top.func.sdc}
export FLAT_WORK=$work
status=0

compare=0
if [ -n "${TOP_ODB:-}" ] && [ -n "${PARTITION_VIEWS:-}" ]; then
  compare=1
  for corner in slow fast; do
    rm -f "$work/reference_$corner.tcl" "$work/view_pins_$corner.txt" "$work/view_ports_$corner.txt"
    VIEW_CORNER=$corner WORK=$work TOP_SDC=$FLAT_SDC timeout 3600 \
      openroad -no_splash -threads 1 -exit scripts/view_timing.tcl > "$work/view_timing_$corner.log" 2>&1 &
  done
  wait || true
  for corner in slow fast; do
    grep "^view_timing:" "$work/view_timing_$corner.log" || true
    if ! grep -q "^view_timing: .* partition pins written" "$work/view_timing_$corner.log"; then
      tail -5 "$work/view_timing_$corner.log"
      echo "flat_timing: FAIL at $corner, the timing on the views stopped before its end"
      exit 1
    fi
  done
fi

for corner in slow fast; do
  rm -f "$work/flat_timing_$corner.log" "$work/flat_pins_$corner.txt" "$work/flat_ports_$corner.txt"
  FLAT_CORNER=$corner FLAT_REFERENCE=$work/reference_$corner.tcl timeout 3600 \
    sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$work/flat_timing_$corner.log" 2>&1 &
done
wait || true

for corner in slow fast; do
  grep -e "worst slack" -e "parasitics" -e "unconstrained endpoints" -e "^flat_timing:" \
    "$work/flat_timing_$corner.log" || true
  if ! grep -q "^flat_timing:" "$work/flat_timing_$corner.log"; then
    tail -5 "$work/flat_timing_$corner.log"
    echo "flat_timing: FAIL at $corner, sta stopped before its verdict"
  fi
  grep -q "^flat_timing: PASS" "$work/flat_timing_$corner.log" || status=1
done

if [ $compare = 1 ]; then
  python3 scripts/view_vs_flat.py "$work" slow fast || status=1
else
  echo "flat_timing: FAIL, the comparison with the views did not run (no TOP_ODB and PARTITION_VIEWS)"
  status=1
fi
exit $status
