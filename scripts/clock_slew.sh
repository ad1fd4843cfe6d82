#!/usr/bin/env bash
# Clock-path slew of a routed level in each sign-off mode at each corner (scripts/clock_slew.tcl),
# six sessions side by side. A session that stops without its verdict fails the check.
set -euo pipefail

if [ $# -lt 4 ] || [ $# -gt 5 ]; then
  echo "usage: scripts/clock_slew.sh WORK_FOLDER LEVEL.odb LEVEL.spef LEVEL [PARTITION_VIEWS]" >&2
  exit 2
fi
work=$1
mkdir -p "$work"
export CS_ODB=$2 CS_SPEF=$3
level=$4
if [ $# -eq 5 ]; then
  export CS_PARTITION_VIEWS=$5
fi

for mode in func shift; do
  for corner in slow typical fast; do
    rm -f "$work/${mode}_$corner.log"
    CS_SDC=constraints/$level.$mode.sdc CS_CORNER=$corner timeout 1800 \
      openroad -no_splash -threads 1 -exit scripts/clock_slew.tcl > "$work/${mode}_$corner.log" 2>&1 &
  done
done
wait || true

status=0
for mode in func shift; do
  for corner in slow typical fast; do
    log=$work/${mode}_$corner.log
    if ! grep -q "^clock_slew: \(PASS\|FAIL\)" "$log"; then
      tail -5 "$log"
      echo "clock_slew: FAIL, $level $mode at $corner stopped before its verdict"
      status=1
      continue
    fi
    grep "^clock_slew: over" "$log" | head -3 || true
    grep "^clock_slew: \(PASS\|FAIL\)" "$log"
    grep -q "^clock_slew: PASS" "$log" || status=1
  done
done
exit $status
