"""Bit-exact reference model of the Chinquapin-SD detector."""

from collections import namedtuple

POSITIONS = 156
WINDOW = 16
LEAVES = 8
VISIT_LIMIT = 80
METRIC_MAX = 16383
LLR_MAX = 127
LLR_BEATS = 20

Window = namedtuple("Window", "engine start first stop")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_shift(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def unpack_sample(beat):
    return tuple(signed(beat >> (16 * i), 16) for i in range(4))


def pack_sample(fields):
    word = 0
    for i, field in enumerate(fields):
        word |= (field & 0xFFFF) << (16 * i)
    return word


def unpack_coefficient(word):
    return signed(word, 14), signed(word >> 14, 14)


def pack_coefficient(real, imaginary):
    return (real & 0x3FFF) | ((imaginary & 0x3FFF) << 14)


def burst_parameters(bank):
    amplitude0 = bank[26] & 0xFF
    amplitude1 = (bank[26] >> 8) & 0xFF
    radius = bank[27] & 0x3FFF
    subchannel = bank[28] & 1
    return amplitude0, amplitude1, radius, subchannel


def given_start_states(bank):
    """Return {engine: [z1, z2, z3, z4]} for the engines whose start state word 29 gives."""
    states = {}
    for engine in (1, 2):
        if bank[29] >> (15 + engine) & 1:
            field = bank[29] >> (8 * (engine - 1))
            states[engine] = [(field >> (2 * k - 2)) & 3 for k in range(1, 5)]
    return states


# prefilter

def prefilter(beats, bank, events=None):
    """Return y[n] = (y0I, y0Q, y1I, y1Q) for the 156 beats of a burst.

    When events is a dict, the counts of saturated results and of exact
    rounding ties (kept only when the tie is not saturated) are added to it
    under 'saturated_high', 'saturated_low', 'tie_positive', 'tie_negative'.
    """
    samples = [unpack_sample(beat) for beat in beats]
    coefficients = [[unpack_coefficient(bank[8 * a + k]) for k in range(8)] for a in range(2)]
    output = []
    for n in range(len(samples)):
        fields = []
        for a in range(2):
            accumulator_i = 0
            accumulator_q = 0
            for k in range(8):
                if n + k >= len(samples):
                    break
                c_i, c_q = coefficients[a][k]
                x_i = samples[n + k][2 * a]
                x_q = samples[n + k][2 * a + 1]
                accumulator_i += c_i * x_i - c_q * x_q
                accumulator_q += c_i * x_q + c_q * x_i
            for accumulator in (accumulator_i, accumulator_q):
                rounded = round_shift(accumulator, 14)
                result = saturate(rounded, 14)
                if events is not None:
                    _count_prefilter_events(events, accumulator, rounded, result)
                fields.append(result)
        output.append(tuple(fields))
    return output


def _count_prefilter_events(events, accumulator, rounded, result):
    if result > rounded:
        events["saturated_low"] = events.get("saturated_low", 0) + 1
    elif result < rounded:
        events["saturated_high"] = events.get("saturated_high", 0) + 1
    elif accumulator & 0x3FFF == 0x2000:
        key = "tie_positive" if accumulator > 0 else "tie_negative"
        events[key] = events.get(key, 0) + 1


# tap tables

def tap_tables(bank):
    amplitude0, amplitude1, _, _ = burst_parameters(bank)
    taps = []
    for a in range(2):
        antenna = []
        for l in range(5):
            h_i, h_q = unpack_coefficient(bank[16 + 5 * a + l])
            antenna.append((
                round_shift(h_i * amplitude0, 7),
                round_shift(h_q * amplitude0, 7),
                round_shift(-h_q * amplitude1, 7),
                round_shift(h_i * amplitude1, 7),
            ))
        taps.append(antenna)
    return taps


def contribution(tap, child):
    p_i, p_q, q_i, q_q = tap
    if child & 1:
        p_i, p_q = -p_i, -p_q
    if child & 2:
        q_i, q_q = -q_i, -q_q
    return p_i + q_i, p_q + q_q


# window plan

def window_plan(engines):
    """Return one list of Window(engine, start, first, stop) per engine.

    A window searches start..start+15 and outputs the positions first..stop-1.
    """
    if engines not in (1, 2, 3):
        raise ValueError("ENGINES must be 1, 2 or 3")
    count = -(-(152 + 4 * engines) // (16 * engines))
    bounds = [0, min(16 * count, POSITIONS)]
    for _ in range(1, engines):
        bounds.append(min(bounds[-1] + 16 * count - 4, POSITIONS))

    plan = []
    for e in range(engines):
        begin = bounds[e]
        end = bounds[e + 1]
        segment_start = 0 if e == 0 else begin - 4
        windows = []
        first = begin
        j = 0
        while True:
            start = min(segment_start + 16 * j, POSITIONS - WINDOW)
            stop = min(start + WINDOW, end)
            windows.append(Window(e, start, first, stop))
            if start + WINDOW >= end:
                break
            first = start + WINDOW
            j += 1
        plan.append(windows)

    covered = [n for windows in plan for w in windows for n in range(w.first, w.stop)]
    assert covered == list(range(POSITIONS)), "window plan does not cover every position once"
    return plan


# expansion

def child_metrics(sample, taps, history, metric):
    """Return m(c) for c = 0..3 at one position.

    history[l - 1] is the symbol at n - l for l = 1 to 4.
    """
    # partial euclidean distance with the decided symbols cancelled, as in "Reconfigurable
    # Design of Hybrid MIMO Detection Scheme for Spatially Multiplexed MIMO System",
    # section 3.2, equations 11 and 12
    squares = [0, 0, 0, 0]
    for a in range(2):
        feedback_i = 0
        feedback_q = 0
        for l in range(1, 5):
            t_i, t_q = contribution(taps[a][l], history[l - 1])
            feedback_i += t_i
            feedback_q += t_q
        y_i = sample[2 * a]
        y_q = sample[2 * a + 1]
        for c in range(4):
            t_i, t_q = contribution(taps[a][0], c)
            q_i = saturate((y_i - feedback_i - t_i) >> 4, 10)
            q_q = saturate((y_q - feedback_q - t_q) >> 4, 10)
            squares[c] += q_i * q_i + q_q * q_q
    return [min(metric + (s >> 6), METRIC_MAX) for s in squares]


def sort_children(metrics):
    return [(metrics[c], c) for c in sorted(range(4), key=lambda c: (metrics[c], c))]


def insert_leaf(leaves, metric, path):
    index = len(leaves)
    while index > 0 and leaves[index - 1][0] > metric:
        index -= 1
    leaves.insert(index, (metric, path))
    del leaves[LEAVES:]


def symbol(path, index):
    return (path >> (2 * index)) & 3


# tree search

def search_window(samples, taps, start_state, radius):
    """Search one window and return (leaves, visits, capped, fallback).

    samples      16 tuples (y0I, y0Q, y1I, y1Q) for positions W to W+15
    taps         taps[a][l] = (P_I, P_Q, Q_I, Q_Q)
    start_state  [z1, z2, z3, z4], the child indices of positions W-1 to W-4
    radius       the radius register value R
    leaves       valid leaves as (metric, path), best first
    fallback     path of the first leaf visited, which the first descent reaches
    """
    def expand(depth, path, metric):
        history = []
        for l in range(1, 5):
            if depth - l >= 0:
                history.append(symbol(path, depth - l))
            else:
                history.append(start_state[l - depth - 1])
        children = sort_children(child_metrics(samples[depth], taps, history, metric))
        return [depth, path, children, 0]

    # search loop
    leaves = []
    fallback = None
    stack = [expand(0, 0, 0)]
    visits = 1
    while stack and visits < VISIT_LIMIT:
        visits += 1
        entry = stack[-1]
        depth, path, children, tried = entry
        limit = leaves[LEAVES - 1][0] if len(leaves) == LEAVES else radius
        # the first descent takes child 0 at every level whatever its metric
        descending = fallback is None
        if not descending and (tried == 4 or children[tried][0] >= limit):
            stack.pop()
            continue

        metric, child = children[tried]
        entry[3] = tried + 1
        child_path = path | (child << (2 * depth))
        if depth == WINDOW - 1:
            if descending:
                fallback = child_path
            if metric < limit:
                insert_leaf(leaves, metric, child_path)
        else:
            stack.append(expand(depth + 1, child_path, metric))

    return leaves, visits, bool(stack), fallback


def leaf_words(leaves):
    words = [(metric << 32) | path for metric, path in leaves]
    return words + [METRIC_MAX << 32] * (LEAVES - len(leaves))


# llrs

def position_llr(leaves, bit):
    best = [None, None]
    for metric, path in leaves:
        value = (path >> bit) & 1
        if best[value] is None or metric < best[value]:
            best[value] = metric
    if best[0] is not None and best[1] is not None:
        return max(-LLR_MAX, min(LLR_MAX, best[1] - best[0]))
    if best[0] is not None:
        return LLR_MAX
    if best[1] is not None:
        return -LLR_MAX
    return 0


def pack_llrs(llrs):
    assert len(llrs) == POSITIONS
    beats = []
    for k in range(LLR_BEATS):
        word = 0
        for i in range(8):
            n = 8 * k + i
            if n < POSITIONS:
                word |= (llrs[n] & 0xFF) << (8 * i)
        beats.append(word)
    return beats


# bursts

def start_state_from(previous_start, path, start):
    assert previous_start + 4 <= start <= previous_start + WINDOW
    return [symbol(path, start - k - previous_start) for k in range(1, 5)]


def run_burst(bank_words, beats, engines):
    """Return (llr_beats, stats) for one burst.

    stats holds 'empty' and 'capped' window counts, 'subchannel', 'llrs' and
    'windows', a list of dicts with each window's plan entry, start state,
    leaves, fallback path, visits and capped flag.
    """
    assert len(bank_words) == 32 and len(beats) == POSITIONS
    y = prefilter(beats, bank_words)
    taps = tap_tables(bank_words)
    _, _, radius, subchannel = burst_parameters(bank_words)
    given = given_start_states(bank_words)

    llrs = [None] * POSITIONS
    windows = []
    empty = 0
    capped = 0
    for e, engine_windows in enumerate(window_plan(engines)):
        previous = None
        for window in engine_windows:
            if previous is None:
                start_state = given.get(e, [0, 0, 0, 0])
            else:
                start_state = start_state_from(previous[0], previous[1], window.start)
            samples = y[window.start:window.start + WINDOW]
            leaves, visits, window_capped, fallback = search_window(samples, taps, start_state, radius)
            empty += not leaves
            capped += window_capped
            for n in range(window.first, window.stop):
                llrs[n] = position_llr(leaves, 2 * (n - window.start) + subchannel)
            windows.append({
                "window": window,
                "start_state": start_state,
                "leaves": leaves,
                "fallback": fallback,
                "visits": visits,
                "capped": window_capped,
            })

            # an empty window hands on its fallback path instead
            previous = (window.start, leaves[0][1] if leaves else fallback)

    stats = {
        "empty": empty,
        "capped": capped,
        "subchannel": subchannel,
        "llrs": llrs,
        "windows": windows,
    }
    return pack_llrs(llrs), stats
