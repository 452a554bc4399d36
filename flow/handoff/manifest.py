#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file with its size, checksum, run and commit."""

import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEVELS = {"tile": "mlse_tile", "top": "mlse_top"}


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode != 0:
        raise SystemExit("FAIL no git commit")
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                             capture_output=True, text=True).stdout.strip()
    return head.stdout.strip() + ("+changes" if changed else "")


def run_record(level, name):
    """The row of runs/runs.csv that names the level's run, by default its last one that reached GDS."""
    with open(ROOT / "runs" / "runs.csv", newline="") as stream:
        rows = [row for row in csv.DictReader(stream) if row["level"] == LEVELS[level]]
    if name:
        rows = [row for row in rows if row["run"] == name]
    else:
        rows = [row for row in rows if row["stage"].startswith("6")]
    if not rows:
        raise SystemExit(f"FAIL no run of {LEVELS[level]} in runs/runs.csv" + (f" named {name}" if name else ""))
    return rows[-1]


def read_back(views, design):
    """Worst setup at SS and worst hold over the corners, functional mode, from the plain SDC's read-back."""
    figures = {}
    for corner in ("SS", "FF", "TT"):
        path = views / "read_back" / f"{design}.func.{corner}.plain.tsv"
        if not path.is_file():
            raise SystemExit(f"FAIL no {path}: run the read-back first")
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "worst":
                figures[(corner, fields[1])] = float(fields[2])
    return figures[("SS", "setup")], min(figures[(corner, "hold")] for corner in ("SS", "FF", "TT"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--tile-run", default="")
    parser.add_argument("--top-run", default="")
    arguments = parser.parse_args()
    views = arguments.views
    made = commit()
    rows = []
    failed = False

    # What the plain SDC was read back against
    compared = views / "read_back" / "compared"
    if not compared.is_file() or not compared.read_text().strip():
        raise SystemExit(f"FAIL no {compared}: run the read-back first")
    basis = compared.read_text().strip()

    for level, design in LEVELS.items():
        record = run_record(level, getattr(arguments, f"{level}_run"))

        # The run named must be the one whose layout is in the hand-off
        setup, hold = read_back(views, design)
        for figure, ours, theirs in (("setup", setup, record["wns_ps"]), ("hold", hold, record["hold_ps"])):
            if abs(round(ours, 1) - float(theirs)) > 0.051:
                print(f"FAIL {design}: worst {figure} {ours:.3f} ps in the read-back, {theirs} ps in run "
                      f"{record['run']} of runs/runs.csv; name the run that built this layout")
                failed = True

        # What the view checks found to rest on the SRAM's typical-only view
        listing = views / "checks" / f"{design}.estimates"
        if not listing.is_file():
            raise SystemExit(f"FAIL no {listing}: run the view checks first")
        reasons = [line for line in listing.read_text().splitlines() if line]

        folder = views / design
        if not folder.is_dir():
            raise SystemExit(f"FAIL no {folder}")
        for path in sorted(folder.iterdir()):
            suffix = path.suffix
            if suffix not in (".gds", ".lef", ".lib", ".v", ".spef", ".sdc"):
                continue
            if suffix in (".gds", ".v", ".spef") or (level == "tile" and suffix in (".lef", ".lib")):
                source = "layout" if suffix in (".gds", ".v", ".spef") else "views of the routed tile"
                run, revision = record["run"], record["commit"]
            else:
                source = "make handoff"
                run, revision = record["run"], made
            estimate = "; ".join(reasons) if suffix == ".lib" else ""
            note = ""
            if level == "top" and suffix == ".gds":
                note = "the six SRAM cells have no layout, only an abstract"
            if level == "top" and suffix == ".lib" and not reasons:
                note = "no arc or clock insertion figure rests on the SRAM's typical-only view"
            if suffix == ".sdc":
                note = f"read back against {basis}"
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
            rows.append([path.relative_to(views).as_posix(), path.stat().st_size, digest, run, revision, source,
                         "yes" if estimate else "no", estimate or note])

    if failed:
        (views / "manifest.csv").unlink(missing_ok=True)
        print("MANIFEST FAIL")
        return 1
    with open(views / "manifest.csv", "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["file", "bytes", "sha256", "run", "commit", "written by", "estimate", "note"])
        writer.writerows(rows)
    print(f"wrote {views / 'manifest.csv'} ({len(rows)} files)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
