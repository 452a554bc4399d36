#!/usr/bin/env python3
"""Writes the testbench vectors of every run into tests/cases/."""

import argparse
import itertools
import math
import random
import sys
import tempfile
from pathlib import Path

import numpy as np

import mlse_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
COMMAND = "python3 model/gen_vectors.py"

# Bench operations, one per line of the ops file: code, then four 32-bit fields
END = 0x00
RESET = 0x01
WRITE = 0x02
READ = 0x03
WAIT_WRITES = 0x04
WAIT_CYCLES = 0x05
WAIT_STREAM = 0x06
SWAP = 0x07
WAIT_HOLDOFF = 0x08
WAIT_RESET_POINT = 0x09
WAIT_AFTER_ACCEPT = 0x0A
STALLS = 0x0B
CHECK_ACCEPT_AFTER = 0x0C
ASSERT_RESET = 0x0D
RELEASE_RESET = 0x0E
RESET_BUS = 0x0F
DROP_OFFER = 0x10

MINIMUM = 0xFFFFFFFF
NOW = 0xFFFFFFFF
NONE = 0xFFFFFFFF
POST = 1
RESET_TOLERANCE = 4
RANDOM_BREADY = 1
RANDOM_RREADY = 2
LATER = 1
READ_OFFER = 2

LEVEL_BASE = 0x000
PRIOR_BASE = 0x100
SWAP_REGISTER = 0x180
STATUS_REGISTER = 0x184
TILE_SELECT = 0x188

# Cycles swept by the reset runs around a table write. A negative offset
# asserts the reset that many cycles before the write is presented, inside
# the synchronizer delay, where the write may or may not be accepted.
TRANSFER_OFFSETS = range(-6, 10)


def entry_address(entry):
    return LEVEL_BASE + 4 * entry if entry < 64 else PRIOR_BASE + 4 * (entry - 64)


def address_entry(address):
    return address // 4 if address < PRIOR_BASE else 64 + (address - PRIOR_BASE) // 4


def readback(entry, value):
    if entry < 64:
        return value & 0xFFFFFFFF
    return value & 0x3F


# Tables and streams

AMPLITUDES = [2 * amplitude - 7 for amplitude in range(8)]


def channel_tables(echo, prior_weight, peak=110, mirror=False):
    """Levels of a memory-one channel y = x(s) + echo x(p), and shaping costs."""
    scale = peak / (7 * (1 + abs(echo)))
    sign = -1 if mirror else 1
    levels = [sign * round(scale * (AMPLITUDES[s] + echo * AMPLITUDES[p]))
              for p in range(8) for s in range(8)]
    priors = [min(63, round(prior_weight * AMPLITUDES[s] ** 2 / 7)) for s in range(8)]
    if mirror:
        priors = priors[::-1]
    return levels + priors


def shaped_amplitude(generator):
    weights = [math.exp(-0.025 * x * x) for x in AMPLITUDES]
    return generator.choices(range(8), weights)[0]


def channel_stream(generator, cycles, tables, noise, valid=None):
    """Samples of a shaped PAM-8 stream through the channel of the tables."""
    if valid is None:
        valid = [True] * cycles
    previous = shaped_amplitude(generator)
    samples = []
    symbols = []
    for cycle in range(cycles):
        lanes = []
        for _ in range(model.LANES):
            if not valid[cycle]:
                lanes.append(generator.randrange(-128, 128))
                continue
            amplitude = shaped_amplitude(generator)
            level = tables[8 * previous + amplitude]
            lanes.append(max(-128, min(127, round(level + generator.gauss(0, noise)))))
            symbols.append(amplitude)
            previous = amplitude
        samples.append(lanes)
    return valid, samples, symbols


def wrap_tables():
    """Tables in which one step spreads the metrics by 318 and the next adds 255.

    A sample of 0 squares to 0 only into state 0, and every other state pays
    255 + 63. A sample of -100 then squares to 0 only from state 0, so the
    candidates of states 1 to 7 differ by 573.
    """
    levels = []
    for p in range(8):
        for s in range(8):
            if s == 0:
                levels.append(0)
            else:
                levels.append(-100 if p == 0 else 100)
    return levels + [0] + [63] * 7


def wrap_samples(count, generator=None):
    pattern = [0, -100, 100, 100, 100]
    if generator is not None:
        pattern = pattern + [generator.choice([0, -100, 100, 127, -128])]
    return [pattern[index % len(pattern)] for index in range(count)]


def low_bit_square_rows(tables):
    """Branch metrics with the squarer that DR-16 found wrong."""
    levels, priors = tables[:64], tables[64:]
    rows = []
    for sample in range(-128, 128):
        row = []
        for p in range(8):
            for s in range(8):
                difference = sample - levels[8 * p + s]
                square = 255 if abs(difference) >= 16 else (difference & 15) ** 2
                row.append(square + priors[s])
        rows.append(tuple(row))
    return rows


def pack_cycles(values):
    samples = []
    for index in range(0, len(values), model.LANES):
        samples.append(values[index:index + model.LANES])
    return samples


def repeated_tables(generator, distinct, equal_priors=False):
    """Random tables drawn from a few level values, so that candidates tie."""
    values = [generator.randrange(-128, 128) for _ in range(distinct)]
    levels = [generator.choice(values) for _ in range(64)]
    if equal_priors:
        priors = [generator.randrange(64)] * 8
    else:
        priors = [generator.choice([0, 63, generator.randrange(64)]) for _ in range(8)]
    return levels + priors


# Best-state traffic
#
# In these tables every state has one cheap predecessor, and the cheap
# branches form a single cycle through the eight states, while every other
# branch saturates. Survivor paths then never merge, so the state that a
# trace starts from decides all 16 decisions of its group. The samples sit at
# the base level, and the last few before each trace point are picked so that
# the metrics rank two chosen states first and second.

TRACE_STEPS = [model.GROUP_STEPS * group + model.GROUP_STEPS - 1 for group in range(1, 5)]
RANK_TAIL = 5
RANK_SPREAD = 150


def cycle_tables(generator, base, offset_range=6):
    order = generator.sample(range(model.STATES), model.STATES)
    predecessor = [0] * model.STATES
    for index in range(model.STATES):
        predecessor[order[(index + 1) % model.STATES]] = order[index]
    offsets = generator.sample(range(-offset_range, offset_range + 1), model.STATES)
    far = base - 100 if base > 0 else base + 100
    levels = [base + offsets[s] if p == predecessor[s] else far
              for p in range(model.STATES) for s in range(model.STATES)]
    return levels + [0] * model.PRIOR_ENTRIES, predecessor


def trace_owner(symbol, depth):
    """The window whose trace point is the given symbol, or None."""
    for window in ((symbol + 16) // 64, (symbol + 16) // 64 - 1):
        if window >= 0 and symbol - (64 * window - model.ACQUISITION_STEPS) - depth in TRACE_STEPS:
            return window
    return None


class Ranker:
    """Picks the samples before a trace point from the cheap levels.

    Only the last four samples are chosen at first, with the one before them
    at the base level, because that search is much smaller. The fifth
    sample is opened only for a pair that four cannot rank.
    """

    def __init__(self, tables, predecessor, base):
        self.cheap = [tables[8 * predecessor[s] + s] for s in range(model.STATES)]
        self.priors = np.array(tables[model.LEVEL_ENTRIES:])
        palette = sorted(set(self.cheap + [base]))
        full = np.array(list(itertools.product(palette, repeat=RANK_TAIL)))
        self.short = full[full[:, 0] == base]
        self.full = full
        self.paths = []
        for state in range(model.STATES):
            chain = [state]
            for _ in range(RANK_TAIL):
                chain.append(predecessor[chain[-1]])
            self.paths.append(chain[::-1])

    def totals(self, combos, relative):
        squares = np.minimum((combos[:, :, None] - np.array(self.cheap)[None, None, :]) ** 2, 255)
        totals = np.zeros((len(combos), model.STATES))
        for state, chain in enumerate(self.paths):
            totals[:, state] = relative[chain[0]]
            for step, visited in enumerate(chain[1:]):
                totals[:, state] += squares[:, step, visited] + self.priors[visited]
        return totals

    def choose(self, generator, relative, pending):
        """Samples that rank a pending pair, or else tight random ones."""
        for combos in (self.short, self.full):
            totals = self.totals(combos, relative)
            ranks = np.argsort(totals + np.arange(model.STATES) * 1e-3, axis=1, kind="stable")
            tight = totals.max(axis=1) - totals.min(axis=1) < RANK_SPREAD
            for pair in generator.sample(sorted(pending), len(pending)):
                fits = np.nonzero(tight & (ranks[:, 0] == pair[0]) & (ranks[:, 1] == pair[1]))[0]
                if len(fits):
                    return combos[fits[generator.randrange(len(fits))]]
        totals = self.totals(self.short, relative)
        fits = np.nonzero(totals.max(axis=1) - totals.min(axis=1) < RANK_SPREAD)[0]
        return self.short[fits[generator.randrange(len(fits))] if len(fits) else 0]


def ranked_samples(generator, tables, predecessor, base, windows, depth):
    """Samples that rank every ordered pair of states first and second, per tile."""
    branch_rows = model.branch_metric_table(tables)
    ranker = Ranker(tables, predecessor, base)
    symbols = 64 * windows
    samples = [base] * symbols
    pending = {tile: set() for tile in range(model.TILES)}
    metrics = {}
    survivors = {}
    for symbol in range(-model.ACQUISITION_STEPS, symbols):
        owner = trace_owner(symbol + RANK_TAIL - 1, depth)
        if symbol >= 0 and owner is not None and owner < windows:
            tile = owner % model.TILES
            if not pending[tile]:
                pending[tile] = {(a, b) for a in range(8) for b in range(8) if a != b}
            combo = ranker.choose(generator, model.relative_metrics(metrics[owner]), pending[tile])
            for step in range(RANK_TAIL):
                samples[symbol + step] = int(combo[step])

        # Every window that holds this symbol takes one ACS step
        for window in ((symbol + 16) // 64, (symbol + 16) // 64 - 1):
            first = 64 * window - model.ACQUISITION_STEPS
            if window < 0 or not first <= symbol < first + model.WINDOW_STEPS:
                continue
            if symbol == first:
                metrics[window] = [0] * model.STATES
                survivors[window] = []
            sample = samples[symbol] if symbol >= 0 else 0
            metrics[window], decisions = model.acs_step(metrics[window], branch_rows[sample + 128])
            survivors[window].append(decisions)

        # A pair counts only if the best trace meets no other within the group
        owner = trace_owner(symbol, depth)
        if owner is not None and owner < windows and pending[owner % model.TILES]:
            relative = model.relative_metrics(metrics[owner])
            ranking = sorted(range(model.STATES), key=lambda state: (relative[state], state))
            ends = list(range(model.STATES))
            for decisions in survivors[owner][:-depth - model.GROUP_STEPS:-1]:
                ends = [decisions[state] for state in ends]
            if ends.count(ends[ranking[0]]) == 1:
                pending[owner % model.TILES].discard((ranking[0], ranking[1]))
    return samples


# Runs

class Run:
    """Builds the ops, the sample vectors and the model of one bench run."""

    def __init__(self, name, title, seed):
        self.name = name
        self.title = title
        self.random = random.Random(seed)
        self.ops = []
        self.model = model.Mlse()
        self.vectors = [None]
        self.requirements = []
        self.nominal_window = 0

    def op(self, code, a=0, b=0, c=0, d=0):
        self.ops.append((code, a, b, c, d))

    @property
    def epoch(self):
        return len(self.vectors) - 1

    # resets

    def reset(self, core=MINIMUM, axi=0, vector=None, cut=None, timed=True):
        """Reset one domain or both. A core reset starts a new epoch.

        The cut is the first window that never starts, None when no roll-out
        is open. A timed reset is checked against the planned point of its
        cut window.
        """
        length = 0
        if core:
            self.model.core_reset(cut)
            self.vectors.append(vector)
            if vector is not None:
                self.model.stream(*vector)
                length = len(vector[0])
        check = cut if core and timed and cut is not None else NONE
        self.op(RESET, core, axi, length, check)

    def reset_at_window(self, window, vector):
        self.op(WAIT_RESET_POINT, window, 0)
        self.reset(MINIMUM, 0, vector, cut=window)

    def reset_in_transfer(self, entry, value, offset, core, axi, vector=None):
        """Reset some cycles after the AXI side accepts a table write, or before it."""
        if offset >= 0:
            self.write_entry(entry, value, post=True)
            self.op(WAIT_WRITES, 0)
            self.op(WAIT_AFTER_ACCEPT, offset)
            self.reset(core, axi, vector)
            return
        self.op(ASSERT_RESET, core, axi)
        if offset < -1:
            self.op(WAIT_CYCLES, -offset - 1)
        self.write_entry(entry, value, post=True)
        length = 0
        if core:
            self.model.core_reset(None)
            self.vectors.append(vector)
            if vector is not None:
                self.model.stream(*vector)
                length = len(vector[0])
        self.op(RELEASE_RESET, core, axi, length)

    def drop_offer(self, address, value, later, bus=None, window=None, read=False):
        """Offer a write or read with ready low, cut it with an AXI reset and drop it.

        The bus is the address, data and strobes that the master drives while
        in reset, or None when it holds the offer's. A window places the
        offer where a swap for that window would be. The model never sees
        the write.
        """
        if bus is not None:
            self.op(RESET_BUS, *bus)
        flags = (LATER if later else 0) | (READ_OFFER if read else 0)
        self.op(DROP_OFFER, address, value & 0xFFFFFFFF, NONE if window is None else window, flags)

    # register accesses

    def write(self, address, value, post=False, wstrb=0xF):
        word = address & ~3
        if wstrb & 1 and word < PRIOR_BASE + 32 and (word < 0x100 or word >= PRIOR_BASE):
            entry = word // 4 if word < PRIOR_BASE else 64 + (word - PRIOR_BASE) // 4
            self.model.write(entry, value)
        self.op(WRITE, address, value & 0xFFFFFFFF, wstrb, POST if post else 0)

    def write_entry(self, entry, value, post=True):
        self.write(entry_address(entry), value, post)

    def read(self, address, expected, mask=0xFFFFFFFF):
        self.op(READ, address, expected & 0xFFFFFFFF, mask)

    def read_entry(self, entry):
        self.read(entry_address(entry), readback(entry, self.model.shadow[entry]))

    def load(self, tables, entries=None):
        for entry in entries if entries is not None else range(model.TABLE_ENTRIES):
            self.write_entry(entry, tables[entry])
        self.op(WAIT_WRITES, 1)

    def swap(self, window, post=False):
        self.model.swap(window)
        self.op(SWAP, window, 0, 0, POST if post else 0)

    def swap_now(self, wait=True):
        """A swap whose window nobody checks, because no decision depends on it."""
        self.nominal_window += 100
        self.model.swap(self.nominal_window)
        self.op(SWAP, NOW, 0, 0, 0 if wait else POST)
        if wait:
            self.op(WAIT_HOLDOFF, 1, STATUS_REGISTER)

    def readback_all_tiles(self, entries):
        for tile in range(model.TILES):
            self.write(TILE_SELECT, tile)
            self.read(TILE_SELECT, tile)
            for entry in entries:
                self.read_entry(entry)
        self.write(TILE_SELECT, 0)

    # common sequences

    def start(self, tables):
        """Power up, load every tile with the tables and let the roll-out end."""
        self.reset(MINIMUM, MINIMUM)
        self.read(TILE_SELECT, 0)
        self.load(tables)
        self.swap_now()

    def channel_vector(self, cycles, tables, noise=4.0, valid=None):
        valid, samples, _ = channel_stream(self.random, cycles, tables, noise, valid)
        return valid, samples

    def open_window_samples(self, window):
        flat = [sample for lanes in self.model.current.samples for sample in lanes]
        first = 64 * window - 16
        return [flat[n] if 0 <= n < len(flat) else 0 for n in range(first, first + 112)]

    def require_difference(self, window, tables=None, rows=None, exact=True, epoch=None):
        """The window must decide differently under other tables or arithmetic."""
        epoch = self.epoch if epoch is None else epoch
        self.requirements.append((epoch, window, tables, rows, exact))

    def find_change(self, tables, window):
        """An entry and value that change the decisions of a window of the open epoch."""
        samples = self.open_window_samples(window)
        base = model.decode_window(samples, tables, self.model.depth)
        for _ in range(400):
            entry = self.random.randrange(model.TABLE_ENTRIES)
            if entry < 64:
                value = model.to_signed(tables[entry] + self.random.choice([-40, -25, 25, 40]), 8)
            else:
                value = 63 - tables[entry]
            changed = list(tables)
            changed[entry] = value
            if model.decode_window(samples, changed, self.model.depth) != base:
                return entry, value
        raise RuntimeError(f"{self.name}: no table change shows in window {window}")

    # output

    def check_requirements(self, epochs):
        for index, window, tables, rows, exact in self.requirements:
            epoch = epochs[index]
            flat = [sample for lanes in epoch.samples for sample in lanes]
            first = 64 * window - 16
            samples = [flat[n] if 0 <= n < len(flat) else 0 for n in range(first, first + 112)]
            actual = epoch.window_tables[window]
            other = model.decode_window(samples, tables or actual, self.model.depth,
                                        exact=exact, branch_rows=rows)
            if other == epoch.decisions[64 * window:64 * window + 64]:
                raise RuntimeError(f"{self.name}: epoch {index} window {window} "
                                   "does not show the difference it is meant to test")

    def files(self):
        self.op(END, 1 if self.name == "workload" else 0)
        epochs = self.model.finish()
        assert len(epochs) == len(self.vectors)
        self.check_requirements(epochs)
        stream_lines = []
        expect_lines = []
        for epoch, vector in zip(epochs, self.vectors):
            if vector is None:
                continue
            valid, samples = vector
            for cycle, (flag, lanes) in enumerate(zip(valid, samples)):
                word = sum((sample & 0xFF) << (8 * lane) for lane, sample in enumerate(lanes))
                stream_lines.append(f"{int(flag):x}{word:08x}")
                decided = epoch.decisions[4 * cycle:4 * cycle + 4]
                if all(state is not None for state in decided):
                    code = sum(state << (3 * lane) for lane, state in enumerate(decided))
                    expect_lines.append(f"{0x1000 | code:04x}")
                else:
                    expect_lines.append("0000")
        header = [f"// Generated by {COMMAND}, do not edit.",
                  f"// Run {self.name}: {self.title}."]
        op_lines = [f"{code:02x}_{a:08x}_{b:08x}_{c:08x}_{d:08x}"
                    for code, a, b, c, d in self.ops]
        return {
            f"{self.name}.ops.hex": header + ["// code, fields a to d"] + op_lines,
            f"{self.name}.stream.hex": header + ["// valid, lanes 3 to 0"]
                                       + (stream_lines or ["000000000"]),
            f"{self.name}.expect.hex": header + ["// check flag in bit 12, lanes 3 to 0"]
                                       + (expect_lines or ["0000"]),
        }


def moved_entry(tables, entry, step):
    """A value far from the entry's own, so that a lost write shows."""
    if entry < 64:
        return (tables[entry] + 50 + step) & 0xFF
    return (tables[entry] + 40 + step) & 0x3F


def table_a():
    return channel_tables(0.55, 3)


def table_b():
    return channel_tables(-0.35, 5, peak=100, mirror=True)


def random_tables(generator):
    return ([generator.randrange(-128, 128) for _ in range(64)]
            + [generator.randrange(64) for _ in range(8)])


def build_workload():
    run = Run("workload", "sustained four samples per cycle over 132 windows", 1)
    tables = table_a()
    run.start(tables)
    run.reset(vector=run.channel_vector(132 * 16, tables, noise=5.0))
    run.read_entry(10)
    return run


def build_gaps():
    run = Run("gaps", "gaps in smp_valid, with garbage in the invalid cycles", 2)
    tables = table_a()
    run.start(tables)
    cycles = 48 * 16
    valid = []
    while len(valid) < cycles:
        kind = run.random.random()
        if kind < 0.5:
            valid += [run.random.random() < 0.6 for _ in range(run.random.randrange(4, 40))]
        elif kind < 0.7:
            valid += [False] * run.random.randrange(1, 70)
        elif kind < 0.85:
            valid += [True] * run.random.randrange(1, 60)
        else:
            valid += [True, False] * run.random.randrange(1, 12)
    valid = valid[:cycles - 8] + [False] * 8
    run.reset(vector=run.channel_vector(cycles, tables, noise=4.0, valid=valid))
    run.read_entry(3)
    return run


def build_swap():
    run = Run("swap", "swaps between different tables, writes behind and after swaps", 3)
    first, second = table_a(), table_b()
    run.start(first)
    swap_window, pipelined_window, pending_window, final_window = 40, 54, 66, 94
    cycles = 16 * (final_window + 12)
    run.reset(vector=run.channel_vector(cycles, first, noise=4.0))
    run.read_entry(0)

    # Swap to very different tables, with a write waiting for the first ready cycle
    run.load(second)
    run.swap(swap_window)
    run.require_difference(swap_window, first)
    run.require_difference(swap_window - 1, second)
    entry, value = run.find_change(second, swap_window + 7)
    changed = list(second)
    changed[entry] = model.normalize_entry(entry, value)
    run.require_difference(swap_window + 7, changed)
    run.write_entry(entry, value, post=True)
    run.op(WAIT_WRITES, 1)
    run.op(CHECK_ACCEPT_AFTER, swap_window + 7)

    # Table write pipelined right behind a swap request
    shadow = list(run.model.shadow)
    run.swap(pipelined_window, post=True)
    entry, value = run.find_change(shadow, pipelined_window)
    changed = list(shadow)
    changed[entry] = model.normalize_entry(entry, value)
    run.require_difference(pipelined_window, changed)
    run.write_entry(entry, value, post=True)
    run.op(WAIT_WRITES, 1)
    run.op(CHECK_ACCEPT_AFTER, pipelined_window + 7)

    # Swap requested while one is pending, then a write behind both
    run.swap(pending_window, post=True)
    run.op(SWAP, NOW, 0, 0, POST)
    run.model.swap(None)
    run.op(WAIT_WRITES, 0)
    run.op(CHECK_ACCEPT_AFTER, pending_window + 7)
    shadow = list(run.model.shadow)
    entry, value = run.find_change(shadow, final_window)
    run.require_difference(final_window, shadow)
    run.write_entry(entry, value, post=True)
    run.op(WAIT_WRITES, 1)
    run.op(CHECK_ACCEPT_AFTER, pending_window + 15)
    run.swap(final_window)
    return run


def build_config():
    run = Run("config", "register map, back-to-back writes and read-back from every tile", 4)
    first = table_a()
    run.start(first)
    run.reset(vector=run.channel_vector(16 * 24, first))
    run.read_entry(5)
    run.op(WAIT_STREAM, 16 * 9)

    # All 72 entries back to back with bready held high
    run.load(random_tables(run.random))
    run.readback_all_tiles(range(model.TABLE_ENTRIES))

    # Field widths and byte strobes
    run.write(entry_address(7), 0x80)
    run.read(entry_address(7), 0xFFFFFF80)
    run.write(entry_address(64 + 2), 0xFF)
    run.read(entry_address(64 + 2), 0x3F)
    run.write(entry_address(9), 0x5A)
    run.write(entry_address(9), 0x12, wstrb=0xE)
    run.read(entry_address(9), 0x5A)
    run.write(entry_address(9), 0x34, wstrb=0x1)
    run.read(entry_address(9), 0x34)
    run.write(entry_address(3) + 2, 0x66)
    run.read(entry_address(3) + 3, 0x66)
    run.write(TILE_SELECT, 0xFD)
    run.read(TILE_SELECT, 5)
    run.read_entry(3)
    run.write(TILE_SELECT, 0)

    # Unmapped and read-only addresses
    for address in (0x120, 0x17C, 0x18C, 0x200, 0xFFC):
        run.write(address, 0xFFFFFFFF)
        run.read(address, 0)
    run.write(STATUS_REGISTER, 0xFFFFFFFF)
    run.read(STATUS_REGISTER, 0, 0x3)
    run.write(SWAP_REGISTER, 0)
    run.read(SWAP_REGISTER, 0, 0x1)
    run.read(STATUS_REGISTER, 0, 0x3)

    # A write and a read of one address presented together
    run.write(entry_address(20), 0x3C, post=True)
    run.read(entry_address(20), 0x3C)
    run.op(WAIT_WRITES, 1)

    # Response channel stalls
    run.op(STALLS, RANDOM_BREADY)
    entries = run.random.sample(range(model.TABLE_ENTRIES), 16)
    for entry in entries:
        run.write_entry(entry, run.random.randrange(256))
    run.op(WAIT_WRITES, 1)
    run.op(STALLS, 0)
    for entry in entries:
        run.read_entry(entry)

    # Hold-off seen through SWAP and STATUS
    run.swap_now(wait=False)
    run.op(WAIT_WRITES, 1)
    run.op(WAIT_HOLDOFF, 1, SWAP_REGISTER)
    run.read(STATUS_REGISTER, 0, 0x3)
    return run


def build_extremes():
    run = Run("extremes", "DR-1 metric wrap and DR-16 squarer differences", 5)
    wrap = wrap_tables()
    run.start(wrap)
    squarer_window = 40
    windows = squarer_window + 16
    values = wrap_samples(64 * squarer_window, run.random)

    # Squarer windows: each sample lands at a chosen distance from its branch level
    tables = table_a()
    previous = 3
    for _ in range(64 * (windows - squarer_window)):
        amplitude = shaped_amplitude(run.random)
        difference = run.random.choice([-16, -15, -5, -1, 0, 15, 16, -16, -1, -1])
        level = tables[8 * previous + amplitude]
        values.append(max(-128, min(127, level + difference)))
        previous = amplitude
    run.reset(vector=([True] * (16 * windows), pack_cycles(values)))
    run.read_entry(64)
    for window in range(1, squarer_window):
        run.require_difference(window, exact=False)

    run.load(tables)
    run.swap(squarer_window)
    wrong_rows = low_bit_square_rows(tables)
    for window in range(squarer_window + 1, windows):
        run.require_difference(window, tables, rows=wrong_rows)
    return run


def build_reset_core():
    run = Run("reset_core", "core reset alone in traffic and during table loading", 6)
    first, second = table_a(), table_b()
    run.start(first)
    run.reset(vector=run.channel_vector(16 * 24, first))
    run.read_entry(1)

    # Minimum-length core reset in the middle of traffic, then a write held off to window 7
    run.reset_at_window(20, run.channel_vector(16 * 24, first))
    run.write_entry(40, moved_entry(first, 40, 0), post=True)
    run.read_entry(2)
    run.op(WAIT_WRITES, 1)
    run.op(CHECK_ACCEPT_AFTER, 6)

    # Core reset while tables load, with no swap requested
    run.op(WAIT_STREAM, 16 * 9)
    for entry in range(model.TABLE_ENTRIES):
        run.write_entry(entry, second[entry])
    run.reset_at_window(16, run.channel_vector(16 * 44, first))
    run.read(entry_address(0), readback(0, second[0]))
    for window in range(8):
        run.require_difference(window, second)
    run.op(WAIT_WRITES, 1)
    run.swap(34)
    run.require_difference(34, first)

    # Core resets at every phase of the 16-cycle window issue, which finds
    # each tile at a different point of its window or emission every time
    cut = 44
    for offset in range(-7, 8):
        following = 10 + (offset + 7) % 8
        run.op(WAIT_RESET_POINT, cut, offset & 0xFFFFFFFF)
        run.reset(vector=run.channel_vector(16 * (following + 1), second), cut=cut,
                  timed=abs(offset) <= RESET_TOLERANCE)
        cut = following
    return run


def build_reset_swap():
    run = Run("reset_swap", "core reset at each window of a swap roll-out", 7)
    current = table_a()
    other = list(current)
    changed = [64 + state for state in range(8)] + run.random.sample(range(64), 8)
    for entry in changed:
        other[entry] = model.normalize_entry(entry, moved_entry(current, entry, 0))
    run.start(current)
    swap_window = 18
    run.reset(vector=run.channel_vector(16 * (swap_window + 3), current))
    run.read_entry(6)
    for loaded in range(1, 9):
        run.op(WAIT_STREAM, 16 * 9)
        run.load(other, changed)
        run.swap(swap_window)
        cut = swap_window + loaded
        run.reset_at_window(cut, run.channel_vector(16 * (swap_window + 8), other))
        run.read_entry(changed[0])
        for window in range(8):
            run.require_difference(window, current)
        current, other = other, current
    run.op(WAIT_STREAM, 16 * 9)
    run.write_entry(71, 17, post=False)
    run.read_entry(71)
    return run


def transfer_sweep(run, tables, core, axi):
    """A reset in each cycle around a table write, each followed by an access.

    A write presented during a reset can be accepted only after it, so the
    first access reads an entry written earlier, and the new entry is read
    once every write has its response.
    """
    chosen = run.random.sample(range(model.TABLE_ENTRIES), len(TRANSFER_OFFSETS) + 1)
    settled, entries = chosen[0], chosen[1:]
    for offset, entry in zip(TRANSFER_OFFSETS, entries):
        vector = None
        if core:
            run.op(WAIT_STREAM, 16 * 8 + 8)
            vector = run.channel_vector(16 * 10, tables)
        run.reset_in_transfer(entry, moved_entry(tables, entry, offset), offset, core, axi, vector)
        if not core and offset % 2:
            run.write(TILE_SELECT, offset % 8, post=True)
            run.read(TILE_SELECT, offset % 8)
        run.read_entry(settled)
        run.op(WAIT_WRITES, 1)
        run.read_entry(entry)
        settled = entry
    return entries


def build_reset_axi():
    run = Run("reset_axi", "AXI reset alone in traffic and in each cycle of a transfer", 8)
    first = table_a()
    run.start(first)
    run.reset(vector=run.channel_vector(16 * 48, first))
    run.read_entry(0)
    run.op(WAIT_STREAM, 16 * 9)

    # Minimum-length AXI reset with the stream running
    run.write(TILE_SELECT, 5)
    run.reset(0, MINIMUM)
    run.read(TILE_SELECT, 0)

    # AXI reset in each cycle around a table write
    entries = transfer_sweep(run, first, 0, MINIMUM)
    final_window = 16
    run.reset(vector=run.channel_vector(16 * (final_window + 10), first))
    run.read_entry(entries[-1])
    run.swap(final_window)
    run.require_difference(final_window, first)
    run.readback_all_tiles(entries)

    # AXI reset in each cycle after an accepted swap request, each swap
    # changing the decisions of its first window so that a lost one shows
    spacing = 12
    offsets = range(10)
    run.reset(vector=run.channel_vector(16 * (16 + spacing * len(offsets) + 8), first))
    for index, offset in enumerate(offsets):
        window = 16 + spacing * index
        current = list(run.model.shadow)
        entry, value = run.find_change(current, window)
        run.write_entry(entry, value)
        for entry in run.random.sample(range(model.TABLE_ENTRIES), 2):
            run.write_entry(entry, moved_entry(current, entry, offset))
        run.op(WAIT_WRITES, 1)
        run.swap(window, post=True)
        run.op(WAIT_WRITES, 0)
        run.op(WAIT_AFTER_ACCEPT, offset)
        run.reset(0, MINIMUM)
        run.require_difference(window, current)
    return run


def build_reset_both():
    run = Run("reset_both", "both resets from a random state and in each cycle of a transfer", 9)
    first = table_a()

    # Random start: traffic, random tables and a swap cut by both resets
    run.reset(MINIMUM, MINIMUM)
    run.read(TILE_SELECT, 0)
    start_tables = random_tables(run.random)
    run.load(start_tables)
    run.nominal_window += 100
    run.model.swap(run.nominal_window)
    run.op(SWAP, NOW, 0, 0, POST)
    for entry in run.random.sample(range(model.TABLE_ENTRIES), 6):
        run.write_entry(entry, run.random.randrange(256))
    run.op(WAIT_CYCLES, 40)
    run.reset(MINIMUM, MINIMUM, run.channel_vector(16 * 14, first),
              cut=run.nominal_window + 2, timed=False)
    run.read(TILE_SELECT, 0)
    for window in range(8):
        run.require_difference(window, first)
    run.op(WAIT_WRITES, 1)

    run.load(first)
    run.swap_now()
    run.reset(MINIMUM, MINIMUM, run.channel_vector(16 * 14, first))
    run.read_entry(0)

    # Both resets in each cycle around a table write
    entries = transfer_sweep(run, first, MINIMUM, MINIMUM)

    final_window = 16
    run.reset(vector=run.channel_vector(16 * (final_window + 10), first))
    run.read_entry(entries[0])
    run.swap(final_window)
    run.require_difference(final_window, first)
    run.readback_all_tiles(entries)
    return run


def build_reset_transfer():
    run = Run("reset_transfer", "core reset in each cycle of a table write transfer", 10)
    first = table_a()
    run.start(first)
    run.reset(vector=run.channel_vector(16 * 14, first))
    run.read_entry(0)
    entries = transfer_sweep(run, first, MINIMUM, 0)

    final_window = 16
    run.reset(vector=run.channel_vector(16 * (final_window + 10), first))
    run.read_entry(entries[-1])
    run.swap(final_window)
    run.require_difference(final_window, first)
    run.readback_all_tiles(entries)
    return run


# Offers dropped at an AXI reset, as (later, bus entry). Later asserts the
# reset one clk cycle after the edge that registers the valids. The bus entry
# is what the master addresses in reset (None holds the offer, and "swap"
# drives another swap request). Reads are listed as (address, later, bus
# address).
WRITE_OFFERS = [(False, 51), (True, 64 + 3), (False, None), (True, None)]
READ_OFFERS = [(entry_address(50), False, entry_address(64 + 3)), (entry_address(50), True, entry_address(51)),
               (STATUS_REGISTER, False, None), (STATUS_REGISTER, True, TILE_SELECT)]
SWAP_OFFERS = [(False, "swap"), (True, 12), (False, None), (True, None)]


def build_reset_offer():
    run = Run("reset_offer", "writes, reads and swaps offered with ready low and dropped at an AXI reset", 13)
    first, second = table_a(), table_b()
    run.start(first)
    swap_windows = [58 + 8 * index for index in range(len(SWAP_OFFERS))]
    run.reset(vector=run.channel_vector(16 * (swap_windows[-1] + 6), first))
    run.read_entry(0)
    run.op(WAIT_STREAM, 16 * 9)

    # Table writes
    offered = 50
    for later, bus_entry in WRITE_OFFERS:
        run.write_entry(offered, 0xA4, post=False)
        bus = None
        if bus_entry is not None:
            bus = (entry_address(bus_entry), moved_entry(run.model.shadow, bus_entry, 3), 0x1)
        run.drop_offer(entry_address(offered), 0x39, later, bus)
        run.read_entry(offered)
        if bus_entry is not None:
            run.read_entry(bus_entry)

    # Reads of a table entry and of STATUS
    for address, later, bus_address in READ_OFFERS:
        run.drop_offer(address, 0, later, None if bus_address is None else (bus_address, 0, 0), read=True)
        for following in (address, bus_address):
            if following == STATUS_REGISTER:
                run.read(STATUS_REGISTER, 0, 0x3)
            elif following == TILE_SELECT:
                run.read(TILE_SELECT, 0)
            elif following is not None:
                run.read_entry(address_entry(following))

    # Swaps with half of table B in the shadows
    half = run.random.sample(range(model.TABLE_ENTRIES), model.TABLE_ENTRIES // 2)
    run.load(second, half)
    shadow = list(run.model.shadow)
    for window, (later, bus_entry) in zip(swap_windows, SWAP_OFFERS):
        bus = None
        if bus_entry == "swap":
            bus = (SWAP_REGISTER, 3, 0x1)
        elif bus_entry is not None:
            bus = (entry_address(bus_entry), moved_entry(shadow, bus_entry, 5), 0x3)
        run.drop_offer(SWAP_REGISTER, 1, later, bus, window=window)
        run.read(SWAP_REGISTER, 0, 0x1)
        if bus_entry not in (None, "swap"):
            run.read_entry(bus_entry)
        for following in range(window, window + 3):
            run.require_difference(following, shadow)

    run.readback_all_tiles([offered, 51, 64 + 3, 12])
    return run


def build_random():
    run = Run("random", "random tables, the last with repeated levels and equal priors", 11)
    tables = [random_tables(run.random), random_tables(run.random),
              repeated_tables(run.random, 5, equal_priors=True)]
    swap_windows = [112, 208]
    windows = 256
    run.start(tables[0])
    values = [run.random.randrange(-128, 128) for _ in range(64 * windows)]
    run.reset(vector=([True] * (16 * windows), pack_cycles(values)))

    # Later tables loaded with both response channels stalling at random
    run.op(STALLS, RANDOM_BREADY | RANDOM_RREADY)
    for index, window in enumerate(swap_windows, start=1):
        run.read_entry(run.random.randrange(model.TABLE_ENTRIES))
        run.load(tables[index])
        run.swap(window)
        run.require_difference(window, tables[index - 1])
    for entry in run.random.sample(range(model.TABLE_ENTRIES), 8):
        run.read_entry(entry)
    run.op(STALLS, 0)
    return run


def build_best_state():
    run = Run("best_state", "every pair of states ranked first and second at a trace point", 12)
    base = run.random.randrange(-20, 21)
    tables, predecessor = cycle_tables(run.random, base)
    windows = 20 * model.TILES
    run.start(tables)
    values = ranked_samples(run.random, tables, predecessor, base, windows, run.model.depth)
    run.reset(vector=([True] * (16 * windows), pack_cycles(values)))
    run.read_entry(8 * predecessor[0])
    return run


BUILDERS = [build_workload, build_gaps, build_swap, build_config, build_extremes,
            build_reset_core, build_reset_swap, build_reset_axi, build_reset_both,
            build_reset_transfer, build_reset_offer, build_random, build_best_state]


def generate(folder):
    names = []
    for builder in BUILDERS:
        run = builder()
        for name, lines in run.files().items():
            (folder / name).write_text("\n".join(lines) + "\n")
        names.append(run.name)
    (folder / "runs.txt").write_text(
        f"# Generated by {COMMAND}, do not edit.\n" + "\n".join(names) + "\n")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with tests/cases")
    arguments = parser.parse_args()
    if not arguments.check:
        CASES.mkdir(parents=True, exist_ok=True)
        for name in generate(CASES):
            print(name)
        return 0
    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch))
        stale = [path.name for path in sorted(Path(scratch).iterdir())
                 if not (CASES / path.name).exists()
                 or (CASES / path.name).read_text() != path.read_text()]
    if stale:
        print("stale vectors: " + " ".join(stale))
        return 1
    print("vectors up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
