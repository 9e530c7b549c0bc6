#!/usr/bin/env python3
"""Standard-cell power of the top-ranked power virus window and of the workload, and the
static drop at 1.25 times the virus's power.

  capture_power.py --odb ROUTED.odb --spef ROUTED.spef [--netlist NETLIST.v] [--build DIR]
  capture_power.py --ir --odb ROUTED.odb --spef ROUTED.spef [--build DIR] [--at-ring]
                   [--window workload --cells-mw P]
"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from types import SimpleNamespace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_maps  # noqa: E402
import virus_rank  # noqa: E402
from virus_rank import ROOT, SCRIPTS, say  # noqa: E402

REQUIRED_RATIO = 1.3
IR_MARGIN = 1.25
DROP_LIMIT_MV = 21.6
MIN_ANNOTATED = 0.99
SCOPE = "dut"
# Names under which the BIST enable register appears, from the synthesized netlist to the
# routed one; the bist window of the ranking opens on its rising edge.
BIST_NETS = ("u_core.u_mbist.bist_enable", "u_core/u_mbist/bist_enable", "u_core/bist_enable",
             "u_core.bist_enable")


def fail(name, text):
    say("FAIL", name, text)
    return 1


# Netlist and simulator

def write_netlist(odb, netlist, build):
    log = os.path.join(build, "netlist.log")
    env = dict(os.environ, ODB=odb, NETLIST=netlist)
    with open(log, "w") as out:
        run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1",
                              os.path.join(SCRIPTS, "capture_power_netlist.tcl")],
                             stdout=out, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    if run.returncode != 0 or not os.path.exists(netlist):
        say("FAIL", "netlist", f"cannot write the netlist of {odb}, see {log}")
        return False
    return True


def simulator(netlist, build, liberty, models):
    """Flat netlist, its fanout and a Verilator binary, each reused while its inputs stay."""
    flat_dir = os.path.join(build, "flat")
    os.makedirs(flat_dir, exist_ok=True)
    inputs = [netlist] + liberty
    flat = (virus_rank.cached(flat_dir, virus_rank.FLATTEN_RECIPE, inputs)
            or virus_rank.flatten(netlist, flat_dir, liberty))
    if flat is None:
        return None
    virus_rank.stamp(flat_dir, virus_rank.FLATTEN_RECIPE, inputs, flat)
    with open(flat[1]) as handle:
        design = json.load(handle)["modules"]["mwf_chip"]
    names = {name.lstrip("\\") for name in design["netnames"]}
    bist_net = next((name for name in BIST_NETS if name in names), None)
    if bist_net is None:
        say("FAIL", "netlist", f"no BIST enable net ({', '.join(BIST_NETS)}) in {netlist}")
        return None

    sim_dir = os.path.join(build, "sim")
    os.makedirs(sim_dir, exist_ok=True)
    inputs = [flat[0], os.path.join(SCRIPTS, "virus_rank_top.v"), os.path.join(ROOT, "tb", "mwf_chip_tb.v")] + models
    binary = virus_rank.cached(sim_dir, virus_rank.BUILD_RECIPE, inputs)
    binary = binary[0] if binary else virus_rank.build_binary("netlist", sim_dir, flat[0], models, bist_net)
    if binary is None:
        return None
    virus_rank.stamp(sim_dir, virus_rank.BUILD_RECIPE, inputs, [binary])
    return binary, flat[1], design


def pins_by_bit(design):
    """Every cell pin and top-level port on each net bit, named as OpenSTA names them."""
    pins = {}
    for cell_name, cell in design["cells"].items():
        cell_name = cell_name.lstrip("\\")
        for port, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    suffix = f"[{index}]" if len(bits) > 1 else ""
                    pins.setdefault(bit, []).append(f"{cell_name}/{port}{suffix}")
    for port_name, port in design["ports"].items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                suffix = f"[{index}]" if len(bits) > 1 else ""
                pins.setdefault(bit, []).append(f"{port_name.lstrip(chr(92))}{suffix}")
    return pins


# Windows

def run_window(candidate, binary, build, label):
    """Simulates one window into a VCD file and returns it with the window's start and end in ns."""
    name, test, kind, frame, offset, length = candidate
    vcd = os.path.join(build, f"{label}.raw.vcd")
    command = [binary, f"+window={kind}", f"+window_frame={frame}", f"+window_offset_ns={offset}",
               f"+window_ns={length}", f"+vcd={vcd}"]
    if kind == "capture":
        command += [f"+verilator+seed+{test}", "+verilator+rand+reset+2", "+test=workload"]
    else:
        command += [f"+test={test}", "+period_ns=7.3982"]
    log = os.path.join(build, f"{label}.log")
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=virus_rank.SIM_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    with open(log) as lines:
        marks = [line.split() for line in lines if line.startswith("WINDOW ")]
    starts = [float(mark[2]) for mark in marks if mark[1] == "start"]
    ends = [float(mark[2]) for mark in marks if mark[1] == "end"]
    if status != 0 or not starts or not ends or not os.path.exists(vcd):
        return None, f"simulation {status}, window marks {len(starts)} and {len(ends)} (see {log})"
    return (vcd, starts[0], ends[0]), log


def convert(raw, out_path, weights_by_name, pins, end_ns):
    """Rewrites a window's VCD for read_vcd: one 1-bit variable per cell pin and port, named
    by its full name, so that OpenSTA annotates every pin of a net rather than none.

    The simulation traces nets of the flat logic, and read_vcd matches variables to pins
    only. Each net bit takes one new code, shared by all the pins on it. The last time stamp
    is the window's end, because read_vcd takes the span from the first to the last stamp.
    """
    timescale_ps = None
    scope = []
    claimed = {}
    codes = {}
    widths = {}
    with open(raw) as stream, open(out_path, "w") as out:
        header = []
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
            header.append(line)
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var":
                width, code, reference = int(fields[2]), fields[3], fields[4]
                if "dut" not in scope:
                    continue
                inner = scope[scope.index("dut") + 1:]
                name = ".".join(inner + [reference]).lstrip("\\")
                for position in range(width):
                    index = width - 1 - position
                    entry = weights_by_name.get((name, index if width > 1 else None))
                    if entry is None and width == 1:
                        entry = weights_by_name.get((name, 0))
                    if entry is None:
                        continue
                    bit = entry[0]
                    if bit in claimed:
                        continue
                    claimed[bit] = (code, position)
                    codes.setdefault(code, {})[position] = bit
                    widths[code] = width
        text = "".join(header)
        match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
        if not match:
            raise ValueError(f"{raw} has no time scale")
        timescale_ps = int(match.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0,
                                               "fs": 1e-3}[match.group(2)]

        # Header
        new_code = {}
        out.write(f"$comment Generated by scripts/capture_power.py from {os.path.basename(raw)} $end\n")
        out.write(f"$timescale {match.group(1)}{match.group(2)} $end\n$scope module {SCOPE} $end\n")
        variables = 0
        for number, bit in enumerate(sorted(claimed)):
            identifier = vcd_identifier(number)
            new_code[bit] = identifier
            for pin in pins.get(bit, []):
                out.write(f"$var wire 1 {identifier} {pin} $end\n")
                variables += 1
        out.write("$upscope $end\n$enddefinitions $end\n")

        # Value changes, bit by bit
        last = {}
        end_stamp = round(end_ns * 1000.0 / timescale_ps)
        stamp = None
        for line in stream:
            head = line[0]
            if head == "#":
                stamp = int(line[1:])
                out.write(line)
            elif head in "01xzXZ":
                code = line[1:].rstrip("\n")
                positions = codes.get(code)
                if positions is None:
                    continue
                bit = positions[0]
                emit(out, last, new_code[bit], head.lower())
            elif head == "b":
                value, code = line[1:].split()
                positions = codes.get(code)
                if positions is None:
                    continue
                value = value.rjust(widths[code], "0")
                for position, bit in positions.items():
                    emit(out, last, new_code[bit], value[position].lower())
        if stamp is None:
            raise ValueError(f"{raw} holds no time stamp")
        if end_stamp > stamp:
            out.write(f"#{end_stamp}\n")
    return len(claimed), variables


def vcd_identifier(number):
    characters = []
    while True:
        number, digit = divmod(number, 94)
        characters.append(chr(33 + digit))
        if number == 0:
            return "".join(characters)


def emit(out, last, identifier, value):
    if last.get(identifier) != value:
        last[identifier] = value
        out.write(f"{value}{identifier}\n")


# Power

def report_power(label, odb, spef, sdc, vcd, build):
    log = os.path.join(build, f"power_{label}.log")
    env = dict(os.environ, ODB=odb, SPEF=spef, SDC=sdc, VCD=vcd, SCOPE=SCOPE,
               LIBS=" ".join(str(lib) for lib in ir_maps.slow_libs()))
    with open(log, "w") as out:
        run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1",
                              os.path.join(SCRIPTS, "capture_power.tcl")],
                             stdout=out, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    return run.returncode, log


def read_power(log):
    """Groups of report_power in W, and the annotation counts printed before it."""
    with open(log) as handle:
        text = handle.read()
    if re.search(r"^(\[ERROR|Error|ERROR)", text, re.M):
        raise ValueError(f"{log} reports an error")
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                groups[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError:
                raise ValueError(f"{log}: cannot read '{line}'")
    if "Total" not in groups:
        raise ValueError(f"{log} has no power table")
    for value in (value for row in groups.values() for value in row):
        if not math.isfinite(value):
            raise ValueError(f"{log}: power is not a number")
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    drivers = re.search(r"^UNEXTRACTED (\d+) OUTSIDE (\d+)", text, re.M)
    pins = re.search(r"^PINS (\d+) UNANNOTATED (\d+)", text, re.M)
    if not annotated or not drivers or not pins:
        raise ValueError(f"{log} lacks the activity or parasitics annotation counts")
    zero = [0.0] * 4
    macro, pad, total = groups.get("Macro", zero), groups.get("Pad", zero), groups["Total"]
    return {"cells_w": total[3] - macro[3] - pad[3], "cells_leakage_w": total[2] - macro[2] - pad[2],
            "clock_w": groups.get("Clock", zero)[3], "macro_w": macro[3], "pad_w": pad[3],
            "total_w": total[3], "annotated": int(annotated.group(1)),
            "unannotated_drivers": int(drivers.group(1)), "pins": int(pins.group(1)),
            "unannotated_pins": int(pins.group(2))}


def measure(args):
    for path in (args.odb, args.spef) + ((args.netlist,) if args.netlist else ()):
        if not os.path.exists(path):
            return fail("inputs", f"cannot read {path}")
    build = os.path.abspath(args.build)
    results = os.path.abspath(args.results or args.build)
    os.makedirs(results, exist_ok=True)
    candidates = virus_rank.read_candidates(args.candidates)
    workload = [candidate for candidate in candidates if candidate[1] == "workload" and candidate[2] == "frame"]
    if not workload:
        return fail("candidates", f"no test=workload frame window in {args.candidates}")
    liberty, models = virus_rank.libraries()
    for path in liberty + models + [str(lib) for lib in ir_maps.slow_libs()]:
        if not os.path.exists(path):
            return fail("models", f"cannot read {path}")

    # Netlist of the database, unless the flow wrote one beside it
    netlist = os.path.abspath(args.netlist) if args.netlist else os.path.join(build, "netlist.v")
    if not args.netlist:
        stale = not os.path.exists(netlist) or os.path.getmtime(netlist) < os.path.getmtime(args.odb)
        if stale and not write_netlist(os.path.abspath(args.odb), netlist, build):
            return 1
    made = simulator(netlist, build, liberty, models)
    if made is None:
        return 1
    binary, flat_json, design = made
    bit_weights, bit_names, cell_count = virus_rank.fanout_weights(flat_json)
    table = {key: (bit, weight) for bit, weight in bit_weights.items() for key in bit_names.get(bit, [])}
    scan_flops = sum(1 for cell in design["cells"].values() if cell["type"].startswith("sg13g2_sdf"))
    say("INFO", "netlist", f"{netlist}: {cell_count} cells, {scan_flops} scan flops")
    if scan_flops == 0:
        say("INFO", "capture_netlist", "no scan flops: the capture window captures the functional logic "
            "from random register values, as on an unstitched netlist")

    # Ranking on this netlist
    measured = {}
    failures = 0
    binaries = {"capture": binary, "bench": binary}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        jobs = [pool.submit(virus_rank.run_candidate, candidate, binaries, results, table) for candidate in candidates]
        for candidate, job in zip(candidates, jobs):
            name, result, note = job.result()
            if result is None:
                say("FAIL", name, note)
                failures += 1
                continue
            covered = sum(1 for bit, keys in bit_names.items() if any(key in result["matched"] for key in keys))
            coverage = covered / max(1, len(bit_weights))
            if coverage < virus_rank.MIN_COVERAGE or result["length"] <= 0:
                say("FAIL", name, f"{100 * coverage:.1f}% of driven net bits traced")
                failures += 1
                continue
            measured[name] = (candidate, result)
    if failures:
        return fail("virus_rank", f"{failures} of {len(candidates)} candidates could not be measured")
    ranked = sorted(measured.values(), key=lambda item: item[1]["wsa"] / item[1]["length"], reverse=True)
    for rank, (candidate, result) in enumerate(ranked, 1):
        say("INFO", f"rank_{rank}", f"{candidate[0]} ({candidate[2]}) {result['wsa'] / result['length']:.1f} "
            f"weighted toggles per ns")
    virus = ranked[0][0]
    load = workload[0]

    # Activity and power of both windows
    pins = pins_by_bit(design)
    figures = {}
    windows = {}
    for role, candidate in (("virus", virus), ("workload", load)):
        label = f"{role}_{candidate[0]}"
        window, note = run_window(candidate, binary, results, label)
        if window is None:
            return fail(label, note)
        raw, start_ns, end_ns = window
        vcd = os.path.join(results, f"{label}.vcd")
        try:
            nets, variables = convert(raw, vcd, table, pins, end_ns)
        except (OSError, ValueError, KeyError) as error:
            return fail(label, f"cannot convert {raw}: {error}")
        os.remove(raw)
        size = os.path.getsize(vcd)
        if size > 2 * 1024 ** 3:
            return fail(label, f"{vcd} is {size / 1024 ** 3:.1f} GB")
        sdc = os.path.join(ROOT, "constraints", "capture.sdc" if candidate[2] == "capture" else
                           "bist.sdc" if candidate[2] == "bist" else "func.sdc")
        windows[role] = (label, candidate, vcd, start_ns, end_ns, nets, variables, sdc)

    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {role: pool.submit(report_power, label, os.path.abspath(args.odb), os.path.abspath(args.spef),
                                  sdc, vcd, results)
                for role, (label, _, vcd, _, _, _, _, sdc) in windows.items()}
    for role, (label, candidate, vcd, start_ns, end_ns, nets, variables, sdc) in windows.items():
        status, log = jobs[role].result()
        try:
            power = read_power(log)
        except (OSError, ValueError) as error:
            return fail(f"power_{label}", str(error))
        if status != 0:
            return fail(f"power_{label}", f"openroad exit {status}, see {log}")
        if power["unannotated_drivers"] > 0:
            return fail(f"power_{label}", f"{power['unannotated_drivers']} drivers without parasitics in {args.spef}")
        share = 1.0 - power["unannotated_pins"] / max(1, power["pins"])
        if power["annotated"] < variables * MIN_ANNOTATED or share < MIN_ANNOTATED:
            return fail(f"power_{label}", f"{power['annotated']} of {variables} pins in the VCD found, "
                        f"{100 * share:.1f}% of the design's pins annotated, see {log}")
        power.update(window=candidate[0], kind=candidate[2], start_ns=start_ns, length_ns=end_ns - start_ns,
                     vcd=vcd, vcd_bytes=os.path.getsize(vcd), sdc=os.path.relpath(sdc, ROOT), log=log)
        figures[role] = power
        say("PASS", f"power_{label}", f"{1e3 * power['cells_w']:.1f} mW standard cells ({1e3 * power['clock_w']:.1f} "
            f"mW clock tree), {1e3 * power['macro_w']:.2f} mW SRAMs and {1e3 * power['pad_w']:.1f} mW pads apart, "
            f"over {end_ns - start_ns:.1f} ns from {start_ns:.1f} ns, {100 * share:.1f}% of pins annotated")

    # Ratio
    ratio = figures["virus"]["cells_w"] / figures["workload"]["cells_w"]
    record = {"odb": os.path.abspath(args.odb), "odb_mtime": os.path.getmtime(args.odb),
              "spef": os.path.abspath(args.spef), "spef_mtime": os.path.getmtime(args.spef),
              "netlist": netlist, "scan_flops": scan_flops, "ratio": ratio, **figures}
    with open(os.path.join(results, "power.json"), "w") as out:
        json.dump(record, out, indent=1)
    state = "PASS" if ratio >= REQUIRED_RATIO else "FAIL"
    say(state, "power_virus_ratio", f"{virus[0]} takes {ratio:.2f} times the standard-cell power of "
        f"workload, at least {REQUIRED_RATIO} required")
    return 0 if state == "PASS" else 1


# Drop

ACTIVITY_TCL = """\
# Generated by scripts/capture_power.py: activity of window {window}, every pin scaled by {scale:.6f}
# so that the standard cells take {target_mw:.2f} mW, {margin} times the window's {power_mw:.2f} mW
set_case_analysis {test_mode} [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
read_vcd -scope {scope} {vcd}

# Read every activity before setting any, since each setting starts the propagation anew
set annotated {{}}
foreach pin [get_pins -hierarchical *] {{
  lassign [get_property $pin activity] density duty origin
  if {{ $origin eq "vcd" }} {{
    lappend annotated $pin $density $duty
  }}
}}
foreach {{pin density duty}} $annotated {{
  sta::set_power_pin_activity $pin [expr {{$density * {scale}}}] $duty
}}
puts "SCALED [expr {{[llength $annotated] / 3}}] pins"

# Clock pins take their clock's activity over the VCD's, so the clocks are sped up alike
foreach clock [all_clocks] {{
  if {{ ![get_property $clock is_generated] }} {{
    set period [expr {{[get_property $clock period] / {scale}}}]
    create_clock -name [get_name $clock] -period $period [get_property $clock sources]
  }}
}}
"""

# At a stated power the clocks keep their period, as in a bench run, and only the data
# activity is scaled. Power is linear in it, so two trial settings give the scale.
HELD_CLOCK_TCL = """\
# Generated by scripts/capture_power.py: activity of window {window}, data pins scaled so that
# the standard cells take {target_mw:.2f} mW with the clocks at their SDC period
set_case_analysis {test_mode} [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
read_vcd -scope {scope} {vcd}

set annotated {{}}
foreach pin [get_pins -hierarchical *] {{
  lassign [get_property $pin activity] density duty origin
  if {{ $origin eq "vcd" }} {{
    lappend annotated $pin $density $duty
  }}
}}

proc cell_power {{}} {{
  sta::redirect_string_begin
  report_power
  set rows [sta::redirect_string_end]
  set power 0.0
  foreach line [split $rows "\\n"] {{
    switch -- [lindex $line 0] {{
      Total {{ set power [expr {{$power + [lindex $line 4]}}] }}
      Macro - Pad {{ set power [expr {{$power - [lindex $line 4]}}] }}
    }}
  }}
  return $power
}}

proc scale_activity {{annotated scale}} {{
  foreach {{pin density duty}} $annotated {{
    sta::set_power_pin_activity $pin [expr {{$density * $scale}}] $duty
  }}
}}

scale_activity $annotated 1.0
set single [cell_power]
scale_activity $annotated 2.0
set double [cell_power]
set scale [expr {{1.0 + ({target_w} - $single) / ($double - $single)}}]
if {{ $scale <= 0.0 }} {{
  puts "ERROR: {target_mw:.2f} mW needs a data scale of $scale"
  exit 1
}}
scale_activity $annotated $scale
puts "SCALED [expr {{[llength $annotated] / 3}}] pins by [format %.4f $scale]"
"""


def drop(args):
    results = os.path.abspath(args.results or args.build)
    record_path = os.path.join(results, "power.json")
    for path in (args.odb, args.spef, args.config, record_path):
        if not os.path.exists(path):
            return fail("ir_capture", f"cannot read {path}")
    with open(record_path) as handle:
        record = json.load(handle)
    if (record["odb"] != os.path.abspath(args.odb) or record["odb_mtime"] != os.path.getmtime(args.odb)
            or record["spef"] != os.path.abspath(args.spef) or record["spef_mtime"] != os.path.getmtime(args.spef)):
        return fail("ir_capture", f"{record_path} was measured on another database or SPEF")
    window = record[args.window]
    if not os.path.exists(window["vcd"]):
        return fail("ir_capture", f"cannot read {window['vcd']}")

    # Activity scaled to the target power; leakage does not scale
    work = os.path.join(results, args.prefix)
    os.makedirs(work, exist_ok=True)
    activity = os.path.join(work, "activity.tcl")
    test_mode = 1 if window["kind"] == "capture" else 0
    if args.cells_mw is None:
        target = IR_MARGIN * window["cells_w"]
        dynamic = window["cells_w"] - window["cells_leakage_w"]
        scale = (target - window["cells_leakage_w"]) / dynamic
        text = ACTIVITY_TCL.format(window=window["window"], scale=scale, target_mw=1e3 * target, margin=IR_MARGIN,
                                   power_mw=1e3 * window["cells_w"], scope=SCOPE, vcd=window["vcd"], test_mode=test_mode)
        note = f"activity scaled by {scale:.4f}"
    else:
        target = 1e-3 * args.cells_mw
        text = HELD_CLOCK_TCL.format(window=window["window"], target_mw=args.cells_mw, target_w=repr(target),
                                     scope=SCOPE, vcd=window["vcd"], test_mode=test_mode)
        note = "data activity scaled with the clocks held"
    with open(activity, "w") as out:
        out.write(text)
    say("INFO", "ir_capture", f"{window['window']} {note} to {1e3 * target:.1f} mW of standard cells, "
        f"sources {'moved onto the ring' if args.at_ring else 'at the pads'}")

    maps = SimpleNamespace(config=args.config, odb=os.path.abspath(args.odb), activity=activity,
                           spef=os.path.abspath(args.spef), at_ring=args.at_ring, work=work, out=args.out,
                           prefix=args.prefix, full_scale_mv=None, threads=args.threads)
    try:
        ir_maps.analyze(maps)
        ir_maps.render(maps)
        drops = {net: max(value for _, _, value in ir_maps.read_drops(os.path.join(work, f"{net}.voltage.csv"), net))
                 for net in ("VDD", "VSS")}
    except ir_maps.MapError as error:
        log = os.path.join(work, "ir_maps.log")
        errors = []
        if os.path.exists(log):
            with open(log) as handle:
                errors = [line.strip() for line in handle if line.startswith(("ERROR", "[ERROR"))]
        return fail("ir_capture", "; ".join(errors[:3] + [str(error)]))

    # The power the analysis used must be the target, and the grid must carry the standard
    # cells and SRAMs with the pads left out
    try:
        used, macros = read_group_power(os.path.join(work, "power.rpt"))
    except (OSError, ValueError) as error:
        return fail("ir_capture", str(error))
    with open(os.path.join(work, "ir_maps.log")) as handle:
        text = handle.read()
    scaled = re.search(r"^SCALED (\d+) pins", text, re.M)
    if not scaled or int(scaled.group(1)) == 0 or abs(used / target - 1.0) > 0.01:
        return fail("ir_capture", f"the analysis used {1e3 * used:.1f} mW of standard cells against "
                    f"{1e3 * target:.1f} mW, see {work}/ir_maps.log")
    solved = [float(value) for value in re.findall(r"^Total power\s*:\s*(\S+) W", text, re.M)]
    if len(solved) != 2 or any(abs(value / (used + macros) - 1.0) > 0.01 for value in solved):
        return fail("ir_capture", f"the grid carried {', '.join(f'{1e3 * value:.1f}' for value in solved)} mW "
                    f"against {1e3 * (used + macros):.1f} mW of standard cells and SRAMs, see {work}/ir_maps.log")
    failures = 0
    for net, worst in drops.items():
        state = "PASS" if worst <= DROP_LIMIT_MV else "FAIL"
        failures += state == "FAIL"
        say(state, f"ir_capture_{net.lower()}", f"{worst:.2f} mV ({worst / ir_maps.SUPPLY_V / 10:.2f}%) at "
            f"{1e3 * used:.1f} mW of standard cells, at most {DROP_LIMIT_MV} mV")
    return 1 if failures else 0


def read_group_power(path):
    """Standard-cell and SRAM power of a report_power table, in W."""
    with open(path) as handle:
        rows = {fields[0]: fields for fields in (line.split() for line in handle) if fields}
    try:
        macros = float(rows.get("Macro", [0] * 5)[4])
        return float(rows["Total"][4]) - macros - float(rows.get("Pad", [0] * 5)[4]), macros
    except (KeyError, IndexError, ValueError):
        raise ValueError(f"{path} has no power table")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--spef", required=True, help="its extracted parasitics")
    parser.add_argument("--netlist", help="the database's netlist; else written from --odb")
    parser.add_argument("--candidates", default=os.path.join(SCRIPTS, "virus_rank_candidates.txt"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "ownchecks", "capture_power"))
    parser.add_argument("--results", help="folder of the windows, reports and drop run; default --build")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--ir", action="store_true", help="drop at 1.25 times the measured virus power")
    parser.add_argument("--window", choices=("virus", "workload"), default="virus",
                        help="measured window whose activity the drop run takes")
    parser.add_argument("--cells-mw", type=float,
                        help="standard-cell power of the drop run, with the clocks held; default 1.25 times the window's")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "mwf_chip.toml"))
    parser.add_argument("--at-ring", action="store_true", help="move sources without metal onto the core ring")
    parser.add_argument("--out", default=os.path.join(ROOT, "runs"))
    parser.add_argument("--prefix", default="ir_capture")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    return drop(args) if args.ir else measure(args)


if __name__ == "__main__":
    sys.exit(main())
