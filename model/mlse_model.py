"""Bit-exact reference model of Doronicum-MLSE."""

import re
import subprocess
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

STATES = 8
ACQUISITION_STEPS = 16
DECIDED_STEPS = 64
TAIL_STEPS = 32
WINDOW_STEPS = ACQUISITION_STEPS + DECIDED_STEPS + TAIL_STEPS
GROUP_STEPS = 16
GROUPS = DECIDED_STEPS // GROUP_STEPS
TILES = 8
LANES = 4
WINDOW_PERIOD = 128
ROLLOUT_WINDOWS = TILES

LEVEL_ENTRIES = 64
PRIOR_ENTRIES = 8
TABLE_ENTRIES = LEVEL_ENTRIES + PRIOR_ENTRIES

METRIC_MODULUS = 1024
MAX_BRANCH_METRIC = 255 + 63

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "mlse_pkg.sv"


class SrfOverrun(Exception):
    """A trace needed a survivor row that the ACS had already overwritten."""


# Package constants

def package_constants(path=PACKAGE_PATH):
    """Every integer localparam of mlse_pkg, evaluated by Icarus Verilog.

    Some constants are computed in the package itself (the convergence depth
    comes from a function), so we let a simulator evaluate them rather than
    repeat the arithmetic here.
    """
    text = re.sub(r"//.*", "", Path(path).read_text())
    names = re.findall(r"localparam\s+int\s+(\w+)\s*=", text)
    with tempfile.TemporaryDirectory() as folder:
        probe = Path(folder) / "probe.sv"
        lines = [f'    $display("{name}=%0d", mlse_pkg::{name});' for name in names]
        probe.write_text("module probe;\n  initial begin\n" + "\n".join(lines)
                         + "\n  end\nendmodule\n")
        image = Path(folder) / "probe.vvp"
        subprocess.run(["iverilog", "-g2012", "-o", str(image), str(path), str(probe)],
                       check=True, capture_output=True, text=True)
        result = subprocess.run(["vvp", "-n", str(image)], check=True,
                                capture_output=True, text=True)
    constants = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name in names:
            constants[name] = int(value)
    missing = set(names) - set(constants)
    if missing:
        raise RuntimeError(f"package constants not evaluated: {sorted(missing)}")
    return constants


def convergence_depth(srf_depth, read_lag=1):
    """Largest multiple of four, at most 32, whose traces fit in srf_depth rows.

    Row K comes from the ACS decision register, and the row of step 16g only
    names the state before the group, so a trace needs rows K-1 down to
    16g+1 = K-L-14 from the SRF. It reads four per edge, the first at edge
    K+lag. Step k is written at edge k+1, so row m still holds step m at
    edge m+S+1 and no later. The oldest needed row is read at edge
    K+lag+L/4+3.
    """
    if read_lag < 1:
        raise ValueError("row K-1 is written at edge K, so no read can come earlier than K+1")
    best = None
    for depth in range(0, 33, 4):
        if 5 * depth // 4 + 16 + read_lag <= srf_depth:
            best = depth
    if best is None:
        raise ValueError(f"SRF depth {srf_depth} holds no trace")
    return best


def package_depths(path=PACKAGE_PATH):
    constants = package_constants(path)
    return constants["SRF_DEPTH"], constants["CONVERGENCE_DEPTH"], constants["TRACE_READ_LAG"]


# Branch metrics

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def square(difference):
    magnitude = abs(difference)
    if magnitude >= 16:
        return 255
    return magnitude * magnitude


def branch_metric(sample, level, prior):
    return square(sample - level) + prior


def branch_metric_table(tables):
    """Metrics indexed [sample + 128][8p + s] for one set of tables."""
    levels = tables[:LEVEL_ENTRIES]
    priors = tables[LEVEL_ENTRIES:]
    rows = []
    for sample in range(-128, 128):
        rows.append(tuple(branch_metric(sample, levels[8 * p + s], priors[s])
                          for p in range(STATES) for s in range(STATES)))
    return rows


def normalize_entry(address, value):
    if address < LEVEL_ENTRIES:
        return to_signed(value, 8)
    return value & 0x3F


# Add-compare-select

def relative_metrics(metrics):
    """Stored metrics relative to state 0, read as signed 10-bit numbers."""
    return [to_signed(metric - metrics[0], 10) for metric in metrics]


def acs_step(metrics, branch, exact=True):
    """One trellis step. Returns the new stored metrics and the 8 decisions.

    With exact=False the candidates are ordered by a plain 10-bit modulo
    compare in a linear scan, which is what DR-1 shows to be wrong.
    """
    relative = relative_metrics(metrics)
    if exact:
        assert max(relative) - min(relative) <= MAX_BRANCH_METRIC
    new_metrics = []
    decisions = []
    for s in range(STATES):
        if exact:
            candidates = [relative[p] + branch[8 * p + s] for p in range(STATES)]
            assert all(-1024 <= candidate < 1024 for candidate in candidates)
            winner = min(range(STATES), key=lambda p: (candidates[p], p))
        else:
            stored = [(metrics[p] + branch[8 * p + s]) % METRIC_MODULUS for p in range(STATES)]
            winner = 0
            for p in range(1, STATES):
                if to_signed(stored[p] - stored[winner], 10) < 0:
                    winner = p
        new_metrics.append((metrics[winner] + branch[8 * winner + s]) % METRIC_MODULUS)
        decisions.append(winner)
    return new_metrics, decisions


def best_state(metrics):
    relative = relative_metrics(metrics)
    return min(range(STATES), key=lambda s: (relative[s], s))


# Survivor register file timing

def check_srf_reads(srf_depth, depth, read_lag=1):
    """Walk the traces of one window against the SRF write pointer.

    Step k leaves the ACS at edge k and is written to row k mod S at edge
    k+1. The next window's step 0 leaves the ACS at edge 128. The j-th read
    of group g captures rows K-1-4j to K-4-4j at edge K+lag+j, with
    K = 16g+15+L, and sees every write made before that edge. Rows K-1 down
    to 16g+1 must still hold their own steps.
    """
    writes = {}
    for window, offset in ((0, 0), (1, WINDOW_PERIOD)):
        for step in range(WINDOW_STEPS):
            writes.setdefault(step % srf_depth, []).append((offset + step + 1, window, step))
    for group in range(1, GROUPS + 1):
        last = GROUP_STEPS * group + GROUP_STEPS - 1 + depth
        if last >= WINDOW_STEPS:
            raise SrfOverrun(f"group {group} starts after step {last}")
        first = GROUP_STEPS * group
        for row_index, step in enumerate(range(last - 1, first, -1)):
            read_edge = last + read_lag + row_index // 4
            held = [entry for entry in writes[step % srf_depth] if entry[0] < read_edge]
            if not held or held[-1][1:] != (0, step):
                raise SrfOverrun(f"group {group} reads step {step} at edge {read_edge} "
                                 f"after row {step % srf_depth} was overwritten")


# One window

def decode_window(samples, tables, depth, exact=True, branch_rows=None):
    """Decisions of window steps 16 to 79 from the window's 112 samples."""
    assert len(samples) == WINDOW_STEPS
    if branch_rows is None:
        branch_rows = branch_metric_table(tables)
    metrics = [0] * STATES
    survivors = []
    best_after = {}
    trace_ends = {GROUP_STEPS * g + GROUP_STEPS - 1 + depth: g for g in range(1, GROUPS + 1)}
    for step, sample in enumerate(samples):
        metrics, decisions = acs_step(metrics, branch_rows[sample + 128], exact)
        survivors.append(decisions)
        if step in trace_ends:
            best_after[trace_ends[step]] = best_state(metrics)

    decided = [None] * DECIDED_STEPS
    for group in range(1, GROUPS + 1):
        last = GROUP_STEPS * group + GROUP_STEPS - 1 + depth
        state = best_after[group]
        for step in range(last, GROUP_STEPS * group - 1, -1):
            if step < GROUP_STEPS * group + GROUP_STEPS:
                decided[step - ACQUISITION_STEPS] = state
            state = survivors[step][state]
    return decided


# Stream with tables, swaps and resets

@dataclass
class Epoch:
    """The stream between two core resets."""
    valid: list = field(default_factory=list)
    samples: list = field(default_factory=list)
    rollouts: list = field(default_factory=list)
    start_shadow: tuple = None
    cut_window: int = None
    decisions: list = None
    window_tables: list = None


class Mlse:
    """Stream model driven in program order.

    Table writes go to the shadow copy as they come. A swap takes a snapshot
    of the shadow and loads it into windows W to W+7 of the current epoch,
    because the hold-off keeps every later write out of the shadow until the
    roll-out is over. A core reset cuts the epoch at a window: windows below
    it started, the others never did. A roll-out cut by the reset is finished
    by windows 0 to 7 of the next epoch. The swap_active flag has no reset,
    so it is unknown (None) until the first roll-out ends.
    """

    def __init__(self, srf_depth=None, depth=None, read_lag=1):
        if srf_depth is None:
            srf_depth, depth, read_lag = package_depths()
        elif depth is None:
            depth = convergence_depth(srf_depth, read_lag)
        check_srf_reads(srf_depth, depth, read_lag)
        self.srf_depth = srf_depth
        self.depth = depth
        self.shadow = [None] * TABLE_ENTRIES
        self.active = [[None] * TABLE_ENTRIES for _ in range(TILES)]
        self.swap_active = None
        self.rollout_snapshot = None
        self.epochs = []
        self.current = Epoch(start_shadow=tuple(self.shadow))
        self._branch_cache = {}

    # program order

    def write(self, address, value):
        self.shadow[address] = normalize_entry(address, value)

    def swap(self, window):
        snapshot = tuple(self.shadow)
        if window is None:
            # A swap whose window is not known must not change any table.
            if {tuple(tables) for tables in self._tables_after_rollouts()} != {snapshot}:
                raise ValueError("a swap without a window must repeat the active tables")
            return
        if self.current.rollouts:
            earliest = self.current.rollouts[-1][0] + ROLLOUT_WINDOWS
        else:
            earliest = ROLLOUT_WINDOWS if self.swap_active else 0
        if window < earliest:
            raise ValueError(f"swap at window {window} falls inside a roll-out")
        self.current.rollouts.append((window, snapshot))

    def stream(self, valid, samples):
        assert len(valid) == len(samples)
        for flag, lanes in zip(valid, samples):
            assert len(lanes) == LANES
            self.current.valid.append(bool(flag))
            self.current.samples.append([to_signed(lane, 8) if flag else 0 for lane in lanes])

    def core_reset(self, cut_window=None):
        """End the current epoch. Windows from cut_window on never started."""
        self.current.cut_window = cut_window
        self._close(self.current)
        self.current = Epoch(start_shadow=tuple(self.shadow))

    def finish(self):
        self._close(self.current)
        self.current = None
        return self.epochs

    # epoch processing

    def _epoch_loads(self, epoch):
        loads = {}
        if self.swap_active is None:
            for window in range(ROLLOUT_WINDOWS):
                loads[window] = ("maybe", epoch.start_shadow)
        elif self.swap_active:
            for window in range(ROLLOUT_WINDOWS):
                loads[window] = ("load", self.rollout_snapshot)
        for start, snapshot in epoch.rollouts:
            for window in range(start, start + ROLLOUT_WINDOWS):
                loads[window] = ("load", snapshot)
        return loads

    def _load(self, tile, load):
        kind, tables = load
        if kind == "load":
            self.active[tile] = list(tables)
        else:
            self.active[tile] = [old if old == new else None
                                 for old, new in zip(self.active[tile], tables)]

    def _tables_after_rollouts(self):
        saved = [list(tables) for tables in self.active]
        for window, load in sorted(self._epoch_loads(self.current).items()):
            self._load(window % TILES, load)
        result, self.active = self.active, saved
        return result

    def _branch_rows(self, tables):
        key = tuple(tables)
        if key not in self._branch_cache:
            self._branch_cache[key] = branch_metric_table(key)
        return self._branch_cache[key]

    def _close(self, epoch):
        symbols = LANES * len(epoch.samples)
        windows = (symbols + DECIDED_STEPS - 1) // DECIDED_STEPS
        loads = self._epoch_loads(epoch)
        if epoch.cut_window is None:
            started = max([windows] + [window + 1 for window in loads])
        else:
            started = epoch.cut_window
            windows = min(windows, started)

        flat = [sample for lanes in epoch.samples for sample in lanes]
        decisions = [None] * symbols
        epoch.window_tables = []
        for window in range(started):
            tile = window % TILES
            if window in loads:
                self._load(tile, loads[window])
            tables = self.active[tile]
            epoch.window_tables.append(tuple(tables))
            if window >= windows or any(entry is None for entry in tables):
                continue
            first = DECIDED_STEPS * window - ACQUISITION_STEPS
            window_samples = [flat[symbol] if 0 <= symbol < symbols else 0
                              for symbol in range(first, first + WINDOW_STEPS)]
            decided = decode_window(window_samples, tables, self.depth,
                                    branch_rows=self._branch_rows(tables))
            for step, state in enumerate(decided):
                symbol = DECIDED_STEPS * window + step
                if symbol < symbols:
                    decisions[symbol] = state

        open_loads = sorted(window for window in loads if window >= started)
        if not open_loads:
            self.swap_active = False
        else:
            kind, snapshot = loads[open_loads[-1]]
            if kind == "maybe":
                self.swap_active = None
            else:
                self.swap_active = True
                self.rollout_snapshot = snapshot
        epoch.decisions = decisions
        self.epochs.append(epoch)


def stream_decisions(valid, samples, tables, srf_depth=None, depth=None):
    """Decisions of one epoch whose tiles all hold the same tables."""
    model = Mlse(srf_depth, depth)
    for address, value in enumerate(tables):
        model.write(address, value)
    model.swap(0)
    model.stream(valid, samples)
    return model.finish()[0].decisions
