#!/usr/bin/env python3
# NCO faults against a testbench case

import argparse
import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import olt_model as m  # noqa: E402


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def load_case(folder):
    lengths = read_words(os.path.join(folder, "length.hex"))
    stim = read_words(os.path.join(folder, "stim.hex"))
    host = read_words(os.path.join(folder, "host.hex"))
    expect = read_words(os.path.join(folder, "expect.hex"))
    if [len(stim), len(host) // 4, len(expect)] != lengths:
        raise SystemExit(f"{folder}: file lengths {len(stim)}, {len(host) // 4}, {len(expect)} "
                         f"differ from length.hex {lengths}")
    ops = []
    for n in range(0, len(host), 4):
        issue, kind, addr, data = host[n:n + 4]
        if kind & 0xFF == m.KIND_END:
            break
        ops.append(m.Op(issue, kind & 0xFF, addr, data, (kind >> 8) & 0xFFFF))
    return stim, ops, expect


# NCO frequency steps

def step(frequency, rate, load):
    return (frequency + rate) & m.M64


def gated_step(held):
    """Upper frequency half behind a gate whose enable sees the carry held at a constant."""
    def gated(frequency, rate, load):
        low = (frequency & m.M32) + (rate & m.M32)
        sign = (rate >> 31) & 1
        high = frequency >> 32
        if load or held ^ sign:
            high = (high + (m.M32 if sign else 0) + (low >> 32)) & m.M32
        return (high << 32) | (low & m.M32)
    return gated


def dropped_bit_step(frequency, rate, load):
    return ((frequency & ~1) + rate) & m.M64


class SteppedTile(m.Tile):
    """Tile whose NCO frequencies take their next value from the given steps."""

    carrier_step = staticmethod(step)
    code_step = staticmethod(step)

    def reset(self):
        super().reset()
        self.loading = False

    def load(self):
        super().load()
        self.loading = True

    def sample(self, nibbles):
        carrier, code = self.freq, self.code_freq
        super().sample(nibbles)
        self.freq = self.carrier_step(carrier, self.rate, self.loading)
        self.code_freq = self.code_step(code, self.code_rate, self.loading)
        self.loading = False


def faulty_tile(carrier=step, code=step):
    return type("FaultyTile", (SteppedTile,), {"carrier_step": staticmethod(carrier),
                                               "code_step": staticmethod(code)})


FAULTS = [
    ("code NCO: model gate enable with the lower half's carry held at 0", faulty_tile(code=gated_step(0))),
    ("carrier NCO: model gate enable with the lower half's carry held at 0", faulty_tile(carrier=gated_step(0))),
    ("code NCO: bit 0 of the lower frequency half dropped at the adder", faulty_tile(code=dropped_bit_step)),
    ("code NCO: model gate enable with the lower half's carry held at 1", faulty_tile(code=gated_step(1))),
    ("carrier NCO: model gate enable with the lower half's carry held at 1", faulty_tile(carrier=gated_step(1))),
]


def run(stim, ops, tile_class, faulty=None):
    model = m.Model(m.NOMINAL, signal=True)
    model.tiles = [tile_class(t) if faulty in (None, t) else SteppedTile(t) for t in range(m.NUM_TILES)]
    return model.run(stim, ops).words


def differences(words, expect):
    differ = [n for n, (a, b) in enumerate(zip(words, expect)) if a != b]
    return differ + list(range(min(len(words), len(expect)), max(len(words), len(expect))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="rates")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()

    folder = os.path.join(args.cases, args.case)
    stim, ops, expect = load_case(folder)
    channels = sorted({(expect[n] >> 28) & 0xF for n in range(0, len(expect), m.RECORD_WORDS)})
    print(f"{args.case}: {len(stim)} stimulus lines, {len(ops)} host operations, {len(expect)} expected words, "
          f"records of channels {', '.join(str(t) for t in channels) or 'none'}")

    # reproduce the expected words through the stepping hooks
    differ = differences(run(stim, ops, SteppedTile), expect)
    if differ:
        print(f"  fault-free model differs from expect.hex at word {differ[0]}")
        print("FAIL")
        return 1
    print("  fault-free model reproduces expect.hex")

    # Put each fault in every tile, as a fault of the module would be, then in each recorded channel's tile
    # alone, since a tile may be tested on its own.
    missed = 0
    for name, tile_class in FAULTS:
        print(f"  {name}")
        for faulty in [None] + channels:
            where = "every tile" if faulty is None else f"tile {faulty} alone"
            differ = differences(run(stim, ops, tile_class, faulty), expect)
            if differ:
                record, index = divmod(differ[0], m.RECORD_WORDS)
                print(f"    in {where}: caught, {len(differ)} of {len(expect)} words differ, the first is word "
                      f"{index} of record {record}")
            else:
                print(f"    in {where}: missed, every word equals the fault-free one")
                missed += 1
    if missed:
        print(f"FAIL: {args.case} misses {missed} fault placements")
        return 1
    print(f"PASS: {args.case} catches all {len(FAULTS)} faults in every placement")
    return 0


if __name__ == "__main__":
    sys.exit(main())
