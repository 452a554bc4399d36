#!/usr/bin/env python3
"""Floorplan of mlse_tile or mlse_top, sized from the synthesized netlist and the LEFs."""

import argparse
import math
import pathlib
import re
import sys

# Rows and sites of asap7sc7p5t
ROW = 0.270
SITE = 0.054

TILE_UTILIZATION = 0.52
FENCE_UTILIZATION = 0.52
TRACEBACK_MIN_WIDTH = 5.4
CORE_MARGIN = 1.08

TOP_UTILIZATION = 0.50
CHANNEL_LIMIT = 12.0
# Tiles sit on a grid that keeps their M4 and M5 pins on the top's tracks
MACRO_GRID_X = 0.432
MACRO_GRID_Y = 2.16
TOP_MARGIN = 2.16
NORTH_STRIP = 10.8
SRAM_PIN_ROOM = 8.64
SRAM_GAP = 4.32

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def read_lefs(paths):
    """Sizes of every MACRO in the LEFs: {name: (width, height, class)}."""
    macros = {}
    for path in paths:
        name = None
        size = None
        kind = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, size, kind = words[1], None, None
            elif name and words[0] == "CLASS" and kind is None:
                kind = words[1].rstrip(";")
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                macros[name] = (size[0], size[1], kind)
                name = None
    return macros


def read_netlist(path):
    """{module: [(master, instance)]} of a Yosys netlist, and the module order."""
    modules = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        found = MODULE.match(line)
        if found:
            current = found.group(1).lstrip("\\")
            modules[current] = []
            continue
        found = INSTANCE.match(line)
        if current and found and found.group(1) not in KEYWORDS:
            modules[current].append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
    return modules


def scan_master(master):
    """The scan flop that replaces a plain flop after the floorplan."""
    found = re.match(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", master)
    if not found:
        return master
    edge, drive, vt = found.groups()
    return f"SDF{edge}x{drive}_ASAP7_75t_{vt}"


def flatten(modules, top, cells, prefix=""):
    """Every leaf cell below top as (full instance name, master)."""
    leaves = []
    for master, name in modules[top]:
        full = prefix + name
        if master in modules:
            leaves += flatten(modules, master, cells, full + "/")
        elif master in cells:
            leaves.append((full, master))
        else:
            sys.exit(f"floorplan.py: {master} ({full}) is in no LEF")
    return leaves


def area_of(leaves, cells, prefix=None):
    total = 0.0
    for name, master in leaves:
        if prefix and not name.startswith(prefix):
            continue
        width, height, _ = cells[scan_master(master)]
        total += width * height
    return total


def tile_plan(leaves, cells):
    total = area_of(leaves, cells)
    srf = area_of(leaves, cells, "u_srf/")
    traceback = area_of(leaves, cells, "u_traceback/")

    side = snap_up(math.sqrt(total / TILE_UTILIZATION), ROW)
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + side, CORE_MARGIN + side)
    die = (0.0, 0.0, side + 2 * CORE_MARGIN, side + 2 * CORE_MARGIN)

    # Four columns over the core's full height: BMU with the configuration,
    # ACS, the SRF fence, and the traceback fence against the east edge.
    # Both fences span the whole height, so that the ACS, and nothing of the
    # traceback, is left to line the SRF's west side.
    fence_width = snap_up(srf / (FENCE_UTILIZATION * side), SITE)
    east_width = snap_up(max(traceback / (FENCE_UTILIZATION * side), TRACEBACK_MIN_WIDTH), SITE)
    fence_east = core[2] - east_width
    fence = (fence_east - fence_width, core[1], fence_east, core[3])
    traceback_fence = (fence_east, core[1], core[2], core[3])
    if fence[0] < core[0] + side / 3:
        sys.exit("floorplan.py: the SRF fence leaves too little room for the BMU and the ACS")

    return {
        "die": die,
        "core": core,
        "utilization": total / (side * side),
        "cell_area": total,
        "srf_fence": fence,
        "traceback_fence": traceback_fence,
        "macros": [],
    }


def index_of(name, word):
    """The number after word in an instance name, else its first number."""
    found = re.search(word + r"_?(\d+)", name) or re.search(r"(\d+)", name)
    if not found:
        sys.exit(f"floorplan.py: no index in {name}")
    return int(found.group(1))


def top_plan(leaves, cells):
    blocks = [(name, master) for name, master in leaves if cells[master][2] == "BLOCK"]
    tiles = sorted((index_of(name, "tile"), name, master) for name, master in blocks if "tile" in master)
    feeders = sorted((index_of(name, "feeder"), name, master) for name, master in blocks if "feeder" in name)
    reorders = sorted((index_of(name, "reorder"), name, master) for name, master in blocks if "reorder" in name)
    if len(tiles) != 8 or len(feeders) != 4 or len(reorders) != 2:
        sys.exit(f"floorplan.py: expected 8 tiles, 4 feeders and 2 reorder SRAMs, found {len(tiles)}, {len(feeders)}, {len(reorders)}")

    tile_width, tile_height, _ = cells[tiles[0][2]]
    sram_width, sram_height, _ = cells[feeders[0][2]]
    logic = area_of([(n, m) for n, m in leaves if cells[m][2] != "BLOCK"], cells)

    # Two rows of four tiles, channels at most 12 um
    pitch_x = snap_down(tile_width + CHANNEL_LIMIT, MACRO_GRID_X)
    pitch_y = snap_down(tile_height + CHANNEL_LIMIT, MACRO_GRID_Y)
    south = TOP_MARGIN
    north_row = south + pitch_y
    height = snap_up(north_row + tile_height + NORTH_STRIP, MACRO_GRID_Y)

    # The west strip holds the feeders and most of the top's logic,
    # the east strip the reorder SRAMs, the collectors and the output stage.
    west_logic = 0.6 * logic / (TOP_UTILIZATION * height)
    east_logic = 0.3 * logic / (TOP_UTILIZATION * height)
    first_column = snap_up(TOP_MARGIN + sram_width + SRAM_PIN_ROOM + west_logic, MACRO_GRID_X)
    last_column = first_column + 3 * pitch_x
    width = snap_up(last_column + pitch_x + east_logic + SRAM_PIN_ROOM + sram_width + TOP_MARGIN, MACRO_GRID_X)

    macros = []
    for number, name, _ in tiles:
        column, south_row = divmod(number, 2)
        y = south if south_row else north_row
        macros.append((name, "R0", first_column + column * pitch_x, y))

    # Feeders face east, stacked about the channel between the rows
    channel_middle = south + tile_height + (pitch_y - tile_height) / 2
    stack = 4 * sram_height + 3 * SRAM_GAP
    bottom = snap_down(channel_middle - stack / 2, MACRO_GRID_Y)
    for number, name, _ in feeders:
        y = bottom + (3 - number) * snap_up(sram_height + SRAM_GAP, MACRO_GRID_Y)
        macros.append((name, "MY", TOP_MARGIN, y))

    # Reorder SRAMs face west, each beside its row and against the channel
    east = snap_down(width - TOP_MARGIN - sram_width, MACRO_GRID_X)
    for number, name, _ in reorders:
        y = north_row if number == 0 else snap_down(south + tile_height - sram_height, MACRO_GRID_Y)
        macros.append((name, "R0", east, y))

    return {
        "die": (0.0, 0.0, width, height),
        "core": (CORE_MARGIN, CORE_MARGIN, width - CORE_MARGIN, height - CORE_MARGIN),
        "utilization": logic / (width * height - sum(w * h for w, h, _ in (cells[m] for _, m in blocks))),
        "cell_area": logic,
        "west_strip": first_column,
        "channel_x": pitch_x - tile_width,
        "channel_y": pitch_y - tile_height,
        "macros": macros,
    }


def write_if_changed(path, text):
    path = pathlib.Path(path)
    if path.exists() and path.read_text() == text:
        return False
    path.write_text(text)
    return True


def numbers(values):
    return " ".join(f"{value:.3f}" for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_lefs(args.lef)
    modules = read_netlist(args.netlist)
    top = "mlse_tile" if args.level == "tile" else "mlse_top"
    if top not in modules:
        sys.exit(f"floorplan.py: {top} is not in {args.netlist}")
    leaves = flatten(modules, top, cells)

    plan = tile_plan(leaves, cells) if args.level == "tile" else top_plan(leaves, cells)

    make = (f"export DIE_AREA = {numbers(plan['die'])}\n"
            f"export CORE_AREA = {numbers(plan['core'])}\n")
    tcl = [f"set floorplan(die) {{{numbers(plan['die'])}}}",
           f"set floorplan(core) {{{numbers(plan['core'])}}}",
           f"set floorplan(utilization) {plan['utilization']:.4f}",
           f"set floorplan(cell_area) {plan['cell_area']:.1f}"]
    if "srf_fence" in plan:
        tcl.append(f"set floorplan(srf_fence) {{{numbers(plan['srf_fence'])}}}")
        tcl.append(f"set floorplan(traceback_fence) {{{numbers(plan['traceback_fence'])}}}")
    if "west_strip" in plan:
        tcl.append(f"set floorplan(west_strip) {plan['west_strip']:.3f}")
    if "channel_x" in plan:
        tcl.append(f"set floorplan(channel_x) {plan['channel_x']:.3f}")
        tcl.append(f"set floorplan(channel_y) {plan['channel_y']:.3f}")
    tcl.append("set floorplan(macros) {")
    for name, orient, x, y in plan["macros"]:
        # OpenDB keeps the brackets of escaped Verilog names with a backslash
        name = name.replace("[", "\\[").replace("]", "\\]")
        tcl.append(f"  {{{{{name}}} {orient} {x:.3f} {y:.3f}}}")
    tcl.append("}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    changed = write_if_changed(out / "floorplan.mk", make)
    changed |= write_if_changed(out / "floorplan.tcl", "\n".join(tcl) + "\n")
    print(f"{args.level}: die {numbers(plan['die'])}, utilization {plan['utilization']:.3f}"
          + (" (changed)" if changed else ""))


if __name__ == "__main__":
    main()
