import re
from pathlib import Path

import pytest

import gen_vectors
import mlse_model as model

BENCH = Path(__file__).resolve().parent.parent / "tb" / "mlse_tb.sv"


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
    assert len(names) <= 12
    total = sum(path.stat().st_size for path in folder.iterdir())
    assert total < 420_000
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
