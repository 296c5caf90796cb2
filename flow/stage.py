#!/usr/bin/env python3
# ============================================================================
# stage.py    Run a flow stage when its inputs' content changes
# ============================================================================
# usage: flow/stage.py STAMP INPUT... -- COMMAND...
# The stage is skipped when STAMP holds the hash of the inputs and the command
# and every output named by --output exists.

import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    h = hashlib.sha256()
    for path in sorted(paths):
        h.update(path.encode())
        if os.path.isdir(path):
            for root, dirs, files in os.walk(path):
                dirs.sort()
                for name in sorted(files):
                    full = os.path.join(root, name)
                    h.update(full.encode())
                    with open(full, "rb") as f:
                        h.update(f.read())
        else:
            with open(path, "rb") as f:
                h.update(f.read())
    h.update("\0".join(command).encode())
    return h.hexdigest()


def main(argv):
    if "--" not in argv:
        sys.exit("stage: missing -- before the command")
    split = argv.index("--")
    head, command = argv[:split], argv[split + 1:]
    outputs = []
    while "--output" in head:
        i = head.index("--output")
        outputs.append(head[i + 1])
        del head[i:i + 2]
    if not head or not command:
        sys.exit("stage: need a stamp, inputs and a command")
    stamp, inputs = head[0], head[1:]
    missing = [p for p in inputs if not os.path.exists(p)]
    if missing:
        sys.exit("stage: missing input " + ", ".join(missing))

    key = digest(inputs, command)
    if os.path.exists(stamp) and all(os.path.exists(o) for o in outputs):
        with open(stamp) as f:
            if f.read().strip() == key:
                print("stage: %s up to date" % stamp)
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as f:
        f.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
