#!/usr/bin/env python3
# ============================================================================
# clock_tree_paths.py    Engine Liberty clk tree paths from flat arrivals
# ============================================================================
"""Copies the engine's Liberty as write_timing_model wrote it, with the clk
pin's min_clock_tree_path and max_clock_tree_path set to the earliest and
latest register clk arrival across both levels that make flat-sta measured
at the same corner, and a comment saying so.

write_timing_model takes the latest sink by its latency including a lane
clk pin's internal clock-tree latency from the lane's Liberty, but writes
only the pin's network part, so its own values fall short of the lanes'
registers and can put the minimum above the maximum."""

import argparse
import os
import sys

from check_clock_tree import EDGES, SIDES, InputError, clock_tree_paths, read_arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True, help="the engine's Liberty from write_timing_model")
    parser.add_argument("--corner", required=True, help="corner of the Liberty (slow, typical, fast)")
    parser.add_argument("--arrivals", required=True, help="make flat-sta's clk_arrivals.CORNER.txt")
    parser.add_argument("--run", required=True, help="runs whose netlists and parasitics flat-sta read")
    parser.add_argument("--out", required=True, help="Liberty to write")
    arguments = parser.parse_args()

    try:
        with open(arguments.lib) as stream:
            text = stream.read()
        paths = clock_tree_paths(text)
        arrivals = read_arrivals(arguments.arrivals, arguments.corner)
    except (OSError, InputError) as error:
        print(f"FAIL  {'inputs':20s} {error}")
        return 1

    # New values from the end of the file backwards, so that the spans of
    # the earlier ones stay valid
    written = []
    for (kind, edge), (value, start, end) in sorted(paths.items(), key=lambda item: -item[1][1]):
        flat, pin = arrivals[(edge, SIDES[kind])]
        text = text[:start] + f"{flat:.5f}" + text[end:]
        written.append((kind, edge, value, flat, pin))

    lines = [f"/* {os.path.basename(arguments.out)}: the clk pin's clock-tree paths were set by",
             "   scripts/handoff/clock_tree_paths.py from the register clk arrivals across",
             f"   both levels of make flat-sta (func/{arguments.corner}, {os.path.basename(arguments.arrivals)})",
             f"   on {arguments.run}, without derates or port driver. Every other",
             "   value is write_timing_model's."]
    for kind in SIDES:
        for edge in EDGES:
            entry = next(item for item in written if item[:2] == (kind, edge))
            pin = entry[4].replace("*/", "* /")
            lines.append(f"   {kind} cell_{edge}: {entry[3]:.3f} ps at {pin}"
                         f" (write_timing_model {entry[2]:.3f} ps)")
    lines[-1] += " */"

    part = arguments.out + ".part"
    with open(part, "w") as stream:
        stream.write("\n".join(lines) + "\n" + text)
    os.replace(part, arguments.out)

    for kind, edge, value, flat, pin in sorted(written):
        print(f"NOTE  {'clock_tree_path':20s} {arguments.corner} clk {kind} cell_{edge}"
              f" {flat:.1f} ps (write_timing_model {value:.1f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
