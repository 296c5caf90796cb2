#!/usr/bin/env python3
# ============================================================================
# faults.py    Planted faults: draw, apply and check they are caught
# ============================================================================
# usage:
#   flow/faults.py draw FILE CHECK [--seed N] [--since REV]
#                                               add one row for a line of FILE,
#                                               or for a line added since REV
#   flow/faults.py run --build DIR [--only ID]  plant each active row in a copy
#                                               and require CHECK to fail,
#                                               FAULT_JOBS rows at a time (3)

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/faults/table.csv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status", "note"]

# ---------------------------------------------------------------- operators
# Each operator maps one source line to a changed line, or None when it does
# not apply. The list is fixed; rows only ever name operators from it.


def op_invert_equality(text):
    for old, new in (("==", "!="), ("!=", "==")):
        if old in text:
            return text.replace(old, new, 1)
    return None


def op_swap_logic(text):
    for old, new in (("&&", "||"), ("||", "&&")):
        if old in text:
            return text.replace(old, new, 1)
    return None


def op_literal_plus_one(text):
    match = re.search(r"(?<![\w'])(\d+)(?![\w'.])", text)
    if not match:
        return None
    value = int(match.group(1))
    return text[:match.start(1)] + str(value + 1) + text[match.end(1):]


def op_invert_bit(text):
    match = re.search(r"(?<![\w!~])(\b[a-z_][a-z0-9_]*\b)\s*;", text)
    if "<=" not in text or not match:
        return None
    return text[:match.start(1)] + "!" + text[match.start(1):]


def op_drop_negation(text):
    match = re.search(r"!(?!=)", text)
    if not match:
        return None
    return text[:match.start()] + text[match.end():]


def op_lpf_site_swap(text):
    match = re.search(r'SITE\s+"([A-Z]+)(\d+)"', text)
    if not match:
        return None
    return text[:match.start(2)] + str(int(match.group(2)) + 1) + text[match.end(2):]


def op_lpf_io_type(text):
    if "IO_TYPE=LVDS" in text:
        return text.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)
    if "IO_TYPE=LVCMOS33" in text:
        return text.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25", 1)
    return None


def op_frequency_halve(text):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)", text)
    if not match:
        match = re.search(r"(--freq\s+)([\d.]+)", text)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return text[:match.start(2)] + ("%g" % value) + text[match.end(2):]


OPERATORS = {
    "invert-equality":  op_invert_equality,
    "swap-logic":       op_swap_logic,
    "literal-plus-one": op_literal_plus_one,
    "invert-bit":       op_invert_bit,
    "drop-negation":    op_drop_negation,
    "lpf-site-shift":   op_lpf_site_swap,
    "lpf-io-type":      op_lpf_io_type,
    "frequency-halve":  op_frequency_halve,
}

RTL_OPERATORS = ["invert-equality", "swap-logic", "literal-plus-one", "invert-bit", "drop-negation"]
FLOW_OPERATORS = ["lpf-site-shift", "lpf-io-type", "frequency-halve"]


# ---------------------------------------------------------------- table
def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as f:
        return list(csv.DictReader(f))


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def is_code(line, path):
    stripped = line.strip()
    if not stripped:
        return False
    if path.endswith(".lpf"):
        return not stripped.startswith("#")
    return not stripped.startswith(("//", "#", "*", "/*"))


# ---------------------------------------------------------------- draw
def added_lines(path, revision):
    """Line numbers of path that are new or changed since revision."""
    diff = subprocess.run(["git", "diff", "-U0", revision, "--", path], capture_output=True,
                          text=True, check=True).stdout
    numbers = set()
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", diff, re.M):
        first, count = int(match.group(1)), int(match.group(2) or 1)
        numbers.update(range(first, first + count))
    if not numbers:
        sys.exit("faults: %s has no line added since %s" % (path, revision))
    return numbers


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed if args.seed is not None else len(rows) + 1)
    operators = FLOW_OPERATORS if args.file.endswith((".lpf", ".sh", ".tcl")) else RTL_OPERATORS
    with open(args.file) as f:
        lines = f.read().split("\n")
    drawn = {(r["file"], r["line"], r["operator"]) for r in rows}
    added = added_lines(args.file, args.since) if args.since else None
    candidates = []
    for number, line in enumerate(lines, 1):
        if not is_code(line, args.file) or (added is not None and number not in added):
            continue
        for name in operators:
            mutated = OPERATORS[name](line)
            if (mutated is not None and mutated != line
                    and (args.file, str(number), name) not in drawn):
                candidates.append((number, name, line, mutated))
    if not candidates:
        sys.exit("faults: no line of %s takes an operator" % args.file)
    number, name, line, mutated = rng.choice(candidates)
    row = {
        "id": "F%03d" % (len(rows) + 1),
        "file": args.file,
        "line": str(number),
        "operator": name,
        "original": line.strip(),
        "mutated": mutated.strip(),
        "check": args.check,
        "status": "active",
        "note": "",
    }
    rows.append(row)
    write_table(rows)
    print("faults: drew %s %s:%d %s" % (row["id"], args.file, number, name))
    return 0


# ---------------------------------------------------------------- run
def plant(row, root):
    path = os.path.join(root, row["file"])
    with open(path) as f:
        lines = f.read().split("\n")

    # Lines above a row can move it, so its text is looked up and the match
    # nearest the recorded line taken.
    recorded = int(row["line"]) - 1
    matches = [number for number, line in enumerate(lines) if line.strip() == row["original"]]
    if not matches:
        return "line gone"
    index = min(matches, key=lambda number: (abs(number - recorded), number))
    if index != recorded:
        print("faults: %s %s: line %d found at %d" % (row["id"], row["file"], recorded + 1, index + 1))

    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutated"]
    with open(path, "w") as f:
        f.write("\n".join(lines))
    return None


def copy_tree(root, destination):
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=root,
                           capture_output=True, text=True, check=True).stdout.split("\n")
    if os.path.exists(destination):
        shutil.rmtree(destination)
    for name in files:
        if not name or name.startswith("build"):
            continue
        source = os.path.join(root, name)
        if not os.path.isfile(source):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)
    os.makedirs(os.path.join(destination, "build"), exist_ok=True)


def run(args):
    rows = read_table()
    active = [r for r in rows if r["status"] == "active" and (not args.only or r["id"] in args.only)]
    if not active:
        print("faults: no active row in %s" % TABLE)
        return 1
    root = os.getcwd()
    jobs = max(1, int(os.environ.get("FAULT_JOBS", "3")))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        verdicts = list(pool.map(lambda row: check(row, root, args.build), active))
    caught = sum(verdicts)
    missed = len(verdicts) - caught
    print("%d passed, %d failed" % (caught, missed))
    return 0 if missed == 0 else 1


def check(row, root, build):
    """Plant one row in its own copy and run its check; True when the check fails."""
    work = os.path.abspath(os.path.join(build, row["id"]))
    copy_tree(root, work)
    problem = plant(row, work)
    if problem:
        print("faults: %s %s: %s" % (row["id"], row["file"], problem), flush=True)
        return False
    log = os.path.join(build, row["id"] + ".log")
    with open(log, "w") as f:
        result = subprocess.run(row["check"], shell=True, cwd=work, stdout=f,
                                stderr=subprocess.STDOUT, executable="/bin/bash",
                                env=dict(os.environ, TOP_FAIL_FAST="1"))
    verdict = "caught" if result.returncode != 0 else "MISSED"
    print("faults: %s %s:%s %-16s %s by '%s'" % (row["id"], row["file"], row["line"],
                                                  row["operator"], verdict, row["check"]), flush=True)
    return result.returncode != 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("file")
    p_draw.add_argument("check")
    p_draw.add_argument("--seed", type=int)
    p_draw.add_argument("--since")
    p_run = sub.add_parser("run")
    p_run.add_argument("--build", required=True)
    p_run.add_argument("--only", nargs="*")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
