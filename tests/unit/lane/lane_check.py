"""Runs real bins through the lane bench and compares them exactly with the model.

Checked for every bin: y, the entries written back to the banks, and every
working store value of the bin against the model's trace (as a multiset, so the
check does not depend on the schedule's addresses). The final bank contents
are compared at the end.
"""

import argparse
import collections
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mwf_model as model  # noqa: E402

BINS = 8


def random_samples(rng, kind):
    if kind == "silent":
        return [(0, 0)] * model.MICS
    if kind == "loud":
        return [(rng.choice((-32768, 32767, -32767)), rng.choice((-32768, 32767, 0))) for _ in range(model.MICS)]
    scale = rng.choice((40, 400, 4000, 20000))
    base = (rng.gauss(0, scale), rng.gauss(0, scale))
    samples = []
    for _ in range(model.MICS):
        re = int(max(-32768, min(32767, base[0] * rng.uniform(0.5, 1.5) + rng.gauss(0, scale / 4))))
        im = int(max(-32768, min(32767, base[1] * rng.uniform(0.5, 1.5) + rng.gauss(0, scale / 4))))
        samples.append((re, im))
    return samples


def frame_words(samples):
    words = []
    for word in range(2):
        value = 0
        for m in (2 * word, 2 * word + 1):
            for part in samples[m]:
                value = (value << 16) | (part & 0xFFFF)
        words.append(value)
    return words


def initial_state(rng, index):
    """A spread of bin states: reset, learned, at the P ceiling, near an indefinite P."""
    p = model.reset_p()
    r = model.reset_r()
    params = model.derive_params()
    if index in (1, 2, 3, 6):
        # learn for a while on random data
        for _ in range(40):
            x = random_samples(rng, "normal")
            speech = rng.random() < 0.4
            result = model.run_bin(p, r, x, speech, params)
            p, r = result.p, result.r
    if index == 3:
        p = [(min(e + 30, 200), mr, mi) if e else (0, 0, 0) for (e, mr, mi) in p]
        p[0] = (175, 0x40000, 0)
    if index == 6:
        for b, (i, j) in enumerate(model.PAIR_OF):
            if i != j:
                e, mr, mi = p[b]
                p[b] = (max(e, p[0][0]) + 4, 0x7FFFF if mr >= 0 else -0x80000, mi)
    return p, r


def build(rng, frames, gaps):
    params = [model.derive_params(),
              model.derive_params(0xC123, 0x0031, 0xE000)]
    states = {}
    initial = {}
    for k in range(BINS):
        states[k] = initial_state(rng, k)
        initial[k] = states[k]
    periods = []
    expected = []
    for frame in range(frames):
        parity = frame % 2
        for k in range(BINS):
            if k == 4:
                kind = "silent"
            elif k == 5:
                kind = "loud"
            else:
                kind = "normal"
            samples = random_samples(rng, kind)
            speech = rng.random() < 0.5
            if frame == 0:
                speech = k % 2 == 1
            p, r = states[k]
            result = model.run_bin(p, r, samples, speech, params[parity], trace=True)
            states[k] = (result.p, result.r)
            if gaps and rng.random() < 0.1:
                periods.append(None)
            periods.append((k, parity, speech, frame_words(samples)))
            expected.append({"bin": k, "parity": parity, "speech": speech, "result": result,
                             "period": len(periods) - 1})
    return params, initial, states, periods, expected


def write_vectors(path, params, initial, periods):
    with open(path, "w") as handle:
        for parity in range(2):
            words = " ".join("%012x" % model.pack(params[parity][name]) for name in model.PARAM_NAMES)
            handle.write("PARAMS %d %s\n" % (parity, words))
        for k, (p, r) in initial.items():
            for b in range(model.BANKS):
                handle.write("BANK %d %d %012x\n" % (b, k, model.pack(p[b])))
                handle.write("BANK %d %d %012x\n" % (b, 128 + k, model.pack(r[b])))
        for period in periods:
            if period is None:
                handle.write("PERIOD 0 0 0 0 0 0\n")
            else:
                k, parity, speech, words = period
                handle.write("PERIOD 1 %d %d %d %016x %016x\n" % (k, parity, int(speech), words[0], words[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=6)
    parser.add_argument("--gaps", action="store_true", help="leave some periods empty")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    params, initial, final, periods, expected = build(rng, args.frames, args.gaps)
    vectors = os.path.join(args.work, "lane_vectors_%d.txt" % args.seed)
    write_vectors(vectors, params, initial, periods)
    run = subprocess.run([args.bench, vectors], capture_output=True, text=True, timeout=600)
    if run.returncode != 0:
        print("FAIL bench exited with %d" % run.returncode)
        print(run.stderr[-2000:])
        print("0 passed, 1 failed")
        return 1
    lines = run.stdout.splitlines()
    with open(os.path.join(args.work, "lane_output_%d.txt" % args.seed), "w") as handle:
        handle.write(run.stdout)

    passed = 0
    failed = 0

    def check(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            if failed <= 20:
                print("FAIL " + text)

    errors = [line for line in lines if line.startswith("ERROR")]
    check(not errors, "bench errors: %s" % errors[:5])
    done = [line for line in lines if line.startswith("DONE")]
    check(len(done) == 1, "bench did not finish")

    # y of every bin, in dispatch order
    ys = [line.split() for line in lines if line.startswith("Y ")]
    check(len(ys) == len(expected), "%d y outputs for %d bins" % (len(ys), len(expected)))
    for index, item in enumerate(expected):
        want = [entry for name, entry in item["result"].trace if name == "Y"]
        want = model.pack(want[0]) if want else None
        if index >= len(ys):
            break
        _, cycle, bin_number, parity, entry = ys[index]
        got = (int(bin_number), int(parity), int(entry, 16))
        check(got == (item["bin"], item["parity"], want),
              "y of bin %d (%s, parity %d): got %s want %012x" %
              (item["bin"], "speech" if item["speech"] else "noise", item["parity"], got, want))

    # written-back entries, per bank address in time order
    got_writes = collections.defaultdict(list)
    for line in lines:
        if line.startswith("W "):
            _, cycle, bank, address, data = line.split()
            got_writes[(int(bank), int(address))].append(int(data, 16))
    want_writes = collections.defaultdict(list)
    for item in expected:
        result = item["result"]
        for b in range(model.BANKS):
            if item["speech"]:
                want_writes[(b, 128 + item["bin"])].append(model.pack(result.r[b]))
            else:
                want_writes[(b, item["bin"])].append(model.pack(result.p[b]))
    for key in sorted(set(got_writes) | set(want_writes)):
        check(got_writes.get(key) == want_writes.get(key),
              "bank %d address %d written %s, want %s" %
              (key[0], key[1], [hex(v) for v in got_writes.get(key, [])], [hex(v) for v in want_writes.get(key, [])]))

    # every working store value of every bin
    starts = {}
    for item in expected:
        starts.setdefault(item["bin"], []).append(item)
    got_values = collections.defaultdict(collections.Counter)
    first_period = 20
    for line in lines:
        if line.startswith("S "):
            _, cycle, bin_number, address, data = line.split()
            cycle = int(cycle)
            bin_number = int(bin_number)
            owner = None
            for item in starts.get(bin_number, []):
                begin = first_period + 96 * item["period"]
                if begin <= cycle < begin + 288:
                    owner = id(item)
            got_values[owner][int(data, 16)] += 1
    check(None not in got_values, "working store writes outside any bin: %d" % sum(got_values.get(None, {}).values()))
    for item in expected:
        want = collections.Counter(model.pack(entry) for name, entry in item["result"].trace if name != "Y")
        got = got_values.get(id(item), collections.Counter())
        missing = want - got
        extra = got - want
        check(not missing and not extra,
              "working store of bin %d (%s): %d values missing, %d extra, e.g. %s / %s" %
              (item["bin"], "speech" if item["speech"] else "noise", sum(missing.values()),
               sum(extra.values()), [hex(v) for v in list(missing)[:3]], [hex(v) for v in list(extra)[:3]]))

    # final bank contents
    memory = {}
    for line in lines:
        if line.startswith("M "):
            _, bank, address, data = line.split()
            memory[(int(bank), int(address))] = int(data, 16)
    for k, (p, r) in final.items():
        for b in range(model.BANKS):
            check(memory.get((b, k)) == model.pack(p[b]), "final P[%d] of bin %d" % (b, k))
            check(memory.get((b, 128 + k)) == model.pack(r[b]), "final Ry[%d] of bin %d" % (b, k))

    kinds = collections.Counter(("speech" if item["speech"] else "noise") for item in expected)
    flags = collections.Counter()
    for item in expected:
        f = item["result"].flags
        flags["diag failed"] += bool(f["diag_fail"])
        flags["at ceiling"] += any(f["ceiling"])
        flags["t <= 0"] += f["pos"] is False
    print("lane seed %d: %d bins (%d noise, %d speech, %d empty periods; %s)" %
          (args.seed, len(expected), kinds["noise"], kinds["speech"], periods.count(None),
           ", ".join("%s %d" % item for item in sorted(flags.items()))))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
