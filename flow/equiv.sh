#!/usr/bin/env bash
# ============================================================================
# equiv.sh    Equivalence of a unit against its file at an earlier commit
# ============================================================================
# usage: flow/equiv.sh BUILD MODULE FILE REV [PARAMETER=VALUE ...]
set -euo pipefail

[ $# -ge 4 ] || { echo "usage: flow/equiv.sh BUILD MODULE FILE REV [PARAMETER=VALUE ...]" >&2; exit 2; }
build=$1; module=$2; file=$3; rev=$4
shift 4
command -v yosys > /dev/null || { echo "equiv: yosys not found" >&2; exit 1; }
mkdir -p "$build"
export TMPDIR=/tmp

# The earlier file, its module renamed
git show "$rev:$file" | sed "s/^module $module\b/module ${module}_gold/" > "$build/${module}_gold.sv"
grep -q "^module ${module}_gold" "$build/${module}_gold.sv" || { echo "equiv: module $module not found at $rev" >&2; exit 1; }

parameters=""
for setting in "$@"; do parameters="$parameters -G $setting"; done
read="read_slang --top ${module}_gold --top $module $parameters rtl/common/splitter_pkg.sv rtl/common/crc_pkg.sv $build/${module}_gold.sv $file; proc; memory; opt_clean"

# Induction over every matched register and output
yosys -q -l "$build/induct.log" -p "$read; equiv_make ${module}_gold $module equiv; hierarchy -top equiv;
    opt_clean; equiv_simple -seq 5; equiv_induct -seq 10; equiv_status -assert" > /dev/null 2>&1 \
    || { echo "equiv: $module $*: induction FAIL"; sed -n '/Executing EQUIV_STATUS/,$p' "$build/induct.log" | head -12; exit 1; }
echo "equiv: $module $*: induction $(grep -m1 -A1 'Found .* \$equiv cells in equiv' "$build/induct.log" | tail -1 | xargs)"

# Bounded check from reset, all registers zero at power-up
yosys -q -l "$build/base.log" -p "$read; equiv_make -make_assert ${module}_gold $module equiv; hierarchy -top equiv;
    opt_clean; flatten; sat -seq 12 -set-at 1 rst 1 -set-init-zero -prove-asserts -verify" > /dev/null 2>&1 \
    || { echo "equiv: $module $*: reset check FAIL"; grep -n "failed\|FAIL\|ERROR" "$build/base.log" | head; exit 1; }
echo "equiv: $module $*: reset check $(grep -m1 'SAT proof finished' "$build/base.log")"
