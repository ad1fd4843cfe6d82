#!/usr/bin/env bash
# Copies of the kit's SEQ Liberty for plain OpenSTA: the condition on the clock gate's clock arc removed
#
# OpenSTA passes no rising edge through ICGx* while its arc carries 'when : "(ENA) + (!ENA * SE)"'
# and SE or ENA is held at 1, so in scan shift the registers behind every clock gate go untimed.
# Without the condition the arc always passes the clock, as the gate does whenever it is open. Only
# the timing arcs lose it (the line after their timing_type), the power groups keep theirs.
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: icg_liberty.sh OUT_FOLDER" >&2
  exit 2
fi
out=$1
mkdir -p "$out"
condition='when : "\\(ENA\\) \\+ \\(!ENA \\* SE\\)";'
for vt in RVT LVT SLVT; do
  for corner in SS TT FF; do
    lib=${FLOW_HOME:?}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if [ ! -s "$lib" ]; then
      echo "icg_liberty: FAIL, $lib is missing"
      exit 1
    fi
    awk -v condition="$condition" '
      $0 ~ condition && previous ~ /timing_type : combinational_(rise|fall);/ { print "        "; count++; previous = $0; next }
      { print; previous = $0 }
      END { print count > "/dev/stderr" }' "$lib" > "$out/$(basename "$lib")" 2> "$out/$(basename "$lib").count"
    count=$(cat "$out/$(basename "$lib").count")
    rm "$out/$(basename "$lib").count"
    if [ -z "$count" ] || [ "$count" = 0 ]; then
      echo "icg_liberty: FAIL, $lib has no clock gate arc with the condition"
      exit 1
    fi
    echo "icg_liberty: $(basename "$lib"), $count arcs"
  done
done
