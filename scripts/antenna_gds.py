#!/usr/bin/env python3
"""Antenna ratios on the GDS, with the wire and gates inside the SRAMs and pad cells.

The flow's antenna check reads the LEF antenna models, which leave out what lies inside
the hardened blocks. This check runs a copy of the kit's KLayout antenna deck on the
GDS. The copy counts a driver or diode only from the metal layer that joins it to the
gate: a layer's metal is left out of the ratio only where the net, as joined up to that
layer, already holds more than 0.16 um2 of source/drain or diode area. The stock deck
judges a net with any such area at any layer against the protected limits instead. The
copy is made at run time from the kit's deck by sed; this script checks that each of the
three edits took.

Every marker of the copy is a miss. A missing report, a deck that did not run to its
end, a failed edit or a time-out is a FAIL too.

    antenna_gds.py --gds GDS --top CELL --deck STRICT.drc --out DIR [--threads N]
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# Lines that the three edits leave in the copy of the kit's deck
EDITS = {
    "diode flag held at 0": "put('has_diode', 0)",
    "diode area read per layer": '{ "d" => diode, var =>',
    "a layer counts only where no diode joins": "area(d) > 0.16 ? 0 : area(#{var})",
}

# the cumulative ratio that each layer's rule judges
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}


def fail(message):
    print(f"FAIL antenna_gds {message}")
    sys.exit(1)


def read_markers(report):
    """Markers of the report as (category, x, y, text) tuples."""
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report {report} unreadable: {error}")
    markers = []
    items = root.find("items")
    if items is None:
        fail(f"report {report} has no items section")
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        x = y = None
        texts = []
        values = item.find("values")
        for value in values.findall("value") if values is not None else []:
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                numbers = text.split(":", 1)[1].replace("(", " ").replace(")", " ")
                points = [tuple(map(float, p.split(","))) for p in numbers.replace(";", " ").split()
                          if "," in p]
                if points:
                    x = sum(p[0] for p in points) / len(points)
                    y = sum(p[1] for p in points) / len(points)
            else:
                texts.append(text)
        markers.append((category, x, y, " ".join(texts)))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", required=True, help="the copy of the kit's antenna deck")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds")
    args = parser.parse_args()

    try:
        deck = open(args.deck).read()
    except OSError as error:
        fail(f"deck {args.deck} unreadable: {error}")
    for name, text in EDITS.items():
        if text not in deck:
            fail(f"deck copy lacks the edit '{name}' ({text})")
    if "area(d) > 0.16 ? 1 : 0" in deck:
        fail("deck copy still sets the diode flag from the diode area")
    if not os.path.isfile(args.gds):
        fail(f"GDS {args.gds} missing")

    os.makedirs(args.out, exist_ok=True)
    # KLayout reads a relative report path from the GDS's folder
    report = os.path.abspath(os.path.join(args.out, "antenna.lyrdb"))
    log = os.path.join(args.out, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", args.deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}",
               "-rd", f"threads={args.threads}"]
    print("running:", " ".join(command))
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"deck timed out after {args.timeout} s (log {log})")
    except OSError as error:
        fail(f"klayout did not start: {error}")
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode} (log {log})")
    log_text = open(log).read()
    if "Executing rule Ant.i" not in log_text:
        fail(f"deck did not reach its last rule (log {log})")
    if not os.path.isfile(report):
        fail(f"deck wrote no report {report}")

    markers = read_markers(report)
    counts = {}
    for category, _, _, _ in markers:
        counts[category] = counts.get(category, 0) + 1
    print(f"antenna_gds: {len(markers)} markers in {report}")
    for category in sorted(counts):
        print(f"  {category}: {counts[category]}")
    # the worst cumulative ratio at each gate, over the layers that flag it
    worst = {}
    for category, x, y, text in markers:
        values = dict(re.findall(r"\[#(\w+)\] float: ([-0-9.eE+]+)", text))
        layer = category.split("_", 1)[1] if "_" in category else ""
        key = CUMULATIVE.get(layer)
        ratio = float(values[key]) if key in values else None
        where = (round(x, 3), round(y, 3)) if x is not None else None
        best = worst.get(where)
        if best is None or (ratio is not None and (best[1] is None or ratio > best[1])):
            worst[where] = (category, ratio)
    print(f"  {len(worst)} gates flagged")
    for where, (category, ratio) in sorted(worst.items(), key=lambda w: -(w[1][1] or 0))[:40]:
        place = f"({where[0]:.3f}, {where[1]:.3f}) um" if where else "(no shape)"
        figure = f"ratio {ratio:.1f}" if ratio is not None else "ratio not in the report"
        print(f"  gate at {place}: {figure}, worst at {category}")
    if markers:
        fail(f"{len(markers)} markers, {len(counts)} rules")
    print("PASS antenna_gds 0 markers")


if __name__ == "__main__":
    main()
