#!/usr/bin/env python3
# Reference model unit tests

import cmath
import math
import sys

import olt_model as m

FS = 61.38e6


def expect_failure(name, check):
    try:
        check()
    except AssertionError as error:
        print(f"  {name}: fails as it must ({error})")
        return
    raise AssertionError(f"{name}: passed on a bad input")


# Tables

def test_tables():
    print("tables")
    m.check_tables()
    table, deviation = m.eight_phase_table()
    print(f"  eight-phase table matches, envelope within {deviation:.1e} of 1")

    bad = [row[:] for row in table]
    bad[11][0] = 0
    expect_failure("mutated eight-phase entry", lambda: m.check_tables(eight_phase=bad))
    cos_table, sin_table = m.carrier_tables()
    bad_cos = cos_table[:]
    bad_cos[5] += 1
    expect_failure("mutated COS entry", lambda: m.check_tables(cos_table=bad_cos, sin_table=sin_table))
    bad_atan = m.atan_table()
    bad_atan[3] = 1296
    expect_failure("mutated ATAN entry", lambda: m.check_tables(atan=bad_atan))


# Prompt correlation of one noiseless satellite

CHIP0 = [(0x3FFF, 0o30305), (0x3FFF, 0o25652), (0x3FFF, 0o07220), (0x3FFF, 0o03331)]


def tracked_prompt(samples, chip0=CHIP0, start_chip=4321, amplitude=7.0, doppler=2150.0, mutate=None, replica_lag=0):
    tile = m.Tile(0)
    frac = int(0.3 * 2 ** 32)
    spacing = 1 << 30
    tile.regs[m.CARR_PHASE] = 0x12345678
    tile.regs[m.CODE_FRAC] = frac
    tile.regs[m.CODE_CHIP] = start_chip - replica_lag
    tile.regs[m.SPACING] = spacing
    tile.regs[m.NOISE_OFFSET] = 9
    tag = m.states_at_chip(chip0, start_chip - replica_lag)
    for g in range(4):
        tile.regs[m.GEN_STATE + 4 * g] = chip0[g][0]
        tile.regs[m.GEN_STATE + 4 * g + 1] = chip0[g][1]
        tile.regs[m.GEN_STATE + 4 * g + 2] = tag[g][0]
        tile.regs[m.GEN_STATE + 4 * g + 3] = tag[g][1]
    tile.regs[m.SEC_AI] = 0x97410
    tile.regs[m.SEC_BI] = 0x7
    carrier_word = round(doppler / FS * 2 ** 32) & m.M32
    code_word = round(2 ** 32 / 6 * (1 + doppler / 1191.795e6))
    tile.shadow = [carrier_word, 0, code_word, 0]
    tile.loaded = True
    tile.start()
    tile.load()
    tile.running = True

    # truth: the prompt phase of the replica itself, so the model is perfect
    codes = m.primary_codes(chip0)
    secondary = [tile.regs[m.SEC_AI], 0, tile.regs[m.SEC_BI], 0]
    phase, chip, code_frac, code_freq = tile.phase, start_chip, frac - spacing, code_word
    period = 0
    table = mutate if mutate is not None else m.EIGHT_PHASE
    for n in range(samples):
        bits = 0
        for g in range(4):
            bits |= (codes[g][chip] ^ ((secondary[g] >> period) & 1)) << (3 - g)
        sp = (4 * (chip & 1) + ((12 * code_frac) >> 32)) & 7
        value = amplitude * cmath.exp(1j * (math.pi / 4 * table[bits][sp] + 2 * math.pi * phase / 2 ** 32))
        si = max(-8, min(7, math.floor(value.real + 0.5)))
        sq = max(-8, min(7, math.floor(value.imag + 0.5)))
        tile.sample(((si & 15) << 4) | (sq & 15))
        phase = (phase + carrier_word) & m.M32
        code_frac += code_freq
        if code_frac >> 32:
            code_frac &= m.M32
            chip += 1
            if chip == m.CODE_LENGTH:
                chip = 0
                period += 1
    acc = tile.acc
    return [math.hypot(acc[2 * c], acc[2 * c + 1]) for c in range(12)]


def test_prompt():
    print("prompt of a noiseless satellite with a perfect model")
    samples = 6000
    full_scale = samples * 31 * 7.0
    magnitude = tracked_prompt(samples)
    ratio = magnitude[1] / full_scale
    print(f"  full-band prompt {magnitude[1]:.0f}, {ratio:.4f} of {full_scale:.0f}; "
          f"early {magnitude[0] / full_scale:.3f}, late {magnitude[2] / full_scale:.3f}, "
          f"noise {magnitude[3] / full_scale:.3f}")

    def check(magnitude):
        ratio = magnitude[1] / full_scale
        assert 0.98 < ratio < 1.02, f"prompt is {ratio:.4f} of full scale"
        assert magnitude[3] < 0.05 * full_scale, "noise correlator sees the signal"
        assert magnitude[0] < magnitude[1] and magnitude[2] < magnitude[1], "prompt is not the peak"

    check(magnitude)
    bad = [row[:] for row in m.EIGHT_PHASE]
    bad[6] = [(k + 2) % 8 for k in bad[6]]
    expect_failure("signal from a mutated eight-phase table", lambda: check(tracked_prompt(samples, mutate=bad)))
    expect_failure("replica one chip late", lambda: check(tracked_prompt(samples, replica_lag=1)))


# Unwrap on a phase ramp

def test_unwrap():
    print("unwrap on a ramp across many cycles")

    def ramp(step_cycles, epochs, unwrap_class):
        unwrap = unwrap_class()
        truth = 0.137
        for e in range(epochs):
            pa = round(truth * 65536) & m.M16
            pb = round(truth * 118 / 115 * 65536) & m.M16
            u = unwrap.update(pa, pb, e == 0)
            expected = round(truth * 65536)
            assert abs(m.sext(u - expected, 32)) <= 2, \
                f"epoch {e}: U {m.sext(u, 32) / 65536:.4f} cycles, truth {truth:.4f}"
            truth += step_cycles
        return truth

    for step in (0.31, -0.42, 0.83, 2.6, -4.1, 11.7):
        final = ramp(step, 60, m.Unwrap)
        print(f"  step {step:+.2f} cycles per epoch: {final:+.1f} cycles tracked")

    class NoWideLane(m.Unwrap):
        def update(self, pa, pb, first):
            return super().update(pa, (pa + self.w) & m.M16 if not first else pb, first)

    expect_failure("unwrap without the wide lane", lambda: ramp(2.6, 60, NoWideLane))


# CORDIC

def check_angle(i_sum, q_sum, angle):
    got = m.cordic(i_sum, q_sum)
    assert abs(m.sext(got - angle, 16)) <= 2, f"angle 0x{got:04X} for ({i_sum}, {q_sum}), expected 0x{angle:04X}"
    return got


def test_cordic():
    print("CORDIC angles")
    cases = [((1 << 20, 0), 0), ((0, 1 << 20), 0x4000), ((-(1 << 20), 0), 0x8000),
             ((0, -(1 << 20)), 0xC000), ((100000, 57735), 0x1555), ((-70000, -70000), 0xA000)]
    for (i_sum, q_sum), angle in cases:
        got = check_angle(i_sum, q_sum, angle)
        print(f"  ({i_sum}, {q_sum}): 0x{got:04X}, expected 0x{angle:04X}")

    # full-scale sums stay inside 31 bits
    largest = (1 << 27) - 1
    m.cordic(largest, largest)
    m.cordic(-largest - 1, -largest - 1)

    saved = m.ATAN[:]
    m.ATAN[0] = 8000
    try:
        expect_failure("CORDIC with a wrong first ATAN entry", lambda: check_angle(100000, 57735, 0x1555))
    finally:
        m.ATAN[:] = saved


# Case generator refusals

def expect_refusal(name, builder):
    import make_cases
    try:
        builder(make_cases).build()
    except m.Refused as reason:
        print(f"  {name}: refused ({str(reason).splitlines()[0]})")
        return
    raise AssertionError(f"{name}: the generator accepted a case it must refuse")


def enable_at_boundary(mc):
    case = mc.Case("bad_enable", 5000, 1, channels=(0,))
    case.configure(0)
    case.publish(0, 0, 4)
    case.mark(case.next_valid(300))
    boundary = case.mark(case.next_valid(3000))
    case.set_enable(boundary - 20, 1)
    return case


def drop_at_threshold(mc):
    case = mc.Case("bad_drop", 14000, 2, channels=range(m.NUM_TILES))
    mc.standard_setup(case, range(m.NUM_TILES), 12, 2000)
    boundary = case.mark(case.next_valid(300))
    for k in range(8):
        boundary = case.mark(case.next_valid(boundary + 1500))
    case.ready = [0] * case.length
    return case


def write_across_register_reset(mc):
    case = mc.Case("bad_register_reset", 3000, 3)
    case.write(1000, m.INTERVAL, 2000)
    for c in range(1010, 1030):
        case.reg_reset[c] = 1
    return case


def core_reset_after_boundary(mc):
    case = mc.Case("bad_core_reset", 4000, 4, channels=(0,))
    mc.standard_setup(case, (0,), 4, 2000)
    boundary = case.mark(case.next_valid(300))
    case.quiet(boundary + 500, boundary + 600)
    for c in range(boundary + 520, boundary + 530):
        case.core_reset[c] = 1
    return case


def test_refusals():
    print("case generator refusals")
    expect_refusal("enable 20 cycles before a boundary", enable_at_boundary)
    expect_refusal("ring filled to the drop threshold", drop_at_threshold)
    expect_refusal("write in flight across a register reset", write_across_register_reset)
    expect_refusal("core reset 520 cycles after a boundary", core_reset_after_boundary)


# Coverage account

def coverage_gaps(mc, placement=None, turn=None, length=6000):
    case = mc.Case("coverage", length, 5, channels=(0,))
    if placement is not None:
        case.placements = {0: placement}
    if turn is not None:
        case.turns = {0: turn}
    mc.standard_setup(case, (0,), 4, 1400)
    case.mark(case.next_valid(300))
    case.build()
    account = mc.Account()
    account.add(case.name, case.coverage)
    return account.gaps()


def test_coverage():
    import make_cases as mc
    print("coverage account")

    # a run without a rollover
    gaps = coverage_gaps(mc)
    for gap in ("channel 0: no rollover mid-run", "channel 0: no rollover on the start sample",
                "channel 0: no E5b-Q wrap on the start sample", "channel 1: no rollover mid-run"):
        assert gap in gaps, f"the account misses the gap '{gap}'"
    print(f"  run without a rollover: {len(gaps)} gaps, among them 'channel 0: no rollover mid-run'")

    # a rollover on the start sample with every secondary index on its last chip
    gaps = coverage_gaps(mc, mc.Placement(mc.TAG, 11, 199))
    for code in mc.CODES:
        assert f"channel 0: no {code} wrap on the start sample" not in gaps, f"no {code} wrap at the start"
    assert "channel 0: no E5a-I step below its last index on the start sample" in gaps
    print("  start on the last chip: every secondary code wraps on the start sample")

    # neither a second code end nor a carrier that turns at a table boundary in a plain run
    gaps = coverage_gaps(mc)
    second_end_gaps = [f"no second code end after a start at which the {code} secondary chip changes"
                       for code in mc.CODES]
    rate_gap = f"bit 1 of the carrier rate word decides 0 table indices of a channel at most, fewer than " \
               f"{mc.RATE_BIT_SAMPLES}"
    for gap in second_end_gaps + [rate_gap]:
        assert gap in gaps, f"the account misses the gap '{gap}'"
    print("  plain run: no second code end, and bit 1 of the carrier rate decides no table index")

    # a carrier that turns just below a table boundary
    gaps = coverage_gaps(mc, turn=250)
    assert not [gap for gap in gaps if gap.startswith("bit 1 of the carrier rate")], "the turn leaves a gap"
    print("  carrier at rest for the first epoch: bit 1 of the rate decides enough table indices")

    # a replica fast enough to pass two code ends, with every secondary chip changing at the second
    gaps = coverage_gaps(mc, mc.Placement(mc.TAG, 10, 53, drift=mc.TWO_CODE_ENDS), length=25000)
    for gap in second_end_gaps:
        assert gap not in gaps, f"two code ends leave the gap '{gap}'"
    print("  fast replica: every secondary chip changes at the second code end")


# Rate words that reach the upper frequency halves

def even_code_rate(mc):
    case = mc.Case("bad_rates", 9000, 6, channels=(0,))
    case.rates = {0: ((mc.RATE_UP[0], mc.RATE_UP[1] - 1),)}
    mc.standard_setup(case, (0,), 4, 1400)
    boundary = case.mark(case.next_valid(300))
    case.mark(case.next_valid(boundary + 3400))
    return case


def test_rates():
    import make_cases as mc
    print("code rate words of the rates case")

    # check that the generator's code track steps as the tile's code NCO does
    word = round(2 ** 32 / 6)
    for name, (_, rate) in (("up", mc.RATE_UP), ("down", mc.RATE_DOWN)):
        tile = m.Tile(0)
        tile.regs[m.CODE_FRAC] = 0
        tile.regs[m.CODE_CHIP] = 0
        tile.shadow = [0, 0, word, rate]
        tile.start()
        tile.load()
        track = mc.code_track({0: (word, rate)}, 1800)
        dropped = mc.code_track({0: (word, rate)}, 1800, drop_bit=True)
        for n, position in enumerate(track):
            assert position == (tile.chip << 32) + tile.frac, f"rate 0x{rate:08X}: track leaves the tile at {n}"
            tile.sample(0)

        # check that without bit 0 the carry comes a sample late every seventh sample
        lags = [a - b for a, b in zip(track, dropped)]
        assert lags[1:] == [(n - 1) // 7 for n in range(1, len(lags))], f"rate 0x{rate:08X}: lags {lags[:16]}"
        print(f"  rate {name} 0x{rate:08X}: track follows the tile; without bit 0 the early phase falls "
              f"{lags[-1]} units behind in {len(lags)} samples")

    expect_refusal("even code rate word", even_code_rate)


def main():
    test_tables()
    test_prompt()
    test_unwrap()
    test_cordic()
    test_refusals()
    test_coverage()
    test_rates()
    print("all model tests passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
