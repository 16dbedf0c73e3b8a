#!/usr/bin/env python3
# ============================================================================
# check_clock_tree.py    Engine Liberty clk tree paths against flat arrivals
# ============================================================================
"""Holds the clk pin's min_clock_tree_path and max_clock_tree_path in the
engine's Liberty of each corner to the register arrivals that make flat-sta
wrote for that corner (clk_arrivals.CORNER.txt): the minimum no larger than
the maximum, and each within 1 ps of the flat earliest or latest arrival,
for a rise and for a fall at the pin."""

import argparse
import os
import re
import sys

# Largest difference from the flat arrivals, in ps
TOLERANCE_PS = 1.0

EDGES = ["rise", "fall"]
SIDES = {"min_clock_tree_path": "earliest", "max_clock_tree_path": "latest"}

results = {"passed": 0, "failed": 0}


class InputError(Exception):
    pass


def judge(name, ok, text):
    results["passed" if ok else "failed"] += 1
    print(f"{'PASS' if ok else 'FAIL':5s} {name:20s} {text}")


def group_end(text, start):
    """Index of the brace that closes the group opened at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise InputError("a group is not closed")


def groups(text, pattern, start, end):
    """(open, close) brace indices of the groups in text[start:end] whose
    header matches pattern."""
    found = []
    for header in re.compile(pattern + r"\s*\{").finditer(text, start, end):
        opened = header.end() - 1
        found.append((opened, group_end(text, opened)))
    return found


def clock_tree_paths(text, pin="clk"):
    """{(timing_type, edge): (value in ps, start, end)} of a pin's clock-tree
    paths, where text[start:end] is the number."""
    cells = groups(text, r"\bcell\s*\(\s*\"?\w+\"?\s*\)", 0, len(text))
    if len(cells) != 1:
        raise InputError(f"{len(cells)} cells, not one")
    pins = groups(text, r"\bpin\s*\(\s*\"?" + pin + r"\"?\s*\)", *cells[0])
    if len(pins) != 1:
        raise InputError(f"{len(pins)} groups of pin {pin}, not one")
    found = {}
    for opened, closed in groups(text, r"\btiming\s*\(\s*\)", *pins[0]):
        kind = re.compile(r"\btiming_type\s*:\s*(\w+)\s*;").search(text, opened, closed)
        if not kind or kind.group(1) not in SIDES:
            continue
        for edge in EDGES:
            tables = re.compile(r"\bcell_" + edge + r"\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*\"([-+0-9.eE]+)\"\s*\)\s*;\s*\}")
            matches = list(tables.finditer(text, opened, closed))
            key = (kind.group(1), edge)
            if len(matches) != 1 or key in found:
                raise InputError(f"pin {pin}: {kind.group(1)} cell_{edge} is not one scalar")
            found[key] = (float(matches[0].group(1)), matches[0].start(1), matches[0].end(1))
    for kind in SIDES:
        for edge in EDGES:
            if (kind, edge) not in found:
                raise InputError(f"pin {pin} has no {kind} cell_{edge}")
    return found


def read_arrivals(path, corner):
    """{(edge, 'earliest'|'latest'): (ps, pin)} from one clk_arrivals file."""
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    found = {}
    named = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) == 2 and words[0] == "corner":
                named = words[1]
            elif len(words) == 2 and words[0] == "registers" and words[1].isdigit():
                continue
            elif len(words) == 4 and words[0] in EDGES and words[1] in SIDES.values():
                found[(words[0], words[1])] = (float(words[2]), words[3])
            else:
                raise InputError(f"{path}: unparsed line '{line}'")
    if named != corner:
        raise InputError(f"{path} names corner {named}, not {corner}")
    for edge in EDGES:
        for side in SIDES.values():
            if (edge, side) not in found:
                raise InputError(f"{path} has no {edge} {side} arrival")
    return found


def check_corner(corner, library, arrivals_dir):
    try:
        with open(library) as stream:
            paths = clock_tree_paths(stream.read())
    except (OSError, InputError) as error:
        judge(f"{corner} liberty", False, f"{library}: {error}")
        return
    arrivals_path = os.path.join(arrivals_dir, f"clk_arrivals.{corner}.txt")
    try:
        arrivals = read_arrivals(arrivals_path, corner)
    except (OSError, InputError) as error:
        judge(f"{corner} arrivals", False, f"{error}: no flat arrivals for this corner")
        return
    for edge in EDGES:
        low = paths[("min_clock_tree_path", edge)][0]
        high = paths[("max_clock_tree_path", edge)][0]
        judge(f"{corner}/{edge} order", low <= high,
              f"{os.path.basename(library)} clk min_clock_tree_path {low:.1f} ps,"
              f" max_clock_tree_path {high:.1f} ps")
        for kind, side in SIDES.items():
            value = paths[(kind, edge)][0]
            flat, pin = arrivals[(edge, side)]
            judge(f"{corner}/{edge} {kind[:3]}", abs(value - flat) <= TOLERANCE_PS,
                  f"{kind} {value:.1f} ps, flat {side} {flat:.1f} ps ({pin}),"
                  f" {round(value - flat, 1) + 0.0:+.1f} ps against {TOLERANCE_PS:.0f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=PATH",
                        help="the engine's Liberty of a corner; one for each corner the hand-off writes")
    parser.add_argument("--arrivals", required=True,
                        help="folder of make flat-sta's clk_arrivals.CORNER.txt")
    arguments = parser.parse_args()

    if not arguments.lib:
        judge("inputs", False, "no --lib given")
    for entry in arguments.lib:
        corner, _, library = entry.partition("=")
        if not corner or not library:
            judge("inputs", False, f"--lib {entry} is not CORNER=PATH")
            continue
        check_corner(corner, library, arguments.arrivals)

    print(f"check_clock_tree: {results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] or not results["passed"] else 0


if __name__ == "__main__":
    sys.exit(main())
