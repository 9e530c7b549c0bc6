// Exhaustive check of mwf_reciprocal against recip() of the specification
#include <cstdint>
#include <cstdio>
#include <deque>
#include <vector>
#include "Vmwf_reciprocal.h"
#include "verilated.h"

static uint64_t reference(uint64_t d)
{
    uint64_t e = (d >> 40) & 0xff;
    int64_t mr = (d >> 20) & 0xfffff;
    if (mr & 0x80000) {
        mr -= 0x100000;
    }
    if (e == 0 || mr <= 0) {
        return 0;
    }
    uint64_t q = (1ull << 37) / (uint64_t)mr;
    uint64_t re;
    uint64_t rm;
    if (q < (1ull << 19)) {
        rm = q;
        re = 257 - e;
    } else {
        rm = 1ull << 18;
        re = 258 - e;
    }
    if (re > 255) {
        re = 255;
    }
    return (re << 40) | (rm << 20);
}

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    Vmwf_reciprocal top;
    std::vector<uint64_t> operands;

    // every normalized positive mantissa, exponent varied
    for (uint64_t m = 1u << 18; m < (1u << 19); m++) {
        uint64_t e = 1 + (m * 2654435761u >> 7) % 255;
        uint64_t mi = (m * 40503u) & 0xfffff;
        operands.push_back((e << 40) | (m << 20) | mi);
    }

    // every exponent at the edge mantissas, and the zero cases
    const uint64_t edges[] = {0x40000, 0x40001, 0x55555, 0x7ffff, 0x0, 0x80000, 0xfffff, 0xc0000};
    for (uint64_t m : edges) {
        for (uint64_t e = 0; e < 256; e++) {
            operands.push_back((e << 40) | (m << 20));
        }
    }

    top.clk = 0;
    top.rst_n = 0;
    top.operand_valid = 0;
    top.operand = 0;
    top.eval();
    top.rst_n = 1;
    top.eval();

    // result of the operand of cycle k is checked in cycle k + 10
    std::deque<int64_t> expect(10, -1);
    size_t next = 0;
    long passed = 0;
    long failed = 0;
    long cycle = 0;
    long last_issue = 0;
    while (next < operands.size() || cycle <= last_issue + 12) {
        bool valid = next < operands.size() && (cycle % 7) != 3;
        uint64_t operand = valid ? operands[next] : 0;
        top.operand_valid = valid;
        top.operand = operand;
        top.eval();

        int64_t want = expect.front();
        expect.pop_front();
        uint64_t got = top.result;
        if (want < 0) {
            if (got != 0) {
                if (failed < 10) {
                    printf("FAIL cycle %ld: result %012llx without an operand\n", cycle, (unsigned long long)got);
                }
                failed++;
            }
        } else if (got != (uint64_t)want) {
            if (failed < 10) {
                printf("FAIL cycle %ld: got %012llx want %012llx\n", cycle, (unsigned long long)got, (unsigned long long)want);
            }
            failed++;
        } else {
            passed++;
        }
        expect.push_back(valid ? (int64_t)reference(operand) : -1);
        if (valid) {
            next++;
            last_issue = cycle;
        }

        top.clk = 1;
        top.eval();
        top.clk = 0;
        top.eval();
        cycle++;
    }
    top.final();
    if (passed + failed != (long)operands.size()) {
        failed++;
    }
    printf("reciprocal: %zu operands\n", operands.size());
    printf("%ld passed, %ld failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
