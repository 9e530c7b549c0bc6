#!/usr/bin/env python3
"""Signal routing layers: no signal or clock wire or via of the final DEF above the top routing layer."""
import argparse
import re
import sys

ROUTING_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
                 "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def lef_vias(path):
    vias = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                name = words[1]
                vias[name] = set()
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
            elif name and len(words) >= 2 and words[0] == "LAYER":
                vias[name].add(words[1].rstrip(";"))
    return vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF with the fixed vias")
    parser.add_argument("--top-layer", default="Metal5")
    args = parser.parse_args()

    allowed = set(ROUTING_ORDER[:ROUTING_ORDER.index(args.top_layer) + 1])
    vias = lef_vias(args.lef)
    section = None
    net = None
    nets = 0
    routed = 0
    offenders = {}
    pins_high = []
    pin = None

    with open(args.def_file) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NETS", "PINS", "SPECIALNETS") and len(words) >= 2 and words[-1] == ";":
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "VIAS":
                match = re.search(r"^\s*-\s+(\S+)", line)
                if match:
                    via_name = match.group(1)
                    vias[via_name] = set()
                layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if layers:
                    vias[via_name] = set(layers.groups())
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                if "LAYER" in words:
                    layer = words[words.index("LAYER") + 1]
                    if layer not in allowed:
                        pins_high.append((pin, layer))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets += 1
                wiring = False
                for index, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                        wiring = True
                        layer = words[index + 1]
                        if layer not in allowed:
                            offenders.setdefault(net, set()).add(layer)
                    elif word in vias:
                        bad = vias[word] - allowed
                        if bad:
                            offenders.setdefault(net, set()).update(bad)
                if wiring and words[0] in ("+", "-", "NEW") and "ROUTED" in words:
                    routed += 1

    if nets == 0 or routed == 0:
        print(f"FAIL signal_layers        no routed signal net read from {args.def_file}")
        return 1
    print(f"INFO port pins above {args.top_layer}: {len(pins_high)} (bond pads of the pad cells, not wires)")
    if offenders:
        shown = ", ".join(f"{name} on {'/'.join(sorted(layers))}" for name, layers in list(offenders.items())[:10])
        print(f"FAIL signal_layers        {len(offenders)} of {nets} signal nets have wires or vias above "
              f"{args.top_layer}: {shown}")
        return 1
    print(f"PASS signal_layers        {routed} routed of {nets} signal nets, every wire and via on "
          f"{args.top_layer} or below")
    return 0


if __name__ == "__main__":
    sys.exit(main())
