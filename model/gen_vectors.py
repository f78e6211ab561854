"""Write the test vectors in tests/cases/e<ENGINES>/ from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import chinquapin_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")
ENGINE_COUNTS = (1, 2, 3)
IDENTITY_FIR = [(4096, 0)] + [(0, 0)] * 7


class Burst:
    def __init__(self, bank, beats, symbols=None, signs=(), zeros=()):
        self.bank = bank
        self.beats = beats
        self.symbols = symbols
        self.signs = set(signs)
        self.zeros = set(zeros)


def make_bank(fir, channel, amplitudes, radius, subchannel, start_word=0):
    bank = []
    for a in range(2):
        bank += [model.pack_coefficient(*fir[a][k]) for k in range(8)]
    for a in range(2):
        bank += [model.pack_coefficient(*channel[a][l]) for l in range(5)]
    bank.append(amplitudes[0] | (amplitudes[1] << 8))
    bank.append(radius)
    bank.append(subchannel)
    bank += [start_word, 0, 0]
    assert len(bank) == 32 and all(0 <= word < 1 << 28 for word in bank)
    return bank


def channel_output(taps, symbols):
    output = []
    for n in range(model.POSITIONS):
        fields = []
        for a in range(2):
            total_i = 0
            total_q = 0
            for l in range(5):
                previous = symbols[n - l] if n - l >= 0 else 0
                t_i, t_q = model.contribution(taps[a][l], previous)
                total_i += t_i
                total_q += t_q
            fields += [total_i, total_q]
        output.append(fields)
    return output


def noise(rng, spread):
    return sum(rng.randint(-spread, spread) for _ in range(4))


def clip16(value):
    return max(-32768, min(32767, value))


def random_channel(rng, scales):
    return [[(round(rng.uniform(-1, 1) * s), round(rng.uniform(-1, 1) * s)) for s in scales]
            for _ in range(2)]


def noisy_burst(rng, fir, channel, amplitudes, radius, subchannel, spread):
    bank = make_bank(fir, channel, amplitudes, radius, subchannel)
    symbols = [rng.randrange(4) for _ in range(model.POSITIONS)]
    clean = channel_output(model.tap_tables(bank), symbols)
    beats = [model.pack_sample([clip16(4 * v + noise(rng, spread)) for v in fields])
             for fields in clean]
    return Burst(bank, beats, symbols)


# workload

def workload_bursts():
    rng = random.Random(1101)
    bursts = []
    for b in range(8):
        fir = [[(4096, 0)] + [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(7)]
               for _ in range(2)]
        channel = random_channel(rng, [500, 250, 180, 120, 80])
        bursts.append(noisy_burst(rng, fir, channel, (128, 96), 16383, b % 2, 300))
    return bursts


def check_workload(results):
    for _, stats in results:
        for record in stats["windows"]:
            assert record["capped"] and record["visits"] == model.VISIT_LIMIT, \
                "workload window %d did not reach the visit cap" % record["window"].start


# isi

def inner_starts(engines):
    return [engine_windows[0].start for engine_windows in model.window_plan(engines)[1:]]


def start_word(symbols, engines, given=True):
    word = 0
    for e, start in enumerate(inner_starts(engines)):
        for k in range(1, 5):
            word |= symbols[start - k] << (8 * e + 2 * k - 2)
        word |= given << (16 + e)
    return word


def isi_bursts(engines=2):
    rng = random.Random(2202)
    amplitudes = [(128, 128), (128, 90), (100, 128), (128, 64)]
    moderate = [[(1900, 300), (700, -600), (-500, 450), (400, 300), (-250, 200)],
                [(-300, 1800), (-550, -500), (450, 500), (-300, 350), (200, 250)]]
    strong = [[(900, 250), (-700, 800), (650, -500), (-450, -500), (400, 350)],
              [(-200, 950), (800, 600), (-600, -550), (500, -400), (-350, 300)]]
    bursts = []
    for b in range(4):
        channel = strong if b % 2 else moderate
        symbols = [rng.randrange(4) for _ in range(model.POSITIONS)]
        # the strong channel needs the true symbols before engines 1 and 2
        word = start_word(symbols, engines) if channel is strong else 0
        bank = make_bank([IDENTITY_FIR, IDENTITY_FIR], channel, amplitudes[b], 16383, b % 2, word)
        clean = channel_output(model.tap_tables(bank), symbols)
        for fields in clean:
            assert all(-8192 <= v <= 8191 for v in fields), "isi channel output exceeds 14 bits"
        beats = [model.pack_sample([4 * v for v in fields]) for fields in clean]
        assert model.prefilter(beats, bank) == [tuple(fields) for fields in clean]
        bursts.append(Burst(bank, beats, symbols))
    return bursts


def wrong_decisions(burst, llrs, subchannel):
    wrong = 0
    for n, llr in enumerate(llrs):
        bit = (burst.symbols[n] >> subchannel) & 1
        wrong += not (llr > 0 if bit == 0 else llr < 0)
    return wrong


def llrs_without_feedback(burst, engines):
    y = model.prefilter(burst.beats, burst.bank)
    taps = model.tap_tables(burst.bank)
    _, _, radius, subchannel = model.burst_parameters(burst.bank)
    llrs = [None] * model.POSITIONS
    for engine_windows in model.window_plan(engines):
        for window in engine_windows:
            samples = y[window.start:window.start + model.WINDOW]
            leaves, _, _, _ = model.search_window(samples, taps, [0, 0, 0, 0], radius)
            for n in range(window.first, window.stop):
                llrs[n] = model.position_llr(leaves, 2 * (n - window.start) + subchannel)
    return llrs


def check_isi(bursts, results, engines):
    for b, (burst, (_, stats)) in enumerate(zip(bursts, results)):
        wrong = wrong_decisions(burst, stats["llrs"], stats["subchannel"])
        assert wrong == 0, "isi burst %d has %d wrong decisions" % (b, wrong)
        if b % 2:
            # the strong channel must depend on the start state, or a wrong one would pass
            wrong = wrong_decisions(burst, llrs_without_feedback(burst, engines),
                                    stats["subchannel"])
            assert wrong > 0, "isi burst %d decodes even without decision feedback" % b


# alternate

def alternate_bursts():
    rng = random.Random(3303)
    amplitudes = [(128, 128), (128, 72), (80, 128), (128, 100), (110, 128), (128, 56)]
    radii = [16383, 16383, 16383, 16, 16383, 16383]
    bursts = []
    for b in range(6):
        channel = random_channel(rng, [500, 220, 150, 100, 60])
        bursts.append(noisy_burst(rng, [IDENTITY_FIR, IDENTITY_FIR], channel, amplitudes[b],
                                  radii[b], b % 2, 250))
    return bursts


def check_alternate(results):
    subchannels = [stats["subchannel"] for _, stats in results]
    assert subchannels == [0, 1, 0, 1, 0, 1]
    empty = [stats["empty"] for _, stats in results]
    windows = [len(stats["windows"]) for _, stats in results]
    assert any(0 < e < w for e, w in zip(empty, windows)), \
        "alternate has no burst with some but not all windows empty"


# random

def divide_rounded(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def clipped_samples(rng, fir, channel, amplitudes):
    # invert FIR tap 0 so that the prefilter output is the channel output, which peaks beyond
    # 14 bits and so saturates in the prefilter while the search still finds leaves
    bank = make_bank(fir, channel, amplitudes, 0, 0)
    clean = channel_output(model.tap_tables(bank), [rng.randrange(4) for _ in range(model.POSITIONS)])
    beats = []
    for fields in clean:
        x = []
        for a in range(2):
            c_i, c_q = fir[a][0]
            v_i, v_q = fields[2 * a], fields[2 * a + 1]
            power = c_i * c_i + c_q * c_q
            x.append(clip16(divide_rounded(16384 * (v_i * c_i + v_q * c_q), power) + noise(rng, 20)))
            x.append(clip16(divide_rounded(16384 * (v_q * c_i - v_i * c_q), power) + noise(rng, 20)))
        beats.append(model.pack_sample(x))
    return beats


def random_bursts():
    rng = random.Random(4404)
    kinds = ["full", "coarse", "small", "clipped", "coarse", "clipped"]
    bursts = []
    for b, kind in enumerate(kinds):
        if kind == "coarse":
            # coefficients on a coarse grid make the accumulator fall on exact ties often
            fir = [[(rng.randint(-8, 7) * 1024, rng.randint(-8, 7) * 1024) for _ in range(8)]
                   for _ in range(2)]
        elif kind == "clipped":
            fir = [[(rng.choice([-8192, 8191]), rng.choice([-8192, 8191]))] + [(0, 0)] * 7
                   for _ in range(2)]
        else:
            fir = [[(rng.randint(-8192, 8191), rng.randint(-8192, 8191)) for _ in range(8)]
                   for _ in range(2)]
            fir[b % 2][b] = (-8192, 8191)

        tap_scale = {"full": 8192, "coarse": rng.randint(32, 384), "small": rng.randint(32, 384),
                     "clipped": 1500}[kind]
        channel = [[(rng.randint(-tap_scale, tap_scale - 1), rng.randint(-tap_scale, tap_scale - 1))
                    for _ in range(5)] for _ in range(2)]
        amplitudes = (rng.randint(0, 255), rng.randint(0, 255))
        radius = rng.choice([rng.randint(0, 1023), rng.randint(1024, 16383), 16383])
        if kind == "full":
            channel[0][0] = (-8192, -8192)
            amplitudes = (255, 255)
        if kind == "clipped":
            channel[0][0] = (5000, -4500)
            channel[1][0] = (-4500, 5000)
            # the selected sub-channel is the weak one, so its llrs stay below the clamp
            subchannel = (b // 2) % 2
            strong = rng.randint(130, 170)
            weak = rng.randint(6, 14)
            amplitudes = (weak, strong) if subchannel == 0 else (strong, weak)
            radius = 16383
        else:
            subchannel = rng.randint(0, 1)
        if b == 2:
            radius = 8192 + rng.randint(0, 15)
        if b == 4:
            # just below the usual best metric, so that searches run to the cap without a leaf
            radius = 3000
        bank = make_bank(fir, channel, amplitudes, radius, subchannel)

        if kind == "clipped":
            beats = clipped_samples(rng, fir, channel, amplitudes)
        else:
            scale = {"full": 32768, "coarse": rng.randint(256, 2048), "small": rng.randint(64, 384)}[kind]
            beats = []
            for n in range(model.POSITIONS):
                fields = [rng.randint(-scale, scale - 1) for _ in range(4)]
                if kind == "full" and n % 37 == 0:
                    fields = [rng.choice([-32768, 32767]) for _ in range(4)]
                beats.append(model.pack_sample(fields))
        bursts.append(Burst(bank, beats))
    return bursts


def check_random(bursts, results):
    # count prefilter events only in bursts whose search finds leaves, where they reach the llrs
    events = {}
    for burst, (_, stats) in zip(bursts, results):
        if stats["empty"] < len(stats["windows"]):
            model.prefilter(burst.beats, burst.bank, events)
    for key in ("saturated_high", "saturated_low", "tie_positive", "tie_negative"):
        assert events.get(key, 0) > 0, "random has no prefilter event %s in a burst with leaves" % key
    records = [record for _, stats in results for record in stats["windows"]]
    assert any(record["capped"] and not record["leaves"] for record in records), \
        "random has no window that is both capped and empty"
    return events


# sensitive

SENSITIVE_BLANKS = (2, 15)


def sensitive_bursts():
    # the own tap is left out of the samples at window positions 2 and 15, so all four children
    # there cost the same and the radius lets those two positions take any symbol while every
    # other position holds its best one, which makes the search return to depth 2 by backtracking
    rng = random.Random(5505)
    bursts = []
    for b in range(4):
        channel = []
        for _ in range(2):
            angle = rng.uniform(0, 2 * math.pi)
            taps = [(round(800 * math.cos(angle)), round(800 * math.sin(angle)))]
            taps += [(rng.randint(-60, 60), rng.randint(-60, 60)) for _ in range(4)]
            channel.append(taps)
        bank = make_bank([IDENTITY_FIR, IDENTITY_FIR], channel, (128, 128), 0, b % 2)
        tap_table = model.tap_tables(bank)
        own_taps = [[tap_table[a][0]] + [(0, 0, 0, 0)] * 4 for a in range(2)]
        cost = max(model.child_metrics((0, 0, 0, 0), own_taps, [0, 0, 0, 0], 0))
        bank[27] = len(SENSITIVE_BLANKS) * cost + cost // 2

        symbols = [rng.randrange(4) for _ in range(model.POSITIONS)]
        beats = []
        for n in range(model.POSITIONS):
            fields = []
            for a in range(2):
                total_i = 0
                total_q = 0
                for l in range(5):
                    if n - l < 0 or (l == 0 and n % model.WINDOW in SENSITIVE_BLANKS):
                        continue
                    t_i, t_q = model.contribution(tap_table[a][l], symbols[n - l])
                    total_i += t_i
                    total_q += t_q
                fields += [total_i, total_q]
            beats.append(model.pack_sample([clip16(4 * v + noise(rng, 3)) for v in fields]))
        bursts.append(Burst(bank, beats, symbols))
    return bursts


def check_sensitive(results):
    for b, (_, stats) in enumerate(results):
        aligned = [record for record in stats["windows"] if record["window"].start % model.WINDOW == 0]
        for record in aligned:
            symbols = {(path >> 4) & 3 for _, path in record["leaves"]}
            assert len(symbols) > 1, \
                "sensitive burst %d window %d has no leaves that differ at position 2" % (
                    b, record["window"].start)
        inside = sum(-model.LLR_MAX < llr < model.LLR_MAX for llr in stats["llrs"])
        assert inside >= len(aligned), "sensitive burst %d has only %d llrs inside the clamp" % (b, inside)


# review

REVIEW_SCALE = 3000
REVIEW_INTERFERENCE = 1536
DELAY_FIR = [(0, 0), (4096, 0)] + [(0, 0)] * 6


def review_channel():
    taps = [(REVIEW_SCALE, 0), (round(0.9 * REVIEW_SCALE), 0)] + [(0, 0)] * 3
    return [taps, taps]


def review_symbols(rng):
    # the zero state would be right by chance where the symbol before engine 1 or 2 is child 0,
    # so that symbol is child 3 at every engine count
    symbols = [rng.randrange(4) for _ in range(model.POSITIONS)]
    for engines in ENGINE_COUNTS:
        for start in inner_starts(engines):
            symbols[start - 1] = 3
    return symbols


def add_opposed_interference(rng, fields):
    # the interferer arrives with opposite signs on the two antennas, so it adds the same cost to
    # every child and the first descent still follows the transmitted path
    for i in range(2):
        value = rng.choice([-REVIEW_INTERFERENCE, REVIEW_INTERFERENCE])
        fields[i] += value
        fields[2 + i] -= value


def window_outputs(window):
    return set(range(window.first, window.stop))


def review_bursts(engines=2):
    rng = random.Random(6606)
    channel = review_channel()
    identity = [IDENTITY_FIR, IDENTITY_FIR]
    # 1.2 in units of the squared symbol amplitude on one axis
    radius = round(1.2 * REVIEW_SCALE ** 2 / 2 ** 14)
    plan = model.window_plan(engines)
    inner_first = set().union(*[window_outputs(windows[0]) for windows in plan[1:]])
    every = set(range(model.POSITIONS))
    bursts = []

    # start state given, then the same burst without it
    symbols = review_symbols(rng)
    for given in (True, False):
        bank = make_bank(identity, channel, (128, 128), radius, 0, start_word(symbols, engines, given))
        clean = channel_output(model.tap_tables(bank), symbols)
        lost = set() if given else inner_first
        bursts.append(Burst(bank, [model.pack_sample([4 * v for v in fields]) for fields in clean],
                            symbols, every - lost, lost))

    # interference over engine 0's first window
    symbols = review_symbols(rng)
    bank = make_bank(identity, channel, (128, 128), radius, 1, start_word(symbols, engines))
    clean = channel_output(model.tap_tables(bank), symbols)
    for fields in clean[:model.WINDOW]:
        add_opposed_interference(rng, fields)
    lost = window_outputs(plan[0][0])
    bursts.append(Burst(bank, [model.pack_sample([4 * v for v in fields]) for fields in clean],
                        symbols, every - lost, lost))

    # samples one position late, realigned by prefilter tap 1
    symbols = review_symbols(rng)
    bank = make_bank([DELAY_FIR, DELAY_FIR], channel, (128, 128), radius, 0, start_word(symbols, engines))
    clean = channel_output(model.tap_tables(bank), symbols)
    beats = [model.pack_sample([0, 0, 0, 0])]
    beats += [model.pack_sample([4 * v for v in fields]) for fields in clean[:-1]]
    bursts.append(Burst(bank, beats, symbols, every - {model.POSITIONS - 1}))

    # lists that lack one bit value, and empty windows
    symbols = review_symbols(rng)
    bank = make_bank(identity, channel, (128, 96), 64, 1)
    clean = channel_output(model.tap_tables(bank), symbols)
    spoiled = (40, 100)
    for n in spoiled:
        add_opposed_interference(rng, clean[n])
    lost = set(inner_first)
    for windows in plan:
        for window in windows:
            if any(window.start <= n < window.start + model.WINDOW for n in spoiled):
                lost |= window_outputs(window)
    bursts.append(Burst(bank, [model.pack_sample([4 * v for v in fields]) for fields in clean],
                        symbols, every - lost, lost))
    return bursts


def transmitted_bits(burst):
    subchannel = burst.bank[28] & 1
    return [(s >> subchannel) & 1 for s in burst.symbols]


def check_review(bursts, results):
    for b, (burst, (_, stats)) in enumerate(zip(bursts, results)):
        llrs = stats["llrs"]
        bits = transmitted_bits(burst)
        assert not burst.signs & burst.zeros
        for n in sorted(burst.signs):
            assert (llrs[n] > 0 if bits[n] == 0 else llrs[n] < 0), \
                "review burst %d position %d lacks the sign of its bit" % (b, n)
        empty = set()
        for record in stats["windows"]:
            if not record["leaves"]:
                empty |= window_outputs(record["window"])
        assert empty == burst.zeros, "review burst %d has empty windows at %s, not at %s" % (
            b, sorted(empty), sorted(burst.zeros))
        assert all(llrs[n] == 0 for n in burst.zeros)
    last = results[-1][1]["llrs"]
    assert any(abs(llr) == model.LLR_MAX for llr in last) and bursts[-1].zeros, \
        "review burst 4 lacks LLRs of 127 or empty windows"


# files

def write_case(path, bursts, results):
    words = [len(bursts)]
    for burst, (llr_beats, stats) in zip(bursts, results):
        words += burst.bank
        words += burst.beats
        words += llr_beats
        words.append(stats["empty"] | (stats["capped"] << 16) | (stats["subchannel"] << 32))
    assert len(words) == 1 + 209 * len(bursts)
    with open(path, "w") as handle:
        for word in words:
            handle.write("%016x\n" % word)


def mask_words(positions):
    value = sum(1 << n for n in positions)
    return [(value >> (64 * i)) & ((1 << 64) - 1) for i in range(3)]


def write_signs(path, bursts):
    words = [len(bursts)]
    for burst in bursts:
        bits = transmitted_bits(burst)
        words += mask_words(burst.signs)
        words += mask_words(n for n in range(model.POSITIONS) if bits[n])
        words += mask_words(burst.zeros)
    with open(path, "w") as handle:
        for word in words:
            handle.write("%016x\n" % word)


def generate(output):
    common = {
        "workload": workload_bursts(),
        "alternate": alternate_bursts(),
        "random": random_bursts(),
        "sensitive": sensitive_bursts(),
    }

    for engines in ENGINE_COUNTS:
        folder = os.path.join(output, "e%d" % engines)
        os.makedirs(folder, exist_ok=True)
        cases = dict(common, isi=isi_bursts(engines), review=review_bursts(engines))
        for name, bursts in cases.items():
            results = [model.run_burst(burst.bank, burst.beats, engines) for burst in bursts]
            if name == "workload":
                check_workload(results)
            elif name == "isi":
                check_isi(bursts, results, engines)
            elif name == "alternate":
                check_alternate(results)
            elif name == "random":
                check_random(bursts, results)
            elif name == "sensitive":
                check_sensitive(results)
            else:
                check_review(bursts, results)
                write_signs(os.path.join(folder, "review_signs.hex"), bursts)
            write_case(os.path.join(folder, name + ".hex"), bursts, results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=DEFAULT_OUTPUT,
                        help="folder that receives e1/, e2/ and e3/ (default tests/cases)")
    arguments = parser.parse_args()
    generate(arguments.output)


if __name__ == "__main__":
    main()
