#!/usr/bin/env bash
# Chip-level trial of the top's abstract LEF: cells placed in the notch and nets routed over it
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: scripts/notch_trial.sh BLOCK.lef WORK_FOLDER" >&2
  exit 2
fi
lef=$1
work=$2
if [ ! -f "$lef" ]; then
  echo "notch_trial: FAIL, no block LEF $lef"
  exit 1
fi
mkdir -p "$work"
log=$work/notch_trial.log

BLOCK_LEF=$lef TRIAL_WORK=$work timeout 600 \
  openroad -no_splash -threads 2 -exit scripts/notch_trial.tcl > "$log" 2>&1
status=$?

grep "^notch_trial:" "$log" | grep -v -e "^notch_trial: PASS" -e "^notch_trial: FAIL"
verdict=$(grep -e "^notch_trial: PASS$" -e "^notch_trial: FAIL" "$log" | tail -1)
if [ $status = 124 ]; then
  echo "notch_trial: FAIL, openroad timed out after 600 s (see $log)"
  exit 1
elif [ -z "$verdict" ]; then
  tail -5 "$log"
  echo "notch_trial: FAIL, openroad stopped with exit $status before its verdict (see $log)"
  exit 1
fi
if [ "$verdict" = "notch_trial: PASS" ] && [ $status != 0 ]; then
  echo "notch_trial: FAIL, openroad exited with $status after its verdict (see $log)"
  exit 1
fi
echo "$verdict"
[ "$verdict" = "notch_trial: PASS" ]
