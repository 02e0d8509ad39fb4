import argparse
import os
import shutil
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import psp_model

COMMAND = "python3 model/gen_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SEGMENT = 96

# OPERATING RANGE
LOWEST_ESN0 = 7.0
HIGHEST_ESN0 = 12.0
LARGEST_FREQUENCY = 0.1  # degrees per symbol

COMPLEX_TAPS = ((38, 9), (12, -5), (-7, 3), (4, 1), (-2, -1), (1, 0), (0, 0))
TILTED_TAPS = ((41, -6), (14, 4), (-9, -2), (3, 1), (-1, 0), (0, 0), (0, 0))
LOUD_TAPS = ((60, 0), (20, 0), (-12, 0), (5, 0), (-2, 0), (0, 0), (0, 0))


@dataclass(frozen=True)
class Case:
    name: str
    windows: int
    esn0: float
    frequency: float  # degrees per symbol
    phase: float  # degrees at sample 0
    seed: int
    config: psp_model.Config = psp_model.Config()
    change_at: int = None  # stream sample of the set change
    config_b: psp_model.Config = None
    purpose: str = ""


CASE_LIST = (
    Case("workload", 24, LOWEST_ESN0, LARGEST_FREQUENCY, 25.0, 101,
         purpose="peak workload: lowest Es/N0, largest frequency offset, default sizes"),
    Case("snr_mid", 6, (LOWEST_ESN0 + HIGHEST_ESN0) / 2, -0.05, 140.0, 102,
         purpose="middle of the Es/N0 range, negative frequency offset"),
    Case("snr_high", 6, HIGHEST_ESN0, 0.08, -70.0, 103,
         purpose="highest Es/N0"),
    Case("geometry", 10, HIGHEST_ESN0, 0.05, 60.0, 104,
         psp_model.Config(taps=COMPLEX_TAPS, kp=1, kf=5, lead_in=32, body=216, tail=60),
         purpose="L = 32, B = 216, T = 60, complex taps, kp = 1, kf = 5"),
    Case("apply_change", 5, HIGHEST_ESN0, 0.06, 10.0, 105,
         change_at=2 * 384 + 40,
         config_b=psp_model.Config(taps=TILTED_TAPS, kp=0, kf=5),
         purpose="set B (other taps, kp = 0, kf = 5) from stream sample 808, in window 1's body and window 2's lead-in"),
    Case("short", 3, HIGHEST_ESN0, LARGEST_FREQUENCY, 35.0, 106,
         purpose="three windows for quick runs"),
    Case("seams", 6, HIGHEST_ESN0, 0.3, 100.0, 107,
         purpose="0.3 degree per symbol, beyond the range, so that the start frequency is still converging and "
                 "windows lock in other quadrants: every quadrant offset q occurs"),
    Case("full_scale", 5, HIGHEST_ESN0, 0.05, 45.0, 320, psp_model.Config(taps=LOUD_TAPS),
         purpose="taps at 1.5 times the defaults, so that samples reach the clamp at +-127; the seed puts the "
                 "first sample of windows 0, 1 and 3 at I from 96 to 127"),
)


# SIGNAL

def make_signal(case):
    sizes = case.config
    rng = np.random.default_rng(case.seed)
    count = case.windows * sizes.body + sizes.lead_in + sizes.tail
    codes = channel.symbols(rng, count + channel.HISTORY)
    tap_sets = [(0, sizes.taps)]
    sets = [(0, sizes)]
    if case.change_at is not None:
        tap_sets.append((case.change_at, case.config_b.taps))
        sets.append((case.change_at, case.config_b))
    samples = channel.transmit(codes, tap_sets, case.esn0, case.phase, case.frequency, rng)
    return codes[channel.HISTORY:], samples, sets


# SEAMS AND ERROR RATES

def best_quadrant(decided, sent):
    """Rotation j^q of the sent symbols that the decisions match best, and its error count."""
    errors = [int(np.sum(decided != rotate_all(sent, q))) for q in range(4)]
    q = int(np.argmin(errors))
    return q, errors[q]


def rotate_all(codes, quarters):
    return np.array([psp_model.rotate_code(int(code), quarters) for code in codes])


@dataclass
class Report:
    decisions: int
    errors: int  # one ambiguity resolution for the whole stream
    window_errors: int  # ambiguity resolved in each window
    seams: int
    raw_agree: int
    aligned_agree: int
    offset_windows: int
    body_slips: int

    @property
    def ser(self):
        return self.errors / self.decisions

    @property
    def window_ser(self):
        return self.window_errors / self.decisions


def report(result, sent):
    sizes = result.sizes
    body = sizes.body
    aligned = np.array([symbol for symbol, _ in result.decisions])
    reference = sent[sizes.lead_in:sizes.lead_in + len(aligned)]
    _, errors = best_quadrant(aligned, reference)
    window_errors = 0
    raw_ends = []
    aligned_ends = []
    body_slips = 0
    for k, window in enumerate(result.windows):
        raw = np.array([symbol for symbol, _ in window.decisions])
        ref = reference[k * body:(k + 1) * body]
        window_errors += best_quadrant(raw, ref)[1]
        raw_ends.append((best_quadrant(raw[:SEGMENT], ref[:SEGMENT])[0], best_quadrant(raw[-SEGMENT:], ref[-SEGMENT:])[0]))
        out = aligned[k * body:(k + 1) * body]
        ends = (best_quadrant(out[:SEGMENT], ref[:SEGMENT])[0], best_quadrant(out[-SEGMENT:], ref[-SEGMENT:])[0])
        aligned_ends.append(ends)
        body_slips += ends[0] != ends[1]
    seams = len(result.windows) - 1
    raw_agree = sum(raw_ends[k][1] == raw_ends[k + 1][0] for k in range(seams))
    aligned_agree = sum(aligned_ends[k][1] == aligned_ends[k + 1][0] for k in range(seams))
    offset_windows = sum(q != 0 for q in result.offsets[1:])
    return Report(len(aligned), errors, window_errors, seams, raw_agree, aligned_agree, offset_windows, body_slips)


def describe(report):
    return (f"{report.decisions} decisions, SER {report.ser:.4f} (ambiguity resolved once), "
            f"{report.window_ser:.4f} (resolved per window); seams {report.seams}: quadrant agrees at "
            f"{report.raw_agree} before and {report.aligned_agree} after seam alignment; "
            f"{report.offset_windows} windows with q != 0; {report.body_slips} windows change quadrant inside the body")


# CASE FILES

def write_case(case):
    sent, samples, sets = make_signal(case)
    result = psp_model.run_stream(samples, sets)
    folder = os.path.join(CASES, case.name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    inputs = psp_model.input_beats(samples)
    outputs = psp_model.output_beats(result.decisions)
    psp_model.write_hex(os.path.join(folder, "input.hex"), inputs, 16)
    psp_model.write_hex(os.path.join(folder, "expected.hex"), outputs, 9)
    psp_model.write_hex(os.path.join(folder, "config.hex"), case.config.registers(), 4)
    if case.change_at is not None:
        psp_model.write_hex(os.path.join(folder, "config_b.hex"), case.config_b.registers(), 4)
        psp_model.write_hex(os.path.join(folder, "change.hex"), [case.change_at], 8)
    return len(inputs), len(outputs), report(result, sent)


def case_table(rows):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Beats in",
        "     - Beats out",
        "     - Windows",
        "     - Es/N0 (dB)",
        "     - Frequency offset (degrees per symbol)",
        "     - SER",
        "     - Windows with q != 0",
        "     - Purpose",
    ]
    for case, beats_in, beats_out, result in rows:
        lines += [
            f"   * - ``{case.name}``",
            f"     - {beats_in}",
            f"     - {beats_out}",
            f"     - {case.windows}",
            f"     - {case.esn0:g}",
            f"     - {case.frequency:g}",
            f"     - {result.ser:.4f}",
            f"     - {result.offset_windows}",
            f"     - {case.purpose}",
        ]
    return lines


def write_readme(rows):
    lines = [
        "Test cases",
        "==========",
        "",
        f"These files are generated by ``{COMMAND}`` from the reference model in ``model/``.",
        "Do not edit them by hand; change the generator and run it again.",
        "",
        "Each case folder holds the files below, one value a line in hexadecimal for ``$readmemh``.",
        "",
        "- ``input.hex``: one ``smp_data`` beat a line (16 digits), sample i in bits [16i+15:16i],",
        "  I in the low byte, from stream sample 0.",
        "- ``expected.hex``: one ``dec_data`` beat a line (9 digits), decision i in bits [9i+8:9i],",
        "  symbol code in [1:0] and phase in [8:2], from stream sample L.",
        "- ``config.hex``: 11 register values (4 digits) in the order ``LOOP_GAIN``, ``LEAD_IN``,",
        "  ``BODY``, ``TAIL``, ``TAP0`` to ``TAP6``, applied with the run bit before the first beat.",
        "- ``config_b.hex`` and ``change.hex`` (``apply_change`` only): the second set and the stream",
        "  sample X (8 digits) from which it holds. The bench stops the input before beat X/4, applies",
        "  the second set, waits for the apply to finish and resumes. Every step whose sample lies",
        "  below X uses the first set and every later step the second.",
        "",
        "The input of K windows is K B + L + T samples, and the expected output is the K B decisions",
        "of their bodies. The samples are FTN QPSK through the case's seven-tap channel (the taps of",
        "its configuration), with a carrier phase and frequency offset and complex Gaussian noise,",
        "quantised to 8 bits with saturation at +-127. The symbol error rate (SER) counts decisions",
        "against the sent symbols, with the QPSK phase ambiguity resolved once for the whole stream.",
        "",
    ]
    lines += case_table(rows)
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def seam_run(esn0, windows, seed):
    case = Case("seams", windows, esn0, LARGEST_FREQUENCY, 25.0, seed)
    sent, samples, sets = make_signal(case)
    return report(psp_model.run_stream(samples, sets), sent)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write tests/cases from the reference model.")
    parser.add_argument("cases", nargs="*", help="case names (all when none)")
    parser.add_argument("--seams", type=float, metavar="ESN0",
                        help="only report the window seams at this Es/N0 and the largest frequency offset")
    parser.add_argument("--windows", type=int, default=24)
    parser.add_argument("--seed", type=int, default=101)
    args = parser.parse_args(argv)
    if args.seams is not None:
        print(f"Es/N0 {args.seams:g} dB, {LARGEST_FREQUENCY:g} degrees per symbol, seed {args.seed}: "
              + describe(seam_run(args.seams, args.windows, args.seed)))
        return 0
    chosen = [case for case in CASE_LIST if not args.cases or case.name in args.cases]
    rows = []
    for case in chosen:
        beats_in, beats_out, result = write_case(case)
        rows.append((case, beats_in, beats_out, result))
        print(f"{case.name}: {beats_in} beats in, {beats_out} beats out; " + describe(result))
    if not args.cases:
        write_readme(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
