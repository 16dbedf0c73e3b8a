#!/usr/bin/env python3
# ============================================================================
# manifest.py    Size, checksum and origin of every hand-off file
# ============================================================================
"""Writes MANIFEST.tsv of a hand-off folder from the origins that the
collection recorded. A copy of a sign-off run's input must have the
checksum that the run recorded."""

import argparse
import hashlib
import json
import os
import subprocess
import sys

results = {"passed": 0, "failed": 0}


def judge(name, ok, text):
    results["passed" if ok else "failed"] += 1
    print(f"{'PASS' if ok else 'FAIL':5s} {name:20s} {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *arguments):
    result = subprocess.run(["git", "-C", root, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout.strip()


def repository_commit(root, path):
    """Last commit of a repository file, marked where the checkout differs."""
    status, commit = git(root, "log", "-1", "--format=%h", "--", path)
    if status != 0 or not commit:
        return "not committed"
    changed, _ = git(root, "diff", "--quiet", "HEAD", "--", path)
    return commit + (" (changed in the checkout)" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="hand-off manifest")
    parser.add_argument("handoff", help="hand-off folder, with origins.tsv")
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("--report", action="append", default=[],
                        help="a sign-off report.json whose inputs are held to their checksums")
    parser.add_argument("--moved", action="append", default=[],
                        help="OLD=NEW: a recorded input folder now kept under NEW")
    arguments = parser.parse_args()
    moves = [move.split("=", 1) for move in arguments.moved]

    origins_path = os.path.join(arguments.handoff, "origins.tsv")
    origins = {}
    with open(origins_path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                judge("origins", False, f"origins.tsv line {number} has {len(fields)} fields, not 5")
                continue
            origins[fields[0]] = fields[1:]

    recorded = {}
    for report in arguments.report:
        with open(report) as stream:
            for path, checksum in json.load(stream)["inputs"].items():
                for before, after in moves:
                    if path.startswith(before.rstrip("/") + "/"):
                        path = after.rstrip("/") + path[len(before.rstrip("/")):]
                recorded[os.path.normpath(os.path.join(arguments.root, path))] = (checksum, report)

    present = []
    for folder, _, files in os.walk(arguments.handoff):
        for name in files:
            relative = os.path.relpath(os.path.join(folder, name), arguments.handoff)
            if relative not in ("origins.tsv", "MANIFEST.tsv"):
                present.append(relative)

    unlisted = sorted(set(present) - set(origins))
    missing = sorted(set(origins) - set(present))
    judge("origins", not unlisted, f"{len(present)} files, {len(unlisted)} without an origin"
          + (f" (first: {unlisted[0]})" if unlisted else ""))
    judge("files", not missing, f"{len(origins)} origins, {len(missing)} without a file"
          + (f" (first: {missing[0]})" if missing else ""))

    _, head = git(arguments.root, "rev-parse", "--short", "HEAD")
    rows = []
    mismatched = []
    checked = 0
    for relative in sorted(set(present) & set(origins)):
        source, run, commit, step = origins[relative]
        path = os.path.join(arguments.handoff, relative)
        checksum = sha256(path)
        if commit == "repository":
            commit = repository_commit(arguments.root, source)
        elif commit == "checkout":
            changed, _ = git(arguments.root, "diff", "--quiet", "HEAD", "--")
            commit = head + (" (with uncommitted changes)" if changed else "")
        source_path = os.path.normpath(os.path.join(arguments.root, source))
        copied = origins[relative][2] != "checkout"
        if copied and source_path in recorded:
            checked += 1
            if recorded[source_path][0] != checksum:
                mismatched.append(f"{relative} differs from {source} as {recorded[source_path][1]} recorded it")
        rows.append((relative, str(os.path.getsize(path)), checksum, run, commit, step, source))
    judge("signed_off", not mismatched,
          f"{checked} files checked against the checksums that sign-off recorded for its inputs"
          + (f"; {mismatched[0]}" if mismatched else ""))

    with open(os.path.join(arguments.handoff, "MANIFEST.tsv"), "w") as stream:
        stream.write("# file\tbytes\tsha256\trun\tcommit\tmade by\tsource\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"NOTE  {'manifest':20s} {len(rows)} files in {os.path.join(arguments.handoff, 'MANIFEST.tsv')}")
    print(f"manifest: {results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
