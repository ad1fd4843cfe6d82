#!/usr/bin/env bash
# Hand-over package of pcbf_top timed in plain OpenSTA, both modes at SS and FF
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: scripts/check_package.sh PACKAGE_FOLDER WORK_FOLDER" >&2
  exit 2
fi
package=$1
work=$2
script=$(dirname "$0")/check_package.tcl

fail() {
  echo "check_package: FAIL, $1"
  exit 1
}

# Tools and files
for tool in sta timeout awk; do
  command -v $tool > /dev/null || fail "$tool is not on the path"
done
[ -f "$script" ] || fail "$script is missing"
[ -d "${FLOW_HOME:-}/platforms/asap7/lib/NLDM" ] || fail "the ASAP7 Liberty under FLOW_HOME/platforms/asap7/lib/NLDM is missing"
for file in 6_final.v 6_final.spef pcbf_part_slow.lib pcbf_part_fast.lib pcbf_top.func.sdc pcbf_top.shift.sdc longlife.tcl \
    icg_liberty.sh; do
  [ -s "$package/$file" ] || fail "$file is missing or empty in $package"
done
mkdir -p "$work"
bash "$package/icg_liberty.sh" "$work/liberty" > "$work/icg_liberty.log" 2>&1 \
  || { tail -3 "$work/icg_liberty.log"; fail "the package's icg_liberty.sh stopped"; }
export SEQ_LIBERTY=$work/liberty

# One session for each mode and corner, two at a time
for mode in func shift; do
  for corner in slow fast; do
    (
      rm -f "$work/${mode}_$corner.log" "$work/${mode}_$corner.status"
      PACKAGE=$package MODE=$mode CORNER=$corner timeout 1800 \
        sta -no_splash -threads 1 -exit "$script" > "$work/${mode}_$corner.log" 2>&1
      echo $? > "$work/${mode}_$corner.status"
    ) &
  done
  wait
done

# Findings
reasons=()
table=()
for mode in func shift; do
  for corner in slow fast; do
    log=$work/${mode}_$corner.log
    status=$(cat "$work/${mode}_$corner.status" 2> /dev/null || echo lost)
    where="$mode at $corner"
    grep "^check_package: " "$log"

    if [ "$status" = 124 ]; then
      reasons+=("$where timed out")
      continue
    fi
    if ! grep -q "^check_package: $mode $corner session done" "$log"; then
      tail -5 "$log"
      reasons+=("$where stopped before its end (exit $status, $log)")
      continue
    fi

    # Unmatched objects and any SDC, SPEF or Liberty warning
    warnings=$(grep -c -E "^(Warning|Error)|\[(WARNING|ERROR) " "$log")
    if [ "$warnings" -gt 0 ]; then
      grep -m 3 -E "^(Warning|Error)|\[(WARNING|ERROR) " "$log"
      reasons+=("$where: $warnings warning or error lines ($log)")
    fi
    if grep -q "^check_package: $mode $corner names no reference register" "$log"; then
      reasons+=("$where: no reference register for the port budgets")
    fi
    endpoints=$(sed -n "s/^check_package: $mode $corner unconstrained endpoints \([0-9]*\)$/\1/p" "$log")
    if [ "${endpoints:-x}" != 0 ]; then
      first=$(grep -m 1 -A 1 "^check_package: $mode $corner unconstrained endpoints" "$log" | awk 'NR == 2 { print $1 }')
      reasons+=("$where: ${endpoints:-unknown} unconstrained endpoints (${first:-none named} and others)")
    fi
    unannotated=$(sed -n "s/^check_package: $mode $corner drivers without parasitics \([0-9]*\)$/\1/p" "$log")
    if [ "${unannotated:-x}" != 0 ]; then
      reasons+=("$where: ${unannotated:-unknown} drivers without parasitics")
    fi

    setup=$(sed -n "s/^check_package: $mode $corner setup worst slack \(.*\) ps$/\1/p" "$log")
    hold=$(sed -n "s/^check_package: $mode $corner hold worst slack \(.*\) ps$/\1/p" "$log")
    table+=("$(printf "%-6s %-6s %10s %10s" "$mode" "$corner" "${setup:-none}" "${hold:-none}")")
    for check in setup hold; do
      slack=${!check}
      if [ -z "$slack" ] || awk -v slack="$slack" 'BEGIN { exit !(slack < 0) }'; then
        reasons+=("$where: $check slack ${slack:-not reported}")
      fi
    done
  done
done

echo
printf "%-6s %-6s %10s %10s\n" mode corner "setup (ps)" "hold (ps)"
printf "%s\n" "${table[@]}"
if [ ${#reasons[@]} -gt 0 ]; then
  reasons_text=$(printf ", %s" "${reasons[@]}")
  echo "check_package: FAIL, ${reasons_text:2}"
  exit 1
fi
echo "check_package: PASS"
