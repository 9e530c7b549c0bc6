#!/usr/bin/env python3
"""Whether an ECO pass left anything to repair, from its check's reports.

Exit 0 when eco_final.rpt has no failing end and no pin over a limit and
eco_antennas_final.log names no net, 1 when something is left, 2 when a report
is missing or has a line this script does not know.
"""

import re
import sys
from pathlib import Path

TIMING = re.compile(r"^(\S+)\s+(setup|hold)\s+(\S+) ns\s+(\d+) ends failing")
ELECTRICAL = re.compile(r"^(\S+)\s+(max_slew|max_capacitance|max_fanout)\s+(\d+) pins over")


def main():
    if len(sys.argv) != 2:
        print("usage: eco_clean.py REPORTS_DIR")
        return 2
    reports = Path(sys.argv[1])
    timing_path = reports / "eco_final.rpt"
    antenna_path = reports / "eco_antennas_final.log"
    for path in (timing_path, antenna_path):
        if not path.is_file():
            print(f"FAIL eco_clean  cannot read {path}")
            return 2

    left = []
    scenes = 0
    for line in timing_path.read_text().splitlines():
        if not line.strip() or line.startswith((" ", "\t")):
            continue
        match = TIMING.match(line)
        if match:
            scenes += 1
            if int(match.group(4)) > 0:
                left.append(f"{match.group(1)} {match.group(2)} {match.group(3)} ns, {match.group(4)} ends")
            continue
        match = ELECTRICAL.match(line)
        if match:
            if int(match.group(3)) > 0:
                left.append(f"{match.group(1)} {match.group(2)}, {match.group(3)} pins")
            continue
        print(f"FAIL eco_clean  unknown line in {timing_path}: {line}")
        return 2
    if scenes == 0:
        print(f"FAIL eco_clean  no timing line in {timing_path}")
        return 2

    antennas = sum(1 for line in antenna_path.read_text().splitlines() if line.startswith("Net: "))
    if antennas:
        left.append(f"{antennas} antenna nets")

    if left:
        print("INFO eco_clean  left after the pass: " + "; ".join(left))
        return 1
    print(f"INFO eco_clean  nothing left in {scenes} timing lines, no pin over a limit, no antenna net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
