import filecmp
import random
import os
import sys

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import chinquapin_model as model
import gen_vectors


def make_bank(fir0=None, fir1=None, channel=None, amplitudes=(128, 128), radius=0, subchannel=0):
    bank = [0] * 32
    for k, (real, imaginary) in (fir0 or {}).items():
        bank[k] = model.pack_coefficient(real, imaginary)
    for k, (real, imaginary) in (fir1 or {}).items():
        bank[8 + k] = model.pack_coefficient(real, imaginary)
    for (a, l), (real, imaginary) in (channel or {}).items():
        bank[16 + 5 * a + l] = model.pack_coefficient(real, imaginary)
    bank[26] = amplitudes[0] | (amplitudes[1] << 8)
    bank[27] = radius
    bank[28] = subchannel
    return bank


def beats_from(samples):
    samples = samples + [(0, 0, 0, 0)] * (model.POSITIONS - len(samples))
    return [model.pack_sample(fields) for fields in samples]


def zero_taps():
    return [[(0, 0, 0, 0) for _ in range(5)] for _ in range(2)]


# prefilter

def test_rounding_ties_go_away_from_zero():
    bank = make_bank(fir0={0: (-8192, 0)})
    y = model.prefilter(beats_from([(-1, 0, 0, 0), (1, 0, 0, 0), (3, 0, 0, 0), (-3, 0, 0, 0)]), bank)
    # -8192 * x / 2^14 = -x / 2: 0.5, -0.5, -1.5 and 1.5
    assert [fields[0] for fields in y[:4]] == [1, -1, -2, 2]


def test_rounding_tie_events_are_counted():
    bank = make_bank(fir0={0: (-8192, 0)})
    events = {}
    model.prefilter(beats_from([(-1, 0, 0, 0), (1, 0, 0, 0), (3, 0, 0, 0), (2, 0, 0, 0)]), bank, events)
    assert events == {"tie_positive": 1, "tie_negative": 2}


def test_complex_product_and_tap_alignment():
    bank = make_bank(fir0={0: (4096, -2048)}, fir1={2: (4096, 0)})
    samples = [(1000, 600, 0, 0), (0, 0, 0, 0), (0, 0, 400, -404), (0, 0, 800, 0)]
    samples += [(0, 0, 0, 0)] * 150 + [(0, 0, 4000, 4000)] * 2
    y = model.prefilter(beats_from(samples), bank)
    # antenna 0: (4096 - 2048j)(1000 + 600j) = 5324800 + 409600j, over 2^14
    assert y[0][:2] == (325, 25)
    assert y[1][:2] == (0, 0)
    # antenna 1 uses tap 2 only, so x1[n + 2] appears at n, with x1[156] = x1[157] = 0
    assert [fields[2:] for fields in y[:4]] == [(100, -101), (200, 0), (0, 0), (0, 0)]
    assert [fields[2:] for fields in y[152:]] == [(1000, 1000), (1000, 1000), (0, 0), (0, 0)]


def test_saturation_to_14_bits():
    bank = make_bank(fir0={0: (4096, 0)}, fir1={0: (-8192, 0)})
    samples = [(32767, 32764, 32767, 0), (-32768, -32767, -32768, 0)]
    y = model.prefilter(beats_from(samples), bank)
    # 8191.75 rounds to 8192 and saturates, 8191 stays, -8192 stays, -8191.75 rounds to -8192
    assert y[0][:2] == (8191, 8191)
    assert y[1][:2] == (-8192, -8192)
    # -8192 * 32767 / 2^14 = -16383.5 and -8192 * -32768 / 2^14 = 16384
    assert y[0][2] == -8192
    assert y[1][2] == 8191


# tap tables

def test_tap_table_entries():
    bank = make_bank(channel={(0, 0): (1000, -300), (1, 3): (-3, 1)}, amplitudes=(100, 200))
    taps = model.tap_tables(bank)
    # 781.25, -234.375, 468.75 and a tie at 1562.5
    assert taps[0][0] == (781, -234, 469, 1563)
    # -2.34375, 0.78125, -1.5625, -4.6875
    assert taps[1][3] == (-2, 1, -2, -5)
    assert taps[0][1] == (0, 0, 0, 0)


def test_tap_table_negative_ties():
    bank = make_bank(channel={(1, 4): (-3, 1)}, amplitudes=(64, 64))
    # -1.5, 0.5, -0.5, -1.5
    assert model.tap_tables(bank)[1][4] == (-2, 1, -1, -2)


def test_symbol_contribution():
    tap = (100, -50, 30, 200)
    assert [model.contribution(tap, c) for c in range(4)] == [(130, 150), (-70, 250), (70, -250), (-130, -150)]


# window plan

@pytest.mark.parametrize("engines, table", [
    (1, [([0, 16, 32, 48, 64, 80, 96, 112, 128, 140], 0, 155)]),
    (2, [([0, 16, 32, 48, 64], 0, 79),
         ([76, 92, 108, 124, 140], 80, 155)]),
    (3, [([0, 16, 32, 48], 0, 63),
         ([60, 76, 92, 108], 64, 123),
         ([120, 136, 140], 124, 155)]),
])
def test_window_plan_matches_table(engines, table):
    plan = model.window_plan(engines)
    assert len(plan) == engines
    for windows, (starts, first, last) in zip(plan, table):
        assert [w.start for w in windows] == starts
        assert windows[0].first == first
        assert windows[-1].stop - 1 == last


def test_overlapping_window_outputs_only_new_positions():
    plan = model.window_plan(3)
    assert [(w.first, w.stop) for w in plan[2]] == [(124, 136), (136, 152), (152, 156)]
    plan = model.window_plan(1)
    assert (plan[0][-1].first, plan[0][-1].stop) == (144, 156)


def test_start_state_from_previous_path():
    path = sum((i % 4) << (2 * i) for i in range(16))
    assert model.start_state_from(136, path, 140) == [3, 2, 1, 0]
    assert model.start_state_from(128, path, 140) == [3, 2, 1, 0]
    assert model.start_state_from(0, path, 16) == [3, 2, 1, 0]
    assert model.start_state_from(0, 0, 16) == [0, 0, 0, 0]


# expansion

def test_child_metrics_by_hand():
    taps = zero_taps()
    taps[0][0] = (100, -50, 30, 200)
    taps[0][2] = (1000, 0, 0, 0)
    sample = (500, -300, -9000, 9000)
    history = [0, 1, 0, 0]
    # antenna 0: y - f = (1500, -300); errors (1370, -450), (1570, -550), (1430, -50), (1630, -150)
    # after >>> 4: (85, -29), (98, -35), (89, -4), (101, -10)
    # antenna 1 saturates to (-512, 511) for every child: 523265
    # sums 531331, 534094, 531202, 533566, over 64: 8302, 8345, 8300, 8336
    assert model.child_metrics(sample, taps, history, 0) == [8302, 8345, 8300, 8336]
    assert model.child_metrics(sample, taps, history, 8050) == [16352, 16383, 16350, 16383]


def test_child_metrics_with_negative_errors():
    taps = zero_taps()
    taps[0][0] = (100, -50, 30, 200)
    taps[0][2] = (1000, 0, 0, 0)
    sample = (-2500, -300, -9000, 9000)
    # antenna 0: y - f = (-1500, -300); errors (-1630, -450), (-1430, -550), (-1570, -50), (-1370, -150)
    # after >>> 4, rounding down: (-102, -29), (-90, -35), (-99, -4), (-86, -10)
    # sums with antenna 1: 534510, 532590, 533082, 530761, over 64: 8351, 8321, 8329, 8293
    assert model.child_metrics(sample, taps, [0, 1, 0, 0], 0) == [8351, 8321, 8329, 8293]
    assert model.child_metrics(sample, taps, [0, 1, 0, 0], 8050) == [16383, 16371, 16379, 16343]


def test_sort_ties_go_to_lower_child():
    assert model.sort_children([5, 3, 5, 3]) == [(3, 1), (3, 3), (5, 0), (5, 2)]
    assert model.sort_children([16352, 16383, 16350, 16383]) == [(16350, 2), (16352, 0), (16383, 1), (16383, 3)]


# leaf list

def test_leaf_goes_after_equal_metrics():
    leaves = []
    for metric, path in [(10, 0xA), (5, 0xB), (10, 0xC), (5, 0xD), (7, 0xE)]:
        model.insert_leaf(leaves, metric, path)
    assert leaves == [(5, 0xB), (5, 0xD), (7, 0xE), (10, 0xA), (10, 0xC)]


def test_ninth_leaf_drops_the_last():
    leaves = []
    for path in range(8):
        model.insert_leaf(leaves, 20, path)
    model.insert_leaf(leaves, 20, 8)
    assert leaves == [(20, path) for path in range(8)]
    model.insert_leaf(leaves, 19, 9)
    assert leaves == [(19, 9)] + [(20, path) for path in range(7)]


def test_leaf_words_are_padded():
    words = model.leaf_words([(3, 0x12345678), (16382, 0xFFFFFFFF)])
    assert words[0] == (3 << 32) | 0x12345678
    assert words[1] == (16382 << 32) | 0xFFFFFFFF
    assert words[2:] == [16383 << 32] * 6


# tree search

def ladder():
    taps = zero_taps()
    taps[0][0] = (256, 0, 0, 256)
    samples = [(256, 256, 0, 0)] * 16
    return samples, taps


def test_search_with_one_path_inside_the_radius():
    # child increments 0, 16, 16, 32 at every level: root, 15 descents, one leaf, 16 backtracks
    samples, taps = ladder()
    leaves, visits, capped, fallback = model.search_window(samples, taps, [0, 0, 0, 0], 1)
    assert leaves == [(0, 0)]
    assert visits == 33
    assert not capped
    assert fallback == 0


def test_search_fills_list_then_uses_eighth_leaf():
    # radius 17 admits increments of 16: leaves come from depth 15, 14, 13, then 12, after which
    # the eighth leaf's metric of 16 closes every entry in 16 backtracks
    samples, taps = ladder()
    leaves, visits, capped, _ = model.search_window(samples, taps, [0, 0, 0, 0], 17)
    assert leaves == [(0, 0),
                      (16, 1 << 30), (16, 2 << 30),
                      (16, 1 << 28), (16, 2 << 28),
                      (16, 1 << 26), (16, 2 << 26),
                      (16, 1 << 24)]
    assert visits == 58
    assert not capped


def test_search_reaching_the_cap_without_a_leaf():
    # position W + 15 costs 16320 for every child, so no leaf is ever taken
    samples = [(0, 0, 0, 0)] * 15 + [(8191, 8191, 8191, 8191)]
    leaves, visits, capped, _ = model.search_window(samples, zero_taps(), [0, 0, 0, 0], 100)
    assert leaves == []
    assert visits == 80
    assert capped


def test_search_ending_on_the_eightieth_visit():
    # bit 0 is free where antenna 0 I is 0 and fixed to 0 where it is 64, bit 1 likewise on
    # antenna 1 Q, and every passing child costs 0
    taps = zero_taps()
    taps[0][0] = (64, 0, 0, 0)
    taps[1][0] = (0, 0, 0, 64)
    one = (64, 0, 0, 64)
    two = (0, 0, 0, 64)
    four = (0, 0, 0, 0)
    samples = [one] * 11 + [four, one, two, one, one]
    # 4 x 2 = 8 leaves of metric 0, the eighth of which closes every entry, from 12 entries at
    # depths 0 to 11, 4 at 12 and 13, and 8 at 14 and 15: 36 expansions, 36 backtracks, 8 leaves
    leaves, visits, capped, _ = model.search_window(samples, taps, [0, 0, 0, 0], 1)
    assert len(leaves) == 8
    assert visits == 80
    assert not capped


def test_search_with_radius_zero_makes_only_the_first_descent():
    # root, 15 expansions and the leaf, then 16 backtracks
    samples, taps = ladder()
    assert model.search_window(samples, taps, [0, 0, 0, 0], 0) == ([], 33, False, 0)


def test_start_state_feeds_the_first_four_positions():
    taps = zero_taps()
    taps[0][0] = (256, 0, 0, 256)
    taps[0][4] = (512, 0, 0, 0)
    # z4 = 1 reaches position W only, and the path's own zeros reach W + 4 onwards
    samples = [(-256, 256, 0, 0)] + [(768, 256, 0, 0)] * 15
    assert model.search_window(samples, taps, [0, 0, 0, 1], 1) == ([(0, 0)], 33, False, 0)
    leaves, _, _, _ = model.search_window(samples, taps, [1, 0, 0, 0], 1)
    assert leaves == []


def test_capped_windows_without_leaves_count_twice():
    identity = {0: (4096, 0)}
    # a full-scale sample at every position 15 mod 16 and at 155 leaves no window a leaf, and
    # every window still has more than 80 nodes inside the radius
    samples = [(32764 if n % 16 == 15 or n == 155 else 0, 0, 0, 0) for n in range(156)]
    bank = make_bank(identity, identity, radius=100)
    for engines, windows in ((1, 10), (2, 10), (3, 11)):
        _, stats = model.run_burst(bank, beats_from(samples), engines)
        assert (stats["empty"], stats["capped"]) == (windows, windows)


def test_burst_parameter_fields():
    bank = make_bank(amplitudes=(0xEF, 0xCD), radius=0x2ABC, subchannel=1)
    assert model.burst_parameters(bank) == (0xEF, 0xCD, 0x2ABC, 1)
    bank[26] = 0xFABCDEF
    bank[27] = 0xFFFFFFF
    bank[28] = 0xFFFFFFE
    assert model.burst_parameters(bank) == (0xEF, 0xCD, 16383, 0)


# llrs

@pytest.mark.parametrize("leaves, bit, llr", [
    ([(10, 0b00), (25, 0b01)], 0, 15),
    ([(10, 0b01), (25, 0b00)], 0, -15),
    ([(5, 0b01), (7, 0b00), (9, 0b01)], 0, -2),
    ([(0, 0b00), (300, 0b10)], 1, 127),
    ([(0, 0b10), (300, 0b00)], 1, -127),
    ([(40, 0b00), (167, 0b10)], 1, 127),
    ([(40, 0b00), (168, 0b10)], 1, 127),
    ([(40, 0b00), (166, 0b10)], 1, 126),
    ([(40, 0b10), (168, 0b00)], 1, -127),
    ([(40, 0b10), (166, 0b00)], 1, -126),
    ([(12, 0b01), (13, 0b11)], 1, 1),
    ([(12, 0b01), (13, 0b01)], 1, 127),
    ([(12, 0b10), (13, 0b11)], 1, -127),
    ([], 0, 0),
])
def test_llr_rules(leaves, bit, llr):
    assert model.position_llr(leaves, bit) == llr


def test_llr_packing():
    beats = model.pack_llrs([n - 78 for n in range(156)])
    assert len(beats) == 20
    assert beats[0] == 0xB9B8B7B6B5B4B3B2
    assert beats[9] == 0x0100FFFEFDFCFBFA
    assert beats[19] == 0x000000004D4C4B4A


def test_empty_burst():
    bank = make_bank(radius=0)
    for engines, windows in ((1, 10), (2, 10), (3, 11)):
        llr_beats, stats = model.run_burst(bank, beats_from([]), engines)
        assert llr_beats == [0] * 20
        assert (stats["empty"], stats["capped"]) == (windows, 0)


def test_subchannel_selects_the_bit():
    identity = {0: (4096, 0)}
    channel = {(0, 0): (2048, 0)}
    # every position sends symbol 2, with bit 0 on sub-channel 0 and bit 1 on sub-channel 1
    samples = [(4 * 2048, -4 * 2048, 0, 0)] * 156
    for subchannel, expected in ((0, 127), (1, -127)):
        bank = make_bank(identity, identity, channel, (128, 128), 16383, subchannel)
        assert model.tap_tables(bank)[0][0] == (2048, 0, 0, 2048)
        _, stats = model.run_burst(bank, beats_from(samples), 2)
        assert stats["llrs"] == [expected] * 156
        assert all(record["leaves"][0] == (0, 0xAAAAAAAA) for record in stats["windows"])
        # every engine's first window starts from zeros, the others from the previous best leaf
        starts = [(record["window"].start, record["start_state"]) for record in stats["windows"]]
        assert starts == [(0, [0] * 4), (16, [2] * 4), (32, [2] * 4), (48, [2] * 4), (64, [2] * 4),
                          (76, [0] * 4), (92, [2] * 4), (108, [2] * 4), (124, [2] * 4), (140, [2] * 4)]


# vectors

def test_committed_vectors_match_the_generator(tmp_path):
    committed = os.path.join(REPOSITORY, "tests", "cases")
    gen_vectors.generate(str(tmp_path))
    for engines in gen_vectors.ENGINE_COUNTS:
        folder = "e%d" % engines
        names = sorted(os.listdir(tmp_path / folder))
        assert names == ["alternate.hex", "isi.hex", "random.hex", "review.hex", "review_signs.hex",
                         "sensitive.hex", "workload.hex"]
        assert sorted(os.listdir(os.path.join(committed, folder))) == names
        for name in names:
            assert filecmp.cmp(tmp_path / folder / name, os.path.join(committed, folder, name),
                               shallow=False), "%s/%s differs from the generator" % (folder, name)


@pytest.mark.parametrize("name, bursts", [("workload", 8), ("isi", 4), ("alternate", 6), ("random", 6),
                                          ("sensitive", 4), ("review", 5)])
def test_vector_file_layout(name, bursts):
    for engines in gen_vectors.ENGINE_COUNTS:
        with open(os.path.join(REPOSITORY, "tests", "cases", "e%d" % engines, name + ".hex")) as handle:
            lines = handle.read().splitlines()
        assert all(len(line) == 16 and int(line, 16) >= 0 for line in lines)
        words = [int(line, 16) for line in lines]
        assert words[0] == bursts
        assert len(words) == 1 + 209 * bursts
        for b in range(bursts):
            burst = words[1 + 209 * b:1 + 209 * (b + 1)]
            bank = burst[:32]
            assert all(word < 1 << 28 for word in bank) and bank[29] < 1 << 18 and bank[30:] == [0, 0]
            llr_beats, stats = model.run_burst(bank, burst[32:188], engines)
            assert burst[188:208] == llr_beats
            assert burst[208] == stats["empty"] | (stats["capped"] << 16) | (stats["subchannel"] << 32)
            assert burst[207] >> 32 == 0


def read_words(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert all(len(line) == 16 for line in lines)
    return [int(line, 16) for line in lines]


def mask_positions(words):
    value = words[0] | (words[1] << 64) | (words[2] << 128)
    assert value >> model.POSITIONS == 0
    return {n for n in range(model.POSITIONS) if value >> n & 1}


@pytest.mark.parametrize("engines", gen_vectors.ENGINE_COUNTS)
def test_review_signs_hold_in_the_committed_vectors(engines):
    folder = os.path.join(REPOSITORY, "tests", "cases", "e%d" % engines)
    vectors = read_words(os.path.join(folder, "review.hex"))
    signs = read_words(os.path.join(folder, "review_signs.hex"))
    assert signs[0] == vectors[0] == 5
    assert len(signs) == 1 + 9 * signs[0]
    for b in range(signs[0]):
        record = signs[1 + 9 * b:10 + 9 * b]
        sign_mask = mask_positions(record[0:3])
        bits = mask_positions(record[3:6])
        zero_mask = mask_positions(record[6:9])
        assert sign_mask and not sign_mask & zero_mask
        beats = vectors[1 + 209 * b + 188:1 + 209 * b + 208]
        llrs = [model.signed(beats[n // 8] >> (8 * (n % 8)), 8) for n in range(model.POSITIONS)]
        assert all((llrs[n] < 0) == (n in bits) and llrs[n] != 0 for n in sign_mask)
        assert all(llrs[n] == 0 for n in zero_mask)


# generator checks

def results_for(bursts, engines=2):
    return [model.run_burst(burst.bank, burst.beats, engines) for burst in bursts]


def test_workload_check_rejects_a_window_below_the_cap():
    bursts = gen_vectors.workload_bursts()[:1]
    bursts[0].bank[27] = 40
    with pytest.raises(AssertionError, match="visit cap"):
        gen_vectors.check_workload(results_for(bursts))


def test_isi_check_rejects_a_wrong_decision():
    bursts = gen_vectors.isi_bursts()
    results = results_for(bursts)
    results[2][1]["llrs"][100] = -results[2][1]["llrs"][100]
    with pytest.raises(AssertionError, match="wrong decisions"):
        gen_vectors.check_isi(bursts, results, 2)


def test_isi_check_rejects_weak_interference():
    bursts = gen_vectors.isi_bursts()
    bursts = [bursts[0], bursts[0]]
    with pytest.raises(AssertionError, match="without decision feedback"):
        gen_vectors.check_isi(bursts, results_for(bursts), 2)


def test_alternate_check_rejects_bursts_without_empty_windows():
    bursts = gen_vectors.alternate_bursts()
    bursts[3].bank[27] = 16383
    with pytest.raises(AssertionError, match="empty"):
        gen_vectors.check_alternate(results_for(bursts))


def test_random_check_rejects_bursts_without_ties():
    bursts = gen_vectors.workload_bursts()[:2]
    with pytest.raises(AssertionError, match="prefilter event"):
        gen_vectors.check_random(bursts, results_for(bursts))


def test_random_check_rejects_bursts_without_capped_empty_windows():
    bursts = gen_vectors.random_bursts()
    bursts[4].bank[27] = 16383
    with pytest.raises(AssertionError, match="both capped and empty"):
        gen_vectors.check_random(bursts, results_for(bursts))


def test_sensitive_check_rejects_noise_at_every_position():
    bursts = gen_vectors.sensitive_bursts()[:1]
    bursts[0].beats = gen_vectors.workload_bursts()[0].beats
    with pytest.raises(AssertionError, match="differ at position 2"):
        gen_vectors.check_sensitive(results_for(bursts))


def test_sensitive_check_rejects_a_tight_radius():
    bursts = gen_vectors.sensitive_bursts()[:1]
    bursts[0].bank[27] //= 2
    with pytest.raises(AssertionError, match="differ at position 2"):
        gen_vectors.check_sensitive(results_for(bursts))


# review cases

IDENTITY = [(4096, 0)] + [(0, 0)] * 7


def radius_for(distance, scale):
    # squared distance in units of one axis amplitude, as a metric
    return round(distance * scale * scale / 2 ** 14)


def real_channel(*taps):
    row = [(tap, 0) for tap in taps] + [(0, 0)] * (5 - len(taps))
    return [row, row]


def noise_free_beats(bank, symbols, interference=()):
    clean = gen_vectors.channel_output(model.tap_tables(bank), symbols)
    for n, value in interference:
        # opposite signs on the two antennas add the same cost to every child
        clean[n][0] += value
        clean[n][1] -= value
        clean[n][2] -= value
        clean[n][3] += value
    return [model.pack_sample([4 * v for v in fields]) for fields in clean]


def seeded_symbols(seed, forced=()):
    rng = random.Random(seed)
    symbols = [rng.randrange(4) for _ in range(model.POSITIONS)]
    for n in forced:
        symbols[n] = 3
    return symbols


def wrong_signs(llrs, symbols, subchannel, positions):
    return [n for n in positions
            if not (llrs[n] > 0 if (symbols[n] >> subchannel) & 1 == 0 else llrs[n] < 0)]


def radius_bound_search(samples, taps, start_state, radius):
    # the search before the first descent ignored the radius, with the all-zero path handed on
    # from a window without a leaf, which is the zero start state
    def expand(depth, path, metric):
        history = [model.symbol(path, depth - l) if depth - l >= 0 else start_state[l - depth - 1]
                   for l in range(1, 5)]
        return [depth, path, model.sort_children(model.child_metrics(samples[depth], taps, history, metric)), 0]

    leaves = []
    stack = [expand(0, 0, 0)]
    visits = 1
    while stack and visits < model.VISIT_LIMIT:
        visits += 1
        entry = stack[-1]
        depth, path, children, tried = entry
        limit = leaves[model.LEAVES - 1][0] if len(leaves) == model.LEAVES else radius
        if tried == 4 or children[tried][0] >= limit:
            stack.pop()
            continue
        metric, child = children[tried]
        entry[3] = tried + 1
        child_path = path | (child << (2 * depth))
        if depth == model.WINDOW - 1:
            model.insert_leaf(leaves, metric, child_path)
        else:
            stack.append(expand(depth + 1, child_path, metric))
    return leaves, visits, bool(stack), 0


def causal_prefilter(beats, bank, events=None):
    samples = [model.unpack_sample(beat) for beat in beats]
    output = []
    for n in range(len(samples)):
        fields = []
        for a in range(2):
            total_i = 0
            total_q = 0
            for k in range(max(0, n - 155), min(8, n + 1)):
                c_i, c_q = model.unpack_coefficient(bank[8 * a + k])
                x_i, x_q = samples[n - k][2 * a:2 * a + 2]
                total_i += c_i * x_i - c_q * x_q
                total_q += c_i * x_q + c_q * x_i
            fields += [model.saturate(model.round_shift(total, 14), 14) for total in (total_i, total_q)]
        output.append(tuple(fields))
    return output


def test_word_29_fields():
    bank = make_bank()
    bank[29] = 0b11 << 16 | 0b00_01_10_11 << 8 | 0b11_10_01_00
    assert model.given_start_states(bank) == {1: [0, 1, 2, 3], 2: [3, 2, 1, 0]}
    bank[29] &= ~(1 << 17)
    assert model.given_start_states(bank) == {1: [0, 1, 2, 3]}
    bank[29] &= 0xFFFF
    assert model.given_start_states(bank) == {}


@pytest.mark.parametrize("engines, given", [(1, {}), (2, {76: [1, 2, 3, 1]}),
                                            (3, {60: [1, 2, 3, 1], 120: [2, 2, 1, 0]})])
def test_word_29_reaches_only_the_inner_segments(engines, given):
    bank = make_bank(radius=0)
    bank[29] = 0b11 << 16 | 0b00_01_10_10 << 8 | 0b01_11_10_01
    _, stats = model.run_burst(bank, beats_from([]), engines)
    firsts = {windows[0].start for windows in model.window_plan(engines)}
    starts = {record["window"].start: record["start_state"] for record in stats["windows"]
              if record["window"].start in firsts}
    assert starts == {0: [0, 0, 0, 0], **given}


def test_case_1_engine_one_needs_its_start_state():
    # taps 1 and 0.9, no noise, radius 1.2, and a symbol before engine 1 that child 0 misses
    scale = 3000
    symbols = seeded_symbols(11, forced=[75])
    bank = gen_vectors.make_bank([IDENTITY, IDENTITY], real_channel(scale, 2700), (128, 128),
                                 radius_for(1.2, scale), 0)
    beats = noise_free_beats(bank, symbols)

    # from child 0 before position 76 even the best leaf lies outside the radius
    y = model.prefilter(beats, bank)
    leaves, _, _, _ = model.search_window(y[76:92], model.tap_tables(bank), [0, 0, 0, 0], 16383)
    assert leaves[0][0] >= model.burst_parameters(bank)[2]

    _, stats = model.run_burst(bank, beats, 2)
    assert [record["window"].start for record in stats["windows"] if not record["leaves"]] == [76]
    assert stats["llrs"][80:92] == [0] * 12
    assert wrong_signs(stats["llrs"], symbols, 0, range(80)) == []
    assert wrong_signs(stats["llrs"], symbols, 0, range(92, 156)) == []

    bank[29] = gen_vectors.start_word(symbols, 2)
    _, stats = model.run_burst(bank, beats, 2)
    assert stats["empty"] == 0
    assert wrong_signs(stats["llrs"], symbols, 0, range(156)) == []


def strong_isi_burst():
    # taps 1 to 4 strong, engine 0's first window under an interferer, engine 1's start state given
    scale = 2000
    symbols = seeded_symbols(7, forced=range(15, 156, 16))
    bank = gen_vectors.make_bank([IDENTITY, IDENTITY], real_channel(2000, 1600, 1400, 1200, 1000),
                                 (128, 128), radius_for(1.2, scale), 0, gen_vectors.start_word(symbols, 2))
    beats = noise_free_beats(bank, symbols, [(n, 960 if n % 2 else -960) for n in range(16)])
    return bank, beats, symbols


def test_case_2_first_descent_follows_the_best_child_outside_the_radius():
    bank, beats, symbols = strong_isi_burst()
    y = model.prefilter(beats, bank)
    taps = model.tap_tables(bank)
    leaves, visits, capped, fallback = model.search_window(y[:16], taps, [0, 0, 0, 0], bank[27])
    assert (leaves, capped) == ([], False)
    assert [model.symbol(fallback, i) for i in range(16)] == symbols[:16]
    assert visits == 33
    # the old rule gives up at depth 1, so it has no path to hand on
    assert radius_bound_search(y[:16], taps, [0, 0, 0, 0], bank[27])[:3] == ([], 4, False)


def test_case_2_empty_window_hands_on_its_fallback(monkeypatch):
    bank, beats, symbols = strong_isi_burst()
    _, stats = model.run_burst(bank, beats, 2)
    assert [record["window"].start for record in stats["windows"] if not record["leaves"]] == [0]
    assert stats["llrs"][:16] == [0] * 16
    assert wrong_signs(stats["llrs"], symbols, 0, range(16, 156)) == []

    monkeypatch.setattr(model, "search_window", radius_bound_search)
    _, old = model.run_burst(bank, beats, 2)
    assert [record["window"].start for record in old["windows"] if not record["leaves"]] == [0, 16, 32, 48, 64]
    assert old["llrs"][:80] == [0] * 80


def test_case_2_fallback_after_a_wrong_start_state_can_lose_one_more_window():
    bank, beats, symbols = strong_isi_burst()
    bank[29] = 0
    _, stats = model.run_burst(bank, beats, 2)
    assert [record["window"].start for record in stats["windows"] if not record["leaves"]] == [0, 76, 92]
    handed_on = stats["windows"][6]["start_state"]
    assert handed_on != [symbols[92 - k] for k in range(1, 5)]
    assert stats["windows"][7]["start_state"] == [symbols[108 - k] for k in range(1, 5)]


@pytest.mark.parametrize("k", range(8))
def test_case_5_coefficient_at_tap_k_takes_the_sample_k_later(k):
    bank = make_bank(fir0={k: (4096, 0)}, fir1={k: (0, 4096)})
    samples = [(4 * n, -4 * n, 8 * n, 4) for n in range(156)]
    y = model.prefilter(beats_from(samples), bank)
    for n in range(156):
        if n + k < 156:
            assert y[n] == (n + k, -(n + k), -1, 2 * (n + k))
        else:
            assert y[n] == (0, 0, 0, 0)


def test_case_5_delayed_samples_realigned_by_tap_1(monkeypatch):
    scale = 3000
    symbols = seeded_symbols(13, forced=[75])
    delay = [(0, 0), (4096, 0)] + [(0, 0)] * 6
    bank = gen_vectors.make_bank([delay, delay], real_channel(scale, 2700), (128, 128), radius_for(1.2, scale),
                                 0, gen_vectors.start_word(symbols, 2))
    aligned = gen_vectors.channel_output(model.tap_tables(bank), symbols)
    beats = [model.pack_sample([0, 0, 0, 0])] + [model.pack_sample([4 * v for v in f]) for f in aligned[:-1]]

    y = model.prefilter(beats, bank)
    assert [list(fields) for fields in y[:155]] == aligned[:155]
    assert y[155] == (0, 0, 0, 0)
    _, stats = model.run_burst(bank, beats, 2)
    assert wrong_signs(stats["llrs"], symbols, 0, range(155)) == []

    # the causal sum puts x[n - 1] at n, two positions behind the channel output
    y = causal_prefilter(beats, bank)
    assert [list(fields) for fields in y[2:]] == aligned[:154]
    monkeypatch.setattr(model, "prefilter", causal_prefilter)
    _, old = model.run_burst(bank, beats, 2)
    assert len(wrong_signs(old["llrs"], symbols, 0, range(155))) > 40


def test_case_6_llrs_of_lists_lacking_a_bit_value_and_of_empty_windows():
    scale = 3000
    symbols = seeded_symbols(17, forced=[75])
    bank = gen_vectors.make_bank([IDENTITY, IDENTITY], real_channel(scale, 2700), (128, 96), 64, 1)
    beats = noise_free_beats(bank, symbols, [(40, 1536)])
    _, stats = model.run_burst(bank, beats, 2)

    empty = [record["window"].start for record in stats["windows"] if not record["leaves"]]
    assert empty == [32, 76]
    for record in stats["windows"]:
        window = record["window"]
        for n in range(window.first, window.stop):
            bit = 2 * (n - window.start) + 1
            values = {(path >> bit) & 1 for _, path in record["leaves"]}
            expected = {frozenset(): 0, frozenset([0]): 127, frozenset([1]): -127}[frozenset(values)]
            assert stats["llrs"][n] == expected
    assert stats["llrs"].count(0) == 16 + 12
    assert wrong_signs(stats["llrs"], symbols, 1, [n for n in range(156) if stats["llrs"][n]]) == []


def test_review_check_rejects_a_start_state_that_is_not_given():
    bursts = gen_vectors.review_bursts(2)
    bursts[0].bank[29] &= 0xFFFF
    with pytest.raises(AssertionError, match="burst 0 position 80 lacks the sign"):
        gen_vectors.check_review(bursts, results_for(bursts))


def test_review_check_rejects_samples_that_are_not_realigned():
    bursts = gen_vectors.review_bursts(2)
    bursts[3].bank[0:2] = [bursts[3].bank[1], 0]
    bursts[3].bank[8:10] = [bursts[3].bank[9], 0]
    with pytest.raises(AssertionError, match="lacks the sign"):
        gen_vectors.check_review(bursts, results_for(bursts))


def test_review_check_rejects_a_burst_without_empty_windows():
    bursts = gen_vectors.review_bursts(1)
    bursts[4].bank[27] = 16383
    with pytest.raises(AssertionError, match="empty windows"):
        gen_vectors.check_review(bursts, results_for(bursts, 1))
