#!/usr/bin/env python3
# ============================================================================
# coverage_table.py    Line coverage table from merged Verilator data
# ============================================================================

import argparse
import os
import sys

# A line is one DA record of "verilator_coverage --write-info". The tool
# writes one for every source line inside the span of a line or branch
# coverage point, with the largest count of the points that span it, so a
# line holding an if and its else counts as covered once either is taken.
# Lines of unelaborated generate branches and uninstantiated modules hold no
# point and are not counted.

KNOWN_RECORDS = ("TN", "SF", "DA", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH")


# ============================================================================
# lcov input
# ============================================================================

def read_info(path):
    files = {}
    current = None
    with open(path) as info:
        for number, text in enumerate(info, 1):
            text = text.strip()
            if not text:
                continue
            if text == "end_of_record":
                current = None
                continue
            record, _, value = text.partition(":")
            if record not in KNOWN_RECORDS:
                raise ValueError(f"{path}:{number}: unknown record {text!r}")
            if record == "SF":
                current = files.setdefault(os.path.realpath(value), {})
            elif record == "DA":
                if current is None:
                    raise ValueError(f"{path}:{number}: DA outside a file record")
                line, count = value.split(",")[:2]
                current[int(line)] = max(current.get(int(line), 0), int(count))
    return files


def rtl_files(root):
    names = []
    with open(os.path.join(root, "rtl", "files.f")) as listing:
        for text in listing:
            text = text.strip()
            if text and not text.startswith("#"):
                names.append(text)
    return names


def ranges(lines):
    spans = []
    for line in sorted(lines):
        if spans and line == spans[-1][1] + 1:
            spans[-1][1] = line
        else:
            spans.append([line, line])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


# ============================================================================
# Table
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--set", required=True)
    parser.add_argument("--threshold", type=float, default=90.0)
    parser.add_argument("--uncovered", help="file for the uncovered line ranges")
    parser.add_argument("info")
    args = parser.parse_args()

    root = os.path.realpath(args.root)
    try:
        files = read_info(args.info)
        names = rtl_files(root)
    except (OSError, ValueError) as error:
        print(f"FAIL coverage data unreadable: {error}")
        return 1

    outside = [path for path in files if not path.startswith(os.path.join(root, "rtl") + os.sep)]
    if outside:
        for path in outside:
            print(f"FAIL coverage points outside rtl/: {path}")
        return 1

    listed = {os.path.realpath(os.path.join(root, name)): name for name in names}
    unlisted = [path for path in files if path not in listed]
    for path in unlisted:
        print(f"FAIL coverage points in a file not in rtl/files.f: {path}")
    if unlisted:
        return 1

    width = max(len(name) for name in names) + 2
    print(f"# written by tests/coverage/run.sh")
    print(f"# Line coverage of the top-level testbench, {args.set} set")
    print(f"{'File':<{width}}{'Covered':>9}{'Total':>9}{'Percent':>10}")
    covered_total = 0
    line_total = 0
    uncovered = []
    for path, name in listed.items():
        counts = files.get(path, {})
        covered = sum(1 for count in counts.values() if count > 0)
        total = len(counts)
        covered_total += covered
        line_total += total
        if total == 0:
            print(f"{name:<{width}}{'-':>9}{'-':>9}{'-':>10}")
            continue
        print(f"{name:<{width}}{covered:>9}{total:>9}{100.0 * covered / total:>9.2f}%")
        missed = [line for line, count in counts.items() if count == 0]
        if missed:
            uncovered.append(f"{name}: {ranges(missed)}")

    if line_total == 0:
        print("FAIL no RTL line holds a coverage point")
        return 1
    percent = 100.0 * covered_total / line_total
    print(f"{'Total':<{width}}{covered_total:>9}{line_total:>9}{percent:>9.2f}%")

    if args.uncovered:
        with open(args.uncovered, "w") as output:
            output.write("# written by tests/coverage/coverage_table.py\n")
            output.write("\n".join(uncovered) + "\n")

    if covered_total * 100.0 >= args.threshold * line_total:
        print(f"PASS line coverage {percent:.2f}% is at least {args.threshold:.1f}%")
        return 0
    print(f"FAIL line coverage {percent:.2f}% is below {args.threshold:.1f}%")
    return 1


if __name__ == "__main__":
    sys.exit(main())
