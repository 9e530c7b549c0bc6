#!/usr/bin/env python3
"""Static lane schedule, microcode and schedule document of Cambric-MWF."""

import argparse
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mwf_model as model  # noqa: E402

PERIOD = 96
CONTEXTS = 3
STEPS = PERIOD * CONTEXTS
LANE_COUNTS = (1, 2, 3)
PROGRAM_NAMES = ("noise", "speech")

# Pipeline timing, steps after the issuing step
SUM_WRITE = 6
SUM_READY = 7
Y_OUT = 7
LOAD_WRITE = 4
LOAD_READY = 5
SRAM_CYCLE = 2
RECIP_WRITE = 11
RECIP_READY = 12
SCAN_TERMS = 2
QUEUE_DEPTH = 2

# Working store map
ADDR_P = 0
ADDR_R = 10
ADDR_X = 20
TEMP_FIRST = 24
TEMP_LAST = 39
CONST_CODE = {name: 40 + index for index, name in enumerate(model.CONSTANTS)}

LANE_RESOURCES = ("scan", "mac", "load", "portc", "write")

SCAN_FIELDS = (("en", 1), ("a", 6), ("b", 6), ("dbl", 1), ("pick", 1), ("entry", 4))
FIELDS = (
    tuple(("scan0_" + f, w) for f, w in SCAN_FIELDS)
    + tuple(("scan1_" + f, w) for f, w in SCAN_FIELDS)
    + (("scan_first", 1), ("scan_last", 1),
       ("mac_en", 1), ("mac_a", 6), ("mac_b", 6), ("mac_conj_a", 1), ("mac_conj_b", 1),
       ("mac_neg", 1), ("mac_dbl", 1), ("mac_pick", 1), ("mac_entry", 4), ("mac_first", 1),
       ("mac_last", 1), ("mac_dst", 6), ("mac_real", 1), ("mac_clamp", 1), ("mac_diag", 1),
       ("mac_pos", 1), ("mac_out", 1),
       ("load_en", 1), ("load_frame", 1), ("load_bank", 4), ("load_ry", 1), ("load_word", 1),
       ("store_en", 1), ("store_bank", 4), ("store_ry", 1),
       ("recip_en", 1), ("recip_src", 6), ("recip_dst", 6), ("recip_guard", 1)))


class ScheduleError(Exception):
    pass


def fixed_address(name):
    if name in CONST_CODE:
        return CONST_CODE[name]
    kind, index = name[0], name[1:]
    if kind == "P" and index.isdigit():
        return ADDR_P + int(index)
    if kind == "R" and index.isdigit():
        return ADDR_R + int(index)
    if kind == "X" and index.isdigit():
        return ADDR_X + int(index)
    return None


def lane_offsets(lanes):
    return [PERIOD * lane // lanes for lane in range(lanes)]


# A shared unit serves one request a cycle. Two uses whose cycles differ by a
# multiple of 96/LANES meet on some lane count, unless they are the same step of
# the two programs, which never run in one context at once.
SHARED_CLASH = sorted({(PERIOD * k // lanes) % PERIOD for lanes in LANE_COUNTS
                       for k in range(lanes)})


# Program analysis

def versioned(program):
    """For every op, the (name, version) items it reads and writes, in program order."""
    count = {}
    reads = []
    writes = []

    def current(name):
        return (name, count.get(name, 0))

    def bump(name):
        count[name] = count.get(name, 0) + 1
        return (name, count[name])

    for op in program:
        r, w = [], []
        if isinstance(op, model.Load):
            w = [bump(name) for name in op.dsts]
        elif isinstance(op, model.Sum):
            for t in op.terms:
                for name in (t.a, t.b):
                    if name not in CONST_CODE:
                        r.append(current(name))
                if t.pick:
                    r.append(current("HL" + t.a[1:]))
            if not op.out:
                w = [bump(op.dst)]
        elif isinstance(op, model.Recip):
            r = [current(op.src)]
            w = [bump(op.dst)]
        elif isinstance(op, model.Store):
            r = [current(op.src)]
        reads.append(r)
        writes.append(w)
    return reads, writes, count


class Program:
    def __init__(self, name):
        self.name = name
        self.ops = model.PROGRAMS[name]
        self.reads, self.writes, self.final = versioned(self.ops)
        self.sums = [i for i, op in enumerate(self.ops) if isinstance(op, model.Sum)]
        self.loads = [i for i, op in enumerate(self.ops) if isinstance(op, model.Load)]
        self.stores = [i for i, op in enumerate(self.ops) if isinstance(op, model.Store)]
        self.recips = [i for i, op in enumerate(self.ops) if isinstance(op, model.Recip)]
        self.sum_of = {self.ops[i].dst: i for i in self.sums}
        self.recip_of = {self.ops[i].dst: i for i in self.recips}
        self.store_of = {self.ops[i].bank: i for i in self.stores}
        self.diag_sums = [i for i in self.sums if self.ops[i].diag]

    def term_items(self, index, term):
        """Working store items that a term of a sum reads."""
        t = self.ops[index].terms[term]
        items = []
        names = [t.a, t.b] + (["HL" + t.a[1:]] if t.pick else [])
        reads = self.reads[index]
        for name in names:
            if name in CONST_CODE:
                continue
            items.append(next(it for it in reads if it[0] == name))
        return items

    def term_mics(self, index, term):
        t = self.ops[index].terms[term]
        if t.pick or "SCALE" in (t.a, t.b):
            return model.PAIR_OF[t.entry]
        return ()


# Reservation tables

class Table:
    """Lane resources and shared units, by residue of the 96-step period."""

    def __init__(self):
        self.lane = {}
        self.shared = {}

    def free(self, resource, programs, step):
        if not 0 <= step < STEPS:
            return False
        entry = self.lane.get((resource, step % PERIOD))
        return entry is None or (entry[0] == step and not entry[1] & programs)

    def take(self, resource, programs, step):
        assert self.free(resource, programs, step), (resource, programs, step)
        entry = self.lane.get((resource, step % PERIOD))
        self.lane[(resource, step % PERIOD)] = (step, (entry[1] if entry else frozenset()) | programs)

    def shared_free(self, unit, programs, cycle):
        for other, other_programs in self.shared.get(unit, ()):
            clash = (cycle - other) % PERIOD
            if clash in SHARED_CLASH and not (other == cycle and not other_programs & programs):
                return False
        return True

    def shared_take(self, unit, programs, cycle):
        assert self.shared_free(unit, programs, cycle), (unit, programs, cycle)
        self.shared.setdefault(unit, []).append((cycle, programs))


# Placement

class Sequence:
    """Issue state of one program: MAC and scan order and the exponent queue."""

    def __init__(self):
        self.mac_end = -1
        self.scan_last = -1
        self.firsts = []


class Placement:
    def __init__(self, program):
        self.program = program
        self.step_of = {}
        self.scan_steps = {}
        self.order = {}
        self.ready = {}
        self.flag_ready = {}


class Job:
    """A sum, reciprocal or store, with its op index in each program that has it."""

    def __init__(self, kind, name, index):
        self.kind = kind
        self.name = name
        self.index = index

    @property
    def programs(self):
        return frozenset(self.index)

    def __repr__(self):
        return "%s %s %s" % (self.kind, self.name, "/".join(sorted(self.index)))


LOAD_ORDER = ([model.Load(True, 0), model.Load(True, 1)]
              + [model.Load(False, b) for b in range(model.BANKS)]
              + [model.Load(False, b, ry=True) for b in range(model.BANKS)])


class Scheduler:
    def __init__(self, delays=None):
        self.delays = delays or {}
        self.programs = {name: Program(name) for name in PROGRAM_NAMES}
        self.table = Table()
        self.pl = {name: Placement(p) for name, p in self.programs.items()}
        self.seq = {name: Sequence() for name in PROGRAM_NAMES}

    # jobs

    def jobs(self):
        noise, speech = self.programs["noise"], self.programs["speech"]
        out = []
        for name in sorted(set(noise.sum_of) | set(speech.sum_of), key=self.sum_rank):
            index = {}
            for p in (noise, speech):
                if name in p.sum_of:
                    index[p.name] = p.sum_of[name]
            out.append(Job("sum", name, index))
        recips = []
        for name in sorted(set(noise.recip_of) | set(speech.recip_of)):
            index = {p.name: p.recip_of[name] for p in (noise, speech) if name in p.recip_of}
            recips.append(Job("recip", name, index))
        stores = []
        for bank in range(model.BANKS):
            stores.append(Job("store", "bank %d" % bank,
                              {p.name: p.store_of[bank] for p in (noise, speech)}))
        return out, recips, stores

    @staticmethod
    def sum_rank(name):
        groups = ("B", "R", "G", "GL", "Q", "D", "H", "HL", "P", "V", "T4", "VX", "DEN", "SX", "Y")
        head = name if name in groups else name.rstrip("0123456789")
        tail = name[len(head):]
        return (groups.index(head), int(tail) if tail else 0)

    def item_ready(self, program, item):
        return self.pl[program].ready.get(item)

    def inputs_ready(self, job):
        """Earliest step at which every input of the job is readable, or None."""
        when = 0
        for program, index in job.index.items():
            p = self.programs[program]
            items = list(p.reads[index])
            op = p.ops[index]
            if isinstance(op, model.Sum):
                for k in range(len(op.terms)):
                    for mic in p.term_mics(index, k):
                        when = max(when, self.pl[program].flag_ready.get(("ceiling", mic), 0))
            for item in items:
                r = self.item_ready(program, item)
                if r is None:
                    return None
                when = max(when, r)
            if isinstance(op, model.Recip) and op.guard:
                for flag in [("pos", op.guard)] + [("diag", i) for i in p.diag_sums]:
                    r = self.pl[program].flag_ready.get(flag)
                    if r is None:
                        return None
                    when = max(when, r)
            if isinstance(op, model.Store) and not op.ry:
                for i in p.diag_sums:
                    r = self.pl[program].flag_ready.get(("diag", i))
                    if r is None:
                        return None
                    when = max(when, r)
        return when

    # loads

    def place_loads(self):
        both = frozenset(PROGRAM_NAMES)
        for step, load in enumerate(LOAD_ORDER):
            self.table.take("load", both, step)
            unit = "frame" if load.frame else "bank%d" % load.index
            self.table.shared_take(unit, both, step + SRAM_CYCLE)
            for name, p in self.programs.items():
                index = next(i for i in p.loads if p.ops[i] == load)
                pl = self.pl[name]
                pl.step_of[index] = step
                for item in p.writes[index]:
                    pl.ready[item] = step + LOAD_READY
                if not load.frame and not load.ry and load.index in model.DIAG_BANKS:
                    pl.flag_ready[("ceiling", model.DIAG_BANKS.index(load.index))] = step + LOAD_READY

    # sums

    def term_ready(self, job):
        """Per term (in op order), the step from which it can be read."""
        first = next(iter(job.index))
        n = len(self.programs[first].ops[job.index[first]].terms)
        ready = [0] * n
        for program, index in job.index.items():
            p = self.programs[program]
            for k in range(n):
                for item in p.term_items(index, k):
                    ready[k] = max(ready[k], self.pl[program].ready[item])
                for mic in p.term_mics(index, k):
                    ready[k] = max(ready[k], self.pl[program].flag_ready[("ceiling", mic)])
        return ready

    def mac_free(self, job, step):
        if not self.table.free("mac", job.programs, step):
            return False
        if job.programs == frozenset(("speech",)):
            # A speech update term goes on a step that the noise program also uses,
            # so the two updates share MAC residues and leave the rest to the common part.
            entry = self.table.lane.get(("mac", step % PERIOD))
            return entry is not None and entry[0] == step
        return True

    def place_sum(self, job):
        first = next(iter(job.index))
        op = self.programs[first].ops[job.index[first]]
        n = len(op.terms)
        ready = self.term_ready(job)
        order = sorted(range(n), key=lambda k: (ready[k], k))
        need = [ready[k] for k in order]
        words = [order[j:j + SCAN_TERMS] for j in range(0, n, SCAN_TERMS)]
        word_need = [max(ready[k] for k in w) for w in words]
        seqs = [self.seq[p] for p in job.index]
        start = max([s.mac_end + 1 for s in seqs] + [need[k] - k for k in range(n)]
                    + [word_need[0] + len(words)])
        start = max(start, self.delays.get(job.name, 0))
        scan_low = max(s.scan_last + 1 for s in seqs)
        queue_low = max([s.firsts[-QUEUE_DEPTH] if len(s.firsts) >= QUEUE_DEPTH else 0
                         for s in seqs])
        tail = Y_OUT if op.out else SUM_WRITE
        for m in range(start, STEPS):
            last = m + n - 1
            if last + tail >= STEPS:
                break
            if not all(self.mac_free(job, m + k) for k in range(n)):
                continue
            if not op.out and not self.table.free("write", job.programs, last + SUM_WRITE):
                continue
            scans = []
            limit = m - 1
            for j in reversed(range(len(words))):
                low = max(scan_low, word_need[j], queue_low if j == len(words) - 1 else 0)
                s = limit
                while s >= low and not self.table.free("scan", job.programs, s):
                    s -= 1
                if s < low:
                    scans = None
                    break
                scans.append(s)
                limit = s - 1
            if scans is None:
                continue
            scans.reverse()
            self.commit_sum(job, m, order, scans, op)
            return True
        return False

    def commit_sum(self, job, m, order, scans, op):
        n = len(order)
        last = m + n - 1
        for k in range(n):
            self.table.take("mac", job.programs, m + k)
        for s in scans:
            self.table.take("scan", job.programs, s)
        if not op.out:
            self.table.take("write", job.programs, last + SUM_WRITE)
        else:
            self.table.shared_take("mixer", job.programs, last + Y_OUT)
        for program, index in job.index.items():
            pl = self.pl[program]
            p = self.programs[program]
            pl.step_of[index] = m
            pl.scan_steps[index] = scans
            pl.order[index] = order
            for item in p.writes[index]:
                pl.ready[item] = last + SUM_READY
            if op.diag:
                pl.flag_ready[("diag", index)] = last + SUM_READY
            if op.pos:
                pl.flag_ready[("pos", op.dst)] = last + SUM_READY
            seq = self.seq[program]
            seq.mac_end = last
            seq.scan_last = scans[-1]
            seq.firsts.append(m)

    # reciprocals and stores

    def place_recip(self, job):
        start = max(self.inputs_ready(job), self.delays.get(job.name, 0))
        for s in range(start, STEPS - RECIP_READY):
            if (self.table.free("portc", job.programs, s)
                    and self.table.free("write", job.programs, s + RECIP_WRITE)
                    and self.table.shared_free("recip", job.programs, s)):
                self.table.take("portc", job.programs, s)
                self.table.take("write", job.programs, s + RECIP_WRITE)
                self.table.shared_take("recip", job.programs, s)
                for program, index in job.index.items():
                    pl = self.pl[program]
                    pl.step_of[index] = s
                    for item in self.programs[program].writes[index]:
                        pl.ready[item] = s + RECIP_READY
                return True
        return False

    def place_store(self, job):
        bank = self.programs["noise"].ops[job.index["noise"]].bank
        start = max(self.inputs_ready(job), self.delays.get(job.name, 0))
        for s in range(start, STEPS - SRAM_CYCLE):
            if (self.table.free("portc", job.programs, s)
                    and self.table.shared_free("bank%d" % bank, job.programs, s + SRAM_CYCLE)):
                self.table.take("portc", job.programs, s)
                self.table.shared_take("bank%d" % bank, job.programs, s + SRAM_CYCLE)
                for program, index in job.index.items():
                    self.pl[program].step_of[index] = s
                return True
        return False

    # driver

    def run(self, order):
        """Places the sums in the given issue order, each reciprocal as soon as
        its operand is ready, and the stores last."""
        self.place_loads()
        sum_jobs, recips, stores = self.jobs()
        sums = {job.name: job for job in sum_jobs}
        pending = list(recips)
        for name in order:
            job = sums[name]
            if self.inputs_ready(job) is None:
                raise ScheduleError("%s is not ready in this order" % name)
            if not self.place_sum(job):
                raise ScheduleError("no room for %s" % job)
            for r in list(pending):
                if self.inputs_ready(r) is not None:
                    if not self.place_recip(r):
                        raise ScheduleError("no room for %s" % r)
                    pending.remove(r)
        if pending:
            raise ScheduleError("reciprocals left: %s" % pending)
        for job in sorted(stores, key=lambda j: self.inputs_ready(j)):
            if not self.place_store(job):
                raise ScheduleError("no room for %s" % job)
        return self.pl


def dependencies(programs):
    """For each sum name, the sum names it waits for (through reciprocals too)."""
    deps = {}
    for p in programs.values():
        producer = {}
        for index, w in enumerate(p.writes):
            for item in w:
                producer[item] = index

        def sources(index, seen):
            out = set()
            for item in p.reads[index]:
                if item in producer:
                    q = producer[item]
                    op = p.ops[q]
                    if isinstance(op, model.Sum):
                        out.add(op.dst)
                    elif isinstance(op, model.Recip):
                        out |= sources(q, seen)
                        if op.guard:
                            out.add(op.guard)
                            out |= {p.ops[i].dst for i in p.diag_sums}
            return out

        for index in p.sums:
            deps.setdefault(p.ops[index].dst, set()).update(sources(index, set()))
    return deps


def random_order(rng, deps, names, rank, jitter):
    """A topological order of the sums, by rank with random jitter."""
    left = set(names)
    done = set()
    order = []
    while left:
        ready = sorted(n for n in left if deps[n] <= done)
        ready.sort(key=lambda n: rank[n] + rng.uniform(0, jitter))
        pick = ready[0]
        order.append(pick)
        done.add(pick)
        left.remove(pick)
    return order


def critical_ranks(programs):
    """Longest path from each sum to the output, in steps, as a priority."""
    deps = dependencies(programs)
    length = {}
    for p in programs.values():
        for index in p.sums:
            length[p.ops[index].dst] = len(p.ops[index].terms)
    users = {n: [m for m in deps if n in deps[m]] for n in deps}
    memo = {}

    def tail(n):
        if n not in memo:
            memo[n] = length[n] + SUM_READY + max([tail(m) for m in users[n]] + [0])
        return memo[n]

    return {n: -tail(n) for n in deps}, deps


# Temporaries

def lifetimes(pl):
    """First write and last read step of every temporary value."""
    program = pl.program
    written = {}
    last = {}
    for index, step in pl.step_of.items():
        op = program.ops[index]
        if isinstance(op, model.Sum) and not op.out:
            written[op.dst] = step + len(op.terms) - 1 + SUM_WRITE
        elif isinstance(op, model.Recip):
            written[op.dst] = step + RECIP_WRITE
    for index, step in pl.step_of.items():
        op = program.ops[index]
        reads = []
        if isinstance(op, model.Sum):
            for k, term in enumerate(pl.order[index]):
                t = op.terms[term]
                for name in (t.a, t.b) + (("HL" + t.a[1:],) if t.pick else ()):
                    reads.append((name, step + k))
        elif isinstance(op, model.Recip):
            reads.append((op.src, step))
        for name, at in reads:
            if fixed_address(name) is None:
                last[name] = max(last.get(name, -1), at)
    return {name: (written[name], last.get(name, written[name])) for name in written
            if fixed_address(name) is None}


def allocate(pl):
    life = lifetimes(pl)
    groups = []
    for name in life:
        if name.startswith("HL"):
            continue
        if name[0] == "H" and ("HL" + name[1:]) in life:
            pair = "HL" + name[1:]
            span = (min(life[name][0], life[pair][0]), max(life[name][1], life[pair][1]))
            groups.append(((name, pair), span))
        else:
            groups.append(((name,), life[name]))
    busy = {a: -1 for a in range(TEMP_FIRST, TEMP_LAST + 1)}
    address = {}
    for names, (write, last) in sorted(groups, key=lambda g: (g[1][0], g[0])):
        width = len(names)
        for a in range(TEMP_FIRST, TEMP_LAST + 2 - width):
            if width == 2 and a % 2:
                continue
            if all(busy[a + k] < write for k in range(width)):
                for k, name in enumerate(names):
                    address[name] = a + k
                    busy[a + k] = last
                break
        else:
            raise ScheduleError("no temporary address for %s" % (names,))
    return address


# Microcode

def address_of(name, temps):
    a = fixed_address(name)
    return a if a is not None else temps[name]


def term_entry(t):
    return t.entry if (t.pick or "SCALE" in (t.a, t.b)) else 0


def microcode(pl, temps):
    program = pl.program
    words = [dict.fromkeys((f for f, _ in FIELDS), 0) for _ in range(STEPS)]
    for index, step in pl.step_of.items():
        op = program.ops[index]
        w = words[step]
        if isinstance(op, model.Load):
            w.update(load_en=1, load_frame=int(op.frame), load_ry=int(op.ry))
            if op.frame:
                w["load_word"] = op.index
            else:
                w["load_bank"] = op.index
        elif isinstance(op, model.Store):
            w.update(store_en=1, store_bank=op.bank, store_ry=int(op.ry))
        elif isinstance(op, model.Recip):
            w.update(recip_en=1, recip_src=address_of(op.src, temps),
                     recip_dst=address_of(op.dst, temps), recip_guard=int(bool(op.guard)))
        elif isinstance(op, model.Sum):
            n = len(op.terms)
            scans = pl.scan_steps[index]
            for k in range(n):
                t = op.terms[pl.order[index][k]]
                s = words[scans[k // SCAN_TERMS]]
                slot = "scan%d_" % (k % SCAN_TERMS)
                s.update({slot + "en": 1, slot + "a": address_of(t.a, temps),
                          slot + "b": address_of(t.b, temps), slot + "dbl": int(t.dbl),
                          slot + "pick": int(t.pick), slot + "entry": term_entry(t)})
                m = words[step + k]
                m.update(mac_en=1, mac_a=address_of(t.a, temps), mac_b=address_of(t.b, temps),
                         mac_conj_a=int(t.conj_a), mac_conj_b=int(t.conj_b), mac_neg=int(t.neg),
                         mac_dbl=int(t.dbl), mac_pick=int(t.pick), mac_entry=term_entry(t),
                         mac_first=int(k == 0), mac_last=int(k == n - 1))
                if k == n - 1:
                    m.update(mac_dst=0 if op.out else address_of(op.dst, temps),
                             mac_real=int(op.real), mac_clamp=int(op.clamp),
                             mac_diag=int(op.diag), mac_pos=int(op.pos), mac_out=int(op.out))
            words[scans[0]]["scan_first"] = 1
            words[scans[-1]]["scan_last"] = 1
    return words


# Search

KEEP_BEST = 5


def build(seed=7, tries=400, verbose=False):
    """Searches issue orders and delays until a placement passes, and returns
    the microcode tables, the temporaries and the placements."""
    rng = random.Random(seed)
    programs = {name: Program(name) for name in PROGRAM_NAMES}
    rank, deps = critical_ranks(programs)
    names = sorted(deps, key=Scheduler.sum_rank)
    failures = {}
    best = None
    successes = 0
    for attempt in range(tries):
        jitter = 0 if attempt == 0 else rng.choice((4, 8, 16, 32))
        order = random_order(rng, deps, names, rank, jitter)
        delays = {}
        if attempt > 0:
            for name in rng.sample(names, rng.randint(0, 6)):
                delays[name] = rng.randint(0, STEPS // 2)
        scheduler = Scheduler(delays)
        try:
            placements = scheduler.run(order)
            temps = {name: allocate(pl) for name, pl in placements.items()}
        except ScheduleError as exc:
            key = str(exc).split(" in ")[0]
            failures[key] = failures.get(key, 0) + 1
            continue
        tables = {name: microcode(placements[name], temps[name]) for name in PROGRAM_NAMES}
        errors = Checker(tables).run()
        if errors:
            failures["checker: " + errors[0]] = failures.get("checker: " + errors[0], 0) + 1
            continue
        y = placements["noise"].step_of[placements["noise"].program.sum_of["Y"]]
        score = (y, max(len(set(t.values())) for t in temps.values()))
        if best is None or score < best[0]:
            best = (score, tables, temps, placements, attempt)
        successes += 1
        if verbose:
            print("attempt %d: y term at %d, temporaries %d" % (attempt, score[0], score[1]))
        if successes >= KEEP_BEST:
            break
    if best is None:
        common = sorted(failures.items(), key=lambda kv: -kv[1])[:5]
        raise ScheduleError("no schedule in %d tries; most frequent failures: %s"
                            % (tries, "; ".join("%s (%d)" % kv for kv in common)))
    return best[1], best[2], best[3]


# Checker

def sum_signatures(program):
    """Per sum, the sorted terms with the (name, version) of every operand."""
    count = {}
    out = {}
    for index, op in enumerate(program.ops):
        if isinstance(op, model.Load):
            for name in op.dsts:
                count[name] = count.get(name, 0) + 1
        elif isinstance(op, model.Sum):
            terms = []
            for t in op.terms:
                def item(name):
                    return name if name in CONST_CODE else (name, count.get(name, 0))
                terms.append((item(t.a), item(t.b), t.conj_a, t.conj_b, t.neg, t.dbl, t.pick,
                              term_entry(t)))
            out[index] = (sorted(terms, key=repr), count.get(op.dst, 0) + 1)
            if not op.out:
                count[op.dst] = count.get(op.dst, 0) + 1
        elif isinstance(op, model.Recip):
            count[op.dst] = count.get(op.dst, 0) + 1
    return out


class Checker:
    """Checks microcode tables against the program data and every resource rule,
    using nothing but the tables, the programs and the timing figures."""

    def __init__(self, tables):
        self.tables = tables
        self.errors = []
        self.uses = {}
        self.shared = {}

    def error(self, text):
        self.errors.append(text)

    def run(self):
        if sorted(self.tables) != sorted(PROGRAM_NAMES):
            self.error("programs %s" % sorted(self.tables))
            return self.errors
        for name in PROGRAM_NAMES:
            self.check_program(Program(name), self.tables[name])
        self.check_fold()
        self.check_shared()
        return self.errors

    def use(self, program, resource, step):
        if not 0 <= step < STEPS:
            self.error("%s: %s at step %d outside the program" % (program, resource, step))
        self.uses.setdefault((program, resource), []).append(step)

    def shared_use(self, program, unit, cycle):
        self.shared.setdefault(unit, []).append((program, cycle))

    # one program

    def check_program(self, program, words):
        name = program.name
        if len(words) != STEPS:
            self.error("%s: %d words" % (name, len(words)))
            return
        for s, w in enumerate(words):
            for f, bits in FIELDS:
                if not 0 <= w.get(f, -1) < (1 << bits):
                    self.error("%s: field %s at %d out of range" % (name, f, s))
        groups = self.mac_groups(name, words)
        scans = self.scan_groups(name, words)
        self.check_scans(name, words, groups, scans)
        writes = {}
        flags = {}

        def write(cycle, address, item):
            if not 0 <= cycle < STEPS:
                self.error("%s: write of %s at %d outside the program" % (name, item, cycle))
            if (cycle, address) in writes:
                self.error("%s: two writes of address %d at %d" % (name, address, cycle))
            writes[(cycle, address)] = item

        def read(step, address):
            if not 0 <= step < STEPS:
                self.error("%s: read at %d outside the program" % (name, step))
            if address in CONST_CODE.values():
                return next(k for k, v in CONST_CODE.items() if v == address)
            best = None
            for (cycle, a), item in writes.items():
                if a == address and cycle < step and (best is None or cycle > best[0]):
                    best = (cycle, item)
            return best[1] if best else None

        # loads
        loads = []
        for s, w in enumerate(words):
            if not w["load_en"]:
                continue
            self.use(name, "load", s)
            if w["load_frame"]:
                loads.append(model.Load(True, w["load_word"]))
                for m in (2 * w["load_word"], 2 * w["load_word"] + 1):
                    write(s + LOAD_WRITE, ADDR_X + m, ("X%d" % m, 1))
                self.shared_use(name, "frame", s + SRAM_CYCLE)
            else:
                bank, ry = w["load_bank"], w["load_ry"]
                loads.append(model.Load(False, bank, ry=bool(ry)))
                item = (("R%d" if ry else "P%d") % bank, 1)
                write(s + LOAD_WRITE, (ADDR_R if ry else ADDR_P) + bank, item)
                self.shared_use(name, "bank%d" % bank, s + SRAM_CYCLE)
                if not ry and bank in model.DIAG_BANKS:
                    flags[("ceiling", model.DIAG_BANKS.index(bank))] = s + LOAD_READY
        if sorted(loads, key=repr) != sorted((program.ops[i] for i in program.loads), key=repr):
            self.error("%s: loads differ from the program" % name)

        # lane resources of sums, reciprocals and stores
        for group in groups:
            for s in group:
                self.use(name, "mac", s)
            if words[group[-1]]["mac_out"]:
                self.shared_use(name, "mixer", group[-1] + Y_OUT)
            else:
                self.use(name, "write", group[-1] + SUM_WRITE)
        for scan in scans:
            for s in scan:
                self.use(name, "scan", s)
        recips = [s for s in range(STEPS) if words[s]["recip_en"]]
        stores = [s for s in range(STEPS) if words[s]["store_en"]]
        for s in recips:
            self.use(name, "portc", s)
            self.use(name, "write", s + RECIP_WRITE)
            self.shared_use(name, "recip", s)
        for s in stores:
            self.use(name, "portc", s)
            self.shared_use(name, "bank%d" % words[s]["store_bank"], s + SRAM_CYCLE)

        # data flow, in issue order
        expected = sum_signatures(program)
        scan_of = dict(zip((g[0] for g in groups), scans)) if len(scans) == len(groups) else {}
        events = sorted([(g[0], 0, "sum", g) for g in groups] + [(s, 1, "recip", s) for s in recips]
                        + [(s, 2, "store", s) for s in stores], key=lambda e: (e[0], e[1]))
        matched = set()
        y_count = 0
        for _, _, kind, data in events:
            if kind == "sum":
                index = self.check_sum(program, words, data, scan_of.get(data[0]), read, flags,
                                       expected, matched)
                if index is None:
                    continue
                op = program.ops[index]
                last = data[-1]
                if op.out:
                    y_count += 1
                    if last + Y_OUT >= STEPS:
                        self.error("%s: y at %d" % (name, last + Y_OUT))
                    continue
                dst = words[last]["mac_dst"]
                fixed = fixed_address(op.dst)
                if (fixed is not None and dst != fixed) or (
                        fixed is None and not TEMP_FIRST <= dst <= TEMP_LAST):
                    self.error("%s: %s written to address %d" % (name, op.dst, dst))
                write(last + SUM_WRITE, dst, (op.dst, expected[index][1]))
                if op.diag:
                    flags[("diag", index)] = last + SUM_READY
                if op.pos:
                    flags[("pos", op.dst)] = last + SUM_READY
            elif kind == "recip":
                s = data
                w = words[s]
                src = read(s, w["recip_src"])
                hit = [i for i in program.recips if i not in matched
                       and (program.ops[i].src, program.reads[i][0][1]) == src]
                if not hit:
                    self.error("%s: reciprocal at %d reads %s" % (name, s, src))
                    continue
                index = hit[0]
                matched.add(index)
                op = program.ops[index]
                if bool(w["recip_guard"]) != bool(op.guard):
                    self.error("%s: guard flag of %s" % (name, op.dst))
                if op.guard:
                    needed = [("pos", op.guard)] + [("diag", i) for i in program.diag_sums]
                    if any(flags.get(f, STEPS) > s for f in needed):
                        self.error("%s: flags not ready for the guard of %s at %d" % (name, op.dst, s))
                if not TEMP_FIRST <= w["recip_dst"] <= TEMP_LAST:
                    self.error("%s: reciprocal result address %d" % (name, w["recip_dst"]))
                write(s + RECIP_WRITE, w["recip_dst"], (op.dst, 1))
            else:
                s = data
                w = words[s]
                bank, ry = w["store_bank"], w["store_ry"]
                entry = ("R%d" if ry else "P%d") % bank
                got = read(s, (ADDR_R if ry else ADDR_P) + bank)
                if got != (entry, program.final.get(entry, 1)):
                    self.error("%s: store of %s at %d reads %s" % (name, entry, s, got))
                if not ry and any(flags.get(("diag", i), STEPS) > s for i in program.diag_sums):
                    self.error("%s: store of %s at %d before the diag flags" % (name, entry, s))
        if len(matched) != len(program.sums) + len(program.recips):
            self.error("%s: %d of %d sums and reciprocals found"
                       % (name, len(matched), len(program.sums) + len(program.recips)))
        if y_count != 1:
            self.error("%s: %d outputs" % (name, y_count))
        stored = sorted((words[s]["store_ry"], words[s]["store_bank"]) for s in stores)
        wanted = sorted((int(program.ops[i].ry), program.ops[i].bank) for i in program.stores)
        if stored != wanted:
            self.error("%s: stores differ from the program" % name)

    def mac_groups(self, name, words):
        groups = []
        for s in range(STEPS):
            w = words[s]
            if not w["mac_en"]:
                if any(w[f] for f, _ in FIELDS if f.startswith("mac_")):
                    self.error("%s: idle mac fields set at %d" % (name, s))
                continue
            if w["mac_first"]:
                if groups and not words[groups[-1][-1]]["mac_last"]:
                    self.error("%s: sum at %d starts inside a sum" % (name, s))
                groups.append([s])
            elif not groups or groups[-1][-1] != s - 1 or words[s - 1]["mac_last"]:
                self.error("%s: mac term at %d outside a sum" % (name, s))
            else:
                groups[-1].append(s)
        for g in groups:
            if not words[g[-1]]["mac_last"]:
                self.error("%s: sum at %d has no last term" % (name, g[0]))
        return groups

    def scan_groups(self, name, words):
        scans = []
        open_scan = False
        for s in range(STEPS):
            w = words[s]
            for slot in ("scan0_", "scan1_"):
                if not w[slot + "en"] and any(w[slot + f] for f, _ in SCAN_FIELDS):
                    self.error("%s: idle %s fields set at %d" % (name, slot[:-1], s))
            if w["scan1_en"] and not w["scan0_en"]:
                self.error("%s: scan1 without scan0 at %d" % (name, s))
            if not w["scan0_en"]:
                if w["scan_first"] or w["scan_last"]:
                    self.error("%s: scan marks on an idle word at %d" % (name, s))
                continue
            if w["scan_first"]:
                if open_scan:
                    self.error("%s: scan at %d starts inside a scan" % (name, s))
                scans.append([s])
            elif not open_scan:
                self.error("%s: scan word at %d outside a sum" % (name, s))
                scans.append([s])
            else:
                scans[-1].append(s)
            open_scan = not w["scan_last"]
        if open_scan:
            self.error("%s: last scan has no end" % name)
        return scans

    def check_scans(self, name, words, groups, scans):
        if len(scans) != len(groups):
            self.error("%s: %d scans for %d sums" % (name, len(scans), len(groups)))
            return
        for scan, group in zip(scans, groups):
            if scan[-1] >= group[0]:
                self.error("%s: scan of the sum at %d ends at %d" % (name, group[0], scan[-1]))
            scanned = []
            for s in scan:
                for slot in ("scan0_", "scan1_"):
                    if words[s][slot + "en"]:
                        scanned.append(tuple(words[s][slot + f] for f in ("a", "b", "dbl", "pick",
                                                                          "entry")))
            issued = [tuple(words[s]["mac_" + f] for f in ("a", "b", "dbl", "pick", "entry"))
                      for s in group]
            if sorted(scanned) != sorted(issued):
                self.error("%s: scan terms differ from the sum at %d" % (name, group[0]))
            if len(scan) != (len(group) + SCAN_TERMS - 1) // SCAN_TERMS:
                self.error("%s: scan of the sum at %d takes %d words" % (name, group[0], len(scan)))
        # A sum waits in the exponent queue from its last scan word to its first term.
        for k in range(QUEUE_DEPTH, len(groups)):
            if scans[k][-1] < groups[k - QUEUE_DEPTH][0]:
                self.error("%s: %d sums wait in the exponent queue at %d"
                           % (name, QUEUE_DEPTH + 1, scans[k][-1]))

    def check_sum(self, program, words, group, scan, read, flags, expected, matched):
        name = program.name
        terms = []
        scan_terms = {}
        if scan:
            for s in scan:
                for slot in ("scan0_", "scan1_"):
                    w = words[s]
                    if w[slot + "en"]:
                        key = tuple(w[slot + f] for f in ("a", "b", "dbl", "pick", "entry"))
                        scan_terms.setdefault(key, []).append(s)
        for s in group:
            w = words[s]
            a_item = read(s, w["mac_a"])
            b_item = read(s, w["mac_b"])
            if a_item is None or b_item is None:
                self.error("%s: operand not readable at %d" % (name, s))
            key = tuple(w["mac_" + f] for f in ("a", "b", "dbl", "pick", "entry"))
            scan_steps = scan_terms.get(key, [])
            scan_step = scan_steps.pop(0) if scan_steps else None
            if scan is not None and scan_step is None:
                self.error("%s: term at %d has no scan" % (name, s))
            for at in [s] + ([scan_step] if scan_step is not None else []):
                if read(at, w["mac_a"]) != a_item or read(at, w["mac_b"]) != b_item:
                    self.error("%s: scan at %d sees other values than the term at %d"
                               % (name, at, s))
                if w["mac_pick"]:
                    hl = read(at, w["mac_a"] + 1)
                    if (not isinstance(a_item, tuple) or w["mac_a"] % 2
                            or hl != ("HL" + a_item[0][1:], a_item[1])):
                        self.error("%s: pick pair wrong at %d" % (name, at))
                if w["mac_pick"] or CONST_CODE["SCALE"] in (w["mac_a"], w["mac_b"]):
                    for mic in model.PAIR_OF[w["mac_entry"]]:
                        if flags.get(("ceiling", mic), STEPS) > at:
                            self.error("%s: ceiling flag not ready at %d" % (name, at))
            terms.append((a_item, b_item, bool(w["mac_conj_a"]), bool(w["mac_conj_b"]),
                          bool(w["mac_neg"]), bool(w["mac_dbl"]), bool(w["mac_pick"]),
                          w["mac_entry"]))
        terms.sort(key=repr)
        hit = [i for i, (want, _) in expected.items() if want == terms and i not in matched]
        if not hit:
            self.error("%s: sum at %d matches no program sum" % (name, group[0]))
            return None
        index = hit[0]
        matched.add(index)
        op = program.ops[index]
        w = words[group[-1]]
        for f in ("real", "clamp", "diag", "pos", "out"):
            if w["mac_" + f] != int(getattr(op, f)):
                self.error("%s: flag %s of %s" % (name, f, op.dst))
        for s in group[:-1]:
            if any(words[s]["mac_" + f] for f in ("dst", "real", "clamp", "diag", "pos", "out")):
                self.error("%s: sum fields on an inner term at %d" % (name, s))
        return index

    # one lane, three contexts

    def check_fold(self):
        """Every mix of young, middle and old program types, every cycle of the period."""
        for mix in itertools.product(PROGRAM_NAMES, repeat=CONTEXTS):
            for resource in LANE_RESOURCES:
                count = [0] * PERIOD
                for position, program in enumerate(mix):
                    for step in self.uses.get((program, resource), ()):
                        if PERIOD * position <= step < PERIOD * (position + 1):
                            count[step % PERIOD] += 1
                for t, c in enumerate(count):
                    if c > 1:
                        self.error("%s used %d times at cycle %d with %s"
                                   % (resource, c, t, "/".join(mix)))

    # shared units, every lane count

    def check_shared(self):
        """Every pair of bins in flight, of any types, on any lanes: a bin of lane l
        started in period n uses a unit in cycle 96 n + offset(l) + its cycle."""
        for lanes in LANE_COUNTS:
            offsets = lane_offsets(lanes)
            for unit, uses in self.shared.items():
                busy = {}
                for lane, offset in enumerate(offsets):
                    for period in range(CONTEXTS + 1):
                        for program, cycle in uses:
                            t = PERIOD * period + offset + cycle
                            busy.setdefault(t, []).append((lane, period, program, cycle))
                for t, users in busy.items():
                    for (l1, n1, p1, c1), (l2, n2, p2, c2) in itertools.combinations(users, 2):
                        if (l1, n1) == (l2, n2) and p1 != p2:
                            continue
                        self.error("%s with %d lanes: lane %d %s cycle %d and lane %d %s cycle %d"
                                   % (unit, lanes, l1, p1, c1, l2, p2, c2))


# Emitters

NOTICE = "Generated by model/mwf_schedule.py from the bin programs in model/mwf_model.py. Do not edit."


def verilog(tables):
    width = (STEPS - 1).bit_length()
    lines = ["// " + NOTICE,
             "module mwf_lane_program (",
             "    input  wire [%d:0] step," % (width - 1),
             "    input  wire       speech,"]
    ports = []
    for name, bits in FIELDS:
        ports.append("    output reg  %s%s" % ("[%d:0] " % (bits - 1) if bits > 1 else "      ", name))
    lines.append(",\n".join(ports))
    lines += [");", "", "    always @* begin"]
    for name, bits in FIELDS:
        lines.append("        %s = %d'd0;" % (name, bits))
    for program, head in (("speech", "        if (speech) begin"), ("noise", "        end else begin")):
        lines.append(head)
        lines.append("            case (step)")
        for s, w in enumerate(tables[program]):
            active = [(f, w[f], bits) for f, bits in FIELDS if w[f]]
            if not active:
                continue
            lines.append("                %d'd%d: begin" % (width, s))
            for f, v, bits in active:
                lines.append("                    %s = %d'd%d;" % (f, bits, v))
            lines.append("                end")
        lines.append("                default: ;")
        lines.append("            endcase")
    lines += ["        end", "    end", "", "endmodule"]
    return "\n".join(lines) + "\n"


def operand_text(code, pick=0):
    names = {v: k for k, v in CONST_CODE.items()}
    if code in names:
        text = names[code]
    elif code < ADDR_R:
        text = "P%d" % code
    elif code < ADDR_X:
        text = "R%d" % (code - ADDR_R)
    elif code < TEMP_FIRST:
        text = "X%d" % (code - ADDR_X)
    else:
        text = "t%d" % code
    return text + ("/+1" if pick else "")


def term_text(w, prefix, conj=True):
    a = ("~" if conj and w[prefix + "conj_a"] else "") + operand_text(w[prefix + "a"], w[prefix + "pick"])
    b = ("~" if conj and w[prefix + "conj_b"] else "") + operand_text(w[prefix + "b"])
    text = ("-" if conj and w[prefix + "neg"] else "") + ("2" if w[prefix + "dbl"] else "") + a + "*" + b
    if w[prefix + "pick"] or CONST_CODE["SCALE"] in (w[prefix + "a"], w[prefix + "b"]):
        text += " e%d" % w[prefix + "entry"]
    return text


def word_text(w):
    parts = {}
    if w["load_en"]:
        parts["load"] = ("frame %d" % w["load_word"] if w["load_frame"] else
                         "%s%d" % ("R" if w["load_ry"] else "P", w["load_bank"]))
    if w["scan0_en"]:
        text = ", ".join(term_text(w, slot, conj=False) for slot in ("scan0_", "scan1_")
                         if w[slot + "en"])
        parts["scan"] = ("[" if w["scan_first"] else "") + text + ("]" if w["scan_last"] else "")
    if w["mac_en"]:
        text = term_text(w, "mac_")
        if w["mac_first"]:
            text = "[" + text
        if w["mac_last"]:
            flags = [f for f in ("real", "clamp", "diag", "pos") if w["mac_" + f]]
            dst = "y" if w["mac_out"] else operand_text(w["mac_dst"])
            text += "] -> " + dst + ("" if not flags else " " + ",".join(flags))
        parts["mac"] = text
    port = []
    if w["store_en"]:
        port.append("store %s%d" % ("R" if w["store_ry"] else "P", w["store_bank"]))
    if w["recip_en"]:
        port.append("recip %s -> %s%s" % (operand_text(w["recip_src"]), operand_text(w["recip_dst"]),
                                          " guard" if w["recip_guard"] else ""))
    if port:
        parts["port C"] = " ".join(port)
    return parts


def rst_table(header, rows):
    widths = [max(len(str(r[i])) for r in list(rows) + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for r in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip())
    out.append(rule)
    return out


def shared_events(tables):
    """(unit, cycle, program) of every use of a shared unit."""
    out = []
    for program, words in tables.items():
        for s, w in enumerate(words):
            if w["load_en"]:
                out.append(("F" if w["load_frame"] else "B%d" % w["load_bank"], s + SRAM_CYCLE, program))
            if w["store_en"]:
                out.append(("B%d" % w["store_bank"], s + SRAM_CYCLE, program))
            if w["recip_en"]:
                out.append(("recip", s, program))
            if w["mac_en"] and w["mac_out"]:
                out.append(("y", s + Y_OUT, program))
    return out


def occupancy(tables, lanes):
    """Per slot of the 96-slot counter, the units that some lane uses and the lanes."""
    slots = [dict() for _ in range(PERIOD)]
    for unit, cycle, _ in shared_events(tables):
        for lane, offset in enumerate(lane_offsets(lanes)):
            slots[(cycle + offset) % PERIOD].setdefault(unit, set()).add(lane)
    return slots


def figures(tables, temps):
    """Resource use of the schedule, for the summary and the document."""
    rows = []
    for program in PROGRAM_NAMES:
        words = tables[program]
        used = sorted(set(temps[program].values()))
        rows.append({
            "program": program,
            "products": sum(w["mac_en"] for w in words),
            "scan words": sum(w["scan0_en"] for w in words),
            "last step": max(s for s, w in enumerate(words) if any(w.values())),
            "y step": next(s + Y_OUT for s, w in enumerate(words) if w["mac_en"] and w["mac_out"]),
            "temporaries": "%d (%d to %d)" % (len(used), used[0], used[-1]),
        })
    lane = {}
    for resource, test in (("mac", lambda w: w["mac_en"]), ("scan", lambda w: w["scan0_en"]),
                           ("load", lambda w: w["load_en"]),
                           ("port C", lambda w: w["store_en"] or w["recip_en"])):
        lane[resource] = len({s % PERIOD for words in tables.values()
                              for s, w in enumerate(words) if test(w)})
    writes = set()
    for words in tables.values():
        for s, w in enumerate(words):
            if w["mac_last"] and not w["mac_out"]:
                writes.add((s + SUM_WRITE) % PERIOD)
            if w["recip_en"]:
                writes.add((s + RECIP_WRITE) % PERIOD)
    lane["write"] = len(writes)
    return rows, lane


def summary_lines(tables, temps):
    rows, lane = figures(tables, temps)
    lines = rst_table(("program", "products", "scan words", "y at step", "last step", "temporaries"),
                      [(r["program"], r["products"], r["scan words"], r["y step"], r["last step"],
                        r["temporaries"]) for r in rows])
    lines.append("")
    lines += rst_table(("lane resource", "residues used of 96"),
                       [(k, "%d (%.0f%%)" % (v, 100.0 * v / PERIOD)) for k, v in lane.items()])
    lines.append("")
    shared_rows = []
    for lanes in LANE_COUNTS:
        slots = occupancy(tables, lanes)
        banks = max(sum(1 for s in slots if "B%d" % b in s) for b in range(model.BANKS))
        frame = sum(1 for s in slots if "F" in s)
        rec = sum(1 for s in slots if "recip" in s)
        shared_rows.append((lanes, "%g" % (PERIOD / lanes), "%d/96" % banks, "%d/96" % frame,
                            "%d/96" % rec))
    lines += rst_table(("lanes", "bin period", "busiest bank", "frame SRAM", "reciprocal"),
                       shared_rows)
    return lines


def schedule_doc(tables, temps):
    lines = [".. " + NOTICE, "",
             "Lane schedule", "=============", "",
             "A lane holds three bins, each in its own context. In every cycle t of the",
             "96-cycle period it executes the young bin's microword at step t, the middle",
             "bin's at t + 96 and the old bin's at t + 192. The two programs below are placed",
             "so that these three words never need the same lane resource, whatever the",
             "types of the three bins, and so that the banks, the frame SRAM, the reciprocal",
             "unit and the mixer are never asked twice in one cycle at one, two or three",
             "lanes. Loads, stores, the reciprocal of DEN and the whole common part (V, T4,",
             "VX, DEN, SX and Y) are at the same steps in both programs, and every speech",
             "update term is on a step where the noise program also multiplies, so the",
             "shared units see one pattern.", "",
             "Figures", "-------", ""]
    lines += summary_lines(tables, temps)
    lines += ["", "A sum holds its place in the exponent queue from its last scan word to its",
              "first term, and the scheduler keeps at most two sums of a context there. A P",
              "store and the guarded reciprocal come at least seven steps after the last",
              "diagonal sum, so they see the final diag flag of the context.", "",
              "Reading the tables", "------------------", "",
              "An operand tN is working store address N, /+1 marks a pick between N and N + 1",
              "by the ceiling flags, eN the entry that pick and SCALE use, and ~ a",
              "conjugated operand. Brackets mark the first and last word of a scan and the",
              "first and last term of a sum. Steps without a field are left out."]
    for program in PROGRAM_NAMES:
        title = "%s program" % program.capitalize()
        lines += ["", title, "-" * len(title), ""]
        rows = []
        for s, w in enumerate(tables[program]):
            p = word_text(w)
            if p:
                rows.append((s, p.get("load", ""), p.get("scan", ""), p.get("mac", ""),
                             p.get("port C", "")))
        lines += rst_table(("step", "load", "scan", "mac", "port C"), rows)
    lines += ["", "Shared units", "------------", "",
              "Each row is a slot of the 96-slot counter with the units that some lane uses",
              "in it and the lanes that use it: bank b (Bb, in its SRAM cycle), the frame",
              "SRAM (F, in its SRAM cycle), the reciprocal request (recip) and y to the mixer",
              "(y). Lane l starts its periods at slot 96 l / LANES. Slots without a use are",
              "left out.", ""]
    for lanes in LANE_COUNTS:
        slots = occupancy(tables, lanes)
        rows = []
        for slot, units in enumerate(slots):
            if units:
                rows.append((slot, " ".join("%s:%s" % (u, ",".join(str(x) for x in sorted(ls)))
                                            for u, ls in sorted(units.items()))))
        title = "%d lane%s" % (lanes, "s" if lanes > 1 else "")
        lines += [title, "~" * len(title), ""]
        lines += rst_table(("slot", "units and lanes"), rows)
        lines.append("")
    return "\n".join(lines).rstrip() + "\n"


# Driver

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--tries", type=int, default=400)
    parser.add_argument("--rtl", default=None)
    parser.add_argument("--doc", default=None)
    args = parser.parse_args(argv)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        tables, temps, _ = build(args.seed, args.tries)
    except ScheduleError as exc:
        print("schedule: FAIL: %s" % exc)
        return 1
    errors = Checker(tables).run()
    print("\n".join(summary_lines(tables, temps)))
    for lanes in LANE_COUNTS:
        print("lanes %d: bin period %g cycles" % (lanes, PERIOD / lanes))
    if errors:
        for e in errors[:40]:
            print("violation: " + e)
        print("schedule: FAIL, %d violations" % len(errors))
        return 1
    rtl = args.rtl or os.path.join(root, "rtl", "mwf_lane_program.v")
    doc = args.doc or os.path.join(root, "doc", "schedule.rst")
    with open(rtl, "w") as f:
        f.write(verilog(tables))
    with open(doc, "w") as f:
        f.write(schedule_doc(tables, temps))
    print("schedule: PASS, wrote %s and %s" % (os.path.relpath(rtl, root), os.path.relpath(doc, root)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
