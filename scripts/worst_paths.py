#!/usr/bin/env python3
"""The worst timing endpoints of a sign-off run, for its run record.

    worst_paths.py [SIGNOFF_DIR] [COUNT]

Reads each mode's and corner's endpoint table (timing/MODE/CORNER/sta.tsv) that the sign-off command wrote, and
prints the COUNT (default 5) worst setup endpoints of func and bist at the slow corner, and the COUNT worst hold
endpoints of each mode at the corner where its hold is worst, each with its start point, end point, slack and
the kind of path. Setup counts recovery and output checks, hold removal and output checks. Fails on a missing
table or one without endpoint slacks.
"""

import sys
from pathlib import Path

SLOW = "slow_1p08V_125C"
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "shift", "bist")


def fail(message):
    print(f"worst_paths: FAIL {message}")
    sys.exit(1)


def read(folder, mode, corner):
    path = folder / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"{path} does not exist")
    slacks = []
    srams = set()
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "macro_pin" and not fields[1].startswith("pad_"):
            srams.add(fields[1].rsplit("/", 1)[0])
        elif fields[0] == "slack":
            if len(fields) < 7:
                fail(f"{path}: cannot read '{line}'")
            slacks.append((float(fields[4]), fields[1], fields[2], fields[6], fields[5]))
    if not slacks:
        fail(f"{path} holds no endpoint slack")
    return slacks, srams


def kind(check, start, end, srams):
    instance = lambda pin: pin.rsplit("/", 1)[0] if "/" in pin else None
    if check in ("recovery", "removal"):
        return f"reset to register ({check})"
    if check.startswith("output") or "/" not in end:
        return "register to output port"
    if "/" not in start:
        return "input port to register"
    if end.endswith("/SCD"):
        return "register to scan data input"
    if instance(start) in srams:
        return "SRAM read to register"
    if instance(end) in srams:
        return "register to SRAM"
    return "register to register"


def show(title, rows, srams):
    print(f"\n{title}\n")
    print(f"{'slack ns':>9}  {'kind':30}  start point -> end point")
    for slack, _, check, start, end in rows:
        print(f"{slack:9.3f}  {kind(check, start, end, srams):30}  {start} -> {end}")


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/peccary")
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 5
    tables = {(mode, corner): read(folder, mode, corner) for mode in MODES for corner in CORNERS}
    for mode in ("func", "bist"):
        slacks, srams = tables[(mode, SLOW)]
        setup = sorted(row for row in slacks if row[1] == "max")[:count]
        show(f"Setup, mode {mode}, corner {SLOW}: the {count} worst endpoints", setup, srams)
    for mode in MODES:
        corner = min(CORNERS, key=lambda corner: min(row[0] for row in tables[(mode, corner)][0] if row[1] == "min"))
        slacks, srams = tables[(mode, corner)]
        hold = sorted(row for row in slacks if row[1] == "min")[:count]
        show(f"Hold, mode {mode}, corner {corner} (its worst): the {count} worst endpoints", hold, srams)


if __name__ == "__main__":
    main()
