import argparse
import math
import os
import sys
from dataclasses import dataclass
from typing import NamedTuple

# SIZES
NUM_SURVIVORS = 8
HANDOVER_STEP = 32
FREQUENCY_AVERAGE_SHIFT = 3
BLOCK = 24
PATH_ROWS = 85
METRIC_MAX = 4095
ERROR_MAX = 255

DEFAULT_TAPS = ((40, 0), (13, 0), (-8, 0), (3, 0), (-1, 0), (0, 0), (0, 0))


def rotation_table():
    table = []
    for p in range(128):
        angle = 2 * math.pi * p / 128
        table.append((round_half_away(127 * math.cos(angle)), round_half_away(127 * math.sin(angle))))
    return table


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


ROTATION = rotation_table()


def sat(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def code_parts(code):
    return 1 - 2 * (code & 1), 1 - 2 * (code >> 1)


def times_j(code):
    return ((code & 1) << 1) | (1 - (code >> 1))


def rotate_code(code, quarters):
    for _ in range(quarters % 4):
        code = times_j(code)
    return code


def parent_bits(survivors):
    return 4 if survivors > 8 else 3


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    taps: tuple = DEFAULT_TAPS
    kp: int = 1
    kf: int = 6
    lead_in: int = 64
    body: int = 384
    tail: int = 64

    @property
    def window(self):
        return self.lead_in + self.body + self.tail

    def legal(self):
        lead, body, tail = self.lead_in, self.body, self.tail
        return (lead % 4 == 0 and tail % 4 == 0 and tail >= 56 and body % BLOCK == 0 and body >= 72
                and lead + body + tail <= 512 and lead + tail <= body)

    def registers(self):
        words = [(self.kf << 4) | self.kp, self.lead_in, self.body, self.tail]
        for real, imag in self.taps:
            words.append(((imag & 0xFF) << 8) | (real & 0xFF))
        return words

    @classmethod
    def from_registers(cls, words):
        if len(words) != 11:
            raise ValueError("a configuration set has 11 registers")
        taps = tuple((signed(word, 8), signed(word >> 8, 8)) for word in words[4:])
        return cls(taps=taps, kp=words[0] & 0xF, kf=(words[0] >> 4) & 0xF,
                   lead_in=words[1] & 0x3FF, body=words[2] & 0x3FF, tail=words[3] & 0x3FF)


class Arithmetic:
    """Per-set tables: the ISI estimate of every history and h0 c(s) of every symbol."""

    def __init__(self, config):
        self.config = config
        self.isi = {}
        hr0, hi0 = config.taps[0]
        self.reference = []
        for code in range(4):
            cr, ci = code_parts(code)
            self.reference.append((hr0 * cr - hi0 * ci, hr0 * ci + hi0 * cr, cr, ci))

    def isi_of(self, history):
        value = self.isi.get(history)
        if value is None:
            isi_r = 0
            isi_i = 0
            for k in range(6):
                cr, ci = code_parts(history[k])
                hr, hi = self.config.taps[k + 1]
                isi_r += hr * cr - hi * ci
                isi_i += hr * ci + hi * cr
            value = (isi_r, isi_i)
            self.isi[history] = value
        return value


# SURVIVOR STATE

class Survivor(NamedTuple):
    history: tuple  # codes c1 (newest) to c6
    metric: int
    ph: int  # 16-bit phase accumulator, unsigned
    f: int  # 16-bit frequency, signed
    pointers: tuple  # sets 0 and 1

    @property
    def rotation(self):
        return self.ph >> 9


def window_start(survivors, start_ph, start_f):
    history = (0,) * 6
    return [Survivor(history, 0 if m == 0 else METRIC_MAX, start_ph, start_f, (0, 0)) for m in range(survivors)]


class Extension(NamedTuple):
    metric: int
    pd: int
    er: int
    ei: int


def extend(survivor, sample, arithmetic):
    """The four extensions of one survivor, in symbol order."""
    rr, ri = sample
    c, s = ROTATION[survivor.rotation]
    zr = (rr * c + ri * s) >> 7
    zi = (ri * c - rr * s) >> 7
    isi_r, isi_i = arithmetic.isi_of(survivor.history)
    yr = zr - isi_r
    yi = zi - isi_i
    extensions = []
    for dr, di, cr, ci in arithmetic.reference:
        er = sat(yr - dr, -ERROR_MAX, ERROR_MAX)
        ei = sat(yi - di, -ERROR_MAX, ERROR_MAX)
        branch = (er * er + ei * ei) >> 4
        metric = min(survivor.metric + branch, METRIC_MAX)
        extensions.append(Extension(metric, ei * cr - er * ci, er, ei))
    return extensions


def select(metrics, survivors):
    """Extension numbers of ranks 0 to survivors - 1; equal metrics rank by lower number."""
    return sorted(range(len(metrics)), key=lambda x: (metrics[x], x))[:survivors]


@dataclass(frozen=True)
class StepRecord:
    """One trellis step: the sample, the extensions and the new survivors in rank order."""
    number: int
    sample: tuple
    rotations: tuple  # rotation phase of each old survivor
    extensions: tuple  # 4M extensions in number order
    chosen: tuple  # extension number of each new survivor
    survivors: tuple  # new survivors

    def path_row(self):
        return tuple((x >> 2, x & 3, self.rotations[x >> 2]) for x in self.chosen)


def step(old, sample, arithmetic, arm=None, number=0):
    """One trellis step; arm is the pointer set armed at this step, or None."""
    extensions = []
    for survivor in old:
        extensions.extend(extend(survivor, sample, arithmetic))
    metrics = [e.metric for e in extensions]
    chosen = select(metrics, len(old))
    best = metrics[chosen[0]]
    config = arithmetic.config
    new = []
    for r, x in enumerate(chosen):
        parent = old[x >> 2]
        q = extensions[x].pd * 16
        f = sat(parent.f + (q >> config.kf), -32768, 32767)
        ph = (parent.ph + f + (q >> config.kp)) & 0xFFFF
        pointers = list(parent.pointers)
        if arm is not None:
            pointers[arm] = r
        new.append(Survivor(((x & 3),) + parent.history[:5], metrics[x] - best, ph, f, tuple(pointers)))
    record = StepRecord(number=number, sample=sample, rotations=tuple(s.rotation for s in old),
                        extensions=tuple(extensions), chosen=tuple(chosen), survivors=tuple(new))
    return new, record


# WINDOW

def checkpoints(config):
    """Checkpoint steps c_j, j = 1, 2, ..., while c_j is at most L + B + 47."""
    result = {}
    j = 1
    while config.lead_in + BLOCK * j - 1 <= config.lead_in + config.body + 2 * BLOCK - 1:
        result[config.lead_in + BLOCK * j - 1] = j
        j += 1
    return result


@dataclass
class WindowResult:
    index: int
    start_ph: int
    start_f: int
    handover: tuple  # (ph, f) of new survivor 0 after step HANDOVER_STEP
    decisions: list  # (symbol, phase) of body samples L to L + B - 1, raw
    records: list  # StepRecord of every step
    tracebacks: list  # (checkpoint, survivor) in queue order


def run_window(index, samples, config_at, start_ph, start_f, survivors=NUM_SURVIVORS):
    """One window; samples are its W samples, config_at(n) gives the arithmetic of step n."""
    sizes = config_at(0).config
    lead, body = sizes.lead_in, sizes.body
    marks = checkpoints(sizes)
    state = window_start(survivors, start_ph, start_f)
    rows = [None] * PATH_ROWS
    decisions = [None] * (lead + body)
    records = []
    tracebacks = []
    handover = None
    for n, sample in enumerate(samples):
        j = marks.get(n)
        arm = j % 2 if j is not None and j <= body // BLOCK else None
        new, record = step(state, sample, config_at(n), arm, n)
        records.append(record)
        rows[n % PATH_ROWS] = record.path_row()

        # trace-forward pointer of new survivor 0, as inherited from its parent
        if j is not None and j >= 3:
            checkpoint = n - 2 * BLOCK
            x = state[record.chosen[0] >> 2].pointers[j % 2]
            tracebacks.append((checkpoint, x))
            for t in range(checkpoint, checkpoint - BLOCK, -1):
                parent, symbol, phase = rows[t % PATH_ROWS][x]
                decisions[t] = (symbol, phase)
                x = parent

        state = new
        if n == HANDOVER_STEP:
            handover = (state[0].ph, state[0].f)
    return WindowResult(index, start_ph, start_f, handover, decisions[lead:], records, tracebacks)


# STREAM

class Schedule:
    """Configuration sets by stream sample: a step whose sample index is below the next set's first index uses the set before."""

    def __init__(self, sets):
        self.sets = sorted(sets, key=lambda item: item[0])
        if self.sets[0][0] != 0:
            raise ValueError("the first set starts at sample 0")
        sizes = self.sets[0][1]
        for _, config in self.sets:
            if (config.lead_in, config.body, config.tail) != (sizes.lead_in, sizes.body, sizes.tail):
                raise ValueError("window sizes hold from the first apply on")
        if not sizes.legal():
            raise ValueError("illegal window sizes")
        self.sizes = sizes
        self.arithmetic = [(first, Arithmetic(config)) for first, config in self.sets]

    def at(self, sample_index):
        chosen = self.arithmetic[0][1]
        for first, arithmetic in self.arithmetic:
            if sample_index >= first:
                chosen = arithmetic
        return chosen


def frequency_reference(reference, f):
    return reference + ((f - reference) >> FREQUENCY_AVERAGE_SHIFT)


def handover_start(handover, body, reference):
    ph, f = handover
    start_f = frequency_reference(reference, f)
    return (ph + start_f * (body - HANDOVER_STEP - 1)) & 0xFFFF, start_f


def quadrant_offset(last_phase, first_phase):
    return ((((last_phase - first_phase) % 128) + 16) % 128) // 32


def align(decision, offset):
    symbol, phase = decision
    return rotate_code(symbol, -offset), (phase + 32 * offset) % 128


@dataclass
class StreamResult:
    sizes: Config
    windows: list
    offsets: list  # quadrant offset q of each window
    decisions: list  # aligned (symbol, phase), stream samples L onwards


def window_count(sample_count, sizes):
    if sample_count < sizes.window:
        return 0
    return (sample_count - sizes.window) // sizes.body + 1


def run_stream(samples, sets, survivors=NUM_SURVIVORS, windows=None):
    """Samples are (I, Q) pairs from stream sample 0; sets are (first sample index, Config) pairs."""
    schedule = Schedule(sets)
    sizes = schedule.sizes
    count = window_count(len(samples), sizes)
    if windows is not None:
        count = min(count, windows)
    start_ph, start_f = 0, 0
    results = []
    offsets = []
    decisions = []
    for k in range(count):
        base = k * sizes.body
        window = run_window(k, samples[base:base + sizes.window], lambda n, base=base: schedule.at(base + n),
                            start_ph, start_f, survivors)
        start_ph, start_f = handover_start(window.handover, sizes.body, start_f)
        offset = 0 if k == 0 else quadrant_offset(decisions[-1][1], window.decisions[0][1])
        results.append(window)
        offsets.append(offset)
        decisions.extend(align(decision, offset) for decision in window.decisions)
    return StreamResult(sizes, results, offsets, decisions)


# DEBUG VIEW

def survivor_state(result, window, step_index):
    """New survivors of one step in rank order, with their extension, parent and loop state."""
    record = result.windows[window].records[step_index]
    state = []
    for r, (x, survivor) in enumerate(zip(record.chosen, record.survivors)):
        extension = record.extensions[x]
        state.append({
            "survivor": r,
            "extension": x,
            "parent": x >> 2,
            "symbol": x & 3,
            "parent_rotation": record.rotations[x >> 2],
            "extension_metric": extension.metric,
            "pd": extension.pd,
            "metric": survivor.metric,
            "ph": survivor.ph,
            "f": survivor.f,
            "rotation": survivor.rotation,
            "pointers": survivor.pointers,
            "history": survivor.history,
        })
    return state


def path_word(record):
    """Path-memory row of a step, fields packed from bit 0: parent, symbol, parent's rotation phase."""
    width = parent_bits(len(record.chosen))
    word = 0
    for r, (parent, symbol, phase) in enumerate(record.path_row()):
        field = parent | (symbol << width) | (phase << (width + 2))
        word |= field << (r * (width + 9))
    return word


# BEATS AND FILES

def input_beats(samples):
    beats = []
    for i in range(0, len(samples), 4):
        beat = 0
        for lane, (real, imag) in enumerate(samples[i:i + 4]):
            beat |= ((real & 0xFF) | ((imag & 0xFF) << 8)) << (16 * lane)
        beats.append(beat)
    return beats


def samples_from_beats(beats):
    samples = []
    for beat in beats:
        for lane in range(4):
            word = beat >> (16 * lane)
            samples.append((signed(word, 8), signed(word >> 8, 8)))
    return samples


def output_beats(decisions):
    beats = []
    for i in range(0, len(decisions) - len(decisions) % 4, 4):
        beat = 0
        for lane, (symbol, phase) in enumerate(decisions[i:i + 4]):
            beat |= (symbol | (phase << 2)) << (9 * lane)
        beats.append(beat)
    return beats


def decisions_from_beats(beats):
    return [((beat >> (9 * lane)) & 3, (beat >> (9 * lane + 2)) & 0x7F) for beat in beats for lane in range(4)]


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def load_case(folder):
    """Samples and configuration sets of a case folder."""
    samples = samples_from_beats(read_hex(os.path.join(folder, "input.hex")))
    sets = [(0, Config.from_registers(read_hex(os.path.join(folder, "config.hex"))))]
    second = os.path.join(folder, "config_b.hex")
    if os.path.exists(second):
        change = read_hex(os.path.join(folder, "change.hex"))[0]
        sets.append((change, Config.from_registers(read_hex(second))))
    return samples, sets


# COMMAND LINE

def print_steps(result, window, first, last, out=sys.stdout):
    for n in range(first, last):
        record = result.windows[window].records[n]
        real, imag = record.sample
        out.write(f"window {window} step {n} sample ({real}, {imag}) path row {path_word(record):024x}\n")
        out.write("   r   x  par sym  rot  ext   pd  metric    ph      f  next  ptr\n")
        for entry in survivor_state(result, window, n):
            out.write("  {survivor:2d} {extension:3d} {parent:3d} {symbol:3d} {parent_rotation:4d} {extension_metric:4d} "
                      "{pd:5d} {metric:6d} {ph:5d} {f:6d} {rotation:4d}  {pointers[0]},{pointers[1]}\n".format(**entry))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run a case through the reference model and print trellis steps.")
    parser.add_argument("case", help="case folder with input.hex and config.hex")
    parser.add_argument("--window", type=int, default=0)
    parser.add_argument("--steps", type=int, nargs=2, default=(0, 8), metavar=("FIRST", "END"))
    parser.add_argument("--survivors", type=int, default=NUM_SURVIVORS)
    parser.add_argument("--check", action="store_true", help="compare the model's output with expected.hex")
    args = parser.parse_args(argv)
    samples, sets = load_case(args.case)
    result = run_stream(samples, sets, args.survivors, windows=None if args.check else args.window + 1)
    if args.check:
        expected = read_hex(os.path.join(args.case, "expected.hex"))
        beats = output_beats(result.decisions)
        mismatches = sum(a != b for a, b in zip(beats, expected)) + abs(len(beats) - len(expected))
        print(f"{len(beats)} beats from the model, {len(expected)} expected, {mismatches} differ")
        return 1 if mismatches else 0
    print_steps(result, args.window, args.steps[0], args.steps[1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
