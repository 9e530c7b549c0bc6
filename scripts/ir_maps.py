#!/usr/bin/env python3
"""IR drop maps of VDD and VSS, fed at the pad sources of signoff/mwf_chip.toml."""

import argparse
import math
import os
import struct
import subprocess
import sys
import tomllib
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM_DIR = FLOW_HOME / "platforms" / "ihp-sg13g2"
TECH_LEF = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
SRAMS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# supply of the slow corner
SUPPLY_V = 1.08


class MapError(Exception):
    pass


def slow_libs():
    libs = [PLATFORM_DIR / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
            PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_io" / "lib" / "sg13g2_io_slow_1p08V_3p0V_125C.lib"]
    libs += [PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib" / f"{name}_slow_1p08V_125C.lib"
             for name in SRAMS]
    return libs


def pad_sources(config):
    with open(config, "rb") as file:
        power = tomllib.load(file).get("power", {})
    sources = power.get("sources", {})
    if not sources.get("VDD") or not sources.get("VSS"):
        raise MapError(f"{config} has no power.sources for VDD and VSS")
    return [(net, layer, x, y) for net in ("VDD", "VSS") for layer, x, y in sources[net]]


def kit_ohms(lef=TECH_LEF):
    """Sheet resistance of each routing layer and cut resistance of each via layer, in ohms."""
    try:
        lines = Path(lef).read_text().splitlines()
    except OSError as error:
        raise MapError(f"cannot read the technology LEF {lef}: {error}")
    ohms = {}
    layer = kind = None
    for line in lines:
        fields = line.split("#", 1)[0].replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "LAYER" and layer is None and len(fields) == 2:
            layer, kind = fields[1], None
        elif layer is not None and fields[0] == "END" and fields[1:] == [layer]:
            layer = None
        elif layer is not None and fields[0] == "TYPE":
            kind = fields[1]
        elif layer is not None and fields[0] == "RESISTANCE" and kind in ("ROUTING", "CUT"):
            value = fields[2] if kind == "ROUTING" and fields[1] == "RPERSQ" else fields[1]
            try:
                ohms[layer] = float(value)
            except ValueError:
                raise MapError(f"{lef}: cannot read '{line.strip()}'")
            if not math.isfinite(ohms[layer]) or ohms[layer] <= 0.0:
                raise MapError(f"{lef}: {layer} has no positive resistance")
    for name in ("Metal1", "Via1", "TopMetal2"):
        if name not in ohms:
            raise MapError(f"{lef} gives no resistance for {name}")
    return ohms


# Analysis

def analyze(args):
    out = Path(args.work)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("VDD.voltage.csv", "VSS.voltage.csv", "die.txt"):
        (out / stale).unlink(missing_ok=True)
    env = dict(os.environ,
               ODB=str(args.odb), LIBS=" ".join(str(lib) for lib in slow_libs()),
               SDC=str(ROOT / "constraints" / "func.sdc"), ACTIVITY=str(args.activity),
               SOURCES=" ".join("{%s %s %r %r}" % source for source in pad_sources(args.config)),
               VOLTS=str(SUPPLY_V), OUT=str(out), PLATFORM_DIR=str(PLATFORM_DIR),
               KIT_OHMS=" ".join(f"{layer} {value!r}" for layer, value in kit_ohms().items()),
               SPEF=str(args.spef or ""), AT_RING="1" if args.at_ring else "0")
    log = out / "ir_maps.log"
    with open(log, "w") as file:
        done = subprocess.run(["openroad", "-no_init", "-threads", str(args.threads), "-exit",
                               str(ROOT / "scripts" / "ir_maps.tcl")],
                              cwd=ROOT, env=env, stdout=file, stderr=subprocess.STDOUT)
    text = log.read_text()
    if done.returncode != 0 or "ERROR" in text or "[ERROR" in text:
        raise MapError(f"openroad failed, see {log}")
    print("".join(line + "\n" for line in text.splitlines()
                  if line.startswith(("source ", "global_connect", "resistance ", "PADS ", "BONDS ", "Net ", "Worstcase IR drop",
                                     "Percentage drop", "Total power"))), end="")


# Reading

def read_die(path):
    try:
        values = [float(value) for value in Path(path).read_text().split()]
    except (OSError, ValueError) as error:
        raise MapError(f"cannot read the die outline {path}: {error}")
    if len(values) != 4 or values[2] <= values[0] or values[3] <= values[1]:
        raise MapError(f"{path} does not hold a die outline")
    return values


def read_drops(path, net):
    """Per-instance drop in mV from analyze_power_grid's voltage file."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("Instance,Terminal,Layer,X location,Y location,Voltage"):
        raise MapError(f"{path} has no voltage header")
    drops = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        try:
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
        except (IndexError, ValueError):
            raise MapError(f"{path}:{number}: cannot read '{line}'")
        if not all(math.isfinite(value) for value in (x, y, volts)):
            raise MapError(f"{path}:{number}: not a number")
        drop = (SUPPLY_V - volts) if net == "VDD" else volts
        drops.append((x, y, drop * 1000.0))
    if not drops:
        raise MapError(f"{path} holds no instance")
    return drops


# Pictures

GLYPHS = {
    "0": "01110100011001110101110011000101110", "1": "00100011000010000100001000010001110",
    "2": "01110100010000100010001000100011111", "3": "11111000100010000010000011000101110",
    "4": "00010001100101010010111110001000010", "5": "11111100001111000001000011000101110",
    "6": "00110010001000011110100011000101110", "7": "11111000010001000100010000100001000",
    "8": "01110100011000101110100011000101110", "9": "01110100011000101111000010001001100",
    ".": "00000000000000000000000000110001100", "%": "11000110010001000100010001001100011",
    "m": "00000000001101010101101011000110001", "V": "10001100011000110001100010101000100",
    "D": "11100100101000110001100011001011100", "S": "01111100001000001110000010000111110",
    "a": "00000000000111000001011111000101111", "x": "00000000001000101010001000101010001",
    " ": "0" * 35, ",": "00000000000000000000001100010001000",
}


def colour(fraction):
    stops = [(0.0, (20, 30, 110)), (0.35, (0, 160, 200)), (0.65, (240, 220, 40)), (1.0, (200, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def text(image, x, y, string, scale=2, rgb=(255, 255, 255)):
    for character in string:
        glyph = GLYPHS[character]
        for row in range(7):
            for column in range(5):
                if glyph[row * 5 + column] == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            image[y + row * scale + dy][x + column * scale + dx] = rgb
        x += 6 * scale


def write_png(path, image, note):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
           + chunk(b"tEXt", b"Software\x00Generated by scripts/ir_maps.py")
           + chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1"))
           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    Path(path).write_bytes(png)


def draw(path, net, drops, die, full_scale_mv, note, cells_across=120, pixels=3):
    size = cells_across * pixels
    margin, bar, header = 10, 16, 30
    width, height = size + 3 * margin + bar + 70, size + 2 * margin + header
    image = [[(40, 40, 40)] * width for _ in range(height)]
    x0, y0, x1, y1 = die
    worst = max(drop for _, _, drop in drops)
    if full_scale_mv is None:
        full_scale_mv = max(worst, 0.1)
    cells = [[None] * cells_across for _ in range(cells_across)]
    for x, y, drop in drops:
        column = min(cells_across - 1, max(0, int((x - x0) / (x1 - x0) * cells_across)))
        row = min(cells_across - 1, max(0, int((y1 - y) / (y1 - y0) * cells_across)))
        if cells[row][column] is None or drop > cells[row][column]:
            cells[row][column] = drop
    for row in range(size):
        for column in range(size):
            drop = cells[row // pixels][column // pixels]
            if drop is not None:
                image[header + margin + row][margin + column] = colour(drop / full_scale_mv)
    for step in range(size):
        rgb = colour(1.0 - step / (size - 1))
        for dx in range(bar):
            image[header + margin + step][2 * margin + size + dx] = rgb
    text(image, margin, 8, f"{net} max {worst:.2f} mV, {worst / SUPPLY_V / 10:.2f}%")
    text(image, 3 * margin + size + bar, header + margin, f"{full_scale_mv:.1f}", scale=1)
    text(image, 3 * margin + size + bar, header + margin + 10, "mV", scale=1)
    text(image, 3 * margin + size + bar, header + margin + size - 7, "0", scale=1)
    write_png(path, image, note)
    return worst


def render(args):
    die = read_die(Path(args.work) / "die.txt")
    rails = {net: read_drops(Path(args.work) / f"{net}.voltage.csv", net) for net in ("VDD", "VSS")}
    for net, drops in rails.items():
        note = f"static drop of {net} from {Path(args.work) / (net + '.voltage.csv')}"
        worst = draw(Path(args.out) / f"{args.prefix}_{net.lower()}.png", net, drops, die, args.full_scale_mv, note)
        print(f"{net}: {len(drops)} instances, worst drop {worst:.2f} mV ({worst / SUPPLY_V / 10:.2f}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default=ROOT / "signoff" / "mwf_chip.toml")
    parser.add_argument("--odb", help="placed or routed database; without it only the pictures are drawn")
    parser.add_argument("--activity", help="activity/activity.tcl of a sign-off power run of the virus")
    parser.add_argument("--spef", help="extracted parasitics of the slow corner, else estimated from placement")
    parser.add_argument("--at-ring", action="store_true", help="move sources without metal onto the core ring")
    parser.add_argument("--work", default=ROOT / "build" / "ir_maps")
    parser.add_argument("--out", default=ROOT / "runs")
    parser.add_argument("--prefix", default="ir_before")
    parser.add_argument("--full-scale-mv", type=float, help="top of the colour scale; default each rail's worst drop")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    try:
        if args.odb:
            if not args.activity:
                raise MapError("--odb needs --activity")
            analyze(args)
        render(args)
    except MapError as error:
        print(f"ir_maps: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
