#!/usr/bin/env python3
# ============================================================================
# ir_shares.py    Static IR drop shares of the lane, top and sensor
# ============================================================================
"""Reads the ir check of each level's sign-off report and holds its drops to
the shares of the Briarwood-WGE design specification, section 5.2."""

import argparse
import json
import re
import sys

# Shares of the 0.7 V supply, in %
LANE_SHARE    = 1.8
TOP_SHARE     = 1.2
STACKED_LIMIT = 3.0
SENSOR_LIMIT  = 2.0

CORE_NETS   = ("VDD", "VSS")
SENSOR_NETS = ("VDD_SNS", "VSS_SNS")

results = {"passed": 0, "failed": 0}


def judge(name, ok, text):
    results["passed" if ok else "failed"] += 1
    print(f"{'PASS' if ok else 'FAIL':5s} {name:20s} {text}")


def finish():
    print(f"ir_shares: {results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] else 0)


def drops(path, level, nets):
    """Drop in % of the supply for each net, from the ir check's drop/NET items."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except FileNotFoundError:
        judge("inputs", False, f"no report {path}")
        return None
    except json.JSONDecodeError as error:
        judge("inputs", False, f"{path} is not JSON: {error}")
        return None

    if report.get("top") != level:
        judge("inputs", False, f"{path} is the report of {report.get('top')!r}, not of {level}")
        return None
    check = report.get("checks", {}).get("ir")
    if check is None:
        judge("inputs", False, f"{path} has no ir check (run signoff on the routed layout)")
        return None

    found = {}
    for net in nets:
        item = next((item for item in check.get("items", []) if item.get("name") == f"drop/{net}"), None)
        if item is None:
            judge("inputs", False, f"{path}: no drop/{net} item in the ir check")
            continue
        if item.get("status") == "error":
            judge("inputs", False, f"{path}: drop/{net} could not be measured: {item.get('text')}")
            continue
        match = re.match(r"([0-9.eE+-]+) %", item.get("text", ""))
        if match is None:
            judge("inputs", False, f"{path}: drop/{net} reads {item.get('text')!r}, no drop in %")
            continue
        found[net] = float(match.group(1))
    return found if len(found) == len(nets) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default="build/signoff/wge_lane/report.json")
    parser.add_argument("--top", default="build/signoff/wge/report.json")
    arguments = parser.parse_args()

    lane = drops(arguments.lane, "wge_lane", CORE_NETS)
    top = drops(arguments.top, "wge", CORE_NETS + SENSOR_NETS)

    if lane:
        for net in CORE_NETS:
            judge("lane", lane[net] <= LANE_SHARE, f"drop/{net} {lane[net]:.3f}% (at most {LANE_SHARE}%)")
    if top:
        for net in CORE_NETS:
            judge("top", top[net] <= TOP_SHARE, f"drop/{net} {top[net]:.3f}% (at most {TOP_SHARE}%)")
        for net in SENSOR_NETS:
            judge("sensor_rail", top[net] <= SENSOR_LIMIT, f"drop/{net} {top[net]:.3f}% (at most {SENSOR_LIMIT}%)")

    # The lane's drop and the top's add at the lane's cells
    if lane and top:
        for net in CORE_NETS:
            stacked = lane[net] + top[net]
            judge("stacked", stacked <= STACKED_LIMIT,
                  f"{net} {lane[net]:.3f}% + {top[net]:.3f}% = {stacked:.3f}% (at most {STACKED_LIMIT}%)")
    finish()


if __name__ == "__main__":
    main()
