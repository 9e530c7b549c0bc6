#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist."""

import argparse
import os
import random
import re
import subprocess
import sys

PERIOD_NS = 40
INPUT_NS = 16
STROBE_NS = 24

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
DIVIDER_BUFFER = "u_core/u_clock_reset/u_div2_buffer/u_buffer"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_models(path):
    """Port directions of every cell model."""
    directions = {}
    with open(path) as handle:
        text = handle.read()
    for match in MODULE.finditer(text):
        ports = {}
        for line in match.group(3).splitlines():
            declaration = re.match(r"\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", line)
            if declaration:
                ports[declaration.group(2)] = declaration.group(1)
        directions[match.group(1)] = ports
    return directions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    top = MODULE.search(text)
    if not top or top.group(1) != "mwf_chip":
        fail("netlist: no module mwf_chip")
    instances = {}
    for cell, name, body in INSTANCE.findall(top.group(3)):
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        instances[plain(name)] = (cell, pins)
    return instances


def trace_chains(instances, directions, chain_count):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                drivers[net] = (name, pin)

    def clock_edge(name):
        """True for a falling-edge flop: an odd number of inverters ahead of CLK."""
        net = instances[name][1]["CLK"]
        inversions = 0
        for _ in range(64):
            if net not in drivers:
                return inversions % 2 == 1
            source, _pin = drivers[net]
            cell, pins = instances[source]
            if cell.startswith("sg13g2_inv_"):
                inversions += 1
            elif not cell.startswith("sg13g2_buf_"):
                return inversions % 2 == 1
            net = pins["A"]
        fail(f"clock of {name}: no root within 64 cells")

    flops = {name for name, (cell, _) in instances.items() if re.match(r"sg13g2_s?df", cell)}
    plain_flops = [name for name in flops if not instances[name][0].startswith("sg13g2_sdf")]
    if plain_flops:
        fail(f"netlist: {len(plain_flops)} flops without scan, first {plain_flops[0]}")

    chains = []
    seen = set()
    for chain in range(chain_count):
        mux = next((name for name in instances if name.endswith(f"g_scan[{chain}].u_scan_mux")), None)
        if mux is None:
            fail(f"chain {chain}: no scan output mux")
        net = instances[mux][1].get("A1")
        order = []
        lockups = 0
        while True:
            if net not in drivers:
                fail(f"chain {chain}: net {net} has no driver")
            source, _pin = drivers[net]
            cell, pins = instances[source]
            if cell.startswith("sg13g2_sdf"):
                if source in seen:
                    fail(f"chain {chain}: {source} is on a chain twice")
                seen.add(source)
                order.append(source)
                net = pins.get("SCD")
            elif cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                net = pins.get("A")
            elif cell.startswith("sg13g2_dllrq"):
                lockups += 1
                net = pins.get("D")
            elif cell == "sg13g2_IOPadIn":
                if not source.endswith(f"g_link_pads[{chain}].u_pad_rx_data"):
                    fail(f"chain {chain}: starts at {source}")
                break
            else:
                fail(f"chain {chain}: {source} ({cell}) on the chain")
        order.reverse()
        edges = [clock_edge(name) for name in order]
        chains.append({"flops": order, "falling": edges, "lockups": lockups})

    # The clock divider, the flop behind the core_div2_clk buffer, is the one flop
    # that the stitching leaves off the chains.
    divider = None
    net = instances.get(DIVIDER_BUFFER, (None, {}))[1].get("A")
    while net in drivers:
        source, _pin = drivers[net]
        cell, pins = instances[source]
        if cell.startswith("sg13g2_sdf"):
            divider = source
            break
        if not cell.startswith("sg13g2_buf_"):
            break
        net = pins.get("A")
    missing = flops - seen - {divider}
    if missing:
        fail(f"netlist: {len(missing)} flops on no chain, first {sorted(missing)[0]}")
    if divider is not None and divider not in seen:
        print(f"off chain: {divider}, the clock divider")
    return chains


def latency(falling):
    """Shift cycles from applying a bit to strobing it at scan out.

    A bit applied in cycle 0 is taken by a falling flop half a cycle later and
    by a rising flop one cycle later. Each step between flops of the same edge
    adds a cycle and each step between edges half a cycle. The strobe comes
    after the falling edge of its cycle."""
    time = 0.5 if falling[0] else 1.0
    for previous, current in zip(falling, falling[1:]):
        time += 1.0 if previous == current else 0.5
    return int(time)


def write_bench(path, chain_count, cycles):
    with open(path, "w") as bench:
        bench.write(f"""// Generated by scripts/scan_shift.py: shift bench for mwf_chip
#include <cstdio>
#include <cstdlib>
#include "Vmwf_chip.h"
#include "verilated.h"

int main(int argc, char **argv) {{
    Verilated::commandArgs(argc, argv);
    FILE *in = fopen(argv[1], "r");
    FILE *out = fopen(argv[2], "w");
    if (!in || !out) return 2;
    Vmwf_chip *chip = new Vmwf_chip;
    chip->test_mode = 1;
    chip->scan_en = 1;
    chip->rst_n = 1;
    chip->spi_cs_n = 0;
    chip->spi_sclk = 0;
    chip->spi_mosi = 0;
    chip->rx_clk = 0;
    chip->rx_sof = 0;
    chip->rx_data = 0;
    chip->clk = 0;
    chip->eval();
    for (int cycle = 0; cycle < {cycles}; ++cycle) {{
        unsigned word;
        if (fscanf(in, "%x", &word) != 1) return 3;
        chip->clk = 1;           // 0 ns
        chip->eval();
        chip->rx_data = word;    // {INPUT_NS} ns
        chip->eval();
        chip->clk = 0;           // {PERIOD_NS // 2} ns
        chip->eval();
        fprintf(out, "%04x\\n", (unsigned)chip->tx_data);  // {STROBE_NS} ns
    }}
    fclose(out);
    delete chip;
    return 0;
}}
""")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with cell functions")
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Cell models
    models = os.path.join(args.work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in args.liberty)
    script += f"write_verilog -noattr {models}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    directions = read_models(models)

    instances = read_netlist(args.netlist)
    chains = trace_chains(instances, directions, args.chains)

    # Cells without a model (the SRAMs, bond pads, corners and fillers) become empty
    # shells. No chain passes through them.
    stubs = os.path.join(args.work, "stubs.v")
    with open(stubs, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py: empty shells of physical cells\n")
        for cell in sorted({cell for cell, _ in instances.values()} - set(directions)):
            pins = sorted({pin for kind, pins in instances.values() if kind == cell for pin in pins})
            handle.write(f"module {cell}({', '.join(pins)});\n")
            for pin in pins:
                handle.write(f"  input {pin};\n")
            handle.write("endmodule\n")

    # Pattern
    longest = max(latency(chain["falling"]) for chain in chains)
    cycles = longest + 200
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(args.chains)]
    stimulus = os.path.join(args.work, "stimulus.hex")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            word = sum(pattern[chain][cycle] << chain for chain in range(args.chains))
            handle.write(f"{word:04x}\n")

    # Build and run
    bench = os.path.join(args.work, "shift_bench.cpp")
    write_bench(bench, args.chains, cycles)
    build = os.path.join(args.work, "obj")
    log = os.path.join(args.work, "verilator.log")
    with open(log, "w") as handle:
        built = subprocess.run(["verilator", "--cc", "--exe", "--build", "-O1", "-j", str(args.threads),
                    "--top-module", "mwf_chip", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                                "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                                "-Wno-WIDTH", "-Wno-PINMISSING", "--Mdir", build, "-o", "shift_bench",
                                models, stubs, args.netlist, bench],
                               stdout=handle, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        fail(f"simulation: Verilator stopped, see {log}")
    response = os.path.join(args.work, "response.hex")
    subprocess.run([os.path.join(build, "shift_bench"), stimulus, response], check=True)
    with open(response) as handle:
        words = [int(line, 16) for line in handle.read().split()]
    if len(words) != cycles:
        fail(f"simulation: {len(words)} of {cycles} cycles written")

    # Compare
    failures = 0
    for chain, info in enumerate(chains):
        delay = latency(info["falling"])
        flops = len(info["flops"])
        falling = sum(info["falling"])
        late_falling = any(not previous and current
                           for previous, current in zip(info["falling"], info["falling"][1:]))
        wrong = [cycle for cycle in range(delay, cycles)
                 if (words[cycle] >> chain) & 1 != pattern[chain][cycle - delay]]
        text = (f"chain {chain:2d}: {flops} flops ({falling} falling), {info['lockups']} lockup latches, "
                f"{delay} shift cycles, ends on {info['flops'][-1]}")
        if late_falling:
            print(f"FAIL {text}: a falling-edge flop follows a rising-edge flop")
            failures += 1
        elif wrong:
            print(f"FAIL {text}: {len(wrong)} of {cycles - delay} bits wrong, first in cycle {wrong[0]}")
            failures += 1
        else:
            print(f"PASS {text}: {cycles - delay} bits returned")
    total = sum(len(info["flops"]) for info in chains)
    print(f"{args.chains} chains, {total} flops, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
