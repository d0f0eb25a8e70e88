"""Checks of the reference model against brute force, a naive decoder and the interface's examples."""

import itertools
import os
import random
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dfse_model as model  # noqa: E402

LEVEL = {0: -3, 1: -1, 2: 1, 3: 3}


def random_set(rng, taps=True):
    values = [rng.randint(-128, 127) for _ in range(5)]
    if not taps:
        values[1:] = [0, 0, 0, 0]
    return model.CoefficientSet(*values)


def channel_window(rng, coefficients, length, noise):
    symbols = [rng.randrange(4) for _ in range(length + 5)]
    samples = []
    for k in range(5, length + 5):
        value = 4 * LEVEL[symbols[k]] + Fraction(coefficients.alpha, 4) * LEVEL[symbols[k - 1]]
        for lag, tap in zip((2, 3, 4, 5), coefficients.taps()):
            value += Fraction(tap, 4) * LEVEL[symbols[k - lag]]
        samples.append(max(-32, min(31, round(value + rng.gauss(0, noise)))))
    return samples


# Brute force, taps at zero

def brute_force_least(samples, alpha):
    """Least total metric over every initial state and symbol sequence, in plain integers."""
    steps = len(samples)
    costs = [[[min(63, int(abs(Fraction(y) - 4 * LEVEL[a] - Fraction(alpha, 4) * LEVEL[s]))) for a in range(4)]
              for s in range(4)] for y in samples]
    best = None
    for sequence in itertools.product(range(4), repeat=steps + 1):
        total = sum(costs[k][sequence[k]][sequence[k + 1]] for k in range(steps))
        if best is None or total < best:
            best = total
    return best


def path_cost(samples, alpha, path):
    return min(sum(min(63, int(abs(Fraction(y) - 4 * LEVEL[a] - Fraction(alpha, 4) * LEVEL[s])))
                   for y, s, a in zip(samples, (first,) + tuple(path), path))
               for first in range(4))


@pytest.mark.parametrize("seed", range(24))
def test_viterbi_reaches_the_brute_force_least_metric(seed):
    rng = random.Random(seed)
    coefficients = random_set(rng, taps=False)
    if seed % 3 == 0:
        samples = [rng.randint(-32, 31) for _ in range(6)]
    elif seed % 3 == 1:
        samples = channel_window(rng, coefficients, 6, 2.0)
    else:
        samples = [rng.choice((-8, 0, 8)) for _ in range(6)]
    least = brute_force_least(samples, coefficients.alpha)

    metrics, survivors = model.run_trellis(samples, coefficients)
    best = model.least_metric_state(metrics)
    assert metrics[best] == least % model.METRIC_MODULUS
    assert path_cost(samples, coefficients.alpha, survivors[best]) == least


def test_add_compare_select_is_not_compare_first():
    metrics = [0, 5, 40, 40]
    branch_metrics = [20, 3, 63, 63]
    assert model.add_compare_select(metrics, branch_metrics) == (1, 8)

    compare_first = min(range(4), key=lambda state: (metrics[state], state))
    assert (compare_first, metrics[compare_first] + branch_metrics[compare_first]) == (0, 20)


# Naive per-survivor decoder

def naive_per_survivor(samples, coefficients):
    """Per-survivor decoding on whole paths with unbounded metrics and LSB fractions."""
    taps = [Fraction(tap, 4) for tap in coefficients.taps()]
    alpha = Fraction(coefficients.alpha, 4)
    paths = {state: (0, [state]) for state in range(4)}
    for k, y in enumerate(samples):
        extended = {}
        for a in range(4):
            options = []
            for s in range(4):
                metric, path = paths[s]
                symbols = path[1:]
                expected = 4 * LEVEL[a] + alpha * LEVEL[s]
                for lag, tap in zip((2, 3, 4, 5), taps):
                    if k - lag >= 0:
                        expected += tap * LEVEL[symbols[k - lag]]
                cost = min(63, int(abs(Fraction(y) - expected)))
                options.append((metric + cost, s, path + [a]))
            metric, _, path = min(options, key=lambda option: (option[0], option[1]))
            extended[a] = (metric, path)
        paths = extended
    final = min(range(4), key=lambda state: (paths[state][0], state))
    return paths[final][1][1:]


@pytest.mark.parametrize("seed", range(40))
def test_per_survivor_decode_matches_naive_decoder(seed):
    rng = random.Random(1000 + seed)
    length = rng.choice((12, 32, 48))
    kind = seed % 5
    if kind == 0:
        coefficients = random_set(rng)
        samples = [rng.randint(-32, 31) for _ in range(length)]
    elif kind == 1:
        coefficients = model.CoefficientSet(rng.randint(4, 16), *(rng.randint(-6, 6) for _ in range(4)))
        samples = channel_window(rng, coefficients, length, 1.5)
    elif kind == 2:
        coefficients = model.CoefficientSet(*(rng.choice((-128, 127)) for _ in range(5)))
        samples = [rng.choice((-32, 31)) for _ in range(length)]
    elif kind == 3:
        coefficients = model.CoefficientSet(rng.choice((0, 8, -8)), *(rng.choice((0, 4, -4)) for _ in range(4)))
        samples = [rng.choice((-8, 0, 0, 8)) for _ in range(length)]
    else:
        coefficients = random_set(rng)
        samples = channel_window(rng, coefficients, length, 4.0)
    assert model.decode_window(samples, coefficients) == naive_per_survivor(samples, coefficients)


# Arithmetic at extreme values

def test_branch_metric_saturates_at_extreme_values():
    coefficients = model.CoefficientSet(-128, -128, -128, -128, -128)
    history = (3, 3, 3, 3)
    assert model.expected_sample(3, 3, history, coefficients) == -1872
    assert 4 * 31 - model.expected_sample(3, 3, history, coefficients) == 1996
    assert model.branch_metric(31, 3, 3, history, coefficients) == 63

    assert model.branch_metric(-32, 0, 0, (0, 0, 0, 0), coefficients) == 63


def test_branch_metric_rounds_the_magnitude_down():
    coefficients = model.CoefficientSet(1, 0, 0, 0, 0)
    assert model.expected_sample(2, 2, (None,) * 4, coefficients) == 17
    assert model.branch_metric(4, 2, 2, (None,) * 4, coefficients) == 0
    assert model.branch_metric(5, 2, 2, (None,) * 4, coefficients) == 0
    assert model.branch_metric(3, 2, 2, (None,) * 4, coefficients) == 1
    assert model.branch_metric(6, 2, 2, (None,) * 4, coefficients) == 1


def test_error_clamp_leaves_every_metric_unchanged():
    rng = random.Random(7)
    for _ in range(20000):
        coefficients = random_set(rng)
        history = tuple(rng.choice((None, 0, 1, 2, 3)) for _ in range(4))
        sample, symbol, state = rng.randint(-32, 31), rng.randrange(4), rng.randrange(4)
        error = 4 * sample - model.expected_sample(symbol, state, history, coefficients)
        assert -4096 < error < 4096
        clamped = max(-300, min(300, error))
        assert min(63, abs(clamped) // 4) == model.branch_metric(sample, symbol, state, history, coefficients)


def test_modular_compare_across_the_wrap():
    assert model.metric_less(510, 3)
    assert not model.metric_less(3, 510)
    assert model.metric_less(0, 255)
    assert not model.metric_less(255, 0)
    assert not model.metric_less(7, 7)

    rng = random.Random(3)
    for _ in range(5000):
        base = rng.randint(0, 2000)
        true_metrics = [base + rng.randint(0, 63) for _ in range(4)]
        branch_metrics = [rng.randint(0, 63) for _ in range(4)]
        wrapped = [metric % 512 for metric in true_metrics]
        sums = [metric + branch for metric, branch in zip(true_metrics, branch_metrics)]
        expected = min(range(4), key=lambda state: (sums[state], state))
        assert model.add_compare_select(wrapped, branch_metrics) == (expected, sums[expected] % 512)
        final = min(range(4), key=lambda state: (true_metrics[state], state))
        assert model.least_metric_state(wrapped) == final


def test_gray_code_and_pin_packing():
    assert model.pack_decisions([0, 1, 2, 3] + [0] * 96) == 0b10_11_01_00
    assert model.pack_decisions([3] * 100) == int("10" * 100, 2)
    assert model.pack_samples([-32, 31, -1] + [0] * 97) == 0b111111_011111_100000
    with pytest.raises(ValueError):
        model.pack_samples([32] + [0] * 99)


# Stream, commit and tile schedule

def test_commit_window_rule_of_the_interface_example():
    geo = model.geometry(18)
    assert model.commit_marker_word(108) == 102
    old = model.DEFAULT_SET
    new = model.CoefficientSet(16, 1, 2, 3, 4)
    schedule = model.CoefficientSchedule(old)
    schedule.add(model.commit_marker_word(108), new)
    assert model.window_start(340, geo) == 10190 and model.window_first_word(340, geo) == 101
    assert model.window_start(341, geo) == 10220 and model.window_first_word(341, geo) == 102
    assert schedule.for_window(340, geo) == old
    assert schedule.for_window(341, geo) == new
    assert (340 % model.ENGINES) // model.ENGINES_PER_TILE == (341 % model.ENGINES) // model.ENGINES_PER_TILE == 2


def quiet_stimulus(edges, release=16, axi_release=8):
    return model.TopStimulus(
        overlap=18,
        rst_n=[int(edge >= release) for edge in range(edges)],
        axi_rst_n=[int(edge >= axi_release) for edge in range(edges)],
        smp_valid=[0] * edges,
        smp_data=[[0] * 100 for _ in range(edges)],
    )


def test_commit_at_interface_edge_108_in_the_top_model():
    stimulus = quiet_stimulus(300)
    stimulus.requests = [
        model.AxiRequest(20, model.WRITE, model.ADDRESS["ALPHA"], 0x10),
        model.AxiRequest(16 + 108 - 4, model.WRITE, model.ADDRESS["CONTROL"], 1),
    ]
    result = model.simulate_top(stimulus)
    assert [request.handshake for request in stimulus.requests] == [24, 124]
    assert [request.response for request in stimulus.requests] == [model.OKAY, model.OKAY]
    schedule = result.epochs[0].schedule
    geo = model.geometry(18)
    assert schedule.for_window(340, geo) == model.DEFAULT_SET
    assert schedule.for_window(341, geo) == model.CoefficientSet(16, 0, 0, 0, 0)


def test_latency_and_valid_of_the_interface_example():
    stimulus = quiet_stimulus(260, release=0)
    stimulus.rst_n = [0] * 8 + [1] * 252
    release = 8
    stimulus.smp_valid[release + 108] = 1
    stimulus.smp_data[release + 108] = [5] * 100
    stimulus.smp_data[release + 109] = [7] * 100
    result = model.simulate_top(stimulus)
    assert [edge for edge in range(260) if result.dec_valid[edge]] == [release + 163]
    assert [edge for edge in range(260) if result.dec_data[edge]] == [release + 163]
    assert result.check[:5] == [0] * 5 and all(result.check[5:])


def test_core_reset_edges():
    stimulus = quiet_stimulus(400)
    stimulus.smp_valid = [1] * 400
    stimulus.smp_data = [[1] * 100 for _ in range(400)]
    for edge in range(200, 212):
        stimulus.rst_n[edge] = 0
    result = model.simulate_top(stimulus)
    assert result.check[196:206] == [1, 1, 1, 1, 1, 0, 0, 0, 0, 1]
    assert result.dec_valid[200] == 1 and result.dec_valid[205] == 0
    assert not any(result.dec_valid[205:212 + 8 + 55])
    assert result.dec_valid[212 + 8 + 55] == 1


def tile_stream(geo, tile, rounds, seed):
    rng = random.Random(seed)
    words = geo.period * rounds + 2
    samples = {word: [rng.randint(-32, 31) for _ in range(100)] for word in range(words)}
    initial = model.CoefficientSet(9, 2, -1, 1, 0)
    change_word = geo.period + geo.words_per_tile * tile + 1
    changed = model.CoefficientSet(-20, 7, 3, -5, 2)

    edges = 8 + words + geo.tile_latency + 2
    first = 8
    stimulus = model.TileStimulus(
        overlap=geo.overlap, tile=tile,
        rst=[int(edge < 4) for edge in range(edges)],
        smp_start=[0] * edges, coef_load=[0] * edges, coef_data=[0] * edges,
        smp_data=[[rng.randint(-32, 31) for _ in range(100)] for _ in range(edges)],
    )
    stimulus.smp_data[first] = [0] * 100
    for word in range(words):
        stimulus.smp_data[first + 1 + word] = samples[word]
    stimulus.coef_load[first] = 1
    stimulus.coef_data[first] = initial.bus()
    stimulus.coef_load[first + 1 + change_word] = 1
    stimulus.coef_data[first + 1 + change_word] = changed.bus()
    for round_index in range(rounds):
        stimulus.smp_start[first + geo.words_per_tile * tile + geo.period * round_index] = 1

    schedule = model.CoefficientSchedule(initial)
    schedule.add(change_word, changed)
    stream = model.StreamDecoder(geo, lambda word: samples.get(word, [0] * 100), schedule)
    return stimulus, stream, first


@pytest.mark.parametrize("overlap", (12, 18))
def test_every_tile_reproduces_the_stream(overlap):
    geo = model.geometry(overlap)
    for tile in range(model.TILES):
        stimulus, stream, first = tile_stream(geo, tile, 2, seed=tile)
        result = model.simulate_tile(stimulus)
        outputs = 0
        for edge, word in enumerate(result.dec_data):
            if not result.check[edge]:
                continue
            stream_word = edge - geo.tile_latency - first - 1
            owned = (stream_word - geo.words_per_tile * tile) % geo.period < geo.words_per_tile
            if owned and 0 <= stream_word < geo.period * 2:
                assert word == model.pack_decisions(stream.word(stream_word)), (tile, stream_word)
                outputs += 1
            else:
                assert word == 0, (tile, edge)
        assert outputs == 2 * geo.words_per_tile


# Register slave

def slave_run(requests, edges=400, core_low=((0, 16),), axi_low=((0, 8),)):
    stimulus = quiet_stimulus(edges)
    stimulus.rst_n = [1] * edges
    stimulus.axi_rst_n = [1] * edges
    for start, end in core_low:
        for edge in range(start, end):
            stimulus.rst_n[edge] = 0
    for start, end in axi_low:
        for edge in range(start, end):
            stimulus.axi_rst_n[edge] = 0
    stimulus.requests = requests
    model.simulate_top(stimulus)
    return [(request.handshake, request.response, request.read_data) for request in requests]


def commit(start):
    return model.AxiRequest(start, model.WRITE, model.ADDRESS["CONTROL"], 1)


def read(start, name):
    return model.AxiRequest(start, model.READ, model.ADDRESS[name])


def test_commit_busy_window():
    outcome = slave_run([commit(20), commit(20 + 58), commit(20 + 64), read(20 + 62, "STATUS")])
    assert [handshake for handshake, _, _ in outcome] == [24, 82, 88, 86]
    assert [response for _, response, _ in outcome[:3]] == [model.OKAY, model.SLVERR, model.OKAY]
    assert outcome[3][2] == 1
    outcome = slave_run([commit(20), commit(20 + 62), read(20 + 64, "STATUS")])
    assert [response for _, response, _ in outcome[:2]] == [model.OKAY, model.SLVERR]
    handshake, _, status = outcome[2]
    assert (handshake, status) == (88, 0)


def test_commit_refused_in_core_reset():
    requests = [commit(100 + 4 - 4), commit(118 - 4), commit(124 - 4), read(118 - 4, "STATUS"),
                read(124 - 4, "STATUS")]
    outcome = slave_run(requests, core_low=((0, 16), (100, 116)))
    assert [response for _, response, _ in outcome[:3]] == [model.SLVERR, model.SLVERR, model.OKAY]
    assert [data for _, _, data in outcome[3:]] == [2, 0]
    with pytest.raises(ValueError):
        slave_run([commit(102 - 4)], core_low=((0, 16), (100, 116)))


def test_busy_ends_with_a_core_reset_and_survives_an_axi_reset():
    outcome = slave_run([commit(60), commit(60 + 40)], core_low=((0, 16), (72, 80)))
    assert [response for _, response, _ in outcome] == [model.OKAY, model.OKAY]
    outcome = slave_run([commit(60), commit(100)], axi_low=((0, 8), (70, 80)))
    assert [response for _, response, _ in outcome] == [model.OKAY, model.SLVERR]


def test_handshake_after_axi_reset():
    requests = [model.AxiRequest(20, model.WRITE, model.ADDRESS["H2"], 9), commit(30),
                read(66, "H2"), model.AxiRequest(80, model.WRITE, model.ADDRESS["H3"], 5),
                read(100, "H3"), read(110, "H2_COMMITTED")]
    outcome = slave_run(requests, axi_low=((0, 8), (64, 80)))
    assert [handshake for handshake, _, _ in outcome] == [24, 34, 86, 86, 104, 114]
    assert [data for _, _, data in outcome] == [0, 0, 0, 0, 5, 0]


def test_request_raised_after_the_first_axi_reset_edge_waits_for_the_release():
    # Raised right after the edge at which the reset is first sampled: sampled high at the next edge,
    # while the reset acts, and answered only after the release
    requests = [model.AxiRequest(64, model.WRITE, model.ADDRESS["H2"], 0x5A), read(64, "ID"), read(100, "H2")]
    outcome = slave_run(requests, axi_low=((0, 8), (64, 80)))
    assert [handshake for handshake, _, _ in outcome] == [86, 86, 104]
    assert [data for _, _, data in outcome] == [0, model.ID_VALUE, 0x5A]
    with pytest.raises(ValueError):
        slave_run([read(62, "ID")], axi_low=((0, 8), (64, 80)))


def test_register_access_rules():
    requests = [
        model.AxiRequest(20, model.WRITE, model.ADDRESS["ALPHA"], 0xFFFFFF12),
        model.AxiRequest(30, model.WRITE, model.ADDRESS["ALPHA"] + 1, 0x33),
        model.AxiRequest(40, model.WRITE, model.ADDRESS["ALPHA"], 0x44, strobe=0x7),
        model.AxiRequest(50, model.WRITE, model.ADDRESS["ALPHA_COMMITTED"], 0x55),
        model.AxiRequest(60, model.WRITE, 0x024, 0x66),
        model.AxiRequest(70, model.WRITE, model.ADDRESS["CONTROL"], 0),
        model.AxiRequest(80, model.WRITE, model.ADDRESS["H3"], 0x77),
        model.AxiRequest(20, model.READ, model.ADDRESS["ID"]),
        model.AxiRequest(30, model.READ, model.ADDRESS["ALPHA"] + 2),
        model.AxiRequest(40, model.READ, model.ADDRESS["ALPHA"]),
        model.AxiRequest(50, model.READ, 0x410),
        model.AxiRequest(60, model.READ, model.ADDRESS["CONTROL"]),
        model.AxiRequest(80, model.READ, model.ADDRESS["H3"]),
        model.AxiRequest(90, model.READ, model.ADDRESS["H3"]),
        model.AxiRequest(100, model.READ, model.ADDRESS["ALPHA_COMMITTED"]),
    ]
    outcome = slave_run(requests)
    responses = [response for _, response, _ in outcome]
    assert responses == [model.OKAY, model.SLVERR, model.SLVERR, model.SLVERR, model.SLVERR, model.OKAY,
                         model.OKAY, model.OKAY, model.SLVERR, model.OKAY, model.SLVERR, model.OKAY,
                         model.OKAY, model.OKAY, model.OKAY]
    data = [read_data for _, _, read_data in outcome[7:]]
    assert data == [model.ID_VALUE, 0, 0x12, 0, 0, 0, 0x77, 0x08]


# Case files against the naive decoder

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
GRAY = {0: 0b00, 1: 0b01, 2: 0b11, 3: 0b10}


def read_hex(path):
    with open(path) as source:
        lines = source.read().splitlines()
    assert lines[0].startswith("// Generated by model/make_cases.py (O = ")
    return [int(line, 16) for line in lines[1:]]


def signed6(value):
    return value - 64 if value & 32 else value


@pytest.mark.parametrize("name", ["workload", "commit", "valid_gaps", "full_swing", "extremes", "ties", "registers"])
def test_case_files_agree_with_the_naive_decoder(name):
    folder = os.path.join(CASES, name)
    edges, overlap, latency, _, request_count = read_hex(os.path.join(folder, "meta.hex"))
    cycles = read_hex(os.path.join(folder, "cycles.hex"))
    expect = read_hex(os.path.join(folder, "expect.hex"))
    requests = read_hex(os.path.join(folder, "axi.hex"))
    assert len(cycles) == len(expect) == edges and len(requests) == request_count
    window, kept, warmup = 8 * overlap // 3, 5 * overlap // 3, {12: 7, 18: 10}[overlap]
    assert latency == window + 7

    rst_n = [line >> 602 & 1 for line in cycles]
    valid = [line >> 600 & 1 for line in cycles]
    release = rst_n.index(1)
    assert all(rst_n[release:])

    # Coefficient sets from the writes that the slave accepted
    staging = [8, 0, 0, 0, 0]
    changes = [(-1, tuple(staging))]
    writes = []
    for line in requests:
        kind, address, data = line >> 114 & 0xF, line >> 102 & 0xFFF, line >> 70 & 0xFFFFFFFF
        response, handshake = line >> 64 & 3, line & 0xFFFFFFFF
        if kind == 1 and response == 0:
            writes.append((handshake, address, data))
    for handshake, address, data in sorted(writes):
        if 0x010 <= address <= 0x020:
            staging[(address - 0x010) // 4] = data & 0xFF
        elif address == 0x008 and data & 1:
            changes.append((handshake - release - 6, tuple(staging)))

    def sample(symbol):
        word, index = divmod(symbol, 100)
        edge = release + 8 + word
        if word < 0 or not valid[edge]:
            return 0
        return signed6(cycles[edge] >> (6 * index) & 63)

    decoded = {}

    def decide(symbol):
        number = symbol // kept
        if number not in decoded:
            start = kept * number - warmup
            registers = [values for word, values in changes if word <= start // 100][-1]
            coefficients = model.CoefficientSet(*(value - 256 if value & 128 else value for value in registers))
            decoded[number] = naive_per_survivor([sample(start + step) for step in range(window)], coefficients)
        return decoded[number][warmup + symbol - kept * number]

    # Valid and zero data at every checked edge
    outputs = []
    for edge in range(edges):
        check, dec_valid, dec_data = expect[edge] >> 201, expect[edge] >> 200 & 1, expect[edge] & ((1 << 200) - 1)
        capture = edge - latency
        if not check:
            continue
        assert dec_valid == (valid[capture] if capture >= release + 8 else 0), edge
        if not dec_valid:
            assert dec_data == 0, edge
        else:
            outputs.append(edge)

    # Decisions of sampled words and of the words around each change
    rng = random.Random(name)
    chosen = set(rng.sample(outputs, 6))
    for word, _ in changes[1:7]:
        for nearby in (word - 1, word, word + 1):
            edge = release + 8 + nearby + latency
            if edge in outputs:
                chosen.add(edge)
    for edge in sorted(chosen):
        word = edge - release - 8 - latency
        expected = 0
        for index in range(100):
            expected |= GRAY[decide(100 * word + index)] << (2 * index)
        assert expect[edge] & ((1 << 200) - 1) == expected, (name, word)
