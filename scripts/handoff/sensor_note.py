#!/usr/bin/env python3
# ============================================================================
# sensor_note.py    Figures behind the sensor macro's views
# ============================================================================
"""Reads the sensor's LEF and its three Liberty views and writes a note of
the figures they hold, each with its source: the requirements' converter
figures, or the project's own assumption where the requirements give
none. Fails where a view differs from the requirements' figures."""

import argparse
import re
import sys

# Requirements, section "Hard IP": DONE at most 14 ns after the falling
# edge of the conversion clock; CODE stable from 2 ns before DONE; a
# 24 x 30 um macro with no signal routing on M1 to M5 over it.
DONE_NS = 14.0
CODE_LEAD_NS = 2.0
WIDTH_UM = 24.0
HEIGHT_UM = 30.0
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5"]

results = {"passed": 0, "failed": 0}


def judge(name, ok, text):
    results["passed" if ok else "failed"] += 1
    print(f"{'PASS' if ok else 'FAIL':5s} {name:20s} {text}")


def arcs(text):
    """{(pin, timing_type): [values in ps]} from a Liberty file's timing groups."""
    found = {}
    pin = None
    for line in text.splitlines():
        opened = re.match(r"\s*(pin|bus)\s*\((\w+)\)", line)
        if opened:
            pin = opened.group(2)
        kind = re.search(r"timing_type\s*:\s*(\w+)", line)
        if kind:
            current = (pin, kind.group(1))
            found.setdefault(current, [])
        value = re.search(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(scalar\)\s*\{\s*values\s*\(\"([0-9.]+)\"\)", line)
        if value and pin:
            found[current].append(float(value.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser(description="sensor view note")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True, help="CORNER=PATH")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.lef) as stream:
        lef = stream.read()
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef)
    width, height = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
    judge("size", (width, height) == (WIDTH_UM, HEIGHT_UM), f"LEF size {width:g} x {height:g} um")
    obstruction = lef[lef.find("  OBS"):]
    layers = re.findall(r"LAYER\s+(\w+)", obstruction)
    judge("obstruction", all(layer in layers for layer in OBSTRUCTED), f"OBS on {', '.join(layers)}")
    pins = {}
    for name, body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", lef, re.S):
        layer = re.search(r"LAYER\s+(\w+)", body)
        pins[name] = layer.group(1) if layer else "none"

    lines = []
    corner_arcs = {}
    for entry in arguments.lib:
        corner, path = entry.split("=", 1)
        with open(path) as stream:
            corner_arcs[corner] = arcs(stream.read())
        found = corner_arcs[corner]
        done = found.get(("DONE", "falling_edge"), [])
        code = found.get(("CODE", "falling_edge"), [])
        judge(f"arcs_{corner}", done == [DONE_NS * 1000] and code == [(DONE_NS - CODE_LEAD_NS) * 1000] * 2,
              f"CLK fall to DONE {done} ps, to CODE {code} ps")

    def figure(key, corner):
        values = corner_arcs[corner].get(key, [])
        return "/".join(f"{value:g}" for value in sorted(set(values))) or "none"

    corners = list(corner_arcs)
    lines.append("wge_sensor views: the figures they hold and their source")
    lines.append("")
    lines.append(f"{'Figure':48s} {'Value':30s} Source")
    rows = [
        ("Outline", f"{width:g} x {height:g} um", "requirements, Hard IP"),
        ("Obstruction over the macro", ", ".join(layers), "requirements, Hard IP (no signal routing on M1 to M5)"),
        ("Signal pin layer", ", ".join(sorted({pins[p] for p in pins if p not in ('VDDA', 'VSSA')})),
         "project (moved to M5 on top-route-2)"),
        ("Supply pins VDDA, VSSA", f"{pins.get('VDDA', 'none')}, {pins.get('VSSA', 'none')}",
         "project; own 0.7 V rail from the requirements"),
        ("CLK fall to DONE rise", f"{figure(('DONE', 'falling_edge'), corners[0])} ps in every view",
         "requirements (at most 14 ns), over PVT"),
        ("CLK fall to CODE valid", f"{figure(('CODE', 'falling_edge'), corners[0])} ps in every view",
         "requirements (stable from 2 ns before DONE)"),
        ("CLK rise to CODE unknown and DONE fall",
         ", ".join(f"{corner} {figure(('CODE', 'rising_edge'), corner)}" for corner in corners) + " ps",
         "project; requirements say only 'until the next rising edge'"),
        ("EN, SEL setup and hold to CLK fall",
         f"{figure(('EN', 'setup_falling'), corners[0])} and {figure(('EN', 'hold_falling'), corners[0])} ps",
         "project; the requirements give no input window"),
        ("Sampling edge", "falling edge of CLK", "requirements; reference 'TT06 8-bit SAR ADC', How it works"),
        ("Power", "0.1 mW", "requirements, Targets (static IR drop)"),
    ]
    for row in rows:
        lines.append(f"{row[0]:48s} {row[1]:30s} {row[2]}")
    lines.append("")
    lines.append("The same arcs stand in the slow, typical and fast views because the")
    lines.append("converter's bounds hold over PVT; the constraints derate them by 10%")
    lines.append("as a typical-only view. No layout of the macro is delivered: the")
    lines.append("engine's GDS holds an empty wge_sensor cell for the analog team's.")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"NOTE  {'note':20s} written to {arguments.out}")
    print(f"sensor_note: {results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
