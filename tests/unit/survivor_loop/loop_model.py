#!/usr/bin/env python3
import argparse
import math
import pathlib
import random

SLOTS = 12
PM_LATENCY = 9
HANDOVER_LATENCY = 11
HANDOVER_STEP = 32
DEFAULT_TAPS = [40, 13, -8, 3, -1, 0, 0]


def parent_bits(survivors):
    return 4 if survivors > 8 else 3


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def signed16(value):
    value &= 0xFFFF
    return value - 65536 if value & 0x8000 else value


def saturate(value, low, high):
    return max(low, min(high, value))


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


EVENTS = {"error_clamped": 0, "error_at_minus_256": 0, "metric_saturated": 0, "frequency_saturated": 0,
          "tied_metrics": 0, "first_ordered_by_minus_256": 0, "later_ordered_by_minus_256": 0}

ROTATION = [(round_half_away(127 * math.cos(2 * math.pi * p / 128)),
             round_half_away(127 * math.sin(2 * math.pi * p / 128))) for p in range(128)]


def symbol_value(code):
    return 1 - 2 * (code & 1), 1 - 2 * ((code >> 1) & 1)


def tap_parts(word):
    return signed8(word), signed8(word >> 8)


class Survivor:
    def __init__(self, history, accumulator, frequency, metric, pointers):
        self.history = list(history)     # c1 first
        self.accumulator = accumulator   # unsigned 16 bits
        self.frequency = frequency       # signed
        self.metric = metric
        self.pointers = list(pointers)


def window_start(survivors, start_ph, start_f):
    return [Survivor([0] * 6, start_ph, signed16(start_f), 0 if m == 0 else 4095, [0, 0])
            for m in range(survivors)]


def extensions(survivor, sample, taps, keep_minus_256=False):
    rr, ri = signed8(sample), signed8(sample >> 8)
    isi_r = 0
    isi_i = 0
    for k in range(1, 7):
        hr, hi = tap_parts(taps[k])
        cr, ci = symbol_value(survivor.history[k - 1])
        isi_r += hr * cr - hi * ci
        isi_i += hr * ci + hi * cr
    cosine, sine = ROTATION[survivor.accumulator >> 9]
    zr = (rr * cosine + ri * sine) >> 7
    zi = (ri * cosine - rr * sine) >> 7
    yr = zr - isi_r
    yi = zi - isi_i
    hr0, hi0 = tap_parts(taps[0])
    result = []
    for code in range(4):
        cr, ci = symbol_value(code)
        dr = hr0 * cr - hi0 * ci
        di = hr0 * ci + hi0 * cr
        er = saturate(yr - dr, -255, 255)
        ei = saturate(yi - di, -255, 255)
        if keep_minus_256:
            er = -256 if yr - dr == -256 else er
            ei = -256 if yi - di == -256 else ei
        EVENTS["error_clamped"] += (er != yr - dr) + (ei != yi - di)
        EVENTS["error_at_minus_256"] += (yr - dr == -256) + (yi - di == -256)
        branch = (er * er + ei * ei) >> 4
        metric = min(survivor.metric + branch, 4095)
        EVENTS["metric_saturated"] += survivor.metric + branch > 4095
        pd = ei * cr - er * ci
        result.append((metric, pd))
    return result


def ranks_differ_at_minus_256(state, sample, taps):
    """True where an error of exactly -256, left unclamped, would change the kept extensions or their order."""
    before = dict(EVENTS)
    clamped = []
    unclamped = []
    for survivor in state:
        clamped.extend(extensions(survivor, sample, taps))
        unclamped.extend(extensions(survivor, sample, taps, keep_minus_256=True))
    EVENTS.update(before)
    order = sorted(range(len(clamped)), key=lambda x: (clamped[x][0], x))[:len(state)]
    other = sorted(range(len(unclamped)), key=lambda x: (unclamped[x][0], x))[:len(state)]
    return order != other


def minus_256_sample(rng, state, taps, tries, event):
    # Small ISI taps keep every error above -256, and then no sample is found.
    for _ in range(tries):
        sample = rng.getrandbits(16)
        if ranks_differ_at_minus_256(state, sample, taps):
            EVENTS[event] += 1
            return sample
    return None


def step(state, sample, taps, gain, arm, pointer_set, readout):
    survivors = len(state)
    scored = []
    for m, survivor in enumerate(state):
        scored.extend(extensions(survivor, sample, taps))
    order = sorted(range(4 * survivors), key=lambda x: (scored[x][0], x))
    kept = [scored[x][0] for x in order[:survivors + 1]]
    EVENTS["tied_metrics"] += len(kept) - len(set(kept))
    best = scored[order[0]][0]
    kp = gain & 0xF
    kf = (gain >> 4) & 0xF
    new_state = []
    fields = []
    for r in range(survivors):
        x = order[r]
        m, code = divmod(x, 4)
        parent = state[m]
        metric, pd = scored[x]
        q = pd * 16
        frequency = saturate(parent.frequency + (q >> kf), -32768, 32767)
        EVENTS["frequency_saturated"] += frequency != parent.frequency + (q >> kf)
        accumulator = (parent.accumulator + frequency + (q >> kp)) % 65536
        pointers = list(parent.pointers)
        new_state.append(Survivor([code] + parent.history[:5], accumulator, frequency,
                                  metric - best, pointers))
        fields.append((parent.accumulator >> 9, code, m))
    traceback = new_state[0].pointers[pointer_set] if readout else None
    if arm:
        for r in range(survivors):
            new_state[r].pointers[pointer_set] = r
    return new_state, fields, traceback


def checkpoints(lead_in, body):
    points = {}
    j = 1
    while lead_in + 24 * j - 1 <= lead_in + body + 47:
        points[lead_in + 24 * j - 1] = j
        j += 1
    return points


def path_row(slot, step_index):
    return 85 * (slot // 4) + step_index % 85


def make_sample(rng, mode, symbols, taps, rotation, noise):
    if mode == "random":
        return rng.getrandbits(16)
    acc_r = 0.0
    acc_i = 0.0
    for k in range(7):
        hr, hi = tap_parts(taps[k])
        cr, ci = symbol_value(symbols[k])
        acc_r += hr * cr - hi * ci
        acc_i += hr * ci + hi * cr
    cos_r = math.cos(rotation)
    sin_r = math.sin(rotation)
    rot_r = acc_r * cos_r - acc_i * sin_r + rng.gauss(0, noise)
    rot_i = acc_r * sin_r + acc_i * cos_r + rng.gauss(0, noise)
    real = saturate(int(round(rot_r)), -128, 127)
    imag = saturate(int(round(rot_i)), -128, 127)
    return ((imag & 0xFF) << 8) | (real & 0xFF)


def generate(args):
    rng = random.Random(args.seed)
    survivors = args.survivors
    p_bits = parent_bits(survivors)
    field_bits = p_bits + 9
    lead_in, body, tail = args.lead_in, args.body, args.tail
    length = lead_in + body + tail
    points = checkpoints(lead_in, body)

    taps0 = [(v & 0xFF) for v in DEFAULT_TAPS]
    taps1 = [((rng.randint(-20, 20) & 0xFF) << 8) | (rng.randint(-60, 60) & 0xFF) for _ in range(7)]
    taps1[0] = ((rng.randint(-15, 15) & 0xFF) << 8) | (rng.randint(30, 50) & 0xFF)
    gains = [0x61, (rng.randint(0, 15) << 4) | rng.randint(0, 15)]
    gains_before = gains[1]
    taps = [taps0, taps1]
    # an apply rewrites set 1 while set 0 is in use
    applied_taps = [((rng.randint(-20, 20) & 0xFF) << 8) | (rng.randint(-60, 60) & 0xFF) for _ in range(7)]
    applied_taps[0] = ((rng.randint(-15, 15) & 0xFF) << 8) | (rng.randint(30, 50) & 0xFF)
    applied_gain = (rng.randint(0, 15) << 4) | rng.randint(0, 15)
    apply_at = args.apply_at

    cycles = args.cycles
    reset_cycles = set()
    if args.reset_at:
        reset_cycles = set(range(args.reset_at, args.reset_at + 3))

    stim = []
    expect_pm = [0] * cycles
    expect_tb = [0] * cycles
    expect_ho = [0] * cycles
    state = [None] * SLOTS
    position = [None] * SLOTS      # next step of the window in each slot
    history_symbols = [[0] * 7 for _ in range(SLOTS)]
    rotation = [0.0] * SLOTS
    offset = [0.0] * SLOTS
    mode = ["channel"] * SLOTS
    pending = []                   # (issue cycle, visible cycle, kind, value)

    for cycle in range(cycles):
        slot = cycle % SLOTS
        if cycle == apply_at:
            taps = [taps0, applied_taps]
            gains = [gains[0], applied_gain]
        in_reset = cycle in reset_cycles
        bubble = rng.random() < args.bubble_rate
        if args.apply_guard < 0 and cycle == apply_at:
            bubble = False
        word = 0
        if in_reset:
            state = [None] * SLOTS
            position = [None] * SLOTS
        valid = (not in_reset) and (not bubble)
        if valid and position[slot] is None:
            position[slot] = 0
        if valid:
            n = position[slot]
            first = n == 0
            if first:
                start_ph = rng.getrandbits(16)
                start_f = rng.choice([0, rng.randint(-300, 300), rng.getrandbits(16)])
                state[slot] = window_start(survivors, start_ph, start_f)
                rotation[slot] = 2 * math.pi * (start_ph / 65536.0) + rng.uniform(-0.3, 0.3)
                offset[slot] = rng.uniform(-0.02, 0.02)
                mode[slot] = rng.choice(["channel", "channel", "channel", "random"])
            else:
                start_ph = rng.getrandbits(16)
                start_f = rng.getrandbits(16)
            set_index = rng.getrandbits(1)
            if apply_at - args.apply_guard <= cycle <= apply_at:
                set_index = 0
            if args.apply_guard < 0 and cycle == apply_at:
                set_index = 1
            history_symbols[slot] = [rng.getrandbits(2)] + history_symbols[slot][:6]
            rotation[slot] += offset[slot]
            sample = make_sample(rng, mode[slot], history_symbols[slot], taps[set_index],
                                 rotation[slot], args.noise)
            # A first step keeps survivor 0's four extensions, so an error there orders the path-memory write.
            if first and args.minus_256_starts > 0 and rng.random() < args.minus_256_starts:
                found = minus_256_sample(rng, state[slot], taps[set_index], 4000, "first_ordered_by_minus_256")
                sample = sample if found is None else found
            elif not first and args.minus_256_steps > 0 and rng.random() < args.minus_256_steps:
                found = minus_256_sample(rng, state[slot], taps[set_index], 400, "later_ordered_by_minus_256")
                sample = sample if found is None else found
            arm = 0
            readout = 0
            pointer_set = rng.getrandbits(1)
            tb_step = rng.getrandbits(9)
            if n in points:
                j = points[n]
                pointer_set = j % 2
                arm = 1 if j <= body // 24 else 0
                readout = 1 if j >= 3 else 0
                if readout:
                    tb_step = lead_in + 24 * (j - 2) - 1
            tb_row = path_row(slot, tb_step)
            handover = 1 if n == HANDOVER_STEP else 0
            pm_row = path_row(slot, n)
            new_state, fields, traceback = step(state[slot], sample, taps[set_index][:],
                                                gains[set_index], arm, pointer_set, readout)
            state[slot] = new_state
            data = 0
            for r, (phase, code, parent) in enumerate(fields):
                data |= ((phase << (p_bits + 2)) | (code << p_bits) | parent) << (field_bits * r)
            pending.append((cycle, cycle + PM_LATENCY, "pm",
                            1 | (slot << 1) | (pm_row << 5) | (data << 13)))
            if readout:
                pending.append((cycle, cycle + PM_LATENCY, "tb",
                                1 | (slot << 1) | (tb_step << 5) | (tb_row << 14) | (traceback << 22)))
            if handover:
                pending.append((cycle, cycle + HANDOVER_LATENCY, "ho",
                                1 | (slot << 1) | (new_state[0].accumulator << 5)
                                | ((new_state[0].frequency & 0xFFFF) << 21)))
            position[slot] = n + 1 if n + 1 < length else 0
            word = (1 | (int(first) << 1) | (slot << 2) | (n << 6) | (pm_row << 15) | (sample << 23)
                    | (start_ph << 39) | ((start_f & 0xFFFF) << 55) | (set_index << 71) | (arm << 72)
                    | (readout << 73) | (pointer_set << 74) | (tb_step << 75) | (tb_row << 84)
                    | (handover << 92))
        else:
            # a bubble carries random fields, which the loop must ignore
            word = rng.getrandbits(93)
            if not in_reset:
                word &= ~1
        if in_reset:
            word |= 1 << 93
        stim.append(word)

    for issued, visible, kind, value in pending:
        if visible >= cycles:
            continue
        if any(c in reset_cycles for c in range(issued, visible)):
            continue
        target = {"pm": expect_pm, "tb": expect_tb, "ho": expect_ho}[kind]
        target[visible] = value

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "stim.hex").write_text("".join(f"{w:032x}\n" for w in stim))
    (out / "expect_pm.hex").write_text("".join(f"{w:040x}\n" for w in expect_pm))
    (out / "expect_tb.hex").write_text("".join(f"{w:08x}\n" for w in expect_tb))
    (out / "expect_ho.hex").write_text("".join(f"{w:010x}\n" for w in expect_ho))
    config = [sum(t << (16 * k) for k, t in enumerate(taps0)),
              sum(t << (16 * k) for k, t in enumerate(taps1)),
              0x61 | (gains_before << 8),
              sum(t << (16 * k) for k, t in enumerate(applied_taps)),
              applied_gain,
              apply_at]
    (out / "config.hex").write_text("".join(f"{w:028x}\n" for w in config))
    counts = (sum(1 for w in expect_pm if w & 1), sum(1 for w in expect_tb if w & 1),
              sum(1 for w in expect_ho if w & 1))
    print(f"vectors M={survivors} cycles={cycles} pm={counts[0]} tb={counts[1]} ho={counts[2]}")
    print(" ".join(f"{name}={count}" for name, count in EVENTS.items()))
    if args.minus_256_starts > 0 and EVENTS["first_ordered_by_minus_256"] == 0:
        raise SystemExit("no first step found with an error of -256 that orders the extensions")
    if args.minus_256_steps > 0 and EVENTS["later_ordered_by_minus_256"] == 0:
        raise SystemExit("no later step found with an error of -256 that orders the extensions")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--survivors", type=int, default=8)
    parser.add_argument("--cycles", type=int, default=6000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lead-in", type=int, default=16)
    parser.add_argument("--body", type=int, default=72)
    parser.add_argument("--tail", type=int, default=56)
    parser.add_argument("--bubble-rate", type=float, default=0.2)
    parser.add_argument("--noise", type=float, default=6.0)
    parser.add_argument("--reset-at", type=int, default=0)
    parser.add_argument("--apply-at", type=int, default=2500)
    parser.add_argument("--apply-guard", type=int, default=12)
    parser.add_argument("--minus-256-starts", type=float, default=0.0,
                        help="share of first steps whose sample gives an error of -256 that orders the extensions")
    parser.add_argument("--minus-256-steps", type=float, default=0.0,
                        help="the same for the later steps, where the survivor units score the error")
    parser.add_argument("--out", required=True)
    generate(parser.parse_args())


if __name__ == "__main__":
    main()
