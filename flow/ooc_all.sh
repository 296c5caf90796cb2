#!/usr/bin/env bash
# ============================================================================
# ooc_all.sh    Out-of-context runs of every unit at its target
# ============================================================================
# usage: flow/ooc_all.sh OUTDIR
set -euo pipefail

outdir=$1
mkdir -p "$outdir"

# Targets sit a third above each unit's clock: rx and tx 140 MHz, dec 75 MHz,
# ctl 50 MHz.
units="lane_rx:187 timing_gen:187 packetizer:187 rs_decoder:100 deframer:100 merge_extract:100 diagnostics:100
       host_port:67"

# ----------------------------------------------------------------------------
# File list of each unit
# ----------------------------------------------------------------------------
# Every package of rtl/files.f, then the files of the unit and of each module
# below it, in rtl/files.f order.

unit_files() {
    python3 - "$1" <<'EOF'
import re, sys
files = [line.strip() for line in open("rtl/files.f") if line.strip() and not line.startswith("#")]
text = {path: open(path).read() for path in files}
declared = {name: path for path in files for name in re.findall(r"^\s*module\s+(\w+)", text[path], re.M)}
packages = [path for path in files if re.search(r"^\s*package\s+\w+", text[path], re.M)]
top = sys.argv[1]
if top not in declared:
    sys.exit(f"ooc_all: module {top} is not in rtl/files.f")
needed, queue = set(), [top]
while queue:
    name = queue.pop()
    if name in needed:
        continue
    needed.add(name)
    for other in declared:
        if other not in needed and re.search(rf"^\s*{other}\s+(#|\w+\s*\()", text[declared[name]], re.M):
            queue.append(other)
paths = {declared[name] for name in needed}
print(" ".join(packages + [path for path in files if path in paths and path not in packages]))
EOF
}

# ----------------------------------------------------------------------------
# Runs, at most six side by side
# ----------------------------------------------------------------------------

jobs=${JOBS:-6}
pids=()
for entry in $units; do
    top=${entry%%:*}
    freq=${entry##*:}
    files=$(unit_files "$top")
    while (( $(jobs -rp | wc -l) >= jobs )); do
        wait -n || true
    done
    flow/ooc.sh "$top" "$freq" "$outdir/$top" 1 $files > "$outdir/$top.out" 2>&1 &
    pids+=("$!:$top")
done

for entry in "${pids[@]}"; do
    wait "${entry%%:*}" || echo "ooc_all: ${entry##*:} ended with an error, see $outdir/${entry##*:}.out"
done

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

python3 - "$outdir" $units <<'EOF' | tee "$outdir/summary.txt"
import json, sys
from pathlib import Path
outdir = Path(sys.argv[1])
failed = False
print(f"{'unit':<14} {'target':>7} {'Fmax':>8} {'LUT4':>6} {'FF':>6} {'EBR':>4}  verdict")
for entry in sys.argv[2:]:
    top, target = entry.split(":")
    target = float(target)
    report = outdir / top / f"{top}.report.json"
    try:
        data = json.loads(report.read_text())
        fmax = min(clock["achieved"] for clock in data["fmax"].values())
        used = {kind: data["utilization"][kind]["used"] for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")}
    except (OSError, ValueError, KeyError):
        print(f"{top:<14} {target:>7.0f} {'-':>8} {'-':>6} {'-':>6} {'-':>4}  FAIL (no report)")
        failed = True
        continue
    verdict = "PASS" if fmax >= target else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{top:<14} {target:>7.0f} {fmax:>8.2f} {used['TRELLIS_COMB']:>6} {used['TRELLIS_FF']:>6} "
          f"{used['DP16KD']:>4}  {verdict}")
print("Targets and Fmax in MHz, routed out of context with seed 1.")
print(f"ooc_all: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
EOF
