import json
import re
from pathlib import Path

import pytest

import numpy as np

import gen_vectors
import mlse_model as model

BENCH = Path(__file__).resolve().parent.parent / "tb" / "mlse_tb.sv"
DESIGNS = Path(__file__).resolve().parent.parent / "designs"


def bench_constant(name):
    return int(re.search(rf"localparam int {name} = (\d+);", BENCH.read_text()).group(1))


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    names = gen_vectors.generate(folder)
    return folder, names


def data_lines(path):
    return [line for line in path.read_text().splitlines() if not line.startswith("//")]


def test_committed_vectors_are_current(generated):
    folder, _ = generated
    stale = [path.name for path in sorted(folder.iterdir())
             if (gen_vectors.CASES / path.name).read_text() != path.read_text()]
    assert not stale, f"run {gen_vectors.COMMAND}"


def test_runs_fit_the_bench(generated):
    folder, names = generated
    total = sum(path.stat().st_size for path in folder.iterdir())
    assert total < 700_000
    for name in names:
        ops = data_lines(folder / f"{name}.ops.hex")
        stream = data_lines(folder / f"{name}.stream.hex")
        expect = data_lines(folder / f"{name}.expect.hex")
        assert ops[0].startswith("01_")
        assert ops[-1].startswith("00_")
        assert len(ops) <= bench_constant("OPS_DEPTH")
        assert len(stream) == len(expect) <= bench_constant("VECTOR_DEPTH")
        lengths = sum(length for _, length in epoch_lengths(ops))
        assert lengths == len(stream) or (lengths == 0 and len(stream) == 1)
        assert all(len(line) == 34 + 4 for line in ops)
        assert all(len(line) == 9 for line in stream)


def test_sign_off_runs_every_vector_set(generated):
    _, names = generated
    for design in sorted(DESIGNS.glob("*.json")):
        plusargs = json.loads(design.read_text())["bench"]["plusargs"]
        assert len(plusargs) <= 12
        named = re.findall(r"\+(?:test|then)=(\w+)", " ".join(plusargs))
        assert sorted(named) == sorted(names), design.name


def epoch_lengths(ops):
    """Start offset and vector length of every epoch that a core reset begins."""
    epochs = []
    offset = 0
    for line in ops:
        code, core, _, length, _ = (int(field, 16) for field in line.split("_"))
        if code in (gen_vectors.RESET, gen_vectors.RELEASE_RESET) and core:
            epochs.append((offset, length))
            offset += length
    return epochs


def test_first_decisions_after_each_reset_are_checked(generated):
    folder, names = generated
    for name in names:
        ops = data_lines(folder / f"{name}.ops.hex")
        expect = data_lines(folder / f"{name}.expect.hex")
        epochs = [epoch for epoch in epoch_lengths(ops) if epoch[1]]
        assert len(epochs) >= 1
        for offset, length in epochs:
            assert length >= 16
            assert all(int(line, 16) & 0x1000 for line in expect[offset:offset + 16]), name


def test_every_file_says_how_it_was_made(generated):
    folder, _ = generated
    for path in folder.iterdir():
        assert gen_vectors.COMMAND in path.read_text().splitlines()[0]


def test_workload_checks_every_decision(generated):
    folder, _ = generated
    expect = data_lines(folder / "workload.expect.hex")
    assert len(expect) >= 128 * 16
    assert all(int(line, 16) & 0x1000 for line in expect)


def test_requirement_without_difference_fails():
    run = gen_vectors.Run("probe", "requirement that cannot hold", 0)
    tables = gen_vectors.table_a()
    run.start(tables)
    run.reset(vector=run.channel_vector(16 * 4, tables))
    run.require_difference(1, tables)
    with pytest.raises(RuntimeError):
        run.files()


def test_wrap_windows_need_exact_compare():
    run = gen_vectors.build_extremes()
    epochs = run.model.finish()
    epoch = epochs[-1]
    flat = [sample for lanes in epoch.samples for sample in lanes]
    samples = flat[64 * 5 - 16:64 * 5 + 96]
    tables = epoch.window_tables[5]
    assert model.decode_window(samples, tables, run.model.depth) != \
        model.decode_window(samples, tables, run.model.depth, exact=False)


# Compare faults of the ACS and of the best-state search
#
# Each state of the ACS turns 28 compares into a one-hot winner, and the
# traceback does the same for the best state. A fault here forces one compare
# (used by both of its winners) or one term of one winner to 0 or 1, and the
# winners are then ORed into a metric and a state as the RTL selects them.
# The runs below must show such faults as changed decisions in every tile.

ABOVE = np.triu(np.ones((8, 8), dtype=bool), 1)
CLEAN = ("none", "none", 0, 0, 0, 0)


def compare_faults(unit):
    faults = []
    for state in range(8 if unit == "acs" else 1):
        for p in range(8):
            for q in range(8):
                for value in (0, 1):
                    if q > p:
                        faults.append((unit, "compare", state, p, q, value))
                    if q != p:
                        faults.append((unit, "term", state, p, q, value))
    return faults


def fault_masks(faults, unit):
    shape = (len(faults), 8, 8, 8)
    masks = {name: np.zeros(shape, dtype=bool) for name in
             ("compare_forced", "compare_value", "term_forced", "term_value")}
    for index, (kind, fault, state, p, q, value) in enumerate(faults):
        if kind == unit:
            masks[fault + "_forced"][index, state, p, q] = True
            masks[fault + "_value"][index, state, p, q] = bool(value)
    return masks


def one_hot(no_worse, masks):
    """Winners from compares no_worse[..., p, q], valid for q > p."""
    no_worse = np.where(masks["compare_forced"], masks["compare_value"], no_worse)
    terms = (np.where(ABOVE, no_worse, False)
             | np.where(ABOVE.T, ~np.swapaxes(no_worse, -1, -2), False)
             | np.eye(8, dtype=bool))
    terms = np.where(masks["term_forced"], masks["term_value"], terms)
    return terms.all(axis=-1)


def signed(values, bits):
    values = values & ((1 << bits) - 1)
    return np.where(values >> (bits - 1), values - (1 << bits), values)


def faulty_decisions(samples, tables, depth, faults):
    """Decisions of one window under each fault, as the RTL computes them."""
    acs = fault_masks(faults, "acs")
    best = {name: mask[:, 0] for name, mask in fault_masks(faults, "best").items()}
    rows = np.array(model.branch_metric_table(tables), dtype=np.int64)
    count = len(faults)
    states = np.arange(8)
    metrics = np.zeros((count, 8), dtype=np.int64)
    survivors = np.zeros((count, len(samples), 8), dtype=np.int64)
    starts = {}
    for step, sample in enumerate(samples):
        branch = rows[sample + 128].reshape(8, 8)
        relative = signed(metrics - metrics[:, :1], 10)
        candidates = signed(relative[:, None, :] + branch.T[None, :, :], 11)
        winners = one_hot(candidates[..., :, None] <= candidates[..., None, :], acs)
        metrics = np.bitwise_or.reduce(np.where(winners, candidates & 1023, 0), axis=-1)
        survivors[:, step] = np.bitwise_or.reduce(np.where(winners, states, 0), axis=-1)
        if step - depth in gen_vectors.TRACE_STEPS:
            lowest = one_hot(signed(metrics[:, :, None] - metrics[:, None, :], 10) <= 0, best)
            starts[step] = np.bitwise_or.reduce(np.where(lowest, states, 0), axis=-1)
    decided = np.zeros((count, model.DECIDED_STEPS), dtype=np.int64)
    for step in sorted(starts):
        state = starts[step]
        first = step - depth - model.GROUP_STEPS + 1
        for back in range(step, first - 1, -1):
            if back < first + model.GROUP_STEPS:
                decided[:, back - model.ACQUISITION_STEPS] = state
            state = survivors[np.arange(count), back, state]
    return decided


def shown_faults(run, faults, tiles=range(model.TILES)):
    """The faults of each tile that change a checked decision of the run."""
    epochs = run.model.finish()
    shown = {tile: set() for tile in tiles}
    for epoch in epochs:
        if not epoch.samples:
            continue
        flat = [sample for lanes in epoch.samples for sample in lanes]
        for window in range(len(epoch.window_tables)):
            tile = window % model.TILES
            first = 64 * window - model.ACQUISITION_STEPS
            expected = epoch.decisions[64 * window:64 * window + 64]
            checked = [index for index, state in enumerate(expected) if state is not None]
            if tile not in shown:
                continue
            remaining = [fault for fault in faults if fault not in shown[tile]]
            if not checked or not remaining:
                continue
            samples = [flat[n] if 0 <= n < len(flat) else 0 for n in range(first, first + 112)]
            decided = faulty_decisions(samples, epoch.window_tables[window], run.model.depth,
                                       [CLEAN] + remaining)
            assert [int(state) for state in decided[0, checked]] == [expected[i] for i in checked]
            changed = (decided[1:, checked] != decided[0, checked]).any(axis=1)
            shown[tile] |= {fault for fault, flag in zip(remaining, changed) if flag}
    return shown


def changes_nothing(fault):
    """Best-state faults that no metrics can show.

    Lowest[0] forced low leaves the OR of the other winners, which is 0
    whenever state 0 was the best. A term forced high that lets p win beside a
    better q above it gives p | q, which is q when the bits of p lie in q.
    """
    unit, kind, _, p, q, value = fault
    if unit != "best" or kind != "term":
        return False
    return (value == 0 and p == 0) or (value == 1 and q > p and p & ~q == 0)


@pytest.fixture(scope="module")
def best_state_run():
    return gen_vectors.build_best_state()


def test_every_best_state_fault_shows_in_every_tile(best_state_run):
    faults = [fault for fault in compare_faults("best") if not changes_nothing(fault)]
    shown = shown_faults(best_state_run, faults)
    for tile in range(model.TILES):
        missed = sorted(set(faults) - shown[tile])
        assert not missed, f"tile {tile}: {missed[:8]}"


def test_workload_misses_best_state_faults():
    faults = [fault for fault in compare_faults("best") if not changes_nothing(fault)]
    shown = shown_faults(gen_vectors.build_workload(), faults, tiles=[0])
    assert len(shown[0]) < len(faults) // 2


def test_acs_compare_faults_show_in_every_tile():
    # A term forced high changes the result only where its loser comes second,
    # and often only in the low metric bits, so 85% of those must show.
    faults = compare_faults("acs")
    high_terms = [fault for fault in faults if fault[1] == "term" and fault[5] == 1]
    shown = shown_faults(gen_vectors.build_random(), faults)
    for tile in range(model.TILES):
        missed = set(faults) - shown[tile]
        assert all(fault in high_terms for fault in missed), f"tile {tile}: {sorted(missed)[:8]}"
        assert len(missed) <= 0.15 * len(high_terms), f"tile {tile}: {len(missed)} missed"


def test_channel_traffic_misses_acs_compare_faults():
    faults = compare_faults("acs")
    shown = shown_faults(gen_vectors.build_gaps(), faults, tiles=[0])
    assert len(shown[0]) < 0.85 * len(faults)


def test_reset_tolerance_matches_the_bench():
    assert gen_vectors.RESET_TOLERANCE == bench_constant("RESET_TOLERANCE")
