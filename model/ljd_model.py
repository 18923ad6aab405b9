# ============================================================================
# ljd_model  Bit-accurate reference model of Eibar-LJD
# ============================================================================
import argparse
import dataclasses
import pathlib
import sys

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
SEQ_BITS          = 18
SEQ_MODULUS       = 1 << SEQ_BITS
LATE_DISTANCE     = 1 << (SEQ_BITS - 1)
MAX_PRB_COUNT     = 10
PRB_LIMIT         = 256
ANTENNAS          = 4
LAYERS            = 2
RE_PER_PRB        = 12
PILOTS_PER_PRB    = 6
GOLD_OFFSET       = 1600
FIELDS_PER_WORD   = 16
DEFAULT_LLR_SHIFT = 6

UNITS             = (1931, 864, 421, 209)
MODULATIONS       = ("QPSK", "16QAM", "64QAM", "256QAM")

KIND_ESTIMATE     = 0
KIND_DETECTION    = 1

SINGLE            = 0
FIRST             = 1
SECOND            = 2
BAD_OCCASION      = 3
OCCASIONS         = ("single", "first", "second", "malformed")

# A job further ahead of the newest one may be late against the live release
# pointer, which the model does not follow, so it is refused
AHEAD_LIMIT       = 1 << 16


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------
class ModelError(Exception):
    pass


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def bit_field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def leading_zeros32(value):
    return 32 - value.bit_length()


# ----------------------------------------------------------------------------
# Gold sequence, TS 38.211 clause 5.2.1
# ----------------------------------------------------------------------------
def gold_sequence(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]

    for n in range(GOLD_OFFSET + length - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])

    return [x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(length)]


# ----------------------------------------------------------------------------
# RE, job, estimate and LLR words
# ----------------------------------------------------------------------------
def pack_re(samples):
    word = 0
    for antenna, (value_i, value_q) in enumerate(samples):
        word |= (value_i & 0xFFF) << (24 * antenna)
        word |= (value_q & 0xFFF) << (24 * antenna + 12)
    return word


def unpack_re(word):
    samples = []
    for antenna in range(ANTENNAS):
        value_i = to_signed(word >> (24 * antenna), 12)
        value_q = to_signed(word >> (24 * antenna + 12), 12)
        samples.append((value_i, value_q))
    return samples


def pack_estimate(channel):
    word = 0
    for antenna, (value_i, value_q) in enumerate(channel):
        word |= (value_i & 0xFFFF) << (32 * antenna)
        word |= (value_q & 0xFFFF) << (32 * antenna + 16)
    return word


def pack_llr(fields):
    word = 0
    for index, value in enumerate(fields):
        word |= (value & 0x3F) << (6 * index)
    return word


def unpack_llr(word):
    return [to_signed(word >> (6 * index), 6) for index in range(FIELDS_PER_WORD)]


@dataclasses.dataclass
class Job:
    kind:      int
    first_re:  int
    first_prb: int
    prb_count: int
    trp:       int = 0
    c_init:    int = 0
    job_id:    int = 0
    noise_var: int = 0
    mod_order: int = 0
    occasion:  int = SINGLE
    half:      int = 0
    reserved:  int = 0

    def encode(self):
        word = self.kind << 63
        word |= (self.first_re % SEQ_MODULUS) << 45
        word |= (self.first_prb & 0x1FF) << 36
        word |= (self.prb_count & 0xF) << 32
        if self.kind == KIND_ESTIMATE:
            word |= (self.trp & 1) << 31
            word |= self.c_init & 0x7FFFFFFF
        else:
            word |= (self.job_id & 0xFF) << 24
            word |= (self.noise_var & 0xFFF) << 12
            word |= (self.mod_order & 3) << 10
            word |= (self.occasion & 3) << 8
            word |= (self.half & 1) << 7
            word |= self.reserved & 0x7F
        return word

    @classmethod
    def decode(cls, word):
        job = cls(kind=bit_field(word, 63, 63),
                  first_re=bit_field(word, 62, 45),
                  first_prb=bit_field(word, 44, 36),
                  prb_count=bit_field(word, 35, 32))
        if job.kind == KIND_ESTIMATE:
            job.trp = bit_field(word, 31, 31)
            job.c_init = bit_field(word, 30, 0)
        else:
            job.job_id = bit_field(word, 31, 24)
            job.noise_var = bit_field(word, 23, 12)
            job.mod_order = bit_field(word, 11, 10)
            job.occasion = bit_field(word, 9, 8)
            job.half = bit_field(word, 7, 7)
            job.reserved = bit_field(word, 6, 0)
        return job

    def is_merge(self):
        return self.kind == KIND_DETECTION and self.occasion in (FIRST, SECOND)

    def describe(self):
        text = (f"first_re {self.first_re} prb {self.first_prb}+{self.prb_count}")
        if self.kind == KIND_ESTIMATE:
            return f"estimate trp {self.trp} {text} c_init 0x{self.c_init:08x}"
        return (f"detection tid 0x{self.job_id:02x} {text} "
                f"{MODULATIONS[self.mod_order]} noise_var {self.noise_var} "
                f"{OCCASIONS[self.occasion]} half {self.half}")


# ----------------------------------------------------------------------------
# LS estimation with frequency smoothing
# ----------------------------------------------------------------------------
def estimate_prb(samples, chips, prb, trp):
    channel = []
    for antenna in range(ANTENNAS):
        sum_i = 0
        sum_q = 0
        for i in range(PILOTS_PER_PRB):
            k = 2 * i + trp
            m = 6 * prb + i
            s_i = 1 - 2 * chips[2 * m]
            s_q = 1 - 2 * chips[2 * m + 1]
            y_i, y_q = samples[k][antenna]

            e_i = y_i * s_i + y_q * s_q
            e_q = y_q * s_i - y_i * s_q
            sum_i += e_i
            sum_q += e_q
        channel.append((sum_i, sum_q))
    return channel


# ----------------------------------------------------------------------------
# 2x2 Hermitian solve with noise loading
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class PrbTrace:
    prb:   int
    h0:    list
    h1:    list
    p00:   int = 0
    p11:   int = 0
    p01_i: int = 0
    p01_q: int = 0
    g00:   int = 0
    g11:   int = 0
    g01_i: int = 0
    g01_q: int = 0
    det:   int = 0
    s:     int = 0
    d:     int = 0
    r:     int = 0
    t:     int = 0
    u:     list = dataclasses.field(default_factory=list)
    wr:    list = dataclasses.field(default_factory=list)
    w:     list = dataclasses.field(default_factory=list)
    x:     list = dataclasses.field(default_factory=list)
    llrs:  list = dataclasses.field(default_factory=list)

    def lines(self):
        text = [f"prb {self.prb}",
                f"  H0     {self.h0}",
                f"  H1     {self.h1}",
                f"  P      P00 {self.p00}  P11 {self.p11}  "
                f"P01 ({self.p01_i}, {self.p01_q})",
                f"  g      g00 {self.g00}  g11 {self.g11}  "
                f"g01 ({self.g01_i}, {self.g01_q})",
                f"  det    {self.det}  s {self.s}  D {self.d}  R {self.r}  t {self.t}"]
        for layer in range(LAYERS):
            text.append(f"  U{layer}     {self.u[layer]}")
            text.append(f"  Wr{layer}    {self.wr[layer]}")
            text.append(f"  W{layer}     {self.w[layer]}")
        for index, (x, llr) in enumerate(zip(self.x, self.llrs)):
            text.append(f"  re {index:2d}  x {x}  llr {llr}")
        return text


def reciprocal(det):
    s = leading_zeros32(det)
    d = bit_field(det << s, 31, 16)
    r = (1 << 30) // d
    t = max(26 - s, 0)
    return s, d, r, t


def solve(trace, noise_var):
    h0 = trace.h0
    h1 = trace.h1

    # Gram matrix
    trace.p00 = sum(h_i * h_i + h_q * h_q for h_i, h_q in h0)
    trace.p11 = sum(h_i * h_i + h_q * h_q for h_i, h_q in h1)
    trace.p01_i = sum(h0[a][0] * h1[a][0] + h0[a][1] * h1[a][1] for a in range(ANTENNAS))
    trace.p01_q = sum(h0[a][0] * h1[a][1] - h0[a][1] * h1[a][0] for a in range(ANTENNAS))

    # Noise loading
    trace.g00 = min((trace.p00 >> 14) + noise_var, 32767)
    trace.g11 = min((trace.p11 >> 14) + noise_var, 32767)
    trace.g01_i = saturate(trace.p01_i >> 14, 16)
    trace.g01_q = saturate(trace.p01_q >> 14, 16)

    # Determinant and reciprocal
    trace.det = trace.g00 * trace.g11 - trace.g01_i ** 2 - trace.g01_q ** 2
    if trace.det < 1:
        trace.det = 1
    trace.s, trace.d, trace.r, trace.t = reciprocal(trace.det)

    # Adjugate rows
    g00, g11, g01_i, g01_q = trace.g00, trace.g11, trace.g01_i, trace.g01_q
    u0 = []
    u1 = []
    for a in range(ANTENNAS):
        h0_i, h0_q = h0[a]
        h1_i, h1_q = h1[a]
        u0_i = g11 * h0_i - (g01_i * h1_i + g01_q * h1_q)
        u0_q = -g11 * h0_q - (g01_q * h1_i - g01_i * h1_q)
        u1_i = -(g01_i * h0_i - g01_q * h0_q) + g00 * h1_i
        u1_q = (g01_i * h0_q + g01_q * h0_i) - g00 * h1_q
        u0.append((u0_i, u0_q))
        u1.append((u1_i, u1_q))
    trace.u = [u0, u1]

    # Filter
    trace.wr = [[(saturate(u_i >> 10, 16), saturate(u_q >> 10, 16))
                 for u_i, u_q in row] for row in trace.u]
    trace.w = [[(saturate((wr_i * trace.r) >> trace.t, 16),
                 saturate((wr_q * trace.r) >> trace.t, 16))
                for wr_i, wr_q in row] for row in trace.wr]
    return trace


# ----------------------------------------------------------------------------
# Two-layer MMSE and max-log demapping
# ----------------------------------------------------------------------------
def equalize(w, samples):
    x = []
    for layer in range(LAYERS):
        acc_i = 0
        acc_q = 0
        for antenna in range(ANTENNAS):
            w_i, w_q = w[layer][antenna]
            y_i, y_q = samples[antenna]
            acc_i += w_i * y_i - w_q * y_q
            acc_q += w_i * y_q + w_q * y_i
        x.append((saturate(acc_i >> 9, 16), saturate(acc_q >> 9, 16)))
    return x


def demap_axis(value, mod_order, llr_shift):
    q = mod_order + 1
    unit = UNITS[mod_order]
    levels = [value]
    for j in range(1, q):
        levels.append((1 << (q - j)) * unit - abs(levels[-1]))
    return [saturate(level >> llr_shift, 6) for level in levels]


def demap(x, mod_order, llr_shift):
    fields = [0] * FIELDS_PER_WORD
    for layer, (x_i, x_q) in enumerate(x):
        for j, llr in enumerate(demap_axis(x_i, mod_order, llr_shift)):
            fields[8 * layer + 2 * j] = llr
        for j, llr in enumerate(demap_axis(x_q, mod_order, llr_shift)):
            fields[8 * layer + 2 * j + 1] = llr
    return fields


def detect_prb(h0, h1, noise_var, samples, mod_order, llr_shift, prb=0):
    trace = solve(PrbTrace(prb=prb, h0=h0, h1=h1), noise_var)
    for re_samples in samples:
        x = equalize(trace.w, re_samples)
        trace.x.append(x)
        trace.llrs.append(demap(x, mod_order, llr_shift))
    return trace


# ----------------------------------------------------------------------------
# Merge buffer
# ----------------------------------------------------------------------------
def combine(entry, fields):
    return [saturate(stored + llr, 6) for stored, llr in zip(entry, fields)]


class MergeBuffer:
    IDLE    = "idle"
    WRITTEN = "written"
    DISCARD = "discard"

    def __init__(self):
        self.state = [self.IDLE, self.IDLE]
        self.entries = [[], []]

    def first(self, half, fields_per_re):
        if self.state[half] != self.IDLE:
            raise ModelError(f"first occasion on half {half} in state {self.state[half]}")
        self.state[half] = self.WRITTEN
        self.entries[half] = [list(fields) for fields in fields_per_re]

    def second(self, half, fields_per_re):
        if self.state[half] == self.DISCARD:
            self.state[half] = self.IDLE
            return None
        if self.state[half] != self.WRITTEN:
            raise ModelError(f"second occasion on half {half} without a first occasion")
        if len(fields_per_re) > len(self.entries[half]):
            raise ModelError(f"second occasion on half {half} longer than its first")
        combined = [combine(entry, fields)
                    for entry, fields in zip(self.entries[half], fields_per_re)]
        self.state[half] = self.IDLE
        self.entries[half] = []
        return combined

    def void_first(self, half):
        if self.state[half] != self.IDLE:
            raise ModelError(f"void first occasion on half {half} in state {self.state[half]}")
        self.state[half] = self.DISCARD

    def void_second(self, half):
        self.state[half] = self.IDLE
        self.entries[half] = []


# ----------------------------------------------------------------------------
# Job processing in host order
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class JobResult:
    index:   int
    word:    int
    job:     Job
    outcome: str
    words:   list = None
    fields:  list = None
    traces:  list = dataclasses.field(default_factory=list)


class Reference:
    def __init__(self, re_words, llr_shift=DEFAULT_LLR_SHIFT):
        self.re_words = re_words
        self.llr_shift = llr_shift
        self.estimates = {}
        self.merge = MergeBuffer()
        self.newest_first_re = 0
        self.late_flag = 0
        self.malformed_flag = 0
        self.chips = {}

    def status(self):
        return self.late_flag | (self.malformed_flag << 1)

    def samples(self, first_re, count):
        last = first_re + count
        if last > len(self.re_words):
            raise ModelError(f"REs {first_re}..{last - 1} are beyond the stream")
        return [unpack_re(self.re_words[seq]) for seq in range(first_re, last)]

    def pilot_chips(self, c_init, first_prb, prb_count):
        chips = self.chips.get(c_init, [])
        needed = 12 * (first_prb + prb_count)
        if len(chips) < needed:
            chips = gold_sequence(c_init, needed)
            self.chips[c_init] = chips
        return chips

    def is_malformed(self, job):
        if job.prb_count > MAX_PRB_COUNT:
            return True
        if job.first_prb + job.prb_count > PRB_LIMIT:
            return True
        if job.kind == KIND_DETECTION:
            return job.occasion == BAD_OCCASION or job.reserved != 0
        return False

    def is_late(self, job):
        ahead = (job.first_re - self.newest_first_re) % SEQ_MODULUS
        if ahead < LATE_DISTANCE:
            if ahead >= AHEAD_LIMIT:
                raise ModelError(f"{job.describe()} is {ahead} REs ahead of the newest job")
            return False
        return True

    def run_job(self, index, word):
        job = Job.decode(word)
        malformed = self.is_malformed(job)
        late = self.is_late(job)
        if job.prb_count == 0 and not malformed and not late:
            self.newest_first_re = job.first_re
            if job.is_merge():
                self.void_occasion(job)
            return JobResult(index, word, job, "zero")

        if malformed or late:
            self.malformed_flag |= int(malformed)
            self.late_flag |= int(late)
            if not job.is_merge():
                return JobResult(index, word, job, "late" if late else "malformed")
            if job.reserved != 0:
                raise ModelError(f"{job.describe()} has reserved bits set on a merge job, "
                                 "which the void rules leave open")
            return JobResult(index, word, job, self.void_occasion(job))

        self.newest_first_re = job.first_re
        if job.kind == KIND_ESTIMATE:
            return self.run_estimate(index, word, job)
        return self.run_detection(index, word, job)

    # A zero-PRB first or second is a void entry too, so it keeps the merge
    # state of its half in step
    def void_occasion(self, job):
        if job.occasion == FIRST:
            self.merge.void_first(job.half)
            return "void first"
        self.merge.void_second(job.half)
        return "void second"

    def run_estimate(self, index, word, job):
        result = JobResult(index, word, job, "estimate")
        chips = self.pilot_chips(job.c_init, job.first_prb, job.prb_count)
        samples = self.samples(job.first_re, RE_PER_PRB * job.prb_count)
        for offset in range(job.prb_count):
            prb = job.first_prb + offset
            prb_samples = samples[RE_PER_PRB * offset:RE_PER_PRB * (offset + 1)]
            channel = estimate_prb(prb_samples, chips, prb, job.trp)
            self.estimates[(job.trp, prb)] = channel
            result.traces.append((prb, channel, pack_estimate(channel)))
        return result

    def run_detection(self, index, word, job):
        samples = self.samples(job.first_re, RE_PER_PRB * job.prb_count)
        traces = []
        fields = []
        for offset in range(job.prb_count):
            prb = job.first_prb + offset
            if (0, prb) not in self.estimates or (1, prb) not in self.estimates:
                raise ModelError(f"{job.describe()} reads PRB {prb} before its estimate")
            prb_samples = samples[RE_PER_PRB * offset:RE_PER_PRB * (offset + 1)]
            trace = detect_prb(self.estimates[(0, prb)], self.estimates[(1, prb)],
                               job.noise_var, prb_samples, job.mod_order,
                               self.llr_shift, prb)
            traces.append(trace)
            fields.extend(trace.llrs)

        if job.occasion == SINGLE:
            output = fields
            outcome = "single"
        elif job.occasion == FIRST:
            self.merge.first(job.half, fields)
            output = None
            outcome = "first"
        else:
            output = self.merge.second(job.half, fields)
            outcome = "second" if output is not None else "second discarded"

        result = JobResult(index, word, job, outcome, fields=fields, traces=traces)
        if output is not None:
            result.words = [pack_llr(entry) for entry in output]
        return result

    def run(self, job_words):
        return [self.run_job(index, word) for index, word in enumerate(job_words)]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def write_hex(path, values, digits, header):
    lines = [f"// {header}"]
    lines.extend(f"{value:0{digits}x}" for value in values)
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def re_stream_word(re_word, symbol, last):
    return (last << 100) | (symbol << 96) | re_word


def llr_stream_word(word, tid, last):
    return (last << 104) | (tid << 96) | word


def output_words(results):
    words = []
    for result in results:
        if result.words is None:
            continue
        for index, word in enumerate(result.words):
            words.append(llr_stream_word(word, result.job.job_id,
                                         int(index == len(result.words) - 1)))
    return words


def run_case(folder, llr_shift=DEFAULT_LLR_SHIFT):
    folder = pathlib.Path(folder)
    re_words = [value & ((1 << 96) - 1) for value in read_hex(folder / "re.hex")]
    model = Reference(re_words, llr_shift)
    results = model.run(read_hex(folder / "jobs.hex"))
    return model, results


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def check_case(folder):
    model, results = run_case(folder)
    folder = pathlib.Path(folder)
    expected = read_hex(folder / "llr.hex")
    counts = read_hex(folder / "counts.hex")
    words = output_words(results)
    errors = []

    if words != expected:
        mismatch = next((index for index, (got, want) in enumerate(zip(words, expected))
                         if got != want), min(len(words), len(expected)))
        errors.append(f"LLR words differ from word {mismatch}")
    if counts != [len(model.re_words), len(results), len(words)]:
        errors.append(f"counts {counts} differ from the model's")
    if read_hex(folder / "status.hex") != [model.status()]:
        errors.append("status differs from the model's")
    for path in sorted(folder.glob("llr_shift*.hex")):
        _, shifted = run_case(folder, int(path.stem.removeprefix("llr_shift")))
        if output_words(shifted) != read_hex(path):
            errors.append(f"{path.name} differs from the model's")

    for error in errors:
        print(f"{folder.name}: {error}")
    if not errors:
        print(f"{folder.name}: {len(words)} LLR words match")
    return not errors


def print_trace(folder, job_index, tid, prb):
    _, results = run_case(folder)
    for result in results:
        if job_index is not None and result.index != job_index:
            continue
        if tid is not None and (result.job.kind != KIND_DETECTION or result.job.job_id != tid):
            continue
        print(f"job {result.index}  {result.job.describe()}  {result.outcome}")
        for trace in result.traces:
            if isinstance(trace, PrbTrace):
                if prb is None or trace.prb == prb:
                    print("\n".join(trace.lines()))
            elif prb is None or trace[0] == prb:
                print(f"prb {trace[0]}  H {trace[1]}  word {trace[2]:032x}")


def main():
    parser = argparse.ArgumentParser(description="Eibar-LJD reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="compare case folders with the model")
    check.add_argument("folders", nargs="+")

    trace = commands.add_parser("trace", help="print the per-PRB trace of a job")
    trace.add_argument("folder")
    trace.add_argument("--job", type=int)
    trace.add_argument("--tid", type=lambda text: int(text, 0))
    trace.add_argument("--prb", type=int)

    arguments = parser.parse_args()
    if arguments.command == "check":
        passed = [check_case(folder) for folder in arguments.folders]
        return 0 if all(passed) else 1
    if arguments.job is None and arguments.tid is None:
        parser.error("trace needs --job or --tid")
    print_trace(arguments.folder, arguments.job, arguments.tid, arguments.prb)
    return 0


if __name__ == "__main__":
    sys.exit(main())
