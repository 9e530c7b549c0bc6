"""Random and corner-case sums through the lane's scan, multiply-accumulate and normalizer."""

import argparse
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import mwf_model as model  # noqa: E402

EDGE_MANTISSAS = (-(1 << 19), (1 << 19) - 1, -(1 << 18), 1 << 18, (1 << 18) - 1, -(1 << 18) - 1, 1, -1, 0)


def mantissa(rng, normalized):
    choice = rng.random()
    if choice < 0.15:
        return rng.choice(EDGE_MANTISSAS)
    if normalized or choice < 0.6:
        value = rng.randrange(1 << 18, 1 << 19)
        return -value if rng.random() < 0.5 else value
    return rng.randrange(-(1 << 19), 1 << 19)


def entry(rng, exponent_range):
    if rng.random() < 0.05:
        return model.ZERO
    e = rng.randint(*exponent_range)
    mr = mantissa(rng, True)
    mi = mantissa(rng, rng.random() < 0.7) if rng.random() < 0.85 else 0
    if mr == 0 and mi == 0:
        mr = 1 << 18
    return (e, mr, mi)


def random_sum(rng, index):
    style = rng.random()
    if style < 0.1:
        exponent_range = (1, 8)
    elif style < 0.2:
        exponent_range = (250, 255)
    elif style < 0.3:
        exponent_range = (60, 70)
    elif style < 0.6:
        exponent_range = (110, 150)
    else:
        exponent_range = (1, 255)
    count = rng.choice((1, 1, 2, 2, 3, 4, 5, 10, 15))
    terms = []
    for _ in range(count):
        a = entry(rng, exponent_range)
        b = entry(rng, exponent_range)
        if style > 0.95:
            a = (a[0] or 200, -(1 << 19), -(1 << 19))
            b = (b[0] or 200, -(1 << 19), -(1 << 19))
        terms.append((a, b, rng.random() < 0.3, rng.random() < 0.3, rng.random() < 0.3, int(rng.random() < 0.2)))
    if style > 0.97:
        terms = [(model.ZERO, b, ca, cb, n, d) for (a, b, ca, cb, n, d) in terms]
    real = rng.random() < 0.25
    clamp = rng.random() < 0.25
    return {"context": index % 3 if rng.random() < 0.8 else rng.randint(0, 2), "terms": terms,
            "real": real, "clamp": clamp}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    sums = [random_sum(rng, index) for index in range(args.count)]
    path = os.path.join(args.work, "sum_vectors.txt")
    with open(path, "w") as handle:
        for s in sums:
            handle.write("%d %d %d %d\n" % (s["context"], int(s["real"]), int(s["clamp"]), len(s["terms"])))
            for a, b, ca, cb, n, d in s["terms"]:
                handle.write("%012x %012x %d %d %d %d\n" % (model.pack(a), model.pack(b), ca, cb, n, d))
    run = subprocess.run([args.bench, path], capture_output=True, text=True, timeout=600)
    results = [line.split() for line in run.stdout.splitlines() if line.startswith("R ")]
    passed = 0
    failed = 0
    if run.returncode != 0 or len(results) != len(sums):
        print("FAIL sum bench returned %d with %d results for %d sums" % (run.returncode, len(results), len(sums)))
        failed += 1
    for _, cycle, index, word, positive in results:
        s = sums[int(index) % len(sums)] if int(index) < len(sums) else None
        want = model.mac_sum(s["terms"], real=s["real"], clamp=s["clamp"])
        want_word = model.pack(want)
        got_positive = int(positive)
        if int(word, 16) == want_word and got_positive == int(want[1] > 0):
            passed += 1
        else:
            failed += 1
            if failed <= 10:
                print("FAIL sum %s: got %s want %012x (%s)" % (index, word, want_word, s))
    print("sums: %d random and corner-case sums" % len(sums))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
