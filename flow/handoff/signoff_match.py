#!/usr/bin/env python3
"""Whether sign-off's run of a level read the database that the hand-off is built from."""
import argparse
import hashlib
import json
import os
import sys

RC_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
RAILS = ("VDD", "VSS")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--configuration", help="the sign-off configuration's name, if not the level's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    configuration = args.configuration or args.level

    problems = []
    report_path = os.path.join(args.signoff, "report.json")
    copy = os.path.join(args.signoff, "layout", "final.odb")
    needed = [args.database, report_path, copy]
    needed += [os.path.join(args.signoff, "parasitics", f"{corner}.spef") for corner in RC_CORNERS]
    needed += [os.path.join(args.signoff, "ir", f"{rail}.{kind}.csv") for rail in RAILS for kind in ("voltage", "current")]
    problems += [f"missing {path}" for path in needed if not os.path.isfile(path)]
    if problems:
        for problem in problems:
            print(f"FAIL: {args.level}: {problem}")
        print(f"FAIL: {args.level}: sign-off has no complete run in {args.signoff} "
              f"(signoff run signoff/{configuration}.toml makes one)")
        return 1

    with open(report_path) as stream:
        report = json.load(stream)
    if report.get("name") != configuration:
        print(f"FAIL: {report_path} is the run of {report.get('name')}, not {configuration}")
        return 1
    ours = sha256(args.database)
    theirs = sha256(copy)
    if ours != theirs:
        print(f"FAIL: {args.level}: sign-off's run in {args.signoff} read another database than {args.database} "
              f"({theirs[:12]} against {ours[:12]}); its extraction and IR files do not belong to it")
        return 1

    verdict = report.get("verdict", "no verdict")
    line = (f"{args.level}: sign-off {report.get('version', '?')} run in {args.signoff}, verdict {verdict}, "
            f"on {args.database} (sha256 {ours})")
    with open(args.out, "w") as stream:
        stream.write(line + "\n")
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
