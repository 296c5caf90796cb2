#!/usr/bin/env python3
# ============================================================================
# doc_check.py    Parse every document and fail on any warning
# ============================================================================
# usage: flow/doc_check.py FILE.rst...

import sys

import docutils.core
import docutils.utils


def check(path):
    with open(path) as f:
        source = f.read()
    tree = docutils.core.publish_doctree(
        source, source_path=path,
        settings_overrides={"report_level": 5, "halt_level": 5, "warning_stream": False})
    problems = [node for node in tree.traverse()
                if node.tagname == "system_message" and int(node["level"]) >= 2]
    for node in problems:
        print("%s:%s: %s" % (path, node.get("line", "?"), node.astext().split("\n")[0]))

    # A simple table cannot wrap its first column: the second line becomes a
    # row of its own, with every other cell empty.
    stray = 0
    for row in tree.traverse(lambda node: node.tagname == "row"):
        cells = [entry.astext().strip() for entry in row.children]
        if len(cells) > 1 and cells[0] and not any(cells[1:]):
            stray += 1
            print("%s: table row with only its first cell, a wrapped first column: %s" % (path, cells[0]))
    return len(problems) + stray


def main(paths):
    if not paths:
        print("doc_check: no document given")
        return 1
    failures = sum(check(path) for path in paths)
    print("doc_check: %d documents, %d problems" % (len(paths), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
