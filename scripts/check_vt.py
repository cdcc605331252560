#!/usr/bin/env python3
# ============================================================================
# check_vt.py : RVT and SLVT shares of a level's cells
# ============================================================================

import argparse
import re
import sys

RVT_AT_LEAST = 30.0
SLVT_AT_MOST = 25.0

# Cells are the kit's standard cells but taps, fillers and decaps, which hold
# no logic. Macros (tiles, SRAMs) are not cells of the level.
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = ("R", "L", "SL")


class Unreadable(Exception):
    pass


def read_components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    masters = []
    for statement in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"{path}: cannot read component '{statement[:60]}'")
        masters.append(match.group(2))
    if len(masters) != declared:
        raise Unreadable(f"{path}: {len(masters)} components read, {declared} declared")
    return masters


def count(masters):
    counts = dict.fromkeys(FLAVOURS + ("physical", "macro"), 0)
    for master in masters:
        match = KIT_CELL.match(master)
        if not match:
            counts["macro"] += 1
        elif PHYSICAL.match(match.group(1)):
            counts["physical"] += 1
        elif match.group(2) in FLAVOURS:
            counts[match.group(2)] += 1
        else:
            raise Unreadable(f"master {master} has no R, L or SL flavour")
    return counts


def main():
    parser = argparse.ArgumentParser(description="RVT and SLVT shares of the cells of routed levels")
    parser.add_argument("defs", nargs="+", metavar="DEF")
    args = parser.parse_args()

    missed = False
    for path in args.defs:
        try:
            counts = count(read_components(path))
        except Unreadable as error:
            print(f"ERROR  {error}")
            return 2
        cells = sum(counts[flavour] for flavour in FLAVOURS)
        if not cells:
            print(f"ERROR  {path}: no standard cells")
            return 2
        rvt = 100.0 * counts["R"] / cells
        slvt = 100.0 * counts["SL"] / cells
        print(f"{path}: {cells} cells (R {counts['R']}, L {counts['L']}, SL {counts['SL']}); "
              f"{counts['physical']} taps, fillers and decaps and {counts['macro']} macros not counted")
        for name, share, ok, bound in (("rvt_share", rvt, rvt >= RVT_AT_LEAST, f"at least {RVT_AT_LEAST:.0f}%"),
                                       ("slvt_share", slvt, slvt <= SLVT_AT_MOST, f"at most {SLVT_AT_MOST:.0f}%")):
            print(f"{'PASS' if ok else 'FAIL':6} {name:11} {share:5.1f}% of the cells, {bound}")
            missed |= not ok
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
