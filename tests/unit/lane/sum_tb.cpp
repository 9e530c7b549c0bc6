// Sum bench: scans and issues sums back to back in three contexts, and prints each result
#include <cstdint>
#include <cstdio>
#include <vector>
#include "Vsum_bench.h"
#include "verilated.h"

struct Term {
    uint64_t a;
    uint64_t b;
    int conj_a;
    int conj_b;
    int neg;
    int dbl;
};

struct Sum {
    int context;
    int real;
    int clamp;
    std::vector<Term> terms;
};

struct Slot {
    bool scan = false;
    bool issue = false;
    int sum = 0;
    int term = 0;
};

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        fprintf(stderr, "usage: sum_tb VECTORS\n");
        return 2;
    }
    FILE *in = fopen(argv[1], "r");
    if (!in) {
        return 2;
    }
    std::vector<Sum> sums;
    Sum sum;
    int count;
    while (fscanf(in, "%d %d %d %d", &sum.context, &sum.real, &sum.clamp, &count) == 4) {
        sum.terms.clear();
        for (int i = 0; i < count; i++) {
            Term term;
            unsigned long long a;
            unsigned long long b;
            if (fscanf(in, "%llx %llx %d %d %d %d", &a, &b, &term.conj_a, &term.conj_b, &term.neg, &term.dbl) != 6) {
                return 2;
            }
            term.a = a;
            term.b = b;
            sum.terms.push_back(term);
        }
        sums.push_back(sum);
    }
    fclose(in);

    // each sum is scanned two terms a word while an earlier one issues, at most
    // two sums of a context scanned ahead of the issue; gaps every few sums
    std::vector<Slot> scan_slots;
    std::vector<Slot> issue_slots;
    std::vector<long> first_issue;
    long scan_time = 0;
    long issue_time = 0;
    for (size_t s = 0; s < sums.size(); s++) {
        if (s % 5 == 4) {
            scan_time += 2;
        }
        if (s >= 2 && scan_time <= first_issue[s - 2]) {
            scan_time = first_issue[s - 2] + 1;
        }
        for (size_t t = 0; t < sums[s].terms.size(); t += 2) {
            scan_slots.resize(scan_time + 1);
            scan_slots[scan_time].scan = true;
            scan_slots[scan_time].sum = s;
            scan_slots[scan_time].term = t;
            scan_time++;
        }
        if (issue_time < scan_time) {
            issue_time = scan_time;
        }
        first_issue.push_back(issue_time);
        for (size_t t = 0; t < sums[s].terms.size(); t++) {
            issue_slots.resize(issue_time + 1);
            issue_slots[issue_time].issue = true;
            issue_slots[issue_time].sum = s;
            issue_slots[issue_time].term = t;
            issue_time++;
        }
    }

    Vsum_bench top;
    top.clk = 0;
    top.rst_n = 0;
    top.eval();
    top.rst_n = 1;
    top.eval();
    long total = issue_time + 20;
    for (long cycle = 0; cycle < total; cycle++) {
        top.scan_valid = 0;
        top.issue_valid = 0;
        if (cycle < (long)scan_slots.size() && scan_slots[cycle].scan) {
            const Sum &s = sums[scan_slots[cycle].sum];
            const Term &t = s.terms[scan_slots[cycle].term];
            int term = scan_slots[cycle].term;
            int count = s.terms.size();
            top.scan_valid = 1;
            top.scan_context = s.context;
            top.scan0_exponent_a = t.a >> 40;
            top.scan0_exponent_b = t.b >> 40;
            top.scan0_dbl = t.dbl;
            top.scan1_valid = term + 1 < count;
            if (term + 1 < count) {
                const Term &u = s.terms[term + 1];
                top.scan1_exponent_a = u.a >> 40;
                top.scan1_exponent_b = u.b >> 40;
                top.scan1_dbl = u.dbl;
            } else {
                top.scan1_exponent_a = 0xff;
                top.scan1_exponent_b = 0xff;
                top.scan1_dbl = 1;
            }
            top.scan_first = term == 0;
            top.scan_last = term + 2 >= count;
        }
        if (cycle < (long)issue_slots.size() && issue_slots[cycle].issue) {
            const Sum &s = sums[issue_slots[cycle].sum];
            const Term &t = s.terms[issue_slots[cycle].term];
            top.issue_valid = 1;
            top.issue_context = s.context;
            top.operand_a = t.a;
            top.operand_b = t.b;
            top.conj_a = t.conj_a;
            top.conj_b = t.conj_b;
            top.neg = t.neg;
            top.dbl = t.dbl;
            top.first = issue_slots[cycle].term == 0;
            top.last = issue_slots[cycle].term == (int)s.terms.size() - 1;
            top.tag = issue_slots[cycle].sum | (s.real << 16) | (s.clamp << 17);
        }
        top.eval();
        if (top.result_valid) {
            printf("R %ld %d %012llx %d\n", cycle, top.result_tag & 0xffff, (unsigned long long)top.result_entry,
                   top.result_positive);
        }
        top.clk = 1;
        top.eval();
        top.clk = 0;
        top.eval();
    }
    top.final();
    printf("DONE\n");
    return 0;
}
