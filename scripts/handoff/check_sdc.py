#!/usr/bin/env python3
# ============================================================================
# check_sdc.py    Hand-off SDC slack against the sign-off run
# ============================================================================
"""Times each hand-off SDC alone on the hand-off views and holds its worst and
total negative slack to those of the sign-off run's report.json."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

LEVELS = ["wge", "wge_lane"]
MODES = ["func", "shift"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Largest difference from sign-off, in ps
TOLERANCE_PS = 1.0

HERE = os.path.dirname(os.path.abspath(__file__))


def macro_libs(handoff, level, corner):
    if level == "wge":
        return [os.path.join(handoff, "wge_lane", f"wge_lane_{corner}.lib"),
                os.path.join(handoff, "wge_sensor", f"wge_sensor_{corner}.lib")]
    return []


def run_case(handoff, level, mode, corner, sdc, threads):
    environment = dict(os.environ,
                       SLACK_LEVEL=level, SLACK_CORNER=corner, SLACK_SDC=sdc,
                       SLACK_DIR=os.path.join(handoff, level),
                       SLACK_LIBS=" ".join(macro_libs(handoff, level, corner)))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               os.path.join(HERE, "sdc_slack.tcl")]
    result = subprocess.run(command, env=environment, capture_output=True, text=True,
                            timeout=1800)
    figures = {}
    for line in result.stdout.splitlines():
        found = re.match(r"^FIGURE (\S+) (\S+)$", line)
        if found:
            figures[found.group(1)] = float(found.group(2))
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.match(r"^(FAIL|Error)", line)]
    return result.returncode, figures, errors


def signoff_figures(report_path, mode, kit_corner):
    """Worst setup and hold slack in ps; TNS is zero where the worst is met,
    and unknown otherwise, since report.json keeps no total."""
    with open(report_path) as stream:
        figures = json.load(stream)["figures"]
    expected = {}
    for check in ["setup", "hold"]:
        key = f"{check}_slack_{mode}_{kit_corner}_ns"
        if key not in figures:
            return None, f"{report_path} has no {key}"
        worst = 1000.0 * figures[key]
        expected[f"{check}_wns_ps"] = worst
        expected[f"{check}_tns_ps"] = 0.0 if worst >= 0.0 else None
    return expected, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs (LEVEL/report.json)")
    parser.add_argument("--case", action="append", default=[],
                        help="LEVEL/MODE/CORNER to check (default: all)")
    parser.add_argument("--sdc", help="SDC to read in place of the hand-off one (one --case only)")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time, one thread each")
    arguments = parser.parse_args()

    cases = [(level, mode, corner) for level in LEVELS for mode in MODES for corner in CORNERS]
    if arguments.case:
        cases = [tuple(case.split("/")) for case in arguments.case]
    if arguments.sdc and len(cases) != 1:
        parser.error("--sdc needs exactly one --case")

    passed = 0
    failed = 0
    rows = []

    def judge(ok, name, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL':5} {name:24} {text}")

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for level, mode, corner in cases:
            sdc = arguments.sdc or os.path.join(arguments.handoff, level, "sdc", f"{level}_{mode}_{corner}.sdc")
            jobs[(level, mode, corner)] = (sdc, pool.submit(run_case, arguments.handoff, level, mode,
                                                            corner, sdc, 1))

    for (level, mode, corner), (sdc, job) in jobs.items():
        name = f"{level}/{mode}/{corner}"
        kit_corner = CORNERS.get(corner)
        report = os.path.join(arguments.signoff, level, "report.json")
        if kit_corner is None or not os.path.exists(report):
            judge(False, name, f"no sign-off report {report} or unknown corner {corner}")
            continue
        expected, problem = signoff_figures(report, mode, kit_corner)
        if expected is None:
            judge(False, name, problem)
            continue
        returncode, figures, errors = job.result()
        if returncode != 0 or len(figures) != 6:
            judge(False, name, f"{os.path.basename(sdc)} did not time: exit {returncode}; "
                               + "; ".join(errors[:3]))
            continue
        differences = []
        for key, value in expected.items():
            if value is None:
                differences.append(f"{key}: sign-off total not recorded")
            elif abs(figures[key] - value) > TOLERANCE_PS:
                differences.append(f"{key} {figures[key]:.3f} against {value:.3f}")
        rows.append((name, figures, expected))
        judge(not differences, name,
              f"{os.path.basename(sdc)}: " + ("; ".join(differences) if differences
                                              else f"within {TOLERANCE_PS:g} ps of sign-off"))

    print()
    print(f"{'Level/mode/corner':24} {'setup WNS':>10} {'sign-off':>10} {'setup TNS':>10} "
          f"{'hold WNS':>10} {'sign-off':>10} {'hold TNS':>10}")
    for name, figures, expected in rows:
        print(f"{name:24} {figures['setup_wns_ps']:10.3f} {expected['setup_wns_ps']:10.3f} "
              f"{figures['setup_tns_ps']:10.3f} {figures['hold_wns_ps']:10.3f} "
              f"{expected['hold_wns_ps']:10.3f} {figures['hold_tns_ps']:10.3f}")
    print("Slack in ps; sign-off TNS is 0 where its worst slack is met.")
    print(f"check_sdc: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
