# ============================================================================
# gen_vectors  Scenario vectors for the top-level testbench
# ============================================================================
import argparse
import cmath
import dataclasses
import math
import pathlib
import random
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ljd_model as model

# ----------------------------------------------------------------------------
# Carrier, signal levels and limits
# ----------------------------------------------------------------------------
CARRIER_PRBS     = 51
BURSTS_PRB_BASE  = 205
BURSTS_SPLITS    = (0, 3, 13, 19, 29, 35, 45, CARRIER_PRBS)
SYMBOLS_PER_SLOT = 14
DMRS_SYMBOL      = 2
RE_BUFFER        = 1024
SCRAMBLING_IDS   = (301, 502)

# Pilot per axis, data per unit-power symbol, noise per axis. The DMRS stands
# 3 dB above one data layer, as two CDM groups without data take it.
PILOT_AMPLITUDE  = 256
DATA_AMPLITUDE   = 256
NOISE_SIGMA      = 1.5
SAMPLE_LIMIT     = 2047

# Channel draw
GAIN_LOW         = 0.8
GAIN_HIGH        = 1.25
CONDITION_LIMIT  = 3.0

# Detection job settings by modulation
NOISE_VAR_LIMITS = (1500, 160, 48, 16)

LATE_OFFSET      = 1 << 16
GENERATOR        = "model/gen_vectors.py"
CASES            = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

QPSK, QAM16, QAM64, QAM256 = range(4)


# ----------------------------------------------------------------------------
# Constellation and channel
# ----------------------------------------------------------------------------
def axis_level(bits):
    q = len(bits)
    level = 1
    for j in range(q - 1, 0, -1):
        level = (1 << (q - j)) - (1 - 2 * bits[j]) * level
    return (1 - 2 * bits[0]) * level


def modulate(bits, mod_order):
    q = mod_order + 1
    scale = math.sqrt(2 * (4 ** q - 1) / 3)
    return complex(axis_level(bits[0::2]), axis_level(bits[1::2])) / scale


def draw_channel(generator):
    while True:
        channel = numpy.array([[cmath.rect(generator.uniform(GAIN_LOW, GAIN_HIGH),
                                           generator.uniform(-math.pi, math.pi))
                                for _ in range(2)] for _ in range(model.ANTENNAS)])
        if numpy.linalg.cond(channel) <= CONDITION_LIMIT:
            return channel


def dmrs_c_init(slot, symbol, trp):
    identity = SCRAMBLING_IDS[trp]
    value = (1 << 17) * (SYMBOLS_PER_SLOT * slot + symbol + 1) * (2 * identity + 1)
    return (value + 2 * identity) % (1 << 31)


# ----------------------------------------------------------------------------
# Scenario builder
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class Entry:
    job:     model.Job
    label:   str
    valid:   bool = True
    partner: object = None
    bits:    list = None
    outcome: str = None
    flags:   int = 0


class Builder:
    def __init__(self, name, seed, symbols, prbs=CARRIER_PRBS, prb_base=0):
        self.name = name
        self.seed = seed
        self.symbols = symbols
        self.prbs = prbs
        self.prb_base = prb_base
        self.subcarriers = 12 * prbs
        self.slot_res = SYMBOLS_PER_SLOT * self.subcarriers
        self.random = random.Random(seed)
        self.entries = []
        self.channels = {}
        self.next_tid = 1
        self.newest_first_re = 0
        self.summary = ""
        self.other_shifts = []
        self.strict_signs = True

    def first_re(self, slot, symbol, prb):
        return slot * self.slot_res + symbol * self.subcarriers + 12 * (prb - self.prb_base)

    def channel(self, slot, prb):
        if (slot, prb) not in self.channels:
            self.channels[(slot, prb)] = draw_channel(self.random)
        return self.channels[(slot, prb)]

    def add(self, job, label, valid=True, partner=None):
        if valid:
            self.newest_first_re = job.first_re
        entry = Entry(job, label, valid, partner)
        self.entries.append(entry)
        return entry

    def tid(self):
        value = self.next_tid
        self.next_tid += 1
        return value

    # Job kinds
    def estimate(self, slot, first_prb, prb_count):
        for trp in range(2):
            job = model.Job(kind=model.KIND_ESTIMATE,
                            first_re=self.first_re(slot, DMRS_SYMBOL, first_prb),
                            first_prb=first_prb, prb_count=prb_count, trp=trp,
                            c_init=dmrs_c_init(slot, DMRS_SYMBOL, trp))
            self.add(job, f"slot {slot} symbol {DMRS_SYMBOL}")

    def detection(self, slot, symbol, first_prb, prb_count, mod_order,
                  occasion=model.SINGLE, half=0, partner=None, noise_var=None):
        if noise_var is None:
            noise_var = self.random.randint(1, NOISE_VAR_LIMITS[mod_order])
        job = model.Job(kind=model.KIND_DETECTION,
                        first_re=self.first_re(slot, symbol, first_prb),
                        first_prb=first_prb, prb_count=prb_count, job_id=self.tid(),
                        noise_var=noise_var, mod_order=mod_order, occasion=occasion,
                        half=half)
        return self.add(job, f"slot {slot} symbol {symbol}", partner=partner)

    def zero(self, slot, symbol, kind):
        job = model.Job(kind=kind, first_re=self.first_re(slot, symbol, 0),
                        first_prb=0, prb_count=0)
        if kind == model.KIND_DETECTION:
            job.job_id = self.tid()
        return self.add(job, f"slot {slot} symbol {symbol} zero-PRB")

    def malformed(self, slot, symbol, label, **fields):
        settings = dict(kind=model.KIND_DETECTION, first_re=self.newest_first_re,
                        first_prb=0, prb_count=1, mod_order=QPSK)
        settings.update(fields)
        job = model.Job(**settings)
        if job.kind == model.KIND_DETECTION:
            job.job_id = self.tid()
        return self.add(job, f"slot {slot} symbol {symbol} {label}", valid=False)

    # A zero-PRB first or second that the reference leaves out. Its pair
    # changes nothing beyond itself, so the other jobs keep their words.
    def zero_occasion(self, slot, symbol, occasion, half, outcome, flags=0, **fields):
        settings = dict(kind=model.KIND_DETECTION, first_re=self.first_re(slot, symbol, 0),
                        first_prb=0, prb_count=0, job_id=self.tid(), occasion=occasion,
                        half=half)
        settings.update(fields)
        job = model.Job(**settings)
        entry = self.add(job, f"slot {slot} symbol {symbol} zero-PRB {outcome}", valid=flags == 0)
        entry.outcome = outcome
        entry.flags = flags
        return entry

    def late(self, slot, symbol, first_prb, prb_count, mod_order,
             occasion=model.SINGLE, half=0):
        first_re = (self.newest_first_re - LATE_OFFSET) % model.SEQ_MODULUS
        job = model.Job(kind=model.KIND_DETECTION, first_re=first_re,
                        first_prb=first_prb, prb_count=prb_count, job_id=self.tid(),
                        noise_var=8, mod_order=mod_order, occasion=occasion, half=half)
        return self.add(job, f"slot {slot} symbol {symbol} late", valid=False)

    # Resource grid
    def pilot(self, slot, prb, k):
        trp = k % 2
        chips = self.chips[(slot, trp)]
        m = 6 * prb + k // 2
        value = complex(1 - 2 * chips[2 * m], 1 - 2 * chips[2 * m + 1])
        return trp, PILOT_AMPLITUDE * value

    def random_bits(self, count):
        return [self.random.getrandbits(1) for _ in range(count)]

    def build_grid(self):
        total = self.symbols * self.subcarriers
        grid = numpy.zeros((total, model.ANTENNAS), dtype=complex)
        slots = (self.symbols + SYMBOLS_PER_SLOT - 1) // SYMBOLS_PER_SLOT
        self.chips = {(slot, trp): model.gold_sequence(dmrs_c_init(slot, DMRS_SYMBOL, trp),
                                                       12 * (self.prb_base + self.prbs))
                      for slot in range(slots) for trp in range(2)}

        # Pilots and filler
        for seq in range(total):
            slot, offset = divmod(seq, self.slot_res)
            symbol, subcarrier = divmod(offset, self.subcarriers)
            prb, k = divmod(subcarrier, 12)
            prb += self.prb_base
            channel = self.channel(slot, prb)
            if symbol == DMRS_SYMBOL:
                trp, pilot = self.pilot(slot, prb, k)
                grid[seq] = channel[:, trp] * pilot
            else:
                layers = [DATA_AMPLITUDE * modulate(self.random_bits(2), QPSK)
                          for _ in range(2)]
                grid[seq] = channel @ numpy.array(layers)

        # Detection data
        owner = {}
        for entry in self.entries:
            job = entry.job
            if not entry.valid or job.kind != model.KIND_DETECTION or job.prb_count == 0:
                continue
            width = 2 * (job.mod_order + 1)
            count = 12 * job.prb_count
            if entry.partner is not None:
                partner = entry.partner.job
                if (partner.prb_count, partner.mod_order) != (job.prb_count, job.mod_order):
                    raise ValueError(f"{self.name}: job {job.job_id} differs from its first")
                entry.bits = entry.partner.bits
            else:
                entry.bits = [[self.random_bits(width) for _ in range(2)]
                              for _ in range(count)]
            slot = job.first_re // self.slot_res
            for offset in range(count):
                seq = job.first_re + offset
                if seq in owner:
                    raise ValueError(f"{self.name}: RE {seq} belongs to two jobs")
                owner[seq] = entry
                channel = self.channel(slot, job.first_prb + offset // 12)
                layers = [DATA_AMPLITUDE * modulate(bits, job.mod_order)
                          for bits in entry.bits[offset]]
                grid[seq] = channel @ numpy.array(layers)

        # Noise and quantization
        words = []
        for seq in range(total):
            samples = []
            for value in grid[seq]:
                sample_i = round(value.real + self.random.gauss(0, NOISE_SIGMA))
                sample_q = round(value.imag + self.random.gauss(0, NOISE_SIGMA))
                if max(abs(sample_i), abs(sample_q)) > SAMPLE_LIMIT:
                    raise ValueError(f"{self.name}: RE {seq} clips")
                samples.append((sample_i, sample_q))
            words.append(model.pack_re(samples))
        return words

    # Checks
    def check_signs(self, results):
        errors = 0
        checked = 0
        for entry, result in zip(self.entries, results):
            if entry.bits is None:
                continue
            pairs = [(result.fields, entry.bits)]
            if result.words is not None:
                pairs.append(([model.unpack_llr(word) for word in result.words], entry.bits))
            width = 2 * (entry.job.mod_order + 1)
            for fields_per_re, bits_per_re in pairs:
                for fields, bits in zip(fields_per_re, bits_per_re):
                    for layer in range(2):
                        for b in range(8):
                            llr = fields[8 * layer + b]
                            checked += 1
                            if b >= width:
                                errors += llr != 0
                            elif bits[layer][b] == 0:
                                errors += llr <= 0
                            else:
                                errors += llr >= 0
        return errors, checked

    def check_headroom(self, results):
        saturated = 0
        for result in results:
            for trace in result.traces:
                if not isinstance(trace, model.PrbTrace):
                    continue
                values = [value for row in trace.w for pair in row for value in pair]
                values += [value for pair_list in trace.x for pair in pair_list for value in pair]
                saturated += sum(value in (-32768, 32767) for value in values)
        return saturated

    def expected_outcomes(self, results):
        for entry, result in zip(self.entries, results):
            if entry.outcome is not None:
                continue
            if entry.valid != (result.outcome not in ("late", "malformed",
                                                      "void first", "void second")):
                raise ValueError(f"{self.name}: job {result.index} came out {result.outcome}")

    def evaluate(self):
        last_first_re = max(entry.job.first_re for entry in self.entries if entry.valid)
        total = self.symbols * self.subcarriers
        if total - last_first_re > RE_BUFFER:
            raise ValueError(f"{self.name}: the stream ends too far past the newest job")

        re_words = self.build_grid()
        job_words = [entry.job.encode() for entry in self.entries]
        results, status = self.reference_results(re_words, job_words)
        self.expected_outcomes(results)
        return re_words, job_words, status, results

    def reference_results(self, re_words, job_words, llr_shift=model.DEFAULT_LLR_SHIFT):
        reference = model.Reference(re_words, llr_shift)
        results = []
        status = 0
        for index, (entry, word) in enumerate(zip(self.entries, job_words)):
            if entry.outcome is None:
                results.append(reference.run_job(index, word))
            else:
                results.append(model.JobResult(index, word, entry.job, entry.outcome))
                status |= entry.flags
        return results, status | reference.status()

    # Files
    def write(self):
        re_words, job_words, status, results = self.evaluate()
        errors, checked = self.check_signs(results)
        if errors and self.strict_signs:
            raise ValueError(f"{self.name}: {errors} of {checked} LLR signs are wrong")
        if errors:
            print(f"{self.name}: {errors} of {checked} LLR signs of the reference are wrong")
        saturated = self.check_headroom(results)
        if saturated:
            raise ValueError(f"{self.name}: {saturated} filter or symbol values saturate")

        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = f"generated by {GENERATOR}, scenario {self.name}, seed {self.seed}"

        stream = [model.re_stream_word(word,
                                       (seq // self.subcarriers) % SYMBOLS_PER_SLOT,
                                       int(seq % self.subcarriers == self.subcarriers - 1))
                  for seq, word in enumerate(re_words)]
        model.write_hex(folder / "re.hex", stream, 26,
                        f"{header}: {{3'b0, tlast, tuser[3:0], tdata[95:0]}}")
        model.write_hex(folder / "jobs.hex", job_words, 16, f"{header}: job words")

        outputs = model.output_words(results)
        model.write_hex(folder / "llr.hex", outputs, 27,
                        f"{header}: {{3'b0, tlast, tid[7:0], tdata[95:0]}}")

        by_tid = [0] * 256
        start = 0
        for result in results:
            if result.words is not None:
                by_tid[result.job.job_id] = (len(result.words) << 16) | start
                start += len(result.words)
        model.write_hex(folder / "llr_by_tid.hex", by_tid, 6,
                        f"{header}: line tid = {{count[7:0], first word in llr.hex[15:0]}}")
        model.write_hex(folder / "counts.hex", [len(stream), len(job_words), len(outputs)], 8,
                        f"{header}: REs, jobs, LLR words")
        model.write_hex(folder / "status.hex", [status], 2,
                        f"{header}: STATUS after the last job")

        for llr_shift in self.other_shifts:
            shifted, _ = self.reference_results(re_words, job_words, llr_shift)
            model.write_hex(folder / f"llr_shift{llr_shift}.hex", model.output_words(shifted),
                            27, f"{header}: as llr.hex with llr_shift {llr_shift}")

        listing = [f"# {header}",
                   "# index  job word          outcome           words  description"]
        for entry, result in zip(self.entries, results):
            count = len(result.words) if result.words is not None else 0
            listing.append(f"{result.index:5d}  {result.word:016x}  {result.outcome:16s}  "
                           f"{count:5d}  {result.job.describe()}  ({entry.label})")
        (folder / "jobs.txt").write_text("\n".join(listing) + "\n")

        detection_res = sum(12 * entry.job.prb_count for entry in self.entries
                            if entry.bits is not None)
        paragraph = (f"{self.summary} The stream holds {len(stream)} REs "
                     f"({self.symbols} symbols of {self.subcarriers} REs from slot 0 symbol 0), "
                     f"the host sends {len(job_words)} jobs with {detection_res} REs of "
                     f"detection, and {len(outputs)} LLR words come out with "
                     f"STATUS {status} at the end.")
        text = f"Generated by {GENERATOR} from seed {self.seed}.\n\n"
        (folder / "scenario.txt").write_text(text + wrap(paragraph) + "\n")
        return len(stream), len(job_words), detection_res, len(outputs), checked


def wrap(text, width=78):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------
def workload():
    builder = Builder("workload", 101, 3 * SYMBOLS_PER_SLOT, prbs=10, prb_base=36)
    layout = {3: [(36, 10, model.FIRST, 0)],
              4: [(36, 10, model.SECOND, 0)],
              5: [(36, 5, model.FIRST, 1), (41, 5, model.SINGLE, 0)],
              6: [(36, 5, model.SECOND, 1), (41, 5, model.SINGLE, 0)],
              9: [(36, 3, model.SINGLE, 0), (39, 7, model.SINGLE, 0)],
              10: [(36, 3, model.SINGLE, 0), (39, 7, model.SINGLE, 0)]}
    for slot in range(3):
        builder.estimate(slot, 36, 4)
        builder.estimate(slot, 40, 6)
        firsts = {}
        for symbol in range(3, SYMBOLS_PER_SLOT):
            jobs = layout.get(symbol, [(36, 10, model.SINGLE, 0)])
            for first_prb, prb_count, occasion, half in jobs:
                mod_order = (slot + symbol + first_prb) % 4
                if occasion == model.FIRST:
                    firsts[half] = builder.detection(slot, symbol, first_prb, prb_count,
                                                     mod_order, occasion, half)
                elif occasion == model.SECOND:
                    first = firsts[half]
                    builder.detection(slot, symbol, first_prb, prb_count,
                                      first.job.mod_order, occasion, half, first)
                else:
                    builder.detection(slot, symbol, first_prb, prb_count, mod_order)
    builder.summary = (
        "Sustained full-pool workload over three slots of a 10-PRB bandwidth part "
        "(PRBs 36 to 45), narrowed from the 51-PRB carrier so that every slot is "
        "mostly detection work. Symbol 2 of each slot carries DMRS, estimated by "
        "estimate pairs on PRBs 36 to 39 and 40 to 45. Symbols 3 to 13 are detected "
        "over the whole part, mostly by 10-PRB jobs. Symbols 3 and 4 form a 10-PRB "
        "merge pair on half 0, symbols 5 and 6 a 5-PRB merge pair on half 1 (PRBs 36 "
        "to 40) beside single jobs on PRBs 41 to 45, and symbols 9 and 10 are split "
        "into jobs of 3 and 7 PRBs. Modulations rotate through QPSK to 256QAM. "
        "Symbols 0 and 1 carry filler REs and no job. Detection REs make up 79 "
        "percent of the stream, above the pool's planned 0.77 REs per cycle, so the "
        "RE buffer fills and the four slices stay busy except at each slot start, "
        "where the new estimate jobs wait for the previous slot's detection jobs.")
    return builder


def long_job():
    builder = Builder("long_job", 102, 4)
    builder.estimate(0, 20, 10)
    builder.detection(0, 3, 20, 10, QAM256)
    builder.summary = (
        "One estimate pair on PRBs 20 to 29 of the DMRS symbol 2, then one single "
        "256QAM detection job on the same PRBs of symbol 3, alone in the pool. The "
        "detection job becomes ready only when its last RE is written, so its slice "
        "time is not limited by the stream.")
    return builder


def occasions():
    builder = Builder("occasions", 103, 7)
    builder.estimate(0, 0, 10)
    builder.estimate(0, 10, 10)

    first0 = builder.detection(0, 3, 0, 10, QPSK, model.FIRST, 0)
    first1 = builder.detection(0, 3, 10, 10, QAM16, model.FIRST, 1)
    builder.detection(0, 4, 0, 10, QPSK, model.SECOND, 0, first0)
    builder.detection(0, 4, 10, 10, QAM16, model.SECOND, 1, first1)

    first0 = builder.detection(0, 5, 0, 5, QAM64, model.FIRST, 0)
    builder.detection(0, 5, 5, 5, QAM64, model.SECOND, 0, first0)
    first1 = builder.detection(0, 5, 10, 5, QAM256, model.FIRST, 1)
    builder.detection(0, 5, 15, 5, QAM256, model.SECOND, 1, first1)

    first0 = builder.detection(0, 6, 0, 2, QAM16, model.FIRST, 0)
    first1 = builder.detection(0, 6, 2, 2, QPSK, model.FIRST, 1)
    builder.detection(0, 6, 4, 2, QAM16, model.SECOND, 0, first0)
    builder.detection(0, 6, 6, 2, QPSK, model.SECOND, 1, first1)
    first0 = builder.detection(0, 6, 8, 2, QAM256, model.FIRST, 0)
    builder.detection(0, 6, 10, 2, QAM256, model.SECOND, 0, first0)
    first1 = builder.detection(0, 6, 12, 3, QAM64, model.FIRST, 1)
    builder.detection(0, 6, 15, 3, QAM64, model.SECOND, 1, first1)
    first0 = builder.detection(0, 6, 18, 1, QPSK, model.FIRST, 0)
    builder.detection(0, 6, 19, 1, QPSK, model.SECOND, 0, first0)
    builder.summary = (
        "Repeated occasions at full rate on both merge halves. Two estimate pairs "
        "cover PRBs 0 to 19 of symbol 2. Symbols 3 and 4 hold two 10-PRB pairs "
        "repeated in time, half 0 on PRBs 0 to 9 and half 1 on PRBs 10 to 19, both "
        "first occasions before both seconds. Symbol 5 holds two 5-PRB pairs repeated "
        "in frequency within the symbol. Symbol 6 holds six short pairs of 1 to 3 PRBs "
        "back to back, alternating and then repeating halves, so each half takes a "
        "new first occasion right after its previous second. Every second occasion "
        "carries the same bits as its first, so the combined LLRs keep their signs.")
    return builder


# The carrier sits at the top of the PRB range, so the pilot generator jumps
# far into the Gold sequence and the estimate store uses addresses up to 255.
# Pairs starting at PRBs 208, 224 and 240 leave the generator no single-PRB
# steps after its jumps.
def bursts():
    builder = Builder("bursts", 104, 6, prb_base=BURSTS_PRB_BASE)
    for start, end in zip(BURSTS_SPLITS, BURSTS_SPLITS[1:]):
        builder.estimate(0, BURSTS_PRB_BASE + start, end - start)
    layout = [
        (3, 2, 3, QPSK, None), (3, 11, 7, QAM64, None), (3, 30, 1, QAM16, None),
        (3, 44, 7, QAM256, None),
        (4, 0, 4, QAM16, 0), (4, 9, 2, QPSK, 4095), (4, 25, 10, QAM64, None),
        (4, 47, 4, QPSK, None),
        (5, 5, 1, QAM256, None), (5, 16, 6, QAM16, None), (5, 38, 9, QPSK, None),
        (5, 50, 1, QAM64, None),
    ]
    for symbol, offset, prb_count, mod_order, noise_var in layout:
        builder.detection(0, symbol, BURSTS_PRB_BASE + offset, prb_count, mod_order,
                          noise_var=noise_var)
    builder.summary = (
        "Full-rate RE bursts with jobs spread over each symbol, on a 51-PRB carrier "
        "at PRBs 205 to 255, the top of the PRB range. Seven estimate pairs of 3 to "
        "10 PRBs cover all 51 PRBs of symbol 2, so every pilot sequence starts far "
        "into the Gold sequence, and the pairs at PRBs 208, 224 and 240 start on a "
        "multiple of 16 PRBs. Symbols "
        "3, 4 and 5 hold four single detection jobs each, 1 to 10 PRBs wide at "
        "scattered PRBs from 205 to 255 with filler REs between them, so slices load "
        "while the stream writes. One 16QAM job uses noise_var 0 and one QPSK job "
        "uses 4095. Each symbol may be sent as one full-rate burst with idle "
        "cycles between symbols, and the expected words do not depend on the gaps.")
    return builder


def slot_ahead():
    builder = Builder("slot_ahead", 105, 3 * SYMBOLS_PER_SLOT + 4)
    builder.estimate(0, 0, 10)
    builder.detection(0, 3, 0, 10, QPSK)

    builder.estimate(1, 0, 10)
    builder.estimate(1, 10, 10)
    builder.detection(1, 3, 0, 10, QAM16)
    builder.detection(1, 9, 10, 10, QAM64)
    builder.detection(1, 12, 0, 10, QAM256)

    builder.zero(2, 0, model.KIND_ESTIMATE)
    builder.zero(2, 5, model.KIND_DETECTION)
    builder.zero(2, 10, model.KIND_DETECTION)

    builder.estimate(3, 0, 10)
    builder.estimate(3, 10, 10)
    builder.detection(3, 3, 0, 10, QPSK)
    builder.detection(3, 3, 10, 10, QAM16)
    builder.summary = (
        "Jobs queued a full slot ahead and a skipped slot. Slot 0 has one estimate "
        "pair and one detection job on PRBs 0 to 9 of symbols 2 and 3. Slot 1 has two "
        "estimate pairs on PRBs 0 to 19 and detection jobs on symbol 3 (PRBs 0 to 9), "
        "symbol 9 (PRBs 10 to 19) and symbol 12 (PRBs 0 to 9), all of which the host "
        "may queue while slot 0 streams. Slot 2 is skipped and carries three zero-PRB "
        "jobs at symbols 0, 5 and 10, one estimate and two detection kind, which "
        "retire at once and give no output. Slot 3 repeats the estimate pairs and "
        "detects PRBs 0 to 19 of symbol 3, and the stream ends after slot 3 symbol 3.")
    return builder


def malformed():
    builder = Builder("malformed", 106, 7)
    for first_prb in (0, 10, 20):
        builder.estimate(0, first_prb, 10)
    builder.malformed(0, 2, "malformed estimate", kind=model.KIND_ESTIMATE,
                      first_re=builder.first_re(0, 2, 30), first_prb=30, prb_count=12)

    builder.detection(0, 3, 0, 10, QPSK)
    builder.malformed(0, 3, "PRB count 11", first_re=builder.first_re(0, 3, 10),
                      first_prb=10, prb_count=11)
    builder.malformed(0, 3, "PRBs past 255", first_re=builder.first_re(0, 3, 10),
                      first_prb=250, prb_count=8)
    builder.malformed(0, 3, "occasion 3", first_re=builder.first_re(0, 3, 10),
                      first_prb=10, prb_count=10, occasion=model.BAD_OCCASION)
    builder.malformed(0, 3, "reserved bits", first_re=builder.first_re(0, 3, 10),
                      first_prb=10, prb_count=10, reserved=0x15)
    builder.late(0, 3, 10, 10, QPSK)
    first0 = builder.detection(0, 3, 10, 10, QAM16, model.FIRST, 0)
    builder.detection(0, 3, 20, 10, QAM64, model.FIRST, 1)

    builder.detection(0, 4, 10, 10, QAM16, model.SECOND, 0, first0)
    builder.late(0, 4, 20, 10, QAM64, model.SECOND, 1)
    builder.late(0, 4, 0, 10, QPSK, model.FIRST, 0)
    builder.detection(0, 4, 20, 10, QPSK, model.SECOND, 0)

    first1 = builder.detection(0, 5, 0, 10, QAM256, model.FIRST, 1)
    builder.detection(0, 5, 10, 10, QAM256, model.SECOND, 1, first1)
    builder.malformed(0, 5, "first occasion with PRB count 11",
                      first_re=builder.first_re(0, 5, 20), first_prb=20, prb_count=11,
                      mod_order=QAM64, occasion=model.FIRST, half=0)

    builder.detection(0, 6, 0, 10, QAM64, model.SECOND, 0)
    first0 = builder.detection(0, 6, 10, 10, QPSK, model.FIRST, 0)
    builder.detection(0, 6, 20, 10, QPSK, model.SECOND, 0, first0)
    builder.summary = (
        "Malformed and late jobs between valid ones. Three estimate pairs cover PRBs "
        "0 to 29 of symbol 2, followed by an estimate job with a PRB count of 12. "
        "Symbol 3 has a valid single QPSK job, four malformed single jobs (PRB count "
        "11, PRBs past 255, occasion 3, reserved bits set) and a late single job, then "
        "first occasions on half 0 (PRBs 10 to 19) and half 1 (PRBs 20 to 29). Every "
        "late job has its first RE 65,536 REs behind the newest valid job, so it is "
        "late at any pacing. On symbol 4 the half 0 pair completes with output, a late "
        "second occasion on half 1 drops the half 1 first occasion, and a late first "
        "occasion on half 0 makes its valid second occasion on PRBs 20 to 29 give "
        "no output. On symbol 5 a new pair on half 1 (PRBs 0 to 9 and 10 to 19) gives "
        "output, and a first occasion on half 0 with a PRB count of 11 is void, so its "
        "valid second occasion on symbol 6 PRBs 0 to 9 gives no output. A last pair "
        "on half 0 (symbol 6, PRBs 10 to 19 and 20 to 29) gives output. Tids are "
        "unique, and the rejected jobs, first occasions and discarded seconds have "
        "no words.")
    return builder


def small():
    builder = Builder("small", 107, 4)
    builder.estimate(0, 0, 5)
    builder.detection(0, 3, 0, 2, QPSK)
    first1 = builder.detection(0, 3, 2, 1, QAM64, model.FIRST, 1)
    builder.detection(0, 3, 3, 1, QAM64, model.SECOND, 1, first1)
    builder.detection(0, 3, 4, 1, QAM256)
    builder.summary = (
        "A few jobs for reset and ring tests. One estimate pair covers PRBs 0 to 4 of "
        "symbol 2. Symbol 3 has a single QPSK job on PRBs 0 and 1, a 64QAM merge "
        "pair on half 1 (PRB 2 first, PRB 3 second) and a single 256QAM job on PRB 4. "
        "The files llr_shift4.hex and llr_shift10.hex hold the words expected with "
        "llr_shift 4 and 10 in CONTROL instead of its reset value 6.")
    builder.other_shifts = [4, 10]
    return builder


def void_pair():
    builder = Builder("void_pair", 108, 6)
    builder.estimate(0, 0, 6)

    builder.zero_occasion(0, 3, model.FIRST, 0, "void first", flags=2, first_prb=300)
    builder.zero_occasion(0, 3, model.SECOND, 0, "zero second")
    first0 = builder.detection(0, 3, 0, 2, QAM16, model.FIRST, 0)
    builder.detection(0, 3, 2, 2, QAM16, model.SECOND, 0, first0)
    first0 = builder.detection(0, 3, 4, 1, QAM64, model.FIRST, 0)
    builder.detection(0, 3, 5, 1, QAM64, model.SECOND, 0, first0)

    builder.zero_occasion(0, 4, model.FIRST, 1, "void first", flags=1,
                          first_re=(builder.newest_first_re - LATE_OFFSET) % model.SEQ_MODULUS)
    builder.zero_occasion(0, 4, model.SECOND, 1, "zero second")
    first1 = builder.detection(0, 4, 0, 2, QPSK, model.FIRST, 1)
    builder.detection(0, 4, 2, 2, QPSK, model.SECOND, 1, first1)
    first1 = builder.detection(0, 4, 4, 1, QAM256, model.FIRST, 1)
    builder.detection(0, 4, 5, 1, QAM256, model.SECOND, 1, first1)

    builder.detection(0, 5, 0, 6, QAM16)
    builder.summary = (
        "Zero-PRB pairs after a void first on each merge half. One estimate pair "
        "covers PRBs 0 to 5 of symbol 2. On symbol 3 a zero-PRB first occasion on "
        "half 0 with first_prb 300 fails only the range check and is void, and a "
        "zero-PRB second on half 0 passes every check. Two pairs on half 0 follow, "
        "PRBs 0 to 1 with 2 to 3 and PRB 4 with PRB 5. Symbol 4 repeats this on "
        "half 1 with a zero-PRB first that fails only the late check, 65,536 REs "
        "behind the newest job. A single job on PRBs 0 to 5 of symbol 5 ends the "
        "case. The zero-PRB pairs send nothing and change nothing beyond "
        "themselves, so the reference leaves them out and every later pair sends "
        "its own combined words.")
    return builder


# Jobs of the late window run. The bench picks them by index for each pass,
# so the reference runs each pass's jobs in its own host order and each
# candidate J behind the newest job alone after the estimates.
LATE_FIRST_RE    = (361, 490)
LATE_CANDIDATE   = 7
LATE_TID         = 100


class LateWindow(Builder):
    def reference_results(self, re_words, job_words, llr_shift=model.DEFAULT_LLR_SHIFT):
        results = [None] * len(job_words)
        status = 0
        for group in ([0, 1, 2, 3], [0, 1, 4, 5, 6]):
            reference = model.Reference(re_words, llr_shift)
            for index in group:
                results[index] = reference.run_job(index, job_words[index])
            status |= reference.status()
        reference = model.Reference(re_words, llr_shift)
        for index in (0, 1):
            reference.run_job(index, job_words[index])
        for index in range(LATE_CANDIDATE, len(job_words)):
            job = model.Job.decode(job_words[index])
            results[index] = reference.run_detection(index, job_words[index], job)
        return results, status

    def expected_outcomes(self, results):
        pass


def late_window():
    builder = LateWindow("late_window", 109, 17, prbs=10)
    builder.estimate(0, 0, 10)
    builder.detection(0, 3, 0, 10, QAM16)
    builder.zero(0, 9, model.KIND_DETECTION)
    builder.zero(0, 3, model.KIND_DETECTION)
    builder.detection(0, 5, 0, 1, QAM64)
    builder.detection(0, 6, 1, 1, QPSK)
    for first_re in range(LATE_FIRST_RE[0], LATE_FIRST_RE[1] + 1):
        job = model.Job(kind=model.KIND_DETECTION, first_re=first_re, first_prb=first_re % 10,
                        prb_count=1, job_id=LATE_TID + first_re - LATE_FIRST_RE[0],
                        noise_var=builder.random.randint(1, NOISE_VAR_LIMITS[QAM16]),
                        mod_order=QAM16)
        builder.add(job, f"candidate J at first_re {first_re}", valid=False)
    builder.summary = (
        "Jobs for the late window run on a 10-PRB carrier. Jobs 0 and 1 are the "
        "estimate pair of PRBs 0 to 9 on symbol 2 (first_re 240). Job 2 is E, a "
        "10-PRB single job at first_re 360, and job 3 a zero-PRB job at first_re "
        "1080. Job 4 is a zero-PRB job at first_re 360, job 5 the 1-PRB job E at "
        "first_re 600 and job 6 the 1-PRB job K at first_re 732. Jobs 7 on are "
        "the candidates for J, one 16QAM PRB at each first_re from 361 to 490 with "
        "tid 100 on, whose words are those of their own REs. The reference runs "
        "jobs 0 to 3 and jobs 0, 1 and 4 to 6 as two passes in host order, and "
        "each candidate alone after the estimates, because a job behind the "
        "newest job may be late or not depending on timing.")
    return builder


# ----------------------------------------------------------------------------
# Demapper scale at the DMRS power of two CDM groups
# ----------------------------------------------------------------------------
# Pilots and symbols follow TS 38.211 alone, so that the sent bits judge the
# reference and the design without sharing their code
SCALE_LEVEL      = 300
SCALE_BOOST      = math.sqrt(2)
SCALE_PRBS       = 6
SCALE_ORDERS     = (QPSK, QAM16, QAM64, QAM256)

# Gain of TRP 0 and TRP 1 at each antenna
SCALE_CHANNEL    = numpy.array([[1, 0], [0, 1j], [1j, 0], [0, 1]])


def standard_chips(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(1600 + length):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + 1600] ^ x2[n + 1600] for n in range(length)]


class DmrsScale(Builder):
    def build_grid(self):
        chips = {entry.job.trp: standard_chips(entry.job.c_init, 12 * self.prbs)
                 for entry in self.entries if entry.job.kind == model.KIND_ESTIMATE}
        grid = []

        # DMRS symbol, TRP 0 on even and TRP 1 on odd subcarriers
        for subcarrier in range(self.subcarriers):
            prb, k = divmod(subcarrier, 12)
            trp = k % 2
            m = 6 * prb + k // 2
            pilot = complex(1 - 2 * chips[trp][2 * m], 1 - 2 * chips[trp][2 * m + 1]) / math.sqrt(2)
            grid.append(SCALE_LEVEL * SCALE_BOOST * pilot * SCALE_CHANNEL[:, trp])

        # One data symbol for each detection job
        for entry in self.entries:
            job = entry.job
            if job.kind != model.KIND_DETECTION:
                continue
            if job.first_re != len(grid):
                raise ValueError(f"{self.name}: job {job.job_id} does not follow the stream")
            width = 2 * (job.mod_order + 1)
            entry.bits = [[self.random_bits(width) for _ in range(2)]
                          for _ in range(12 * job.prb_count)]
            for bits in entry.bits:
                layers = numpy.array([modulate(layer, job.mod_order) for layer in bits])
                grid.append(SCALE_LEVEL * (SCALE_CHANNEL @ layers))

        words = []
        for seq, values in enumerate(grid):
            samples = [(round(value.real), round(value.imag)) for value in values]
            if max(abs(sample) for pair in samples for sample in pair) > SAMPLE_LIMIT:
                raise ValueError(f"{self.name}: RE {seq} clips")
            words.append(model.pack_re(samples))
        return words

    def write(self):
        counts = super().write()
        header = f"generated by {GENERATOR}, scenario {self.name}, seed {self.seed}"
        lines = []
        for entry in self.entries:
            for bits in entry.bits or []:
                value = (entry.job.job_id << 24) | (entry.job.mod_order << 16)
                for layer in range(2):
                    for b, bit in enumerate(bits[layer]):
                        value |= bit << (8 * layer + b)
                lines.append(value)
        model.write_hex(CASES / self.name / "sent_bits.hex", lines, 8,
                        f"{header}: {{tid[7:0], 6'b0, mod_order[1:0], bits[15:0]}} "
                        "for each detection RE, bit 8l + b as sent on bit b of layer l")
        return counts


def dmrs_scale():
    builder = DmrsScale("dmrs_scale", 110, 1 + len(SCALE_ORDERS), prbs=SCALE_PRBS)
    for trp in range(2):
        job = model.Job(kind=model.KIND_ESTIMATE, first_re=0, first_prb=0,
                        prb_count=SCALE_PRBS, trp=trp, c_init=dmrs_c_init(0, 0, trp))
        builder.add(job, "slot 0 symbol 0")
    for symbol, mod_order in enumerate(SCALE_ORDERS, 1):
        builder.detection(0, symbol, 0, SCALE_PRBS, mod_order, noise_var=0)
    builder.summary = (
        "Demapper scale at the DMRS power of two CDM groups without data, 3 dB above "
        "the data. Symbol 0 carries the DMRS of PRBs 0 to 5, TRP 0 on the even and "
        "TRP 1 on the odd subcarriers, each pilot of amplitude sqrt(2) relative to "
        "one data layer. Symbols 1 to 4 carry one data symbol each of QPSK, 16QAM, "
        "64QAM and 256QAM on both layers with random bits. TRP 0 reaches antennas 0 "
        "and 2 with gains 1 and j, TRP 1 reaches antennas 1 and 3 with gains j and "
        "1, one data layer is 300 at unit power, and the REs are rounded without "
        "noise. Pilots and symbols follow TS 38.211 (Gold sequence and modulation "
        "mapping), not the reference. One estimate pair over PRBs 0 to 5 serves a "
        "single detection job per data symbol with noise_var 0. The file "
        "sent_bits.hex holds the sent bits of every detection RE, against which "
        "every LLR field must have the sign of its bit and not be zero.")
    return builder


SCENARIOS = {
    "workload":   workload,
    "long_job":   long_job,
    "occasions":  occasions,
    "bursts":     bursts,
    "slot_ahead": slot_ahead,
    "malformed":  malformed,
    "small":      small,
    "void_pair":  void_pair,
    "late_window": late_window,
    "dmrs_scale": dmrs_scale,
}


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------
# The files of one case against the reference, run as its scenario runs it,
# so that host-side jobs and separate passes are judged like the rest
def check_case(folder):
    folder = pathlib.Path(folder)
    builder = SCENARIOS[folder.name]()
    re_words = [value & ((1 << 96) - 1) for value in model.read_hex(folder / "re.hex")]
    job_words = model.read_hex(folder / "jobs.hex")
    errors = []
    if job_words != [entry.job.encode() for entry in builder.entries]:
        errors.append("jobs differ from the scenario's")
    else:
        results, status = builder.reference_results(re_words, job_words)
        words = model.output_words(results)
        if words != model.read_hex(folder / "llr.hex"):
            errors.append("LLR words differ from the reference's")
        if model.read_hex(folder / "counts.hex") != [len(re_words), len(job_words), len(words)]:
            errors.append("counts differ from the reference's")
        if model.read_hex(folder / "status.hex") != [status]:
            errors.append("status differs from the reference's")
        for path in sorted(folder.glob("llr_shift*.hex")):
            shifted, _ = builder.reference_results(re_words, job_words,
                                                   int(path.stem.removeprefix("llr_shift")))
            if model.output_words(shifted) != model.read_hex(path):
                errors.append(f"{path.name} differs from the reference's")
    for error in errors:
        print(f"{folder.name}: {error}")
    return not errors


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Generate the Eibar-LJD test cases")
    parser.add_argument("names", nargs="*", default=list(SCENARIOS))
    arguments = parser.parse_args()

    print(f"{'scenario':12s} {'REs':>7s} {'jobs':>5s} {'detected':>9s} "
          f"{'words':>6s} {'LLRs checked':>13s}")
    for name in arguments.names:
        res, jobs, detected, words, checked = SCENARIOS[name]().write()
        print(f"{name:12s} {res:7d} {jobs:5d} {detected:9d} {words:6d} {checked:13d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
