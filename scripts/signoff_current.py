#!/usr/bin/env python3
"""Fails unless a sign-off run read each named file as it is now.

  scripts/signoff_current.py build/signoff-runs/mtp_tile.full build/flow/tile/results/asap7/mtp_tile/base/6_final.odb
"""
import argparse
import hashlib
import json
import os
import pathlib
import sys


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("files", nargs="+", help="files of the build or checkout")
    args = parser.parse_args()

    report = pathlib.Path(args.run) / "report.json"
    if not report.is_file():
        sys.exit(f"signoff_current: no sign-off run in {args.run}")
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (ValueError, KeyError) as error:
        sys.exit(f"signoff_current: {report} lists no inputs ({error})")

    # The report names its inputs relative to the project's root
    problems = []
    for name in args.files:
        path = pathlib.Path(name)
        key = os.path.relpath(path.absolute()).replace(os.sep, "/")
        if not path.is_file():
            problems.append(f"{key} is missing")
        elif key not in inputs:
            problems.append(f"{key} is not among the run's inputs")
        elif inputs[key] != sha256(path):
            problems.append(f"{key} changed after the run")
    for problem in problems:
        print(f"signoff_current: {args.run}: {problem}")
    if problems:
        sys.exit(1)
    print(f"signoff_current: {args.run} read all {len(args.files)} files as they are now")


if __name__ == "__main__":
    main()
