#!/usr/bin/env python3
"""Check that release 1.2's RTL differs from release 1.1's only where the unit proofs reach

The unit equivalence jobs (make equiv-release-units) prove each changed unit
against release 1.1's. Their composition into the block holds only if every
other file is unchanged but for the scan enable that the gates take: an
added input scan_en and its connections. This check reads both releases'
RTL and fails on any other difference, and on a file that one release lacks.
"""

import argparse
import difflib
import os
import re
import sys

ALLOWED = [
    re.compile(r"^\s*input\s+logic\s+scan_en\s*,\s*$"),
    re.compile(r"^\s*\.scan_en\(scan_en\)\s*,\s*$"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old-dir", required=True, help="release 1.1's rtl/ folder")
    parser.add_argument("--new-files", required=True, help="the current RTL files")
    parser.add_argument("--proved", required=True, help="file names that the unit proofs cover")
    options = parser.parse_args()

    proved = set(options.proved.split())
    new_files = {os.path.basename(path): path for path in options.new_files.split()}
    old_names = sorted(name for name in os.listdir(options.old_dir) if name.endswith(".sv"))
    faults = []
    for name in sorted(set(old_names) - set(new_files)):
        faults.append(f"{name}: in release 1.1 only")
    for name in sorted(set(new_files) - set(old_names)):
        faults.append(f"{name}: in the current RTL only")
    for name in sorted(proved - set(new_files)):
        faults.append(f"{name}: named as proved but not in the current RTL")

    compared = 0
    for name in sorted(set(new_files) & set(old_names)):
        if name in proved:
            continue
        old = open(os.path.join(options.old_dir, name)).read().split("\n")
        new = open(new_files[name]).read().split("\n")
        compared += 1
        changed = 0
        for line in difflib.unified_diff(old, new, lineterm="", n=0):
            if line.startswith(("---", "+++", "@@")):
                continue
            changed += 1
            if line.startswith("-") or not any(rule.match(line[1:]) for rule in ALLOWED):
                faults.append(f"{name}: {line}")
        print(f"release_diff: {name}: {changed} changed lines")

    if faults:
        for fault in faults:
            print("release_diff: " + fault)
        sys.exit(f"release_diff: FAIL, {len(faults)} differences outside the proved units that are not the scan enable")
    print(f"release_diff: PASS, {compared} files outside the proved units differ from release 1.1 "
          "only by the scan enable input and its connections")


if __name__ == "__main__":
    main()
