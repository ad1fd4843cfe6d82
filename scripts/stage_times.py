#!/usr/bin/env python3
"""Wall time of each stage of a build, for the run records.

Usage: stage_times.py BUILD

For each level that the build holds (partition, release 1.0's top, the patched RTL's synthesis and
the ECO), sums the 'Elapsed time' lines of the ORFS logs by stage: 1_* synthesis, 2_* floorplan,
3_* placement, 4_* clock tree, 5_* routing, 6_* final (for the ECO, 6_report holds the ECO itself
and 6_1_merge the GDS). The partition's views are run by openroad alone and carry no such line
(and the own checks write those logs again later): their time is the span from the final stage's
stamp to the last of the three views (results/pcbf_part_CORNER.lib) written. The end time of each stage stamp (stamps/STAGE.done) and each sign-off run
(SIGNOFF/NAME/report.json, from SIGNOFF/NAME/.signoff) is printed too, in UTC.

Fails on a log folder without logs, on an ORFS log without an 'Elapsed time' line and on a line
that does not parse.
"""

import datetime
import pathlib
import re
import sys

LEVELS = [
    ("pcbf_part", "pcbf_part/logs/asap7/pcbf_part/base", "pcbf_part/stamps"),
    ("pcbf_top_eco (patched RTL)", "pcbf_top_eco/logs/asap7/pcbf_top/base", "pcbf_top_eco/stamps"),
    ("pcbf_top (release 1.0)", "pcbf_top/logs/asap7/pcbf_top/base", "pcbf_top/stamps"),
    ("pcbf_top eco1", "pcbf_top/logs/asap7/pcbf_top/eco1", None),
]
GROUPS = {"1": "synthesis", "2": "floorplan", "3": "placement", "4": "clock tree", "5": "routing",
          "6": "final"}
ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\.")


def stamp(path):
    return datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)


def elapsed(log):
    hits = [line for line in log.read_text(errors="replace").splitlines()
            if line.startswith("Elapsed time")]
    if not hits:
        raise SystemExit(f"stage_times: no 'Elapsed time' line in {log}")
    match = ELAPSED.match(hits[-1])
    if not match:
        raise SystemExit(f"stage_times: unparsed line in {log}: {hits[-1]}")
    hours, minutes, seconds = match.groups()
    return int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    build = pathlib.Path(sys.argv[1])
    for name, logs, stamps in LEVELS:
        folder = build / logs
        found = sorted(folder.glob("*.log")) if folder.is_dir() else []
        if not found:
            raise SystemExit(f"stage_times: no logs in {folder}")
        sums = {}
        views = []
        for log in found:
            if log.name.startswith("views_"):
                views.append(log)
                continue
            group = GROUPS.get(log.name[0])
            if group is None:
                raise SystemExit(f"stage_times: log of no stage: {log}")
            sums[group] = sums.get(group, 0.0) + elapsed(log)
        print(f"{name}:")
        for group in GROUPS.values():
            if group in sums:
                print(f"  {group:<11} {sums[group] / 60:6.1f} min")
        print(f"  {'sum':<11} {sum(sums.values()) / 60:6.1f} min")
        if views:
            final = build / stamps / "final.done"
            if not final.is_file():
                raise SystemExit(f"stage_times: no {final} to time the views from")
            start = stamp(final)
            libs = [build / "pcbf_part/results/asap7/pcbf_part/base" / f"pcbf_part_{corner}.lib"
                    for corner in ("slow", "typical", "fast")]
            missing = [lib for lib in libs if not lib.is_file()]
            if missing:
                raise SystemExit(f"stage_times: no view {missing[0]}")
            end = max(stamp(lib) for lib in libs)
            print(f"  {'views':<11} {(end - start).total_seconds() / 60:6.1f} min (from the final stamp"
                  f" to the last view written)")
        if stamps:
            for done in sorted((build / stamps).glob("*.done"), key=lambda p: p.stat().st_mtime):
                print(f"  stamp {done.stem:<10} {stamp(done):%Y-%m-%d %H:%M:%S}")
    signoff = build / "signoff"
    for run in sorted(signoff.iterdir()) if signoff.is_dir() else []:
        start, report = run / ".signoff", run / "report.json"
        if start.is_file() and report.is_file():
            minutes = (stamp(report) - stamp(start)).total_seconds() / 60
            print(f"signoff {run.name}: {stamp(start):%H:%M:%S} to {stamp(report):%H:%M:%S}"
                  f" UTC, {minutes:.1f} min")
        else:
            print(f"signoff {run.name}: no finished run (.signoff or report.json missing)")


if __name__ == "__main__":
    main()
