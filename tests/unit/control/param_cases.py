#!/usr/bin/env python3
"""Writes parameter cases for the SPI register bench: L, M, H and the model's derived set."""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import mwf_model  # noqa: E402

EDGE_L = [0x0000, 0x8000, 0xBFFF, 0xC000, 0xC001, 0xE000, 0xFD71, 0xFFEF, 0xFFF0, 0xFFF1, 0xFFFF]
EDGE_M = [0x0000, 0x0001, 0x003F, 0x0040, 0x0041, 0x1000, 0x8000, 0xFFFF]
EDGE_H = [0x0000, 0x0001, 0x2000, 0x8000, 0xFFFE, 0xFFFF]


def main():
    out_path = sys.argv[1]
    rng = random.Random(7)
    cases = [(mwf_model.L_RESET, mwf_model.M_RESET, mwf_model.H_RESET)]
    for index in range(max(len(EDGE_L), len(EDGE_M), len(EDGE_H))):
        cases.append((EDGE_L[index % len(EDGE_L)], EDGE_M[index % len(EDGE_M)], EDGE_H[index % len(EDGE_H)]))
    for _ in range(12):
        cases.append((rng.randrange(0x10000), rng.randrange(0x10000), rng.randrange(0x10000)))
    with open(out_path, "w") as handle:
        for l_reg, m_reg, h_reg in cases:
            packed = mwf_model.pack_params(mwf_model.derive_params(l_reg, m_reg, h_reg))
            handle.write("%04x%04x%04x%084x\n" % (l_reg, m_reg, h_reg, packed))
    print(len(cases))


if __name__ == "__main__":
    main()
