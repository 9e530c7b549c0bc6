"""Bit-exact reference model of the Cambric-MWF core arithmetic and streams."""

from dataclasses import dataclass, field

# Entry format

ENTRY_BITS = 48
MANT_BITS = 20
MANT_MIN = -(1 << 19)
MANT_MAX = (1 << 19) - 1
PRODUCT_BITS = 41
SUM_BITS = 44
MAX_SHIFT = 43

ZERO = (0, 0, 0)
ONE = (129, 0x40000, 0)
FOUR = (131, 0x40000, 0)
P0_DIAG = (145, 0x40000, 0)
CEIL_E = 161

L_MIN = 0xC000
L_MAX = 0xFFF0
M_MIN = 0x0040
L_RESET = 0xFD71
M_RESET = 0x1000
H_RESET = 0x2000

BANKS = 10
BINS = 128
MICS = 4


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def redundant_sign_bits(value, bits):
    assert fits(value, bits), (value, bits)
    length = value.bit_length() if value >= 0 else (~value).bit_length()
    return bits - 1 - length


def pack(entry):
    e, mr, mi = entry
    return (e << 40) | ((mr & 0xFFFFF) << 20) | (mi & 0xFFFFF)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(word):
    return ((word >> 40) & 0xFF, signed(word >> 20, 20), signed(word, 20))


def check_entry(entry):
    e, mr, mi = entry
    assert 0 <= e <= 255
    assert MANT_MIN <= mr <= MANT_MAX and MANT_MIN <= mi <= MANT_MAX
    if e == 0:
        assert mr == 0 and mi == 0
    return entry


def value(entry):
    """Complex value of an entry, for floating-point checks only."""
    e, mr, mi = entry
    if e == 0:
        return 0j
    return complex(mr, mi) * 2.0 ** (-19 + e - 128)


# Conversions

def entry_from_sample(sr, si):
    mr = sr * 16
    mi = si * 16
    if mr == 0 and mi == 0:
        return ZERO
    n = min(redundant_sign_bits(mr, 20), redundant_sign_bits(mi, 20))
    return (128 - n, mr << n, mi << n)


def sample_from_part(e, m):
    if e == 0:
        return 0
    k = e - 132
    if k >= 0:
        s = m << k
    elif -k >= 21:
        s = 0
    else:
        s = (m + (1 << (-k - 1))) >> (-k)
    return max(-32768, min(32767, s))


def sample_from_entry(entry):
    e, mr, mi = entry
    return (sample_from_part(e, mr), sample_from_part(e, mi))


def entry_from_uint(n, f):
    assert n >= 0
    if n == 0:
        return ZERO
    b = n.bit_length()
    m = n << (19 - b) if b <= 19 else n >> (b - 19)
    e = 128 + b - f
    assert 0 < e < 256
    return (e, m, 0)


# Multiply-accumulate sum

def normalize(e_sum, sr, si):
    if sr == 0 and si == 0:
        return ZERO
    n = min(redundant_sign_bits(sr, SUM_BITS), redundant_sign_bits(si, SUM_BITS))

    def part(s):
        return max(MANT_MIN, min(MANT_MAX, ((s << n) + (1 << 23)) >> 24))

    e = e_sum - 123 - n
    if e <= 0:
        return ZERO
    return (min(e, 255), part(sr), part(si))


def mac_sum(terms, real=False, clamp=False):
    """terms: (a, b, conj_a, conj_b, neg, dbl) with a and b as entries."""
    assert 1 <= len(terms) <= 15
    live = []
    for a, b, conj_a, conj_b, neg, dbl in terms:
        if a[0] != 0 and b[0] != 0:
            live.append((a, b, conj_a, conj_b, neg, dbl, a[0] + b[0] + dbl))
    if not live:
        return ZERO
    e_sum = max(t[6] for t in live)
    sr = si = 0
    for a, b, conj_a, conj_b, neg, dbl, e_term in live:
        ar, ai = a[1], (-a[2] if conj_a else a[2])
        br, bi = b[1], (-b[2] if conj_b else b[2])
        pr = ar * br - ai * bi
        pi = ar * bi + ai * br
        if neg:
            pr, pi = -pr, -pi
        assert fits(pr, PRODUCT_BITS) and fits(pi, PRODUCT_BITS)
        shift = min(e_sum - e_term, MAX_SHIFT)
        sr += pr >> shift
        si += pi >> shift
    assert fits(sr, SUM_BITS) and fits(si, SUM_BITS)
    if real:
        si = 0
    if clamp and sr < 0:
        return ZERO
    return normalize(e_sum, sr, si)


def recip(d):
    e, mr, mi = d
    if e == 0 or mr <= 0:
        return ZERO
    assert (1 << 18) <= mr < (1 << 19) and mi == 0, d
    q = (1 << 37) // mr
    if q < (1 << 19):
        return (min(257 - e, 255), q, 0)
    return (min(258 - e, 255), 1 << 18, 0)


# Parameters

PARAM_NAMES = ("LAMBDA", "BETA", "LINV", "LOB", "MU", "ETA", "OMETA")


def derive_params(l_reg=L_RESET, m_reg=M_RESET, h_reg=H_RESET):
    l_used = max(L_MIN, min(L_MAX, l_reg))
    lam = entry_from_uint(l_used, 16)
    return {
        "LAMBDA": lam,
        "BETA": entry_from_uint(65536 - l_used, 16),
        "LINV": recip(lam),
        "LOB": entry_from_uint((l_used << 20) // (65536 - l_used), 20),
        "MU": entry_from_uint(max(m_reg, M_MIN), 12),
        "ETA": entry_from_uint(h_reg, 16),
        "OMETA": entry_from_uint(65536 - h_reg, 16),
    }


def pack_params(params):
    """The 336-bit parameter bus, LAMBDA in bits 47:0."""
    word = 0
    for index, name in enumerate(PARAM_NAMES):
        word |= pack(params[name]) << (48 * index)
    return word


# Bin programs

BANK_OF = {}
PAIR_OF = []
for _i in range(MICS):
    for _j in range(_i, MICS):
        BANK_OF[(_i, _j)] = len(PAIR_OF)
        PAIR_OF.append((_i, _j))
DIAG_BANKS = tuple(BANK_OF[(i, i)] for i in range(MICS))
CONSTANTS = ("ONE", "FOUR", "LAMBDA", "BETA", "LINV", "LOB", "MU", "ETA", "OMETA", "SCALE")


@dataclass(frozen=True)
class Term:
    a: str
    b: str
    conj_a: bool = False
    conj_b: bool = False
    neg: bool = False
    dbl: bool = False
    pick: bool = False
    entry: int = 0


@dataclass(frozen=True)
class Sum:
    dst: str
    terms: tuple
    real: bool = False
    clamp: bool = False
    diag: bool = False
    pos: bool = False
    out: bool = False


@dataclass(frozen=True)
class Load:
    frame: bool
    index: int
    ry: bool = False

    @property
    def dsts(self):
        if self.frame:
            return ("X%d" % (2 * self.index), "X%d" % (2 * self.index + 1))
        return (("R%d" if self.ry else "P%d") % self.index,)


@dataclass(frozen=True)
class Recip:
    src: str
    dst: str
    guard: str = ""


@dataclass(frozen=True)
class Store:
    ry: bool
    bank: int

    @property
    def src(self):
        return ("R%d" if self.ry else "P%d") % self.bank


def pm(i, k):
    """Operand name and conjugation of P(i, k) from the upper triangle."""
    if i <= k:
        return "P%d" % BANK_OF[(i, k)], False
    return "P%d" % BANK_OF[(k, i)], True


def _loads():
    ops = [Load(True, 0), Load(True, 1)]
    ops += [Load(False, b) for b in range(BANKS)]
    ops += [Load(False, b, ry=True) for b in range(BANKS)]
    return ops


def _common():
    ops = []
    for i in range(MICS):
        terms = []
        for k in range(MICS):
            name, conj = pm(i, k)
            terms.append(Term(name, "R%d" % BANK_OF[(0, k)], conj_a=conj, conj_b=True))
        if i == 0:
            terms.append(Term("ONE", "ONE", neg=True))
        ops.append(Sum("V%d" % i, tuple(terms)))
    terms = []
    for b, (i, j) in enumerate(PAIR_OF):
        if i == j:
            terms.append(Term("P%d" % b, "R%d" % b))
        else:
            terms.append(Term("P%d" % b, "R%d" % b, conj_b=True, dbl=True))
    terms.append(Term("FOUR", "ONE", neg=True))
    ops.append(Sum("T4", tuple(terms), real=True, pos=True))
    ops.append(Sum("VX", tuple(Term("V%d" % i, "X%d" % i, conj_a=True) for i in range(MICS))))
    ops.append(Sum("DEN", (Term("T4", "ONE"), Term("MU", "ONE")), real=True))
    ops.append(Sum("SX", (Term("OMETA", "VX"),)))
    ops.append(Recip("DEN", "RD", guard="T4"))
    ops.append(Sum("Y", (Term("RD", "SX"), Term("ETA", "X0")), out=True))
    return ops


def noise_program():
    ops = _loads()
    for i in range(MICS):
        terms = []
        for k in range(MICS):
            name, conj = pm(i, k)
            terms.append(Term(name, "X%d" % k, conj_a=conj))
        ops.append(Sum("G%d" % i, tuple(terms)))
    ops.append(Sum("Q", tuple(Term("X%d" % i, "G%d" % i, conj_a=True) for i in range(MICS)),
                   real=True, clamp=True))
    ops.append(Sum("D", (Term("Q", "ONE"), Term("LOB", "ONE")), real=True))
    ops += [Sum("GL%d" % i, (Term("LINV", "G%d" % i),)) for i in range(MICS)]
    ops.append(Recip("D", "RI"))
    for i in range(MICS):
        ops.append(Sum("H%d" % i, (Term("RI", "G%d" % i),)))
        ops.append(Sum("HL%d" % i, (Term("RI", "GL%d" % i),)))
    for b, (i, j) in enumerate(PAIR_OF):
        terms = (Term("SCALE", "P%d" % b, entry=b),
                 Term("H%d" % i, "G%d" % j, conj_b=True, neg=True, pick=True, entry=b))
        ops.append(Sum("P%d" % b, terms, real=(i == j), diag=(i == j)))
    ops += [Store(False, b) for b in range(BANKS)]
    return ops + _common()


def speech_program():
    ops = _loads()
    ops += [Sum("B%d" % i, (Term("BETA", "X%d" % i),)) for i in range(MICS)]
    for b, (i, j) in enumerate(PAIR_OF):
        terms = (Term("LAMBDA", "R%d" % b), Term("B%d" % i, "X%d" % j, conj_b=True))
        ops.append(Sum("R%d" % b, terms, real=(i == j)))
    ops += [Store(True, b) for b in range(BANKS)]
    return ops + _common()


PROGRAMS = {"noise": noise_program(), "speech": speech_program()}


def product_count(program):
    return sum(len(op.terms) for op in program if isinstance(op, Sum))


# One bin

@dataclass
class BinResult:
    p: list
    r: list
    y: tuple
    trace: list = field(default_factory=list)
    flags: dict = field(default_factory=dict)


def _ceiling_free(ceiling, entry):
    i, j = PAIR_OF[entry]
    return not ceiling[i] and not ceiling[j]


def run_bin(p, r, x, speech, params, trace=False):
    """Runs one bin's program on its P and Ry. x holds four (re, im) samples."""
    program = PROGRAMS["speech" if speech else "noise"]
    store = {}
    ceiling = [False] * MICS
    pos = {}
    diag_fail = False
    log = []
    p_out = list(p)
    r_out = list(r)
    y = None

    def write(name, entry):
        check_entry(entry)
        store[name] = entry
        if trace:
            log.append((name, entry))

    def operand(name, term):
        if name == "SCALE":
            return params["LINV"] if _ceiling_free(ceiling, term.entry) else ONE
        if name == "ONE":
            return ONE
        if name == "FOUR":
            return FOUR
        if name in params:
            return params[name]
        return store[name]

    for op in program:
        if isinstance(op, Load):
            if op.frame:
                for m in (2 * op.index, 2 * op.index + 1):
                    write("X%d" % m, entry_from_sample(*x[m]))
            elif op.ry:
                write("R%d" % op.index, r[op.index])
            else:
                write("P%d" % op.index, p[op.index])
                if op.index in DIAG_BANKS:
                    ceiling[DIAG_BANKS.index(op.index)] = p[op.index][0] >= CEIL_E
        elif isinstance(op, Sum):
            values = []
            for t in op.terms:
                a_name = t.a
                if t.pick and _ceiling_free(ceiling, t.entry):
                    a_name = "HL" + t.a[1:]
                values.append((operand(a_name, t), operand(t.b, t), t.conj_a, t.conj_b,
                               t.neg, int(t.dbl)))
            result = mac_sum(values, real=op.real, clamp=op.clamp)
            if op.diag and result[1] <= 0:
                diag_fail = True
            if op.pos:
                pos[op.dst] = result[1] > 0
            if op.out:
                y = sample_from_entry(result)
                if trace:
                    log.append((op.dst, result))
            else:
                write(op.dst, result)
        elif isinstance(op, Recip):
            result = recip(store[op.src])
            if op.guard and (not pos[op.guard] or diag_fail):
                result = ZERO
            write(op.dst, result)
        elif isinstance(op, Store):
            if op.ry:
                r_out[op.bank] = store[op.src]
            elif diag_fail:
                p_out[op.bank] = P0_DIAG if op.bank in DIAG_BANKS else ZERO
            else:
                p_out[op.bank] = store[op.src]
    flags = {"ceiling": tuple(ceiling), "diag_fail": diag_fail, "pos": pos.get("T4")}
    return BinResult(p_out, r_out, y, log, flags)


def reset_p():
    return [P0_DIAG if b in DIAG_BANKS else ZERO for b in range(BANKS)]


def reset_r():
    return [ZERO] * BANKS


# Chip state and streams

CMD_END, CMD_LINK, CMD_SPI_WRITE, CMD_SPI_READ, CMD_IDLE, CMD_DRAIN, CMD_WAIT_SOF = range(7)
FRAME_WORDS = 8 + BINS * 2 * MICS
REG_ID, REG_CTRL, REG_STATUS, REG_BIST_RESULT, REG_LAMBDA, REG_MU, REG_ETA = range(7)


class ChipState:
    """Matrices of all bins, register values and frame parity."""

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.regs = {REG_LAMBDA: L_RESET, REG_MU: M_RESET, REG_ETA: H_RESET}
        self.ctrl_soft = False
        self.reset_matrices()
        self.frames = []

    def reset_matrices(self):
        self.p = [reset_p() for _ in range(BINS)]
        self.r = [reset_r() for _ in range(BINS)]
        self.parity = 0

    def params(self):
        return derive_params(self.regs[REG_LAMBDA], self.regs[REG_MU], self.regs[REG_ETA])

    def run_frame(self, flags, x, params, watch=None):
        """flags: 128 booleans (speech); x: 128 lists of four (re, im) samples."""
        ys = []
        for k in range(BINS):
            result = run_bin(self.p[k], self.r[k], x[k], flags[k], params,
                             trace=watch is not None and k in watch)
            self.p[k] = result.p
            self.r[k] = result.r
            ys.append(result.y)
            if watch is not None and k in watch:
                watch[k].append(result)
        self.frames.append({"parity": self.parity, "flags": flags, "params": params})
        self.parity ^= 1
        return ys


def frame_words(flags, x):
    words = []
    for f in range(8):
        words.append(sum(1 << b for b in range(16) if flags[16 * f + b]))
    for k in range(BINS):
        for m in range(MICS):
            words.append(x[k][m][0] & 0xFFFF)
            words.append(x[k][m][1] & 0xFFFF)
    return words


def parse_frame(words):
    flags = [bool((words[k // 16] >> (k % 16)) & 1) for k in range(BINS)]
    x = []
    for k in range(BINS):
        base = 8 + 8 * k
        x.append([(signed(words[base + 2 * m], 16), signed(words[base + 2 * m + 1], 16))
                  for m in range(MICS)])
    return flags, x


def result_words(ys):
    words = []
    for index, (yr, yi) in enumerate(ys):
        words.append((yr & 0xFFFF) | (0x10000 if index == 0 else 0))
        words.append(yi & 0xFFFF)
    return words


def play_stream(commands, lanes=2, watch=None, chip=None):
    """Plays stimulus words and returns the expected output words and the chip state.

    A frame takes the register values current at its rx_sof word. A BIST request
    inside a frame resets the matrices once that frame is complete, one between
    frames at once. Frames whose rx_sof arrives during a soft reset are dropped.
    """
    chip = chip or ChipState(lanes)
    expected = []
    current = None
    bist_pending = False
    spi_reads = []

    def finish_frame():
        nonlocal current, bist_pending
        words, params, dropped = current
        current = None
        if not dropped:
            assert len(words) == FRAME_WORDS, "short frame"
            flags, x = parse_frame(words)
            expected.extend(result_words(chip.run_frame(flags, x, params, watch)))
        if bist_pending:
            chip.reset_matrices()
            bist_pending = False

    for word in commands:
        code = word >> 28
        if code == CMD_LINK:
            sof = (word >> 16) & 1
            data = word & 0xFFFF
            if sof:
                assert current is None, "rx_sof inside a frame"
                current = ([], chip.params(), chip.ctrl_soft)
            assert current is not None, "link word outside a frame"
            current[0].append(data)
            if len(current[0]) == FRAME_WORDS:
                finish_frame()
            continue
        assert current is None or code in (CMD_SPI_WRITE, CMD_SPI_READ), \
            "command inside a frame"
        if code == CMD_SPI_WRITE:
            address = (word >> 16) & 0x7F
            data = word & 0xFFFF
            if address == REG_CTRL:
                if data & 1 and not chip.ctrl_soft:
                    chip.ctrl_soft = True
                    chip.reset_matrices()
                elif not data & 1 and chip.ctrl_soft:
                    chip.ctrl_soft = False
                    chip.reset_matrices()
                if data & 2 and not chip.ctrl_soft:
                    if current is None:
                        chip.reset_matrices()
                    else:
                        bist_pending = True
            elif address in (REG_LAMBDA, REG_MU, REG_ETA):
                chip.regs[address] = data
        elif code == CMD_SPI_READ:
            spi_reads.append(((word >> 16) & 0x7F, word & 0xFFFF))
        elif code == CMD_END:
            break
    assert current is None, "stream ends inside a frame"
    return expected, chip, spi_reads


def read_register(chip, address, status=0):
    if address == REG_ID:
        return 0xC4F0 + chip.lanes
    if address == REG_CTRL:
        return int(chip.ctrl_soft)
    if address == REG_STATUS:
        return status
    if address in chip.regs:
        return chip.regs[address]
    return 0
