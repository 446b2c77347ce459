#!/usr/bin/env python3
"""Write a released RTL tree with every module and package renamed by a prefix."""

import argparse
import pathlib
import re
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tag", default="release-1.2")
    parser.add_argument("--prefix", default="r12_")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    paths = [p for p in git("ls-tree", "-r", "--name-only", options.tag, "rtl/").split() if p.endswith(".sv")]
    sources = {p: git("show", f"{options.tag}:{p}") for p in paths}

    # Only names declared in the released tree are renamed, so kit cells and macros stay shared
    declared = set()
    for text in sources.values():
        declared.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.MULTILINE))
    if not declared:
        sys.exit(f"no module found under rtl/ at {options.tag}")
    pattern = re.compile(r"\b(" + "|".join(sorted(declared, key=len, reverse=True)) + r")\b")

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    listing = []
    for path, text in sources.items():
        target = out / (options.prefix + pathlib.Path(path).name)
        target.write_text(pattern.sub(lambda m: options.prefix + m.group(1), text))
        listing.append(target)

    # packages first, as the compilers need them before their users
    listing.sort(key=lambda p: (not p.name.endswith("_pkg.sv"), p.name != f"{options.prefix}ftr_pkg.sv", p.name))
    (out / "files.txt").write_text("".join(f"{p}\n" for p in listing))
    print(f"{len(listing)} files of {options.tag} written to {out}, {len(declared)} names renamed")


if __name__ == "__main__":
    main()
