# Records of a sign-off run
#
# usage: python3 scripts/signoff_csv.py --figures REPORT.json      rows of runs/signoff.csv
#        python3 scripts/signoff_csv.py RUN COMMIT REPORT.json|CONSOLE.log   a row for each item
# runs/signoff.csv holds the run's main figures (name, figure, value), which sign-off's record
# check compares with its next run. The item rows go to a run's own record: report.json gives
# every item, and for a run stopped before its end the console log gives each finished check and
# the items it printed as failing. The mode and corner of an item are the parts of its name that
# name one (slew/func/SS).
import csv
import json
import os
import re
import sys

MODES = {"func", "shift"}
CORNERS = {"SS", "TT", "FF", "slow", "typical", "fast"}

if len(sys.argv) == 3 and sys.argv[1] == "--figures":
    with open(sys.argv[2]) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not figures:
        sys.exit(f"signoff_csv: {sys.argv[2]} holds no figures")
    writer = csv.writer(sys.stdout, lineterminator="\n")
    for figure, entry in figures.items():
        value = entry["value"] if isinstance(entry, dict) else entry
        writer.writerow([report["name"], figure, value])
    sys.exit(0)
if len(sys.argv) != 4:
    sys.exit("usage: python3 scripts/signoff_csv.py --figures REPORT.json, or RUN COMMIT REPORT.json|CONSOLE.log")
run, commit, path = sys.argv[1:4]
if not os.path.isfile(path):
    sys.exit(f"signoff_csv: {path} does not exist")
writer = csv.writer(sys.stdout, lineterminator="\n")


def place(name):
    parts = name.split("/")
    mode = next((part for part in parts if part in MODES), "")
    corner = next((part for part in parts if part in CORNERS), "")
    return mode, corner


if path.endswith(".log"):
    with open(path) as handle:
        lines = handle.read().splitlines()
    design = ""
    checks = 0
    for line in lines:
        head = re.match(r"signoff \S+: (\S+) ", line)
        if head:
            design = head.group(1)
        check = re.match(r"(PASS|FAIL|N/A|OPEN)\s+(\S+)\s+(.*)", line)
        if check:
            checks += 1
            writer.writerow([run, commit, design, check.group(2), "", "", "", check.group(1).lower(), check.group(3)])
            current = check.group(2)
        item = re.match(r"\s+fail (\S+): (.*)", line)
        if item:
            mode, corner = place(item.group(1))
            writer.writerow([run, commit, design, current, item.group(1), mode, corner, "fail", item.group(2)])
    if checks == 0:
        sys.exit(f"signoff_csv: {path} holds no finished check")
    if not any(line.startswith("SIGNOFF ") for line in lines):
        writer.writerow([run, commit, design, "verdict", "", "", "", "none", "the run was stopped before its end"])
    sys.exit(0)

with open(path) as handle:
    report = json.load(handle)
if not report.get("checks"):
    sys.exit(f"signoff_csv: {path} holds no checks")

for check, result in report["checks"].items():
    items = result.get("items") or [{"name": "", "status": result.get("status", ""), "text": ""}]
    for item in items:
        mode, corner = place(item.get("name", ""))
        writer.writerow([run, commit, report.get("name", ""), check, item.get("name", ""), mode, corner,
                         item.get("status", ""), item.get("text", "")])
for check in report.get("not_run", []):
    writer.writerow([run, commit, report.get("name", ""), check, "", "", "", "not run", ""])
writer.writerow([run, commit, report.get("name", ""), "verdict", "", "", "", report.get("verdict", ""), ""])
