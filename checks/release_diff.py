#!/usr/bin/env python3
"""Check that the RTL differs from release 1.1's only where the unit proofs reach

The unit equivalence jobs (make equiv-release-units) prove each unit that
release 1.2 changed against release 1.1's. Their composition into the block
holds only if every other file is unchanged but for the scan enable that the
gates take: an added input scan_en and its connections. This check reads both
RTLs and fails on any other difference, and on a file that one of them lacks.

Files that the current control law changed outside the proved units can no
longer match release 1.1. They are named with --pinned and read from the
folder given by --pinned-dir (release 2.0's rtl/), so that the check still
shows the premise for release 1.2 and 2.0. A pinned file that the current RTL
has unchanged fails the check, because it must then be read from the current
RTL.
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
    parser.add_argument("--pinned", default="", help="file names read from --pinned-dir instead of the current RTL")
    parser.add_argument("--pinned-dir", default="", help="rtl/ folder of the release that the pinned files come from")
    parser.add_argument("--pinned-label", default="release 2.0", help="name of that release in the messages")
    options = parser.parse_args()

    proved = set(options.proved.split())
    pinned = set(options.pinned.split())
    new_files = {os.path.basename(path): path for path in options.new_files.split()}
    old_names = sorted(name for name in os.listdir(options.old_dir) if name.endswith(".sv"))
    faults = []
    for name in sorted(set(old_names) - set(new_files)):
        faults.append(f"{name}: in release 1.1 only")
    for name in sorted(set(new_files) - set(old_names)):
        faults.append(f"{name}: in the current RTL only")
    for name in sorted(proved - set(new_files)):
        faults.append(f"{name}: named as proved but not in the current RTL")

    # Swap each pinned file for its copy in the pinned release
    sources = {name: (path, "current RTL") for name, path in new_files.items()}
    if pinned and not options.pinned_dir:
        sys.exit("release_diff: FAIL, pinned files named without --pinned-dir")
    for name in sorted(pinned):
        pinned_path = os.path.join(options.pinned_dir, name)
        if name not in new_files:
            faults.append(f"{name}: pinned but not in the current RTL")
        elif name in proved:
            faults.append(f"{name}: pinned, but the unit proofs cover it")
        elif not os.path.isfile(pinned_path):
            faults.append(f"{name}: pinned but not in {options.pinned_label}")
        elif open(pinned_path).read() == open(new_files[name]).read():
            faults.append(f"{name}: pinned, but the current RTL has it as {options.pinned_label} has it")
        else:
            sources[name] = (pinned_path, options.pinned_label)

    compared = {"current RTL": 0, options.pinned_label: 0}
    for name in sorted(set(new_files) & set(old_names)):
        if name in proved:
            continue
        path, source = sources[name]
        old = open(os.path.join(options.old_dir, name)).read().split("\n")
        new = open(path).read().split("\n")
        compared[source] += 1
        changed = 0
        for line in difflib.unified_diff(old, new, lineterm="", n=0):
            if line.startswith(("---", "+++", "@@")):
                continue
            changed += 1
            if line.startswith("-") or not any(rule.match(line[1:]) for rule in ALLOWED):
                faults.append(f"{name} ({source}): {line}")
        print(f"release_diff: {name} ({source}): {changed} changed lines")

    if faults:
        for fault in faults:
            print("release_diff: " + fault)
        sys.exit(f"release_diff: FAIL, {len(faults)} differences outside the proved units that are not the scan enable")
    print(f"release_diff: PASS, {compared['current RTL']} files of the current RTL and "
          f"{compared[options.pinned_label]} of {options.pinned_label} outside the proved units differ from "
          "release 1.1 only by the scan enable input and its connections")


if __name__ == "__main__":
    main()
