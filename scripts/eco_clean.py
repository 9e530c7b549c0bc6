#!/usr/bin/env python3
"""Whether an ECO pass left anything to repair, from its check's reports.

    eco_clean.py REPORTS_DIR
    eco_clean.py REPORTS_DIR --best BEST_FILE --pass N

Exit 0 when eco_final.rpt has no failing end and no pin over a limit and
eco_antennas_final.log names no net, 1 when something is left, 2 when a report
is missing or has a line this script does not know.

With --best, the pass's result is also ranked against the one that BEST_FILE
records ("pass N deficit_ps D misses M"): first by the deficit, the most
negative slack of any scene in picoseconds (0 when every scene meets), then by
the count of pins over a limit and antenna nets. When the pass ranks better
than the recorded one, or no pass is recorded, BEST_FILE is rewritten with it
and the line "BEST pass N" is printed; otherwise "KEPT pass K" names the pass
that stays best. The exit status is the same as without --best.
"""

import re
import sys
from pathlib import Path

TIMING = re.compile(r"^(\S+)\s+(setup|hold)\s+(\S+) ns\s+(\d+) ends failing")
ELECTRICAL = re.compile(r"^(\S+)\s+(max_slew|max_capacitance|max_fanout)\s+(\d+) pins over")
BEST = re.compile(r"^pass (\d+) deficit_ps (\d+) misses (\d+)$")


def read_reports(reports):
    """(left, deficit_ps, misses) of a pass, or a message string on a fault."""
    timing_path = reports / "eco_final.rpt"
    antenna_path = reports / "eco_antennas_final.log"
    for path in (timing_path, antenna_path):
        if not path.is_file():
            return f"cannot read {path}"

    left = []
    scenes = 0
    worst = 0.0
    misses = 0
    for line in timing_path.read_text().splitlines():
        if not line.strip() or line.startswith((" ", "\t")):
            continue
        match = TIMING.match(line)
        if match:
            scenes += 1
            try:
                slack = float(match.group(3))
            except ValueError:
                return f"unknown slack in {timing_path}: {line}"
            if int(match.group(4)) > 0:
                left.append(f"{match.group(1)} {match.group(2)} {match.group(3)} ns, {match.group(4)} ends")
                worst = min(worst, slack)
            continue
        match = ELECTRICAL.match(line)
        if match:
            if int(match.group(3)) > 0:
                left.append(f"{match.group(1)} {match.group(2)}, {match.group(3)} pins")
                misses += int(match.group(3))
            continue
        return f"unknown line in {timing_path}: {line}"
    if scenes == 0:
        return f"no timing line in {timing_path}"

    antennas = sum(1 for line in antenna_path.read_text().splitlines() if line.startswith("Net: "))
    if antennas:
        left.append(f"{antennas} antenna nets")
        misses += antennas
    return left, round(-worst * 1000), misses, scenes


def rank_best(best_path, pass_number, deficit, misses):
    """Record the pass in best_path when it ranks first; None, or a fault message."""
    if best_path.is_file():
        match = BEST.match(best_path.read_text().strip())
        if not match:
            return f"unknown line in {best_path}"
        kept = (int(match.group(2)), int(match.group(3)))
        if kept <= (deficit, misses):
            print(f"KEPT pass {match.group(1)}")
            return None
    best_path.write_text(f"pass {pass_number} deficit_ps {deficit} misses {misses}\n")
    print(f"BEST pass {pass_number}")
    return None


def main():
    args = sys.argv[1:]
    best_path = None
    pass_number = None
    if len(args) == 5 and args[1] == "--best" and args[3] == "--pass" and args[4].isdigit():
        best_path = Path(args[2])
        pass_number = int(args[4])
    elif len(args) != 1:
        print("usage: eco_clean.py REPORTS_DIR [--best BEST_FILE --pass N]")
        return 2
    result = read_reports(Path(args[0]))
    if isinstance(result, str):
        print(f"FAIL eco_clean  {result}")
        return 2
    left, deficit, misses, scenes = result
    if best_path is not None:
        fault = rank_best(best_path, pass_number, deficit, misses)
        if fault:
            print(f"FAIL eco_clean  {fault}")
            return 2
    if left:
        print("INFO eco_clean  left after the pass: " + "; ".join(left))
        return 1
    print(f"INFO eco_clean  nothing left in {scenes} timing lines, no pin over a limit, no antenna net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
