#!/usr/bin/env python3
"""Writes ASAP7 cell models for the threshold flavours a netlist uses."""

import argparse
import pathlib
import re
import sys

BLOCK = re.compile(r"^(primitive|module)\s+(\w+)\b.*?^end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="models that the project provides")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    files = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    missing = [str(path) for path in files if not path.is_file()]
    if len(files) < 2 or missing:
        sys.exit(f"no cell models under {kit} {' '.join(missing)}")

    # Cells in the netlists, by name
    used = set()
    for netlist in args.netlist:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", pathlib.Path(netlist).read_text(), re.M))
    skipped = set(args.skip)

    primitives = {}
    modules = {}
    for path in files:
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith("_ASAP7_75t_R"):
                modules[name[: -len("R")]] = match.group(0)

    # One copy of each model per flavour, renamed from RVT
    written = []
    unknown = []
    for cell in sorted(used - skipped):
        base, flavour = cell.rsplit("_", 1)
        text = modules.get(base + "_")
        if text is None:
            unknown.append(cell)
            continue
        written.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text, count=1))
    if unknown:
        sys.exit("no kit model for " + " ".join(unknown))

    with open(args.out, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for text in written:
            out.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
    print(f"{len(written)} cell models, {len(primitives)} primitives in {args.out}")


if __name__ == "__main__":
    main()
