"""Writes a sample stream and the reference model's decisions for the top-level stream bench."""
import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel  # noqa: E402
import psp_model  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for input.hex, expected.hex and sizes.hex")
    parser.add_argument("--windows", type=int, default=6)
    parser.add_argument("--lead-in", type=int, default=64)
    parser.add_argument("--body", type=int, default=384)
    parser.add_argument("--tail", type=int, default=64)
    parser.add_argument("--esn0", type=float, default=14.0, help="Es/N0 in dB")
    parser.add_argument("--phase", type=float, default=20.0, help="carrier phase at sample 0, degrees")
    parser.add_argument("--frequency", type=float, default=0.05, help="carrier frequency, degrees a symbol")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--survivors", type=int, default=psp_model.NUM_SURVIVORS)
    args = parser.parse_args()

    config = psp_model.Config(lead_in=args.lead_in, body=args.body, tail=args.tail)
    if not config.legal():
        parser.error("illegal window sizes")
    count = config.window + (args.windows - 1) * config.body
    rng = np.random.default_rng(args.seed)
    codes = channel.symbols(rng, count + channel.HISTORY)
    samples = channel.transmit(codes, [(0, config.taps)], args.esn0, args.phase, args.frequency, rng)
    result = psp_model.run_stream(samples, [(0, config)], args.survivors)

    os.makedirs(args.out, exist_ok=True)
    psp_model.write_hex(os.path.join(args.out, "input.hex"), psp_model.input_beats(samples), 16)
    psp_model.write_hex(os.path.join(args.out, "expected.hex"), psp_model.output_beats(result.decisions), 9)
    psp_model.write_hex(os.path.join(args.out, "sizes.hex"), [args.lead_in, args.body, args.tail], 4)

    sent = codes[channel.HISTORY + args.lead_in:channel.HISTORY + args.lead_in + len(result.decisions)]
    errors = sum(int(a) != b for a, b in zip(sent, (symbol for symbol, _ in result.decisions)))
    print(f"{len(samples)} samples, {len(result.decisions)} decisions, offsets {result.offsets}, "
          f"{errors} symbol errors against the sent codes")


if __name__ == "__main__":
    main()
