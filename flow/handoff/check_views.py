#!/usr/bin/env python3
"""Hand-off Liberty and LEF views against the layout and the documents."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DESIGNS = {"tile": "mlse_tile", "top": "mlse_top"}
CORNERS = {"SS": "slow", "FF": "fast", "TT": "typical"}
EDGES = ("west", "east", "north", "south", "none")
SRAM = "fakeram7_128x64"
LIMIT_PS = 1.0

# Sinks of each level's clock tree figures. The tile's view keeps the figures
# of write_timing_model, over every register. The top's are written again
# over the registers that launch or capture a port's paths, a tile's clk
# pin counting with the tile's own tree, because the tool drops that tree.
TREE_SINKS = {"tile": "every", "top": "ports"}


class Failed(Exception):
    pass


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'[ \t\r]*(?:(\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Failed(f"cannot read Liberty text at '{text[position:position + 30]}'")
            return
        position = match.end()
        newline, string, mark, word = match.groups()
        if newline is not None:
            yield ("newline", "")
        elif string is not None:
            yield ("string", string[1:-1])
        elif mark is not None:
            yield ("mark", mark)
        elif word is not None:
            yield ("word", word)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Failed(f"no {path}")
    tokens = list(liberty_tokens(path.read_text()))
    position = 0

    def take(lines=False):
        nonlocal position
        while not lines and position < len(tokens) and tokens[position][0] == "newline":
            position += 1
        if position >= len(tokens):
            raise Failed(f"{path}: ends inside a statement")
        position += 1
        return tokens[position - 1]

    def statement(parent):
        nonlocal position
        name = take()[1]
        mark = take()[1]
        if mark == ":":
            value = []
            while True:
                kind, text = take(lines=True)
                if (kind, text) == ("mark", ";") or kind == "newline":
                    break
                value.append(text)
            parent.attributes[name] = " ".join(value)
            return
        if mark != "(":
            raise Failed(f"{path}: '{mark}' after {name}")
        arguments = []
        while True:
            token = take()
            if token == ("mark", ")"):
                break
            if token != ("mark", ","):
                arguments.append(token[1])
        while position < len(tokens) and tokens[position][0] == "newline":
            position += 1
        following = tokens[position] if position < len(tokens) else ("mark", ";")
        if following == ("mark", "{"):
            position += 1
            group = Group(name, arguments)
            while True:
                while position < len(tokens) and tokens[position][0] == "newline":
                    position += 1
                if position >= len(tokens):
                    raise Failed(f"{path}: group {name} not closed")
                if tokens[position] == ("mark", "}"):
                    break
                statement(group)
            position += 1
            parent.groups.append(group)
            return
        if following == ("mark", ";"):
            position += 1
        parent.attributes.setdefault(name, arguments)

    top = Group("file", [])
    while True:
        while position < len(tokens) and (tokens[position][0] == "newline" or tokens[position] == ("mark", ";")):
            position += 1
        if position >= len(tokens):
            break
        statement(top)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise Failed(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(group, table):
    found = []
    for item in group.find(table):
        values = item.attributes.get("values")
        if values is None:
            raise Failed(f"{table} without values")
        for row in values:
            found += [float(value) for value in row.replace(",", " ").split()]
    return found


def liberty_pins(cell):
    pins = {}
    for group in cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]:
        for name in group.arguments:
            pins[name] = group
    return pins


def time_scale(library, path):
    unit = library.attributes.get("time_unit", "").strip()
    scales = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
    if unit not in scales:
        raise Failed(f"{path}: time_unit {unit or 'missing'}")
    return scales[unit]


def tree_paths(pin, scale, where):
    paths = {}
    for timing in pin.find("timing"):
        kind = timing.attributes.get("timing_type", "").strip()
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                values = numbers(timing, table)
                if not values:
                    raise Failed(f"{where}: {kind} has no {table}")
                paths[(kind[:3], edge)] = min(values) * scale if kind.startswith("min") else max(values) * scale
    return paths


# Layout facts from OpenSTA

def read_facts(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Failed(f"no {path}")
    facts = {"clock": {}, "ports": {}, "macro": [], "port": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 6:
            facts["clock"][(fields[1], fields[2])] = (float(fields[3]), float(fields[4]), int(fields[5]))
        elif fields[0] == "ports" and len(fields) == 6:
            facts["ports"][(fields[1], fields[2])] = (None, None, 0) if fields[5] == "0" else (
                float(fields[3]), float(fields[4]), int(fields[5]))
        elif fields[0] == "macro" and len(fields) == 9:
            facts["macro"].append((fields[1], fields[2], fields[3], fields[4], float(fields[5]), float(fields[6]),
                                   int(fields[7]), fields[8] == "1"))
        elif fields[0] == "port" and len(fields) == 5:
            facts["port"][fields[1]] = (fields[2], fields[3])
            facts.setdefault("passes", {})[fields[1]] = [] if fields[4] == "-" else fields[4].split(",")
        else:
            raise Failed(f"{path}: cannot read '{line}'")
    if not facts["clock"] or not facts["port"]:
        raise Failed(f"{path}: no clocks or no ports")
    if set(facts["ports"]) != set(facts["clock"]):
        raise Failed(f"{path}: registers at the ports not given for every clock edge")
    return facts


def expected_tree(facts, clock, edge, macro_trees, sinks):
    """Earliest and latest arrival over the level's registers, the registers inside its macros and the
    clock pins of macros without a tree, each with the sink that sets it. With sinks "ports", only the
    registers and macros that launch or capture a port's paths count."""
    earliest, latest, count = facts["clock" if sinks == "every" else "ports"][(clock, edge)]
    first, last = "registers", "registers"
    if earliest is None:
        earliest, latest = float("inf"), float("-inf")
    for name, macro_edge, cell, pin, early, late, beside, at_port in facts["macro"]:
        if name != clock or macro_edge != edge or (sinks == "ports" and not at_port):
            continue
        count += 1
        inside = macro_trees.get(cell, {})
        if early + inside.get(("min", edge), 0.0) < earliest:
            earliest, first = early + inside.get(("min", edge), 0.0), cell
        if late + inside.get(("max", edge), 0.0) > latest:
            latest, last = late + inside.get(("max", edge), 0.0), cell
    if count == 0:
        raise Failed(f"{clock} reaches no register{' at a port' if sinks == 'ports' else ''} on its {edge} edge")
    return earliest, latest, first, last, count


def check_liberty(design, path, facts, power, macro_trees, clocks, estimates, sinks):
    failures = []
    notes = []
    counts = {}
    if not path.is_file() or path.stat().st_size == 0:
        return [f"no {path}"], notes, counts
    library = parse_liberty(path)
    scale = time_scale(library, path)
    cells = [cell for cell in library.find("cell") if cell.arguments == [design]]
    if len(cells) != 1:
        return [f"{path}: no cell {design}"], notes, counts
    pins = liberty_pins(cells[0])

    related = set()
    for pin in pins.values():
        for timing in pin.find("timing"):
            related.update(timing.attributes.get("related_pin", "").split())

    for name in pins:
        if name not in facts["port"] and name not in power:
            failures.append(f"{path.name}: pin {name} is no port of the netlist")
    for port, (direction, state) in sorted(facts["port"].items()):
        pin = pins.get(port)
        if pin is None:
            failures.append(f"{path.name}: no pin {port}")
            continue
        if pin.attributes.get("direction", "").strip() != direction:
            failures.append(f"{path.name}: {port} is {pin.attributes.get('direction')}, the netlist's is {direction}")
        if pin.find("timing") or port in related:
            continue
        if state == "connected":
            failures.append(f"{path.name}: {port} has no arc or constraint")
        else:
            notes.append(port)

    for clock in clocks:
        pin = pins.get(clock)
        where = f"{path.name}: {clock}"
        if pin is None:
            continue
        if pin.attributes.get("clock", "").strip() != "true":
            failures.append(f"{where} is not a clock pin")
        paths = tree_paths(pin, scale, where)
        for edge in ("rise", "fall"):
            if (clock, edge) not in facts["clock"]:
                failures.append(f"{where}: the layout's facts have no {edge} edge")
                continue
            if ("min", edge) in paths and ("max", edge) in paths and paths[("max", edge)] < paths[("min", edge)]:
                failures.append(f"{where}: max_clock_tree_path {edge} {paths[('max', edge)]:.3f} ps is below "
                                f"min_clock_tree_path {paths[('min', edge)]:.3f} ps")
            try:
                earliest, latest, first, last, count = expected_tree(facts, clock, edge, macro_trees, sinks)
            except Failed as error:
                failures.append(f"{where}: {error}")
                continue
            counts[clock] = max(counts.get(clock, 0), count)
            for side, sink in (("min", first), ("max", last)):
                if sink == SRAM:
                    estimates.add(f"{side}_clock_tree_path of {clock} ({edge}) is an SRAM clock pin's arrival")
            for side, figure in (("min", earliest), ("max", latest)):
                if (side, edge) not in paths:
                    failures.append(f"{where}: no {side}_clock_tree_path {edge}")
                elif abs(paths[(side, edge)] - figure) > LIMIT_PS:
                    failures.append(f"{where}: {side}_clock_tree_path {edge} {paths[(side, edge)]:.3f} ps, "
                                    f"the layout's {'earliest' if side == 'min' else 'latest'} arrival at "
                                    f"{'a register' if sinks == 'every' else 'a register at a port'} "
                                    f"is {figure:.3f} ps ({first if side == 'min' else last})")
        # An output arc from the clock starts with the tree
        if ("min", "rise") in paths:
            for name, other in pins.items():
                for timing in other.find("timing"):
                    if timing.attributes.get("related_pin", "").strip() != clock:
                        continue
                    if timing.attributes.get("timing_type", "").strip() not in ("rising_edge", "falling_edge"):
                        continue
                    delays = numbers(timing, "cell_rise") + numbers(timing, "cell_fall")
                    if not delays:
                        failures.append(f"{path.name}: {name} has an arc from {clock} without delays")
                    elif min(delays) * scale < paths[("min", "rise")] - LIMIT_PS:
                        failures.append(f"{path.name}: {name} from {clock} in {min(delays) * scale:.3f} ps, "
                                        f"less than the clock's earliest insertion {paths[('min', 'rise')]:.3f} ps")
    return failures, notes, counts


# LEF

def parse_lef(path, design):
    if not path.is_file() or path.stat().st_size == 0:
        raise Failed(f"no {path}")
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        raise Failed(f"{path}: no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Failed(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, content = match.groups()
        use = re.search(r"USE\s+(\w+)", content)
        shapes = []
        for port in re.findall(r"PORT(.*?)END", content, re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, *[float(value) for value in words[1:5]]))
        if not shapes:
            raise Failed(f"{path}: pin {name} has no shape")
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        raise Failed(f"{path}: no pins")
    return width, height, pins


def edge_of(shape, width, height):
    layer, left, bottom, right, top = shape
    touching = [edge for edge, on in (("west", left <= 0.0005), ("east", right >= width - 0.0005),
                                      ("south", bottom <= 0.0005), ("north", top >= height - 0.0005)) if on]
    return touching[0] if len(touching) == 1 else ("none" if not touching else "corner")


# Documents

def rst_tables(path):
    """Each list-table of a document as (title, section, rows), the first row being the header."""
    if not path.is_file():
        raise Failed(f"no {path}")
    lines = path.read_text().splitlines()
    tables = []
    section = ""
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and re.fullmatch(r"-{3,}|={3,}", lines[index + 1]) and line.strip():
            section = line.strip()
        match = re.match(r"\.\. list-table::\s*(.*)$", line)
        if not match:
            index += 1
            continue
        title = match.group(1).strip()
        rows = []
        index += 1
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith("   ")):
            text = lines[index]
            if text.startswith("   * - "):
                rows.append([text[7:].strip()])
            elif text.startswith("     - "):
                rows[-1].append(text[7:].strip())
            elif text.startswith("       ") and rows:
                rows[-1][-1] += " " + text.strip()
            index += 1
        tables.append((title, section, rows))
    return tables


def literals(cell):
    return [name.strip() for name in re.findall(r"``([^`]+)``", cell)]


def pin_rows(tables, title=None, section=None, columns=("Ports", "Edge", "Layer")):
    for table_title, table_section, rows in tables:
        if (title and table_title == title) or (section and table_section == section and not table_title):
            header = rows[0] if rows else []
            if not all(column in header for column in columns):
                raise Failed(f"table {title or section} has no column {', '.join(columns)}")
            found = []
            for row in rows[1:]:
                values = dict(zip(header, row))
                found.append({column: values.get(column, "") for column in columns})
            return found
    raise Failed(f"no table {title or section}")


def edge_word(cell):
    word = cell.split()[0].lower().strip(",.") if cell.split() else ""
    if word not in EDGES:
        raise Failed(f"edge '{cell}' is none of {', '.join(EDGES)}")
    return word


def check_lef(path, width, height, pins, facts, documents):
    failures = []
    base = {name: re.sub(r"\[\d+\]$", "", name) for name in pins}

    for port in facts["port"]:
        if port not in pins:
            failures.append(f"{path.name}: no pin {port}")
    for name, (use, shapes) in pins.items():
        if use == "SIGNAL" and name not in facts["port"]:
            failures.append(f"{path.name}: pin {name} is no port of the netlist")

    for document, rows, layer_column in documents:
        matched = set()
        for name, (use, shapes) in sorted(pins.items()):
            rows_found = [row for row in rows if any(fnmatch.fnmatchcase(base[name], pattern)
                                                      for pattern in literals(row["Ports"]))]
            if len(rows_found) != 1:
                failures.append(f"{path.name}: {name} is in {len(rows_found)} rows of {document}")
                continue
            row = rows_found[0]
            matched.add(id(row))
            expected = edge_word(row["Edge"])
            for shape in shapes:
                edge = edge_of(shape, width, height)
                if edge != expected:
                    failures.append(f"{path.name}: {name} on {shape[0]} lies on the {edge} edge, "
                                    f"not the {expected} edge of {document}")
                    break
                if layer_column and shape[0] not in literals(row[layer_column]) + row[layer_column].split():
                    failures.append(f"{path.name}: {name} is on {shape[0]}, not {row[layer_column]} as in {document}")
                    break
        for row in rows:
            if id(row) not in matched:
                failures.append(f"{path.name}: no pin for {row['Ports']} of {document}")
    return failures


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=DESIGNS, required=True)
    parser.add_argument("--views", type=Path, required=True, help="the hand-off folder")
    parser.add_argument("--facts", type=Path, required=True, help="folder of DESIGN.CORNER.facts")
    parser.add_argument("--corner", choices=CORNERS, action="append", help="default: SS, FF and TT")
    parser.add_argument("--liberty", type=Path, help="a Liberty view in place of the hand-off's, with one corner")
    parser.add_argument("--lef", type=Path, help="a LEF in place of the hand-off's")
    parser.add_argument("--docs", type=Path, default=ROOT / "doc")
    arguments = parser.parse_args()
    corners = arguments.corner or list(CORNERS)
    if arguments.liberty and len(corners) != 1:
        parser.error("--liberty needs exactly one --corner")
    design = DESIGNS[arguments.level]
    folder = arguments.views / design
    failed = False

    def report(check, failures, summary):
        nonlocal failed
        for failure in failures:
            print(f"FAIL {design} {check}: {failure}")
        if failures:
            failed = True
        else:
            print(f"PASS {design} {check}: {summary}")

    facts = {}
    for corner in corners:
        try:
            facts[corner] = read_facts(arguments.facts / f"{design}.{corner}.facts")
        except Failed as error:
            report(f"facts {corner}", [str(error)], "")

    # LEF pins by edge and layer, as the integration notes and, for the
    # tile, the interface specification give them
    lef = arguments.lef or folder / f"{design}.lef"
    power = set()
    try:
        width, height, pins = parse_lef(lef, design)
        power = {name for name, (use, shapes) in pins.items() if use in ("POWER", "GROUND")}
        if not facts:
            raise Failed("no facts of the layout")
        integration = rst_tables(arguments.docs / "integration.rst")
        documents = [("the integration notes", pin_rows(integration, title=f"``{design}`` pins"), "Layer")]
        if arguments.level == "tile":
            interface = rst_tables(arguments.docs / "interface.rst")
            rows = pin_rows(interface, section="Tile ports", columns=("Port", "Edge"))
            documents.append(("the interface specification",
                              [{"Ports": row["Port"], "Edge": row["Edge"]} for row in rows]
                              + [{"Ports": "``VDD``, ``VSS``", "Edge": "none"}], None))
        failures = check_lef(lef, width, height, pins, next(iter(facts.values())), documents)
        edges = {}
        for name, (use, shapes) in pins.items():
            edges.setdefault(edge_of(shapes[0], width, height), set()).add(shapes[0][0])
        report("LEF", failures, f"{len(pins)} pins of a {width} by {height} um outline, " + ", ".join(
            f"{edge} {'/'.join(sorted(layers))}" for edge, layers in sorted(edges.items())))
    except Failed as error:
        report("LEF", [str(error)], "")

    # Liberty at each corner, against the layout's own clock arrivals. What
    # rests on the SRAM's typical-only view is listed for the manifest.
    estimates = set()
    for corner, found in facts.items():
        shared = {pin for name, edge, cell, pin, early, late, beside, at_port in found["macro"]
                  if cell == SRAM and beside}
        if shared:
            estimates.add(f"registers share a clock net with {len(shared)} SRAM clock pins, whose load is typical only")
        through = sorted(port for port, cells in found.get("passes", {}).items() if SRAM in cells)
        if through:
            estimates.add(f"the arcs of {len(through)} ports pass an SRAM ({', '.join(through[:4])})")
    for corner in corners:
        if corner not in facts:
            continue
        path = arguments.liberty or folder / f"{design}_{CORNERS[corner]}.lib"
        clocks = sorted({clock for clock, edge in facts[corner]["clock"]})
        macro_trees = {}
        try:
            if arguments.level == "top":
                tile = parse_liberty(arguments.views / "mlse_tile" / f"mlse_tile_{CORNERS[corner]}.lib")
                scale = time_scale(tile, "the tile's view")
                for cell in tile.find("cell"):
                    pin = liberty_pins(cell).get("clk")
                    if pin is None:
                        raise Failed("the tile's view has no clk pin")
                    macro_trees[cell.arguments[0]] = tree_paths(pin, scale, "the tile's view")
            failures, notes, counts = check_liberty(design, path, facts[corner], power, macro_trees, clocks,
                                                    estimates, TREE_SINKS[arguments.level])
        except Failed as error:
            failures, notes, counts = [str(error)], [], {}
        sinks = ", ".join(f"{clock} {counts.get(clock, 0)}" for clock in clocks)
        if TREE_SINKS[arguments.level] == "every":
            scope = f"over every register ({sinks})"
        else:
            scope = (f"over the clock pins that launch or capture a port's paths ({sinks}), "
                     f"a tile's clk pin with the tile's own tree")
        summary = (f"every connected port has an arc or constraint; clock tree of {', '.join(clocks)} as the "
                   f"layout's, {scope}")
        if notes:
            summary += f"; no arc on {len(notes)} ports that the netlist leaves unconnected or tied"
        report(f"Liberty {corner}", failures, summary)

    if not arguments.liberty and not arguments.lef:
        (arguments.facts / f"{design}.estimates").write_text("".join(f"{line}\n" for line in sorted(estimates)))
    print(f"VIEWS {'FAIL' if failed else 'PASS'} {design}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failed as error:
        print(f"FAIL {error}")
        sys.exit(1)
