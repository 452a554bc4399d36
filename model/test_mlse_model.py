import random

import numpy as np
import pytest

import mlse_model as model
from gen_vectors import channel_stream, channel_tables, wrap_samples, wrap_tables


# Independent unbounded-integer Viterbi

def viterbi_window(samples, tables, depth):
    levels = np.array(tables[:64], dtype=np.int64).reshape(8, 8)
    priors = np.array(tables[64:], dtype=np.int64)
    metrics = np.zeros(8, dtype=np.int64)
    survivors = []
    best = {}
    for step, sample in enumerate(samples):
        magnitude = np.abs(sample - levels)
        squares = np.where(magnitude >= 16, 255, magnitude * magnitude)
        candidates = metrics[:, None] + squares + priors[None, :]
        winners = np.argmin(candidates, axis=0)
        metrics = candidates[winners, np.arange(8)]
        survivors.append(winners)
        for group in range(1, 5):
            if step == 16 * group + 15 + depth:
                best[group] = int(np.argmin(metrics))
    decided = []
    for group in range(1, 5):
        state = best[group]
        path = {}
        for step in range(16 * group + 15 + depth, 16 * group - 1, -1):
            path[step] = state
            state = int(survivors[step][state])
        decided += [path[step] for step in range(16 * group, 16 * group + 16)]
    return decided


def viterbi_stream(valid, samples, tables, depth):
    flat = []
    for flag, lanes in zip(valid, samples):
        flat += [model.to_signed(lane, 8) if flag else 0 for lane in lanes]
    decisions = []
    for window in range((len(flat) + 63) // 64):
        window_samples = [flat[n] if 0 <= n < len(flat) else 0
                          for n in range(64 * window - 16, 64 * window + 96)]
        decisions += viterbi_window(window_samples, tables, depth)
    return decisions[:len(flat)]


def random_tables(generator):
    return ([generator.randrange(-128, 128) for _ in range(64)]
            + [generator.randrange(64) for _ in range(8)])


# Branch metrics

@pytest.mark.parametrize("difference, expected", [
    (-16, 255), (-15, 225), (-5, 25), (-1, 1), (0, 0), (15, 225), (16, 255)])
def test_square_directed(difference, expected):
    assert model.square(difference) == expected


def test_square_from_magnitude_bits():
    for difference in range(-255, 256):
        word = difference & 0x1FF
        magnitude = (-word) & 0x1FF if word >> 8 else word
        hardware = 255 if magnitude >> 4 else (magnitude & 15) ** 2
        assert hardware == model.square(difference)


def test_square_from_low_bits_is_wrong():
    # The first squarer sentence took the low four bits of the difference.
    low_bits = lambda difference: 255 if abs(difference) >= 16 else (difference & 15) ** 2
    assert low_bits(-1) == 225
    assert model.square(-1) == 1


def test_branch_metric_bounds():
    assert model.branch_metric(127, -128, 63) == model.MAX_BRANCH_METRIC
    assert model.branch_metric(-128, -128, 0) == 0


def test_entries_are_normalized():
    assert model.normalize_entry(5, 0xFF) == -1
    assert model.normalize_entry(64, 0xFF) == 63


# Add-compare-select

def test_ties_go_to_lower_index():
    metrics, decisions = model.acs_step([0] * 8, [0] * 64)
    assert decisions == [0] * 8
    metrics, decisions = model.acs_step([5, 3, 3, 7, 3, 9, 9, 9], [0] * 64)
    assert decisions == [1] * 8
    assert model.best_state([12, 4, 4, 9, 4, 4, 4, 4]) == 1


def test_best_state_across_wrap():
    # State 0 sits just below the wrap, state 3 just above it and is smaller.
    metrics = [1020, 1100 % 1024, 1023, 5, 1021, 1022, 1023, 1023]
    assert model.best_state(metrics) == 0
    metrics = [1020, 1100 % 1024, 1023, 1019 % 1024, 1021, 1022, 1023, 1023]
    assert model.best_state(metrics) == 3


def test_wrap_candidates_exceed_modulo_range():
    tables = wrap_tables()
    rows = model.branch_metric_table(tables)
    metrics, _ = model.acs_step([0] * 8, rows[128 + 0])
    assert max(metrics) - min(metrics) == model.MAX_BRANCH_METRIC
    relative = model.relative_metrics(metrics)
    branch = rows[128 - 100]
    candidates = [relative[p] + branch[8 * p + 1] for p in range(8)]
    assert max(candidates) - min(candidates) >= 512
    _, exact = model.acs_step(metrics, branch)
    _, naive = model.acs_step(metrics, branch, exact=False)
    assert exact[1] == 0 and naive[1] != 0


def test_wrap_changes_decisions():
    tables = wrap_tables()
    samples = wrap_samples(112)
    exact = model.decode_window(samples, tables, 20)
    naive = model.decode_window(samples, tables, 20, exact=False)
    assert exact != naive
    assert exact == viterbi_window(samples, tables, 20)


# Cross-check against the unbounded Viterbi

def test_random_windows_match_unbounded():
    generator = random.Random(11)
    for _ in range(120):
        tables = random_tables(generator)
        samples = [generator.randrange(-128, 128) for _ in range(112)]
        depth = generator.choice([16, 20, 28, 32])
        assert model.decode_window(samples, tables, depth) == viterbi_window(samples, tables, depth)


def test_channel_windows_match_unbounded():
    generator = random.Random(12)
    tables = channel_tables(0.55, 3)
    valid, samples, _ = channel_stream(generator, 160, tables, noise=4.0)
    flat = [sample for lanes in samples for sample in lanes]
    for window in range(1, 9):
        window_samples = flat[64 * window - 16:64 * window + 96]
        assert model.decode_window(window_samples, tables, 20) == \
            viterbi_window(window_samples, tables, 20)


def test_stream_with_gaps_matches_unbounded():
    generator = random.Random(13)
    tables = random_tables(generator)
    cycles = 300
    valid = [generator.random() < 0.7 for _ in range(cycles)]
    samples = [[generator.randrange(256) for _ in range(4)] for _ in range(cycles)]
    decisions = model.stream_decisions(valid, samples, tables, 48, 24)
    assert decisions == viterbi_stream(valid, samples, tables, 24)


@pytest.mark.parametrize("srf_depth", [40, 48, 64])
def test_stream_runs_at_each_depth(srf_depth):
    generator = random.Random(srf_depth)
    tables = channel_tables(0.5, 2)
    valid, samples, symbols = channel_stream(generator, 96, tables, noise=2.0)
    depth = model.convergence_depth(srf_depth, 1)
    decisions = model.stream_decisions(valid, samples, tables, srf_depth, depth)
    assert decisions == viterbi_stream(valid, samples, tables, depth)
    errors = sum(decision != symbol for decision, symbol in zip(decisions, symbols))
    assert errors < len(symbols) // 50


# Survivor depth against convergence depth

@pytest.mark.parametrize("srf_depth, read_lag, depth", [
    (40, 1, 16), (44, 1, 20), (47, 1, 24), (48, 1, 24), (56, 1, 28), (57, 1, 32), (64, 1, 32),
    (47, 2, 20), (48, 2, 24), (57, 2, 28), (58, 2, 32)])
def test_convergence_depth_rule(srf_depth, read_lag, depth):
    assert model.convergence_depth(srf_depth, read_lag) == depth
    model.check_srf_reads(srf_depth, depth, read_lag)
    with pytest.raises(model.SrfOverrun):
        model.check_srf_reads(srf_depth, depth + 4, read_lag)


def test_rule_is_tight():
    for srf_depth in range(40, 65):
        for read_lag in range(1, 4):
            depth = model.convergence_depth(srf_depth, read_lag)
            if depth < 32:
                with pytest.raises(model.SrfOverrun):
                    model.check_srf_reads(srf_depth, depth + 4, read_lag)
            if srf_depth > 40:
                shallower = model.convergence_depth(srf_depth - 1, read_lag)
                if shallower < depth:
                    with pytest.raises(model.SrfOverrun):
                        model.check_srf_reads(srf_depth - 1, depth, read_lag)


def test_first_read_needs_a_written_row():
    with pytest.raises(ValueError):
        model.convergence_depth(48, 0)
    with pytest.raises(model.SrfOverrun):
        model.check_srf_reads(48, 20, 0)


def test_package_depth_follows_rule():
    srf_depth, depth, read_lag = model.package_depths()
    assert 40 <= srf_depth <= 64
    assert depth == model.convergence_depth(srf_depth, read_lag)
    model.check_srf_reads(srf_depth, depth, read_lag)


def test_model_refuses_too_deep_trace():
    model.Mlse(57, 32)
    with pytest.raises(model.SrfOverrun):
        model.Mlse(56, 32)


# Tables, swaps and resets

def tables_with_prior(base, prior):
    return list(base[:64]) + list(prior)


def load(mlse, tables):
    for address, value in enumerate(tables):
        mlse.write(address, value)


def test_swap_applies_from_its_window():
    generator = random.Random(21)
    first = channel_tables(0.5, 3)
    second = channel_tables(-0.4, 5)
    mlse = model.Mlse(48, 24)
    load(mlse, first)
    mlse.swap(0)
    mlse.stream([True] * 16, [[0] * 4] * 16)
    mlse.core_reset(cut_window=12)
    load(mlse, second)
    mlse.swap(10)
    load(mlse, first)
    mlse.stream(*channel_stream(generator, 16 * 24, first, noise=3.0)[:2])
    epochs = mlse.finish()
    used = epochs[1].window_tables
    assert all(tables == tuple(first) for tables in used[:10])
    assert all(tables == tuple(second) for tables in used[10:24])


def test_reset_in_rollout_reloads_snapshot():
    first = channel_tables(0.5, 3)
    second = channel_tables(-0.4, 5)
    mlse = model.Mlse(48, 24)
    load(mlse, first)
    mlse.swap(0)
    mlse.core_reset(cut_window=10)
    load(mlse, second)
    mlse.swap(10)
    load(mlse, first)
    mlse.core_reset(cut_window=13)
    mlse.stream([False] * 200, [[0] * 4] * 200)
    epochs = mlse.finish()
    assert epochs[1].window_tables[11] == tuple(second)
    assert epochs[1].window_tables[9] == tuple(first)
    assert len(epochs[1].window_tables) == 13
    assert all(tables == tuple(second) for tables in epochs[2].window_tables[:8])


def test_reset_without_swap_keeps_active():
    first = channel_tables(0.5, 3)
    second = channel_tables(-0.4, 5)
    mlse = model.Mlse(48, 24)
    load(mlse, first)
    mlse.swap(0)
    mlse.core_reset(cut_window=9)
    for address in range(30):
        mlse.write(address, second[address])
    mlse.core_reset(cut_window=3)
    mlse.stream([False] * 200, [[0] * 4] * 200)
    epochs = mlse.finish()
    assert all(tables == tuple(first) for tables in epochs[2].window_tables)


def test_power_up_tables_are_unknown():
    mlse = model.Mlse(48, 24)
    mlse.stream([True] * 64, [[1, 2, 3, 4]] * 64)
    epochs = mlse.finish()
    assert all(decision is None for decision in epochs[0].decisions)


def test_swap_without_window_must_repeat_tables():
    first = channel_tables(0.5, 3)
    mlse = model.Mlse(48, 24)
    load(mlse, first)
    mlse.swap(0)
    mlse.swap(None)
    mlse.write(3, 77)
    with pytest.raises(ValueError):
        mlse.swap(None)


def test_invalid_cycles_enter_zero_samples():
    tables = channel_tables(0.5, 3)
    generator = random.Random(5)
    samples = [[generator.randrange(256) for _ in range(4)] for _ in range(64)]
    valid = [cycle % 3 != 0 for cycle in range(64)]
    zeroed = [lanes if flag else [0] * 4 for flag, lanes in zip(valid, samples)]
    assert model.stream_decisions(valid, samples, tables, 48, 24) == \
        model.stream_decisions([True] * 64, zeroed, tables, 48, 24)
